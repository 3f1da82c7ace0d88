"""MANIFEST.txt of the hand-off views: every view with its size and contents."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "slow corner (1.08 V, 125 C)", "typ": "typical corner (1.20 V, 25 C)",
           "fast": "fast corner (1.32 V, -40 C)"}
MODES = {"func": "functional mode", "bist": "memory BIST", "shift": "scan shift"}


def views(grades):
    """(file, contents) of every view, in the manifest's order; grades maps each grade to its period."""
    listed = [
        ("gds/ssc_part.gds", "partition ssc_part after its ECO, with its four SRAM cells"),
        ("gds/ssc_top.gds", "top ssc_top after its ECO with its own shapes, its four partition "
                            "instances placing an empty ssc_part cell for ssc_part.gds to fill"),
        ("gds/ssc_top_assembled.gds", "assembled block, one top cell ssc_top with four ssc_part "
                                      "and 16 SRAM instances"),
        ("lef/ssc_part.lef", "partition abstract as the top reads it, TopMetal1 left out of its obstructions"),
        ("lef/ssc_top.lef", "abstract of the assembled block with its south-edge signal pins, "
                            "VDD and VSS pins and obstructions"),
    ]
    for corner, text in CORNERS.items():
        listed.append((f"lib/ssc_part_{corner}.lib", f"partition timing model, {text}"))
    for corner, text in CORNERS.items():
        listed.append((f"lib/ssc_top_{corner}.lib", f"assembled block timing model, {text}"))
    listed += [
        ("netlists/ssc_part.v", "partition netlist as sign-off exported it from the final database, "
                                "with the antenna diodes and without fill"),
        ("netlists/ssc_top.v", "top netlist as sign-off exported it from the final database, "
                               "with the antenna diodes and without fill, ssc_part left undefined"),
    ]
    for design in ("ssc_part", "ssc_top"):
        for corner, text in CORNERS.items():
            listed.append((f"spef/{design}_{corner}.spef", f"sign-off's extraction of {design}, {text}"))
    for grade, period in grades.items():
        for design in ("ssc_part", "ssc_top"):
            for mode, text in MODES.items():
                listed.append((f"sdc/{grade}/{design}_{mode}.sdc",
                               f"standalone constraints of {design}, {text}, {grade} grade ({period} ns)"))
    return listed


def grade_periods(repo, names):
    """{grade: period} from constraints/grades, and failures."""
    periods, failures = {}, []
    for name in names:
        path = Path(repo) / "constraints" / "grades" / f"{name}.tcl"
        found = re.search(r"^set period ([\d.]+)\s*$", path.read_text(), re.M) if path.is_file() else None
        if found:
            periods[name] = found.group(1)
        else:
            failures.append(f"grade {name}: no period in {path}")
    return periods, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--repo", required=True)
    parser.add_argument("--grades", nargs="+", required=True)
    parser.add_argument("--source", nargs=2, action="append", default=[], metavar=("WHAT", "PATH"))
    args = parser.parse_args()

    folder = Path(args.dir)
    manifest = folder / "MANIFEST.txt"
    manifest.unlink(missing_ok=True)
    grades, failures = grade_periods(args.repo, args.grades)
    rows = []
    for name, text in views(grades):
        path = folder / name
        size = path.stat().st_size if path.is_file() else None
        if not size:
            failures.append(f"{name} {'is empty' if size == 0 else 'is missing'}")
        rows.append((name, "missing" if size is None else str(size), text))

    known = {name for name, _ in views(grades)}
    others = sorted(str(path.relative_to(folder)) for path in folder.rglob("*")
                    if path.is_file() and str(path.relative_to(folder)) not in known)
    for name in others:
        if (folder / name).stat().st_size == 0:
            failures.append(f"{name} is empty")

    commit = subprocess.run(["git", "-C", args.repo, "describe", "--always", "--dirty"],
                            capture_output=True, text=True).stdout.strip() or "unknown"
    width = max(len(name) for name in [row[0] for row in rows] + others)
    lines = ["Mousebird-SSC hand-off views: ssc_top with four ssc_part partitions, IHP SG13G2",
             f"Written by make views (flow/views) at commit {commit} from the final data below.", ""]
    lines += [f"{'file':<{width}}  {'bytes':>9}  contents"]
    lines += [f"{name:<{width}}  {size:>9}  {text}" for name, size, text in rows]
    if others:
        lines += ["", "Other files in the folder, written by other targets"]
        lines += [f"{name:<{width}}  {(folder / name).stat().st_size:>9}" for name in others]
    lines += ["", "Sources"]
    lines += [f"{what:<{width}}  {path}" for what, path in args.source]
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("VIEWS MANIFEST FAIL, none written")
        return 1
    manifest.write_text("\n".join(lines) + "\n")
    print(f"{manifest}: {len(rows)} views, {len(others)} other files")
    print("VIEWS MANIFEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
