# Channel mouth keep-out during global placement

# Fill the east end of each store's channel with fixed placeholders
# scan_stitch.tcl removes them after global placement (specification,
# Floorplan).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set width [$master getWidth]
set height [$master getHeight]
set mouth [expr { round(60.0 * $dbu) }]
set held 0
foreach store {0 1 2 3} {
  set lo [$block findInst u_store$store.u_sram_lo.u_macro]
  set hi [$block findInst u_store$store.u_sram_hi.u_macro]
  if { $lo eq "NULL" || $hi eq "NULL" } {
    utl::error FLW 914 "Store $store: SRAM strips not found"
  }
  set bottom [expr { min([[$lo getBBox] yMax], [[$hi getBBox] yMax]) }]
  set top [expr { max([[$lo getBBox] yMin], [[$hi getBBox] yMin]) }]
  set right [[$lo getBBox] xMax]
  set left [expr { $right - $mouth }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $bottom || [$box yMax] > $top } {
      continue
    }
    for { set x $left } { $x + $width <= $right } { incr x $width } {
      set inst [odb::dbInst_create $block $master cfm_mouth_$held]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      incr held
    }
  }
}
puts "Channel mouths: $held placeholders"
