"""Draws the floorplan picture of the README (doc/images/floorplan.png) from the routed DEF.

With a list of used spares and a list of rerouted nets after the two file names, as a metal fix writes
them, the used cells and the rerouted wires are drawn over the rest."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
fix_cells = set()
fix_nets = set()
if len(sys.argv) == 5:
    with open(sys.argv[3]) as listing:
        fix_cells = {line.split()[0] for line in listing if line.strip() and not line.startswith("#")}
    with open(sys.argv[4]) as listing:
        fix_nets = {line.strip() for line in listing if line.strip()}
    if not fix_cells or not fix_nets:
        sys.exit("floorplan_picture: the fix's lists name no cell or no net")
elif len(sys.argv) != 3:
    sys.exit("usage: floorplan_picture.py DEF PNG [USED_SPARES REROUTED_NETS]")
lef_dir = os.environ["PLATFORM_DIR"] + "/lef/"

# routed layout without the supply grid
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [lef_dir + "asap7_tech_1x_201209.lef"] + \
    [lef_dir + f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "SL", "R")] + \
    [lef_dir + "fakeregfile_32x46.lef"]
config.net_property_name = "net"
config.instance_property_name = "inst"
config.pin_property_name = "pin"
config.produce_special_routing = False
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.macro_resolution_mode = 1
source = db.Layout()
source.read(def_file, options)
source_top = source.top_cell()
source_layers = {source.get_info(index).name: index for index in source.layer_indexes()}

picture = db.Layout()
picture.dbu = source.dbu
top = picture.create_cell("floorplan")
um = int(round(1 / picture.dbu))

die = next(source_top.shapes(source_layers["OUTLINE"]).each()).bbox()

# standard cells, macros and the trunk buffers
cells = picture.layer(2, 0)
macros = picture.layer(3, 0)
placed = db.Region()
instances = {}
trunk_buffers = db.Region()
spare_cells = db.Region()
fix_boxes = db.Region()
outline = source_layers["OUTLINE"]
for instance in source_top.each_inst():
    name = instance.cell.name
    if name.startswith(("VIA", "FILLER", "DECAP", "TAPCELL")):
        continue
    box = instance.cell.bbox_per_layer(outline).transformed(instance.trans)
    instance_name = instance.property("inst")
    instances[instance_name] = box
    if name == "fakeregfile_32x46":
        top.shapes(macros).insert(box)
    else:
        placed.insert(box)
    if instance_name.startswith("spare_"):
        spare_cells.insert(box)
    if instance_name in fix_cells:
        fix_boxes.insert(db.Box(box.center(), box.center()).enlarged(int(0.7 * um)))
    if instance_name.startswith("clock_trunk_"):
        trunk_buffers.insert(db.Box(box.center(), box.center()).enlarged(int(1.4 * um)))
trunk_length = sum(1 for name in instances if re.fullmatch(r"clock_trunk_\d+", name))
if trunk_length == 0:
    sys.exit(f"floorplan_picture: no clock_trunk_* buffers in {def_file}")

# gaps narrower than a cell are closed, so that the cells read as areas
top.shapes(cells).insert(placed.sized(int(0.3 * um)).sized(int(-0.3 * um)))

# buffers on the net of the last trunk buffer, the first level of the tree
tree_net = f"clock_trunk_{trunk_length - 1}_out"
tree_sinks = set()
with open(def_file) as text:
    for line in text:
        if line.lstrip().startswith(f"- {tree_net} "):
            break
    while True:
        tree_sinks.update(re.findall(r"\( (\S+) A \)", line))
        if "+ " in line:
            break
        line = next(text)
if not tree_sinks:
    sys.exit(f"floorplan_picture: no net {tree_net} in {def_file}")
tree_buffers = db.Region()
for name in tree_sinks:
    tree_buffers.insert(db.Box(instances[name].center(), instances[name].center()).enlarged(int(0.9 * um)))

# wiring, with the trunk and the first level of the tree apart
wiring = picture.layer(1, 0)
trunk_wires = db.Region()
tree_wires = db.Region()
fix_wires = db.Region()
trunk_nets = {"clk"} | {f"clock_trunk_{index}_out" for index in range(trunk_length - 1)}
for metal in ("M2", "M3", "M4", "M5", "M6", "M7"):
    for shape in source_top.shapes(source_layers[metal]).each():
        net = shape.property("net")
        if net in trunk_nets:
            trunk_wires.insert(shape.polygon)
        elif net == tree_net:
            tree_wires.insert(shape.polygon)
        elif net in fix_nets:
            fix_wires.insert(shape.polygon)
        else:
            top.shapes(wiring).insert(shape)
if trunk_wires.is_empty() or tree_wires.is_empty():
    sys.exit(f"floorplan_picture: the clock trunk has no routed wires in {def_file}")

# channels
channels = picture.layer(4, 0)
for shape in source_top.shapes(source_layers["PLACEMENT_BLK"]).each():
    top.shapes(channels).insert(shape)

# spare clusters, each drawn as one block
spares = picture.layer(7, 0)
top.shapes(spares).insert(spare_cells.sized(int(0.8 * um)).merged())

# the fix's cells and wires, widened to show at the size of the picture
fix = picture.layer(8, 0)
if fix_cells:
    if fix_boxes.count() != len(fix_cells) or fix_wires.is_empty():
        sys.exit(f"floorplan_picture: {fix_boxes.count()} of {len(fix_cells)} used spares and no wires found")
    top.shapes(fix).insert(fix_wires.merged().sized(int(0.3 * um)) + fix_boxes)

# clock trunk, widened to show at the size of the picture
trunk = picture.layer(5, 0)
tree = picture.layer(6, 0)
top.shapes(tree).insert(tree_wires.merged().sized(int(0.35 * um)) + tree_buffers)
top.shapes(trunk).insert(trunk_wires.merged().sized(int(0.6 * um)) + trunk_buffers)

# pins by interface, drawn as ticks outside the die
interfaces = [
    ("dispatch", ("dp", "cr_"), "#2e8b3a"),
    ("issue", ("is",), "#1f5fbf"),
    ("load", ("ld",), "#8e44ad"),
    ("mispredict", ("mp_",), "#c2187a"),
    ("register", ("rp_",), "#d35400"),
    ("scan", ("scan_",), "#7a6a00"),
    ("clock", ("clk", "rst_n"), "#d62728"),
]
pin_layers = {name: picture.layer(10 + number, 0) for number, (name, _, _) in enumerate(interfaces)}
tick_length = int(2.0 * um)
tick_width = int(0.25 * um)
for metal in ("M4.PIN", "M5.PIN", "M6.PIN"):
    for shape in source_top.shapes(source_layers[metal]).each():
        pin = shape.property("pin")
        interface = next((name for name, prefixes, _ in interfaces if pin.startswith(prefixes)), None)
        if interface is None:
            sys.exit(f"floorplan_picture: pin {pin} belongs to no interface")
        centre = shape.bbox().center()
        length = 2 * tick_length if interface == "scan" else tick_length
        if centre.y >= die.top - um:
            tick = db.Box(centre.x - tick_width, die.top, centre.x + tick_width, die.top + length)
        elif centre.y <= die.bottom + um:
            tick = db.Box(centre.x - tick_width, die.bottom - length, centre.x + tick_width, die.bottom)
        elif centre.x <= die.left + um:
            tick = db.Box(die.left - length, centre.y - tick_width, die.left, centre.y + tick_width)
        else:
            tick = db.Box(die.right, centre.y - tick_width, die.right + length, centre.y + tick_width)
        top.shapes(pin_layers[interface]).insert(tick)

die_layer = picture.layer(30, 0)
top.shapes(die_layer).insert(die)

# labels, in the colour of what they name
plate_layer = picture.layer(40, 0)
text_layers = {}
font = db.TextGenerator.default_generator()
text_height = 3.6


def label(text, x, y, colour="#202020", rotate=False, plate=False):
    glyphs = font.text(text, picture.dbu, text_height / 0.7)
    box = glyphs.bbox()
    turn = db.Trans(db.Trans.R90) if rotate else db.Trans()
    glyphs.transform(turn * db.Trans(-box.center().x, -box.center().y))
    glyphs.transform(db.Trans(int(x * um), int(y * um)))
    if colour not in text_layers:
        text_layers[colour] = picture.layer(41 + len(text_layers), 0)
    top.shapes(text_layers[colour]).insert(glyphs)
    if plate:
        top.shapes(plate_layer).insert(glyphs.bbox().enlarged(int(0.7 * um)))


colours = {name: colour for name, _, colour in interfaces}
width = die.width() / um
height = die.height() / um
row_top = top.bbox_per_layer(macros).top / um
for bank in range(4):
    centre = (bank + 0.5) * width / 4
    label(f"bank {bank}", centre, row_top + 4, plate=True)
    label(f"issue {bank}", centre, -5.2, colours["issue"])
label("dispatch, four lanes by bit, and credits", width / 2, height + 5.2, colours["dispatch"])
label("load results", -5.4, 54, colours["load"], rotate=True)
label("mispredict", -5.4, 91.5, colours["mispredict"], rotate=True)
label("register port", width + 7.0, 68, colours["register"], rotate=True)
label("scan", width + 7.0, 20, colours["scan"], rotate=True)
label("clk, rst_n", 22, 101, colours["clock"], plate=True)
label("clock trunk", 80, 72, colours["clock"], plate=True)
if not spare_cells.is_empty():
    label("spare clusters", 122, 88, "#0e6655", plate=True)
if fix_cells:
    label("ECO 2", 112, 66, "#8e0cb0", plate=True)

# view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "4")
view.show_layout(picture, False)
view.max_hier()


def style(layer, fill, frame=None, pattern=0, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source_layer = picture.get_info(layer).layer
    properties.source_datatype = picture.get_info(layer).datatype
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int((frame or fill)[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# later layers are drawn over earlier ones
view.clear_layers()
style(cells, "#efe8d8", width=0)
style(wiring, "#7d98bd", pattern=3, width=0)
style(die_layer, "#ffffff", "#404040", pattern=1, width=2)
style(channels, "#e67e22", "#a04000", pattern=4, width=1)
style(macros, "#5f7390", "#24344a", width=1)
style(spares, "#17a589", "#0e6655")
style(fix, "#b620e0", "#8e0cb0")
style(tree, "#f08070")
style(trunk, "#c81e1e", "#7a0000")
for name, _, colour in interfaces:
    style(pin_layers[name], colour)
style(plate_layer, "#ffffff")
for colour, layer in text_layers.items():
    style(layer, colour)

margin = 10 * um
view_box = db.DBox(db.Box(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin)
                   .transformed(db.CplxTrans(picture.dbu)))
image_width = 1200
image_height = int(round(image_width * view_box.height() / view_box.width()))
view.save_image_with_options(image_file, image_width, image_height, 1, 2, 0, view_box, False)
print(f"floorplan_picture: {image_file}, {image_width} x {image_height} pixels, {trunk_length} trunk buffers, "
      f"{len(tree_sinks)} buffers on the first level of the tree")
