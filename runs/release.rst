Release 1.0
===========

Release 1.0 is the route of commit ``b096942`` (runs record, route on the
locked outline), with the hand-off views, the pulse simulation and the notes
of the later commits, none of which changes a flow input.

How the release run was made
----------------------------

* A clean clone of ``b096942`` was built into an empty build folder with
  ``make finish`` at the thread counts of ``flow/flow.mk``. Its databases
  and netlist are byte for byte those of the recorded run (runs record,
  route on the locked outline, section Rebuild from nothing).
* The clone was then moved to commit ``0e04d3a``. No stage input differs
  between the two commits, so every flow stage kept its hash and was not run
  again. The build folder was therefore not empty at the release commit.
* ``make release VIEWS_COMMIT=b096942`` built the views, the own checks on
  the final netlist and the timed pulse check, and ran ``signoff run
  signoff/pdw.toml --release``. The model check and the release record were
  then run by hand four at a time (``make -j4 model-check``, ``make
  release-record``), which ``make release`` now does itself since
  ``1079b8b``.

The tool's closing lines::

   PASS  rebuilt      14 of 14 items passed, 2 s
   PASS  slack        63 of 63 items passed, 393 s
   PASS  drc          3 of 3 items passed, 944 s
   PASS  lvs          13 of 13 items passed, 951 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pdw: 31 passed; not applicable: frozen, levels, faults

``rebuilt`` compared the nine timing models, the three boundary SDC files,
the abstract and the pin table in ``views/`` with those just built, and
``record`` held the run's figures within 2% of ``runs/signoff.csv``.

Own checks in the same run: ``SCAN SHIFT PASS: 8 chains, 1494 shift
clocks``, two capture edges per controller in each of its four patterns at
zero delay, ``XCHECK PASS`` on the RTL and the netlist, and ``PULSE SIM PASS:
slow fast``.

Model check
-----------

``make -j4 model-check`` on the release build, tolerance 25 ps, deviation
the model's slack less the flat design's::

   MODEL CHECK FAIL func slow: 6 of 818 port slacks, largest deviation setup -36.1 ps (hwdata[25]), hold 34.8 ps (hwdata[18])
   MODEL CHECK FAIL func typ: 2 of 818 port slacks, largest deviation setup -29.3 ps (hwdata[18]), hold 24.3 ps (hwdata[19])
   MODEL CHECK FAIL func fast: 1 of 818 port slacks, largest deviation setup -21.5 ps (hwdata[19]), hold 17.8 ps (hwdata[19])
   MODEL CHECK FAIL shift slow: 6 of 836 port slacks, largest deviation setup -37.6 ps (hwdata[25]), hold 36.5 ps (hwdata[18])
   MODEL CHECK FAIL shift typ: 4 of 836 port slacks, largest deviation setup -30.3 ps (hwdata[18]), hold 25.3 ps (hwdata[19])
   MODEL CHECK PASS shift fast: 836 port slacks, largest deviation setup -21.5 ps (hwdata[19]), hold 17.7 ps (hwdata[19])
   MODEL CHECK FAIL capture slow: 6 of 820 port slacks, largest deviation setup -37.6 ps (hwdata[25]), hold 36.5 ps (hwdata[18])
   MODEL CHECK FAIL capture typ: 4 of 820 port slacks, largest deviation setup -30.3 ps (hwdata[18]), hold 25.3 ps (hwdata[19])
   MODEL CHECK PASS capture fast: 820 port slacks, largest deviation setup -21.5 ps (hwdata[19]), hold 17.7 ps (hwdata[19])

The slow and typical misses are those of the hand-off views record, on
``hwdata[18]``, ``hwdata[19]`` and ``hwdata[25]``. The func fast miss is new
to this run: ``hwdata[27] hold: flat INF, model 0.364204``. The flat table
of this run was written with the rule that reads a required time of exactly
0 as no check, which the earlier func tables did not use, and the flat side
found no hold check at that pin. Whether the flat reading or the model is
right there was not looked into, and the miss stays open with the others.

Open items
----------

Each stands in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - clk_pri skew
     - 0.605 ns against 0.6 ns, slow corner, every mode
     - the channel branches and the far leaves of the register tree; three
       tree structures missed at the tree stage
   * - queue head to trigger, window end
     - 20 clk_pri cycles against 8
     - two queued descriptors more than an interval apart across the
       deadline of several tracks
   * - model check on ``hwdata[18]``, ``hwdata[19]`` and ``hwdata[25]``
     - up to 37.6 ps against a 25 ps tolerance, slow and typical corners
     - the port drive sees a lumped 0.21 pF on the model pin
   * - model check on ``hwdata[27]``, func mode, fast corner
     - hold checked on the model (0.364 ns) and not found on the flat side
     - not looked into

Stage times
-----------

Wall-clock minutes of the clean build, which shared the machine with the
recorded run of the same commit and ran at a lower priority.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 1.1
   * - floorplan
     - 0.4
   * - placement
     - 9.0
   * - placement checks
     - 4.8
   * - clock tree
     - 5.2
   * - global route
     - 16.6
   * - detailed route and fill
     - 56.1
   * - four repair rounds
     - 53.8
   * - finishing and GDS
     - 3.5
   * - ``make final-extract clock-report``
     - 3.0
   * - views (one model pair at a time), own checks, pulse check and the
       release sign-off run
     - 55
   * - ``make -j4 model-check``
     - 8.5

View checksums
--------------

``make release-record`` on the release build::

   befa68a5d6164c805dae76c848027c50161bf10ba24685addcfe051905535966     115084070  pdw.gds
   2b28f5ea3a55073305c9eeb2164c1899598588c754d113bb0d6325f5878622f3      10959404  pdw.v
   543c646640e6be9ad994e9dbdbd6ce7d6dc0dde7b2810f88d2bbf8f2dbe84302      94645347  pdw_slow.spef
   7384c8e59cb9f0cbd937e0520f602def1fb1a18641dc9c07cd3195dd6dbbd928      94645344  pdw_typ.spef
   7b30e155555f33a27f89b85558b27563271c9f12e04b447bb983b70e74523237      94645347  pdw_fast.spef

The netlist's checksum equals that of the recorded run (runs record,
hand-off views). The GDS and the SPEF files differ from it only in their
time stamps and date lines, as in the rebuild from nothing.
