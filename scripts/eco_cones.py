#!/usr/bin/env python3
"""Compare the next-state logic of two gate netlists of ec_engine register by register.

Both netlists are simulated on the same biased random values of every register output,
macro output and input port, with scan_en and test_mode low. A register whose D or RESET_B
value differs is reported with the support of the difference, and every net in its cone in
the second netlist is matched by value against the nets of the first. Gates of the second
netlist that no net of the first matches are the logic that a patch must add.
"""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

SOURCE_PINS = {"Q", "GCLK", "L_HI", "L_LO"}
COMPARED_PINS = ("D", "RESET_B")
HELD_LOW = ("scan_en", "test_mode")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
            pins = {}
            groups = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{", body))
            for number, group in enumerate(groups):
                stop = groups[number + 1].start() if number + 1 < len(groups) else len(body)
                part = body[group.end():stop]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", part)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", part)
                name = group.group(2).split("[")[0]
                if direction and name not in pins:
                    pins[name] = (direction.group(1), function.group(1) if function else None)
            cells[match.group(1)] = {"sequential": sequential, "pins": pins}
    return cells


class Expression:
    """Liberty function text to a Python expression over named words."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w]*|[!*+^&|()]|[01]", text.replace(" ", ""))
        self.position = 0
        self.names = []
        self.python = self.parse_or()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def parse_or(self):
        left = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            left = f"({left} | {self.parse_xor()})"
        return left

    def parse_xor(self):
        left = self.parse_and()
        while self.peek() == "^":
            self.take()
            left = f"({left} ^ {self.parse_and()})"
        return left

    def parse_and(self):
        left = self.parse_not()
        while self.peek() in ("*", "&") or (self.peek() not in (None, ")", "+", "|", "^")):
            if self.peek() in ("*", "&"):
                self.take()
            left = f"({left} & {self.parse_not()})"
        return left

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return f"(M ^ {self.parse_not()})"
        token = self.take()
        if token == "(":
            inner = self.parse_or()
            self.take()
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token not in self.names:
            self.names.append(token)
        return f"p['{token}']"


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in split_top(text[1:-1])]
    return [text] if text else []


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character in "{("
        depth -= character in "})"
        current += character
    if current.strip():
        parts.append(current)
    return parts


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}
        self.driver = {}
        self.inputs = []
        self.outputs = []
        self.assigns = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
            if declaration:
                kind = declaration.group(1)
                for name in split_top(declaration.group(5)):
                    name = clean(name)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs += bits
                    elif kind == "output":
                        self.outputs += bits
                continue
            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement)
            if assign:
                self.assigns[clean(assign.group(1))] = clean(assign.group(2))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not instance:
                raise SystemExit(f"{path}: statement not understood: {statement[:120]}")
            master, name, connections = instance.group(1), clean(instance.group(2)), instance.group(3)
            if master not in cells:
                raise SystemExit(f"{path}: cell {master} of {name} has no Liberty")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                nets = [clean(part) for part in split_connection(net)]
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, part in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = part
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = cells[master]["pins"].get(base, ("input", None))[0]
                if direction == "output" and net:
                    self.driver[net] = (name, pin)
        for target, source in self.assigns.items():
            self.driver.setdefault(target, ("=", source))
        self.cells = cells

    def source_key(self, net):
        """The name under which a net's value is shared between netlists, or None for logic."""
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        if name == "=":
            return None
        master, _ = self.instances[name]
        cell = self.cells[master]
        function = cell["pins"].get(pin.split("[")[0], (None, None))[1]
        if cell["sequential"] or not cell["pins"] or pin not in cell["pins"] and "[" in pin:
            return ("state", name, pin)
        if function is None:
            return ("state", name, pin)
        return None


class Simulator:
    def __init__(self, netlist, width, seed):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}
        self.compiled = {}

    def random_word(self, key):
        # Sixteen blocks of bits. In each block, the bits of one bus (a register name without its
        # index) share a chance of one from 1/64 to 63/64, so that decodes of whole buses and
        # counters at all ones or zero are reached.
        group = re.sub(r"\[\d+\]", "", repr(key))
        block = self.width // 16
        word = 0
        for index in range(16):
            chooser = random.Random(hashlib.sha256(repr((self.seed, group, index)).encode()).digest())
            words, combine = chooser.choice([(6, "and"), (2, "and"), (1, "and"), (2, "or"), (6, "or")])
            generator = random.Random(hashlib.sha256(repr((self.seed, key, index)).encode()).digest())
            bits = generator.getrandbits(block) if combine == "and" else 0
            for _ in range(words - 1 if combine == "and" else words):
                if combine == "and":
                    bits &= generator.getrandbits(block)
                else:
                    bits |= generator.getrandbits(block)
            word |= bits << (index * block)
        return word & self.mask

    def source_value(self, key):
        if key[0] == "constant":
            return self.mask if key[1] == "1'b1" else 0
        if key[0] == "port" and key[1] in HELD_LOW:
            return 0
        return self.random_word(key)

    def function(self, master, pin):
        entry = (master, pin)
        if entry not in self.compiled:
            text = self.netlist.cells[master]["pins"][pin][1]
            expression = Expression(text)
            self.compiled[entry] = (eval(f"lambda p, M: {expression.python}"), expression.names)
        return self.compiled[entry]

    def value(self, net):
        values = self.values
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = self.netlist.source_key(current)
            if key is not None:
                values[current] = self.source_value(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            if name == "=":
                if pin in values:
                    values[current] = values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, pins = self.netlist.instances[name]
            evaluate, names = self.function(master, pin)
            missing = [pins[input_pin] for input_pin in names if pins[input_pin] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = evaluate({input_pin: values[pins[input_pin]] for input_pin in names}, self.mask) & self.mask
            stack.pop()
        return values[net]


def cone(netlist, net):
    """Gates (driving nets) and sources in the fan-in of a net, up to state and ports."""
    gates = []
    sources = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = netlist.source_key(current)
        if key is not None:
            sources.add(current)
            continue
        name, pin = netlist.driver[current]
        if name == "=":
            stack.append(pin)
            continue
        gates.append(current)
        master, pins = netlist.instances[name]
        for input_pin in netlist.cells[master]["pins"]:
            direction = netlist.cells[master]["pins"][input_pin][0]
            if direction == "input" and input_pin in pins:
                stack.append(pins[input_pin])
    return gates, sources


def source_name(netlist, net):
    key = netlist.source_key(net)
    if key and key[0] == "state":
        return f"{key[1]}/{key[2]}"
    return net


def register_sinks(netlist):
    sinks = {}
    for name, (master, pins) in netlist.instances.items():
        if not netlist.cells[master]["sequential"] or master.startswith("RM_") or "slgcp" in master:
            continue
        for pin in COMPARED_PINS:
            if pin in pins:
                sinks[(name, pin)] = pins[pin]
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the released layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect-equal", action="store_true",
                        help="fail when any register or output differs (for a patched netlist)")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    old_sim = Simulator(old, arguments.width, arguments.seed)
    new_sim = Simulator(new, arguments.width, arguments.seed)
    print(f"old: {arguments.old}, {len(old.instances)} instances; new: {arguments.new}, {len(new.instances)} instances")

    # sinks present in both: register D and RESET_B pins, and output ports
    old_sinks = register_sinks(old)
    new_sinks = register_sinks(new)
    shared = sorted(set(old_sinks) & set(new_sinks))
    only_new = sorted({name for name, _ in new_sinks} - {name for name, _ in old_sinks})
    print(f"registers compared: {len({name for name, _ in shared})}, sink pins: {len(shared)}")
    if only_new:
        print(f"FAIL: registers of the new netlist missing from the old: {', '.join(only_new[:10])}")
    changed = []
    for sink in shared:
        difference = old_sim.value(old_sinks[sink]) ^ new_sim.value(new_sinks[sink])
        if difference:
            changed.append((sink, bin(difference).count("1")))
    for port in sorted(set(old.outputs) & set(new.outputs)):
        if port.startswith("scan_out"):
            continue
        difference = old_sim.value(port) ^ new_sim.value(port)
        if difference:
            changed.append((("port", port), bin(difference).count("1")))
    print(f"sinks that differ: {len(changed)}")
    for sink, count in changed:
        print(f"  {sink[0]}/{sink[1]}: {count} of {arguments.width} values")
    if arguments.expect_equal:
        status = 1 if changed or only_new else 0
        print("eco_cones: " + ("FAIL" if status else "pass") + f", {len(shared)} sink pins on {arguments.width} values")
        return status

    # value index of every net of the old netlist
    index = {}
    for net in list(old.driver) + old.inputs:
        word = old_sim.value(net)
        index.setdefault(word, net)
    patch_gates = {}
    for sink, _ in changed:
        if sink[0] == "port":
            old_net = new_net = sink[1]
        else:
            old_net, new_net = old_sinks[sink], new_sinks[sink]
        old_gates, old_sources = cone(old, old_net)
        new_gates, new_sources = cone(new, new_net)
        support = sorted({source_name(old, net) for net in old_sources} | {source_name(new, net) for net in new_sources})
        print(f"\n{sink[0]}/{sink[1]}")
        print(f"  release cone: {len(old_gates)} gates, {len(old_sources)} sources; new cone: {len(new_gates)} gates, "
              f"{len(new_sources)} sources")
        added = sorted({source_name(new, net) for net in new_sources} - {source_name(old, net) for net in old_sources})
        print(f"  sources of the new cone only: {', '.join(added) if added else 'none'}")
        unmatched = []
        for net in new_gates:
            word = new_sim.value(net)
            if word in index:
                continue
            if (word ^ new_sim.mask) in index:
                continue
            unmatched.append(net)
        print(f"  new cone nets with no equal or complementary net in the release netlist: {len(unmatched)}")
        for net in unmatched:
            name, pin = new.driver[net]
            master, pins = new.instances[name]
            inputs = []
            for input_pin, (direction, _) in cells[master]["pins"].items():
                if direction != "input" or input_pin not in pins:
                    continue
                word = new_sim.value(pins[input_pin])
                if word in index:
                    inputs.append(f"{input_pin}={index[word]}")
                elif (word ^ new_sim.mask) in index:
                    inputs.append(f"{input_pin}=!{index[word ^ new_sim.mask]}")
                else:
                    inputs.append(f"{input_pin}=({pins[input_pin]})")
            patch_gates[net] = f"{master} {name} -> {net}: {' '.join(inputs)}"
    print(f"\nlogic to add: {len(patch_gates)} gates of the new netlist (inputs named by the equal release net, "
          "! for its complement, (new net) for another gate to add)")
    for net in sorted(patch_gates):
        print("  " + patch_gates[net])
    return 0


if __name__ == "__main__":
    sys.exit(main())
