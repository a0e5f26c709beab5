# ============================================================================
# check_floorplan.py: floorplan and scan targets on a placed database
# ============================================================================

import argparse
import os
import re
import sys

import odb

FLOW_CONFIG = "flow/config.tcl"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_CHAINS = 8
LOCKUP_LATCH = "sg13g2_dllrq_1"


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def read_settings(path):
    """Plain 'set NAME VALUE' lines; values built by Tcl commands are skipped."""
    settings = {}
    text = open(path).read()
    for found in re.finditer(r"^set\s+([\w()]+)\s+", text, re.M):
        rest = text[found.end():]
        if rest.startswith("{"):
            depth = 0
            for end, char in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(char, 0)
                if depth == 0:
                    break
            settings[found.group(1)] = tcl_words(rest[1:end])
        elif not rest.startswith("[") and not rest.startswith("$"):
            settings[found.group(1)] = rest.split("\n")[0].split()[0]
    return settings


# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        self.failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def box_um(box, block):
    return tuple(microns(v, block) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return database.getChip().getBlock()


def area_of(insts, block):
    total = 0.0
    for inst in insts:
        master = inst.getMaster()
        total += microns(master.getWidth(), block) * microns(master.getHeight(), block)
    return total


def utilization(block):
    core = box_um(block.getCoreArea(), block)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = [inst for inst in block.getInsts() if inst.getMaster().isCore() or inst.getMaster().isBlock()]
    return area_of(used, block) / core_area


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_utilization(report, settings, floorplan, placed):
    core = box_um(floorplan.getCoreArea(), floorplan)
    width, height = core[2] - core[0], core[3] - core[1]
    frozen = (float(settings["core_width"]), float(settings["core_height"]))
    report.check("core size", abs(width - frozen[0]) < 0.01 and abs(height - frozen[1]) < 0.01,
                 f"{width:.2f} x {height:.2f} um, frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")
    start = utilization(floorplan)
    target = float(settings["start_utilization"])
    tolerance = float(settings["start_utilization_tolerance"])
    report.check("utilization start", abs(start - target) <= tolerance,
                 f"{100 * start:.1f}% of the core at the floorplan, target {100 * target:.0f}% "
                 f"within {100 * tolerance:.0f} point")
    limit = float(settings["placed_utilization_limit"])
    end = utilization(placed)
    report.check("utilization placed", end <= limit,
                 f"{100 * end:.1f}% after placement and repair, limit {100 * limit:.0f}%")

    die = box_um(placed.getDieArea(), placed)
    core = box_um(placed.getCoreArea(), placed)
    left, right = core[0] - die[0], die[2] - core[2]
    bottom, top = core[1] - die[1], die[3] - core[3]
    row = float(settings["row_height"])
    report.check("core centred", abs(left - right) <= 1.0 and abs(bottom - top) <= row,
                 f"margins W {left:.1f} E {right:.1f} S {bottom:.1f} N {top:.1f} um")


def pad_edge(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2],
                 "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def check_pads(report, settings, block):
    die = box_um(block.getDieArea(), block)
    supplies = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
    wrong_side = []
    wrong_order = []
    wrong_facing = []
    for edge in ("west", "north", "east", "south"):
        order = settings[f"pad_order({edge})"]
        found = []
        for inst in block.getInsts():
            master = inst.getMaster()
            if not master.getType().startswith("PAD") or master.getType().endswith("SPACER"):
                continue
            box = box_um(inst.getBBox(), block)
            if pad_edge(box, die) != edge or master.getName() == settings["pad_corner_cell"]:
                continue
            along = box[1] if edge in ("west", "east") else box[0]
            found.append((along, inst))
        found.sort(key=lambda item: item[0])
        names = []
        for _, inst in found:
            master = inst.getMaster().getName()
            kind = [key for key, value in supplies.items() if value == master]
            names.append(kind[0] if kind else inst.getName().replace("u_pad_", "", 1))
        for name in order:
            if name not in supplies and name not in names:
                wrong_side.append(f"{name} not on {edge}")
        if names != order:
            wrong_order.append(edge)

        # The bond pin must sit on the outer end of the pad
        for _, inst in found:
            pin = inst.findITerm("pad")
            if pin is None:
                continue
            pad_box = box_um(inst.getBBox(), block)
            pin_box = box_um(pin.getBBox(), block)
            outer = {"west": pin_box[0] - pad_box[0], "east": pad_box[2] - pin_box[2],
                     "south": pin_box[1] - pad_box[1], "north": pad_box[3] - pin_box[3]}[edge]
            if outer > 1.0:
                wrong_facing.append(inst.getName())

    report.check("pad sides", not wrong_side, ", ".join(wrong_side[:6]) or "every signal pad on its edge")
    report.check("pad order", not wrong_order,
                 ("order differs on " + ", ".join(wrong_order)) if wrong_order else "ring order as inherited")
    report.check("pad facing", not wrong_facing,
                 ", ".join(wrong_facing[:6]) or "every bond pin on the outer end")

    unplaced = [term.getName() for term in block.getBTerms()
                if term.getSigType() not in ("POWER", "GROUND") and term.getFirstPinPlacementStatus() in ("NONE", "UNPLACED")]
    report.check("port pins", not unplaced, ", ".join(unplaced[:6]) or "every port placed on its pad")


def bank_of(name):
    found = re.search(r"(coarse|fine)[^0-9]*([0-9]+)", name)
    if found:
        return found.group(1), int(found.group(2))
    found = re.search(r"bank[^0-9]*([0-9]+)", name)
    if found:
        number = int(found.group(1))
        return ("coarse", number) if number < 4 else ("fine", number - 4)
    return None


def check_macros(report, settings, block):
    bank_master, map_master = settings["macro_masters"]
    row = float(settings["row_height"])
    channel = float(settings["bank_channel"])
    back_gap = float(settings["back_gap"])
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == bank_master]
    maps = [inst for inst in block.getInsts() if inst.getMaster().getName() == map_master]

    problems = []
    columns = {}
    for inst in banks:
        box = box_um(inst.getBBox(), block)
        columns.setdefault(round(box[0]), []).append((box, inst))
    if len(columns) != 2:
        problems.append(f"{len(columns)} bank columns")
    expected_rows = [settings["bank_rows"][i].split() for i in range(len(settings["bank_rows"]))]
    for x, column in sorted(columns.items()):
        column.sort(key=lambda item: -item[0][3])
        for position, (box, inst) in enumerate(column):
            orientation = inst.getOrient()
            wanted = "R0" if position % 2 == 0 else "MX"
            if orientation != wanted:
                problems.append(f"{inst.getName()} is {orientation}, wants {wanted}")
            kind, index = bank_of(inst.getName()) or ("?", -1)
            row_banks = expected_rows[position // 2] if position // 2 < len(expected_rows) else []
            if not row_banks or kind != row_banks[0] or str(index) not in row_banks[1:]:
                problems.append(f"{inst.getName()} in row {position // 2}")
            if position > 0:
                above = column[position - 1][0]
                gap = above[1] - box[3]
                wanted_gap = channel if position % 2 == 1 else back_gap
                if abs(gap - wanted_gap) > row:
                    problems.append(f"gap {gap:.1f} um above {inst.getName()}, wants {wanted_gap:.0f}")
    for inst in maps:
        box = box_um(inst.getBBox(), block)
        core = box_um(block.getCoreArea(), block)
        if inst.getOrient() != "R0":
            problems.append(f"gate map is {inst.getOrient()}")
        if core[3] - box[3] > row:
            problems.append("gate map off the north core edge")
    if len(banks) != 12 or len(maps) != 1:
        problems.append(f"{len(banks)} banks and {len(maps)} gate maps")
    report.check("macro orientation", not problems, "; ".join(problems[:4]) or
                 "facing pairs R0 over MX, rows fine 0-3, fine 4-7, coarse 0-3, gate map R0 on the north edge")


def check_keepouts(report, settings, block):
    pin_keepout = float(settings["pin_keepout"])
    column_gap = float(settings["column_gap"])
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    zones = []
    for inst in macros:
        box = box_um(inst.getBBox(), block)
        if inst.getOrient() == "MX":
            zones.append(("pin edge", (box[0], box[3], box[2], box[3] + pin_keepout)))
        else:
            zones.append(("pin edge", (box[0], box[1] - pin_keepout, box[2], box[1])))
        zones.append(("macro side", (box[0] - column_gap, box[1], box[0], box[3])))
        zones.append(("macro side", (box[2], box[1], box[2] + column_gap, box[3])))
    for blockage in block.getBlockages():
        zones.append(("blockage", box_um(blockage.getBBox(), block)))

    intruders = []
    margin = 0.01
    for inst in block.getInsts():
        if not inst.getMaster().isCore():
            continue
        box = box_um(inst.getBBox(), block)
        box = (box[0] + margin, box[1] + margin, box[2] - margin, box[3] - margin)
        for kind, zone in zones:
            if overlaps(box, zone):
                intruders.append(f"{inst.getName()} in {kind}")
                break
    report.check("macro keep-outs", not intruders and len(list(block.getBlockages())) > 0,
                 ", ".join(intruders[:4]) or f"{len(zones)} zones clear of cells")


def check_row_halo(report, settings, block):
    halo = float(settings["row_halo"])
    macros = [box_um(inst.getBBox(), block) for inst in block.getInsts() if inst.getMaster().isBlock()]
    touching = []
    for row in block.getRows():
        box = box_um(row.getBBox(), block)
        for macro in macros:
            zone = (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo)
            if overlaps(box, zone):
                touching.append(f"{row.getName()} at y {box[1]:.2f}")
                break
    report.check("row halo", not touching and len(macros) > 0,
                 ", ".join(touching[:4]) or f"every row {halo} um or more from the {len(macros)} macros")


def check_layers(report, settings, block):
    layers = settings["signal_layers"]
    report.check("routing layers", layers == SIGNAL_LAYERS, "signal layers " + " ".join(layers))
    wrong = []
    for name in SIGNAL_LAYERS:
        layer = block.getTech().findLayer(name)
        grid = block.findTrackGrid(layer)
        if grid is None:
            wrong.append(f"{name} has no tracks")
            continue
        x_pitch = {microns(grid.getGridPatternX(i)[2], block) for i in range(grid.getNumGridPatternsX())}
        y_pitch = {microns(grid.getGridPatternY(i)[2], block) for i in range(grid.getNumGridPatternsY())}
        if x_pitch != {float(settings["track_pitch_x"])} or y_pitch != {float(settings["track_pitch_y"])}:
            wrong.append(f"{name} pitches {sorted(x_pitch)} {sorted(y_pitch)}")
    above = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            if shape.getTechLayer() is not None and shape.getTechLayer().getName().startswith("Top"):
                above.append(net.getName())
                break
    report.check("tracks", not wrong and not above,
                 "; ".join(wrong + above[:4]) or "0.48 x 0.42 um on Metal1 to Metal5, no signal above")


def check_supplies(report, block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND") and iterm.getNet() is None:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.check("supply pins", not loose, ", ".join(loose[:4]) or "every supply pin on a supply net")


def find_inst(block, name):
    """Flattened names keep their hierarchy with escaped dividers."""
    return block.findInst(name) or block.findInst(name.replace("/", "\\/"))


def buffered_source(net):
    """The net behind any buffers that drive this one."""
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_buf_"):
            return net
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


def check_scan(report, settings, block, stage):
    scan_flop = settings["scan_flop_cell"]
    clock_gate = settings["clock_gate_cell"]
    enable_pad = find_inst(block, "u_pad_scan_en")
    enable = enable_pad.findITerm("p2c").getNet() if enable_pad else None

    flops = []
    others = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or not master.isSequential():
            continue
        if master.getName() == scan_flop:
            flops.append(inst)
        elif master.getName() not in (clock_gate, LOCKUP_LATCH):
            others.append(f"{inst.getName()} ({master.getName()})")
    off_enable = [inst.getName() for inst in flops
                  if enable is None or buffered_source(inst.findITerm("SCE").getNet()) != enable]
    report.check("scan flops", not others and not off_enable and flops,
                 ", ".join((others + off_enable)[:4]) or f"{len(flops)} {scan_flop} on the scan enable")

    stitched = [inst for inst in flops if inst.findITerm("SCD").getNet() is not None]
    if stage == "placed":
        report.check("scan chains", not stitched,
                     f"{len(stitched)} flops stitched before placement" if stitched else
                     "unstitched, as expected before chain stitching")
        return

    # Walk each chain from its sensor pad to its result mux
    by_scan_input = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        pin = "SCD" if master == scan_flop else "D" if master == LOCKUP_LATCH else None
        if pin and inst.findITerm(pin).getNet() is not None:
            by_scan_input.setdefault(inst.findITerm(pin).getNet().getName(), []).append(inst)
    seen = set()
    problems = []
    for chain in range(SCAN_CHAINS):
        pad = find_inst(block, f"u_pad_sns_data_{chain}")
        mux = find_inst(block, f"u_core/u_scan_out_mux_{chain}")
        if pad is None or mux is None:
            problems.append(f"chain {chain} has no pad or output mux")
            continue
        net = pad.findITerm("p2c").getNet()
        end = mux.findITerm("A1").getNet()
        length = 0
        while net is not None and net != end:
            loads = [inst for inst in by_scan_input.get(net.getName(), []) if inst.getName() not in seen]
            if len(loads) != 1:
                problems.append(f"chain {chain} forks or breaks after {length} flops")
                break
            cell = loads[0]
            seen.add(cell.getName())
            length += cell.getMaster().getName() == scan_flop
            net = cell.findITerm("Q").getNet()
        else:
            if net is None:
                problems.append(f"chain {chain} ends open")
        print(f"      chain {chain}: {length} flops")
    missing = len(flops) - len([name for name in seen if find_inst(block, name).getMaster().getName() == scan_flop])
    if missing:
        problems.append(f"{missing} flops on no chain")
    report.check("scan chains", not problems, "; ".join(problems[:4]) or f"{SCAN_CHAINS} chains cover every flop")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
    parser.add_argument("--placed", required=True, help="database after placement")
    parser.add_argument("--stage", choices=["placed", "stitched"], default="placed")
    args = parser.parse_args()

    settings = read_settings(FLOW_CONFIG)
    floorplan = load(args.floorplan)
    placed = load(args.placed)
    report = Report()

    check_utilization(report, settings, floorplan, placed)
    check_pads(report, settings, placed)
    check_macros(report, settings, placed)
    check_keepouts(report, settings, placed)
    check_row_halo(report, settings, placed)
    check_layers(report, settings, placed)
    check_supplies(report, placed)
    check_scan(report, settings, placed, args.stage)

    if report.failures:
        print(f"FLOORPLAN CHECK FAILED: {report.failures} checks")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
