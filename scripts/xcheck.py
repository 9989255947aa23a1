#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "COMMAND"), required=True)
    parser.add_argument("--needs", action="append", default=[], help="input that must exist")
    parser.add_argument("--log-dir", required=True)
    arguments = parser.parse_args()

    missing = [path for path in arguments.needs if not Path(path).is_file()]
    for path in missing:
        print(f"x check: cannot run: {path} is missing")
    if missing:
        print("X CHECK FAIL")
        return 1

    log_dir = Path(arguments.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    failed = []
    rows = []
    for name, command in arguments.run:
        start = time.monotonic()
        result = subprocess.run(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        seconds = time.monotonic() - start
        (log_dir / f"{name}.log").write_text(f"{command}\n{result.stdout}")
        lines = result.stdout.splitlines()
        verdicts = [line for line in lines if line in ("X CHECK PASS", "X CHECK FAIL")]
        summary = [line for line in lines if re.match(r"x check: \w+, \d+ cycles", line)]
        passed = result.returncode == 0 and verdicts == ["X CHECK PASS"]
        rows.append((name, "pass" if passed else "FAIL", f"{seconds:.1f}", summary[-1][9:] if summary else "no summary"))
        if not passed:
            failed.append(name)
            problems = [line for line in lines if line.startswith("x check: ") and line not in summary]
            print("\n".join(f"{name}: {line}" for line in (problems or lines[-10:])[:10]))
            print(f"{name}: simulator status {result.returncode}, log {log_dir / (name + '.log')}")

    print(f"{'run':<16} {'result':<6} {'s':>6}  summary")
    for name, verdict, seconds, summary in rows:
        print(f"{name:<16} {verdict:<6} {seconds:>6}  {summary}")
    print("X CHECK FAIL" if failed else "X CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
