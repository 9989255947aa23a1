#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

WIDTH = 2048
MASK = (1 << WIDTH) - 1
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}


class CannotRun(Exception):
    pass


def read_functions(liberty):
    text = Path(liberty).read_text()
    functions = {}
    starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            if function and not re.search(r"IQ|int_", function.group(1)):
                functions.setdefault(match.group(1), {})[pin.group(1)] = function.group(1)
    if not functions:
        raise CannotRun(f"{liberty} gives no cell function")
    return functions


def as_python(function):
    function = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', function)


def read_cells(netlist):
    text = re.sub(r"/\*.*?\*/", "", Path(netlist).read_text(), flags=re.S)
    cells = []
    for master, name, pins in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells.append((master, name.lstrip("\\"), connections))
    if not cells:
        raise CannotRun(f"{netlist} holds no cell")
    return cells


class Netlist:
    # every register output, macro output and port is a free random input
    def __init__(self, cells, functions, seed):
        self.random = random.Random(seed)
        self.functions = functions
        self.driver = {}
        self.registers = {}
        self.values = {}
        for master, name, pins in cells:
            if master in functions and "Q" not in pins:
                for pin in functions[master]:
                    if pin in pins:
                        self.driver[pins[pin]] = (master, name, pins, pin)
            elif "Q" in pins:
                self.registers[name.split("$")[0]] = (name, pins)
        for master, name, pins in cells:
            if master.startswith("sg13g2_tie"):
                for pin, net in pins.items():
                    self.values[net] = MASK if pin == "L_HI" else 0

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top not in self.driver:
                self.values[top] = self.random.getrandbits(WIDTH)
                stack.pop()
                continue
            master, name, pins, out = self.driver[top]
            inputs = [pins[pin] for pin in self.inputs_of(master, out) if pin in pins]
            missing = [item for item in inputs if item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[top] = self.evaluate(master, out, {pin: self.values[pins[pin]] for pin in self.inputs_of(master, out)})
            stack.pop()
        return self.values[net]

    def inputs_of(self, master, out):
        return re.findall(r"\b([A-Za-z_]\w*)\b", self.functions[master][out])

    def evaluate(self, master, out, v):
        return eval(as_python(self.functions[master][out])) & MASK

    def register_q(self, name):
        if name not in self.registers:
            raise CannotRun(f"no register {name}")
        return self.registers[name][1]["Q"]


def address_is(addresses, value):
    result = MASK
    for bit, net in enumerate(addresses):
        result &= net if (value >> bit) & 1 else ~net & MASK
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(read_cells(arguments.netlist), read_functions(arguments.liberty), 7)
    nets = list(netlist.driver)
    for net in nets:
        netlist.value(net)

    def q(name):
        return netlist.value(netlist.register_q(name))

    valid = q("u_reg_cdc.cmd_valid")
    write = q("u_reg_cdc.cmd_write")
    addresses = [q(f"u_reg_cdc.cmd_addr[{bit}]") for bit in range(6)]
    # A decode is taken only from a net whose cone reads no register but the
    # command's, and whose function is then checked on every value of them.
    command = ["u_reg_cdc.cmd_valid", "u_reg_cdc.cmd_write"] + [f"u_reg_cdc.cmd_addr[{bit}]" for bit in range(6)]
    decodes = {
        "write_control": lambda v: v[0] & v[1] & (v[2] == 0) & (v[3] == 1) & all(bit == 0 for bit in v[4:8]),
        "status_address": lambda v: (v[2] == 1) & all(bit == 0 for bit in v[3:8]),
    }
    samples = {
        "write_control": valid & write & address_is(addresses, 0x02),
        "status_address": address_is(addresses, 0x01),
    }
    found = {}
    for key, decode in decodes.items():
        found[key] = sorted(net for net in nets if netlist.values[net] == samples[key]
                            and exact(netlist, net, command, decode))
        if not found[key]:
            raise CannotRun(f"no net gives {key}")
    targets = samples

    # the read term of STATUS[3]: the pin in the fan-in of cmd_rdata[3] that
    # carries read_value[3] alone, so that an OR into it sets the bit on a
    # read of STATUS only
    name, pins = netlist.registers["u_recovery.cmd_rdata[3]"]
    data = pins["D"]
    hold = q("u_recovery.cmd_rdata[3]")
    flag = netlist.random.getrandbits(WIDTH)
    status = targets["status_address"]
    read = valid & ~write & MASK
    term = None
    frontier = [data]
    seen = set()
    for depth in range(4):
        following = []
        for net in frontier:
            if net not in netlist.driver or net in seen:
                continue
            seen.add(net)
            master, cell, cell_pins, out = netlist.driver[net]
            for pin in netlist.inputs_of(master, out):
                source = cell_pins[pin]
                following.append(source)
                value = netlist.value(source)
                if term or netlist.values[data] != ((read & value) | (~valid & hold)) & MASK:
                    continue
                raised = value | (status & flag)
                if trial(netlist, data, cell, pin, raised) == ((read & raised) | (~valid & hold)) & MASK:
                    term = (cell, pin, source)
        if term:
            break
        frontier = following
    if term is None:
        raise CannotRun("no pin carries read_value[3] of cmd_rdata[3]")

    # the set term and the clear come from the registers' own pins
    found["data_valid_next"] = [netlist.registers["u_load_pipe.data_event_valid"][1]["D"]]
    found["data_kind_next"] = [netlist.registers["u_load_pipe.data_event_entry[11]"][1]["D"]]
    found["tag_valid_next"] = [netlist.registers["u_load_pipe.tag_event_valid"][1]["D"]]
    found["tag_kind_next"] = [netlist.registers["u_load_pipe.tag_event_entry[11]"][1]["D"]]
    found["clear_bit"] = [netlist.register_q("u_reg_cdc.cmd_wdata[3]")]

    def tcl_list(names):
        return " ".join("{" + name + "}" for name in names)

    lines = [f"set eco_found({key}) [list {tcl_list(names)}]" for key, names in found.items()]
    lines.append(f"set eco_found(read_term) [list {{{term[0]}}} {term[1]} {{{term[2]}}}]")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def exact(netlist, net, registers, decode):
    # the net's function on every value of the given registers, if its cone
    # reads nothing else
    inputs = {netlist.register_q(name): index for index, name in enumerate(registers)}
    cone = set()
    stack = [net]
    while stack:
        top = stack.pop()
        if top in cone or top in inputs:
            continue
        cone.add(top)
        if top not in netlist.driver:
            return False
        master, name, pins, out = netlist.driver[top]
        stack.extend(pins[pin] for pin in netlist.inputs_of(master, out))
    count = 1 << len(registers)
    values = {source: sum(((row >> index) & 1) << row for row in range(count)) for source, index in inputs.items()}

    def walk(top):
        if top in values:
            return values[top]
        master, name, pins, out = netlist.driver[top]
        values[top] = netlist.evaluate(master, out, {pin: walk(pins[pin]) for pin in netlist.inputs_of(master, out)})
        return values[top]

    result = walk(net)
    for row in range(count):
        bits = [(row >> index) & 1 for index in range(len(registers))]
        if ((result >> row) & 1) != int(bool(decode(bits))):
            return False
    return True


def trial(netlist, data, cell, pin, value):
    # D again, with one input pin of one cell forced to a value
    memo = {}

    def walk(net, depth):
        if net in memo:
            return memo[net]
        if net not in netlist.driver or depth == 0:
            return netlist.values[net]
        master, name, pins, out = netlist.driver[net]
        inputs = {}
        for input_pin in netlist.inputs_of(master, out):
            if name == cell and input_pin == pin:
                inputs[input_pin] = value
            else:
                inputs[input_pin] = walk(pins[input_pin], depth - 1)
        memo[net] = netlist.evaluate(master, out, inputs)
        return memo[net]

    return walk(data, 6)


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"eco nets: {error}", file=sys.stderr)
        sys.exit(1)
