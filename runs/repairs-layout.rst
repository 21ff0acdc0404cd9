Design repairs in layout
========================

Main's RTL carries six design repairs over release 1.1 (verification notes,
results before and after the repairs). This record takes the repaired RTL
into the flow on release 1.1's fixed outline. It did not get through global
route in this attempt, so the route, views and sign-off figures of the README
stay those of release 1.1.

Setup figures are at the slow corner in func mode, with placement parasitics
and ideal clocks (``flow/report_timing.tcl``) unless marked. Every build
started from an empty build folder at the thread counts of ``flow/flow.mk``.

Synthesis and placement
-----------------------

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

Global routing
--------------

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

What was not done
-----------------

- No global route ended, so there are no figures at global route, after
  detailed routing or at sign-off for this RTL, no views and no layout
  picture of a route. ``runs/repairs-place.png`` shows the placement of
  ``43e7850`` (``make picture`` with ``PDW_IMAGE_DB`` on its
  ``3_place.odb``).
- ``signoff run --only crossings`` passed 17 of 17 items on the placed
  netlist, with the placed database standing in for the final one (a probe,
  not sign-off).
- A trial with a two-operand window step, the recentring in a cycle of its
  own (commits ``4e665a9`` to ``4a148a6``, kept out of main's RTL), passed the
  bench's 17 runs and gave 4,089 generic gates per track and 72,328 cells
  after synthesis, 1.4% fewer than main's RTL, while it moved the
  ``TRK_TOL`` rule a cycle later. It was judged at synthesis only and not
  placed, since that saving cannot bring the overflow to release 1.1's.
- A smaller demand in front of the history channel and a new outline were
  not tried.
