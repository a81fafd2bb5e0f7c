# ------------------------------------------------------------------
# layout_image.py
# Layout picture from a shape list, drawn by KLayout
# ------------------------------------------------------------------

import pya

# Passed with -rd: shapes (the list that place.tcl or
# floorplan_image.tcl writes), image, width
shape_file = globals()["shapes"]
image_file = globals()["image"]
width      = int(globals().get("width", "600"))

# Kind, fill, frame and pattern, drawn in this order. A list that
# carries its own style lines replaces these.
default_styles = [
    ("die",    0xffffff, 0x000000, "solid"),
    ("cell",   0x7fa7d9, 0x7fa7d9, "solid"),
    ("macro",  0x8c8c8c, 0x404040, "solid"),
    ("pin",    0xd62728, 0xd62728, "solid"),
    ("VDD",    0xd62728, 0x801010, "frame"),
    ("VSS",    0x2c5fa8, 0x102a60, "frame"),
]
dither = {"solid": 0, "frame": 1, "hatch": 7}

# Legend and notes, in pixels
font_family   = "DejaVu Sans"
legend_font   = 13
note_font     = 12
legend_pitch  = 20
note_pitch    = 16
swatch        = 12
gap           = 14
margin_um     = 2.0

# ==================================================================
# Shape list
# ==================================================================

styles = []
shapes = []
labels = []
legend = []
notes  = []
with open(shape_file) as stream:
    for line in stream:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "style":
            styles.append((fields[1], int(fields[2][1:], 16), int(fields[3][1:], 16), fields[4]))
        elif kind == "text":
            labels.append((float(fields[1]), float(fields[2]), float(fields[3]), float(fields[4]),
                           " ".join(fields[5:])))
        elif kind == "legend":
            legend.append((fields[1], " ".join(fields[2:])))
        elif kind == "note":
            notes.append(" ".join(fields[1:]))
        else:
            shapes.append((kind, [float(value) for value in fields[1:]]))
if not styles:
    styles = default_styles
colour_of = {kind: fill for kind, fill, _, _ in styles}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("image")
layers = {kind: layout.layer(index + 1, 0) for index, (kind, _, _, _) in enumerate(styles)}

for kind, values in shapes:
    if kind == "die":
        points = [pya.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)]
        top.shapes(layers["die"]).insert(pya.DPolygon(points))
    elif kind in ("VDD", "VSS"):
        x, y, half = values
        top.shapes(layers[kind]).insert(pya.DBox(x - half, y - half, x + half, y + half))
    else:
        top.shapes(layers[kind]).insert(pya.DBox(*values))

# ==================================================================
# Layout
# ==================================================================

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "image"
for position, (kind, fill, frame, pattern) in enumerate(styles):
    node = pya.LayerPropertiesNode()
    node.source = f"{position + 1}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither[pattern]
    node.width = 2 if kind in ("VDD", "VSS", "macro") else 1
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

box = top.dbbox().enlarged(margin_um, margin_um)

# ==================================================================
# Labels, legend and notes
# ==================================================================

# Text is drawn by Qt, whose font database KLayout sets up only with a
# GUI platform. A list with labels must therefore be drawn under
# klayout -z with QT_QPA_PLATFORM=offscreen, as -zz and -b crash here.


def font(pixels):
    result = pya.QFont(font_family)
    result.setPixelSize(pixels)
    return result


def colour(value):
    return pya.QColor(f"#{value:06x}")


# Without labels the picture is the layout alone
if not (labels or legend or notes):
    height = round(width * box.height() / box.width())
    view.save_image_with_options(image_file, width, height, 0, 1, 0, box, False)
else:
    legend_font_metrics = pya.QFontMetrics(font(legend_font))
    note_font_metrics = pya.QFontMetrics(font(note_font))
    legend_width = max([swatch + gap + legend_font_metrics.horizontalAdvance(string) for _, string in legend]
                       + [note_font_metrics.horizontalAdvance(string) for string in notes], default=0)
    layout_width = width - legend_width - 2 * gap
    scale = layout_width / box.width()
    height = round(box.height() * scale)

    picture = pya.QImage(width, height, pya.QImage.Format_RGB32)
    picture.fill(colour(0xffffff))
    painter = pya.QPainter(picture)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
    painter.drawImage(0, 0, view.get_image_with_options(layout_width, height, 0, 1, 0, box, False))

    # Labels on a white ground, centred on their point and turned
    # counterclockwise
    painter.setPen(colour(0x000000))
    for size, angle, x, y, string in labels:
        label_font = font(round(size * scale))
        metrics = pya.QFontMetrics(label_font)
        text_width = metrics.horizontalAdvance(string)
        painter.setFont(label_font)
        painter.save()
        painter.translate(pya.QPointF((x - box.left) * scale, (box.top - y) * scale))
        painter.rotate(-angle)
        painter.fillRect(pya.QRectF(-text_width / 2.0 - 3, -metrics.height() / 2.0, text_width + 6, metrics.height()),
                         colour(0xffffff))
        painter.drawText(pya.QPointF(-text_width / 2.0, metrics.capHeight() / 2.0), string)
        painter.restore()

    # Legend, then notes, beside the layout
    left = layout_width + gap
    top_edge = gap
    painter.setFont(font(legend_font))
    for kind, string in legend:
        painter.fillRect(pya.QRect(left, top_edge, swatch, swatch), colour(colour_of[kind]))
        painter.setPen(colour(0x808080))
        painter.drawRect(pya.QRect(left, top_edge, swatch, swatch))
        painter.setPen(colour(0x000000))
        baseline = top_edge + (swatch + legend_font_metrics.capHeight()) / 2.0
        painter.drawText(pya.QPointF(left + swatch + gap / 2.0, baseline), string)
        top_edge += legend_pitch

    top_edge += note_pitch
    painter.setFont(font(note_font))
    for string in notes:
        painter.drawText(pya.QPointF(left, top_edge), string)
        top_edge += note_pitch

    painter.end()
    picture.save(image_file, "PNG")
print(f"layout_image: {image_file}, {width} x {height}")
