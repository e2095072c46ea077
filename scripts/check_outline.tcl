# Floorplan utilization and outline

set check outline
set target_utilization 0.53
set utilization_tolerance 0.005
set target_aspect 1.5
set aspect_tolerance 0.005
# The chip reserves a rectangle 1.5 times as tall as wide for each copy, so
# the die's width must be its height over 1.5 within one site.
set site_width 0.48

proc fail { reason } {
  puts "CHECK FAIL $::check: $reason"
  exit 1
}

# read the floorplan database
if { ![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq "" } {
  fail "CHECK_ODB names no database"
}
set odb_file $::env(CHECK_ODB)
if { ![file readable $odb_file] } {
  fail "cannot read $odb_file"
}
puts "outline: reading $odb_file"
if { [catch { read_db $odb_file } message] } {
  fail "cannot load $odb_file: $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
if { $block eq "NULL" } {
  fail "$odb_file holds no block"
}
set dbu [$block getDbUnitsPerMicron]
proc area_um2 { master } {
  return [expr { double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu }]
}

# sum cells and macros
# The flow swaps every flip-flop for its scan twin at the end of the
# floorplan step. Each scan flip-flop is counted at its plain twin's area
# (sg13g2_sdfrbpq_1 as sg13g2_dfrbpq_1), so that the figure is the one the
# outline was sized on.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set scan_flops 0
set scan_saving 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [area_um2 $master] }]
    incr macros
    continue
  }
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [$master isFiller] } {
    continue
  }
  set area [area_um2 $master]
  set name [$master getName]
  if { [regexp {^sg13g2_s(df\w+)$} $name -> plain] } {
    set twin [$db findMaster sg13g2_$plain]
    if { $twin eq "NULL" } {
      fail "scan flip-flop $name has no plain twin sg13g2_$plain"
    }
    set scan_saving [expr { $scan_saving + $area - [area_um2 $twin] }]
    set area [area_um2 $twin]
    incr scan_flops
  }
  set cell_area [expr { $cell_area + $area }]
  incr cells
}
if { !$cells || !$macros } {
  fail "found $cells cells and $macros macros"
}

# measure core and die
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr { [$core dx] / double($dbu) }]
set core_height [expr { [$core dy] / double($dbu) }]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]
set utilization [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]
set core_aspect [expr { $core_height / $core_width }]
set die_aspect [expr { $die_height / $die_width }]
puts [format "outline: %d cells %.0f um2 (%d scan flip-flops counted at plain area, %.0f um2 less)" \
  $cells $cell_area $scan_flops $scan_saving]
puts [format "outline: %d macros %.0f um2" $macros $macro_area]
puts [format "outline: core %.2f x %.2f um, height over width %.4f" $core_width $core_height $core_aspect]
puts [format "outline: die %.2f x %.2f um, height over width %.4f" $die_width $die_height $die_aspect]
puts [format "outline: utilization %.2f%% against %.0f%% +- %.1f points" \
  [expr { 100 * $utilization }] [expr { 100 * $target_utilization }] [expr { 100 * $utilization_tolerance }]]

# judge
set misses {}
if { abs($utilization - $target_utilization) > $utilization_tolerance } {
  lappend misses [format "utilization %.2f%% is not within %.1f points of %.0f%%" \
    [expr { 100 * $utilization }] [expr { 100 * $utilization_tolerance }] [expr { 100 * $target_utilization }]]
}
if { abs($core_aspect / $target_aspect - 1.0) > $aspect_tolerance } {
  lappend misses [format "core height over width %.4f is not within %.1f%% of %.1f" \
    $core_aspect [expr { 100 * $aspect_tolerance }] $target_aspect]
}
set die_width_wanted [expr { $die_height / $target_aspect }]
puts [format "outline: die width %.2f um against %.2f um (height over %.1f) +- %.2f um" \
  $die_width $die_width_wanted $target_aspect $site_width]
if { abs($die_width - $die_width_wanted) > $site_width + 1e-6 } {
  lappend misses [format "die width %.2f um is not within one site (%.2f um) of its height over %.1f, %.2f um" \
    $die_width $site_width $target_aspect $die_width_wanted]
}
if { [llength $misses] } {
  fail [join $misses "; "]
}
puts "CHECK PASS $check"
