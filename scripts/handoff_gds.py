# ----------------------------------------------------------------------------
# handoff_gds.py  Hand-off GDS read back in KLayout
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

import klayout.db as db

lines = []


def say(text):
    lines.append(text)
    print(text)


def lef_size(path, macro):
    text = pathlib.Path(path).read_text()
    match = re.search(rf"MACRO {macro}\b.*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S)
    return (float(match.group(1)), float(match.group(2))) if match else None


def shape_counts(layout, cell):
    return {f"{layout.get_info(index)}": cell.shapes(index).size()
            for index in layout.layer_indexes() if cell.shapes(index).size()}


def read(path, level, label):
    """The layout and its one top cell, which must be the level's."""
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        say(f"FAIL {label}: {error}")
        return None, None
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        say(f"FAIL {label}: top cells {tops}, not {level} alone")
        return layout, None
    return layout, layout.cell(level)


def check_level(directory, level, tile):
    label = f"gds {level}"
    layout, top = read(directory / f"{level}.gds", level, label)
    if top is None:
        return
    box = top.dbbox()

    # A cell with neither shapes nor instances is a view that the merge missed.
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    say(f"{label:<28} top cell {level}, {layout.cells()} cells, {top.child_instances()} instances in it, "
        f"{box.width():.3f} x {box.height():.3f} um, {len(empty)} empty cells")
    for name in empty[:10]:
        say(f"FAIL {label}: cell {name} is empty")

    size = lef_size(directory / f"{level}.lef", level)
    if size is None:
        say(f"FAIL {label}: no SIZE of {level} in its LEF")
    elif abs(size[0] - box.width()) > 1e-3 or abs(size[1] - box.height()) > 1e-3 or box.left != 0 or box.bottom != 0:
        say(f"FAIL {label}: outline {box} is not the LEF's {size[0]} x {size[1]} um from the origin")

    if level == "hmt_top":
        # The tile's cell in the top must hold the tile's own layout.
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == tile)
        merged = layout.cell(tile)
        alone_layout, alone = read(directory / f"{tile}.gds", tile, label)
        if merged is None or alone is None:
            say(f"FAIL {label}: no cell {tile} to compare")
            return
        same_shapes = shape_counts(layout, merged) == shape_counts(alone_layout, alone)
        same_instances = merged.child_instances() == alone.child_instances()
        same_cells = {layout.cell(index).name for index in merged.called_cells()} == \
                     {alone_layout.cell(index).name for index in alone.called_cells()}
        netlist = (directory / f"{level}.v").read_text()
        copies = len(re.findall(rf"^\s*{tile}\s+\S+\s*\(", netlist, re.M))
        say(f"{label:<28} {placed} placements of {tile}, whose cell has {merged.child_instances()} instances and "
            f"{sum(shape_counts(layout, merged).values())} shapes, "
            f"{'the same as' if same_shapes and same_instances and same_cells else 'not as in'} {tile}.gds")
        if placed != copies or not placed:
            say(f"FAIL {label}: {placed} placements of {tile}, and {copies} instances in {level}.v")
        if not (same_shapes and same_instances and same_cells):
            say(f"FAIL {label}: cell {tile} differs from {tile}.gds")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--result", required=True)
    args = parser.parse_args()
    directory = pathlib.Path(args.dir)

    check_level(directory, "hmt_tile", "hmt_tile")
    check_level(directory, "hmt_top", "hmt_tile")

    pathlib.Path(args.result).write_text("\n".join(lines) + "\n")
    sys.exit(1 if any(line.startswith("FAIL") for line in lines) else 0)


if __name__ == "__main__":
    main()
