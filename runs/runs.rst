Runs
====

Setup slack is at the slow corner, with placement parasitics and ideal clocks
before the tree and with propagated clocks after it. Overflow is the global
router's total at the end of its rounds.

.. list-table::
   :header-rows: 1

   * - Run (record)
     - Commit
     - Stage reached
     - WNS clk_env / clk_pri (ns)
     - TNS clk_pri (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - first synthesis (synth-tracks)
     - ``0cfc078``
     - synthesis
     -
     -
     -
     -
     -
     - 1.66 mm2 cells and SRAMs, ``TRACKS`` 8
   * - first placed run (place-timing)
     - ``4bc9c55``
     - global and detailed placement
     - -0.457 / -2.570
     - -1,070
     - not judged
     - not routed
     - not routed
     - core 3.25 mm2, 58.1% placed
   * - ``ABC_AREA = 0`` (place-timing)
     - ``a0496c4`` + work
     - placement
     - -0.408 / -3.675
     - -1,157
     - not judged
     - not routed
     - not routed
     - 1.93 mm2, 58%
   * - ``SYNTH_ARGS = -noabc`` (place-timing)
     - ``a0496c4`` + work
     - placement
     - +0.512 / -1.208
     - -532
     - not judged
     - not routed
     - not routed
     - 1.95 mm2, 57%
   * - per-track takes (place-timing, Result)
     - ``729f7ab``
     - placement
     - +0.611 / -0.233
     - -1.29
     - not judged
     - not routed
     - not routed
     - core 3.48 mm2, 53.8% at start, 56.7% placed
   * - first clock tree and global route (route-first)
     - ``d695cef``
     - clock tree, global route stopped
     - +0.199 / -2.004 after tree and repair
     -
     - +0.028 ns (clk_env, fast)
     - 12,882 after 3 iterations
     - not routed
     -
   * - floorplan probes (floorplan-route)
     - ``d932ad1`` + work
     - placement, three rounds of global routing
     -
     -
     -
     - 24,394, then 8,222 and 6,308
     - not routed
     - core 3.48 mm2
   * - read registers at their pins (floorplan-route)
     - ``d932ad1`` + work
     - clock tree, global route failed
     - +0.442 / -0.110 after the tree
     - -0.214
     - +0.030 ns (fast)
     - 40 (GRT-0116)
     - not routed
     - core 3.48 mm2
   * - history channel 98.8 um (floorplan-route)
     - ``90a58ac``
     - clock tree, global route
     - +0.378 / +0.004 after the tree
     - 0
     - +0.030 ns (fast)
     - 34
     - not routed
     - core 3.48 mm2
   * - overflow kept, repair at global route skipped (floorplan-route)
     - ``462555d``
     - global route and antenna repair; detailed routing not completed
     - +0.378 / +0.004 after the tree
     - 0
     - +0.030 ns (fast)
     - 34, kept
     - not routed
     - core 3.48 mm2
   * - first detailed route (route)
     - ``c69e3d4``
     - GDS; whole sign-off run
     - -0.298 / -5.387 extracted, before repair
     - -3,045
     - -0.413 ns (fast)
     - 34, kept
     - detailed route 0 violations, antenna 0 after 440 diodes
     - 2.07 mm2 of cells and SRAMs, 60% of the core
   * - clock tree trials (clock-tree)
     - ``c69e3d4`` + work
     - clock tree
     - +0.653 / +0.013 at best (pin moved)
     -
     -
     -
     - not routed
     - none taken
   * - more tracks, repair at global route (route)
     - ``e053691``
     - GDS; whole sign-off run
     - +0.621 / -0.632 extracted (flow), -1.208 at sign-off
     - -5.7 (flow)
     - -0.153 ns (slow), -0.134 ns (fast)
     - 0
     - detailed route 0 violations, antenna 0 after 717 diodes
     - 2.08 mm2, 60%
   * - first repair after routing, resizer on extracted parasitics (repair)
     - ``228b5f3`` on the route of ``e053691``
     - repair and detailed route of the touched nets
     - -2.814 clk_pri after, from -1.208 (sign-off's extraction)
     - -562
     - +0.011 ns (fast)
     - not rerun
     - 0 violations, no antenna violation
     - not taken
   * - second repair trial, buffers by rule (repair)
     - ``07132ad`` on the route of ``e053691``
     - repair and detailed route of the touched nets
     - +0.358 / -1.186 after
     - -5.7
     - -0.396 ns (slow), -0.329 ns (fast), SRAM clock buffers
     - not rerun
     - 0 violations, no antenna violation after two rounds
     - SRAM clock pins left out after it
   * - rows cut at SRAM edges, scaled estimates, one repair round (repair)
     - ``aecadb0`` placed, ``228b5f3`` routed, ``06d6b63`` repaired
     - GDS; whole sign-off run
     - +0.262 / -0.102 at sign-off (-1.128 before the repair)
     - -0.19
     - -0.251 ns (slow), -0.207 ns (fast)
     - 7, kept
     - 7,039 NW.b (no fill after the repair) and 1 NW.b1; after refilling, 1 NW.b1
     - 2.08 mm2 before the repair, 60%
   * - final floorplan, long-branch repeaters, two repair rounds
       (route-final-floorplan)
     - ``38b2405``
     - GDS; two whole sign-off runs
     - +0.409 / -0.126 at sign-off (-0.192 / -2.511 before the repair)
     - -0.25
     - met at every corner in func and capture; removal in shift -0.082 ns
       (fast)
     - 0
     - 0 (detailed route, three antenna rounds, two repair rounds)
     - 56.2% placed
   * - SRAM channel branches at the clock tree, trial (repair-rounds)
     - ``7d8db33`` and a change to ``flow/post_cts.tcl``, not committed
     - global route; stopped
     - -0.711 clk_pri after the global route's repair (-0.508 without)
     - -239.5 (global route)
     - not judged
     - not judged
     - not routed
     - clk_pri channel sinks 2.198 to 2.733 ns, every other sink 0.064 ns
       later (global-route parasitics)
   * - three repair rounds, reset release check (repair-rounds)
     - ``7d8db33``
     - GDS; ``--only slack``
     - +0.434 in the repair table / -0.0515 at sign-off
     - -0.078
     - met at every corner; removal in shift met
     - 0
     - 0 (detailed route, antenna rounds, three repair rounds)
     - 56.2% placed
   * - fourth repair round (repair-rounds)
     - ``47c54a1``
     - GDS; ``--only slack``, then the whole sign-off run
     - +0.434 in the repair table / +0.0067 at sign-off
     - 0
     - met at every corner in every mode, +0.024 ns
     - 0
     - 0 (detailed route, antenna rounds, four repair rounds)
     - 56.2% placed
   * - load margin in the repair (load-margin)
     - ``062c22d``
     - GDS; the whole sign-off run, ``SIGNOFF PASS``
     - +0.451 / +0.049 in the repair table; +0.04906 at sign-off
     - 0
     - met at every corner in every mode, +0.0257 ns
     - 0
     - 0 (detailed route, antenna rounds, four repair rounds)
     - 56.2% placed
   * - late clock leaves (late-clock-leaves)
     - ``cfa8d02``
     - GDS; the whole sign-off run, ``SIGNOFF PASS``
     - +0.397 / +0.035 in the repair table; +0.035294 at sign-off
     - 0
     - met at every corner in every mode, +0.029 ns
     - 0
     - 0 (detailed route, antenna rounds, four repair rounds)
     - 56.2% placed; clk_pri insertion 2.686 ns, skew 0.583 ns
   * - clock tree stage (clock-tree-stage)
     - ``8eb3e7d``
     - GDS; the whole sign-off run, ``SIGNOFF FAIL`` (old bench, die area)
     - +0.073 / -0.373 at global route; +0.099 at sign-off
     -
     - +0.034 ns at sign-off
     - 0
     - 0
     - die 3.590 mm2; clk_pri insertion 2.551 ns, skew 0.610 ns
   * - route on the locked outline (close-route)
     - ``b096942``
     - GDS; the whole sign-off run, ``SIGNOFF PASS``
     - +0.047 / -0.560 at global route; +0.801 / +0.019 in the repair table; +0.018688 at sign-off
     - 0
     - met at every corner in every mode, +0.036 ns
     - 0
     - 0 (detailed route, antenna rounds, four repair rounds)
     - die 3.565 mm2, 60.7% placed; clk_pri insertion 2.538 ns, skew 0.605 ns
   * - release 1.0 (release)
     - route of ``b096942``, rebuilt from a clean clone of ``1e507f3``
     - ``make release`` into an empty build folder; ``signoff run --release``, ``SIGNOFF PASS``
     - the same as the route on the locked outline, byte for byte
     - 0
     - the same
     - 0
     - 0
     - the same; 31 checks passed, ``rebuilt`` 14 of 14
   * - head broadcast tree and input buffers (head-tree-pin-buffers)
     - ``3a1eb27``
     - global route
     - +0.015 / -0.091 at global route (-0.560 before); -0.203 after the tree
     - -0.095
     - fast +0.020 at global route
     - 0
     - not routed
     - 57.5% placed; input nets 33.6 um at most
   * - head broadcast tree and input buffers, routed (head-tree-pin-buffers)
     - ``1c15980``
     - GDS; the whole sign-off run, ``SIGNOFF FAIL`` (``rebuilt`` and ``record``, stale views and figures)
     - +0.015 / -0.091 at global route; -0.870 at the first extraction; +0.0060 at sign-off
     -
     - +0.031 ns at sign-off
     - 0
     - 0 (detailed route, antenna rounds, four repair rounds)
     - clk_pri insertion 2.666 ns, skew 0.706 ns
   * - clock tree at its cause (clock-tree-cause)
     - ``f8cf2a1``
     - GDS; the whole sign-off run, ``SIGNOFF PASS``; a second run from an empty build folder gave the same database
     - +0.014 / -0.008 at global route; +0.607 / -0.142 at the first extraction; +0.0055 at sign-off
     - -0.588 at the first extraction
     - met at every corner in every mode, +0.0074 ns
     - 0
     - 0 (detailed route, antenna rounds, four repair rounds)
     - die 3.565 mm2, 60.9% placed; clk_pri insertion 2.546 ns, skew 0.308 ns
   * - release 1.1 (release)
     - route of ``f8cf2a1``, rebuilt from a clean clone into an empty build folder, released at ``1ef99d9``
     - ``make finish``, then ``make release``; ``signoff run --release``, ``SIGNOFF PASS``
     - the same as the clock tree at its cause, byte for byte
     - the same
     - the same
     - 0
     - 0
     - the same; 31 checks passed, ``rebuilt`` 14 of 14
   * - matcher catch-up (catch-up-route)
     - ``a0188cd``, kept apart from the released design, not in the history (lost)
     - tree stage; global route stopped with overflow, no detailed route
     - +0.35 / -1.22 at placement; clk_pri -0.190 after the tree stage's repair, -0.875 on its trial route
     - -10.8 at placement
     - met after the tree
     - 770 routing cells after 20 extra iterations, not removed
     - not routed
     - 71,825 cells after synthesis; the fixed core starts at 57.1%
   * - catch-up, history channel mouth and bus grant (catch-up-route)
     - ``139e697``, ``dadbdb9``, kept apart from the released design, not in the history (lost)
     - placement; global route of ``139e697`` stopped in its repair
     - +0.27 / -0.83 (``139e697``), +0.24 / -1.60 (``dadbdb9``) at placement; clk_pri -1.121 in the global route's repair (``139e697``)
     - -38.0 and -183.9 at placement
     - met after the tree (``139e697``)
     - 48 after the first 30 extra iterations (``139e697``)
     - not routed
     - partial blockages of 40% at the history channel's west mouth
   * - global route estimate (grt-estimate)
     - rebuild of ``fdd3070`` (flow inputs of ``f8cf2a1``); trials ``3698864`` and ``f0c751a``, kept apart from the released design, not in the history (lost)
     - rebuild: four repair rounds; trials: first extraction of the detailed route
     - rebuild +0.014 / -0.008 at global route, +0.607 / -0.142 at the first extraction; trial ``3698864`` +0.035 / -0.200 and +0.431 / -0.343; trial ``f0c751a`` +0.096 / -0.113 and +0.324 / -0.451
     - rebuild -0.588 at the first extraction
     -
     - 0
     - 0 after the detailed route in all three
     - ``make grt-correlation``: short nets read up to 1.88 times their routed capacitance on the global route
   * - catch-up of the next release, placement (catch-up-grt)
     - ``609259e`` to ``c33746f``, kept apart from main's RTL
     - placement
     - -0.063 / -1.518 (``609259e``) to +0.591 / -0.500 (``c33746f``)
     - -796.1 to -61.7
     -
     - probe: 6,588 routing cells after three rounds (release 1.1: 3,243)
     - not routed
     - 93,584 cells, core 1,691.52 x 2,540.16 um at 52.9%
   * - catch-up, tree and global route (catch-up-grt)
     - ``65c55ce``, ``c33746f``, ``c4276b8``
     - tree stage (first two; the first stopped in its trial global route), placement (third)
     - second: clk_pri -0.127, clk_env +0.206 after the tree's repair on its congested trial route; third: clk_pri -1.452 at placement
     - second: -0.257; third: -232.9
     - met after the tree (second)
     - first: still removing overflow after 43 minutes; second: trial route ended its 30 rounds congested, and the global route stage's first 30 extra iterations did not remove its overflow; probe of the third 6,455 cells
     - not routed
     - registers behind the reads and tie cells held at the channel mouths in the third
   * - design repairs in layout (repairs-layout)
     - ``43e7850`` (placement), ``9caa1e1`` (tree and global route), RTL of ``810c690``
     - global route, stopped before detailed routing
     - placement +0.417 / -0.821; after the tree's repair -0.052 / -1.876; global route before its repair clk_pri -3.907
     - placement -27.902; after the tree -4.111
     - met after the tree (+0.030, fast)
     - probe 4,929 routing cells after three rounds (release 1.1: 3,243); global route 533 after its second pass of 30 extra iterations
     - not routed
     - 73,339 cells after synthesis on release 1.1's outline
   * - design repairs, history mouth and SRAM ties (repairs-layout)
     - ``f4ef0ef`` (placement, tree), ``b1f0a4c`` (placement, tree, global route), RTL of ``810c690``
     - detailed route (``b1f0a4c``), stopped in its first antenna round
     - placement +0.663 / -0.480 (``f4ef0ef``), +0.826 / -0.891 (``b1f0a4c``); ``b1f0a4c`` after the tree's repair +0.352 / -0.460, after the global route's repair -0.263 / -2.683
     - ``b1f0a4c``: placement -20.084; after the tree -2.252; global route -723.526 (1,539 endpoints)
     - met after the tree (+0.023, fast); global route -0.114 (fast, 2 scan inputs)
     - 30-round probe of the placed design 76 (``f4ef0ef``) and 43 (``b1f0a4c``); global route of ``b1f0a4c`` 37, one track at most
     - 3 Metal5 shorts after the detailed route; 440 antenna nets before the first round
     - main's RTL at 57.7% starting utilization
   * - matcher repairs behind the head (repairs-layout)
     - ``d3d1a10``, RTL of ``43e9bf7``; placements of ``620f1b8``, ``c7c9411`` and ``f8cb788``
     - global route, stopped before detailed routing
     - placement clk_pri -1.719 (``620f1b8`` -0.546); after the tree's repair -0.086 / -0.397 (``620f1b8`` +0.202 / +0.002); after the global route's repair -0.085 / -1.252
     - placement -11.874; after the tree -0.439; global route -15.352 (62 endpoints)
     - met after the tree (+0.081, slow) and after the global route (+0.032, fast)
     - global route 81 after 30 extra iterations
     - not routed
     - 72,698 cells after synthesis, 58.0% starting utilization (``c7c9411`` 59.0%, ``f8cb788`` 58.5%, ``620f1b8`` 57.0%)
   * - wait behind a decided head repaired (repairs-layout)
     - ``c89da2b`` (not a candidate, 58.39%); ``60dbcb4`` (RTL of ``bd40736``, shared tie cells) to its first global route; ``8a77a45`` (no channel region adjustment) from the tree
     - global route, stopped before detailed routing
     - ``c89da2b``: after the tree's repair +0.144 / -0.001, after the global route's repair +0.016 / -0.039; ``60dbcb4``: tree +0.356 / -0.513, global route +0.003 / -0.456; ``8a77a45``: tree +0.330 / -0.641, global route +0.002 / -1.125
     - ``60dbcb4``: tree -2.831; ``8a77a45``: tree -2.514, global route -2.208 (11 endpoints)
     - met after the trees; global route of ``c89da2b`` -0.298 (fast, three history SRAM data pins), of ``60dbcb4`` and ``8a77a45`` met
     - ``c89da2b`` 0; ``60dbcb4`` 11 (10 at the history mouth); ``13d4850`` stopped (region adjustment over the SRAMs); ``8a77a45`` 0
     - not routed
     - 73,996 cells after synthesis, 57.35% starting utilization (``c89da2b`` 73,993 cells, 58.39%); clk_pri insertion on the global route of ``8a77a45`` up to 2.932 ns
   * - single-size drivers buffered, main's RTL routed (repairs-layout)
     - ``cbe8b03`` (main's RTL); ``428b21b`` (RTL of ``a058b50``) to its tree stage
     - ``cbe8b03``: whole sign-off run, ``SIGNOFF OPEN`` (the listed candidate rate); ``428b21b`` stopped in the tree stage's repair, its tree over the insertion limit
     - ``cbe8b03``: after the tree's repair +0.340 / -0.172; global route -0.011 / -0.396; first extraction of the detailed route +0.562 / -0.359; after four repair rounds +0.557 / +0.004; sign-off +0.0045 (func and capture)
     - ``cbe8b03``: tree -2.485 (56 endpoints); global route -0.401; first extraction -0.915; after the rounds 0
     - met after the tree; global route -0.073 (fast, a scan data pin); first extraction -0.273 (tck strobes, slow); sign-off +0.0308
     - ``cbe8b03`` 12 (all at the history mouth)
     - 0 after the detailed route and its three antenna rounds; sign-off DRC and LVS clean
     - 73,996 cells after synthesis, 57.4% starting and 61.5% placed utilization; clk_pri insertion 2.728 ns on the final route
   * - snapshot gate's feed and tree rebuilt after routing (repairs-layout)
     - ``5d69caf`` (the route of ``cbe8b03``, five repair rounds); a probe from the tree stage without the region adjustment's strip west of the mouth, outside the committed flow
     - ``5d69caf``: whole sign-off run, ``SIGNOFF OPEN`` (the listed candidate rate); the probe stopped in the tree stage
     - ``5d69caf``: first extraction +0.562 / -0.359; after five repair rounds +0.558 / +0.021; sign-off +0.0206 (func and capture)
     - ``5d69caf``: first extraction -0.915; after the rounds 0
     - first extraction -0.273 (tck strobes, slow); after the rounds +0.031; sign-off +0.0308
     - ``5d69caf``: the global route of ``cbe8b03`` (12); the probe's tree stage: clk_env 2.080 to 2.867 ns after 1,617 balance buffers
     - 0 after each round's route and antenna repair; sign-off DRC and LVS clean
     - 57.4% starting and 61.5% placed utilization; clk_pri insertion 2.659 ns on the final route (2.728 ns before the rounds), skew 0.453 ns
