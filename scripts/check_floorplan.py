#!/usr/bin/env python3
"""Hold the placed design and the flow settings to the floorplan and scan targets."""
import argparse
import math
import re
import sys
from collections import defaultdict

DBU = 1000.0
ROTATED = {"W", "E", "FW", "FE"}


def read_settings(paths):
    settings = {}
    for path in paths:
        read_settings_file(path, settings)
    return settings


def read_settings_file(path, settings):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (\S+)$", line.strip())
            if match:
                value = match.group(2)
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value


def read_lef(paths):
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, outputs


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set()}
    section = None
    block = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = [value / DBU for value in numbers]
                continue
            head = stripped.split(" ")[0]
            if head in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = head
                continue
            if stripped.startswith("END ") and stripped[4:] == section:
                section = None
                continue
            if section is None:
                continue
            block.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(block)
            block = []
            if section == "COMPONENTS":
                words = text.split()
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if place:
                    x, y, orient = int(place.group(1)) / DBU, int(place.group(2)) / DBU, place.group(3)
                else:
                    x = y = orient = None
                design["components"][unescape(words[1])] = (words[2], x, y, orient)
            elif section == "PINS":
                name = unescape(text.split()[1])
                layer = re.search(r"\+ LAYER (\S+)", text)
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                use = re.search(r"\+ USE (\S+)", text)
                direction = re.search(r"\+ DIRECTION (\S+)", text)
                net = re.search(r"\+ NET (\S+)", text)
                design["pins"][name] = {
                    "layer": layer.group(1) if layer else None,
                    "layers": set(re.findall(r"\+ LAYER (\S+)", text)),
                    "at": (int(place.group(1)) / DBU, int(place.group(2)) / DBU) if place else None,
                    "use": use.group(1) if use else "SIGNAL",
                    "net": unescape(net.group(1)) if net else None,
                    "direction": direction.group(1) if direction else None,
                }
            elif section == "BLOCKAGES":
                match = re.search(r"PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match and not re.search(r"\+ (SOFT|PARTIAL)", text):
                    design["blockages"].append([int(value) / DBU for value in match.groups()])
            elif section == "NETS":
                name = unescape(text.split()[1])
                connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
                design["nets"][name] = [(unescape(inst), pin) for inst, pin in connections]
                for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", text):
                    design.setdefault("wire_layers", set()).add(layer)
            elif section == "SPECIALNETS":
                for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", text):
                    design["special_layers"].add(layer)
    return design


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, label, detail=""):
        state = "ok  " if condition else "FAIL"
        print(f"{state} {label}" + (f": {detail}" if detail else ""))
        if not condition:
            self.failures += 1


def core_box(settings):
    left, bottom = settings["core_left"], settings["core_bottom"]
    site, row = settings["site_width"], settings["row_height"]
    width = math.floor((settings["die_width"] - 2 * left) / site) * site
    height = math.floor((settings["die_height"] - 2 * bottom) / row) * row
    return left, bottom, left + width, bottom + height


def utilization(design, sizes, settings):
    left, bottom, right, top = core_box(settings)
    area = sum(sizes[master][0] * sizes[master][1] for master, _, _, _ in design["components"].values()
               if master in sizes and not master.startswith(("sg13g2_fill", "sg13g2_decap")))
    return area / ((right - left) * (top - bottom))


def check_outline(check, design, settings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(width - settings["die_width"]) < 0.01 and abs(height - settings["die_height"]) < 0.01,
                 "outline", f"{width:.2f} x {height:.2f} um")
    check.expect(width > height, "long side east-west")


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("RM_IHPSG13"):
            width, height = sizes[master]
            boxes[name] = (x, y, x + width, y + height, orient)
    return boxes


def check_macros(check, design, sizes, settings):
    boxes = macro_boxes(design, sizes)
    check.expect(len(boxes) == 9, "nine macros", str(len(boxes)))
    die = design["die"]
    for name, (x0, y0, x1, y1, orient) in sorted(boxes.items()):
        want = "FS" if name.endswith("u_sram_b.u_macro") else "N"
        check.expect(orient == want and orient not in ROTATED, f"orientation of {name}", orient)
        check.expect(abs(x0 - settings["macro_west"]) < 0.01, f"{name} {settings['macro_west']} um inside the west edge",
                     f"x {x0:.2f}")
        check.expect(die[0] <= x0 and x1 <= die[2] and die[1] <= y0 and y1 <= die[3], f"{name} inside the die")
    # each pin edge stands one of the two clearances from the channel, by the well at that edge
    clearances = (settings["rail_clearance"], settings["nwell_clearance"])
    channels = {settings["channel_height"] + a + b for a in clearances for b in clearances}
    for pair in range(int(settings["buffer_pairs"])):
        bank_a = boxes.get(f"u_stripe_buffer.g_pair[{pair}].u_sram_a.u_macro")
        bank_b = boxes.get(f"u_stripe_buffer.g_pair[{pair}].u_sram_b.u_macro")
        if not bank_a or not bank_b:
            check.expect(False, f"pair {pair} macros present")
            continue
        gap = bank_a[1] - bank_b[3]
        check.expect(any(abs(gap - channel) < 0.01 for channel in channels), f"pair {pair} channel",
                     f"{gap:.2f} um between pin edges")
    ordered = sorted(boxes.items(), key=lambda item: -item[1][1])
    expected = []
    for pair in range(int(settings["buffer_pairs"])):
        expected += [f"u_stripe_buffer.g_pair[{pair}].u_sram_a.u_macro", f"u_stripe_buffer.g_pair[{pair}].u_sram_b.u_macro"]
        if pair == 1:
            expected.append("u_coef_memory.u_sram.u_macro")
    check.expect([name for name, _ in ordered] == expected, "column order north to south")
    for (upper, upper_box), (_, lower_box) in zip(ordered, ordered[1:]):
        if upper.endswith("u_sram_b.u_macro"):
            gap = upper_box[1] - lower_box[3]
            check.expect(gap >= settings["back_gap"] - 0.01, f"back-to-back gap below {upper}", f"{gap:.2f} um")
    coef = boxes.get("u_coef_memory.u_sram.u_macro")
    below = boxes.get("u_stripe_buffer.g_pair[2].u_sram_a.u_macro")
    if coef and below:
        gap = coef[1] - below[3]
        check.expect(gap >= settings["channel_height"] + settings["back_gap"] - 0.01, "coefficient channel and gap",
                     f"{gap:.2f} um")
    top = max(box[3] for box in boxes.values())
    bottom = min(box[1] for box in boxes.values())
    _, core_bottom, _, core_top = core_box(settings)
    check.expect(bottom >= core_bottom and top <= core_top, "column fits the core", f"{bottom:.2f} to {top:.2f} um")
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_keepouts(check, design, sizes, settings, boxes):
    halo = settings["macro_halo"]
    keepouts = [(x0 - halo, y0, x1 + halo, y1) for x0, y0, x1, y1, _ in boxes.values()]
    check.expect(len(design["blockages"]) >= 4, "keep-outs behind the back-to-back macros", str(len(design["blockages"])))
    keepouts += [tuple(box) for box in design["blockages"]]
    intruders = []
    for name, (master, x, y, _) in design["components"].items():
        if master.startswith("RM_IHPSG13") or master not in sizes or x is None:
            continue
        width, height = sizes[master]
        cell = (x + 0.001, y + 0.001, x + width - 0.001, y + height - 0.001)
        if any(overlaps(cell, keepout) for keepout in keepouts):
            intruders.append(name)
    check.expect(not intruders, "no cell in a macro halo or keep-out", ", ".join(intruders[:5]))


def check_bands(check, design, settings, boxes):
    # each pair's slice band is centred on its channel, by the rows of its lane data registers
    per_pair = int(settings["slices_per_pair"])
    row = settings["row_height"]
    rows = defaultdict(list)
    for name, (master, _, y, _) in design["components"].items():
        match = re.match(r"u_lane_array\.g_lane\[(\d+)\]\.u_lane\.data_q\[(\d+)\]", name)
        if match and master.startswith("sg13g2_sdf") and y is not None:
            rows[(8 * int(match.group(1)) + int(match.group(2))) // per_pair].append(y)
    for pair in range(int(settings["buffer_pairs"])):
        bank_a = boxes.get(f"u_stripe_buffer.g_pair[{pair}].u_sram_a.u_macro")
        bank_b = boxes.get(f"u_stripe_buffer.g_pair[{pair}].u_sram_b.u_macro")
        if not bank_a or not bank_b or len(rows[pair]) != per_pair:
            check.expect(False, f"pair {pair} slice band", f"{len(rows[pair])} data registers")
            continue
        middle = (min(rows[pair]) + max(rows[pair]) + row) / 2
        channel = (bank_b[3] + bank_a[1]) / 2
        span = (max(rows[pair]) - min(rows[pair])) / row + 1
        check.expect(abs(middle - channel) <= row, f"pair {pair} channel at the middle of its slice band",
                     f"band {span:.0f} rows, middle {middle:.2f} um, channel {channel:.2f} um")
    # the gaps between macros of the column hold no logic
    west, east = settings["macro_west"] - settings["macro_halo"], max(box[2] for box in boxes.values()) + settings["macro_halo"]
    clearance = max(settings["rail_clearance"], settings["nwell_clearance"])
    ordered = sorted(boxes.items(), key=lambda item: item[1][1])
    gaps = []
    for (lower_name, lower), (upper_name, upper) in zip(ordered, ordered[1:]):
        if lower_name.endswith("u_sram_b.u_macro") and upper_name == lower_name.replace("u_sram_b", "u_sram_a"):
            continue
        top = upper[1] - (settings["channel_height"] + clearance if upper_name.startswith("u_coef_memory") else 0)
        if top - lower[3] > clearance + 0.5:
            gaps.append((lower[3], top))
    inside = [name for name, (master, x, y, _) in design["components"].items()
              if x is not None and not master.startswith("RM_IHPSG13") and west <= x < east
              and any(bottom <= y < top for bottom, top in gaps)]
    check.expect(not inside, f"no logic in the {len(gaps)} back-to-back gaps of the column",
                 ", ".join(inside[:5]) if inside else " ".join(f"{top - bottom:.1f}" for bottom, top in gaps) + " um")


def check_pins(check, design, settings, boxes):
    die = design["die"]
    west = lambda pin: abs(pin["at"][0] - die[0]) < settings["pin_length"]
    east = lambda pin: abs(pin["at"][0] - die[2]) < settings["pin_length"]
    north = lambda pin: abs(pin["at"][1] - die[3]) < settings["pin_length"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if pin["at"] is None]
    check.expect(not unplaced, "every signal pin placed", ", ".join(unplaced[:5]))
    sides = defaultdict(list)
    for name, pin in signal.items():
        if pin["at"] is None:
            continue
        if name.startswith("s_axis_"):
            sides["west"].append(west(pin) or name)
        elif name.startswith("m_axis_"):
            sides["east"].append(east(pin) or name)
        else:
            sides["north"].append(north(pin) or name)
    for side, results in sides.items():
        wrong = [result for result in results if result is not True]
        check.expect(not wrong, f"{side} pins on the {side} edge", ", ".join(wrong[:5]))
    # neighbours along each edge keep at least that edge's pin pitch
    for side, on_edge, axis, pitch in (("west", west, 1, "edge_pin_pitch"), ("east", east, 1, "edge_pin_pitch"),
                                       ("north", north, 0, "north_pin_pitch")):
        on_side = sorted((pin["at"][axis], name) for name, pin in signal.items() if pin["at"] is not None and on_edge(pin))
        close = [f"{a[1]} and {b[1]} {b[0] - a[0]:.2f} um" for a, b in zip(on_side, on_side[1:])
                 if b[0] - a[0] < settings[pitch] - 0.005]
        check.expect(len(on_side) > 1 and not close, f"{side} pins at least {settings[pitch]:.2f} um apart", ", ".join(close[:5]))
    for prefix in ("s_axis_tdata", "m_axis_tdata"):
        ys = [signal[f"{prefix}[{bit}]"]["at"][1] for bit in range(int(settings["slice_bits"]))
              if f"{prefix}[{bit}]" in signal]
        check.expect(len(ys) == int(settings["slice_bits"]) and all(a > b for a, b in zip(ys, ys[1:])),
                     f"{prefix} in bit order north to south")
    outside = []
    per_pair = int(settings["slices_per_pair"])
    for bit in range(int(settings["slice_bits"])):
        pin = signal.get(f"s_axis_tdata[{bit}]")
        bank_a = boxes.get(f"u_stripe_buffer.g_pair[{bit // per_pair}].u_sram_a.u_macro")
        bank_b = boxes.get(f"u_stripe_buffer.g_pair[{bit // per_pair}].u_sram_b.u_macro")
        if pin and bank_a and bank_b and not bank_b[3] <= pin["at"][1] <= bank_a[1]:
            outside.append(f"s_axis_tdata[{bit}]")
    check.expect(not outside, "s_axis_tdata at the height of its pair's channel", ", ".join(outside[:5]))
    clock = signal.get("core_clk")
    width = die[2] - die[0]
    check.expect(clock is not None and abs(clock["at"][0] - width / 2) < width / 6, "core_clk near the middle of the north edge")
    layers = {f"Metal{index}" for index in range(1, 6)}
    wrong = [name for name, pin in signal.items() if pin["layer"] not in layers]
    check.expect(not wrong, "signal pins on Metal1 to Metal5", ", ".join(wrong[:5]))
    supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    check.expect(supply and all(pin["layers"] == {"TopMetal1"} for pin in supply.values()),
                 "supply pins on TopMetal1 only", ", ".join(sorted(set().union(*[pin["layers"] for pin in supply.values()]))))
    check.expect("TopMetal2" not in design["special_layers"], "no TopMetal2 in the grid")


def check_layers(check, design, settings):
    low, high = str(settings["signal_layers"]).split("-")
    number = lambda layer: int(layer.replace("Metal", "")) if re.fullmatch(r"Metal\d", layer) else 99
    check.expect(1 <= number(low) <= number(high) <= 5, "routing layers within Metal1 to Metal5", settings["signal_layers"])
    used = design.get("wire_layers", set())
    check.expect(all(number(layer) <= 5 for layer in used if not layer.startswith("Via")),
                 "signal wires within Metal1 to Metal5", ", ".join(sorted(used)))


def check_scan(check, design, outputs, settings):
    components = design["components"]
    limit = settings["scan_max_fanout"]
    first_stage = re.compile(settings["sync_first_stage"].strip("{}"))
    scan_flops = {name for name, (master, *_rest) in components.items() if master.startswith("sg13g2_sdf")}
    spares = {name for name in scan_flops if name.startswith(settings["spare_prefix"])}
    flops = scan_flops - spares
    plain = [name for name, (master, *_rest) in components.items() if re.match(r"sg13g2_(dfr|dlh|dll)", master)]
    check.expect(not plain, "every flop a scan flop", ", ".join(plain[:5]))
    pin_net, driver, sinks = {}, {}, defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                drives = design["pins"].get(pin, {}).get("direction") == "INPUT"
            else:
                drives = pin in outputs.get(components.get(inst, ("",))[0], ())
            if drives:
                driver[net] = (inst, pin)
            else:
                sinks[net].append((inst, pin))

    def repeater(inst):
        if inst == "PIN":
            return None
        master = components[inst][0]
        if re.match(r"sg13g2_(buf|dlygate)", master):
            return 0
        if re.match(r"sg13g2_inv_", master):
            return 1
        return None

    def clock_port(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]][0]
            if "gcp" in master:
                net = pin_net.get((source[0], "CLK"))
            elif re.match(r"sg13g2_(buf|inv)_", master):
                net = pin_net.get((source[0], "A"))
            else:
                return None
        return None

    # the scan inputs and chain ends reached from a net through buffers and inverter pairs alone
    def scan_reach(net, crowded):
        found, ports, todo = [], [], [(net, 0)]
        while todo:
            current, inverted = todo.pop()
            if len(sinks[current]) > limit:
                crowded.append(current)
            for inst, pin in sinks[current]:
                if pin == "SCD" and not inverted:
                    found.append(inst)
                elif inst == "PIN" and not inverted:
                    ports.append(pin)
                elif repeater(inst) is not None:
                    output = "Y" if repeater(inst) else "X"
                    todo.append((pin_net.get((inst, output)), inverted ^ repeater(inst)))
        return found, ports

    chains = int(settings["core_chains"]) + 1
    seen, lengths, crowded = set(), [], []
    for chain in range(chains):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        order, ends = [], False
        while net is not None and len(order) <= len(flops):
            found, ports = scan_reach(net, crowded)
            if len(found) == 1 and found[0] not in seen:
                order.append(found[0])
                seen.add(found[0])
                net = pin_net.get((found[0], "Q"))
                continue
            ends = not found and f"scan_out[{chain}]" in ports
            break
        check.expect(ends and order, f"chain {chain} runs from scan_in to scan_out", f"{len(order)} flops")
        lengths.append(len(order))
        if not order:
            continue
        clocks = {clock_port(inst) for inst in order}
        want = "ring_clk" if chain == int(settings["ring_chain"]) else "core_clk"
        check.expect(clocks == {want}, f"chain {chain} on {want}", ", ".join(sorted(str(clock) for clock in clocks)))
        check.expect(not first_stage.search(order[-1]), f"chain {chain} ends on no synchronizer first stage", order[-1])
    core = lengths[:int(settings["core_chains"])]
    check.expect(min(core) > 0 and max(core) - min(core) <= max(2, 0.01 * max(core)), "core chains balanced",
                 " ".join(str(length) for length in core))
    missing = flops - seen
    check.expect(not missing, "every flop on a chain", f"{len(missing)} left out" if missing else f"{len(flops)} flops")
    check.expect(not spares & seen, "no spare flop on a chain",
                 ", ".join(sorted(spares & seen)[:5]) if spares & seen else f"{len(spares)} spare flops")
    check.expect(not crowded, f"scan nets within fanout {int(limit)}", ", ".join(crowded[:5]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl", "flow/outline_r15.tcl"])
    parser.add_argument("--start", required=True, help="DEF after the scan swap and the power grid")
    parser.add_argument("--placed", required=True, help="DEF of the placed and stitched design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=0.02, help="allowed share off the starting utilization")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, outputs = read_lef(args.lef)
    check = Check()

    start = read_def(args.start)
    start_use = utilization(start, sizes, settings)
    target = settings["utilization_target"]
    check.expect(abs(start_use - target) <= args.tolerance, f"starting utilization against {target:.0%}", f"{start_use:.1%}")

    placed = read_def(args.placed)
    print(f"     placed utilization {utilization(placed, sizes, settings):.1%}")
    check_outline(check, placed, settings)
    boxes = check_macros(check, placed, sizes, settings)
    check_keepouts(check, placed, sizes, settings, boxes)
    check_bands(check, placed, settings, boxes)
    check_pins(check, placed, settings, boxes)
    check_layers(check, placed, settings)
    check_scan(check, placed, outputs, settings)

    print(f"{check.failures} failed" if check.failures else "floorplan and scan targets met")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
