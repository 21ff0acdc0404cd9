Hand-off views
==============

The views in ``views/`` are those of the route of commit ``f8cf2a1`` (runs
record, clock tree at its cause), built by ``make -j4 views`` in that run's
build folder at commit ``f008b30``, whose flow inputs are those of
``f8cf2a1`` (it adds only the clock report by branch), so their headers name
``f008b30``. ``make model-check`` passes on them in every mode and corner,
within 5.3 ps. The text below is about the first views, built from the
routed run of commit ``b096942`` (``6_final.odb`` and its extraction per
corner, ``6_final_rcx_CORNER.spef``), read from that run's results folder
with ``VIEWS_RESULTS``. The scripts were first tried on the same run's global
route (``5_1_grt.odb`` with parasitics estimated from the global routes),
which is where most of the causes below were found.

An earlier attempt at a model check found 874 of 878 port slacks more than
20 ps off, about 70 ps in setup and 60 ps in hold, and no cause. The model
and the flat design were then taken apart one difference at a time.

Causes and fixes
----------------

* Derates. ``write_timing_model`` writes the same figures with and without
  ``set_timing_derate``, whether the derate is global, on instances or on
  library cells. A user's ``-cell_delay`` derate reaches the model's delay
  arcs but not its check arcs, so the check arcs lacked 5% of the data path
  and the capture latency, about 0.15 ns at the slow corner. Each check value
  is now taken from the worst derated path of its pin (``scripts/views.tcl``),
  and the delay arcs stay without derate.
* Budget reference. The flat SDC counts each budget from the register
  nearest the mean arrival (``-reference_pin``). OpenSTA takes that
  register's latest arrival for ``-max`` and its earliest for ``-min``, for
  inputs and outputs alike, and gives no reconvergence credit between it and
  the register on the path. The boundary SDC adds that arrival to input
  delays and subtracts it from output delays, per corner. Adding it to the
  outputs too had put them 4.8 ns off.
* Input slew. Without the drive, the model's inputs and clock pins saw an
  ideal edge, and the first clock buffers ran faster than in the flat design:
  outputs 34 ps early. The model is now written at the slew that the drive
  gives each input in the flat design.
* Bounds without latency. Outputs bounded by ``set_max_delay
  -ignore_clock_latency`` (``scan_out`` in func and capture) are timed from
  their register, so their arcs lose the launch latency (2.5 ns off before).
  Such a bound also ignores the budget reference of the output delay, which
  the boundary SDC takes off, so those arcs gain it back, divided by the
  late derate that the user applies again (1.36 ns, then 64 ps off before).
  Hold arcs that the mode cuts (capture, ``scan_in`` into clk_pri) are left
  out.
* Drive. What stays is the port drive itself. The boundary SDC's
  ``sg13g2_buf_4`` sees a model pin as one lumped capacitance, the total of
  the port net (0.21 pF on ``hwdata[18]``), and the flat design's drive sees
  the routed wire, whose resistance hides part of it. With the drive left
  out on both sides (a trial of func at the slow corner, not a make target),
  all 818 slacks agree within 5.0 ps and those three nets within 0.1 ps.

Model check on the final route
------------------------------

``make model-check``, tolerance 25 ps; deviation is the model's slack less
the flat design's.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Result
     - Largest deviation
     - Largest elsewhere
   * - func
     - slow
     - FAIL, 6 of 818
     - -36.1 ps setup ``hwdata[25]``, 34.8 ps hold ``hwdata[18]``
     - -5.3 ps ``hwdata[26]``
   * - func
     - typ
     - FAIL, 2 of 818
     - -29.3 ps setup ``hwdata[18]``
     - 4.8 ps ``hrdata[8]``
   * - func
     - fast
     - PASS
     - -21.5 ps setup ``hwdata[19]``
     - 4.1 ps ``scan_out[6]``
   * - shift
     - slow
     - FAIL, 6 of 836
     - -37.6 ps setup ``hwdata[25]``, 36.5 ps hold ``hwdata[18]``
     - -6.9 ps ``hwdata[26]``
   * - shift
     - typ
     - FAIL, 4 of 836
     - -30.3 ps setup ``hwdata[18]``
     - -5.2 ps ``hwdata[26]``
   * - shift
     - fast
     - PASS
     - -21.5 ps setup ``hwdata[19]``
     - 3.8 ps ``dsc_data[28]``
   * - capture
     - slow
     - FAIL, 6 of 820
     - -37.6 ps setup ``hwdata[25]``, 36.5 ps hold ``hwdata[18]``
     - -6.8 ps ``hwdata[26]``
   * - capture
     - typ
     - FAIL, 4 of 820
     - -30.3 ps setup ``hwdata[18]``
     - -5.3 ps ``hwdata[26]``
   * - capture
     - fast
     - PASS
     - -21.5 ps setup ``hwdata[19]``
     - 4.1 ps ``scan_out[6]``

Every miss is on ``hwdata[18]``, ``hwdata[19]`` or ``hwdata[25]``. The
tolerance of 25 ps was set from the global route, where these nets moved by
up to 22 ps; the routed nets move by up to 37.6 ps, and the tolerance was
not raised. At these three pins the model reads hold up to 36.5 ps better
than the flat design, so a chip timed with the model is optimistic there.
The fix belongs to the design: a buffer beside each of these pins would
leave a small pin capacitance and put the long wire inside the block.

``make model-check-fault`` (setup arc of ``smp_data[5]`` dropped) reports
``smp_data[5] setup: flat 2.7982, model INF`` and fails, and ``make
pin-order-fault`` (``smp_data[3]`` and ``smp_data[4]`` swapped) fails with
``smp_data[3] lies north of a higher bit``. ``make pin-order`` passes: 425
west-edge pins in the required order and 25 south-edge pins in the listed
order. The abstract check passes with 452 pins.

What was not run
----------------

``signoff run`` was not run on these views, so the ``[[rebuilt]]`` entries
have not been judged yet. ``make views`` from a clean checkout was not run;
every view was built from another checkout's results folder. Shift-mode flat
sessions with a path search for each port did not end in 30 minutes, and the
search was replaced by reading a required time of 0 as unconstrained, on
both sides of the check. The models of func and capture were built with the
earlier search; the rule gives the same ports as unconstrained.

Release record of ``build/views`` (``make release-record``)::

    7c566e7476d40e4a83b15b9d126ae95ba3ecc5b539d0d626dbd53a2ef6010e9f     115084070  pdw.gds
    2b28f5ea3a55073305c9eeb2164c1899598588c754d113bb0d6325f5878622f3      10959404  pdw.v
    63999495b7e6a7dd0e509e72b878a4d72e97d96d17974e1a9f585c2eee84f093      94645347  pdw_slow.spef
    f7850b09c18ede28aa91bc1cc079ed499a31c74ce5d979151d12c7325b3f3b63      94645344  pdw_typ.spef
    443867a2f5b2d161dc23ecd373984587e77fd1ee91464b168a673b1f983eaa45      94645347  pdw_fast.spef
