# Timing repair on the built tree

# join the clock ports' diodes
# They stand at their pins from the floorplan on, off the net, so that the
# tree builders leave them there.
set block [ord::get_db_block]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set diode [$block findInst "port_diode_[string map {[ _ ] _} [$bterm getName]]"]
    if { $diode eq "NULL" } {
      utl::error FLW 914 "Clock port [$bterm getName] has no diode"
    }
    $diode setDoNotTouch 0
    [$diode findITerm A] connect [$bterm getNet]
    $diode setDoNotTouch 1
    puts "Clock ports: [$diode getName] joins [[$bterm getNet] getName]"
  }
}

set report_file $::env(REPORTS_DIR)/4_clock_tree.txt
set report [open $report_file w]
close $report

# report the tree and the worst slack at each corner
proc report_tree { title } {
  set report_file $::env(REPORTS_DIR)/4_clock_tree.txt
  set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13_*" *] -filter "name==A_CLK"]
  set report [open $report_file a]
  puts $report "Clock tree, $title\n"
  close $report
  foreach corner {slow fast} {
    report_clock_latency -clocks {clk_core pclk} -scenes $corner -digits 3 >> $report_file
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 3 >> $report_file
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 3 >> $report_file
  }
  set report [open $report_file a]
  puts $report "SRAM clock pins, latest arrival and slew over the corners (ns)"
  set arrivals {}
  set slews {}
  foreach pin $sram_clocks {
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    lappend arrivals $arrival
    lappend slews $slew
    puts $report [format "  %-40s %6.3f %6.3f" [get_full_name $pin] $arrival $slew]
  }
  puts $report [format "  arrival %.3f to %.3f, slew %.3f to %.3f\n" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]
  close $report
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "Clock tree, %s: worst setup %.3f ns, setup TNS %.3f ns, worst hold %.3f ns" \
    $title $setup $setup_total $hold]
}

# move each SRAM clock pin up its delay chain to the early end of the skew window
# The tree builder balances the SRAMs to the registers' mean with a chain of
# delay buffers. Taking the pin off the chain ahead of the registers'
# earliest arrival gives the SRAM inputs hold margin and the read paths
# setup margin. A buffer left without a load is removed.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrivals {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if { ![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set target [tcl::mathfunc::min {*}$register_arrivals]
puts [format "SRAM clocks: registers' earliest arrival %.3f ns" $target]
set block [ord::get_db_block]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13_*" *] -filter "name==A_CLK"] {
  set sink [$block findITerm [get_full_name $pin]]
  set start [get_property $pin arrival_max_rise]
  while { 1 } {
    set net [$sink getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    if { [get_property [get_pins [$buffer getName]/A] arrival_max_rise] < $target
         || [llength [[$input getNet] getITerms]] > 8 } {
      break
    }
    $sink disconnect
    $sink connect [$input getNet]
    if { [llength [$net getITerms]] == 1 } {
      $input disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  puts [format "SRAM clocks: %s from %.3f to %.3f ns" [get_full_name $pin] $start [get_property $pin arrival_max_rise]]
}

# buffer the register clock pins at the end of long tree nets
# The tree builder joins a few registers straight to a branch of the tree,
# up to 600 um from its buffer: five pins of the stores' control registers
# read up to 0.25 ns of clock slew at the typical corner, on the placement
# estimate, against sign-off's 150 ps. Each such pin gets a buffer of its
# own beside it. A buffer for the pins of one net together, at their
# centre, left two of them at 0.15 ns at the slow corner, since they lie
# far apart.
estimate_parasitics -placement
set number 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
       || [get_property $pin slew_max] <= 0.1 } {
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $pin \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name clock_leaf_buffer_$number -net_name clock_leaf_net_$number
  [sta::sta_to_db_net [get_nets -of_objects $pin]] setSigType CLOCK
  puts "Clock leaves: [get_full_name $pin] on $net buffered"
  incr number
}
puts "Clock leaves: $number pins buffered"

# read the constraints again on the built tree
# The port budgets count from the registers' mean clock arrival, which
# at_mean_arrival in the SDC finds only once ::clock_tree_built is set. It
# also makes every clock propagated.
set ::clock_tree_built 1
source $::env(CFM_SDC_FILE)
estimate_parasitics -placement
report_tree "before repair"

# repair setup and hold at both corners
# Hold repair may use the kit's delay cells, which the SRAM inputs need.
repair_timing_helper

# legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree "after repair"
puts "Clock tree report written to $report_file"
