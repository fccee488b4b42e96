#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

import klayout.db as kdb

PLANNED_EDGES = [("rx_", "west"), ("tx_", "east"), ("emu_", "north")]
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
SUPPLY_LAYERS = ["M8", "M9"]
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
GRID = 0.001

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def rounded(box):
    return tuple(round(value / GRID) for value in box)


def planned_edge(name):
    for prefix, edge in PLANNED_EDGES:
        if name.startswith(prefix):
            return edge
    return "south"


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    if abs(x0) < GRID:
        return "west"
    if abs(x1 - width) < GRID:
        return "east"
    if abs(y0) < GRID:
        return "south"
    if abs(y1 - height) < GRID:
        return "north"
    return "inside"


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": None, "shapes": []}
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obs:
                    obstructions.setdefault(layer, []).append(box)
                elif pin:
                    pins[pin]["shapes"].append((layer, box))
    return size, pins, obstructions


def read_def(path):
    die = None
    pins = {}
    in_pins = False
    entry = None
    with open(path) as defin:
        for line in defin:
            if line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = values
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    entry = {"shapes": [], "place": None}
                    pins[match.group(1)] = entry
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    entry["shapes"].append((match.group(1), [int(value) for value in match.groups()[1:]]))
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    entry["place"] = (int(match.group(1)), int(match.group(2)), match.group(3))
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    placed = {}
    for name, entry in pins.items():
        x, y, orientation = entry["place"]
        if orientation != "N":
            fail(f"DEF pin {name} has orientation {orientation}, which this check does not turn")
        placed[name] = [(layer, tuple((offset + origin) / units for offset, origin in zip(box, (x, y, x, y))))
                        for layer, box in entry["shapes"]]
    return (width, height), placed


def layer_map(lyt):
    with open(lyt) as tech:
        text = tech.read()
    numbers = {}
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", text):
        numbers[name] = (int(layer), int(datatype))
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lyt", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt"))
    args = parser.parse_args()

    lef_size, lef_pins, obstructions = read_lef(args.lef)
    def_size, def_pins = read_def(args.def_file)
    numbers = layer_map(args.lyt)
    for name in ["DIEAREA", "M4.PIN", "M4.LABEL", "M5.PIN", "M5.LABEL", "M8", "M9.PIN", "M9.LABEL"]:
        if name not in numbers:
            fail(f"layer {name} missing from the layer map in {args.lyt}")
    if failures:
        return 1

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    def gds_layer(name):
        layer, datatype = numbers[name]
        return layout.find_layer(layer, datatype)

    def gds_region(name):
        index = gds_layer(name)
        if index is None:
            return kdb.Region()
        return kdb.Region(top.begin_shapes_rec(index))

    def to_box(box):
        return kdb.Box(*[round(value / dbu) for value in box])

    # outline
    boundary = gds_region("DIEAREA")
    gds_size = None
    if boundary.is_empty():
        fail("the GDS has no outline on its DIEAREA layer")
    else:
        bbox = boundary.bbox()
        gds_size = (bbox.width() * dbu, bbox.height() * dbu)
    print(f"outline LEF {lef_size[0]:.3f} x {lef_size[1]:.3f}, DEF {def_size[0]:.3f} x {def_size[1]:.3f}, "
          f"GDS {gds_size[0]:.3f} x {gds_size[1]:.3f} um" if gds_size else "outline: no GDS outline")
    for label, size in (("DEF", def_size), ("GDS", gds_size)):
        if size and (abs(size[0] - lef_size[0]) > GRID or abs(size[1] - lef_size[1]) > GRID):
            fail(f"LEF size {lef_size} differs from the {label} outline {size}")
    width, height = lef_size

    # signal pins: the floorplan's pins, each on its planned edge and layer
    lef_signals = {name: pin for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    def_signals = {name: shapes for name, shapes in def_pins.items() if name not in ("VDD", "VSS")}
    for name in sorted(set(def_signals) - set(lef_signals)):
        fail(f"floorplan pin {name} is missing from the LEF")
    for name in sorted(set(lef_signals) - set(def_signals)):
        fail(f"LEF pin {name} is not in the floorplan")
    sides = {}
    for name, pin in sorted(lef_signals.items()):
        if len(pin["shapes"]) != 1:
            fail(f"LEF pin {name} has {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, width, height)
        sides[(edge, layer)] = sides.get((edge, layer), 0) + 1
        if edge != planned_edge(name) or layer != EDGE_LAYERS.get(edge):
            fail(f"LEF pin {name} on {layer} at the {edge} edge, planned {EDGE_LAYERS[planned_edge(name)]} at the {planned_edge(name)} edge")
        if name in def_signals:
            floorplan = [(shape_layer, rounded(shape_box)) for shape_layer, shape_box in def_signals[name]]
            if floorplan != [(layer, rounded(box))]:
                fail(f"LEF pin {name} {layer} {box} differs from the floorplan {def_signals[name]}")

    # signal pins in the stream: a label on each pin shape, on the same layer
    gds_labels = {}
    for layer in sorted(set(EDGE_LAYERS.values())) + ["M9"]:
        label_index = gds_layer(f"{layer}.LABEL")
        pin_region = gds_region(f"{layer}.PIN")
        if label_index is None:
            continue
        for shape in top.shapes(label_index).each():
            if not shape.is_text():
                continue
            text = shape.text
            point = kdb.Point(text.x, text.y)
            boxes = [polygon.bbox() for polygon in pin_region.interacting(kdb.Region(kdb.Box(point, point).enlarged(1, 1))).each()]
            gds_labels.setdefault(text.string, []).append((layer, boxes))
    gds_signals = {name: entries for name, entries in gds_labels.items() if name not in ("VDD", "VSS")}
    for name in sorted(set(lef_signals) - set(gds_signals)):
        fail(f"LEF pin {name} has no label in the GDS")
    for name in sorted(set(gds_signals) - set(lef_signals)):
        fail(f"GDS label {name} is no LEF pin")
    for name, entries in sorted(gds_signals.items()):
        if name not in lef_signals or len(lef_signals[name]["shapes"]) != 1:
            continue
        layer, box = lef_signals[name]["shapes"][0]
        if len(entries) != 1 or entries[0][0] != layer or entries[0][1] != [to_box(box)]:
            fail(f"GDS pin {name} {entries} differs from the LEF {layer} {box}")
    for (edge, layer), count in sorted(sides.items()):
        print(f"signal pins {edge:6s} {layer}: {count}")
    print(f"signal pins: LEF {len(lef_signals)}, floorplan {len(def_signals)}, GDS labels {len(gds_signals)}")

    # supply pins: the grid's M8 and M9 straps, as drawn in the stream
    for net in ("VDD", "VSS"):
        if net not in lef_pins:
            fail(f"the LEF has no {net} pin")
            continue
        shapes = lef_pins[net]["shapes"]
        layers = sorted({layer for layer, _ in shapes})
        if layers != SUPPLY_LAYERS:
            fail(f"{net} pins on {layers}, expected {SUPPLY_LAYERS}")
        lef_m9 = sorted(rounded(box) for layer, box in shapes if layer == "M9")
        def_m9 = sorted(rounded(box) for layer, box in def_pins.get(net, []) if layer == "M9")
        if lef_m9 != def_m9:
            fail(f"{net} M9 pins in the LEF ({len(lef_m9)}) differ from the grid's pins in the DEF ({len(def_m9)})")
        print(f"supply {net}: " + ", ".join(f"{sum(1 for layer, _ in shapes if layer == name)} on {name}" for name in SUPPLY_LAYERS))
    for layer in SUPPLY_LAYERS:
        pins = kdb.Region([to_box(box) for net in ("VDD", "VSS") for shape_layer, box in lef_pins.get(net, {"shapes": []})["shapes"]
                           if shape_layer == layer])
        drawn = gds_region("M9.PIN" if layer == "M9" else layer)
        apart = pins ^ drawn
        if not apart.is_empty():
            fail(f"supply pins on {layer} and the GDS shapes there differ over {apart.area() * dbu * dbu:.3f} um2")
    gds_supply = sorted(name for name in gds_labels if name in ("VDD", "VSS"))
    if gds_supply != ["VDD", "VSS"]:
        fail(f"GDS supply labels {gds_supply}")

    # the bump points of the IR analysis lie on a pin of their own net in the LEF and on a pin shape in the GDS
    with open(args.config, "rb") as config:
        sources = tomllib.load(config).get("power", {}).get("sources", {})
    if sorted(sources) != ["VDD", "VSS"]:
        fail(f"{args.config} gives supply sources for {sorted(sources)}")
    gds_m9 = gds_region("M9.PIN")
    for net, points in sorted(sources.items()):
        landed = 0
        for layer, x, y in points:
            boxes = [box for shape_layer, box in lef_pins.get(net, {"shapes": []})["shapes"] if shape_layer == layer]
            on_lef = any(box[0] - GRID <= x <= box[2] + GRID and box[1] - GRID <= y <= box[3] + GRID for box in boxes)
            point = kdb.Point(round(x / dbu), round(y / dbu))
            on_gds = not gds_m9.interacting(kdb.Region(kdb.Box(point, point).enlarged(1, 1))).is_empty()
            if not on_lef or not on_gds:
                fail(f"{net} bump point {layer} ({x}, {y}) lies on no {net} pin in the LEF ({on_lef}) or on no pin in the GDS ({on_gds})")
            else:
                landed += 1
        print(f"bump points {net}: {landed} of {len(points)} on its pins")

    # obstructions cover the outline on the signal layers and nothing else
    if sorted(obstructions) != sorted(OBSTRUCTED_LAYERS):
        fail(f"obstructions on {sorted(obstructions)}, expected {OBSTRUCTED_LAYERS}")
    outline = kdb.Region(to_box((0, 0, width, height)))
    for layer, boxes in sorted(obstructions.items()):
        if not (outline - kdb.Region([to_box(box) for box in boxes])).is_empty():
            fail(f"obstruction on {layer} leaves part of the outline open")
    print(f"obstructions: {', '.join(sorted(obstructions))}")

    if failures:
        print(f"views layout check: FAILED, {len(failures)} faults")
        return 1
    print("views layout check: PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
