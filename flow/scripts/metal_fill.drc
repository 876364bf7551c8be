# Metal fill where the kit's fill left a window thin: klayout -b -r metal_fill.drc -rd input=GDS -rd output=GDS
#
# The kit's fill keeps 1.5 to 2 um between its squares, and in the routed core it left 800 um
# windows with 15% Metal2, under the kit's local minimum of 25%. In each window of Metal2 to
# Metal5 under 30%, blocks, 1 um wide strips and squares go at the rules' 0.42 um spacing into the
# room that wiring and the kit's fill leave. SRAMs get none, since their own metal fills them.

source($input)
deep
threads(($threads || 4).to_i)

inside = input(39, 0).holes
trans = input(26, 0)

srams = polygon_layer
source.layout.top_cell.each_inst do |instance|
  if instance.cell.name.start_with?("RM_IHPSG13_")
    srams.data.insert(instance.bbox)
  end
end

# Blocks of 4 um where the room is wide, then strips along the preferred direction, since they
# fit the gaps between wires best, then shorter ones and squares in what is left, three times. Each
# piece is placed from its own origin and moved onto the 5 nm grid afterwards, so it keeps
# 0.425 um from the wiring, 5 nm over the rule, and may lose 2.5 nm of it in the move.
spacing = 0.42
gap = 0.425
[[10, "Metal2", true], [30, "Metal3", false], [50, "Metal4", true], [67, "Metal5", false]].each do |layer, name, vertical|
  metal = input(layer, 0) + input(layer, 22)
  thin = metal.with_density(0.0..0.30, tile_size(800.0), tile_step(400.0))
  room = (thin & inside) - srams - trans.sized(1.0) - input(layer, 23) - metal.sized(gap)
  [[4.0, 4.0], [1.0, 4.0], [1.0, 3.0], [1.0, 2.0], [1.0, 1.5], [1.0, 1.0], [1.0, 1.0], [1.0, 1.0]].each do |across, length|
    width, height = vertical ? [across, length] : [length, across]
    shape = fill_pattern("#{name}_fill_#{(across * 10).to_i}x#{(length * 10).to_i}").shape(layer, 22, box(0.0, 0.0, width, height))
    room = room.fill_with_left(shape, hstep(width + spacing), vstep(height + spacing), multi_origin)
  end
  log("#{name}: #{thin.data.count} thin windows")
end

# Fill pieces onto the drawing grid
grid = 5
top = source.layout.top_cell
pieces = []
top.each_inst do |instance|
  pieces << instance if instance.cell.name.include?("_fill_")
end
pieces.each do |instance|
  shift = instance.trans.disp
  instance.transform(RBA::Trans::new((shift.x / grid.to_f).round * grid - shift.x, (shift.y / grid.to_f).round * grid - shift.y))
end
log("#{pieces.size} fill placements on the #{grid} nm grid")

source.layout.write($output)
