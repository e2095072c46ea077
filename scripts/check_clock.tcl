# Core clock insertion delay, one mode and corner

proc stop { reason } {
  puts "clock: ERROR $reason"
  exit 1
}

foreach name {CHECK_ODB CHECK_MODE CHECK_CORNER CHECK_SDC CHECK_TSV} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# The flow's functional SDC leaves the test controls free under this
# variable. Remove it, so that the case analysis holds as in sign-off.
if { [info exists ::env(CFM_TEST_FREE)] } {
  puts "clock: CFM_TEST_FREE removed from the environment"
  unset ::env(CFM_TEST_FREE)
}

# read the database
if { ![file readable $::env(CHECK_ODB)] } {
  stop "cannot read $::env(CHECK_ODB)"
}
puts "clock: $mode $corner: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)

# read the corner's Liberty, kit cells and both SRAMs
set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if { ![dict exists $views $corner] } {
  stop "unknown corner $corner"
}
lassign [dict get $views $corner] cell_view sram_view
set liberty_files [list $libraries/sg13g2_stdcell/lib/$cell_view.lib]
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  lappend liberty_files $libraries/sg13g2_sram/lib/${sram}_$sram_view.lib
}
foreach file $liberty_files {
  if { ![file readable $file] } {
    stop "cannot read $file"
  }
  puts "clock: $mode $corner: reading [file tail $file]"
  read_liberty $file
}

# read the mode's constraints
foreach file $::env(CHECK_SDC) {
  if { ![file readable $file] } {
    stop "cannot read $file"
  }
  puts "clock: $mode $corner: reading $file"
  read_sdc $file
}
if { [llength [get_clocks -quiet clk_core]] != 1 } {
  stop "the constraints define no clock clk_core"
}
set_propagated_clock [all_clocks]

# load or estimate parasitics
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "" } {
  if { ![file readable $::env(CHECK_SPEF)] } {
    stop "cannot read $::env(CHECK_SPEF)"
  }
  puts "clock: $mode $corner: reading parasitics $::env(CHECK_SPEF)"
  read_spef $::env(CHECK_SPEF)
  set parasitics spef
} else {
  puts "clock: $mode $corner: no SPEF, parasitics estimated from placement with the platform's wire RC"
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
}

# collect the sinks
set sinks [all_registers -clock clk_core -clock_pins]
if { ![llength $sinks] } {
  stop "clk_core reaches no register"
}
set block [ord::get_db_block]
set sram_pins 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst findITerm A_CLK] ne "NULL" } {
    incr sram_pins
  }
}

# find the clock tree
# A net that drives more than this many sinks means that no tree was built
# below it.
set tree_fanout_limit 50
set loads [dict create]
foreach pin $sinks {
  dict incr loads [get_full_name [get_nets -of_objects $pin]]
}
set widest_net ""
set widest_fanout 0
dict for { net count } $loads {
  if { $count > $widest_fanout } {
    set widest_net $net
    set widest_fanout $count
  }
}
set tree [expr { $widest_fanout <= $tree_fanout_limit ? "yes" : "no" }]
puts "clock: $mode $corner: [llength $sinks] sinks on [dict size $loads] nets, widest $widest_net with $widest_fanout"

# measure each sink from the clock port
set port_pin [sta::get_port_pin [get_ports clk_core]]
set port_late [get_property $port_pin arrival_max_rise]
set port_early [get_property $port_pin arrival_min_rise]
set table [open $::env(CHECK_TSV) w]
puts $table "pin\tcell\tlate_ns\tearly_ns\tslew_ns"
set sram_sinks 0
set unreached 0
set latest -1e30
set earliest 1e30
foreach pin $sinks {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 } {
    incr unreached
    puts $table "$name\t$cell\tnone\tnone\tnone"
    continue
  }
  set late [expr { $late - $port_late }]
  set early [expr { $early - $port_early }]
  set slew [get_property $pin slew_max]
  puts $table [format "%s\t%s\t%.4f\t%.4f\t%.4f" $name $cell $late $early $slew]
  if { [string match RM_IHPSG13_* $cell] } {
    incr sram_sinks
  }
  if { $late > $latest } {
    set latest $late
    set latest_pin $name
  }
  if { $late < $earliest } {
    set earliest $late
    set earliest_pin $name
  }
}
close $table
if { $earliest > $latest } {
  stop "no sink has a clock arrival"
}

# report
puts [format "clock: %s %s: latest %.3f ns at %s" $mode $corner $latest $latest_pin]
puts [format "clock: %s %s: earliest %.3f ns at %s" $mode $corner $earliest $earliest_pin]
puts [format "clock-figures mode=%s corner=%s sinks=%d sram_sinks=%d sram_pins=%d unreached=%d\
  max_ns=%.4f min_ns=%.4f skew_ns=%.4f tree=%s widest_fanout=%d parasitics=%s" \
  $mode $corner [llength $sinks] $sram_sinks $sram_pins $unreached \
  $latest $earliest [expr { $latest - $earliest }] $tree $widest_fanout $parasitics]
