import os
import klayout.db as db
import klayout.lay as lay

lefs = os.environ["IMAGE_LEFS"].split()
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (235/0)"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK (236/0)"
options.lefdef_config.produce_regions = True
options.lefdef_config.region_layer = "REGIONS (237/0)"
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False

view = lay.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
layout = view.active_cellview().layout()

# outlines of cells, macros and the region; pins on met2 and met3
colours = {
    (235, 0): 0x4080ff,
    (237, 0): 0xffd000,
}
for info in layout.layer_infos():
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    key = (info.layer, info.datatype)
    if key in colours:
        props.fill_color = colours[key]
        props.frame_color = colours[key]
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    elif info.name in ("met2.PIN", "met3.PIN") or "PIN" in (info.name or ""):
        props.fill_color = 0x30ff30
        props.frame_color = 0x30ff30
        view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], int(os.environ.get("IMAGE_WIDTH", "1200")), int(os.environ.get("IMAGE_HEIGHT", "820")))
