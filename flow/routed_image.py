import os
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.net_property_name = "net"
source = db.Layout()
source.read(os.environ["IMAGE_DEF"], options)
top = source.top_cell()

# macros, signal wiring by layer, and the clock nets drawn over it
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("routed")
layers = {
    "met1": (picture.layer(11, 0), 0x4050a0),
    "met2": (picture.layer(12, 0), 0x408040),
    "met3": (picture.layer(13, 0), 0x906030),
    "met4": (picture.layer(14, 0), 0x904090),
    "macro": (picture.layer(2, 0), 0x4a78c8),
    "clock": (picture.layer(20, 0), 0xffe040),
    "trunk": (picture.layer(21, 0), 0xff3030),
    "die": (picture.layer(1, 0), 0x808080),
}
clock_prefixes = tuple(os.environ["IMAGE_CLOCK_NETS"].split())
trunk_prefixes = tuple(os.environ["IMAGE_TRUNK_NETS"].split())

box = top.bbox()
for edge in (db.Box(box.left, box.bottom, box.right, box.bottom + 3000),
             db.Box(box.left, box.top - 3000, box.right, box.top),
             db.Box(box.left, box.bottom, box.left + 3000, box.top),
             db.Box(box.right - 3000, box.bottom, box.right, box.top)):
    canvas.shapes(layers["die"][0]).insert(edge)
for instance in top.each_inst():
    if "sram" in instance.cell.name:
        canvas.shapes(layers["macro"][0]).insert(instance.bbox())

for index in source.layer_indexes():
    info = source.get_info(index)
    metal = (info.name or "").split(".")[0]
    if metal not in ("met1", "met2", "met3", "met4") or info.name.endswith(("PIN", "LABEL", "OBS", "BLK")):
        continue
    for shape in top.shapes(index).each():
        net = shape.property("net") or ""
        if net.startswith(trunk_prefixes):
            kind, grow = "trunk", 3000
        elif net.startswith(clock_prefixes):
            kind, grow = "clock", 600
        else:
            kind, grow = metal, 0
        canvas.shapes(layers[kind][0]).insert(shape.bbox().enlarged(grow, grow))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for name, (layer, colour) in layers.items():
    info = picture.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image_with_options(os.environ["IMAGE_FILE"], 1100, 760, 0, 0, 0, db.DBox(), False)
