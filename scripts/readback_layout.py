import re
import sys

import klayout.db as db

# Exit 1 is a view that does not match, exit 2 a read-back that could not run.
faults = []


def cannot(text):
    print(f"readback layout: {text}")
    sys.exit(2)


def fault(text):
    faults.append(text)
    print(f"readback layout: {text} FAIL")


def layer_map(path):
    drawing, pin, label = {}, {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 4 or fields[0].startswith("#"):
                continue
            name, purpose, number, datatype = fields[0], fields[1], int(fields[2]), int(fields[3])
            if name == "NAME" and purpose.endswith("/PIN"):
                label[purpose.split("/")[0]] = (number, datatype)
            elif purpose == "PIN,LEFPIN":
                pin[name] = (number, datatype)
            elif purpose.startswith("NET,"):
                drawing[name] = (number, datatype)
    if not pin or not label:
        cannot(f"no pin or label layers in {path}")
    return drawing, pin, label


def read_lef(path):
    macro = {"pins": {}}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE" and "name" in macro and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and pin is None:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                numbers = [float(word) for word in words[1:5]]
                macro["pins"][pin].append((layer, numbers))
    if "name" not in macro or "size" not in macro or not macro["pins"]:
        cannot(f"{path}: no MACRO, SIZE or PIN read")
    return macro


def read_gds(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        cannot(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fault(f"{path}: {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])}), not one")
    top = layout.cell(top_name)
    if top is None:
        fault(f"{path}: no cell {top_name}")
        return layout, None
    if tops and tops[0].name != top_name:
        fault(f"{path}: top cell {tops[0].name}, not {top_name}")
    return layout, top


def boundary(layout, cell, path):
    index = layout.find_layer(189, 4)
    box = db.Box()
    if index is not None:
        for shape in cell.shapes(index).each():
            box += shape.bbox()
    if box.empty():
        fault(f"{path}: {cell.name} has no boundary shape (189/4)")
        return cell.bbox()
    return box


def region_on(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


def labels_on(layout, cell, layer):
    index = layout.find_layer(*layer)
    found = {}
    if index is None:
        return found
    for shape in cell.shapes(index).each():
        if shape.is_text():
            found.setdefault(shape.text.string, []).append(shape.text.trans.disp)
    return found


# PARTITION: LEF AGAINST GDS
def check_abstract(lef_path, gds_path, maps):
    drawing, pin_layers, label_layers = maps
    macro = read_lef(lef_path)
    layout, cell = read_gds(gds_path, macro["name"])
    if cell is None:
        return None
    dbu = layout.dbu
    width, height = macro["size"]
    box = boundary(layout, cell, gds_path)
    origin = macro.get("origin", (0.0, 0.0))
    if abs(box.left * dbu + origin[0]) > dbu or abs(box.bottom * dbu + origin[1]) > dbu:
        fault(f"{macro['name']}: GDS boundary starts at ({box.left * dbu}, {box.bottom * dbu}), LEF origin {origin}")
    if abs(box.width() * dbu - width) > dbu or abs(box.height() * dbu - height) > dbu:
        fault(f"{macro['name']}: LEF size {width} x {height} um, GDS boundary {box.width() * dbu} x {box.height() * dbu} um")
    regions = {}
    labels = {}
    checked = 0
    for name, rects in macro["pins"].items():
        labelled = False
        for layer, (x0, y0, x1, y1) in rects:
            if layer not in pin_layers:
                fault(f"pin {name}: LEF layer {layer} has no pin layer in the map")
                continue
            if layer not in regions:
                regions[layer] = region_on(layout, cell, pin_layers[layer])
                labels[layer] = labels_on(layout, cell, label_layers[layer])
            rect = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
            if not (db.Region(rect) - regions[layer]).is_empty():
                fault(f"pin {name}: LEF shape {x0} {y0} {x1} {y1} on {layer} is not covered by pin shapes of the GDS")
            checked += 1
            for point in labels[layer].get(name, []):
                if rect.contains(db.Point(point.x, point.y)):
                    labelled = True
        if not labelled:
            fault(f"pin {name}: no GDS label '{name}' inside its LEF shapes")
    print(f"readback layout: {macro['name']}: {len(macro['pins'])} LEF pins, {checked} shapes, "
          f"size {width} x {height} um, GDS boundary {box.width() * dbu} x {box.height() * dbu} um")
    return macro, box.width() * dbu, box.height() * dbu


# TOP: GDS AGAINST NETLIST PORTS
def netlist_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        cannot(f"{path}: no module {module}")
    body = text[start.end():text.find("endmodule", start.end())]
    ports = []
    for direction, width, names in re.findall(r"(?m)^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;()]+);", body):
        for name in names.replace("\n", " ").split(","):
            name = name.strip().lstrip("\\").strip()
            if not name:
                continue
            if width:
                high, low = (int(number) for number in width[1:-1].split(":"))
                ports += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    if not ports:
        cannot(f"{path}: no ports of {module}")
    return ports


def check_top(gds_path, netlist_path, top_name, partition, partition_size, maps):
    drawing, pin_layers, label_layers = maps
    layout, cell = read_gds(gds_path, top_name)
    if cell is None:
        return
    dbu = layout.dbu
    found = {}
    for layer in pin_layers:
        for name in labels_on(layout, cell, label_layers[layer]):
            found[name] = layer
    ports = netlist_ports(netlist_path, top_name)
    supplies = {"VDD", "VSS"}
    missing = [port for port in ports if port not in found and port not in supplies]
    for port in missing[:20]:
        fault(f"port {port} of the netlist has no pin label in the top's GDS")
    if len(missing) > 20:
        fault(f"{len(missing)} ports of the netlist have no pin label in the top's GDS")
    box = boundary(layout, cell, gds_path)
    instances = [instance for instance in cell.each_inst() if instance.cell.name == partition]
    print(f"readback layout: {top_name}: {len(ports)} netlist ports, {len(ports) - len(missing)} labelled, "
          f"{len(instances)} {partition} instances, boundary {box.width() * dbu} x {box.height() * dbu} um")
    if partition_size is not None:
        child = layout.cell(partition)
        if child is None or not instances:
            fault(f"{top_name}: no instance of {partition} in the GDS")
        else:
            child_box = boundary(layout, child, gds_path)
            if abs(child_box.width() * dbu - partition_size[0]) > dbu or abs(child_box.height() * dbu - partition_size[1]) > dbu:
                fault(f"{partition} inside the top's GDS is {child_box.width() * dbu} x {child_box.height() * dbu} um, "
                      f"its own GDS {partition_size[0]} x {partition_size[1]} um")


def main():
    if len(sys.argv) != 8:
        cannot("usage: LAYER_MAP PARTITION PARTITION_LEF PARTITION_GDS TOP TOP_GDS TOP_NETLIST")
    layer_file, partition, lef_path, partition_gds, top, top_gds, top_netlist = sys.argv[1:]
    maps = layer_map(layer_file)
    result = check_abstract(lef_path, partition_gds, maps)
    size = result[1:] if result else None
    check_top(top_gds, top_netlist, top, partition, size, maps)
    if faults:
        print(f"readback layout: {len(faults)} faults")
        sys.exit(1)


main()
