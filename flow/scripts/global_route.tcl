# Global routing layers

# Set the signal and clock layers
# Only the tree's trunk, the nets that drive no register, takes the upper
# layers. The leaf nets reach the clock pins without long via stacks.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

# Reserve room for pin access
# Metal2 and Metal3 reach the cells' pins, so they keep the largest share.
# Metal5 and TopMetal1 have no cell pins, and the TopMetal1 tracks already
# lie at the layer's wire pitch.
set_global_routing_layer_adjustment Metal2 0.45
# Metal3 keeps 20%, since it is under half used
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0

# Block Metal4 over every SRAM
# The SRAM's own Metal4 blockages leave gaps between its supply pins, and
# the detailed router shorted wires in them to VDD and VSS.
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] eq $metal4 } {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macros 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [lsearch -exact $blocked $corners] < 0 } {
    odb::dbObstruction_create $block $metal4 {*}$corners
  }
  incr macros
}
if { $macros == 0 } {
  utl::error FLW 920 "No SRAM found to block Metal4 over"
}
puts "Global route: Metal4 blocked over $macros SRAMs"
