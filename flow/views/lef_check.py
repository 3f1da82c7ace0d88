"""Pins of a block's abstract against the ports of its netlist."""

import argparse
import re
import sys
from pathlib import Path


def netlist_ports(path, design):
    text = Path(path).read_text()
    header = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\);(.*?)^\s*(wire|reg|supply|[a-zA-Z_]\w*\s+\S+\s*\()",
                       text, re.S | re.M)
    if not header:
        raise SystemExit(f"FAIL {path}: no module {design}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                header.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update({f"{name}[{bit}]": direction for bit in range(low, high + 1)})
            else:
                ports[name] = direction
    return ports


def lef_pins(path, design):
    """{pin: (use, direction, [(layer, x1, y1, x2, y2)])}, the macro's size and its obstruction layers."""
    pins, size, obstructions = {}, None, set()
    macro = pin = layer = None
    in_obs = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif macro != design:
            continue
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN" and not in_obs:
            pin = words[1]
            pins[pin] = ["", "", []]
        elif key == "OBS":
            in_obs = True
        elif key == "USE" and pin:
            pins[pin][0] = words[1]
        elif key == "DIRECTION" and pin:
            pins[pin][1] = words[1]
        elif key == "LAYER":
            layer = words[1]
            if in_obs:
                obstructions.add(layer)
        elif key == "RECT" and pin and not in_obs:
            if len(words) != 5:
                raise SystemExit(f"FAIL {path}:{number}: unparsed RECT")
            pins[pin][2].append((layer, *map(float, words[1:])))
        elif key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "END" and in_obs and len(words) == 1 and pin is None:
            in_obs = False
    if macro is None or size is None:
        raise SystemExit(f"FAIL {path}: no MACRO {design} with a SIZE")
    return pins, size, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--edge", choices=["south", "east", "north", "west"], required=True)
    parser.add_argument("--supplies", default="VDD:POWER VSS:GROUND")
    args = parser.parse_args()

    ports = netlist_ports(args.netlist, args.design)
    pins, size, obstructions = lef_pins(args.lef, args.design)
    failures = []
    on_edge = {"south": lambda rect: rect[2] == 0.0, "west": lambda rect: rect[1] == 0.0,
               "north": lambda rect: rect[4] == size[1], "east": lambda rect: rect[3] == size[0]}[args.edge]

    signal = {name for name, (use, _, _) in pins.items() if use == "SIGNAL"}
    for name in sorted(set(ports) - signal):
        failures.append(f"port {name} of the netlist has no signal pin")
    for name in sorted(signal - set(ports)):
        failures.append(f"signal pin {name} is no port of the netlist")
    for name in sorted(signal & set(ports)):
        use, direction, rects = pins[name]
        if direction.lower() != ports[name]:
            failures.append(f"pin {name} is {direction}, the netlist has {ports[name]}")
        if not rects:
            failures.append(f"pin {name} has no shape")
        elif not any(on_edge(rect) for rect in rects):
            failures.append(f"pin {name} does not reach the {args.edge} edge")

    for entry in args.supplies.split():
        name, use = entry.split(":")
        if name not in pins:
            failures.append(f"no supply pin {name}")
        elif pins[name][0] != use or not pins[name][2]:
            failures.append(f"supply pin {name}: USE {pins[name][0] or 'missing'}, {len(pins[name][2])} shapes")

    if not obstructions:
        failures.append("no obstructions")

    supplies = {name: (pins[name][0], len(pins[name][2]), sorted({rect[0] for rect in pins[name][2]}))
                for name in pins if name not in signal}
    print(f"{Path(args.lef).name}: {args.design} {size[0]} by {size[1]} um, {len(signal)} signal pins "
          f"for {len(ports)} netlist ports, supplies {supplies}, obstructions on {', '.join(sorted(obstructions))}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL ... {len(failures) - 20} more")
    print("LEF CHECK", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
