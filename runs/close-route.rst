Route on the locked outline
===========================

The core is now fixed at the size that the 53% rule gave the frozen RTL, so
the die is 1,543.68 by 2,309.58 um and meets the die-area goal. The width
limit rule adds cells, so the same core starts at 53.3% (FLW 903 in the
floorplan log) where the rule alone would ask for 3,506,162 um2 of core.
Everything else is the flow of ``8eb3e7d``.

Run of commit ``b096942`` (RTL of ``a9048c8``), from an empty build folder,
at the thread counts of ``flow/flow.mk``. The whole ``signoff run`` on its
GDS ends ``SIGNOFF PASS`` with 29 checks passed and ``rebuilt``, ``levels``,
``faults``, ``frozen`` and ``record`` not applicable (``record`` wrote
``runs/signoff.csv``).

::

   PASS  slack        63 of 63 items passed, 456 s
   PASS  electrical   28 of 28 items passed, 377 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pdw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Timing through the stages
-------------------------

Slow corner, func mode. The tree and global-route rows are the flow's own
tables on its calibrated parasitics. The routed rows are on parasitics
extracted as sign-off extracts them, read at the start of each repair round.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_env setup (ns)
     - clk_pri setup (ns)
     - Failing endpoints
   * - clock tree, after repair
     - +0.260
     - -0.248
     - 3
   * - global route, before repair
     - 
     - -2.251
     - 884
   * - global route, after repair
     - +0.047
     - -0.560
     - 12
   * - detailed route, first extraction
     - +0.800
     - -2.037
     - 23
   * - after repair round 1
     - +0.801
     - -0.231
     - 4
   * - after round 2
     - 
     - -0.018
     - 1
   * - after rounds 3 and 4
     - +0.801
     - +0.019
     - 0
   * - whole ``signoff run``
     - 
     - +0.019 (setup), +0.036 (hold, fast)
     - 0

The global route read -0.560 ns and the first extraction of the detailed
route -2.037 ns, so the estimate is still 1.5 ns short of the routed result
where it matters. The two worst routed paths share one net: an
``sg13g2_o21ai_1`` at (727.7, 1,901.3) um, just west of the history SRAMs,
drives a buffer 320 um away at (911.0, 1,765.3) um under their south-west
corner. Routed, that net carries 0.292 pF, and the gate gives a 4.3 ns slew
and 3.27 ns of delay. A second net at the same corner (an ``sg13g2_buf_1``
with eight loads) carries 0.347 pF. The global route itself sends both nets
the long way round: the guides of the first run 490 um west on Metal5 from
the driver, down on Metal4 at x = 245 um, and 525 um back east on Metal5,
about 1,300 um for a 320 um span, and those of the second run 525 um and
706 um on Metal5 the same way. Both drivers stand in the 27 um gap between
the logic field and the west edge of the history SRAMs, where the router
found no vertical room on Metal4. How much of that load the estimate at
global route gave these nets was not read. The first repair round sized and
buffered them from the extraction. The
correlation aim (global-route WNS within 0.15 ns of the routed result) is not
met on this run.

The parasitics per unit length are not the cause. ``scripts/calibrate_rc.py``
run on this route's DEF and its extraction (output kept out of the flow)
fits values within 4% of those in ``flow/rc.tcl``, which were fitted on the
route of ``cfa8d02``: Metal2 0.162 against 0.156 fF/um, Metal3 to Metal5
within 1.3%, vias 20.1 ohm per cut in both, signal wire 2.42 against 2.35
ohm/um. On the routed lengths, the fitted values put the ratio of predicted
to extracted net capacitance at 0.85, 1.03 and 1.38 (10th, 50th and 90th
percentile over 63,771 signal nets), against 0.80, 0.99 and 1.32 with the
platform's values, and resistance at 1.00 against 0.24, 0.48 and 1.04. What
is left between global route and the detailed route is the route itself.
How far each net's global route differs from its detailed route was not
measured.

The four rounds fed no clock leaf again and buffered no clock pin (FLW 958
and 989 read 0 in every round). Round 1 added 210 slew and load buffers, 37
setup buffers and 46 hold delay cells, round 2 13 and 33, round 3 one setup
buffer and round 4 nothing.

Clock targets
-------------

``make clock-report`` (``runs/close-route/clock-report.txt``). The tree stage
row is the same script on ``4_cts.odb`` with the calibrated placement
parasitics.

.. list-table:: Slow corner, func mode
   :header-rows: 1

   * - Domain
     - Stage
     - Insertion (ns)
     - Skew (ns)
   * - clk_pri
     - tree stage, estimate
     - 2.915
     - 0.557
   * - clk_env
     - tree stage, estimate
     - 2.756
     - 0.539
   * - clk_pri
     - routed
     - 2.538
     - 0.605
   * - clk_env
     - routed
     - 2.197
     - 0.402
   * - hclk
     - routed
     - 0.901
     - 0.056

Routed, every domain meets 2.7 ns in every mode and corner (clk_pri reaches
2.419 ns from ``tck`` in shift, hclk 1.277 ns from ``tck`` in capture).
clk_pri skew is 0.605 ns at the slow corner in every mode, 5 ps over the
target, and stays open in ``signoff/pending``. The fast corner meets both
targets (clk_pri 1.178 and 0.317 ns). The placement estimate still reads the
trunks about 0.4 ns late, as in the clock tree stage record.

Worst paths
-----------

``make worst-paths`` gives the ten worst setup and hold endpoints of each
mode at the slow and fast corners (``runs/close-route/worst-paths.txt``). What
limits them:

* Setup, func and capture, slow: the queue head (``u_queue.head_valid`` and
  ``head_data``) into the track slices and ``u_select`` (+0.019 and +0.034
  ns), and the track state back into the head registers (+0.095 ns). The
  largest stage on the two worst is an ``sg13g2_o21ai_1`` (0.635 and 0.953
  ns). This is the broadcast of the head register, unchanged in structure.
* Hold, func and capture, slow: front-end data into the queue SRAMs' data
  inputs (+0.078 ns), behind hold delay cells.
* Hold, fast: ``smp_data`` into the sample pin registers (+0.034 ns) and
  front-end data into the queue SRAMs (+0.036 ns).
* Shift: setup has 4.9 ns or more. The report's worst hold check is the
  removal check at the ``rst_pri_n`` synchronizer's reset pins at the fast
  corner (+0.022 ns), behind the release delay cells of the repair. The
  sign-off run reads shift hold at +0.038 ns.

Margins per clock, from the last round's table (slow setup, fast hold): clk_env
+0.801 / +0.036, clk_pri +0.019 / +0.039, hclk +5.258 / +0.061, tck +19.027 /
+0.036 ns.

Cell count
----------

Synthesis of this run (``synth_stat.txt``) gives 63,081 standard cells and
eight SRAMs, which is the sign-off run's ``synth_cells``.

.. list-table::
   :header-rows: 1

   * - Type
     - Cells
   * - flip-flops (``sg13g2_dfrbpq_1``, scan twins after the floorplan)
     - 9,244
   * - combinational logic other than inverters
     - 44,907
   * - inverters
     - 8,903
   * - clock gates (``sg13g2_slgcp_1``, ``sg13g2_lgcp_1``)
     - 11
   * - buffers
     - 14
   * - tie cells
     - 2

The run of ``cfa8d02`` counted 126,755 cells. The difference was the buffers
of ABC's buffering step, which the floorplan stage then removed. Synthesis
leaves that step out since ``d8a9367``, so the count above is the netlist
that is placed.

Own checks and times
--------------------

On ``6_final.odb`` the scan shift flushes all eight chains (1,494 shift
clocks, 0 mismatches), each controller gives two capture edges at its period
in each of its four patterns with no edge from ``tck``, and no control output
is unknown after reset. ``make pin-order`` passes.

Wall-clock times: synthesis 1 minute, floorplan under 1, placement 6, the
placement checks 4, clock tree 3, global route 11, detailed route and fill 41,
four repair rounds 55, finishing 4; 125 minutes in all. A second build of the
same commit ran beside it from the detailed route on, so the last two stages
shared the machine.

Rebuild from nothing
--------------------

A clean clone of ``b096942`` was built again into an empty build folder at
the same thread counts, beside this run (``make finish``, then ``make
final-extract clock-report``). The databases of placement, the clock tree,
fill, the last repair round and the final DEF and netlist are byte for byte
the same as this run's, the last repair round's timing table is the same,
the clock report is the same file, and the extraction differs only in its
date line. The GDS differs in 2,466 bytes, the time stamps of its
structures. The global-route database ``5_1_grt.odb`` differs in size; the
cause was not looked into, and every database after it is the same. So setup and hold
slack, insertion, skew, cell count and die area repeat exactly. The repair
rounds of that build ran anew from their own inputs, and none was kept by
its hash.

Trial: a wider keep-out west of the history SRAMs
--------------------------------------------------

To keep drivers out of the gap west of the history SRAMs, a trial widened
that pair's west keep-out from 10 to 40 um (branch not kept, same commit
otherwise) and ran to global route. It was worse, and it is not kept.

.. list-table:: clk_pri setup, slow corner
   :header-rows: 1

   * - Run
     - After the tree
     - Global route, after repair
     - Overflow
   * - ``b096942``
     - -0.248 ns, 3 endpoints
     - -0.560 ns, 12 endpoints
     - 0
   * - 40 um west keep-out at the history pair
     - -0.487 ns, 6 endpoints
     - -1.194 ns, 15 endpoints
     - 0

Its worst endpoint at the start of the global-route repair moved to the AHB
register block's read data (``u_matcher.u_registers.bus_read_data``). Why
the wider keep-out costs that path was not looked into.

Not done
--------

* The head register broadcast is not rebuilt at placement or duplicated; its
  paths still set the setup margin.
* The global-route estimate misses the two nets at the history SRAMs' corner
  by 1.5 ns.
* clk_pri skew, 0.605 ns, is over the target by 5 ps.
