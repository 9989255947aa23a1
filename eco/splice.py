#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def nets_section(text, path):
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        raise CannotRun(f"{path} has no NETS section")
    return match


def entries(body):
    # one entry from its '- name' line to the line that ends in ';'
    found = {}
    order = []
    for entry in re.findall(r"^ *- .*?;\n", body, re.S | re.M):
        name = entry.split()[1]
        found[name] = entry
        order.append(name)
    return found, order


def wiring_boxes(entry, units):
    # bounding boxes of the paths and vias of one net's routing, in um, with
    # the layers that each touches
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return []
    boxes = []
    for path in re.split(r"\bNEW\b", routing[1]):
        words = path.split()
        if not words:
            continue
        layer = words[0]
        points = []
        x = y = None
        for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path.split("RECT")[0]):
            x = x if px == "*" else float(px) / units
            y = y if py == "*" else float(py) / units
            points.append((x, y))
        for (ax, ay), (bx, by) in zip(points, points[1:] or points):
            boxes.append((layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
        via = re.search(r"\) (Via(\d)\S*|TopVia\S*)", path)
        if via and points and via.group(2):
            level = int(via.group(2))
            below = "Metal%d" % level
            above = "Metal%d" % (level + 1)
            vx, vy = points[-1]
            boxes.append((below, vx, vy, vx, vy))
            boxes.append((above, vx, vy, vx, vy))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--branches", required=True)
    parser.add_argument("--anchors", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = Path(arguments.nets).read_text().split()
    if not names:
        raise CannotRun(f"{arguments.nets} names no net")
    branches = {line.split()[0] for line in Path(arguments.branches).read_text().splitlines() if line.strip()}

    patched_text = Path(arguments.patched).read_text()
    routed_text = Path(arguments.routed).read_text()
    patched_match = nets_section(patched_text, arguments.patched)
    routed_match = nets_section(routed_text, arguments.routed)
    patched, order = entries(patched_match.group(1))
    routed, _ = entries(routed_match.group(1))
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", routed_text, re.M).group(1))

    # The router's check in that session also reports the held shapes of a
    # branched net, whose pins were taken off there. A violation counts if it
    # touches a wire or via that is taken over, on its layer.
    boxes = [box for name in names if name in routed for box in wiring_boxes(routed[name], units)]
    # The wire that a branch starts from is held as a pin there, and the
    # router reports its area and its joins to the net's held shapes. It is
    # old wiring and stays as it was.
    anchors = []
    for line in Path(arguments.anchors).read_text().splitlines():
        words = line.split()
        if len(words) == 7 and words[1] == "at":
            anchors.append((words[2], *(float(word) / units for word in words[3:7])))
    drc = Path(arguments.drc).read_text()
    faults = []
    for kind, sources, x0, y0, x1, y1, layer in re.findall(
            r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)",
            drc):
        x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
        reach = 0.3
        if kind in ("Min Area", "Port Bridge") and any(
                layer == anchor_layer and x0 >= ax0 - reach and x1 <= ax1 + reach and y0 >= ay0 - reach and y1 <= ay1 + reach
                for anchor_layer, ax0, ay0, ax1, ay1 in anchors):
            continue
        if any(layer == box_layer and x0 < bx1 + reach and x1 > bx0 - reach and y0 < by1 + reach and y1 > by0 - reach
               for box_layer, bx0, by0, bx1, by1 in boxes):
            faults.append(f"{kind} on {layer} at {x0:.2f} {y0:.2f} ({sources})")
    print(f"eco splice: {len(re.findall('violation type', drc))} router violations in the session, "
          f"{len(faults)} at the new wiring")
    if faults:
        raise CannotRun(f"{len(faults)} router violations at the new wiring: {faults[:5]}")

    wired = 0
    for name in names:
        if name not in patched or name not in routed:
            raise CannotRun(f"net {name} is missing from a DEF")
        pins = re.findall(r"\( (\S+) (\S+) \)", patched[name].split("+")[0])
        routed_pins = re.findall(r"\( (\S+) (\S+) \)", routed[name].split("+")[0])
        if name in branches:
            # the branch joins the net's own wiring at one of its pins
            routed_pins = [pin for pin in routed_pins if pin[0] != "PIN"]
            if not set(routed_pins) <= set(pins) or "+ ROUTED" not in patched[name]:
                raise CannotRun(f"branch of net {name} does not fit its wiring")
            routing = routed[name].split("+ ROUTED", 1)
            if len(routing) != 2:
                raise CannotRun(f"branch of net {name} was not routed")
            added = "NEW" + routing[1].rstrip().rstrip(";").rstrip()
            patched[name] = patched[name].rstrip().rstrip(";").rstrip() + "\n      " + added + " ;\n"
            wired += 1
            continue
        if sorted(pins) != sorted(routed_pins):
            raise CannotRun(f"net {name} has other pins in the routed DEF")
        patched[name] = routed[name]
        if "ROUTED" in routed[name]:
            wired += 1

    body = "".join(patched[name] for name in order)
    text = patched_text[:patched_match.start(1)] + body + patched_text[patched_match.end(1):]
    Path(arguments.out).write_text(text)
    print(f"eco splice: {len(names)} nets taken from the routed DEF, {len(branches)} of them as branches, {wired} with wiring")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"eco splice: {error}", file=sys.stderr)
        sys.exit(1)
