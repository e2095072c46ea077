# Bad input for the abstract's antenna figures: the input presetn loses its
# port diode (the diode's pin is taken off the net, its wiring stays).
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set diode [$block findInst port_diode_presetn]
if { $diode eq "NULL" } {
  error "no port diode on presetn"
}
[$diode findITerm A] disconnect
write_db $::env(CASE_OUTPUT)
