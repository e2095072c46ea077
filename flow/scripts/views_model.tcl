# Timing model of one corner

read_db $::env(VIEWS_ODB)
set corner $::env(VIEWS_CORNER)

# load one corner only
# With several corners loaded, the model of each gets the slowest corner's
# clock-to-output, which hides hold misses at the top.
foreach file $::env(VIEWS_LIBERTY) {
  read_liberty $file
}

# read the functional constraints without drivers
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# write the model
# Report no timing in this session before it. With the derated timing
# already updated, one clock-to-output arc came out 27 ps slower.
puts "views: writing the $corner model"
write_timing_model -library_name cfm_$corner -cell_name cfm $::env(VIEWS_LIBERTY_OUT)

# declare the supplies
# write_timing_model lists the block's supply ports as plain inputs, which a
# top would see as unconnected. They are rewritten as supply pins at the
# corner's voltage.
set stream [open $::env(VIEWS_LIBERTY_OUT)]
set model [read $stream]
close $stream
if { ![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $model line voltage] } {
  error "the model has no nominal voltage"
}
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if { $type ni {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set level [expr { $type eq "POWER" ? $voltage : 0.0 }]
  set pg_type [expr { $type eq "POWER" ? "primary_power" : "primary_ground" }]
  set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\n\\s*direction : input;\n\\s*capacitance : \[0-9.\]+;\n\\s*\\}"
  set replacement "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $pg_type;\n\\1}"
  if { [regsub $pattern $model $replacement model] != 1 } {
    error "the model has no plain pin $name"
  }
  append supplies "  voltage_map ($name, $level);\n"
}
regsub -line {^\s*nom_voltage\s*:.*$} $model "&\n$supplies" model
set stream [open $::env(VIEWS_LIBERTY_OUT) w]
puts -nonewline $stream $model
close $stream

# early and late clock-to-output of each clocked output
# A Liberty arc holds one clock-to-output value, and write_timing_model
# writes the latest. Where VIEWS_SHIFTS names a file, half the spread
# between the latest and the earliest figure of each output and edge is
# written to it, timed as the model check times the block: without
# derates and uncertainty. views_centre.py then moves the arcs by it.
if { [info exists ::env(VIEWS_SHIFTS)] && $::env(VIEWS_SHIFTS) ne "" } {
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]
  set stream [open $::env(VIEWS_SHIFTS) w]
  puts $stream "port\tedge\tlate_ns\tearly_ns"
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    if { ![llength [get_property $pin clock_domains]] } {
      continue
    }
    foreach edge {rise fall} {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if { ![string is double -strict $late] || ![string is double -strict $early] } {
        error "no arrival at [get_full_name $port] ($edge)"
      }
      puts $stream [format "%s\t%s\t%.5f\t%.5f" [get_full_name $port] $edge $late $early]
    }
  }
  close $stream
}
