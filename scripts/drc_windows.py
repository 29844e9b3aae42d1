# DRC windows covered by sign-off runs

import argparse
import math
import pathlib
import sys

import klayout.db

WINDOW_UM = 10.0


def fail(message):
    print(f"drc_windows: FAIL, {message}")
    sys.exit(1)


# Describe a clip by the extent of each of its layers. Clips of one window
# from one layout are equal, and clips of different windows differ, so
# the descriptions count the windows without placing them.
def describe(path):
    layout = klayout.db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = top.dbbox()
    extents = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty():
            extents.append((str(layout.get_info(index)), round(box.left, 3), round(box.bottom, 3),
                            round(box.right, 3), round(box.top, 3)))
    if not extents:
        fail(f"{path} is empty")
    windows = math.ceil(die.width() / WINDOW_UM - 1e-9) * math.ceil(die.height() / WINDOW_UM - 1e-9)
    return tuple(sorted(extents)), windows


def main():
    parser = argparse.ArgumentParser(description="Count the DRC windows of sign-off runs")
    parser.add_argument("runs", nargs="+", help="sign-off run folders")
    arguments = parser.parse_args()

    covered = set()
    totals = set()
    for run in map(pathlib.Path, arguments.runs):
        clips = sorted((run / "drc").glob("window*.gds"))
        if not clips:
            fail(f"{run}/drc holds no windows")
        windows = set()
        for clip in clips:
            description, total = describe(clip)
            windows.add(description)
            totals.add(total)
        if len(windows) != len(clips):
            fail(f"{run}: {len(clips)} clips give only {len(windows)} different windows")
        print(f"drc_windows: {run}: {len(windows)} windows, {len(windows - covered)} not in the runs before")
        covered |= windows

    if len(totals) != 1:
        fail(f"the runs cut dies of different sizes: {sorted(totals)} windows")
    total = totals.pop()
    print(f"drc_windows: {len(covered)} of {total} windows covered "
          f"({100.0 * len(covered) / total:.1f}%) by {len(arguments.runs)} runs")


if __name__ == "__main__":
    main()
