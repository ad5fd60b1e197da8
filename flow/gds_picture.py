# Picture of the streamed GDS of tpe: routing layers M2 to M7 only, in KLayout
import pya
lv = pya.LayoutView()
lv.set_config("background-color", "#000000")
lv.set_config("grid-visible", "false")
lv.set_config("text-visible", "false")
lv.load_layout(gds, 0)
lv.load_layer_props(lyp)
keep = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}
it = lv.begin_layers()
while not it.at_end():
    props = it.current()
    visible = (props.source_layer, props.source_datatype) in keep
    props.visible = visible
    lv.set_layer_properties(it, props)
    it.next()
lv.max_hier()
lv.zoom_fit()
lv.save_image(png, 1600, 1080)
print("wrote", png)
