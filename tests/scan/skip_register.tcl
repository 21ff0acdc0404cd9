read_db $::env(PDW_PLACED_DB)
set block [ord::get_db_block]

# REGISTERS AT POSITIONS 100 AND 101 OF CHAIN 3
set chains [open $::env(PDW_SCAN_CHAIN_FILE)]
gets $chains
while {[gets $chains line] >= 0} {
  lassign [split $line \t] chain domain position name
  if {$chain == 3 && $position == 100} { set skipped $name }
  if {$chain == 3 && $position == 101} { set successor $name }
}
close $chains

# The successor reads the scan input of the skipped register, so the chain is
# one register short.
set bypass [[[$block findInst $skipped] findITerm SCD] getNet]
set input [[$block findInst $successor] findITerm SCD]
$input disconnect
$input connect $bypass
utl::info FLW 953 "Planted: $successor now reads the scan input of $skipped."

write_verilog $::env(PDW_NETLIST)
