#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lef.py: block abstract against netlist and pin plan
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from views import CheckError, netlist_ports, report, tcl_list, tcl_scalar, tcl_value

DESIGN = "drizzly_ptd"
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
EPSILON = 1e-6

# Pin plan: port, edge and layer. Vertical layer on horizontal edges,
# horizontal layer on vertical edges.
EDGE_LAYERS = {"south": "Metal2", "notch_south": "Metal2", "west": "Metal3", "notch_west": "Metal3"}


def planned_edge(port):
    match = re.fullmatch(r"seg_data\[(\d+)\]", port)
    if match:
        return "notch_south" if int(match.group(1)) < 440 else "notch_west"
    if port == "seg_frame":
        return "notch_west"
    if re.fullmatch(r"trk_.*|clk_core|rst_core_n", port):
        return "south"
    if re.fullmatch(r"h.*|scan_.*|test_mode", port):
        return "west"
    return None


def read_lef(path):
    macro = {"pins": {}, "obs": [], "size": None}
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            words = raw.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif keyword == "RECT":
                values = [float(value) for value in words[1:5]]
                if section == "pin":
                    pin["shapes"].append((layer, *values))
                elif section == "obs":
                    macro["obs"].append((layer, *values))
                else:
                    raise CheckError(f"{path}:{number}: RECT outside a pin or OBS")
            elif keyword in ("POLYGON", "VIA"):
                raise CheckError(f"{path}:{number}: {keyword} is not read by this check")
            elif keyword == "END" and len(words) > 1 and section == "pin" and pin is not None \
                    and words[1] in macro["pins"]:
                section = None
            elif keyword == "END" and len(words) == 1 and section == "obs":
                section = None
    if macro["size"] is None:
        raise CheckError(f"{path}: no SIZE")
    return macro


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    options = parser.parse_args()

    try:
        with open(options.settings) as settings_file:
            settings = settings_file.read()
        die = [float(value) for value in tcl_list(tcl_value(settings, "die_outline"))]
        notch = [float(value) for value in tcl_list(tcl_value(settings, "notch_box"))]
        inset = float(tcl_scalar(settings, "notch_pin_inset"))
        ports = netlist_ports(options.netlist, DESIGN)
        macro = read_lef(options.lef)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL input {error}")
        sys.exit(1)

    width = max(die[0::2])
    height = max(die[1::2])
    nx0, ny0 = notch[0], notch[1]
    l_boxes = [(0.0, 0.0, width, ny0), (0.0, ny0, nx0, height)]
    l_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in l_boxes)
    failures = []
    passes = []

    def inside_l(box):
        return abs(sum(overlap(box, l_box) for l_box in l_boxes) - (box[2] - box[0]) * (box[3] - box[1])) < EPSILON

    # Outline
    if abs(macro["size"][0] - width) > EPSILON or abs(macro["size"][1] - height) > EPSILON:
        failures.append(f"outline SIZE {macro['size'][0]:g} x {macro['size'][1]:g}, die {width:g} x {height:g}")
    overlap_boxes = [shape[1:] for shape in macro["obs"] if shape[0] == "OVERLAP"]
    if not all(inside_l(box) for box in overlap_boxes) \
            or abs(sum((b[2] - b[0]) * (b[3] - b[1]) for b in overlap_boxes) - l_area) > 1e-3:
        failures.append("outline OVERLAP boxes do not cover exactly the L")
    else:
        passes.append(f"outline L of {l_area / 1e6:.4f} mm2 in {len(overlap_boxes)} OVERLAP boxes")

    # Obstructions
    notch_obs = [shape for shape in macro["obs"] if overlap(shape[1:], notch) > EPSILON]
    for shape in notch_obs:
        failures.append(f"notch obstructed on {shape[0]} by ({' '.join(f'{v:g}' for v in shape[1:])})")
    if not notch_obs:
        passes.append(f"notch free of {len(macro['obs'])} obstruction boxes")
    chip_shapes = [shape for shape in macro["obs"] if shape[0] == CHIP_LAYER]
    chip_shapes += [(name, *shape) for name, pin in macro["pins"].items()
                    for shape in pin["shapes"] if shape[0] == CHIP_LAYER]
    for shape in chip_shapes:
        failures.append(f"topmetal2 shape {' '.join(str(value) for value in shape)}")
    if not chip_shapes:
        passes.append(f"topmetal2 carries no shape")

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use:
            failures.append(f"supply {name} missing or not USE {use}")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        outside = [shape for shape in pin["shapes"] if not inside_l(shape[1:])]
        if layers != {SUPPLY_LAYER} or outside:
            failures.append(f"supply {name} on {sorted(layers)}, {len(outside)} straps outside the L")
        else:
            passes.append(f"supply {name} {len(pin['shapes'])} straps on {SUPPLY_LAYER}")

    # Signal pins against the netlist
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    for name in missing:
        failures.append(f"pins {name} is a netlist port without a pin")
    for name in extra:
        failures.append(f"pins {name} is a pin without a netlist port")
    if not missing and not extra:
        passes.append(f"pins {len(ports)} signal pins equal the netlist ports")

    # Edges and layers
    edges = {
        "south":       lambda box: box[1] == 0.0 and box[0] >= 0.0 and box[2] <= width,
        "west":        lambda box: box[0] == 0.0 and box[1] >= 0.0 and box[3] <= height,
        "notch_south": lambda box: ny0 - inset - EPSILON <= box[3] <= ny0 + EPSILON and box[0] >= nx0 and box[2] <= width,
        "notch_west":  lambda box: nx0 - inset - EPSILON <= box[2] <= nx0 + EPSILON and box[1] >= ny0 and box[3] <= height,
    }
    placed = {}
    for name in sorted(set(ports) & set(signal_pins)):
        edge = planned_edge(name)
        shapes = signal_pins[name]["shapes"]
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[ports[name]]
        if edge is None:
            failures.append(f"edge {name} is in no row of the pin plan")
        elif not shapes:
            failures.append(f"edge {name} has no shape")
        elif not all(shape[0] == EDGE_LAYERS[edge] and edges[edge](shape[1:]) for shape in shapes):
            shape = shapes[0]
            failures.append(f"edge {name} should be on {edge} in {EDGE_LAYERS[edge]}, is {shape[0]} "
                            f"({' '.join(f'{v:g}' for v in shape[1:])})")
        elif signal_pins[name]["direction"] != direction:
            failures.append(f"edge {name} is {signal_pins[name]['direction']}, the netlist has {direction}")
        else:
            placed[edge] = placed.get(edge, 0) + 1
    for edge, count in sorted(placed.items()):
        passes.append(f"edge {count} pins on {edge} in {EDGE_LAYERS[edge]}")

    report(failures, passes, "check_lef")


if __name__ == "__main__":
    main()
