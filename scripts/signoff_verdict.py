import json
import sys

# one line for a level's sign-off report; only a pass exits with 0
path = sys.argv[1]
try:
    report = json.load(open(path))
    verdict = report["verdict"]
    checks = report["checks"]
    name = report["name"]
except (OSError, ValueError, KeyError) as error:
    print(f"sign-off verdict: no report at {path} ({error})")
    sys.exit(1)

kinds = {}
for check, result in checks.items():
    kinds.setdefault(result.get("status", "unknown"), []).append(check)
counts = ", ".join(f"{len(names)} {status}" for status, names in sorted(kinds.items()))
others = "; ".join(f"{status}: {' '.join(names)}" for status, names in sorted(kinds.items())
                   if status not in ("pass", "n/a"))
not_run = report.get("not_run") or []
print(f"sign-off verdict: {name} SIGNOFF {verdict} ({counts}{'; ' + others if others else ''}"
      f"{'; not run: ' + ' '.join(not_run) if not_run else ''})")
sys.exit(0 if verdict == "PASS" and not not_run else 1)
