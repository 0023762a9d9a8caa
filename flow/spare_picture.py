# Placed picture of a base: macros, standard cells, and the spare cells
# outlined in their regions, drawn from a placed or routed DEF.
# Run as: klayout -zz -r flow/spare_picture.py -rd def=FILE.def -rd lef="CELLS.lef MACRO.lef ..." -rd out=FILE.png -rd width=PIXELS
# and -rd window="X0 Y0 X1 Y1" (um) for a part of the die
import re
import pya

sizes = {}
for path in lef.split():
    macro = None
    for line in open(path):
        match = re.match(r'\s*MACRO\s+(\S+)', line)
        if match:
            macro = match.group(1)
        match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))

text = open(globals()['def']).read()
units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
die = [int(value) / units for value in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell('picture')
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ('die', 'macro', 'cell', 'spare', 'cluster'), start=1)}
edge = 1.5
for frame in ((die[0], die[1], die[2], die[1] + edge), (die[0], die[3] - edge, die[2], die[3]),
              (die[0], die[1], die[0] + edge, die[3]), (die[2] - edge, die[1], die[2], die[3])):
    top.shapes(layers['die']).insert(pya.DBox(*frame))

clusters = {}
for match in re.finditer(r'-\s+(\S+)\s+(\S+)\s+.*?\+ (?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', section):
    name, master = match.group(1), match.group(2)
    if master not in sizes or master.startswith(('sg13g2_fill', 'sg13g2_decap')):
        continue
    x, y = int(match.group(3)) / units, int(match.group(4)) / units
    cell_width, cell_height = sizes[master]
    if match.group(5) in ('E', 'W', 'FE', 'FW'):
        cell_width, cell_height = cell_height, cell_width
    box = pya.DBox(x, y, x + cell_width, y + cell_height)
    if master.startswith('sg13g2_'):
        spare = re.match(r'spare_([a-z0-9]+_\d+)_', name)
        if spare:
            top.shapes(layers['spare']).insert(box)
            clusters[spare.group(1)] = clusters.get(spare.group(1), pya.DBox()) + box
        else:
            top.shapes(layers['cell']).insert(box)
    else:
        top.shapes(layers['macro']).insert(box)

# Each cluster's extent, widened so that it shows at the die's scale
for cluster, box in clusters.items():
    top.shapes(layers['cluster']).insert(box.enlarged(6, 6))
print(f'spare picture: {len(clusters)} clusters')

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for name, color, dither, frame in (('die', 0x808080, 0, 1), ('macro', 0x2c3e50, 0, 1), ('cell', 0x5d6d7e, 0, 0),
                                   ('spare', 0xffc000, 0, 0), ('cluster', 0xff3030, 1, 2)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = frame
    properties.transparent = name == 'cluster'
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
area = [float(value) for value in globals().get('window', ' '.join(map(str, die))).split()]
view.zoom_box(pya.DBox(*area))
pixels = int(width)
view.save_image(out, pixels, max(1, int(pixels * (area[3] - area[1]) / (area[2] - area[0]))))
