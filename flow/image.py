# Picture of a placed design from the outline dump that report.tcl writes, drawn with KLayout
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("cutter_sce")
styles = {
    "die": (0x000000, 1),
    "cell": (0x9a9a9a, 0),
    "ram": (0x3060c0, 0),
    "mesh": (0xd0a000, 5),
    "pin": (0xd02020, 0),
}
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(styles)}
regions = {kind: pya.Region() for kind in styles}
with open(dump_file) as dump:
    for line in dump:
        kind, *corners = line.split()
        regions[kind].insert(pya.Box(*[int(value) for value in corners]))
for kind, region in regions.items():
    if kind == "die":
        region = region - region.sized(-50)
    top.shapes(layers[kind]).insert(region.merged())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for kind, (color, dither) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind)}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png_file, 1400, 1000)
print(f"wrote {png_file}")
