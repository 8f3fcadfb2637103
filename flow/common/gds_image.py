# A picture of a finished layout from its GDS, with the kit's layer colours, for the README and the run records.
# Run as: klayout -zz -r gds_image.py -rd gds=FILE.gds -rd png=FILE.png -rd width=2400 -rd lyp=LAYERS.lyp
# Metal fill (datatype 22 on the metals) and the two top metals (TopMetal1 126 and TopMetal2 134, which carry only the
# supply straps) are hidden, so that the cells, macros and signal wiring show. -rd show=134 keeps TopMetal2 drawn,
# -rd only=126,133,134 draws those layers alone, and -rd window=X0,Y0,X1,Y1 (um) pictures that part of the layout.
import pya

gds = globals().get("gds")
png = globals().get("png")
lyp = globals().get("lyp")
width = int(globals().get("width", "2400"))
shown = {int(layer) for layer in globals().get("show", "").split(",") if layer}
only = {int(layer) for layer in globals().get("only", "").split(",") if layer}
window = globals().get("window")
if not gds or not png or not lyp:
    raise SystemExit("gds_image.py needs -rd gds=... -rd png=... -rd lyp=...")

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

hidden = 0
it = view.begin_layers()
while not it.at_end():
    node = it.current()
    if (node.source_datatype == 22 or (node.source_layer in (126, 134) and node.source_layer not in shown | only)
            or (only and node.source_layer not in only)):
        node.visible = False
        view.set_layer_properties(it, node)
        hidden += 1
    it.next()

box = view.cellview(0).layout().top_cell().dbbox()
if window:
    box = pya.DBox(*[float(value) for value in window.split(",")])
height = max(1, int(round(width * box.height() / box.width())))
view.zoom_box(box)
view.save_image(png, width, height)
print(f"picture {png}: {width} x {height} pixels, {hidden} fill and top-metal layers hidden")
