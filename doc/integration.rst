Integration notes
=================

Zibaldone-PDW is the pulse descriptor and PRI trigger block of the
acquisition ASIC, a flat hard macro in IHP SG13G2 with eight SRAMs in one
column on its east edge. It runs on four clocks (``clk_env``, ``clk_pri``,
``hclk`` and ``tck``) in three modes (func, shift and capture). The die is
1,543.68 um wide and 2,309.58 um tall, with a core of 1,523.52 x 2,286.90 um
set in from the die by 10.08 um on the west and east sides and 11.34 um on
the south and north sides. The floorplan script keeps this outline fixed, and
the routed run of commit ``cfa8d02`` has it.

Port behaviour and registers are in the interface specification, and the
block's function is in the block specification.

Pins and their edges
--------------------

Signal pins sit on two edges. The west edge carries the four wide
interfaces, in the acquisition block's order from south to north, with bus
bits from bit 0 upward and a gap of four pin slots between groups. The south
edge carries the matcher clock, the test clock, the resets and the test
ports.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge, layer
     - Ports
     - Pins
     - Span (um from the die's south edge)
   * - Samples
     - west, Metal3
     - ``clk_env``, ``smp_valid``, ``smp_data[127:0]``
     - 130
     - 19 to 689
   * - Descriptor stream
     - west, Metal3
     - ``dsc_valid``, ``dsc_ready``, ``dsc_data[127:0]``, ``dsc_track[7:0]``
     - 138
     - 715 to 1,432
   * - Triggers
     - west, Metal3
     - ``trg_missing``, ``trg_anomaly``, ``trg_time[39:0]``
     - 42
     - 1,458 to 1,673
   * - AHB-Lite
     - west, Metal3
     - ``hclk``, ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``,
       ``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hresp``,
       ``hrdata[31:0]``
     - 115
     - 1,699 to 2,296
   * - Clocks, resets and test
     - south, Metal2
     - ``clk_pri``, ``tck``, ``rst_env_n``, ``rst_pri_n``, ``hresetn``,
       ``test_mode``, ``scan_en``, ``occ_env_fire``, ``occ_pri_fire``,
       ``scan_in[7:0]``, ``scan_out[7:0]``, west to east
     - 25
     - none (south edge, from 60 um east of the core's west edge)

* The 425 west pins are spread over the core height at a pitch of about
  5.23 um, each on a Metal3 track, with a pin shape of 1.0 x 0.3 um. The
  spans are those of the floorplan notes (section Pins) for the fixed core.
* The south pins are 14.4 um apart on Metal2, with a pin shape of
  0.3 x 1.0 um.
* ``make pin-order`` read the 425 west pins in the required order on the
  route of commit ``cfa8d02``. The table of pins as built is one of the
  hand-off views.
* ``haddr[31:16]``, ``hprot``, ``hburst`` and ``hmastlock`` are not read (the
  interface specification, section Unread inputs).

Every port is timed on the rising edge of its clock, and every port bit is
registered at its pin. The budgets below are the input and output delays of
the functional constraints. Each counts from the rising edge at a register
clock pin of the domain whose arrival is nearest the domain's mean, at each
corner, so the chip's side of a budget starts from the domain's mean clock
arrival and not from the clock pin. Every minimum input and output delay is
0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock edge
     - Budget (ns)
   * - ``smp_valid``, ``smp_data``
     - in
     - ``clk_env`` rising
     - input 2.9
   * - ``dsc_ready``
     - in
     - ``clk_pri`` rising
     - input 3.8
   * - ``dsc_valid``, ``dsc_data``, ``dsc_track``
     - out
     - ``clk_pri`` rising
     - output 3.8
   * - ``trg_missing``, ``trg_anomaly``, ``trg_time``
     - out
     - ``clk_pri`` rising
     - output 4.2
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hburst``, ``hprot``, ``hmastlock``, ``hwdata``, ``hready``
     - in
     - ``hclk`` rising (``tck`` in capture)
     - input 8.3
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - ``hclk`` rising (``tck`` in capture)
     - output 8.3
   * - ``scan_in``
     - in
     - ``tck`` rising, shift and capture
     - input 10.0
   * - ``scan_out``
     - out
     - ``tck`` rising, shift and capture
     - output 10.0
   * - ``rst_env_n``, ``rst_pri_n``
     - in
     - asynchronous, referred to ``clk_env`` and ``clk_pri``
     - none, see Resets
   * - ``occ_env_fire``, ``occ_pri_fire``
     - in
     - asynchronous, synchronized in their controllers
     - none, see Test
   * - ``test_mode``, ``scan_en``
     - in
     - static in each mode
     - none

The other modes and the ports without a budget are constrained as follows.

* In shift, the tester drives every input and strobes every output on
  ``tck``, with 10 ns of input delay and 10 ns of output delay.
* In capture, the budgets are those of func, except that the AHB ports are
  timed on ``tck``.
* In func, ``scan_in`` is idle and ``scan_out`` is not strobed. Each is only
  held to 7.273 ns inside the block, with no hold check.
* ``rst_env_n``, ``rst_pri_n`` and the two capture requests are
  asynchronous. Inside the block each is held to its domain's period from
  the pin to its synchronizer, with no hold check.
* The clock uncertainty in every mode is 0.218 ns (``clk_env``), 0.25 ns
  (``clk_pri``), 0.5 ns (``hclk``) and 1.2 ns (``tck``) for setup, and
  0.05 ns for hold, with derates of 5% on cells and wires.

Clock insertion delay
---------------------

Each domain has one tree, rooted at the output of its clock controller or of
the ``hclk`` mux. Insertion delay is counted from the rising edge at the
block's clock pin, through the controller, to the clock pins of the
registers and SRAMs. In shift every domain is clocked from ``tck``, and in
capture the ``hclk`` domain is, so the table measures each domain from the
pin of the clock that the mode passes. The figures come from
``make clock-report`` on the final route, extracted as sign-off extracts it,
one corner per session and without the OCV derate. The targets are 2.7 ns of
insertion and 0.6 ns of skew within each domain, SRAM clock pins included.

.. list-table:: Insertion delay and skew per domain, mode and corner, on the route of commit ``8eb3e7d`` (runs record, clock tree stage)
   :header-rows: 1

   * - Domain
     - Mode
     - Pin
     - Corner
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
     - Status
   * - clk_env
     - func
     - ``clk_env``
     - slow
     -
     -
     -
     -
     - met
   * - clk_env
     - func
     - ``clk_env``
     - fast
     -
     -
     -
     -
     - met
   * - clk_env
     - capture
     - ``clk_env``
     - slow
     -
     -
     -
     -
     - met
   * - clk_env
     - capture
     - ``clk_env``
     - fast
     -
     -
     -
     -
     - met
   * - clk_env
     - shift
     - ``tck``
     - slow
     -
     -
     -
     -
     - met
   * - clk_env
     - shift
     - ``tck``
     - fast
     -
     -
     -
     -
     - met
   * - clk_pri
     - func
     - ``clk_pri``
     - slow
     -
     -
     - 2.551
     - 0.610
     - skew over 0.6 ns
   * - clk_pri
     - func
     - ``clk_pri``
     - fast
     -
     -
     -
     -
     - met
   * - clk_pri
     - capture
     - ``clk_pri``
     - slow
     -
     -
     -
     - 0.610
     - skew over 0.6 ns
   * - clk_pri
     - capture
     - ``clk_pri``
     - fast
     -
     -
     -
     -
     - met
   * - clk_pri
     - shift
     - ``tck``
     - slow
     -
     -
     - 2.459
     - 0.610
     - skew over 0.6 ns
   * - clk_pri
     - shift
     - ``tck``
     - fast
     -
     -
     -
     -
     - met
   * - hclk
     - func
     - ``hclk``
     - slow
     -
     -
     -
     -
     - met
   * - hclk
     - func
     - ``hclk``
     - fast
     -
     -
     -
     -
     - met
   * - hclk
     - capture
     - ``tck``
     - slow
     -
     -
     -
     -
     - met
   * - hclk
     - capture
     - ``tck``
     - fast
     -
     -
     -
     -
     - met
   * - hclk
     - shift
     - ``tck``
     - slow
     -
     -
     -
     -
     - met
   * - hclk
     - shift
     - ``tck``
     - fast
     -
     -
     -
     -
     - met

An empty cell is a figure that the run record does not keep. The record
states that every domain meets 2.7 ns of insertion in every mode and corner
on this route, and the pending list holds clk_pri skew at the slow corner as
the only clock miss, so the status column follows those two. For the chip's
clock balancing, the mean column is the latency from which the port budgets
count.

Resets
------

Each domain has its own active-low reset, and the block asks for no order
among them. Each can be asserted and released alone, and the block
specification (section Resets) states what each does on its own.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
     - In ``test_mode``
   * - ``rst_env_n``
     - ``clk_env``
     - asynchronous
     - through a two-flop synchronizer on ``clk_env``
     - bypassed by a mux from the pin, held inactive by the tester
   * - ``rst_pri_n``
     - ``clk_pri``
     - asynchronous
     - through a two-flop synchronizer on ``clk_pri``
     - bypassed by a mux from the pin, held inactive by the tester
   * - ``hresetn``
     - ``hclk``
     - asynchronous
     - on an ``hclk`` edge, straight to the ``hclk`` registers, with recovery
       and removal timed as an AHB input (8.3 ns)
     - held inactive by the tester

What the chip must observe:

* ``rst_env_n`` and ``rst_pri_n`` are released by their domain's clock, so
  that clock must run for the release to reach the domain.
* ``hresetn`` must be released on a rising edge of ``hclk`` within its 8.3 ns
  input budget, as AHB-Lite requires. The first AHB transfer whose address
  phase follows its rise is served.
* The copies of each reset that other domains read pass level synchronizers.
  ``RESET_STATUS`` shows whether ``clk_env`` and ``clk_pri`` are in reset,
  and an AHB access to a domain in reset ends with ERROR, so software can
  read ``RESET_STATUS`` before it configures a domain.
* Time of arrival counts from the release of ``rst_env_n``. A later
  ``rst_env_n`` alone restarts time at 0 and returns every enabled track to
  acquisition.
* All three resets must stay inactive while ``test_mode`` is 1.

The four-state simulation (own checks notes, Four-state check) asserts all
three resets together and releases ``hresetn`` on an ``hclk`` edge, and then
asserts each alone in mid-traffic. No control output is unknown after reset
on the RTL and on the routed netlist of commit ``cfa8d02``.

After reset the front end is disabled and every track is DISABLED. Software
writes the thresholds and sets ``FE_CTRL.ENABLE``, writes every slot of a
track's pattern into one bank of the stagger SRAM, then the track registers,
and then ``TRK_CTRL`` with ENABLE and BANK.

Test
----

``test_mode`` and ``scan_en`` select the mode. Each fast domain's controller
passes ``tck`` when both are 1 and its functional clock otherwise, and the
``hclk`` mux passes ``tck`` whenever ``test_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk_env`` domain
     - ``clk_pri`` domain
     - ``hclk`` domain
   * - func
     - 0
     - 0
     - ``clk_env``
     - ``clk_pri``
     - ``hclk``
   * - shift
     - 1
     - 1
     - ``tck``
     - ``tck``
     - ``tck``
   * - capture
     - 1
     - 0
     - two ``clk_env`` pulses per request
     - two ``clk_pri`` pulses per request
     - ``tck``

Eight scan chains connect ``scan_in[i]`` to ``scan_out[i]``, each inside one
domain, so no lockup latch is needed. Chains 0 to 2 are in ``clk_env``,
chains 3 to 6 in ``clk_pri`` and chain 7 in ``hclk``. Reset synchronizers and
the controllers' own registers are not on a chain. SRAM enables are forced
off while ``scan_en`` is high. The SRAM wrappers tie the BIST inputs off, so
the chip has no test access to the SRAMs.

A pattern runs as follows.

1. The resets are released and then held inactive, and ``test_mode`` is set
   to 1.
2. Shift: ``scan_en`` is 1 and ``tck`` runs at 40 ns (25 MHz). ``scan_in``
   and ``scan_out`` each get 10 ns of the period. A full load takes as many
   ``tck`` cycles as the longest chain. On the routed netlist of commit
   ``cfa8d02`` the scan shift simulation gave 1,448 shift clocks, which is the
   longest chain plus the 128 extra bits that it compares, so the longest
   chain holds 1,320 registers.
3. ``tck`` is held low while ``scan_en`` falls to 0.
4. Capture: one rising edge on exactly one of ``occ_env_fire`` and
   ``occ_pri_fire``. The request is synchronized into its controller's
   clock, which then opens its gate for exactly two functional pulses at
   the functional period (7.273 ns or 8.333 ns). ``tck`` clocks the ``hclk``
   registers in capture, so every ``tck`` edge given while ``scan_en`` is 0
   is a capture edge for them.
5. The request returns low, ``tck`` is held low while ``scan_en`` rises to
   1, and the next shift unloads the result while it loads the next pattern.

The tester must hold the following.

* ``rst_env_n``, ``rst_pri_n`` and ``hresetn`` inactive throughout
  ``test_mode``.
* ``tck`` low while ``scan_en`` changes.
* One capture request per pattern, so that no path between two domains is
  captured.
* The request high for the whole capture, and low again before the next
  pattern, since the controller acts on a rising edge.
* ``clk_env`` and ``clk_pri`` running at their periods through capture. In
  shift they may keep running, because the controllers keep them from the
  registers.

The controller pulse simulation on the routed netlist of commit ``cfa8d02``
gave two pulses in the fired domain and none in the other for every one of
its 8 patterns, and no ``tck`` edge at a fast-domain register in capture
(runs record, late clock leaves).

Power pins and grid
-------------------

The block has two supply nets, ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and
``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins ``VSS``. Signals route on
Metal1 to Metal5.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Use
   * - Metal1
     - horizontal
     - 0.44
     - 7.56
     - cell rails, with via stacks to TopMetal1
   * - Metal5, core
     - horizontal
     - 0.8
     - 52.92
     - ties the TopMetal1 straps together
   * - Metal5, over each SRAM
     - horizontal
     - 2.0
     - 20.0
     - picks up the SRAMs' Metal4 supply pins
   * - TopMetal1
     - vertical
     - 4.0
     - 75.6
     - block supply pins

* The supply pins are the TopMetal1 straps, 4.0 um wide with 4.0 um between
  the VDD and VSS strap of a pair, first offset 20 um from the core edge and
  running the full core height. Each rail has 20 pin shapes.
* The chip joins the straps from TopMetal2. Nothing of the block is drawn on
  TopMetal2, which is left free for the chip.
* The abstract marks every layer that the block uses, TopMetal1 included, as
  occupied, so the chip routes over the block on TopMetal2 only.

IR drop
-------

The static drop limit is 3% per rail, and it is the block's share. A drop in
the chip's grid adds to it.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - VDD
     - VSS
   * - whole sign-off run on the GDS of ``e053691`` (runs record, detailed
       routing and the first whole sign-off run)
     - static, fed at the 20 TopMetal1 pin shapes of each rail
     - 0.10%
     - 0.09%
   * - whole sign-off run on the GDS of ``cfa8d02`` (runs record, late clock
       leaves)
     - the same
     - passes, figure not recorded
     - passes, figure not recorded

Sign-off gave a power of 92.2 mW in the run of ``cfa8d02``.

What the block asks of the chip
-------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - func
     - shift
     - capture
   * - ``clk_env``
     - 7.273 ns from the down-converter, asynchronous
     - may run, not used
     - 7.273 ns, running
   * - ``clk_pri``
     - 8.333 ns from the chip clock generator, asynchronous
     - may run, not used
     - 8.333 ns, running
   * - ``hclk``
     - 16.667 ns from the fabric, asynchronous
     - may run, not used
     - may run, not used
   * - ``tck``
     - not used
     - 40 ns from the test controller
     - 40 ns, clocks the ``hclk`` registers
   * - ``test_mode``, ``scan_en``
     - 0, 0
     - 1, 1
     - 1, 0
   * - Resets
     - each alone in any order, ``hresetn`` released on an ``hclk`` edge
     - held inactive
     - held inactive
   * - Capture requests
     - no effect on the clocks
     - low, as in the controller pulse simulation
     - one rising edge on one request per pattern, held through capture
   * - Input drive
     - ``sg13g2_buf_4``
     - ``sg13g2_buf_4``
     - ``sg13g2_buf_4``
   * - Output load
     - 15 fF
     - 15 fF
     - 15 fF

Every mode's constraints assume this drive on every input and this load on
every output.

Hand-off views
--------------

``make views`` builds the views from the routed and repaired design into
``build/views``. It reads the final route extracted as sign-off extracts it
(``make final-extract``), with the slow and fast corners' wire capacitance
scaled by 1.12 and 0.88 as sign-off scales it, and writes each corner in a
session of its own.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - Timing models
     - ``pdw_slow.lib``, ``pdw_typ.lib``, ``pdw_fast.lib``
     - the functional mode at each corner, with propagated clocks, no clock
       source latency and no port drive (the chip gives its own)
   * - Abstract
     - ``pdw.lef``
     - outline, pins and every used layer marked occupied, from the typical
       session
   * - Netlist
     - ``pdw.v``
     - the routed netlist, from the typical session
   * - Layout
     - ``pdw.gds``
     - the finished GDS
   * - Pin table
     - ``west_pins.tsv``
     - the west-edge pin order as built (``make pin-order``)

The constraints for each mode are ``constraints/func.sdc``,
``constraints/shift.sdc`` and ``constraints/capture.sdc`` with the files
they read. They name the block's own cells, so they serve the block's
timing and not a boundary model. The SPEF of the final route is written per
corner by ``make final-extract`` beside the flow results
(``6_final_rcx_slow.spef``, ``6_final_rcx_typ.spef`` and
``6_final_rcx_fast.spef``), and is not copied into ``build/views``.

The views were last built from the route of commit ``cfa8d02`` (runs record,
late clock leaves).

Known weaknesses
----------------

* The block is not signed off on its current flow. The last whole sign-off run
  that ended ``SIGNOFF PASS`` is that of commit ``cfa8d02``. The whole run on
  the route of ``8eb3e7d`` used a bench that still expected the earlier width
  rule, so the bench, netlist simulation, mutant, coverage, power and IR
  checks failed on that rule, and the current bench was not run on that
  netlist. That route's die was 1,549.44 x 2,317.14 um, and the outline has
  been fixed at 1,543.68 x 2,309.58 um since.
* clk_pri skew is 0.610 ns at the slow corner in every mode on the route of
  ``8eb3e7d``, against 0.6 ns (pending list). On ``cfa8d02``, clk_pri met its
  insertion and skew targets by 0.014 and 0.017 ns only, and setup passed by
  0.035 ns.
* The insertion table and the views come from different runs (``8eb3e7d``
  and ``cfa8d02``) until the final run replaces both.
* Timing models exist for the functional mode only. Shift and capture have no
  model, and no boundary constraints are written for any mode.
* Queue head to trigger is 20 ``clk_pri`` cycles against 8 when two queued
  descriptors lie more than an interval apart across the deadline of several
  tracks (pending list). This is shown only with ``clk_pri`` stopped, and in
  operation it needs a backlog as long as an interval. A pulse as wide as the
  width limit gives 5 cycles wherever it starts.
* The kit's extra DRC decks are left out of sign-off, because the latch-up
  deck had not ended in two hours. On the GDS of ``e053691`` the other five
  extra decks found no error.
* The literal reading of ``hrdata`` after ``hclk`` register writes stays in
  the bench as a listed miss (verification notes, hrdata after hclk writes).
* Mutants 96 and 99 of the control draw survive, and neither changes
  anything visible at the pins.
* The repair after routing sizes and buffers on the extraction read at the
  start of each round, so the next round's extraction is the first to see
  its edits. Its late clock leaf estimate (0.14 ns a buffer, 0.2 ns per mm of
  wire) comes from one routed tree.
* Message numbers FLW 941, 953, 967 and 984 are each used by two scripts, and
  CI takes 34 to 41 minutes against the 20-minute aim.
