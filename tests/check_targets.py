#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# TARGETS
MAX_SLVT_SHARE = 0.35
SLICE_UTILIZATION = 0.56
UTILIZATION_BAND = 0.03          # the placed core may lie this far either side
SLICE_ASPECT = (1.95, 2.2)       # width over height, roughly 2:1
TOP_ASPECT = (1.05, 1.15)        # height over width, about 1.1:1
MAX_CHANNEL = 12.0               # um between pairs
SLICE_DIE = (135.270, 68.580)    # frozen with the RTL, um
TOP_DIE = (290.952, 320.220)     # frozen with the RTL, um
SLICE_SIGNAL_LAYERS = (1, 5)
SLICE_SUPPLY_LAYERS = (1, 5)
TOP_SIGNAL_LAYERS = (1, 7)
TOP_SUPPLY_LAYERS = (1, 9)
PAIRS = 4
MAX_SUMMED_IR_DROP = 2.0        # % per rail, slice and top together

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
WIRE = re.compile(r"(?:ROUTED|FIXED|COVER|NEW|RECT|POLYGON)\s+M(\d+)\b")
VIA = re.compile(r"\)\s+(?:VIA|via)(\d)_?(\d)\w*")
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"

failures = 0


def result(name, ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
    if not ok:
        failures += 1


def statements(lines):
    """Yields each '- NAME ... ;' statement of a section as one string."""
    text = []
    for line in lines:
        stripped = line.strip()
        if not text and not stripped.startswith("-"):
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


class Def:
    def __init__(self, path):
        self.path = path
        self.components = []     # (name, master, x, y, orientation)
        self.pins = {}           # name: (use, [(layer, x1, y1, x2, y2)])
        self.layers = {"signal": {}, "supply": {}}
        sections = {}
        current = None
        with open(path) as file:
            for line in file:
                head = line.split(None, 1)[0] if line.strip() else ""
                if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    current = head
                    sections[current] = []
                    continue
                if head == "END":
                    current = None
                    continue
                if current:
                    sections[current].append(line)
                elif head == "UNITS":
                    self.dbu = int(line.split()[3])
                elif head == "DIEAREA":
                    x1, y1, x2, y2 = map(int, re.findall(r"-?\d+", line)[:4])
                    self.die = (x1, y1, x2, y2)
        for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            if name not in sections:
                raise SystemExit(f"check_targets: {path} has no {name} section")
        if not hasattr(self, "die") or not hasattr(self, "dbu"):
            raise SystemExit(f"check_targets: {path} has no DIEAREA or UNITS")

        for text in statements(sections["COMPONENTS"]):
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) " + POINT + r" (\w+)", text)
            if not match:
                raise SystemExit(f"check_targets: {path}: unread component '{text[:80]}'")
            name, master, x, y, orientation = match.groups()
            self.components.append((name, master, int(x), int(y), orientation))

        for text in statements(sections["PINS"]):
            name = text.split()[1]
            use = re.search(r"\+ USE (\w+)", text)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) " + POINT + r" (\w+)", text)
            shapes = re.findall(r"\+ LAYER (\S+) " + POINT + r" " + POINT, text)
            if not use or not place or not shapes:
                raise SystemExit(f"check_targets: {path}: unread pin '{text[:80]}'")
            px, py, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            boxes = []
            for layer, *corners in shapes:
                x1, y1, x2, y2 = map(int, corners)
                ax, ay = orient(x1, y1, orientation)
                bx, by = orient(x2, y2, orientation)
                boxes.append((layer, px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by)))
            self.pins[name] = (use.group(1), boxes)

        for section, default in (("NETS", "signal"), ("SPECIALNETS", "supply")):
            for text in statements(sections[section]):
                use = re.search(r"\+ USE (\w+)", text)
                kind = "supply" if use and use.group(1) in ("POWER", "GROUND") else default
                found = self.layers[kind]
                for level in WIRE.findall(text):
                    found[int(level)] = found.get(int(level), 0) + 1
                for low, high in VIA.findall(text):
                    found[int(high)] = found.get(int(high), 0) + 1

    def um(self, value):
        return value / self.dbu

    def size(self):
        x1, y1, x2, y2 = self.die
        return self.um(x2 - x1), self.um(y2 - y1)


def read_lef_macro(path):
    size = None
    pins = {}
    pin = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["", []]
            elif pin and words[0] == "USE":
                pins[pin][0] = words[1]
            elif pin and words[0] == "RECT":
                pins[pin][1].append(tuple(map(float, words[1:5])))
            elif pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
    if size is None or not pins:
        raise SystemExit(f"check_targets: {path} has no SIZE or no pins")
    return size, pins


def read_report(path, pattern):
    text = Path(path).read_text()
    match = re.search(pattern, text)
    if not match:
        raise SystemExit(f"check_targets: {path} has no line matching '{pattern}'")
    return match.groups()


def layer_range(found):
    return f"M{min(found)} to M{max(found)}" if found else "none"


def within(found, limits):
    return bool(found) and min(found) >= limits[0] and max(found) <= limits[1]


def slvt(components, copies=1):
    cells = slvt_cells = 0
    for _, master, *_ in components:
        if CELL.search(master) and not PHYSICAL_ONLY.match(master):
            cells += copies
            slvt_cells += copies if master.endswith("_SL") else 0
    return cells, slvt_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--products", required=True, help="folder with map_slice/ and map_engine/")
    parser.add_argument("--slice-def", help="slice DEF in place of map_slice/6_final.def")
    parser.add_argument("--slice-signoff", required=True, help="the slice's sign-off report.json")
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off report.json")
    parser.add_argument("--slice-die", nargs=2, type=float, default=SLICE_DIE, metavar=("WIDTH", "HEIGHT"),
                        help="the slice's fixed outline in um, release 1.0's unless given")
    parser.add_argument("--top-die", nargs=2, type=float, default=TOP_DIE, metavar=("WIDTH", "HEIGHT"),
                        help="the top's fixed outline in um, release 1.0's unless given")
    args = parser.parse_args()
    products = Path(args.products)
    slice_def = Path(args.slice_def or products / "map_slice/6_final.def")
    top_def = products / "map_engine/6_final.def"
    slice_lef = products / "map_slice/map_slice.lef"
    floorplan_report = products / "map_slice/reports/2_floorplan.txt"
    place_report = products / "map_slice/reports/4_place_area.txt"
    for path in (slice_def, top_def, slice_lef, floorplan_report, place_report, args.slice_signoff, args.top_signoff):
        print(f"reads {path}")

    slice_layout = Def(slice_def)
    top_layout = Def(top_def)
    (slice_width, slice_height), slice_pins = read_lef_macro(slice_lef)

    # SLVT SHARE
    slice_cells, slice_slvt = slvt(slice_layout.components)
    top_cells, top_slvt = slvt(top_layout.components)
    slices = [item for item in top_layout.components if item[1] == "map_slice"]
    engine_cells = top_cells + len(slices) * slice_cells
    engine_slvt = top_slvt + len(slices) * slice_slvt
    for name, cells, count in (("map_slice", slice_cells, slice_slvt), ("map_engine", top_cells, top_slvt),
                               ("assembled", engine_cells, engine_slvt)):
        share = count / cells if cells else 1.0
        result(f"slvt:{name}", cells > 0 and share <= MAX_SLVT_SHARE,
               f"{count} of {cells} cells SLVT, {100 * share:.1f}%, target {100 * MAX_SLVT_SHARE:.0f}% at most")

    # SLICE OUTLINE AND UTILIZATION
    core_width, core_height = map(float, read_report(floorplan_report, r"core ([\d.]+) x ([\d.]+) um"))
    placed_area, rounded = read_report(place_report, r"Design area ([\d.]+) um\^2 (\d+)% utilization")
    utilization = float(placed_area) / (core_width * core_height)
    result("slice:utilization", abs(utilization - SLICE_UTILIZATION) <= UTILIZATION_BAND,
           f"{100 * utilization:.1f}% at placement ({placed_area} um2 of cells and SRAMs in a core of "
           f"{core_width:.3f} x {core_height:.3f} um, the report's {rounded}%), "
           f"target {100 * SLICE_UTILIZATION:.0f}% +- {100 * UTILIZATION_BAND:.0f}")
    width, height = slice_layout.size()
    aspect = width / height
    result("slice:outline", SLICE_ASPECT[0] <= aspect <= SLICE_ASPECT[1],
           f"die {width:.3f} x {height:.3f} um, {aspect:.3f}:1, target {SLICE_ASPECT[0]} to {SLICE_ASPECT[1]}")
    result("slice:abstract", abs(slice_width - width) < 1e-3 and abs(slice_height - height) < 1e-3,
           f"abstract {slice_width:.3f} x {slice_height:.3f} um against the die of the layout")
    slice_die = args.slice_die
    result("slice:frozen", abs(width - slice_die[0]) < 1e-3 and abs(height - slice_die[1]) < 1e-3,
           f"die {width:.3f} x {height:.3f} um, frozen at {slice_die[0]:.3f} x {slice_die[1]:.3f}")

    # TOP OUTLINE AND CHANNELS
    width, height = top_layout.size()
    aspect = height / width
    result("top:outline", TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1],
           f"die {width:.3f} x {height:.3f} um, height over width {aspect:.3f}, target {TOP_ASPECT[0]} to {TOP_ASPECT[1]}")
    top_die = args.top_die
    result("top:frozen", abs(width - top_die[0]) < 1e-3 and abs(height - top_die[1]) < 1e-3,
           f"die {width:.3f} x {height:.3f} um, frozen at {top_die[0]:.3f} x {top_die[1]:.3f}")
    result("top:slices", len(slices) == 2 * PAIRS, f"{len(slices)} slices placed, target {2 * PAIRS}")
    columns = {}
    for name, master, x, y, orientation in slices:
        tall = slice_width if orientation in ("E", "W", "FE", "FW") else slice_height
        columns.setdefault(x, []).append((top_layout.um(y), tall, name))
    gaps = []
    for x, column in sorted(columns.items()):
        column.sort()
        for (y, tall, name), (next_y, _, next_name) in zip(column, column[1:]):
            gaps.append((next_y - y - tall, name, next_name))
    worst = max(gaps) if gaps else None
    ok = len(columns) == 2 and len(gaps) == 2 * (PAIRS - 1) and all(0 <= gap <= MAX_CHANNEL for gap, *_ in gaps)
    result("top:channels", ok,
           f"{len(gaps)} channels in {len(columns)} columns, widest {worst[0]:.3f} um between {worst[2]} and {worst[1]}, "
           f"narrowest {min(gaps)[0]:.3f} um, target 0 to {MAX_CHANNEL}" if gaps else "no channels found")

    # PIN EDGES
    west = slice_layout.die[0]
    signals = {name: boxes for name, (use, boxes) in slice_layout.pins.items() if use not in ("POWER", "GROUND")}
    off_edge = sorted(name for name, boxes in signals.items() if any(box[1] != west for box in boxes))
    result("slice:pins", signals and not off_edge,
           f"{len(signals) - len(off_edge)} of {len(signals)} signal pins on the west edge"
           + (f", off it: {' '.join(off_edge[:8])}" if off_edge else ""))
    abstract = {name: rects for name, (use, rects) in slice_pins.items() if use not in ("POWER", "GROUND")}
    off_edge = sorted(name for name, rects in abstract.items() if not rects or any(rect[0] != 0 for rect in rects))
    result("slice:abstract_pins", abstract and not off_edge and set(abstract) == set(signals),
           f"{len(abstract) - len(off_edge)} of {len(abstract)} abstract signal pins on the west edge, "
           f"{'the same' if set(abstract) == set(signals) else 'not the same'} names as the layout")
    north = top_layout.die[3]
    signals = {name: boxes for name, (use, boxes) in top_layout.pins.items() if use not in ("POWER", "GROUND")}
    off_edge = sorted(name for name, boxes in signals.items() if any(box[4] != north for box in boxes))
    result("top:ports", signals and not off_edge,
           f"{len(signals) - len(off_edge)} of {len(signals)} signal ports on the north edge"
           + (f", off it: {' '.join(off_edge[:8])}" if off_edge else ""))

    # ROUTING LAYERS
    # Wires by their layer, vias by the upper layer that they reach.
    for level, layout, kinds in (("slice", slice_layout, (("signal", SLICE_SIGNAL_LAYERS), ("supply", SLICE_SUPPLY_LAYERS))),
                                 ("top", top_layout, (("signal", TOP_SIGNAL_LAYERS), ("supply", TOP_SUPPLY_LAYERS)))):
        for kind, limits in kinds:
            found = layout.layers[kind]
            result(f"{level}:{kind}_layers", within(found, limits),
                   f"{kind} wires and vias on {layer_range(found)}, target M{limits[0]} to M{limits[1]}")

    # SUMMED IR DROP
    # Each level's sign-off holds its own share of the drop (0.5% and 1.5%).
    # The drops add, so the worst rail of each is summed against the whole.
    drops = {}
    for level, path in (("slice", args.slice_signoff), ("top", args.top_signoff)):
        report = json.loads(Path(path).read_text())
        drop = report.get("figures", {}).get("ir_drop_pct")
        if report.get("verdict") != "PASS" or not isinstance(drop, (int, float)):
            result("ir:summed", False, f"{path} has verdict {report.get('verdict')} and IR drop {drop}")
            break
        drops[level] = drop
    else:
        total = drops["slice"] + drops["top"]
        result("ir:summed", total <= MAX_SUMMED_IR_DROP,
               f"{total:.2f}% ({drops['slice']:.2f}% slice, {drops['top']:.2f}% top), "
               f"target {MAX_SUMMED_IR_DROP}% at most")

    print(f"check_targets: {failures} failed" if failures else "check_targets: all targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
