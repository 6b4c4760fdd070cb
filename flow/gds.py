import json
import os
import re
import sys
import time

import klayout.db as db

def_file = globals().get("def")
tech_file = globals().get("tech")
layer_map = globals().get("layer_map")
lef_files = globals().get("lefs", "").split()
cell_gds = globals().get("cells", "").split()
macro_gds = globals().get("macros", "").split()
seal_file = globals().get("seal")
rules_file = globals().get("rules")
out_file = globals().get("out")
densify = globals().get("densify", "1") != "0"


# KLayout ends with status 0 on sys.exit with a message, so errors print and exit with 1.
def fail(text):
    print(f"error: {text}", flush=True)
    sys.exit(1)


if not all([def_file, tech_file, layer_map, lef_files, cell_gds, seal_file, rules_file, out_file]):
    fail("usage: klayout -zz -r flow/gds.py -rd def=DEF -rd tech=LYT -rd layer_map=MAP -rd lefs='LEF ...' "
         "-rd cells='GDS ...' -rd macros='GDS ...' -rd seal=GDS -rd rules=JSON -rd out=GDS [-rd densify=0]")

# global density limits of the kit's density deck, (minimum, maximum)
with open(rules_file) as text:
    rules = json.load(text)["drc_rules"]
GLOBAL_LIMITS = {"Activ": (rules["AFil_g"], rules["AFil_g1"]), "GatPoly": (rules["GFil_g"], 1.0),
                 "Metal1": (rules["M1_j"], rules["M1_k"]), "TopMetal1": (rules["TM1_c"], rules["TM1_d"]),
                 "TopMetal2": (rules["TM2_c"], rules["TM2_d"])}
for name in ["Metal2", "Metal3", "Metal4", "Metal5"]:
    GLOBAL_LIMITS[name] = (rules["Mn_j"], rules["Mn_k"])
WINDOW_LIMITS = {name: (rules["MFil_h"], rules["MFil_k"]) for name in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]}
WINDOW_LIMITS["Activ"] = (rules["AFil_g2"], rules["AFil_g3"])

# The stage's figures count top-level shapes over a macro's own shapes twice.
# On the placed database, against the kit's density deck, that put Metal4 0.5
# and TopMetal2 3.0 points high and left the other layers within 0.01, so a
# layer is filled to half a point over its global minimum. Each macro's metal
# is spread evenly over its outline, so the densest window keeps a point of
# room under the window maximum.
GLOBAL_MARGIN = 0.005
WINDOW_MARGIN = 0.01

# The SRAMs' bit cell frames carry no shapes of their own.
ALLOW_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

DRAWING, PIN, FILL, NOFILL, SLIT = 0, 2, 22, 23, 24
ACTIV, GATPOLY, TRANS, PWELL_BLOCK, EDGESEAL = (1, 0), (5, 0), (26, 0), (46, 21), (39, 0)
FRONT_END = [ACTIV, GATPOLY, (6, 0), (7, 21), (14, 0), (28, 0), (31, 0), TRANS]
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

start = time.time()


def step(text):
    print(f"{time.time() - start:7.1f} s  {text}", flush=True)


# stream-out
# LEF and map paths are made absolute, because the reader takes relative
# ones from the DEF's folder and then drops the DEF's vias with only a warning.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.map_file = os.path.abspath(layer_map)
options.lefdef_config.read_lef_with_def = False

design = db.Layout()
design.read(def_file, options)
top_name = design.top_cell().name
for cell in design.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
step(f"read {def_file}")

macro_names = set()
for path in cell_gds + macro_gds:
    design.read(path)
    if path in macro_gds:
        library = db.Layout()
        library.read(path)
        macro_names.update(cell.name for cell in library.each_cell())
step("read " + " ".join(os.path.basename(path) for path in cell_gds + macro_gds))

layout = db.Layout()
layout.dbu = design.dbu
top = layout.create_cell(top_name)
top.copy_tree(design.cell(top_name))
del design

errors = [f"{cell.name} has no layout" for cell in layout.each_cell() if cell.is_empty() and not ALLOW_EMPTY.match(cell.name)]
with open(def_file) as text:
    found = re.search(r"^VIAS (\d+) ;", text.read(1 << 22), re.M)
def_vias = int(found[1]) if found else 0
via_cells = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
via_count = sum(instance.size() for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
if len(via_cells) < def_vias or (def_vias and not via_count):
    errors.append(f"the DEF defines {def_vias} vias, the layout holds {len(via_cells)} via cells and {via_count} vias")
step(f"{len(via_cells)} via cells, {via_count} vias")
if errors:
    fail("\nerror: ".join(errors))

# seal ring
seal_layout = db.Layout()
seal_layout.read(seal_file)
seal = layout.create_cell(f"{top_name}_sealring")
seal.copy_tree(seal_layout.top_cell())
die = top.bbox()
if seal.bbox() != die:
    fail(f"the seal ring {seal.dbbox()} does not match the die {top.dbbox()}")
top.insert(db.CellInstArray(seal.cell_index(), db.Trans()))
step(f"seal ring {seal.dbbox()}")

# fill zone
# Fill keeps 6 um inside the seal ring (Seal.b asks 4.9 um for Activ), and out
# of every pad, bond pad and SRAM.
um = round(1 / layout.dbu)
GRID = round(0.005 * um)
zone = db.Region(seal.begin_shapes_rec(layout.layer(*EDGESEAL))).merged().holes().sized(-6 * um)

macros, cells = db.Region(), db.Region()
macro_indexes = [cell.cell_index() for cell in layout.each_cell() if cell.name in macro_names]
for instance in top.each_inst():
    if instance.cell_index in macro_indexes:
        macros.insert(instance.bbox())
    elif instance.cell_index != seal.cell_index() and not instance.cell.name.startswith("VIA_"):
        cells.insert(instance.bbox())
macros.merge()
cells.merge()
step(f"zone {zone.area() / um**2 / 1e6:.3f} mm2, macros {macros.area() / um**2 / 1e6:.3f} mm2, "
     f"cells {cells.area() / um**2 / 1e6:.3f} mm2")

# The density windows are 800 um wide and step by 400 um from the die's
# corner, so each is made of four of these tiles. Once a layer reaches its
# target (45%, or 40% on the top metals), the finer passes go on only in
# tiles under 35%. This leaves room under the 60% global limit for the
# routing and still lifts every window over its 25% minimum.
TILE = 400 * um
tiles = [db.Box(x, y, min(x + TILE, die.right), min(y + TILE, die.top))
         for x in range(die.left, die.right, TILE) for y in range(die.bottom, die.top, TILE)]


def index(number, datatype=DRAWING):
    return layout.layer(number, datatype)


# The Region constructor keeps the iterator's cell selection, which
# Region.insert drops, so the shapes are collected through the constructor.
def flat(layers):
    """Shapes of the layers in the top cell and everything below it but the macros."""
    region = db.Region()
    for layer in layers:
        shapes = top.begin_shapes_rec(index(*layer))
        shapes.unselect_cells(macro_indexes)
        region += db.Region(shapes)
    return region


def own(layers):
    """Shapes of the layers in the top cell itself."""
    region = db.Region()
    for layer in layers:
        region += db.Region(top.shapes(index(*layer)))
    return region


# Macro shapes are large and many, so each master is measured once and its
# area is spread evenly over its outline.
master_area_cache = {}


def master_density(instance, layer):
    key = (instance.cell_index, layer)
    if key not in master_area_cache:
        shapes = db.Region(instance.cell.begin_shapes_rec(index(*layer)))
        slits = db.Region(instance.cell.begin_shapes_rec(index(layer[0], SLIT)))
        master_area_cache[key] = (shapes - slits).area() / instance.cell.bbox().area()
    return master_area_cache[key]


def drawn_tiles(drawn, layer):
    """Area of a layer in each tile before fill, as the density rules count it."""
    area = [drawn.area(tile) for tile in tiles]
    for instance in top.each_inst():
        if instance.cell_index in macro_indexes:
            density = master_density(instance, layer)
            if density:
                for at, tile in enumerate(tiles):
                    overlap = instance.bbox() & tile
                    if not overlap.empty():
                        area[at] += density * overlap.area()
    return area


def tile_density(base, fill_layer, fill_cells):
    """Density in each tile of the drawn area and the fill placed so far."""
    area = list(base)
    tiles_up = (die.height() + TILE - 1) // TILE
    for instance in top.each_inst():
        if instance.cell_index in fill_cells:
            box = instance.cell.bbox(index(*fill_layer))
            for trans in instance.cell_inst.each_trans():
                center = box.transformed(trans).center()
                area[(center.x - die.left) // TILE * tiles_up + (center.y - die.bottom) // TILE] += box.area()
    # fill placed as shapes in the top cell
    for shape in top.shapes(index(*fill_layer)).each():
        box = shape.bbox()
        center = box.center()
        area[(center.x - die.left) // TILE * tiles_up + (center.y - die.bottom) // TILE] += box.area()
    return [part / tile.area() for part, tile in zip(area, tiles)]


def drop_close_fill(fill_index, margin):
    """Drop the fill shapes of one layer that come closer than the margin to another.

    Each polygon of the fill region gets its own grid when the fill is not aligned, so fill in
    polygons that meet at a corner can come closer than the fill spacing.
    """
    shapes = top.shapes(fill_index)
    errors = db.Region(shapes).space_check(round(margin * um)).polygons(1)
    close = set()
    if not errors.is_empty():
        close = {polygon.bbox().to_s() for polygon in db.Region(shapes).interacting(errors).each()}
    doomed = [shape for shape in shapes.each() if shape.bbox().to_s() in close]
    for shape in doomed:
        shapes.erase(shape)
    step(f"{len(doomed)} fill shapes closer than {margin} um to another dropped")


def drop_off_grid(fill_index):
    """Take out fill squares off the manufacturing grid.

    fill_region places fill in a polygon with slanted edges (the pad ring's corners) on a grid
    of that polygon's own, which need not be the layout's.
    """
    shapes = top.shapes(fill_index)
    doomed = [shape for shape in shapes.each()
              if any(value % GRID for value in (shape.bbox().left, shape.bbox().bottom, shape.bbox().right, shape.bbox().top))]
    for shape in doomed:
        shapes.erase(shape)
    step(f"{len(doomed)} fill shapes off the 5 nm grid dropped")


def fill(region, passes, layers, target, floor, drawn, aligned=True):
    """Fill the region pass by pass, the first of layers steering the passes.

    layers holds (name, drawn layer, fill layer), a pass (cell name, shapes, footprint, pitch, margin),
    and drawn each layer's shapes outside the macros.
    """
    name, layer, fill_layer = layers[0]
    base = drawn_tiles(drawn[layer].merged(), layer)
    step(f"{name} drawn {100 * sum(base) / die.area():.1f}%")
    fill_cells = set()
    for at, (cell_name, shapes, footprint, pitch, margin) in enumerate(passes):
        density = tile_density(base, fill_layer, fill_cells)
        overall = sum(value * tile.area() for value, tile in zip(density, tiles)) / die.area()
        if at and overall >= target:
            sparse = db.Region([tile for value, tile in zip(density, tiles) if value < floor])
            step(f"{name} at {100 * overall:.1f}%, {sparse.count()} tiles under {100 * floor:.0f}%")
            region &= sparse
        if region.is_empty():
            break
        cell = layout.create_cell(f"{top_name}_fill_{cell_name}")
        for shape_layer, box in shapes:
            cell.shapes(index(*shape_layer)).insert(db.DBox(*box))
        remaining = db.Region()
        top.fill_region(region, cell.cell_index(), db.DBox(0, 0, *footprint).to_itype(layout.dbu),
                        db.DVector(pitch[0], 0).to_itype(layout.dbu), db.DVector(0, pitch[1]).to_itype(layout.dbu),
                        db.Point(0, 0) if aligned else None, remaining, db.DVector(margin, margin).to_itype(layout.dbu), None)
        count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        step(f"{count} x {cell.name}")
        if not count:
            layout.delete_cell(cell.cell_index())
            continue
        if aligned:
            fill_cells.add(cell.cell_index())
        # The next pass keeps the margin from this pass's fill. The remaining
        # parts that fill_region returns when it places each polygon's fill on
        # its own grid let the next pass come as close as 0.18 um (M2Fil.b,
        # run r12), so the margin is taken off here.
        placed = db.Region()
        box = cell.bbox()
        for instance in top.each_inst():
            if instance.cell_index == cell.cell_index():
                for trans in instance.cell_inst.each_trans():
                    placed.insert(box.transformed(trans))
        remaining = region - placed.sized(round(margin * um))
        # fill on its own grids goes into the top cell as shapes, so that
        # drop_close_fill can take single squares out
        if not aligned:
            for shape_layer, _ in shapes:
                top.shapes(index(*shape_layer)).insert(placed)
            layout.delete_cell(cell.cell_index())
        # Slivers narrower than the next box hold nothing and slow the next pass down.
        if at + 1 < len(passes):
            half = round(min(passes[at + 1][2]) * um / 2) - 1
            region = remaining.sized(-half).sized(half)
    if not aligned:
        drop_close_fill(index(*fill_layer), passes[0][4])
        drop_off_grid(index(*fill_layer))
    result = {}
    for name, layer, fill_layer in layers:
        if layer != layers[0][1]:
            base = drawn_tiles(drawn[layer].merged(), layer)
        density = tile_density(base, fill_layer, fill_cells)
        overall = sum(value * tile.area() for value, tile in zip(density, tiles)) / die.area()
        windows = window_density(density)
        print(f"density {name:9} {100 * overall:5.2f}% over the die, {100 * min(density):5.1f}% to "
              f"{100 * max(density):5.1f}% in 400 um tiles, {100 * min(windows):5.1f}% to "
              f"{100 * max(windows):5.1f}% in 800 um windows", flush=True)
        result[name] = (overall, min(windows), max(windows))
    return result, fill_cells


def window_density(density):
    """Density of each 800 um window, made of up to four tiles."""
    tiles_up = (die.height() + TILE - 1) // TILE
    tiles_across = len(tiles) // tiles_up
    windows = []
    for column in range(max(tiles_across - 1, 1)):
        for row in range(max(tiles_up - 1, 1)):
            members = [(column + dx) * tiles_up + row + dy for dx in (0, 1) for dy in (0, 1)
                       if column + dx < tiles_across and row + dy < tiles_up]
            area = sum(tiles[at].area() for at in members)
            windows.append(sum(density[at] * tiles[at].area() for at in members) / area)
    return windows


def clear_fill(fill_layers, fill_cells):
    """Take out one round of fill, placed as cells or as shapes in the top cell."""
    for cell_index in fill_cells:
        layout.delete_cell(cell_index)
    for fill_layer in fill_layers:
        top.shapes(index(*fill_layer)).clear()


# A layer short of its global minimum is filled again with its coarse squares
# 0.1 um closer, down to the fill spacing, as long as its densest window stays
# under the maximum.
PITCH_STEP = 0.1
figures = {}


def fill_layer(region, make_passes, pitch, least_pitch, layers, target, floor, drawn, aligned=True):
    name = layers[0][0]
    low = GLOBAL_LIMITS[name][0]
    window_high = WINDOW_LIMITS.get(name, (0.0, 1.0))[1]
    while True:
        layer_figures, fill_cells = fill(region.dup(), make_passes(pitch), layers, target, floor, drawn, aligned)
        overall, _, densest = layer_figures[name]
        closer = round(pitch - PITCH_STEP, 3)
        if (overall >= low + GLOBAL_MARGIN or not densify or closer < least_pitch
                or densest > window_high - WINDOW_MARGIN):
            break
        step(f"{name} at {100 * overall:.2f}%, under {100 * (low + GLOBAL_MARGIN):.1f}%: "
             f"coarse pitch {pitch:.2f} um to {closer:.2f} um")
        clear_fill([layer[2] for layer in layers], fill_cells)
        pitch = closer
    figures.update(layer_figures)


# Activ and GatPoly fill
# The pattern follows the kit's Magic fill, a GatPoly bar across an Activ
# square that ends 0.2 um past it (GFil.j), in three sizes. It stays 1.2 um
# clear of every cell, which covers the 1.1 um rules to the cells' Cont,
# GatPoly, implants and NWell.
keepout = cells.sized(round(1.2 * um)) + macros.sized(round(1.5 * um))
keepout += own(FRONT_END).sized(round(1.1 * um)) + own([PWELL_BLOCK]).sized(round(1.5 * um))
keepout += own([(1, NOFILL), (5, NOFILL)])


def activ_passes(pitch):
    passes = []
    for size, footprint, activ, poly, size_pitch in [
            ("coarse", (5.4, 5.0), (0.2, 0.0, 5.2, 5.0), (0.0, 0.8, 5.4, 4.2), (pitch, pitch - 0.4)),
            ("medium", (2.4, 2.4), (0.2, 0.0, 2.2, 2.4), (0.0, 0.3, 2.4, 2.1), (3.6, 3.6)),
            ("fine", (1.4, 1.1), (0.2, 0.0, 1.2, 1.1), (0.0, 0.2, 1.4, 0.9), (2.6, 2.3))]:
        passes.append((f"activ_{size}", [((1, FILL), activ), ((5, FILL), poly)], footprint, size_pitch, 1.2))
    return passes


# the coarse Activ squares already stand at the 1.2 um keep-out
fill_layer(zone - keepout, activ_passes, 6.6, 6.6, [("Activ", ACTIV, (1, FILL)), ("GatPoly", GATPOLY, (5, FILL))],
           0.45, 0.35, {ACTIV: flat([ACTIV]), GATPOLY: flat([GATPOLY])})

# metal fill
# Squares of 5, 2 and 1.2 um, 0.42 um from the layer's own metal and 1 um
# from TRANS. The coarse pass keeps 2 um between squares, so a filled area
# stays near 51%, well under the 75% window limit. The gaps between routes
# run along the layer's preferred direction, so a last pass puts bars of the
# minimum fill width of 1 um into them. Metal2 carries most of the cells' pin
# access and is drawn at about 13% of the die, so its coarse squares start
# 0.8 um apart and close up from there until the die reaches its minimum.
# Metal5 fill goes over the SRAMs, which obstruct only Metal1 to Metal4, to
# hold the windows over the spine over 25%. Fill that is not aligned takes
# each polygon's own grid, so the Metal5 region is snapped to the 5 nm grid,
# after a keep-out 5 nm wider than the rule.
VERTICAL = {"Metal2", "Metal4"}
COARSE_PITCH = {"Metal2": 5.8}
OVER_MACROS = {"Metal5"}
for name in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    number = METALS[name]
    drawn = flat([(number, DRAWING)]).merged()
    clearance = 0.425 if name in OVER_MACROS else 0.42
    keepout = (drawn + flat([(number, PIN)])).sized(round(clearance * um))
    if name in OVER_MACROS:
        keepout += db.Region(top.begin_shapes_rec(index(number, DRAWING))).sized(round(clearance * um))
    else:
        keepout += macros.sized(round(0.42 * um))
    keepout += flat([TRANS]).sized(um) + flat([(number, NOFILL)])
    step(f"{name} keep-out")

    def metal_passes(pitch, name=name, number=number):
        passes = [(f"{name.lower()}_{size}", [((number, FILL), (0, 0, edge, edge))], (edge, edge),
                   (size_pitch, size_pitch), 0.42)
                  for size, edge, size_pitch in [("coarse", 5.0, pitch), ("medium", 2.0, 2.42), ("fine", 1.2, 1.62)]]
        bar = (1.0, 3.0) if name in VERTICAL else (3.0, 1.0)
        passes.append((f"{name.lower()}_bar", [((number, FILL), (0, 0, *bar))], bar,
                       (bar[0] + 0.42, bar[1] + 0.42), 0.42))
        return passes

    region = zone - keepout
    if name in OVER_MACROS:
        region = region.snapped(GRID, GRID)
    fill_layer(region, metal_passes, COARSE_PITCH.get(name, 7.0), 5.42, [(name, (number, DRAWING), (number, FILL))],
               0.45, 0.35, {(number, DRAWING): drawn}, aligned=False)

# TopMetal1 and TopMetal2 take squares of 10 and 5 um, 3 um apart and 3 um
# from their own metal, 4.9 um from TRANS.
for name in ["TopMetal1", "TopMetal2"]:
    number = METALS[name]
    drawn = flat([(number, DRAWING)]).merged()
    keepout = (drawn + flat([(number, PIN)])).sized(3 * um) + macros.sized(3 * um)
    keepout += flat([TRANS]).sized(round(4.9 * um)) + flat([(number, NOFILL)])
    step(f"{name} keep-out")

    def top_metal_passes(pitch, name=name, number=number):
        return [(f"{name.lower()}_{size}", [((number, FILL), (0, 0, edge, edge))], (edge, edge),
                 (size_pitch, size_pitch), 3.0)
                for size, edge, size_pitch in [("coarse", 10.0, pitch), ("medium", 5.0, 8.0)]]

    fill_layer(zone - keepout, top_metal_passes, 14.0, 13.0, [(name, (number, DRAWING), (number, FILL))],
               0.40, 0.35, {(number, DRAWING): drawn})

# global density against the kit's limits
# The GDS is written only when every layer is within them, so that make
# does not take a short layout for a finished stage.
short = []
for name, (overall, _, densest) in figures.items():
    low, high = GLOBAL_LIMITS[name]
    window_high = WINDOW_LIMITS.get(name, (0.0, 1.0))[1]
    if overall < low + GLOBAL_MARGIN:
        short.append(f"{name} at {100 * overall:.2f}% of the die, under {100 * low:.0f}% plus the stage's margin")
    if overall > high:
        short.append(f"{name} at {100 * overall:.2f}% of the die, over {100 * high:.0f}%")
    if densest > window_high:
        short.append(f"{name} at {100 * densest:.1f}% in its densest 800 um window, over {100 * window_high:.0f}%")
if short:
    fail("\nerror: ".join(short))

layout.write(out_file)
step(f"wrote {out_file}")
