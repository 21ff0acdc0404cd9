# CLOCK DOMAIN CROSSINGS
# The functional domains are asynchronous to each other and meet only through
# synchronizers and request and acknowledge handshakes. Each crossing is bounded
# by the period of its destination and has no hold check. The AHB side runs on
# the clock named in ahb_clock, with ahb_period its period. In capture that is
# tck, whose side also holds scan_in with its 10 ns budget, so the calling file
# adds that budget in ahb_launch.

# Queue write pointer and the front-end watermark handshake into clk_pri
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_env] -to [get_clocks clk_pri]
# Asynchronous domains, hold is not meaningful
set_false_path -hold -from [get_clocks clk_env] -to [get_clocks clk_pri]
# The write pointer's Gray code can step every clk_env cycle. Its bits are
# bounded by that period, the shorter of the two, so that no two steps are in
# flight at once and the reader sees one code or the next. The watermark
# bundle is held by its handshake and keeps the clk_pri bound above. The bound
# names the synchronizer, because scan replacement makes the pointer
# registers anew and an exception on them would be lost.
set_max_delay 7.273 -ignore_clock_latency -from [get_clocks clk_env] \
  -to [get_cells {u_queue.u_sync_write_pointer.sync_stage*}]

# Queue read pointer and the watermark acknowledge into clk_env. The read
# pointer's Gray code steps at most every clk_pri cycle, longer than this bound.
set_max_delay 7.273 -ignore_clock_latency -from [get_clocks clk_pri] -to [get_clocks clk_env]
# Asynchronous domains, hold is not meaningful
set_false_path -hold -from [get_clocks clk_pri] -to [get_clocks clk_env]

# AHB requests and their held address and data into clk_env. The request is
# one level that changes once a transfer, and the bundle stays still until the
# acknowledge returns, so the destination period bounds them.
set_max_delay [expr {$ahb_launch + 7.273}] -ignore_clock_latency -from [get_clocks $ahb_clock] -to [get_clocks clk_env]
# Asynchronous domains, hold is not meaningful
set_false_path -hold -from [get_clocks $ahb_clock] -to [get_clocks clk_env]

# AHB requests and their held address and data into clk_pri
set_max_delay [expr {$ahb_launch + 8.333}] -ignore_clock_latency -from [get_clocks $ahb_clock] -to [get_clocks clk_pri]
# Asynchronous domains, hold is not meaningful
set_false_path -hold -from [get_clocks $ahb_clock] -to [get_clocks clk_pri]

# Acknowledges and held read data from clk_env back to the AHB side
set_max_delay $ahb_period -ignore_clock_latency -from [get_clocks clk_env] -to [get_clocks $ahb_clock]
# Asynchronous domains, hold is not meaningful
set_false_path -hold -from [get_clocks clk_env] -to [get_clocks $ahb_clock]

# Acknowledges and held read data from clk_pri back to the AHB side
set_max_delay $ahb_period -ignore_clock_latency -from [get_clocks clk_pri] -to [get_clocks $ahb_clock]
# Asynchronous domains, hold is not meaningful
set_false_path -hold -from [get_clocks clk_pri] -to [get_clocks $ahb_clock]
