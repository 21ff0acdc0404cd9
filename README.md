# Zibaldone-PDW

Zibaldone-PDW is the pulse descriptor and PRI trigger block of the signal
analyzer's acquisition ASIC, in IHP SG13G2. It takes four envelope samples per
`clk_env` cycle (550 MS/s), finds pulses with a hysteresis detector, measures
each pulse's time of arrival to 1/32 sample, width, peak, mean magnitude,
frequency and chirp, and queues one 128-bit descriptor per pulse across to
`clk_pri`. There a PRI matcher compares every descriptor with up to `TRACKS`
programmed pulse trains (staggered patterns of up to eight intervals) and fires
a missing-pulse trigger when an expected pulse does not come and an anomaly
trigger when a pulse arrives at an expected time with the wrong width or
frequency. An AHB-Lite slave on `hclk` holds the configuration and reads back
the history memories. The block is one flat macro with eight SRAMs, to be
closed at 137.5 MHz in functional, scan shift and at-speed capture modes.

![Routed layout](runs/layout.png)

*Routed and repaired database of the run of commit `f8cf2a1` (`make finish`,
then `make picture`), with fill cells, the Metal1 rails and the straps hidden:
eight SRAMs in facing pairs on the east edge, three pairs from the south and
the history pair against the north edge, with the read registers in the
channels and the logic field on the west and between the pairs.*

## Releases

Release 1.1 is the route of commit `f8cf2a1`, released at commit `1ef99d9`
with the same flow inputs (runs record, release). To rebuild it, check out
`1ef99d9` in a clean clone, point `build/` at an empty folder and run
`make release`, which builds the flow to GDS, the views and the own checks
and ends with `signoff run --release`. The views in `views/` are those of release 1.1. Release 1.0 was the
route of `b096942`.

Main holds the next release in progress, and its RTL is no longer release
1.1's. It carries six design repairs, each with a check that fails on release
1.1's RTL and passes on main's (verification notes, results before and after
the repairs):

- a pulse wider than the width limit that starts in a locked window gives its
  anomaly, and the window's missing-pulse strobe, and the window kept for it
  counts for that pulse's descriptor alone (specification, Watermark and
  missing pulses);
- a descriptor that a pending scan could change waits for the scan behind the
  queue head, so it is compared with the scan's result in force, in order of
  arrival, while every other descriptor passes (specification, Acquisition);
  deadlines are judged past the decided head that it waits behind, that
  head's stream copy leaves even when `rst_env_n` comes during the wait, a
  `TRK_TOL` write during a scan holds nothing, and a scan's end lets the next
  candidate be compared at once (checks that fail on the RTL of `2246f64`,
  verification notes, results before and after the repairs);
- a match or passed deadline in the cycle of a restart completes, with its
  count, before the restart;
- a `TRK_TOL` write keeps a locked track's window centred on the expected
  arrival;
- each queue side is held by the other domain's reset only through the level
  synchronized into its own clock, on the edge that stops the logic using it;
- the AHB crossing's held response has no reset, so a read that crosses a
  domain reset never ends OKAY with a value the register did not hold.

Main's RTL is not signed off in layout. With the repairs it synthesizes to
73,996 cells (release 1.1: 63,089) and, with tie cells shared by up to eight
pins, starts at 57.35% utilization on the fixed core, inside the floorplan
check's 50 to 58%. Its last run (`make global-route` at `8a77a45`, whose RTL
synthesizes to main's netlist byte for byte) ended its global route with no
overflow, but with clk_pri setup at -1.125 ns at 11 endpoints, on the hold
check of the descriptor behind the queue head and on the hold time's
interval, and with clk_pri insertion up to 2.932 ns against 2.7 ns. It was
stopped there. There is no detailed route, final database or sign-off run of
main's RTL, and the route, sign-off figures, picture and views below are
still those of release 1.1 (runs record, design repairs in layout). The catch-up matcher planned
for the next release (specification and review at `3bf98c3` to `73ef6bf`,
RTL `66fb103` to `c4276b8`) did not reach the end of global route in three
attempts and stays in the history (runs record, catch-up at global route).


## Status

The status below is that of the routed design, release 1.1's RTL, except
where a row names main's RTL (that of `ceba379`). The current route is that of commit `f8cf2a1` (runs record, clock tree at
its cause). The whole `signoff run` on its GDS ends **`SIGNOFF PASS`** with
30 checks passed, `rebuilt` comparing the committed views with those built
from this route (14 of 14); run with `--record`, it wrote its figures to
`runs/signoff.csv`, so `record` compared nothing in that run (not
applicable). A second run of the same commit in a clean clone, from an empty
build folder at the pinned thread counts, gave the same final database,
DEF and netlist byte for byte, and a GDS that differs only in its date
records. Release 1.1 is the route of `f8cf2a1`: in that clean clone,
`make release` at commit `1ef99d9` (same flow inputs) kept the rebuilt
database and ended `SIGNOFF PASS` under the release bars, 31 checks passed,
with the own checks and the model check passing (runs record, release).
Release 1.0 was the route of `b096942`. Two own targets, which `signoff` does not check, stay open in
`signoff/pending`, each after three attempts: the queue head to trigger bound
is missed at 20, 29 and 32 clk_pri cycles when a queue backlog leaves seven
tracks owing two, three and four deadlines; and global route reads clk_env
setup 0.593 ns pessimistic against the first extraction of the detailed
route, outside the 0.15 ns aim (clk_pri is within it). The own model check of the timing models passes in
every mode and corner, within 5.3 ps of the flat design's port slacks
against the 25 ps tolerance.

The design is placed on the locked outline, routed to GDS and repaired after
routing in four rounds on parasitics extracted as sign-off extracts them
(`make eco`). The global route ends with no overflow and the detailed route
and antenna rounds with no violation. Global route read clk_pri setup at
-0.008 ns and the first extraction of the detailed route -0.142 ns at 8
endpoints; the rounds took it to +0.006 ns, fed no clock leaf again and
buffered no clock pin. The sign-off run reads setup +0.0055 ns (func and
capture, slow) and hold +0.0074 ns (shift, fast, at `scan_in[5]`), with
`electrical`, DRC (the kit's extra decks left out, below), LVS, routing,
antenna, IR, clocks, the bench, coverage, mutants, goals and the logic
checks passing. Every clock meets 2.7 ns of insertion and 0.6 ns of skew in
every mode and corner (clk_pri 2.546 ns and 0.308 ns, slow). The kit's extra
DRC decks are left out of sign-off, as the release bars leave them out over
10,000 cells, because the latch-up deck had not ended in two hours; on the
GDS of `e053691` the other five extra decks found no error; they were not
run on this GDS.

The RTL last changed at commit `d31902c` (merged at `a9048c8`), where the
width limit rule was added for the latency report (specification, Limits and
known bounds). One bench check written from the interface specification
failed on the RTL (`hrdata` after `hclk` register writes); the sentence was
made exact to the RTL's held value and the literal reading stays in the bench
as a listed miss (verification notes, hrdata after hclk writes). `TRACKS` is
8, the value nearest the cell estimate at the first synthesis (runs record,
synthesis and tracks).

The core is fixed at the size that the 53% rule gave the frozen RTL, from the
synthesized netlist with every register at its scan twin's size: a core of
1,523.52 x 2,286.90 um and a die of 1,543.68 x 2,309.58 um (3,565,252 um2,
within the specification's die-area goal). The width limit logic brings the
starting utilization of that core to 53.3% (floorplan log of the run of
`b096942`).

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Setup in func, shift and capture, slow corner, extracted parasitics, 5% OCV | slack >= 0 | +0.0055 ns (func and capture, `u_queue.head_data[8]` to `u_select.select_phase`); shift +4.702 ns | whole `signoff run`, `f8cf2a1` | met |
| Hold in every mode, slow, typical and fast corners | slack >= 0 | +0.031 ns at worst in func and capture (fast); shift +0.0074 ns (fast, `scan_in[5]`) | whole `signoff run`, `f8cf2a1` | met |
| Slew, load and fanout limits | none over | none over (`electrical` 28 of 28 items); every port meets a buffer | whole `signoff run`, `f8cf2a1` | met |
| Clocks propagated, sharp edges, port registers near the mean arrival | pass | 27 of 27 items | whole `signoff run`, `f8cf2a1` | met |
| Setup uncertainty 3% of period, hold uncertainty 50 ps, 5% derates | in the SDC of every mode | `sdc`, `constrained`, `exceptions` pass in all modes | whole `signoff run`, `f8cf2a1` | met |
| Clock-domain crossings | every crossing listed with its scheme, no waiver wider than its reason | 16 of 16 items on the route of `f8cf2a1` under the earlier, wider reset waiver; with the narrowed entries, 17 of 17 on the RTL of `43e9bf7`, on the database of the global route of `d3d1a10` standing in for the final one (`signoff run --only crossings`, a probe outside the committed flow); not run on main's RTL of `ceba379` | whole `signoff run`, `f8cf2a1`; probe on the global route of `d3d1a10` | met on the route of release 1.1; not judged on main's RTL, which is not routed |
| Front-end chain in one clk_env cycle | within 3 ns | 2.199 ns (3.207 ns on the placement of the routed run, before the chain constraint) | `make chain-timing`, `13afbcf` | met |
| Starting utilization | 53% | 53.3% on the fixed core (the rule gives 53% to the frozen RTL); main's RTL 57.4% on the same core, with tie cells shared by up to eight pins | floorplan log, `b096942`; `make check-floorplan` on the placement of `60dbcb4` (main's netlist) | met within the floorplan check's 50 to 58%; main's RTL 4.4 points over the 53% |
| Outline 3:2, taller than wide, die area goal | 3,566,000 um2 at most | core 1,523.5 x 2,286.9 um, die 1,543.7 x 2,309.6 um, 3,565,252 um2 | whole `signoff run` (`goals`), `f8cf2a1` | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, routing clean | no open, short or rule break | `routing` 6 of 6, `grid` 7 of 7 | whole `signoff run`, `f8cf2a1` | met |
| Global routing | no overflow | none; clk_pri setup -0.008 ns at global route against -0.142 ns at the first extraction of the detailed route | global route, `f8cf2a1` | met; clk_env reads +0.014 ns at global route and +0.607 ns at the first extraction, outside the 0.15 ns aim, from the global route's stubs on short nets; listed in `signoff/pending` after three attempts (runs record, global route estimate against the extraction; `make grt-correlation` on the rebuild at `fdd3070`) |
| Antennas | no violation | `antenna` passes | whole `signoff run`, `f8cf2a1` | met |
| Logic checks on the final netlist | pass | `equiv` 6 of 6, `structure` 7 of 7, `size` 2 of 2, `gatesim` 20 of 20, `rtl` 6 of 6 | whole `signoff run`, `f8cf2a1` | met |
| Skew within each domain | 0.6 ns | clk_env 0.437, clk_pri 0.308, hclk 0.048 ns (slow); 0.270, 0.182, 0.032 ns (fast); the same in every mode | `make clock-report` on the routed and repaired design, extracted as sign-off extracts it, `f8cf2a1` | met in every domain, mode and corner |
| Insertion delay, pin through controller | 2.7 ns | max clk_env 2.220, clk_pri 2.546, hclk 0.886 ns (func, slow); clk_pri 2.451 ns from `tck` in shift, hclk 1.264 ns from `tck` in capture | same | met in every domain, mode and corner |
| Static IR drop per rail | 3% | 0.071% (0.86 mV), static, fed at the 20 TopMetal1 pin shapes of each rail | whole `signoff run`, `f8cf2a1` | met |
| DRC and LVS | clean, no waiver | DRC: no error in the kit's main decks; the kit's extra decks left out (above); LVS 13 of 13 items (SRAMs as the kit's black boxes) | whole `signoff run`, `f8cf2a1` | met, extra decks not run |
| West-edge pin order as built | the plan's order | 425 pins in order in four groups | `make pin-order`, `f8cf2a1` | met |
| Two capture pulses per controller at the functional period, no tck edge at a fast-domain flop in capture | exactly 2, none | 2 and 2 over 8 patterns, no tck edge, on the routed and repaired netlist at zero delay; with extracted delays 2 and 2 over 6 patterns at the slow and fast corners, 7.273 and 8.333 ns apart at every register, the 1,192 gated clk_pri registers with their gates forced open in the last two, no tck edge (clk_pri latency 2.238 to 2.547 ns, slow) | `make own-checks` and `make pulse-sim` on `6_final.odb`, `f8cf2a1` | met |
| Scan chains | 8, each in one domain | 8 chains (3 clk_env, 4 clk_pri, 1 hclk) flush on the routed netlist, 1,494 shift clocks | `make own-checks` on `6_final.odb`, `f8cf2a1` | met |
| No control output unknown after reset | none | none, on the RTL and the routed netlist | same | met |
| Matcher throughput, acquisition candidates included | <= 2 clk_pri cycles per descriptor | 15.000 with a burst of 256 candidates of one eight-interval track whose spacings fit no interval; 2.000 for locked-track traffic, and 168 cycles of the rule's 168 for locked-track descriptors queued between six scan starts | bench workload, `make function` at `bb91080`, main's RTL `bd40736` | missed for acquisition candidates: a candidate of a track whose scan is pending waits for that scan, which reads each set slot from the one stagger port; listed in `signoff/pending` (specification, Limits and known bounds) |
| Burst of 256 pulses at the highest rate | 0 lost | 0 | same | met |
| Trailing sample to queue write | <= 16 clk_env cycles | 14 (bound at the pins) | same | met |
| Queue head to trigger | <= 8 clk_pri cycles | 7 (bound at the pins); backlog anomalies 5, 6 and 5; on main's RTL 7 in the workload, with 3 for an anomaly queued behind 150 acquisition candidates and 3 for a candidate that waits behind another track's scan, and 7 at most for misfits queued behind a scan whose track takes a `TRK_TOL` write (bench of `bb91080`, RTL `bd40736`); after a pulse as wide as the width limit (now 4,097 below the interval), 5 at every start from the last unit of seven tracks' windows to 4,095 units before it, with one deadline owed on each; 20, 29 and 32 when the next pulse is queued past the next, second or third deadline and each track owes two, three or four (`+test=width_limit_window_end` with `+owed`, not sign-off runs) | whole `signoff run`, `f8cf2a1`; width limit runs, `fc98904`; window-end runs, `bbf4188` | missed when two queued descriptors lie more than an interval apart across the tracks' deadline, shown with clk_pri stopped (verification notes, width limit and matcher latency); the catch-up of the next release gives 5 at every owed count from 2 to 7 on its own bench at `7ca0363`, but is not in main's RTL |
| Bench | every run passes | 17 of 17 items on main's RTL, with the checks of the design repairs; the literal `hrdata` reading (`+hrdata_last_read`, not a sign-off run) fails; the runs take 44 s together (`rtl_simulation_s` at `bb91080`, machine loaded) against the 40 s that sign-off asks for | `make function` on the bench of `bb91080`, RTL `bd40736` (16 of 16 in the whole run of `f8cf2a1`) | met; one listed miss |
| Coverage | 90% of lines and branches | 100% of lines (1,367) and 99.7% of branches (593 of 595) on main's RTL; a lock read that waits for the stagger port and a missing strobe merged in the cycle of an anomaly are no longer reached | same | met |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 on main's RTL (30 of 30 and 18 of 20 on `f8cf2a1`); the three survivors change nothing at the pins by reading of the RTL (verification notes, mutants) | same | met |
| Cells | at most 1.5 times the planned 64,000 (estimate 32,000) | 63,081 cells after synthesis, of which 63,065 logic cells, with 9,244 registers; main's RTL 73,996 cells with 9,964 registers (synthesis of the run of `60dbcb4`, main's netlist); ABC's buffering step is left out of synthesis | whole `signoff run` (`size`), `f8cf2a1`; `make synth` on main's RTL | within the limit; main's RTL 1.16 times the planned count |
| GDS, abstract, timing models, constraints, pin order, pulse simulation for hand-off | | nine models, three boundary SDC files, abstract and pin table in `views/`; the model check passes in every mode and corner, within 5.3 ps of the flat port slacks (tolerance 25 ps) | run of `f8cf2a1`, views built at `f008b30` (same flow inputs) | built; model check met |

## Known weaknesses

- Main's RTL, with the design repairs, is not signed off in layout. Its last
  global route (`8a77a45`) ended without overflow but read clk_pri setup at
  -1.125 ns from the queue's stage/capture mux, an `sg13g2_o21ai_1` on a
  long wire, through the pending tracks' limit comparators into the hold
  check behind the head, and -0.764 ns into the hold time's interval through
  an `sg13g2_xnor2_1` on a long wire; the kit has no larger size of either
  cell, and the global route's repair left both. The history snapshot's
  clock gate branch was the latest clk_pri branch of the tree, and the
  domain was balanced up to 2.932 ns against the 2.7 ns limit (runs record,
  design repairs in layout). The synthesized area of main's RTL moved by up
  to 13,000 um2 between equivalent forms of the same repair, as the mapping
  chose differently, which is 0.4 points of starting utilization.

- The acquisition candidates' rate (15.000 clk_pri cycles per descriptor
  against 2) is a listed miss (above).
- A restart from `rst_env_n` in the cycle of a deadline advance completes the
  advance first by the RTL's rule, but no check shows the uncounted strobe at
  the pins on release 1.1's RTL either, so nothing tests that rule there.
- Each reset pin must stay low for at least 50 ns (specification, Resets),
  because the other domains learn of it only through level synchronizers.
- The reset and disable sweeps of the `meetings` run cannot show at the pins
  which `clk_pri` cycle a write or reset lands in, so each only has to see
  both outcomes.
- The repair after routing sizes and buffers on the extraction read at the
  start of each round; the next round's extraction is the first to see its
  edits.
- The literal `hrdata` reading after `hclk` writes stays in the bench as a
  listed miss (above).
- The width limit, now 4,097 below the shortest interval, keeps a pulse as
  wide as the limit from leaving any track two deadlines (5 clk_pri cycles at
  the pins wherever it starts in the windows). A descriptor queued more than
  an interval behind the previous one still leaves each of several tracks two
  deadlines or more, and its anomaly leaves 20, 29 or 32 clk_pri cycles after
  it became the head with two, three or four owed (listed misses, shown with
  clk_pri stopped; in operation it needs a backlog as long as an interval).
  Each track advances at most once every two cycles and the refills share one
  stagger port, so no configuration rule or small change bounds it. A
  catch-up matcher that holds three intervals per locked track gives 6, 7
  and 8 cycles in these runs on the bench (commit `a0188cd`, not in the
  history), but it placed at clk_pri -1.22 ns and its global route did not
  converge on the locked outline (runs record, matcher catch-up). A second
  catch-up, specified and reviewed first, with five intervals and three
  ready deadlines per track, gives 5 cycles at every owed count from 2 to 7
  and placed at -0.500 ns on the outline that the 53% rule gives its 93,584
  cells, but its global route overflowed twice as many routing cells over
  the SRAM column as release 1.1's, and in three attempts no global route
  ended without overflow (runs record, catch-up at global route).
- Mutants 96 and 97 of the control draw survive on main's RTL (`mutants`
  passes with 29 of 30 and 18 of 20 caught); by reading of the RTL they
  change nothing at the pins, and no check at the pins was found that sees
  them (verification notes, mutants). Mutant 17 of the first draw, the lost
  reset of the queue's stage register, survives too. By reading the RTL its
  value is used only once the register has been written, so no test can see
  it. No proof was run for any of the three.
- While scans are pending, one register keeps the earliest of their hold
  times, so a descriptor at or after it waits until every pending scan has
  ended, also when the scan that could change it has already ended. Only
  traffic with two scans pending at once meets this, and no bench run
  measures it.
- Branch coverage of main's RTL is 584 of 586: no run now makes the lock read
  wait for the stagger port or merges a missing strobe in the cycle of an
  anomaly, which the bench reached before the matcher repairs.
- The bench's 17 runs take 44 s together at `bb91080` with the machine
  loaded (`rtl_simulation_s`; 36 to 47 s in other runs of the repaired RTL),
  around the 40 s that sign-off asks for, above which gate simulation and
  mutants slow down.
- The checks of the `TRK_TOL` write during a scan and of `rst_env_n` across
  a waiting decided head rest on their sweeps reaching the pending scan, which
  the pins do not show; a temporary probe on the matcher, not part of the
  bench, showed that every point does on the RTL of `2246f64`, `c89da2b` and
  `6ec335a` (verification notes, open points). The reset check asks only
  that the stream, the history count and the track counters agree, which a
  design that dropped the decided head from all of them would also pass.
- The missing-pulse strobe behind six pending scans came 37.4 clk_env cycles
  after the capture at worst, against a bound of 38.6 (bench of `bb91080`).
- Message numbers FLW 941, 953, 967, 984 and 991 are each used twice.
- `scripts/worst_paths.tcl` with `PDW_REPORT_STAGE=5_1_grt` writes its
  table under the stage's prefix and then stops with an error, because its
  last line prints the table of the final stage's name; on the global route
  of `b1f0a4c` it also named the table after the fast corner although it was
  given the slow one (its slacks equal the global route stage's slow-corner
  report).
- Setup passes sign-off by 0.0055 ns and hold by 0.0074 ns (shift, fast, at
  `scan_in[5]`; +0.031 ns in func and capture). The limiting setup path still
  runs from the queue head register to `u_select`, now over the broadcast
  tree built at placement; the head register has not been duplicated.
- Global route reads clk_env setup at +0.014 ns where the first extraction
  of the detailed route reads +0.607 ns, outside the 0.15 ns aim
  (pessimistic); for clk_pri it is within it (-0.008 against -0.142 ns).
  The estimate measures each net between gcell centres with a stub to each
  pin, so the short nets of the clk_env paths read 32% more capacitance than
  routed. Layer capacitance fitted on the estimate's own lengths, and a
  smaller stub with the placement estimate on short nets, were judged on the
  same global route: every value that brings clk_env within 0.15 ns reads
  clk_pri more than 0.15 ns optimistic, since its worst endpoints sit on long
  nets that the detailed route lengthens. The best fit (-0.400 and +0.021 ns
  on that route, -0.395 and +0.143 ns in its own trial run to the detailed
  route, whose routed clk_pri read -0.343 ns) is not adopted; the flow keeps
  the routed-wire calibration (runs record, global route estimate against
  the extraction).
- The tree stage measures its own tree on a trial global route that reads
  the snapshot gate's tree 0.23 ns later than the global route stage does
  (2.804 against 2.574 ns at the slow corner), because one feed net near the
  corner of history SRAM 0 takes a detour in the trial. Its balance takes
  its floor from that figure and lifts the early leaves further than needed
  (routed skew 0.308 ns). The snapshot branch stays the latest in every run
  and depends on how that net is routed (runs record, clock tree at its
  cause).
- The late clock leaf section of the repair acted in no round of the runs of
  `b096942` and `f8cf2a1`; it stays in the flow unused.
- The timed pulse simulation forces the nine functional clock gates open to
  count their 1,192 registers, so the gates' enable latches are timed only
  with the enable high; the SRAMs run at zero delay, and Icarus makes no
  setup or hold check (runs record, timed controller pulses).
- For release 1.0 `make release` stopped at the failing model check, so
  `make release-record` was run by hand in that build. Release 1.1 ran
  through (runs record, release).
- The timing models hold each pin as one lumped capacitance. Since every
  input's buffer stands beside its pin, the models agree with the flat design
  within 5.3 ps on the route of `f8cf2a1`; on the route of `b096942` they
  missed by up to 37.6 ps on `hwdata[18]`, `hwdata[19]` and `hwdata[25]`,
  whose buffers stood up to 1,078 um from the pin.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `pdw.sv` is the top |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the modes `func`, `shift` and `capture`, and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | floorplan check, layout picture, CI driver |
| `tests/` | own checks (scan shift, clock controller pulses, unknowns, queue resets) and bad inputs in `tests/cases/` |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, floorplan, integration and verification notes |
| `runs/` | runs table, run records and the layout picture |
| `views/` | abstract, timing models, boundary SDC and pin table of the last routed run, which sign-off compares with the ones just built |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog and the IHP SG13G2 PDK
under `$PDK_ROOT`.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs the
sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage` beside the
flow through placement, then the floorplan check with its bad cases, the chain
check, the input net check with its bad case, the early sign-off on the
placed database and the own checks. A clean-clone run of `.ci/run` on
commit `fb75b1b`, with an empty environment but `PATH`, an empty `HOME`,
`PDK_ROOT`, `FLOW_HOME` and `PYTHON_EXE`, passed (2 passed, 0 failed) in 19
minutes with a detailed route running beside it.

| Target | What it does |
|---|---|
| `make bench` | `signoff` checks lock, design and bench |
| `make mutants` | the same with mutants |
| `make coverage`, `make function` | coverage alone, and every function check that CI runs |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/flow`; a stage reruns when the content of its inputs changes |
| `make route-probe` | three rounds of global routing on the placed design, to judge a floorplan |
| `make cts`, `make global-route`, `make route`, `make eco`, `make finish` | clock trees, global route with its repair, detailed route with the antenna rounds and fill, the repair after routing on parasitics extracted and scaled per corner as sign-off does, in the rounds of `flow/eco.mk` (a round whose hash of inputs is unchanged is kept), then the GDS |
| `make grt-correlation`, `make grt-correlation-fault` | after `make eco`, the global route's estimate against the first extraction of the detailed route, net by net (by length and on the worst clk_env and clk_pri paths) and endpoint by endpoint, with two fits of layer capacitance on the estimate's own lengths that the flow does not read; the fault target gives each script a damaged input that must stop it |
| `make worst-paths-grt` | the ten worst setup and hold endpoints on the global route, func mode, slow corner |
| `make final-extract`, `make clock-report` | the final route extracted as sign-off extracts it, with a copy per corner; insertion and skew per domain and corner on that extraction |
| `make -j4 views` | hand-off views in `build/views`: a Liberty model for each mode at the slow, typical and fast corners, a boundary SDC per mode, the abstract LEF, the pin table, and copies of the GDS, netlist and SPEF; `VIEWS_RESULTS=folder VIEWS_COMMIT=commit` reads another run's results |
| `make pin-order`, `make model-check`, `make views-update` | the pin table held to the specification's order; each model in a wrapper against the flat design's port slacks; the text views copied into `views/`; the first two with a `-fault` target that must fail |
| `make release-record` | SHA-256 and size of the GDS, netlist and SPEF files in `build/views` |
| `make check-floorplan`, `make check-floorplan-cases` | floorplan and scan targets on the placed database (the outline, utilization, keep-outs, pin sides, macro column, chains), and the bad cases that must fail |
| `make check-input-nets`, `make check-input-nets-fault` | every input port's net, from the pin to its buffer, within 40 um on the placed database (`INPUT_NETS_DB` names a later one), and a buffer moved 300 um away that must fail it |
| `make early` | `signoff run --early` on the placed database |
| `make scan-shift`, `make occ-pulses`, `make xcheck`, `make queue-reset` | own checks, each with a `-fault` target that must fail; `queue-reset` holds the reset module to its queue-side contract (each side held on its own clock's edge by the other domain's synchronized level) |
| `make pulse-sim`, `make pulse-sdf`, `make pulse-picture` | the controller pulse check on the routed netlist with SDF delays of its extraction at the slow and fast corners, with `make pulse-sim-fault` and `make pulse-sim-gates-fault` that must fail |
| `make picture` | `runs/layout.png` from the routed database, or `PDW_IMAGE_FILE` from the database in `PDW_IMAGE_DB` |
| `make signoff` | the routed design, the floorplan check, clock report, pin order, views and own checks on the final netlist, the timed pulse check, then the whole sign-off run, then the model check |
| `make release` | the same steps with the release bars (`signoff run --release`, into `build/signoff/release`), the model check and `make release-record` |

`build/` may be a link to a folder elsewhere; everything in it is rebuilt by
`make` from committed files.
