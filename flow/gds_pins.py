# PIN SHAPES ON METAL
# The stream draws a port's pin shape on the pin datatype alone, and the router's wire can end short of it. Each pin shape of the top cell is copied to its layer's drawing datatype, so that the wires of the level above reach metal.
import pya

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != int(pin_datatype):
        continue
    target = layout.layer(info.layer, int(metal_datatype))
    for shape in top.shapes(index).each():
        top.shapes(target).insert(shape)
        copied += 1
layout.write(out_gds)
print(f"Pin shapes copied from datatype {pin_datatype} to {metal_datatype}: {copied}")
