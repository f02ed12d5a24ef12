import os
import sys
import time
import xml.etree.ElementTree as tree
from collections import Counter, defaultdict

import pya


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(2)


# first, second and report come from the command line, top and layers may
start = time.time()
missing = [name for name in ("first", "second", "report") if name not in globals()]
if missing:
    fail(f"no {', '.join(missing)} given (-rd name=value)")
top = globals().get("top", "ec_engine")
layers = globals().get("layers", os.path.join(os.environ.get("PDK_ROOT", ""),
                                              "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
routing = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4",
           "TopVia1", "TopVia2", "TopMetal1", "TopMetal2"}

# layer names
# The kit's .map names only the routing layers for LEF and DEF, so the names come from the .lyp.
names = {}
try:
    for entry in tree.parse(layers).getroot().iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0].strip()
        try:
            number, datatype = (int(field) for field in source.split("/"))
        except ValueError:
            continue
        names.setdefault((number, datatype), (entry.findtext("name") or "").strip())
except (OSError, tree.ParseError) as error:
    fail(f"layer names not read from {layers}: {error}")


def layer_name(key):
    return names.get(key) or f"{key[0]}/{key[1]}"


# own shape counts and child placements of every cell
def load(path):
    label = os.path.basename(path)
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{label} does not read: {error}")
    if layout.cell(top) is None:
        fail(f"{label} has no top cell {top}")

    keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes()}
    cells = {}
    for cell in layout.each_cell():
        own = Counter()
        for index, key in keys.items():
            own[key] += cell.shapes(index).size()
        children = Counter()
        for instance in cell.each_inst():
            children[instance.cell_index] += instance.size()
        cells[cell.name] = (+own, Counter({layout.cell_name(index): number
                                           for index, number in children.items()}))
    return layout, cells


first_layout, first_cells = load(first)
second_layout, second_cells = load(second)
if abs(first_layout.dbu - second_layout.dbu) > 1e-9:
    fail(f"database units differ ({first_layout.dbu} and {second_layout.dbu} um)")
loaded = time.time()


def flat_counts(cells):
    memo = {}

    def count(name):
        if name not in memo:
            own, children = cells[name]
            total = Counter(own)
            for child, number in children.items():
                for key, value in count(child).items():
                    total[key] += value * number
            memo[name] = total
        return memo[name]

    return count


first_flat = flat_counts(first_cells)
second_flat = flat_counts(second_cells)

# cell by cell comparison
# Properties are compared too, since ignoring them makes the comparison three times slower. Shapes
# and instances that differ only in their properties (net and instance names) cancel out below.
only = {"a": defaultdict(Counter), "b": defaultdict(Counter)}
current = {}


def begin_cell(cell_a, cell_b):
    current["cell"] = (cell_a or cell_b).name


def begin_layer(info, index_a, index_b):
    current["layer"] = (info.layer, info.datatype)


def shape_only(side):
    # the event passes a reference that is gone after the call, so a copy is kept
    def record(shape, prop_id):
        only[side][(current["cell"], current["layer"])][shape.dup()] += 1
    return record


def instance_only(side, layout):
    def record(array, prop_id):
        child = layout.cell_name(array.cell_index)
        places = only[side][(current["cell"], None)]
        for trans in (array.each_cplx_trans() if array.is_complex() else array.each_trans()):
            places[(child, trans.dup())] += 1
    return record


diff = pya.LayoutDiff()
diff.on_begin_cell(begin_cell)
diff.on_begin_layer(begin_layer)
for side in ("a", "b"):
    for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
        getattr(diff, f"on_{kind}_in_{side}_only")(shape_only(side))
diff.on_instance_in_a_only(instance_only("a", first_layout))
diff.on_instance_in_b_only(instance_only("b", second_layout))
flags = (pya.LayoutDiff.Verbose | pya.LayoutDiff.NoLayerNames | pya.LayoutDiff.BoxesAsPolygons
         | pya.LayoutDiff.PathsAsPolygons | pya.LayoutDiff.FlattenArrayInsts
         | pya.LayoutDiff.DontSummarizeMissingLayers)
diff.compare(first_layout.cell(top), second_layout.cell(top), flags, 0)
compared = time.time()

changes = defaultdict(lambda: (Counter(), Counter(), Counter(), Counter()))
for cell, key in set(only["a"]) | set(only["b"]):
    before = only["a"].get((cell, key), Counter())
    after = only["b"].get((cell, key), Counter())
    removed, added, children_removed, children_added = changes[cell]
    if key is None:
        for (child, _), number in (before - after).items():
            children_removed[child] += number
            for layer, value in first_flat(child).items():
                removed[layer] += value * number
        for (child, _), number in (after - before).items():
            children_added[child] += number
            for layer, value in second_flat(child).items():
                added[layer] += value * number
    else:
        removed[key] += sum((before - after).values())
        added[key] += sum((after - before).values())

# placements through shared instances
# A change is counted once for every placement of its cell through instances that are in both
# files. A cell placed only in one file is counted whole through the instance that places it, so
# added less removed shapes is exactly the change of the flat count.
parents = defaultdict(list)
for name, (_, children) in first_cells.items():
    for child, number in children.items():
        parents[child].append((name, number))
placements = {top: 1}


def placed(name):
    if name not in placements:
        total = 0
        for parent, number in parents[name]:
            shared = number - changes[parent][2][name] if parent in changes else number
            total += placed(parent) * shared
        placements[name] = total
    return placements[name]


removed_total = Counter()
added_total = Counter()
changed_cells = []
for name in sorted(changes):
    removed, added, children_removed, children_added = changes[name]
    count = placed(name) if name in first_cells else 0
    if count and (+removed or +added):
        changed_cells.append((name, count, sum(removed.values()), sum(added.values()),
                              sum(children_removed.values()), sum(children_added.values())))
    for key, value in removed.items():
        removed_total[key] += value * count
    for key, value in added.items():
        added_total[key] += value * count

# layer table
first_total = first_flat(top)
second_total = second_flat(top)
differ = sorted(key for key in set(removed_total) | set(added_total)
                if removed_total[key] or added_total[key])
header = ("layer", "layer/datatype", "first", "second", "removed", "added")
rows = [(layer_name(key), f"{key[0]}/{key[1]}", first_total[key], second_total[key], removed_total[key],
         added_total[key]) for key in differ]
rows.append(("total", "", sum(row[2] for row in rows), sum(row[3] for row in rows),
             sum(row[4] for row in rows), sum(row[5] for row in rows)))

if os.path.dirname(report):
    os.makedirs(os.path.dirname(report), exist_ok=True)
with open(report, "w") as out:
    for row in (header, *rows):
        out.write("\t".join(str(field) for field in row) + "\n")

print(f"first:  {first}")
print(f"second: {second}")
if differ:
    widths = [max(len(str(row[column])) for row in (header, *rows)) for column in range(len(header))]
    for row in (header, *rows):
        print("  ".join(str(field).ljust(width) if column < 2 else str(field).rjust(width)
                        for column, (field, width) in enumerate(zip(row, widths))).rstrip())
    print()
    for name, count, removed, added, children_removed, children_added in changed_cells:
        print(f"cell {name} x{count}: instances -{children_removed} +{children_added},"
              f" shapes -{removed} +{added}")
else:
    print("no layer differs")

masks = sorted({layer_name(key).split(".")[0] for key in differ})
base = [mask for mask in masks if mask not in routing]
print(f"mask layers that differ: {', '.join(masks) if masks else 'none'}")
for mask in base:
    print(f"FAIL: base layer {mask} differs")
print(f"mask_diff: {len(differ)} layers differ, {len(base)} base layers, read in {loaded - start:.1f} s,"
      f" compared in {compared - loaded:.1f} s, counted in {time.time() - compared:.1f} s")
sys.exit(1 if base else 0)
