# netlist for the equivalence check, without taps, fill or the removed ports
read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach pattern $::env(REMOVED_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match "$pattern*" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
