# Routed block ECO

source $::env(SCRIPTS_DIR)/load.tcl
set source_db $::env(CFM_ECO_SOURCE)
set source_stem [file rootname $source_db]
set source_reports [string map {/results/ /reports/} [file dirname $source_db]]
set report_file $::env(REPORTS_DIR)/6_0_eco.txt

# load the routed block with its extracted parasitics at both corners
# The final report's SPEF is read, not a new extraction, because
# extract_parasitics drops the router's patches from the database that this
# script writes. A second round reads sign-off's own extraction of each
# corner instead, since it finds longer delays on the same wires.
file copy -force $source_db $::env(RESULTS_DIR)/6_0_routed.odb
set source_sdc $source_stem.sdc
if { ![file exists $source_sdc] } {
  set source_sdc [file dirname $source_db]/6_1_fill.sdc
}
file copy -force $source_sdc $::env(RESULTS_DIR)/6_0_routed.sdc
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  set spef $source_stem.spef
  if { [env_var_exists_and_non_empty CFM_ECO_SPEF_DIR] } {
    set spef [glob -nocomplain $::env(CFM_ECO_SPEF_DIR)/${corner}_*.spef]
    if { [llength $spef] != 1 } {
      utl::error FLW 930 "Expected one SPEF for corner $corner in $::env(CFM_ECO_SPEF_DIR), found [llength $spef]"
    }
  }
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]

# count what is left to fix
proc count_problems { } {
  global source_reports
  # The violation counts need the timing graph and the limit checks, which
  # these reports build.
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  sta::redirect_file_append_begin $::env(REPORTS_DIR)/6_0_eco_limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  set problems [dict create]
  dict set problems setup [sta::endpoint_violation_count max]
  dict set problems hold [sta::endpoint_violation_count min]
  dict set problems slew [sta::max_slew_violation_count]
  dict set problems capacitance [sta::max_capacitance_violation_count]
  dict set problems fanout [sta::max_fanout_violation_count]
  dict set problems antenna [check_antennas]
  # read the router's report of the routed block, or of the ECO before
  set markers 0
  foreach drc_report [list $source_reports/5_route_drc.rpt $source_reports/6_0_eco_drc.rpt] {
    if { [file exists $drc_report] } {
      set stream [open $drc_report]
      set markers [regexp -all -line {^\s*violation type:} [read $stream]]
      close $stream
      break
    }
  }
  dict set problems drc $markers
  return $problems
}

proc record { title problems } {
  global report_file
  set line [format "%s: worst setup %.3f ns, worst hold %.3f ns" $title \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  dict for {kind count} $problems {
    append line ", $kind $count"
  }
  puts "ECO: $line"
  set stream [open $report_file a]
  puts $stream $line
  close $stream
}

# size drivers by their extracted load
# repair_design judges each net on its own wire estimate. Nets that cross
# an SRAM route round its end, and on the 243 pins that sign-off found over
# their capacitance limit after the second round (run eco-3), its
# extraction read a median of 2.7 times the estimate: repair_design saw no
# violation there. Here the extracted parasitics decide. Each driver over
# its capacitance limit, or driving a pin over its slew limit, takes the
# smallest size of its own cell family that the load calls for with a
# quarter of margin, and the check is read again on the same parasitics,
# since the wires stay. A driver with no larger size (an SRAM output, a
# gate at its largest size) gets a buffer that drives the net instead.
proc limit_violations { } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set found [parse_violations $text]
  if { [env_var_exists_and_non_empty CFM_ECO_CAP_MARGIN] } {
    set found [concat $found [margin_violations [dict create {*}[join [lmap v $found { list [lindex $v 1] 1 }]]]]]
  }
  if { [env_var_exists_and_non_empty CFM_ECO_SLEW_MARGIN] } {
    set found [concat $found [macro_slew_violations [dict create {*}[join [lmap v $found { list [lindex $v 1] 1 }]]]]]
  }
  if { [env_var_exists_and_non_empty CFM_ECO_MACRO_CAP_MARGIN] } {
    set found [concat $found [macro_cap_violations [dict create {*}[join [lmap v $found { list [lindex $v 1] 1 }]]]]]
  }
  if { [env_var_exists_and_non_empty CFM_ECO_MACRO_SPAN] } {
    set found [concat $found [macro_span_violations [dict create {*}[join [lmap v $found { list [lindex $v 1] 1 }]]]]]
  }
  return $found
}

# the output pin that drives a violation's pin, or "" for a port
proc violation_driver { name } {
  if { [string first / $name] < 0 } {
    return ""
  }
  set pin [get_pins $name]
  if { [get_property $pin direction] ne "output" } {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if { [llength $pin] != 1 } {
      return ""
    }
  }
  return [get_full_name $pin]
}

# violations whose driver the round has not buffered
# A buffered driver keeps the extracted parasitics of its old net in the
# timer until that net is routed again, so it still reads over its limit.
# In the second and third rounds of rebuild-8, the 5 and 6 nets buffered on
# their extracted load were all still counted over, and the design repair
# then ran on that count; in eco-26 it split a fan-out with a buffer whose
# routed net sign-off found at 342.3 fF over 300 fF.
proc open_violations { } {
  global load_handled
  set open {}
  foreach violation [limit_violations] {
    set driver [violation_driver [lindex $violation 1]]
    if { $driver eq "" || ![info exists load_handled] || ![dict exists $load_handled $driver] } {
      lappend open $violation
    }
  }
  return $open
}

# slew limits of the SRAMs' inputs
# The SRAMs' inputs allow 0.5952 ns of slew at the slow corner, where the
# kit's cells allow 2.5 ns. After the sixth round (run eco-9), which routed
# every net again, sign-off found both A_REN pins of one store over that
# limit by 12 ps, on a net that the round had left under it. The lowest
# limit that a macro's Liberty gives any pin (its default aside) is read
# from each macro file in LIB_FILES.
proc macro_slew_limits { } {
  return [macro_liberty_limits max_transition]
}

# the lowest limit of one attribute that each macro's Liberty gives any pin,
# by macro
proc macro_liberty_limits { attribute } {
  global macro_liberty_limits
  if { [info exists macro_liberty_limits] && [dict exists $macro_liberty_limits $attribute] } {
    return [dict get $macro_liberty_limits $attribute]
  }
  set limits_by_cell [dict create]
  foreach file $::env(LIB_FILES) {
    if { [string match *sg13g2_stdcell_* [file tail $file]] } {
      continue
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    if { ![regexp {\mcell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell] } {
      utl::error FLW 933 "No cell in $file"
    }
    set limits [regexp -all -inline "\[^_\]$attribute\\s*:\\s*\"?(\[0-9.\]+)" $text]
    if { [llength $limits] == 0 } {
      utl::error FLW 934 "No pin $attribute in $file"
    }
    dict set limits_by_cell $cell [tcl::mathfunc::min {*}[lmap {match limit} $limits { set limit }]]
  }
  dict set macro_liberty_limits $attribute $limits_by_cell
  return $limits_by_cell
}

# macro inputs within the margin of their slew limit
# With CFM_ECO_SLEW_MARGIN set to a fraction, an SRAM input whose slew
# exceeds that fraction of its limit counts as a violation, and its driver
# is sized like a driver over its limit.
# the signal pins of the macros that a table of limits names, with each
# pin's limit times margin: {name limit} pairs, inputs but clock pins or
# outputs, without the pins in known
proc macro_pins { limits margin direction known } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $limits $master] } {
      continue
    }
    set limit [expr { $margin * [dict get $limits $master] }]
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] eq "NULL" } {
        continue
      }
      if { $direction eq "input" ? (![$iterm isInputSignal] || [[$iterm getNet] getSigType] eq "CLOCK")
                                 : ![$iterm isOutputSignal] } {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if { ![dict exists $known $name] } {
        lappend pins $name $limit
      }
    }
  }
  return $pins
}

proc macro_slew_violations { known } {
  set found {}
  foreach {name limit} [macro_pins [macro_slew_limits] $::env(CFM_ECO_SLEW_MARGIN) input $known] {
    set slew [get_property [get_pins $name] slew_max]
    if { $slew > $limit } {
      lappend found [list slew $name $limit $slew]
    }
  }
  return $found
}

# capacitance limits of the SRAMs' outputs
# The SRAMs' outputs allow 64 fF, and the margin on capacitance above holds
# for the kit's cells only. After the second round on the core clock's own
# tree (run eco-12), which routed every net again, sign-off found
# u_table1.u_sram.u_macro/A_DOUT[3] at 69.93 fF, on a net that the round had
# left under the limit. The lowest output limit that a macro's Liberty
# gives is read from each macro file in LIB_FILES.
proc macro_cap_limits { } {
  return [macro_liberty_limits max_capacitance]
}

# macro outputs within the margin of their capacitance limit
# With CFM_ECO_MACRO_CAP_MARGIN set to a fraction, an SRAM output whose net
# carries more than that fraction of its limit counts as a violation, and
# its net gets a buffer, since an SRAM has no larger size. The net's load
# is read from the timer's report of the net, on the extraction.
proc macro_cap_violations { known } {
  set found {}
  foreach {name limit} [macro_pins [macro_cap_limits] $::env(CFM_ECO_MACRO_CAP_MARGIN) output $known] {
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name [get_nets -of_objects [get_pins $name]]]
    set text [sta::redirect_string_end]
    if { ![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high] } {
      utl::error FLW 937 "No total capacitance in the report of the net of $name"
    }
    set load [expr { $high eq "" ? $low : max($low, $high) }]
    if { $load > $limit } {
      lappend found [list capacitance $name $limit $load]
    }
  }
  return $found
}

# macro outputs whose farthest load is far from the pin
# With CFM_ECO_MACRO_SPAN set to a distance in um, an SRAM output whose net
# reaches a load pin further than that from the output pin (in x plus y)
# counts as a violation, and its net gets a buffer, whatever its load on
# the extraction: a round that routes every net again can lengthen such a
# net far beyond its span.
proc macro_span_violations { known } {
  set found {}
  set limit $::env(CFM_ECO_MACRO_SPAN)
  foreach {name unused} [macro_pins [macro_cap_limits] 1 output $known] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [$iterm getAvgXY] placed x y
    if { !$placed } {
      utl::error FLW 938 "No location for the pin $name"
    }
    set span 0
    foreach other [[$iterm getNet] getITerms] {
      if { $other eq $iterm } {
        continue
      }
      lassign [$other getAvgXY] placed other_x other_y
      set span [expr { max($span, abs($other_x - $x) + abs($other_y - $y)) }]
    }
    set span [expr { $span / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
    if { $span > $limit } {
      lappend found [list span $name $limit $span]
    }
  }
  return $found
}

proc parse_violations { text } {
  set found {}
  set kind ""
  foreach line [split $text "\n"] {
    if { [regexp {^max (slew|capacitance)} $line -> kind] } {
      continue
    }
    if { [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit value] } {
      lappend found [list $kind $pin $limit $value]
    }
  }
  return $found
}

# capacitance limits of the kit's cells
# The limit of each cell's outputs is read from the first Liberty file of
# the standard cells, with the library's default for a cell that names none.
proc cell_cap_limits { } {
  global cell_cap_limits
  if { [info exists cell_cap_limits] } {
    return $cell_cap_limits
  }
  set file [lsearch -inline -glob $::env(LIB_FILES) *sg13g2_stdcell_*]
  if { $file eq "" } {
    utl::error FLW 931 "No standard cell Liberty file in LIB_FILES"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if { ![regexp {default_max_capacitance\s*:\s*([0-9.]+)} $text -> default] } {
    utl::error FLW 932 "No default_max_capacitance in $file"
  }
  set found [dict create]
  set cells {}
  set cell ""
  foreach {match name limit} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)|max_capacitance\s*:\s*([0-9.]+)} $text] {
    if { $name ne "" } {
      set cell $name
      lappend cells $cell
    } elseif { $cell ne "" } {
      if { [dict exists $found $cell] } {
        set limit [expr { min([dict get $found $cell], $limit) }]
      }
      dict set found $cell $limit
    }
  }
  set cell_cap_limits [dict create]
  foreach cell $cells {
    dict set cell_cap_limits $cell [expr { [dict exists $found $cell] ? [dict get $found $cell] : $default }]
  }
  return $cell_cap_limits
}

# pins within the margin of their cell's capacitance limit
# A round that routes every net again moves each extracted load by a few
# percent: after the second round of eco-5, sign-off found 16 pins up to
# 18% over the limit that the round had left just under it. With
# CFM_ECO_CAP_MARGIN set to a fraction, a standard cell output whose load
# exceeds that fraction of its limit counts as a violation too. The design
# limit is lowered to find the candidates, then raised above every cell's
# limit again, so that the cells' own limits hold for the rest of the round.
proc margin_violations { known } {
  set margin $::env(CFM_ECO_CAP_MARGIN)
  set limits [cell_cap_limits]
  set lowest [tcl::mathfunc::min {*}[dict values $limits]]
  set_max_capacitance [expr { $margin * $lowest }] [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set_max_capacitance 1000 [current_design]
  set found {}
  foreach violation [parse_violations $text] {
    lassign $violation kind name limit value
    if { [dict exists $known $name] || [string first / $name] < 0 } {
      continue
    }
    set master [get_property [get_cells -of_objects [get_pins $name]] ref_name]
    if { ![dict exists $limits $master] } {
      continue
    }
    set own [dict get $limits $master]
    if { $value > $margin * $own } {
      lappend found [list capacitance $name [expr { $margin * $own }] $value]
    }
  }
  return $found
}

proc cell_family { master } {
  if { ![regexp {^(.*_)([0-9]+)$} $master -> stem size] } {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells ${stem}*] {
    set name [get_name $cell]
    set usable 1
    foreach pattern [concat $::env(DONT_USE_CELLS) [eco_dont_use]] {
      if { [string match $pattern $name] } {
        set usable 0
      }
    }
    if { $usable && [regexp "^[string map {. \\.} $stem](\[0-9\]+)\$" $name -> other] } {
      lappend sizes $other
    }
  }
  return [list $stem $size [lsort -integer -unique $sizes]]
}

# cells that this round leaves out
# A net that the round creates has no extracted parasitics until it is
# routed, so the round sees only its pins' load: in the second round of
# eco-5, repair_design split a fan-out with an sg13g2_buf_1 whose routed
# net then carried 354.6 fF, and the setup repair saw it as met. With
# CFM_ECO_DONT_USE, such cells (the weakest buffers) are left out.
proc eco_dont_use { } {
  if { [env_var_exists_and_non_empty CFM_ECO_DONT_USE] } {
    return $::env(CFM_ECO_DONT_USE)
  }
  return {}
}

proc size_to_extracted_load { } {
  # A buffered net keeps its extracted parasitics on the driver until it
  # is routed again, so its driver is left alone in later passes, and in
  # a later call of the round. The buffers are numbered across calls.
  global load_handled load_buffered
  if { ![info exists load_handled] } {
    set load_handled [dict create]
    set load_buffered 0
  }
  set handled $load_handled
  set buffered $load_buffered
  set first_buffer $load_buffered
  set sized 0
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set violations [limit_violations]
    if { [llength $violations] == 0 } {
      break
    }
    set wanted [dict create]
    foreach violation $violations {
      lassign $violation kind name limit value
      set driver [violation_driver $name]
      if { $driver eq "" || [dict exists $handled $driver] } {
        continue
      }
      set pin [get_pins $driver]
      # the drive needed grows with the load over the limit
      set factor [expr { 1.25 * $value / $limit }]
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if { [$net getSigType] eq "CLOCK" } {
        continue
      }
      if { ![dict exists $wanted $driver] || [dict get $wanted $driver] < $factor } {
        dict set wanted $driver $factor
      }
    }
    dict for {driver factor} $wanted {
      set pin [get_pins $driver]
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      set family [cell_family $master]
      set choice ""
      if { [llength $family] == 3 } {
        lassign $family stem size sizes
        foreach other $sizes {
          if { $other > $size && $other >= $size * $factor } {
            set choice $stem$other
            break
          }
        }
        if { $choice eq "" && [lindex $sizes end] > $size && $pass < 3 } {
          set choice $stem[lindex $sizes end]
        }
      }
      # an input port's buffer is fixed at its pin and kept as it is, so
      # its loads get a buffer of their own
      set kept [[sta::sta_to_db_inst $inst] isDoNotTouch]
      set net [get_nets -of_objects $pin]
      if { $choice ne "" && !$kept } {
        replace_cell [get_full_name $inst] $choice
        incr sized
      } elseif { $kept } {
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] \
          -load_pins [get_pins -of_objects $net -filter "direction==input"] \
          -buffer_name eco_load_buffer_$buffered -net_name eco_load_net_$buffered
        dict set handled $driver 1
        incr buffered
      } else {
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] \
          -buffer_name eco_load_buffer_$buffered -net_name eco_load_net_$buffered
        dict set handled $driver 1
        incr buffered
      }
    }
    puts "ECO: pass $pass on the extracted load, [llength $violations] pins over, [dict size $wanted] drivers"
  }
  set load_handled $handled
  set load_buffered $buffered
  puts "ECO: $sized drivers sized and [expr { $buffered - $first_buffer }] nets buffered on their extracted load, [llength [open_violations]] pins left over on drivers not buffered"
}

file delete $report_file $::env(REPORTS_DIR)/6_0_eco_limits.rpt
set before [count_problems]
record "routed block" $before
set total 0
dict for {kind count} $before {
  incr total $count
}

set clock_edit [expr { [env_var_exists_and_non_empty CFM_ECO_CLOCK_LIFT] || [env_var_exists_and_non_empty CFM_ECO_CLOCK_TRIM] }]
if { $total == 0 && !$clock_edit } {
  puts "ECO: nothing left to fix, the routed block is passed on unchanged"
  file copy -force $source_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $source_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# note each cell's master and place, to find what the repair touches
source $::env(CFM_ROOT)/flow/scripts/eco_route.tcl
set cells_before [cfm_eco_cells]

# repair on the routed block, with the flow's routing layers
remove_fillers
source $::env(CFM_ROOT)/flow/scripts/global_route.tcl
global_route -start_incremental -allow_congestion -congestion_iterations $::env(CFM_GRT_INCREMENTAL_ROUNDS)

# balance the core clock's tree on the extraction
# With CFM_ECO_CLOCK_WINDOW set to a time in ns, the early branches of the
# core clock's tree are delayed until every register lies within that
# window of the latest (clock_balance.tcl), before any data repair, so that
# the repairs follow the balanced tree.
# With CFM_ECO_CLOCK_LIFT or CFM_ECO_CLOCK_TRIM set to a time in ns, the
# registers later than that time by the tree as built are brought one tree
# buffer nearer the port, and the balance buffers of the branches later than
# it are taken out (clock_trim.tcl), before the balance.
if { $clock_edit || [env_var_exists_and_non_empty CFM_ECO_CLOCK_WINDOW] } {
  source $::env(CFM_ROOT)/flow/scripts/clock_balance.tcl
}
if { $clock_edit } {
  source $::env(CFM_ROOT)/flow/scripts/clock_trim.tcl
  cfm_clock_edit
}
if { [env_var_exists_and_non_empty CFM_ECO_CLOCK_WINDOW] } {
  cfm_balance_clock $::env(CFM_ECO_CLOCK_WINDOW)
}
# read the constraints again on this tree
# The routed block's SDC names the register nearest the mean clock arrival
# of the tree as it was built. The balance moves that mean, and on eco-23
# sign-off then found 159 input ports (feat_data[24] worst, -0.134 ns at
# the fast corner) missing hold against its own choice of register, which
# the rounds had passed against the old one. Sourcing the flow's
# constraints again lets at_mean_arrival choose on the balanced tree, on
# the extraction read above.
set ::clock_tree_built 1
source $::env(CFM_SDC_FILE)
set_dont_use [concat $::env(DONT_USE_CELLS) [eco_dont_use]]
# cells for hold only
# In the third round of eco-6, with the two weakest buffers left out,
# repair_design split a fan-out of the tracker with sg13g2_dlygate4sd3_1, a
# delay cell, which then took 1.51 ns on its routed net. With
# CFM_ECO_HOLD_CELLS set, those cells are left out of every repair but the
# hold repair, which runs on its own after the setup repair.
set hold_cells {}
if { [env_var_exists_and_non_empty CFM_ECO_HOLD_CELLS] } {
  set hold_cells [get_lib_cells $::env(CFM_ECO_HOLD_CELLS)]
  set_dont_use $hold_cells
}
if { [dict get $before slew] || [dict get $before capacitance] || [env_var_exists_and_non_empty CFM_ECO_CAP_MARGIN] } {
  size_to_extracted_load
}
# fan-out without the antenna diodes
# The limit checks count an antenna diode as a load, sign-off does not. In
# the third and fourth rounds every fan-out miss that the round counted was
# a diode's (15 and 23; sign-off found none), and repair_design split each
# such net with a buffer whose new net the round could not see. With
# CFM_ECO_FANOUT_WITHOUT_DIODES set, the fan-out misses are counted again
# without the diodes, and if none is left and the sizing on the extracted
# load left no pin over its limit, repair_design is not run: it would
# repair the diodes' fan-out anyway, since the Liberty's default limit of 8
# holds beside the constraints', and it judges slew and capacitance on its
# own wire estimate, where the sizing above judged them on the extraction.
proc fanout_without_diodes { } {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set misses 0
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+\S*\s*\(VIOLATED\)} $line -> name limit fanout] } {
      continue
    }
    set pin [sta::sta_to_db_pin [get_pins $name]]
    set loads 0
    foreach iterm [[$pin getNet] getITerms] {
      if { [$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" } {
        continue
      }
      incr loads
    }
    if { $loads > $limit } {
      incr misses
    }
  }
  return $misses
}
set design_repair [expr { [dict get $before slew] || [dict get $before capacitance] || [dict get $before fanout] }]
if { [env_var_exists_and_non_empty CFM_ECO_FANOUT_WITHOUT_DIODES] } {
  set real_fanout [fanout_without_diodes]
  set left [llength [open_violations]]
  puts "ECO: [dict get $before fanout] fan-out misses counted with the antenna diodes, $real_fanout without them; $left pins over their slew or capacitance limit on drivers not buffered"
  if { $real_fanout == 0 && $left == 0 } {
    set design_repair 0
  }
}
if { $design_repair } {
  repair_design
}
# setup by sizing first
# Sizing keeps every net and its extracted parasitics, so the repair sees
# the true load; a buffer's new net is seen with its pins only. With
# CFM_ECO_SETUP_MARGIN set, a pass that only sizes cells and swaps pins
# repairs setup to that margin before the full repair.
set setup_args {}
if { [env_var_exists_and_non_empty CFM_ECO_SETUP_MARGIN] } {
  set setup_args [list -setup_margin $::env(CFM_ECO_SETUP_MARGIN)]
  if { [sta::worst_slack_cmd max] < [sta::time_ui_sta $::env(CFM_ECO_SETUP_MARGIN)] } {
    repair_timing -setup {*}$setup_args -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
  }
}
if { [llength $hold_cells] } {
  repair_timing -setup {*}$setup_args -verbose
  # The setup repair upsizes loads, which adds to their drivers' loads.
  if { [env_var_exists_and_non_empty CFM_ECO_FANOUT_WITHOUT_DIODES] } {
    size_to_extracted_load
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} elseif { [dict get $before setup] || [dict get $before hold] || [llength $setup_args] } {
  repair_timing {*}$setup_args -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# legalize, route and fill the repair (eco_route.tcl)
cfm_eco_reroute $cells_before

set after [count_problems]
set stream [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
dict set after drc [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
record "after the ECO, changed nets estimated" $after
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# With the capacitance margin, the design limit was changed in this
# session, so the source's constraints are passed on as they were.
if { [env_var_exists_and_non_empty CFM_ECO_CAP_MARGIN] } {
  file copy -force $source_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
