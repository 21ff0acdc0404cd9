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

*Routed database of the run of commit `cbe8b03`, main's RTL, repaired after
routing by the rounds of commit `5d69caf` (`make finish`, then `make
picture`), with fill cells, the Metal1 rails and the straps hidden: eight
SRAMs in facing pairs on the east edge, three pairs from the south and the
history pair against the north edge, with the read registers in the channels
and the logic field on the west and between the pairs.*

## Releases

Release 1.1 is the route of commit `f8cf2a1`, released at commit `1ef99d9`
with the same flow inputs (runs record, release). To rebuild it, check out
`1ef99d9` in a clean clone, point `build/` at an empty folder and run
`make release`, which builds the flow to GDS, the views and the own checks
and ends with `signoff run --release`. Release 1.1's views and layout
picture are those committed at `1ef99d9`; `views/` and `runs/layout.png` now
hold main's route (below). Release 1.0 was the route of `b096942`.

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

Main's RTL is routed: the run of commit `cbe8b03` (main's RTL with the flow
of that commit) to its detailed route, repaired after routing by the five
rounds of commit `5d69caf`, whose flow inputs before the repair are those of
`cbe8b03` (the route of `5d69caf` below; views generated at `5d69caf`), went
through the whole `signoff run` (Status, below). With the repairs the RTL
synthesizes to 73,996 cells (release 1.1: 63,089) and, with tie cells shared
by up to eight pins, starts at 57.4% utilization on the fixed core, inside
the floorplan check's 50 to 58%. That route is not a release: the
acquisition candidates' rate stays a listed miss, so the sign-off run cannot
end `SIGNOFF PASS`, and its global route left 12 routing cells of overflow
for the detailed router (runs record, design repairs in layout). The
catch-up matcher planned for the next release (specification and review at
`3bf98c3` to `73ef6bf`, RTL `66fb103` to `c4276b8`) did not reach the end of
global route in three attempts and stays in the history (runs record,
catch-up at global route).


## Status

The status below is that of main's route, the route of `5d69caf` on main's
RTL (runs record, design repairs in layout), except where a row names
release 1.1, the route of `f8cf2a1`, or the route of `cbe8b03` before the
repair of `5d69caf`. The whole `signoff run` on the GDS of `5d69caf` ends
**`SIGNOFF OPEN`**: 29 checks pass, and `goals` is open on the one item of
`signoff/pending` that it fails, the acquisition candidates' rate (15
clk_pri cycles per descriptor against 2; a listed miss, below). `rebuilt`
compared the committed views with those built from this route (14 of 14);
run with `--record`, the run wrote its figures to `runs/signoff.csv`, so
`record` compared nothing (not applicable). So main's route is not signed
off, and is no release. Release 1.1 (`make release` at `1ef99d9`, the route
of `f8cf2a1`) ended `SIGNOFF PASS` under the release bars, 31 checks passed,
with the own checks and the model check passing (runs record, release);
release 1.0 was the route of `b096942`. Own targets that `signoff` does not
check stay open in `signoff/pending`: the global route's overflow on main's
route, the queue head to trigger bound (missed at 20, 29 and 32 clk_pri
cycles when a queue backlog leaves seven tracks owing two, three and four
deadlines), and the global route's clk_env estimate (0.593 ns pessimistic
against the first extraction on the route of `f8cf2a1`, outside the 0.15 ns
aim). The own model check of the timing models of main's route passes in
every mode and corner, within 15.9 ps of the flat design's port slacks
against the 25 ps tolerance.

Main's route is placed on the locked outline, routed to GDS and repaired
after routing in five rounds on parasitics extracted as sign-off extracts
them (`make eco`). The first round rebuilds the history snapshot gate's tree
and moves the repeater that drove its feed's detour round the full Metal4
west of history SRAM 0 to the corner where that wire turned
(`flow/eco_gated.tcl`); the others repair timing. The global route ended
with 12 routing cells of overflow, all of them at the history channel's
mouth, which the detailed router is left to resolve; the detailed route and
its three antenna rounds ended with no violation. Global route read clk_pri
setup at -0.396 ns (2 endpoints) and the first extraction of the detailed
route -0.359 ns (6); the rounds took it to +0.021 ns and fed no clock leaf
again. The sign-off run reads setup +0.0206 ns (func and capture, slow, from
`u_registers.track_read_offset[1]` to `u_registers.bus_read_data[1]`) and
hold +0.0308 ns (shift, capture and func, fast, into the last stage of the
AHB acknowledge synchronizer; +0.108 ns at the slow corner), with
`electrical`, DRC (the kit's extra decks left out, below), LVS, routing,
antenna, IR, clocks, crossings, the bench, coverage, mutants and the logic
checks passing. Every clock meets 0.6 ns of skew and 2.7 ns of insertion in
every mode and corner; clk_pri reaches 2.659 ns at the slow corner in func
and capture, at the history snapshot registers (`make clock-report`; 2.728
ns on the route of `cbe8b03` before the first round). The kit's extra DRC
decks are left out of sign-off, as the release bars leave them out over
10,000 cells, because the latch-up deck had not ended in two hours; on the
GDS of `e053691` the other five extra decks found no error; they were not
run on this GDS.

Main's RTL last changed at commit `ceba379` (the logic of `bd40736`, with
the scan's next state cast for Icarus). One bench check written from the
interface specification failed on the RTL (`hrdata` after `hclk` register
writes); the sentence was made exact to the RTL's held value and the literal
reading stays in the bench as a listed miss (verification notes, hrdata
after hclk writes). `TRACKS` is 8, the value nearest the cell estimate at
the first synthesis (runs record, synthesis and tracks).

The core is fixed at the size that the 53% rule gave the frozen RTL, from the
synthesized netlist with every register at its scan twin's size: a core of
1,523.52 x 2,286.90 um and a die of 1,543.68 x 2,309.58 um (3,565,252 um2,
within the specification's die-area goal). The width limit logic brought
release 1.1's starting utilization of that core to 53.3% (floorplan log of
the run of `b096942`); main's RTL starts at 57.4% with tie cells shared by
up to eight pins (`make check-floorplan` on the final database of
`5d69caf`).

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Setup in func, shift and capture, slow corner, extracted parasitics, 5% OCV | slack >= 0 | +0.0206 ns (func and capture, `u_registers.track_read_offset[1]` to `u_registers.bus_read_data[1]`); shift +4.131 ns; release 1.1 +0.0055 ns | whole `signoff run`, `5d69caf` | met |
| Hold in every mode, slow, typical and fast corners | slack >= 0 | +0.0308 ns at worst (shift, capture and func, fast, `u_ahb.u_sync_pri_acknowledge.sync_stage[1]` to its `data_out`); slow +0.108 ns (func and capture, at a queue SRAM data pin) | whole `signoff run`, `5d69caf` | met |
| Slew, load and fanout limits | none over | none over (`electrical` 28 of 28 items); every port meets a buffer | whole `signoff run`, `5d69caf` | met |
| Clocks propagated, sharp edges, port registers near the mean arrival | pass | 27 of 27 items | whole `signoff run`, `5d69caf` | met |
| Setup uncertainty 3% of period, hold uncertainty 50 ps, 5% derates | in the SDC of every mode | `sdc`, `constrained`, `exceptions` pass in all modes | whole `signoff run`, `5d69caf` | met |
| Clock-domain crossings | every crossing listed with its scheme, no waiver wider than its reason | 17 of 17 items on main's route, with the narrowed reset entries; release 1.1: 16 of 16 under the earlier, wider reset waiver | whole `signoff run`, `5d69caf` | met |
| Front-end chain in one clk_env cycle | within 3 ns | 2.199 ns (3.207 ns on the placement of the routed run, before the chain constraint) | `make chain-timing`, `13afbcf` | met |
| Starting utilization | 53% | 57.4% on the fixed core for main's RTL, with tie cells shared by up to eight pins, 61.5% placed; release 1.1 53.3% (the rule gives 53% to the frozen RTL) | `make check-floorplan` on the final database of `5d69caf`; floorplan log, `b096942` | within the floorplan check's 50 to 58%; main's RTL 4.4 points over the 53% |
| Outline 3:2, taller than wide, die area goal | 3,566,000 um2 at most | core 1,523.5 x 2,286.9 um, die 1,543.7 x 2,309.6 um, 3,565,252 um2 | whole `signoff run`, `5d69caf` (`goals`) | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, routing clean | no open, short or rule break | `routing` 6 of 6, `grid` 7 of 7 | whole `signoff run`, `5d69caf` | met |
| Global routing | no overflow | 12 routing cells of overflow (all at the history channel's mouth), kept for the detailed router, which ended clean; clk_pri setup -0.396 ns at global route against -0.359 ns at the first extraction of the detailed route | global route, `cbe8b03` (the global route of main's route) | missed at global route, listed in `signoff/pending`; the global route's clk_env estimate is 0.593 ns pessimistic on the route of `f8cf2a1` (listed in `signoff/pending` after three attempts; runs record, global route estimate against the extraction) |
| Antennas | no violation | `antenna` passes; the detailed route's three antenna rounds found 425, 39 and 2 nets and left none (detailed route of `cbe8b03`); the route of the second repair round found 15 and 2 and left none | whole `signoff run`, `5d69caf` | met |
| Logic checks on the final netlist | pass | `equiv` 6 of 6, `structure` 7 of 7, `size` 2 of 2, `gatesim` 22 of 22, `rtl` 6 of 6 | whole `signoff run`, `5d69caf` | met |
| Skew within each domain | 0.6 ns | clk_env 0.581, clk_pri 0.453, hclk 0.110 ns (slow); 0.359, 0.294, 0.067 ns (fast); the same in every mode | `make clock-report` on the routed and repaired design, extracted as sign-off extracts it, `5d69caf` | met in every domain, mode and corner |
| Insertion delay, pin through controller | 2.7 ns | max clk_env 2.550, clk_pri 2.659, hclk 0.921 ns (func and capture, slow); clk_pri 2.588 ns from `tck` in shift, hclk 1.486 ns from `tck` in capture; release 1.1: clk_pri 2.546 ns; the route of `cbe8b03` before its repair rounds: clk_pri 2.728 ns | same | met in every domain, mode and corner; the latest clk_pri sinks are the history snapshot registers (2.623 to 2.659 ns), whose feed and tree the first repair round rebuilds |
| Static IR drop per rail | 3% | 0.071% (0.85 mV, VSS) and 0.060% (0.72 mV, VDD), static, fed at the 20 TopMetal1 pin shapes of each rail | whole `signoff run`, `5d69caf` | met |
| DRC and LVS | clean, no waiver | DRC: no error in the kit's main decks (590 rules); the kit's extra decks left out (above); LVS 13 of 13 items (SRAMs as the kit's black boxes) | whole `signoff run`, `5d69caf` | met, extra decks not run |
| West-edge pin order as built | the plan's order | 425 pins in order in four groups | `make pin-order` (in `make views`), `5d69caf` | met |
| Two capture pulses per controller at the functional period, no tck edge at a fast-domain flop in capture | exactly 2, none | 2 and 2 over 8 patterns, no tck edge, on the routed and repaired netlist at zero delay; with extracted delays 2 and 2 over 6 patterns at the slow and fast corners, 7.273 and 8.333 ns apart at every register, the nine functional gates forced open in the last two, no tck edge (clk_pri latency 2.208 to 2.537 ns with the gates closed and up to 2.662 ns with them open, slow) | `make own-checks` and `make pulse-sim` on `6_final.odb`, `5d69caf` | met |
| Scan chains | 8, each in one domain | 8 chains (3 clk_env, 4 clk_pri, 1 hclk) flush on the routed netlist, 1,674 shift clocks | same | met |
| No control output unknown after reset | none | none, on the RTL and the routed netlist | same | met |
| Matcher throughput, acquisition candidates included | <= 2 clk_pri cycles per descriptor | 15.000 with a burst of 256 candidates of one eight-interval track whose spacings fit no interval; 2.000 for locked-track traffic, and 168 cycles of the rule's 168 for locked-track descriptors queued between six scan starts | bench workload, whole `signoff run`, `5d69caf` (15; `make function` at `bb91080`, RTL `bd40736`, 15.000) | missed for acquisition candidates: a candidate of a track whose scan is pending waits for that scan, which reads each set slot from the one stagger port; listed in `signoff/pending` (specification, Limits and known bounds) |
| Burst of 256 pulses at the highest rate | 0 lost | 0 | same | met |
| Trailing sample to queue write | <= 16 clk_env cycles | 14 (bound at the pins) | same | met |
| Queue head to trigger | <= 8 clk_pri cycles | 7 (bound at the pins); backlog anomalies 5, 6 and 5; on main's RTL 7 in the workload, with 3 for an anomaly queued behind 150 acquisition candidates and 3 for a candidate that waits behind another track's scan, and 7 at most for misfits queued behind a scan whose track takes a `TRK_TOL` write (bench of `bb91080`, RTL `bd40736`); after a pulse as wide as the width limit (now 4,097 below the interval), 5 at every start from the last unit of seven tracks' windows to 4,095 units before it, with one deadline owed on each; 20, 29 and 32 when the next pulse is queued past the next, second or third deadline and each track owes two, three or four (`+test=width_limit_window_end` with `+owed`, not sign-off runs) | whole `signoff run`, `5d69caf` (7 in the workload); width limit runs, `fc98904`; window-end runs, `bbf4188` | missed when two queued descriptors lie more than an interval apart across the tracks' deadline, shown with clk_pri stopped (verification notes, width limit and matcher latency); the catch-up of the next release gives 5 at every owed count from 2 to 7 on its own bench at `7ca0363`, but is not in main's RTL |
| Bench | every run passes | 17 of 17 items on main's RTL, with the checks of the design repairs; the literal `hrdata` reading (`+hrdata_last_read`, not a sign-off run) fails; the runs took 96 s together in the sign-off run, against the 40 s that sign-off asks for | whole `signoff run`, `5d69caf` (16 of 16 in the whole run of `f8cf2a1`) | met; one listed miss |
| Coverage | 90% of lines and branches | 100% of lines (1,367) and 99.7% of branches (593 of 595) on main's RTL; a lock read that waits for the stagger port and a missing strobe merged in the cycle of an anomaly are no longer reached | same | met |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 on main's RTL (30 of 30 and 18 of 20 on `f8cf2a1`); the three survivors change nothing at the pins by reading of the RTL (verification notes, mutants) | same | met |
| Cells | at most 1.5 times the planned 64,000 (estimate 32,000) | main's RTL: 73,996 cells after synthesis with 9,964 registers, 73,972 cells with buffers and ties aside (`size`); release 1.1 63,081 cells with 9,244 registers; ABC's buffering step is left out of synthesis | whole `signoff run`, `5d69caf` (`size`); synthesis of the run of `cbe8b03` | within the limit; 1.16 times the planned count |
| GDS, abstract, timing models, constraints, pin order, pulse simulation for hand-off | | nine models, three boundary SDC files, abstract and pin table in `views/`, from main's route; the model check passes in every mode and corner, within 15.9 ps of the flat port slacks (tolerance 25 ps; release 1.1: 5.3 ps) | route of `5d69caf`, views generated at `5d69caf` | built; model check met |

## Known weaknesses

- The synthesized area of main's RTL moved by up to 13,000 um2
  between equivalent forms of the same repair, as the mapping chose
  differently, which is 0.4 points of starting utilization.
- The global route of the SRAM channels logs 50 warnings `GRT-0113
  Underflow in reduce` on the route of `cbe8b03`: where a gcell at a
  channel's edge has no Metal3 capacity, the Metal3 region adjustment wraps
  round to 65,524 tracks there. The detailed route of that run ended clean.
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
- Branch coverage of main's RTL is 593 of 595: no run now makes the lock read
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
- Setup passes sign-off on main's route by 0.0206 ns, on the register
  read path from `u_registers.track_read_offset[1]` to
  `u_registers.bus_read_data[1]`, and hold by 0.0308 ns (fast, into the
  last stage of the AHB acknowledge synchronizer); the repair rounds work
  to 0 ns of setup margin and 0.03 ns of hold margin. Release 1.1 passed by 0.0055 ns
  and 0.0074 ns.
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
- The tree stage measures its own tree on a trial global route, and the
  snapshot gate's branch, the latest in every run, depends on how its feed
  net near the corner of history SRAM 0 is routed: on the run of `f8cf2a1`
  the trial read it 0.23 ns later than the global route stage (2.804
  against 2.574 ns), so the balance lifted the early leaves further than
  needed; on the run of `cbe8b03` it read it 0.16 ns earlier (2.696 against
  2.853 ns), and the final route put it over the insertion limit (2.728 ns).
  The repair after routing of `5d69caf` brings that branch to 2.659 ns by a
  rule for late gated trees: it moves the repeater that drives a detoured
  feed net to the corner where the wire turned, and rebuilds the tree
  below the gate; the tree stage still lays the feed across the full
  Metal4 (runs record, clock tree at its cause; design repairs in layout).
- The late gated tree rule (`flow/eco_gated.tcl`) acts on the first
  round's extraction only and keeps no margin of its own: it takes the
  corner of the routed wire's box, not a route that it plans, and the
  incremental global route then chose where the two new wires run. On the
  route of `5d69caf` it left 0.041 ns under the insertion limit; it has
  been run on that route alone.
- The late clock leaf section of the repair acted in no round of the runs of
  `b096942`, `f8cf2a1`, `cbe8b03` and `5d69caf`; it stays in the flow
  unused.
- The timed pulse simulation forces the nine functional clock gates open to
  count their 1,192 registers, so the gates' enable latches are timed only
  with the enable high; the SRAMs run at zero delay, and Icarus makes no
  setup or hold check (runs record, timed controller pulses).
- For release 1.0 `make release` stopped at the failing model check, so
  `make release-record` was run by hand in that build. Release 1.1 ran
  through (runs record, release).
- The timing models hold each pin as one lumped capacitance. Since every
  input's buffer stands beside its pin, the models agree with the flat design
  within 5.3 ps on the route of `f8cf2a1` and within 15.9 ps (`dsc_data[88]`)
  on the route of `5d69caf` (15.8 ps on that of `cbe8b03`); on the route of `b096942` they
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
commit `21c7903`, with an empty environment but `PATH`, an empty `HOME`,
`PDK_ROOT`, `FLOW_HOME` and `PYTHON_EXE`, passed (2 passed, 0 failed) in 25
minutes.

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
