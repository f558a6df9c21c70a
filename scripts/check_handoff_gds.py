# ==============================================================================
# check_handoff_gds.py : reads the hand-off GDS back
# ==============================================================================
# klayout -zz -rd gds=FILE -r scripts/check_handoff_gds.py

import sys

import pya

failures = []
layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    print(f"check_handoff_gds: FAIL {gds} does not read: {error}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != ["opm"]:
    failures.append(f"top cells {tops}, not opm alone")
top = layout.cell("opm")
if top is None:
    print("check_handoff_gds: FAIL no cell opm")
    sys.exit(1)

box = top.dbbox()
print(f"check_handoff_gds: opm spans {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
      f"{layout.cells()} cells, {len(layout.layer_indexes())} layers")
if abs(box.width() - 198.72) > 0.001 or abs(box.height() - 198.72) > 0.001:
    failures.append(f"outline {box.width():.3f} by {box.height():.3f} um, not 198.72 by 198.72")

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------
# The northeast quarter belongs to the twiddle generator, so no layer may
# hold a shape there.
half = box.width() / 2
notch = pya.Box(pya.DBox(box.left + half, box.bottom + half, box.right, box.top).to_itype(layout.dbu))
notch_region = pya.Region(notch)
for layer in layout.layer_indexes():
    shapes = pya.Region(top.begin_shapes_rec_overlapping(layer, notch)) & notch_region
    if not shapes.is_empty():
        info = layout.get_info(layer)
        failures.append(f"layer {info.layer}/{info.datatype} has {shapes.count()} shapes in the notch")

for failure in failures:
    print(f"check_handoff_gds: FAIL {failure}")
if failures:
    sys.exit(1)
print("check_handoff_gds: PASS, nothing in the notch")
