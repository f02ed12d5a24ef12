#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

FLOP_PATTERN = re.compile(r"sg13g2_dfrbpq_\d+$")

# cells that pass a reset on: input pins, output pin, inverting
PASS_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), ("A",), "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), ("A",), "Y", True),
    (re.compile(r"sg13g2_mux2_\d+$"), ("A0", "A1"), "X", False),
]

INSTANCE = re.compile(r"^([ \t]*)([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")


def net_key(text):
    return text.strip()


def net_text(key):
    # an escaped name needs its trailing space
    return key + " " if key.startswith("\\") else key


class Cell:
    def __init__(self, kind, name, pins):
        self.kind = kind
        self.name = name
        self.pins = pins


def read_cells(text):
    cells = []
    for match in INSTANCE.finditer(text):
        kind = match.group(2)
        if kind in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net_key(net) for pin, net in PIN.findall(match.group(4))}
        cells.append(Cell(kind, match.group(3), pins))
    return cells


def pass_rule(kind):
    for pattern, inputs, output, inverting in PASS_CELLS:
        if pattern.match(kind):
            return inputs, output, inverting
    return None


def build_loads(cells):
    loads = defaultdict(list)
    for cell in cells:
        for pin, net in cell.pins.items():
            loads[net].append((cell, pin))
    return loads


# nets reached through buffers, inverters and mux data inputs, each with its parity of inversions
def trace(start_nets, loads, through_mux):
    parity = {net: False for net in start_nets}
    pending = list(start_nets)
    while pending:
        net = pending.pop()
        for cell, pin in loads.get(net, []):
            rule = pass_rule(cell.kind)
            if rule is None:
                continue
            inputs, output, inverting = rule
            if pin not in inputs or (len(inputs) > 1 and not through_mux):
                continue
            out_net = cell.pins.get(output)
            if out_net is None or out_net in parity:
                continue
            parity[out_net] = parity[net] ^ inverting
            pending.append(out_net)
    return parity


def flops_on(nets, loads, skip=()):
    found = []
    for net, inverted in nets.items():
        for cell, pin in loads.get(net, []):
            if pin == "RESET_B" and FLOP_PATTERN.match(cell.kind) and cell.name not in skip:
                found.append((cell, net, inverted))
    return found


def domain_flops(port, loads):
    # the synchronizer flip-flops take the port itself as their reset
    port_nets = trace([port], loads, through_mux=False)
    synchronizer = flops_on(port_nets, loads)
    if not synchronizer:
        sys.exit(f"race_netlist: no flip-flop is reset by the port {port}")
    sync_names = {cell.name for cell, _, _ in synchronizer}
    outputs = [cell.pins["Q"] for cell, _, _ in synchronizer]
    reset_nets = trace(outputs, loads, through_mux=True)
    targets = flops_on(reset_nets, loads, skip=sync_names)
    if not targets:
        sys.exit(f"race_netlist: no flip-flop takes the synchronized {port} reset")
    for cell, net, inverted in targets:
        if inverted:
            sys.exit(f"race_netlist: {cell.name} takes an inverted copy of the {port} reset on {net}")
    targets.sort(key=lambda item: item[0].name)
    return synchronizer, targets


def module_path(instance, top):
    name = instance.lstrip("\\").split("$")[0]
    parts = re.split(r"\.(?![^\[]*\])", name)
    return ".".join(parts[:-1]) if len(parts) > 1 else top


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist so that every flip-flop on a synchronized reset takes the reset through "
                    "a gate of its own, which holds it off while race_hold_DOMAIN and race_late_DOMAIN[i] are high.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="rewritten netlist")
    parser.add_argument("--index", required=True, help="table of the flip-flops of each domain")
    parser.add_argument("--package", required=True, help="SystemVerilog package with the counts")
    parser.add_argument("--domain", action="append", required=True, metavar="NAME=PORT",
                        help="a reset domain and its asynchronous reset port, such as core=core_rst_n")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
    if header is None:
        sys.exit("race_netlist: no module header found")
    top = header.group(1)

    cells = read_cells(text)
    loads = build_loads(cells)

    domains = []
    for item in args.domain:
        name, port = item.split("=", 1)
        synchronizer, targets = domain_flops(port, loads)
        domains.append((name, port, synchronizer, targets))
        sync_list = ", ".join(cell.name for cell, _, _ in synchronizer)
        reset_nets = sorted({net for _, net, _ in targets})
        print(f"{name}: {len(targets)} flip-flops on {', '.join(reset_nets)}, synchronizer {sync_list} left alone")

    # every other reset pin stays as it is
    taken = {cell.name for _, _, synchronizer, targets in domains for cell, _, _ in synchronizer + targets}
    others = defaultdict(int)
    for cell in cells:
        if FLOP_PATTERN.match(cell.kind) and cell.name not in taken:
            others[cell.pins.get("RESET_B")] += 1
    for net, count in sorted(others.items(), key=lambda item: -item[1]):
        print(f"left alone: {count} flip-flops with RESET_B on {net}")

    # new reset pin of each flip-flop
    replacement = {}
    for name, _, _, targets in domains:
        for index, (cell, _, _) in enumerate(targets):
            replacement[cell.name] = f"race_reset_{name}[{index}]"

    def rewrite(match):
        instance = match.group(3)
        if instance not in replacement:
            return match.group(0)
        body = re.sub(r"\.RESET_B\(\s*(?:\\\S+\s|[^()\\])*?\s*\)", f".RESET_B({replacement[instance]})",
                      match.group(4), count=1)
        return f"{match.group(1)}{match.group(2)} {instance} ({body});"

    body = INSTANCE.sub(rewrite, text[header.end():])

    ports = []
    declarations = []
    for name, _, _, targets in domains:
        count = len(targets)
        ports += [f"race_hold_{name}", f"race_late_{name}"]
        declarations += [f"  input race_hold_{name};", f"  input [{count - 1}:0] race_late_{name};",
                         f"  wire [{count - 1}:0] race_reset_{name};"]
        for index, (_, net, _) in enumerate(targets):
            declarations.append(f"  assign race_reset_{name}[{index}] = {net_text(net)}| "
                                f"(race_hold_{name} & race_late_{name}[{index}]);")

    port_list = header.group(2).rstrip() + ", " + ", ".join(ports)
    with open(args.out, "w") as handle:
        handle.write(text[:header.start()])
        handle.write(f"module {top}({port_list});\n")
        handle.write("\n".join(declarations) + "\n")
        handle.write(body)

    with open(args.index, "w") as handle:
        handle.write("domain\tindex\tinstance\tmodule\treset_net\n")
        for name, _, _, targets in domains:
            for index, (cell, net, _) in enumerate(targets):
                handle.write(f"{name}\t{index}\t{cell.name}\t{module_path(cell.name, top)}\t{net}\n")

    with open(args.package, "w") as handle:
        handle.write("package race_flops_pkg;\n")
        for name, _, _, targets in domains:
            handle.write(f"  localparam int {name.upper()}_FLOPS = {len(targets)};\n")
        handle.write("endpackage\n")


if __name__ == "__main__":
    main()
