#!/usr/bin/env python3
# ============================================================================
# worst_paths.py: worst sign-off setup and hold path of each mode
# ============================================================================

import os
import re
import sys

MODES = ("func", "mbist", "shift")
CHECKS = (("setup", "slow"), ("hold", "fast"))


def fail(message):
    sys.exit(f"worst_paths: {message}")


def corner_folder(mode_folder, prefix):
    names = [name for name in sorted(os.listdir(mode_folder)) if name.startswith(prefix)]
    if len(names) != 1:
        fail(f"{mode_folder} has {len(names)} corners starting with {prefix}")
    return os.path.join(mode_folder, names[0])


def worst_path(path):
    """Text and slack of the path with the least slack in an OpenSTA path report."""
    if not os.path.isfile(path):
        fail(f"no report {path}")
    text = open(path).read()
    blocks = [block for block in re.split(r"(?m)^(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not blocks:
        fail(f"{path} holds no path")
    paths = []
    for block in blocks:
        found = re.search(r"(?m)^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not found:
            fail(f"{path}: a path without a slack line: {block.splitlines()[0]}")
        paths.append((float(found.group(1)), block.rstrip()))
    return min(paths)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: worst_paths.py SIGNOFF_OUT RUN_NAME OUTPUT.rst")
    folder, run_name, output = sys.argv[1:]
    timing = os.path.join(folder, "timing")
    if not os.path.isdir(timing):
        fail(f"no timing folder in {folder}")
    title = f"Worst sign-off paths of run {run_name}"
    lines = [title, "=" * len(title), "",
             f"Written by flow/worst_paths.py from the path reports of run {run_name} (timing/MODE/CORNER/setup.rpt",
             "and hold.rpt): in each mode the path with the least setup slack at the slow corner and the one with",
             "the least hold slack at the fast corner, stage by stage as sign-off reports them.", ""]
    for mode in MODES:
        mode_folder = os.path.join(timing, mode)
        if not os.path.isdir(mode_folder):
            fail(f"no mode {mode} in {timing}")
        for check, prefix in CHECKS:
            corner = corner_folder(mode_folder, prefix)
            slack, text = worst_path(os.path.join(corner, f"{check}.rpt"))
            heading = f"{mode}, {check} at {os.path.basename(corner)}: {slack:+.4f} ns"
            lines += [heading, "-" * len(heading), "", ".. code-block:: text", ""]
            lines += ["   " + line if line else "" for line in text.splitlines()]
            lines.append("")
            print(heading)
    with open(output, "w") as stream:
        stream.write("\n".join(lines))


if __name__ == "__main__":
    main()
