# Netlist for the equivalence check

read_db $::env(EQ_DB)
set block [ord::get_db_block]

# Take the scan outputs off, as the reference has none
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Leave out the taps, which have no function
write_verilog -remove_cells {TAPCELL*} $::env(EQ_NETLIST)
