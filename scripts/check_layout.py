#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import CannotRun, core_box, default_lefs, read_def, read_lef  # noqa: E402

# targets of the specification
UTILIZATION_PCT = 53.0
FINAL_UTILIZATION_MAX_PCT = 65.0
DECAP_SHARE_MIN_PCT = 50.0
SPARE_AREA_MIN_PCT = 2.0
SPARE_DISTANCE_MAX_UM = 150.0
ROW_HEIGHT_UM = 3.78

# TM2.bR of the kit: lines wider than 5 um that run side by side for more
# than 50 um keep 5 um apart
TOPMETAL2 = (134, 0)
TOPMETAL2_FILL = (134, 22)
TAPS_PER_NET = 5
TM2_WIDE_UM = 5.0
TM2_SPACE_UM = 5.0
TM2_RUN_UM = 50.0

DECAP = re.compile(r"sg13g2_decap_")
FILL = re.compile(r"sg13g2_fill_")
SPARE = re.compile(r"^(spare_\d+_\d+)_")

RULES = ["utilization", "decap", "spares", "tm2", "taps"]


def read_lines(path):
    lines, corridor = {}, None
    for words in (line.split("#")[0].split() for line in Path(path).read_text().splitlines()):
        if len(words) == 4 and words[0] == "line":
            lines[words[1]] = (float(words[2]), float(words[3]))
        elif len(words) == 3 and words[0] == "corridor":
            corridor = (float(words[1]), float(words[2]))
        elif words:
            raise CannotRun("%s: cannot read '%s'" % (path, " ".join(words)))
    if set(lines) != {"VDD", "VSS"}:
        raise CannotRun("%s gives the lines of %s, not of VDD and VSS" % (path, sorted(lines)))
    return lines, corridor


def area_of(component, masters):
    master = masters.get(component["master"])
    if master is None:
        raise CannotRun("no LEF for %s" % component["master"])
    return master["width"] * master["height"], master


def check_utilization(context):
    design, masters = context["design"], context["masters"]
    if not design or not design["components"]:
        raise CannotRun("no placed design")
    x0, y0, x1, y1 = core_box(design)
    area = 0.0
    for component in design["components"].values():
        size, master = area_of(component, masters)
        if master["class"] in ("CORE", "BLOCK") and not DECAP.match(component["master"]) \
                and not FILL.match(component["master"]):
            area += size
    final = 100.0 * area / ((x1 - x0) * (y1 - y0))
    faults = []
    print("  final utilization %.2f%%" % final)
    if final > FINAL_UTILIZATION_MAX_PCT:
        faults.append("final utilization is %.2f%%, over %g%%" % (final, FINAL_UTILIZATION_MAX_PCT))
    if context["outline"] is not None:
        record = dict(line.split(None, 1) for line in Path(context["outline"]).read_text().splitlines() if line.strip())
        start = float(record["starting_utilization_pct"])
        print("  starting utilization %.2f%%" % start)
        if abs(start - UTILIZATION_PCT) > 0.5:
            faults.append("starting utilization is %.2f%%, not %g%%" % (start, UTILIZATION_PCT))
    elif not context["case"]:
        raise CannotRun("no outline record")
    return faults


def check_decap(context):
    design, masters = context["design"], context["masters"]
    if not design or not design["rows"]:
        raise CannotRun("no rows")
    rows = sum((row[2] - row[0]) * ROW_HEIGHT_UM for row in design["rows"])
    cells = decap = 0.0
    for component in design["components"].values():
        size, master = area_of(component, masters)
        if master["class"] == "BLOCK":
            continue
        if DECAP.match(component["master"]):
            decap += size
        elif not FILL.match(component["master"]):
            cells += size
    empty = rows - cells
    if empty <= 0:
        raise CannotRun("no empty row sites")
    share = 100.0 * decap / empty
    print("  decap %.0f um2 of %.0f um2 of empty row sites, %.1f%%" % (decap, empty, share))
    if share < DECAP_SHARE_MIN_PCT:
        return ["decap fills %.1f%% of the empty row sites, under %g%%" % (share, DECAP_SHARE_MIN_PCT)]
    return []


def check_spares(context):
    design, masters = context["design"], context["masters"]
    if not design or not design["components"]:
        raise CannotRun("no placed design")
    loads = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            loads[(instance, pin)] = net

    # a spare gate that drives a net is in use, and counts as logic
    used = set()
    for name, component in design["components"].items():
        if SPARE.match(name) and "tie" not in component["master"]:
            pins = masters[component["master"]]["pins"]
            if any(info["direction"] == "OUTPUT" and (name, pin) in loads for pin, info in pins.items()):
                used.add(name)
    if used:
        print("  %d spare cells in use, counted as logic" % len(used))

    groups = {}
    spare_area = cell_area = 0.0
    for name, component in design["components"].items():
        size, master = area_of(component, masters)
        if master["class"] == "BLOCK" or DECAP.match(component["master"]) or FILL.match(component["master"]):
            continue
        match = SPARE.match(name)
        if match and name not in used:
            spare_area += size
            centre = (component["x"] + master["width"] / 2, component["y"] + master["height"] / 2)
            groups.setdefault(match.group(1), []).append(centre)
        else:
            cell_area += size
    faults = []
    if not groups:
        return ["no spare-cell groups"]
    share = 100.0 * spare_area / cell_area
    print("  %d groups, %.0f um2 of spares for %.0f um2 of cells, %.2f%%" %
          (len(groups), spare_area, cell_area, share))
    if share < SPARE_AREA_MIN_PCT:
        faults.append("spare cells are %.2f%% of the cell area, under %g%%" % (share, SPARE_AREA_MIN_PCT))

    # inputs of every spare tied
    open_inputs = []
    for name, component in design["components"].items():
        if not SPARE.match(name) or name in used:
            continue
        master = masters[component["master"]]
        for pin, info in master["pins"].items():
            if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND") and (name, pin) not in loads:
                open_inputs.append("%s/%s" % (name, pin))
    if open_inputs:
        faults.append("%d spare inputs are open, such as %s" % (len(open_inputs), open_inputs[0]))

    # farthest point of the core from every group, on a 5 um grid
    centres = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for cells in groups.values()]
    x0, y0, x1, y1 = core_box(design)
    step = 5.0
    worst, where = 0.0, None
    columns = int((x1 - x0) / step) + 1
    rows = int((y1 - y0) / step) + 1
    for row in range(rows):
        y = min(y0 + row * step, y1)
        near = [(cx, cy) for cx, cy in centres if abs(cy - y) <= SPARE_DISTANCE_MAX_UM * 2] or centres
        for column in range(columns):
            x = min(x0 + column * step, x1)
            distance = min(math.hypot(x - cx, y - cy) for cx, cy in near)
            if distance > worst:
                worst, where = distance, (x, y)
    print("  farthest core point %.1f um from a group, at %.1f %.1f" % (worst, where[0], where[1]))
    if worst > SPARE_DISTANCE_MAX_UM:
        faults.append("the core point at %.1f %.1f um lies %.1f um from the nearest group, over %g um" %
                      (where[0], where[1], worst, SPARE_DISTANCE_MAX_UM))
    return faults


def topmetal2_faults(region, dbu):
    import klayout.db as db
    shapes = region.count()
    print("  %d TopMetal2 shapes" % shapes)
    if shapes == 0:
        return []
    merged = region.merged()
    half = int(round(TM2_WIDE_UM / 2 / dbu)) + 1
    wide = merged.sized(-half).sized(half)
    pairs = merged.space_check(int(round(TM2_SPACE_UM / dbu)), False, db.Metrics.Projection, None,
                               int(round(TM2_RUN_UM / dbu)) + 1, None)
    faults = []
    for pair in pairs.each():
        if db.Edges([pair.first]).interacting(wide).is_empty() and \
                db.Edges([pair.second]).interacting(wide).is_empty():
            continue
        box = pair.bbox()
        faults.append("TopMetal2 lines %.2f um apart over %.1f um near %.1f %.1f um (TM2.bR)" %
                      (pair.distance() * dbu, max(pair.first.length(), pair.second.length()) * dbu,
                       box.left * dbu, box.bottom * dbu))
    return faults


# The chip's supply lines cross the whole block, so they are judged together
# with the fill that the block draws.
def check_tm2(context):
    gds = context["gds"]
    if gds is None:
        raise CannotRun("no GDS")
    if context["lines"] is None:
        raise CannotRun("no supply lines")
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    if top is None:
        raise CannotRun("the GDS has no top cell")
    region = db.Region()
    for layer in (TOPMETAL2, TOPMETAL2_FILL):
        index = layout.find_layer(*layer)
        if index is not None:
            region.insert(db.Region(top.begin_shapes_rec(index)))
    outline = top.dbbox()
    lines, _ = read_lines(context["lines"])
    for low, high in lines.values():
        region.insert(db.DBox(outline.left, low, outline.right, high).to_itype(layout.dbu))
    print("  chip lines %s" % ", ".join("%s %.2f to %.2f um" % (net, *span) for net, span in sorted(lines.items())))
    return topmetal2_faults(region, layout.dbu)


def topmetal1_straps(path):
    straps, net, scale = {}, None, 1000.0
    stripe = re.compile(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                found = stripe.search(line)
                if found and net:
                    width, x0, y0, x1, y1 = (int(value) / scale for value in found.groups())
                    if x0 == x1:
                        straps.setdefault(net, []).append((x0, width, min(y0, y1), max(y0, y1)))
    if not straps:
        raise CannotRun("%s has no TopMetal1 straps" % path)
    return straps


# Each net's taps stand on its own chip line and on a TopMetal1 strap of the
# net, so no tap lies under the other net's line.
def check_taps(context):
    if context["lines"] is None or context["sources"] is None:
        raise CannotRun("no supply lines or power sources")
    import tomllib
    lines, _ = read_lines(context["lines"])
    with open(context["sources"], "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    straps = topmetal1_straps(context["def_path"]) if context.get("def_path") else None
    faults = []
    for net in ("VDD", "VSS"):
        taps = sources.get(net, [])
        print("  %s: %d taps" % (net, len(taps)))
        if len(taps) != TAPS_PER_NET:
            faults.append("%s has %d taps, not %d" % (net, len(taps), TAPS_PER_NET))
        for layer, x, y in taps:
            for other, (low, high) in lines.items():
                if low <= y <= high and other != net:
                    faults.append("%s tap at %.2f %.2f um lies on the %s line" % (net, x, y, other))
            low, high = lines[net]
            if not low <= y <= high:
                faults.append("%s tap at %.2f %.2f um is off the %s line (%.2f to %.2f um)" % (net, x, y, net, low, high))
            if straps is not None and not any(abs(x - centre) <= width / 2 and bottom <= y <= top
                                              for centre, width, bottom, top in straps.get(net, [])):
                faults.append("%s tap at %.2f %.2f um is on no TopMetal1 strap of %s" % (net, x, y, net))
    return faults


CHECKS = {
    "utilization": check_utilization,
    "decap": check_decap,
    "spares": check_spares,
    "tm2": check_tm2,
    "taps": check_taps,
}


def run(rules, context):
    failed = []
    for rule in rules:
        try:
            faults = CHECKS[rule](context)
        except CannotRun as reason:
            print("%-12s CANNOT RUN: %s" % (rule, reason))
            failed.append(rule)
            continue
        for fault in faults:
            print("%-12s FAIL: %s" % (rule, fault))
        if faults:
            failed.append(rule)
        else:
            print("%-12s pass" % rule)
    return failed


# A case lists TopMetal2 rectangles (TopMetal2 x0 y0 x1 y1), the chip's
# supply lines (line NET y0 y1) and taps (tap NET x y), in um. The rectangles
# are written to a GDS and measured from there.
def case_files(path, folder):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    lines, taps = [], {}
    for line in path.read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) == 5 and words[0] == "TopMetal2":
            x0, y0, x1, y1 = (float(word) for word in words[1:])
            top.shapes(layout.layer(*TOPMETAL2)).insert(db.DBox(x0, y0, x1, y1))
        elif words and words[0] in ("line", "corridor"):
            lines.append(" ".join(words))
        elif len(words) == 4 and words[0] == "tap":
            taps.setdefault(words[1], []).append('["TopMetal1", %s, %s]' % (words[2], words[3]))
    gds = Path(folder) / (path.stem + ".gds")
    layout.write(str(gds))
    files = {"gds": gds, "lines": None, "sources": None}
    if lines:
        files["lines"] = Path(folder) / (path.stem + "_lines.txt")
        files["lines"].write_text("\n".join(lines) + "\n")
    if taps:
        files["sources"] = Path(folder) / (path.stem + "_sources.toml")
        files["sources"].write_text("[power]\n" + "".join("sources.%s = [%s]\n" % (net, ", ".join(points))
                                                         for net, points in taps.items()))
    return files


def run_cases(args):
    cases = sorted(path for path in Path(args.cases).iterdir() if path.suffix in (".def", ".txt"))
    if not cases:
        print("no cases in %s" % args.cases)
        return 1
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for path in cases:
            header = re.search(r"expect:\s*(\w+):\s*(.+?)\s*$", path.read_text().splitlines()[0])
            if not header or header.group(1) not in CHECKS:
                print("%s: no rule and fault named on its first line" % path.name)
                failed += 1
                continue
            rule, expected = header.groups()
            context = {"design": None, "masters": read_lef(args.lef or default_lefs()), "outline": None,
                       "gds": None, "lines": None, "sources": None, "case": True}
            if path.suffix == ".def":
                context["design"] = read_def(path)
            else:
                context.update(case_files(path, folder))
            print("case %s, rule %s" % (path.name, rule))
            try:
                faults = CHECKS[rule](context)
            except CannotRun as reason:
                faults = ["cannot run: %s" % reason]
            for fault in faults:
                print("  %s" % fault)
            if any(expected in fault for fault in faults):
                passed += 1
            else:
                print("case %s: rule %s did not report '%s'" % (path.name, rule, expected))
                failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Holds the final layout to the utilization, decap, spare-cell "
                                     "TopMetal2 and supply tap targets.")
    parser.add_argument("--def", dest="def_path", help="final design")
    parser.add_argument("--gds", help="final GDS")
    parser.add_argument("--outline", help="outline record of the floorplan step")
    parser.add_argument("--lines", help="the chip's TopMetal2 supply lines over the block")
    parser.add_argument("--sources", help="power sources of the drop analysis, the chip's taps")
    parser.add_argument("--lef", action="append", help="LEF files; the kit's by default")
    parser.add_argument("--only", action="append", choices=RULES, help="run these rules alone")
    parser.add_argument("--cases", help="folder of faulty inputs, each of which must fail its rule")
    args = parser.parse_args()
    if args.cases:
        return run_cases(args)
    rules = args.only or RULES
    context = {
        "design": read_def(args.def_path) if args.def_path else None,
        "masters": read_lef(args.lef or default_lefs()),
        "outline": args.outline,
        "gds": args.gds,
        "lines": args.lines,
        "sources": args.sources,
        "def_path": args.def_path,
        "case": False,
    }
    failed = run(rules, context)
    print("layout check: %d of %d rules failed" % (len(failed), len(rules)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
