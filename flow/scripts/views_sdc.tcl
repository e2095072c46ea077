# Delivered constraints of one mode

# Load the block at each corner
read_db $::env(VIEWS_ODB)
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env(VIEWS_LIBERTY_$corner) {
    read_liberty -corner $corner $file
  }
}
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

# Find the worst port slacks
# Each line holds corner, side, group and slack in ns.
proc port_slacks { corners } {
  set lines {}
  foreach corner $corners {
    foreach side {max min} {
      foreach group {inputs outputs} {
        if { $group eq "inputs" } {
          set paths [find_timing_paths -from [all_inputs] -path_delay $side -corner $corner -group_path_count 1]
        } else {
          set paths [find_timing_paths -to [all_outputs] -path_delay $side -corner $corner -group_path_count 1]
        }
        if { [llength $paths] == 0 } {
          error "views_sdc: no $side path for the $group at $corner"
        }
        set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
        lappend lines [format "%s %s %s %.4f" $corner $side $group $slack]
      }
    }
  }
  return $lines
}

# Write lines to a file
proc write_lines { path lines } {
  set stream [open $path w]
  puts $stream [join $lines "\n"]
  close $stream
}

if { [info exists ::env(VIEWS_SDC_CHECK)] } {
  # Check the delivered SDC without the helper
  read_sdc $::env(VIEWS_SDC_CHECK)
  if { [llength [info procs ::at_mean_arrival]] } {
    error "views_sdc: the delivered SDC reached the helper"
  }
  set found [port_slacks $corners]
  set stream [open $::env(VIEWS_SDC_EXPECT)]
  set expected [split [string trim [read $stream]] "\n"]
  close $stream
  set differ {}
  foreach want $expected got $found {
    if { $want ne $got } {
      lappend differ "$got, not $want"
    }
  }
  foreach line $found {
    puts "views_sdc: delivered: $line"
  }
  if { [llength $differ] } {
    puts "CHECK FAIL views-sdc: [llength $differ] port slacks differ from the project's SDC, first [lindex $differ 0]"
    error "views_sdc: the delivered SDC times the ports differently"
  }
  puts "CHECK PASS views-sdc"
  exit
}

# Read the project's SDC on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC_IN)
if { ![array exists ::clock_arrival::chosen] } {
  error "views_sdc: the SDC named no reference pin"
}
set chosen [dict create]
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  if { [dict exists $chosen $clock] && [dict get $chosen $clock] ne $label } {
    error "views_sdc: $clock has two reference pins"
  }
  dict set chosen $clock $label
}

# Report each reference pin against the mean
dict for {clock label} $chosen {
  lassign [::clock_arrival::measure $clock] name pins means
  set pin $::clock_arrival::chosen($clock,$label)
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach corner [dict keys $means] {
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set time [sta::time_sta_ui [dict get $rising $clock $corner]]
    puts [format "views_sdc: %s reference %s at %s: %.4f ns, mean %.4f ns" $clock $label $corner $time $mean]
  }
}
write_lines $::env(VIEWS_SDC_SLACKS) [port_slacks $corners]

# Write the delivered SDC
set stream [open $::env(VIEWS_SDC_IN)]
set lines [split [read $stream] "\n"]
close $stream
set output {}
set replaced 0
foreach line $lines {
  if { [regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line] } {
    lappend output "# The sign-off command's helper chose the reference pins below on this"
    lappend output "# layout, as the registers' clock pins nearest the mean clock arrival."
    lappend output "set_propagated_clock \[all_clocks\]"
    incr replaced
  } elseif { [regexp {^(\s*)set\s+(\S+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> indent variable clock] } {
    if { ![dict exists $chosen $clock] } {
      error "views_sdc: no reference pin for $clock"
    }
    # Escape bus brackets, which get_pins reads as a pattern
    set label [dict get $chosen $clock]
    if { ![string match {*\\\[*} $label] } {
      set label [string map {[ \\[ ] \\]} $label]
    }
    lappend output "${indent}set $variable \[list -clock $clock -reference_pin \[get_pins {$label}\]\]"
    incr replaced
  } else {
    lappend output $line
  }
}
set text [join $output "\n"]
if { [regexp {at_mean_arrival|mean_clock_arrival|signoff/sdc\.tcl} $text] } {
  error "views_sdc: the delivered SDC still names the helper"
}
if { $replaced != [dict size $chosen] + 1 } {
  error "views_sdc: replaced $replaced lines for [dict size $chosen] clocks"
}
set stream [open $::env(VIEWS_SDC_OUT) w]
puts -nonewline $stream $text
close $stream
