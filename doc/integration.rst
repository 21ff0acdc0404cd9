Integration notes
=================

Zibaldone-PDW is the pulse descriptor and PRI trigger block of the
acquisition ASIC, a flat hard macro in IHP SG13G2 with eight SRAMs in one
column on its east edge. It runs on four clocks (``clk_env``, ``clk_pri``,
``hclk`` and ``tck``) in three modes (func, shift and capture). The die is
1,543.68 um wide and 2,309.58 um tall, with a core of 1,523.52 x 2,286.90 um
set in from the die by 10.08 um on the west and east sides and 11.34 um on
the south and north sides. The floorplan script keeps this outline fixed, and
the routed runs of commits ``b096942`` and ``f8cf2a1`` have it.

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
  route of commit ``b096942``. The table of pins as built is one of the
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

.. list-table:: Insertion delay and skew per domain, mode and corner, on the route of commit ``f8cf2a1`` (runs record, clock tree at its cause)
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
     - 1.782
     - 1.947
     - 2.220
     - 0.437
     - met
   * - clk_env
     - func
     - ``clk_env``
     - fast
     - 0.771
     - 0.868
     - 1.041
     - 0.270
     - met
   * - clk_env
     - capture
     - ``clk_env``
     - slow
     - 1.782
     - 1.947
     - 2.220
     - 0.437
     - met
   * - clk_env
     - capture
     - ``clk_env``
     - fast
     - 0.771
     - 0.868
     - 1.041
     - 0.270
     - met
   * - clk_env
     - shift
     - ``tck``
     - slow
     - 1.649
     - 1.813
     - 2.086
     - 0.437
     - met
   * - clk_env
     - shift
     - ``tck``
     - fast
     - 0.715
     - 0.812
     - 0.985
     - 0.270
     - met
   * - clk_pri
     - func
     - ``clk_pri``
     - slow
     - 2.238
     - 2.384
     - 2.546
     - 0.308
     - met
   * - clk_pri
     - func
     - ``clk_pri``
     - fast
     - 0.978
     - 1.059
     - 1.159
     - 0.182
     - met
   * - clk_pri
     - capture
     - ``clk_pri``
     - slow
     - 2.238
     - 2.384
     - 2.546
     - 0.308
     - met
   * - clk_pri
     - capture
     - ``clk_pri``
     - fast
     - 0.978
     - 1.059
     - 1.159
     - 0.182
     - met
   * - clk_pri
     - shift
     - ``tck``
     - slow
     - 2.143
     - 2.289
     - 2.451
     - 0.308
     - met
   * - clk_pri
     - shift
     - ``tck``
     - fast
     - 0.936
     - 1.017
     - 1.117
     - 0.182
     - met
   * - hclk
     - func
     - ``hclk``
     - slow
     - 0.838
     - 0.852
     - 0.886
     - 0.048
     - met
   * - hclk
     - func
     - ``hclk``
     - fast
     - 0.370
     - 0.386
     - 0.403
     - 0.032
     - met
   * - hclk
     - capture
     - ``tck``
     - slow
     - 1.216
     - 1.230
     - 1.264
     - 0.048
     - met
   * - hclk
     - capture
     - ``tck``
     - fast
     - 0.564
     - 0.580
     - 0.597
     - 0.032
     - met
   * - hclk
     - shift
     - ``tck``
     - slow
     - 1.216
     - 1.230
     - 1.264
     - 0.048
     - met
   * - hclk
     - shift
     - ``tck``
     - fast
     - 0.564
     - 0.580
     - 0.597
     - 0.032
     - met

Every domain meets 2.7 ns of insertion and 0.6 ns of skew in every mode
and corner; the largest figures are clk_pri's 2.546 ns of insertion and
clk_env's 0.437 ns of skew, both at the slow corner. For the chip's clock balancing, the mean column is the latency from
which the port budgets count.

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
* ``rst_env_n`` and ``rst_pri_n`` must each stay low for the minimum time
  given in the specification (Resets), because the other domains and the
  queue's other side learn of them only through synchronizers.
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
on the RTL and on the routed netlist of commit ``b096942``.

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
   ``b096942`` the scan shift simulation gave 1,494 shift clocks, which is the
   longest chain plus the 128 extra bits that it compares, so the longest
   chain holds 1,366 registers.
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

The controller pulse simulation on the routed netlist of commit ``b096942``
gave two pulses in the fired domain and none in the other for every one of
its 8 patterns, and no ``tck`` edge at a fast-domain register in capture.
With delays annotated from the extraction at the slow and fast corners, it
gave two pulses at the functional period at every register outside the clock
gates in each of its 4 patterns (runs record, timed controller pulses).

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
* The abstract obstructs Metal1 to Metal5 over the whole block and carries
  the TopMetal1 straps as supply pins, so the chip routes over the block on
  TopMetal2 only.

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
   * - whole sign-off run on the GDS of ``b096942`` (runs record, route on
       the locked outline)
     - the same
     - 0.067% (0.80 mV), the worse rail
     - 
   * - whole sign-off run on the GDS of ``f8cf2a1`` (runs record, clock
       tree at its cause)
     - the same
     - 0.071% (0.86 mV), the worse rail
     - 

Sign-off gave a power of 67.3 mW in the run of ``b096942``, of which 32.1 mW
is in the clock network, and 67.8 mW, 32.6 mW in the clock network, in the
run of ``f8cf2a1``.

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
``constraints/shift.sdc`` and ``constraints/capture.sdc``. Port budgets count
from the mean clock arrival at the port registers. ``make -j4 views`` writes
the hand-off views from the routed database into ``build/views``, and
``views/`` keeps the text views of the routed run named in the runs record
(hand-off views). Another run's results folder is read with
``VIEWS_RESULTS=folder VIEWS_COMMIT=commit``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written by
   * - ``pdw_MODE_CORNER.lib``
     - timing model of func, shift or capture at the slow, typ or fast corner
     - ``scripts/views.tcl``
   * - ``pdw_MODE.sdc``
     - boundary constraints of the mode
     - ``scripts/boundary_sdc.tcl``
   * - ``pdw.lef``
     - abstract
     - ``scripts/abstract.tcl``
   * - ``pdw_pins.tsv``
     - every pin's group, edge, layer and place, west edge south to north,
       then the south edge west to east
     - ``scripts/pin_order.tcl``
   * - ``pdw.gds``, ``pdw.v``, ``pdw_CORNER.spef``
     - layout, netlist and extraction, in ``build/views`` only
     - copies of the run's files

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session that holds its corner alone,
on the final route and the extraction of that corner (``make
final-extract``). With several corners loaded, a view takes the slow
corner's clock-to-output at the fast one. Each clock pin carries the mode's
insertion delay as the earliest and latest clock tree path, each input its
setup and hold (recovery and removal where it reaches a reset pin) against
its clock pin, and each output its clock-to-output delay against load. The
cell carries area and leakage, and a comment at the top of the file names
the mode, corner, database, extraction and commit.

* Derates. ``write_timing_model`` leaves ``set_timing_derate`` out of every
  figure, and a user's ``-cell_delay`` and ``-net_delay`` derates reach the
  model's delay arcs but not its check arcs. The delay arcs are therefore
  written without derate, and the boundary SDC's 5% derate applies to them
  once. Each check value is taken again from the worst derated path of its
  pin, so the check arcs carry the derate themselves. A ``-cell_check``
  derate must not be added.
* Drive. The SDC's port drive is left out while the model is written, since
  ``write_timing_model`` would count it into every arc. Each input is
  characterized at the slew that ``sg13g2_buf_4`` gives it in the flat
  design, and the integrating design times its own driver into the pin.
* Bounds without latency. Inputs and outputs bounded by ``set_max_delay
  -ignore_clock_latency`` (resets, capture requests, scan ports in func mode)
  have arcs without the clock latency, as the bound counts none.

Boundary SDC
~~~~~~~~~~~~

The boundary SDC of a mode holds the clocks, uncertainty, derates, case
analysis on ``test_mode`` and ``scan_en``, port drive and load, port budgets,
the bounds between the asynchronous clocks and the bounds on ports, with the
comments of the mode's own files. The flat SDC counts a budget from the
register nearest the mean clock arrival. That register is inside the model,
so the boundary SDC adds its latest (``-max``) or earliest (``-min``) clock
arrival to an input delay and subtracts it from an output delay. The
arrivals differ by corner: ``pdw_corner`` must be set to ``slow``, ``typ``
or ``fast`` before the file is read.

Commands that name cells inside the block are left out, and each file lists
them at its end: the ``set_disable_timing`` on the clock muxes, which cuts
their unselected inputs and lies inside the model, and the bound on the queue
write pointer's synchronizer, a crossing that never reaches a port. The
models were written with both in force.

Abstract
~~~~~~~~

``write_abstract_lef -bloat_occupied_layers`` gives every signal pin, the
supply straps as ``VDD`` and ``VSS`` pins on TopMetal1, and one obstruction
a layer from Metal1 to TopMetal1. The TopMetal1 obstruction covers the
supply pins too, which would keep the chip's TopMetal2 grid from joining
them, so ``scripts/abstract.tcl`` removes it once it finds no TopMetal1
shape outside the supply nets. It then checks that every port is a pin,
that Metal1 to Metal5 are obstructed, that both supplies are on TopMetal1 and
that nothing is on TopMetal2.

Checks on the views
~~~~~~~~~~~~~~~~~~~

* ``make model-check`` reads each model into OpenSTA, holds it in a wrapper
  at its pins, times the wrapper with the mode's boundary SDC as sign-off
  times the flat design, and compares every port's setup and hold slack with
  the flat design's at the same corner and extraction. It prints ``MODEL
  CHECK PASS`` or ``MODEL CHECK FAIL`` per mode and corner and fails on any
  port off by more than 25 ps, or constrained on one side only. With the
  port drive left out on both sides every slack agrees within 5 ps. The
  drive sees a model pin as a lumped capacitance, which on the 0.2 pF
  ``hwdata[18]``, ``hwdata[19]`` and ``hwdata[25]`` nets costs up to 37.6 ps
  at the slow corner, where the check fails (runs record, hand-off views).
  ``make model-check-fault`` drops the setup arc of ``smp_data[5]`` from a
  copy of the functional slow model, and the check must fail on it.
* ``make pin-order`` holds the pin table to the order above, and ``make
  pin-order-fault`` swaps ``smp_data[3]`` and ``smp_data[4]`` in a copy of
  the database, which must fail it.
* ``make release-record`` prints the SHA-256 and size of the GDS, netlist and
  SPEF files in ``build/views``.

Known weaknesses
----------------

* On the route of ``f8cf2a1`` setup passes sign-off by 0.0055 ns, on the
  queue head register's broadcast into ``u_select``, and hold by 0.0074 ns
  in shift at ``scan_in[5]`` (+0.031 ns in func and capture). The chip's own
  changes near the block's ports should keep that hold margin.
* The timing models hold each pin as one lumped capacitance; they agree with
  the flat design within 5.3 ps on the route of ``f8cf2a1``, in every mode
  and corner.
* Queue head to trigger is 20, 29 and 32 ``clk_pri`` cycles against 8 when
  a queue backlog leaves seven tracks owing two, three and four deadlines
  (pending list). This is shown only with ``clk_pri`` stopped, and in
  operation it needs a backlog as long as an interval. A pulse as wide as the
  width limit gives 5 cycles wherever it starts. The capture memory's
  pre-trigger depth should allow for the longer latency.
* The kit's extra DRC decks are left out of sign-off, because the latch-up
  deck had not ended in two hours. On the GDS of ``e053691`` the other five
  extra decks found no error. They were not run on the GDS of ``f8cf2a1``.
* The literal reading of ``hrdata`` after ``hclk`` register writes stays in
  the bench as a listed miss (verification notes, hrdata after hclk writes).
* Mutants 96 and 99 of the control draw survive, and neither changes
  anything visible at the pins.
* The timed pulse simulation counts the gated clk_pri registers with their
  gates forced open, runs the SRAMs at zero delay and makes no setup or hold
  check.
* The abstract's obstructions on Metal1 to Metal5 cover the pin shapes. How a
  chip router treats that was not checked.
