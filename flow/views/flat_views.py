#!/usr/bin/env python3
"""Flat timing reports and Liberty views of ssc_top assembled with its four partitions."""

import argparse
import concurrent.futures
import datetime
import os
import pathlib
import re
import subprocess
import sys
import textwrap
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
# Timing reads the Liberty files that sign-off reads: the flow platform's copies of the
# cell views (release 0.1.3), and the kit's SRAM views. Sign-off repairs the unit of
# A_DOUT's max_capacitance in the platform's SRAM copies, which leaves them the kit's files
# byte for byte. The library margin reads the kit's own later cell release (0.1.4).
PLATFORM_CELLS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_CELLS = KIT / "sg13g2_stdcell" / "lib"
SRAM = KIT / "sg13g2_sram" / "lib"
CORNERS = {
    "slow": {"spef": "slow_1p08V_125C.spef", "cells": "sg13g2_stdcell_slow_1p08V_125C.lib",
             "sram": "RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib"},
    "typ": {"spef": "typ_1p20V_25C.spef", "cells": "sg13g2_stdcell_typ_1p20V_25C.lib",
            "sram": "RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib"},
    "fast": {"spef": "fast_1p32V_m40C.spef", "cells": "sg13g2_stdcell_fast_1p32V_m40C.lib",
             "sram": "RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib"},
}
MODES = ["func", "bist", "shift"]
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]

# Crossings are timed for setup at the slow corner and for hold at both.
REPORT_CORNERS = {"slow": ["setup", "hold"], "fast": ["hold"]}
CHECK_ORDER = [("setup", "slow"), ("hold", "slow"), ("hold", "fast")]

# ports of ssc_part by interface
INTERFACES = [
    ("deal", ["dl_valid", "dl_type", "dl_data", "dl_ready"]),
    ("xv", ["xv_in", "xv_out"]),
    ("xa", ["xa_in", "xa_out"]),
    ("merge", ["mg_valid", "mg_data"]),
    ("bist", ["bist_en", "bist_men", "bist_wen", "bist_addr", "bist_value", "bist_fail"]),
    ("scan", ["scan_en", "scan_in", "scan_out"]),
    ("reset", ["rst_n"]),
    ("strap", ["lower_on_xv"]),
]
INTERFACE_NAMES = [name for name, _ in INTERFACES]

# States of a crossing without a timed path that the constraints or the structure
# explain. Any other ("unconstrained", "undriven") fails.
EXPLAINED = re.compile(r"^(constant [01]|tied [01]|unloaded|case analysis|false path)$")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("target", choices=["reports", "liberty", "margin"])
    parser.add_argument("--out", required=True, type=pathlib.Path, help="views folder")
    parser.add_argument("--top-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--part-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--top-parasitics", required=True, type=pathlib.Path, help="folder with CORNER.spef")
    parser.add_argument("--part-parasitics", required=True, type=pathlib.Path, help="folder with CORNER.spef")
    parser.add_argument("--flat-parasitics", required=True, type=pathlib.Path,
                        help="folder with the CORNER.spef that join_spef.py wrote from the two above")
    parser.add_argument("--constraints", required=True, type=pathlib.Path, help="folder with MODE.sdc of ssc_top")
    parser.add_argument("--partition-sdc", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    parser.add_argument("--grades", nargs="+", default=[], help="grades of the library margin")
    args = parser.parse_args()
    for name in ("out", "top_netlist", "part_netlist", "top_parasitics", "part_parasitics",
                 "flat_parasitics", "constraints", "partition_sdc"):
        path = getattr(args, name)
        setattr(args, name, path if path.is_absolute() else (pathlib.Path.cwd() / path).resolve())
    args.jobs = max(1, min(args.jobs, 4))
    return args


def libraries(corner, cells=PLATFORM_CELLS):
    return [cells / CORNERS[corner]["cells"], SRAM / CORNERS[corner]["sram"]]


def cell_release(path):
    """The revision in a Liberty file's header, or None."""
    try:
        with open(path, errors="replace") as stream:
            for _, line in zip(range(100), stream):
                found = re.search(r'revision\s*:\s*"\$Revision:\s*([\w.]+)\s*\$"', line)
                if found:
                    return found.group(1)
    except OSError:
        pass
    return None


def inputs_missing(args, corners, modes, cells=PLATFORM_CELLS):
    needed = [args.top_netlist, args.part_netlist, args.partition_sdc]
    needed += [args.constraints / f"{mode}.sdc" for mode in modes]
    for corner in corners:
        needed += libraries(corner, cells)
        needed += [folder / CORNERS[corner]["spef"]
                   for folder in (args.top_parasitics, args.part_parasitics, args.flat_parasitics)]
    return [str(path) for path in needed if not path.is_file() or path.stat().st_size == 0]


def session(name, script, environment, log, timeout):
    """(output, problems) of one sta session; its output goes to log as well."""
    started = time.monotonic()
    environment = dict(os.environ, **environment)
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(script)], cwd=ROOT, env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        text, code = result.stdout, result.returncode
    except FileNotFoundError:
        return "", [f"{name}: sta not found"]
    except subprocess.TimeoutExpired as error:
        text = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        log.write_text(text)
        return text, [f"{name}: no end within {timeout} s, see {log}"]
    log.write_text(text)
    problems = [f"{name}: {line}" for line in text.splitlines() if line.startswith(("FAIL", "Error", "[ERROR", "Warning"))]
    if code != 0 or "SESSION DONE" not in text.splitlines():
        problems.append(f"{name}: stopped early (exit {code}), see {log}")
    print(f"{name}: {time.monotonic() - started:.0f} s{', FAILED' if problems else ''}", flush=True)
    return text, problems


def design_environment(args, corner, cells=PLATFORM_CELLS, design="ssc_top"):
    setting = CORNERS[corner]
    return {"VIEWS_LIBS": " ".join(str(lib) for lib in libraries(corner, cells)),
            "VIEWS_DESIGN": design,
            "VIEWS_TOP_NETLIST": str(args.top_netlist),
            "VIEWS_PART_NETLIST": str(args.part_netlist),
            "VIEWS_SPEF": str((args.flat_parasitics if design == "ssc_top" else args.part_parasitics)
                              / setting["spef"])}


def run_all(jobs, count):
    """Run (name, function) pairs, at most count at once, and return their results by name."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=count) as pool:
        futures = {name: pool.submit(function) for name, function in jobs}
        return {name: future.result() for name, future in futures.items()}


# budgets
def grade_values(name):
    """{variable: value} that constraints/grades/NAME.tcl sets, and problems."""
    values = {}
    grade = ROOT / "constraints" / "grades" / f"{name}.tcl"
    if not grade.is_file():
        return values, [f"input: no grade file {grade} (grade {name!r})"]
    for line in grade.read_text().splitlines():
        found = re.match(r"^set\s+(\w+)\s+([-\d.]+)\s*$", line.strip())
        if found:
            values[found.group(1)] = float(found.group(2))
    return values, []


def partition_budgets(path):
    """{port pattern: {"direction", "max", "min"}} from partition.sdc, with the budgets of the
    grade in GRADE (constraints/grades), and problems."""
    budgets = {}
    values, problems = grade_values(os.environ.get("GRADE", ""))
    if problems:
        return budgets, problems
    delay = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(\$\w+|[-\d.]+)\s+"
                       r"\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        found = re.match(r"^set\s+(\w+)\s+([-\d.]+)\s*$", line)
        if found:
            values[found.group(1)] = float(found.group(2))
            continue
        found = re.match(r"^set\s+(\w+)\s+\$(\w+)\s*$", line)
        if found:
            if found.group(2) not in values:
                problems.append(f"{path}:{number}: ${found.group(2)} is not set before it is used")
            else:
                values[found.group(1)] = values[found.group(2)]
            continue
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        found = delay.match(line)
        if not found:
            problems.append(f"{path}:{number}: unparsed port delay: {line}")
            continue
        direction, side, amount, ports = found.groups()
        if amount.startswith("$"):
            if amount[1:] not in values:
                problems.append(f"{path}:{number}: {amount} is not set before it is used")
                continue
            amount = values[amount[1:]]
        for pattern in ports.strip("{}").split():
            entry = budgets.setdefault(pattern, {"direction": direction})
            entry[side] = float(amount)
    return budgets, problems


def budget_of(budgets, base):
    """The budget of a port, or of bit 0 of a bus; SDC patterns know only * and ?."""
    for pattern, entry in budgets.items():
        expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
        if re.fullmatch(expression, base) or re.fullmatch(expression, base + "[0]"):
            return entry
    return None


def budget_text(budgets, interface, check, receiving):
    """The partition's budget for a crossing: its input delay, or output delay, and both
    for a path from one partition into another."""
    side = "max" if check == "setup" else "min"
    ports = dict(INTERFACES)[interface]
    parts = []
    for direction in (["output", "input"] if receiving == "both" else [receiving]):
        amounts = sorted({budget_of(budgets, base)[side] for base in ports
                          if budget_of(budgets, base)["direction"] == direction})
        if amounts:
            word = "in" if direction == "input" else "out"
            parts.append(f"{word} {side} " + "/".join(f"{amount:.1f}" for amount in amounts))
    return " + ".join(parts)


# reports
SECTIONS = ([f"{check} whole design" for check in ("setup", "hold")]
            + [f"{check} inside {level}" for check in ("setup", "hold") for level in ["top"] + PARTITIONS]
            + [f"crossings of {instance}" for instance in PARTITIONS])


def parse_session(name, text, mode, corner):
    """Records of one report session, and problems."""
    records = {"crossings": [], "taps": [], "registers": []}
    sections = {}
    problems = []
    checks = REPORT_CORNERS[corner]
    number = r"-?\d+\.\d+"
    for line in text.splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind not in ("SECTION", "CROSSING", "TAP", "REGISTERS"):
            continue
        shape = {"SECTION": 3, "CROSSING": 10, "TAP": 4, "REGISTERS": 7}[kind]
        if len(fields) != shape:
            problems.append(f"{name}: unparsed line: {line}")
            continue
        if kind == "SECTION":
            if not fields[2].isdigit():
                problems.append(f"{name}: unparsed line: {line}")
                continue
            sections[fields[1]] = int(fields[2])
        elif kind == "CROSSING":
            check, interface, source, sink, status, slack, port, start, end = fields[1:]
            if check not in checks or interface not in INTERFACE_NAMES \
                    or (status == "slack") != bool(re.fullmatch(number, slack)):
                problems.append(f"{name}: unparsed line: {line}")
                continue
            if status != "slack" and not EXPLAINED.match(status):
                problems.append(f"{name}: {interface} {source} -> {sink} {check}: {status}")
            records["crossings"].append({"mode": mode, "corner": corner, "check": check, "interface": interface,
                                         "from": source, "to": sink, "status": status,
                                         "slack": float(slack) if status == "slack" else None,
                                         "port": port, "start": start, "end": end})
        elif kind == "TAP":
            if not re.fullmatch(number, fields[3]):
                problems.append(f"{name}: unparsed line: {line}")
                continue
            records["taps"].append((fields[1], fields[2], float(fields[3])))
        else:
            if not fields[3].isdigit() or not all(re.fullmatch(number, value) for value in fields[4:]):
                problems.append(f"{name}: unparsed line: {line}")
                continue
            records["registers"].append((fields[1], fields[2], int(fields[3]), *map(float, fields[4:])))

    for section in SECTIONS:
        if section not in sections:
            problems.append(f"{name}: no section '{section}'")
        elif sections[section] == 0:
            problems.append(f"{name}: section '{section}' is empty")
    for instance in PARTITIONS:
        for check in checks:
            found = {row["interface"] for row in records["crossings"]
                     if row["check"] == check and instance in (row["from"], row["to"])}
            for interface in INTERFACE_NAMES:
                if interface not in found:
                    problems.append(f"{name}: no {check} crossing of {interface} at {instance}")
    if mode == "func":
        tapped = {instance for instance, _, _ in records["taps"]}
        for instance in PARTITIONS:
            if instance not in tapped:
                problems.append(f"{name}: no tap of {instance}")
        groups = {(level, kind) for level, kind, *_ in records["registers"]}
        for group in [("top", "flops")] + [(instance, kind) for instance in PARTITIONS for kind in ("flops", "macros")]:
            if group not in groups:
                problems.append(f"{name}: no {group[1]} arrivals in {group[0]}")
    return records, problems


def direction_of(row):
    return f"{row['from']} -> {row['to']}"


def crossing_order(row):
    instance = row["to"] if row["to"] in PARTITIONS else row["from"]
    into = 0 if row["to"] == instance else 1
    return (MODES.index(row["mode"]), PARTITIONS.index(instance), INTERFACE_NAMES.index(row["interface"]),
            into, row["from"], CHECK_ORDER.index((row["check"], row["corner"])))


def table(header, rows):
    widths = [max(len(str(line[index])) for line in [header] + rows) for index in range(len(header))]
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [line(header), line(["-" * width for width in widths])] + [line(cells) for cells in rows]


def source_lines(args):
    cells = libraries("slow")[0]
    return [f"Netlists: {args.top_netlist}, {args.part_netlist}",
            f"Parasitics: {args.flat_parasitics} (per corner), joined from {args.top_parasitics} "
            f"and {args.part_parasitics}",
            f"Liberty: {cells.parent}, cell release {cell_release(cells) or 'unknown'}, SRAM views from {SRAM}",
            f"Constraints: {args.constraints}/{{func,bist,shift}}.sdc, budgets from {args.partition_sdc}",
            f"Written by flow/views/flat_views.py reports on {datetime.datetime.now():%Y-%m-%d %H:%M}."]


def write_crossings(args, rows, budgets, path):
    lines = ["Crossings of the partition boundaries in flat timing of ssc_top", ""]
    lines += source_lines(args)
    lines += ["",
              "Slack is in ns, the worst over every path of the interface in that direction. The budget is",
              "the partition's port delay in partition.sdc, in ns from the mean clock arrival at its",
              "registers. A path from one partition into another uses the sender's output and the",
              "receiver's input budget. Port is the partition port that the worst path crosses.",
              "Where no path is timed the column gives the reason. 'constant' is a value that case",
              "analysis holds at the pins, 'case analysis' a path that such a constant blocks further",
              "on, 'false path' one that an exception of the SDC removes, 'tied' a strap tied in the",
              "top, and 'unloaded' an output that nothing reads.", ""]
    header = ["interface", "direction", "corner", "check", "worst slack", "budget", "port"]
    for mode in MODES:
        cells = []
        for row in sorted((row for row in rows if row["mode"] == mode), key=crossing_order):
            if row["to"] in PARTITIONS and row["from"] in PARTITIONS:
                receiving = "both"
            else:
                receiving = "input" if row["to"] in PARTITIONS else "output"
            slack = f"{row['slack']:.3f}" if row["slack"] is not None else row["status"]
            cells.append([row["interface"], direction_of(row), row["corner"], row["check"], slack,
                          budget_text(budgets, row["interface"], row["check"], receiving), row["port"]])
        lines += [f"{mode} mode", ""] + table(header, cells) + [""]

    # worst of each kind of crossing over the four partitions
    lines += ["Worst over the four partitions", ""]
    worst = {}
    for row in rows:
        if row["slack"] is None:
            continue
        kind = ("partition -> partition" if row["from"] in PARTITIONS and row["to"] in PARTITIONS
                else "top -> partition" if row["to"] in PARTITIONS else "partition -> top")
        key = (MODES.index(row["mode"]), INTERFACE_NAMES.index(row["interface"]), kind,
               CHECK_ORDER.index((row["check"], row["corner"])))
        if key not in worst or row["slack"] < worst[key]["slack"]:
            worst[key] = row
    cells = []
    for key in sorted(worst):
        row = worst[key]
        cells.append([row["mode"], row["interface"], key[2], row["corner"], row["check"], f"{row['slack']:.3f}",
                      direction_of(row)])
    lines += table(["mode", "interface", "crossing", "corner", "check", "worst slack", "at"], cells)
    path.write_text("\n".join(lines) + "\n")


def write_taps(args, found, path):
    lines = ["Clock taps of the H-tree and insertion delay of ssc_top, func mode", ""]
    lines += source_lines(args)
    lines += ["",
              "Times are in ns, the late arrival of the rising clock edge with the SDC's derates. They",
              "count from the edge at the clk port and hold the delay of the port's driving cell",
              "(sg13g2_buf_2 in top.sdc). A tap is the partition's own load on the clk net that enters",
              "it. 'From tap' is the latest register arrival less the partition's tap.", ""]
    for corner in ("slow", "fast"):
        records = found[corner]
        taps = {}
        cells = []
        for instance, pin, value in records["taps"]:
            taps.setdefault(instance, []).append(value)
            cells.append([instance, pin, f"{value:.3f}"])
        tap = {instance: max(values) for instance, values in taps.items()}
        spread = max(tap.values()) - min(tap.values())
        lines += [f"{corner} corner", ""]
        lines += table(["partition", "tap pin", "insertion to tap"], cells)
        lines += ["", f"tap spread {1000 * spread:.0f} ps "
                      f"(earliest {min(tap.values()):.3f}, latest {max(tap.values()):.3f})", ""]
        cells = []
        for level, kind, count, earliest, latest, mean in records["registers"]:
            label = f"{level} {'flip-flops' if kind == 'flops' else 'SRAMs'}"
            from_tap = f"{latest - tap[level]:.3f}" if level in tap else "-"
            cells.append([label, count, f"{earliest:.3f}", f"{latest:.3f}", f"{mean:.3f}", from_tap])
        everything = [entry for entry in records["registers"] if entry[1] == "flops"]
        cells.append(["all flip-flops", sum(entry[2] for entry in everything),
                      f"{min(entry[3] for entry in everything):.3f}", f"{max(entry[4] for entry in everything):.3f}",
                      f"{sum(entry[2] * entry[5] for entry in everything) / sum(entry[2] for entry in everything):.3f}",
                      "-"])
        lines += table(["registers", "count", "earliest", "latest", "mean", "from tap"], cells) + [""]
    path.write_text("\n".join(lines))


def reports(args):
    out = args.out / "reports"
    logs = out / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    for stale in [*out.glob("*.rpt"), *logs.glob("*.log"), out / "crossings_summary.txt", out / "tap_report.txt"]:
        stale.unlink(missing_ok=True)
    problems = [f"input: cannot read {path}" for path in inputs_missing(args, REPORT_CORNERS, MODES)]
    if problems:
        return problems
    budgets, problems = partition_budgets(args.partition_sdc)
    for _, bases in INTERFACES:
        for base in bases:
            entry = budget_of(budgets, base)
            if entry is None or "max" not in entry or "min" not in entry:
                problems.append(f"{args.partition_sdc}: no input or output delay of both sides for {base}")
    if problems:
        return problems

    interfaces = " ".join(f"{name} {{{' '.join(bases)}}}" for name, bases in INTERFACES)
    jobs = []
    for mode in MODES:
        for corner, checks in REPORT_CORNERS.items():
            environment = dict(design_environment(args, corner), VIEWS_MODE=mode, VIEWS_CORNER=corner,
                               VIEWS_SDC=str(args.constraints / f"{mode}.sdc"), VIEWS_OUT=str(out),
                               VIEWS_INTERFACES=interfaces, VIEWS_CROSSING_CHECKS=" ".join(checks))
            name = f"{mode}_{corner}"
            jobs.append((name, lambda name=name, environment=environment:
                         session(name, HERE / "reports.tcl", environment, logs / f"{name}.log", args.timeout)))
    results = run_all(jobs, args.jobs)

    crossings = []
    taps = {}
    for name, (text, found) in results.items():
        problems += found
        if found:
            continue
        mode, corner = name.split("_")
        records, found = parse_session(name, text, mode, corner)
        problems += found
        crossings += records["crossings"]
        if mode == "func":
            taps[corner] = records
        for check in ("setup", "hold", "crossings"):
            report = out / f"{name}_{check}.rpt"
            if not report.is_file() or report.stat().st_size == 0:
                problems.append(f"{name}: no report {report}")
    if problems:
        return problems
    write_crossings(args, crossings, budgets, out / "crossings_summary.txt")
    write_taps(args, taps, out / "tap_report.txt")
    return []


# Liberty views
def liberty(args):
    out = args.out / "lib"
    logs = out / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    problems = [f"input: cannot read {path}" for path in inputs_missing(args, CORNERS, ["func"])]
    if problems:
        return problems

    def view(corner):
        library = f"ssc_top_{corner}"
        view_path = out / f"{library}.lib"
        ports = logs / f"{library}_ports.txt"
        for stale in (view_path, ports):
            stale.unlink(missing_ok=True)
        environment = dict(design_environment(args, corner), VIEWS_SDC=str(args.constraints / "func.sdc"),
                           VIEWS_LIBRARY=library, VIEWS_VIEW=str(view_path), VIEWS_PORTS=str(ports))
        _, found = session(f"{library} write", HERE / "liberty.tcl", environment, logs / f"{library}.log",
                           args.timeout)
        if found:
            return found, ""
        text, found = session(f"{library} check", HERE / "liberty_check.tcl", environment,
                              logs / f"{library}_check.log", args.timeout)
        summary = [line for line in text.splitlines() if line.startswith(("PORTS", "ARCS", "HELD"))]
        if not found and len(summary) != 3:
            found = [f"{library} check: the check printed no summary"]
        return found, "\n".join(f"{library}: {line}" for line in summary)

    results = run_all([(corner, lambda corner=corner: view(corner)) for corner in CORNERS], args.jobs)
    for corner, (found, summary) in results.items():
        problems += found
        if summary:
            print(summary)
    return problems


# library margin
MARGIN_MODES = ["func", "bist"]
LEVELS = {"ssc_part": "ssc_part alone", "ssc_top": "ssc_top flat"}


def parse_margin(name, text):
    """(period, slack, negative endpoints, start, end) of one margin session, and problems."""
    number = r"-?\d+\.\d+"
    lines = [line.split("\t") for line in text.splitlines() if line.startswith("MARGIN")]
    if len(lines) != 1:
        return None, [f"{name}: {len(lines)} figure lines, not one"]
    fields = lines[0]
    if len(fields) != 6 or not re.fullmatch(number, fields[1]) or not re.fullmatch(number, fields[2]) \
            or not fields[3].isdigit() or not all(fields[4:]):
        return None, [f"{name}: unparsed line: {' '.join(fields)}"]
    return (float(fields[1]), float(fields[2]), int(fields[3]), fields[4], fields[5]), []


def margin(args):
    out = args.out / "reports"
    paths = out / "margin"
    logs = out / "logs"
    paths.mkdir(parents=True, exist_ok=True)
    logs.mkdir(parents=True, exist_ok=True)
    summary = out / "library_margin.txt"
    for stale in [summary, *paths.glob("*.rpt"), *logs.glob("margin_*.log")]:
        stale.unlink(missing_ok=True)

    problems = [f"input: cannot read {path}" for path in inputs_missing(args, ["slow"], MARGIN_MODES, KIT_CELLS)]
    problems += [f"input: cannot read {path}" for mode in MARGIN_MODES
                 for path in [args.partition_sdc.parent / f"{mode}.sdc"] if not path.is_file()]
    if not args.grades:
        problems.append("input: no grade given (--grades)")
    periods = {}
    for grade in args.grades:
        values, found = grade_values(grade)
        problems += found
        if not found and "period" not in values:
            problems.append(f"input: constraints/grades/{grade}.tcl sets no period")
        periods[grade] = values.get("period")
    releases = {}
    for cells in (KIT_CELLS, PLATFORM_CELLS):
        path = libraries("slow", cells)[0]
        releases[cells] = cell_release(path)
        if releases[cells] is None and path.is_file():
            problems.append(f"input: no revision line in {path}")
    if problems:
        return problems

    # flat sessions first, since they take about four times as long as the partition's
    jobs = []
    for design in ("ssc_top", "ssc_part"):
        for grade in args.grades:
            for mode in MARGIN_MODES:
                name = f"{design}_{mode}_{grade}"
                sdc = (args.constraints if design == "ssc_top" else args.partition_sdc.parent) / f"{mode}.sdc"
                environment = dict(design_environment(args, "slow", KIT_CELLS, design), GRADE=grade,
                                   VIEWS_SDC=str(sdc), VIEWS_REPORT=str(paths / f"{name}.rpt"))
                jobs.append((name, lambda name=name, environment=environment:
                             session(name, HERE / "margin.tcl", environment, logs / f"margin_{name}.log",
                                     args.timeout)))
    results = run_all(jobs, args.jobs)

    rows = []
    for name, (text, found) in results.items():
        problems += found
        if found:
            continue
        figure, found = parse_margin(name, text)
        problems += found
        if found:
            continue
        design, mode, grade = name.rsplit("_", 2)
        period, slack, negative, start, end = figure
        if abs(period - periods[grade]) > 0.0005:
            problems.append(f"{name}: clk has {period:.3f} ns, the grade {periods[grade]:.3f} ns")
        report = paths / f"{name}.rpt"
        if not report.is_file() or report.stat().st_size == 0:
            problems.append(f"{name}: no report {report}")
        rows.append((design, mode, grade, period, slack, negative, start, end))
    if problems:
        return problems
    rows.sort(key=lambda row: (row[0], args.grades.index(row[2]), MARGIN_MODES.index(row[1])))

    kit, platform = releases[KIT_CELLS], releases[PLATFORM_CELLS]
    lines = [f"Library margin: worst setup slack with the kit's cell release {kit}", ""]
    lines += textwrap.wrap(
        f"Sign-off, the flows and the other views read the flow platform's copies of the cell views "
        f"(release {platform}). Here each level is timed with the kit's own release {kit} instead, at "
        f"the slow corner, on the same final netlists and extraction, in func and bist at the period "
        f"of each grade. The grades share one layout, so the same data serve both. The slack is in "
        f"ns over every path group. No limit applies to these figures: a negative one is setup that "
        f"a move to release {kit} would have to recover, and it does not fail make views.", 88)
    lines += ["",
              f"Cell views: {libraries('slow', KIT_CELLS)[0]}",
              f"SRAM views: {libraries('slow', KIT_CELLS)[1]}",
              f"Partition: {args.part_netlist}, {args.part_parasitics / CORNERS['slow']['spef']}",
              f"Top: {args.top_netlist}, {args.flat_parasitics / CORNERS['slow']['spef']} (both levels, "
              f"joined from {args.top_parasitics} and {args.part_parasitics})",
              f"Constraints: {args.partition_sdc.parent}/{{func,bist}}.sdc, "
              f"{args.constraints}/{{func,bist}}.sdc",
              f"Written by flow/views/flat_views.py margin on {datetime.datetime.now():%Y-%m-%d %H:%M}.", ""]
    cells = [[LEVELS[design], mode, grade, f"{period:.2f}", f"{slack:.3f}", negative, start, end]
             for design, mode, grade, period, slack, negative, start, end in rows]
    lines += table(["level", "mode", "grade", "period", "worst slack", "negative endpoints", "start", "end"],
                   cells)
    lines += ["", "The worst path of each figure, in full, is in margin/LEVEL_MODE_GRADE.rpt."]
    summary.write_text("\n".join(lines) + "\n")

    for design, mode, grade, period, slack, negative, start, end in rows:
        verdict = f"NEGATIVE, {negative} endpoints below zero" if slack < 0 else "positive"
        print(f"library margin {LEVELS[design]} {mode} {period:.2f} ns: {slack:.3f} ns ({verdict}), "
              f"{start} -> {end}")
    worst = min(rows, key=lambda row: row[4])
    print(f"LIBRARY MARGIN with cell release {kit}, slow corner: worst {worst[4]:.3f} ns "
          f"({LEVELS[worst[0]]} {worst[1]} {worst[3]:.2f} ns), "
          f"{sum(row[4] < 0 for row in rows)} of {len(rows)} figures negative, see {summary}")
    return []


def main():
    args = arguments()
    started = time.monotonic()
    problems = {"reports": reports, "liberty": liberty, "margin": margin}[args.target](args)
    for problem in problems:
        print(f"FAIL {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"VIEWS {args.target.upper()} {verdict} in {time.monotonic() - started:.0f} s")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
