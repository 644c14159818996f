"""Counts the distinct DRC windows that several sign-off runs drew.

Sign-off's DRC runs the kit's deck on a draw of 10 um windows, and
``signoff run --only drc --seed N`` draws others. Each run leaves one GDS per
window in FOLDER/drc/window*.gds. A window is keyed here by the shape count
and bounding box of each of its layers: the same window gives the same key in
every draw, so the number of distinct keys never exceeds the number of
distinct windows, and two windows could only share a key by having the same
shapes' extents on every layer.

Usage: drc_windows.py FOLDER [FOLDER ...]

Prints, for each folder, its DRC status and the number of windows, then the
number of distinct keys. Stops with an error, and prints no count, if a
folder has no report, no DRC result, a DRC status other than pass, or no
window.
"""

import glob
import json
import os
import sys

import klayout.db as db


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    key = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = db.Box()
        count = 0
        for shape in top.shapes(index).each():
            box += shape.bbox()
            count += 1
        key.append((info.layer, info.datatype, count, str(box)))
    return tuple(sorted(key))


def main(folders):
    if not folders:
        sys.exit("drc_windows: error: no folder given")
    keys = set()
    for folder in folders:
        report_path = os.path.join(folder, "report.json")
        if not os.path.isfile(report_path):
            sys.exit(f"drc_windows: error: {report_path} is missing")
        with open(report_path) as handle:
            report = json.load(handle)
        drc = report.get("checks", {}).get("drc")
        if drc is None:
            sys.exit(f"drc_windows: error: {report_path} has no drc check")
        if drc.get("status") != "pass":
            sys.exit(f"drc_windows: error: drc in {folder} is {drc.get('status')}, not pass")
        windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not windows:
            sys.exit(f"drc_windows: error: no window GDS in {folder}/drc")
        for path in windows:
            keys.add(window_key(path))
        print(f"{folder}: drc pass, {len(windows)} windows")
    print(f"drc_windows: {len(keys)} distinct windows in {len(folders)} runs")


if __name__ == "__main__":
    main(sys.argv[1:])
