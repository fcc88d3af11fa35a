"""Final layout with a strap on TopMetal2."""

import re
import sys

import klayout.db as db

gds_in, def_in, gds_out, def_out = sys.argv[1:5]

# Draw a 5 um VDD strap across the top cell on TopMetal2
layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
box = top.bbox()
strap = db.Box(box.left, box.center().y - 2500, box.right, box.center().y + 2500)
top.shapes(layout.layer(134, 0)).insert(strap)
layout.write(gds_out)
print(f"Drew a TopMetal2 strap over {top.name} into {gds_out}")

# Add the same strap to the VDD net of the DEF
with open(def_in) as stream:
    text = stream.read()
units = int(text.split("UNITS DISTANCE MICRONS")[1].split()[0])
scale = units / 1000
y = int(strap.center().y * scale)
wire = (f"\n    + ROUTED TopMetal2 {int(5000 * scale)} + SHAPE STRIPE "
        f"( {int(strap.left * scale)} {y} ) ( {int(strap.right * scale)} * )")
start = re.compile(r"^\s*- VDD\b", re.M).search(text, text.index("\nSPECIALNETS")).start()
end = text.index(";", start)
text = text[:end] + wire + text[end:]
with open(def_out, "w") as stream:
    stream.write(text)
print(f"Added the strap to VDD in {def_out}")
