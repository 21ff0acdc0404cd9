# SCAN FLOPS
# Every register becomes its scan twin here, before the power grid, because
# OpenROAD's own scan_replace crashes on IHP once the grid exists. The new cell
# keeps the old name and connections. Synchronizer stages and the clock
# controllers' registers stay as they are, since a shift through them would
# reset a domain or fire a capture.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc scan_excluded {name} {
  foreach level [split $name .] {
    if {[string match u_sync* $level]} { return 1 }
  }
  return [expr {[string match u_clk.* $name] || [string match *sync_stage* $name]}]
}

set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} continue
  set name [$inst getName]
  if {[scan_excluded $name]} {
    incr kept
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable

  # Until the chains are stitched after placement, each scan input reads its own output.
  set output [$twin findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$twin findITerm SCD] connect [$output getNet]
  incr replaced
}
utl::info FLW 921 "Scan replace: $replaced registers replaced, $kept synchronizer and controller registers kept."
