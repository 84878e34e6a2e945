# Read-back of a level's GDS

import sys

import pya

failures = []


def check(passed, message):
    print(("PASS: " if passed else "FAIL: ") + message, flush=True)
    if not passed:
        failures.append(message)


def own_content(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, cell.child_instances()


# Read the level's layout
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"FAIL: {gds} does not read: {error}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
check(tops == [design], f"{gds} has the top cell {', '.join(tops)} and {layout.cells()} cells")
top = layout.cell(design)
if top is not None:
    box = top.dbbox()
    check(box.width() > 0 and box.height() > 0, f"{design} spans {box.width():.3f} x {box.height():.3f} um")
    shapes, children = own_content(layout, top)
    check(shapes > 0 and children > 0, f"{design} holds {shapes} shapes and {children} instances of its own")

# Count the partition copies and hold each to the partition's own layout
if int(copies):
    placed = [instance for instance in top.each_inst() if instance.cell.name == "join_partition"]
    check(len(placed) == int(copies), f"{design} places {len(placed)} copies of join_partition")
    reference = pya.Layout()
    reference.read(partition_gds)
    expected = own_content(reference, reference.cell("join_partition"))
    merged = own_content(layout, layout.cell("join_partition"))
    check(merged == expected, f"join_partition in {design} holds {merged[0]} shapes and {merged[1]} instances, "
          f"its own GDS {expected[0]} and {expected[1]}")

if failures:
    print(f"check: {design} GDS, {len(failures)} failed")
    sys.exit(1)
print(f"check: {design} GDS read back")
