#!/usr/bin/env python3
"""Read the LVS netlist back against the hand-off Verilog netlist and the kit's subcircuits."""
import argparse
import os
import re
import sys
from collections import Counter

SUPPLIES = ("VDD", "VSS")

failures = []


def fail(view, message):
    failures.append(f"{view}: {message}")


def summary(items):
    items = list(items)
    if len(items) > 5:
        return ", ".join(items[:5]) + f" and {len(items) - 5} more"
    return ", ".join(items)


def spice_cards(path):
    """Lines of a SPICE file with their continuation lines joined, comments dropped."""
    cards = []
    with open(path, errors="replace") as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("+"):
                if cards:
                    cards[-1] += " " + line[1:]
            elif line.strip() and not line.lstrip().startswith("*"):
                cards.append(line.strip())
    return cards


def bus_bit(pin):
    match = re.fullmatch(r"(.+)<(\d+)>", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def supply_of(pin):
    """The block supply of a kit pin: VDD, VSS, the SRAM's VDD!, VSS! and its array supply VDDARRAY!."""
    name = pin.rstrip("!").upper()
    for supply in SUPPLIES:
        if name.startswith(supply):
            return supply
    return None


# the kit's subcircuits: pins in order, and whether they hold a device
def read_kit(path):
    subcircuits = {}
    name = None
    for card in spice_cards(path):
        words = card.split()
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            name = words[1]
            subcircuits[name] = {"pins": words[2:], "devices": 0}
        elif keyword == ".ENDS":
            name = None
        elif name and card[0].isalpha():
            subcircuits[name]["devices"] += 1
    return subcircuits


# LVS netlist: includes, the block's subcircuit and its instance cards, names as written
def read_cdl(path, top, view):
    includes = []
    others = []
    ports = None
    instances = {}
    inside = False
    for card in spice_cards(path):
        words = card.split()
        keyword = words[0].upper()
        if keyword in (".INCLUDE", ".INC"):
            includes.append(card.split(None, 1)[1].strip().strip("\"'"))
        elif keyword == ".SUBCKT":
            if words[1] == top and ports is None:
                ports = words[2:]
                inside = True
            else:
                others.append(words[1])
        elif keyword == ".ENDS":
            inside = False
        elif inside and keyword.startswith("X"):
            name = words[0][1:]
            if name in instances:
                fail(view, f"instance {name} twice")
            instances[name] = (words[-1], words[1:-1])
        elif inside:
            fail(view, f"card that is not an instance: {card[:80]}")
    if ports is None:
        fail(view, f"holds no subcircuit {top}")
    if others:
        fail(view, f"defines subcircuits other than {top} ({len(others)}): {summary(others)}")
    return includes, ports or [], instances


# Verilog netlist: ports, declared widths and instances with their pin connections
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|//[^\n]*|/\*.*?\*/|(\S)",
                   re.S)


def verilog_tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        elif symbol is not None:
            yield ("symbol", symbol)


class Verilog:
    def __init__(self, path, top, view):
        with open(path, errors="replace") as stream:
            self.tokens = list(verilog_tokens(stream.read()))
        self.position = 0
        self.view = view
        self.ports = []
        self.widths = {}
        self.instances = {}
        self.assigns = 0
        self.parse(top)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise ValueError("the file ends inside the module")
        if expected is not None and token[1] != expected:
            raise ValueError(f"'{expected}' expected, found '{token[1]}' at token {self.position}")
        self.position += 1
        return token[1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        first = int(self.take())
        self.take(":")
        last = int(self.take())
        self.take("]")
        return (first, last)

    def net(self):
        kind, value = self.peek()
        if kind == "number":
            self.take()
            return [value]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take()
            self.take("]")
            return [f"{name}[{index}]"]
        if name in self.widths:
            first, last = self.widths[name]
            step = 1 if last >= first else -1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return [name]

    def expression(self):
        if self.peek()[1] == ")":
            return []
        if self.peek()[1] != "{":
            return self.net()
        self.take("{")
        nets = []
        while True:
            nets += self.expression()
            if self.take() == "}":
                return nets

    def parse(self, top):
        while self.peek()[1] != "module":
            self.take()
        self.take("module")
        if self.take() != top:
            raise ValueError(f"the first module is not {top}")
        self.skip_statement()
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bits = self.range()
                while True:
                    name = self.take()
                    if bits:
                        self.widths[name] = bits
                    if word != "wire":
                        self.ports.append(name)
                    if self.take() == ";":
                        break
            elif word == "assign":
                self.assigns += 1
                self.skip_statement()
            else:
                master, name = word, self.take()
                pins = {}
                self.take("(")
                while self.peek()[1] == ".":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression()
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                if name in self.instances:
                    fail(self.view, f"instance {name} twice")
                self.instances[name] = (master, pins)

    def port_bits(self):
        bits = []
        for port in self.ports:
            if port in self.widths:
                first, last = self.widths[port]
                bits += [f"{port}[{index}]" for index in range(min(first, last), max(first, last) + 1)]
            else:
                bits.append(port)
        return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cdl", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()
    view = os.path.basename(arguments.cdl)
    reference = os.path.basename(arguments.netlist)

    for path, name in ((arguments.cdl, view), (arguments.netlist, reference)):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(name, "missing or empty")
    if failures:
        return report()

    includes, ports, instances = read_cdl(arguments.cdl, arguments.top, view)
    try:
        netlist = Verilog(arguments.netlist, arguments.top, reference)
    except (ValueError, IndexError) as error:
        fail(reference, f"does not parse: {error}")
        return report()
    if netlist.assigns:
        fail(reference, f"{netlist.assigns} assign statements, which the comparison does not follow")

    # kit netlists named by the CDL
    kit = {}
    for path in includes:
        if not os.path.isfile(path):
            fail(view, f"includes {path}, which does not exist")
            continue
        kit.update(read_kit(path))
    used = Counter(master for master, nets in instances.values())
    undefined = sorted(master for master in used if master not in kit)
    if undefined:
        fail(view, f"masters that no included netlist defines ({len(undefined)}): {summary(undefined)}")
    empty = sorted(master for master in used if master in kit and kit[master]["devices"] == 0)
    if empty:
        fail(view, f"instances of subcircuits without devices ({len(empty)}): {summary(empty)}")

    # The kit's LVS deck reads names without their backslashes and in upper case, so two names that
    # differ only there would merge into one net or instance.
    written_nets = {net for master, nets in instances.values() for net in nets} | set(ports)
    for kind, names in (("nets", written_nets), ("instances", instances)):
        folded = Counter(name.replace("\\", "").upper() for name in names)
        merged = sorted(name for name, count in folded.items() if count > 1)
        if merged:
            fail(view, f"{kind} that the deck's reader merges ({len(merged)}): {summary(merged)}")

    # names as the netlist gives them, without the writer's backslashes
    instances = {name.replace("\\", ""): (master, [net.replace("\\", "") for net in nets])
                 for name, (master, nets) in instances.items()}
    port_count = Counter(port.replace("\\", "") for port in ports)
    net_uses = Counter(net for master, nets in instances.values() for net in nets)

    # ports: the supplies and every signal bit of the netlist, once each
    twice = sorted(port for port, count in port_count.items() if count > 1)
    expected = set(netlist.port_bits()) | set(SUPPLIES)
    missing = sorted(expected - set(port_count))
    extra = sorted(set(port_count) - expected)
    for items, message in ((twice, "listed twice"), (missing, f"of {reference} missing"),
                           (extra, f"that {reference} lacks")):
        if items:
            fail(view, f"ports of {arguments.top} {message} ({len(items)}): {summary(items)}")

    # instances: each with its master, fill cells aside
    absent = sorted(name for name, (master, pins) in netlist.instances.items()
                    if name not in instances and not (master in kit and kit[master]["devices"] == 0))
    strangers = sorted(name for name in instances if name not in netlist.instances)
    masters = sorted(name for name, (master, nets) in instances.items()
                     if name in netlist.instances and netlist.instances[name][0] != master)
    for items, message in ((absent, f"of {reference} missing"), (strangers, f"that {reference} lacks"),
                           (masters, f"with another master than in {reference}")):
        if items:
            fail(view, f"instances {message} ({len(items)}): {summary(items)}")

    # pins: signal pins on the netlist's nets, open pins on nets of their own, supply pins on VDD and VSS
    moved = []
    supply_faults = []
    pin_count = 0
    for name, (master, cdl_nets) in sorted(instances.items()):
        if name not in netlist.instances or master not in kit or netlist.instances[name][0] != master:
            continue
        kit_pins = kit[master]["pins"]
        if len(kit_pins) != len(cdl_nets):
            fail(view, f"instance {name} has {len(cdl_nets)} nets, {master} {len(kit_pins)} pins")
            continue
        connections = netlist.instances[name][1]
        widths = {}
        for pin in kit_pins:
            bus, index = bus_bit(pin)
            if index is not None:
                widths[bus] = max(widths.get(bus, 0), index + 1)
        for pin, net in zip(kit_pins, cdl_nets):
            pin_count += 1
            supply = supply_of(pin)
            if supply:
                if net != supply:
                    supply_faults.append(f"{name}/{pin} on {net}")
                continue
            bus, index = bus_bit(pin)
            connected = connections.get(bus, [])
            if index is not None and connected:
                if len(connected) != widths[bus]:
                    moved.append(f"{name}/{bus} has {len(connected)} bits in {reference}, not {widths[bus]}")
                    continue
                expected_net = connected[widths[bus] - 1 - index]
            else:
                expected_net = connected[0] if connected else None
            if expected_net is None:
                if net_uses[net] > 1 or net in port_count:
                    moved.append(f"{name}/{pin} on {net}, open in {reference}")
            elif net != expected_net:
                moved.append(f"{name}/{pin} on {net}, not {expected_net}")
        unknown = sorted(set(connections) - {bus_bit(pin)[0] for pin in kit_pins})
        if unknown:
            moved.append(f"{name} connects {', '.join(unknown)}, which {master} lacks")
    if moved:
        fail(view, f"pins on other nets than in {reference} ({len(moved)}): {summary(moved)}")
    if supply_faults:
        fail(view, f"supply pins off VDD and VSS ({len(supply_faults)}): {summary(supply_faults)}")

    if not failures:
        signal_ports = len(port_count) - len(SUPPLIES)
        print(f"{view}: subcircuit {arguments.top} with VDD, VSS and {signal_ports} signal ports,"
              f" {len(instances)} instances of {len(used)} cells as in {reference}, {pin_count} pins on the"
              f" same nets or supplies, {len(includes)} included kit netlists define every cell")
    return report()


def report():
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
