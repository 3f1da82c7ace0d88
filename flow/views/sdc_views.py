"""Standalone SDC of one level and mode, with the port budgets as numbers and a comment on each group."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from fnmatch import fnmatch
from pathlib import Path

HERE = Path(__file__).resolve().parent

MODES = {"func": "functional mode", "bist": "memory BIST", "shift": "scan shift"}

# port groups: names, label, the party on the other side of the pin
PORTS = {
    "ssc_part": [
        (("dl_valid", "dl_type", "dl_data"), "deal inputs", "the top's deal logic"),
        (("dl_ready",), "deal output", "the top's deal logic"),
        (("xv_in", "xa_in"), "exchange inputs", "the neighbouring partition or the top's seam registers"),
        (("xv_out", "xa_out"), "exchange outputs", "the neighbouring partition or the top's seam registers"),
        (("mg_valid", "mg_data"), "merge outputs", "the top's merge logic"),
        (("bist_en", "bist_men", "bist_wen", "bist_addr", "bist_value"), "BIST inputs",
         "the top's BIST controller and its bist_mode pin"),
        (("bist_fail",), "BIST outputs", "the top's BIST controller"),
        (("scan_en", "scan_in"), "scan inputs", "the top's scan pins"),
        (("scan_out",), "scan outputs", "the top's scan pins"),
        (("rst_n",), "reset input", "the top's reset synchronizer"),
        (("lower_on_xv",), "strap input", "the top's tie"),
    ],
    "ssc_top": [
        (("in_valid", "in_data"), "sweep buffer inputs", "the sweep buffer"),
        (("in_ready",), "sweep buffer output", "the sweep buffer"),
        (("out_valid", "out_data"), "scan converter outputs", "the scan converter"),
        (("scan_en", "test_mode", "bist_mode", "scan_in"), "test and BIST inputs", "the tester"),
        (("scan_out", "bist_done", "bist_fail"), "test and BIST outputs", "the tester"),
        (("rst_n",), "reset input", "the reset source"),
    ],
}

BUDGET = {
    "input": "Of the {period} ns period, {max} ns go to the launch and wire in {party} (max), and "
             "the fastest path may arrive {min} ns after the reference clock edge (min).",
    "output": "Of the {period} ns period, {max} ns go to the wire and setup in {party} (max), and "
              "the data must be held {hold} ns after the reference clock edge (min).",
}

# case analysis: (port, value) and what it sets up
CASES = {
    "ssc_part": {
        ("scan_en", "0"): "no scan shift",
        ("scan_en", "1"): "scan shift, which also closes the banks' clock gates",
        ("bist_en", "0"): "BIST port of every bank off",
        ("bist_en", "1"): "BIST port selected, static from reset on",
    },
    "ssc_top": {
        ("scan_en", "0"): "no scan shift",
        ("scan_en", "1"): "scan shift",
        ("test_mode", "0"): "reset released through the synchronizer",
        ("test_mode", "1"): "reset pin straight to every register",
        ("bist_mode", "0"): "BIST off",
        ("bist_mode", "1"): "March test with the BIST port selected",
    },
}

# exceptions: a pattern on the written statement and the reason for it
EXCEPTIONS = {
    "ssc_part": [
        (r"set_false_path -from \[get_ports \{lower_on_xv\}\] -to ",
         "The strap is tied at the top and never switches, so its path through the exchange "
         "output mux to xv_out and xa_out carries no data."),
    ],
    "ssc_top": [
        (r"set_max_delay .*-ignore_clock_latency .*-from \[get_ports \{rst_n\}\]",
         "With test_mode = 0, rst_n is asserted asynchronously and released through the "
         "two-flop synchronizer, so its path to the synchronizer gets a bound of one period "
         "with the port budget taken from it, and clock latency left out at both ends."),
        (r"set_false_path -hold .*-from \[get_ports \{rst_n\}\]",
         "A release close to the clock edge can leave the synchronizer's first stage "
         "metastable, and the second stage resolves it, so the removal check means nothing."),
    ],
}

# Asynchronous inputs: where a mode bounds one with set_max_delay -ignore_clock_latency,
# its delay counts from the clock edge at the port, apart from the other ports.
ASYNCHRONOUS = {"ssc_part": set(), "ssc_top": {"rst_n"}}
ASYNCHRONOUS_BUDGET = ("Asserted at any time and released through the synchronizer: the "
                       "delay counts from the clock edge at the {clock} port, and the bound "
                       "below gives the path {bound} ns.")

SECTIONS = {
    "create_clock": "clock", "set_clock_uncertainty": "clock", "set_propagated_clock": "clock",
    "set_timing_derate": "derates",
    "set_driving_cell": "drivers and loads", "set_load": "drivers and loads",
}
EXCEPTION_COMMANDS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
                      "set_disable_timing", "set_clock_groups"}

PORT_DELAY = re.compile(r"(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\]"
                        r"(?: -(min|max))?(?: -add_delay)?(?: -reference_pin \[get_pins \{(\S+)\}\])?"
                        r" \[get_ports \{(\S+)\}\]")
CASE = re.compile(r"set_case_analysis (0|1) \[get_ports \{(\S+)\}\]")


class Unparsed(Exception):
    pass


def statements(path):
    """Statements of a written SDC as {normalized text: written text}, comments dropped."""
    found, pending = {}, []
    for line in Path(path).read_text().splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        pending.append(line)
        if line.endswith("\\"):
            continue
        text = " ".join(" ".join(part.rstrip("\\") for part in pending).split())
        if text in found:
            raise Unparsed(f"{path}: statement written twice: {text[:200]}")
        found[text] = "\n".join(pending)
        pending = []
    if pending:
        raise Unparsed(f"{path}: statement left open at the end")
    return found


def number(text):
    value = f"{float(text) + 0.0:.4f}".rstrip("0")
    return value + "0" if value.endswith(".") else value


def port_group(design, port):
    base = re.sub(r"\[\d+\]$", "", port)
    for index, (names, _, _) in enumerate(PORTS[design]):
        if any(fnmatch(base, name) for name in names):
            return index
    raise Unparsed(f"port {port} is in no group of the table")


def arrange(design, mode, source, raw, means):
    """The standalone file: header, sections in a fixed order, every group and exception commented."""
    sections = {"clock": [], "derates": [], "drivers and loads": []}
    cases, exceptions, delays, design_line = [], [], {}, None
    period = None
    for statement, written in raw.items():
        command = statement.split()[0]
        if command == "current_design":
            design_line = statement
        elif command in SECTIONS:
            sections[SECTIONS[command]].append(written)
            if command == "create_clock":
                period = number(re.search(r"-period (\S+)", statement).group(1))
        elif command == "set_case_analysis":
            match = CASE.fullmatch(statement)
            if not match or (match.group(2), match.group(1)) not in CASES[design]:
                raise Unparsed(f"case analysis without a reason in the table: {statement}")
            cases.append((CASES[design][(match.group(2), match.group(1))], written))
        elif command in EXCEPTION_COMMANDS:
            reasons = [reason for pattern, reason in EXCEPTIONS[design] if re.match(pattern, statement)]
            if len(reasons) != 1:
                raise Unparsed(f"exception with {len(reasons)} reasons in the table: {statement[:200]}")
            exceptions.append((reasons[0], written))
        elif command in ("set_input_delay", "set_output_delay"):
            match = PORT_DELAY.fullmatch(statement)
            if not match:
                raise Unparsed(f"port delay not understood: {statement}")
            kind, value, clock, side, reference, port = match.groups()
            entry = delays.setdefault((kind, port), {"clock": clock, "reference": reference, "lines": []})
            if (entry["clock"], entry["reference"]) != (clock, reference):
                raise Unparsed(f"{port} has delays against two clocks or references")
            for limit in ([side] if side else ["min", "max"]):
                entry[limit] = value
            entry["lines"].append(written)
        else:
            raise Unparsed(f"statement not in the tables: {statement[:200]}")
    if design_line != f"current_design {design}" or period is None or not delays:
        raise Unparsed("no current_design, clock or port delays")

    bounded = {port for port in ASYNCHRONOUS[design]
               if any(statement.startswith("set_max_delay") and "-ignore_clock_latency" in statement
                      and f"-from [get_ports {{{port}}}]" in statement for statement in raw)}
    for (kind, port), entry in delays.items():
        if port in bounded and entry["reference"] is not None:
            raise Unparsed(f"{port} is bounded as an asynchronous input but counts from a reference pin")
    references = {(entry["clock"], entry["reference"]) for (kind, port), entry in delays.items()
                  if port not in bounded}
    if len(references) != 1:
        raise Unparsed(f"the port delays count from {len(references)} references")
    clock, reference = references.pop()
    means_text = ", ".join(f"{float(value):.3f} ns {corner}" for corner, value in means)

    grade = os.environ.get("GRADE", "")
    lines = [f"# {design} constraints, {MODES.get(mode, mode)}, {grade} grade at {period} ns, for chip integration"]
    lines += [f"# {line}" for line in wrap(
        f"Generated by flow/views/sdc_views.py from {source} on the final netlist, with sign-off's "
        "extraction at every corner, and written by OpenSTA (write_sdc). It is written again by "
        "make views and should not be edited.")]
    lines.append("#")
    if reference:
        text = (f"Port delays count from the {clock} arrival at the reference pin {reference}, the "
                "register nearest the mean arrival of all registers at every corner, picked in the "
                "same way as in sign-off's timing. "
                f"After the clock edge at the {clock} port that mean is {means_text}. To count from "
                "the port's clock edge instead, add it to the input delays and subtract it from the "
                "output delays.")
    else:
        text = f"Port delays count from the clock edge at the {clock} port."
    lines += [f"# {line}" for line in wrap(text)]
    lines += ["", design_line]
    for title in ("clock", "derates", "drivers and loads"):
        lines += ["", f"# {title}"] + sections[title]
    if cases:
        lines += ["", "# mode"]
        for reason, statement in cases:
            lines += [f"# {reason}", statement]

    grouped = {}
    for (kind, port), entry in delays.items():
        if "min" not in entry or "max" not in entry:
            raise Unparsed(f"{port} lacks a min or max delay")
        key = (port_group(design, port), kind, entry["max"], entry["min"], port in bounded)
        grouped.setdefault(key, []).extend(entry["lines"])
    for (index, kind, high, low, asynchronous), group in sorted(grouped.items()):
        _, label, party = PORTS[design][index]
        direction = "input" if kind == "set_input_delay" else "output"
        text = BUDGET[direction].format(party=party, max=number(high), min=number(low),
                                        hold=number(-float(low)), period=period)
        if asynchronous:
            text = ASYNCHRONOUS_BUDGET.format(clock=clock, bound=number(float(period) - float(high)))
        lines += ["", f"# {label}"] + [f"# {line}" for line in wrap(text)] + group

    if exceptions:
        lines += ["", "# exceptions"]
        for reason, statement in exceptions:
            lines += [f"# {line}" for line in wrap(reason)] + [statement]
    return "\n".join(lines) + "\n"


def wrap(text, width=88):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line]


def complaints_in(text):
    return [line for line in text.splitlines() if re.search(r"\b(warning|error)\b", line, re.I)]


def run(command, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, choices=sorted(PORTS))
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBS", "SPEF"))
    parser.add_argument("--readback-libs", required=True)
    parser.add_argument("--readback-netlist", help="default: --netlist")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stem = f"{args.design}_{args.mode}"
    out = Path(args.out_dir) / f"{stem}.sdc"
    out.parent.mkdir(parents=True, exist_ok=True)
    raw, means_file, rewritten = work / f"{stem}.raw.sdc", work / f"{stem}.means", work / f"{stem}.reread.sdc"
    candidate = work / f"{stem}.sdc"
    for stale in (raw, means_file, rewritten, candidate, out):
        stale.unlink(missing_ok=True)
    readback_netlist = args.readback_netlist or args.netlist
    for path in [args.sdc, args.netlist, readback_netlist] + [corner[2] for corner in args.corner]:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            print(f"FAIL {path}: missing or empty\nSDC VIEW {stem} FAIL")
            return 1

    # mode SDC on the final layout
    environment = {"VIEWS_LEFS": args.lefs, "VIEWS_NETLIST": args.netlist, "VIEWS_DESIGN": args.design,
                   "VIEWS_MODE_SDC": args.sdc, "VIEWS_RAW_SDC": str(raw), "VIEWS_MEANS": str(means_file),
                   "VIEWS_CORNERS": " ".join(corner[0] for corner in args.corner)}
    for name, libs, spef in args.corner:
        environment[f"VIEWS_LIBS_{name}"] = libs
        environment[f"VIEWS_SPEF_{name}"] = spef
    log = work / f"{stem}.write.log"
    status = run([args.openroad, "-exit", "-no_splash", "-threads", args.threads, str(HERE / "sdc_write.tcl")],
                 environment, log)
    if status or not raw.is_file() or not means_file.is_file():
        print(f"FAIL openroad exited with {status}, see {log}\nSDC VIEW {stem} FAIL")
        return 1

    # A name in the mode SDC that matches nothing would silently drop out of the view.
    complaints = complaints_in(log.read_text())
    if complaints:
        print("\n".join(f"FAIL {log.name}: {line}" for line in complaints[:10]) + f"\nSDC VIEW {stem} FAIL")
        return 1
    means = [line.split() for line in means_file.read_text().splitlines()]

    try:
        written = statements(raw)
        candidate.write_text(arrange(args.design, args.mode, args.sdc, written, means))
    except Unparsed as error:
        print(f"FAIL {error}\nSDC VIEW {stem} FAIL")
        return 1

    # read back alone
    log = work / f"{stem}.reread.log"
    status = run([args.sta, "-no_splash", "-exit", str(HERE / "sdc_readback.tcl")],
                 {"VIEWS_LIBS": args.readback_libs, "VIEWS_NETLIST": readback_netlist, "VIEWS_DESIGN": args.design,
                  "VIEWS_SDC": str(candidate), "VIEWS_REWRITTEN_SDC": str(rewritten)}, log)
    text = log.read_text()
    failures = [f"read-back: {line}" for line in complaints_in(text)[:10]]
    if status or "VIEWS SDC READ END" not in text or not rewritten.is_file():
        failures.append(f"the read-back did not finish (exit {status}), see {log}")
    else:
        try:
            again = statements(rewritten)
        except Unparsed as error:
            again = {}
            failures.append(f"read back: {error}")
        if again and sorted(again) != sorted(written):
            missing = sorted(set(written) - set(again))
            added = sorted(set(again) - set(written))
            failures.append(f"read back, {len(missing)} statements went missing and {len(added)} appeared, "
                            f"for example {(missing + added)[:2]}")

    delays = sum(statement.split()[0] in ("set_input_delay", "set_output_delay") for statement in written)
    print(f"{out.name}: {len(written)} statements, {delays} port delays, mean arrival "
          f"{' '.join(f'{corner} {float(value):.3f}' for corner, value in means)} ns, "
          f"read back {'cleanly' if not failures else 'with faults'}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"SDC VIEW {stem}", "FAIL" if failures else "PASS")
    if failures:
        return 1
    shutil.copyfile(candidate, out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
