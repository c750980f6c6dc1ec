import collections
import sys

import klayout.db as db

ROUTING_LAYERS = {
    19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5",
    60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 96: "Pad",
}


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes[(info.layer, info.datatype)] = collections.Counter(
            str(shape.polygon) if shape.is_polygon() or shape.is_path() else str(shape.box)
            for shape in top.shapes(index).each())
    instances = collections.Counter()
    for instance in top.each_inst():
        instances[(instance.cell.name, str(instance.dcplx_trans))] += 1
    cells = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        content = collections.Counter()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.shapes(index).each():
                content[(info.layer, info.datatype, str(shape.polygon if not shape.is_box() else shape.box))] += 1
        for instance in cell.each_inst():
            content[(instance.cell.name, str(instance.dcplx_trans))] += 1
        layers = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
                         for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()})
        cells[cell.name] = (content, layers)
    return layout, top.name, shapes, instances, cells


def main(base_path, changed_path, report_path):
    base, base_top, base_shapes, base_instances, base_cells = read(base_path)
    changed, changed_top, changed_shapes, changed_instances, changed_cells = read(changed_path)
    faults = []
    if base_top != changed_top:
        faults.append("top cell %s, base %s" % (changed_top, base_top))

    # CELL DEFINITIONS
    # A via cell that only the change has adds its layers. A standard cell or macro must be the same.
    changed_layers = collections.Counter()
    for name, (content, layers) in changed_cells.items():
        if name not in base_cells:
            if name.upper().startswith("VIA") or "_VIA" in name.upper():
                for key in layers:
                    changed_layers[key] += 0
            else:
                faults.append("cell %s is new" % name)
        elif base_cells[name][0] != content:
            faults.append("cell %s differs from the base's" % name)
    for name in base_cells:
        if name not in changed_cells:
            faults.append("cell %s is gone" % name)

    # INSTANCES IN THE TOP CELL
    # Vias stand as instances of via cells, so they count for their layers. Any other cell must keep
    # its instances and places.
    differing = (changed_instances - base_instances) + (base_instances - changed_instances)
    moved_cells = collections.Counter()
    for (name, trans), count in differing.items():
        cell_layers = changed_cells.get(name, base_cells.get(name, (None, [])))[1]
        if name.upper().startswith("VIA") or "_VIA" in name.upper():
            for key in cell_layers:
                changed_layers[key] += count
        else:
            moved_cells[name] += count
    for name, count in sorted(moved_cells.items()):
        faults.append("%d instances of %s added, removed or moved" % (count, name))

    # SHAPES IN THE TOP CELL
    for key in sorted(set(base_shapes) | set(changed_shapes)):
        before = base_shapes.get(key, collections.Counter())
        after = changed_shapes.get(key, collections.Counter())
        count = sum(((after - before) + (before - after)).values())
        if count:
            changed_layers[key] += count
    for key in changed_layers:
        if key[0] not in ROUTING_LAYERS:
            faults.append("layer %d/%d differs, below the first metal" % key)

    with open(report_path, "w") as report:
        report.write("base      %s\nchanged   %s\n" % (base_path, changed_path))
        report.write("top-cell instances compared  %d and %d\n" % (sum(base_instances.values()),
                                                                  sum(changed_instances.values())))
        report.write("layers that differ (shapes and via instances added or removed)\n")
        for key in sorted(changed_layers, key=lambda key: (key[0] not in ROUTING_LAYERS, key)):
            name = ROUTING_LAYERS.get(key[0], "layer %d" % key[0])
            report.write("  %-6s %3d/%-3d %8d\n" % (name, key[0], key[1], changed_layers[key]))
        unchanged = sorted({ROUTING_LAYERS[key[0]] for key in set(base_shapes) | set(changed_shapes)
                            if key[0] in ROUTING_LAYERS and key[0] not in {k[0] for k in changed_layers}},
                           key=lambda name: list(ROUTING_LAYERS.values()).index(name))
        report.write("routing layers unchanged  %s\n" % " ".join(unchanged))
        report.write("faults  %d\n" % len(faults))
        for fault in faults[:20]:
            report.write("  %s\n" % fault)
    print(open(report_path).read(), end="")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: gds_layers.py BASE.gds CHANGED.gds REPORT")
    sys.exit(main(*sys.argv[1:]))
