#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys
from pathlib import Path

# targets of the specification
UTILIZATION_PCT = 53.0
PLACED_UTILIZATION_MAX_PCT = 65.0
WIDTH_TO_HEIGHT = 1.6
SOUTH_STRIP_UM = 25.0
DATA_CHANNEL_UM = 100.0
TAG_CHANNEL_UM = 70.0
CHAINS = {"clk": 7, "reg_clk": 1}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
NORTH_GROUPS = ["core_req_", "core_rsp_", "clk", "rst_n", "m_axi_aw", "m_axi_w", "m_axi_b", "m_axi_ar", "m_axi_r"]
WEST_PREFIXES = ["reg_", "test_mode", "scan_en", "scan_in", "scan_out", "mbist_"]
MACROS = {
    "u_data": ("RM_IHPSG13_1P_512x64_c2_bm_bist", 4),
    "u_parity": ("RM_IHPSG13_1P_512x16_c2_bm_bist", 4),
    "u_tag": ("RM_IHPSG13_1P_64x64_c2_bm_bist", 4),
}
COLUMNS = {
    "west": ["u_data1", "u_data0", "u_tag2", "u_tag0", "u_parity0", "u_parity1"],
    "east": ["u_data3", "u_data2", "u_tag3", "u_tag1", "u_parity2", "u_parity3"],
}
TOLERANCE_UM = 1.0

RULES = ["settings", "outline", "utilization", "macros", "keepouts", "pins", "chains", "layers"]


class CannotRun(Exception):
    pass


# A grade's settings include the shared ones by their path from its own
# folder, and its own lines come after.
def read_settings(path):
    text = Path(path).read_text().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        include = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if include:
            settings.update(read_settings(Path(path).parent / include.group(1)))
            continue
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def read_def(path):
    text = Path(path).read_text()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": [], "special": {},
              "regions": {}, "groups": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    design["scale"] = scale
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die:
        design["die"] = tuple(int(v) / scale for v in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count, rows, step_x, _ = map(int, row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step_x) / scale))

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else None

    components = section("COMPONENTS")
    if components is not None:
        for item in components.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            design["components"][name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / scale if place else None,
                "y": int(place.group(3)) / scale if place else None,
                "orient": place.group(4) if place else None,
            }
    pins = section("PINS")
    if pins is not None:
        for item in pins.split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", item, re.S)
            if not match:
                continue
            name, net, rest = match.groups()
            layer = re.search(r"LAYER\s+(\S+)", rest)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            design["pins"][name] = {
                "net": net,
                "special": "+ SPECIAL" in rest,
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / scale if place else None,
                "y": int(place.group(3)) / scale if place else None,
            }
    nets = section("NETS")
    if nets is not None:
        for item in nets.split(";"):
            match = re.search(r"-\s+(\S+)(.*)", item, re.S)
            if not match:
                continue
            name, rest = match.groups()
            design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
    blockages = section("BLOCKAGES")
    if blockages is not None:
        for item in blockages.split(";"):
            match = re.search(r"-\s+PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              item, re.S)
            if match:
                partial = re.search(r"PARTIAL\s+([\d.]+)", match.group(1))
                box = tuple(int(v) / scale for v in match.groups()[1:])
                design["blockages"].append({"partial": float(partial.group(1)) if partial else None, "box": box})
    regions = section("REGIONS")
    if regions is not None:
        for item in regions.split(";"):
            match = re.search(r"-\s+(\S+)(.*)", item, re.S)
            if not match:
                continue
            boxes = [tuple(int(v) / scale for v in box) for box in
                     re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))]
            kind = re.search(r"TYPE\s+(\w+)", match.group(2))
            design["regions"][match.group(1)] = {"boxes": boxes, "type": kind.group(1) if kind else None}
    groups = section("GROUPS")
    if groups is not None:
        for item in groups.split(";"):
            match = re.search(r"-\s+(\S+)(.*?)(?:\+\s+REGION\s+(\S+))?\s*$", item, re.S)
            if match:
                design["groups"][match.group(1)] = {"members": set(match.group(2).split()), "region": match.group(3)}
    special = section("SPECIALNETS")
    if special is not None:
        for item in special.split(";"):
            match = re.search(r"-\s+(\S+)(.*)", item, re.S)
            if not match:
                continue
            layers = design["special"].setdefault(match.group(1), set())
            for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", match.group(2))[1:]:
                # the grid builder's patches beside a narrow via stack are part of the via
                if "SHAPE DRCFILL" in segment:
                    continue
                points = re.findall(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)", segment)
                if len(points) >= 2:
                    layers.add(segment.split()[0])
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", nets or ""))
    return design


def core_box(design):
    if not design["rows"]:
        raise CannotRun("the DEF has no rows")
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) + 3.78
    return x0, y0, x1, y1


def oriented_size(master, orient):
    if orient in ("E", "W", "FE", "FW"):
        return master["height"], master["width"]
    return master["width"], master["height"]


def need(design, *keys):
    for key in keys:
        if not design.get(key):
            raise CannotRun("the DEF has no %s" % key)


def check_settings(context):
    settings = context["settings"]
    faults = []
    expected = {
        "START_UTILIZATION": UTILIZATION_PCT,
        "CORE_WIDTH_TO_HEIGHT": WIDTH_TO_HEIGHT,
        "SOUTH_STRIP": SOUTH_STRIP_UM,
        "DATA_CHANNEL": DATA_CHANNEL_UM,
        "TAG_CHANNEL": TAG_CHANNEL_UM,
    }
    for key, value in expected.items():
        if key not in settings:
            faults.append("%s is not set" % key)
        elif abs(float(settings[key]) - value) > 1e-6:
            faults.append("%s is %s, not %g" % (key, settings[key], value))
    words = settings.get("SCAN_CHAINS", "").split()
    chains = dict(zip(words[0::2], (int(count) for count in words[1::2])))
    if chains != CHAINS:
        faults.append("SCAN_CHAINS is '%s', not %s" % (settings.get("SCAN_CHAINS", ""), CHAINS))
    return faults


def check_outline(context):
    design = context["design"]
    need(design, "die")
    x0, y0, x1, y1 = core_box(design)
    ratio = (x1 - x0) / (y1 - y0)
    faults = []
    if abs(ratio - WIDTH_TO_HEIGHT) > 0.01 * WIDTH_TO_HEIGHT:
        faults.append("core is %.1f by %.1f um, %.3f:1 and not %g:1" % (x1 - x0, y1 - y0, ratio, WIDTH_TO_HEIGHT))
    die = design["die"]
    if not (die[0] < x0 and die[1] < y0 and die[2] > x1 and die[3] > y1):
        faults.append("core does not lie inside the die")
    return faults


def check_utilization(context):
    design, masters = context["design"], context["masters"]
    need(design, "components")
    x0, y0, x1, y1 = core_box(design)
    area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CannotRun("no LEF for %s" % component["master"])
        if master["class"] in ("CORE", "BLOCK") and not re.match(r"sg13g2_(fill|decap)", component["master"]):
            area += master["width"] * master["height"]
    placed = 100.0 * area / ((x1 - x0) * (y1 - y0))
    faults = []
    if placed < UTILIZATION_PCT - 1.0 or placed > PLACED_UTILIZATION_MAX_PCT:
        faults.append("placed utilization is %.1f%%, outside %g to %g%%" %
                      (placed, UTILIZATION_PCT - 1.0, PLACED_UTILIZATION_MAX_PCT))
    if context["outline"] is not None:
        record = dict(line.split(None, 1) for line in Path(context["outline"]).read_text().splitlines() if line.strip())
        start = float(record["starting_utilization_pct"])
        if abs(start - UTILIZATION_PCT) > 0.5:
            faults.append("starting utilization is %.2f%%, not %g%%" % (start, UTILIZATION_PCT))
    elif not context["case"]:
        raise CannotRun("no outline record")
    return faults


def macro_boxes(context):
    design, masters = context["design"], context["masters"]
    boxes = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        width, height = oriented_size(master, component["orient"])
        wrapper = re.split(r"[./]", name)[0]
        boxes[wrapper] = {
            "name": name, "master": component["master"], "orient": component["orient"],
            "status": component["status"],
            "box": (component["x"], component["y"], component["x"] + width, component["y"] + height),
        }
    return boxes


def check_macros(context):
    need(context["design"], "components")
    boxes = macro_boxes(context)
    faults = []
    for prefix, (master, count) in MACROS.items():
        found = sorted(wrapper for wrapper in boxes if re.fullmatch(prefix + r"\d", wrapper))
        if len(found) != count:
            faults.append("%d macros %s*, not %d" % (len(found), prefix, count))
        for wrapper in found:
            if boxes[wrapper]["master"] != master:
                faults.append("%s is a %s" % (wrapper, boxes[wrapper]["master"]))
    if faults:
        return faults
    x0, y0, x1, y1 = core_box(context["design"])
    for side, (low_data, high_data, low_tag, high_tag, parity_a, parity_b) in COLUMNS.items():
        column = [boxes[wrapper] for wrapper in COLUMNS[side]]
        for macro in column:
            if macro["status"] != "FIXED":
                faults.append("%s is %s, not FIXED" % (macro["name"], macro["status"]))
        expected = [(low_data, "FS"), (high_data, "N"), (low_tag, "FS"), (high_tag, "N"), (parity_a, "FS"), (parity_b, "FS")]
        for wrapper, orient in expected:
            if boxes[wrapper]["orient"] != orient:
                faults.append("%s is turned %s, not %s" % (wrapper, boxes[wrapper]["orient"], "MX" if orient == "FS" else "R0"))
        edge = x0 if side == "west" else x1
        outer = boxes[low_data]["box"][0] if side == "west" else boxes[low_data]["box"][2]
        if abs(outer - edge) > TOLERANCE_UM:
            faults.append("%s column stands %.1f um off the core edge" % (side, abs(outer - edge)))
        gaps = [
            ("south strip", boxes[low_data]["box"][1] - y0, SOUTH_STRIP_UM),
            ("data channel", boxes[high_data]["box"][1] - boxes[low_data]["box"][3], DATA_CHANNEL_UM),
            ("tag channel", boxes[high_tag]["box"][1] - boxes[low_tag]["box"][3], TAG_CHANNEL_UM),
        ]
        for what, gap, target in gaps:
            if abs(gap - target) > TOLERANCE_UM:
                faults.append("%s %s is %.1f um, not %g" % (side, what, gap, target))
        for wrapper in (high_tag, parity_a, parity_b):
            below = {high_tag: low_tag, parity_a: high_tag, parity_b: high_tag}[wrapper]
            if boxes[wrapper]["box"][1] < boxes[below]["box"][3]:
                faults.append("%s stands below %s" % (wrapper, below))
        for wrapper in (parity_a, parity_b):
            if not (boxes[low_data]["box"][0] - TOLERANCE_UM <= boxes[wrapper]["box"][0] and
                    boxes[wrapper]["box"][2] <= boxes[low_data]["box"][2] + TOLERANCE_UM):
                faults.append("%s stands outside the %s column" % (wrapper, side))
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first]["box"], boxes[second]["box"]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                faults.append("%s overlaps %s" % (first, second))
    for wrapper in names:
        box = boxes[wrapper]["box"]
        if box[0] < x0 - 1e-6 or box[1] < y0 - 1e-6 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6:
            faults.append("%s lies outside the core" % wrapper)
    return faults


def check_keepouts(context):
    design, masters = context["design"], context["masters"]
    need(design, "components")
    halo = float(context["settings"].get("MACRO_HALO", "nan"))
    if math.isnan(halo):
        raise CannotRun("MACRO_HALO is not set")
    boxes = macro_boxes(context)
    faults = []
    crowded = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["x"] is None:
            continue
        width, height = oriented_size(master, component["orient"])
        cell = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        for macro in boxes.values():
            box = macro["box"]
            if (cell[0] < box[2] + halo - 1e-6 and box[0] - halo + 1e-6 < cell[2] and
                    cell[1] < box[3] + halo - 1e-6 and box[1] - halo + 1e-6 < cell[3]):
                crowded += 1
                if crowded <= 5:
                    faults.append("%s lies within %g um of %s" % (name, halo, macro["name"]))
                break
    if crowded > 5:
        faults.append("%d cells lie within the macro halo" % crowded)
    fences = {name: region for name, region in design["regions"].items() if region["type"] == "FENCE"}
    for side, (low_data, high_data, low_tag, high_tag, _, _) in COLUMNS.items():
        for low, high in ((low_data, high_data), (low_tag, high_tag)):
            if low not in boxes or high not in boxes:
                raise CannotRun("the channel of %s and %s has no macros" % (low, high))
            channel = (boxes[low]["box"][0], boxes[low]["box"][3], boxes[low]["box"][2], boxes[high]["box"][1])
            middle = (channel[1] + channel[3]) / 2
            spanning = [name for name, region in fences.items() for box in region["boxes"]
                        if box[1] < middle < box[3] and box[0] <= channel[0] + TOLERANCE_UM and
                        box[2] >= channel[2] - TOLERANCE_UM and box[1] >= channel[1] + halo - 1e-6 and
                        box[3] <= channel[3] - halo + 1e-6]
            if not spanning:
                faults.append("no fence spans the channel of %s and %s" % (low, high))
    members = {}
    for group in design["groups"].values():
        for member in group["members"]:
            members[member] = group["region"]
    trespass = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["x"] is None:
            continue
        width, height = oriented_size(master, component["orient"])
        x, y = component["x"] + width / 2, component["y"] + height / 2
        for fence, region in fences.items():
            if members.get(name) != fence and any(box[0] < x < box[2] and box[1] < y < box[3] for box in region["boxes"]):
                trespass += 1
                if trespass <= 5:
                    faults.append("%s stands in the fence %s" % (name, fence))
    if trespass > 5:
        faults.append("%d cells stand in fences they do not belong to" % trespass)
    return faults


def port_bits(order_path):
    groups = []
    for line in Path(order_path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            words = line.split()
            groups.append((words[0], words[1:]))
    return groups


def expand(names, ports):
    bits = []
    for name in names:
        if name in ports:
            bits.append(name)
            continue
        indexed = [(int(match.group(1)), port) for port in ports
                   for match in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", port)] if match]
        if not indexed:
            raise CannotRun("port %s of the pin order is not in the DEF" % name)
        bits.extend(port for _, port in sorted(indexed))
    return bits


def check_pins(context):
    design = context["design"]
    need(design, "pins", "die")
    ports = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for name, pin in ports.items():
        if pin["x"] is None:
            raise CannotRun("pin %s is not placed" % name)
    die = design["die"]
    faults = []
    edges = {"north": [], "west": []}
    for side, names in port_bits(context["pin_order"]):
        edges.setdefault(side, []).extend(expand(names, ports))
    listed = edges["north"] + edges["west"]
    for name in sorted(set(ports) - set(listed)):
        faults.append("port %s has no place in the pin order" % name)

    def side_of(pin):
        if abs(pin["y"] - die[3]) < 0.5:
            return "north"
        if abs(pin["x"] - die[0]) < 0.5:
            return "west"
        if abs(pin["y"] - die[1]) < 0.5:
            return "south"
        return "east"

    for side in ("north", "west"):
        for name in edges[side]:
            if side_of(ports[name]) != side:
                faults.append("%s is on the %s edge, not the %s" % (name, side_of(ports[name]), side))
    north = [name for name in edges["north"] if side_of(ports[name]) == "north"]
    xs = [ports[name]["x"] for name in north]
    if xs != sorted(xs):
        wrong = next(index for index in range(1, len(xs)) if xs[index] < xs[index - 1])
        faults.append("north pins leave the order at %s" % north[wrong])
    west = [name for name in edges["west"] if side_of(ports[name]) == "west"]
    ys = [ports[name]["y"] for name in west]
    if ys != sorted(ys, reverse=True):
        wrong = next(index for index in range(1, len(ys)) if ys[index] > ys[index - 1])
        faults.append("west pins leave the order at %s" % west[wrong])

    def group(name):
        for index, prefix in reversed(list(enumerate(NORTH_GROUPS))):
            if name == prefix or (prefix.endswith("_") or prefix.startswith("m_axi")) and name.startswith(prefix):
                return index
        return None

    ranks = [group(name) for name in edges["north"]]
    if None in ranks:
        faults.append("%s does not belong on the north edge" % edges["north"][ranks.index(None)])
    elif ranks != sorted(ranks):
        wrong = next(index for index in range(1, len(ranks)) if ranks[index] < ranks[index - 1])
        faults.append("north order puts %s after a later group" % edges["north"][wrong])
    for name in edges["west"]:
        if not any(name.startswith(prefix) for prefix in WEST_PREFIXES):
            faults.append("%s does not belong on the west edge" % name)
    if len(edges["north"]) != 441 or len(edges["west"]) != 96:
        faults.append("%d north and %d west pins, not 441 and 96" % (len(edges["north"]), len(edges["west"])))
    for name, pin in ports.items():
        if pin["layer"] not in SIGNAL_LAYERS:
            faults.append("pin %s is on %s" % (name, pin["layer"]))
    return faults


def check_chains(context):
    design, masters = context["design"], context["masters"]
    need(design, "components", "nets", "pins")
    pattern = context["settings"].get("SCAN_SYNC_FIRST_STAGE")
    if not pattern:
        raise CannotRun("SCAN_SYNC_FIRST_STAGE is not set")
    components = design["components"]

    def pin_direction(instance, pin):
        master = masters.get(components[instance]["master"])
        if master is None or pin not in master["pins"]:
            raise CannotRun("no LEF pin %s of %s" % (pin, instance))
        return master["pins"][pin]["direction"]

    drivers, loads = {}, {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("net") is not None:
                    port_is_input = pin not in context["outputs"]
                    (drivers if port_is_input else loads).setdefault(net, []).append(("PIN", pin))
                continue
            if instance not in components:
                continue
            if pin_direction(instance, pin) == "OUTPUT":
                drivers.setdefault(net, []).append((instance, pin))
            else:
                loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    def is_flop(instance):
        pins = masters[components[instance]["master"]]["pins"]
        return "CLK" in pins and "D" in pins

    # Repair puts buffers and inverter pairs into the chains, so scan data is
    # followed through both.
    def passing_output(instance):
        master = components[instance]["master"]
        if re.match(r"sg13g2_(buf|dlygate)", master):
            return "X"
        if re.match(r"sg13g2_inv_", master):
            return "Y"
        return None

    def scan_successors(net):
        flops, ports, queue, seen = [], [], [net], set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                if instance == "PIN":
                    ports.append(pin)
                elif pin == "SCD" and is_flop(instance):
                    flops.append(instance)
                elif passing_output(instance):
                    queue.append(net_of.get((instance, passing_output(instance))))
        return flops, ports

    def clock_of(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            terms = drivers.get(net, [])
            if not terms:
                return None
            source, pin = terms[0]
            if source == "PIN":
                return pin
            master = masters[components[source]["master"]]["pins"]
            inputs = [name for name, data in master.items() if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]
            clock_input = "CLK" if "CLK" in inputs else ("A" if "A" in inputs else None)
            if clock_input is None:
                return None
            net = net_of.get((source, clock_input))
        return None

    flops = {name for name in components if name in components and
             components[name]["master"] in masters and is_flop(name)}
    plain = sorted(name for name in flops if "SCD" not in masters[components[name]["master"]]["pins"])
    faults = ["%s is no scan flop" % name for name in plain[:5]]
    if len(plain) > 5:
        faults.append("%d flops are no scan flops" % len(plain))
    chained = {}
    clocks = {}
    for index in range(sum(CHAINS.values())):
        start = design["pins"].get("scan_in[%d]" % index)
        if start is None:
            raise CannotRun("the DEF has no port scan_in[%d]" % index)
        successors, ports = scan_successors(start["net"])
        order = []
        while len(successors) == 1:
            flop = successors[0]
            if flop in chained or flop in order:
                faults.append("chain %d meets %s a second time" % (index, flop))
                break
            order.append(flop)
            successors, ports = scan_successors(net_of.get((flop, "Q")))
        if len(successors) > 1:
            faults.append("chain %d forks after %s" % (index, order[-1] if order else "scan_in"))
        if "scan_out[%d]" % index not in ports:
            faults.append("chain %d does not reach scan_out[%d]" % (index, index))
        if not order:
            faults.append("chain %d holds no flops" % index)
            continue
        chain_clocks = {clock_of(flop) for flop in order}
        if len(chain_clocks) != 1:
            faults.append("chain %d mixes the clocks %s" % (index, sorted(map(str, chain_clocks))))
        clocks[index] = chain_clocks.pop()
        if fnmatch.fnmatchcase(order[-1].replace("\\", ""), pattern):
            faults.append("chain %d ends on the synchronizer stage %s" % (index, order[-1]))
        for flop in order:
            chained[flop] = index
    counts = {}
    for clock in clocks.values():
        counts[clock] = counts.get(clock, 0) + 1
    if counts != CHAINS:
        faults.append("chains by clock are %s, not %s" % (counts, CHAINS))
    missing = sorted(flops - set(chained))
    if missing:
        faults.append("%d flops are in no chain, such as %s" % (len(missing), missing[0]))
    return faults


def check_layers(context):
    faults = []
    settings = context["settings"]
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if context["design"] is None:
        if low is None or high is None:
            raise CannotRun("the routing layers are not set")
    if low is not None or high is not None:
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS or SIGNAL_LAYERS.index(low) > SIGNAL_LAYERS.index(high):
            faults.append("signals route on %s to %s, not within Metal1 to Metal5" % (low, high))
    design = context["design"]
    if design is not None:
        need(design, "special")
        for net in ("VDD", "VSS"):
            layers = design["special"].get(net)
            if not layers:
                faults.append("the grid has no %s wires" % net)
                continue
            stray = layers - GRID_LAYERS
            if stray:
                faults.append("%s runs on %s" % (net, ", ".join(sorted(stray))))
            for layer in ("Metal5", "TopMetal1"):
                if layer not in layers:
                    faults.append("%s has no %s straps" % (net, layer))
        stray = design["signal_layers"] - set(SIGNAL_LAYERS)
        if stray:
            faults.append("signal wires on %s" % ", ".join(sorted(stray)))
    return faults


CHECKS = {
    "settings": check_settings,
    "outline": check_outline,
    "utilization": check_utilization,
    "macros": check_macros,
    "keepouts": check_keepouts,
    "pins": check_pins,
    "chains": check_chains,
    "layers": check_layers,
}


def default_lefs():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    return [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef"] + \
        [sram / ("RM_IHPSG13_1P_%s_c2_bm_bist.lef" % size) for size in ("512x64", "512x16", "64x64")]


def run(rules, context):
    failed = []
    for rule in rules:
        try:
            faults = CHECKS[rule](context)
        except CannotRun as reason:
            print("%-12s CANNOT RUN: %s" % (rule, reason))
            failed.append((rule, "cannot run"))
            continue
        for fault in faults:
            print("%-12s FAIL: %s" % (rule, fault))
        if faults:
            failed.append((rule, "fail"))
        else:
            print("%-12s pass" % rule)
    return failed


def context_for(args, def_path, settings_path, outline, case=False):
    design = read_def(def_path) if def_path else None
    outputs = set()
    if design is not None:
        text = Path(def_path).read_text()
        outputs = set(re.findall(r"-\s+(\S+)\s+\+\s+NET\s+\S+[^;]*?DIRECTION OUTPUT", text))
    return {
        "design": design,
        "settings": read_settings(settings_path),
        "masters": read_lef(args.lef or default_lefs()),
        "pin_order": args.pin_order,
        "outline": outline,
        "outputs": outputs,
        "case": case,
    }


# Each case holds one fault. Its first line names the rule and the words of
# the fault that the rule must report; a file beside it with the suffix
# .order gives its own pin order.
def run_cases(args):
    cases = sorted(path for path in Path(args.cases).iterdir() if path.suffix in (".def", ".mk"))
    if not cases:
        print("no cases in %s" % args.cases)
        return 1
    passed = failed = 0
    for path in cases:
        header = re.search(r"expect:\s*(\w+):\s*(.+?)\s*$", path.read_text().splitlines()[0])
        if not header or header.group(1) not in CHECKS:
            print("%s: no rule and fault named on its first line" % path.name)
            failed += 1
            continue
        rule, expected = header.groups()
        order = path.with_suffix(".order")
        args.pin_order = str(order) if order.exists() else args.default_pin_order
        if path.suffix == ".def":
            context = context_for(args, path, args.config, None, case=True)
        else:
            context = context_for(args, None, path, None, case=True)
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
    parser = argparse.ArgumentParser(description="Holds the placed design and the layout settings "
                                     "to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", help="placed design")
    parser.add_argument("--config", required=True, help="layout settings (config.mk)")
    parser.add_argument("--pin-order", required=True, help="written pin order")
    parser.add_argument("--outline", help="outline record of the floorplan step")
    parser.add_argument("--lef", action="append", help="LEF files; the kit's by default")
    parser.add_argument("--only", action="append", choices=RULES, help="run these rules alone")
    parser.add_argument("--cases", help="folder of faulty inputs, each of which must fail its rule")
    args = parser.parse_args()
    if args.cases:
        args.default_pin_order = args.pin_order
        return run_cases(args)
    if not args.def_path:
        parser.error("--def is needed unless --cases is given")
    context = context_for(args, args.def_path, args.config, args.outline)
    failed = run(args.only or RULES, context)
    print("floorplan check: %d of %d rules failed" % (len(failed), len(args.only or RULES)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
