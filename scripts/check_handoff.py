#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

DESIGN = "vologda_l1d"
CORNERS = ["fast_1p32V_m40C", "typ_1p20V_25C", "slow_1p08V_125C"]
MODES = ["func", "shift", "mbist"]
VIEWS = ([DESIGN + ".gds", DESIGN + ".lef", DESIGN + ".v", DESIGN + ".spef"]
         + ["%s_%s.lib" % (DESIGN, corner) for corner in CORNERS]
         + ["%s_%s.sdc" % (DESIGN, mode) for mode in MODES])
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"\\]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_liberty(text):
    tokens = liberty_tokens(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
        elif token == ";":
            position += 1
        elif tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif tokens[position + 1] == "(":
            end = tokens.index(")", position)
            args = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(token, args)
                position = end + 1
        else:
            raise ValueError("unexpected '%s' near token %d" % (token, position))
    if len(stack) != 1:
        raise ValueError("%d groups left open at the end" % (len(stack) - 1))
    return root


def liberty_cell(path):
    root = parse_liberty(path.read_text())
    cells = [(library, cell) for library in root.groups for cell in library.groups
             if cell.kind == "cell" and cell.args == [DESIGN]]
    if not cells:
        raise ValueError("no cell %s" % DESIGN)
    return cells[0]


def corner_conditions(corner):
    volts, tenths, minus, degrees = re.match(r"\w+_(\d+)p(\d+)V_(m?)(\d+)C$", corner).groups()
    return float("%s.%s" % (volts, tenths)), float(degrees) * (-1 if minus else 1)


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            pins.update((pin.args[0], pin) for pin in group.groups if pin.kind == "pin")
    return pins


# The smallest value of each arc that must grow from the fast corner to the
# slow one: clock to output, clock tree latency and the minimum period. The
# early arc is the one with an sdf_cond.
SCALED = ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path", "minimum_period")
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def scaled_arcs(pins):
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.groups:
            kind = timing.attributes.get("timing_type", "")
            if timing.kind != "timing" or kind not in SCALED:
                continue
            side = "early" if "sdf_cond" in timing.attributes else "late"
            values = [float(number) for table in timing.groups if table.kind in TABLES
                      for row in table.attributes.get("values", []) for number in row.split(",")]
            if values:
                arcs[(name, timing.attributes.get("related_pin", name), kind, side)] = min(values)
    return arcs


def verilog_ports(path):
    text = path.read_text()
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % DESIGN, text, re.S)
    if not module:
        raise ValueError("no module %s" % DESIGN)
    ports = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                   module.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = (int(bound) for bound in re.findall(r"\d+", width))
                ports.update("%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


def lef_pins(path):
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", path.read_text(), re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", body)
        pins[name] = (use.group(1) if use else "SIGNAL", set(re.findall(r"\bLAYER\s+(\w+)\s*;", body)))
    return pins


def listed(names):
    names = sorted(names)
    return ", ".join(names[:6]) + (" and %d more" % (len(names) - 6) if len(names) > 6 else "")


def lef_size(path):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", path.read_text(), re.M)
    if not size:
        raise ValueError("%s has no SIZE" % path.name)
    return float(size.group(1)), float(size.group(2))


def gds_outline(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    return [(cell.name, cell.dbbox()) for cell in layout.top_cells()]


def read_corridor(path):
    for words in (line.split("#")[0].split() for line in Path(path).read_text().splitlines()):
        if len(words) == 3 and words[0] == "corridor":
            return float(words[1]), float(words[2])
    raise ValueError("%s gives no corridor" % path)


def lef_obstructions(path, layer):
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", path.read_text(), re.S | re.M)
    if not obstruction:
        return []
    boxes, current = [], None
    for line in obstruction.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["RECT"] and current == layer:
            boxes.append(tuple(float(word) for word in words[1:5]))
    return boxes


# TopMetal2 fill of the GDS, in um
def gds_topmetal2(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    boxes = []
    for top in layout.top_cells():
        for datatype in (0, 22):
            index = layout.find_layer(134, datatype)
            if index is None:
                continue
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                box = shapes.shape().dbbox().transformed(shapes.dtrans())
                boxes.append((box.left, box.bottom, box.right, box.top))
                shapes.next()
    return boxes


# The abstract obstructs TopMetal2 over every fill shape of the GDS and
# leaves the corridor of the chip's supply lines free.
def topmetal2_faults(folder, corridor, width, height, notes):
    faults = []
    obstructions = lef_obstructions(folder / (DESIGN + ".lef"), "TopMetal2")
    fill = gds_topmetal2(folder / (DESIGN + ".gds"))
    low, high = corridor
    if not fill:
        faults.append("GDS has no TopMetal2 fill")
    inside = [box for box in fill if box[1] < high and box[3] > low]
    if inside:
        faults.append("%d TopMetal2 shapes of the GDS lie in the corridor from %.2f to %.2f um, first at %.2f %.2f"
                      % (len(inside), low, high, inside[0][0], inside[0][1]))
    blocking = [box for box in obstructions if box[1] < high and box[3] > low]
    if blocking:
        faults.append("LEF obstructs TopMetal2 in the corridor from %.2f to %.2f um" % (low, high))
    covered = (lambda box: any(o[0] <= box[0] and o[1] <= box[1] and o[2] >= box[2] and o[3] >= box[3]
                               for o in obstructions))
    bare = [box for box in fill if not covered(box)]
    if bare:
        faults.append("%d TopMetal2 shapes of the GDS lie outside the LEF's TopMetal2 obstructions, first at "
                      "%.2f %.2f" % (len(bare), bare[0][0], bare[0][1]))
    if sorted(obstructions) != sorted([(0.0, 0.0, width, low), (0.0, high, width, height)]):
        faults.append("LEF's TopMetal2 obstructions %s are not the outline less the corridor" % obstructions)
    notes.append("TopMetal2: %d fill shapes, corridor %.2f to %.2f um free in GDS and LEF" % (len(fill), low, high))
    return faults


def check(folder, notes, corridor):
    folder = Path(folder)
    faults = []

    # views present
    for view in VIEWS:
        path = folder / view
        if not path.is_file():
            faults.append("%s is missing" % view)
        elif path.stat().st_size == 0:
            faults.append("%s is empty" % view)
    if faults:
        return faults

    # layout, parasitics and constraints
    width, height = lef_size(folder / (DESIGN + ".lef"))
    tops = gds_outline(folder / (DESIGN + ".gds"))
    if [name for name, box in tops] != [DESIGN]:
        faults.append("GDS top cells are %s, not %s alone" % (listed(name for name, box in tops), DESIGN))
    elif (tops[0][1].left, tops[0][1].bottom) != (0, 0) or \
            abs(tops[0][1].width() - width) > 0.001 or abs(tops[0][1].height() - height) > 0.001:
        faults.append("GDS outline %s differs from the LEF size %.3f by %.3f" % (tops[0][1], width, height))
    if not (folder / (DESIGN + ".spef")).read_text(errors="replace")[:4096].count('*DESIGN "%s"' % DESIGN):
        faults.append("%s.spef names no design %s" % (DESIGN, DESIGN))
    for mode in MODES:
        text = (folder / ("%s_%s.sdc" % (DESIGN, mode))).read_text()
        for clock in ("clk", "reg_clk"):
            if not re.search(r"create_clock\s+-name\s+%s\s" % clock, text):
                faults.append("%s_%s.sdc creates no clock %s" % (DESIGN, mode, clock))

    # pins against the netlist's ports
    ports = verilog_ports(folder / (DESIGN + ".v"))
    pins = lef_pins(folder / (DESIGN + ".lef"))
    signal = {name for name, (use, layers) in pins.items() if use not in ("POWER", "GROUND")}
    if ports - signal:
        faults.append("LEF lacks ports %s" % listed(ports - signal))
    if signal - ports:
        faults.append("LEF pins %s are no ports of the netlist" % listed(signal - ports))
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if pins.get(name, ("", set()))[0] != use or "TopMetal1" not in pins[name][1]:
            faults.append("LEF has no %s pin %s on TopMetal1" % (use.lower(), name))
    notes.append("%.2f by %.2f um, netlist %d ports, LEF %d signal and %d supply pins"
                 % (width, height, len(ports), len(signal), len(pins) - len(signal)))
    faults += topmetal2_faults(folder, corridor, width, height, notes)

    # timing models
    arcs = {}
    for corner in CORNERS:
        view = "%s_%s.lib" % (DESIGN, corner)
        try:
            library, cell = liberty_cell(folder / view)
            voltage = float(library.attributes.get("nom_voltage", "nan"))
            temperature = float(library.attributes.get("nom_temperature", "nan"))
        except (ValueError, IndexError) as error:
            faults.append("%s cannot be read: %s" % (view, error))
            arcs[corner] = {}
            continue
        if library.args != [view[:-4]] or (voltage, temperature) != corner_conditions(corner):
            faults.append("%s holds library %s at %s V and %s C" % (view, listed(library.args), voltage, temperature))
        cell_pins = liberty_pins(cell)
        if ports - set(cell_pins):
            faults.append("%s lacks ports %s" % (view, listed(ports - set(cell_pins))))
        arcs[corner] = scaled_arcs(cell_pins)
        edges = [(key, value) for key, value in arcs[corner].items() if key[2].endswith("_edge")]
        if not edges:
            faults.append("%s has no clock-to-output arc" % view)
            continue
        tree = ["%s %.3f" % (key[0], value) for key, value in sorted(arcs[corner].items())
                if key[2] == "max_clock_tree_path"]
        period = ["%s %.3f" % (key[0], value) for key, value in sorted(arcs[corner].items())
                  if key[2] == "minimum_period" and key[3] == "late"]
        notes.append("%s: %d pins, %d clock-to-output arcs from %.3f to %.3f ns, clock tree %s ns, "
                     "minimum period %s ns" % (corner, len(cell_pins), len(edges), min(value for key, value in edges),
                                               max(value for key, value in edges), ", ".join(tree), ", ".join(period)))

    # Each corner must be faster than the next slower one on every arc, which
    # fails where a view was written with another corner loaded.
    for faster, slower in zip(CORNERS, CORNERS[1:]):
        if not arcs[faster] or not arcs[slower]:
            continue
        if set(arcs[faster]) != set(arcs[slower]):
            faults.append("%s and %s have different arcs" % (faster, slower))
        common = sorted(set(arcs[faster]) & set(arcs[slower]))
        late = [key for key in common if arcs[faster][key] >= arcs[slower][key]]
        if late:
            name, clock, kind, side = late[0]
            faults.append("%d arcs of %s are not below %s, first %s %s to %s (%s) %.4f against %.4f ns"
                          % (len(late), faster, slower, kind, clock, name, side,
                             arcs[faster][late[0]], arcs[slower][late[0]]))
    return faults


# A case is a sed recipe applied to one view in a copy of the views. Its
# first lines name the fault that it must raise and the view that it makes,
# optionally from another view.
def run_cases(cases, views, work, corridor):
    recipes = sorted(Path(cases).glob("*.sed"))
    if not recipes:
        print("no cases in %s" % cases)
        return 1
    passed = failed = 0
    for recipe in recipes:
        lines = recipe.read_text().splitlines()
        expect = re.match(r"#\s*expect:\s*(.+?)\s*$", lines[0]) if lines else None
        target = re.match(r"#\s*view:\s*(\S+)(?:\s+from\s+(\S+))?\s*$", lines[1]) if len(lines) > 1 else None
        if not expect or not target:
            print("case %s: no fault and view named on its first two lines" % recipe.name)
            failed += 1
            continue
        copy = Path(work) / recipe.stem
        copy.mkdir(parents=True, exist_ok=True)
        for view in VIEWS:
            link = copy / view
            if link.is_symlink() or link.exists():
                link.unlink()
            link.symlink_to((Path(views) / view).resolve())
        made, source = target.group(1), target.group(2) or target.group(1)
        (copy / made).unlink()
        with open(copy / made, "w") as stream:
            subprocess.run(["sed", "-f", str(recipe), str(Path(views) / source)], stdout=stream, check=True)
        if (copy / made).read_bytes() == (Path(views) / made).read_bytes():
            print("case %s: the recipe changes nothing" % recipe.name)
            failed += 1
            continue
        try:
            faults = check(copy, [], corridor)
        except (OSError, ValueError, IndexError, ImportError) as error:
            faults = ["cannot run: %s" % error]
        found = [fault for fault in faults if expect.group(1) in fault]
        if found:
            print("case %s: failed as expected: %s" % (recipe.name, found[0]))
            passed += 1
        else:
            print("case %s: did not report '%s'" % (recipe.name, expect.group(1)))
            for fault in faults:
                print("  %s" % fault)
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views to each other and to the corners.")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--cases", help="folder of recipes for faulty views, each of which must fail")
    parser.add_argument("--work", default="build/handoff_work/cases", help="folder for the faulty copies")
    parser.add_argument("--lines", required=True, help="the chip's TopMetal2 supply lines and their corridor")
    args = parser.parse_args()
    corridor = read_corridor(args.lines)
    if args.cases:
        return run_cases(args.cases, args.views, args.work, corridor)
    notes = []
    try:
        faults = check(args.views, notes, corridor)
    except (OSError, ValueError, IndexError, ImportError) as error:
        faults = ["cannot run: %s" % error]
    for note in notes:
        print("handoff check: %s" % note)
    for fault in faults:
        print("handoff check: %s" % fault)
    print("handoff check: %d views, %d faults" % (len(VIEWS), len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
