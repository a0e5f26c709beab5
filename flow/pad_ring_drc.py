# ============================================================================
# pad_ring_drc.py: kit DRC decks on the pad ring cut from the GDS
# ============================================================================

import os
import subprocess
import sys

import pya


def fail(message):
    print(f"pad_ring_drc: {message}", file=sys.stderr, flush=True)
    sys.stdout.flush()
    os._exit(1)


# ----------------------------------------------------------------------------
# Pad ring cut
# ----------------------------------------------------------------------------

# Sign-off's DRC reads no cut inside a pad, so the ring is checked here on
# its own: every pad, corner, I/O filler and seal ring instance, with every
# shape and via of the top cell that touches them, whole and unclipped, so
# that no cut edge makes a fault of its own
ring_prefixes = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "sealring")
margin = float(margin_um)

layout = pya.Layout()
layout.read(gds)
top = layout.cell(top_cell)
if top is None:
    fail(f"no cell {top_cell} in {gds}")

ring_boxes = []
ring_instances = []
for instance in top.each_inst():
    if instance.cell.name.startswith(ring_prefixes):
        ring_instances.append(instance)
        if not instance.cell.name.startswith("sealring"):
            ring_boxes.append(instance.bbox().enlarged(int(margin / layout.dbu)))
pads = sum(1 for i in ring_instances if i.cell.name.startswith("sg13g2_IOPad"))
if pads != int(expected_pads):
    fail(f"{pads} pads in {gds}, expected {expected_pads}")

cut = layout.create_cell(f"{top_cell}_pad_ring")
for instance in ring_instances:
    cut.insert(instance.cell_inst)

# Array members (fill tiles) are taken one by one, only where they touch
taken = set()
for box in ring_boxes:
    members = pya.RecursiveInstanceIterator(layout, top, box, False)
    members.max_depth = 0
    for member in members.each():
        cell = member.inst_cell()
        if cell.name.startswith(ring_prefixes):
            continue
        key = (cell.cell_index(), str(member.inst_trans()))
        if key not in taken:
            taken.add(key)
            cut.insert(pya.CellInstArray(cell.cell_index(), member.inst_trans()))
shape_count = 0
for layer in layout.layer_indexes():
    seen = set()
    for box in ring_boxes:
        for shape in top.shapes(layer).each_touching(box):
            if shape.to_s() in seen:
                continue
            seen.add(shape.to_s())
            cut.shapes(layer).insert(shape)
            shape_count += 1

# The decks resolve relative paths from the input's folder
out_dir = os.path.abspath(out_dir)
os.makedirs(out_dir, exist_ok=True)
cut_gds = os.path.join(out_dir, "pad_ring.gds")
saved = pya.SaveLayoutOptions()
saved.select_cell(cut.cell_index())
layout.write(cut_gds, saved)
print(f"pad_ring_drc: {cut_gds} holds {len(ring_instances)} ring instances "
      f"({pads} pads), {len(taken)} other instances and {shape_count} top-cell shapes")

# ----------------------------------------------------------------------------
# Kit decks
# ----------------------------------------------------------------------------

decks = {
    "main": os.path.join(drc_dir, "ihp-sg13g2.drc"),
    "maximal": os.path.join(drc_dir, "rule_decks", "sg13g2_maximal.drc"),
}
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=klayout_path)

# Both decks run side by side
runs = {}
for name, deck in decks.items():
    report = os.path.join(out_dir, f"pad_ring_{name}.lyrdb")
    log = os.path.join(out_dir, f"pad_ring_{name}.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-zz", "-r", deck, "-rd", f"input={cut_gds}",
               "-rd", f"topcell={cut.name}", "-rd", f"report={report}",
               "-rd", f"log={log}", "-rd", f"threads={threads}"]
    output = open(log + ".out", "w")
    runs[name] = (subprocess.Popen(command, env=environment, stdout=output, stderr=subprocess.STDOUT),
                  output, report, log)

faults = 0
for name, (process, output, report, log) in runs.items():
    code = process.wait()
    output.close()
    if code != 0 or not os.path.exists(report):
        fail(f"deck {name} ended with code {code} and no report, see {log}.out")
    if "completed in" not in open(log + ".out").read():
        fail(f"deck {name} did not complete, see {log}.out")

    database = pya.ReportDatabase("")
    database.load(report)
    counts = {}
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        counts[category] = counts.get(category, 0) + 1
    for category, count in sorted(counts.items()):
        print(f"pad_ring_drc: {name:8s} {category:16s} {count:6d}")
    print(f"pad_ring_drc: {name:8s} {sum(counts.values())} faults")
    faults += sum(counts.values())

if faults:
    fail(f"{faults} faults in the pad ring")
print("pad_ring_drc: pad ring clean in both decks")
