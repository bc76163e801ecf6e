# Picture of the routed layout from its GDS (klayout -zz -r flow/layout_image.py -rd gds=... -rd image=...)
import pya

# Upper signal layers and the M9 straps, in GDS layer numbers of the kit's map. M2 and M3 are left out,
# since at this density they would cover the picture.
layers = [
    (40, 0xe15759, "M4"),
    (50, 0x59a14f, "M5"),
    (60, 0x4e79a7, "M6"),
    (90, 0xc8c8c8, "M9"),
]
width = 800

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
for number, colour, name in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

# The macros have no layout: their outlines show where they sit.
outline = pya.LayerPropertiesNode()
outline.source = "*/*@1"
outline.name = "cells"
outline.visible = False
view.insert_layer(view.end_layers(), outline)
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()

box = view.active_cellview().layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(image, width, height, 0, 0, 0, box, False)
print(f"Image: {image}, {width} x {height} pixels")
