Design repairs in layout
========================

Main's RTL carries six design repairs over release 1.1 (verification notes,
results before and after the repairs). This record takes the repaired RTL
into the flow on release 1.1's fixed outline, in six attempts. The first
did not get through global route. The second, with partial blockages at the
history channel's mouth and the SRAM tie cells held at their pins, got
through global route with 37 overflow, but with clk_pri setup at -2.683 ns
there; its detailed route ended with 3 shorts, and the run was stopped in
the first antenna round. The third and fourth, on later repairs of the
RTL, were stopped after their global routes. The fifth (``cbe8b03``)
buffered the single-size drivers of long nets and went through detailed
routing, the repair rounds and the whole sign-off run. The sixth
(``5d69caf``) repaired the fifth's route after routing again, with the
history snapshot gate's feed and tree rebuilt in the first round, and
went through the whole sign-off run.

Setup figures are at the slow corner in func mode, with placement parasitics
and ideal clocks (``flow/report_timing.tcl``) unless marked. The builds of
the first attempt started from an empty build folder at the thread counts of
``flow/flow.mk``.

First attempt: synthesis and placement
--------------------------------------

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells after synthesis (registers)
     - clk_pri WNS / TNS (ns), failing endpoints
     - clk_env WNS (ns)
   * - release 1.1, rebuilt at ``d293cf0``
     - 63,089 (9,244)
     - -0.597 / -1.488, 7
     - +0.602
   * - repairs, TRK_TOL through the match sum (``ba01c67``)
     - 70,180
     - -2.345 / -197.669, 458
     - +0.442
   * - repairs as on main (``43e7850``, RTL of ``810c690``)
     - 73,339 (9,778)
     - -0.821 / -27.902, 229
     - +0.417

The second row moved the window end on a ``TRK_TOL`` write through each
track's match sum and kept track writes out of the select cycle, which saved
about 3,300 cells. Its worst paths ran from the bus registers through the
write interlock into the deadlines and the trigger's earliest-deadline
register (``u_pri_target.bus_write_data[0]`` to
``u_registers.track_width_bound[4]`` at -2.345 ns, ``bus_address[1]`` to
``u_track.deadline[34]``), so main keeps the third row's RTL, whose tracks
hold the half-width of their window and recentre it in their own sum. Its
worst path is the head compare, ``u_queue.head_valid`` to
``u_select.match_vector[4]`` through ``u_track.in_window`` (-0.821 ns), and
most of its failing endpoints are track deadlines.

A generic-gate synthesis of ``pdw_track`` alone (Yosys ``synth`` and
``abc -g``, a probe outside the repository) gave 3,246 gates at release 1.1
and 4,244 with the repairs. Eight tracks account for most of the growth: the
four-operand sum that advances or recentres the window, the three-operand
match and hold-time sum, the 40-bit candidate time and the held half-width.

.. image:: repairs-place.png
   :width: 50%

First attempt: global routing
-----------------------------

``make route-probe`` (three rounds) on the placement of ``43e7850``:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflowed routing cells
     - Total overflow
   * - release 1.1 (``73ef6bf``, catch-up record)
     - 3,243
     - 3,616
   * - repairs (``43e7850``)
     - 4,929 (4,724 vertical)
     - 6,582

The tree stage of the run of ``9caa1e1`` (flow inputs of ``810c690``) took
50 minutes, against 2.9 for release 1.1, because its trial global route ended
its 30 rounds congested. On that route the tree read as built::

   clk_env: 3629 sinks, earliest 2.234 ns, latest 3.302 ns, skew 1.068 ns.
   clk_pri: 6032 sinks, earliest 2.347 ns, latest 3.330 ns, skew 0.983 ns.

The balance added 5,953 buffers and left skews of 0.600 and 0.512 ns, with
the latest leaves still above the 2.7 ns insertion limit on the congested
route. Setup repair took clk_pri from 1,002 failing endpoints to 11, and the
stage's own report ended at clk_pri -1.876 ns (TNS -4.111 ns), clk_env
-0.052 ns and hold met (+0.030 ns fast).

The global route stage's congestion reports (every fifth extra iteration;
the second pass wrote over the first pass's reports at 5, 10 and 15)
counted these overflowed routing cells:

.. list-table::
   :header-rows: 1

   * - Pass
     - 5
     - 10
     - 15
     - 20
     - 25
     - 30
   * - first
     - 
     - 
     - 
     - 930
     - 1,523
     - 
   * - second, clock NDR dropped
     - 4,152
     - 1,316
     - 1,261
     - 529
     - 1,473
     - 535

In both passes most of them lie over and between the history SRAMs and in
front of the history channel (x 750 to 1,500 um, y 1,800 to 2,100 um),
nearly all vertical and three quarters of them where the SRAMs leave no
capacity. This is where the catch-up matcher also overflowed. The second
pass ended with congestion left::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          369008        268162           72.67%             0 /  2 / 74
   Metal3          568896        379781           66.76%             2 /  0 / 110
   Metal4          562345        284379           50.57%             0 /  2 / 142
   Metal5          705717        219223           31.06%             3 /  0 / 207
   Total          2205966       1151545           52.20%             5 /  4 / 533

Release 1.1's global route ended with no overflow. On this congested route
the stage's setup repair started from clk_pri -3.907 ns at 1,803 endpoints
(worst ``u_select.match_vector[6]``), and the run was stopped during that
repair, before detailed routing. Its detailed route, repair rounds and
sign-off (about three hours for release 1.1) could not have ended within the
session, and detailed routing is started only without overflow and with
timing nearly met.

Second attempt: the history channel's mouth and the tie cells
-------------------------------------------------------------

The builds of this attempt took the synthesis of the first attempt's build
(the same RTL and synthesis inputs, kept through the stage hashes) and
reran the flow from the floorplan. Densities and net counts below come from
probes on the placed databases (cell area over box area, and nets with pins
on both sides of a box edge), scripts outside the repository.

On the placement of ``43e7850`` the field west of the history pair
(x 590 to 739 um, y 1,800 to 2,293 um) held 53.7% of its area in cells and
the field below the lower history SRAM's west end (x 590 to 900 um,
y 1,650 to 1,801 um) 50.6%. The 3-round probe had counted overflow over the
history SRAMs, where they leave no vertical track.

``f4ef0ef`` puts partial blockages of 40% on those two fields for global
placement (floorplan notes, keep-outs). The fields fell to 21.4% and 22.5%.

.. list-table::
   :header-rows: 1

   * - Build
     - clk_pri WNS / TNS (ns), failing endpoints
     - clk_env WNS (ns)
     - Global route of the placed design, 30 rounds: overflowed cells (total) after 5, 10, 15, 20, 25 rounds
     - Total overflow at the end
   * - ``f4ef0ef``, mouth blockages
     - -0.480 / -3.846, 25
     - +0.663
     - 3,294 (3,866), 626 (749), 107 (122), 65 (71), 55 (60)
     - 76
   * - ``b1f0a4c``, and tie cells held at their pins
     - -0.891 / -20.084, 71
     - +0.826
     - 2,991 (3,562), 711 (795), 135 (161), 25 (31), 18 (18)
     - 43, one track at most in a routing cell

The 30-round global routes are ``flow/global_route.tcl`` with
``global_route -congestion_iterations 30`` on ``3_place.odb``, a probe
outside the committed flow; ``make route-probe`` stops after three rounds,
and at that point it counted 5,135 overflowed cells on the placement of
``f4ef0ef`` (5,017 of them with no capacity, over the SRAMs), more than on
``43e7850``, so three rounds did not judge this change.

The tree stage of ``f4ef0ef`` took 38.8 minutes. Its trial global route
dropped the non-default rule of ``clk_pri_root_channel_1``, the tree of the
registers in the second queue channel, and read the tree as built::

   clk_env: 3629 sinks, earliest 1.999 ns, latest 2.950 ns, skew 0.951 ns.
   clk_pri: 6032 sinks, earliest 2.415 ns, latest 3.130 ns, skew 0.715 ns.

with the second queue channel's leaves the latest. The balance added 3,064
buffers (clk_pri 2.660 to 3.130 ns, clk_env 2.481 to 3.126 ns), and the
stage's repair ended at clk_pri -0.383 ns (TNS -1.436 ns, 14 endpoints),
clk_env +0.110 ns, with hold met. The global route stage's first pass of 30
rounds counted 3,449, 1,441, 604, 209 and 258 overflowed cells after 5 to 25
rounds, and its second pass 3,327, 440, 176, 160 and 522; the run was
stopped there. Of the 258 cells after 25 rounds of the first pass, 222 lay at
the mouth of the second queue channel and the corners of queue SRAMs 2 and
3 (x 790 to 1,000 um, y 390 to 700 um), 188 of them with no capacity. Among
the nets there were tie nets of queue SRAM 3, whose tie cells stood at
x 1,028 to 1,086 um, y 782 to 937 um, by the stagger channel. On that tree
database 59 of the interval SRAM's 111 tie nets were longer than 100 um (43
over 300 um) and 58 of queue SRAM 3's 257. ``b1f0a4c`` holds each tie cell
that drives SRAM pins alone in front of its first pin through global
placement (1,661 tie cells).

Two other changes were tried on the placement of ``f4ef0ef`` as uncommitted
changes to ``flow/floorplan.tcl`` and dropped:

* a third blockage of 40%, 150 um deep, below the rest of the lower history
  SRAM: clk_pri -0.776 ns (TNS -126.864 ns, 668 endpoints) at placement,
  and the 3-round probe still counted 4,644 overflowed cells;
* blockages of 40%, 100 um deep, at the mouths of the three south channels,
  where the field stood at 50 to 76%: clk_pri -0.751 ns (TNS -54.939 ns,
  279 endpoints), and the 30-round global route ended at 101.

Tree and global route of ``b1f0a4c``
------------------------------------

The flow then ran from the tree stage on the placement of ``b1f0a4c``
(``make finish`` from a build that held its placement). The tree stage took
20 minutes. Its trial global route kept every non-default rule and read::

   clk_env: 3629 sinks, earliest 2.351 ns, latest 2.840 ns, skew 0.488 ns.
   clk_pri: 6032 sinks, earliest 2.324 ns, latest 3.253 ns, skew 0.930 ns.

The latest clk_pri leaves are those of the snapshot gate in the history
channel (3.251 and 3.253 ns). The balance added 2,645 buffers (clk_pri
2.773 to 3.253 ns, skew 0.481 ns; clk_env 2.376 to 2.840 ns), and the
stage's repair ended at clk_pri -0.460 ns (TNS -2.252 ns, 40 endpoints),
clk_env +0.352 ns, with hold met (+0.023 ns, fast).

The global route stage took 46 minutes. Its first pass of 30 extra
iterations counted 2,961 (3,777), 1,321 (1,501), 1,191 (1,261), 229 (418),
95 (99) and 39 (40) overflowed routing cells (total overflow) after 5 to 30
rounds, and ended without a second pass::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          2205966       1132146           51.32%             2 /  2 / 37

Of the 37 cells, 22 are one Metal3 or Metal5 track over at the history
channel's mouth (x 705 to 742 um, y 1,742 to 2,095 um), 11 one Metal2 or
Metal4 track over at the west edge beside the AHB pins (x 0 to 80 um,
y 1,742 to 1,807 um), and the rest at the second queue channel's mouth and
beside the interval SRAM.

Timing did not follow. The stage's slew and load repair found 297 slew and
166 load violations on the global route and inserted 477 buffers. Its setup
repair started at clk_pri -2.659 ns with 1,809 failing endpoints (the first
attempt's started at -3.907 ns with 1,803) and ended after 1,400 moves at
-1.810 ns with 1,259; the stage's own report read::

   clock    corner check     wns_ns     tns_ns  failing
   clk_env  slow   setup     -0.263     -1.264       10
   clk_pri  slow   setup     -2.683   -723.526     1539
   clk_pri  fast   hold      -0.114     -0.183        2

The fast hold misses are on the scan input of
``u_matcher.g_track[1].u_track.frequency_min[9]``. The ten worst setup
endpoints on the global route (``scripts/worst_paths.tcl`` with
``PDW_REPORT_STAGE=5_1_grt``) all run from track 2's ``width_ceiling[2]``
through the shortest-interval sum and the window sum into the track's
``deadline``, -2.683 to -2.344 ns, each with one ``sg13g2_nand2_1`` stage of
1.289 ns on a long net. Release 1.1's global route read clk_pri at
-0.008 ns. The failing endpoints are mostly per-track registers (in a
probe that routed the tree database globally and repaired nothing, 320 each for
``last_time`` and ``deadline``, 189 ``window_half``, 127 each for the
queue's ``stage_data`` and ``head_data``, 91 ``candidate_time``), so the
matcher's tracks, now 16% larger, are the limit once the wires are routed.

.. image:: repairs-place-mouth.png
   :width: 50%

``runs/repairs-place-mouth.png`` shows the placement of ``b1f0a4c``
(``make picture`` with ``PDW_IMAGE_DB`` on its ``3_place.odb``); the field
west of the history pair is the lighter one.

Detailed routing
----------------

The route stage's detailed route on the global route of ``b1f0a4c`` took
4,893 seconds. Its first iterations counted 57,229, 24,141 and 22,574
violations, and the last ones 4 and 3; it ended with 3, each a Metal5 short
between a signal net and a strap of the Metal5 grid over the west end of
history SRAM 0 (x 801 to 838 um, y 1,814 to 1,826 um, ``5_route_drc.rpt``).
The first antenna
round then found 440 nets (486 pins) over the ratio, and its reroute was at
102 violations when the run was stopped, before the route stage wrote its
database. With clk_pri at -2.683 ns on the global route, the repair after
routing (four rounds) was not expected to close setup, and sign-off was not
run.

Third attempt: the matcher repairs of ``43e9bf7``
-------------------------------------------------

The RTL then changed for two defects in the repairs: a window kept for an
open pulse was counted for whatever descriptor retired next, and a head at or
after a pending scan's hold time waited for that scan at the head, 23
``clk_pri`` cycles from the head to its anomaly. Five forms of the second
repair were synthesized and placed on the same floorplan and flow inputs
(``make place``, ``make check-floorplan`` and a timing report of the placed
database with the platform's RC):

.. list-table::
   :header-rows: 1

   * - RTL
     - Rule
     - Cells after synthesis
     - Starting utilization
     - Placed clk_pri WNS (ns)
   * - ``620f1b8``
     - a candidate that starts a scan holds the head until the scan ends
     - 69,795
     - 57.0%
     - -0.546 (93 endpoints)
   * - ``c7c9411``
     - the descriptor behind the head waits, judged on the pending tracks'
       own comparators through a mux
     - 76,721
     - 59.0%, outside 50 to 58%
     - -0.865
   * - ``f8cb788``
     - the same, judged on comparators of its own in each track
     - 75,462
     - 58.5%, outside 50 to 58%
     - -2.023
   * - ``614aad1``
     - the same, one register for the earliest hold time and the pending
       tracks' limit comparators for the width and frequency
     - 71,259
     - 57.6%
     - -1.754 (41 endpoints), from the hold time's operand mux into the
       earliest hold time
   * - ``43e9bf7``
     - as ``614aad1``, with the hold time's operands picked in the select
       cycle and a compare that no longer waits out a scan's end
     - 72,698
     - 58.0%
     - -1.719 (39 endpoints, TNS -11.9 ns)

``620f1b8`` went on through the tree stage, which ended at clk_pri +0.002 ns
and clk_env +0.202 ns with hold met, and a trial route that read clk_pri
insertion 2.186 to 2.565 ns and clk_env 1.942 to 2.114 ns, uncongested. It was
stopped in its global route when the bench showed that its rule slowed
descriptors that no scan can change (246 cycles against 168 for 78 of them
between six scans, verification notes). ``43e9bf7`` is main's RTL, and its
run (``make finish`` at ``d3d1a10``) is the one recorded here.

The tree stage first stopped with ``FLW-0976``: one clk_pri register had been
placed in the history channel, its branch kept one sink once the SRAM pins
came off, the tree builder skipped it, and the history SRAMs found no leaf.
Commit ``d3d1a10`` keeps a lone register in the domain's tree. The stage then
took 919 s. Its trial global route ended congested and read::

   clk_env: 3629 sinks, earliest 2.677 ns, latest 4.138 ns, skew 1.461 ns.
   clk_pri: 6221 sinks, earliest 2.579 ns, latest 3.155 ns, skew 0.576 ns.

Its repair ended at clk_pri -0.397 ns (2 endpoints) and clk_env -0.086 ns
(2 endpoints), with hold met.

The global route stage took 2,239 s. Its 30 extra iterations counted 5,510,
1,186, 192, 144, 120 and 81 overflowed routing cells after 5 to 30 rounds::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          2205966       1071945           48.59%             4 /  3 / 81

Of the 76 cells in the stage's last congestion report, 27 lie at x 1,000 to
1,200 um and y 1,100 to 1,300 um, in the matcher's logic between the
controllers and the stagger and interval SRAMs, 35 at the history channel's
west mouth (x 700 to 800 um, y 1,700 to 2,200 um) and 13 at the second south
channel's mouth (x 800 to 900 um, y 500 to 700 um). The stage's repair started at clk_pri
-3.146 ns at 791 endpoints and its report ended at::

   clk_env  slow   setup     -0.085     -0.206        7
   clk_pri  slow   setup     -1.252    -15.352       62
   clk_env  fast   hold       0.032      0.000        0
   clk_pri  fast   hold       0.033      0.000        0

The worst path runs from the queue's capture register through the next
descriptor's width into the pending tracks' limit comparators and the hold
check (``u_select.next_clear``), 7.9 ns of logic and repeaters from the
queue's SRAM pins to the matcher. The next are the stream's output registers
to the ``dsc_data`` pins (-0.94 ns) and the interval history's data pins
(-0.65 ns). ``make clock-report-grt`` read, at the slow corner in func::

   clk_env  registers    3625   2.922   3.093   4.142   1.220
   clk_pri  registers    6213   2.705   2.800   3.212   0.507

so both domains are over the 2.7 ns insertion limit and clk_env over the
0.6 ns skew limit on the global route. The run was stopped there, since the
route has overflow and setup is 1.25 ns short; detailed routing, the repair
after routing, the views and sign-off were not run. ``runs/repairs-place-43e9bf7.png``
shows its placement.

Fourth attempt: the wait behind a decided head repaired
-------------------------------------------------------

The RTL then changed for four defects in the wait behind a decided head: a
``TRK_TOL`` write held the head for a pending scan, ``rst_env_n`` lost the
stream copy of a waiting decided head, deadlines waited for pending scans,
and a scan-starting candidate left the queue a cycle late. The first repaired
form, ``c89da2b``, synthesized to 73,993 cells and 1,856,553 um2 against
72,698 cells and 1,842,300 um2 for ``2246f64``, and its floorplan started at
58.39%, outside the floorplan check's 50 to 58%. A generic synthesis
(``synth -flatten``, no mapping) of the two gave 60,135 and 60,086 cells, so
almost all of the growth came from the mapping. Equivalent forms of the same
repairs, synthesized by the flow (``make synth`` in build folders of their
own), spread over about 13,000 um2:

.. list-table::
   :header-rows: 1

   * - Form
     - Area after synthesis (um2)
   * - ``2246f64``, before the repairs
     - 1,842,300
   * - ``c89da2b``, next time copied into registers of its own
     - 1,856,553
   * - ``6ec335a``, next time in the select-time copy
     - 1,857,359
   * - ``6ec335a`` with the probe of ``2246f64`` (not a repair, area only)
     - 1,844,668
   * - ``6ec335a`` with the ``TRK_TOL`` terms of ``2246f64`` (area only)
     - 1,850,981
   * - a two-operand window step, 208 more registers (not committed)
     - 1,858,385
   * - ``bd40736``, next time through the watermark register
     - 1,850,257

The flow's ABC script maps with choices and sizes for its own delay
estimate, and the spread between forms that differ by a few gates was as
large as the whole repair. The floorplan then gave every constant pin a tie
cell of its own: 4,623 cells and 33,500 um2 on the floorplan of
``c89da2b``, 2,948 of them on the reset pins of registers without a reset.
``60dbcb4`` lets the bits of one register, the one-bit registers of one
instance and neighbouring pins of one SRAM edge share a tie cell, up to eight
pins to a cell (``flow/ties.tcl``). That removed 4,020 tie cells on the
floorplan of ``c89da2b`` (58.39% to 57.55%, a probe of its floorplan
database) and 3,985 on that of ``60dbcb4``, which starts at 57.35%.

Two runs were built. ``c89da2b`` without the shared ties (58.39%, so not a
candidate for sign-off) went to its global route to see the new RTL's tree
and route, and ``60dbcb4`` (RTL ``bd40736``) is the candidate:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``c89da2b``
     - ``60dbcb4``
   * - tree, clk_pri / clk_env setup (ns)
     - -0.001 (1) / +0.144
     - -0.513 (53) / +0.356
   * - tree, insertion clk_pri / clk_env (ns)
     - 2.273 to 2.698 / 1.928 to 2.308
     - 2.276 to 2.696 / 2.075 to 2.539
   * - global route, overflow
     - 0 (usage 43.5%)
     - 11 (usage 43.8%)
   * - global route, clk_pri / clk_env setup (ns)
     - -0.039 (4) / +0.016
     - -0.456 (4) / +0.003
   * - global route, hold (ns)
     - clk_pri -0.298 at three history SRAM data pins fed straight from the
       queue head
     - met

Of the 11 overflowed routing cells of ``60dbcb4``, 10 lay at the history
channel's west mouth (x 727 to 785 um, y 1,994 to 2,102 um), 7 of them on
Metal5, and one at the stagger channel's mouth. Its worst setup paths each
had one weak gate on a long wire that the stage's repair left: the next
descriptor's width bit through the queue's stage/capture mux
(``sg13g2_o21ai_1``, 1.05 ns into 0.087 pF) into the hold check behind the
head (``u_select.next_clear``, -0.456 ns), and the hold time's interval sum
(``sg13g2_xnor2_1``, 1.70 ns into 0.170 pF) into ``hold_interval`` (-0.166
ns).

Two changes to the channels' routing resources followed. ``13d4850`` widened
the Metal3 region adjustment of the SRAM channels to 40 um west of each
mouth and 10 um past each SRAM corner and added Metal5 at 0.05. Its global
route read the layers' resources as::

   Metal3     Horizontal     889200      48149180          -5314.89%
   Metal5     Horizontal     861217      43689021          -4972.94%

since the region reached over the SRAMs, and it was stopped. A resource
analysis of the tree stage's database of ``c89da2b`` (``global_route
-congestion_iterations 0``, a probe outside the flow) then showed what the
region adjustment does: 568,896 Metal3 resources with the 20 um region of
the committed flow, 568,399 with the 40 um region and 583,206 with none, and
705,717 Metal5 resources without the Metal5 region against 694,867 with it.
The adjustment takes its fraction off what the layer adjustment leaves, so
the channels had been given fewer tracks, not more. ``8a77a45`` removes the
region adjustments.

The run went on from its tree stage with ``8a77a45`` (``60dbcb4`` with the
global route's region adjustments removed), since the global route script is
also an input of the tree stage. The tree stage's trial route read::

   clk_env: 3629 sinks, earliest 1.978 ns, latest 2.446 ns, skew 0.468 ns.
   clk_pri: 6218 sinks, earliest 2.546 ns, latest 3.016 ns, skew 0.469 ns.

with the leaves of the history snapshot's clock gate the latest clk_pri
sinks (3.016 ns) and the rest of the domain balanced up to them; with the
region adjustments the same stage had read clk_pri 2.188 to 2.655 ns. Its
repair ended at clk_pri -0.641 ns (39 endpoints) and clk_env +0.330 ns with
hold met. The global route then ended its rounds with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          2220276        960649           43.27%             0 /  0 /  0

and the stage's report read::

   clk_env  slow   setup      0.002      0.000        0
   clk_pri  slow   setup     -1.125     -2.208       11
   clk_pri  fast   hold       0.021      0.000        0

``make clock-report-grt`` read clk_pri 2.453 to 2.932 ns (skew 0.479 ns),
over the 2.7 ns insertion limit, and clk_env 1.962 to 2.411 ns (0.450 ns).
The worst paths are the two of the first route, each longer: the hold check
behind the head (-1.125 ns, the ``sg13g2_o21ai_1`` of the stage/capture mux
now 1.30 ns) and the hold time's interval (-0.764 ns, the ``sg13g2_xnor2_1``
1.88 ns). The kit has no stronger size of either cell, and the stage's repair
left both drivers on their long wires. The stage/capture mux is shared by the
queue head's register input and the next descriptor's width and frequency
into every track. ``runs/repairs-grt-8a77a45.png`` shows this route's
placement.

The run was stopped there: setup was 1.1 ns short and the clk_pri tree over
its insertion limit, so detailed routing, the repair after routing, the
views and sign-off were not run, and there is still no layout of main's RTL.
Main's RTL at ``ceba379`` casts the scan's next state on the line that
Icarus rejected; its synthesis gives the netlist of ``60dbcb4`` byte for
byte (``1_2_yosys.v`` of ``make synth`` on both), so these runs stand for it.

Fifth attempt: single-size drivers buffered, the channel region adjustment back
-------------------------------------------------------------------------------

The fourth attempt's worst global-route paths each ran through a kit cell
that comes in one size only (``sg13g2_o21ai_1``, ``sg13g2_xnor2_1``) on a
long wire, and its tree was balanced up to a late history snapshot branch.
``cbe8b03`` changes two inputs of the tree stage and none before it:

- after the tree and before timing repair, every signal net whose driver
  comes in one size only in the kit (``o21ai``, ``xnor2``, ``xor2``,
  ``nand3``, ``nand3b``, ``nand4``, ``a22oi``, ``a221oi``, ``mux4`` and
  others) and whose pins span more than 200 um gets a ``sg13g2_buf_4``
  beside its driver (``flow/post_cts.tcl``, FLW 1496). A count on the
  placement of main's RTL (a probe outside the flow) found 392 such nets
  over 200 um, 108 over 300 um and 6 over 500 um;
- the global route gets the 20 um Metal3 region adjustment of the SRAM
  channels back, since the tree and the global route of ``60dbcb4`` read
  better with it than ``8a77a45`` without it, although it leaves fewer
  Metal3 tracks in the channels. Its global route logs 50 warnings
  ``GRT-0113 Underflow in reduce: cap, reducedCap: 0, 65524``: where a
  gcell at a channel's edge has no Metal3 capacity, the adjustment wraps
  round to 65,524 tracks. The run was not repeated without those gcells.

Two builds started from empty build folders at the pinned thread counts:
``cbe8b03`` on main's RTL, and ``428b21b``, the same flow on the RTL of
``a058b50``, where the queue's next-descriptor mux selects on a signal of
its own (``capture_valid & ~stage_valid``), so that synthesis cannot share
it with the head register's input mux. ``a058b50`` passed ``make function``
(bench 17 of 17, 100% of 1,367 lines, 593 of 595 branches, mutants 29 of
30 and 18 of 20 with main's survivors) and synthesized to 1,845,180 um2
against 1,850,257 um2. ``cbe8b03`` synthesized main's netlist again
(73,996 cells).

.. list-table::
   :header-rows: 1

   * - Stage
     - ``cbe8b03`` (main's RTL)
     - ``428b21b`` (RTL of ``a058b50``)
   * - nets buffered at single-size drivers
     - 392
     - 275
   * - tree as built, trial global route, clk_pri / clk_env (ns)
     - 2.116 to 2.696 / 1.616 to 2.543
     - 2.149 to 3.121 / 1.686 to 2.689
   * - tree after balance, clk_pri / clk_env (ns)
     - 2.276 to 2.696 / 2.075 to 2.539 (66 buffers)
     - 2.602 to 3.042 / 2.146 to 2.781
   * - tree stage's repair, clk_pri / clk_env setup (ns)
     - -0.172 (56 endpoints) / +0.340, hold met
     - not reached: stopped in the repair
   * - global route
     - 12 cells of overflow (usage 43.82%), all in gcells at the
       history channel's mouth; clk_pri -0.396 ns (2) / clk_env -0.011 ns (1);
       hold -0.073 ns (fast, 1)
     - not run

``428b21b``'s tree stage ran its trial global route for 19 minutes (the
whole stage of ``cbe8b03`` took 10), and its tree came out over the
insertion limit as built, with a stream FIFO gate's leaves latest, so it
was stopped in the tree stage's repair and is not a candidate. Its RTL is
not in main.

The worst global-route path of ``cbe8b03`` ran from ``u_queue.stage_valid``
through the select of the queue's next-descriptor mux (an
``sg13g2_a21o_2``, 0.930 ns) into ``u_select.next_clear`` (-0.396 ns); the
two single-size drivers of the fourth attempt were off the list. The hold
miss was the scan data pin of ``u_history.snapshot[69]`` from a track's
miss count. The global route's clock report (``scripts/clock_report.tcl`` on
``5_1_grt.odb``, func mode, slow and fast, the sessions of ``make
clock-report-grt`` for that mode) read clk_pri 2.273 to 2.853 ns at the
slow corner, over 2.7 ns only at the 128 sinks of the history snapshot
gate (2.836 to 2.853 ns). That gate's feed from the clk_pri controller
crosses the logic west of history SRAM 0, where Metal4 was full: the
repeater net that should run 472 um from (735, 1623) um to the channel's
mouth at (694, 2054) um was routed west to x = 216 um and back, 0.299 pF,
and its stage took 0.62 ns.

With 12 cells of overflow left to the detailed router, which is not bound by
the cell capacities, and setup within 0.4 ns at two endpoints, the run went
on from its global route (``make route``, then ``make finish``,
which runs the four repair rounds of ``make eco``). The detailed route ended
with no violation, and its three antenna rounds found 425, 39 and 2 nets
and left none. The repair rounds read:

.. list-table::
   :header-rows: 1

   * - Extraction
     - clk_pri / clk_env setup (ns)
     - hold (ns)
     - edits of the round that follows
   * - detailed route
     - -0.359 (6) / +0.562
     - tck strobes -0.273 (32, slow), -0.187 (36, fast); clk_env -0.021, clk_pri -0.003 (fast)
     - 2 clock pins, 46 slew and load buffers, 18 setup buffers, 40 delay cells; 241 nets routed again
   * - round 1
     - +0.005 / +0.558
     - -0.280 (clk_env and tck, slow, 1); -0.104 (tck, fast, 24)
     - 1 buffer, 27 delay cells; 56 nets
   * - round 2
     - met
     - met
     - 1 delay cell; 2 nets
   * - round 3
     - met
     - met
     - none
   * - round 4
     - +0.004 / +0.557
     - +0.031 at worst
     -

The late clock leaf section acted in no round: the history snapshot gate's
leaves were the latest, but every source above them in their gated tree is
as late. ``make check-floorplan`` on the final database passed, at 57.4%
starting utilization and 61.5% placed. ``make clock-report`` read clk_pri
2.208 to 2.728 ns at the slow corner (skew 0.521 ns), with the snapshot
gate's 128 sinks at 2.713 to 2.728 ns, 0.028 ns over the 2.7 ns insertion
limit, and the next latest branch at 2.570 ns. On the final extraction the
gate's feed net still ran west and back (0.293 pF, 0.42 ns for its stage).
An incremental global route of that net alone on the final database, with
its wire taken off and its last pin joined again (a probe outside the
flow), left its route guides as they were, so no repair of it was tried.

After ``make final-extract``, ``make check-floorplan``, ``make
clock-report``, ``make views``, ``make own-checks`` on the final database and
``make pulse-sim`` (all passing), the views were committed (``71aa16b``,
generated at ``e1762b8``, whose flow inputs are those of ``cbe8b03``) and
the whole ``signoff run --record`` on the GDS ended::

   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_pri_cycles_per_descriptor: 15 (at most 2) [open: ...]
   SIGNOFF OPEN pdw (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

with setup +0.004468 ns (func and capture, slow, ``track_read_offset[1]``
to ``bus_read_data[1]``), hold +0.030771 ns (func and capture, slow, at
``u_hist_ram1`` ``A_DIN[52]``), ``crossings`` 17 of 17, ``electrical`` 28
of 28, ``clocks`` 27 of 27, DRC (590 rules of the kit's main decks) and LVS
(13 of 13) clean, IR drop 0.071% and the bench 17 of 17 (48 s). The one
open item is the acquisition candidates' rate, listed in
``signoff/pending``; so the route is not signed off. ``make -j4 model-check``
then passed in every mode and corner, within 15.8 ps of the flat port
slacks (``dsc_data[88]``) against the 25 ps tolerance.
``runs/layout.png`` shows the final database.

Sixth attempt: the snapshot gate's feed and tree after routing
--------------------------------------------------------------

The fifth attempt's route misses the 2.7 ns insertion limit only at the 128
history snapshot registers (2.728 ns). On its final extraction (slow corner,
func, no derate; OpenSTA on ``6_final.odb``, a probe outside the flow) their
clock path runs from the clk_pri mux's output at 1.150 ns through the
buffer beside the mux (0.214 ns), a repeater 434 um north at (731, 1622) um
(0.148 ns, driving 0.293 pF), the wire from it round the full Metal4 west of
history SRAM 0 to the last repeater, 60 um west of the channel's mouth
(0.174 ns, with 0.361 ns of slew at that repeater's input), that repeater
(0.241 ns) and about 440 um of wire in the channel to the gate at the middle of its
registers (0.031 ns), the gate (0.229 ns) and three levels of
``sg13g2_buf_16`` with their wire (0.507 ns). The gate, an
``sg13g2_slgcp_1``, comes in one size; its delay at the slow corner rises by
about 4.9 ns per pF of load, that of an ``sg13g2_buf_16`` by about 0.31 (the
kit's Liberty tables).

``5d69caf`` adds a section to the repair after routing
(``flow/eco_gated.tcl``). In the first round, a gated tree whose latest
buffer output arrives after 2.65 ns (read as the clock report reads it) gets
the driving buffer of each feed net whose wire reaches more than 100 um
beyond its pins' box moved to the nearest corner of the wire's box outside
that box, and the tree below the gate built again: sixteen ``sg13g2_buf_8``
leaves of eight registers behind two ``sg13g2_buf_16`` beside the gate. That
round repairs nothing else, since the new nets have no extracted parasitics
yet, so the repair now has five rounds. Cells that an edit moves are no
longer locked in the round's legalization. The section ran on the routed
database of ``cbe8b03`` (``make eco`` in a build folder that held that run's
stages up to its detailed route, so the extraction and every round ran
again). Each form of the section below was read on the extraction after the
first round with the same probe; the first three were earlier states of the
section, not committed, each stopped in its second round.

.. list-table::
   :header-rows: 1

   * - Form
     - Snapshot registers' clock (ns)
     - What set it
   * - none (fifth attempt, final extraction)
     - 2.728
     -
   * - tree in two levels, two buffers beside the gate, gate in place
     - 2.709
     - the gate drove 0.035 pF in 0.330 ns with its input wire (0.229 ns
       for 0.018 pF before)
   * - gate moved beside the last repeater, one buffer beside it driving two
       at the centres of the leaves' halves
     - 2.756
     - the last repeater took 0.397 ns with the wire before it while driving
       0.008 pF (0.418 ns driving 0.099 pF): the detour's slew, not the
       load, set its delay, and the trunk across the channel (the buffer
       beside the gate and the two it drove) took 0.446 ns
   * - tree in two levels, the three feed nets at twice the least width
       (0.4 um)
     - 2.856
     - the detour's extracted resistance rose from 1,232 ohm (first
       extraction of the detailed route) to 2,565 ohm, over 62 resistor
       segments against 29, where it should have halved
   * - tree in two levels, the detour's driver moved to (262.6, 1624.6) um,
       the south-west corner of its wire's box (``5d69caf``)
     - 2.659
     - the moved repeater took 0.266 ns and the last repeater 0.276 ns with
       the wire before each

With the committed form the rounds read:

.. list-table::
   :header-rows: 1

   * - Extraction
     - clk_pri / clk_env setup (ns)
     - hold (ns)
     - edits of the round that follows
   * - detailed route (that of the fifth attempt)
     - -0.359 (6) / +0.562
     - tck strobes -0.273 (32, slow), -0.187 (36, fast); clk_env -0.021, clk_pri -0.003 (fast)
     - the snapshot gate's tree (41 buffers in three levels for 2 and 16) and one repeater moved; 21 nets routed again
   * - round 1
     - -0.359 (6) / +0.562
     - tck strobes -0.268 (32, slow), -0.182 (35, fast); clk_env -0.020 (fast)
     - 2 clock pins, 46 slew and load buffers, 18 setup buffers, 42 delay cells; 245 nets
   * - round 2
     - +0.021 / +0.558
     - -0.266 (clk_env and tck, slow, 1); -0.102 (tck, fast, 27)
     - 29 delay cells; 58 nets
   * - round 3
     - +0.021 / +0.558
     - -0.005 (clk_env and tck, slow, 1); fast met (+0.008)
     - 3 delay cells; 6 nets
   * - round 4
     - +0.021 / +0.558
     - +0.031 at worst
     - none
   * - round 5
     - +0.021 / +0.558
     - +0.031 at worst
     -

From round 2 on, the section found the snapshot tree at 2.656 to 2.657 ns
and left it as built; the late clock leaf section fed no leaf in any round.

``make check-floorplan`` on the final database passed. ``make
clock-report`` read clk_pri 2.207 to 2.659 ns at the slow corner in func
and capture (skew 0.453 ns; 2.135 to 2.588 ns from ``tck`` in shift), with
the snapshot gate's 128 sinks at 2.623 to 2.659 ns and the next latest
branch, a stream FIFO gate's, at 2.613 ns; clk_env read 1.968 to 2.550 ns
(skew 0.581 ns) and hclk 0.811 to 0.921 ns, within both targets in every
domain, mode and corner.

After ``make final-extract``, ``make clock-report``, ``make
check-floorplan`` (57.4% starting and 61.5% placed utilization), ``make
views``, ``make own-checks`` on the final database (8 chains flush in 1,674
shift clocks) and ``make pulse-sim`` (clk_pri latency 2.208 to 2.537 ns with
the functional gates closed and up to 2.662 ns with them open, slow), all
passing, the views were committed (``1398a03``, generated at ``5d69caf``)
and the whole ``signoff run --record`` on the GDS ended::

   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_pri_cycles_per_descriptor: 15 (at most 2) [open: ...]
   SIGNOFF OPEN pdw (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

with setup +0.020554 ns (func and capture, slow, ``track_read_offset[1]``
to ``bus_read_data[1]``), hold +0.030776 ns (shift and capture, fast, into
``u_ahb.u_sync_pri_acknowledge.data_out``; +0.030784 ns in func on the same
path), ``crossings`` 17 of 17, ``electrical`` 28 of 28, ``clocks`` 27 of
27, DRC (590 rules of the kit's main decks) and LVS (13 of 13) clean, IR
drop 0.071% and the bench 17 of 17 (96 s). The one open item is the
acquisition candidates' rate, listed in ``signoff/pending``; so the route
is not signed off. ``make -j4 model-check`` then passed in
every mode and corner, within 15.9 ps of the flat port slacks
(``dsc_data[88]``) against the 25 ps tolerance. The global route under this route is the
fifth attempt's, with its 12 cells of overflow.

A probe of the global route's overflow, outside the committed flow, took the
20 um west extension off the Metal3 region adjustment of the SRAM channels,
so that the adjustment starts at the SRAMs' west edge: five of the 15
gcells in the congestion report of the fifth attempt's global route lie in
that strip (x 727 to 734 um), five in the channel (x 778 to 785 um) and five
at the SRAMs' edges (x 749 to 763 um). It built the tree stage again on the
fifth attempt's placement. Its trial global route read clk_env 1.602 to
2.934 ns as built (fifth attempt: 1.616 to 2.543 ns), the balance added 1,617
buffers in five rounds (66), and clk_env still spread from 2.080 to 2.867 ns
after them; the stage had run for 43 minutes, against 10 for the fifth
attempt's whole stage, and was stopped before its repair. The extension
stays.

Where the area goes
-------------------

A hierarchical synthesis of the RTL of ``7eff3c1`` (the flow's synthesis with
``SYNTH_HIERARCHICAL=1``, outside the committed flow) gives
61,376 um2 of cells for each of the eight tracks (491,000 um2 of about
1,150,000 um2 of logic), 68,808 um2 for the stream FIFO, 39,927 um2 for the
matcher's own logic (the hold time, the kept windows and the selects),
39,708 um2 for the triggers and 36,095 um2 for the acquisition engine. The
same synthesis of ``c89da2b`` differed from it by up to 1,000 um2 a module
in modules whose RTL had not changed, so it locates the area but does not
weigh a change. With shared tie cells main's RTL starts at 57.35%. The
two-operand window step of ``4e665a9``, tried again on the repaired RTL,
needs a registered difference in every track and gave more area, not less
(above).

What was not done
-----------------

- Neither the fifth nor the sixth attempt's route is signed off: each whole
  sign-off run ended ``SIGNOFF OPEN`` on the acquisition candidates' rate,
  and no release run (``make release``) was made of either. The fifth was
  built once from an empty build folder. The sixth's repair rounds ran in a
  copy of the fifth's build folder, whose stages up to the detailed route
  ``5d69caf`` does not change; no build of ``5d69caf`` from an empty folder,
  and no second build in a clean clone, checked that the route repeats.
- The tree stage still lays the history snapshot gate's feed across the
  logic west of history SRAM 0, where the global route takes it round the
  full Metal4; only the repair after routing moves a repeater of it. No run
  fed the gate from the history channel's own branch or freed Metal4 there.
  The buffers at single-size drivers were not tried without the Metal3
  region adjustment, the gcells that the adjustment wraps round
  (``GRT-0113``) were not taken out of it, and the adjustment without its
  strip west of the mouth was judged at the tree stage's trial route only.
- ``428b21b`` (the separate next-descriptor mux) was stopped in its tree
  stage, so that change was not judged at global route.
- The first attempt's global route did not end; ``runs/repairs-place.png``
  shows its placement, that of ``43e7850``.
- The third attempt stopped after its global route, with no detailed route,
  no views and no sign-off run.
- The fourth attempt stopped after its global route, with no detailed route,
  no views and no sign-off run. The run of ``c89da2b`` was not a candidate,
  since its floorplan lies outside the floorplan check. Buffers at the
  single-size drivers and a separate mux for the next descriptor were tried
  in the fifth attempt.
- A copy of the next descriptor's time, width and frequency beside the
  tracks, read by the hold check in the select cycle itself (``54eb954`` on
  a branch outside main) passed the bench's 17 runs, with 168 cycles of 168
  between scans, but placed at 58.1% starting utilization, outside the
  floorplan check, and moved the worst placed path to the head's frequency
  through the pending tracks' limit comparators into the queue's pop
  (-1.441 ns): the comparators that the head and the hold check share put
  the head's data on the pop's path. It is not in main's RTL.
- One copy of the head's time in place of the copy beside each track
  (``7e19c99``, reverted) changed nothing: synthesis already merges the eight
  identical registers, and the placement read 72,595 cells and 58.0%.
- The second attempt has no repair after routing, no final database, no
  extraction, no views and no sign-off run. Its figures after placement come
  from the flow's own stage reports, ``make check-floorplan`` and the probes
  named above.
- ``signoff run --only crossings`` passed 17 of 17 items on the placed
  netlist of ``43e7850``, with the placed database standing in for the final
  one (a probe, not sign-off); it was not run on the second attempt.
- A trial with a two-operand window step, the recentring in a cycle of its
  own (commits ``4e665a9`` to ``4a148a6``, kept out of main's RTL), passed the
  bench's 17 runs and gave 4,089 generic gates per track and 72,328 cells
  after synthesis, 1.4% fewer than main's RTL, while it moved the
  ``TRK_TOL`` rule a cycle later. It was judged at synthesis only and not
  placed.
- Not tried: judging each queued descriptor against every track's limits as
  it enters the queue's capture register and carrying the result with it, so
  that the hold check behind the head reads one bit per track; another
  pipeline step in the window sum, which would move the
  cycle in which a ``TRK_TOL`` write reaches the window, and so needs the
  specification and the bench first; and a larger outline, which the die
  area goal does not allow (the die is 3,565,252 um2 of the 3,566,000 um2
  goal).
