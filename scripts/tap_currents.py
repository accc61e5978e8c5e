"""Supply tap currents from the sign-off ir results"""
import argparse
import csv
import re
import sys
from pathlib import Path


def read_taps(def_path):
    """Pin boxes of each supply net's block pins, in um."""
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not pins:
        sys.exit(f"tap currents: {def_path} has no units or no PINS section")
    scale = float(units.group(1))
    taps = {}
    for entry in pins.group(1).split(";"):
        net = re.search(r"\+ NET (\S+)", entry)
        use = re.search(r"\+ USE (POWER|GROUND)", entry)
        if not net or not use:
            continue
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) "
                                r"\( (-?\d+) (-?\d+) \) N", entry):
            layer, x0, y0, x1, y1, px, py = port.groups()
            box = [(int(px) + int(x0)) / scale, (int(py) + int(y0)) / scale,
                   (int(px) + int(x1)) / scale, (int(py) + int(y1)) / scale]
            taps.setdefault(net.group(1), []).append((layer, box))
    if not taps:
        sys.exit(f"tap currents: {def_path} has no supply pins")
    return taps


def inside(box, x, y):
    return box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    args = parser.parse_args()
    for net, pins in sorted(read_taps(args.def_path).items()):
        path = args.ir / f"{net}.current.csv"
        if not path.exists():
            sys.exit(f"tap currents: {path} is missing")
        totals = [0.0] * len(pins)
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                ends = [(row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))]
                for number, (layer, box) in enumerate(pins):
                    held = [end[0] == layer and inside(box, end[1], end[2]) for end in ends]
                    if held[0] != held[1]:
                        totals[number] += abs(float(row[6]))
        print(f"{net}: {len(pins)} taps")
        for (layer, box), amps in sorted(zip(pins, totals), key=lambda item: item[0][1][0]):
            print(f"  x {(box[0] + box[2]) / 2:8.2f} um, y {box[1]:.2f} to {box[3]:.2f} um on {layer}: "
                  f"{1e3 * amps:.3f} mA, {1e3 * amps * args.scale:.2f} mA at {args.scale:g} times")
        print(f"  total {1e3 * sum(totals):.3f} mA, {1e3 * sum(totals) * args.scale:.2f} mA at {args.scale:g} times")


if __name__ == "__main__":
    main()
