# GDS seal ring and fill

import collections
import sys
import time

import pya

started = time.time()

# Layers (number, datatype)
OUTLINE = (189, 4)
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
ACTIV = 1
GATPOLY = 5
FILL = 22
NO_FILL = 23
SLIT = 24
FILLED_LAYERS = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
                 126: "TopMetal1", 134: "TopMetal2"}
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
BACK_END = {8, 10, 19, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}
MANUFACTURING_GRID = 0.005

# Front-end tiles in um: name, width, height, filler boxes
# A tile holds Activ and GatPoly filler side by side, never overlapping, so that no filler transistor
# is formed. Tiles abut, and the gaps that each tile leaves at its right and top edges set the spacing
# to its neighbours: 0.42 for Activ:filler (AFil.b) and at least 0.82 for GatPoly:filler (GFil.c).
# The large tile goes first, and the others fill what it leaves.
FRONT_TILES = [
    ("ActivGatPolyFill", 8.64, 5.32, [(ACTIV, (0.0, 0.0, 4.0, 4.9)), (GATPOLY, (4.42, 0.41, 8.22, 4.91))]),
    ("ActivGatPolyFillTall", 5.32, 8.64, [(ACTIV, (0.0, 0.0, 4.9, 4.0)), (GATPOLY, (0.41, 4.42, 4.91, 8.22))]),
    ("ActivGatPolyFillNarrow", 3.94, 5.32, [(ACTIV, (0.0, 0.0, 1.7, 4.9)), (GATPOLY, (2.12, 0.41, 3.52, 4.91))]),
    ("ActivGatPolyFillLow", 5.32, 3.94, [(ACTIV, (0.0, 0.0, 4.9, 1.7)), (GATPOLY, (0.41, 2.12, 4.91, 3.52))]),
    ("ActivFillSmall", 2.02, 2.02, [(ACTIV, (0.0, 0.0, 1.6, 1.6))]),
]

# Keep-out of front-end fill around cells and inside the seal ring
# 1.2 um covers the widest filler spacing to a cell's layers (1.1 um, AFil.c and GFil.d to GFil.f).
CELL_SPACING = 1.2
SEAL_SPACING = 2.0

# Metal squares and their spacing in um, as the kit's filler draws them
METALS = {8: ("Metal1", 3.5, 1.5), 10: ("Metal2", 3.5, 1.5), 30: ("Metal3", 4.0, 2.0), 50: ("Metal4", 4.0, 2.0),
          67: ("Metal5", 4.0, 2.0)}

# Metal fill spacing to metal (MFil.c, 0.42 um) and to TRANS (MFil.d, 1.0 um), with a margin
METAL_SPACING = 0.45
TRANS_SPACING = 1.05

# Bars and small squares
# Between routed wires the free space is too fragmented for the kit's squares, which left
# Metal2 and Metal3 under 25% in 800 um windows over the logic. What the squares leave takes
# bars 2 um wide (such as the 2.44 um channel between the rails of a row of filler cells),
# then bars 1 um wide, then 1 um squares, each 0.42 um from its neighbours: the smallest
# filler width (MnFil.a1) and space (MnFil.b).
FINE_TILES = [("Bar", 4.0, 2.0), ("BarTall", 2.0, 4.0), ("Strip", 4.0, 1.0), ("StripTall", 1.0, 4.0), ("Small", 1.0, 1.0)]
FINE_SPACING = 0.42
FILL_WIDTH = 1.0


def report(message):
    print(f"finish_gds.py: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    print(f"finish_gds.py: FAIL {message}", flush=True)
    sys.exit(1)


def argument(name):
    if name not in globals():
        fail(f"missing -rd {name}=...")
    return globals()[name]


def layer_region(layout, cell, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(cell.begin_shapes_rec(index))


def read_design(path, name):
    layout = pya.Layout()
    layout.read(path)
    if not layout.has_cell(name):
        fail(f"{path} has no cell {name}")
    if [cell.name for cell in layout.top_cells()] != [name]:
        fail(f"{name} is not the only top cell of {path}")
    return layout, layout.cell(name)


def die_box(layout, design):
    index = layout.find_layer(*OUTLINE)
    if index is None or design.shapes(index).is_empty():
        fail(f"{design.name} has no die outline on layer {OUTLINE[0]}/{OUTLINE[1]}")
    return pya.Region(design.shapes(index)).bbox()


# Drop the parts of a fill area beside slanted edges and snap it to the manufacturing grid
# The fill raster of a polygon starts at its edges, and a sized 45-degree edge leaves the grid.
def on_grid(region, dbu):
    grid = round(MANUFACTURING_GRID / dbu)
    slanted = region.edges().with_angle(pya.Edges.OrthoEdges, True)
    return (region - slanted.extents()).snapped(grid, grid)


# Place one fill cell wherever its footprint fits, each polygon on a raster of its own
# The raster origin of a polygon follows its edges, which places more tiles in narrow bands. What a
# pass could not fill, parts and whole polygons alike, is returned for the next pass.
def fill_pass(design, region, name, width, height, boxes):
    layout = design.layout()
    tile = layout.create_cell(name)
    for number, box in boxes:
        tile.shapes(layout.layer(number, FILL)).insert(pya.DBox(*box))
    footprint = pya.DBox(0, 0, width, height).to_itype(layout.dbu)
    left = pya.Region()
    untouched = pya.Region()
    design.fill_region(region, tile.cell_index(), footprint, None, left, pya.Vector(), untouched)
    count = sum(instance.size() for instance in design.each_inst() if instance.cell_index == tile.cell_index())
    return left + untouched, count


# Print the die outline of a design without seal ring or fill
def outline_step():
    layout, design = read_design(argument("input"), argument("top"))
    if not layer_region(layout, design, *EDGE_SEAL).is_empty():
        fail(f"{input} already holds a seal ring (layer {EDGE_SEAL[0]}/{EDGE_SEAL[1]})")
    for number, name in FILLED_LAYERS.items():
        if not layer_region(layout, design, number, FILL).is_empty():
            fail(f"{input} already holds {name} fill (layer {number}/{FILL})")
    die = die_box(layout, design).to_dtype(layout.dbu)
    print(f"die {die.left:.3f} {die.bottom:.3f} {die.right:.3f} {die.top:.3f}")


# Merge the seal ring, then fill Activ, GatPoly and Metal1 to Metal5 inside it
def fill_step():
    layout, design = read_design(argument("input"), argument("top"))
    dbu = layout.dbu
    die = die_box(layout, design)
    report(f"read {input}, {design.child_instances()} instances in {top}")

    # Merge the seal ring at the die origin
    known = {cell.cell_index() for cell in layout.each_cell()}
    layout.read(argument("seal"))
    seal_tops = [cell for cell in layout.top_cells() if cell.cell_index() not in known]
    if len(seal_tops) != 1:
        fail(f"{seal} should hold one top cell, found {len(seal_tops)}")
    seal_cell = seal_tops[0]
    seal_ring = layer_region(layout, seal_cell, *EDGE_SEAL).moved(die.left, die.bottom)
    if seal_ring.is_empty():
        fail(f"{seal} has no EdgeSeal shape")
    if not seal_ring.bbox().inside(die):
        fail(f"the seal ring {seal_ring.bbox().to_dtype(dbu)} does not fit the die {die.to_dtype(dbu)}")
    design.insert(pya.CellInstArray(seal_cell.cell_index(), pya.Trans(die.left, die.bottom)))
    report(f"seal ring {seal_cell.name} merged at {die.p1.to_dtype(dbu)}")

    # Take the area inside the seal ring
    inside = seal_ring.merged().holes()
    if inside.is_empty():
        fail("the seal ring encloses nothing")
    inside = inside.sized(-round(SEAL_SPACING / dbu))

    # Find the cells that hold only metal and cuts (the router's vias)
    # Front-end fill may pass under those, while every other cell keeps its outline clear.
    metal_only = set()
    for index in design.each_child_cell():
        cell = layout.cell(index)
        layers = [info.layer for layer, info in zip(layout.layer_indexes(), layout.layer_infos()) if not cell.bbox(layer).empty()]
        if all(number in BACK_END for number in layers):
            metal_only.add(index)
    report(f"{len(metal_only)} of {design.child_cells()} cells hold only metal and cuts")

    # Keep every cell outline and top-level front-end shape clear of Activ and GatPoly fill
    keep_out = pya.Region()
    for instance in design.each_inst():
        if instance.cell_index != seal_cell.cell_index() and instance.cell_index not in metal_only:
            keep_out.insert(instance.bbox())
    for number, datatype in FRONT_END:
        index = layout.find_layer(number, datatype)
        if index is not None:
            keep_out.insert(design.shapes(index))
    keep_out = keep_out.merged().sized(round(CELL_SPACING / dbu))
    keep_out += layer_region(layout, design, ACTIV, NO_FILL) + layer_region(layout, design, GATPOLY, NO_FILL)
    front_area = on_grid(inside - keep_out, dbu)
    report(f"front-end fill area {front_area.area() * dbu * dbu / 1e6:.3f} mm2 of {die.area() * dbu * dbu / 1e6:.3f} mm2")

    # Fill Activ and GatPoly
    filled = collections.Counter()
    for name, width, height, boxes in FRONT_TILES:
        front_area, count = fill_pass(design, front_area, name, width, height, boxes)
        for number, box in boxes:
            filled[number] += count * pya.DBox(*box).area()
        report(f"{count} tiles {name}")

    # Fill each metal
    for number, (name, size, spacing) in METALS.items():

        # Find the metal fill area in tiles, on 4 threads
        tiles = pya.TilingProcessor()
        tiles.dbu = dbu
        tiles.threads = 4
        tiles.frame = inside.bbox().to_dtype(dbu)
        tiles.tile_size(500, 500)
        tiles.tile_border(2 * TRANS_SPACING, 2 * TRANS_SPACING)
        for label, (layer, datatype) in {"drawn": (number, 0), "pin": (number, 2), "no_fill": (number, NO_FILL),
                                         "slit": (number, SLIT), "trans": TRANS, "blocked": NO_METAL_FILL}.items():
            index = layout.find_layer(layer, datatype)
            tiles.input(label, design.begin_shapes_rec(index) if index is not None else pya.Region())
        tiles.input("inside", inside)
        tiles.var("metal_spacing", round(METAL_SPACING / dbu))
        tiles.var("trans_spacing", round(TRANS_SPACING / dbu))
        tiles.var("half_width", round(FILL_WIDTH / 2 / dbu))
        metal_area = pya.Region()
        tiles.output("area", metal_area)
        tiles.queue("var metal = (drawn + pin + no_fill + slit).sized(metal_spacing) + trans.sized(trans_spacing) + blocked;"
                    "var clear = (inside & _tile) - metal;"
                    "_output(area, clear.sized(-half_width).sized(half_width) & _tile)")
        tiles.execute(f"{name} fill area")
        metal_area = on_grid(metal_area.merged(), dbu)

        # Fill with the kit's squares in three passes
        for attempt in range(3):
            metal_area, count = fill_pass(design, metal_area, f"{name}Fill{attempt + 1}", size + spacing, size + spacing,
                                          [(number, (0.0, 0.0, size, size))])
            filled[number] += count * size * size

        # Fill what the squares left with bars, then with small squares, two passes of each
        # size, since each pass fits its raster to the parts that the last one left
        for label, width, height in FINE_TILES:
            for attempt in range(2):
                metal_area, count = fill_pass(design, metal_area, f"{name}Fill{label}{attempt + 1}", width + FINE_SPACING,
                                              height + FINE_SPACING, [(number, (0.0, 0.0, width, height))])
                filled[number] += count * width * height
        report(f"{name} fill {filled[number] / 1e6:.3f} mm2")

    # Report the fill against the die
    die_area = die.area() * dbu * dbu
    for number, area in filled.items():
        if area == 0:
            fail(f"no {FILLED_LAYERS[number]} fill fits")
        report(f"{FILLED_LAYERS[number]} fill {area / 1e6:.3f} mm2, {100 * area / die_area:.1f}% of the die")

    # Check that every tile sits on the manufacturing grid
    grid = round(MANUFACTURING_GRID / dbu)
    for instance in design.each_inst():
        if instance.cell_index not in known and instance.cell_index != seal_cell.cell_index():
            array = instance.cell_inst
            if any(value % grid for value in (array.trans.disp.x, array.trans.disp.y, array.a.x, array.a.y, array.b.x, array.b.y)):
                fail(f"a fill tile at {array.trans.disp.to_dtype(dbu)} is off the {MANUFACTURING_GRID} um grid")

    layout.write(argument("output"))
    report(f"wrote {output}")


# Hold the filled layout to the design
def check_step():
    layout, design = read_design(argument("input"), argument("top"))
    filled_layout, filled = read_design(argument("filled"), top)
    report(f"read {input} and {argument('filled')}")

    # Compare the design's instances
    # Cells that the input lacks (seal ring and fill) are only counted.
    design_cells = {cell.name for cell in layout.each_cell()}
    added = collections.Counter()

    def placements(cell):
        found = collections.Counter()
        for instance in cell.each_inst():
            name = instance.cell.name
            if name not in design_cells:
                added[name] += instance.size()
                continue
            for place in instance.cell_inst.each_cplx_trans():
                found[(name, str(place))] += 1
        return found

    before = placements(design)
    after = placements(filled)
    if before != after:
        (name, place), _ = next(iter(((before - after) + (after - before)).items()))
        fail(f"the instances of the design differ, the first {name} at {place}")
    report(f"all {sum(before.values())} instances kept, added {sum(added.values())} in {len(added)} cells")

    # Compare the top-level shapes
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        count = design.shapes(index).size()
        other = filled_layout.find_layer(info)
        if count and (other is None or filled.shapes(other).size() != count):
            fail(f"top-level shapes on layer {info} differ")

    # Find exactly one seal ring, inside the die
    die = die_box(filled_layout, filled)
    if die != die_box(layout, design):
        fail("the die outline changed")
    seal_ring = layer_region(filled_layout, filled, *EDGE_SEAL).merged()
    if seal_ring.count() != 1 or seal_ring.holes().is_empty() or not seal_ring.bbox().inside(die):
        fail(f"expected one closed seal ring inside the die, found {seal_ring.count()} EdgeSeal polygons")
    report(f"seal ring {seal_ring.bbox().to_dtype(filled_layout.dbu)}")

    # Count the fill on every layer
    for number, name in FILLED_LAYERS.items():
        index = filled_layout.find_layer(number, FILL)
        shapes = 0
        if index is not None:
            iterator = filled.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
        if shapes == 0:
            fail(f"no {name} fill (layer {number}/{FILL})")
        report(f"{name} fill {shapes} shapes")


steps = {"outline": outline_step, "fill": fill_step, "check": check_step}
if argument("step") not in steps:
    fail(f"unknown step {step}")
steps[step]()
