# SHARED TIE CELLS
# The stock floorplan gives every constant pin a tie cell of its own, which on
# this design came to 4,623 cells (33,500 um2) on the floorplan of c89da2b,
# 2,948 of them for the reset pins of registers that have no reset. Here the
# ties of the bits of one register, of the one-bit registers of one instance,
# and of neighbouring pins on one SRAM edge are merged, up to eight pins to a
# tie cell. Other constant pins keep their own.
set tie_fanout 8

set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  set tie_master [[$inst getMaster] getName]
  if {$tie_master ne "sg13g2_tiehi" && $tie_master ne "sg13g2_tielo"} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {$iterm ne $output ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} continue
  set load [lindex $loads 0]
  set load_inst [$load getInst]
  set name [$load_inst getName]

  # Register bits by their index, one-bit registers of an instance by name,
  # SRAM pins by their position along the pin edge.
  if {[[$load_inst getMaster] isBlock]} {
    lassign [$load getAvgXY] found x y
    set key [list sram $name $tie_master]
    set order [expr {$x + $y}]
  } elseif {[[$load getMTerm] getName] eq "RESET_B"} {
    if {[regexp {^(.*)\[([0-9]+)\]([^\[]*)$} $name -> prefix index suffix]} {
      set key [list register $prefix$suffix $tie_master]
      set order $index
    } else {
      set key [list register [join [lrange [split $name .] 0 end-1] .] $tie_master]
      set order $name
    }
  } else {
    continue
  }
  dict lappend groups $key [list $order $inst $net $load]
}

# Each run of up to tie_fanout pins in order keeps its first tie cell.
set removed 0
dict for {key members} $groups {
  set members [lsort -dictionary -index 0 $members]
  for {set first 0} {$first < [llength $members]} {incr first $tie_fanout} {
    lassign [lindex $members $first] order keep_inst keep_net keep_load
    foreach member [lrange $members [expr {$first + 1}] [expr {$first + $tie_fanout - 1}]] {
      lassign $member order inst net load
      $load disconnect
      $load connect $keep_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
utl::info FLW 973 "Shared tie cells: $removed removed, up to $tie_fanout pins to a tie cell."
