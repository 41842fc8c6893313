# Layout picture of a DEF or GDS, drawn by KLayout
# Usage: klayout -zz -r scripts/layout_png.py -rd input=FILE.def -rd output=FILE.png -rd lefs="a.lef b.lef"
#   [-rd marks="x0,y0,x1,y1 ..."] [-rd window="x0,y0,x1,y1"] (um)
import pya

source = input
lef_files = lefs.split() if "lefs" in globals() and lefs else []

options = pya.LoadLayoutOptions()
if lef_files:
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-visible", "true")

# Marked cells
# A standard cell is about one pixel wide on the whole strip, so each one also gets a red ring of 40 um. The
# markers are kept in a list because KLayout drops a marker once Python releases it.
markers = []
boxes = [[float(v) for v in mark.split(",")] for mark in marks.split()] if "marks" in globals() and marks else []
for x0, y0, x1, y1 in boxes:
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    for size, width_px in ((max(x1 - x0, y1 - y0) + 2.0, 2), (40.0, 3)):
        marker = pya.Marker(view)
        marker.set(pya.DBox(cx - size / 2, cy - size / 2, cx + size / 2, cy + size / 2))
        marker.color = 0xff0000
        marker.frame_color = 0xff0000
        marker.line_width = width_px
        marker.dither_pattern = 1
        markers.append(marker)

if "window" in globals() and window:
    x0, y0, x1, y1 = [float(v) for v in window.split(",")]
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.save_image(output, int(width) if "width" in globals() else 1600, int(height) if "height" in globals() else 420)
