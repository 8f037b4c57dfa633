import numpy
import pya

# Globals from klayout -rd: tree (table written by flow/image.tcl), image (PNG)

# KLayout returns 0 on SystemExit with a message, so every error raises.
def fail(message):
    raise RuntimeError(f"clock_tree_image: {message}")


IMAGE_LONG_SIDE = 1000
OVERSAMPLING = 3
ROOT_COLOUR = (0xc0, 0x10, 0x30)
TRUNK_COLOURS = [(0x3b, 0x0f, 0x70), (0x25, 0x5f, 0xd0), (0x30, 0xc8, 0xe8)]
LEAF_BUFFER_COLOUR = (0x20, 0x98, 0x40)
LEAF_GATE_COLOUR = (0xe8, 0x80, 0x00)
DUMMY_COLOUR = (0x90, 0x90, 0x90)
REGISTER_COLOUR = (0x70, 0x70, 0x70)
MACRO_COLOUR = (0x24, 0x33, 0x50)
TEXT_COLOUR = (0x10, 0x10, 0x10)

# READ TREE
die = None
macros = []
nodes = {}
sinks = []
for line in open(tree):
    fields = line.split()
    if fields[0] == "die":
        die = [float(value) for value in fields[1:5]]
    elif fields[0] == "macro":
        macros.append([float(value) for value in fields[3:7]])
    elif fields[0] in ("root", "node"):
        kind, name, master, x, y, depth, driver = fields
        nodes[name] = {"master": master, "x": float(x), "y": float(y), "depth": int(depth), "driver": driver, "loads": 0, "sinks": 0}
    elif fields[0] == "sink":
        kind, name, master, x, y, depth, driver = fields
        sinks.append({"master": master, "x": float(x), "y": float(y), "driver": driver})
    else:
        fail(f"unexpected line in {tree}: {line.strip()}")
root = [name for name, node in nodes.items() if node["depth"] < 0]
if die is None or len(root) != 1 or not sinks or not any(node["depth"] == 0 for node in nodes.values()):
    fail(f"{tree} holds no die, selector, root gate or sink")
for name, node in nodes.items():
    if node["driver"] in nodes:
        nodes[node["driver"]]["loads"] += 1
for sink in sinks:
    nodes[sink["driver"]]["sinks"] += 1

# LEVELS
# The cells right below the selector are the root gates (with the free-running
# buffer). A buffer that drives a register or a macro is a leaf buffer, a clock
# gate below the root is a leaf gate, a cell that drives nothing is a dummy load
# of the tree builder, and every other buffer is a trunk buffer at its depth.
def level(node):
    if node["depth"] < 0:
        return "selector"
    if node["depth"] == 0:
        return "root"
    if node["master"].startswith("ICG"):
        return "leaf gate"
    if node["loads"] == 0 and node["sinks"] == 0:
        return "dummy"
    if node["sinks"] > 0:
        return "leaf buffer"
    return f"trunk {node['depth']}"


for node in nodes.values():
    node["level"] = level(node)
trunk_depths = sorted({node["depth"] for node in nodes.values() if node["level"].startswith("trunk")})


# Trunk levels run from dark to light and from thick to thin lines.
def mix(fraction):
    position = fraction * (len(TRUNK_COLOURS) - 1)
    index = min(int(position), len(TRUNK_COLOURS) - 2)
    first, last = TRUNK_COLOURS[index], TRUNK_COLOURS[index + 1]
    return tuple(round(a + (b - a) * (position - index)) for a, b in zip(first, last))


colours = {"selector": ROOT_COLOUR, "root": ROOT_COLOUR, "leaf buffer": LEAF_BUFFER_COLOUR,
           "leaf gate": LEAF_GATE_COLOUR, "dummy": DUMMY_COLOUR}
line_widths = {"selector": 0.9, "root": 0.9}
for number, depth in enumerate(trunk_depths):
    fraction = number / max(1, len(trunk_depths) - 1)
    colours[f"trunk {depth}"] = mix(fraction)
    line_widths[f"trunk {depth}"] = 0.8 - 0.45 * fraction
counts = {}
for node in nodes.values():
    counts[node["level"]] = counts.get(node["level"], 0) + 1
registers = [sink for sink in sinks if not sink["master"].startswith("fake")]
macro_pins = len(sinks) - len(registers)

# SHAPES
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eclk_tree")


def um(value):
    return round(value / layout.dbu)


def point(x, y):
    return pya.Point(um(x), um(y))


layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(pya.LayerInfo(len(layers) + 1, 0))
    return layers[name]


def square(x, y, size):
    return pya.Box(point(x - size / 2, y - size / 2), point(x + size / 2, y + size / 2))


die_box = pya.Box(point(die[0], die[1]), point(die[2], die[3]))
top.shapes(layer("die")).insert(die_box)
for x0, y0, x1, y1 in macros:
    top.shapes(layer("macros")).insert(pya.Box(point(x0, y0), point(x1, y1)))
for sink in registers:
    top.shapes(layer("registers")).insert(square(sink["x"], sink["y"], 0.5))

marker_sizes = {"selector": 3.2, "root": 2.8, "leaf buffer": 1.3, "leaf gate": 1.1, "dummy": 0.9}
for name, node in nodes.items():
    size = marker_sizes.get(node["level"], 2.0)
    top.shapes(layer(f"marker {node['level']}")).insert(square(node["x"], node["y"], size))
    driver = nodes.get(node["driver"])
    if driver is not None:
        path = pya.Path([point(driver["x"], driver["y"]), point(node["x"], node["y"])], um(line_widths.get(driver["level"], 0.3)))
        top.shapes(layer(f"wire {driver['level']}")).insert(path)
for sink in sinks:
    driver = nodes[sink["driver"]]
    path = pya.Path([point(driver["x"], driver["y"]), point(sink["x"], sink["y"])], um(0.1))
    top.shapes(layer(f"leaf wire {driver['level']}")).insert(path)

# KEY
generator = pya.TextGenerator.default_generator()
text_height = 2.6  # um
magnification = text_height / generator.dheight()


def text(words, x, y):
    region = generator.text(words.upper(), layout.dbu, magnification)
    region.move(point(x, y) - pya.Point(region.bbox().left, region.bbox().center().y))
    top.shapes(layer("text")).insert(region)


order = ["root"] + [f"trunk {depth}" for depth in trunk_depths] + ["leaf buffer", "leaf gate", "dummy"]
root_gates = sum(1 for node in nodes.values() if node["level"] == "root" and node["master"].startswith("ICG"))
root_buffers = counts["root"] - root_gates
titles = {"root": f"root: {root_gates} gates, {root_buffers} buffer{'s' * (root_buffers != 1)}",
          "leaf buffer": f"leaf buffers: {counts.get('leaf buffer', 0)}",
          "leaf gate": f"leaf gates: {counts.get('leaf gate', 0)}",
          "dummy": f"dummy loads: {counts.get('dummy', 0)}"}
for depth in trunk_depths:
    titles[f"trunk {depth}"] = f"trunk level {depth}: {counts[f'trunk {depth}']}"
entries = [(level_name, titles[level_name]) for level_name in order]
entries.append(("registers", f"registers: {len(registers)}"))
columns = 3
rows = -(-len(entries) // columns)
row_height = 3.8
column_width = (die[2] - die[0]) / columns
key_top = die[1] - 6.0
text(f"eclk tree, {sum(counts.get(name, 0) for name in order[:-1])} buffers and gates, {macro_pins} macro clock pins",
     die[0], key_top)
for number, (level_name, words) in enumerate(entries):
    x = die[0] + (number // rows) * column_width
    y = key_top - (number % rows + 1) * row_height - 1.0
    if level_name == "registers":
        top.shapes(layer("registers")).insert(square(x + 1.5, y, 0.8))
    else:
        top.shapes(layer(f"marker {level_name}")).insert(square(x + 1.5, y, 2.0))
    text(words, x + 4.0, y)
key_bottom = key_top - (rows + 1) * row_height

# RENDERING
# KLayout draws each layer opaque, so every layer is drawn alone in white on
# black as a coverage mask and the masks are blended here.
frame = die_box.enlarged(um(2.0), um(2.0)) + pya.Box(die_box.left, um(key_bottom), die_box.right, die_box.bottom)
scale = IMAGE_LONG_SIDE / max(frame.width(), frame.height())
width = round(frame.width() * scale)
height = round(frame.height() * scale)
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()


def coverage(name, fill):
    mask = numpy.zeros((height, width))
    if name not in layers:
        return mask
    view.clear_layers()
    node = pya.LayerPropertiesNode()
    node.source_cellview = 0
    node.source_layer_index = layers[name]
    node.fill_color = 0xffffff
    node.frame_color = 0xffffff
    node.dither_pattern = 0 if fill else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    pixels = view.get_pixels_with_options(width, height, 0, OVERSAMPLING, 0, frame.to_dtype(layout.dbu))
    mask[:] = [[pixels.pixel(x, y) & 0xff for x in range(width)] for y in range(height)]
    return mask / 255.0


picture = numpy.ones((height, width, 3))


def blend(mask, colour, opacity=1.0):
    alpha = (mask * opacity)[:, :, None]
    picture[:] = picture * (1.0 - alpha) + numpy.array(colour) / 255.0 * alpha


blend(coverage("die", False), (0x50, 0x50, 0x50))
blend(coverage("registers", True), REGISTER_COLOUR, 0.5)
for level_name in ["selector"] + order:
    blend(coverage(f"leaf wire {level_name}", True), colours[level_name], 0.25)
blend(coverage("macros", False), MACRO_COLOUR)
for level_name in ["selector"] + order:
    blend(coverage(f"wire {level_name}", True), colours[level_name], 0.85)
for level_name in ["dummy", "leaf gate", "leaf buffer"] + list(reversed(order[:-3])) + ["selector"]:
    blend(coverage(f"marker {level_name}", True), colours[level_name])
blend(coverage("text", True), TEXT_COLOUR)

output = pya.PixelBuffer(width, height)
values = numpy.round(picture * 255).astype(int)
packed = 0xff000000 | (values[:, :, 0] << 16) | (values[:, :, 1] << 8) | values[:, :, 2]
for y in range(height):
    row = packed[y].tolist()
    for x in range(width):
        output.set_pixel(x, y, row[x])
output.write_png(image)
summary = ", ".join(words for level_name, words in entries)
print(f"clock_tree_image: {image} {width}x{height}, {summary}, {macro_pins} macro clock pins")
