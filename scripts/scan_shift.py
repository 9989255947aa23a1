#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+")
INVERTER = re.compile(r"sg13g2_inv_\d+")
MUX = re.compile(r"sg13g2_mux2_\d+")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp_\d+")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


class CannotRun(Exception):
    pass


def bit_name(tokens, position):
    name = tokens[position]
    if name.startswith("\\"):
        return name[1:], position + 1
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return f"{name}[{tokens[position + 2]}]", position + 4
    return name, position + 1


def read_netlist(path, top):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//.*", "", text)
    tokens = TOKEN.findall(text)
    start = None
    for index in range(len(tokens) - 1):
        if tokens[index] == "module" and tokens[index + 1] == top:
            start = index
            break
    if start is None:
        raise CannotRun(f"{path} has no module {top}")

    # statements of the top module
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    ports = {}
    position = start
    statement = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "endmodule":
            break
        if statement and statement[0] in ("input", "output"):
            width = 1
            names = statement[1:]
            if names and names[0] == "[":
                width = int(names[1]) - int(names[3]) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    ports[name.lstrip("\\")] = (statement[0], width)
        elif statement and statement[0] == "assign":
            target, after = bit_name(statement, 1)
            source, _ = bit_name(statement, after + 1)
            cells[f"assign {target}"] = ("assign", {"A": source, "X": target})
            drivers[target] = (f"assign {target}", "X")
            loads[source].append((f"assign {target}", "A"))
        elif len(statement) > 2 and statement[0] not in ("module", "wire", "reg", "supply0", "supply1"):
            cell = statement[0]
            name, after = bit_name(statement, 1)
            pins = {}
            index = after + 1
            while index < len(statement):
                if statement[index] == "." and index + 2 < len(statement) and statement[index + 2] == "(":
                    pin = statement[index + 1]
                    depth = 0
                    end = index + 2
                    while True:
                        if statement[end] == "(":
                            depth += 1
                        elif statement[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    expression = statement[index + 3:end]
                    if expression and not set(expression) & {"{", ":", ","}:
                        net, _ = bit_name(expression, 0)
                        pins[pin] = net
                    index = end + 1
                else:
                    index += 1
            cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        statement = []
    return cells, drivers, loads, ports


def bus_bits(ports, name):
    if name not in ports:
        raise CannotRun(f"the netlist has no port {name}")
    return [f"{name}[{bit}]" for bit in range(ports[name][1])]


def scan_ends(cells, loads, net, inverted, scan_outputs, seen):
    ends = []
    if net in scan_outputs:
        ends.append(("port", scan_outputs[net], inverted))
    for name, pin in loads.get(net, []):
        cell, pins = cells[name]
        if BUFFER.fullmatch(cell) or cell == "assign":
            output = "X"
        elif INVERTER.fullmatch(cell):
            output = "Y"
        elif SCAN_FLOP.fullmatch(cell) and pin == "SCD":
            ends.append(("flop", name, inverted))
            continue
        elif MUX.fullmatch(cell) and pin == "A1" and "X" in pins:
            # a plain flop behind its own scan mux, as a metal-only change builds one
            flops = [load for load, load_pin in loads.get(pins["X"], [])
                     if load_pin == "D" and PLAIN_FLOP.fullmatch(cells[load][0])]
            if len(flops) == 1 and len(loads[pins["X"]]) == 1:
                ends.append(("flop", flops[0], inverted))
            continue
        else:
            continue
        if pin != "A" or output not in pins or (name, output) in seen:
            continue
        seen.add((name, output))
        flips = INVERTER.fullmatch(cell) is not None
        ends += scan_ends(cells, loads, pins[output], inverted != flips, scan_outputs, seen)
    return ends


def clock_root(cells, drivers, ports, net):
    for _ in range(200):
        if net in ports:
            return net
        if net not in drivers:
            return "undriven"
        name, pin = drivers[net]
        cell, pins = cells[name]
        if BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell) or cell == "assign":
            net = pins.get("A")
        elif CLOCK_GATE.fullmatch(cell):
            net = pins.get("CLK")
        else:
            return cell
    return "loop"


def trace_chains(netlist, top):
    cells, drivers, loads, ports = read_netlist(netlist, top)
    scan_inputs = bus_bits(ports, "scan_in")
    scan_outputs = {net: index for index, net in enumerate(bus_bits(ports, "scan_out"))}
    flops = {name for name, (cell, _) in cells.items() if SCAN_FLOP.fullmatch(cell)}
    if not flops:
        raise CannotRun(f"{netlist} holds no scan flop")

    chains = []
    errors = []
    owner = {}
    for chain, net in enumerate(scan_inputs):
        members = []
        inverted = False
        source = net
        while True:
            ends = scan_ends(cells, loads, net, inverted, scan_outputs, set())
            if len(ends) != 1:
                found = ", ".join(f"{kind} {name}" for kind, name, _ in ends[:4]) or "nothing"
                errors.append(f"chain {chain}: {source} reaches {found} after {len(members)} flops")
                break
            kind, name, inverted = ends[0]
            if kind == "port":
                if name != chain:
                    errors.append(f"chain {chain}: ends on scan_out[{name}] after {len(members)} flops")
                break
            if name in owner:
                errors.append(f"chain {chain}: {name} already lies on chain {owner[name]}")
                break
            owner[name] = chain
            members.append(name)
            _, pins = cells[name]
            source = name
            net = pins.get("Q")
            if "Q_N" in pins and "Q" not in pins:
                net = pins["Q_N"]
                inverted = not inverted
        roots = sorted({clock_root(cells, drivers, ports, cells[flop][1].get("CLK")) for flop in members})
        chains.append({"length": len(members), "inverted": inverted, "clocks": "+".join(roots) or "-"})

    # A flop that the stitching skipped leaves a shorter chain that still shifts,
    # so every scan flop must lie on some chain.
    stray = sorted(flops - set(owner))
    if stray:
        errors.append(f"{len(stray)} scan flops lie on no chain, such as {stray[0]}")
    plain = sum(1 for cell, _ in cells.values() if PLAIN_FLOP.fullmatch(cell))
    return chains, errors, len(flops), plain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="vologda_l1d")
    parser.add_argument("--simulate", required=True, help="simulator command, run with the chains as plusargs")
    parser.add_argument("--log")
    arguments = parser.parse_args()

    try:
        if not Path(arguments.netlist).is_file():
            raise CannotRun(f"{arguments.netlist} is missing")
        chains, errors, flop_count, plain_count = trace_chains(arguments.netlist, arguments.top)
    except CannotRun as problem:
        print(f"scan shift: cannot run: {problem}")
        print("SCAN SHIFT FAIL")
        return 1

    print(f"netlist {arguments.netlist}")
    print(f"{'chain':>5} {'clock':>8} {'flops':>6} {'inverted':>8}")
    for index, chain in enumerate(chains):
        print(f"{index:>5} {chain['clocks']:>8} {chain['length']:>6} {'yes' if chain['inverted'] else 'no':>8}")
    print(f"{flop_count} scan flops, {sum(chain['length'] for chain in chains)} on chains, {plain_count} flops without scan")
    for error in errors:
        print(f"scan shift: {error}")
    if errors:
        print("SCAN SHIFT FAIL")
        return 1
    # chain lengths as plusargs of the testbench
    plusargs = [f"+chains={len(chains)}"]
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={chain['length']}", f"+inverted{index}={int(chain['inverted'])}"]
    command = shlex.split(arguments.simulate) + plusargs
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if arguments.log:
        Path(arguments.log).write_text(" ".join(command) + "\n" + result.stdout)
    lines = result.stdout.splitlines()
    print("\n".join(line for line in lines if line.startswith(("chain ", "scan shift"))))
    verdict = [line for line in lines if line.startswith("SCAN SHIFT ")]
    if result.returncode != 0 or not verdict or verdict[-1] != "SCAN SHIFT PASS":
        if not verdict:
            print("\n".join(lines[-15:]))
        print(f"scan shift: the simulation ended with status {result.returncode}")
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
