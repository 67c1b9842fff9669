# ==========================================================================
# layout_picture.py  PNG picture of a placed or routed DEF, with KLayout
# ==========================================================================

# Usage: klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd png=X.png
#        -rd lefs="a.lef b.lef ..." [-rd width=1400]
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_labels = False
config.produce_lef_labels = False

view = pya.LayoutView()
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("cell-box-text-transform", "false")

# Cell outlines and the top metal of the level only, so that the picture
# shows cells, macros and straps rather than every cell's inner layers
shown = globals().get("layers", "OUTLINE M5 M6 M7").split()
entry = view.begin_layers()
while not entry.at_end():
    node = entry.current()
    name = node.source_name or node.name or ""
    if node.source_layer >= 0 or name:
        layer_info = view.cellview(0).layout().get_info(node.layer_index()) if node.layer_index() >= 0 else None
        text = layer_info.name if layer_info is not None and layer_info.name else name
        node.visible = any(text.startswith(wanted) for wanted in shown)
    entry.next()
view.zoom_fit()

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
pixels_x = int(globals().get("width", 1400))
pixels_y = max(200, int(pixels_x * box.height() / box.width()))
view.set_config("background-color", "#ffffff")
view.save_image(png, pixels_x, pixels_y)
