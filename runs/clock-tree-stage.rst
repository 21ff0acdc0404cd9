Clock tree stage
================

The tree stage now builds the structure that the repair after routing used
to patch in. ``tck`` reaches each clock mux over repeaters of its own, the
registers between two facing SRAMs get a tree rooted in the channel mouth
and fed over a trunk from the controller, and the clock gates come off the
register trees and are fed in groups over repeaters. The long-branch rule of
the post-tree hook is gone.

Run of commit ``8eb3e7d`` (RTL of ``a9048c8``), from an empty build folder,
at the thread counts of ``flow/flow.mk``. Figures at the tree stage are
placement estimates with the calibrated parasitics; routed figures are
``make clock-report`` on the final route, extracted as sign-off extracts it.

.. list-table:: clk_pri, slow corner, func mode
   :header-rows: 1

   * - Tree
     - Stage
     - Insertion (ns)
     - Skew (ns)
   * - stock tree with the long-branch rule (``a9048c8``)
     - tree stage, estimate
     - 3.561
     - 0.956
   * - ``8eb3e7d``
     - tree stage, estimate
     - 2.975
     - 0.622
   * - ``8eb3e7d`` with repeater chains ending at the controller
     - tree stage, estimate (not kept)
     - 3.075
     - 0.633
   * - ``8eb3e7d`` with ``CTS_BUF_DISTANCE`` 200
     - tree stage, estimate (not kept)
     - 3.402
     - 0.964
   * - ``8eb3e7d``
     - routed, after the repair rounds
     - 2.551
     - 0.610

Routed, every domain meets 2.7 ns in every mode and corner. In shift,
``tck`` reaches clk_pri at 2.459 ns (slow), against 2.789 ns on the route of
``cfa8d02``. clk_pri skew is 0.610 ns at the slow corner in all three modes,
0.010 ns over the 0.6 ns target, and stays open. The placement estimate reads
the clock trunks 0.4 ns late: the calibrated ``set_wire_rc`` value for clock
nets (2.74 ohm/um) is fitted over short nets with many vias, and the long
repeater trunks carry few.

Global route read clk_pri setup at -0.373 ns (6 endpoints, slow), with no
overflow. The whole ``signoff run`` on the final route gave setup +0.099 ns
and hold +0.034 ns. That run used the bench of ``a9048c8``, which still
expected the one-unit width rule, so bench, gatesim, mutants, coverage, power
and IR failed on its checks of the width limit. The bench of the current
commit was not run on this netlist. The die is 1,549.44 by 2,317.14 um, over
the 3,566,000 um2 goal.

Wall-clock times: placement 8 minutes, clock tree 2, global route 6,
detailed route 29, four repair rounds 35, finishing 4.
