source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One corner a session: with several loaded, a view takes the slow corner's
# clock-to-output at the fast one.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 973 "Views need exactly one corner, not '$corner'."
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The model would count the port driver into every arc, and the integrating
# design brings its own, so the drive of the mode's SDC is left out.
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell ""
rename set_driving_cell_sdc set_driving_cell

# The extraction that matches sign-off's, in the copy for this corner
# (make final-extract).
set spef $::env(RESULTS_DIR)/6_final_rcx_$corner.spef
if {![file exists $spef]} {
  utl::error FLW 974 "No parasitics at $spef."
}
read_spef $spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
set views $::env(PDW_VIEWS_DIR)
file mkdir $views
write_timing_model -library_name pdw_$corner $views/pdw_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/pdw.lef
  write_verilog $views/pdw.v
}
utl::info FLW 975 "Views of corner $corner written to $views."
