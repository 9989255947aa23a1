import argparse
import sys

CORNERS = ("slow", "typ", "fast")


def read_arrivals(path):
    sinks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 7:
            sys.exit(f"{path}:{number}: not a sink line: {line.strip()}")
        clock, instance, time, net, driver, cell, loads = fields
        sinks[(clock, instance)] = {"time": float(time), "net": net, "driver": driver, "cell": cell,
                                    "loads": int(loads)}
    if not sinks:
        sys.exit(f"{path}: no sinks")
    return sinks


def parse_targets(text):
    words = text.split()
    targets = dict(zip(words[0::2], (float(word) for word in words[1::2])))
    if sorted(targets) != sorted(CORNERS) or len(words) != 6:
        sys.exit(f"skew targets \"{text}\" are not \"slow S typ S fast S\"")
    return targets


parser = argparse.ArgumentParser()
parser.add_argument("--arrivals", nargs=3, required=True, metavar=("SLOW", "TYP", "FAST"))
parser.add_argument("--targets", required=True)
parser.add_argument("--margin", type=float, required=True)
parser.add_argument("--ladder", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

arrivals = {corner: read_arrivals(path) for corner, path in zip(CORNERS, args.arrivals)}
targets = parse_targets(args.targets)
ladder = args.ladder.split()
if any(arrivals[corner].keys() != arrivals["slow"].keys() for corner in CORNERS):
    sys.exit("the corners list different sinks")

# A sink sets the skew at a corner when it comes earlier than the latest
# sink of its clock less the target and the margin.
early = {}
for corner in CORNERS:
    for clock in sorted({clock for clock, _ in arrivals[corner]}):
        times = {instance: sink["time"] for (sink_clock, instance), sink in arrivals[corner].items()
                 if sink_clock == clock}
        latest = max(times.values())
        earliest = min(times.values())
        bound = latest - targets[corner] + args.margin
        print(f"skew choose: {corner} {clock} earliest {earliest:.3f} ns, latest {latest:.3f} ns, "
              f"skew {latest - earliest:.3f} ns, target {targets[corner]:.3f} ns, early below {bound:.3f} ns")
        for instance, time in times.items():
            if time < bound:
                early.setdefault((clock, instance), []).append(f"{corner} {time:.3f} ns")

# Only a register alone on its leaf is delayed, by the next cell of the
# ladder in its leaf driver's place, so that no other sink moves with it.
changes = []
for (clock, instance), seen in sorted(early.items()):
    sink = arrivals["slow"][(clock, instance)]
    where = f"{instance} ({', '.join(seen)}) on {sink['driver']} {sink['cell']}"
    if sink["loads"] != 1:
        print(f"skew choose: {where} shares its leaf with {sink['loads'] - 1} other sinks, left")
        continue
    if sink["cell"] not in ladder or sink["cell"] == ladder[-1]:
        print(f"skew choose: {where}, no later cell in the ladder, left")
        continue
    cell = ladder[ladder.index(sink["cell"]) + 1]
    print(f"skew choose: {where}, to {cell}")
    changes.append(f"{sink['driver']} {cell}")

with open(args.out, "w") as out:
    out.write("".join(f"{change}\n" for change in changes))
print(f"skew choose: {len(changes)} changes, {len(early)} early sinks")
