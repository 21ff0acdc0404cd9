Repair rounds and the reset release check
=========================================

The run of commit ``38b2405`` (runs record, routed run on the final
floorplan) ended ``SIGNOFF OPEN`` with ``slack`` alone open: setup -0.126 ns at
4 endpoints in func and capture, and removal in shift -0.068 to -0.082 ns at
the 4 reset pins of the clk_pri reset synchronizer. Commit ``7d8db33``
changed the repair after routing only (``flow/eco.tcl``, ``flow/eco.mk``):

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - A third repair round, and the weak-driver rule at 0.4 ns of slew
       instead of 0.6
     - On a copy of the second round of ``38b2405``, one more round with the
       rule at 0.4 ns read +0.007 ns where the run had read -0.126 (runs
       record, routed run on the final floorplan, trial)
   * - A removal check in shift at the asynchronous pins that ``rst_env_n``
       and ``rst_pri_n`` drive through buffers alone, repaired with a delay
       gate by the hold rule
     - The flow's constraints set no hold or removal check from the reset
       inputs; given to every path from them, the check asked for 1,029 delay
       gates in a trial (same record). On the second round's database of
       ``38b2405`` (a test session of the new section alone, 77 s), the four
       clk_pri synchronizer pins read -0.077 to -0.086 ns at the fast corner
       and took a ``sg13g2_dlygate4sd2_1`` each; the clk_env synchronizer pins
       read +0.127 to +0.144 ns

The placement, clock tree, global and detailed route are those of
``38b2405``: their inputs have not changed, and the stages repeat at the
thread counts of ``flow/flow.mk`` (global route after its repair: -0.508 ns
at 8 endpoints of ``u_matcher.u_registers.bus_read_data``; detailed route:
33,034 violations at the first iteration and 0 after the eighth, as in
``38b2405``). The whole run was made from an empty build folder on a new
machine.

Stages
------

Wall-clock times on one machine of 15 cores, at the thread counts of
``flow/flow.mk``; a clean-clone CI run shared the machine from the detailed
route to the first repair round, and the trial below from the clock tree to
the detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to the end of the placement checks
     - 19 minutes
   * - clock trees (``4_1_cts``)
     - 4 minutes
   * - global route with its repair (``5_1_grt``)
     - 22 minutes
   * - detailed route, antenna rounds and fill (``5_2_route``)
     - 1 h 25 min
   * - three repair rounds (``make eco``, commit ``7d8db33``)
     - 59 minutes
   * - the fourth round alone (commit ``47c54a1``)
     - 17 minutes
   * - finishing and GDS
     - 6 to 7 minutes

Three repair rounds and the reset release check
-----------------------------------------------

Each round is read with the extraction scaled per corner as sign-off scales
it (``5_4_timing_*_after.txt``); only the rows that miss are shown.

.. list-table::
   :header-rows: 1

   * - After
     - clk_pri setup, slow (ns)
     - Hold, fast (ns)
     - Edits
     - Nets routed again (violations by iteration)
   * - the detailed route
     - -2.511 (39 endpoints)
     - clk_env -0.028 (2), clk_pri -0.208 (3), tck -0.208 (39)
     -
     -
   * - round 1
     - -0.283 (8)
     - clk_pri -0.018 (2), tck -0.049 (6)
     - 3 register clock pins buffered, 82 buffers at drivers and 132 at
       loads, 110 after weak drivers, 56 delay gates for hold, 4 for reset
       release
     - 939 (7,382 to 0, then 828 to 0 after an antenna round of 23 nets and
       39 diodes)
   * - round 2
     - -0.094 (4)
     - met
     - 4 buffers at drivers, 1 at a load, 3 after weak drivers, 13 delay
       gates for hold, 2 for reset release
     - 54 (356 to 0)
   * - round 3
     - -0.052 (3)
     - met
     - 9 buffers after weak drivers, 2 delay gates for hold
     - 29 (263 to 0)

The reset release section found the 8 synchronizer pins at every round. In
round 1 the clk_pri ones read -0.078 to -0.100 ns (fast, one at the slow
corner), in round 2 -0.016 to +0.032 ns after the first delay gates, and from
round 3 on +0.031 to +0.100 ns; the clk_env ones read +0.104 to +0.137 ns
throughout. No pin is over a slew or load limit after round 2.

``signoff run signoff/pdw.toml --only slack`` on the GDS of this run (its own
``--out``)::

  OPEN  slack        61 of 63 items passed, 319 s
        fail setup/func/slow_1p08V_125C: -0.05153 ns (at least 0),
        u_queue.head_data[23]$_DFFE_PN0P_/Q to
        u_matcher.g_track[7].u_track.blocked$_DFF_PN1_/D; 3 of 18504
        endpoints miss, by 0.07831 ns in all
  figures: period_ns=7.273 setup_slack_ns=-0.05153 hold_slack_ns=0.023922

Removal in shift passes at every corner. The failing path spends 7.6 ns in
its data, through a ``sg13g2_buf_2`` on 0.295 pF (0.73 ns, 0.94 ns of slew),
a ``sg13g2_buf_2`` on 0.155 pF (0.51 ns), an ``sg13g2_o21ai_1`` with 0.84 ns of
slew and a ``sg13g2_buf_1`` on 0.078 pF (0.42 ns); sizing with matched
footprints cannot make a ``buf_2`` a ``buf_8``. The whole sign-off was not run
on this GDS.

A fourth round
--------------

Commit ``47c54a1`` set four rounds in ``flow/eco.mk``. So that a change of
the round count does not make the three rounds again, each round now keeps
a hash of the round before it (of the routed design for the first
extraction) and of the repair scripts, and a round whose hash matches and
whose outputs are all there is kept. On a copy of the build folder of this
run, with the hashes of the three rounds written by the same rule, ``make
finish`` printed ``Repair: the extraction of the routed design is kept`` and
``Repair: round 1 is kept`` to ``round 3``, and ran round 4 alone (no hash
of its own yet).

Round 4 put 5 buffers after weak drivers; 14 nets were routed again (95, 27,
26 and 0 violations, no antenna violation). Its table reads clk_pri setup
+0.007 ns at the slow corner, hold +0.031 ns (clk_pri, tck) and +0.033 ns
(clk_env) at the fast corner, and no pin over a limit.
``signoff run signoff/pdw.toml --only slack`` on its GDS::

  FAIL  slack        63 of 64 items passed, 329 s
        fail pending/*: nothing fails under the pending row pdw:slack: remove the row
  figures: period_ns=7.273 setup_slack_ns=0.006708 hold_slack_ns=0.023969

Every timing item passes; the only failure is the pending row that no longer
has a miss under it, which was then removed (commit ``09dbb79``).

Whole sign-off runs
-------------------

``signoff run signoff/pdw.toml --record -j 8`` on the GDS of ``47c54a1``,
with the slack row gone (commit ``09dbb79``; 37 minutes, with a clean-clone
CI run sharing the machine)::

  SIGNOFF FAIL pdw (not signed off): 28 passed; failed: electrical;
  not applicable: frozen, rebuilt, levels, faults, record

  FAIL  electrical   25 of 28 items passed, 444 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        _172836_/Y 300.1 fF (at most 300)
        (the same in shift and capture)

Every other check passes: ``slack`` 63 of 63 items, ``drc`` 3 of 3, ``lvs``
13 of 13, ``routing`` 6 of 6, ``grid`` 7 of 7, ``antenna``, ``ir``,
``clocks`` 27 of 27, ``crossings`` 16 of 16, ``sdc`` 32 of 32, ``bench`` 15 of
15, ``coverage``, ``mutants`` (survivors 96 and 99 as before) and the logic
checks. ``_172836_`` is an ``sg13g2_inv_1`` whose output reads 300.082 fF at
the slow corner (``max_capacitance.rpt``) against the 300 fF of the
specification's limit, which is also the Liberty limit of the cell. The
repair's own report after round 4 had no pin over a slew or load limit: it
reads the same extraction rules, but on the database before finishing, and
it takes only pins over the limit, with no margin. The miss went into
``signoff/pending`` (commit ``bf94a73``) and the whole run was made again on
the same GDS:

``signoff run signoff/pdw.toml --record -j 8`` on the same GDS (39
minutes; ``runs/signoff.csv`` came out as in the run before)::

  SIGNOFF OPEN pdw (not signed off): 28 passed; open: electrical;
  not applicable: frozen, rebuilt, levels, faults, record

The three capacitance items of ``electrical`` are open under the row, and
every other check passes as in the run before.

Own checks on the routed netlist (``make own-checks`` on ``6_final.odb``)::

  SCAN SHIFT PASS: 8 chains, 1448 shift clocks
  OCC PULSES PASS: 8 patterns, two functional pulses each, no tck edge in capture
  XCHECK PASS: no control output unknown after reset

``make check-floorplan`` reads 53.8% at the start and 56.2% placed, and
``make pin-order`` 425 west-edge pins in the required order.

The next step for the load limit is a margin on the limits in the repair,
so that a pin within a few femtofarads of its limit is taken too; it reruns
every round, since the round hashes cover the repair script.

Clock trees
-----------

``make clock-report`` on the final route of ``47c54a1`` extracted as
sign-off extracts it (the run of ``7d8db33`` reads the same to 0.001 ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
   * - slow
     - clk_env
     - 1.728
     - 1.884
     - 2.221
     - 0.493
   * - slow
     - clk_pri
     - 2.130
     - 2.409
     - 2.927
     - 0.797
   * - slow
     - hclk
     - 0.732
     - 0.746
     - 0.764
     - 0.031
   * - fast
     - clk_env
     - 0.745
     - 0.838
     - 0.988
     - 0.242
   * - fast
     - clk_pri
     - 0.924
     - 1.082
     - 1.393
     - 0.469
   * - fast
     - hclk
     - 0.308
     - 0.316
     - 0.325
     - 0.017

clk_pri still misses both targets at the slow corner, by 0.227 ns of
insertion and 0.197 ns of skew, with its latest sinks in the south-east SRAM
channels as on ``38b2405``.

Trial: SRAM channel branches at the clock tree
----------------------------------------------

The latest clk_pri sinks of ``38b2405`` are queue read registers in the two
south-east SRAM channels, whose clock wires the router takes round the SRAMs
through the channel mouths: on that run's second repair round, the repeater
net ``clknet_far_10`` had 1,201 um of routed wire for 410 um between its
ends. A section was tried in ``flow/post_cts.tcl``, before the long-branch
repeaters: the leaf buffers in a channel between two facing SRAMs (found from
the SRAM outlines, 40 to 150 um high and 200 um or more long) whose tree
buffer stood over 250 um away outside the channel were fed instead from a
buffer at the channel's west mouth, through one buffer per group of up to
eight leaves along the channel; the mouth buffer was fed from the buffer on
the leaves' path from the root with the least estimated arrival at the mouth,
with a repeater every 400 um. It found the two channels (22 and 12 leaves)
and chose the clk_pri root buffer as the source for both.

The tree and global route of this trial were read against those of the flow
unchanged (this run) on global-route parasitics, slow corner, func
constraints, without the derate, with the code of ``scripts/clock_report.tcl``
in a one-off session (not committed). These parasitics read clk_pri up to
3.705 ns on this run, where the routed run of ``38b2405`` extracted as
sign-off extracts it reads 2.928; the figures compare the two only.

.. list-table::
   :header-rows: 1

   * - clk_pri at the slow corner
     - Flow unchanged
     - Trial, wire on the root net
     - Trial, repeater beside the root
   * - registers min / mean / max (ns)
     - 2.358 / 2.661 / 3.705
     - 2.130 / 2.689 / 3.103
     - 2.198 / 2.708 / 3.124
   * - SRAM clock pins min / max (ns)
     - 2.544 / 3.135
     - 2.134 / 3.166
     - 2.203 / 3.078
   * - sinks in the channels min / max (ns)
     - 2.184 / 3.705
     - 2.130 / 2.876
     - 2.198 / 2.733
   * - every other sink, change (ns)
     -
     - +0.046 mean (-0.051 to +0.185)
     - +0.064 mean (-0.003 to +0.124)
   * - setup after the global route's repair (ns)
     - -0.508 at 8 endpoints
     - -1.099 at 22
     - -0.711 at 18

The channel sinks came down by up to 0.97 ns, but every other clk_pri sink
came later, and the latest are now stream FIFO registers and the history
SRAMs' ``A_CLK`` (3.12 and 3.08 ns). Hanging the mouth's wire on the root
net slowed the root buffer; with a repeater beside it the root buffer still
read 1.380 ns against 1.316, and the controller's mux output 1.213 ns
against 1.162, so part of the shift is the global route of the clock trunk,
which the new nets moved. The channel sinks also spread over 0.53 ns among
themselves, from the two channels' different feed lengths and the 700 um of
each channel. On these figures the trial would not bring the routed tree
within 0.6 ns of skew, and it made setup worse, so it was not taken and was
stopped after the global route, to keep the machine for this run.

The next step is a branch of the same shape made as a repair on the routed
database, where the rest of the tree keeps its wires and every arrival is
read from the extraction: each channel fed from the buffer whose arrival
plus the new stages meets the median leaf arrival of the tree, rather than
from the earliest one.
