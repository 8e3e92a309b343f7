#!/usr/bin/env python3
"""Functional patch of a placed netlist from two synthesized netlists.

usage: eco_cones.py OLD_SYNTH NEW_SYNTH FINAL_NETLIST PATCH_TCL SUMMARY_JSON PLATFORM_DIR

Synthesis maps the whole top afresh, so the two netlists share register and port names but
hardly a gate. Each net of both is therefore identified by its support (the registers, macro
outputs and input ports that it depends on) and by its values over 65,536 states of them, drawn
alike in both netlists by name. Half the states are random; in the other half each bus holds a
random word whose low bits are a run of ones, so that carries and comparisons are exercised. A
register input or output port of the released netlist (OLD_SYNTH) whose values differ in the
patched one (NEW_SYNTH) has changed. For each changed input, and for each new register, the
gates of the new cone are written as netlist edits, down to nets whose support and values the
released netlist already has on a cell that the routed netlist (FINAL_NETLIST) still holds.
Values are evidence, not proof: sign-off's equivalence check of the changed layout against
NEW_SYNTH is the proof.
"""

import hashlib
import json
import zlib
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
import liberty  # noqa: E402
import numpy  # noqa: E402

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.MULTILINE)
PATTERNS = 65536
MASK = (1 << PATTERNS) - 1
BUS_BIT = re.compile(r"^(.*)\[(\d+)\](.*)$")


class PatchError(Exception):
    pass


def odb_name(name):
    """the database escapes brackets in flattened names"""
    return name.replace("[", "\\[").replace("]", "\\]")


def name_of(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def read_kit(platform_dir, kinds):
    """output pins of each kit cell, and the functions of the combinational ones; other cells
    are macros"""
    cells = liberty.read_cells(platform_dir, kinds)
    outputs = {}
    functions = {}
    for name, cell in cells.items():
        outputs[name] = cell.outputs()
        if not (cell.flops or cell.latches or cell.clock_gate) and \
                all(pin in cell.functions for pin in cell.outputs()):
            functions[name] = cell.functions
    return outputs, functions


def pin_bits(pin, connection):
    connection = connection.strip()
    if not connection.startswith("{"):
        return [(pin, name_of(connection))]
    bits = [name_of(bit) for bit in connection.strip("{}").split(",")]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        if re.search(r"^\s*assign\s", text, re.MULTILINE):
            raise PatchError(f"{path}: assign statements are not read")
        self.instances = {}
        self.driver = {}
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(text):
            name = name_of(name)
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        macro_pins = []
        for kind, name, body in INSTANCE.findall(text):
            if kind in ("module", "input", "output", "wire"):
                continue
            name = name_of(name)
            pins = {}
            for pin, connection in PIN.findall(body):
                pins.update(pin_bits(pin, connection))
            self.instances[name] = (kind, pins)
            for pin, net in pins.items():
                if kind not in outputs:
                    macro_pins.append((name, pin, net))
                elif pin in outputs[kind]:
                    if net in self.driver:
                        raise PatchError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        # a macro drives each of its nets that no cell and no input port drives
        for name, pin, net in macro_pins:
            if net not in self.driver and self.ports.get(net) != "input":
                self.driver[net] = (name, pin)


class Values:
    """each net's support, and its values over the states as one integer of PATTERNS bits"""

    def __init__(self, netlist, functions, stimulus):
        self.netlist = netlist
        self.functions = functions
        self.stimulus = stimulus
        self.memo = {}
        self.support = {}

    def leaf(self, net):
        if net not in self.netlist.driver:
            if net not in self.netlist.ports:
                raise PatchError(f"net {net} has no driver")
            return ("port", net)
        instance, pin = self.netlist.driver[net]
        kind, _ = self.netlist.instances[instance]
        if kind not in self.functions:
            return ("register", instance, pin)
        return None

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                self.memo[current] = self.stimulus.value(key)
                self.support[current] = frozenset([key])
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            kind, pins = self.netlist.instances[instance]
            missing = [n for p, n in pins.items() if n != current and n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.memo[n] for p, n in pins.items() if n != current}
            self.memo[current] = evaluate(self.functions[kind][pin], values)
            self.support[current] = frozenset().union(
                *(self.support[n] for p, n in pins.items() if n != current))
            stack.pop()
        return self.memo[net]

    def identity(self, net):
        return (self.of(net), self.support[net])


class Stimulus:
    """the states of every leaf of both netlists: random bits, then for each bus a random word
    with a run of ones from bit 0"""

    def __init__(self, keys):
        self.widths = {}
        for key in keys:
            bus, index = self.bus_bit(key)
            if bus is not None:
                self.widths[bus] = max(self.widths.get(bus, 0), index + 1)
        self.runs = {}

    @staticmethod
    def bus_bit(key):
        name = key[1] if key[0] == "port" else f"{key[1]}/{key[2]}"
        match = BUS_BIT.match(name)
        if match is None:
            return None, None
        return (key[0], match.group(1), match.group(3)), int(match.group(2))

    def value(self, key):
        half = PATTERNS // 2
        random_half = int.from_bytes(hashlib.shake_256(repr(key).encode()).digest(half // 8), "little")
        bus, index = self.bus_bit(key)
        if bus is None:
            counted = int.from_bytes(hashlib.shake_256(repr(("run", key)).encode()).digest(half // 8), "little")
        else:
            if bus not in self.runs:
                generator = numpy.random.default_rng(zlib.crc32(repr(bus).encode()))
                self.runs[bus] = generator.integers(0, self.widths[bus] + 1, half)
            words = numpy.random.default_rng(zlib.crc32(repr(key).encode())).integers(0, 2, half, dtype=numpy.uint8)
            bits = words | (self.runs[bus] > index)
            counted = int.from_bytes(numpy.packbits(bits.astype(numpy.uint8), bitorder="little").tobytes(), "little")
        return random_half | (counted << half)


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        return MASK ^ evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def endpoints(netlist, functions):
    """register and macro inputs, and output ports, with the net on each"""
    points = {}
    for name, (kind, pins) in netlist.instances.items():
        if kind in functions:
            continue
        for pin, net in pins.items():
            if netlist.driver.get(net) != (name, pin):
                points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points


def leaf_keys(netlist, functions):
    keys = set()
    for net, (instance, pin) in netlist.driver.items():
        if netlist.instances[instance][0] not in functions:
            keys.add(("register", instance, pin))
    for port, direction in netlist.ports.items():
        if direction == "input" or port not in netlist.driver:
            keys.add(("port", port))
    return keys


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    old_path, new_path, final_path, patch_path, summary_path, platform_dir = sys.argv[1:7]
    kinds = set()
    for path in (old_path, new_path):
        kinds.update(kind for kind, _, _ in INSTANCE.findall(open(path).read()))
    outputs, functions = read_kit(platform_dir, kinds)

    old = Netlist(old_path, outputs)
    new = Netlist(new_path, outputs)
    final_names = {name_of(name) for _, name, _ in INSTANCE.findall(open(final_path).read())}
    stimulus = Stimulus(leaf_keys(old, functions) | leaf_keys(new, functions))
    old_values = Values(old, functions, stimulus)
    new_values = Values(new, functions, stimulus)

    # released nets by support and value, on cells that the routed netlist still holds
    released = {}
    for net, (instance, pin) in sorted(old.driver.items()):
        if instance in final_names:
            released.setdefault(old_values.identity(net), (instance, pin))
    for port, direction in sorted(old.ports.items()):
        if direction == "input":
            released.setdefault(old_values.identity(port), ("port", port))

    old_points = endpoints(old, functions)
    new_points = endpoints(new, functions)
    new_registers = sorted({name for name, _ in new_points if name != "port" and name not in old.instances})
    removed = sorted({name for name, _ in old_points if name != "port" and name not in new.instances})
    if removed:
        raise PatchError(f"registers removed by the patch are not handled: {removed[:5]}")

    changed = []
    for point, net in sorted(new_points.items()):
        instance, pin = point
        if instance in new_registers:
            changed.append(point)
            continue
        if point not in old_points:
            raise PatchError(f"{instance}/{pin} is new on a released register or port")
        if new_values.identity(net) != old_values.identity(old_points[point]):
            changed.append(point)

    # the new cone of each changed input, down to nets that the released netlist has
    gates = {}
    sources = {}
    stack = [new_points[point] for point in changed if point[1] != "CLK"]
    while stack:
        net = stack.pop()
        if net in sources or net in gates:
            continue
        driver = new.driver.get(net)
        if driver is not None and driver[0] in new_registers:
            sources[net] = ("new", driver[0], driver[1])
            continue
        identity = new_values.identity(net)
        if identity in released:
            sources[net] = released[identity]
            continue
        if driver is None:
            raise PatchError(f"new port {net}")
        instance, pin = driver
        kind, pins = new.instances[instance]
        if kind not in functions:
            raise PatchError(f"{instance} ({kind}) is neither released nor new")
        gates[net] = (instance, kind, pins)
        stack.extend(n for p, n in pins.items() if n != net)

    def reference(net):
        if net in gates:
            instance, kind, pins = gates[net]
            pin = next(p for p, n in pins.items() if n == net)
            suffix = "" if len(outputs[kind]) == 1 else f"_{pin}"
            return f"eco1_n{instance.strip('_')}{suffix}"
        source = sources[net]
        if source[0] == "new":
            return odb_name(f"eco1_{source[1]}_{source[2]}")
        return None

    lines = [f"# generated by flow/eco_cones.py from {old_path} and {new_path}; do not edit"]
    for register in new_registers:
        kind, _ = new.instances[register]
        lines.append(f"eco_register {{{odb_name(register)}}} {kind}")
    cells = {instance: (kind, pins) for instance, kind, pins in gates.values()}
    for instance, (kind, _) in sorted(cells.items()):
        lines.append(f"eco_gate eco1_g{instance.strip('_')} {kind}")

    def connect(pin_ref, net):
        target = reference(net)
        if target is not None:
            lines.append(f"eco_connect {{{target}}} {pin_ref}")
            return
        source = sources[net]
        if source[0] == "port":
            lines.append(f"eco_connect_port {source[1]} {pin_ref}")
        else:
            lines.append(f"eco_connect_pin {{{odb_name(source[0])}}} {source[1]} {pin_ref}")

    for instance, (kind, pins) in sorted(cells.items()):
        name = f"eco1_g{instance.strip('_')}"
        for pin, pin_net in sorted(pins.items()):
            if pin not in outputs[kind]:
                connect(f"{{{name}}} {pin}", pin_net)
            elif pin_net in gates:
                lines.append(f"eco_drive {{{reference(pin_net)}}} {name} {pin}")
    for register in new_registers:
        kind, pins = new.instances[register]
        for pin, net in sorted(pins.items()):
            if pin in outputs[kind]:
                lines.append(f"eco_drive {{{odb_name(f'eco1_{register}_{pin}')}}} {{{odb_name(register)}}} {pin}")
    for instance, pin in changed:
        net = new_points[(instance, pin)]
        if instance in new_registers:
            if pin == "CLK":
                lines.append(f"eco_clock {{{odb_name(instance)}}} {pin} {{{net}}}")
                continue
            connect(f"{{{odb_name(instance)}}} {pin}", net)
        elif instance == "port":
            raise PatchError(f"output port {pin} changes; not handled")
        else:
            lines.append(f"eco_disconnect {{{odb_name(instance)}}} {pin}")
            connect(f"{{{odb_name(instance)}}} {pin}", net)
    lines.append("")
    with open(patch_path, "w") as handle:
        handle.write("\n".join(lines))

    kinds = defaultdict(int)
    for kind, _ in cells.values():
        kinds[kind] += 1
    summary = {
        "new_registers": new_registers,
        "changed_inputs": [f"{i}/{p}" for i, p in changed if i not in new_registers],
        "new_gates": len(cells),
        "reused_nets": len({v for v in sources.values() if v[0] != "new"}),
        "gate_kinds": dict(sorted(kinds.items())),
    }
    with open(summary_path, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"eco_cones: {len(new_registers)} new registers, {len(summary['changed_inputs'])} changed inputs, "
          f"{len(cells)} new gates, {summary['reused_nets']} released nets reused")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        sys.exit(f"eco_cones: {error}")
