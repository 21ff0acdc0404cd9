Late clock leaves
=================

The run of commit ``062c22d`` (runs record, load margin in the repair) ends
``SIGNOFF PASS`` with the own clock targets open: clk_pri insertion 2.925 ns
against 2.7 and skew 0.795 ns against 0.6 at the slow corner. The late sinks
are queue read registers in the two south-east SRAM channels, fed over long
detours through the channel mouths by repeaters of the tree stage, and the
history SRAMs' clock pins, fed round the west end of ``u_hist_ram0`` (same
record, clock trees). Commits ``f34f0ca`` to
``cfa8d02`` add a section to the repair after routing (``flow/eco.tcl``,
late clock leaves) that feeds such leaves again, on the routed design with
extracted parasitics, where each arrival is read and not estimated; a trial
at the tree stage that fed the channels from the root had made every other
sink later (runs record, repair rounds and the reset release check).

The placement, clock tree, global and detailed route are those of
``47c54a1``: their inputs have not changed, and the stages repeat at the
thread counts of ``flow/flow.mk``.

The rule
--------

A leaf buffer whose output arrives after 2.65 ns is fed again by a new
``sg13g2_buf_16`` beside a source buffer of the same tree, which drives the
leaf over one wire, through the channel mouth where the leaf stands in a
channel; leaves are grouped by the net at the top of their buffer chain, by
channel or place, and by x, at most eight to a buffer. The arrival at the
leaf input is estimated as the source's output arrival, 0.14 ns for the new
buffer and 0.2 ns per mm of wire; among sources within 0.15 ns of the median
leaf input arrival of that tree, the shortest wire wins. A leaf in a channel
is fed again wherever that is earlier than now, a leaf elsewhere only where
it gains 0.2 ns. Tree buffers left with no load are removed. The section runs
in every round, with the clock muxes held in the functional mode and the
derate lifted while it reads arrivals.

Trials
------

Each trial started from the routed design of ``47c54a1`` (``5_4_eco0.odb``),
in a build folder apart from the main one; the first three were stopped once
the section's log showed its choices.

.. list-table::
   :header-rows: 1

   * - Version
     - What the section did
     - Outcome
   * - Source with the estimate nearest the median
     - 97 leaves fed again, most in the stream buffer's gated trees; a
       southern channel group fed from ``clkbuf_2_3_0`` in the north, about
       1,700 um away
     - stopped
   * - Sources up to 0.15 ns after the median, shortest wire
     - the channel groups fed from ``clk_pri_root_buffer`` (estimate 1.52 to
       1.60 ns against a median of 2.20)
     - stopped
   * - Within 0.15 ns either way; a source's new loads counted twice
     - 26 leaves fed through 5 buffers, two groups from ``clkbuf_2_1_0`` over
       a longer wire than ``clkbuf_2_0_0`` would give
     - stopped
   * - The same, loads counted once (commit ``f34f0ca``)
     - 26 leaves fed through 5 buffers from ``clkbuf_2_0_0`` (four groups,
       estimates 2.103 to 2.191 ns) and ``clkbuf_2_3_0`` (the history SRAMs,
       2.092 ns); 8 tree buffers removed
     - after the round's route and extraction: southern channel leaves
       2.315 to 2.468 ns (from 2.840 to 2.959), northern 2.420 to 2.431 (from
       2.683 to 2.854), history SRAM clock pins 2.540 (from 2.768); the latest
       clk_pri sinks ``clkbuf_far_21`` at 2.775 ns and a clock pin buffer in
       the southern channel, ``clkpin_buf_134367``, at 2.744 ns, which the
       round had put beside ``u_queue.capture_data[60]`` on the long wire of
       ``clkbuf_far_9``. clk_pri setup -0.236 ns at 12 endpoints after the
       round, against -0.142 ns at 5 without the section
   * - A leaf in a channel fed again wherever that is earlier (commit
       ``9d33409``)
     - round 1 as above; round 2 stopped in the section:
       ``odb::dbInst_create`` gave no cell for the name ``clkbuf_late_0``, in
       use since round 1
     - names now go on from those in use (commit ``cc3a3c6``)
   * - Names from those in use (commit ``cc3a3c6``), round 1 kept from the
       run before by writing its hash, since the change cannot act in a
       first round
     - round 2 fed ``clkpin_buf_134367`` (2.744 ns) from ``clkbuf_2_1_0``,
       estimate 2.243 ns, and removed ``clkbuf_far_9``; ``clkbuf_far_21``
       (2.775 ns) shared its place group with stream buffer leaves at about
       2.67 ns, the 0.2 ns rule was applied to the group's earliest leaf, and
       it was left
     - stopped in round 2; the gain rule is now per leaf (commit
       ``cfa8d02``)
   * - The gain rule per leaf (commit ``cfa8d02``)
     - the run below, from the routed design
     -

The run
-------

The repair rounds of ``cfa8d02`` on the detailed route of ``47c54a1``, then
finishing and the GDS. Each round is read with the extraction scaled per
corner as sign-off scales it (``5_4_timing_*_after.txt``):

.. list-table::
   :header-rows: 1

   * - After
     - clk_pri setup, slow (ns)
     - clk_pri hold, fast (ns)
     - Edits
     - Worst limit slack (load, slew)
   * - round 1
     - -0.241 (24 endpoints)
     - -0.168 (3)
     - 27 late leaves fed again through 6 buffers (from ``clkbuf_2_0_0``
       for the four south-east channel groups, ``clkbuf_2_3_0`` for the
       history SRAMs, and for ``clkbuf_far_21`` the first buffer after its
       stream buffer gate, ``clkbuf_0`` of ``g_entry[7]``, estimate 2.411 ns), 8
       tree buffers removed;
       3 register clock pins buffered; 17 pins within 5% of their load
       limit taken; 104 buffers at drivers and 162 at loads, 108 after weak
       drivers, 42 delay gates for hold, 4 for reset release; 1,008 nets
       routed again
     - -0.0877, -0.2791 (3 pins over)
   * - round 2
     - -0.075 (3)
     - +0.028
     - ``clkpin_buf_134367`` (2.737 ns) fed again from ``clkbuf_2_1_0``,
       ``clkbuf_far_9`` removed; 2 pins within 5% taken; 4 buffers at
       drivers and 1 at a load, 17 after weak drivers, 43 delay gates for
       hold, 4 for reset release; 155 nets
     - +0.0590, +0.0489
   * - round 3
     - +0.035
     - +0.036
     - 5 buffers after weak drivers, 9 delay gates for hold; 32 nets
     - +0.0590, +0.0489
   * - round 4
     - +0.035
     - +0.036
     - 1 delay gate for hold; 2 nets
     - +0.0590, +0.0489

Wall-clock times on the machine of 15 cores, with other runs sharing it
(the run of ``062c22d`` and its sign-off run, a CI run): the four rounds
1 h 38 min, finishing and the GDS 8 minutes.

Clock trees
-----------

``make clock-report`` on the final route, extracted as sign-off extracts it
(one corner loaded in each session; no derate):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
   * - slow
     - clk_env
     - 3,625 registers
     - 1.728
     - 1.885
     - 2.213
     - 0.485
   * - slow
     - clk_pri
     - 5,309 registers
     - 2.103
     - 2.426
     - 2.686
     - 0.583
   * - slow
     - clk_pri
     - 8 SRAM pins
     - 2.293
     - 2.442
     - 2.609
     - 0.316
   * - slow
     - hclk
     - 119 registers
     - 0.732
     - 0.746
     - 0.763
     - 0.031
   * - fast
     - clk_env
     - registers
     - 0.746
     - 0.838
     - 0.986
     - 0.240
   * - fast
     - clk_pri
     - registers
     - 0.913
     - 1.094
     - 1.251
     - 0.338
   * - fast
     - hclk
     - registers
     - 0.308
     - 0.316
     - 0.325
     - 0.017

Every domain now meets the 2.7 ns insertion and 0.6 ns skew targets, clk_pri
with 0.014 ns and 0.017 ns to spare at the slow corner (2.925 and 0.795 ns
on the run of ``062c22d``). The clk_pri SRAM clock pins lie within the
registers' range. In shift, tck reaches registers from 1.569 to 2.789 ns
(3.029 on ``062c22d``); tck is no domain of its own and has no target here.

``signoff run signoff/pdw.toml --only slack,electrical -j 8`` on the GDS
(its own ``--out``)::

  FAIL  electrical   28 of 29 items passed, 391 s
        fail pending/*: nothing fails under the pending row pdw:electrical: remove the row
  PASS  slack        63 of 63 items passed, 392 s
  figures: period_ns=7.273 setup_slack_ns=0.035294 hold_slack_ns=0.029151

The row had been removed on the main line already (run of ``062c22d``);
the clock insertion row was removed too, since its targets are met.

Own checks on the routed netlist (``make own-checks`` on ``6_final.odb``)::

  SCAN SHIFT PASS: 8 chains, 1448 shift clocks
  OCC PULSES PASS: 8 patterns, two functional pulses each, no tck edge in capture
  XCHECK PASS: no control output unknown after reset

``make pin-order`` reads 425 west-edge pins in the required order, and
``make views`` built the hand-off views from this route.

The whole sign-off run
----------------------

``signoff run signoff/pdw.toml --record -j 8`` on the GDS of this run, with
the clock insertion row gone from ``signoff/pending`` (38 minutes, with
views and own checks of this run sharing the machine; ``runs/signoff.csv``)::

  SIGNOFF PASS pdw: 29 passed; not applicable: frozen, rebuilt, levels,
  faults, record

Every check passes: ``slack`` 63 of 63 items (setup +0.035294 ns, hold
+0.029151 ns), ``electrical``, ``drc``, ``lvs``, ``routing``, ``grid``,
``antenna``, ``ir``, ``clocks``, ``crossings``, ``sdc``, ``corners``,
``bench``, ``coverage``, ``mutants`` (survivors 96 and 99 as before),
``equiv``, ``structure``, ``size``, ``gatesim``, ``rtl``, ``placement``,
``macros``, ``power``, ``parasitics``, ``exceptions``, ``constrained`` and
``goals``.
