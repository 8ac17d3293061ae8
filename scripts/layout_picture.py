# Picture of a placed DEF: klayout -zz -r layout_picture.py -rd def_file=D -rd lefs=A,B -rd out=P -rd width=N
import re

import pya

# fill colours by kind of instance, drawn in this order
KINDS = [
    ("logic", 0x5fa35f),
    ("register", 0xe08a2c),
    ("tap", 0x9a9a9a),
    ("macro", 0x2f5fb3),
]
MACRO = re.compile(r"^fakeregfile_")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
TAP = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VIA = re.compile(r"^via", flags=re.I)


def kind_of(name):
    if MACRO.match(name):
        return "macro"
    if TAP.match(name):
        return "tap"
    if REGISTER.match(name):
        return "register"
    return "logic"


# placed design, cells as their LEF outlines
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
placed = pya.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# one box per instance, on a layer per kind
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
layers = {kind: picture.layer(number + 1, 0) for number, (kind, _) in enumerate(KINDS)}
count = 0
for inst in top.each_inst():
    if VIA.match(inst.cell.name):
        continue
    count += 1
    canvas.shapes(layers[kind_of(inst.cell.name)]).insert(inst.bbox())
outline = picture.layer(100, 0)
die = top.bbox()
canvas.shapes(outline).insert(pya.Path([pya.Point(die.left, die.bottom), pya.Point(die.left, die.top),
                                        pya.Point(die.right, die.top), pya.Point(die.right, die.bottom),
                                        pya.Point(die.left, die.bottom)], 0))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(picture, False)
view.clear_layers()
for number, (kind, colour) in enumerate(KINDS):
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.name = kind
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = f"100/0@{index + 1}"
node.frame_color = 0x000000
node.width = 2
view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
image_width = int(width)
image_height = max(1, round(image_width * die.height() / die.width()))
view.save_image(out, image_width, image_height)
print(f"layout_picture: {out}, {image_width} x {image_height} px, {count} instances")
