# ============================================================================
# gds_cells.py : drawn layout of the macros in a GDS
# ============================================================================
#
# klayout -b -r flow/handoff/gds_cells.py -rd gds=FILE.gds -rd cells="A B"

import sys

import pya

path = globals().get("gds", "")
names = globals().get("cells", "").split()

layout = pya.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    print(f"gds_cells: FAIL cannot read {path}: {error}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
print(f"gds_cells: {path}, top cell {' '.join(tops)}, {layout.cells()} cells")
print(f"{'cell':<36} {'instances':>9} {'own shapes':>12} {'cells below':>12} {'all shapes':>13}")


def shapes_of(cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


# Every cell below is counted once, however often it is placed.
failures = []
for name in names:
    cell = layout.cell(name)
    if cell is None:
        failures.append(f"no cell {name}")
        continue
    placed = sum(1 for _ in cell.each_parent_inst())
    below = cell.called_cells()
    own = shapes_of(cell)
    total = own + sum(shapes_of(layout.cell(index)) for index in below)
    print(f"{name:<36} {placed:>9} {own:>12} {len(below):>12} {total:>13}")
    if total == 0:
        failures.append(f"{name} has no drawn layout")
    if placed == 0:
        failures.append(f"{name} is placed nowhere")

if not names:
    failures.append("no cells named")
if failures:
    print(f"gds_cells: FAIL {path}: {'; '.join(failures)}")
    sys.exit(1)
print(f"gds_cells: PASS {path}")
