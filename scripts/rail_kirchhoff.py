"""Metal1 rail current by Kirchhoff's current law along each rail

Each rail piece is a line fed by its via stacks and drained by its cells. The current that each stack
gives the rail is the ir solve's own current through the stack's Metal1 to Metal2 cuts, and each cell
draws its power over the supply, spread evenly over its width, since a cell's supply pin spans the cell.
The rail's current at a point is then what the stacks left of it give less what the cells left of it
draw, which needs no rail voltage and no segment current of the solve. Where a piece's stacks and cells
do not sum to the same current, the current is also summed from the piece's other end, and the larger
of the two readings counts.

This is a probe, not one of the project's checks: it has no make target and no bad cases, and
runs/ninth_pass.rst gives its reading and why that reading is not used.
"""
import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from grid_maps import CURRENT_COLUMNS, CheckError, read_table  # noqa: E402
from rail_bound import cell_terminals, judge_rails  # noqa: E402

RAIL_LAYER = "Metal1"
CUT_LAYER = "Metal2"


def cell_widths(lef):
    """Width of each cell in the standard cell LEF, um."""
    if not lef.exists():
        raise CheckError(f"{lef} is missing")
    widths = {}
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            widths[macro] = float(words[1])
    if not widths:
        raise CheckError(f"{lef} gives no cell size")
    return widths


def check_net(net, args, limit, power, widths, report):
    segments = []
    cuts = []
    for line, row in read_table(args.ir / f"{net}.current.csv", CURRENT_COLUMNS):
        x0, y0, x1, y1, amps = (float(row[index]) for index in (1, 2, 4, 5, 6))
        if row[0] == RAIL_LAYER and row[3] == RAIL_LAYER:
            if y0 == y1:
                segments.append((y0, min(x0, x1), max(x0, x1)))
        elif {row[0], row[3]} == {RAIL_LAYER, CUT_LAYER}:
            x, y = (x0, y0) if row[0] == RAIL_LAYER else (x1, y1)
            cuts.append((x, y, abs(amps)))
    if not cuts:
        raise CheckError(f"{net}: no {RAIL_LAYER} to {CUT_LAYER} cut in the current file")

    # Rails: heights with enough horizontal Metal1, split into pieces where the metal stops
    by_level = collections.defaultdict(list)
    for y, x0, x1 in segments:
        by_level[round(y, 2)].append((x0, x1))
    pieces = collections.defaultdict(list)
    for level, spans in by_level.items():
        if sum(x1 - x0 for x0, x1 in spans) < args.min_rail:
            continue
        spans.sort()
        start, end = spans[0]
        for x0, x1 in spans[1:]:
            if x0 > end + args.gap:
                pieces[level].append([start, end])
                start, end = x0, x1
            else:
                end = max(end, x1)
        pieces[level].append([start, end])
    levels = sorted(pieces)
    if not levels:
        raise CheckError(f"{net}: no {RAIL_LAYER} rail in the current file")

    def piece_of(x, y, reach):
        candidates = [level for level in levels if abs(level - y) <= reach]
        if not candidates:
            return None
        level = min(candidates, key=lambda candidate: abs(candidate - y))
        for index, (x0, x1) in enumerate(pieces[level]):
            if x0 - args.gap <= x <= x1 + args.gap:
                return level, index
        return None

    # Point sources at the stacks, and even sinks along each cell
    events = collections.defaultdict(list)
    lost_cuts = 0.0
    for x, y, amps in cuts:
        key = piece_of(x, y, 1.0)
        if key is None:
            lost_cuts += amps
            continue
        events[key].append((x, x, amps))
    unknown = set()
    cells = 0
    terminals, _, missing = cell_terminals(args, net, power)
    for name, master, x, y, _, watts in terminals:
        if master not in widths:
            unknown.add(master)
            continue
        key = piece_of(x, y, args.row_height / 2)
        if key is None:
            raise CheckError(f"{net}: the terminal of {name} at {x} {y} lies on no rail")
        half = widths[master] / 2
        events[key].append((x - half, x + half, -watts / args.supply))
        cells += 1
    if missing:
        raise CheckError(f"{net}: {len(missing)} terminals have no power, first {missing[:3]}")
    if unknown:
        raise CheckError(f"{net}: no width for {sorted(unknown)[:3]}")
    if lost_cuts > 1e-6:
        raise CheckError(f"{net}: {1e6 * lost_cuts:.2f} uA of stack current lies on no rail")

    results = []
    worst_mismatch = (0.0, None)
    for key, items in events.items():
        # Sweep from the west end: a stack is a step, a cell a ramp over its width
        changes = collections.defaultdict(lambda: [0.0, 0.0])
        for x0, x1, amps in items:
            if x1 > x0:
                changes[x0][1] += amps / (x1 - x0)
                changes[x1][1] -= amps / (x1 - x0)
            else:
                changes[x0][0] += amps
        total = sum(amps for x0, x1, amps in items)
        if abs(total) > abs(worst_mismatch[0]):
            worst_mismatch = (total, key)
        current = slope = 0.0
        previous = None
        for x in sorted(changes):
            if previous is not None:
                current += slope * (x - previous)
            step, turn = changes[x]
            for value in (current, current + step):
                results.append((max(abs(value), abs(value - total)), key, x))
            current += step
            slope += turn
            previous = x
    peak, (level, index), x = max(results)
    scale = 1000.0 * args.scale / args.rail_width
    worst = peak * scale / limit
    over = {}
    for amps, key, place in results:
        if amps * scale / limit > args.fraction:
            over.setdefault(key, (amps, place))
    report.append(f"{net}: {len(events)} rail pieces on {len(levels)} rails, {len(cuts)} {RAIL_LAYER} to {CUT_LAYER} "
                  f"cuts, {cells} cell terminals")
    mismatch, where = worst_mismatch
    if where is not None:
        report.append(f"{net}: largest difference between a piece's stacks and its cells {1e6 * mismatch:.2f} uA "
                      f"(rail at y {where[0]:.2f})")
    report.append(f"{net}: worst {1e6 * peak:.2f} uA at {x:.2f} um, y {level:.2f}, {peak * 1000.0 * args.scale / args.rail_width:.4f} "
                  f"mA/um at {args.scale:g} times, {100 * worst:.1f}% of the 125 C limit")
    if over:
        return [f"FAIL rail {net}: {len(over)} rail pieces over {100 * args.fraction:.0f}% of the 125 C limit, worst "
                f"{100 * worst:.1f}% at {x:.2f} um, y {level:.2f}"]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", type=Path, required=True, help="folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--power", type=Path, required=True, help="the power run's instances.tsv")
    parser.add_argument("--lef", type=Path, required=True, help="technology LEF, for the current limits")
    parser.add_argument("--cell-lef", type=Path, required=True, help="standard cell LEF, for the cells' widths")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True, help="supply of the power corner, V")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--fraction", type=float, default=0.70)
    parser.add_argument("--rail-width", type=float, default=0.44, help="um")
    parser.add_argument("--row-height", type=float, default=3.78, help="um")
    parser.add_argument("--min-rail", type=float, default=100.0, help="um of segments at one height that make a rail")
    parser.add_argument("--gap", type=float, default=5.0, help="um without Metal1 that ends a rail piece, and the reach of a piece")
    parser.add_argument("--cell-prefix", default="sg13g2_", help="standard cells, whose terminals sit on the rails")
    args = parser.parse_args()

    widths = {}

    def check(net, limit, power, report):
        if not widths:
            widths.update(cell_widths(args.cell_lef))
        return check_net(net, args, limit, power, widths, report)

    return judge_rails(args, "rail kirchhoff", check)

if __name__ == "__main__":
    sys.exit(main())
