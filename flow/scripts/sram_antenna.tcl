# SRAM input antenna ratios

# Read the cell antenna helpers
source [file join [file dirname [info script]] views_antenna.tcl]

# Estimate each SRAM input's ratio
# Each result is {iterm ratio layer}.
proc cfm_sram_input_ratios { cell_lefs top_layer } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set areas [cfm_cell_antenna_areas $cell_lefs]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set results {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set pieces [cfm_net_pieces $net]
      set root [lsearch -exact -index 1 $pieces $iterm]
      set cumulative 0.0
      set worst 0.0
      set worst_layer ""
      for { set level 1 } { $level <= $top_level } { incr level } {
        set layer_name [[$tech findRoutingLayer $level] getName]
        set gate 0.0
        set diff 0.0
        set metal 0.0
        foreach index [cfm_reached $pieces $level [list $root]] {
          lassign [lindex $pieces $index] kind object rects
          if { $kind eq "iterm" } {
            if { [$object getIoType] eq "INPUT" } {
              set gate [expr { $gate + [cfm_cell_area $areas $object gate] }]
            }
            set diff [expr { $diff + [cfm_cell_area $areas $object diff] }]
            set key [list [[[$object getInst] getMaster] getName] [[$object getMTerm] getName] metal_layer]
            if { [dict exists $areas $key] && [dict get $areas $key] eq $layer_name } {
              set metal [expr { $metal + [cfm_cell_area $areas $object metal] }]
            }
          } elseif { $kind eq "wire" } {
            lassign [lindex $rects 0] rect_level x0 y0 x1 y1
            if { $rect_level == $level } {
              set metal [expr { $metal + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu }]
            }
          }
        }
        # Stop counting once a diffusion joins
        if { $diff > 0.16 } {
          continue
        }
        if { $gate > 0 } {
          set cumulative [expr { $cumulative + $metal / $gate }]
        }
        if { $cumulative > $worst } {
          set worst $cumulative
          set worst_layer $layer_name
        }
      }
      lappend results [list $iterm $worst $worst_layer]
    }
  }
  return $results
}
