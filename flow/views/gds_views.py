"""GDS views of both levels: the partition, the top with empty partition cells, and the assembled block."""

import argparse
import shutil
import sys
from pathlib import Path

import klayout.db as db


def present(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        print(f"FAIL GDS '{path}': missing or empty\nGDS VIEWS FAIL")
        sys.exit(1)


def load(path, into=None, overwrite=False):
    present(path)
    layout = into or db.Layout()
    options = db.LoadLayoutOptions()
    if overwrite:
        options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(str(path), options)
    return layout


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(str(path), options)


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def geometry(layout, cell, repeats=False):
    """A cell's shapes and placements, independent of order, and of repeats unless asked."""
    shapes = []
    for layer in layout.layer_indexes():
        info = str(layout.get_info(layer))
        shapes.extend((info, str(shape), str(shape.properties()) if shape.has_prop_id() else "")
                      for shape in cell.shapes(layer).each())
    placed = sorted(f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans} {instance.na} {instance.nb} "
                    f"{instance.da} {instance.db} {instance.properties() if instance.has_prop_id() else ''}"
                    for instance in cell.each_inst())
    return (sorted(shapes) if repeats else set(shapes)), placed


def placements(layout, cell, target, memo):
    """How often target is placed under cell, through every level of the hierarchy."""
    if cell.cell_index() not in memo:
        count = 0
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            times = instance.size()
            count += times if child.name == target else times * placements(layout, child, target, memo)
        memo[cell.cell_index()] = count
    return memo[cell.cell_index()]


def count_in(layout, top, target):
    return placements(layout, layout.cell(top), target, {})


def check_top(layout, name, path, failures):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        failures.append(f"{path}: top cells {tops}, expected exactly [{name}]")
        return False
    return True


def check_filled(layout, name, path, failures):
    cell = layout.cell(name)
    if cell is None:
        failures.append(f"{path}: no cell {name}")
    elif own_shapes(layout, cell) == 0 and cell.child_cells() == 0:
        failures.append(f"{path}: cell {name} is empty")


def check_count(layout, top, target, expected, path, failures):
    found = count_in(layout, top, target)
    if found != expected:
        failures.append(f"{path}: {found} instances of {target} under {top}, expected {expected}")
    return found


def empty_partitions(layout, part):
    shell = layout.cell(part)
    shell.prune_subcells()
    shell.clear()


def check_shell(layout, path, args, failures):
    """The top with its partitions placed as empty cells and no SRAM left in it."""
    if not check_top(layout, args.top, path, failures):
        return False
    partitions = check_count(layout, args.top, args.part, args.partitions, path, failures)
    shell = layout.cell(args.part)
    content = (own_shapes(layout, shell), shell.child_instances())
    print(f"{Path(path).name}: top cell {args.top}, {partitions} {args.part} with {content[0]} shapes "
          f"and {content[1]} instances, {layout.cells()} cells")
    if content != (0, 0):
        failures.append(f"{path}: {args.part} holds {content[0]} shapes and {content[1]} instances")
    if layout.cell(args.sram) is not None:
        failures.append(f"{path}: still holds {args.sram}")
    return True


def report(failures, views):
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        for view in views:
            view.unlink(missing_ok=True)
    print("GDS VIEWS", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-gds", required=True)
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--part", default="ssc_part")
    parser.add_argument("--top", default="ssc_top")
    parser.add_argument("--sram", default="RM_IHPSG13_1P_2048x64_c2_bm_bist")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--srams", type=int, default=16)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    part_view = out / f"{args.part}.gds"
    top_view = out / f"{args.top}.gds"
    assembled_view = out / f"{args.top}_assembled.gds"
    views = (part_view, top_view, assembled_view)
    for view in views:
        view.unlink(missing_ok=True)
    failures = []

    # partition
    present(args.part_gds)
    present(args.top_gds)
    shutil.copyfile(args.part_gds, part_view)
    part = load(part_view)
    if check_top(part, args.part, part_view, failures):
        check_filled(part, args.sram, part_view, failures)
        found = check_count(part, args.part, args.sram, args.srams // args.partitions, part_view, failures)
        print(f"{part_view.name}: top cell {args.part}, {found} {args.sram}")
    if failures:
        return report(failures, views)

    # The top's stream added the partition's copies of the kit cells and vias to its own,
    # so every cell that both levels use holds each shape twice. We rebuild the block from
    # the top's stream with its partitions emptied and the partition's stream read over it.
    stream = load(args.top_gds)
    if not check_top(stream, args.top, args.top_gds, failures):
        return report(failures, views)
    check_filled(stream, args.part, args.top_gds, failures)
    doubled = [cell.name for cell in part.each_cell()
               if stream.cell(cell.name) is not None and cell.name != args.part
               and own_shapes(stream, stream.cell(cell.name)) == 2 * own_shapes(part, cell) > 0]
    print(f"{Path(args.top_gds).name}: {len(doubled)} cells of both levels with every shape twice")

    assembled = load(args.top_gds)
    empty_partitions(assembled, args.part)
    load(part_view, into=assembled, overwrite=True)
    write(assembled, assembled_view)

    # assembled block
    assembled = load(assembled_view)
    if check_top(assembled, args.top, assembled_view, failures):
        check_filled(assembled, args.part, assembled_view, failures)
        check_filled(assembled, args.sram, assembled_view, failures)
        partitions = check_count(assembled, args.top, args.part, args.partitions, assembled_view, failures)
        srams = check_count(assembled, args.top, args.sram, args.srams, assembled_view, failures)
        print(f"{assembled_view.name}: top cell {args.top}, {partitions} {args.part}, {srams} {args.sram}")

        copied = [cell.name for cell in part.each_cell()
                  if geometry(part, cell, repeats=True) != geometry(assembled, assembled.cell(cell.name), repeats=True)]
        print(f"{assembled_view.name}: {part.cells() - len(copied)} of {part.cells()} cells "
              f"exactly as in {part_view.name}")
        if copied:
            failures.append(f"{assembled_view}: cells differ from {part_view}: {copied[:5]}")

        changed = [cell.name for cell in stream.each_cell()
                   if assembled.cell(cell.name) is None
                   or geometry(stream, cell) != geometry(assembled, assembled.cell(cell.name))]
        print(f"{assembled_view.name}: {stream.cells() - len(changed)} of {stream.cells()} cells "
              f"with the same shapes and placements as the top's stream")
        if changed or assembled.cells() != stream.cells():
            failures.append(f"{assembled_view}: {assembled.cells()} cells, {stream.cells()} in the top's stream, "
                            f"changed {changed[:5]}")
    if failures:
        return report(failures, views)

    # top with the partitions as references only
    empty_partitions(assembled, args.part)
    write(assembled, top_view)
    top = load(top_view)
    if check_shell(top, top_view, args, failures):
        if geometry(top, top.cell(args.top)) != geometry(stream, stream.cell(args.top)):
            failures.append(f"{top_view}: the top cell's own shapes or placements changed")

        # as a chip would merge the two, the partition's cells replacing those of the same name
        merged = load(part_view, into=top, overwrite=True)
        assembled = load(assembled_view)
        names = {cell.name for cell in assembled.each_cell()}
        differ = [cell.name for cell in merged.each_cell() if cell.name not in names
                  or geometry(merged, cell, repeats=True) != geometry(assembled, assembled.cell(cell.name), repeats=True)]
        print(f"{top_view.name} with {part_view.name} read over it: {len(names) - len(differ)} of "
              f"{len(names)} cells exactly as in {assembled_view.name}")
        if differ or names != {cell.name for cell in merged.each_cell()}:
            failures.append(f"{top_view} with {part_view} is not the assembled block, cells {differ[:5]}")
    return report(failures, views)


if __name__ == "__main__":
    sys.exit(main())
