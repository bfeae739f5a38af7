import time

import pya

# klayout -zz -r flow/density_fill.py -rd input=GDS -rd output=GDS -rd core="X0 Y0 X1 Y1" [-rd threads=N]
start = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
threads = int(globals().get("threads", 4))
print(f"read {input} in {time.time() - start:.0f} s", flush=True)


def um(value):
    return round(value / dbu)


def layer(number, datatype):
    index = layout.find_layer(number, datatype)
    return layout.layer(number, datatype) if index is None else index


def shapes(specs, recursive=True):
    region = pya.Region()
    for number, datatype in specs:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += pya.Region(top.begin_shapes_rec(index) if recursive else top.shapes(index))
    return region


def fill_cell(scratch, name, boxes):
    cell = scratch.create_cell(name)
    for (number, datatype), box in boxes:
        cell.shapes(scratch.layer(number, datatype)).insert(box)
    return cell


# die, seal ring and cells
die = shapes([(39, 4)], recursive=False).bbox()
seal = shapes([(39, 0)], recursive=False)
if die.empty() or seal.is_empty():
    raise RuntimeError("no seal ring (EdgeSeal 39/0 and 39/4) in the top cell")
inside_seal = seal.holes()
if inside_seal.count() != 1:
    raise RuntimeError(f"the seal ring encloses {inside_seal.count()} areas, not one")
x0, y0, x1, y1 = (um(float(value)) for value in core.split())
core_box = pya.Region(pya.Box(x0, y0, x1, y1))

outlines = pya.Region()
bondpads = pya.Region()
macros = pya.Region()
macro_cells = {}
row_height = None
for instance in top.each_inst():
    outlines.insert(instance.bbox())
    cell = instance.cell
    if cell.name.startswith("bondpad"):
        bondpads.insert(instance.bbox())
    elif cell.name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
        macro_cells[cell.cell_index()] = macro_cells.get(cell.cell_index(), 0) + 1
    elif row_height is None and cell.name.startswith("sg13g2_fill_"):
        row_height = pya.Region(cell.begin_shapes_rec(layer(189, 4))).bbox().height()
if not row_height:
    raise RuntimeError("no filler cell with an outline (189/4) to take the row height from")
outlines.merge()
print(f"{top.child_instances()} instances, {len(macro_cells)} SRAM masters, row height {row_height * dbu} um", flush=True)

# Activ and GatPoly
# Device layers stay off every cell, so their keep-out is the cell's box (all
# layers of the cell, wells included) grown by the largest filler spacing to a
# device shape, 1.1 um, plus margin. Bond pads keep the recommended 11.2 um to
# Activ, and the seal ring 5 um (Seal.b asks 4.9 um).
device_layers = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
device_free = (inside_seal.sized(-um(5.0)) - outlines.sized(um(1.2)) - bondpads.sized(um(11.2))
               - shapes(device_layers, recursive=False).sized(um(1.2)) - shapes([(1, 23), (5, 23)]))

# In the core the filler is stacked, GatPoly over Activ with a 0.2 um end cap
# (GFil.j asks 0.18), since GatPoly has no other place. Outside the core Activ
# stands alone and packs denser. Smaller squares then take the strips left over.
scratch = pya.Layout()
scratch.dbu = dbu
target = scratch.create_cell("target")
stack = fill_cell(scratch, "stack", [((5, 22), pya.Box(0, 0, um(4.8), um(4.8))),
                                     ((1, 22), pya.Box(um(0.2), um(0.2), um(4.6), um(4.6)))])
square = fill_cell(scratch, "square", [((1, 22), pya.Box(0, 0, um(4.6), um(4.6)))])
small = fill_cell(scratch, "small", [((1, 22), pya.Box(0, 0, um(2.0), um(2.0)))])

target.fill_region_multi(device_free & core_box, stack.cell_index(), stack.bbox(),
                         pya.Vector(um(5.6), 0), pya.Vector(0, um(5.6)), pya.Vector(um(0.8), um(0.8)))
target.fill_region_multi(device_free - core_box.sized(um(0.5)), square.cell_index(), square.bbox(),
                         pya.Vector(um(5.02), 0), pya.Vector(0, um(5.02)), pya.Vector(um(0.42), um(0.42)))
placed = pya.Region(target.begin_shapes_rec(scratch.layer(1, 22))) + pya.Region(target.begin_shapes_rec(scratch.layer(5, 22)))
target.fill_region_multi(device_free - placed.sized(um(0.42)), small.cell_index(), small.bbox(),
                         pya.Vector(um(2.42), 0), pya.Vector(0, um(2.42)), pya.Vector(um(0.42), um(0.42)))

# The passes with other origins keep their margin only mostly, so a square
# that ends up too close to another is dropped, with its stack partner.
activ_fill = pya.Region(target.begin_shapes_rec(scratch.layer(1, 22)))
poly_fill = pya.Region(target.begin_shapes_rec(scratch.layer(5, 22)))
crowded = (poly_fill.interacting(poly_fill.space_check(um(0.8)).polygons(1))
           + activ_fill.interacting(activ_fill.space_check(um(0.42)).polygons(1)))
fill = {
    (1, 22): activ_fill.not_interacting(crowded),
    (5, 22): poly_fill.not_interacting(crowded),
}
print(f"{crowded.count()} crowded filler squares dropped", flush=True)
print(f"Activ and GatPoly filled in {time.time() - start:.0f} s", flush=True)

# metal layers
# The Metal1 filler lies in the rows, between the supply rails of the filler
# cells. Metal1 to Metal4 keep off the SRAMs, whose own metal is dense; their
# drawn area is taken once per master.
metal_layers = [
    # name, layer, box, pitch (None: row height), spacing to drawn metal, SRAM blocked, rest filled
    ("Metal1", 8, (4.0, 1.8), (4.6, None), 0.5, True, False),
    ("Metal2", 10, (4.0, 2.0), (5.0, 3.0), 0.5, True, True),
    ("Metal3", 30, (2.0, 4.0), (3.5, 6.0), 0.5, True, True),
    ("Metal4", 50, (4.0, 2.0), (5.5, 3.5), 0.5, True, True),
    ("Metal5", 67, (2.0, 4.0), (4.0, 6.0), 0.5, False, True),
    ("TopMetal1", 126, (5.0, 10.0), (8.05, 13.05), 3.1, False, False),
    ("TopMetal2", 134, (5.0, 10.0), (8.05, 13.05), 3.1, False, False),
]


class Sum(pya.TileOutputReceiver):
    def __init__(self):
        self.total = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def macro_area(specs):
    total = 0.0
    for cell_index, count in macro_cells.items():
        region = pya.Region()
        for number, datatype in specs:
            region += pya.Region(layout.cell(cell_index).begin_shapes_rec(layer(number, datatype)))
        total += count * region.area()
    return total


def drawn_shapes(number, datatype, skip_macros):
    shapes_iterator = top.begin_shapes_rec(layer(number, datatype))
    if skip_macros:
        shapes_iterator.unselect_cells([index for index in macro_cells])
    return shapes_iterator


drawn_area = {}
for name, number, size, pitch, spacing, block_macros, fill_rest in metal_layers:
    box = pya.Box(0, 0, um(size[0]), um(size[1]))
    if pitch[1] is None:
        pitch_dbu = (um(pitch[0]), row_height)
        origin = (0, y0 + (row_height - box.height()) // 2)
    else:
        pitch_dbu = (um(pitch[0]), um(pitch[1]))
        origin = (0, 0)
    tile_origin = [origin[i] - pitch_dbu[i] * ((origin[i] - corner) // pitch_dbu[i] + 1)
                   for i, corner in enumerate((die.left, die.bottom))]

    # one array of boxes over the die; a box is kept where it lies in the free area
    columns = die.width() // pitch_dbu[0] + 2
    rows = die.height() // pitch_dbu[1] + 2
    grid = scratch.create_cell(f"{name}_grid")
    grid.insert(pya.CellInstArray(fill_cell(scratch, f"{name}_box", [((number, 22), box)]).cell_index(),
                                  pya.Trans(pya.Vector(*tile_origin)), pya.Vector(pitch_dbu[0], 0),
                                  pya.Vector(0, pitch_dbu[1]), columns, rows))

    allowed = inside_seal.sized(-um(3.0)) - shapes([(number, 23), (160, 0)]) - shapes([(26, 0)]).sized(um(5.0))
    if block_macros:
        allowed -= macros.sized(um(1.0))
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    # tiles are whole multiples of the pitch, so that no box crosses a tile edge
    processor.tile_size(pitch_dbu[0] * (um(400) // pitch_dbu[0]) * dbu, pitch_dbu[1] * (um(400) // pitch_dbu[1]) * dbu)
    processor.tile_origin(tile_origin[0] * dbu, tile_origin[1] * dbu)
    # The frame around a tile holds every array box within the largest gap of
    # it, so that the rest keeps clear of boxes placed by the neighbouring tile.
    gap = max(pitch_dbu[0] - box.width(), pitch_dbu[1] - box.height()) * dbu
    border = spacing + max(size) + gap + 1.0
    processor.tile_border(border, border)
    processor.var("border", um(border))
    processor.input("drawn", drawn_shapes(number, 0, block_macros))
    processor.input("pins", drawn_shapes(number, 2, block_macros))
    processor.input("slits", drawn_shapes(number, 24, block_macros))
    processor.input("grid", grid.begin_shapes_rec(scratch.layer(number, 22)))
    processor.input("allowed", allowed)
    processor.var("spacing", um(spacing))
    metal_fill = pya.Region()
    area = Sum()
    processor.output("fill", metal_fill)
    processor.output("area", area)
    script = """
        var free = (allowed & _tile.sized(border)) - (drawn + pins).sized(spacing);
        var first = grid.inside(free);
        _output(fill, first.inside(_tile), false);
        _output(area, ((drawn - slits) & _tile).area);
    """
    # Between wires, where the array finds no room, the free area itself is
    # the filler: cut by a 4.5 um mesh of 0.5 um lines to keep each piece
    # under the 5 um maximum, and opened to the 1 um minimum width. The
    # opening can leave necks, corners beyond 45 degree edges and pieces
    # closer than the spacing, so only orthogonal pieces within the rest are
    # kept, and none that fails the width or the spacing. The rest keeps the
    # array's own gaps away from its boxes, so that it does not fill between
    # them. Each tile hands over its rest shrunk by half the spacing, so that
    # pieces of neighbouring tiles keep the spacing too.
    if fill_rest:
        mesh_pitch = um(4.5)
        mesh = scratch.create_cell(f"{name}_mesh")
        mesh.insert(pya.CellInstArray(
            fill_cell(scratch, f"{name}_mesh_lines", [((number, 22), pya.Box(0, 0, um(spacing), mesh_pitch)),
                                                     ((number, 22), pya.Box(0, 0, mesh_pitch, um(spacing)))]).cell_index(),
            pya.Trans(pya.Vector(die.left, die.bottom)), pya.Vector(mesh_pitch, 0), pya.Vector(0, mesh_pitch),
            die.width() // mesh_pitch + 1, die.height() // mesh_pitch + 1))
        processor.input("mesh", mesh.begin_shapes_rec(scratch.layer(number, 22)))
        processor.var("half", (um(spacing) + 1) // 2)
        processor.var("opening", um(0.5))
        processor.var("gap_x", max(um(spacing), pitch_dbu[0] - box.width()))
        processor.var("gap_y", max(um(spacing), pitch_dbu[1] - box.height()))
        script += """
            var rest = (free & _tile.sized(-half)) - first.sized(gap_x, gap_y) - mesh;
            var pieces = (rest.sized(-opening).sized(opening) & rest).rectilinear();
            var faults = pieces.width_check(2 * opening).polygons(1) + pieces.space_check(spacing).polygons(1);
            _output(fill, pieces.not_interacting(faults));
        """
    processor.queue(script)
    processor.execute(f"{name} fill")
    fill[(number, 22)] = metal_fill
    drawn_area[number] = area.total + (macro_area([(number, 0)]) if block_macros else 0)
    print(f"{name} filled in {time.time() - start:.0f} s", flush=True)

# drawn Activ and GatPoly
for number, specs in [(1, [(1, 0), (1, 20)]), (5, [(5, 0)])]:
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(400.0, 400.0)
    for index, (layer_number, datatype) in enumerate(specs):
        processor.input(f"layer{index}", drawn_shapes(layer_number, datatype, True))
    area = Sum()
    processor.output("area", area)
    union = " + ".join(f"layer{index}" for index in range(len(specs)))
    processor.queue(f"_output(area, (({union}) & _tile).area);")
    processor.execute("drawn area")
    drawn_area[number] = area.total + macro_area(specs)
print(f"drawn area taken in {time.time() - start:.0f} s", flush=True)

# filler into the top cell
# The figures are taken over the die, with SRAM shapes counted per master, so
# they are close to the density deck's but not its result.
names = {1: "Activ", 5: "GatPoly"}
names.update({number: name for name, number, *rest in metal_layers})
for (number, datatype), region in fill.items():
    top.shapes(layer(number, datatype)).insert(region)
    filler = region.area()
    print(f"{names[number]:10s} {region.count():8d} filler shapes, drawn {100 * drawn_area[number] / die.area():5.2f}% "
          f"+ filler {100 * filler / die.area():5.2f}% = {100 * (drawn_area[number] + filler) / die.area():5.2f}% of the die")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"wrote {output} in {time.time() - start:.0f} s")
