# Generates the layout pictures of a finished top

import os
import re

import pya

# M8 and M9 carry the supply mesh alone, so the picture shows M1 to M7 without the device layers
SHOWN_LAYERS = (19, 20, 30, 40, 50, 60, 70)
PIN_LAYER, PIN_LABEL = (50, 251), (50, 2)
SRAM, SRAM_SIZE = "fakeregfile_128x64", (8.36, 33.6)
PARTITIONS = ("tbuf_bank", "tbuf_resolve")
CLOCK_NETS = re.compile(r"^(clk|htree_\w+)$")
TREE_NETS = re.compile(r"^(clk|htree_(trunk|arms|tap_\w+))$")

level_dir = globals().get("level_dir", "build/tbuf")
outputs = [(path, int(width)) for path, width in zip(globals().get("out_files", "").split(),
                                                   globals().get("widths", "").split())]
if not outputs:
    raise SystemExit("layout_picture: give -rd out_files='A.png B.png' and -rd widths='1600 800'")
layer_props = os.path.expandvars("$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp")
gds_path = os.path.join(level_dir, "final.gds")
def_path = os.path.join(level_dir, "final.def")
for path in (gds_path, def_path, layer_props):
    if not os.path.exists(path):
        raise SystemExit(f"layout_picture: {path} does not exist")


# Read the partitions' places and the clock tree's routed wires from the DEF
def read_def(path):
    units, partitions, wires = 1000, {}, []
    section, net = None, None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in PARTITIONS:
                x, y = point.findall(line)[0]
                partitions[words[1]] = (words[2], pya.DPoint(int(x) / units, int(y) / units))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1] if CLOCK_NETS.match(words[1]) else None
                if net is None or "RECT" in words or not {"ROUTED", "NEW"} & set(words):
                    continue
                ends = point.findall(line)
                if len(ends) != 2:
                    continue
                (x0, y0), (x1, y1) = ends
                x1, y1 = (x0 if x1 == "*" else x1), (y0 if y1 == "*" else y1)
                layer = words[words.index("ROUTED" if "ROUTED" in words else "NEW") + 1]
                points = [pya.DPoint(int(x) / units, int(y) / units) for x, y in ((x0, y0), (x1, y1))]
                wires.append((net, layer, points))
    return partitions, wires


# Add a layer of the picture's own with its style
def overlay_layer(number, name, color, pattern, frame_width=1):
    index = layout.layer(number, 0, name)
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    props.width = frame_width
    view.insert_layer(view.end_layers(), props)
    return index


# Write a label on a dark box of its own, upright or turned to read upward
def label(text, x, y, size, upright=True):
    half_long, half_short = 0.5 * size * (0.95 * len(text) + 0.6), 0.8 * size
    half_x, half_y = (half_long, half_short) if upright else (half_short, half_long)
    top.shapes(backing_layer).insert(pya.DBox(x - half_x, y - half_y, x + half_x, y + half_y))
    shape = pya.DText(text, pya.DTrans(0 if upright else 1, False, x, y), size, -1)
    shape.halign = 1
    shape.valign = 1
    top.shapes(text_layer).insert(shape)


# Load the layout
print(f"layout_picture: reading {gds_path} and {def_path}")
partitions, wires = read_def(def_path)
view = pya.LayoutView()
view.load_layout(gds_path, True)
view.max_hier()
view.load_layer_props(layer_props)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
die = top.dbbox()

# Dim the signal metals and hide every other layer
walk = view.begin_layers()
while not walk.at_end():
    props = walk.current()
    info = layout.get_info(props.layer_index()) if props.layer_index() >= 0 else None
    if info is not None and info.layer in SHOWN_LAYERS and info.datatype == 0:
        props.fill_brightness = -150
        props.frame_brightness = -150
    else:
        props.visible = False
    walk.next()

# Shade the top's own logic in the strip and the channel between the bank rows
boxes = {}
for name, (master, origin) in partitions.items():
    size = layout.cell(master).dbbox()
    boxes[name] = pya.DBox(origin.x, origin.y, origin.x + size.width(), origin.y + size.height())
banks = [box for name, box in boxes.items() if partitions[name][0] == "tbuf_bank"]
south_row = max(box.top for box in banks if box.bottom < die.center().y)
north_row = min(box.bottom for box in banks if box.bottom > die.center().y)
strip = pya.DBox(die.left, die.bottom, die.right, min(box.bottom for box in boxes.values()))
channel = pya.DBox(die.left, south_row, die.right, north_row)
logic_layer = overlay_layer(1001, "top logic", 0x3070c0, 9)
top.shapes(logic_layer).insert(strip)
top.shapes(logic_layer).insert(channel)

# Frame the partitions and their SRAMs
partition_layer = overlay_layer(1002, "partitions", 0xffffff, 1, 2)
for box in boxes.values():
    top.shapes(partition_layer).insert(box)
sram_layer = overlay_layer(1003, "SRAMs", 0xff9020, 5)
sram = layout.cell(SRAM)
srams = []
walk = pya.RecursiveInstanceIterator(layout, top)
walk.targets = [sram.cell_index()]
while not walk.at_end():
    if walk.inst_cell().cell_index() == sram.cell_index():
        place = walk.dtrans() * walk.inst_dtrans()
        srams.append(place * pya.DBox(0, 0, *SRAM_SIZE))
        top.shapes(sram_layer).insert(srams[-1])
    walk.next()

# Draw the H-tree's wires on M6 and M7 wide, and its lower wires, delay pads and leaves thin
pad_layer = overlay_layer(1004, "tree below M6", 0xc0a030, 0)
tree_layer = overlay_layer(1005, "H-tree", 0xffff40, 0)
for net, layer, points in wires:
    if TREE_NETS.match(net) and layer in ("M6", "M7"):
        top.shapes(tree_layer).insert(pya.DPath(points, 0.9))
    else:
        top.shapes(pad_layer).insert(pya.DPath(points, 0.3))

# Mark the south pins below the edge, a colour for each link
# The labels are read through a shape iterator, because reading the shape list left the picture black.
labels = {}
walk = top.begin_shapes_rec(layout.find_layer(*PIN_LABEL))
walk.max_depth = 0
while not walk.at_end():
    if walk.shape().is_text():
        labels[round(walk.shape().dtext.x, 3)] = walk.shape().dtext.string
    walk.next()
links = {"frag": ("fragment pins", 0x40ff80), "clk": ("clk", 0xffff40), "px": ("pixel pins", 0xff60ff)}
pins = {link: [] for link in links}
walk = top.begin_shapes_rec(layout.find_layer(*PIN_LAYER))
walk.max_depth = 0
while not walk.at_end():
    box = walk.shape().dbbox()
    link = re.split(r"[_\[]", labels.get(round(box.center().x, 3), ""))[0]
    if box.bottom <= die.bottom + 0.01 and link in pins:
        pins[link].append(box.center().x)
    walk.next()
backing_layer = overlay_layer(1010, "label backing", 0x000000, 0)
text_layer = overlay_layer(1011, "labels", 0xffffff, 1)
for number, (link, (name, color)) in enumerate(links.items()):
    layer = overlay_layer(1006 + number, name, color, 0)
    half = 0.6 if link == "clk" else 0.1
    for x in pins[link]:
        top.shapes(layer).insert(pya.DBox(x - half, die.bottom - 4.0, x + half, die.bottom))
    if pins[link]:
        label(name, (min(pins[link]) + max(pins[link])) / 2, die.bottom - 7.5, 4.0)

# Name the parts, each bank beside its SRAM row
for name, box in boxes.items():
    if partitions[name][0] == "tbuf_resolve":
        label(name, box.center().x, box.top - 0.3 * box.height(), 6.0, upright=False)
        continue
    row = [sram for sram in srams if box.contains(sram.center())]
    rows_top = max(sram.top for sram in row) if row else box.top
    rows_bottom = min(sram.bottom for sram in row) if row else box.top
    if rows_bottom - box.bottom > box.top - rows_top:
        label(name, box.center().x, (box.bottom + rows_bottom) / 2, 6.0)
    else:
        label(name, box.center().x, (rows_top + box.top) / 2, 6.0)
label("logic strip", die.left + 0.3 * die.width(), strip.top - 0.3 * strip.height(), 4.0)
label("channel", die.left + 20, channel.center().y, 3.5)
tree_ends = [point.x for net, layer, points in wires if net == "htree_arms" and layer == "M6" for point in points]
if tree_ends:
    label("clock H-tree", (die.center().x + max(tree_ends)) / 2, north_row + 4.5, 4.0)
# Mark the cells that an ECO added, from its patch summary, each as a box of 3 um
added = []
patch_file = globals().get("patch_file", "")
if patch_file:
    with open(patch_file) as text:
        for line in text:
            words = line.split()
            if words and words[0] == "added":
                added.append(pya.DPoint(float(words[3]), float(words[4])))
    if not added:
        raise SystemExit(f"layout_picture: {patch_file} names no added cell")
    eco_layer = overlay_layer(1012, "ECO cells", 0xff3030, 0, 2)
    for place in added:
        top.shapes(eco_layer).insert(pya.DBox(place.x - 1.5, place.y - 1.5, place.x + 1.5, place.y + 1.5))
    label(f"{len(added)} ECO cells", (min(p.x for p in added) + max(p.x for p in added)) / 2,
          min(p.y for p in added) - 5.0, 3.5)
print(f"layout_picture: {len(boxes)} partitions, {len(srams)} SRAMs, {len(added)} ECO cells, {len(wires)} clock tree wires, "
      + ", ".join(f"{len(places)} {links[link][0]}" for link, places in pins.items()))

# Write each size
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#ffffff")
frame = pya.DBox(die.left - 4, die.bottom - 12, die.right + 4, die.top + 4)
for path, width in outputs:
    height = int(round(width * frame.height() / frame.width()))
    view.save_image_with_options(path, width, height, 1, 2, 0, frame, False)
    print(f"layout_picture: {path} written, {width} x {height} px")
