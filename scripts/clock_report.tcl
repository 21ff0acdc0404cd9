source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The routed design by default, or an earlier stage named in PDW_REPORT_STAGE.
set stage [expr {[info exists ::env(PDW_REPORT_STAGE)] ? $::env(PDW_REPORT_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(CORNERS)
set mode $::env(PDW_CLOCK_MODE)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
# The routed design is read with the extraction that matches sign-off's, in
# the copy for this corner (make final-extract); an earlier stage with its
# own SPEF, or else with placement estimates.
if {$stage eq "6_final"} {
  set spef $::env(RESULTS_DIR)/6_final_rcx_$corner.spef
  if {![file exists $spef]} {
    utl::error FLW 964 "No parasitics at $spef."
  }
  read_spef $spef
} elseif {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# Arrivals are quoted without the OCV derate of the sign-off SDC.
unset_timing_derate

set clocks [dict get {func {clk_env clk_pri hclk} shift {tck}} $mode]

# Every clock has its rising edge at 0, so the arrival of a rising edge at a
# clock pin is its insertion delay from the block pin.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted { set total [expr {$total + $value}] }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [llength $sorted] $low [expr {$total / [llength $sorted]}] $high [expr {$high - $low}]]
}

# SRAM CLOCK PINS
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {A_CLK B_CLK} {
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if {[llength $pin]} { lappend macro_pins $pin }
  }
}

# TABLE
# The pulse generators run on the raw clock ahead of the controller, so their
# registers are not sinks of the domain tree.
set table [open $::env(REPORTS_DIR)/clock_report_${corner}_${mode}.txt w]
puts $table [format "%-6s %-8s %-10s %6s %7s %7s %7s %7s" corner clock sinks count min_ns mean_ns max_ns skew_ns]
foreach clock $clocks {
  set values {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match u_clk.u_occ_* [get_full_name $pin]]} continue
    if {[lsearch -exact $macro_pins $pin] >= 0} continue
    lappend values [arrival $pin]
  }
  lassign [summary $values] count low mean high skew
  puts $table [format "%-6s %-8s %-10s %6d %7.3f %7.3f %7.3f %7.3f" $corner $clock registers $count $low $mean $high $skew]

  set values {}
  foreach pin $macro_pins {
    set pin_clocks [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]
    if {$clock in $pin_clocks} { lappend values [arrival $pin] }
  }
  if {[llength $values]} {
    lassign [summary $values] count low mean high skew
    puts $table [format "%-6s %-8s %-10s %6d %7.3f %7.3f %7.3f %7.3f" $corner $clock "SRAM pins" $count $low $mean $high $skew]
  }
}
close $table
puts [exec cat $::env(REPORTS_DIR)/clock_report_${corner}_${mode}.txt]
