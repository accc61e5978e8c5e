"""Nets across the macro rows, counted by unit, direction and passage."""

import argparse
import collections
import re
import sys

GROUPS = [
    (r"u_extent_bank_\d_bist|u_\w+_bist|u_bist_controller", "BIST"),
    (r"u_extent_bank_\d|u_volume_table|u_(parent|child)_(table_(hi|lo)|list)|u_completion_table", "SRAM wrappers"),
    (r"u_link_(hi|ti)", "link inputs"),
    (r"u_link_(to|ho)", "link outputs"),
    (r"u_ring_(node|bridge)", "ring"),
    (r"u_(parent|child)_id_list", "ID lists"),
    (r"top|port", "ports and port registers"),
]


CONCERNS = [
    ("ring and registers", lambda ends, sources: bool(ends & {"ring", "registers"})),
    ("BIST", lambda ends, sources: "BIST" in ends),
    ("volume and extent lookup results", lambda ends, sources: bool(sources & {"volume lookup", "extent lookup"})),
    ("port registers", lambda ends, sources: "ports and port registers" in ends),
    ("other datapath", lambda ends, sources: True),
]


def group_of(unit):
    for pattern, name in GROUPS:
        if re.fullmatch(pattern, unit):
            return name
    return unit.removeprefix("u_").replace("_", " ")


def label(units):
    groups = sorted({group_of(unit) for unit in units.split(",") if unit})
    if not groups:
        return "no endpoint"
    if len(groups) > 2:
        return "mixed"
    return " + ".join(groups)


def side(place, north, south):
    if place == north or (north == "A" and place == "north_row"):
        return north
    if place == south or (south == "C" and place == "south_row"):
        return south
    return place.replace("_", " ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--top", type=int, default=12, help="unit pairs listed for each cut")
    arguments = parser.parse_args()

    nets = []
    cuts = {}
    clocks = {}
    markers = []
    areas = {}
    with open(arguments.table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cut":
                cuts[fields[1]] = [float(value) for value in fields[2:]]
            elif fields[0] == "net":
                nets.append(fields[1:])
            elif fields[0] == "channel_clocks":
                clocks[fields[1]] = (int(fields[2]), int(fields[3]))
            elif fields[0] == "marker":
                markers.append(fields[1:])
            elif fields[0] == "area":
                areas[fields[1]] = (float(fields[2]), float(fields[3]))
    if not nets or len(cuts) != 2:
        sys.exit(f"{arguments.table}: no cuts or nets")
    print(f"read {len(nets)} nets across {len(cuts)} cuts")

    # Cell area against row area by place, and the largest units in each channel
    print("\ncell area by place (um2):")
    for place, (cells, rows) in sorted(areas.items()):
        if " " not in place:
            print(f"  {place:14s} cells {cells:9.0f} rows {rows:9.0f} utilization {cells / rows if rows else 0:5.2f}")
    places = ["north_row", "A", "channel_A-B", "beside_A-B", "B", "channel_B-C", "beside_B-C", "C", "south_row"]
    unit_areas = collections.defaultdict(dict)
    for name, (cells, _) in areas.items():
        if " " in name:
            place, unit = name.split(" ")
            unit_areas[unit][place] = cells
    print("\ncell area by unit and place (um2), units with 2,000 um2 in a channel or outside their main place:")
    print(f"  {'unit':22s}" + "".join(f"{place:>12s}" for place in places))
    for unit, spread in sorted(unit_areas.items(), key=lambda item: -sum(item[1].values())):
        in_channel = sum(cells for place, cells in spread.items() if place.startswith("channel"))
        if sum(spread.values()) - max(spread.values()) < 2000 and in_channel < 2000:
            continue
        print(f"  {unit:22s}" + "".join(f"{spread.get(place, 0):12.0f}" for place in places))

    for cut in cuts:
        north, south = cut.split("-")
        rows = [net for net in nets if net[0] == cut]

        # Passage and kind
        print(f"\nrow between band {north} and band {south}, cut at y = {cuts[cut][0]:.0f} um")
        passages = collections.Counter()
        for net in rows:
            passages[(net[2], net[7])] += 1
        for (kind, passage), count in sorted(passages.items()):
            ruled = sum(1 for net in rows if net[2] == kind and net[7] == passage and net[3] == "1")
            print(f"  {kind:7s} {passage:20s} {count:5d}   with a non-default rule {ruled}")

        # Direction of the signal nets by the places of the driver and the far loads
        print("  signal nets by driver place and far load places:")
        directions = collections.Counter()
        for net in rows:
            if net[2] != "signal":
                continue
            far = ", ".join(sorted({side(place, north, south) for place in net[5].split(",")}))
            directions[(side(net[4], north, south), far, "channel" in net[7])] += 1
        for (driver, far, channel), count in directions.most_common(arguments.top):
            print(f"    {driver:14s} -> {far:30s} {'channel' if channel else 'beside':8s} {count:5d}")
        print(f"    {'other places':57s} {sum(directions.values()) - sum(c for _, c in directions.most_common(arguments.top)):5d}")

        # Units at both ends, with the heading from the driver and the passage through the cut
        print(f"  signal nets by units at both ends ({arguments.top} most common):")
        pairs = collections.defaultdict(collections.Counter)
        for net in rows:
            if net[2] != "signal":
                continue
            heading = "south" if float(net[11]) > cuts[cut][0] else "north"
            passage = "channel" if "channel" in net[7] else net[7].split(",")[0]
            pairs[(label(net[8]), label(net[9]), heading)][passage] += 1
        print(f"    {'from':28s} {'to':40s} {'heading':8s} {'channel':>8s} {'west':>6s} {'east':>6s} {'total':>6s}")
        ranked = sorted(pairs.items(), key=lambda item: -sum(item[1].values()))
        for (source, sink, heading), counts in ranked[:arguments.top]:
            print(f"    {source:28s} {sink:40s} {heading:8s} {counts['channel']:8d} {counts['west_side']:6d} "
                  f"{counts['east_side']:6d} {sum(counts.values()):6d}")
        rest = collections.Counter()
        for _, counts in ranked[arguments.top:]:
            rest.update(counts)
        print(f"    {'other pairs':77s} {rest['channel']:8d} {rest['west_side']:6d} {rest['east_side']:6d} "
              f"{sum(rest.values()):6d}")
        same = sum(sum(counts.values()) for (source, sink, _), counts in pairs.items()
                   if source == sink and source != "mixed")
        print(f"    within one unit: {same}")

        # Concerns, each net taken by the first that matches either end
        print("  signal nets by concern:")
        concerns = collections.defaultdict(collections.Counter)
        for net in rows:
            if net[2] != "signal":
                continue
            ends = {group_of(unit) for unit in (net[8] + "," + net[9]).split(",") if unit}
            sources = {group_of(unit) for unit in net[8].split(",") if unit}
            for concern, test in CONCERNS:
                if test(ends, sources):
                    break
            passage = "channel" if "channel" in net[7] else net[7].split(",")[0]
            concerns[concern][passage] += 1
            if net[4].startswith("channel") and all(place.startswith("channel") for place in net[5].split(",")):
                concerns[concern]["inside"] += 1
        print(f"    {'concern':40s} {'channel':>8s} {'west':>6s} {'east':>6s} {'total':>6s} {'inside':>7s}")
        for concern, _ in CONCERNS:
            counts = concerns[concern]
            print(f"    {concern:40s} {counts['channel']:8d} {counts['west_side']:6d} {counts['east_side']:6d} "
                  f"{counts['channel'] + counts['west_side'] + counts['east_side'] + counts['over_macro']:6d} "
                  f"{counts['inside']:7d}")

        if cut in clocks:
            total, ruled = clocks[cut]
            print(f"  clock nets with guides in the channel beside the row: {total}, {ruled} with a non-default rule")

    if markers:
        print("\nrouter markers and the ruled clock nets beside them:")
        clusters = []
        for x, y, layer, place, count, clock_count, ruled in markers:
            x, y = float(x), float(y)
            for cluster in clusters:
                if abs(cluster["x"] - x) < 20 and abs(cluster["y"] - y) < 20:
                    break
            else:
                cluster = {"x": x, "y": y, "places": set(), "markers": 0, "ruled": set(), "nets": 0, "clocks": 0}
                clusters.append(cluster)
            cluster["markers"] += 1
            cluster["places"].add(f"{place} {layer}")
            cluster["ruled"].update(name.replace(chr(92), "") for name in ruled.split(",") if name)
            cluster["nets"] = max(cluster["nets"], int(count))
            cluster["clocks"] = max(cluster["clocks"], int(clock_count))
        for cluster in clusters:
            print(f"  {cluster['markers']:3d} places near ({cluster['x']:.0f}, {cluster['y']:.0f}) in "
                  f"{', '.join(sorted(cluster['places']))}: up to {cluster['nets']} nets and {cluster['clocks']} clock nets "
                  f"within a gcell, ruled: {', '.join(sorted(cluster['ruled']))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
