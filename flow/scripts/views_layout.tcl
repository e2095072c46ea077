# Abstract and netlists

read_db $::env(VIEWS_ODB)

# write the abstract, with the antenna figures of its pins
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/cfm.lef
source [file join [file dirname [info script]] views_antenna.tcl]
cfm_annotate_lef $::env(VIEWS_DIR)/cfm.lef $::env(VIEWS_CELL_LEFS)

# find cells without function
# Fill and similar cells have supply pins only.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical_only [$master getName]
    }
  }
}

# write the netlists
# The netlist with supplies keeps every instance, for LVS at the top.
write_verilog -remove_cells $physical_only $::env(VIEWS_DIR)/cfm.v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/cfm_power.v
