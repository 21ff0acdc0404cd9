Repair after routing
====================

The routed design of commit ``e053691`` read -1.208 ns of setup at sign-off,
where the flow's own extraction of the same route read -0.632 ns. This record
finds the cause of that gap and of the detailed router's stop in the first
repair stage (DRT-1010), and records the repair trials. The trials ran on a
copy of the routed database of ``e053691`` (old floorplan), with the scripts
of this record's commits, while the run of the next section used the
machine too.

Extraction against sign-off
---------------------------

Sign-off extracts once and writes one SPEF for each corner. The three files
differ only in their capacitance unit::

  fast_1p32V_m40C.spef:  *C_UNIT 0.88 PF
  slow_1p08V_125C.spef:  *C_UNIT 1.12 PF
  typ_1p20V_25C.spef:    *C_UNIT 1 PF

The flow read its own extraction with the unit of 1 at both of its corners.
A session that reads sign-off's slow SPEF onto the final database
reproduced -1.208 ns on ``u_matcher.g_track[7].u_track.tolerance[23]`` to
``deadline[32]`` (0.415 pF on the register's output); the flow's SPEF gave
-0.547 ns on the same path (0.371 pF). The wire totals of the two SPEFs are
equal (0.3636 pF on that net). The flow's load script also sources the
platform's layer RC, and an extraction in such a session gave other coupling
than one in a session that reads only the database.

The repair stage therefore extracts in a session that reads only the
database, writes slow and fast copies with sign-off's units, and reads each
at its corner. Its table before any repair then gives clk_pri -1.208 ns at
558 endpoints, sign-off's figures. The global-route stage scales the
platform's wire capacitance by the same factors at each corner, so that its
repair aims at what sign-off will read.

The detailed router's stop (DRT-1010)
-------------------------------------

The first repair stage ran global and detailed routing in one session and
stopped with::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 835.38)
    end=(1.44, 836.22), layer Metal3 on net dsc_data[21]

on 49 nets, every one with a pin off the track grid: block ports on the west
and south edges and SRAM pins (y = 152.07, 236.73, 526.47, 611.1 um, the
SRAM pin edges). The routed database holds no such wire. In one session the
detailed router takes the global router's connections from memory, and at
an off-grid pin the global router joins the pin's centre to the track
diagonally. With the detailed route in a session of its own, which reads the
guides from the database, the same repair routed with no such error: six
iterations (6,531, 791, 642, 9, 1 and 0 violations) and two antenna rounds
(15 nets, then 1, then none).

First repair trial: the resizer on extracted parasitics
-------------------------------------------------------

With the unscaled SPEF, ``repair_design`` put in 79 buffers for slew and
load, sizing fixed 11 of 23 setup endpoints, and hold repair put in 36
buffers (EST-0027: no estimated parasitics). The columns below are read with
sign-off's corner scale and with the shift-mode output strobe (the second
trial's table before repair, and the re-extracted route after this one):

.. list-table::
   :header-rows: 1

   * - Check
     - Before repair
     - After the first trial
     - After the second trial
   * - clk_pri setup, slow (ns)
     - -1.208 (558 endpoints, TNS -93.6)
     - -2.814 (1,124 endpoints, TNS -562)
     - -1.186 (30 endpoints, TNS -5.7)
   * - clk_env / clk_pri hold, slow (ns)
     - -0.114 / -0.042
     - +0.087 / +0.183
     - +0.121 / -0.396
   * - clk_env / clk_pri hold, fast (ns)
     - -0.095 / -0.126
     - +0.013 / +0.011
     - -0.027 / -0.329
   * - tck hold (shift strobe among it), slow / fast (ns)
     - -0.190 (37) / -0.160 (51)
     - -0.188 (33) / -0.158 (34)
     - -0.396 (13) / -0.329 (72)
   * - pins over a slew or load limit
     - not counted
     - 144, worst 3.963 ns on a history SRAM data input
     - 30, worst 1.440 ns on a history SRAM data input

The first trial's 115 new nets carried up to 0.40 pF each, and the total
wire capacitance rose by 5.3 pF: without a route for the net, the resizer
placed its buffers at the drivers, and the weak buffers then drove the whole
wire. The trial was not taken.

Second trial: buffers placed by rule
------------------------------------

The repair now places its own buffers from the timer's lists: a buffer beside
each driver over a slew or load limit (138), a buffer beside each load pin
over a limit (193), a buffer beside each register or SRAM clock pin with over
0.2 ns of slow-corner slew (4), a delay cell beside each hold endpoint whose
setup slack takes it (60), then sizing and pin swaps for setup (146 cells,
57 swaps). 944 nets were routed again: five iterations (11,151 to 0
violations) and two antenna rounds (35 nets, then 5, then none).

Setup endpoints fell from 558 to 30 and limit violations from 144 to 30, but
hold got worse. The worst hold path runs into ``u_hist_ram1``'s data input,
whose clock now came through the new buffer at the end of a 0.38 pF leaf net
0.41 ns later. SRAM clock pins are therefore left out of that rule. The worst
setup path (``u_matcher.u_registers.track_read_offset[0]`` to
``bus_read_data[8]``) spent 2.8 ns in three single-drive gates (a221oi_1,
o21ai_1) that drive 0.04 to 0.07 pF of routed wire; the library has no
stronger size of them, so sizing cannot help. The repair now also puts a
buffer beside each output with over 0.6 ns of slew on the paths of the 300
worst failing endpoints (92 such outputs in this route).

Route of the floorplan with cut rows
------------------------------------

Commit ``aecadb0`` cut every standard-cell row within 3 um of an SRAM's top
or bottom edge (the DRC finding of the detailed-routing record); the nearest
row now lies 3.5 um or more from every SRAM. The design was placed, given its
trees and routed again with the flow of this record (commits ``228b5f3`` to
``06d6b63``). Times are wall clock with the trials above sharing the machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock trees (post-tree repair, placement parasitics, slow corner)
     - setup clk_env +0.404, clk_pri +0.018 ns; hold +0.030 ns at the fast
       corner; 12 minutes
   * - global route with its repair (capacitance scaled per corner)
     - 7 cells over at the end of the rounds (kept); repair_design 138
       buffers; setup repair 1,281 endpoints, 197 resized, 91 buffers, ended
       at -0.996 ns on 6 endpoints of ``u_matcher.u_registers.bus_read_data``
       (RSZ-0062), +0.921 ns on placement parasitics; 36 minutes
   * - detailed route
     - nine iterations, 33,405 to 0 violations, 3,775 s
   * - antenna rounds
     - 323 nets and 561 diodes, 20 and 30, 1 and 2; each round routed to 0
       violations; 2 h 05 min for the routing stage in all

Extracted as sign-off extracts it, before the repair (``5_4_timing_5_4_eco1.txt``):
setup clk_pri -1.128 ns at 31 endpoints (TNS -9.8), where the route of
``e053691`` had 558 endpoints (TNS -93.6) with the same extraction: the
scaled estimates let the repair at global route see most of what sign-off
sees. Hold at the slow corner clk_pri -0.093 ns (2 endpoints) and tck -0.222
ns (35, the shift-mode strobe among them); at the fast corner clk_env -0.010,
clk_pri -0.153 (16) and tck -0.174 ns (52).

Repair after routing, one round (``5_4_eco1``, commit ``06d6b63``): 4
register clock pins buffered (queue read registers ``capture_data[49]``,
``[75]``, ``[88]`` and ``[111]``, 0.38 to 0.42 ns of slew), 68 buffers at
drivers and 81 at load pins over a limit, 35 after weak drivers on failing
paths, 80 delay cells for hold, then 87 cells sized and 54 pin swaps
(RSZ-0062: not every endpoint repaired). 647 nets were routed again: five
iterations (6,374 to 0 violations), one antenna round (26 nets, 59 diodes)
routed to 0 violations, and no antenna violation after it. 38 minutes.

.. list-table::
   :header-rows: 1

   * - Check (sign-off's extraction and corner scale)
     - Before the round
     - After the round
   * - clk_pri setup, slow (ns)
     - -1.128 (31 endpoints, TNS -9.8)
     - -0.102 (3 endpoints, TNS -0.19)
   * - clk_env setup, slow (ns)
     - +0.267
     - +0.262
   * - clk_pri hold, slow / fast (ns)
     - -0.093 (2) / -0.153 (16)
     - -0.251 (5) / -0.207 (10)
   * - tck hold, slow / fast (ns)
     - -0.222 (35) / -0.174 (52)
     - -0.251 (6) / -0.207 (44)
   * - clk_env hold, fast (ns)
     - -0.010 (2)
     - +0.021
   * - pins over a slew or load limit
     - not counted
     - 8: the clock pins of the history SRAMs and one BIST pin of the
       interval SRAM by 0.009 to 0.042 ns at the fast corner, and four
       outputs by 5 to 30 fF over 300 fF

Front-end chain on the placement with cut rows
----------------------------------------------

``make chain-timing`` on the placement of this record's route read::

  chain stage 3.207 ns (limit 3.000), endpoint u_frontend.u_envelope.hold$_DFF_PN0_/D
  CHAIN FAIL

where the placement of ``729f7ab`` had read 2.79 ns. The flow's constraints
gave the chain its 7.27 ns clk_env period, so nothing in placement kept it
short, and the new rows moved it by 0.4 ns. The global-placement hook now
sets a max delay of 2.8 ns on the chain's paths in the flow's constraints
only; placed again from the same floorplan, the chain read 2.199 ns
(``CHAIN PASS``). The route, repair and sign-off run of this record were
placed before that change, so the next routed run places the design anew.

Whole sign-off run
------------------

``signoff run signoff/pdw.toml --record`` on the GDS of this route and its
repair round (run of commit ``06d6b63``; 33 minutes with the extra DRC decks
left out) ends::

  SIGNOFF FAIL pdw (not signed off): 25 passed; failed: clocks, record;
  open: drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults

``clocks`` and ``record`` fail only on stale pending rows ("nothing fails
under the pending row ...: remove the row"): every clock pin now meets the
150 ps slew limit, and this run wrote ``runs/signoff.csv``. The rows are
removed. Passed: lock, design, placement, bench (15 of 15), coverage, size,
structure, antenna, grid, equiv, crossings (16 of 16), parasitics, corners,
macros, constrained, exceptions, sdc, gatesim (18 of 18), power, routing,
ir, mutants (survivors 96 and 99 as before), rtl, lvs (13 of 13) and goals.
Open:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - 50 of 63 items. Setup -0.102 ns at 3 endpoints in func and capture
       (``u_queue.head_data[6]`` to ``u_matcher.u_select.match_vector[6]``);
       hold -0.251 ns at 5 endpoints at the slow corner
       (``u_queue.head_data[115]`` to the data input of ``u_hist_ram1``) and
       -0.207 ns at 10 at the fast corner (``capture_data[50]`` into the scan
       input of ``capture_data[49]``, whose clock pin the repair buffered);
       shift output hold on ``hrdata`` -0.090 ns at 34 ports (fast)
   * - ``electrical``
     - 18 of 28 items. Four outputs 6 to 30 fF over 300 fF, four SRAM pins up
       to 0.042 ns over their slew limit at the fast corner (the history
       SRAMs' clock pins and the interval SRAM's ``A_BIST_CLK``), and
       ``scan_in[7]`` meets logic with no port buffer
   * - ``drc``
     - 3 of 5 items. 7,039 NW.b markers (0.62 um, same net): gaps of one to
       four sites between cells with no fill cell. The repair's routing
       session took the fill out after its antenna round and placed it anew,
       and the new placement placed none (``DPL-0001 Placed 0 filler
       instances``). One NW.b1 marker (1.8 um, different nets) at the lower
       west corner of ``u_queue_ram1`` (830.2 to 830.9 um, 234.7 to 236.4
       um): a row that ends at the SRAM's west edge, 1.85 um below it, leaves
       1.7 um between the NWell corners. The long NW.b1 strip of the earlier
       route under the same SRAM is gone

The repair's routing session took the fill out after its antenna round and
placed it anew, and ``filler_placement`` then placed none. The flow now only
fills the gaps left after the antenna rounds (``flow/eco_route.tcl``). On the
recorded route the fill was placed again in a session of its own (375,323
fill cells, the count of the antenna round), the design finished again, and
``signoff run signoff/pdw.toml --only drc,lvs`` read::

  PASS  lvs          13 of 13 items passed, 1865 s
  OPEN  drc          3 of 4 items passed, 1943 s
          fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell
          regions (different net) is 1.8 um' at (830.70, 235.56) in pdw

The NW.b gaps are gone; the NW.b1 corner stays. The floorplan after this run
stops rows 3 um short of an SRAM's sides as well as 3 um from its top and
bottom. Placed again with that floorplan, the checks that CI runs through
placement pass (floorplan check at 53.8%, the chain at 2.336 ns, the early
sign-off, scan shift, pulses and four-state); it has not been routed yet.
