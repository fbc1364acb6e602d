import sys
import time

import pya

# INPUTS
# Given with -rd: def_file, lef_files, gds_files, map_file, output, keepout (x1 y1 x2 y2 in um),
# the bond pad's size, exit and passivation inset, fill_gaps (to the seal ring, the keep-out, bond
# pad metal, bond pad for Activ, cells, and the tile side, in um), and optionally threads and
# fill=0.
lef_list = lef_files.split()
gds_list = gds_files.split()
keepout_box = [float(value) for value in keepout.split()]
with_fill = globals().get("fill", "1") != "0"
seal_ring_gap, keepout_gap, bond_pad_gap, bond_pad_activ_gap, cell_gap, fill_tile = \
    [float(value) for value in fill_gaps.split()]
threads = int(globals().get("threads", "8"))
started = time.time()


def note(text):
    print(f"[finish_gds {time.time() - started:6.1f} s] {text}", flush=True)


# KIT LAYERS
ACTIV, GATPOLY, NWELL, METAL1, METAL2, METAL3, METAL4, METAL5 = 1, 5, 31, 8, 10, 30, 50, 67
TOP_METAL1, TOP_METAL2, PASSIV, DFPAD, TRANS, NO_METAL_FILL = 126, 134, 9, 41, 26, 160
DRAWING, PIN, FILL, NO_FILL = 0, 2, 22, 23
METALS = [METAL1, METAL2, METAL3, METAL4, METAL5, TOP_METAL1, TOP_METAL2]

# MERGE
# The DEF is read with the kit's LEFs for vias and cell outlines, and every cell takes the kit's
# GDS in place of its LEF view.
layout = pya.Layout()
macro_layouts = []
for path in gds_list:
    cells = pya.Layout()
    cells.read(path)
    macro_layouts.append(cells)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_list
config.macro_layouts = macro_layouts
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
layout.read(def_file, options)
dbu = layout.dbu
top = layout.top_cell()
note(f"read {def_file}: top cell {top.name}, {layout.cells()} cells")

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    sys.exit(f"finish_gds: no GDS for {', '.join(sorted(missing)[:10])}")


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def box_um(x1, y1, x2, y2):
    return pya.Box(um(x1), um(y1), um(x2), um(y2))


# TOP-LEVEL PINS
# The DEF's port shapes land on the pin datatype alone, which the decks do not count as metal, so
# each is copied onto the drawing datatype of its layer.
for metal in METALS:
    pins = pya.Region(top.shapes(layer(metal, PIN)))
    if not pins.is_empty():
        top.shapes(layer(metal, DRAWING)).insert(pins)
        note(f"layer {metal}: {pins.count()} pin shapes copied to drawing")

# BOND PADS
# The kit's I/O cells end in a 70 x 3 um pad bar on Metal2 to TopMetal2 and have no pad opening.
# Each pad gets a TopMetal2 bond pad outside its edge, as wide as the pad bar and on its centre
# line. The cells' own bounding box is no guide: their well layers reach 0.62 um beyond the 80 um
# outline on both sides. The opening stops short of the cell by the kit's 7 um of exit metal, and
# no TopVia2 lies under it.
die = top.bbox()
pad_size = float(bond_pad_size)
pad_exit = float(bond_pad_exit)
passivation_inset = float(bond_pad_passivation_inset)
pad_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("sg13g2_IOPad")}


def pad_bar(cell):
    """The pad pin's TopMetal2 shape on the pad cell's outer edge (y = 0 in the cell)."""
    pins = pya.Region(cell.begin_shapes_rec(layer(TOP_METAL2, PIN)))
    bars = [polygon.bbox() for polygon in pins.each() if polygon.bbox().bottom == 0]
    if len(bars) != 1:
        raise SystemExit(f"finish_gds: {cell.name} has {len(bars)} TopMetal2 pin shapes on its outer edge, not one")
    return bars[0]


bars = {}
bond_pad_metal = pya.Region()
bond_pads = 0
for instance in top.each_inst():
    if instance.cell_index not in pad_cells:
        continue
    place = instance.cplx_trans
    if instance.cell_index not in bars:
        bars[instance.cell_index] = pad_bar(instance.cell)
    bar = bars[instance.cell_index]
    if abs(bar.width() * dbu - pad_size) > 1e-6:
        raise SystemExit(f"finish_gds: {instance.cell.name}'s pad bar is {bar.width() * dbu} um wide, not {pad_size}")
    metal = pya.Box(bar.left, -um(pad_size + pad_exit), bar.right, 0)
    opening = pya.Box(bar.left, -um(pad_size + pad_exit), bar.right, -um(pad_exit))
    window = opening.enlarged(-um(passivation_inset), -um(passivation_inset))
    top.shapes(layer(TOP_METAL2, DRAWING)).insert(pya.Polygon(metal).transformed(place))
    top.shapes(layer(DFPAD, DRAWING)).insert(pya.Polygon(opening).transformed(place))
    top.shapes(layer(PASSIV, DRAWING)).insert(pya.Polygon(window).transformed(place))
    bond_pad_metal.insert(pya.Polygon(metal).transformed(place))
    bond_pads += 1
note(f"{bond_pads} bond pads")

# SEAL RING
# The kit's seal ring cell spans the whole die; its width and length leave out its edge box.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    sys.exit("finish_gds: the kit's SG13_dev cell library is not loaded; run klayout -n sg13g2 with KLAYOUT_PATH")
declaration = library.layout().pcell_declaration("sealring")
edge_box = float(str(declaration.params_as_hash(declaration.get_parameters())["edgeBox"].default).rstrip("u"))
seal = layout.add_pcell_variant(library, declaration.id(), {
    "w": f"{die.width() * dbu - 2 * edge_box}u",
    "l": f"{die.height() * dbu - 2 * edge_box}u"})
top.insert(pya.CellInstArray(seal, pya.Trans(die.left, die.bottom)))
seal_shapes = pya.Region()
for index in layout.layer_indexes():
    if layout.get_info(index).datatype == DRAWING:
        seal_shapes.insert(layout.cell(seal).begin_shapes_rec(index))
seal_shapes.merge()
seal_inside = pya.Region(layout.cell(seal).begin_shapes_rec(layer(39, DRAWING))).merged().holes()
note(f"seal ring inside {seal_inside.bbox()}")


# FILL
# The kit's density rules ask for 35 to 60% of every metal, 35 to 55% of Activ and 15% of GatPoly
# over the die, and 25% of TopMetal1 and TopMetal2. Fill squares lie on one grid from the die's
# origin, and only whole squares that lie in the free area of their layer are kept, so that every
# fill shape is a square on the grid; a second pass lays smaller squares where the large ones left
# room. Activ and GatPoly squares are stacked and stay outside every cell, since no device layer
# may lie over one. Nothing is laid in the monitor keep-out, which another group fills at
# tape-out, near the bond pads, or within reach of the seal ring, whose corners reach inwards.
inside = seal_inside - seal_shapes.sized(um(seal_ring_gap))
inside -= pya.Region(box_um(*keepout_box)).sized(um(keepout_gap))
inside -= bond_pad_metal.sized(um(bond_pad_gap))

outlines = pya.Region()
sram_outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") or name.startswith("RM_IHPSG13"):
        outlines.insert(instance.bbox())
    if name.startswith("RM_IHPSG13"):
        sram_outlines.insert(instance.bbox())
outlines.merge()
device_area = inside - outlines.sized(um(cell_gap)) - bond_pad_metal.sized(um(bond_pad_activ_gap))
note(f"fill areas: {inside.area() * dbu * dbu / 1e6:.2f} mm2 for metal, "
     f"{device_area.area() * dbu * dbu / 1e6:.2f} mm2 for Activ and GatPoly")


def free_area(allowed, number, clearance, least_width):
    """The allowed area that keeps the clearance to drawn metal and pins of a layer, opened by the
    least width, found in tiles on all threads."""
    processor = pya.TilingProcessor()
    processor.input("drawn", top.begin_shapes_rec(layer(number, DRAWING)))
    processor.input("pins", top.begin_shapes_rec(layer(number, PIN)))
    processor.input("allowed", allowed)
    free = pya.Region()
    processor.output("free", free)
    processor.tile_size(fill_tile, fill_tile)
    processor.tile_border(clearance + least_width, clearance + least_width)
    processor.threads = threads
    processor.dbu = dbu
    half = um(least_width / 2)
    processor.queue(f"_output(free, ((allowed & _tile) - (drawn + pins).sized({um(clearance)}))"
                    f".sized(-{half}).sized({half}) & _tile)")
    processor.execute(f"free area of layer {number}")
    return free


def squares(free, side, pitch):
    """The grid squares of a side and pitch that lie wholly in the free area."""
    laid = pya.Region()
    step = um(pitch)
    for tile in tiles():
        area = free & pya.Region(tile)
        if area.is_empty():
            continue
        box = area.bbox()
        grid = pya.Region()
        x0 = die.left + (box.left - die.left) // step * step
        y0 = die.bottom + (box.bottom - die.bottom) // step * step
        for x in range(x0, box.right, step):
            for y in range(y0, box.top, step):
                grid.insert(pya.Box(x, y, x + um(side), y + um(side)))
        laid += grid.inside(area)
    return laid


def two_passes(free, large, small, spacing):
    """Large squares first, then small ones in the room that the large ones leave."""
    first = squares(free, *large)
    second = squares(free - first.sized(um(spacing)), *small)
    return first + second


def three_passes(free, large, small, least, spacing):
    """As two passes, then squares of the least width, on a grid of their own, in what is left."""
    laid = two_passes(free, large, small, spacing)
    return laid + squares(free - laid.sized(um(spacing)), *least)


def tiles():
    step = um(fill_tile)
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            yield pya.Box(x, y, min(x + step, die.right), min(y + step, die.top))


if with_fill:
    # Metal squares of 3 um, 1.2 um and then the least width of 1 um, at least 0.42 um apart, keep
    # 0.45 um to drawn metal. Metal1 to Metal4 stay off the SRAMs, whose own wiring fills those
    # layers. With 3 and 1.2 um squares 0.6 um apart, an 800 um window of the 1.3 core between
    # Metal2 routes reached only 22% of Metal2 against the kit's 25%.
    for number in (METAL1, METAL2, METAL3, METAL4, METAL5):
        allowed = inside - sram_outlines.sized(um(1.0)) if number != METAL5 else inside
        laid = three_passes(free_area(allowed, number, 0.45, 1.0), (3.0, 3.45), (1.2, 1.62), (1.0, 1.42), 0.42)
        top.shapes(layer(number, FILL)).insert(laid)
        note(f"layer {number}: {laid.count()} fill squares")
    # TopMetal squares of 8 um and then 5 um, at least 3 um apart, keep 3.5 um to drawn metal.
    for number in (TOP_METAL1, TOP_METAL2):
        laid = two_passes(free_area(inside, number, 3.5, 5.0), (8.0, 11.0), (5.0, 8.0), 3.0)
        top.shapes(layer(number, FILL)).insert(laid)
        note(f"layer {number}: {laid.count()} fill squares")
    # GatPoly covers each Activ square by 0.2 um all round, which the kit's end-cap rule for fill
    # asks where the two meet, and neighbouring GatPoly squares stay 0.9 um apart.
    activ = two_passes(device_area, (4.4, 5.7), (2.0, 3.3), 1.3)
    top.shapes(layer(ACTIV, FILL)).insert(activ)
    top.shapes(layer(GATPOLY, FILL)).insert(activ.sized(um(0.2)))
    note(f"Activ and GatPoly: {activ.count()} fill squares")


# DENSITY
class Total(pya.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


def density(number):
    processor = pya.TilingProcessor()
    processor.input("drawn", top.begin_shapes_rec(layer(number, DRAWING)))
    processor.input("filled", top.begin_shapes_rec(layer(number, FILL)))
    total = Total()
    processor.output("total", total)
    processor.tile_size(fill_tile, fill_tile)
    processor.threads = threads
    processor.dbu = dbu
    processor.queue("_output(total, ((drawn + filled) & _tile).area)")
    processor.execute(f"density of layer {number}")
    return total.value / die.area()


for name, number in [("Activ", ACTIV), ("GatPoly", GATPOLY), ("Metal1", METAL1), ("Metal2", METAL2),
                     ("Metal3", METAL3), ("Metal4", METAL4), ("Metal5", METAL5),
                     ("TopMetal1", TOP_METAL1), ("TopMetal2", TOP_METAL2)]:
    note(f"density {name} {100 * density(number):.1f}%")

# OUTPUT
save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
note(f"wrote {output}")
