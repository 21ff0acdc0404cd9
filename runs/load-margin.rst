Load margin in the repair
=========================

The whole sign-off run on the GDS of commit ``47c54a1`` (runs record, repair
rounds and the reset release check) ended ``SIGNOFF OPEN`` with
``electrical`` open on one pin: ``_172836_/Y``, an ``sg13g2_inv_1``, drove
300.08 fF at the slow corner against the 300 fF limit, while the repair's own
report after its last round had no pin over a limit.

Diagnosis
---------

A session on the round-4 database of ``47c54a1`` with its own extraction
(slow and fast corners loaded, as the repair loads them) read:

* ``report_check_types -max_capacitance -violators``: no pin listed;
* ``sta::max_capacitance_violation_count``: 0;
* ``report_check_types -max_capacitance -verbose`` (worst pin):
  ``_172836_/Y``, limit 0.3000 pF, capacitance 0.3001 pF, slack -0.0001
  (VIOLATED);
* ``sta::max_capacitance_check_slack_limit``: -0.000274 (the worst slack as
  a fraction of the limit).

The timer's violator list, which the repair took its pins from, leaves out a
pin over its limit by less than the timer's tolerance. A limit of 0.28 pF set on that
pin with ``set_max_capacitance`` left the violator list empty in the same
session.

The change
----------

Commit ``062c22d`` (``flow/eco.tcl``, ``flow/eco_report.tcl``): the repair
takes every pin within 5% of its limit with those over it. The load limit of
each output pin comes from the Liberty files (the library's default where
the pin has none; a pin with neither, as on the SRAM views, has no limit),
and the slew limit is the library's, 2.5074 ns. The timer lists every pin
over a design-wide limit of 95% of the smallest load limit (0.064 pF) or 95%
of the slew limit, and the pin's own limit then decides; the design-wide
limits are lifted again afterwards. The round report adds the worst load
and slew slack as fractions of the limit. On the round-4 database above the
rule took 15 pins, 10 of them within 5% of their load limit.

The run
-------

The repair rounds of ``062c22d`` on the detailed route of ``47c54a1`` (its
placement, clock tree and routes are unchanged: their inputs are the same),
then finishing and the GDS. Each round is read with the extraction scaled per
corner as sign-off scales it (``5_4_timing_*_after.txt``):

.. list-table::
   :header-rows: 1

   * - After
     - clk_pri setup, slow (ns)
     - clk_pri hold, fast (ns)
     - Edits
     - Worst limit slack (load, slew)
   * - round 1
     - -0.142 (5 endpoints)
     - -0.202 (5)
     - 3 register clock pins buffered; 17 pins within 5% of their load
       limit taken; 104 buffers at drivers and 162 at loads, 108 after weak
       drivers, 58 delay gates for hold, 4 for reset release; 1,012 nets
       routed again
     - -0.0059, -0.4005 (3 pins over)
   * - round 2
     - -0.029 (2)
     - -0.084 (2)
     - 6 pins within 5% taken; 8 buffers at drivers and 1 at a load, 14
       after weak drivers, 17 delay gates for hold, 4 for reset release; 98
       nets
     - +0.0570, +0.0620
   * - round 3
     - +0.049
     - +0.032
     - 7 buffers after weak drivers, 5 delay gates for hold; 27 nets
     - +0.0570, +0.0620
   * - round 4
     - +0.049
     - +0.032
     - none
     - +0.0570, +0.0620

Wall-clock times on the machine of 15 cores, with other runs sharing it:
the four rounds 2 h 3 min, finishing and the GDS 8 minutes.

``signoff run signoff/pdw.toml --only slack,electrical -j 8`` on the GDS
(its own ``--out``)::

  FAIL  electrical   28 of 29 items passed, 492 s
        fail pending/*: nothing fails under the pending row pdw:electrical: remove the row
  PASS  slack        63 of 63 items passed, 494 s
  figures: period_ns=7.273 setup_slack_ns=0.04906 hold_slack_ns=0.025715

The pending row was removed, and the whole run was made on the same GDS.

The whole sign-off run
----------------------

``signoff run signoff/pdw.toml --record -j 8`` (64 minutes, at a lower
priority than a flow run sharing the machine; ``runs/signoff.csv``)::

  SIGNOFF PASS pdw: 29 passed; not applicable: frozen, rebuilt, levels,
  faults, record

Every check passes: ``electrical`` 28 of 28 items, ``slack`` 63 of 63
(setup +0.04906 ns, hold +0.025715 ns), ``drc`` 3 of 3, ``lvs`` 13 of 13,
``routing`` 6 of 6, ``grid`` 7 of 7, ``antenna``, ``ir``, ``clocks`` 27 of
27, ``crossings`` 16 of 16, ``sdc`` 32 of 32, ``corners`` 15 of 15,
``bench`` 15 of 15, ``coverage``, ``mutants`` (survivors 96 and 99 as
before), ``equiv``, ``structure``, ``size``, ``gatesim``, ``rtl``,
``placement``, ``macros``, ``power``, ``parasitics``, ``exceptions``,
``constrained`` and ``goals``.

Own checks on the routed netlist (``make own-checks`` on ``6_final.odb``)::

  SCAN SHIFT PASS: 8 chains, 1448 shift clocks
  OCC PULSES PASS: 8 patterns, two functional pulses each, no tck edge in capture
  XCHECK PASS: no control output unknown after reset

``make pin-order`` reads 425 west-edge pins in the required order, and
``make views`` built the hand-off views from this route.

The own clock targets are not checked by ``signoff``. ``make clock-report``
on this route (slow corner): clk_env registers 1.728 to 2.218 ns (skew
0.490), clk_pri registers 2.130 to 2.925 ns (skew 0.795), hclk 0.732 to
0.763 ns (0.031); fast corner clk_pri 0.925 to 1.386 ns (0.462). The clock
trees are those of ``47c54a1``, and clk_pri insertion and skew stay over
the 2.7 and 0.6 ns targets.

Clock trees
-----------

A dump of the clk_pri tree on the final route of ``47c54a1``, whose trees
this run keeps (each buffer's place and output arrival, slow corner,
functional mode, with the extraction that matches sign-off's and no derate;
a session script outside the flow), shows where the late sinks' time goes.
The tree stage's long-branch rule (``flow/post_cts.tcl``) puts a repeater
half way between a tree buffer and a far group of leaves, with no regard to
the SRAMs, and for leaves of the southern channel (between ``u_queue_ram0``
and ``u_queue_ram1``) half way fell in the next channel north (between
``u_queue_ram2`` and ``u_queue_ram3``). Both channels open only to the
west, so such a wire runs out of one channel's mouth and into the other's,
about 1,300 um for 400 um between its ends:

.. list-table::
   :header-rows: 1

   * - Path
     - Output arrival (ns)
   * - ``clkbuf_4_5_0`` (level 4, at 1164, 898 um)
     - 1.960
   * - ``clkbuf_7_43_0`` (1305, 954 um)
     - 2.152
   * - ``clkbuf_far_28``, in the northern channel (1353, 576 um)
     - 2.571
   * - ``clkbuf_leaf_571``, in the southern channel (1415, 221 um)
     - 2.926
   * - its registers (``u_queue.capture_data[55]`` and ``[57]``)
     - 2.927

Seven such repeaters (``clkbuf_far_6``, ``_8``, ``_9``, ``_10``, ``_11``,
``_28``, ``_30``) fed 19 leaves of the southern channel at 2.67 to 2.93 ns;
two more (``clkbuf_far_13``, ``_29``) fed 6 leaves of the northern one at
2.70 to 2.85 ns. The history SRAMs' clock buffers stood in the channel
between them, fed from ``clkbuf_7_109_0`` 344 um to the south, round the
west end of ``u_hist_ram0`` (2.222 ns at that buffer, 2.761 ns at theirs).
Apart from these, the latest clk_pri sinks were the gated trees of the
stream buffer, at 2.65 to 2.69 ns, and ``clkbuf_far_21`` there at 2.778 ns;
the earliest register was at 2.130 ns.
