Release 1.1
===========

Release 1.1 is the route of commit ``f8cf2a1`` (runs record, clock tree at
its cause), with the hand-off views, the pulse simulation and the notes up to
commit ``1ef99d9``. No flow stage input differs between the two commits.

How the release run was made
----------------------------

* ``git clone`` of the repository at ``f8cf2a1`` into a new folder, with
  ``build`` linked to a new, empty folder, and ``make finish`` at the pinned
  thread counts (124 minutes). This is the rebuild from nothing of the clock
  tree record, whose databases and netlist equal the recorded run's byte for
  byte.
* ``git checkout 1ef99d9`` in the same clone, which left the working tree
  clean, and ``make release`` there (43 minutes). Every flow stage's input
  hash was unchanged, so ``make`` kept the routed database and went on with
  the final extraction, the clock report, the views, the own checks on the
  final netlist, the timed pulse check, ``signoff run signoff/pdw.toml
  --release``, the model check and ``release-record``. The model headers
  name ``1ef99d9``.
* The machine was shared with a second flow run during the release run.

The tool's closing lines::

   PASS  rebuilt      14 of 14 items passed, 1 s
   PASS  slack        63 of 63 items passed, 408 s
   PASS  mutants      2 of 2 items passed, 768 s
   PASS  drc          3 of 3 items passed, 892 s
   PASS  lvs          13 of 13 items passed, 899 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pdw: 31 passed; not applicable: frozen, levels, faults

Own checks in the same run: ``SCAN SHIFT PASS: 8 chains, 1494 shift
clocks``, ``OCC PULSES PASS: 8 patterns, two functional pulses each, no tck
edge in capture``, ``XCHECK PASS`` on the RTL and the netlist, and ``PULSE
SIM PASS: slow fast``. The model check passed in every mode and corner, the
largest deviation 5.3 ps (func slow, hold, ``hrdata[8]``) against the 25 ps
tolerance.

Checksums from ``make release-record`` (SHA-256, bytes)::

   fdb3bfb0e4cf2a1443e20ac4c297b3aca90af42abe2697825e2ba48e0572fdbc     115273176  pdw.gds
   bc5a60e93337dee09cdf6e7b6be7033a75009bc774126e345d255aef36d0c9b7      10974346  pdw.v
   6962e5bf3c17581d945c6e8b0bf9bd233fad0c01e62ee6645d0934d83877db02      94709324  pdw_slow.spef
   8a2d0e96bc210288217d06a45514ece900c44ed621f7bc7fdf6383a3d8d2bc93      94709321  pdw_typ.spef
   820ed2aa1f49b55da88be841521a1b5533c122c2b96f2bba5bc7ba234c0a5bae      94709324  pdw_fast.spef

The GDS holds the date of its writing, so its checksum belongs to this build
alone.

Release 1.0
===========

Release 1.0 is the route of commit ``b096942`` (runs record, route on the
locked outline), built again from nothing at commit ``1e507f3`` with the
hand-off views, the pulse simulation and the notes of the later commits. No
flow stage input differs between the two commits, and the rebuilt databases
and netlist equal the recorded run's byte for byte.

How the release run was made
----------------------------

* ``git clone`` of the repository at ``1e507f3`` into a new folder, with
  ``build`` linked to a new, empty folder.
* ``make release VIEWS_COMMIT=b096942`` at the thread counts of
  ``flow/flow.mk`` and the ``Makefile``. It built the flow from synthesis to
  GDS, the extraction and clock report, the views, the own checks on the
  final netlist and the timed pulse check, then ran ``signoff run
  signoff/pdw.toml --release`` and the model check. ``VIEWS_COMMIT`` names
  the commit whose route the model headers give, which is the route that
  ``views/`` holds.
* The model check fails on the open items below, so ``make`` stopped before
  ``release-record``, which was then run by hand in the same build.
* The machine was shared with a second route during the whole run.

The databases ``5_4_eco4.odb`` and ``6_final.odb``, the final DEF and the
netlist have the same SHA-256 as those of the earlier rebuild of
``b096942`` (runs record, route on the locked outline, section Rebuild from
nothing), and the clock report gives the same figures (clk_pri 2.538 ns and
0.605 ns, slow).

The tool's closing lines::

   PASS  rebuilt      14 of 14 items passed, 2 s
   PASS  slack        63 of 63 items passed, 507 s
   PASS  mutants      2 of 2 items passed, 974 s
   PASS  lvs          13 of 13 items passed, 1058 s
   PASS  drc          3 of 3 items passed, 1100 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pdw: 31 passed; not applicable: frozen, levels, faults

``rebuilt`` compared the nine timing models, the three boundary SDC files,
the abstract and the pin table in ``views/`` with those just built, and
``record`` held the run's figures within 2% of ``runs/signoff.csv``.

Own checks in the same run: ``SCAN SHIFT PASS: 8 chains, 1494 shift
clocks``, two capture edges per controller in each of its patterns at zero
delay, ``XCHECK PASS`` on the RTL and the netlist, and ``PULSE SIM PASS:
slow fast`` with six patterns, the last two with the nine functional clock
gates forced open (runs record, timed controller pulses).

Model check
-----------

``make -j4 model-check`` in the release run, tolerance 25 ps, deviation the
model's slack less the flat design's::

   MODEL CHECK FAIL func slow: 6 of 818 port slacks, largest deviation setup -36.1 ps (hwdata[25]), hold 34.8 ps (hwdata[18]), tolerance 25.0 ps
   MODEL CHECK FAIL func typ: 2 of 818 port slacks, largest deviation setup -29.3 ps (hwdata[18]), hold 24.3 ps (hwdata[19]), tolerance 25.0 ps
   MODEL CHECK PASS func fast: 818 port slacks, largest deviation setup -21.5 ps (hwdata[19]), hold 17.8 ps (hwdata[19]), tolerance 25.0 ps
   MODEL CHECK FAIL shift slow: 6 of 836 port slacks, largest deviation setup -37.6 ps (hwdata[25]), hold 36.5 ps (hwdata[18]), tolerance 25.0 ps
   MODEL CHECK FAIL shift typ: 4 of 836 port slacks, largest deviation setup -30.3 ps (hwdata[18]), hold 25.3 ps (hwdata[19]), tolerance 25.0 ps
   MODEL CHECK PASS shift fast: 836 port slacks, largest deviation setup -21.5 ps (hwdata[19]), hold 17.7 ps (hwdata[19]), tolerance 25.0 ps
   MODEL CHECK FAIL capture slow: 6 of 820 port slacks, largest deviation setup -37.6 ps (hwdata[25]), hold 36.5 ps (hwdata[18]), tolerance 25.0 ps
   MODEL CHECK FAIL capture typ: 4 of 820 port slacks, largest deviation setup -30.3 ps (hwdata[18]), hold 25.3 ps (hwdata[19]), tolerance 25.0 ps
   MODEL CHECK PASS capture fast: 820 port slacks, largest deviation setup -21.5 ps (hwdata[19]), hold 17.7 ps (hwdata[19]), tolerance 25.0 ps

The misses are those of the hand-off views record, on ``hwdata[18]``,
``hwdata[19]`` and ``hwdata[25]``. The earlier release build also failed func
fast on ``hwdata[27]``. That was the flat table's reading: its rule for an
unconstrained port took a slack within 0.1 ps of the port's arrival as no
check, and the real hold check there has a slack of 0.3672 ns against an
arrival of 0.3673 ns. Since ``3f412cd`` the rule asks for equality to the
last printed digit, and func fast passes. ``make model-check-fault`` on the
release build, after the release run, still fails the model without the
setup arc of ``smp_data[5]`` (``MODEL CHECK FAULT PASS: the missing arc was
found``).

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
   * - queue head to trigger under a backlog
     - 20, 29 and 32 clk_pri cycles against 8 with two, three and four
       deadlines owed per track
     - a track advances at most once every two cycles and the refills share
       one stagger port (specification, Limits and known bounds)
   * - model check on ``hwdata[18]``, ``hwdata[19]`` and ``hwdata[25]``
     - up to 37.6 ps against a 25 ps tolerance, slow and typical corners
     - the port drive sees a lumped 0.21 pF on the model pin, where the
       flat design has about 1 mm of wire to the input buffer

Stage times
-----------

Wall-clock minutes of the release run, from the file times of its logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 0.9
   * - floorplan
     - 0.3
   * - placement
     - 6.0
   * - placement checks
     - 4.0
   * - clock tree
     - 2.9
   * - global route
     - 9.7
   * - detailed route and fill
     - 37.7
   * - four repair rounds
     - 65.8
   * - finishing and GDS
     - 4.6
   * - extraction and clock report
     - 3.4
   * - views, own checks and pulse check
     - 20.9
   * - release sign-off run
     - 18.4
   * - model check (builds the model pairs again)
     - 8.5
   * - whole ``make release``
     - 183

View checksums
--------------

``make release-record`` on the release build::

   3169ecfac9761176e745d34965ee150e9081b8ae0268c0f87b91a8df62173314     115084070  pdw.gds
   2b28f5ea3a55073305c9eeb2164c1899598588c754d113bb0d6325f5878622f3      10959404  pdw.v
   a9635d21165fd50f7f3ddcf7906a67d40571c66cdc5992c186a263e4f6c8f76e      94645349  pdw_slow.spef
   a9c6beecffc59459b605de7a556c138cc2a29e829fe76aeff1278d0c68f167c9      94645346  pdw_typ.spef
   4f65a3ea7f680fe49df9dfd4b9196f2eb194361566e0637eb0e4125c008b0e16      94645349  pdw_fast.spef

The netlist's checksum equals that of the recorded run and of the earlier
rebuild. Against the earlier rebuild, each SPEF file differs only in its
``*DATE`` line. The GDS has the same size and differs in 3,288 bytes, which
were not traced to their records.
