# Bad case for the timed pulse check: the clk_env controller gate also opens
# in the cycle of the capture request, so it passes three pulses.
set block [ord::get_db_block]
set db [ord::get_db]

proc find_plain {block name} {
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} { return $inst }
  }
  utl::error FLW 1452 "No instance $name."
}

# Back from a net through buffers to the pin that drives it.
proc driver_of {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set window [find_plain $block {u_clk.u_occ_env.window[0]$_DFF_PN0_}]
set capture_start [[[find_plain $block {u_clk.u_occ_env.window[1]$_DFF_PN0_}] findITerm D] getNet]
set enable_logic [[driver_of [[[$block findInst u_clk.u_occ_env.u_gate.u_cell] findITerm GATE] getNet]] getInst]

# ENABLE LOGIC INPUT FROM WINDOW[0]
set reader ""
foreach input [$enable_logic getITerms] {
  if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
  set source [driver_of [$input getNet]]
  if {$source ne "" && [$source getInst] eq $window} { set reader $input }
}
if {$reader eq ""} {
  utl::error FLW 1453 "The clk_env gate enable does not read window\[0\]."
}
set window_copy [$reader getNet]

set net [odb::dbNet_create $block fault_three_pulses_enable]
set gate [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] fault_three_pulses]
[$gate findITerm A] connect $window_copy
[$gate findITerm B] connect $capture_start
[$gate findITerm X] connect $net
$reader disconnect
$reader connect $net
utl::info FLW 1451 "Planted: the clk_env gate enable reads window\[0\] or the capture request."
