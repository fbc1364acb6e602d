import sys

import klayout.db as db

# The finish stage draws each bond pad's passivation opening on the kit's dfpad layer (41/0) in the
# top cell. The boxes are listed in um, one a line.
DFPAD = (41, 0)

gds_file, output = sys.argv[1:3]
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
index = layout.find_layer(*DFPAD)
if index is None:
    sys.exit(f"{gds_file}: no dfpad layer {DFPAD[0]}/{DFPAD[1]}")

boxes = []
for shape in top.shapes(index).each():
    if not shape.is_box():
        sys.exit(f"{gds_file}: a passivation opening that is no box at {shape.bbox()}")
    box = shape.dbbox()
    boxes.append(f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
if not boxes:
    sys.exit(f"{gds_file}: no passivation opening in the top cell {top.name}")

with open(output, "w") as listing:
    listing.write("\n".join(sorted(boxes)) + "\n")
print(f"bond pads: {len(boxes)} openings of {gds_file} listed in {output}")
