# ============================================================================
# utilization.py: core utilization at the floorplan and after placement
# ============================================================================

import argparse
import os
import re
import sys

import odb

FLOW_CONFIG = "flow/config.tcl"


def fail(message):
    sys.exit(f"utilization: {message}")


def load(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    return database.getChip().getBlock()


def setting(name):
    found = re.search(rf"^set\s+{name}\s+(\S+)", open(FLOW_CONFIG).read(), re.M)
    if found is None:
        fail(f"{FLOW_CONFIG} has no setting {name}")
    return float(found.group(1))


def square_microns(width, height, block):
    units = block.getDbUnitsPerMicron()
    return width * height / (units * units)


def utilization(block):
    """Logic cells and macros over the core rectangle; fill, decap and pads are left out."""
    core = block.getCoreArea()
    core_area = square_microns(core.dx(), core.dy(), block)
    if core_area <= 0:
        fail(f"{block.getName()} has no core area")
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = square_microns(master.getWidth(), master.getHeight(), block)
        if master.isBlock():
            macro_area += area
        elif master.isCore() and master.getType() != "CORE_SPACER":
            cell_area += area
            cells += 1
    if cells == 0:
        fail(f"{block.getName()} holds no standard cell")
    return core_area, cell_area, macro_area, cells


def report(label, block):
    core_area, cell_area, macro_area, cells = utilization(block)
    share = (cell_area + macro_area) / core_area
    print(f"{label:<14} {cells:>8} cells {cell_area:>11.0f} um2  macros {macro_area:>10.0f} um2  "
          f"core {core_area:>11.0f} um2  utilization {100 * share:5.1f} %")
    return share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan", help="database after the floorplan stage")
    parser.add_argument("databases", nargs="+", help="placed or routed databases, reported only")
    args = parser.parse_args()

    start = report("floorplan", load(args.floorplan))
    for path in args.databases:
        report(os.path.basename(path), load(path))

    target = setting("start_utilization")
    tolerance = setting("start_utilization_tolerance")
    low = target - tolerance
    high = target + tolerance
    if not low <= start <= high:
        print(f"UTILIZATION FAIL: the floorplan starts at {100 * start:.1f} %, "
              f"outside {100 * low:.0f} to {100 * high:.0f} %")
        sys.exit(1)
    print("UTILIZATION PASS")


if __name__ == "__main__":
    main()
