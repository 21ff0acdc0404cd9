# Global route estimate against the extraction: the estimate's side.
# Reads the global route kept in 5_1_grt.odb, with the slow corner alone
# loaded, and writes to PDW_MATRIX_DIR for scripts/grt_correlation.py:
# - one SPEF per routing layer and per cut layer, each with that layer at
#   1 ohm and 1 fF a um (1 ohm a cut) and every other layer at next to none:
#   a net's capacitance in a layer's SPEF is then the length in um that the
#   estimate gives it on that layer, pin stubs included, and its summed
#   resistance the same length (or the number of cuts);
# - with the flow's own values (flow/rc.tcl), the wire capacitance of every
#   net as the session holds it (in_session.txt) and the SPEF that the same
#   estimate writes (flow_values.spef);
# - the nets on the 300 worst setup paths of clk_env and of clk_pri in that
#   session (path_nets.txt), and the clock nets (clock_nets.txt).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
if {![grt::have_routes]} {
  utl::error FLW 1485 "5_1_grt.odb holds no global route."
}
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 1489 "Load one corner for the estimate's geometry, not '$corner'."
}
set out $::env(PDW_MATRIX_DIR)
file mkdir $out
set block [ord::get_db_block]

set handle [open $out/clock_nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { puts $handle [$net getName] }
}
close $handle

# GEOMETRY
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set cuts {Via1 Via2 Via3 Via4}
# A value of zero is refused, so the other layers take one part in a million.
set none 1e-9
foreach item [concat $layers $cuts] {
  foreach layer $layers {
    set value [expr {$layer eq $item ? 1e-3 : $none}]
    set_layer_rc -corner $corner -layer $layer -resistance $value -capacitance $value
  }
  foreach cut $cuts {
    set_layer_rc -corner $corner -via $cut -resistance [expr {$cut eq $item ? 1e-3 : $none}]
  }
  estimate_parasitics -global_routing -spef_file $out/$item.spef
  if {![file exists $out/$item.spef]} {
    utl::error FLW 1486 "The estimate wrote no SPEF for $item."
  }
  utl::info FLW 1487 "Global route geometry for $item written."
}

# THE FLOW'S VALUES
source flow/rc.tcl
estimate_parasitics -global_routing -spef_file $out/flow_values.spef
set scene [lindex [sta::scenes] 0]
set handle [open $out/in_session.txt w]
set count 0
foreach net [get_nets -hierarchical *] {
  # Farads, as the session holds them; written in pF
  puts $handle "[get_full_name $net] [expr {[$net wire_capacitance $scene max] * 1e12}]"
  incr count
}
close $handle
if {$count == 0} {
  utl::error FLW 1490 "No nets in the session."
}

# PATH NETS
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set_propagated_clock [all_clocks]
set handle [open $out/path_nets.txt w]
foreach clock {clk_env clk_pri} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 300 -endpoint_path_count 1]
  if {![llength $paths]} {
    utl::error FLW 1491 "No setup paths of $clock."
  }
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} { puts $handle "$clock [get_full_name $net]" }
    }
  }
}
close $handle
utl::info FLW 1492 "In-session capacitance of $count nets and the path nets written."
