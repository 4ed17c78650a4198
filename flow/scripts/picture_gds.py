import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.load_layout(gds, 0)
layout = view.cellview(index).layout()
top = layout.top_cell()
listed = "cells" in globals()


def add_layer(source, colour, frame, dither):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


# MARKED CELLS
# One cell a line, name and box in um, as the ECO stage lists them. The layout
# is then drawn in grey under them. Without a list it is drawn with the kit's
# layer colours (lyp).
if listed:
    marker = layout.layer(pya.LayerInfo(1000, 0))
    count = 0
    with open(cells) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5:
                raise RuntimeError("unparsed line in %s: %s" % (cells, line.strip()))
            x0, y0, x1, y1 = (float(word) for word in words[1:])
            # a little larger than the cell, so that a single cell shows at this scale
            top.shapes(marker).insert(pya.DBox(x0 - 2, y0 - 2, x1 + 2, y1 + 2))
            count += 1
    if count == 0:
        raise RuntimeError("no cell listed in %s" % cells)
    view.clear_layers()
    for info in layout.layer_infos():
        if info.layer != 1000:
            add_layer("%d/%d@1" % (info.layer, info.datatype), 0xd0d0d0, 0xb0b0b0, 1)
    add_layer("1000/0@1", 0xe00000, 0xe00000, 0)
    print("picture: %d cells marked" % count)
else:
    view.load_layer_props(lyp)

view.max_hier()
view.zoom_fit()
width = int(globals().get("width", 600))
box = top.dbbox()
view.save_image(out, width, int(width * box.height() / box.width()))
print("picture: %s" % out)
