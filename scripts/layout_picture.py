# picture of a GDS: klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd out=PNG
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
keep = {(67, 20), (68, 20), (69, 20), (70, 20), (71, 20)}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    layer.visible = (layer.source_layer, layer.source_datatype) in keep
    view.set_layer_properties(iterator, layer)
    iterator.next()
view.zoom_fit()
view.save_image(out, 1400, 875)
print("picture: " + out)
