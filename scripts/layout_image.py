import pya

layout_options = pya.LoadLayoutOptions()
lefdef = layout_options.lefdef_config
lefdef.lef_files = lefs.split(",")
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE : 235/0"
lefdef.produce_obstructions = True
lefdef.produce_labels = False
layout_options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_file, layout_options, False)
view.clear_layers()

# LAYERS
# Cells are filled by threshold flavour, SRAMs by their M4 obstruction and hardened slices by their M6
# obstruction, with the supply straps over them. The reserved-track blockages are left out, since at
# this scale they would cover everything.
styles = [
    ("OUTLINE", 0xb0b0b0, 0xffffff, True),
    ("RVTN.OBS", 0x70a070, 0xb8dcb8, True),
    ("LVTN.OBS", 0x6080c0, 0xb0c4ec, True),
    ("SLVTN.OBS", 0xd07020, 0xf4b880, True),
    ("M6.OBS", 0x705030, 0xc8b090, True),
    ("M4.OBS", 0x404040, 0x808080, True),
    ("M5", 0xd08000, 0xd08000, True),
    ("M6", 0xc00000, 0xc00000, True),
    ("M7", 0x008000, 0x008000, True),
    ("M8", 0x800080, 0x800080, True),
    ("M9", 0x008080, 0x008080, True),
    ("M4.PIN", 0x000000, 0x000000, True),
    ("M5.PIN", 0x000000, 0x000000, True),
]
layout = view.active_cellview().layout()
indexes = {layout.get_info(index).name: index for index in layout.layer_indexes()}
for name, frame, fill, solid in styles:
    if name not in indexes:
        continue
    node = pya.LayerPropertiesNode()
    node.source_layer_index = indexes[name]
    node.name = name
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = 0 if solid else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = int(int(width) * box.height() / box.width())
view.save_image(image, int(width), height)
