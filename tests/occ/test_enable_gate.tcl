read_db $::env(PDW_PLACED_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# The clk_env controller gets the kit's clock gate with its test enable on
# scan_en. The functional clock then runs up to the mux through shift, and the
# mux passes an extra edge when scan_en falls while clk_env is high.

set name u_clk.u_occ_env.u_gate.u_cell
set gate [$block findInst $name]
set connections {}
foreach iterm [$gate getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
}
odb::dbInst_destroy $gate

set gate [odb::dbInst_create $block [$db findMaster sg13g2_slgcp_1] $name]
foreach {pin net} $connections {
  [$gate findITerm $pin] connect $net
}
[$gate findITerm SCE] connect [[$block findBTerm scan_en] getNet]
utl::info FLW 962 "Planted: $name has its test enable on scan_en."

write_verilog $::env(PDW_NETLIST)
