import os
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_regions = True
options.lefdef_config.region_layer = "REGIONS (237/0)"
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
source = db.Layout()
source.read(os.environ["IMAGE_DEF"], options)
top = source.top_cell()

# one layer each for macros, registers, other cells, the region and the pins
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("placed")
layers = {
    "die": (picture.layer(1, 0), 0x808080),
    "macro": (picture.layer(2, 0), 0x4a78c8),
    "register": (picture.layer(3, 0), 0xe0a020),
    "cell": (picture.layer(4, 0), 0x40b040),
    "region": (picture.layer(5, 0), 0xff4040),
    "pin": (picture.layer(6, 0), 0xffffff),
}
def outline(layer, box, width):
    for edge in (db.Box(box.left, box.bottom, box.right, box.bottom + width),
                 db.Box(box.left, box.top - width, box.right, box.top),
                 db.Box(box.left, box.bottom, box.left + width, box.top),
                 db.Box(box.right - width, box.bottom, box.right, box.top)):
        canvas.shapes(layer).insert(edge)


outline(layers["die"][0], top.bbox(), 3000)
for instance in top.each_inst():
    name = instance.cell.name
    if "tapvpwrvgnd" in name or "fill" in name:
        continue
    if "sram" in name:
        kind = "macro"
    elif "df" in name:
        kind = "register"
    else:
        kind = "cell"
    canvas.shapes(layers[kind][0]).insert(instance.bbox())
region = source.find_layer(db.LayerInfo(237, 0))
if region is not None:
    for shape in top.shapes(region).each():
        outline(layers["region"][0], shape.bbox(), 4000)
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name and info.name.endswith(".PIN"):
        for shape in top.shapes(index).each():
            box = shape.bbox()
            # signal pins only: the supply pins are whole straps
            if max(box.width(), box.height()) < 20 / source.dbu:
                canvas.shapes(layers["pin"][0]).insert(box.enlarged(4000, 4000))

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
view.save_image_with_options(os.environ["IMAGE_FILE"], 1100, 760, 0, 3, 0, db.DBox(), False)
