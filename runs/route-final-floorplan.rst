Routed run on the final floorplan
=================================

The routed run of commit ``06d6b63`` (runs record, repair after routing) was
placed before two placement changes: the max delay on the front-end chain
and the rows cut 3 um short of an SRAM's sides. This run places, routes and
repairs the design anew with the flow of commits ``06fb9ef`` to ``38b2405``,
on one machine, with a clean-clone CI run beside the first stages. It also
carries the changes below, each taken from a report of the earlier run.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change (commit)
     - Reason, from the run of ``06d6b63``
   * - A buffer half way along each leaf branch over 250 um
       (``06fb9ef``, ``flow/post_cts.tcl``)
     - The latest clk_pri sinks were queue read registers in the SRAM
       channels. Their leaf buffers hung on branch nets 300 to 780 um from the
       branch buffer, with 0.53 to 0.68 ns of slew at the leaf inputs and
       0.3 ns of wire delay (``clkbuf_7_40_0`` and ``clkbuf_7_46_0`` of the
       clk_pri register tree, routed and extracted at the slow corner)
   * - A buffer of its own beside an SRAM clock pin with no leaf with room
       within 150 um (``06fb9ef``)
     - ``u_hist_ram0`` ``A_CLK`` hung on a leaf 370 um away, 0.66 ns of slew
       at the slow corner, 0.39 ns against 0.38 at the fast corner, and the
       hold misses into ``u_hist_ram1``'s data inputs
   * - A buffer on each scan input (``06fb9ef``, ``78f3746``)
     - ``port_buffers``: ``scan_in[7]`` met a flop with no buffer between
   * - Two repair rounds after routing (``flow/eco.mk``)
     - One round left 3 setup and 15 hold endpoints
   * - Hold delay gates sized to the miss (``38b2405``)
     - One round with the smallest delay gate alone took shift output hold
       on ``hrdata`` only from -0.189 to -0.090 ns
   * - Clock report and views on the final route extracted as sign-off
       extracts it (``402bfb3``)
     - The flow's own SPEF read clk_pri 2.838 ns and 0.745 ns of skew where
       the extraction scaled as sign-off scales it reads 2.955 and 0.802

Stages
------

Wall-clock times at the thread counts of ``flow/flow.mk``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement (the placement inputs of ``37e94c3``, unchanged since)
     - placement checks pass for the four SDC files; a clean-clone CI run of
       ``78f3746`` on the same floorplan reads 53.8% at the start and passes
       every check through placement (2 passed, 0 failed, 39 minutes)
   * - clock trees
     - 32 repeaters on branches over 250 um; 6 SRAM clock pins on leaves
       (42 to 120 um away) and 6 on buffers of their own (the history SRAMs
       and the queue SRAMs' write ports, whose nearest leaves were 249 to
       447 um away); 8 scan inputs buffered. Setup after the tree (placement
       parasitics, slow): clk_env +0.622, clk_pri +0.030 ns; hold at least
       +0.031 ns (fast). 5 minutes
   * - global route with its repair
     - no overflow after the rounds (the run of ``06d6b63`` kept 7 cells
       over); repair_design 127 buffers; setup repair ended at -0.508 ns on 8
       endpoints of ``u_matcher.u_registers.bus_read_data`` (RSZ-0062), and
       -0.546 ns at 13 endpoints after the hold repair (17 buffers). 22
       minutes
   * - detailed route
     - 33,034, 13,981, 12,628, 433, 42, 18, 8, 8 and 0 violations, 44 minutes
   * - antenna rounds
     - 329 nets and 524 diodes, 15 and 20, 1 and 1; each round routed to 0
       violations. 1 h 27 min for the routing stage in all

Repair after routing
--------------------

Two rounds (``flow/eco.mk``), each read with the extraction scaled per
corner as sign-off scales it (``5_4_timing_*.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Before the repair
     - After round 1
     - After round 2
   * - clk_pri setup, slow (ns)
     - -2.511 (39 endpoints, TNS -14.2)
     - -0.216 (5, TNS -0.80)
     - -0.126 (4, TNS -0.25)
   * - clk_env setup, slow (ns)
     - -0.192 (4)
     - +0.409
     - +0.409
   * - clk_pri / tck hold, slow (ns)
     - -0.203 (1) / -0.203 (29)
     - +0.068 / +0.043
     - +0.193 / +0.101
   * - clk_env / clk_pri / tck hold, fast (ns)
     - -0.028 (2) / -0.208 (3) / -0.208 (39)
     - +0.033 / -0.031 (3) / -0.052 (7)
     - +0.033 / +0.009 / +0.009
   * - pins over a slew or load limit
     - not counted
     - 4 outputs 3 to 8 fF over 300 fF
     - none

Before the repair, the worst path ran from
``u_matcher.u_registers.track_read_offset[1]`` to ``bus_read_data[4]``
through an ``sg13g2_o21ai_1`` that drove 0.309 pF of routed wire, 4.5 ns of
slew and 3.5 ns of delay; the rule that puts a buffer beside a driver over
its limit took it. Round 1: 3 register clock pins buffered (queue read
registers, 0.23 to 0.37 ns of slew), 82 buffers at drivers and 132 at loads,
66 after weak drivers, 56 delay gates for hold, 121 cells sized and 84 pin
swaps; 794 nets routed again (7,183 to 0 violations), one antenna round (13
nets, 26 diodes). Round 2: 4 buffers at drivers, 2 after weak drivers, 17
delay gates, 3 cells sized; 53 nets routed again (363 to 0), one antenna
round (1 net, 2 diodes). The repair stage and finishing took 59 minutes.

The four setup endpoints left start at ``u_queue.head_data[3]`` (an
``sg13g2_sdfrbpq_1`` driving 0.103 pF, 0.78 ns) and run through an
``sg13g2_inv_1`` on 0.085 pF (0.75 ns) and an ``sg13g2_o21ai_1`` on 0.135 pF
(1.03 ns) into ``u_matcher.g_track[7].u_track.blocked`` and the select
vectors of track 7. The weak-driver rule takes only outputs over 0.6 ns of
slew, and the sizing left them.

Clock trees on the routed design
--------------------------------

``make clock-report`` on the final route extracted as sign-off extracts it,
one corner a session:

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
     - 1.883
     - 2.214
     - 0.486
   * - slow
     - clk_pri
     - 2.129
     - 2.410
     - 2.928
     - 0.799
   * - slow
     - hclk
     - 0.731
     - 0.745
     - 0.763
     - 0.032
   * - fast
     - clk_env
     - 0.744
     - 0.836
     - 0.985
     - 0.240
   * - fast
     - clk_pri
     - 0.924
     - 1.083
     - 1.391
     - 0.467
   * - fast
     - hclk
     - 0.308
     - 0.316
     - 0.325
     - 0.017

The SRAM clock pins arrive within their domain's register range (clk_pri
2.307 to 2.850 ns, clk_env 1.947 to 2.288 ns, slow). clk_pri still misses
both targets at the slow corner, by 0.228 ns of insertion and 0.199 ns of
skew, against 2.955 and 0.802 ns on the run of ``06d6b63`` read the same
way. The latest sinks are still queue read registers in the south-east
channels (``capture_data[57]`` at 2.928 ns). The repeater now splits their
branch, and their slew is 0.044 ns, but both halves are still about 400 um
of wire: ``clkbuf_7_43_0`` at the middle of the logic, 0.191 ns, the
repeater ``clkbuf_far_28`` 0.421 ns and the leaf 0.354 ns, each figure with
the wire before it. The branch buffers of the tree builder stand near the
middle of the logic, 300 to 800 um from these leaves, so a half-way
repeater does not shorten the path; a branch of its own for the channel
registers, or wider clock wires, is the next step.

The repeaters also moved one domain's timing: in shift, the ``clk_pri``
reset synchronizer's clock now comes through ``clkbuf_far_24``, 0.22 ns after
the register near the mean tck arrival from which the port budget of
``rst_pri_n`` counts, and removal on its reset pins misses (below). The
repair after routing did not see it: the flow's constraints
(``constraints/resets.tcl``) set no hold or removal check from the reset
inputs, which the shift mode's constraints at sign-off check against tck.

Whole sign-off runs
-------------------

``signoff run signoff/pdw.toml --record`` on the GDS of this run (commit
``38b2405``; 37 minutes with the extra DRC decks left out) ended::

  SIGNOFF FAIL pdw (not signed off): 26 passed; failed: drc, electrical;
  open: slack; not applicable: frozen, rebuilt, levels, faults, record

``drc`` and ``electrical`` failed only on their pending rows ("nothing fails
under the pending row ...: remove the row"): the DRC has no error (3 of 4
items, the fourth being that row), and every slew, load, fanout and port
buffer item passes, ``scan_in[7]`` among them. The rows are removed. LVS
passed 13 of 13 items, ``clocks`` 27 of 27, ``antenna``, ``ir``, ``routing``
and ``grid`` pass, and so do bench (15 of 15), coverage, mutants, equiv,
crossings (16 of 16) and gatesim (18 of 18). ``slack`` is open, 58 of 63
items:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - setup, func and capture, slow
     - -0.126 ns, ``u_queue.head_data[3]`` to
       ``u_matcher.g_track[7].u_track.blocked``; 4 of 18,504 endpoints miss,
       by 0.253 ns in all
   * - removal, shift, slow / typical / fast
     - -0.068 / -0.076 / -0.082 ns, ``rst_pri_n`` to
       ``u_clk.u_pri_reset.u_sync_reset.sync_stage[1]`` ``RESET_B``; 4 of
       6,612 endpoints miss at each corner

The hold misses of the run of ``06d6b63`` (-0.251 ns slow, -0.207 ns fast,
and shift output hold on ``hrdata`` at -0.090 ns) are gone.

With the two rows removed and the other rows given this run's figures
(commit ``6d4835f``), the whole run was made again on the same GDS (39
minutes, ``--record``; ``runs/signoff.csv`` came out unchanged)::

  SIGNOFF OPEN pdw (not signed off): 28 passed; open: slack;
  not applicable: frozen, rebuilt, levels, faults, record

Every check but ``slack`` passes, ``drc`` 3 of 3 items and ``electrical``
28 of 28, and ``slack`` is open on the same five items as above.

Trial: a third repair round on a copy
-------------------------------------

On a copy of this run's second repair round (its database and extraction),
one more round ran with the stage's scripts, except that the weak-driver
rule took outputs over 0.4 ns of slew on the failing paths instead of 0.6
ns. It put 9 buffers after weak drivers and 3 delay gates, and sized 7
cells; 35 nets were routed again (236, 59, 68 and 0 violations, no antenna
violation). Read with the extraction scaled per corner, clk_pri setup at the
slow corner went from -0.126 ns at 4 endpoints to +0.007 ns, hold stayed met
(+0.030 ns at the fast corner) and no pin was over a slew or load limit. The
trial was not finished to a GDS nor run through sign-off, and the flow was
not changed: taken into ``flow/eco.tcl`` and ``flow/eco.mk``, the rule and a
third round rerun the whole repair stage, about an hour, and sign-off
another 40 minutes. The removal miss in shift is not in the flow's
constraints and stays either way.

A second trial on the same copy added the shift mode's reset budget to the
repair's constraints: the hold exception on ``rst_env_n`` and ``rst_pri_n``
lifted, and a minimum input delay on them at the mean tck arrival. The
repair then asked for 1,029 delay gates, on every path from the reset inputs
and not only the four synchronizer pins, and the trial was stopped before its
route. A fix for the removal miss has to name the synchronizers' reset pins.
