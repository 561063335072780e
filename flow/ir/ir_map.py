# ============================================================================
# ir_map.py  Drop map of both rails of one IR run
# ============================================================================

import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy

SUPPLY = 0.63


def raster(xs, ys, values, pixel):
    """Worst drop in each pixel of the loads' bounding box."""
    columns = int(numpy.ceil(xs.max() / pixel)) + 1
    rows = int(numpy.ceil(ys.max() / pixel)) + 1
    image = numpy.full((rows, columns), numpy.nan)
    flat = numpy.full(rows * columns, -numpy.inf)
    cells = (ys / pixel).astype(int) * columns + (xs / pixel).astype(int)
    numpy.maximum.at(flat, cells, values)
    image.flat[numpy.isfinite(flat)] = flat[numpy.isfinite(flat)]
    return image, (0, columns * pixel, 0, rows * pixel)


def main():
    run_dir = sys.argv[1]
    summary = dict(line.split(None, 1) for line in open(f"{run_dir}/ir_summary.txt") if line.strip())
    summary = {name: value.strip() for name, value in summary.items()}
    arrays = numpy.load(f"{run_dir}/ir_drop.npz")
    level, workload = summary["level"], summary["workload"]
    limit = float(summary["limit_pct"])
    names = {"dense": "dense workload", "shift": "random-fill shift"}

    width = arrays["VDD_x"].max()
    height = arrays["VDD_y"].max()
    pixel = 1.0 if level == "lane" else 2.0
    panel_height = 10.0 * height / width
    figure, axes = plt.subplots(2, 1, figsize=(12, 2 * panel_height + 1.4))
    for axis, net in zip(axes, ("VDD", "VSS")):
        image, extent = raster(arrays[f"{net}_x"], arrays[f"{net}_y"], arrays[f"{net}_drop_mv"], pixel)
        shown = axis.imshow(image, origin="lower", extent=extent, cmap="inferno_r", interpolation="nearest",
                            vmin=0.0)
        bumps = arrays[f"{net}_bumps"]
        if len(bumps):
            axis.scatter(bumps[:, 0], bumps[:, 1], marker="s", s=14, facecolors="none",
                         edgecolors="tab:blue", linewidths=0.7)
        worst_x, worst_y, worst_mv = arrays[f"{net}_worst"]
        axis.plot([worst_x], [worst_y], marker="x", color="tab:green", markersize=9, mew=2)
        percent = 100 * worst_mv / (1e3 * SUPPLY)
        axis.set_title(f"{level} {net}, {names[workload]} at {summary['power_scale']} times "
                       f"{summary['power_mw']} mW: worst {worst_mv:.2f} mV ({percent:.2f}%, limit {limit:.2f}%)",
                       fontsize=10)
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
        figure.colorbar(shown, ax=axis, label="drop (mV)", shrink=0.85)
    figure.text(0.01, 0.005, "SRAM power from the specification's table, an estimate", fontsize=8)
    figure.tight_layout()
    figure.savefig(f"{run_dir}/ir_map.png", dpi=110)


if __name__ == "__main__":
    main()
