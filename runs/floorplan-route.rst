Floorplan for global routing
============================

The first global route overflowed along the SRAM column (runs record, first
clock tree and global route). These runs judge floorplan changes by a global
route of the placed database with the flow's layer adjustments and three
congestion rounds (the commands of ``scripts/route_probe.tcl``), on the RTL
of commit ``d932ad1``.

Pin edges on the routing grid
-----------------------------

The previous record blamed pin edges that fall deep inside a routing cell.
The floorplan script now puts every pin edge 1 um past a 7.2 um cell
boundary, and the route guides confirm cells of 7.2 um from the die origin.
The overflow grew instead::

  Metal2  5,069   Metal3  368   Metal4  18,678   Metal5  279
  Total  24,394   (7,702 of the 10,403 overflowing cells have zero capacity)

A map of the congestion report in 100 um squares put almost all of it over
the SRAMs themselves, where Metal2 to Metal4 are blocked and no vertical track
is left, and in the 740 um logic corridor beside the history pair
(y = 1,100 to 1,650 um). The nets over the SRAMs were read data, for example
``u_matcher.u_hist_ram1.read_data[*]`` crossing ``u_hist_ram0``, and
``u_queue.u_queue_ram1.read_data[*]`` crossing ``u_queue_ram2``. A count of
placed instances by module showed the matcher's tracks spread from y = 600 um
to the north core edge, across the corridor.

History pair against the north edge
-----------------------------------

The history pair was moved to the north core edge, which leaves 670 um of
full-width logic between the interval SRAM and the history pair for the
matcher. On the same netlist::

  Metal2  3,300   Metal3  124   Metal4  4,718   Metal5  80
  Total   8,222   (8,143 of them in cells with zero capacity)

The logic field no longer overflows. What is left lies over the SRAMs: read
data nets whose capture registers the placer put beyond the facing macro or
past the macro's back, because wire length ignores the blocked layers.

Read registers at their pins
----------------------------

The architecture places each read register at the macro's pin edge, and the
512-word reads leave under 1 ns for the wire, so the registers that capture
SRAM outputs are now held in the channel in front of their pins during global
placement (``flow/pin_registers.tcl``), together with the two gates of the
queue's capture enable (319 registers and 254 gates). Three rounds then left
6,308, nearly all of it over the history pair. After the clock tree the
flow's global route (30 rounds, then 30 more with the clock rules dropped)
came down to 40 and stopped::

  [ERROR GRT-0116] Global routing finished with congestion.
  Metal2 2   Metal3 7   Metal4 4   Metal5 27

Each of the 40 cells is one track over, and all but three lie in the mouth of
the history channel. A count of the nets that must leave that channel west
(127 write-data nets, 128 snapshot outputs, address, enables and clocks, about
274) against its horizontal tracks (200 each on Metal3 and Metal5 in 84.4 um,
270 after the layer adjustments, less the straps and the grid's vias) shows
the mouth over full. The other channels carry about 160 nets.

History channel widened
-----------------------

The history channel was widened to 98.8 um (the nearest width on the routing
grid above 95 um), and Metal3 in every channel and 20 um beyond its mouth was
given an adjustment of 0.15 in place of 0.5. The flow's global route came to
34 cells of overflow after 30 rounds, again at the mouth of the history
channel and of the second queue channel::

  Metal2 1   Metal3 6   Metal4 2   Metal5 25   Total 34

Two further settings made it worse: adjustments of 0.05 on Metal3 and Metal5
in the channels and 60 um beyond, with 60 rounds, left 1,765 (narrow history
channel) and 1,327 (wide) after 30 and 50 rounds, and both runs were stopped.
The route with 34 cells over is kept (``-allow_congestion``), since each cell
is one track over and the detailed router is not bound by cell capacities.
Two steps of the stock global-route script then stood in the way. Its timing
repair reroutes the congested nets incrementally, and that call had not ended
after 30 minutes, so it was stopped; timing is met after the tree, and the
hook now skips the repair. Its last incremental route, after power recovery,
stops on any overflow::

  global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
  [ERROR GRT-0116] Global routing finished with congestion.

The hook gives the incremental calls the same allowance. With both changes
the stock steps passed, and the antenna repair in the hook then inserted 276
diodes::

  [INFO GRT-0015] Inserted 276 diodes.

Its incremental route of the changed nets, again with the 34 cells over, had
not ended after 25 minutes, the same behaviour as the stopped timing repair.
The run was stopped there, so detailed routing, fill, the GDS and the whole
sign-off run are still to come. Every incremental global route on this
design is slow while overflow remains, so the next run should first take the
last 34 cells out (wider mouths for the history and second queue channels, or
fewer Metal5 straps across them), or move the antenna repair after detailed
routing.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow after 3 rounds, placed database
     - Overflow at the end of the flow's global route
   * - column stacked from the south, pin edges aligned
     - 24,394
     - not run
   * - history pair at the north edge
     - 8,222
     - not run
   * - read registers held at their pins
     - 6,308
     - 40
   * - history channel 98.8 um, Metal3 adjustment 0.15 in the channels
     - not run
     - 34
