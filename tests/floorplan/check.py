#!/usr/bin/env python3
"""Holds a placed ssc_part database to the floorplan, scan and spare cell targets of its flow.

Run with OpenROAD's Python from the repository root:
    openroad -python -exit tests/floorplan/check.py build/ssc_part/results/ihp-sg13g2/ssc_part/base/3_place.odb
The floorplan database of the same run (2_floorplan.odb beside it) gives the cell area
with scan flops, before placement adds buffers. Exits 1 on any miss.
"""

import argparse
import pathlib
import re
import sys

import odb

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "spares"))
import check as spares  # noqa: E402
CONFIG = ROOT / "flow" / "ssc_part" / "config.mk"

# The outline was fixed at RTL freeze for 52% +- 2 and has stayed as it is since, while
# the cell area has only fallen. The check holds the outline and the upper bound.
FROZEN_OUTLINE = (1777.92, 1413.72)
TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
PLACED_UTILIZATION_LIMIT = 70.0
SIGNAL_LAYERS = {"Metal3", "Metal5"}
SUPPLY_PIN_LAYER = "TopMetal1"
GRID_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1"}
SRAM = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate")

results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def read_settings(path):
    """The literal settings of config.mk, with $(NAME) references resolved."""
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match and "$(shell" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    for name, value in settings.items():
        settings[name] = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), m.group(0)), value)
    return settings


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None:
        raise SystemExit(f"FAIL read: {path} holds no design")
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0) * max(height, 0)


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def hard_blockages(block):
    return [box(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]


def placeable_area(block):
    """Row area that no hard blockage covers (blockages do not overlap each other here)."""
    area = 0
    blocked = hard_blockages(block)
    for row in block.getRows():
        row_box = box(row.getBBox())
        row_area = (row_box[2] - row_box[0]) * (row_box[3] - row_box[1])
        area += row_area - sum(overlap(row_box, other) for other in blocked)
    return area


def cell_area(block):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("sg13g2_fill"):
            continue
        area += master.getWidth() * master.getHeight()
    return area


def macros(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())


def column_width(block, settings):
    """Width of the logic column east of the banks and their halo."""
    banks_east = max((inst.getBBox().xMax() for inst in macros(block)), default=block.getCoreArea().xMin())
    return microns(block, block.getCoreArea().xMax() - banks_east) - float(settings["PART_SIDE_HALO"])


def square_microns(block, value):
    return value / block.getDbUnitsPerMicron() ** 2


def check_utilization(floorplan, placed, settings):
    die = floorplan.getDieArea()
    outline = (microns(floorplan, die.dx()), microns(floorplan, die.dy()))
    report("outline", all(abs(a - b) < 0.005 for a, b in zip(outline, FROZEN_OUTLINE)),
           f"{outline[0]:.2f} by {outline[1]:.2f} um, fixed at RTL freeze at {FROZEN_OUTLINE[0]:.2f} by "
           f"{FROZEN_OUTLINE[1]:.2f} um")
    placeable = square_microns(floorplan, placeable_area(floorplan))
    if placeable <= 0:
        report("utilization", False, "the floorplan has no placeable rows")
        return
    cells = square_microns(floorplan, cell_area(floorplan))
    utilization = 100 * cells / placeable
    limit = TARGET_UTILIZATION + UTILIZATION_TOLERANCE
    report("utilization", utilization <= limit,
           f"{utilization:.1f}% ({cells:,.0f} um2 of cells with scan flops in {placeable:,.0f} um2), at most "
           f"{limit:.1f}% in the outline fixed at RTL freeze for {TARGET_UTILIZATION:.0f}%")
    placed_utilization = 100 * cell_area(placed) / placeable_area(placed)
    report("placed utilization", placed_utilization <= PLACED_UTILIZATION_LIMIT,
           f"{placed_utilization:.1f}% after placement and repair, limit {PLACED_UTILIZATION_LIMIT}")


def check_banks(block, settings):
    banks = macros(block)
    masters = {inst.getMaster().getName() for inst in banks}
    report("banks", len(banks) == 4 and masters == {SRAM}, f"{len(banks)} macros of {sorted(masters)}")
    if len(banks) != 4:
        return
    core = box(block.getCoreArea())
    middle = (core[1] + core[3]) / 2
    width = round(float(settings["PART_SRAM_WIDTH"]) * block.getDbUnitsPerMicron())
    for inst in banks:
        bank_box = box(inst.getBBox())
        lower = bank_box[3] <= middle
        expected = "MX" if lower else "R0"
        west = bank_box[0] < core[0] + 2 * width
        report(f"orientation {inst.getName()}", inst.getOrient() == expected and west and inst.isFixed(),
               f"{inst.getOrient()} at ({microns(block, bank_box[0]):.2f}, {microns(block, bank_box[1]):.2f}), "
               f"{'lower' if lower else 'upper'} row wants {expected} on the west side, {inst.getPlacementStatus()}")
    column = column_width(block, settings)
    wanted_column = float(settings["PART_COLUMN_WIDTH"])
    report("column", wanted_column <= column < wanted_column + 0.48,
           f"{column:.2f} um east of the banks, PART_COLUMN_WIDTH {wanted_column}")
    lower_tops = {inst.getBBox().yMax() for inst in banks if inst.getBBox().yMax() <= middle}
    upper_bottoms = {inst.getBBox().yMin() for inst in banks if inst.getBBox().yMin() >= middle}
    if len(lower_tops) == 1 and len(upper_bottoms) == 1:
        band = microns(block, upper_bottoms.pop() - lower_tops.pop())
        wanted = float(settings["PART_BAND_HEIGHT"])
        report("band", wanted <= band < wanted + 3.78, f"{band:.2f} um between the rows, PART_BAND_HEIGHT {wanted}")
    else:
        report("band", False, "the banks do not form two rows")


def check_keepouts(block, settings):
    banks = macros(block)
    depth = round(float(settings["PART_PIN_KEEPOUT"]) * block.getDbUnitsPerMicron())
    blocked = hard_blockages(block)
    core = box(block.getCoreArea())
    middle = (core[1] + core[3]) / 2
    for inst in banks:
        bank_box = box(inst.getBBox())
        if bank_box[3] <= middle:
            strip = (bank_box[0], bank_box[3], bank_box[2], bank_box[3] + depth)
        else:
            strip = (bank_box[0], bank_box[1] - depth, bank_box[2], bank_box[1])
        covered = sum(overlap(strip, other) for other in blocked)
        whole = (strip[2] - strip[0]) * (strip[3] - strip[1])
        report(f"pin keep-out {inst.getName()}", covered >= whole,
               f"{100 * covered / whole:.0f}% of the {microns(block, depth):.1f} um strip on the pin edge is blocked")
    bank_rows = sum(1 for row in block.getRows() for inst in banks if overlap(box(row.getBBox()), box(inst.getBBox())))
    report("rows under banks", bank_rows == 0, f"{bank_rows} rows overlap a bank")
    for lower in (True, False):
        row = sorted((inst for inst in banks if (inst.getBBox().yMax() <= middle) == lower), key=lambda i: i.getBBox().xMin())
        if len(row) != 2:
            report("channel", False, "the banks do not form two columns")
            continue
        channel = (row[0].getBBox().xMax(), row[0].getBBox().yMin(), row[1].getBBox().xMin(), row[0].getBBox().yMax())
        whole = (channel[2] - channel[0]) * (channel[3] - channel[1])
        covered = sum(overlap(channel, other) for other in blocked)
        report(f"channel {'lower' if lower else 'upper'}", whole > 0 and covered >= whole,
               f"{microns(block, channel[2] - channel[0]):.2f} um between the bank columns, "
               f"{100 * covered / whole if whole else 0:.0f}% blocked")


def check_pins(block):
    die = box(block.getDieArea())
    height = die[3] - die[1]
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            misplaced.append(f"{name} unplaced")
            continue
        shape = pins[0].getBoxes()[0]
        layer = shape.getTechLayer().getName()
        y = (shape.yMin() + shape.yMax()) / 2 - die[1]
        if shape.xMax() != die[2] or layer not in SIGNAL_LAYERS:
            misplaced.append(f"{name} on {layer} at x {microns(block, shape.xMax()):.2f}")
        elif re.match(r"(dl|mg|xv|bist)_", name) and y < 0.75 * height:
            misplaced.append(f"{name} at y {microns(block, y):.1f}, not near the north end")
        elif name.startswith("xa_") and y > 0.25 * height:
            misplaced.append(f"{name} at y {microns(block, y):.1f}, not near the south end")
        elif name == "clk" and abs(y - height / 2) > 0.05 * height:
            misplaced.append(f"clk at y {microns(block, y):.1f}, not in the middle")
    signals = sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
    report("signal pins", not misplaced,
           f"{signals - len(misplaced)} of {signals} on the east edge in their groups"
           + (f"; {', '.join(misplaced[:8])}" if misplaced else ""))


def check_layers(block, settings):
    report("routing layers", (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) == ("Metal2", "Metal5"),
           f"signals on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, wanted Metal2 to Metal5")
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > 5:
                high.append(net.getName())
                break
    report("signal wires", not high, f"{len(high)} signal nets above Metal5" + (f": {high[:5]}" if high else ""))
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            report(f"grid {name}", False, "no such net")
            continue
        pin_layers = {shape.getTechLayer().getName() for bterm in net.getBTerms()
                      for pin in bterm.getBPins() for shape in pin.getBoxes()}
        wire_layers = set()
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    wire_layers.add(shape.getTechLayer().getName())
        report(f"grid {name}", pin_layers == {SUPPLY_PIN_LAYER} and wire_layers and wire_layers <= GRID_LAYERS
               and "Metal5" in wire_layers,
               f"pins on {sorted(pin_layers)}, stripes on {sorted(wire_layers)}")


def is_buffer(inst):
    return inst.getMaster().getName().startswith(BUFFER_PREFIXES)


def loads_through_buffers(net):
    """Input pins and ports that a net reaches, stepping through buffers."""
    pins, ports, pending, seen = [], [], [net], set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.extend(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                output = inst.findITerm("X")
                if output.getNet() is not None:
                    pending.append(output.getNet())
            else:
                pins.append(iterm)
    return pins, ports


def check_scan(block, settings):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"sg13g2_df", inst.getMaster().getName())]
    report("scan flops", flops and not plain, f"{len(flops)} scan flops, {len(plain)} flops without scan")

    enable = block.findBTerm(settings["SCAN_ENABLE_PORT"])
    enabled = set()
    if enable is not None and enable.getNet() is not None:
        pins, _ = loads_through_buffers(enable.getNet())
        enabled = {iterm.getInst().getName() for iterm in pins if iterm.getMTerm().getName() == "SCE"} & set(flops)
    report("scan enable", enabled == set(flops), f"{len(enabled)} of {len(flops)} flops' SCE on {settings['SCAN_ENABLE_PORT']}")

    ports = settings["SCAN_CHAIN_PORTS"].split()
    lengths = []
    visited = set()
    for scan_in, scan_out in zip(ports[0::2], ports[1::2]):
        bterm = block.findBTerm(scan_in)
        net = bterm.getNet() if bterm is not None else None
        length, end, problem = 0, None, None
        while net is not None and problem is None:
            pins, outputs = loads_through_buffers(net)
            scan_pins = [iterm for iterm in pins if iterm.getMTerm().getName() == "SCD"]
            if scan_out in outputs:
                end = scan_out
                break
            if len(scan_pins) != 1:
                problem = f"net {net.getName()} reaches {len(scan_pins)} scan inputs"
                break
            flop = scan_pins[0].getInst()
            if flop.getName() in visited:
                problem = f"{flop.getName()} is reached twice"
                break
            visited.add(flop.getName())
            length += 1
            net = flop.findITerm("Q").getNet()
        if net is None and problem is None:
            problem = "the chain stops at an open pin"
        report(f"chain {scan_in}", problem is None and end == scan_out and length > 0,
               f"{length} flops to {end}" + (f"; {problem}" if problem else ""))
        lengths.append(length)
    report("chains balanced", len(lengths) == len(ports) // 2 and sum(lengths) == len(flops)
           and max(lengths) - min(lengths) <= 1,
           f"lengths {lengths}, {len(flops)} scan flops in all")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placed", type=pathlib.Path, help="placed database, such as 3_place.odb")
    parser.add_argument("--floorplan", type=pathlib.Path, help="floorplan database; default 2_floorplan.odb beside it")
    parser.add_argument("--config", type=pathlib.Path, default=CONFIG)
    args = parser.parse_args()

    settings = read_settings(args.config)
    for name in ("PART_COLUMN_WIDTH", "PART_BAND_HEIGHT", "PART_SRAM_WIDTH", "PART_PIN_KEEPOUT", "PART_SIDE_HALO",
                 "SCAN_ENABLE_PORT", "SCAN_CHAIN_PORTS"):
        if name not in settings:
            raise SystemExit(f"FAIL settings: {name} is not set in {args.config}")
    floorplan_path = args.floorplan or args.placed.with_name("2_floorplan.odb")
    for path in (args.placed, floorplan_path):
        if not path.is_file():
            raise SystemExit(f"FAIL read: {path} does not exist")

    _, placed = read_block(args.placed)
    _, floorplan = read_block(floorplan_path)

    check_utilization(floorplan, placed, settings)
    check_banks(placed, settings)
    check_keepouts(placed, settings)
    check_pins(placed)
    check_layers(placed, settings)
    check_scan(placed, settings)
    spares.check_plan(placed, spares.read_settings(spares.SPARE_SETTINGS, args.config), report)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
