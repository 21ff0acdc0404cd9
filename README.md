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

![Placed layout](runs/layout.png)

*Placed database of commit `90a58ac` (`make place`, then `make picture`):
eight SRAMs in facing pairs on the east edge, three pairs from the south and
the history pair against the north edge, with the read registers in the
channels and the logic field on the west and between the pairs.*

## Status

**Not signed off.** The design goes through placement, clock trees and global
routing; detailed routing, the GDS and the whole `signoff` run have not been
made. RTL is frozen at commit `b5b8969`: no RTL file has changed since, and a
change now needs a reason from a report, a review or a failing test. `TRACKS`
is 8, the value nearest the cell estimate at the first synthesis (runs record,
synthesis and tracks). The floorplan was reworked for routing: the history
pair stands against the north core edge with a 98.8 um channel, the SRAM pin
edges sit 1 um past a routing cell boundary, and the registers that capture
SRAM read data are held at their pins through global placement. The flow's
global route ends with 34 cells one track over, all at channel mouths, and
keeps that route for the detailed router; the antenna repair's incremental
route then stalled on that overflow, and the run stopped before detailed
routing (runs record, floorplan for global routing). The netlist after the clock tree passes the sign-off checks
`equiv`, `rtl`, `structure`, `size`, `crossings` and `gatesim`, run alone on
that netlist. Every open item stands in `signoff/pending` with its figure and
cause.

The outline that 53% starting utilization gives, from the synthesized netlist
with every register at its scan twin's size, is a core of 1,523.52 x
2,286.90 um and a die of 1,543.68 x 2,309.58 um (3.565 mm2), at 53.8% starting
utilization. These figures are from the placed run; the routed run will state
them again.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Setup after the clock tree, slow corner, scan flops, 5% OCV, propagated clocks, placement parasitics | slack >= 0 | clk_env +0.378 ns, clk_pri +0.004 ns, hclk +5.285 ns | clock tree stage, `90a58ac` | met at the tree |
| Hold after the clock tree, slow and fast corners | slack >= 0 | +0.030 ns smallest (clk_env and tck, fast) | clock tree stage, `90a58ac` | met at the tree |
| Setup and hold in func, shift and capture, slow and fast corners, extracted parasitics | slack >= 0 | not measured: no routed database yet | | open |
| Setup uncertainty 3% of period, hold uncertainty 50 ps, 5% derates | in the SDC of every mode | early sign-off `sdc`, `constrained`, `exceptions` pass in all modes | `make early` in CI, `90a58ac` | met |
| Clock-domain crossings | every crossing listed with its scheme | 16 of 16 items pass on the netlist after the tree | `signoff run --only crossings` on the tree's database, `2573516` with an earlier state of the floorplan work | met on that netlist; final netlist open |
| Front-end chain in one clk_env cycle | within 3 ns | 2.79 ns | `make chain-timing`, `729f7ab` | met |
| Starting utilization | 53% | 53.8% | `make check-floorplan`, `90a58ac` | met |
| Outline 3:2, taller than wide | | core 1,523.5 x 2,286.9 um, die 1,543.7 x 2,309.6 um | placed run, `90a58ac` | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | | flow settings and grid held by `make check-floorplan` | `90a58ac` | met in settings; routing not complete |
| Global routing | no overflow | 34 cells one track over after 30 rounds, kept for the detailed router | global route, `462555d` | open |
| Logic checks on the netlist after the clock tree | pass | `equiv` 6 of 6, `rtl` 6 of 6, `structure` 7 of 7, `size` 2 of 2, `gatesim` 18 of 18 | `signoff run --only` on the tree's database of `90a58ac`, `rtl` after the reset fix of `eb8a21a`; `gatesim` on an earlier tree of the same floorplan work | met on those netlists; final netlist open |
| Skew within each domain | 0.6 ns | clk_env 0.25, clk_pri 0.55, hclk 0.21 ns (slow corner, placement parasitics) | clock report on the tree of the earlier floorplan, `d932ad1` + work | met on that tree; routed figures open |
| Insertion delay, pin through controller | 2.7 ns | max clk_env 2.31, clk_pri 2.99, hclk 1.11 ns (same run) | same | open: clk_pri 0.29 ns over |
| Static IR drop per rail | 3% | not measured | | open |
| Two capture pulses per controller at the functional period, no tck edge at a fast-domain flop in capture | exactly 2, none | 2 and 2 at every register of both domains over 8 patterns, no tck edge (placed, scan-inserted netlist) | `make occ-pulses` in CI, `90a58ac` | met before the tree; routed netlist not run |
| Scan chains | 8, each in one domain | 8 chains (3 clk_env, 4 clk_pri, 1 hclk) flush | `make scan-shift` in CI, `90a58ac` | met on the placed netlist |
| Matcher throughput | <= 2 clk_pri cycles per descriptor | 2.0 | bench workload, `90a58ac` | met |
| Burst of 256 pulses at the highest rate | 0 lost | 0 | bench workload, `90a58ac` | met |
| Trailing sample to queue write | <= 16 clk_env cycles | 14 (bound at the pins) | bench workload, `90a58ac` | met |
| Queue head to trigger | <= 8 clk_pri cycles | 7 (bound at the pins) | bench workload, `90a58ac` | met; a bound for tracks whose width limit passes their interval is open |
| Bench | every run passes | 9 of 9 | `make function` in CI, `90a58ac` | met |
| Coverage | 90% of lines and branches | 100% and 100% | `make function` in CI, `90a58ac` | met |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 16 of 20 | `make function` in CI, `90a58ac` | met |
| Cells | the specification's limit 64,000 (estimate 32,000) | 60,690 logic cells after synthesis, buffers and ties aside | synthesis, `729f7ab` | within the limit, 1.9 times the estimate |
| GDS, abstract, timing models, constraints, pin order, pulse simulation for hand-off | | constraints and the pulse simulation exist; GDS and views are not built | | open |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `pdw.sv` is the top |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the modes `func`, `shift` and `capture`, and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | floorplan check, layout picture, CI driver |
| `tests/` | own checks (scan shift, clock controller pulses, unknowns) and bad inputs in `tests/cases/` |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, floorplan, integration and verification notes |
| `runs/` | runs table, run records and the layout picture |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog and the IHP SG13G2 PDK
under `$PDK_ROOT`.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs the
sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage` beside the
flow through placement, then the floorplan check with its bad cases, the chain
check, the early sign-off on the placed database and the own checks. A
clean-clone run of `.ci/run` on commit `90a58ac` passed in 42 minutes while
other flow runs shared the machine; the 20-minute aim is not met.

| Target | What it does |
|---|---|
| `make bench` | `signoff` checks lock, design and bench |
| `make mutants` | the same with mutants |
| `make coverage`, `make function` | coverage alone, and every function check that CI runs |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/flow`; a stage reruns when the content of its inputs changes |
| `make route-probe` | three rounds of global routing on the placed design, to judge a floorplan |
| `make cts`, `make global-route`, `make route`, `make finish` | clock trees, routing, fill and GDS |
| `make clock-report`, `make pin-order` | insertion and skew per domain and corner, and the west-edge pin order as built |
| `make views` | hand-off views in `build/views`: Liberty models at the slow, typical and fast corners (functional mode, extracted parasitics), the abstract LEF, netlist, GDS and west-edge pin table |
| `make check-floorplan`, `make check-floorplan-cases` | floorplan and scan targets on the placed database, and the bad cases that must fail |
| `make early` | `signoff run --early` on the placed database |
| `make scan-shift`, `make occ-pulses`, `make xcheck` | own checks, each with a `-fault` target that must fail |
| `make picture` | `runs/layout.png` from the placed database |
| `make signoff` | the routed design, the floorplan check, clock report, pin order, views and own checks on the final netlist, then the whole sign-off run |

`build/` may be a link to a folder elsewhere; everything in it is rebuilt by
`make` from committed files.
