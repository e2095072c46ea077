# Clock trunk wires

# Route the clock tree's trunk on wide wires
# The trunk's nets, those of the tree's own nodes and repeaters, run up to
# 4 mm round the memory column on the routed layout, and at the minimum
# width one of them gave 0.55 ns of wire delay (route-12). Twice the width
# and twice the spacing on Metal4 and Metal5 halve their resistance: on the
# same global route, the latest register's clock moved from 2.838 to
# 2.541 ns at the slow corner on sign-off's extraction (route-13); it does
# not shorten a detour (route-14: 2.837 ns). The
# rule is set after the global route, whose congestion rounds take a
# net's wide rule off wherever overflow is left (GRT-0273), and before the
# detailed route. The leaf nets, from the leaf buffers and the clock gates,
# keep the default rule.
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
