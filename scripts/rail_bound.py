"""Metal1 rail current bound"""
import argparse
import bisect
import collections
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from grid_maps import CURRENT_COLUMNS, LIMIT_FACTOR_125C, VOLTAGE_COLUMNS, CheckError, read_limits, read_table  # noqa: E402

RAIL_LAYER = "Metal1"
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def sheet_resistance(script):
    """The Metal1 sheet resistance that the ir run set, from its own script."""
    if not script.exists():
        raise CheckError(f"{script} is missing")
    match = re.search(r'"%s" "([0-9.eE+-]+)"' % RAIL_LAYER, script.read_text())
    if not match:
        raise CheckError(f"{script} sets no resistance for {RAIL_LAYER}")
    return float(match.group(1))


def read_power(path):
    """Total power of each instance, W."""
    power = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, [])
        if header != POWER_COLUMNS:
            raise CheckError(f"{path} has the columns {header}, not the expected {POWER_COLUMNS}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(POWER_COLUMNS):
                raise CheckError(f"{path} line {number} has {len(row)} fields")
            power[row[0].replace("\\", "")] = (row[1], float(row[5]))
    return power


def cell_terminals(args, net, power):
    """The standard cells' supply terminals on Metal1 in the solve's voltage file, each as (instance, cell, x, y,
    volts, watts), with the count of macro terminals and the instances that have no power."""
    cells = []
    missing = []
    macros = 0
    for line, row in read_table(args.ir / f"{net}.voltage.csv", VOLTAGE_COLUMNS):
        if row[2] != RAIL_LAYER:
            continue
        name = row[0].replace("\\", "")
        if name not in power:
            missing.append(name)
            continue
        cell, watts = power[name]
        if not cell.startswith(args.cell_prefix):
            macros += 1
            continue
        cells.append((name, cell, float(row[3]), float(row[4]), float(row[5]), watts))
    return cells, macros, missing


def check_net(net, args, limit, power, report):
    """Bound the current of every span of every rail between two via stacks, and judge it."""
    ohms = sheet_resistance(args.ir / f"{net}.tcl")
    segments = []
    vias = []
    for line, row in read_table(args.ir / f"{net}.current.csv", CURRENT_COLUMNS):
        x0, y0, x1, y1, amps = (float(row[index]) for index in (1, 2, 4, 5, 6))
        if row[0] == RAIL_LAYER and row[3] == RAIL_LAYER:
            segments.append((x0, y0, x1, y1, abs(amps)))
        elif RAIL_LAYER in (row[0], row[3]):
            vias.append((x0, y0) if row[0] == RAIL_LAYER else (x1, y1))

    # A rail is a row of long horizontal segments; the solver's other Metal1 pieces join it to pins and vias
    length = collections.defaultdict(float)
    for x0, y0, x1, y1, amps in segments:
        if y0 == y1:
            length[round(y0, 2)] += abs(x1 - x0)
    levels = sorted(level for level, total in length.items() if total >= args.min_rail)
    if not levels:
        raise CheckError(f"{net}: no {RAIL_LAYER} rail in the current file")

    def nearest(y, reach):
        index = bisect.bisect_left(levels, y)
        level = min(levels[max(index - 1, 0):index + 1], key=lambda candidate: abs(candidate - y))
        return level if abs(level - y) <= reach else None

    rails = collections.defaultdict(lambda: [float("inf"), float("-inf")])
    file_peak = collections.defaultdict(float)
    for x0, y0, x1, y1, amps in segments:
        level = nearest((y0 + y1) / 2, 1.0)
        if level is not None:
            extent = rails[level]
            extent[0], extent[1] = min(extent[0], x0, x1), max(extent[1], x0, x1)
            file_peak[level] = max(file_peak[level], amps)
    stacks = collections.defaultdict(set)
    for x, y in vias:
        level = nearest(y, 1.0)
        if level is not None:
            stacks[level].add(round(x, 3))

    # Put each cell's supply terminal on its rail, with its current and the rail's voltage there
    terminals = collections.defaultdict(list)
    cells, macros, missing = cell_terminals(args, net, power)
    for name, cell, x, y, volts, watts in cells:
        rail = nearest(y, args.row_height / 2)
        if rail is None:
            raise CheckError(f"{net}: the terminal of {name} at {x} {y} lies on no rail")
        terminals[rail].append((x, watts / args.supply, volts))
    if missing:
        raise CheckError(f"{net}: {len(missing)} terminals have no power, first {missing[:3]}")

    # Solve each span between two via stacks as a line of Metal1 with the cells' currents drawn along it and
    # the rail voltages of the solve at its ends. A span with one stack feeds all of its cells from that end.
    results = []
    cells_only = []
    for rail in levels:
        start, end = rails[rail]
        ends = sorted(x for x in stacks[rail] if start <= x <= end)
        cuts = [start] + ends + [end]
        cells = sorted(terminals[rail])
        places = [cell[0] for cell in cells]

        def volts_at(x):
            index = bisect.bisect_left(places, x)
            return min(cells[max(index - 1, 0):index + 1], key=lambda cell: abs(cell[0] - x))[2]

        for left, right in zip(cuts, cuts[1:]):
            if right <= left:
                continue
            inside = [cell for cell in cells if left <= cell[0] < right]
            load = sum(cell[1] for cell in inside)
            if left in ends and right in ends and cells:
                through = (volts_at(left) - volts_at(right)) / (ohms * (right - left) / args.rail_width)
                if net in args.ground:
                    through = -through
                share = sum(cell[1] * (right - cell[0]) / (right - left) for cell in inside)
                peak = abs(through + share)
                own = abs(share)
                running = through + share
                for cell in inside:
                    running -= cell[1]
                    peak = max(peak, abs(running))
                    own = max(own, abs(running - through))
            else:
                through = 0.0
                peak = own = load
            amps = peak * args.scale
            density = 1000.0 * amps / args.rail_width
            results.append((density / limit, density, amps, load, through, rail, left, right))
            cells_only.append((1000.0 * own * args.scale / args.rail_width / limit, own, rail, left, right))
    worst = max(results)
    over = [result for result in results if result[0] > args.fraction]
    report.append(f"{net}: {len(results)} spans on {len(levels)} rails, {sum(len(t) for t in terminals.values())} "
                  f"cell terminals ({macros} macro terminals left to the macros' own grid), {RAIL_LAYER} {ohms} ohm per square")
    report.append(f"{net}: worst span {worst[6]:.2f} to {worst[7]:.2f} um at y {worst[5]:.2f}: cells "
                  f"{1e6 * worst[3]:.2f} uA, end to end {1e6 * worst[4]:.2f} uA, peak {1e6 * worst[2]:.2f} uA at "
                  f"{args.scale:g} times, {worst[1]:.4f} mA/um, {100 * worst[0]:.1f}% of the 125 C limit "
                  f"(file's largest segment on that rail {1e6 * file_peak[worst[5]]:.2f} uA)")
    alone = max(cells_only)
    report.append(f"{net}: with no current from end to end, worst span {alone[3]:.2f} to {alone[4]:.2f} um at y "
                  f"{alone[2]:.2f}: {100 * alone[0]:.1f}% of the 125 C limit")
    if over:
        return [f"FAIL rail {net}: {len(over)} spans over {100 * args.fraction:.0f}% of the 125 C limit, worst "
                f"{100 * worst[0]:.1f}% at {worst[6]:.2f} to {worst[7]:.2f} um, y {worst[5]:.2f}"]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", type=Path, required=True, help="folder with NET.current.csv, NET.voltage.csv, NET.tcl")
    parser.add_argument("--power", type=Path, required=True, help="the power run's instances.tsv")
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    parser.add_argument("--supply", type=float, required=True, help="supply of the power corner, V")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--fraction", type=float, default=0.70)
    parser.add_argument("--rail-width", type=float, default=0.44, help="um")
    parser.add_argument("--row-height", type=float, default=3.78, help="um")
    parser.add_argument("--min-rail", type=float, default=100.0, help="um of segments at one height that make a rail")
    parser.add_argument("--cell-prefix", default="sg13g2_", help="standard cells, whose terminals sit on the rails")
    args = parser.parse_args()

    return judge_rails(args, "rail bound", lambda net, limit, power, report: check_net(net, args, limit, power, report))


def judge_rails(args, title, check):
    """Read the Metal1 limit and the cells' power, run check(net, limit, power, report) on each net, and print."""
    report = []
    failures = []
    try:
        limits, kinds, levels = read_limits(args.lef)
        if RAIL_LAYER not in limits:
            raise CheckError(f"the LEF gives no DCCURRENTDENSITY for {RAIL_LAYER}")
        limit = limits[RAIL_LAYER] * LIMIT_FACTOR_125C
        report.append(f"{RAIL_LAYER} limit at 125 C: {limit:.4f} mA/um, bar {100 * args.fraction:.0f}%")
        if not args.power.exists():
            raise CheckError(f"{args.power} is missing")
        power = read_power(args.power)
        for net in args.nets:
            print(f"{net}: reading {args.ir}", flush=True)
            failures += check(net, limit, power, report)
    except CheckError as error:
        failures.append(f"FAIL input: {error}")
    print("\n".join(report + failures))
    if failures:
        print(f"{title}: FAIL ({len(failures)} failures)")
        return 1
    print(f"{title}: PASS")
    return 0

if __name__ == "__main__":
    sys.exit(main())
