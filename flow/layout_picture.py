# Layout picture of tpe from the unit map of its final database: klayout -zz
# -rd data=UNIT_MAP.json -rd png=PICTURE.png -r flow/layout_picture.py
import json

import pya

UNIT_COLOURS = [0x1f77b4, 0x17becf, 0x9467bd, 0xd62728, 0xff7f0e, 0xbcbd22, 0x2ca02c, 0xe377c2, 0x8c564b, 0xb4b4b4]
PORT_COLOURS = {
    "rx_": 0x08306b, "pay_": 0x00441b, "plc_": 0x67000d, "ctx_": 0x7f2704,
    "axil_": 0x3f007d, "err_": 0xae017e, "scan_": 0x00838f, "clocks and resets": 0x000000,
}
PORT_LABELS = {"clocks and resets": "clk, rst"}
TEXT_UM = 4.2
SMALL_TEXT_UM = 3.2
PIN_DEPTH_UM = 4.0
PIN_WIDTH_UM = 0.8
RUN_GAP_UM = 12.0
MARGIN_UM = 20.0
WIDTH_PX = 1200

with open(data) as handle:
    unit_map = json.load(handle)
dbu = unit_map["dbu"]
x0, y0, x1, y1 = unit_map["die"]


def um(value):
    return int(round(value * dbu))


layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("tpe_picture")
layers = []


# new_layer(fill, frame, pattern): a drawing layer and how it is shown
def new_layer(fill, frame, pattern, width=1):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, fill, frame, pattern, width))
    return index


def add_text(layer, text, x, y, size, rotate=False, halign=1, valign=1):
    label = pya.Text(text, pya.Trans(pya.Trans.R90 if rotate else pya.Trans.R0, x, y))
    label.size = um(size)
    label.halign = halign
    label.valign = valign
    top.shapes(layer).insert(label)


# Layers, each drawn over the ones before it
band_fill_layer = new_layer(0xa0a0a0, 0xa0a0a0, 11, width=0)
unit_layers = [new_layer(colour, colour, 0) for colour in UNIT_COLOURS]
die_layer = new_layer(0x000000, 0x000000, 1, width=3)
macro_layer = new_layer(0xe8e8e8, 0x202020, 0, width=3)
band_layer = new_layer(0x202020, 0x202020, 1, width=3)
pin_layers = {group: new_layer(colour, colour, 0) for group, colour in PORT_COLOURS.items()}
# Texts are drawn in the view's text colour. KLayout also marks each text's
# origin with a dot in its layer's colour, so text layers take the colour of
# the ground they are written on and the dot does not show.
text_layer = new_layer(0xffffff, 0xffffff, 1)
macro_text_layer = new_layer(0xe8e8e8, 0xe8e8e8, 1)

# Cells by unit, one square per bin of placed cell area
bin_size = um(unit_map["bin_um"])
for unit, bins in enumerate(unit_map["bins"]):
    region = pya.Region()
    for column, row in bins:
        region.insert(pya.Box(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size))
    region.merge()
    top.shapes(unit_layers[unit]).insert(region & pya.Region(pya.Box(x0, y0, x1, y1)))

top.shapes(die_layer).insert(pya.Box(x0, y0, x1, y1))

# M7 bands reserved for the NIC buses
for box in unit_map["bands"]:
    top.shapes(band_fill_layer).insert(pya.Box(*box))
    top.shapes(band_layer).insert(pya.Box(*box))

# Macros, named across their long side
for macro in unit_map["macros"]:
    mx0, my0, mx1, my1 = macro["box"]
    top.shapes(macro_layer).insert(pya.Box(mx0, my0, mx1, my1))
    tall = (my1 - my0) > (mx1 - mx0)
    across = min(mx1 - mx0, my1 - my0) / dbu
    along = max(mx1 - mx0, my1 - my0) / dbu
    size = min(TEXT_UM, 0.6 * across, 0.85 * along / (0.8 * len(macro["name"])))
    add_text(macro_text_layer, macro["name"], (mx0 + mx1) // 2, (my0 + my1) // 2, size, rotate=tall)

# Pins as bars outside the die edge, each interface named beyond its bar.
# On the north and south edges a label that would overlap another moves out
# by a line.
placed = []


def name_pins(side, label, position):
    offset = um(PIN_DEPTH_UM + 1.5)
    if side in ("west", "east"):
        x = x0 - offset if side == "west" else x1 + offset
        add_text(text_layer, label, x, position, TEXT_UM, halign=2 if side == "west" else 0)
        return
    half = um(0.4 * TEXT_UM * len(label))
    line = 0
    while any(side == other and line == other_line and abs(position - other_x) < half + other_half
              for other, other_line, other_x, other_half in placed):
        line += 1
    placed.append((side, line, position, half))
    step = offset + line * um(1.6 * TEXT_UM)
    if side == "south":
        add_text(text_layer, label, position, y0 - step, TEXT_UM, valign=0)
    else:
        add_text(text_layer, label, position, y1 + step, TEXT_UM, valign=2)


for group, boxes in unit_map["pins"].items():
    layer = pin_layers[group]
    sides = {}
    half_width = um(PIN_WIDTH_UM / 2)
    for px0, py0, px1, py1 in boxes:
        cx = (px0 + px1) // 2
        cy = (py0 + py1) // 2
        if px0 <= x0 + um(1):
            side, bar = "west", pya.Box(x0 - um(PIN_DEPTH_UM), cy - half_width, x0, cy + half_width)
        elif px1 >= x1 - um(1):
            side, bar = "east", pya.Box(x1, cy - half_width, x1 + um(PIN_DEPTH_UM), cy + half_width)
        elif py0 <= y0 + um(1):
            side, bar = "south", pya.Box(cx - half_width, y0 - um(PIN_DEPTH_UM), cx + half_width, y0)
        else:
            side, bar = "north", pya.Box(cx - half_width, y1, cx + half_width, y1 + um(PIN_DEPTH_UM))
        top.shapes(layer).insert(bar)
        sides.setdefault(side, []).append(bar.center())

    # Each run of pins on a side is named at its middle pin. A run ends at a
    # gap of more than a few label widths, and a lone pin is not named.
    for side, centres in sides.items():
        along = sorted(point.y if side in ("west", "east") else point.x for point in centres)
        runs = [[along[0]]]
        for position in along[1:]:
            if position - runs[-1][-1] > um(RUN_GAP_UM):
                runs.append([])
            runs[-1].append(position)
        for run in runs:
            if len(run) >= 3:
                name_pins(side, PORT_LABELS.get(group, group), run[len(run) // 2])

# Legend under the die: units, then interfaces, bands and macros
columns = 4
column_width = (x1 - x0 + 2 * um(MARGIN_UM)) // columns
row_height = um(2.0 * TEXT_UM)
swatch = um(TEXT_UM)
entries = [(unit_layers[unit], name) for unit, name in enumerate(unit_map["units"])]
entries += [(pin_layers[group], PORT_LABELS.get(group, group) + " pins") for group in PORT_COLOURS]
entries += [(band_layer, "M7 band for NIC buses"), (macro_layer, "SRAM macro")]
legend_top = y0 - um(MARGIN_UM) - um(3 * TEXT_UM)
for position, (layer, name) in enumerate(entries):
    row, column = divmod(position, columns)
    lx = x0 - um(MARGIN_UM) + column * column_width
    ly = legend_top - row * row_height
    top.shapes(layer).insert(pya.Box(lx, ly - swatch, lx + swatch, ly))
    if layer == band_layer:
        top.shapes(band_fill_layer).insert(pya.Box(lx, ly - swatch, lx + swatch, ly))
    add_text(text_layer, name, lx + swatch + um(1.5), ly - swatch // 2, TEXT_UM, halign=0)
rows = (len(entries) + columns - 1) // columns
note_y = legend_top - rows * row_height - um(TEXT_UM)
add_text(text_layer, "Cells named by a unit take its colour, and other cells that of the nearest named cells "
         "along their nets.", x0 - um(MARGIN_UM), note_y, SMALL_TEXT_UM, halign=0)
add_text(text_layer, f"tpe, die {(x1 - x0) / dbu:.1f} x {(y1 - y0) / dbu:.1f} um", x0 - um(MARGIN_UM),
         y1 + um(MARGIN_UM), TEXT_UM, halign=0, valign=0)

# Render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
cellview = view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, pattern, width in layers:
    info = layout.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame_box = pya.DBox((x0 - um(MARGIN_UM + 2)) / dbu, note_y / dbu - 2 * SMALL_TEXT_UM,
                     (x1 + um(MARGIN_UM + 2)) / dbu, (y1 + um(MARGIN_UM + 2)) / dbu)
height_px = int(round(WIDTH_PX * frame_box.height() / frame_box.width()))
view.save_image_with_options(png, WIDTH_PX, height_px, 0, 2, 0, frame_box, False)
print(f"wrote {png}, {WIDTH_PX} x {height_px} px")
