"""Rail current study"""
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

NODE = re.compile(r"(ITerm Node|Source Node|Node): \(([-\d.]+), ([-\d.]+)\) on (\w+)(?:: (\S+))?$")


def parse_node(text, where):
    match = NODE.search(text.strip())
    if not match:
        sys.exit(f"rail current study: cannot read the node '{text.strip()}' in {where}")
    return match.groups()


def terminal_links(folder):
    """Current that the solver's cell terminal connections carry from one rail node to another."""
    index = {}
    for line in open(folder / "psm_nodes.txt"):
        number, text = line.rstrip("\n").split(": ", 1)
        index[parse_node(text, "psm_nodes.txt")] = int(number)
    volts = {}
    for line in open(folder / "psm_V.txt"):
        match = re.match(r"V\[(\d+)\] = (\S+)$", line.strip())
        if not match:
            sys.exit(f"rail current study: cannot read '{line.strip()}' in psm_V.txt")
        volts[int(match.group(1))] = float(match.group(2))
    links = collections.defaultdict(list)
    count = 0
    for line in open(folder / "psm_cond.txt"):
        first, rest = line.rstrip("\n").split(" -> ", 1)
        rest, conductance = rest.rsplit(": ", 1)
        node0, node1 = parse_node(first, "psm_cond.txt"), parse_node(rest, "psm_cond.txt")
        amps = (volts[index[node0]] - volts[index[node1]]) * float(conductance)
        count += 1
        if node0[0] == "ITerm Node":
            links[node0].append((node1, -amps))
        if node1[0] == "ITerm Node":
            links[node1].append((node0, amps))
    print(f"{count} connections, {len(links)} cell supply terminals")
    rows = []
    for terminal, flows in links.items():
        into = sum(amps for _, amps in flows if amps > 0)
        back = -sum(amps for _, amps in flows if amps < 0)
        rows.append((back, into - back, len(flows), terminal))
    cells = [row for row in rows if "u_sram" not in row[3][4]]
    linked = sum(1 for row in cells if row[2] > 1)
    print(f"standard cell terminals: {len(cells)}, {linked} tied to more than one rail node")
    print(f"standard cells draw {1e3 * sum(row[1] for row in cells):.1f} mA and pass "
          f"{1e3 * sum(row[0] for row in cells):.1f} mA from one rail node to another through their terminals")
    for back, sink, links_count, terminal in sorted(cells, reverse=True)[:5]:
        print(f"  {terminal[4]:45} {links_count} links, passes {1e6 * back:7.1f} uA, draws {1e6 * sink:6.2f} uA")
    sinks = sorted(cells, key=lambda row: -row[1])[:5]
    print("largest standard cell currents:")
    for back, sink, links_count, terminal in sinks:
        print(f"  {terminal[4]:45} {1e6 * sink:6.1f} uA at {terminal[1]} {terminal[2]}")


def rail_peaks(folder, bar_uA):
    """Largest Metal1 segment currents of each net, and the count over the bar."""
    for net in ("VDD", "VSS"):
        path = folder / f"{net}.current.csv"
        if not path.exists():
            sys.exit(f"rail current study: {path} is missing")
        segments = []
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                if row[0] == "Metal1" and row[3] == "Metal1":
                    segments.append((float(row[6]), float(row[1]), float(row[4]), float(row[2])))
        if not segments:
            sys.exit(f"rail current study: {path} has no Metal1 segment")
        segments.sort(reverse=True)
        over = sum(1 for segment in segments if segment[0] * 1e6 > bar_uA)
        worst = ", ".join(f"{1e6 * amps:.1f} uA at {(x0 + x1) / 2:.1f} {y:.1f}" for amps, x0, x1, y in segments[:3])
        print(f"{net} Metal1: {over} segments over {bar_uA} uA, worst {worst}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--bar", type=float, default=61.6, help="uA, 70%% of the 125 C limit of a 0.44 um rail at 1.25 times")
    parser.add_argument("--links", action="store_true", help="read the solver's dump in the folder")
    args = parser.parse_args()
    rail_peaks(args.folder, args.bar)
    if args.links:
        terminal_links(args.folder)


if __name__ == "__main__":
    main()
