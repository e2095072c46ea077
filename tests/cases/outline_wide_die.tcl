# A die eight sites too wide

# Widen the die of a copy of the floorplan by 3.84 um on the east, as the
# die of ten-site margins was, and leave the core as it is.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set wider [expr { [$die xMax] + 8 * 480 }]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $wider [$die yMax]]
puts "case: die widened to [expr { ($wider - [$die xMin]) / 1000.0 }] um"
write_db $::env(CASE_OUTPUT)
