# Picture of the ECO's corner of a routed top: Metal1 and Metal2 of the merged
# GDS, with the cells that the ECO added outlined.
# Run as: klayout -zz -r flow/eco_picture.py -rd gds=FILE -rd def=FINAL.def -rd lef=CELLS.lef -rd out=FILE.png -rd width=PIXELS
import re
import pya

sizes = {}
macro = None
for line in open(lef):
    match = re.match(r'\s*MACRO\s+(\S+)', line)
    if match:
        macro = match.group(1)
    match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
    if match and macro:
        sizes[macro] = (float(match.group(1)), float(match.group(2)))

text = open(def_file := globals()['def']).read()
units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
added = []
for match in re.finditer(r'-\s+(\S+)\s+(\S+)\s+.*?\+ (?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', section):
    name, master = match.group(1), match.group(2)
    if name.startswith('eco1_') or name.startswith('u_decode.held'):
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        w, h = sizes[master]
        if match.group(5) in ('E', 'W', 'FE', 'FW'):
            w, h = h, w
        added.append((x, y, x + w, y + h))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()
marker = layout.layer(250, 0)
dbu = layout.dbu
for x1, y1, x2, y2 in added:
    top.shapes(marker).insert(pya.Box(int(x1 / dbu), int(y1 / dbu), int(x2 / dbu), int(y2 / dbu)))

view.clear_layers()
for (layer, datatype), color, dither in (((8, 0), 0x3a6ea5, 1), ((10, 0), 0x5b8c5a, 1), ((250, 0), 0xffffff, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.transparent = layer == 250
    properties.width = 2 if layer == 250 else 1
    view.insert_layer(view.end_layers(), properties)

# The added cells' box and 15 um round it
left = min(box[0] for box in added) - 15
bottom = min(box[1] for box in added) - 15
right = max(box[2] for box in added) + 15
upper = max(box[3] for box in added) + 15
print(f'ECO picture: {len(added)} added cells, area {left:.1f} {bottom:.1f} {right:.1f} {upper:.1f} um')
view.set_config("background-color", "#000000")
view.zoom_box(pya.DBox(left, bottom, right, upper))
pixels = int(width)
view.save_image(out, pixels, max(1, int(pixels * (upper - bottom) / (right - left))))
