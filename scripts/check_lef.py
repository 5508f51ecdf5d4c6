#!/usr/bin/env python3
"""Abstract LEF check against the routed DEF."""

import argparse
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")


def read_def(path):
    """Die outline and pins of the DEF, read up to the end of its PINS section."""
    units = 1000
    outline = []
    pins = {}
    section = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                outline = [(x / units, y / units) for x, y in points]
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                section.append(line)
    for entry in " ".join(section).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
        }
    return outline, pins


def read_lef(path):
    """Size, pins and obstructions of the one macro in the LEF."""
    macro = {"size": None, "pins": {}, "obstructions": [], "polygons": 0}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "END" and len(words) == 2 and pin is not None:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "RECT":
                numbers = [float(value) for value in words[1:] if re.match(r"^-?[\d.]+$", value)]
                shape = (layer, tuple(numbers[-4:]))
                if in_obstruction:
                    macro["obstructions"].append(shape)
                elif pin is not None:
                    pin["shapes"].append(shape)
            elif words[0] == "POLYGON" and in_obstruction:
                macro["polygons"] += 1
    return macro


def inside(x, y, outline):
    """Whether a point lies inside the polygon, by ray casting."""
    result = False
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            result = not result
    return result


def area_outside(rect, outline):
    """Area of a rectangle that lies outside the rectilinear polygon."""
    left, bottom, right, top = rect
    xs = sorted({left, right} | {x for x, _ in outline if left < x < right})
    ys = sorted({bottom, top} | {y for _, y in outline if bottom < y < top})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if not inside((x1 + x2) / 2, (y1 + y2) / 2, outline):
                area += (x2 - x1) * (y2 - y1)
    return area


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, what):
        print(("pass  " if condition else "FAIL  ") + what)
        if not condition:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    args = parser.parse_args()

    # Read both views
    print(f"Reading {args.def_file}")
    outline, ports = read_def(args.def_file)
    print(f"Reading {args.lef}")
    macro = read_lef(args.lef)
    check = Check()
    check.expect(len(outline) >= 4, f"die outline has {len(outline)} corners")
    if len(outline) < 4:
        print("1 failed")
        return 1

    # Compare the size with the outline's bounding box
    width = max(x for x, _ in outline) - min(x for x, _ in outline)
    height = max(y for _, y in outline) - min(y for _, y in outline)
    size = macro["size"] or (0.0, 0.0)
    check.expect(abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
                 f"size {size[0]} x {size[1]} um matches the die, {width:g} x {height:g} um")

    # Match every port of the block, signal and supply
    print("-- pins")
    signals = [name for name, port in ports.items() if port["use"] not in SUPPLY_USES]
    missing = [name for name in signals if name not in macro["pins"]]
    check.expect(not missing, f"{len(signals) - len(missing)} of {len(signals)} signal pins in the LEF"
                 + (f", missing: {' '.join(missing[:8])}" if missing else ""))
    wrong = [name for name in signals if name in macro["pins"]
             and (macro["pins"][name]["direction"] != ports[name]["direction"] or not macro["pins"][name]["shapes"])]
    check.expect(not wrong, "signal pins keep their direction and shapes"
                 + (f", wrong: {' '.join(wrong[:8])}" if wrong else ""))
    extra = [name for name in macro["pins"] if name not in ports]
    check.expect(not extra, "no pin that the block lacks" + (f", extra: {' '.join(extra[:8])}" if extra else ""))
    for name, port in ports.items():
        if port["use"] in SUPPLY_USES:
            pin = macro["pins"].get(name, {"use": "no pin", "shapes": []})
            layers = " ".join(sorted({layer for layer, _ in pin["shapes"]})) or "no layer"
            check.expect(pin["use"] == port["use"] and pin["shapes"],
                         f"supply pin {name}: USE {pin['use']} in the LEF and {port['use']} in the DEF,"
                         f" {len(pin['shapes'])} shapes on {layers}")
    outside_pins = [name for name, pin in macro["pins"].items()
                    if any(area_outside(rect, outline) > 1e-9 for _, rect in pin["shapes"])]
    check.expect(not outside_pins, "every pin shape lies inside the outline"
                 + (f", outside: {' '.join(outside_pins[:8])}" if outside_pins else ""))

    # Keep every obstruction inside the outline, so out of the notch
    print("-- obstructions")
    if macro["polygons"]:
        check.expect(False, f"{macro['polygons']} polygon obstructions, which this check does not read")
    layers = {}
    for layer, rect in macro["obstructions"]:
        counts = layers.setdefault(layer, [0, 0.0])
        counts[0] += 1
        counts[1] += area_outside(rect, outline)
    for layer, (count, area) in layers.items():
        check.expect(area < 1e-6, f"{layer}: {count} rectangles, {area:.1f} um2 outside the outline")
    check.expect(bool(layers), f"obstructions on {len(layers)} layers")

    print(f"{check.failures} failed" if check.failures else "LEF checks passed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
