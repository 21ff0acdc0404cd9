Head broadcast tree and input buffers at the pins
==================================================

Two placement fixes, both judged at placement, the clock tree and global
route, without a detailed route. The run is the flow of commit ``3a1eb27``,
built from the synthesis and floorplan of ``10ef5da`` (the flow of
``b096942``, unchanged), at the thread counts of ``flow/flow.mk``. The
reference is a build of ``10ef5da`` in the same folder, whose clk_env and
clk_pri figures at the tree and at global route equal those of the route of
``b096942``.

Head broadcast
--------------

On the route of ``b096942`` the limiting setup paths ran from the queue head
(``u_queue.head_valid``, ``head_data``) through the open-pulse probe select
into every track's probe mux, its window compare and ``blocked``, and into
``u_select``. The tracks do not stand in one place: the registers of each
slice spread over about 900 um of the matcher's width, so each track's probe
select drives 80 gates up to 1 mm apart. Placement repair split those nets
for the fanout limit with ``sg13g2_buf_1``, and the timing repair of the tree
stage put two more in series. The reference tree stage reads::

   place32330/X (sg13g2_buf_8)       0.068 pF   0.252 ns
   rebuffer38615/X (sg13g2_buf_1)    0.033 pF   0.272 ns
   rebuffer38614/X (sg13g2_buf_1)    0.047 pF   0.343 ns
   place32329/X (sg13g2_buf_1)       0.019 pF   0.271 ns
   place32328/X (sg13g2_buf_1)       0.038 pF   0.285 ns
   _060381_/Y (sg13g2_o21ai_1)       0.041 pF   0.628 ns

These nets are now rebuilt after global placement (``flow/global_place.tcl``,
FLW 1474). Every net in the head's fanout, three gates deep, with more than
16 loads gets a buffer beside its driver and levels of at most eight buffers
below it, each at the middle of its loads and sized for their pins and wire.
A load that leads on to another such net stays on the top buffer, so the
probe select is not pushed down the tree of ``head_valid``. The run rebuilt
60 nets with 378 buffers, and the same select now reads::

   head_tree_343/X (sg13g2_buf_8)    0.115 pF   0.234 ns
   head_tree_341/X (sg13g2_buf_16)   0.200 pF   0.257 ns
   head_tree_331/X (sg13g2_buf_8)    0.112 pF   0.263 ns

Placement reads worse, because the placer's own buffering had put the worst
mux right under the first buffer and the tree gives every mux the same three
levels. After the repairs the tree wins.

Input buffers
-------------

The port buffers that the flow adds before global placement were placed with
the rest and drawn toward their loads, so the chip's driver saw the whole
wire. That is the 0.21 pF of ``hwdata[18]`` which the timing models hold as a
lumped pin capacitance. The scan inputs had no buffer until the tree stage.
Each input's buffer is now moved beside its pin after the chains are
stitched, the scan inputs get one there (FLW 1470: 192 moved, 8 added), and
the port net is marked dont_touch so that no repair removes the buffer or
buffers the net. The clock ports are left to the tree.

``make check-input-nets`` measures each input port's net (half the perimeter
around the pin and its cell pins) and fails above 40 um. On the reference
placement it fails::

   FAIL scan_in[7]: 1882.0 um to 1 cell pins
   FAIL hwdata[18]: 1078.3 um to 1 cell pins
   [ERROR FLW-1472] Input nets: 79 of 200 are longer than 40.0 um.

and on this run's placement, tree and global route it passes with 33.6 um at
most. ``make check-input-nets-fault`` moves the buffer of ``hwdata[18]`` 300
um east and fails at 320.4 um.

Results
-------

Slow corner, func mode, the flow's own tables (placement from the same
script on ``3_place.odb`` with placement parasitics and ideal clocks).

.. list-table::
   :header-rows: 1

   * - Stage
     - Reference ``10ef5da``
     - This run ``3a1eb27``
   * - placement, clk_env / clk_pri / hclk setup (ns)
     - +0.328 / -0.980 / +5.033
     - +0.344 / -1.196 / +5.049
   * - clock tree, after repair
     - +0.260 / -0.248 (3) / +4.922
     - +0.214 / -0.203 (1) / +4.932
   * - global route, before repair, clk_pri
     - -2.251 (884)
     - -1.132 (1,189)
   * - global route, after repair
     - +0.047 / -0.560 (12) / +4.761
     - +0.015 / -0.091 (2) / +4.773
   * - global route, hold fast clk_pri
     - -0.005 (1)
     - +0.020
   * - overflow, wire length
     - 0, 6,958,699 um
     - 0, 7,035,472 um
   * - input nets, median / longest (um)
     - 26.0 / 1,882.0 placed, 18.9 / 1,078.3 at global route
     - 16.5 / 33.6 placed, 16.4 / 33.6 at global route
   * - cells at global route
     - 82,864
     - 82,796

Synthesis did not run again, so its count stays at 63,081 cells. The
floorplan check (chains, keep-outs, pins) passes on the new placement at
57.5% placed, and ``make scan-shift`` passes on its netlist (8 chains, 1,494
shift clocks, 0 mismatches).

The first run of the tree, at ``e49a29a``, gave each buffer and its net the
same name, and Icarus rejected the placed netlist::

   build/tests/pdw_place.v:258574: error: 'head_tree_99' has already been declared in this scope.

With the names apart, the run above repeats its placement, tree and global
route tables exactly.

The head broadcast is still the limiting path. The repair at global route
ends on ``u_matcher.u_select.window_vector[7]``::

   final |  1 |  97 |  12 |  0 |  20 | +0.0% | -0.097 | -233.0 | -0.1 | 1 | u_matcher.u_select.window_vector[7]

where the reference ended at -0.484 ns on ``select_phase``. What remains
there is the 40-bit window compare behind each probe mux.

Detailed route and sign-off
---------------------------

``make signoff`` at ``1c15980`` (the flow of ``3a1eb27`` with the later
notes of main merged) carried the same build through detailed route, the
four repair rounds, finishing and extraction, then the views, the own checks,
the pulse check, the whole sign-off run and, by hand, ``make -j4
model-check``. The machine was shared with the release run.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - route of ``b096942``
     - this run
   * - clk_pri setup at global route
     - -0.560 ns
     - -0.091 ns
   * - clk_pri setup, first extraction of the detailed route
     - -2.037 ns, 23 endpoints
     - -0.870 ns, 29 endpoints
   * - after repair rounds 1 to 4
     - -0.231, -0.018, +0.019, +0.019 ns
     - -0.156, +0.005, +0.006, +0.006 ns
   * - sign-off setup / hold
     - +0.0187 / +0.0356 ns
     - +0.0060 / +0.0310 ns
   * - clk_pri insertion / skew (clock report, func)
     - 2.538 / 0.605 ns
     - 2.666 / 0.706 ns
   * - model check, worst deviation
     - 37.6 ps, fails on three ``hwdata`` pins
     - 6.1 ps, passes in every mode and corner

The whole sign-off run ends ``SIGNOFF FAIL`` with 29 passed and two failed,
as expected for a new route: ``rebuilt`` (2 of 14, the committed views are
those of ``b096942``) and ``record`` (19 of 20, the setup slack against
``runs/signoff.csv``). Every other check passes, with ``SCAN SHIFT PASS``,
``XCHECK PASS`` and ``PULSE SIM PASS: slow fast`` beside it. The repair
rounds fed no clock leaf again and buffered no clock pin (FLW 958 and 989
read 0).

The gap from global route to the first extraction falls from 1.48 ns to
0.78 ns, still over the 0.15 ns aim. The model check now passes, since each
input pin drives a buffer beside it (``hwdata[18]`` had 1,078 um of wire to
its buffer before). clk_pri skew is worse, 0.706 ns against 0.605 ns, with
the latest register 0.128 ns later. The tree stage was not changed, so the
new placement alone moved it, and the route was not merged.

Not done
--------

* The clock tree on this placement misses the skew target by more than the
  route of ``b096942`` does, and was not looked into.
* ``hclk`` still reaches its clock mux over 292 um of wire after the tree,
  and the input check leaves the clock ports out.
* The scan input buffering in ``flow/post_cts.tcl`` now finds every scan
  input buffered (FLW 998 reads 0) and was left in place.
* The function checks were not run again, since neither change touches the
  RTL.
