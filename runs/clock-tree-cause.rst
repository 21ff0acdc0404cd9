Clock tree at its cause and the global route estimate
=====================================================

The route of ``1c15980`` (head broadcast tree and input buffers) ended with
clk_pri insertion 2.666 ns and skew 0.706 ns at the slow corner, and its
global route read clk_pri setup at -0.091 ns where the first extraction of
the detailed route read -0.870 ns. This record takes both to their causes.
Every figure names its run; figures at the slow corner in func mode unless
marked.

Causes
------

Per-sink clock arrivals were dumped for the tree stage's database
(``4_cts.odb``, placement parasitics) and the final route of ``1c15980``
(sign-off's extraction, slow), grouped by branch. The script was a probe
outside the repository; its tables are not committed.

.. list-table:: clk_pri arrivals by branch, run of ``1c15980`` (ns)
   :header-rows: 1

   * - Branch
     - Sinks
     - Tree stage estimate
     - Routed
   * - register tree
     - 4,108
     - 2.439 to 2.863
     - 2.083 to 2.420
   * - channel tree, stagger and interval SRAMs
     - 65
     - 2.357 to 2.368
     - 1.960 to 1.969
   * - channel trees, queue SRAMs
     - 131
     - 2.574 to 2.691
     - 2.122 to 2.186
   * - stream FIFO clock gates
     - 1,064
     - 2.666 to 2.799
     - 2.384 to 2.452
   * - snapshot clock gate
     - 128
     - 2.781 to 2.840
     - 2.644 to 2.666
   * - history SRAM clock buffers
     - 2
     - 2.772 to 2.779
     - 2.587 to 2.588

Three causes follow from the table and the routed nets.

- The placement estimate reads every branch late, but by 0.15 to 0.50 ns
  depending on the branch, so the tree stage could not balance the branches
  against each other. The calibrated clock wire (2.74 ohm/um) is a mean over
  all clock nets, most of them short leaf nets with a via stack at each pin;
  the long trunks routed at 0.6 to 1.0 ohm/um.
- The history channel opens only to the west. The last repeater of the
  snapshot gate's feed stood below history SRAM 0, 410 um from the gate, and
  its net was routed over 1,424 um round the SRAM; the history SRAMs' clock
  buffers were fed from a leaf below the SRAM over 1,472 um. The estimate
  drew both straight.
- The flow's global-route hook read the platform's parasitics again over
  the calibrated ones (2 ohm a via against the extraction's 20). The same
  global route of ``1c15980``, read with the calibrated values, gives clk_pri
  setup -0.708 ns at 35 endpoints, and its clock arrivals lie within 0.08 ns
  of the routed ones in every branch (snapshot gate +0.057, register tree
  +0.014 at the median, SRAM clock buffers -0.030).

Changes (``f8cf2a1``)
---------------------

- ``flow/global_route.tcl`` no longer overwrites the calibrated layer and via
  values, so global route and its repair read what sign-off will read.
- ``flow/post_cts.tcl``: a clock wire to a point in an SRAM channel is laid
  out through a mouth 60 um west of the channel, with a repeater there; each
  clock gate group's chain starts at a buffer of its own beside the clock
  mux; an SRAM clock pin in a channel whose leaf stands outside it gets its
  buffer at the mouth.
- ``flow/post_cts.tcl``, clock balance: the tree stage routes the design
  globally on trial, reads every sink's arrival with the calibrated values,
  and puts an ``sg13g2_buf_8`` in front of each leaf whose earliest sink is
  more than 0.45 ns before the domain's latest sink of the tree as built,
  while its own latest sink stays 0.06 ns inside that; the route is brought up
  to date and the tree read again, for up to five rounds (FLW 1481 to 1484).
- ``make clock-report`` also writes the arrivals by branch, and
  ``make clock-report-grt`` writes both tables on the global route (``f008b30``).

Run
---

The run is the flow of ``f8cf2a1`` in the build folder of the routed run of
``1c15980``: synthesis, floorplan and placement were kept, as their inputs
had not changed, and the tree stage ran again with everything after it, at
the thread counts of ``flow/flow.mk``. A second run of the same commit in a
clean clone with an empty build folder gave the same databases at the tree
stage and at global route (``4_1_cts`` and ``5_1_grt`` with equal checksums in
the flow's logs); its detailed route is compared below.

Clock figures
-------------

clk_pri, slow corner, func mode, derate off (ns). The tree stage's own
figures are its log lines FLW 1481 (trial global route); the global route's
are ``make clock-report-grt`` (``runs/clock-cause-route/clock-report-grt.txt``
and ``clock-branches-grt.txt``); the routed ones are ``make clock-report`` on
sign-off's extraction of the final route (``clock-report.txt``,
``clock-branches.txt``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Earliest
     - Latest (insertion)
     - Skew
   * - route of ``1c15980``, routed
     - 1.960
     - 2.666
     - 0.706
   * - tree stage, tree as built (trial global route)
     - 2.057
     - 2.804
     - 0.747
   * - tree stage, after the balance (114 buffers)
     - 2.335
     - 2.804
     - 0.469
   * - global route stage
     - 2.310
     - 2.596
     - 0.285
   * - routed, after the repair rounds
     - 2.238
     - 2.546
     - 0.308

Routed, every domain meets 2.7 ns and 0.6 ns in every mode and corner:
clk_env 2.220 ns and 0.437 ns, hclk 0.886 ns and 0.048 ns (func, slow);
clk_pri from ``tck`` in shift 2.451 ns; at the fast corner clk_pri skew is
0.182 ns and clk_env 0.270 ns. The late clock leaf section after routing fed
no leaf and the clock pin section buffered no pin in any of the four rounds
(FLW 958 and 989: 0 each round), so the section changes nothing on this tree.

The tree stage's trial route reads the snapshot gate's tree 0.23 ns later
than the global route stage does (2.804 against 2.574 ns): the trial routes
the feed from the first repeater to the history channel's mouth with a
detour that the stage's own global route, with pin access run first, does
not take. Two standalone global routes of the tree stage's database gave
2.578 and 2.691 ns for the same sink. The balance takes its floor from that
latest sink, so it lifts the early leaves further than needed; the late
side stays a listed weakness: the snapshot gate's branch depends on how one
net near the corner of history SRAM 0 is routed.

Estimate against sign-off
-------------------------

clk_pri setup at the slow corner (ns, failing endpoints). Global route is the
flow's table after its repair; the first extraction is sign-off's extraction
of the detailed route before any repair round.

.. list-table::
   :header-rows: 1

   * - Route
     - Global route
     - First extraction
     - Gap
     - After the repair rounds
   * - ``b096942``
     - -0.560 (12)
     - -2.037 (23)
     - 1.48
     - +0.019
   * - ``1c15980``
     - -0.091 (2)
     - -0.870 (29)
     - 0.78
     - +0.006
   * - ``f8cf2a1``
     - -0.008 (2)
     - -0.142 (8)
     - 0.13
     - +0.006

clk_pri is within the 0.15 ns aim. clk_env is not: global route read +0.014
ns on the time counter's carry chain in the front end's registers and the
first extraction +0.607 ns. On the final route the same path reads +0.923
ns, its launch and capture clocks 0.12 and 0.11 ns earlier than at global
route and its data path, 26 small gates, 0.9 ns shorter (5.70 against
6.60 ns); the first extraction, before any repair round, already read it
+0.607 ns. The path was then read net by net on both
(``report_checks -to`` its endpoint, with the calibrated values at global
route and sign-off's extraction on the final route, a probe outside the
repository): its 25 nets with a load read 0.377 pF together at global route
against 0.311 pF routed (21% more; 0 to 67% a net, 0.043 against 0.030 pF on
the second), and every stage 5 to 30% slower. All are short nets of one to
four loads. The likely reason, not checked in this run, is that a global
route is measured between routing cells rather than between pins, which
weighs most on short nets. The calibration fits layer values on routed wire
only, so this stays open.

The calibration itself (``flow/rc.tcl``) is that of the route of ``cfa8d02``
and was not fitted again.

Repair rounds and sign-off
--------------------------

.. list-table:: Flow tables of the repair rounds, slow corner unless marked (ns)
   :header-rows: 1

   * - Figure
     - First extraction
     - After round 1
     - After round 2
     - After rounds 3 and 4
   * - clk_pri setup
     - -0.142 (8)
     - +0.005
     - +0.006
     - +0.006
   * - tck hold, slow / fast
     - -0.254 (34) / -0.178 (39)
     - +0.010 / -0.078 (26)
     - +0.103 / +0.022
     - +0.103 / +0.030
   * - clk_env hold, fast
     - -0.049 (4)
     - +0.004
     - +0.031
     - +0.031
   * - delay cells for hold
     -
     - 53
     - 30
     - 6, then 0

The whole ``signoff run --record`` on the GDS (signoff 1.6d) ends ``SIGNOFF
PASS`` with 30 checks passed and ``record`` writing its 18 figures to
``runs/signoff.csv``: setup +0.0055 ns (func and capture, slow,
``u_queue.head_data[8]`` to ``u_select.select_phase``), hold +0.0074 ns
(shift, fast, ``scan_in[5]`` to a scan input of ``u_wm_sync``) and +0.031 ns
in func and capture (fast), IR drop 0.071%, 67.8 mW. ``rebuilt`` passes 14 of
14 against the views of this route, which ``make views`` and ``make
views-update`` put in ``views/`` before the run. ``SCAN SHIFT PASS`` (8
chains, 1,494 shift clocks), ``OCC PULSES PASS`` and ``PULSE SIM PASS: slow
fast`` (6 patterns, clk_pri latency 2.238 to 2.547 ns at the slow corner)
ran beside it, and ``make model-check`` passes in every mode and corner
within 5.3 ps (``hrdata[8]`` hold, func slow), where the route of
``b096942`` missed by 37.6 ps on three ``hwdata`` pins.

The ten worst setup and hold paths of each mode at the slow and fast
corners are in ``runs/clock-cause-route/worst-paths.txt``, each with the
stage that takes most of its delay. Setup is limited by the queue head's
broadcast into ``u_select`` (an ``o21ai_1`` of 1.053 ns on the worst path)
and the tracks' deadlines into the trigger's time pair; hold in func and
capture by the SRAM data inputs behind their delay cells and the head
register's broadcast buffers into the history SRAMs, and at the fast corner
by ``smp_data`` inputs at their pin registers; hold in shift by ``hrdata``
outputs and ``scan_in`` inputs. Final margins per clock at sign-off's
reading are those of the ``slack`` check above; the flow's last table gives
clk_env +0.607 / clk_pri +0.006 ns setup (slow), and hold at least +0.031
(clk_env), +0.032 (clk_pri), +0.057 (hclk) and +0.030 ns (tck), fast.

Rebuild from nothing
--------------------

A clean clone of ``f8cf2a1`` with an empty build folder ran ``make finish``
at the thread counts of ``flow/flow.mk`` while the run above went on, on the
same machine. Its ``4_1_cts``, ``5_1_grt``, ``5_2_route`` and ``6_1_fill``
checksums in the flow's logs equal the run above; its ``6_final.odb``,
``6_final.def``, ``6_final.v`` and ``5_4_eco4.odb`` are byte for byte the
same (SHA-256), and so is its final timing table. Its ``6_final.gds`` is the
same size and differs in 1,648 bytes, all in the 412 date fields of the
library and structure headers; with those fields left out the two files
give one SHA-256 (a probe script outside the repository). The clean run took
124 minutes from nothing to the GDS.

What this run does not settle
-----------------------------

- Setup (+0.0055 ns) and hold (+0.0074 ns) pass with little margin.
- The estimate for clk_env at global route is 0.59 ns pessimistic on one
  path (above).
- The latency bound of the specification (queue head to trigger within 8
  clk_pri cycles) is still missed with a queue backlog; this run does not
  touch the RTL.
