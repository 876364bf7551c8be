"""Activ and GatPoly fill in tiles outside every cell: klayout -b -r device_fill.py -rd input=GDS -rd output=GDS

The cells, decaps and fill cells give about 35% Activ and 12.4% GatPoly over the die, and the
kit's density rules want 35% and 15%. Fill may not lie over a cell, so the tiles go only where no
cell stands: the band between the pad ring and the core, the gaps between the bond pads and the
blocked gaps between SRAMs. They keep 1.1 um from the devices, wells and implants around them
and stay inside the seal ring. Three tiles in four are GatPoly, which lacks the most, and the two
kinds never overlap, so no dummy gate is drawn.
"""

import klayout.db as db

PITCH = 5.0
ACTIV_TILE = 4.5       # AFil.a: at most 5 um wide
GATPOLY_TILE = 4.2     # GFil.a and GFil.c: at most 5 um wide, 0.8 um apart
KEEP_OUT = 1.1         # AFil.c, AFil.d, GFil.d and GFil.e, the largest of them
SEAL_MARGIN = 5.0

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0),
                 (44, 0), (46, 21), (1, 23), (5, 23)]
EDGE_SEAL = (39, 0)


def flat(layout, top, spec):
    return db.Region(top.begin_shapes_rec(layout.layer(*spec)))


def main():
    layout = db.Layout()
    layout.read(input)  # noqa: F821 (klayout -rd)
    top = layout.top_cell()
    dbu = layout.dbu

    # Inside the seal ring, outside every placed cell. The streamed layout also holds the seal ring
    # and the vias of the wiring as instances, and those are no cells.
    inside = flat(layout, top, EDGE_SEAL).merged().holes().sized(-int(SEAL_MARGIN / dbu))
    cells = db.Region()
    for instance in top.each_inst():
        if not instance.cell.name.startswith(("sealring", "VIA_", "via")):
            cells.insert(instance.bbox())
    devices = db.Region()
    for spec in DEVICE_LAYERS:
        devices += flat(layout, top, spec)
    room = inside - cells.merged() - devices.merged().sized(int(KEEP_OUT / dbu))

    # Tiles on a grid from the die origin that lie wholly in the room
    step = int(PITCH / dbu)
    box = room.bbox()
    grid = db.Region()
    grid.merged_semantics = False
    for row in range(box.bottom // step, box.top // step + 1):
        for column in range(box.left // step, box.right // step + 1):
            grid.insert(db.Box(column * step, row * step, (column + 1) * step, (row + 1) * step))
    activ = db.Region()
    gatpoly = db.Region()
    shrink_activ = (step - int(ACTIV_TILE / dbu)) // 2
    shrink_gatpoly = (step - int(GATPOLY_TILE / dbu)) // 2
    for tile in grid.inside(room).each():
        cell_box = tile.bbox()
        if (cell_box.left // step + 2 * (cell_box.bottom // step)) % 4 == 0:
            activ.insert(cell_box.enlarged(-shrink_activ, -shrink_activ))
        else:
            gatpoly.insert(cell_box.enlarged(-shrink_gatpoly, -shrink_gatpoly))

    top.shapes(layout.layer(*ACTIV_FILL)).insert(activ)
    top.shapes(layout.layer(*GATPOLY_FILL)).insert(gatpoly)
    area = dbu * dbu
    print(f"device fill: {activ.count()} Activ tiles ({activ.area() * area:.0f} um2), "
          f"{gatpoly.count()} GatPoly tiles ({gatpoly.area() * area:.0f} um2) in {room.area() * area:.0f} um2")
    layout.write(output)  # noqa: F821 (klayout -rd)


main()
