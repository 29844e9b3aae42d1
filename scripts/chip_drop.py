# Chip-level static drop

import argparse
import json
import pathlib
import re
import sys
import tomllib

from ir_maps import SUPPLY_LINE, InputError, read_pins

POWER_LINE = re.compile(r"^Total power\s*:\s*(\S+)\s*W\s*$")
SETTING_LINE = r"^set {name} (?:{{(.*)}}|(\S+))\s*$"
DOMAIN_LINE = re.compile(r"^create_power_domain\s+(\S+)\s+-elements\s+{([^}]*)}\s*$")

# The slice's power pin meets the top's VDD or VDD_SW by its domain, and
# its ground pin the top's VSS.
ALWAYS_ON_RAIL = "VDD"
SWITCHED_RAIL = "VDD_SW"
GROUND_RAIL = "VSS"
SLICE_POWER = "VDD"
SLICE_GROUND = "VSS"


def fail(message):
    print(f"chip_drop: FAIL, {message}")
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def read_log(path):
    supply = power = None
    for line in read_text(path).splitlines():
        supply_match = SUPPLY_LINE.match(line.strip())
        power_match = POWER_LINE.match(line.strip())
        try:
            if supply_match:
                supply = float(supply_match.group(1))
            if power_match:
                power = float(power_match.group(1))
        except ValueError:
            fail(f"{path} has a line that is not understood: {line.strip()[:80]}")
    if supply is None or power is None:
        fail(f"no supply voltage or total power in {path}")
    return supply, power


def read_voltages(path):
    try:
        return read_pins(path)
    except InputError as error:
        fail(str(error))


def read_rail(folder, rail):
    supply, power = read_log(folder / f"{rail}.log")
    pins = read_voltages(folder / f"{rail}.voltage.csv")
    drops = [((supply - volts) if supply > 0 else volts, name, x, y) for name, x, y, volts in pins]
    print(f"chip_drop: {folder / rail}: {len(pins)} pins, {supply:g} V, {power * 1000:.1f} mW")
    return {"supply": supply, "power": power, "drops": drops}


def read_setting(path, name):
    match = re.search(SETTING_LINE.format(name=name), read_text(path), re.MULTILINE)
    values = (match.group(1) or match.group(2) or "").split() if match else []
    if not values:
        fail(f"no {name} in {path}")
    return values


def read_domains(path):
    domains = {}
    for line in read_text(path).splitlines():
        match = DOMAIN_LINE.match(line.strip())
        if match:
            domains[match.group(1)] = match.group(2).split()
    if not domains:
        fail(f"no power domain in {path}")
    return domains


def read_power(path):
    try:
        power = json.loads(read_text(path))["checks"]["power"]
        total = power["figures"]["power_mw"]["value"]
        text = next(item["text"] for item in power["items"] if item["name"] == "total")
        status = power["status"]
        total = float(total)
    except (ValueError, KeyError, TypeError, StopIteration):
        fail(f"no power check with its total in {path}")
    return total, text, status


def main():
    parser = argparse.ArgumentParser(description="Add the top's and the slice's static drop of each rail")
    parser.add_argument("--top", type=pathlib.Path, required=True, help="whole sign-off run of the top")
    parser.add_argument("--slice", type=pathlib.Path, required=True, help="whole sign-off run of the slice")
    parser.add_argument("--top-ir", type=pathlib.Path, help="ir folder of the top, the run's own when not given")
    parser.add_argument("--slice-ir", type=pathlib.Path, help="ir folder of the slice, the run's own when not given")
    parser.add_argument("--settings", type=pathlib.Path, default=pathlib.Path("flow/mahseer/settings.tcl"))
    parser.add_argument("--upf", type=pathlib.Path, default=pathlib.Path("constraints/mahseer.upf"))
    parser.add_argument("--config", type=pathlib.Path, default=pathlib.Path("signoff/mahseer.toml"))
    parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's peak")
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit in percent at that power")
    parser.add_argument("output", type=pathlib.Path, help="folder for chip_drop.csv and chip_drop.txt")
    arguments = parser.parse_args()
    top_ir = arguments.top_ir or arguments.top / "ir"
    slice_ir = arguments.slice_ir or arguments.slice / "ir"
    lines = []

    def report(line):
        print(line)
        lines.append(line)

    # Name the slices and their domains
    count = read_setting(arguments.settings, "macro_count")
    try:
        slices = [f"u_slice{index}" for index in range(int(count[0]))]
    except ValueError:
        fail(f"macro_count {count[0]} in {arguments.settings} is not a number")
    switched = read_setting(arguments.settings, "switched_slices")
    domains = read_domains(arguments.upf)
    switched_upf = [element for elements in domains.values() if elements != ["."] for element in elements]
    if sorted(switched) != sorted(switched_upf):
        fail(f"switched slices {' '.join(switched)} in {arguments.settings} differ from "
             f"{' '.join(switched_upf)} in {arguments.upf}")
    if not set(switched) <= set(slices):
        fail(f"switched slices {' '.join(switched)} are not among {' '.join(slices)}")
    always_on = [name for name in slices if name not in switched]
    print(f"chip_drop: {ALWAYS_ON_RAIL} feeds {' '.join(always_on)}, {SWITCHED_RAIL} feeds {' '.join(switched)}")

    # Read both runs' power and drop
    top_power, top_text, top_status = read_power(arguments.top / "report.json")
    slice_power, slice_text, slice_status = read_power(arguments.slice / "report.json")
    top_rails = {rail: read_rail(top_ir, rail) for rail in (ALWAYS_ON_RAIL, SWITCHED_RAIL, GROUND_RAIL)}
    slice_rails = {rail: read_rail(slice_ir, rail) for rail in (SLICE_POWER, SLICE_GROUND)}
    try:
        with arguments.config.open("rb") as handle:
            counted = float(tomllib.load(handle)["power"]["macro_mw"]["mahseer_slice"])
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError):
        fail(f"no power.macro_mw for mahseer_slice in {arguments.config}")

    # Check that the runs fit together
    if top_rails[GROUND_RAIL]["supply"] != 0 or slice_rails[SLICE_GROUND]["supply"] != 0:
        fail(f"{GROUND_RAIL} is not at 0 V in both runs")
    for rail in (ALWAYS_ON_RAIL, SWITCHED_RAIL):
        if top_rails[rail]["supply"] != slice_rails[SLICE_POWER]["supply"]:
            fail(f"the top's {rail} is at {top_rails[rail]['supply']:g} V and the slice's {SLICE_POWER} "
                 f"at {slice_rails[SLICE_POWER]['supply']:g} V")
    # The top's drop at each slice node comes from the slice's power in
    # power.macro_mw, which is given to 0.1 mW. A slice that draws more in
    # its own run would make the sum too small.
    if slice_power > counted + 0.05:
        fail(f"the slice's run draws {slice_power:.2f} mW, more than the {counted:g} mW the top counts")
    nominal = max(top_rails[rail]["supply"] for rail in top_rails)

    # Say what power each level's drop was found at
    top_drawn = ", ".join(f"{rail} {top_rails[rail]['power'] * 1000:.1f} mW" for rail in top_rails)
    slice_drawn = ", ".join(f"{rail} {slice_rails[rail]['power'] * 1000:.1f} mW" for rail in slice_rails)
    report(f"chip_drop: top run {arguments.top}, power check {top_status}, {top_power:.2f} mW: {top_text}")
    report(f"chip_drop: the top's drop in {top_ir} is at that power: {top_drawn}, "
           f"with each slice at {counted:g} mW (power.macro_mw)")
    report(f"chip_drop: slice run {arguments.slice}, power check {slice_status}, {slice_power:.2f} mW: {slice_text}")
    report(f"chip_drop: the slice's drop in {slice_ir} is at that power: {slice_drawn}")
    report(f"chip_drop: drop at the workload's power, which is the peak, and at {arguments.scale:g} times it "
           f"against {arguments.limit:g}% of {nominal:g} V")

    # Add the slice's own worst drop to the top's drop at each slice node
    rows = []
    for rail, fed, slice_rail in ((ALWAYS_ON_RAIL, always_on, SLICE_POWER),
                                  (SWITCHED_RAIL, switched, SLICE_POWER),
                                  (GROUND_RAIL, slices, SLICE_GROUND)):
        nodes = {}
        cells = None
        for drop, name, *_ in top_rails[rail]["drops"]:
            if name in slices:
                nodes[name] = max(nodes.get(name, drop), drop)
            elif cells is None or drop > cells[0]:
                cells = (drop, name)
        stray = sorted(set(nodes) - set(fed))
        if stray:
            fail(f"{' '.join(stray)} has a node on the top's {rail}, which does not feed it")
        missing = [name for name in fed if name not in nodes]
        if missing:
            fail(f"no node of {' '.join(missing)} in the top's {rail} voltages")
        own, inside = max(slice_rails[slice_rail]["drops"])[:2]
        for name in fed:
            rows.append((rail, name, nodes[name], slice_rail, own, f"{name}/{inside}"))
        if cells:
            rows.append((rail, "top cells", cells[0], "", 0.0, cells[1]))
        else:
            rows.append((rail, "top cells", None, "", None, ""))

    # Judge each sum at the scaled power
    header = ("rail", "part", "top mV", "slice rail", "slice mV", "sum mV",
              "peak %", "scaled %", "limit %", "status", "worst at")
    table = []
    failed = []
    worst = None
    for rail, part, top_drop, slice_rail, own, where in rows:
        if top_drop is None:
            table.append((rail, part, "--", "--", "--", "--", "--", "--", f"{arguments.limit:g}", "none", "--"))
            continue
        total = (top_drop + own) * 1000.0
        peak = 100.0 * total / 1000.0 / nominal
        scaled = arguments.scale * peak
        status = "pass" if scaled <= arguments.limit else "FAIL"
        if status == "FAIL":
            failed.append(f"{rail} {part} {scaled:.3f}%")
        if worst is None or scaled > worst[0]:
            worst = (scaled, rail, part)
        table.append((rail, part, f"{top_drop * 1000:.3f}", slice_rail or "--",
                      f"{own * 1000:.3f}" if slice_rail else "--", f"{total:.3f}", f"{peak:.3f}",
                      f"{scaled:.3f}", f"{arguments.limit:g}", status, where))

    widths = [max(len(str(row[column])) for row in [header] + table) for column in range(len(header))]
    for row in [header] + table:
        report("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())

    # Write the table
    arguments.output.mkdir(parents=True, exist_ok=True)
    with (arguments.output / "chip_drop.csv").open("w") as handle:
        handle.write(",".join(header) + "\n")
        for row in table:
            handle.write(",".join(str(value) for value in row) + "\n")
    if failed:
        report(f"chip_drop: FAIL, over {arguments.limit:g}% at {arguments.scale:g} times peak: {', '.join(failed)}")
    else:
        report(f"chip_drop: PASS, worst {worst[1]} {worst[2]} {worst[0]:.3f}% at {arguments.scale:g} times peak "
               f"(limit {arguments.limit:g}%)")
    (arguments.output / "chip_drop.txt").write_text("\n".join(lines) + "\n")
    print(f"chip_drop: {arguments.output / 'chip_drop.csv'}, {arguments.output / 'chip_drop.txt'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
