#!/usr/bin/env python3
"""Holds a level's spare cells to the spare plan of its flow settings.

Run with OpenROAD's Python from the repository root:
    openroad -python -exit tests/spares/check.py --config flow/ssc_part/config.mk DATABASE
Exits 1 on any miss.
"""

import argparse
import collections
import pathlib
import re
import sys

import odb

ROOT = pathlib.Path(__file__).resolve().parents[2]
SPARE_SETTINGS = ROOT / "flow" / "common" / "spares.mk"
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+?)(?:_(\d+))?$")
# Cells that a logic fix does not change: fillers, diodes, ties, buffers and delay cells.
# The clock tree is left out too.
SKIPPED_PREFIXES = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie", "sg13g2_buf_",
                    "sg13g2_dlygate")
PLACED_STATUSES = {"FIRM", "LOCKED", "FIXED"}
ROW_HEIGHT = 3.78

results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def read_settings(*paths):
    """Literal settings of make files, continuation lines joined."""
    settings = {}
    for path in paths:
        text = re.sub(r"\\\n\s*", " ", path.read_text())
        for line in text.splitlines():
            match = re.match(r"^(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def kind(cell):
    """A cell's kind as the insertion script names it: sg13g2_nand2_1 is nand2."""
    return re.sub(r"_\d+$", "", cell.removeprefix("sg13g2_"))


def plan(settings):
    """Cells of one cluster by kind, and the cell of each kind."""
    names = settings["SPARE_CLUSTER_CELLS"].split() + [settings["SPARE_TIE_CELL"]]
    return collections.Counter(kind(name) for name in names), {kind(name): name for name in names}


def spares(block):
    """Spare instances by cluster number."""
    clusters = collections.defaultdict(list)
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if match:
            clusters[int(match.group(1))].append(inst)
    return clusters


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def clock_cell(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK":
            return True
    return False


def check_plan(block, settings, report=report):
    """Count by kind and cluster, placement status, and the largest distance to a cluster."""
    wanted, cells = plan(settings)
    clusters = spares(block)
    count = int(settings["SPARE_CLUSTERS"])
    report("spare clusters", count > 0 and sorted(clusters) == list(range(count)),
           f"{len(clusters)} clusters, planned {count}")

    rows = int(settings["SPARE_CLUSTER_ROWS"])
    area = 0
    problems = []
    for number, insts in sorted(clusters.items()):
        kinds = collections.Counter(SPARE_NAME.match(inst.getName()).group(2) for inst in insts)
        if kinds != wanted:
            problems.append(f"cluster {number} holds {dict(kinds)}")
        for inst in insts:
            master = inst.getMaster().getName()
            if master != cells.get(SPARE_NAME.match(inst.getName()).group(2)):
                problems.append(f"{inst.getName()} is a {master}")
            if inst.getPlacementStatus() not in PLACED_STATUSES:
                problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
            area += inst.getMaster().getWidth() * inst.getMaster().getHeight()
        boxes = [inst.getBBox() for inst in insts]
        height = (max(box.yMax() for box in boxes) - min(box.yMin() for box in boxes)) / block.getDbUnitsPerMicron()
        if height > rows * ROW_HEIGHT + 0.01:
            problems.append(f"cluster {number} spans {height:.2f} um of rows")
    total = sum(len(insts) for insts in clusters.values())
    kinds = collections.Counter(SPARE_NAME.match(inst.getName()).group(2)
                                for insts in clusters.values() for inst in insts)
    report("spare cells by kind", total > 0 and not problems,
           f"{total} cells, " + ", ".join(f"{kind} {kinds[kind]}" for kind in sorted(kinds))
           + ("; " + "; ".join(problems[:5]) if problems else ""))

    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            cells += master.getWidth() * master.getHeight()
    share = 100 * area / cells if cells else 0
    report("spare area", 1.0 <= share <= 2.0,
           f"{area / 1e6:,.1f} um2, {share:.2f}% of {cells / 1e6:,.0f} um2 of standard cells, planned 1% to 2%")

    centres = []
    for insts in clusters.values():
        points = [centre(inst.getBBox()) for inst in insts]
        centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    limit = float(settings["SPARE_DISTANCE_LIMIT"])
    worst = {True: (0.0, None), False: (0.0, None)}
    dbu = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")) \
                or SPARE_NAME.match(inst.getName()):
            continue
        logic = not master.getName().startswith(SKIPPED_PREFIXES) and not clock_cell(inst)
        x, y = centre(inst.getBBox())
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf")) / dbu
        for kind_of_cell in {logic, False}:
            if distance > worst[kind_of_cell][0]:
                worst[kind_of_cell] = (distance, inst.getName())
    report("spare distance", bool(centres) and worst[True][0] <= limit,
           f"farthest logic cell {worst[True][1]} {worst[True][0]:.1f} um from its nearest cluster (Manhattan), "
           f"limit {limit:g} um; of all cells, {worst[False][1]} at {worst[False][0]:.1f} um")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def scan_loads(net):
    """Whether a net reaches only scan inputs, through buffers and delay cells."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SCD":
            continue
        if name.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            output = inst.findITerm("X")
            if output.getNet() is None or not scan_loads(output.getNet()):
                return False
            continue
        if name.startswith("sg13g2_antenna"):
            continue
        return False
    return all(bterm.getName().startswith("scan_out") for bterm in net.getBTerms())


def check_wiring(block, settings):
    """Every spare input tied, every spare output unloaded, every spare flop clocked,
    reset and scanned."""
    tie_kind = kind(settings["SPARE_TIE_CELL"])
    untied, loaded, flops = [], [], []
    gates = 0
    for number, insts in sorted(spares(block).items()):
        ties = [inst for inst in insts if SPARE_NAME.match(inst.getName()).group(2) == tie_kind]
        tie_net = None
        if len(ties) == 1:
            outputs = [iterm for iterm in ties[0].getITerms() if iterm.isOutputSignal()]
            tie_net = outputs[0].getNet() if outputs else None
        for inst in insts:
            if inst in ties:
                continue
            is_flop = inst.getMaster().findMTerm("CLK") is not None
            gates += not is_flop
            for iterm in inst.getITerms():
                net = iterm.getNet()
                pin = iterm.getMTerm().getName()
                if iterm.isInputSignal():
                    if is_flop and pin in ("CLK", "RESET_B", "SCE", "SCD"):
                        source = driver(net) if net is not None else None
                        if source is None and (net is None or not net.getBTerms()):
                            flops.append(f"{inst.getName()}/{pin} is undriven")
                        elif pin == "CLK" and net.getSigType() != "CLOCK":
                            flops.append(f"{inst.getName()}/CLK is on {net.getName()}, not a clock net")
                        elif pin == "RESET_B" and source is not None and "tie" in source.getInst().getMaster().getName():
                            flops.append(f"{inst.getName()}/RESET_B is tied")
                    elif tie_net is None or net is None or net.getId() != tie_net.getId():
                        untied.append(f"{inst.getName()}/{pin}")
                elif iterm.isOutputSignal() and net is not None:
                    if is_flop:
                        if not scan_loads(net):
                            loaded.append(f"{inst.getName()}/{pin}")
                    elif len(net.getITerms()) > 1 or net.getBTerms():
                        loaded.append(f"{inst.getName()}/{pin}")
    report("spare inputs tied", gates > 0 and not untied,
           f"{len(untied)} inputs of spares not on their cluster's tie" + (": " + ", ".join(untied[:5]) if untied else ""))
    report("spare outputs unloaded", gates > 0 and not loaded,
           f"{len(loaded)} spare outputs loaded (flops: beyond the scan chain)"
           + (": " + ", ".join(loaded[:5]) if loaded else ""))
    report("spare flops", not flops,
           "clock, reset, scan enable and scan input driven on every spare flop" if not flops
           else "; ".join(flops[:5]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", type=pathlib.Path)
    parser.add_argument("--config", type=pathlib.Path, required=True, help="the level's config.mk")
    parser.add_argument("--placed", action="store_true", help="count and distance only")
    args = parser.parse_args()

    for path in (args.database, args.config, SPARE_SETTINGS):
        if not path.is_file():
            raise SystemExit(f"FAIL read: {path} does not exist")
    settings = read_settings(SPARE_SETTINGS, args.config)
    for name in ("SPARE_CLUSTERS", "SPARE_CLUSTER_CELLS", "SPARE_TIE_CELL", "SPARE_CLUSTER_ROWS", "SPARE_DISTANCE_LIMIT"):
        if name not in settings:
            raise SystemExit(f"FAIL settings: {name} is not set")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.database))
    if db.getChip() is None:
        raise SystemExit(f"FAIL read: {args.database} holds no design")
    block = db.getChip().getBlock()

    check_plan(block, settings)
    if not args.placed:
        check_wiring(block, settings)
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
