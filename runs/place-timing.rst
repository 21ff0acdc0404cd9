Placed timing: RTL and synthesis fixes
=====================================

All figures are setup slack at the slow corner (1.08 V, 125 C) on the placed
database, with scan flops, 5% derates, the specification's uncertainty and
placement parasitics, read with ``constraints/func.sdc``. ``TRACKS`` is 8. The
target for this stage is 5% of the period: clk_env no worse than -0.36 ns and
clk_pri no worse than -0.42 ns.

First placed run
----------------

The first run of the whole RTL (commit ``4bc9c55``) missed in both fast
domains::

  u_matcher.u_select.select_phase$_DFF_PN0_/D   7.72   10.29   -2.57 (VIOLATED)
  u_matcher.g_track[7].u_track.deadline[32]/D   7.71   10.23   -2.51 (VIOLATED)
  u_frontend.u_envelope.floor_level[20]/D       6.69    7.15   -0.46 (VIOLATED)
  u_frontend.cycle_base[39]$_DFF_PN1_/D         6.70    7.05   -0.35 (VIOLATED)

The clk_pri path ran from the queue's read pointer through the empty flag,
a 480-load watermark mux, a 40-bit modular subtract and the deadline test to
the compare enable, about 60 levels. The clk_env paths were the noise-floor
recurrence (subtract, shift and add in series) and the 40-bit time counter.

Fixes
-----

* Front end (commit ``63b9fae``): the floor update was rewritten as one carry
  chain with a carry-save row, proved equal to the specification's formula
  with a Yosys SAT proof; the time load and the time counter use stored
  increments. clk_env went to +0.26 ns.
* Matcher, first round (commit ``2b4933b``): the open-pulse probe comes from
  registers, the deadline test is a compare, the lowest-index choices are
  parallel. clk_pri went to -2.02 ns.
* Matcher, second round: per-track precomputed windows made it worse
  (-5.99 ns, 14,000 more cells), because a prefetch arriving from the SRAM
  fed the adder directly and every 40-bit adder was a ripple chain of about
  35 gates. Those changes were taken out; the pipelining of the trigger, the
  acquisition spacing and the queue capture register stayed (commit
  ``a0496c4``).

Synthesis settings
------------------

The ripple adders came from synthesis. Two other settings were placed on the
same RTL (working tree after the second round, directories
``build/exp_speed`` and ``build/exp_noabc``). The first row is from the runs
above, on slightly older RTL.

.. list-table::
   :header-rows: 1

   * - Setting
     - Synthesized cells
     - clk_env WNS
     - clk_pri WNS
     - clk_pri TNS
     - Placed utilization
   * - ``ABC_AREA = 1`` (before)
     - 104,596
     - +0.26
     - -2.02
     - -992
     - 58%
   * - ``ABC_AREA = 0``
     - 94,911
     - -0.41
     - -3.68
     - -1,157
     - 58%
   * - ``ABC_AREA = 1``, ``SYNTH_ARGS = -noabc``
     - 119,829
     - +0.51
     - -1.21
     - -532
     - 57%

Cell counts include the synthesis buffers, which the floorplan stage removes.
``-noabc`` stays. The remaining clk_pri paths are control fanout: the
select-stage decision reaches every track's time and window registers through
long buffer chains across the matcher.

Result
------

The third round of matcher changes (commit ``b5b8969``) gives every track its
own take and its own copies of the select-stage operands. The placed run of
that RTL with ``SYNTH_ARGS = -noabc`` (commit ``729f7ab``) in ``build/flow``
(``make place``, 4 threads) reads::

  RESULT clk_env  wns    0.611 tns      0.000 failing      0
  RESULT clk_pri  wns   -0.233 tns     -1.286 failing     13
  RESULT hclk     wns    5.498 tns      0.000 failing      0
  u_matcher.u_select.match_vector[6]/D      7.74    7.97   -0.23 (VIOLATED)
  u_matcher.g_track[1].u_track.candidate_mask[7]/D   7.74   7.94  -0.20 (VIOLATED)
  chain stage 2.791 ns (limit 3.000), endpoint u_frontend.u_envelope.hold/D

.. list-table::
   :header-rows: 1

   * - Clock
     - First placed run (``4bc9c55``)
     - ``729f7ab``
     - Target at placement
   * - clk_env
     - -0.457
     - +0.611
     - -0.36
   * - clk_pri
     - -2.570
     - -0.233
     - -0.42
   * - hclk
     - +5.379
     - +5.498
     - -0.83

Both fast domains are within 5% of their periods at placement. The worst
clk_pri paths start at the queue's ``head_valid`` register and run through the
watermark select into the window compares. The same RTL placed with one
unrelated change moved some paths by up to 1 ns, so placement noise is of the
order of the margin left. Timing repair, which the flow runs only after the
clock tree, was not run. Hold was not judged, because clocks are ideal before
the tree.
