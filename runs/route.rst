Detailed routing and the first whole sign-off run
=================================================

Both runs start from the same placement and clock tree (commit ``90a58ac``,
reproduced exactly at ``c69e3d4``): after the tree, setup slack at the slow
corner is +0.378 ns on clk_env and +0.004 ns on clk_pri, and the smallest hold
slack is +0.030 ns at the fast corner. Times are wall clock on this machine,
with other runs sharing it.

First route
-----------

Commit ``c69e3d4`` moved the antenna repair from the global route, where its
incremental route had stalled on the kept overflow, to the detailed route.
Each round takes the fill cells out, places diodes, puts the fill back and
routes again (``flow/post_detail_route.tcl``).

The global route ended as before, with 34 cells one track over after 30
rounds (977 s). The detailed router then converged in five rounds::

  [INFO DRT-0199]   Number of violations = 28804.
  [INFO DRT-0199]   Number of violations = 6766.
  [INFO DRT-0199]   Number of violations = 6290.
  [INFO DRT-0199]   Number of violations = 133.
  [INFO DRT-0199]   Number of violations = 0.
  Took 2057 seconds: detailed_route ...

The antenna rounds found 286 nets and put in 412 diodes, then 16 pins and 28
diodes, and ended with none. The routing stage took 60 minutes.

Timing did not survive the route. On the global route's parasitics clk_pri
was already at -3.564 ns with 1,423 failing endpoints, and with OpenRCX
parasitics of the routed design it was -5.387 ns with 1,677. The worst path
runs through one net::

  _181281_/Y (sg13g2_a221oi_1)   0.401 pF   slew 7.784   delay 5.627

Its pins are 279 um apart, one in the history channel and one south of the
lower history SRAM, and its route guides add up to 2,610 um. Comparing the
guides of every net with its pin box gave 1,295 nets with detours of over
300 um and 506 of over 1,000 um, most of them between the interval SRAM and
the history pair and in the channel mouths. The placement estimates know
neither the SRAMs, which leave no vertical track, nor the rounds of the
congested global route, so the repair after the tree left these weak drivers
in place.

Repair on the extracted design was tried on this route. ``repair_design``
took clk_pri from -5.387 to -2.621 ns (464 slew, 259 load and 33 fanout
misses). ``repair_timing`` then failed to rebuffer (``RSZ-0075
makeBufferedNet failed`` 363 times), since the resizer has no estimate for a
new wire when the parasitics come from SPEF, and it stayed at -2.621 ns while
sizing alone. Both trials were stopped. The whole ``signoff run`` on this
route (without repair) is in the table below.

Global route with more tracks
-----------------------------

The stage's layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above)
were taken for a faster detailed route. A probe on the same tree ran the
stage's global route with 0.45 on Metal2 and 0.3 on Metal3, followed by the
flow's timing table and the detour count (a scratch script, not kept):

.. list-table::
   :header-rows: 1

   * - Adjustments Metal2 / Metal3
     - Overflow
     - Detours over 300 um / 1,000 um
     - clk_pri WNS (ns), failing endpoints
     - Hold WNS (ns)
   * - 0.65 / 0.5
     - 34
     - 1,295 / 506
     - -3.564, 1,423
     - -0.389
   * - 0.45 / 0.3
     - 0
     - 731 / 252
     - -3.055, 1,010
     - -0.287

With no overflow left, the stock repair at global route and its incremental
routes can run again. Commit ``dc7cc2c`` takes both. The global route then
took 293 s and ended with no overflow and 7.26 m of wire (8.26 m before).
``repair_design`` put 139 buffers into 134 nets, the incremental route took
11 s, and ``repair_timing`` fixed 1,010 setup endpoints and 229 hold
endpoints in 332 s. On global-route parasitics the stage ends at clk_env
+0.005 ns and clk_pri -0.019 ns (two endpoints), with hold at +0.030 ns or
more.

The detailed route of this database needed six rounds (34,794, 14,802,
12,879, 440, 12, 0 violations) and 2,920 s, since Metal2 and Metal3 are now
more crowded. The antenna rounds found 389 nets and put in 694 diodes.
The routing stage took 75 minutes with the sign-off run of the first route
sharing the machine.

Extracted timing of this route, before any repair after routing (OpenRCX,
``5_4_timing_before.txt`` of the repair stage):

.. list-table::
   :header-rows: 1

   * - Check
     - First route
     - More tracks, repair at global route
   * - clk_env setup, slow (ns)
     - -0.298 (2 endpoints)
     - +0.621
   * - clk_pri setup, slow (ns)
     - -5.387 (1,677 endpoints, TNS -3,045)
     - -0.632 (30 endpoints, TNS -5.7)
   * - hold, slow (ns)
     - -0.405
     - -0.153
   * - hold, fast (ns)
     - -0.413
     - -0.134

Repair after routing
--------------------

``make eco`` extracts the filled route, repairs slew and load, then setup by
sizing and pin swaps and hold by buffers, and routes the touched nets again.
On the second route it put in 79 buffers for slew and load, sized 32 cells
for setup (estimated WNS -0.304 ns, one endpoint left, ``RSZ-0062``) and put
in 36 hold buffers, which left 521 nets to route again. The detailed router
then stopped while reading the database::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 835.38)
    end=(1.44, 836.22), layer Metal3 on net dsc_data[21]
  Error: eco.tcl, 87 DRT-1010

The 15 nets named include port nets (``dsc_data[21]`` at its west pin) that
the repair did not touch. A wire decoder (``odb::dbWireDecoder``, a scratch
script) found no step with both coordinates changing in the filled route, and
a trial pass in the stage that destroyed the wires of every net with such a
step after the repair found none either, while the router stopped again on
the same nets. The source of these segments was not found in this session.
Finishing therefore reads the detailed route without this repair, and
``make eco`` stands apart. The cause was found later: in one session the detailed router
takes the global router's in-memory pin connections, which are diagonal at
off-grid pins; the repair's detailed route now runs in a session of its own
(runs record, repair after routing).

Whole sign-off run
------------------

``signoff run signoff/pdw.toml --record`` on the GDS of commit ``e053691``,
in the three modes at the slow, typical and fast corners with the run's own
extraction. Every check that passed on the netlist after the tree passes on
the final netlist too. The open items:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - 52 of 63 items. Setup -1.208 ns at 558 endpoints in func and capture at
       the slow corner (``u_matcher.g_track[7].u_track.tolerance[23]`` to
       ``deadline[32]``), hold -0.126 ns at 17 endpoints at the fast corner
       (queue head data into the history SRAM), and in shift the output hold
       of ``hrdata`` -0.189 ns at 33 ports
   * - ``electrical``
     - 9 of 28 items. 250 pins over the slew limit at the slow corner (worst
       4.115 ns against 2.507) and 122 over 300 fF (worst 527.6 fF on
       ``u_matcher.u_history.snapshot[10]``), 24 SRAM inputs over 0.38 ns at
       the fast corner
   * - ``clocks``
     - 24 of 27 items. One clock pin, ``u_queue.capture_data[55]/CLK``, at
       459.7 ps against 150 ps at the typical corner
   * - ``drc``
     - fails. The ``wells`` deck reports one NW.b1 error, a 1.6 um strip
       from x = 830 to 1,534 um at y = 234.75 um, between the NWell of the
       last standard-cell row in the channel of the first queue pair and the
       NWell of ``u_queue_ram1`` above it. Seven other decks report no error,
       ``extra0`` after 7,304 s. ``extra4`` (latch-up rules in flat mode) had
       run for over two hours and not ended when the session ended

Passed: lock, design, size, bench (15 of 15), structure, coverage, equiv,
crossings, placement, antenna, parasitics, corners, grid, constrained,
exceptions, gatesim (18 of 18), sdc, power, routing, macros (19 of 19),
mutants, lvs (13 of 13, the SRAMs as the kit's black boxes), ir (VDD 0.10%
and VSS 0.09%, static, fed at the 20 TopMetal1 pin shapes of each rail) and
rtl. The run had not ended when this record was written, so it gave no
verdict line and did not write ``runs/signoff.csv``.

The timing misses sit on the nets that the routed detours made longer than
the global route's estimate, which is why the repair after routing is the
next step. On the first route, which had no repair at global route, the same
checks read -6.701 ns of setup at 1,855 endpoints and 1,100 pins over the
slew limit. That run was stopped in its DRC decks, after LVS had passed.
