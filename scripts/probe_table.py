#!/usr/bin/env python3
"""Table of the integration probe's routing and antenna results, failing on a missed target."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb


def read_results(path):
    results = {}
    for line in path.read_text().splitlines():
        key, value = line.split("\t", 1)
        results[key] = value
    return results


def read_time(path):
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    return lines[-1] if lines else "no time"


def net_ratio(report, net):
    """Largest cumulative metal ratio of a net in a verbose antenna report, with its layer."""
    text = report.read_text()
    start = text.find(f"Net: {net}\n")
    if start < 0:
        return None
    end = text.find("\nNet: ", start + 1)
    body = text[start:end if end > 0 else len(text)]
    best = None
    layer = None
    ratio = None
    for line in body.splitlines():
        found = re.match(r"\s+Layer: (\S+)", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s+Cumulative area ratio:\s+(\S+)", line)
        if found:
            ratio = float(found.group(1))
        if re.search(r"\(Cumulative area\)", line) and ratio is not None:
            if best is None or ratio > best[0]:
                best = (ratio, layer)
            ratio = None
    return best


def read_deck(folder):
    """Markers of the deck's report by rule, each a box in the top cell and the net's whole ratio."""
    reports = sorted(folder.glob("*.lyrdb"))
    if not reports:
        return None
    root = ElementTree.parse(reports[0]).getroot()
    markers = {}
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        box = None
        ratio = None
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith(("polygon:", "box:")):
                numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", text.split(":", 1)[1])]
                box = kdb.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            found = re.match(r"\[#sum_m1_tm2\] float: (\S+)", text)
            if found:
                ratio = float(found.group(1))
        if box is not None:
            markers.setdefault(rule, []).append((box, ratio))
    return markers


def port_sinks(block_def, cell_lef, ports, origin):
    """Boxes of the cells that each block input reaches, from the block's routed DEF."""
    sizes = {}
    macro = None
    for line in cell_lef.read_text().splitlines():
        found = re.match(r"MACRO (\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s+SIZE (\S+) BY (\S+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))
    sinks = {}
    places = {}
    micron = 1000.0
    section = None
    pending = ""
    with open(block_def) as stream:
        for line in stream:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                micron = float(found.group(1))
            if re.match(r"(COMPONENTS|NETS) ", line):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "NETS":
                if not pending and not line.lstrip().startswith("- "):
                    continue
                pending += line
                if ";" in line or "+ USE" in line:
                    connections = re.findall(r"\( (\S+) (\S+) \)", pending)
                    port = [pin for inst, pin in connections if inst == "PIN"]
                    if port and port[0] in ports:
                        sinks[port[0]] = [inst for inst, pin in connections if inst != "PIN"]
                    pending = ""
            elif section == "COMPONENTS":
                found = re.match(r"\s+- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    places[found.group(1)] = (found.group(2), float(found.group(3)), float(found.group(4)),
                                              found.group(5))
    boxes = {}
    for port, instances in sinks.items():
        for inst in instances:
            if inst not in places:
                continue
            master, x, y, orient = places[inst]
            width, height = sizes.get(master, (0.0, 0.0))
            if orient not in ("N", "S", "FN", "FS"):
                width, height = height, width
            x = x / micron + origin[0]
            y = y / micron + origin[1]
            boxes.setdefault(port, []).append(kdb.DBox(x, y, x + width, y + height))
    return sinks, boxes


def flagged_ports(markers, boxes):
    """Block inputs with a marker of the deck on a cell that they reach, with the deck's ratio."""
    flagged = {}
    for port, port_boxes in boxes.items():
        for rule_markers in markers.values():
            for marker, ratio in rule_markers:
                if any(box.contains(marker.center()) for box in port_boxes):
                    flagged[port] = max(flagged.get(port, 0.0), ratio or 0.0)
    return flagged


def violated_nets(report):
    nets = set()
    net = None
    for line in report.read_text().splitlines():
        found = re.match(r"Net: (\S+)", line)
        if found:
            net = found.group(1)
        if "(VIOLATED)" in line:
            nets.add(net)
    return nets


def abstract_inputs(abstract):
    return set(re.findall(r"PIN (\S+)\n\s+DIRECTION INPUT", abstract.read_text()))


def block_instances(path, name):
    layout = kdb.Layout()
    layout.read(str(path))
    cell = layout.cell(name)
    if cell is None:
        return 0
    return sum(1 for _ in cell.each_inst())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--probe", required=True, type=Path)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--block-def", required=True, type=Path)
    parser.add_argument("--cell-lef", required=True, type=Path)
    parser.add_argument("--handoff-gds", required=True, type=Path)
    parser.add_argument("--abstract", required=True, type=Path)
    parser.add_argument("--design", default="ec_engine")
    args = parser.parse_args()
    probe = args.probe

    route = read_results(probe / "results_route.tsv")
    bare = read_results(probe / "results_bare.tsv")
    pin = route["long_wire_expected"].split(",")[0]
    origin = [float(value) for value in re.search(r"block at \((\S+), (\S+)\)", route["die"]).groups()]
    failures = []
    rows = []

    # routing
    routed, total = route["nets_routed"].split(" of ")
    rows.append(("nets routed", route["nets_routed"], "all"))
    if routed != total:
        failures.append(f"{int(total) - int(routed)} nets without wire")
    violations = f"{route['router_violations_unrepaired']} first route, {route['router_violations']} after repair"
    rows.append(("router violations", violations, "0"))
    faults = f"{route['wiring_faults_unrepaired']} first route, {route['wiring_faults']} after repair"
    rows.append(("wiring faults", faults, "0"))
    for key in ("router_violations_unrepaired", "router_violations", "wiring_faults_unrepaired", "wiring_faults"):
        if route[key] != "0":
            failures.append(f"{key.replace('_', ' ')}: {route[key]}")

    # antennas by the router's checker
    expected = re.search(r"gate (\S+ um2).*ratio (.*)", route["long_wire_expected"])
    rows.append(("long wire", f"{route['long_wire_length']} to {pin}, gate {expected.group(1)}",
                 f"ratio {expected.group(2)}"))
    before = net_ratio(probe / "antennas_with_data.rpt", pin)
    after = net_ratio(probe / "antennas_after_repair.rpt", pin)
    found = "reported" if route["long_wire_with_data"] != "0" else "not reported"
    ratio = f", ratio {before[0]:.2f} on {before[1]}" if before else ""
    rows.append(("antennas with the abstract's data", f"{route['antennas_with_data']} nets, {pin} {found}{ratio}", f"{pin} reported"))
    if route["long_wire_with_data"] == "0":
        failures.append(f"check_antennas with the abstract's data misses {pin}")
    found = "reported" if bare["long_wire_without_data"] != "0" else "missed"
    rows.append(("antennas without data", f"{bare['antennas_without_data']} nets, {pin} {found}", f"{pin} missed"))
    if bare["long_wire_without_data"] != "0":
        failures.append(f"check_antennas without antenna data reports {pin}")
    ratio = f", {pin} ratio {after[0]:.2f} on {after[1]}" if after else ""
    rows.append(("antennas after repair", f"{route['antennas_after_repair']} nets, {route['diodes']} diodes{ratio}", "0"))
    if route["antennas_after_repair"] != "0":
        failures.append(f"{route['antennas_after_repair']} antenna violations after the repair")

    # the block's drawn layout in the merged GDS
    merged = block_instances(probe / "probe.gds", args.design)
    handoff = block_instances(args.handoff_gds, args.design)
    rows.append(("block in the merged GDS", f"{merged} instances, hand-off GDS {handoff}", "the same, not 0"))
    if merged == 0 or merged != handoff:
        failures.append(f"the merged GDS holds {merged} instances in {args.design}, the hand-off GDS {handoff}")

    # The kit's deck on the repaired and the unrepaired probe. Its markers lie on gates inside the
    # block, so each is traced to the input that reaches that cell in the block's routed DEF.
    inputs = abstract_inputs(args.abstract)
    sinks, boxes = port_sinks(args.block_def, args.cell_lef, inputs, origin)
    checker = violated_nets(probe / "antennas_with_data.rpt")
    for name, label, target in (("probe", "kit deck, repaired", "0"),
                                ("probe_unrepaired", "kit deck, unrepaired", f"{pin} found")):
        folder = probe / f"deck_{name}"
        markers = read_deck(folder)
        status = (folder / "status").read_text().strip()
        if status not in ("0", "1"):
            failures.append(f"{label}: the deck stopped with status {status} (see {folder}/run.log)")
        if markers is None:
            rows.append((label, "no report", target))
            failures.append(f"{label}: the deck wrote no report (see {folder}/run.log)")
            continue
        count = sum(len(rule_markers) for rule_markers in markers.values())
        rules = ", ".join(f"{rule} {len(rule_markers)}" for rule, rule_markers in sorted(markers.items()))
        flagged = flagged_ports(markers, boxes)
        result = f"{count} markers" + (f" on {len(flagged)} inputs" if count else "")
        if name == "probe_unrepaired":
            found = pin in flagged
            result += f", {pin} ({' '.join(sinks.get(pin, []))}) " + \
                (f"found at ratio {flagged[pin]:.2f}" if found else "not found")
            if not found:
                failures.append(f"the deck does not find {pin} on the unrepaired probe")
            rows.append((label, result, target))
            rows.append(("deck rules, unrepaired", rules, ""))
            flagged = set(flagged)
            rows.append(("deck against check_antennas", f"{len(flagged & checker)} inputs in both, "
                         f"{len(flagged - checker)} by the deck alone, {len(checker - flagged)} by check_antennas alone",
                         "informative"))
        else:
            if count:
                failures.append(f"the deck finds {count} violations on the repaired probe")
            rows.append((label, result, target))
        rows.append((label.replace("kit deck", "deck time"), read_time(folder / "time"), ""))

    print(f"probe of {args.design} ({args.outline}): {route['die']}")
    width = max(len(row[0]) for row in rows)
    result_width = max(len(row[1]) for row in rows)
    print(f"{'check':{width}}  {'result':{result_width}}  target")
    for check, result, target in rows:
        print(f"{check:{width}}  {result:{result_width}}  {target}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("probe: pass" if not failures else "probe: FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
