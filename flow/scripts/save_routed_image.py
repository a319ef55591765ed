# Picture of a routed level from its GDS, with the kit's layer colors
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
width = 1400
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
print(f"Wrote {image} ({width} x {height}).")
