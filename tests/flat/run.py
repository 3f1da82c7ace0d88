#!/usr/bin/env python3
"""Flat timing of both levels in OpenSTA: every mode at the slow and fast corners.

Run from anywhere; paths are taken from the repository root. The parasitics are one
flat SPEF per corner from flow/views/join_spef.py. The per-level figures of signoff's own
runs are printed beside the flat ones when their report.json is given.
"""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tests" / "flat" / "flat_timing.tcl"
MODES = ["func", "bist", "shift"]
# The Liberty files that sign-off's timing reads: the flow platform's copies of the kit's
# views. The kit's own later release of the cell views (revision 0.1.4 against 0.1.3)
# reads some partition paths up to 0.24 ns slower at the slow corner, so flat timing on
# other files would judge delays that neither level was signed off on.
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
CORNERS = {
    "slow": {"spef": "slow_1p08V_125C.spef",
             "libs": [PLATFORM / "sg13g2_stdcell_slow_1p08V_125C.lib",
                      PLATFORM / "RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib"]},
    "fast": {"spef": "fast_1p32V_m40C.spef",
             "libs": [PLATFORM / "sg13g2_stdcell_fast_1p32V_m40C.lib",
                      PLATFORM / "RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib"]},
}
SESSION_SECONDS = 1800
LEVEL_FIGURES = ["clock_latency_ns", "clock_skew_ns"]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--part-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--parasitics", required=True, type=pathlib.Path,
                        help="folder with the flat CORNER.spef of both levels")
    parser.add_argument("--top-report", help="signoff's report.json of the top")
    parser.add_argument("--part-report", help="signoff's report.json of the partition")
    parser.add_argument("--out", required=True, help="folder for the session logs")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--parasitics-only", action="store_true",
                        help="end each session once the parasitics are judged")
    return parser.parse_args()


def session(args, mode, corner, out):
    """(item lines, {figure: value}, whether it ran to its end) of one sta session."""
    setting = CORNERS[corner]
    environment = dict(os.environ,
                       FLAT_MODE=mode, FLAT_CORNER=corner,
                       FLAT_TOP_NETLIST=str(ROOT / args.top_netlist),
                       FLAT_PART_NETLIST=str(ROOT / args.part_netlist),
                       FLAT_SPEF=str(ROOT / args.parasitics / setting["spef"]),
                       FLAT_PARASITICS_ONLY="1" if args.parasitics_only else "0",
                       FLAT_LIBS=" ".join(str(lib) for lib in setting["libs"]))
    log = out / f"{mode}_{corner}.log"
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(SCRIPT)], cwd=ROOT, env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=SESSION_SECONDS)
        text = result.stdout
    except FileNotFoundError:
        return [f"FAIL {mode} {corner} tool: sta not found"], {}, False
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        log.write_text(text)
        return [f"FAIL {mode} {corner} session: no end within {SESSION_SECONDS} s, see {log}"], {}, False
    log.write_text(text)
    lines = [line for line in text.splitlines() if re.match(r"^(PASS|FAIL|note:) ", line)]
    figures = {}
    for match in re.finditer(r"^FIGURE (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        figures[(match.group(3), corner)] = float(match.group(4))
    completed = "SESSION DONE" in text and result.returncode == 0
    if not completed:
        errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
        lines.append(f"FAIL {mode} {corner} session: stopped early ({errors[0] if errors else 'no message'}), see {log}")
    return lines, figures, completed


def level_figures(path, name):
    """signoff's clock figures of one level, or a failing line."""
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        return None, f"FAIL per-level figures: cannot read {name}'s report {path}: {error}"
    figures = report.get("figures", {})
    found = {}
    for key in LEVEL_FIGURES:
        value = figures.get(key)
        value = value.get("value") if isinstance(value, dict) else value
        if not isinstance(value, (int, float)):
            return None, f"FAIL per-level figures: {path} has no figure {key}"
        found[key] = value
    return found, None


def clock_table(args, figures):
    """Print the flat clock figures beside signoff's per-level ones; returns the failures."""
    failures = 0
    print()
    print(f"{'clock figure (ns)':34} {'slow':>8} {'fast':>8}")
    names = [("insertion, flat", "insertion_ns"), ("skew, flat", "skew_ns"), ("tap spread, flat", "tap_spread_ns"),
             ("top alone, latency", "top_latency_ns"), ("top alone, skew", "top_skew_ns")]
    for index in range(4):
        names += [(f"u_part{index} from its tap, latency", f"u_part{index}_latency_ns"),
                  (f"u_part{index} alone, skew", f"u_part{index}_skew_ns")]
    for label, key in names:
        values = [figures.get((key, corner)) for corner in CORNERS]
        print(f"{label:34} " + " ".join(f"{value:8.3f}" if value is not None else f"{'-':>8}" for value in values))
    for name, path in (("ssc_top", args.top_report), ("ssc_part", args.part_report)):
        if not path:
            continue
        found, problem = level_figures(path, name)
        if problem:
            print(problem)
            failures += 1
            continue
        print(f"{name + ' by signoff':34} " + ", ".join(f"{key} {value:.3f}" for key, value in found.items()))
    return failures


def main():
    args = arguments()
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    needed = [args.top_netlist, args.part_netlist, ROOT / "constraints/ssc_top/func.sdc"]
    for corner in args.corners:
        needed += CORNERS[corner]["libs"] + [args.parasitics / CORNERS[corner]["spef"]]
    needed += [pathlib.Path(path) for path in (args.top_report, args.part_report) if path]
    missing = [str(path) for path in needed if not (ROOT / path).is_file()]
    for path in missing:
        print(f"FAIL input: cannot read {path}")
    if missing:
        print(f"FLAT FAIL: {len(missing)} inputs missing")
        sys.exit(1)

    failures = 0
    figures = {}
    for mode in args.modes:
        for corner in args.corners:
            lines, found, _ = session(args, mode, corner, out)
            for line in lines:
                print(line)
            failures += sum(line.startswith("FAIL") for line in lines)
            if mode == "func":
                figures.update(found)

    if not args.parasitics_only:
        failures += clock_table(args, figures)

    if failures:
        print(f"FLAT FAIL: {failures} items")
        sys.exit(1)
    print("FLAT PASS")


if __name__ == "__main__":
    main()
