import argparse
import sys
import time
from pathlib import Path

import klayout.db as db
import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--spacers", help="file with the names of the filler cells, one a line")
args = parser.parse_args()

start = time.time()
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
dbu = layout.dbu
FILL = 22


def um(value):
    return int(round(value / dbu))


def note(text):
    print(f"fill: {time.time() - start:5.0f} s  {text}", flush=True)


# fill tiles sit on fixed grids. A tile is a footprint with its shapes inside, each at half the
# fill-to-fill spacing or more from the footprint's edge, so that abutting footprints keep the
# kit's spacing. A footprint must clear the cells that draw its layer and the design's own
# wiring by the margins below, which with the half spacing give: Activ and GatPoly filler 1.8 um
# from any cell (AFil.c, AFil.d and GFil.d ask 1.1), metal filler at least 0.46 um from wiring
# (Metal1 0.8 um) and 1.21 um from cells (MFil.c asks 0.42), TopMetal filler 3.2 um (TM1Fil.c
# asks 3.0).
# tile: (footprint width, height, [(layer, datatype, (left, bottom, right, top))], grid shift)


def plain(number, width, height, space):
    shape = (space / 2, space / 2, space / 2 + width, space / 2 + height)
    return (width + space, height + space, [(number, FILL, shape)], (0, 0))


def shifted(tile, shifts):
    """The tile on grids moved by the given fractions of its footprint."""
    return [(*tile[0:3], (tile[0] * across, tile[1] * along)) for across, along in shifts]


# an Activ square beside an L of GatPoly, 0.4 um apart and never overlapping: 36% Activ, 28% GatPoly
FRONT_TILE = (5.0, 5.0, [
    (1, FILL, (0.3, 0.3, 3.3, 3.3)),
    (5, FILL, (3.7, 0.7, 4.7, 4.7)),
    (5, FILL, (0.7, 3.7, 3.7, 4.7)),
], (0, 0))
FRONT_MARGIN = 1.5

# long sides along each layer's routing direction, then strips and squares where those do not fit.
# These keep the kit's least fill spacing (MFil.b, 0.42 um) and each also runs on grids shifted by
# half a footprint, which reach the gaps between wires that the first grid straddles. The large
# Metal2 tile is denser than the others, since Metal2 is otherwise short of its global minimum (M2.j).
HALVES = ((0, 0), (0.5, 0), (0, 0.5), (0.5, 0.5))
METALS = {
    "Metal1": (8, [plain(8, 4.0, 4.0, 1.0), plain(8, 1.0, 1.0, 0.6)]),
    "Metal2": (10, [plain(10, 2.0, 5.0, 0.6), *shifted(plain(10, 1.0, 5.0, 0.42), HALVES),
                    *shifted(plain(10, 1.0, 2.0, 0.42), HALVES), *shifted(plain(10, 1.0, 1.0, 0.42), HALVES)]),
    "Metal3": (30, [plain(30, 5.0, 2.0, 1.2), *shifted(plain(30, 5.0, 1.0, 0.42), HALVES),
                    *shifted(plain(30, 2.0, 1.0, 0.42), HALVES), *shifted(plain(30, 1.0, 1.0, 0.42), HALVES)]),
    "Metal4": (50, [plain(50, 2.0, 5.0, 1.2), *shifted(plain(50, 1.0, 5.0, 0.42), HALVES),
                    *shifted(plain(50, 1.0, 1.0, 0.42), HALVES)]),
    "Metal5": (67, [plain(67, 5.0, 2.0, 1.2), *shifted(plain(67, 5.0, 1.0, 0.42), HALVES),
                    *shifted(plain(67, 1.0, 1.0, 0.42), HALVES)]),
    "TopMetal1": (126, [plain(126, 5.0, 10.0, 3.2)]),
    "TopMetal2": (134, [plain(134, 10.0, 5.0, 3.2)]),
}
WIRE_MARGIN = {8: 0.5, 10: 0.25, 30: 0.25, 50: 0.25, 67: 0.25, 126: 1.6, 134: 1.6}
CELL_MARGIN = {number: 1.0 for number in (8, 10, 30, 50, 67)} | {126: 1.6, 134: 1.6}
SEAL_MARGIN = 5.0

# Metal1 between the rails of filler cells, 0.9 um from the rails and 1.0 um from the next logic cell
ROW_TILES = [plain(8, 3.0, 1.5, 0.8), plain(8, 1.0, 1.5, 0.8)]
ROW_RAIL_SPACING = 0.5
ROW_END_MARGIN = 0.6

# inside the seal ring
seal = layout.cell("sealring")
if seal is None:
    sys.exit("fill: no sealring cell in the layout")
edge = db.Region(seal.begin_shapes_rec(layout.layer(39, 0))).merged()
inside = edge.holes().sized(-um(SEAL_MARGIN))
if inside.is_empty():
    sys.exit("fill: the seal ring encloses nothing")
die = top.bbox()
outside = db.Region(die.enlarged(um(20), um(20))) - inside
outside_boxes = [trapezoid.bbox() for polygon in outside.each() for trapezoid in polygon.decompose_trapezoids()]

# cell outlines, each with the layers that its layout draws
masters = set()
drawn = {}
outline_boxes = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_") or cell.cell_index() == seal.cell_index():
        continue
    masters.add(cell.cell_index())
    if cell.name not in drawn:
        drawn[cell.name] = {layout.get_info(index).layer for index in layout.layer_indexes() if not cell.bbox(index).empty()}
        outline_boxes[cell.name] = []
    outline_boxes[cell.name].append(instance.bbox())
note(f"{len(drawn)} masters read")


def outlines(number=None):
    return [one for name, boxes in outline_boxes.items() if number is None or number in drawn[name] for one in boxes]


def wiring(number):
    """The design's own shapes on a layer: routing, vias and pins, without the cells' layouts."""
    found = []
    for datatype in (0, 2):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(list(masters) + [seal.cell_index()])
        while not shapes.at_end():
            found.append(shapes.shape().bbox().transformed(shapes.trans()))
            shapes.next()
    return found


def as_array(boxes, margin=0):
    if not boxes:
        return np.zeros((0, 4), dtype=np.int64)
    array = np.array([(one.left, one.bottom, one.right, one.top) for one in boxes], dtype=np.int64)
    return array + np.array([-margin, -margin, margin, margin])


class Grid:
    """Footprints of one tile over the die; a footprint is free until a blocking box overlaps it."""

    def __init__(self, width, height, shift=(0, 0)):
        self.pitch = np.array([um(width), um(height)])
        self.origin = np.array([die.left + um(shift[0]), die.bottom + um(shift[1])])
        self.columns, self.rows = -(-np.array([die.width(), die.height()]) // self.pitch)
        self.count = np.zeros((self.rows + 1, self.columns + 1), dtype=np.int32)

    def block(self, boxes):
        if not len(boxes):
            return
        low = (boxes[:, 0:2] - self.origin) // self.pitch
        high = -(-(boxes[:, 2:4] - self.origin) // self.pitch)
        low = np.clip(low, 0, [self.columns, self.rows])
        high = np.clip(high, 0, [self.columns, self.rows])
        keep = (high[:, 0] > low[:, 0]) & (high[:, 1] > low[:, 1])
        low, high = low[keep], high[keep]
        np.add.at(self.count, (low[:, 1], low[:, 0]), 1)
        np.add.at(self.count, (low[:, 1], high[:, 0]), -1)
        np.add.at(self.count, (high[:, 1], low[:, 0]), -1)
        np.add.at(self.count, (high[:, 1], high[:, 0]), 1)

    def free(self):
        return self.count.cumsum(axis=0).cumsum(axis=1)[:self.rows, :self.columns] == 0

    def runs(self, free):
        """(column, row, length) of each horizontal run of free footprints."""
        padded = np.pad(free.astype(np.int8), ((0, 0), (1, 1)))
        change = np.diff(padded, axis=1)
        rows, starts = np.nonzero(change == 1)
        _, ends = np.nonzero(change == -1)
        return zip(starts, rows, ends - starts)

    def boxes(self, free):
        """The footprints of the free positions, as boxes."""
        rows, columns = np.nonzero(free)
        left = self.origin[0] + columns * self.pitch[0]
        bottom = self.origin[1] + rows * self.pitch[1]
        return np.stack([left, bottom, left + self.pitch[0], bottom + self.pitch[1]], axis=1)


def tile_cell(name, tile):
    width, height, shapes, _ = tile
    cell = layout.create_cell(name)
    for number, datatype, (left, bottom, right, upper) in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(db.DBox(left, bottom, right, upper))
    return cell


def place(name, tiles, blocked):
    """Each tile in turn on its grid, clear of the blocking boxes and of the tiles placed before it."""
    placed = []
    for at, tile in enumerate(tiles):
        cell = tile_cell(f"{name}_{at}", tile)
        grid = Grid(*tile[0:2], tile[3])
        grid.block(blocked)
        for earlier in placed:
            grid.block(earlier)
        free = grid.free()
        for column, row, length in grid.runs(free):
            corner = db.Vector(int(grid.origin[0] + column * grid.pitch[0]), int(grid.origin[1] + row * grid.pitch[1]))
            step = db.Vector(int(grid.pitch[0]), 0)
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(corner), step, db.Vector(0, 0), int(length), 1))
        placed.append(grid.boxes(free))


outside_array = as_array(outside_boxes)

# Activ and GatPoly, outside every cell
blocked = [outside_array, as_array(outlines(), um(FRONT_MARGIN))]
blocked += [as_array(wiring(number), um(FRONT_MARGIN)) for number in (1, 5, 6, 31)]
place(f"{args.top}_fill_activ", [FRONT_TILE], np.concatenate(blocked))
note("Activ and GatPoly filled")

# metals, clear of the cells that draw the layer and of the wiring
for name, (number, tiles) in METALS.items():
    blocked = [outside_array, as_array(outlines(number), um(CELL_MARGIN[number]))]
    blocked.append(as_array(wiring(number), um(WIRE_MARGIN[number])))
    place(f"{args.top}_fill_{name.lower()}", tiles, np.concatenate(blocked))
    note(f"{name} filled")

# Metal1 inside runs of filler cells, which draw no Metal1 but their rails. Each run takes its
# own origin, since the free band between the rails is narrower than two tiles.
spacers = set(Path(args.spacers).read_text().split()) if args.spacers else set()
spacer_cells = [layout.cell(name).cell_index() for name in spacers if layout.has_cell(name)]
if spacer_cells:
    outline_layer = layout.find_layer(189, 4)
    rows = db.Region()
    for instance in top.each_inst():
        if instance.cell_index in spacer_cells:
            rows.insert(instance.cell.bbox(outline_layer).transformed(instance.cplx_trans))
    rails = db.Region()
    for datatype in (0, 2):
        index = layout.find_layer(8, datatype)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_all_cells()
            shapes.select_cells(spacer_cells)
            rails.insert(shapes)
    for one in wiring(8):
        rails.insert(one)
    region = rows.merged().sized(-um(ROW_END_MARGIN), 0) - rails.sized(um(ROW_RAIL_SPACING))
    for at, tile in enumerate(ROW_TILES):
        cell = tile_cell(f"{args.top}_fill_metal1_row_{at}", tile)
        left = db.Region()
        top.fill_region(region, cell.cell_index(), db.DBox(0, 0, tile[0], tile[1]).to_itype(dbu), None, left,
                        db.Vector(0, 0), None)
        region = left
    note(f"Metal1 filled in {len(spacer_cells)} kinds of filler cell")

# area of fill on each layer
names = {1: "Activ", 5: "GatPoly", **{number: name for name, (number, _) in METALS.items()}}
added = dict.fromkeys(names.values(), 0.0)
die_area = die.area()
for cell in layout.each_cell():
    if cell.name.startswith(f"{args.top}_fill_"):
        copies = sum(parent.inst().size() for parent in cell.each_parent_inst())
        for number, name in names.items():
            index = layout.find_layer(number, FILL)
            if index is not None:
                added[name] += db.Region(cell.shapes(index)).area() * copies
for name, area in added.items():
    print(f"fill: {name:10s} {area * dbu * dbu:12.0f} um2 added, {100 * area / die_area:5.2f}% of the die")

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(args.out, options)
note(f"wrote {args.out}")
