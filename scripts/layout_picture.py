# ==========================================================================
# layout_picture.py  PNG pictures of the lane and the top, with KLayout
# ==========================================================================

# Usage: klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd png=X.png
#        -rd lefs="a.lef b.lef ..." [-rd layers="M1 M5"] [-rd width=1400]
#    or: klayout -zz -r scripts/layout_picture.py -rd shapes=X.txt -rd png=X.png
#        [-rd width=1000]
import pya


# --------------------------------------------------------------------------
# Placed or routed DEF
# --------------------------------------------------------------------------

def def_picture(def_file, png):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.produce_labels = False
    config.produce_lef_labels = False

    view = pya.LayoutView()
    view.load_layout(def_file, options, True)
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


# --------------------------------------------------------------------------
# Top floorplan from the exported shapes
# --------------------------------------------------------------------------

# Drawing order is the order below, the last on top. Width is the frame
# line in pixels, so that thin wires stay visible at any scale. Labels get
# width 0 because KLayout marks the origin of a text with its frame pen.
STYLES = [
    # name        fill      frame     width  pattern
    ("die",       0xffffff, 0x808080, 1,     1),
    ("spine",     0xe4e4e4, 0xe4e4e4, 0,     0),
    ("lane",      0xdce8f5, 0x3060a0, 2,     0),
    ("bank",      0xf5b041, 0xa05a00, 2,     0),
    ("lower",     0xc03050, 0xc03050, 1,     0),
    ("trunk",     0xc03050, 0xc03050, 3,     0),
    ("always_on", 0x2070e0, 0x2070e0, 1,     0),
    ("gate",      0x00a000, 0x005000, 2,     0),
    ("ring",      0x008000, 0x008000, 2,     1),
    ("leader",    0x000000, 0x000000, 1,     0),
    ("label",     0x000000, 0x000000, 0,     0),
]


def read_shapes(path):
    die = None
    instances = []
    wires = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields[0] == "die":
                die = pya.DBox(*map(float, fields[1:5]))
            elif fields[0] == "inst":
                instances.append((fields[1], fields[2], pya.DBox(*map(float, fields[3:7]))))
            elif fields[0] == "wire":
                wires.append((fields[1], fields[2], fields[3], pya.DBox(*map(float, fields[4:8]))))
    return die, instances, wires


def text(shapes, string, x, y, size, halign=pya.HAlign.HAlignLeft, valign=pya.VAlign.VAlignCenter):
    label = pya.DText(string, pya.DTrans(pya.DVector(x, y)))
    label.size = size
    label.font = 2
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


def top_picture(shapes_file, png):
    die, instances, wires = read_shapes(shapes_file)
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("crevasse_hca")
    index = {name: layout.layer(pya.LayerInfo(name)) for name, *_ in STYLES}

    def draw(name, box):
        top.shapes(index[name]).insert(box)

    draw("die", die)

    # Lanes, banks, gates and the spine cells
    lanes = sorted((name, box) for master, name, box in instances if master == "hca_lane")
    banks = [box for master, name, box in instances if master.startswith("fakeram_256x128")]
    gates = [box for master, name, box in instances if master.startswith("ICG")]
    spine = pya.Region()
    for master, name, box in instances:
        if master != "hca_lane" and not master.startswith("fakeram") and not master.startswith("ICG"):
            spine.insert(box.to_itype(layout.dbu))
    # A closing by 3 um turns the scattered cells into an area.
    closing = int(3.0 / layout.dbu)
    top.shapes(index["spine"]).insert(spine.sized(closing).sized(-closing))

    size = die.width() / 60
    for name, box in lanes:
        draw("lane", box)
        text(top.shapes(index["label"]), name, box.center().x, box.center().y, size, pya.HAlign.HAlignCenter)
    for box in banks:
        draw("bank", box)

    # Each gate is drawn 1 um larger than the cell and the group is ringed,
    # else the cluster of ten is a few pixels wide.
    gate_area = pya.DBox()
    for box in gates:
        draw("gate", box.enlarged(1.0, 1.0))
        gate_area += box
    if not gate_area.empty():
        radius = max(gate_area.width(), gate_area.height()) / 2 + size * 0.5
        ring = pya.DBox(gate_area.center(), gate_area.center()).enlarged(radius, radius)
        top.shapes(index["ring"]).insert(pya.DPolygon.ellipse(ring, 48))

    # Trunk wires
    for kind, net, layer, box in wires:
        if kind == "always_on":
            draw("always_on", box)
        elif layer in ("M6", "M7"):
            draw("trunk", box)
        else:
            draw("lower", box)

    # Gate callout
    labels = top.shapes(index["label"])
    leaders = top.shapes(index["leader"])
    if not gate_area.empty():
        tip = gate_area.center() + pya.DVector(radius * 0.7, -radius * 0.7)
        end = tip + pya.DVector(size * 3.0, -size * 0.8)
        leaders.insert(pya.DPath([tip, end], 0.0))
        text(labels, f"{len(gates)} regional cclk gates", end.x + size * 0.3, end.y, size * 0.8)

    # Legend
    legend = [
        ("lane", "lane (hca_lane)"),
        ("spine", "spine cells"),
        ("trunk", "gated cclk trunk, M6 and M7"),
        ("bank", "packet buffer bank"),
        ("gate", "regional cclk gate"),
        ("lower", "gated cclk trunk, M2 to M5"),
        (None, ""),
        ("scale", ""),
        ("always_on", "always-on cclk trunk"),
    ]
    columns = 3
    row_height = size * 1.6
    column_width = die.width() / columns
    for number, (name, caption) in enumerate(legend):
        x = die.left + (number % columns) * column_width
        y = die.bottom - row_height * (1.2 + number // columns)
        if name == "scale":
            leaders.insert(pya.DPath([pya.DPoint(x, y), pya.DPoint(x + 100.0, y)], 0.0))
            for end in (x, x + 100.0):
                leaders.insert(pya.DPath([pya.DPoint(end, y - size * 0.3), pya.DPoint(end, y + size * 0.3)], 0.0))
            text(labels, "100 um", x + 100.0 + size * 0.6, y, size * 0.8)
        elif name in ("trunk", "lower", "always_on"):
            draw(name, pya.DBox(x, y, x + size * 1.6, y))
            text(labels, caption, x + size * 2.2, y, size * 0.8)
        elif name is not None:
            draw(name, pya.DBox(x, y - size * 0.4, x + size * 1.6, y + size * 0.4))
            text(labels, caption, x + size * 2.2, y, size * 0.8)

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name, fill, frame, width, pattern in STYLES:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{name}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.width = width
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")

    margin = die.width() * 0.01
    frame = top.dbbox().enlarged(margin, margin)
    pixels_x = int(globals().get("width", 1000))
    pixels_y = int(pixels_x * frame.height() / frame.width())
    view.zoom_box(frame)
    view.save_image(png, pixels_x, pixels_y)


if "shapes" in globals():
    top_picture(shapes, png)
else:
    def_picture(globals()["def"], png)
