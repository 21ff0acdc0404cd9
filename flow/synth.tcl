# ABC BUFFERS
# ABC's area script buffers the mapped netlist for its own load model, and the
# floorplan takes every one of those buffers out again (REMOVE_ABC_BUFFERS):
# 66,063 of the 126,755 cells of the synthesis of commit cfa8d02. The stock
# flow names its script by path, so the abc command is wrapped here to run a
# copy of that script without its buffering step.
yosys -import
set unbuffered_script $::env(OBJECTS_DIR)/abc_area_unbuffered.script
file mkdir $::env(OBJECTS_DIR)
exec grep -v {^buffer} $::env(SCRIPTS_DIR)/abc_area.script > $unbuffered_script
rename abc abc_stock
proc abc {args} {
  set index [lsearch -exact $args -script]
  if {$index < 0 || [file tail [lindex $args $index+1]] ne "abc_area.script"} {
    error "abc was called without the area script: $args"
  }
  lset args $index+1 $::unbuffered_script
  abc_stock {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
