# Wire capacitance per layer, estimated against extracted
#
# Usage: python3 scripts/correlate_layers.py OUT_DIR [SPEF]
# OUT_DIR holds nets_groute.* and nets_final.* from scripts/correlate_nets.tcl. With the flow's SPEF it also fits resistance.

import sys
from pathlib import Path

import numpy

out = Path(sys.argv[1])
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def lengths(path):
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in ("grt:", "drt:"):
            values = [float(value) for value in fields[2:]]
            found[fields[1].replace("\\", "")] = {"total": values[0], "vias": values[2],
                                                   "layers": values[3:3 + len(LAYERS)]}
    return found


def loads(path):
    found = {}
    for line in path.read_text().splitlines():
        name, pin_cap, wire_cap, pins, diodes, span = line.split("\t")
        found[name.replace("\\", "")] = {"pin": float(pin_cap) * 1e15, "wire": float(wire_cap) * 1e15,
                                         "pins": int(pins), "diodes": int(diodes), "span": float(span)}
    return found


def fit(names, length, load):
    matrix = numpy.array([length[name]["layers"][1:] for name in names])
    wire = numpy.array([load[name]["wire"] for name in names])
    per_unit, *_ = numpy.linalg.lstsq(matrix, wire, rcond=None)
    residual = numpy.sqrt(numpy.mean((matrix @ per_unit - wire) ** 2))
    return per_unit, residual


global_length = lengths(out / "nets_groute.lengths.txt")
routed_length = lengths(out / "nets_final.lengths.txt")
estimated = loads(out / "nets_groute.nets.tsv")
extracted = loads(out / "nets_final.nets.tsv")
names = [name for name in estimated if name in extracted and name in global_length and name in routed_length
         and routed_length[name]["total"] > 0]
print(f"nets in both databases: {len(names)}")

# Per-layer capacitance by least squares, fF/um, Metal2 to Metal5 (signals use no other layer)
for label, length, load in (("estimate on global routes", global_length, estimated),
                             ("extraction on detailed routes", routed_length, extracted),
                             ("extraction on global routes", global_length, extracted)):
    per_unit, residual = fit(names, length, load)
    print(f"{label:32s} " + " ".join(f"{layer} {value:.4f}" for layer, value in zip(LAYERS[1:], per_unit)) +
          f"  rms {residual:.2f} fF")

# Extracted over estimated wire load, by the share of the route on Metal5
print()
print(f"{'Metal5 share':>14} {'nets':>6} {'length um':>10} {'estimate fF':>12} {'extracted fF':>13} {'ratio':>6} "
      f"{'routed/global length':>21}")
for low, high in ((0.0, 0.01), (0.01, 0.25), (0.25, 0.5), (0.5, 0.75), (0.75, 1.01)):
    group = [name for name in names if low <= routed_length[name]["layers"][4] / routed_length[name]["total"] < high]
    if not group:
        continue
    length = sum(routed_length[name]["total"] for name in group)
    estimate = sum(estimated[name]["wire"] for name in group)
    extract = sum(extracted[name]["wire"] for name in group)
    ratio = length / sum(global_length[name]["total"] for name in group)
    print(f"{low:6.2f}-{min(high, 1.0):<6.2f} {len(group):6d} {length:10.0f} {estimate:12.0f} {extract:13.0f} "
          f"{extract / estimate:6.2f} {ratio:21.3f}")


# Wire resistance per layer and per via, from the flow's SPEF against the detailed routes
def spef_resistance(path):
    names = {}
    totals = {}
    current = None
    in_names = in_res = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_names = True
                continue
            if in_names:
                if line.startswith("*") and " " in line and line[1].isdigit():
                    key, name = line.split(maxsplit=1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                in_names = False
            if line.startswith("*D_NET"):
                current = names.get(line.split()[1], line.split()[1])
                totals[current] = 0.0
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                in_res = False
            elif in_res and current:
                fields = line.split()
                if len(fields) == 4:
                    totals[current] += float(fields[3])
    return totals


if len(sys.argv) > 2:
    resistance = spef_resistance(sys.argv[2])
    routed = [name for name in names if name in resistance]
    matrix = numpy.array([routed_length[name]["layers"][1:] + [routed_length[name]["vias"]] for name in routed])
    total = numpy.array([resistance[name] for name in routed])
    per_unit, *_ = numpy.linalg.lstsq(matrix, total, rcond=None)
    print()
    print("extracted resistance, ohm/um and ohm a via: " +
          " ".join(f"{layer} {value:.3f}" for layer, value in zip(LAYERS[1:] + ["via"], per_unit)))

# Spread of the extracted load per um over nets that run almost only on Metal5
metal5_nets = [name for name in names if routed_length[name]["total"] >= 300.0
               and routed_length[name]["layers"][4] >= 0.9 * routed_length[name]["total"]]
per_um = sorted(extracted[name]["wire"] / routed_length[name]["total"] for name in metal5_nets)
print()
print(f"nets over 300 um and 90% on Metal5: {len(per_um)}, extracted fF/um at the 10th, 50th, 90th and 99th "
      "percentile: " + " ".join(f"{per_um[int(len(per_um) * share)]:.3f}" for share in (0.1, 0.5, 0.9, 0.99)))
