# Metal fill where the kit's fill left a window thin: klayout -b -r metal_fill.drc -rd input=GDS -rd output=GDS
#
# The kit's fill keeps 1.5 to 2 um between its squares, and in the routed core it left 800 um
# windows with 15% Metal2, under the kit's local minimum of 25%. In each window of Metal2 to
# Metal5 under 30%, 1 um wide strips and squares go at the rules' 0.42 um spacing into the room
# that wiring and the kit's fill leave. SRAMs get none, since their own metal fills them.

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

# Strips along the preferred direction first, since they fit the gaps between wires best, then
# shorter ones and squares in what is left
[[10, "Metal2", true], [30, "Metal3", false], [50, "Metal4", true], [67, "Metal5", false]].each do |layer, name, vertical|
  metal = input(layer, 0) + input(layer, 22)
  thin = metal.with_density(0.0..0.30, tile_size(800.0), tile_step(400.0))
  room = (thin & inside) - srams - trans.sized(1.0) - input(layer, 23) - metal.sized(0.42)
  [4.0, 2.0, 1.0].each do |length|
    width, height = vertical ? [1.0, length] : [length, 1.0]
    shape = fill_pattern("#{name}_fill_#{length.to_i}").shape(layer, 22, box(0.0, 0.0, width, height))
    room = room.fill_with_left(shape, hstep(width + 0.42), vstep(height + 0.42), origin(0.0, 0.0))
  end
  log("#{name}: #{thin.data.count} thin windows")
end

source.layout.write($output)
