Integration notes
=================

Zibaldone-PDW is a hard block with eight SRAMs inside. These notes cover what
the chip needs to know to place it, clock it, power it and drive it. Port
behaviour and registers are in the interface specification.

Placement and pins
------------------

* The outline is a rectangle taller than wide (3:2), with the long west side
  facing the acquisition block. All wide interfaces leave on the west edge, in
  the acquisition block's order from south to north: samples, descriptor
  stream, triggers, AHB-Lite.
* ``clk_pri``, ``tck``, the three resets, ``test_mode``, ``scan_en``, the two
  capture requests and the scan ports sit on the south edge.
* Signal pins are on Metal3 (west) and Metal2 (south). Signals inside the
  block use Metal1 to Metal5, so the chip may route over it on TopMetal1 and
  TopMetal2 only where the block's TopMetal1 straps leave room.

Power
-----

* The block's grid is Metal1 rails, horizontal Metal5 straps and vertical
  TopMetal1 straps. Its supply pins are the TopMetal1 straps, which the chip
  joins from TopMetal2.
* The static IR-drop limit of 3% per rail is the block's share. A drop at the
  chip level adds to it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Note
   * - clk_env
     - 7.273 ns
     - down-converter
     - asynchronous to the others
   * - clk_pri
     - 8.333 ns
     - chip clock generator
     - asynchronous to the others
   * - hclk
     - 16.667 ns
     - fabric
     - asynchronous to the others
   * - tck
     - 40 ns
     - test controller
     - shift, and ``hclk`` registers in capture

The insertion delay from each clock pin through its controller is held to
2.7 ns, and the skew within each domain to 0.6 ns. The chip's clock tree
balances to the block's pins with those figures.

Test
----

* ``test_mode`` and ``scan_en`` select the mode (func 0/0, shift 1/1, capture
  1/0). ``tck`` must be low while ``scan_en`` changes.
* In capture, a rising edge on ``occ_env_fire`` or ``occ_pri_fire`` gives
  exactly two functional pulses in that domain. The test controller fires one
  controller per pattern, so crossings between domains are not exercised in
  capture.
* The resets must be held inactive in ``test_mode``.
* Eight scan chains, each inside one domain, connect ``scan_in[i]`` to
  ``scan_out[i]``.

Software
--------

* After reset every track is disabled and the front end is off. Software
  writes the thresholds and sets ``FE_CTRL.ENABLE``.
* A track is programmed by writing every slot of its pattern into one bank of
  the stagger SRAM, then the track registers, then ``TRK_CTRL`` with ENABLE
  and BANK set.
* To change a pattern, software writes the inactive bank and then flips
  ``TRK_CTRL.BANK``.
* Each access waits while it crosses into the target domain, and an access to
  a domain in reset returns ERROR. ``RESET_STATUS`` shows which domains are in
  reset.

Constraints and views
---------------------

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
