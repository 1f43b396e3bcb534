#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

failures = 0


def result(name, ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
    if not ok:
        failures += 1


def give_up(name, text):
    print(f"FAIL {name}: {text}")
    print("FAIL gds: not checked further")
    sys.exit(1)


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        give_up("gds:read", f"{path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        give_up("gds:read", f"{path} has the top cells {tops}, not {top_name} alone")
    return layout


# Shapes of the cell itself by layer, and the names of the cells it places
def contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = sorted(layout.cell(instance.cell_index).name for instance in cell.each_inst())
    return shapes, children


parser = argparse.ArgumentParser()
parser.add_argument("--top-gds", required=True)
parser.add_argument("--slice-gds", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--top", default="map_engine")
parser.add_argument("--slice", default="map_slice")
parser.add_argument("--allow-empty", action="append", default=[],
                    help="regular expression for the name of a cell that has no layout in the kit")
args = parser.parse_args()

# SLICE INSTANCES OF THE NETLIST
instance_pattern = re.compile(rf"^\s*{re.escape(args.slice)}\s+(\S+)\s*\(")
try:
    with open(args.top_netlist) as netlist:
        netlist_slices = sorted(match.group(1) for match in map(instance_pattern.match, netlist) if match)
except OSError as error:
    give_up("netlist:read", str(error))
if not netlist_slices:
    give_up("netlist:read", f"no {args.slice} instance in {args.top_netlist}")

# LAYOUTS
slice_layout = load(args.slice_gds, args.slice)
top_layout = load(args.top_gds, args.top)
print(f"gds: {args.slice_gds} and {args.top_gds} read")

# Empty cells
for layout, path in ((slice_layout, args.slice_gds), (top_layout, args.top_gds)):
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    allowed = [name for name in empty if any(re.fullmatch(pattern, name) for pattern in args.allow_empty)]
    unexpected = [name for name in empty if name not in allowed]
    for name in allowed:
        print(f"NOTE gds:empty: {name} has no layout in {path}, as the kit gives none")
    result("gds:empty", not unexpected,
           f"{path}: empty cells {', '.join(unexpected)}" if unexpected else f"{path}: no other cell is empty")

# MERGE
own = slice_layout.cell(args.slice)
merged = top_layout.cell(args.slice)
if merged is None or merged.is_empty():
    result("gds:merge", False, f"{args.top_gds} has no layout for {args.slice}")
else:
    own_shapes, own_children = contents(slice_layout, own)
    merged_shapes, merged_children = contents(top_layout, merged)
    own_box = own.dbbox()
    merged_box = merged.dbbox()
    result("gds:merge", own_box == merged_box, f"{args.slice} spans {merged_box} in the top, {own_box} in its own GDS")
    result("gds:merge:shapes", own_shapes == merged_shapes,
           f"{sum(merged_shapes.values())} shapes of {args.slice} itself in the top, "
           f"{sum(own_shapes.values())} in its own GDS, on {len(merged_shapes)} and {len(own_shapes)} layers")
    result("gds:merge:cells", own_children == merged_children,
           f"{len(merged_children)} cells placed in {args.slice} in the top, {len(own_children)} in its own GDS")

# Placements
top = top_layout.cell(args.top)
placed = [instance for instance in top.each_inst() if top_layout.cell(instance.cell_index).name == args.slice]
placements = ", ".join(str(instance.dcplx_trans) for instance in placed)
result("gds:instances", len(placed) == len(netlist_slices),
       f"{len(placed)} placements of {args.slice} in the top's GDS ({placements}), "
       f"{len(netlist_slices)} instances in the netlist")

if failures:
    print(f"FAIL gds: {failures} faults")
    sys.exit(1)
print(f"PASS gds: {args.top_gds} holds {args.slice}")
