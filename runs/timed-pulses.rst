Timed controller pulses
=======================

The zero-delay check (``make occ-pulses``) could not show that the pulses
still come out right once the clock trees, the controllers and the wires have
their real delays. ``make pulse-sim`` runs the same kind of check on the
routed, scan-inserted netlist with SDF delays from OpenSTA on the extraction
of the route, at the slow and the fast corner (own checks notes, timed
controller pulses).

The figures below come from the routed run of commit ``b096942``, read in
its own build folder: ``6_final.odb`` with ``6_final_rcx_slow.spef`` and
``6_final_rcx_fast.spef``, written as ``make final-extract`` writes them. The check was first
run on the detailed route of the same run before its repair rounds
(``5_4_eco0.odb`` with its extraction by ``flow/eco_extract.tcl``), and both
are listed. The checks were made at commit ``e3c833e`` of this branch, whose
scripts the record's commit leaves unchanged.

First attempts
--------------

The first try read the whole SDF file with one ``$sdf_annotate`` call. On the
floorplan database, 2,000 cell entries took 13 s and 2,000 wire entries 121 s
beyond loading, which gives some 3 hours a corner for the routed netlist, and
it printed lines such as::

    Error: Could not find net. Did you run iverilog with '-ginterconnect'?
    SDF ERROR: fp_slow_flat.sdf:17: Could not find intermodpath!

Reading the Icarus sources and small cases gave these causes:

.. list-table::
   :header-rows: 1

   * - Cause
     - Effect
     - Entries (slow SDF of ``5_4_eco0.odb``)
   * - Icarus splits instance names on every dot, and the flat names contain
       them (``u_clk.u_occ_env.u_mux.u_cell``)
     - the cell or pin is not found
     - 9,699 of 78,778 cells, 70,329 of 188,772 wires
   * - each instance and pin is found by a linear search of the top scope
     - hours per corner
     - every entry
   * - bus bits in ``IOPATH`` ports
     - syntax error in the cell entry
     - 448, all on SRAMs
   * - wires to output ports and from undriven input ports
     - ``Could not find net``
     - 221 to outputs
   * - ``COND`` entries
     - not applied, with no message unless ``-sdf-warn``
     - 86,614
   * - OpenSTA writes ``min::max`` with no typical value, and Icarus takes the
       typical one by default
     - every delay stays at zero with no message
     - every entry
   * - the kit's models have ``timescale 1ns/10ps``
     - each delay rounded to 10 ps
     - every entry
   * - Icarus drops an edge-sensitive path behind ``ifnone``
       (``sorry: ifnone with an edge-sensitive path is not supported``)
     - a flop whose scan enable is unknown switches with no delay
     - the kit's flops, muxes and complex gates

An earlier attempt counted about 200 nets not found and about 1,230
``vpi_scan NULL`` messages. The second message did not appear. The 221 wires
to output ports match the first count.

The fix writes one SDF file per cell, annotated with the cell as its scope,
turns each wire entry into a delay cell in front of its load pin, and
compiles with ``-Tmax`` (slow) or ``-Tmin`` (fast). A model copy keeps each
``ifnone`` path as a plain path, uses 1 ps precision and adds no clock to Q
delay.

.. list-table::
   :header-rows: 1

   * - Annotation, slow corner, ``6_final.odb``
     - One SDF file
     - One file per cell
   * - Time to annotate
     - about 3 hours (estimated from samples)
     - under a minute
   * - Cells annotated
     - not run in full
     - 79,114 of 79,122 (the rest are SRAMs with bus-bit entries only)
   * - ``IOPATH`` entries
     - not run in full
     - 158,615 written, 0 Icarus messages, 448 SRAM entries left out
   * - Wire entries
     - not run in full
     - 129,710 delay cells, 59,239 zero, 221 to output ports left out, 0
       unresolved

At the fast corner there are 132,126 delay cells and 56,823 zero wires.
OpenSTA reports 599 drivers without parasitics in each session. On
``5_4_eco0.odb`` they were listed: 442 outputs of the tree builder's dummy load
cells, 129 unused SRAM outputs and 25 unread inputs, none of which drives
a load, and the outputs of 3 placement buffers, which were not looked into.

On the placed database (``3_place.odb`` of the same run) the check fails, as
it should. Without a clock tree the controller mux drives every register of
its domain, the SDF gives it 64 to 70 ns at the slow corner, and no pulse
gets through. The clock tree database (``4_cts.odb``, placement parasitics)
passed at both corners.

Results
-------

``make pulse-sim`` with ``PULSE_DB`` and ``PULSE_SPEF_slow``,
``PULSE_SPEF_fast`` set to the final files::

    pattern 0, clk_env: 2 pulses 7.273 ns apart at the pin, latency 1.794 to 2.195 ns, width 3.659 to 3.678 ns; 0 registers with a wrong count, 0 with a wrong spacing, 0 short or long pulses, 0 stray, 0 from tck, 0 unknown (0 gated)
    pattern 1, clk_pri: 2 pulses 8.333 ns apart at the pin, latency 1.932 to 2.353 ns, width 4.186 to 4.207 ns; 0 registers with a wrong count, 0 with a wrong spacing, 0 short or long pulses, 0 stray, 0 from tck, 0 unknown (0 gated)
    pattern 1, tck: latency 1.221 to 2.418 ns in shift, 1.221 to 1.277 ns at the hclk registers in capture
    TIMED PULSES PASS: 4 patterns, two functional pulses each, no tck edge in capture
    ...
    PULSE SIM PASS: slow fast

.. list-table::
   :header-rows: 1

   * - Database
     - Corner
     - Controller
     - Pulses per pattern
     - Spacing (ns)
     - Latency from the pin (ns)
     - Width at the registers (ns)
   * - ``6_final.odb``
     - slow
     - clk_env (3,625 registers)
     - 2, 2
     - 7.273
     - 1.794 to 2.195
     - 3.659 to 3.678
   * - ``6_final.odb``
     - slow
     - clk_pri (4,298 registers outside a gate)
     - 2, 2
     - 8.333
     - 1.932 to 2.353
     - 4.186 to 4.207
   * - ``6_final.odb``
     - fast
     - clk_env
     - 2, 2
     - 7.273
     - 0.778 to 1.027
     - 3.653 to 3.661
   * - ``6_final.odb``
     - fast
     - clk_pri
     - 2, 2
     - 8.333
     - 0.860 to 1.075
     - 4.185 to 4.194
   * - ``5_4_eco0.odb``
     - slow
     - clk_env, clk_pri
     - 2, 2
     - 7.273, 8.333
     - 1.794 to 2.191, 1.932 to 2.354
     - 3.657 to 3.678, 4.186 to 4.209
   * - ``5_4_eco0.odb``
     - fast
     - clk_env, clk_pri
     - 2, 2
     - 7.273, 8.333
     - 0.778 to 1.024, 0.856 to 1.076
     - 3.653 to 3.661, 4.187 to 4.195

The spacing is the same within 10 ps at every register. The pins are driven
with 3.636 ns and 4.166 ns of high time. In every pattern the other fast
domain saw no edge, every register saw exactly the three tck edges of shift,
the hclk registers saw only tck in capture, and no register outside a clock
gate saw an unknown edge. Both corners together took 4 minutes and 1.5 GB
each.

The same session reports the clock latency in OpenSTA after writing the SDF
file. The latest clk_env register, ``u_queue.write_gray[6]``, reads 2.197 ns
at the slow corner and 1.028 ns at the fast corner (late values), against
2.195 ns and 1.027 ns (early values at the fast corner) in the simulation, so
the clock paths are annotated in full.

Pictures: ``runs/pulses/slow.png`` and ``runs/pulses/fast.png``, one pattern
of each controller, made by ``make pulse-picture``.

Bad inputs
----------

``make pulse-sim-fault`` on the final files plants an OR of ``window[0]`` and
the capture request into the clk_env gate enable::

    [INFO FLW-1451] Planted: the clk_env gate enable reads window[0] or the capture request.
    pattern 0, clk_env: 3 pulses; 3625 registers with a wrong count, 0 with a wrong spacing, 0 short or long pulses, 0 stray, 0 from tck, 0 unknown (0 gated)
    PULSE SIM FAULT PASS: the third clk_env pulse was found

By hand, the clk_env mux select was also tied to ``test_mode`` in the slow
netlist of ``5_4_eco0.odb``, so that tck passes in capture. The check failed in all four
patterns, with about 10,800 edges from tck at the clk_env registers in each.
That case has no make target.

Gated registers
---------------

The four patterns above leave the nine functional clock gates where reset and
the unloaded chains put them, so the 1,192 clk_pri registers behind them saw
no pulse in pattern 1 and 133 unknown edges in pattern 3. Two more patterns
(4 and 5) now force the gates' enables high and hold those registers to
exactly two pulses. ``make pulse-sim`` at commit ``10ef5da`` on the clean
rebuild of the route of ``b096942`` (whose databases equal the recorded run's
byte for byte, runs record, close route)::

    [INFO FLW-0961] Clock monitors: 3625 clk_env, 5490 clk_pri, 119 hclk registers (1192 behind 9 functional clock gates), 10 on raw clocks.
    pattern 5 (gates open), clk_pri: 2 pulses 8.333 ns apart at the pin, latency 1.932 to 2.536 ns, width 4.145 to 4.207 ns; 0 registers with a wrong count, 0 with a wrong spacing, 0 short or long pulses, 0 stray, 0 from tck, 0 unknown (0 gated)
    TIMED PULSES PASS: 6 patterns, two functional pulses each, no tck edge in capture; 9 functional gates forced open from pattern 4

At the fast corner pattern 5 reads a latency of 0.860 to 1.136 ns and a
width of 4.164 to 4.194 ns. The gated registers are the latest of the domain
(2.536 ns against 2.353 ns outside the gates), in line with the 2.538 ns
insertion of the clock report. ``make pulse-sim-gates-fault`` leaves the gates
shut in patterns 4 and 5 and fails as it should::

    pattern 5 (gates open), clk_pri: 2 pulses 8.333 ns apart at the pin, latency 1.932 to 2.353 ns, width 4.186 to 4.207 ns; 1192 registers with a wrong count, ...
    PULSE SIM GATES FAULT PASS: the gated registers without pulses were found

Not checked
-----------

* The SRAMs run at zero delay: their functional models have no paths, and
  their 448 bus-bit entries are left out.
* ``COND`` entries are left out, so each arc takes its plain entry. On the
  data logic that differs by up to 0.513 ns (slow) and 0.159 ns (fast). The
  clock buffers, the controller gates and the mux inputs have no ``COND``
  entries.
* No setup or hold check: Icarus has none.
* The gate enables themselves are forced, so the latches inside the gates
  are timed only with the enable held high.
* A tck edge that leaks in capture inside the window of a functional edge is
  counted as a third pulse, not as a tck edge.
