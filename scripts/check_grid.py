import argparse
import csv
import os
import re
import sys
from collections import defaultdict

TM2_WIDE_UM = 5.0
TM2_SPACE_UM = 5.0
TM2_RUN_UM = 50.0
BUCKET_UM = 20.0
TOLERANCE_UM = 0.0015


def read_lef_layers(path):
    """Layer order, type and DCCURRENTDENSITY AVERAGE of the technology LEF."""
    layers = []
    types = {}
    limits = {}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and not line.rstrip().endswith(";"):
                current = words[1]
                layers.append(current)
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif current and words[0] == "TYPE":
                types[current] = words[1].rstrip(";")
            elif current and words[0] == "DCCURRENTDENSITY":
                if len(words) < 3 or words[1] != "AVERAGE":
                    raise SystemExit(f"FAIL: cannot read DCCURRENTDENSITY of {current}: {line.strip()}")
                try:
                    limits[current] = float(words[2].rstrip(";"))
                except ValueError:
                    raise SystemExit(f"FAIL: DCCURRENTDENSITY of {current} is a table, which this check does not read")
    return layers, types, limits


def gds_layers(map_path, name):
    """GDS layer and datatype pairs of the drawn metal of one layer in the kit's layer map."""
    pairs = set()
    with open(map_path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 4 and words[0] == name and not words[0].startswith("#"):
                kinds = words[1].split(",")
                if any(kind in ("NET", "SPNET", "PIN", "LEFPIN", "FILL", "VIA") for kind in kinds):
                    pairs.add((int(words[2]), int(words[3])))
    return sorted(pairs)


def check_gds(gds_path, map_path, failures):
    import klayout.db as kdb

    pairs = gds_layers(map_path, "TopMetal2")
    if not pairs:
        failures.append(f"the layer map {map_path} has no TopMetal2")
        return
    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    numbers = {number for number, _ in pairs}
    region = kdb.Region()
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        count = sum(1 for _ in top.begin_shapes_rec(index))
        shapes += count
        if (info.layer, info.datatype) in pairs:
            region.insert(top.begin_shapes_rec(index))
    print(f"gds: {shapes} shapes on GDS layer {sorted(numbers)} (TopMetal2) in {os.path.basename(gds_path)}")
    if shapes:
        failures.append(f"{shapes} shapes on TopMetal2 in {gds_path}")

    # TM2.bR: space between lines where one is wider than 5 um and they run side by side for over 50 um
    dbu = layout.dbu
    merged = region.merged()
    half = int(round(TM2_WIDE_UM / 2 / dbu))
    wide = merged.sized(-half).sized(half) & merged
    pairs_found = merged.space_check(int(round(TM2_SPACE_UM / dbu)), False, kdb.Region.Projection, None,
                                     int(round(TM2_RUN_UM / dbu)) + 1, None)
    violations = []
    for pair in pairs_found.each():
        edges = kdb.Edges([pair.first, pair.second])
        if not edges.interacting(wide).is_empty():
            violations.append(pair)
    if merged.is_empty():
        print("TM2.bR: passes only because the GDS has no TopMetal2 shape, so there is no pair of lines to measure")
    else:
        print(f"TM2.bR: {merged.count()} TopMetal2 polygons, {wide.count()} parts wider than {TM2_WIDE_UM:g} um, "
              f"{len(violations)} spaces under {TM2_SPACE_UM:g} um over more than {TM2_RUN_UM:g} um")
    for pair in violations[:10]:
        box = pair.bbox()
        print(f"  TM2.bR at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) ({box.right * dbu:.2f}, {box.top * dbu:.2f}),"
              f" space {pair.distance() * dbu:.2f} um")
    if violations:
        failures.append(f"{len(violations)} TM2.bR spacing errors")


class Shapes:
    def __init__(self):
        self.by_layer = defaultdict(lambda: defaultdict(list))

    def add(self, layer, rect, payload):
        xlo, ylo, xhi, yhi = rect
        for bx in range(int(xlo // BUCKET_UM), int(xhi // BUCKET_UM) + 1):
            for by in range(int(ylo // BUCKET_UM), int(yhi // BUCKET_UM) + 1):
                self.by_layer[layer][(bx, by)].append((rect, payload))

    def containing(self, layer, x, y):
        bucket = self.by_layer[layer].get((int(x // BUCKET_UM), int(y // BUCKET_UM)), [])
        return [(rect, payload) for rect, payload in bucket
                if rect[0] - TOLERANCE_UM <= x <= rect[2] + TOLERANCE_UM and rect[1] - TOLERANCE_UM <= y <= rect[3] + TOLERANCE_UM]


def check_currents(shapes_path, ir_dir, lef_path, failures):
    layers, types, limits = read_lef_layers(lef_path)
    routing = [layer for layer in layers if types.get(layer) == "ROUTING"]
    cut_between = {}
    for index, layer in enumerate(layers):
        if types.get(layer) == "CUT" and 0 < index < len(layers) - 1:
            below = [name for name in layers[:index] if types.get(name) == "ROUTING"]
            above = [name for name in layers[index + 1:] if types.get(name) == "ROUTING"]
            if below and above:
                cut_between[(below[-1], above[0])] = layer

    nets = defaultdict(Shapes)
    with open(shapes_path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rect = tuple(float(row[key]) for key in ("xlo", "ylo", "xhi", "yhi"))
            nets[row["net"]].add(row["layer"], rect, int(row["cuts"]) if row["kind"] == "via" else 0)
    if not nets:
        failures.append(f"no supply shapes in {shapes_path}")
        return

    worst = {}
    over = []
    for net, shapes in sorted(nets.items()):
        path = os.path.join(ir_dir, re.sub(r"[^\w.!-]", "_", net) + ".current.csv")
        if not os.path.exists(path):
            failures.append(f"no segment currents for {net}: {path} is missing (run the sign-off ir check first)")
            continue
        via_current = defaultdict(float)
        via_shape = {}
        segments = 0
        unmatched = defaultdict(int)
        with open(path) as stream:
            reader = csv.reader(stream)
            next(reader, None)
            for row in reader:
                if len(row) < 7:
                    continue
                low, x0, y0, high, x1, y1 = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5])
                amperes = abs(float(row[6]))
                segments += 1
                if low == high:
                    if low not in limits:
                        unmatched[low] += 1
                        continue
                    first = [rect for rect, _ in shapes.containing(low, x0, y0)]
                    ends = [rect for rect in first
                            if rect[0] - TOLERANCE_UM <= x1 <= rect[2] + TOLERANCE_UM and rect[1] - TOLERANCE_UM <= y1 <= rect[3] + TOLERANCE_UM]
                    second = [rect for rect, _ in shapes.containing(low, x1, y1)]
                    if not ends and first and second:
                        # a link from a rail into a cell pin joins two shapes: the narrower one carries it
                        width = min(min(rect[2] - rect[0], rect[3] - rect[1]) for rect in first + second)
                    elif not ends:
                        unmatched[low] += 1
                        continue
                    elif abs(y1 - y0) < TOLERANCE_UM and abs(x1 - x0) >= TOLERANCE_UM:
                        width = max(rect[3] - rect[1] for rect in ends)
                    elif abs(x1 - x0) < TOLERANCE_UM and abs(y1 - y0) >= TOLERANCE_UM:
                        width = max(rect[2] - rect[0] for rect in ends)
                    else:
                        width = max(min(rect[2] - rect[0], rect[3] - rect[1]) for rect in ends)
                    density = amperes * 1e3 / width
                    key = low
                    where = f"{net} {low} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {width:g} um wide"
                else:
                    if low not in routing or high not in routing:
                        unmatched[f"{low}-{high}"] += 1
                        continue
                    if routing.index(low) > routing.index(high):
                        low, high, x0, y0 = high, low, x1, y1
                    cut = cut_between.get((low, high))
                    if cut is None:
                        unmatched[f"{low}-{high}"] += 1
                        continue
                    found = shapes.containing(cut, x0, y0) or shapes.containing(cut, x1, y1)
                    if not found:
                        unmatched[cut] += 1
                        continue
                    rect, cuts = min(found, key=lambda item: (item[0][2] - item[0][0]) * (item[0][3] - item[0][1]))
                    via_current[(cut, rect)] += amperes
                    via_shape[(cut, rect)] = cuts
                    continue
                ratio = density / limits[key]
                if key not in worst or ratio > worst[key][0]:
                    worst[key] = (ratio, density, where)
                if ratio > 1:
                    over.append((ratio, density, key, where))

        # a via array carries the sum of its resistors, shared by its cuts
        for (cut, rect), amperes in via_current.items():
            cuts = max(via_shape[(cut, rect)], 1)
            if cut not in limits:
                unmatched[cut] += 1
                continue
            density = amperes * 1e3 / cuts
            ratio = density / limits[cut]
            where = f"{net} {cut} array of {cuts} at ({rect[0]:g}, {rect[1]:g})"
            if cut not in worst or ratio > worst[cut][0]:
                worst[cut] = (ratio, density, where)
            if ratio > 1:
                over.append((ratio, density, cut, where))
        print(f"{net}: {segments} segments from {path}, {len(via_current)} via arrays")
        if unmatched:
            failures.append(f"{net}: segments with no shape to judge them by: "
                            + ", ".join(f"{layer} {count}" for layer, count in sorted(unmatched.items())))

    if worst:
        print("layer       limit   worst    use  where")
    for layer in layers:
        if layer in worst:
            ratio, density, where = worst[layer]
            unit = "mA/cut" if types.get(layer) == "CUT" else "mA/um"
            print(f"{layer:<10} {limits[layer]:6.2f}  {density:7.4f} {100 * ratio:5.1f}%  {where} ({unit})")
    for ratio, density, layer, where in sorted(over, reverse=True)[:20]:
        print(f"  over: {where}: {density:.4f} against {limits[layer]:g} ({100 * ratio:.0f}%)")
    if over:
        failures.append(f"{len(over)} grid segments or via arrays over DCCURRENTDENSITY")


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 and current density of the power grid")
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--gds", required=True)
    arguments = parser.parse_args()

    failures = []
    if os.path.exists(arguments.gds):
        check_gds(arguments.gds, arguments.layer_map, failures)
    else:
        print(f"gds: {arguments.gds} does not exist, so TopMetal2 was looked for in the database only")
        failures.append(f"TM2.bR cannot be measured: {arguments.gds} does not exist")
    check_currents(arguments.shapes, arguments.ir_dir, arguments.tech_lef, failures)

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("grid: GDS and segment currents pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
