import re

import numpy
import pya

# Globals from klayout -rd: routed_def (DEF), lefs (space-separated LEF files), image (PNG)

# KLayout returns 0 on SystemExit with a message, so every error raises.
def fail(message):
    raise RuntimeError(f"layout_image: {message}")


ROLES = [
    (r"u_ingress\.g_macro\\?\[(\d)", "ingress FIFO {}"),
    (r"u_egress\.", "egress FIFO"),
    (r"u_key_buffer\.g_macro\\?\[(\d)", "key buffer {}"),
    (r"u_insert_engine\.g_queue\\?\[(\d)", "insert queue {}"),
    (r"u_insert_engine\.g_stage\\?\[(\d)", "bucket staging {}"),
    (r"u_stash\.g_way\\?\[(\d)", "stash {}"),
]
PHYSICAL_CELLS = re.compile(r"^(DECAP|FILLER|TAPCELL)")
MACRO_COUNT = 15

# COLOURS
# Wires are blended, the lower layers fainter, so that the upper layers show
# through the dense M2 and M3 routing.
CELL_COLOUR = (0xe6, 0xd2, 0xa4)
MACRO_COLOUR = (0xc9, 0xd3, 0xe3)
MACRO_EDGE = (0x24, 0x33, 0x50)
TEXT_COLOUR = (0x10, 0x10, 0x10)
DIE_COLOUR = (0x50, 0x50, 0x50)
WIRES = {
    "M1": ((0x80, 0x80, 0x80), 0.15),
    "M2": ((0x2f, 0x6f, 0xd0), 0.15),
    "M3": ((0x2e, 0x9e, 0x44), 0.15),
    "M4": ((0xe0, 0x84, 0x10), 0.30),
    "M5": ((0xc8, 0x28, 0x34), 0.30),
    "M6": ((0x84, 0x44, 0xc0), 0.35),
    "M7": ((0x10, 0xa0, 0xb0), 0.45),
}
IMAGE_LONG_SIDE = 1000
OVERSAMPLING = 3


def macro_role(name):
    for pattern, role in ROLES:
        found = re.search(pattern, name)
        if found:
            return role.format(*found.groups())
    fail(f"no role for macro {name}")


# READ DEF
# Macro resolution 1 builds every LEF macro from its LEF, with its outline, since
# the kit's LEF macros name a FOREIGN cell and would otherwise stay empty.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = True
config.produce_special_routing = False
config.produce_via_geometry = False
for flag in ("pins", "lef_pins", "obstructions", "blockages", "labels", "lef_labels",
             "placement_blockages", "regions", "fills", "net_names"):
    setattr(config, f"produce_{flag}", False)
config.produce_inst_names = True
config.instance_property_name = 1
options.lefdef_config = config

layout = pya.Layout()
layout.read(routed_def, options)
top = layout.top_cell()
dbu = layout.dbu

outline_layer = layout.find_layer(pya.LayerInfo("OUTLINE"))
if outline_layer is None or top.shapes(outline_layer).is_empty():
    fail(f"no DIEAREA in {routed_def}")
die = pya.Box()
for shape in top.shapes(outline_layer).each():
    die += shape.bbox()

# CELLS AND MACROS
cell_layer = layout.layer(pya.LayerInfo(1000, 0))
macro_layer = layout.layer(pya.LayerInfo(1001, 0))
text_layer = layout.layer(pya.LayerInfo(1002, 0))
die_layer = layout.layer(pya.LayerInfo(1003, 0))
macros = []
cell_count = 0
for instance in top.each_inst():
    name = instance.property(1)
    if name is None or PHYSICAL_CELLS.match(instance.cell.name):
        continue
    box = instance.bbox()
    if box.empty():
        fail(f"no outline for {name} ({instance.cell.name})")
    if instance.cell.name.startswith("fake"):
        macros.append((name, box))
        top.shapes(macro_layer).insert(box)
    else:
        top.shapes(cell_layer).insert(box)
        cell_count += 1
if len(macros) != MACRO_COUNT:
    fail(f"{len(macros)} macros in {routed_def}, expected {MACRO_COUNT}")
top.shapes(die_layer).insert(die)
top.clear_insts()

wire_layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
wire_names = sorted(set(wire_layers) & set(WIRES))

# LABELS
# A macro label runs across its macro where it fits and along it otherwise,
# broken into two lines when one is longer than the macro.
generator = pya.TextGenerator.default_generator()
label_height = 2.2  # um, about 10 pixels in the picture
magnification = label_height / generator.dheight()
advance = generator.dwidth() * magnification


def text_region(lines):
    region = pya.Region()
    for number, line in enumerate(lines):
        line_region = generator.text(line.upper(), dbu, magnification)
        line_region.move(-line_region.bbox().width() // 2, -round(number * 1.3 * label_height / dbu))
        region += line_region
    return region


def label_lines(words, length):
    if len(words) * advance <= length:
        return [words]
    head, tail = words.split(" ", 1)
    return [head, tail]


for name, box in macros:
    words = macro_role(name)
    across = label_lines(words, box.width() * dbu * 0.9)
    along = label_lines(words, box.height() * dbu * 0.9)
    rotate = len(along) < len(across) or (len(across) > 1 and box.height() > box.width())
    text = text_region(along if rotate else across)
    if rotate:
        text.transform(pya.Trans(pya.Trans.R90))
    text.move(box.center() - text.bbox().center())
    top.shapes(text_layer).insert(text)

# KEY AND TITLES
# The west half of the die shows the cells and the east half the signal
# routing, since at this scale the routing covers the cells wherever both are
# drawn. The key below the die shows the wire colours at full strength.
key_layers = {name: layout.layer(pya.LayerInfo(1010 + number, 0)) for number, name in enumerate(wire_names)}
key_items = [("CELLS", cell_layer), ("MACROS", macro_layer)] + [(name, key_layers[name]) for name in wire_names]
key_top = die.bottom - round(3.0 / dbu)
swatch = round(5.0 / dbu)
step = die.width() // len(key_items)
for number, (title, layer_index) in enumerate(key_items):
    left = die.left + number * step
    if layer_index in (cell_layer, macro_layer):
        top.shapes(layer_index).insert(pya.Box(left, key_top - round(2.4 / dbu), left + swatch, key_top))
    else:
        for offset in (0.3, 0.9, 1.5, 2.1):
            y = key_top - round(offset / dbu)
            top.shapes(layer_index).insert(pya.Box(left, y - 100, left + swatch, y + 100))
    text = text_region([title])
    text.move(pya.Vector(left + swatch + round(1.0 / dbu), key_top - round(1.2 / dbu)) - pya.Vector(text.bbox().left, text.bbox().center().y))
    top.shapes(text_layer).insert(text)

# A DEF without routing (a placed stage) shows its cells over the whole die.
middle = die.center().x if wire_names else die.right
titles = [("STANDARD CELLS", (die.left + middle) // 2)]
if wire_names:
    titles.append((f"SIGNAL ROUTING {wire_names[0]} TO {wire_names[-1]}", (middle + die.right) // 2))
    top.shapes(die_layer).insert(pya.Box(middle - 30, die.bottom, middle + 30, die.top))
title_bottom = die.top + round(1.5 / dbu)
for title, centre in titles:
    text = text_region([title])
    text.move(pya.Vector(centre, title_bottom) - pya.Vector(text.bbox().center().x, text.bbox().bottom))
    top.shapes(text_layer).insert(text)

# RENDERING
# KLayout draws each layer opaque, so every layer is drawn alone in white on
# black as a coverage mask and the masks are blended here.
margin = round(2.0 / dbu)
frame = die.enlarged(margin, margin) + pya.Box(die.left, key_top - round(5.0 / dbu), die.right, die.top + round(5.0 / dbu))
scale = IMAGE_LONG_SIDE / max(frame.width(), frame.height())
width = round(frame.width() * scale)
height = round(frame.height() * scale)
die_rows = slice(round((frame.top - die.top) * scale), round((frame.top - die.bottom) * scale))
middle_column = round((middle - frame.left) * scale)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()


def coverage(layer_index, fill, line_width=1):
    view.clear_layers()
    node = pya.LayerPropertiesNode()
    node.source_cellview = 0
    node.source_layer_index = layer_index
    node.fill_color = 0xffffff
    node.frame_color = 0xffffff
    node.dither_pattern = 0 if fill else 1
    node.width = line_width
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    pixels = view.get_pixels_with_options(width, height, 0, OVERSAMPLING, 0, frame.to_dtype(dbu))
    mask = numpy.array([[pixels.pixel(x, y) & 0xff for x in range(width)] for y in range(height)], dtype=float)
    return mask / 255.0


picture = numpy.ones((height, width, 3))


def blend(mask, colour, opacity=1.0):
    alpha = (mask * opacity)[:, :, None]
    picture[:] = picture * (1.0 - alpha) + numpy.array(colour) / 255.0 * alpha


cells = coverage(cell_layer, True)
cells[die_rows, middle_column:] = 0.0
blend(cells, CELL_COLOUR)
for name in wire_names:
    wires = coverage(wire_layers[name], False)
    wires[die_rows, :middle_column] = 0.0
    blend(wires, *WIRES[name])
    blend(coverage(key_layers[name], False), WIRES[name][0])
blend(coverage(die_layer, False), DIE_COLOUR)
blend(coverage(macro_layer, True), MACRO_COLOUR)
blend(coverage(macro_layer, False, 2), MACRO_EDGE)
blend(coverage(text_layer, True), TEXT_COLOUR)

output = pya.PixelBuffer(width, height)
values = numpy.round(picture * 255).astype(int)
packed = 0xff000000 | (values[:, :, 0] << 16) | (values[:, :, 1] << 8) | values[:, :, 2]
for y in range(height):
    row = packed[y].tolist()
    for x in range(width):
        output.set_pixel(x, y, row[x])
output.write_png(image)
print(f"layout_image: {image} {width}x{height}, {cell_count} cells, {len(macros)} macros, routing on {' '.join(wire_names) or 'no layer'}")
