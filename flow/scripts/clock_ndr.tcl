# Clock trunk wires

# Route the clock tree's trunk on wide wires
# The nets of the tree's own nodes and repeaters take the wide rule after
# the global route and before the detailed route; leaf nets keep the
# default rule (specification, Routing).
set block [ord::get_db_block]
set ndr [$block findNonDefaultRule cfm_clock_trunk]
if { $ndr eq "NULL" } {
  create_ndr -name cfm_clock_trunk -width {Metal4 0.40 Metal5 0.40} -spacing {Metal4 0.42 Metal5 0.42}
  set ndr [$block findNonDefaultRule cfm_clock_trunk]
}
set trunk_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^clktree(_repeat)?(_[0-9]+)*$|^clktree_port$} [[$iterm getInst] getName]] } {
      $net setNonDefaultRule $ndr
      incr trunk_nets
      break
    }
  }
}
if { $trunk_nets == 0 } {
  utl::error FLW 950 "Clock trunk: no net of the tree's nodes found"
}
puts "Clock trunk: $trunk_nets nets on the wide rule"
