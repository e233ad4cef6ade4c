import os
import re

import pya

width = int(globals().get("width", 1200))
# The DEF reader takes a relative LEF path from the DEF's folder.
lef_paths = [os.path.abspath(path) for path in lefs.split()]

# macro sizes
sizes = {}
for path in lef_paths:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:2] == ["END", macro]:
                macro = None
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# die, components and blockages from the DEF text
point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
placement = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+" + point.pattern + r"\s+(\w+)")
rect = re.compile(r"RECT\s*" + point.pattern + r"\s*" + point.pattern)
units = None
die = None
components = []
blockages = []
section = None
statement = ""
with open(def_file) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                corners = [(int(x), int(y)) for x, y in point.findall(line)]
                xs = [x for x, y in corners]
                ys = [y for x, y in corners]
                die = pya.Box(min(xs), min(ys), max(xs), max(ys))
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        statement = statement.strip()
        if section == "COMPONENTS":
            match = placement.match(statement)
            if not match:
                raise RuntimeError("component without a placement: " + statement)
            components.append(match.groups())
        else:
            kind = statement.split()[1]
            partial = "PARTIAL" in statement
            for box in rect.findall(statement):
                blockages.append((kind, partial, pya.Box(*map(int, box))))
        statement = ""
if units is None or die is None or not components:
    raise RuntimeError(def_file + ": no UNITS, DIEAREA or COMPONENTS")

# routing on the upper signal layers
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_routing = True
config.routing_datatype = 0
config.produce_special_routing = True
config.special_routing_suffix = ".SPECIAL"
config.special_routing_datatype = 1
for item in ("cell_outlines", "placement_blockages", "blockages", "regions", "via_geometry",
             "pins", "lef_pins", "obstructions", "labels", "fills"):
    setattr(config, "produce_" + item, False)
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if round(1 / layout.dbu) != units:
    raise RuntimeError("database unit %g against DEF units %d" % (layout.dbu, units))
top.clear_insts()
wires = {}
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == 0 and info.name in ("M5", "M6", "M7"):
        wires[info.name] = index
    else:
        layout.delete_layer(index)

# instance boxes
rotated = ("E", "W", "FE", "FW")
standard = re.compile(r"_ASAP7_75t_(L|R|SL)$")
filler = re.compile(r"^(FILLER|DECAP|TAPCELL)")
logic = pya.Region()
macros = []
for name, master, x, y, orient in components:
    if master not in sizes:
        raise RuntimeError("no LEF size for " + master)
    dx, dy = (round(size * units) for size in sizes[master])
    if orient in rotated:
        dx, dy = dy, dx
    box = pya.Box(int(x), int(y), int(x) + dx, int(y) + dy)
    if not standard.search(master):
        macros.append((name, master, box))
    elif not filler.match(master):
        logic.insert(box)
logic.merge()



# drawing layers
def drawing(number):
    return layout.layer(pya.LayerInfo(1000 + number, 0))


die_layer = drawing(0)
top.shapes(die_layer).insert(die)
cell_layer = drawing(1)
top.shapes(cell_layer).insert(logic)
sram_layer = drawing(2)
block_layer = drawing(3)
keep_out_layer = drawing(4)
blockage_layer = drawing(5)
text_layer = drawing(6)


# Labels are texts in a Hershey font, which the view scales with the layout.
def label(text, box, height):
    choices = [text]
    for index, character in enumerate(text[1:-1], 1):
        if character == "_":
            choices.append(text[:index + 1] + "\n" + text[index + 1:])
        elif character == " ":
            choices.append(text[:index] + "\n" + text[index + 1:])
    best = None
    for lines in choices:
        across = 0.85 * max(len(line) for line in lines.split("\n"))
        down = 1.4 * (lines.count("\n") + 1)
        for rotation, along, beside in ((pya.Trans.R0, box.width(), box.height()),
                                        (pya.Trans.R90, box.height(), box.width())):
            size = min(height * units, 0.85 * along / across, 0.85 * beside / down)
            if best is None or size > 1.3 * best[0]:
                best = (size, rotation, lines)
    size, rotation, text = best
    center = box.center()
    glyphs = pya.Text(text, pya.Trans(rotation, center.x, center.y))
    glyphs.size = round(size)
    glyphs.font = 2
    glyphs.halign = pya.Text.HAlignCenter
    glyphs.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(glyphs)


for name, master, box in macros:
    instance = name.split(".")[0]
    if master.startswith("fakeram"):
        top.shapes(sram_layer).insert(box)
        label(instance, box, 4.0)
    else:
        top.shapes(block_layer).insert(box)
        label(instance, box, 12.0)

# A placement blockage that also blocks routing is the monitor keep-out.
routed_over = [box for kind, partial, box in blockages if kind == "LAYER"]
for kind, partial, box in blockages:
    if kind != "PLACEMENT":
        continue
    if not partial and box in routed_over:
        top.shapes(keep_out_layer).insert(box)
        label("monitor keep-out", box, 4.0)
    else:
        top.shapes(blockage_layer).insert(box)

# view
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#202020")
view.clear_layers()


def show(index, fill, frame, pattern, line_width=1):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


solid, hollow, hatched = 0, 1, 5
show(die_layer, 0x404040, 0x404040, hollow, 2)
show(cell_layer, 0xdcdcdc, 0xdcdcdc, solid)
show(blockage_layer, 0xa0a0a0, 0x808080, hatched)
show(block_layer, 0xdeebf7, 0x2f5597, solid, 2)
show(sram_layer, 0xf4b183, 0xc55a11, solid, 2)
for name, color in (("M5", 0xb8dca0), ("M6", 0x9dc3e6), ("M7", 0xb4a7d6)):
    if name in wires:
        show(wires[name], color, color, solid)
show(keep_out_layer, 0xc00000, 0xc00000, hatched, 2)
show(text_layer, 0x202020, 0x202020, solid)

# The frame is the die with a margin of the same share on both axes, so the
# picture keeps the die's aspect ratio.
frame = die.to_dtype(layout.dbu)
frame = frame.enlarged(frame.width() * 0.005, frame.height() * 0.005)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(out, width, height, 0, 2, 0, frame, False)
