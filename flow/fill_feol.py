# ============================================================================
# fill_feol.py: Activ, GatPoly and metal density fill
# ============================================================================

import json
import os
import sys
import time

import pya


# KLayout's Python ends a script quietly with exit code 0 on sys.exit, so a
# failure prints its reason and leaves through os._exit
def fail(message):
    print(f"fill_feol: {message}", file=sys.stderr, flush=True)
    sys.stdout.flush()
    os._exit(1)


start = time.time()

for name in ("input", "output", "rules", "top_cell"):
    if name not in globals():
        fail(f"missing -rd {name}=...")
for path in (input, rules):
    if not os.path.isfile(path):
        fail(f"no file {path}")

with open(rules) as handle:
    rule_values = json.load(handle).get("drc_rules", {})


def rule(name):
    if name not in rule_values:
        fail(f"rule {name} missing in {rules}")
    return float(rule_values[name])


# ----------------------------------------------------------------------------
# Layout and layers
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(input)
top = layout.cell(top_cell)
if top is None:
    fail(f"no cell {top_cell} in {input}")
dbu = layout.dbu

layer_numbers = {
    "Activ":         (1, 0),
    "Activ_filler":  (1, 22),
    "Activ_nofill":  (1, 23),
    "GatPoly":       (5, 0),
    "GatPoly_filler": (5, 22),
    "GatPoly_nofill": (5, 23),
    "Cont":          (6, 0),
    "nSD_block":     (7, 21),
    "Passiv":        (9, 0),
    "pSD":           (14, 0),
    "TRANS":         (26, 0),
    "SalBlock":      (28, 0),
    "NWell":         (31, 0),
    "nBuLay":        (32, 0),
    "EdgeSeal":      (39, 0),
    "dfpad":         (41, 0),
    "ThickGateOx":   (44, 0),
    "PWell_block":   (46, 21),
    "NoMetFiller":   (160, 0),
}
metal_numbers = {1: 8, 2: 10, 3: 30, 4: 50, 5: 67}

# The drawn layers must be in the layout, otherwise the input is not a chip
for name in ("Activ", "GatPoly", "Cont", "NWell", "EdgeSeal"):
    if layout.find_layer(*layer_numbers[name]) is None:
        fail(f"layer {name} {layer_numbers[name]} not in {input}")
for number, gds_layer in metal_numbers.items():
    if layout.find_layer(gds_layer, 0) is None:
        fail(f"layer Metal{number} ({gds_layer}, 0) not in {input}")


def layer_index(name):
    return layout.layer(*layer_numbers[name])


def um(value):
    return int(round(value / dbu))


def flat(name, cells=()):
    """Shapes of one layer drawn in the top cell and in the given instances."""
    index = layout.find_layer(*layer_numbers[name])
    region = pya.Region()
    if index is None:
        return region
    region.insert(top.shapes(index))
    for instance in cells:
        shapes = pya.Region(instance.cell.begin_shapes_rec(index))
        region.insert(shapes.transformed(instance.cplx_trans))
    return region


# ----------------------------------------------------------------------------
# Fill frame and cell outlines
# ----------------------------------------------------------------------------

# The area inside the seal ring is the frame of every fill
edge_seal = pya.Region(top.begin_shapes_rec(layer_index("EdgeSeal"))).merged()
frame = edge_seal.holes()
if frame.is_empty():
    fail("no seal ring (EdgeSeal without an inner opening)")

feol_names = ["Activ", "Activ_filler", "Activ_nofill", "GatPoly", "GatPoly_filler", "GatPoly_nofill",
              "Cont", "nSD_block", "Passiv", "pSD", "TRANS", "SalBlock", "NWell", "nBuLay", "dfpad",
              "ThickGateOx", "PWell_block"]
feol_layers = [index for index in (layout.find_layer(*layer_numbers[name]) for name in feol_names)
               if index is not None]
seal_index = layer_index("EdgeSeal")

# Cells, macros and pads block the FEOL fill with their outline. The seal
# ring cell spans the die, so its own shapes are used instead.
outlines = pya.Region()
seal_cells = []
for instance in top.each_inst():
    cell = instance.cell
    if not cell.bbox(seal_index).empty():
        seal_cells.append(instance)
        continue
    if all(cell.bbox(index).empty() for index in feol_layers):
        continue
    for transformation in instance.cell_inst.each_cplx_trans():
        outlines.insert(cell.bbox().transformed(transformation))
outlines.merge()
print(f"fill_feol: {len(seal_cells)} seal ring cell, outlines {outlines.area() * dbu * dbu / 1e6:.3f} mm2")


# ----------------------------------------------------------------------------
# Activ and GatPoly fill area
# ----------------------------------------------------------------------------

def grown(name, distance):
    return flat(name, seal_cells).sized(um(distance))


# Outlines keep the largest filler spacing, so no shape inside a cell needs
# to be looked at
outline_margin = max(rule("AFil_c"), rule("AFil_c1"), rule("AFil_d"), rule("AFil_e"), rule("AFil_i"),
                     rule("GFil_d"), rule("GFil_e"), rule("GFil_f"))

# Activ:filler keep-out
activ_keepout = (grown("Activ", rule("AFil_c1"))
                 + grown("GatPoly", rule("AFil_c")) + grown("Cont", rule("AFil_c"))
                 + grown("NWell", rule("AFil_d")) + grown("nBuLay", rule("AFil_d"))
                 + grown("TRANS", rule("AFil_e"))
                 + grown("PWell_block", rule("AFil_i"))
                 + grown("Activ_filler", rule("AFil_b"))
                 + grown("Activ_nofill", 0.0))

# Filler has no implant of its own, so it keeps the GatPoly:filler distance
# from implant and salicide blocks and from thick oxide as well
activ_keepout += (grown("pSD", rule("GFil_d")) + grown("nSD_block", rule("GFil_d"))
                  + grown("SalBlock", rule("GFil_d")) + grown("ThickGateOx", rule("GFil_d")))

# GatPoly:filler keep-out
gatpoly_keepout = pya.Region()
for name in ("Activ", "GatPoly", "Cont", "pSD", "nSD_block", "SalBlock"):
    gatpoly_keepout += grown(name, rule("GFil_d"))
gatpoly_keepout += (grown("NWell", rule("GFil_e")) + grown("nBuLay", rule("GFil_e"))
                    + grown("TRANS", rule("GFil_f"))
                    + grown("GatPoly_filler", rule("GFil_c"))
                    + grown("GatPoly_nofill", 0.0))

# Pad openings get no fill at all
pad_keepout = grown("Passiv", outline_margin) + grown("dfpad", outline_margin)

feol_area = frame - outlines.sized(um(outline_margin)) - activ_keepout - gatpoly_keepout - pad_keepout
print(f"fill_feol: FEOL fill area {feol_area.area() * dbu * dbu / 1e6:.3f} mm2")

# Fill tile: an Activ:filler square crossed by a GatPoly:filler plate that
# ends 0.25 um beyond it (GFil.j asks 0.18 um). Spaces to the next tile are
# 1.0 um Activ (AFil.b) and 0.9 um GatPoly (GFil.c).
tile_pitch_x = 4.6
tile_pitch_y = 4.8
activ_box = pya.DBox(0.5, 0.7, 4.1, 4.1)
gatpoly_box = pya.DBox(1.0, 0.45, 3.6, 4.35)

feol_tile = layout.create_cell("FEOL_FILL_CELL")
feol_tile.shapes(layer_index("Activ_filler")).insert(activ_box)
feol_tile.shapes(layer_index("GatPoly_filler")).insert(gatpoly_box)

# The fill box is the outline of the drawn shapes, so the keep-outs above
# are exact. A fixed origin keeps every shape on the manufacturing grid.
top.fill_region(feol_area, feol_tile.cell_index(), (activ_box + gatpoly_box).to_itype(dbu),
                pya.Vector(um(tile_pitch_x), 0), pya.Vector(0, um(tile_pitch_y)), pya.Point(0, 0))
tiles = sum(parent.inst().size() for parent in feol_tile.each_parent_inst())
print(f"fill_feol: {tiles} Activ and GatPoly tiles, "
      f"Activ:filler {tiles * activ_box.area() / 1e6:.3f} mm2, GatPoly:filler {tiles * gatpoly_box.area() / 1e6:.3f} mm2")


# ----------------------------------------------------------------------------
# Metal refill
# ----------------------------------------------------------------------------

# The kit's metal fill keeps 1.5 to 2.0 um between squares on a fixed grid,
# which leaves Metal2 and the routed parts of the core below the density
# minimums. Its fill is taken out and the layer is refilled in three passes
# (3.6 um squares at 1.0 um space, 1.6 um and 1.0 um squares at the filler
# space in what is left).
metal_space = rule("MFil_c")
filler_space = max(rule("MFil_b"), metal_space)
trans_space = rule("MFil_d")
metal_tiles = [(3.6, 1.0), (1.6, filler_space), (1.0, filler_space)]

# Metal2 is the layer short of its global minimum, so its large squares
# stand 0.8 um apart
metal2_tiles = [(3.6, 0.8)] + metal_tiles[1:]

# Macros and pads (cells above 1000 um2) block each layer by its outline
# there, which keeps their millions of shapes out of the work
macro_area = 1000.0
seal_indexes = {instance.cell_index for instance in seal_cells}


def layer_region(numbers):
    index = layout.find_layer(*numbers)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


# Instances by cell, without the single cells of the rows
top_instances = {}
wanted = {}
for instance in top.each_inst():
    cell_index = instance.cell_index
    if cell_index not in wanted:
        cell = instance.cell
        used = [index for index in layout.layer_indexes() if not cell.bbox(index).empty()]
        filler_only = len(used) == 1 and layout.get_info(used[0]).datatype == 22
        macro = cell.dbbox().area() > macro_area and cell_index not in seal_indexes
        wanted[cell_index] = filler_only or macro
    if wanted[cell_index]:
        top_instances.setdefault(cell_index, []).append(instance.cell_inst)


def metal_obstruction(index):
    dense_cells = [cell_index for cell_index in top_instances
                   if layout.cell(cell_index).dbbox().area() > macro_area]
    outlines = pya.Region()
    for cell_index in dense_cells:
        box = layout.cell(cell_index).bbox(index)
        for array in top_instances[cell_index]:
            for transformation in array.each_cplx_trans():
                outlines.insert(box.transformed(transformation))
    iterator = top.begin_shapes_rec(index)
    iterator.unselect_cells(dense_cells)
    return pya.Region(iterator) + outlines


# The kit's fill cells of Metal1 to Metal5 go in one pass, since each
# removal searches the top cell. TopMetal fill stays.
refilled = {layout.layer(gds_layer, 22) for gds_layer in metal_numbers.values()}
kit_cells = set()
for cell_index, wanted_cell in wanted.items():
    cell = layout.cell(cell_index)
    if wanted_cell and cell_index not in seal_indexes and cell.dbbox().area() <= macro_area:
        if any(not cell.bbox(index).empty() for index in refilled):
            kit_cells.add(cell_index)
kit_areas = {}
for cell_index in kit_cells:
    cell = layout.cell(cell_index)
    filler_index = next(index for index in refilled if not cell.bbox(index).empty())
    kit_areas.setdefault(filler_index, 0)
    kit_areas[filler_index] += sum(array.size() for array in top_instances[cell_index]) * cell.bbox().area()
    del top_instances[cell_index]
for instance in list(top.each_inst()):
    if instance.cell_index in kit_cells:
        instance.delete()
for cell_index in kit_cells:
    layout.delete_cell(cell_index)

trans = layer_region(layer_numbers["TRANS"]).sized(um(trans_space))
no_metal_fill = layer_region(layer_numbers["NoMetFiller"])

for number, gds_layer in metal_numbers.items():
    filler_index = layout.layer(gds_layer, 22)
    kit_area = kit_areas.get(filler_index, 0)
    blocked = (metal_obstruction(layout.layer(gds_layer, 0)) + layer_region((gds_layer, 24))).sized(um(metal_space))
    blocked += pya.Region(top.begin_shapes_rec(filler_index)).sized(um(filler_space))
    area = frame - blocked - trans - no_metal_fill - layer_region((gds_layer, 23))

    placed = 0.0
    for size, space in (metal2_tiles if number == 2 else metal_tiles):
        tile = layout.create_cell(f"Met{number}_{size:.1f}_REFILL_CELL".replace(".", "p"))
        box = pya.DBox(0, 0, size, size)
        tile.shapes(filler_index).insert(box)
        pitch = um(size + space)
        # A margin below the space would leave a mesh of slivers between the
        # squares, which makes the next pass crawl
        margin = um(max(filler_space, space))
        rest = pya.Region()
        top.fill_region(area, tile.cell_index(), box.to_itype(dbu), pya.Vector(pitch, 0), pya.Vector(0, pitch),
                        pya.Point(0, 0), rest, pya.Vector(margin, margin), None, pya.Box())
        placed += sum(parent.inst().size() for parent in tile.each_parent_inst()) * box.area()
        area = rest
    print(f"fill_feol: Metal{number}:filler {kit_area * dbu * dbu / 1e6:.3f} mm2 from the kit, "
          f"{placed / 1e6:.3f} mm2 after the refill, {time.time() - start:.0f} s", flush=True)

extra_tops = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
if extra_tops:
    fail(f"cells left outside {top_cell}: {' '.join(extra_tops)}")
layout.write(output)
print(f"fill_feol: {output} written after {time.time() - start:.0f} s")
