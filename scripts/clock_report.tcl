source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The routed design by default, or an earlier stage named in PDW_REPORT_STAGE.
set stage [expr {[info exists ::env(PDW_REPORT_STAGE)] ? $::env(PDW_REPORT_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
# Estimates before routing use the flow's calibrated parasitics.
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

set corner $::env(CORNERS)
# Tables of a stage before the final one carry its name.
set prefix [expr {$stage eq "6_final" ? "" : "${stage}_"}]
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
} elseif {$stage eq "5_1_grt"} {
  # The global route kept in the database, with the calibrated layer and via
  # values.
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Arrivals are quoted without the OCV derate of the sign-off SDC.
unset_timing_derate

# DOMAINS
# A domain is every sink behind its clock mux. In shift tck passes all three
# muxes, and in capture the hclk mux, so each domain's insertion is measured
# from the pin of the clock that the mode passes.
set block [ord::get_db_block]
set domains {
  clk_env u_clk.u_occ_env.u_mux.u_cell
  clk_pri u_clk.u_occ_pri.u_mux.u_cell
  hclk    u_clk.u_hclk_mux.u_cell
}
set mode_clocks [dict get {
  func    {clk_env clk_env clk_pri clk_pri hclk hclk}
  capture {clk_env clk_env clk_pri clk_pri hclk tck}
  shift   {clk_env tck clk_pri tck hclk tck}
} $mode]

# Clock tree cells pass the edge on; every other load is a sink.
proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} { return X }
  if {[string match sg13g2_inv_* $master]} { return Y }
  if {[string match sg13g2_*lgcp_* $master]} { return GCLK }
  return ""
}

# BRANCHES
# Each sink is labelled with the branch of the tree that reaches it: the
# register tree from the root buffer, an SRAM channel's tree from its mouth, a
# functional clock gate's tree, or an SRAM clock pin's own buffer. The label
# of a net is taken from the first such cell on the way from the mux.
set ::branch_of [dict create]
proc branch_label {label inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp_* $master]} { return "gate $name" }
  if {[string match *_mouth $name]} { return "channel [string range $name 0 end-6]" }
  if {[string match clkbuf_sram_* $name]} { return "SRAM buffer" }
  if {$label ne ""} { return $label }
  if {[string match *_root_buffer $name]} { return "register tree" }
  if {[string match tck_* $name]} { return "" }
  return $label
}

proc domain_sinks {mux_name} {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    utl::error FLW 1001 "No clock mux $mux_name."
  }
  set registers {}
  set macros {}
  set nets [list [list [[$mux findITerm X] getNet] ""]]
  set seen {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net label
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$inst getMaster] isBlock]} {
        lappend macros $pin_name
        dict set ::branch_of $pin_name [branch_label $label $inst]
        continue
      }
      set output [tree_output $inst]
      if {$output ne ""} {
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} { lappend nets [list $next [branch_label $label $inst]] }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $pin_name
        dict set ::branch_of $pin_name $label
      } else {
        utl::error FLW 1002 "Clock of $mux_name reaches $pin_name, which is neither a tree cell nor a clock pin."
      }
    }
  }
  return [list $registers $macros]
}

# Every clock has its rising edge at 0, so the arrival of a rising edge at a
# clock pin is its insertion delay from the block pin.
proc arrivals {pin_names clock} {
  set values {}
  foreach name $pin_names {
    set pin [get_pins $name]
    set pin_clocks [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]
    if {$clock ni $pin_clocks} {
      utl::error FLW 1003 "$name is not reached by $clock."
    }
    lappend values [get_property $pin arrival_max_rise]
  }
  return $values
}

proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted { set total [expr {$total + $value}] }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [llength $sorted] $low [expr {$total / [llength $sorted]}] $high [expr {$high - $low}]]
}

# TABLE
# Targets from the requirements: 2.7 ns of insertion from the pin through the
# controller and 0.6 ns of skew within each domain, SRAM clock pins included.
set insertion_target 2.7
set skew_target 0.6
set format "%-6s %-8s %-8s %-8s %-10s %6d %7.3f %7.3f %7.3f %7.3f %s"
set table [open $::env(REPORTS_DIR)/clock_report_${prefix}${corner}_${mode}.txt w]
puts $table [format "%-6s %-8s %-8s %-8s %-10s %6s %7s %7s %7s %7s %s" \
  corner mode domain clock sinks count min_ns mean_ns max_ns skew_ns status]
foreach {domain mux_name} $domains {
  set clock [dict get $mode_clocks $domain]
  lassign [domain_sinks $mux_name] registers macros
  set register_values [arrivals $registers $clock]
  set macro_values [arrivals $macros $clock]
  foreach {sinks values} [list registers $register_values SRAM_pins $macro_values] {
    if {![llength $values]} continue
    puts $table [format $format $corner $mode $domain $clock $sinks {*}[summary $values] ""]
  }
  lassign [summary [concat $register_values $macro_values]] count low mean high skew
  set misses {}
  if {$high > $insertion_target} { lappend misses "insertion over $insertion_target" }
  if {$skew > $skew_target} { lappend misses "skew over $skew_target" }
  set status [expr {[llength $misses] ? [join $misses ", "] : "met"}]
  puts $table [format $format $corner $mode $domain $clock all $count $low $mean $high $skew $status]
}
close $table
puts [exec cat $::env(REPORTS_DIR)/clock_report_${prefix}${corner}_${mode}.txt]

# BRANCH TABLE
# The same arrivals by branch of each domain's tree.
set branch_table [open $::env(REPORTS_DIR)/clock_branches_${prefix}${corner}_${mode}.txt w]
puts $branch_table [format "%-6s %-8s %-8s %-52s %6s %7s %7s" corner mode domain branch count min_ns max_ns]
foreach {domain mux_name} $domains {
  set clock [dict get $mode_clocks $domain]
  lassign [domain_sinks $mux_name] registers macros
  set by_branch [dict create]
  foreach name [concat $registers $macros] value [arrivals [concat $registers $macros] $clock] {
    set branch [dict get $::branch_of $name]
    if {$branch eq ""} { set branch "register tree" }
    dict lappend by_branch $branch $value
  }
  foreach branch [lsort [dict keys $by_branch]] {
    set values [lsort -real [dict get $by_branch $branch]]
    puts $branch_table [format "%-6s %-8s %-8s %-52s %6d %7.3f %7.3f" $corner $mode $domain $branch \
      [llength $values] [lindex $values 0] [lindex $values end]]
  }
}
close $branch_table
