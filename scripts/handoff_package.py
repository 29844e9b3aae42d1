# Hand-off package of one level

import argparse
import csv
import hashlib
import json
import pathlib
import shutil
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")


def fail(message):
    print(f"handoff_package: FAIL, {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Entry:
    """One file of the package: its name there, the file it is copied from
    (none when a step writes it into the package), what made it, and the
    build file that it must equal"""

    def __init__(self, name, source, made_by, origin=None):
        self.name = name
        self.source = pathlib.Path(source) if source else None
        self.made_by = made_by
        self.origin = pathlib.Path(origin) if origin else None


def entries(arguments):
    level = arguments.level
    top = arguments.top
    views = arguments.views
    final = arguments.final
    logs = final / "logs"
    signoff = arguments.signoff
    listed = []

    # Layout, abstract and netlist
    listed.append(Entry(f"{top}.gds", views / f"{top}.gds",
                        f"make {arguments.make_name or level}-gds, log {logs}/6_final_gds.log", final / "6_final.gds"))
    listed.append(Entry(f"{top}.lef", views / f"{top}.lef", f"make {arguments.make_name or level}-handoff, log {logs}/7_views_ss.log"))
    listed.append(Entry(f"{top}.v", views / f"{top}.v",
                        f"make {arguments.make_name or level}-final, log {logs}/6_final.log", final / "6_final.v"))

    # Timing views and parasitics by corner
    for corner in CORNERS:
        made_by = f"make {arguments.make_name or level}-handoff, log {logs}/7_views_{corner}.log"
        listed.append(Entry(f"{top}_{corner}.lib", views / f"{top}_{corner}.lib", made_by))
        listed.append(Entry(f"{top}_{corner}.spef", views / f"{top}_{corner}.spef", made_by))

    # Constraints by mode, with their read-back
    for mode in arguments.modes.split():
        listed.append(Entry(f"sdc/{top}_{mode}.sdc", None,
                            f"make handoff, scripts/handoff_sdc.tcl, log {arguments.logs}/{level}_sdc_{mode}.log"))
        listed.append(Entry(f"reports/sdc_{mode}_read_back.log", None, "make handoff, scripts/handoff_sdc_check.tcl"))

    if arguments.upf:
        listed.append(Entry(f"{top}.upf", arguments.upf, f"repository file {arguments.upf}"))

    # Drop maps and their data by rail
    for rail in arguments.rails.split():
        listed.append(Entry(f"drop/{rail}.png", arguments.ir_maps / f"{rail}.png",
                            f"make {arguments.make_name or level}-ir-maps, from sign-off run {signoff}"))
        listed.append(Entry(f"drop/{rail}.voltage.csv", signoff / "ir" / f"{rail}.voltage.csv",
                            f"sign-off run {signoff}, ir check"))
        listed.append(Entry(f"drop/{rail}.ir.log", signoff / "ir" / f"{rail}.log",
                            f"sign-off run {signoff}, ir check"))
    if arguments.chip_drop:
        for name in ("chip_drop.txt", "chip_drop.csv"):
            listed.append(Entry(f"drop/{name}", arguments.chip_drop / name, "make chip-drop"))

    # Power-off run and clamp check of the top
    if arguments.power_off:
        listed.append(Entry("reports/power_off.log", arguments.power_off, "make fourstate-power-off-final"))
    if arguments.clamp_check:
        listed.append(Entry("reports/clamp_check.log", None, "make handoff, scripts/check_clamps.tcl"))
    return listed


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git cannot name the commit: {error}")
    return f"{head} modified" if changes else head


def judged_inputs(runs):
    """sha256 of every file that a sign-off run read, with the run and its verdict"""
    judged = {}
    for run in runs:
        report = run / "report.json"
        if not report.is_file():
            fail(f"{report} is missing")
        try:
            loaded = json.loads(report.read_text())
            verdict = loaded["verdict"]
            inputs = loaded["inputs"]
        except (ValueError, KeyError) as error:
            fail(f"{report} is not understood: {error}")
        for path, digest in inputs.items():
            judged[path] = (digest, run, verdict)
    return judged


def check_views_stamp(final):
    stamp = final / "7_views.sum"
    database = final / "6_final.odb"
    recorded = [line.split()[0] for line in stamp.read_text().splitlines() if line.endswith(f"  {database}")]
    if not recorded:
        fail(f"{stamp} does not name {database}")
    if recorded[0] != sha256(database):
        fail(f"the views were written from another {database} than the one in place (see {stamp})")


def check_sources(listed, arguments):
    """Check every built file that the package copies, and return the digest
    of each with the runs that read it"""

    # Stop on any missing input
    needed = [entry.source for entry in listed if entry.source] + [entry.origin for entry in listed if entry.origin]
    needed += [arguments.final / "7_views.sum", arguments.final / "6_final.odb"]
    needed += [pathlib.Path(run) / "report.json" for run in arguments.judged_by.split()]
    missing = [path for path in needed if not path.is_file()]
    for path in missing:
        print(f"handoff_package: missing {path}")
    if missing:
        fail(f"{len(missing)} inputs are missing")

    # Check that the views were written from the final database in place
    check_views_stamp(arguments.final)

    # Hold each copy to its origin and to what sign-off read
    judged = judged_inputs([pathlib.Path(run) for run in arguments.judged_by.split()])
    digests = {}
    for entry in listed:
        if entry.source is None:
            continue
        digest = sha256(entry.source)
        readers = []
        if entry.origin and sha256(entry.origin) != digest:
            fail(f"{entry.source} differs from {entry.origin}, so the hand-off views are out of date")
        for path in (entry.source, entry.origin):
            if path is None or path.as_posix() not in judged:
                continue
            judged_digest, run, verdict = judged[path.as_posix()]
            if judged_digest != digest:
                fail(f"{entry.source} differs from the {path} that sign-off run {run} read")
            readers.append(f"read by sign-off run {run} (SIGNOFF {verdict})")
        digests[entry.name] = (digest, readers)

    # Stop when the level's own sign-off run did not read its GDS
    layout = f"{arguments.top}.gds"
    if layout in digests and not any(str(arguments.signoff) in reader for reader in digests[layout][1]):
        fail(f"sign-off run {arguments.signoff} did not read {layout} or its origin")

    # Refuse a power-off report that did not pass
    if arguments.power_off and "FOURSTATE PASS" not in arguments.power_off.read_text(errors="replace"):
        fail(f"{arguments.power_off} has no FOURSTATE PASS line")
    return digests


def main():
    parser = argparse.ArgumentParser(description="Gather and check the hand-off package of one level")
    parser.add_argument("phase", choices=("inputs", "pack"), help="check the inputs only, or pack")
    parser.add_argument("package", type=pathlib.Path, help="package folder being filled")
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True, help="design name of the level")
    parser.add_argument("--views", type=pathlib.Path, required=True, help="hand-off views of the Makefile")
    parser.add_argument("--final", type=pathlib.Path, required=True, help="build folder with 6_final.*")
    parser.add_argument("--make-name", help="prefix of the make targets that built the final folder, default the level")
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="whole sign-off run of the level")
    parser.add_argument("--judged-by", default="", help="sign-off runs whose inputs the package must equal")
    parser.add_argument("--ir-maps", type=pathlib.Path, required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--rails", required=True)
    parser.add_argument("--logs", type=pathlib.Path, required=True, help="folder of the hand-off's own logs")
    parser.add_argument("--chip-drop", type=pathlib.Path, help="folder of the chip-level drop")
    parser.add_argument("--upf", type=pathlib.Path)
    parser.add_argument("--power-off", type=pathlib.Path, help="log of the power-off run")
    parser.add_argument("--clamp-check", action="store_true", help="the package holds the clamp check's log")
    arguments = parser.parse_args()

    listed = entries(arguments)
    level = arguments.level
    package = arguments.package

    # Check every input before anything is made
    if arguments.phase == "inputs":
        print(f"handoff_package: {level}: checking the inputs of {len(listed)} files")
        check_sources(listed, arguments)
        print(f"handoff_package: {level}: every input is in place")
        return

    # Check what the steps wrote into the package
    print(f"handoff_package: {level}: packing {len(listed)} files into {package}")
    written = {entry.name for entry in listed if entry.source is None}
    absent = sorted(name for name in written if not (package / name).is_file())
    if absent:
        fail(f"{package} lacks {', '.join(absent)}")
    strays = sorted(path.relative_to(package).as_posix() for path in package.rglob("*") if path.is_file())
    strays = [name for name in strays if name not in written]
    if strays:
        fail(f"{package} holds files that are not listed: {', '.join(strays)}")
    digests = check_sources(listed, arguments)

    # Copy the built files
    for entry in listed:
        if entry.source is None:
            continue
        target = package / entry.name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(entry.source, target)

    # List every file
    stamp = commit()
    rows = []
    for entry in listed:
        target = package / entry.name
        digest = sha256(target)
        made_by = entry.made_by
        if entry.source:
            if digest != digests[entry.name][0]:
                fail(f"{entry.source} changed while it was copied")
            made_by = "; ".join([made_by] + digests[entry.name][1])
        source = entry.source.as_posix() if entry.source else "written here"
        rows.append([entry.name, target.stat().st_size, digest, stamp, made_by, source])
        print(f"handoff_package: {entry.name} {target.stat().st_size} bytes")
    manifest = package / "MANIFEST.csv"
    with manifest.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "bytes", "sha256", "commit", "made by", "source"])
        writer.writerows(rows)
    print(f"handoff_package: {level}: {len(rows)} files listed in {manifest}, commit {stamp}")


if __name__ == "__main__":
    main()
