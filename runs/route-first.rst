First clock tree and global route
=================================

The clock-tree, routing and finishing stages (``make cts global-route route
finish``) were run for the first time in ``build/route``, on the RTL of commit
``d695cef`` synthesized before ``SYNTH_ARGS = -noabc``. The run stopped at
global routing, so it has no detailed route, DRC, antenna or GDS figures.

Clock tree
----------

With the stock tree the weak controller cells drove 1 mm wires and the
builder delayed the pulse generators by about fifty buffers, giving 4.3 ns
(clk_env) and 4.6 ns (clk_pri) of insertion delay. The controllers were then
placed at the middle of their domains, the raw clocks carried to them by
repeaters, and the SRAM clock pins hung on register leaf nets after the tree
(doc/clocking notes). At the slow corner, with placement parasitics and no
OCV derate:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion min / mean / max (ns)
     - Skew (ns)
     - Limit
   * - clk_env
     - 2.09 / 2.22 / 2.46
     - 0.37
     - 2.7 / 0.6
   * - clk_pri
     - 2.33 / 2.58 / 2.76
     - 0.42
     - 2.7 / 0.6
   * - hclk
     - 0.84 / 0.93 / 1.03
     - 0.19
     - 2.7 / 0.6

137 of the 4,872 clk_pri registers and the latest SRAM pins arrive up to
0.09 ns over 2.7 ns. Every clock net has a fanout of 8 or less. After repair
at both corners, setup at the slow corner was clk_env +0.199 ns and clk_pri
-2.004 ns (this RTL predates the matcher's third round), and hold was positive
everywhere, smallest +0.028 ns (clk_env, fast corner).

Global route
------------

With the layer adjustments of 0.65 (Metal2), 0.5 (Metal3) and 0.15 above::

  overflow after 3 congestion iterations: 12,882
  Metal4 9,233   Metal2 2,950   Metal3 475   Metal5 224   total usage 44.7%

The full run was still overflowing at iteration 17 and was stopped. The
overflow lies along the SRAM column and across a band from y = 1,100 to
1,600 um. About 1,700 nets cross that band beside the history SRAMs, where
the logic field is 678 um wide.

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow
   * - stock adjustments above
     - 12,882
   * - Metal2 0.4, Metal4 0
     - 9,022
   * - history pair moved to the south end
     - 9,872 (7,238 of 7,678 spots with zero capacity)
   * - routing blockages over the SRAMs
     - 12,882

Diagnosis and next step
-----------------------

Most SRAM pin edges sit deep inside a 7.2 um routing cell (for example the
bottom edge of ``u_queue_ram1`` 0.18 um above a grid line, the top edge of
``u_stag_ram`` 6.64 um above one), which leaves the cells along the pin edges
with no capacity. The next floorplan places each pair so that its pin edges
lie about 1 um off a grid line, and widens the logic field beside the
history pair. Detailed routing, antenna repair, fill and the GDS step have
not run yet.
