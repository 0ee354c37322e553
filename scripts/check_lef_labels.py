# ============================================================================
# check_lef_labels.py : abstract LEF pins against the GDS pin labels
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer map of the kit
# ----------------------------------------------------------------------------
# The technology file's LEF/DEF map names a PIN and a LABEL layer for each
# metal (M5.PIN : 50/251, M5.LABEL : 50/2).
def layer_map(tech_file):
    try:
        with open(tech_file) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(str(error)) from error
    block = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not block:
        raise Unreadable(f"{tech_file} has no LEF/DEF layer map")
    purposes = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)\.(PIN|LABEL)\s*:\s*(\d+)/(\d+)'", block.group(1)):
        purposes.setdefault(name, {})[purpose] = (int(layer), int(datatype))
    if not purposes:
        raise Unreadable(f"{tech_file} maps no pin or label layers")
    return purposes


# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------
def statements(path):
    """LEF statements as word lists. END, PORT and OBS lines stand alone,
    the rest run to their semicolon."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(str(error)) from error
    pending = []
    for line in lines:
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if not pending and (words[0] == "END" or words in (["PORT"], ["OBS"])):
            yield words
            continue
        for word in words:
            if word == ";":
                yield pending
                pending = []
            else:
                pending.append(word)
    if pending:
        raise Unreadable(f"{path} ends inside the statement '{' '.join(pending[:4])}'")


def read_lef(path):
    """Macro name, size and pins: {pin: [(layer, polygon)]} in microns."""
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False

    def point(x, y):
        return db.DPoint(float(x), float(y))

    for words in statements(path):
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise Unreadable(f"{path} holds more than one macro")
            macro = words[1]
        elif macro is None:
            continue
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword in ("ORIGIN", "FOREIGN") and any(float(value) != 0.0 for value in words[-2:]):
            raise Unreadable(f"{path}: {keyword} is not at 0 0, which this check does not shift")
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = []
        elif keyword == "PORT" and pin is not None:
            in_port = True
        elif keyword == "LAYER" and in_port:
            layer = words[1]
        elif keyword in ("RECT", "POLYGON") and in_port:
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            try:
                corners = [point(values[index], values[index + 1]) for index in range(0, len(values), 2)]
            except (IndexError, ValueError) as error:
                raise Unreadable(f"{path}: bad {keyword} in pin {pin}") from error
            if keyword == "RECT":
                shape = db.DPolygon(db.DBox(corners[0], corners[1]))
            else:
                shape = db.DPolygon(corners)
            pins[pin].append((layer, shape))
        elif keyword == "END":
            name = words[1] if len(words) > 1 else None
            if name is None and in_port:
                in_port = False
                layer = None
            elif name == pin:
                pin = None
            elif name == macro:
                break
    if macro is None:
        raise Unreadable(f"{path} holds no macro")
    if not pins:
        raise Unreadable(f"{path}: macro {macro} has no pins")
    return macro, size, pins


# ----------------------------------------------------------------------------
# GDS labels and pin shapes
# ----------------------------------------------------------------------------
def read_gds(path, cell_name, purposes):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}") from error
    cell = layout.cell(cell_name)
    if cell is None:
        raise Unreadable(f"{path} has no cell {cell_name}")

    labels = []
    pin_shapes = {}
    for name, layers in purposes.items():
        for purpose, (number, datatype) in layers.items():
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            shapes = cell.shapes(index)
            for text in shapes.each(db.Shapes.STexts):
                position = text.text_trans.disp
                labels.append((text.text_string, name, purpose, db.Point(position.x, position.y)))
            if purpose == "PIN":
                pin_shapes[name] = db.Region(shapes)
    return layout.dbu, labels, pin_shapes, cell.bbox()


def microns(point, dbu):
    return f"({point.x * dbu:.3f}, {point.y * dbu:.3f})"


def under(region, point):
    if region is None:
        return False
    probe = db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
    return not region.interacting(probe).is_empty()


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def check(lef_path, gds_path, tech_file):
    purposes = layer_map(tech_file)
    macro, size, pins = read_lef(lef_path)
    dbu, labels, pin_shapes, extent = read_gds(gds_path, macro, purposes)
    to_gds = db.VCplxTrans(1.0 / dbu)
    pins = {name: [(layer, shape.transformed(to_gds)) for layer, shape in shapes] for name, shapes in pins.items()}

    faults = []
    print(f"{macro}: {len(pins)} LEF pins, {len(labels)} GDS labels in {gds_path}")

    # Labels by pin
    found = {}
    for name, layer, purpose, position in labels:
        if name not in pins:
            faults.append(f"label {name} on {layer}.{purpose} at {microns(position, dbu)} is not a LEF pin")
            continue
        shapes = [shape for shape_layer, shape in pins[name] if shape_layer == layer]
        if not any(shape.inside(position) for shape in shapes):
            found.setdefault(name, []).append((layer, position, "outside"))
        elif not under(pin_shapes.get(layer), position):
            found.setdefault(name, []).append((layer, position, "bare"))
        else:
            found.setdefault(name, []).append((layer, position, "ok"))

    # Every LEF pin labelled within its shapes
    for name in sorted(pins):
        layers = sorted({layer for layer, _ in pins[name]})
        missing = [layer for layer in layers if layer not in purposes]
        if missing:
            faults.append(f"pin {name} is on {' '.join(missing)}, which the layer map lacks")
            continue
        placed = found.get(name, [])
        good = [(layer, position) for layer, position, state in placed if state == "ok"]
        for layer, position, state in placed:
            where = f"{layer} at {microns(position, dbu)}"
            if state == "outside":
                box = pins[name][0][1].bbox()
                faults.append(f"pin {name}: label on {where} lies outside the LEF shape, which is on "
                              f"{pins[name][0][0]} at {microns(box.center(), dbu)}")
            elif state == "bare":
                faults.append(f"pin {name}: label on {where} has no GDS pin shape under it")
        if not placed:
            faults.append(f"pin {name} on {' '.join(layers)} has no label in the GDS")
        elif good and len(good) == len(placed):
            layer, position = good[0]
            print(f"{name:<24} {layer:<4} {microns(position, dbu):>22}  ok")

    # Outline
    if size is not None:
        width, height = extent.width() * dbu, extent.height() * dbu
        if abs(width - size[0]) > dbu or abs(height - size[1]) > dbu:
            faults.append(f"LEF size {size[0]:g} x {size[1]:g} differs from the GDS extent {width:g} x {height:g}")
    return macro, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True)
    options = parser.parse_args()

    try:
        macro, faults = check(options.lef, options.gds, options.tech)
    except Exception as error:
        print(f"FAIL check-lef: {options.lef}: {error}")
        return 1
    for fault in faults:
        print(f"FAIL {macro}: {fault}")
    if faults:
        print(f"FAIL check-lef {macro}: {len(faults)} faults")
        return 1
    print(f"PASS check-lef {macro}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
