# Static drop maps of each rail

import argparse
import math
import pathlib
import re
import sys
import tomllib

import numpy

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SUPPLY_LINE = re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$")

# Bins of at least a micron, so that every row of cells fills its bins
BINS = 200
SMALLEST_BIN = 1.0


def fail(message):
    print(f"ir_maps: FAIL, {message}")
    sys.exit(1)


def read_supply(log):
    if not log.is_file():
        fail(f"{log} is missing")
    for line in log.read_text().splitlines():
        match = SUPPLY_LINE.match(line.strip())
        if match:
            return float(match.group(1))
    fail(f"no supply voltage in {log}")


class InputError(Exception):
    pass


# Read each pin's instance, place and voltage from a rail's voltage file
def read_pins(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    pins = []
    with path.open() as csv:
        header = csv.readline().rstrip("\n").split(",")
        if header != HEADER:
            raise InputError(f"{path} starts with {','.join(header)}, not {','.join(HEADER)}")
        for number, line in enumerate(csv, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != len(HEADER) or not fields[0]:
                    raise ValueError
                x, y, volts = (float(field) for field in fields[3:6])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path} line {number} is not understood: {line.strip()[:80]}")
            pins.append((fields[0], x, y, volts))
    if not pins:
        raise InputError(f"{path} holds no pins")
    return pins


def read_voltages(path):
    try:
        pins = read_pins(path)
    except InputError as error:
        fail(str(error))
    return numpy.array([pin[1:] for pin in pins])


def draw(name, level, points, supply, nominal, limit, image, width=900, area=None, smallest_bin=SMALLEST_BIN):
    from matplotlib import pyplot

    x, y, volts = points.T
    drop = (supply - volts if supply > 0 else volts) * 1000.0
    worst = int(numpy.argmax(drop))
    share = 100.0 * drop[worst] / 1000.0 / nominal

    # Bin the pins and keep the worst drop of each bin
    left, bottom, right, top = area if area else (x.min(), y.min(), x.max(), y.max())
    if x.min() < left or x.max() > right or y.min() < bottom or y.max() > top:
        fail(f"{name} has pins outside the area {left:g} {bottom:g} {right:g} {top:g}")
    step = max(max(right - left, top - bottom) / BINS, smallest_bin)
    columns = int((right - left) / step) + 1
    rows = int((top - bottom) / step) + 1
    grid = numpy.full((rows, columns), numpy.nan)
    column = ((x - left) / step).astype(int)
    row = ((y - bottom) / step).astype(int)
    numpy.fmax.at(grid, (row, column), drop)

    # Scale the resolution to the width, so that a smaller map keeps its layout
    figure, axes = pyplot.subplots(figsize=(7.5, 7.5 * rows / columns + 0.8), dpi=width / 7.5)
    shown = axes.imshow(grid, origin="lower", cmap="inferno_r", interpolation="nearest",
                        vmin=0.0, vmax=max(drop[worst], 1e-6),
                        extent=(left, left + columns * step, bottom, bottom + rows * step))
    axes.set_facecolor("#c8d0d8")
    axes.plot(x[worst], y[worst], marker="x", color="#00a0ff", markersize=10, markeredgewidth=2, clip_on=False)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    title = f"{level} {name} static drop, worst {drop[worst]:.2f} mV ({share:.2f}% of {nominal:.2f} V)"
    if limit is not None:
        title += f", limit {limit:g}%"
    axes.set_title(title, fontsize=10)
    bar = figure.colorbar(shown, ax=axes, shrink=0.85)
    bar.set_label("drop (mV)")
    figure.tight_layout()
    figure.savefig(image)
    pyplot.close(figure)
    print(f"ir_maps: {name}: {len(drop)} pins, worst {drop[worst]:.3f} mV ({share:.3f}%) "
          f"at ({x[worst]:.2f}, {y[worst]:.2f}) um, {image}")


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of each rail")
    parser.add_argument("ir", type=pathlib.Path, help="ir folder of a sign-off run")
    parser.add_argument("output", type=pathlib.Path, help="folder for the PNG files")
    parser.add_argument("--level", required=True, help="level name for the titles")
    parser.add_argument("--rails", default="", help="rails that must be present")
    parser.add_argument("--limits", type=pathlib.Path, help="limits file with ir_drop_pct")
    parser.add_argument("--draw", default="", help="rails to draw, all when empty")
    parser.add_argument("--width", type=int, default=900, help="width of each PNG in pixels")
    parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="extent of the maps in um, the pins' own when not given")
    parser.add_argument("--smallest-bin", type=float, default=SMALLEST_BIN, help="smallest bin in um")
    arguments = parser.parse_args()

    # Find the rails
    if not arguments.ir.is_dir():
        fail(f"no folder {arguments.ir}")
    found = {path.name.removesuffix(".voltage.csv") for path in arguments.ir.glob("*.voltage.csv")}
    found |= {path.name.removesuffix(".log") for path in arguments.ir.glob("*.log")}
    rails = sorted(set(arguments.rails.split()) | found)
    if not rails:
        fail(f"no rail in {arguments.ir}")
    print(f"ir_maps: {arguments.level}: rails {', '.join(rails)} in {arguments.ir}")

    limit = None
    if arguments.limits:
        with arguments.limits.open("rb") as handle:
            limit = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")

    # Read every rail before drawing any
    supplies = {rail: read_supply(arguments.ir / f"{rail}.log") for rail in rails}
    nominal = max(supplies.values())
    if nominal <= 0:
        fail("no rail has a supply voltage above 0")
    voltages = {rail: read_voltages(arguments.ir / f"{rail}.voltage.csv") for rail in rails}

    try:
        import matplotlib
    except ImportError:
        fail("matplotlib is not installed (make python-env installs it into build/python)")
    matplotlib.use("Agg")

    # Draw the rails asked for
    drawn = arguments.draw.split() or rails
    unknown = sorted(set(drawn) - set(rails))
    if unknown:
        fail(f"no rail {', '.join(unknown)} in {arguments.ir}")
    arguments.output.mkdir(parents=True, exist_ok=True)
    for rail in drawn:
        draw(rail, arguments.level, voltages[rail], supplies[rail], nominal, limit,
             arguments.output / f"{rail}.png", arguments.width, arguments.area, arguments.smallest_bin)
    print(f"ir_maps: {len(drawn)} maps written to {arguments.output}")


if __name__ == "__main__":
    main()
