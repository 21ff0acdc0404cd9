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
from the mean clock arrival at the port registers. ``make views`` writes the
hand-off views from the routed database into ``build/views``:

* ``pdw_slow.lib``, ``pdw_typ.lib`` and ``pdw_fast.lib``, timing models of
  the functional mode on the final route extracted as sign-off extracts it,
  with the slow and fast corners' wire capacitance scaled by 1.12 and 0.88 as
  sign-off scales it (``make final-extract``), each written in a session
  with its corner alone, without port drive (the integrating design gives
  its own),
* ``pdw.lef``, the abstract, and ``pdw.v``, the netlist,
* ``pdw.gds`` and ``west_pins.tsv``, the west-edge pin order as built.

The views were last built from the routed and repaired design of the run of
commit ``cfa8d02``, which passes the whole sign-off run and meets the clock
insertion and skew targets (clk_pri 2.686 ns from the pin at the slow
corner). The SPEF of the final design is written
by the flow (``6_final.spef``, and ``6_final_rcx_*.spef`` per corner) and by
the sign-off run.
