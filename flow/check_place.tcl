source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Each SDC named in PDW_CHECK_SDC must read without a message. A name that
# matches nothing only warns in OpenSTA, so the messages are read back.
foreach sdc $::env(PDW_CHECK_SDC) {
  utl::teeStringBegin
  set read_error [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$read_error} { lappend failures "$sdc: $message" }
  foreach line [split $text \n] {
    if {[string match *WARNING* $line] || [string match *ERROR* $line]} { lappend failures "$sdc: $line" }
  }
}

# ENDPOINTS
# Asynchronous inputs carry a bound instead of an input delay. In the flow's
# own SDC, tck and the functional clocks share every register by design.
set asynchronous_inputs {occ_env_fire occ_pri_fire rst_env_n rst_pri_n}
set shared_clocks [expr {[lsearch -glob $::env(PDW_CHECK_SDC) */flow.sdc] >= 0}]
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set text [utl::teeStringEnd]
set allowed {}
foreach line [split $text \n] {
  if {[string trim $line] eq ""} continue
  if {[string match Warning:* $line]} {
    set allowed {}
    if {[string match "*input ports missing set_input_delay*" $line]} {
      set allowed $asynchronous_inputs
    } elseif {$shared_clocks && [string match "*with multiple clocks*" $line]} {
      set allowed *
    } else {
      lappend failures "check_setup: $line"
    }
    continue
  }
  if {$allowed ne "*" && [string trim $line] ni $allowed} { lappend failures "check_setup: $line" }
}

# MACROS
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} { lappend failures "macro $name is not fixed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} { lappend failures "no macros found" }
if {[catch {check_placement -verbose} message]} { lappend failures "check_placement: $message" }

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "check_power_grid $net: $message" }
}

# VERDICT
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  utl::error FLW 941 "[llength $failures] placement checks failed."
}
utl::info FLW 942 "Placement checks passed for $::env(PDW_CHECK_SDC)."
