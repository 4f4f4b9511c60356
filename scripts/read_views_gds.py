import re
import sys
from collections import Counter

import klayout.db as db


def main():
    gds_file, lef_file, technology_file = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(technology_file) as stream:
        names = {(int(layer), int(datatype)): name for name, layer, datatype
                 in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", stream.read())}
    layout = db.Layout()
    layout.read(gds_file)

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    print(f"top cells: {', '.join(tops)}")
    top = layout.cell("zcmp")
    if top is None:
        sys.exit("the GDS has no cell zcmp")
    box = top.dbbox()
    print(f"zcmp bounding box: ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
          f"{box.width():.3f} x {box.height():.3f} um, database unit {layout.dbu} um")
    children = [layout.cell(index) for index in top.each_child_cell()]
    empty = sorted(cell.name for cell in children if cell.bbox().empty())
    print(f"{top.child_instances()} instances of {len(children)} cells; cells without layout: {', '.join(empty) or 'none'}")

    # LAYERS
    # Shapes of the whole hierarchy under the top cell, by layer and datatype, named by the kit's
    # layer map where it has the pair.
    shapes = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
        if count:
            shapes[(info.layer, info.datatype)] = count
    print(f"{len(shapes)} layers with shapes:")
    for (layer, datatype), count in sorted(shapes.items()):
        print(f"  {layer}/{datatype} {names.get((layer, datatype), 'not in the map')}: {count}")

    # PIN LABELS
    # Labels in the top cell itself, against the pin names of the abstract.
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text_string, set()).add(names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"))
    with open(lef_file) as stream:
        pins = set(re.findall(r"^  PIN (\S+)", stream.read(), re.M))
    layers = Counter(layer for found in labels.values() for layer in found)
    print(f"{len(labels)} labelled names in zcmp, on layers {dict(layers)}")
    print(f"pins of the LEF without a label: {sorted(pins - set(labels)) or 'none'}")
    print(f"labels that are no pin of the LEF: {sorted(set(labels) - pins)[:10] or 'none'}")
    print("GDS READ DONE")


if __name__ == "__main__":
    main()
