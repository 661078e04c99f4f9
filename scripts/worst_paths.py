# ------------------------------------------------------------------------------
# worst_paths.py    worst setup and hold path per mode and corner of a sign-off run
# ------------------------------------------------------------------------------

# python3 scripts/worst_paths.py RUN SIGNOFF_DIR > runs/RUN_worst_paths.txt
#
# Reads timing/MODE/CORNER/setup.rpt and hold.rpt of the sign-off command's
# output folder and writes a table of the path of least slack in each (slack,
# startpoint, endpoint), then each such path's report as the command wrote it.
# Exits 1 if a report is missing or holds no path with a slack.

import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = ("setup", "hold")


def fail(text):
    sys.stderr.write(f"worst_paths: FAIL: {text}\n")
    sys.exit(1)


def worst_path(path):
    """The lines of the path of least slack in a report (it lists the worst
    paths of each path group), with its slack, startpoint and endpoint."""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as handle:
        lines = handle.read().splitlines()
    worst = None
    begin = None
    for index, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            begin = index
            continue
        found = re.match(r"\s*(-?[\d.]+)\s+slack\b", line)
        if found and begin is not None:
            text = lines[begin:index + 1]
            stop = next((re.match(r"Endpoint:\s+(\S+)", item).group(1)
                         for item in text if item.startswith("Endpoint:")), None)
            if stop is None:
                fail(f"{path}: a path without an endpoint")
            start = re.match(r"Startpoint:\s+(\S+)", text[0]).group(1)
            slack = float(found.group(1))
            if worst is None or slack < worst[0]:
                worst = (slack, start, stop, text)
            begin = None
    if worst is None:
        fail(f"{path} holds no path with a slack")
    return worst


if len(sys.argv) != 3:
    fail("usage: worst_paths.py RUN SIGNOFF_DIR")
run, folder = sys.argv[1], sys.argv[2]
rows = []
paths = []
for mode in MODES:
    for corner in CORNERS:
        for check in CHECKS:
            slack, start, stop, text = worst_path(os.path.join(folder, "timing", mode, corner, f"{check}.rpt"))
            rows.append(f"{mode:<6} {corner:<7} {check:<6} {slack:+.4f}  {start} -> {stop}")
            paths.append((f"==== {check} {mode} {corner} ====", text))

print(f"Worst paths of run {run}, excerpts of the sign-off command's timing reports")
print(f"(timing/MODE/CORNER/setup.rpt and hold.rpt of {run}'s whole sign-off run), written by")
print("scripts/worst_paths.py. Times in ns.")
print()
print("mode   corner  check  slack     startpoint -> endpoint")
print("\n".join(rows))
for title, text in paths:
    print()
    print(title)
    print("\n".join(text))
