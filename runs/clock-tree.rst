Clock tree insertion and skew
=============================

The plan asks for at most 2.7 ns of insertion from the block pin through the
controller and at most 0.6 ns of skew within a domain. Both are read with
``scripts/clock_report.tcl`` on the database after the tree, at the slow
corner with placement parasitics and without the OCV derate. The tree of the
flow as committed (commit ``c69e3d4``, the same tree as ``90a58ac``) gives:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
   * - clk_env
     - 3,625 registers
     - 1.989
     - 2.118
     - 2.260
     - 0.271
   * - clk_pri
     - 5,309 registers
     - 2.284
     - 2.613
     - 2.906
     - 0.622
   * - hclk
     - 119 registers
     - 0.745
     - 0.760
     - 0.787
     - 0.042
   * - tck (shift)
     - 9,053 registers
     - 1.743
     - 2.555
     - 2.996
     - 1.253

clk_pri misses both targets. Its latest sinks are the stream FIFO registers
behind their clock gates::

  clk_pri (in) -> clk_pri_repeater_0..3        0.734   pin at the south-west corner
  u_occ_pri gate and mux                       1.150   controller at (766, 1175) um
  clk_pri_root_buffer                          1.303
  clkbuf_0_clk_pri_root                        1.683   at (471, 1833) um, 0.38 ns of wire
  clkbuf_1_0__f_clk_pri_root                   1.821
  g_entry[5].u_gate (sg13g2_slgcp_1)           2.234   at (151, 1289) um
  four buffer levels                           2.903

The first buffer of the gates' tree sits at (471, 1833) um, 540 um north of
the stream FIFO gates, so they are reached by a detour north and back. The four repeaters carry the clock 1.9 mm from the
corner pin to the controller in the middle of the logic field.

Trials
------

Each trial rebuilt the tree from the same placement, except the pin move,
which needs a new placement. None was taken into the flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - clk_pri min / mean / max (ns)
     - Skew (ns)
     - Setup after the tree, clk_env / clk_pri (ns)
     - Result
   * - committed flow
     - 2.284 / 2.613 / 2.906
     - 0.622
     - +0.378 / +0.004
     - kept
   * - stream FIFO gates on a new buffer at the root net (script on the tree)
     - max unchanged (3.05 with the derate)
     - unchanged
     - gate enables -0.096
     - rejected
   * - clk_pri at the middle of the south edge, new placement
     - 2.102 / 2.326 / 2.948
     - 0.846
     - +0.653 / +0.013
     - rejected
   * - the same, with the overloaded buffer under a gate replaced by its groups
     - max 3.025
     - 0.924
     -
     - rejected
   * - the same, with buffers 200 um apart (``CTS_BUF_DISTANCE``)
     - 2.412 / 2.568 / 3.277
     - 0.866
     - +0.655 / -0.027
     - rejected

Moving the pin cut the repeaters to two over 1,132 um and lowered the mean by
0.29 ns, but the latest sinks then became the queue read registers in the
south-east channel (2.948 ns). Their leaf buffer is fed over a 0.32 pF net
from a branch buffer in the logic field, 0.86 ns of wire. Replacing an
overloaded buffer by its groups hangs four buffers on the weak
``sg13g2_slgcp_1`` output (0.83 ns of slew, 0.90 ns of delay). Buffers 200 um
apart add levels everywhere.

Both misses stay open (``clock_insertion`` in ``signoff/pending``). The
outliers are sinks that the tree builder reaches through one long wire, the
gated stream FIFO branches and the registers in the SRAM channels, so the
next step is to give those groups their own branches from the root, built
by script before the tree builder runs, rather than to change the tree's
global settings.

Routed tree
-----------

On the routed design of commit ``e053691`` with the flow's OpenRCX
parasitics (``make clock-report``, one corner a session), the same tree reads
lower than on placement parasitics:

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
     - 1.721
     - 1.836
     - 2.082
     - 0.361
   * - slow
     - clk_pri
     - 2.147
     - 2.397
     - 2.713
     - 0.567
   * - slow
     - hclk
     - 0.733
     - 0.748
     - 0.773
     - 0.040
   * - fast
     - clk_env
     - 0.796
     - 0.858
     - 1.036
     - 0.240
   * - fast
     - clk_pri
     - 0.997
     - 1.165
     - 1.409
     - 0.412
   * - fast
     - hclk
     - 0.313
     - 0.327
     - 0.343
     - 0.030

Skew is within 0.6 ns in every domain at both corners. clk_pri insertion is
2.713 ns at the slow corner, 0.013 ns over the 2.7 ns target, so
``clock_insertion`` stays open. The SRAM clock pins of each domain arrive
within the range of its registers (clk_pri 2.349 to 2.709 ns, clk_env 1.867
to 2.129 ns at the slow corner). tck, which has no skew target, spreads over
1.289 ns.
