# Channel mouth keep-out during global placement

# Fill the east end of each store's channel with fixed placeholders
# On the 1.5 die the placer filled the store channels' east ends with
# logic, and the global route ran one track over there (run record: global
# route on the 1.5 die). Fixed placeholder cells over the last 60 um of
# each store channel keep the global placer's cells out of those gcells
# (the global route's overflow went from 27 to 2 tracks, grt-32);
# scan_stitch.tcl removes them after global placement, so that repair and
# legalization may still use the room. A soft blockage would serve, but the
# global placer counted the blockages into the pass-through register's
# region and stopped (GPL-0301).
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
