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

*Placed database of commit `729f7ab` (`make place`, then `make picture`):
east column of eight SRAMs in facing pairs, logic field on the west.*

## Status

**Not signed off.** The design is through placement with scan chains. The
clock trees have been built once on older RTL, and global routing then
overflowed along the SRAM column (runs record route-first), so there is no
routed database or GDS yet and no whole `signoff` run has been made. `TRACKS`
is 8, the value nearest the cell estimate at the first synthesis (runs
record). The table gives each target
against the latest measured figure and the run that made it. Every open item
stands in `signoff/pending` with its reason.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Setup at placement, slow corner, scan flops, 5% OCV (placement target: within 5% of the period) | clk_env >= -0.36 ns, clk_pri >= -0.42 ns | clk_env +0.611 ns, clk_pri -0.233 ns, hclk +5.498 ns | placed run, `729f7ab` | met at placement |
| Setup and hold in func, shift and capture, slow and fast corners, extracted parasitics | slack >= 0 | not measured: no clock tree or routing yet | | open |
| Setup uncertainty 3% of period, hold uncertainty 50 ps, 5% derates | in the SDC of every mode | early sign-off `sdc`, `constrained`, `exceptions` pass in all modes | early run on the placed database, `729f7ab` | met |
| Front-end chain in one clk_env cycle | within 3 ns | 2.79 ns | `make chain-timing`, `729f7ab` | met |
| Starting utilization | 53% | 53.8% (56.7% after placement) | `make check-floorplan`, `729f7ab` | met |
| Outline 3:2, taller than wide | | core 1,523.5 x 2,286.9 um, die 1,543.7 x 2,309.6 um | placed run, `729f7ab` | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | | flow settings and grid held by `make check-floorplan` | `729f7ab` | met in settings; routing not run |
| Skew within each domain | 0.6 ns | clk_env 0.37, clk_pri 0.42, hclk 0.19 ns (slow corner, placement parasitics, older RTL) | route-first, `d695cef` | met on that run; routed figures open |
| Insertion delay, pin through controller | 2.7 ns | max clk_env 2.46, clk_pri 2.76, hclk 1.03 ns (same run) | route-first, `d695cef` | open: clk_pri 0.06 ns over |
| Static IR drop per rail | 3% | not measured | | open |
| Two capture pulses per controller at the functional period, no tck edge at a fast-domain flop in capture | exactly 2, none | 2 and 2 at every register of both domains over 8 patterns, no tck edge (placed, scan-inserted netlist) | `make occ-pulses`, `729f7ab` | met before the tree; scan-inserted routed netlist not run |
| Scan chains | 8, each in one domain | 8 chains (3 clk_env, 4 clk_pri, 1 hclk) flush | `make scan-shift`, `729f7ab` | met |
| Matcher throughput | <= 2 clk_pri cycles per descriptor | 2.0 | bench workload, `729f7ab` | met |
| Burst of 256 pulses at the highest rate | 0 lost | 0 | bench workload, `729f7ab` | met |
| Trailing sample to queue write | <= 16 clk_env cycles | 14 (bound at the pins) | bench workload, `729f7ab` | met |
| Queue head to trigger | <= 8 clk_pri cycles | 7 (bound at the pins) | bench workload, `729f7ab` | met; a bound for tracks whose width limit passes their interval is open |
| Bench | every run passes | 9 of 9 | `make bench`, `729f7ab` | met |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 16 of 20 (first draw) | `make mutants`, `729f7ab` | met |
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
sign-off checks `lock`, `design`, `bench` and `mutants` beside the flow
through global placement, then the floorplan check with its bad cases and the
early sign-off on the placed database.

| Target | What it does |
|---|---|
| `make bench` | `signoff` checks lock, design and bench |
| `make mutants` | the same with mutants |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/flow`; a stage reruns when the content of its inputs changes |
| `make cts`, `make global-route`, `make route`, `make finish` | clock trees, routing, fill and GDS (global routing does not converge yet) |
| `make clock-report`, `make pin-order` | insertion and skew per domain and corner, and the west-edge pin order as built |
| `make check-floorplan`, `make check-floorplan-cases` | floorplan and scan targets on the placed database, and the bad cases that must fail |
| `make early` | `signoff run --early` on the placed database |
| `make scan-shift`, `make occ-pulses`, `make xcheck` | own checks, each with a `-fault` target that must fail |
| `make picture` | `runs/layout.png` from the placed database |
| `make signoff` | the whole sign-off run |

`build/` may be a link to a folder elsewhere; everything in it is rebuilt by
`make` from committed files.
