Clocking
========

The block has four clocks, each on its own pin. ``clk_env`` and ``clk_pri``
each pass through an on-chip clock controller, which holds a clock gate
(``sg13g2_lgcp_1``) and a clock mux that selects ``tck`` in shift. ``hclk``
passes through a mux of its own, and ``tck`` reaches all three muxes. Every
register of a domain is clocked from the output of its controller or mux, so
each domain has exactly one tree, rooted there. Only the five pulse generator
registers of each controller run on the raw clock ahead of the gate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Root of the tree
     - Sinks
   * - clk_env
     - west edge, first pin
     - buffer after ``u_clk.u_occ_env``
     - 3,625 registers, four SRAM write ports
   * - clk_pri
     - south edge
     - buffer after ``u_clk.u_occ_pri``
     - 4,872 registers, four SRAM read ports, four single-port SRAMs
   * - hclk
     - west edge, AHB group
     - ``u_clk.u_hclk_mux``
     - 119 registers
   * - tck
     - south edge
     - ``tck`` pin
     - the three muxes above

Nine functional clock gates (``sg13g2_slgcp_1``) sit inside the clk_pri
domain, eight on the stream FIFO entries and one on the history snapshot.
Each gets a tree of its own below it.

Structure
---------

Both fast domains spread over most of the die. The clk_env registers run from
the front end in the south-west to the queue channels on the east edge and
the register block beside the AHB pins, and the clk_pri registers from the
queue read side to the matcher and the history SRAMs. A tree for such a
domain starts from the middle of its registers, so the controller stands
there and the raw clock is carried to it.

* The clock pin drives a chain of ``sg13g2_buf_16`` repeaters, the first just
  inside the core beside the pin and the others at most 600 um apart on the
  straight line to the controller.
* The controller cells and the pulse generator registers stand together at
  the middle of the domain's sinks. The gate, the mux and a ``sg13g2_buf_16``
  after the mux are fixed there before the tree is built, and the mux is
  sized up to ``sg13g2_mux2_2``. The kit's clock gate and mux are weak, so
  they drive only each other and the buffer.
* The tree builder gets an explicit list of roots: the buffer after each
  controller, the hclk mux output, the output of every functional clock gate
  and ``tck``. The raw functional clocks get no tree of their own.

With the stock flow, the placer and the tree builder left the clk_env gate
beside its pin and moved the mux 1 mm away, and the two cells took 2 ns to
drive the wires between them. The tree builder also delayed the pulse
generator registers by some fifty buffers to match the domain behind the
gate. Insertion delay was then 4.3 ns (clk_env) and 4.6 ns (clk_pri) at the
slow corner.

Tree settings
-------------

The kit's Liberty limits every net to a fanout of 8, clock nets included.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Buffer
     - ``sg13g2_buf_16``
     - the tree builder's choice for this kit
   * - Leaf cluster
     - 8 sinks within 60 um
     - fanout limit
   * - Buffer distance on the upper branches
     - 400 um
     - 0.2 ns less on clk_pri than at 200 um
   * - Repeater spacing on the raw clock
     - 600 um or less
     - 0.19 ns a stage at the slow corner

Four repairs follow the tree builder (``flow/post_cts.tcl``).

* The tree builder drives every leaf of a compact gated tree straight from
  its root (32 leaves on the history snapshot gate). Such a net is split into
  groups of 8 along x, each behind a buffer of the same size.
* The tree builder leaves its lowest branch buffers near the middle of the
  logic, and some feed leaf buffers in the SRAM channels over 300 to 800 um
  of wire. On the routed run of commit ``06d6b63`` these leaves saw 0.53 to
  0.68 ns of slew at their inputs and were the latest clk_pri sinks. The leaf
  buffers and registers that lie over 250 um from their tree buffer are
  grouped by place, and each group gets a buffer of the same size half way
  along.
* Each SRAM clock pin is taken off its net before the tree is built and then
  joined to the nearest leaf net of its domain that has room under the
  fanout limit. Left on their own, the SRAMs got a short macro tree that
  clocked them 0.8 ns ahead of the registers that read and write them. Where
  no such leaf lies within 150 um (the history SRAMs and the queue SRAMs'
  write ports), the pin gets a buffer of its own beside it, fed from the net
  that feeds the nearest leaf buffer, so that it stays at the leaves' level.
  On the run of commit ``06d6b63`` a history SRAM's clock pin hung on a leaf
  370 um away saw 0.66 ns of slew at the slow corner.
* Each scan input gets a buffer beside its pin, since the chain stitching
  joins it straight to the first flop of its chain.

Timing after the tree
---------------------

The flow SDC is read again once the tree exists, so that every port budget
counts from the mean clock arrival of its registers at each corner. Setup
and hold are then repaired together at both corners with a hold margin of
0.03 ns, and the cells are legalized again.

Budgets
-------

Insertion delay is counted from the block pin through the controller to the
clock pins of the registers. The figures below are for a clk_pri register
near the domain's mean arrival, at the slow corner without the OCV derate.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget (ns)
     - clk_pri (ns)
   * - Pin buffer (pin and first repeater)
     - 0.2
     - 0.15
   * - Controller (gate, mux and the buffer after it)
     - 0.5
     - 0.58
   * - Trunk to the domain (the other three repeaters)
     - 0.8
     - 0.57
   * - Tree
     - 1.0
     - 1.26
   * - Margin
     - 0.2
     -
   * - Total
     - 2.7
     - 2.56

The tree takes 0.26 ns more than its budget because the domain spans most of
the die, and the controller 0.08 ns more. The trunk is shorter than planned,
which covers both.

Skew within each domain must stay within 0.6 ns.

Results
-------

These figures come from the run on the RTL of commit ``d695cef``, after the
tree and timing repair, with parasitics estimated from placement. They are
written by ``scripts/clock_report.tcl``, one corner per session, without the
OCV derate. SRAM pins are listed apart from the registers.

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
     - registers
     - 2.094
     - 2.219
     - 2.463
     - 0.369
   * - slow
     - clk_env
     - SRAM pins
     - 2.241
     - 2.294
     - 2.390
     - 0.149
   * - slow
     - clk_pri
     - registers
     - 2.332
     - 2.582
     - 2.757
     - 0.424
   * - slow
     - clk_pri
     - SRAM pins
     - 2.544
     - 2.728
     - 2.788
     - 0.244
   * - slow
     - hclk
     - registers
     - 0.843
     - 0.930
     - 1.032
     - 0.188
   * - slow
     - tck (shift)
     - registers
     - 1.716
     - 2.513
     - 2.751
     - 1.035
   * - fast
     - clk_env
     - registers
     - 1.081
     - 1.203
     - 1.419
     - 0.338
   * - fast
     - clk_pri
     - registers
     - 1.216
     - 1.390
     - 1.562
     - 0.346
   * - fast
     - hclk
     - registers
     - 0.403
     - 0.487
     - 0.569
     - 0.166
   * - fast
     - tck (shift)
     - registers
     - 0.941
     - 1.395
     - 1.593
     - 0.652

* The latest clk_pri registers (137 of 4,872) and the latest SRAM pins arrive up to
  0.09 ns after the 2.7 ns limit at the slow corner. The mean is 2.58 ns.
* In shift, ``tck`` reaches the hclk registers about 0.8 ns ahead of the
  others. Every scan chain stays inside one functional domain, so no shift
  path runs between the two groups. Within each group the spread is that of
  the functional tree.
* Setup and hold after the repair: clk_env +0.199 ns setup at the slow
  corner, and hold at least +0.028 ns on every clock at both corners. The
  clk_pri setup miss (-2.0 ns) belongs to the matcher logic of this RTL, not
  to the tree.

On the routed design of commit ``e053691`` (runs record, clock tree) with
extracted parasitics the skew was within 0.6 ns in every domain at both
corners (clk_pri 0.567 ns at the slow corner), and clk_pri insertion was
2.713 ns, 0.013 ns over the limit.

On the routed and repaired design of the run of commit ``06d6b63`` (runs
record, repair after routing) clk_pri insertion is 2.838 ns and its skew
0.745 ns at the slow corner, over both targets; clk_env (0.465 ns) and hclk
(0.024 ns) stay within. The latest clk_pri sinks are queue read registers in
the SRAM channels. The tree hung four of them on an upper branch net 300 to
720 um from its buffer, and the repair gave each a clock buffer of its own,
which meets the 150 ps clock-pin slew limit but adds to their arrival. Every
clock pin now meets that limit at sign-off.

On the run of commit ``38b2405`` (runs record, routed run on the final
floorplan), read on the final route extracted as sign-off extracts it, with
the repeaters on long branches and the SRAM clock buffers above, clk_pri
insertion is 2.928 ns and its skew 0.799 ns at the slow corner, against
2.955 and 0.802 ns on the run of ``06d6b63`` read the same way; clk_env
(0.486 ns) and hclk (0.032 ns) stay within. The latest sinks are still queue
read registers in the south-east channels, now with 0.044 ns of slew, but
reached over about 800 um of clock wire in two halves from a branch buffer
near the middle of the logic. Every clock pin meets the 150 ps slew limit at
sign-off, and the SRAM clock pins arrive within their domain's register
range.

On the run of commit ``47c54a1`` (runs record, repair rounds and the reset
release check), whose tree is that of ``38b2405`` with four repair rounds
after routing, clk_pri reads 2.927 ns of insertion and 0.797 ns of skew at
the slow corner, read the same way. A trial that fed the leaf buffers of the
two channels from the clk_pri root through their west mouths, at the clock
tree stage, brought the channel sinks within the rest of the tree on
global-route parasitics but made every other clk_pri sink 0.05 to 0.06 ns
later and setup after the global route worse, and was not taken (same
record).

On the run of commit ``062c22d`` (runs record, load margin in the repair),
whose trees are those of ``47c54a1``, clk_pri reads 2.925 ns of insertion and
0.795 ns of skew at the slow corner. A dump of the tree on the final route of
``47c54a1`` (same record, clock trees) shows the cause: the tree stage's
long-branch rule puts a repeater half way between a tree buffer and a far
group of leaves, and for leaves of the southern channel half way fell in the
next channel north, so that the wire runs out of one channel's west mouth and
into the other's, about 1,300 um for 400 um between its ends.

On the run of commit ``cfa8d02`` (runs record, late clock leaves), the repair
after routing feeds every leaf buffer later than 2.65 ns again, from a
buffer of the same tree with an estimated arrival near the median, through
the channel mouth where the leaf stands in a SRAM channel. It fed 28 leaves
through 7 new buffers in two rounds and removed 9 tree buffers; clk_pri then
reads 2.686 ns of insertion and 0.583 ns of skew at the slow corner, within
the 2.7 and 0.6 ns targets, and its SRAM clock pins 2.293 to 2.609 ns, within
the registers' range.

On the run of commit ``f8cf2a1`` (runs record, clock tree at its cause) the
tree stage itself balances the tree. Clock wires into an SRAM channel run
through a mouth 60 um west of it, each clock gate group's feed starts at a
buffer of its own beside the mux, and the stage routes the design globally
on trial, reads every sink with the calibrated parasitics and puts a buffer
in front of each leaf whose earliest sink lies more than 0.45 ns before the
domain's latest (114 buffers). The global route stage then reads clk_pri at
2.596 ns of insertion and 0.285 ns of skew, and the final route 2.546 ns and
0.308 ns at the slow corner; the late clock leaf section after routing fed
no leaf in any round. The latest clk_pri sinks are the history snapshot
registers behind their clock gate at the far end of the history channel.

On the run of commit ``cbe8b03`` (main's RTL; runs record, design repairs
in layout), read the same way, clk_pri reads 2.728 ns of insertion and
0.521 ns of skew at the slow corner, 0.028 ns over the insertion limit,
and clk_env 2.550 ns and 0.580 ns. The latest sinks are again the history
snapshot registers (2.713 to 2.728 ns); the next latest branch ends at
2.570 ns. The snapshot gate's feed crosses the logic west of history SRAM
0, where Metal4 was full, and its repeater net there was routed west to
x = 216 um and back: 0.293 pF, where 472 um lie between its ends, and
0.42 ns for that stage.

On the route of commit ``5d69caf`` (the route of ``cbe8b03`` with the
repair after routing of ``5d69caf``; runs record, design repairs in layout),
the repair's first round rebuilds that gated tree (``flow/eco_gated.tcl``):
the repeater that drove the detour moves to the corner where its wire
turned, so that the detour is split between two repeaters, and the 128
registers hang on sixteen ``sg13g2_buf_8`` leaves behind two
``sg13g2_buf_16`` beside the gate, in place of three levels of
``sg13g2_buf_16``. Read the same way, clk_pri then reads 2.659 ns of
insertion and 0.453 ns of skew at the slow corner, within both targets,
with the snapshot registers at 2.623 to 2.659 ns and a stream FIFO gate's
registers next at 2.613 ns; clk_env reads 2.550 and 0.581 ns.

Crossing bounds
---------------

Every crossing between the asynchronous domains has a maximum delay from its
launching register to the first synchronizer stage, timed without clock
latency and without a hold check, in func and in capture. Shift runs every
domain on ``tck`` and has no crossing. A multi-bit Gray code is bounded by the
shorter of its two periods, because its source can step once a source cycle
and two steps in flight at once could give the reader a code that is neither.
A single level, or a bundle that stays still while its handshake is up, may
take the destination period.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Bound (ns)
     - Reason
   * - Queue write pointer, 9-bit Gray
     - clk_env, clk_pri
     - 7.273
     - source steps every clk_env cycle, shorter than clk_pri
   * - Queue read pointer, 9-bit Gray
     - clk_pri, clk_env
     - 7.273
     - destination period, shorter than the source's
   * - Watermark request and held bundle
     - clk_env, clk_pri
     - 8.333
     - bundle held until the acknowledge returns, request is one level
   * - Watermark acknowledge
     - clk_pri, clk_env
     - 7.273
     - one level
   * - AHB request, held address and write data
     - hclk, clk_env or clk_pri
     - 7.273 or 8.333
     - held until the acknowledge returns; in capture the AHB side runs on
       ``tck`` and its 10 ns input budget is added
   * - Acknowledge, held read data and error
     - clk_env or clk_pri, hclk
     - 16.667 (40 in capture)
     - held until the request drops, acknowledge is one level
   * - Domain reset release
     - ``rst_env_n``, ``rst_pri_n`` pins
     - 7.273, 8.333
     - asserted asynchronously, released through the reset synchronizers
   * - Capture requests
     - ``occ_env_fire``, ``occ_pri_fire`` pins
     - the domain's period
     - held for the whole pattern and synchronized

On the route of commit ``cfa8d02`` at the slow corner, the write pointer's
nine bits reach their synchronizer 0.38 to 0.51 ns after the clk_env edge, so
the skew across them is 0.13 ns, within the 7.273 ns bound by 6.46 ns
(``constraints/func.sdc`` with the Gray bound, on the extraction that matches
sign-off's).
