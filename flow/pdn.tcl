# SUPPLY NETS
# The SRAM array supply joins VDD inside the block.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Cell rails on Metal1 rise straight to vertical TopMetal1 straps, which are
# the block's supply pins. Horizontal Metal5 straps cross the whole core and
# tie the TopMetal1 straps together. TopMetal2 is left to the chip.
# The Metal5 straps run along the middle of a row, one pair every 14 rows.
# Straps of 1.2 um or wider, or laid over a rail, left the rails beside them
# without a via stack to TopMetal1 (PDN-0178), so they stay at 0.8 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 0.8 -spacing 2.98 -pitch 52.92 -offset 1.49
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins run north to south on Metal4, so denser Metal5 straps
# cross each macro. Every macro has a band of VDD! pins only about 39 um deep
# along its pin edge, which a 20 um pitch always crosses.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
