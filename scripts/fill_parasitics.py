import argparse
import ast
import re
import sys

LEVELS = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5, "TopMetal1": 6, "TopMetal2": 7}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP = 7


def read_fill(path, clearances):
    # The fill script runs its work at load time, so only its tables are taken.
    tree = ast.parse(open(path).read())
    names = {"SHIFTS", "SMALL", "SMALL_CLOSE", "LAYERS"}
    kept = [node for node in tree.body if isinstance(node, ast.Assign)
            and any(isinstance(target, ast.Name) and target.id in names for target in node.targets)]
    space = {}
    exec(compile(ast.Module(body=kept, type_ignores=[]), path, "exec"), space)
    fill = {}
    for name, (target, passes, stops) in space["LAYERS"].items():
        if name not in LEVELS:
            continue
        own = [clearance for (layer, datatype), clearance in stops if (layer, datatype) in
               ((target[0], 0), (target[0], 2))]
        coverage = max(max(width / (width + gap), height / (height + gap)) for width, height, gap, *shift in passes)
        fill[name] = {"clearance": clearances.get(name, min(own)), "coverage": coverage, "target": target}
    return fill


def read_rules(path):
    tables = {}
    current = None
    with open(path) as rules:
        for line in rules:
            words = line.split()
            head = re.match(r"Metal (\d+) (OVER|UNDER) (\d+)(?: UNDER (\d+))?$", line.strip())
            if head:
                level = int(head.group(1))
                if head.group(2) == "OVER":
                    below, above = int(head.group(3)), int(head.group(4)) if head.group(4) else None
                else:
                    below, above = 0, int(head.group(3))
                current = tables.setdefault(level, {}).setdefault((below, above), [])
            elif words[:1] == ["END"] or (words and words[0] == "Metal"):
                current = None
            elif current is not None and len(words) == 4 and words[0] != "DIST":
                current.append((float(words[0]), float(words[1]), float(words[2])))
    return tables


def side(table, distance):
    # ground and coupling to one side in fF/um, at the last entry not farther than the distance
    entries = [entry for entry in table if entry[0] <= distance + 1e-9]
    spacing, coupling, fringe = entries[-1] if entries else table[0]
    return 1000.0 * (coupling + fringe)


def added_capacitance(level, tables, fill):
    # Largest rise of one wire's capacitance per um, over every context that
    # the wire may have without fill: fill on both sides at its clearance all
    # along, the next layer below and above covered as far as its pattern
    # allows, and any farther layer as a whole plane.
    contexts = tables[level]
    by_level = {LEVELS[name]: values for name, values in fill.items()}
    own = by_level[level]["clearance"]
    below_cover = by_level[level - 1]["coverage"] if level - 1 in by_level else 0.0
    above_cover = by_level[level + 1]["coverage"] if level + 1 in by_level else 0.0
    worst = 0.0
    worst_context = None
    for (below, above), table in contexts.items():
        farther = [entry[0] for entry in table if entry[0] > own + 1e-9] or [table[-1][0]]
        before = 2.0 * min(side(table, distance) for distance in farther)
        lower = [b for b in range(below + 1, level - 1) if b in by_level] + [below]
        upper = [a for a in range(level + 2, TOP + 1) if a in by_level and (above is None or a <= above)] + [above]

        def best(choices_below, choices_above):
            found = [side(contexts[(b, a)], own) for b in choices_below for a in choices_above if (b, a) in contexts]
            return 2.0 * max(found) if found else 0.0

        near_below = [level - 1] if below < level - 1 and level > 1 else [below]
        near_above = [level + 1] if (above is None or above > level + 1) and level + 1 <= TOP else [above]
        both = best(near_below, near_above)
        only_below = best(near_below, upper)
        only_above = best(lower, near_above)
        neither = best(lower, upper)
        overlaps = (min(below_cover, above_cover), max(0.0, below_cover + above_cover - 1.0))
        after = max(overlap * both + (below_cover - overlap) * only_below + (above_cover - overlap) * only_above
                    + (1.0 - below_cover - above_cover + overlap) * neither for overlap in overlaps)
        if after - before > worst:
            worst = after - before
            worst_context = (below, above, before, after)
    return worst, worst_context


def read_caps(path):
    caps = {}
    with open(path) as table:
        for words in (line.split("#")[0].split() for line in table):
            if words:
                caps[words[0]] = float(words[1])
    missing = [name for name in SIGNAL_LAYERS if name not in caps]
    if missing:
        raise SystemExit("fill parasitics: %s gives no capacitance for %s" % (path, " ".join(missing)))
    return caps


def write_rules(source, target, caps):
    # Half of each layer's figure goes on every ground entry, because the
    # extraction takes one entry for each side of a wire.
    with open(source) as rules, open(target, "w") as out:
        level = None
        for line in rules:
            words = line.split()
            head = re.match(r"Metal (\d+) (OVER|UNDER|RESOVER|DIAGUNDER|OVERUNDER)", line)
            if head:
                level = int(head.group(1)) if head.group(2) in ("OVER", "UNDER", "OVERUNDER") else None
            elif level is not None and len(words) == 4 and words[0] != "DIST":
                name = SIGNAL_LAYERS[level - 1] if level <= len(SIGNAL_LAYERS) else None
                if name:
                    fringe = float(words[2]) + 0.5 * caps[name] / 1000.0
                    line = "%s %s %g %s\n" % (words[0], words[1], fringe, words[3])
            out.write(line)


def derive(args):
    clearances = dict((item.split("=")[0], float(item.split("=")[1])) for item in args.clearance)
    fill = read_fill(args.fill, clearances)
    tables = read_rules(args.rules)
    lines = ["%-8s %9s %9s %9s" % ("layer", "clearance", "coverage", "fF/um")]
    caps = {}
    for name in SIGNAL_LAYERS:
        level = LEVELS[name]
        value, context = added_capacitance(level, tables, fill)
        caps[name] = value
        lines.append("%-8s %9.2f %9.3f %9.4f   # from %s, %.4f to %.4f fF/um" % (
            name, fill[name]["clearance"], fill[name]["coverage"], value,
            "over %s under %s" % (context[0], context[1] if context[1] else "none"), context[2], context[3]))
    return caps, lines


def write_filled_design(args):
    # Every fill shape of the GDS joins the routed design as a grounded supply
    # shape, which the extraction takes as a neighbour and as a plane.
    import klayout.db as db
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    rectangles = []
    for name, values in read_fill(args.fill, {}).items():
        index = layout.find_layer(*values["target"])
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            rectangles.append("  + RECT %s ( %d %d ) ( %d %d )" % (name, box.left, box.bottom, box.right, box.top))
            shapes.next()
    source = open(args.design).read()
    start = source.index("\nSPECIALNETS ") + 1
    end = source.index("\n", start)
    count = int(source[start:end].split()[1])
    close = source.index("END SPECIALNETS")
    with open(args.out_design, "w") as out:
        out.write(source[:start] + "SPECIALNETS %d ;" % (count + 1) + source[end:close])
        out.write("- FILL_GROUND + USE GROUND\n" + "\n".join(rectangles) + "\n ;\n")
        out.write(source[close:])
    print("fill parasitics: %d fill shapes of %s as grounded metal" % (len(rectangles), args.gds))
    return 0


def routed_lengths(path):
    lengths = {}
    inside = False
    net = None
    layer = None
    point = None
    with open(path) as design:
        for line in design:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                net = words[1]
                lengths[net] = dict.fromkeys(SIGNAL_LAYERS, 0.0)
            for found in re.finditer(r"(ROUTED|NEW) (\S+)|\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line):
                if found.group(1):
                    layer = found.group(2)
                    point = None
                    continue
                x = point[0] if found.group(3) == "*" else int(found.group(3))
                y = point[1] if found.group(4) == "*" else int(found.group(4))
                if point and layer in lengths[net]:
                    lengths[net][layer] += (abs(x - point[0]) + abs(y - point[1])) / 1000.0
                point = (x, y)
    return lengths


def net_totals(path):
    totals = {}
    names = {}
    with open(path) as spef:
        mapping = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                mapping = True
                continue
            if mapping and line.startswith("*"):
                words = line.split()
                if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                    continue
            if line.startswith("*D_NET"):
                mapping = False
                words = line.split()
                totals[names.get(words[1], words[1]).replace("\\", "")] = float(words[2])
    return totals


def check(args):
    caps = read_caps(args.caps) if args.caps else dict.fromkeys(SIGNAL_LAYERS, 0.0)
    lengths = routed_lengths(args.design)
    plain = net_totals(args.plain)
    filled = net_totals(args.filled)
    expected_sum = 0.0
    added_sum = 0.0
    worst = (0.0, None)
    densest = (0.0, None)
    matched = 0
    for net, layers in lengths.items():
        key = net.replace("\\", "")
        if key not in plain or key not in filled:
            continue
        matched += 1
        expected = sum(caps[name] * length for name, length in layers.items()) / 1000.0
        added = filled[key] - plain[key]
        expected_sum += expected
        added_sum += added
        # vias, patches and wire ends give a little more than the centre lines
        off = abs(added - expected) - 0.1 * expected - 0.001
        if args.caps and off > worst[0]:
            worst = (off, "%s %.4f pF added, %.4f pF from its routed length" % (net, added, expected))
        length = sum(layers.values())
        if length >= 50.0 and 1000.0 * added / length > densest[0]:
            densest = (1000.0 * added / length, net)
    if args.caps:
        print("fill parasitics: %d of %d nets, %.2f pF added, %.2f pF from the routed lengths" % (
            matched, len(plain), added_sum, expected_sum))
    else:
        print("fill parasitics: %d of %d nets, %.2f pF added, at most %.4f fF/um (%s)" % (
            matched, len(plain), added_sum, densest[0], densest[1]))
    if matched < len(plain):
        print("fill parasitics: %d extracted nets not found in the design" % (len(plain) - matched))
        return 1
    if worst[1]:
        print("fill parasitics: off by more than 10%%: %s" % worst[1])
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fill", help="fill script, for its clearances and patterns")
    parser.add_argument("--rules", help="extraction rules")
    parser.add_argument("--clearance", action="append", default=[], help="LAYER=UM in place of the fill script's")
    parser.add_argument("--caps", help="added capacitance per layer, in place of the derived one")
    parser.add_argument("--out-rules", help="rules with the fill's capacitance added")
    parser.add_argument("--out-caps", help="the figures used, one layer a line")
    parser.add_argument("--design", help="routed DEF, to hold the extraction against")
    parser.add_argument("--plain", help="SPEF without fill")
    parser.add_argument("--filled", help="SPEF with fill")
    parser.add_argument("--gds", help="filled GDS, whose fill is to join the routed design")
    parser.add_argument("--out-design", help="routed DEF with the fill as grounded metal")
    args = parser.parse_args()

    if args.gds:
        return write_filled_design(args)
    if args.plain:
        return check(args)

    if args.caps:
        caps = read_caps(args.caps)
        lines = ["%-8s %9.4f   # from %s" % (name, caps[name], args.caps) for name in SIGNAL_LAYERS]
    else:
        caps, lines = derive(args)
    for line in lines:
        print("fill parasitics: " + line)
    if args.out_caps:
        with open(args.out_caps, "w") as table:
            table.write("".join("%s %.6f\n" % (name, caps[name]) for name in SIGNAL_LAYERS))
    if args.out_rules:
        write_rules(args.rules, args.out_rules, caps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
