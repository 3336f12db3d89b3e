import sys
import pya

# metal and via layers of the kit's map, which a metal-only change may alter; every other layer must stay equal
MASKS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
         67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def fail(message):
    print(f"FAIL layer compare: {message}")
    sys.exit(1)


before = load(globals().get("before", ""))
after = load(globals().get("after", ""))
top_before = before.top_cell()
top_after = after.top_cell()
if top_before is None or top_after is None or top_before.name != top_after.name:
    fail("the two layouts have no common top cell")

# vias that the stream writes as cells of their own belong to the wiring; every other cell must keep its instances
def wiring_cells(layout, top):
    found = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        layers = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                layers.add(layout.get_info(index).layer)
        if layers and layers <= set(MASKS):
            found.add(cell.cell_index())
    return found


wiring_before = wiring_cells(before, top_before)
wiring_after = wiring_cells(after, top_after)

# cells under the top other than vias: the same cells with the same shapes
problems = []
names_before = {cell.name for cell in before.each_cell()
                if cell.cell_index() != top_before.cell_index() and cell.cell_index() not in wiring_before}
names_after = {cell.name for cell in after.each_cell()
               if cell.cell_index() != top_after.cell_index() and cell.cell_index() not in wiring_after}
if names_before != names_after:
    problems.append(f"cells differ: {sorted(names_before ^ names_after)[:5]}")


def cell_shapes(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = pya.Region(cell.shapes(index))
        if not region.is_empty():
            found[(info.layer, info.datatype)] = region
    return found


for name in sorted(names_before & names_after):
    shapes_before = cell_shapes(before, before.cell(name))
    shapes_after = cell_shapes(after, after.cell(name))
    if set(shapes_before) != set(shapes_after) or any(not (shapes_before[key] ^ shapes_after[key]).is_empty() for key in shapes_before):
        problems.append(f"cell {name} differs")


def instances(layout, cell, wiring):
    return sorted((layout.cell(instance.cell_index).name, str(instance.trans), instance.size())
                  for instance in cell.each_inst() if instance.cell_index not in wiring)


def top_shapes(layout, top, wiring):
    found = {}
    others = [cell.cell_index() for cell in layout.each_cell()
              if cell.cell_index() != top.cell_index() and cell.cell_index() not in wiring]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_cells(others)
        region = pya.Region(iterator)
        if not region.is_empty():
            found[(info.layer, info.datatype)] = region
    return found


if instances(before, top_before, wiring_before) != instances(after, top_after, wiring_after):
    problems.append("the top cell's instances of cells other than vias differ")

# the top cell's shapes with its vias, layer by layer
top_before_shapes = top_shapes(before, top_before, wiring_before)
top_after_shapes = top_shapes(after, top_after, wiring_after)
changed_masks = {}
equal = 0
for key in sorted(set(top_before_shapes) | set(top_after_shapes)):
    region_before = top_before_shapes.get(key, pya.Region())
    region_after = top_after_shapes.get(key, pya.Region())
    difference = region_before ^ region_after
    if difference.is_empty():
        equal += 1
        continue
    area = difference.area() * before.dbu * before.dbu
    if key[0] in MASKS:
        changed_masks.setdefault(MASKS[key[0]], []).append(f"{key[0]}/{key[1]} {area:.3f} um2")
    else:
        problems.append(f"layer {key[0]}/{key[1]} differs by {area:.3f} um2, and it is no metal or via layer")

report = globals().get("report", "")
lines = [f"{len(top_before_shapes | top_after_shapes)} layers of the top cell compared, {equal} equal",
         f"{len(names_before & names_after)} cells under the top compared"]
for mask in [name for name in MASKS.values() if name in changed_masks]:
    lines.append(f"mask changed: {mask} ({', '.join(changed_masks[mask])})")
for problem in problems:
    lines.append(f"FAIL {problem}")
lines.append("layer compare: " + ("FAIL" if problems else "PASS") + f", {len(changed_masks)} masks changed")
if report:
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if problems:
    sys.exit(1)
