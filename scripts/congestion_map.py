"""Global route congestion map."""

import argparse
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.patches as patches
import matplotlib.pyplot as plt
import numpy as np


def read_table(path):
    die = None
    grid_x = grid_y = None
    macros = []
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "die":
                die = [float(value) for value in fields[1:5]]
            elif kind == "grid_x":
                grid_x = np.array([float(value) for value in fields[1:]])
            elif kind == "grid_y":
                grid_y = np.array([float(value) for value in fields[1:]])
            elif kind == "macro":
                macros.append((fields[1], *[float(value) for value in fields[2:6]]))
            elif kind == "gcell":
                layer = fields[1]
                if layer not in cells:
                    cells[layer] = (np.zeros((len(grid_y), len(grid_x))), np.zeros((len(grid_y), len(grid_x))))
                capacity, usage = cells[layer]
                x, y = int(fields[2]), int(fields[3])
                capacity[y, x] = float(fields[4])
                usage[y, x] = float(fields[5])
    if die is None or not cells or not macros:
        sys.exit(f"{path}: no die, macros or gcells")
    return die, grid_x, grid_y, macros, cells


def macro_rows(macros, least_band=60.0):
    spans = sorted((y0, y1) for _, _, y0, _, y1 in macros)
    rows = [list(spans[0])]
    for low, high in spans[1:]:
        if low <= rows[-1][1] + least_band:
            rows[-1][1] = max(rows[-1][1], high)
        else:
            rows.append([low, high])
    return rows


def short_name(name):
    match = re.match(r"u_(\w+?)/", name)
    return match.group(1) if match else name


def read_markers(path):
    markers = []
    text = open(path).read()
    for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", text):
        x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
        markers.append(((x0 + x1) / 2, (y0 + y1) / 2))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("png")
    parser.add_argument("--markers", help="detailed router report whose markers are drawn")
    parser.add_argument("--title", default="")
    parser.add_argument("--bin", type=int, default=3, help="gcells summed along each side of a drawn square")
    arguments = parser.parse_args()

    print(f"reading {arguments.table}")
    die, grid_x, grid_y, macros, cells = read_table(arguments.table)
    rows = macro_rows(macros)
    middle = (die[0] + die[2]) / 2
    channel_west = max(x1 for _, x0, _, x1, _ in macros if (x0 + x1) / 2 < middle)
    channel_east = min(x0 for _, x0, _, x1, _ in macros if (x0 + x1) / 2 > middle)
    markers = read_markers(arguments.markers) if arguments.markers else []
    print(f"{len(macros)} macros in {len(rows)} rows, channel {channel_west:.1f} to {channel_east:.1f} um, "
          f"{len(markers)} markers")

    # Report the channel beside each row between two bands
    centre_x = grid_x + (grid_x[1] - grid_x[0]) / 2
    centre_y = grid_y + (grid_y[1] - grid_y[0]) / 2
    in_channel = (centre_x > channel_west) & (centre_x < channel_east)
    for low, high in rows:
        in_row = (centre_y > low) & (centre_y < high)
        line = [f"channel at y {low:.0f} to {high:.0f} um:"]
        for layer, (capacity, usage) in cells.items():
            window = np.ix_(in_row, in_channel)
            ratio = usage[window].sum() / capacity[window].sum()
            full = int((usage[window] >= capacity[window]).sum())
            line.append(f"{layer} {100 * ratio:.0f}% ({full} of {usage[window].size} full)")
        print(" ".join(line))

    # Draw one panel for each layer, summing squares of gcells so that the grid's via stacks do not
    # stripe the picture
    layers = sorted(cells)
    figure, axes = plt.subplots(1, len(layers), figsize=(2.5 * len(layers) + 0.6, 4.0), sharey=True)
    figure.subplots_adjust(left=0.05, right=0.9, bottom=0.1, top=0.88, wspace=0.06)
    colours = plt.get_cmap("turbo", 10)
    size = arguments.bin
    height, width = (len(grid_y) // size) * size, (len(grid_x) // size) * size
    extent = [grid_x[0], grid_x[width - 1] + (grid_x[1] - grid_x[0]),
              grid_y[0], grid_y[height - 1] + (grid_y[1] - grid_y[0])]
    for axis, layer in zip(axes, layers):
        capacity, usage = (values[:height, :width].reshape(height // size, size, width // size, size).sum(axis=(1, 3))
                           for values in cells[layer])
        ratio = np.divide(usage, capacity, out=np.zeros_like(usage), where=capacity > 0)
        image = axis.imshow(ratio, origin="lower", extent=extent, cmap=colours, vmin=0, vmax=1,
                            interpolation="nearest")
        for name, x0, y0, x1, y1 in macros:
            axis.add_patch(patches.Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor="0.85", edgecolor="black",
                                             linewidth=0.5))
            axis.text((x0 + x1) / 2, (y0 + y1) / 2, short_name(name), fontsize=4.5, ha="center", va="center")
        for low, high in rows[1:-1]:
            axis.add_patch(patches.Rectangle((channel_west, low), channel_east - channel_west, high - low,
                                             fill=False, edgecolor="white", linestyle="--", linewidth=0.8))
        if markers:
            axis.plot([x for x, _ in markers], [y for _, y in markers], "x", color="magenta", markersize=5,
                      markeredgewidth=1.2)
        axis.set_xlim(die[0], die[2])
        axis.set_ylim(die[1], die[3])
        axis.set_aspect("equal")
        axis.set_title(layer, fontsize=9)
        axis.tick_params(labelsize=6)
    axes[0].set_ylabel("um", fontsize=7)
    bar = figure.colorbar(image, cax=figure.add_axes([0.915, 0.1, 0.012, 0.78]))
    bar.set_label("usage / capacity (blockages and layer adjustment count as usage)", fontsize=6)
    bar.ax.tick_params(labelsize=6)
    figure.suptitle(arguments.title, fontsize=8, y=0.98)
    figure.text(0.01, 0.01, "grey: SRAM macros; dashed: middle channel beside the inner rows; x: router markers",
                fontsize=6)
    figure.savefig(arguments.png, dpi=130)
    print(f"wrote {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
