# LOAD
# One mode and one corner a session, as sign-off times them. With several
# corners loaded, a view takes the slow corner's clock-to-output at the fast one.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 1400 "Views need exactly one corner, not '$corner'."
}
set mode $::env(PDW_VIEWS_MODE)
set database $::env(PDW_VIEWS_DB)
set spef $::env(PDW_VIEWS_SPEF)
foreach file [list $database $spef constraints/$mode.sdc] {
  if {![file exists $file]} {
    utl::error FLW 1401 "No $file."
  }
}
read_db $database

proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef

# CONSTRAINTS
# The mode's SDC is sourced at the top level, as sign-off sources it, and the
# extraction is read again afterwards, because a load set after read_spef is
# not seen until then. views_drive 0 leaves the SDC's port drive out.
source /opt/signoff/sdc.tcl
if {!$views_drive} {
  rename set_driving_cell set_driving_cell_sdc
  proc set_driving_cell {args} {}
}
uplevel #0 [list source constraints/$mode.sdc]
if {!$views_drive} {
  rename set_driving_cell ""
  rename set_driving_cell_sdc set_driving_cell
}

# Without the drive, each input takes the slew that the drive gives it in the
# flat design (scripts/port_slacks.tcl), so that the first cells inside see
# the same edge. Only the drive's own delay stays out.
if {!$views_drive} {
  set slews [open $::env(PDW_VIEWS_SLEWS) r]
  gets $slews
  while {[gets $slews line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      utl::error FLW 1405 "Unreadable line in $::env(PDW_VIEWS_SLEWS): '$line'."
    }
    lassign $fields port rise_max fall_max rise_min fall_min
    set object [get_ports $port]
    set_input_transition -rise -max $rise_max $object
    set_input_transition -fall -max $fall_max $object
    set_input_transition -rise -min $rise_min $object
    set_input_transition -fall -min $fall_min $object
  }
  close $slews
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef
