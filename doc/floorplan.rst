Floorplan
=========

The block is a rectangle half as tall again as it is wide, with its long west
edge carrying the four wide interfaces. The eight SRAMs stand in one column on
the east edge, in facing pairs around routing channels, with a gap between
the third pair and the history pair at the north edge. The logic field fills
the west side and the full width of that gap. The power grid drops
from vertical TopMetal1 straps, which are the block's supply pins, to the
Metal1 rails, and horizontal Metal5 straps tie the TopMetal1 straps together
and pick up the SRAM supplies.

All sizes below come from the synthesis of commit ``729f7ab`` with
``TRACKS`` = 8. The outline script repeats the derivation on every run, so the
figures move with the netlist until the outline is frozen.

Outline
-------

The core is sized for a starting utilization of 53%, counting standard cells
and SRAMs over the core area. The cell area is taken from the synthesized
netlist with the synthesis buffers left out, since the floorplan stage removes
them, and with every register at the size of its scan twin.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, scan included
     - 1,030,320 um2
   * - SRAMs (four 2P 256x32, two 512x64, one 512x32, one 256x32)
     - 814,490 um2
   * - Core area at 53%
     - 3,480,800 um2
   * - Core, 0.48 um sites by 3.78 um rows
     - 1,523.52 x 2,286.90 um
   * - Die, with 10.08 um (21 sites) and 11.34 um (3 rows) margins
     - 1,543.68 x 2,309.58 um
   * - Utilization after the floorplan stage
     - 53.8%

The core is 0.6 mm2 larger than the 2.85 mm2 of the architecture plan, because
the netlist holds 1.5 times the 0.70 mm2 of standard cells that the plan
assumed after scan.

Macro column
------------

Every SRAM has all its signal pins on one long edge, at the bottom of the LEF
view. The lower macro of each pair is mirrored about the x axis (MX), so that
its pins face north, and the upper one stays in R0 with its pins facing south.
The script reads the pin edge from the LEF and picks the orientation from it.
Every macro is flush with the east core edge.

.. list-table::
   :header-rows: 1

   * - Pair, south to north
     - Macros
     - Span (um from the die's south edge)
     - Channel (um)
   * - 1
     - u_queue_ram0 (MX), u_queue_ram1 (R0)
     - 15.2 to 373.6
     - 84.4
   * - 2
     - u_queue_ram2 (MX), u_queue_ram3 (R0)
     - 389.6 to 748.0
     - 84.4
   * - 3
     - u_stag_ram (MX), u_ival_ram (R0)
     - 760.6 to 1,155.1
     - 84.4
   * - 4
     - u_hist_ram0 (MX), u_hist_ram1 (R0)
     - 1,811.3 to 2,292.7
     - 98.8

The first three pairs stack from the south core edge with at least 10 um
between backs. The history pair stands against the north core edge, which
leaves 656 um of full-width logic between the interval and history SRAMs for
the matcher. With the history pair stacked directly on the others, as first
planned, the matcher spread across the 729 um corridor beside the history SRAMs,
and global routing overflowed there and over the SRAMs themselves (runs
record, first clock tree and global route).

The global router divides the die into square routing cells of 15 Metal2
tracks (7.2 um), counted from the die origin. A cell that a macro edge cuts
loses its vertical capacity, so pins inside it cannot be reached. Each pin
edge therefore lies 1 um past a cell boundary, toward the channel, and the
channels come out at 84.4 um, the nearest such spacing above 80 um.

About 274 nets leave the history channel west (the write data, the 128
snapshot outputs, address, enables and clocks), against about 160 for each of
the other channels. At 84.4 um the history channel has 200 tracks on each of
Metal3 and Metal5, 270 after the global router's layer adjustments and fewer
where the grid's straps and vias cross it, and its mouth stayed over full.
The history channel is therefore 98.8 um, the next width on the routing grid,
and the global router leaves Metal3 in every channel and 20 um beyond its
mouth an adjustment of 0.15 in place of 0.3.

The logic field is 811 um wide beside the queue SRAMs, 1,097 um beside the
stagger and interval SRAMs and 729 um beside the history SRAMs, each after a
10 um halo.

Keep-outs
---------

* A hard placement blockage 10 um wide runs along the west side of every
  macro and fills the 10 um gap between the backs of neighbouring pairs.
* Standard-cell rows whose edge lies under 3 um from the top or bottom edge
  of an SRAM are cut. The SRAM's NWell reaches 0.225 um past its outline,
  and a row's NWell reaches past the row, so a row closer than that leaves
  less than the kit's NW.b1 spacing (1.8 um between NWells of different
  nets). With the rows cut at the outline only, the last row under
  ``u_queue_ram1`` ended 2.24 um from the SRAM edge, and DRC found a 1.6 um
  NWell gap there (runs record, detailed routing). After the cut, every
  SRAM edge has at least 3.5 um to the nearest row. Rows also stop 3 um
  short of an SRAM's sides: with the cut in y alone, a row that ended at the
  west edge of ``u_queue_ram1`` 1.85 um below it left 1.7 um between the
  NWell corners (runs record, repair after routing).
* During global placement each channel carries a partial blockage of 30%, so
  that it takes the tie cells and registers at the SRAM pins but no general
  logic. The detailed placer treats any blockage as hard, so these are removed
  after global placement and before legalization.
* During global placement two partial blockages of 40% also stand at the
  mouth of the history channel: one 150 um wide west of the history pair,
  from the lower SRAM's halo to the north core edge, and one 150 um deep
  below the lower SRAM's halo, from 150 um west of its west edge to 150 um
  east of it. The nets that leave the history channel turn west and south
  there. With the field there at 54% and 51% of its area in cells, the
  global route pushed them across the history SRAMs, where the SRAMs leave
  no vertical track (runs record, design repairs in layout). They are
  removed with the channel blockages.

The channels also hold the registers that capture SRAM read data, with the
gates of their enable muxes. These are placed in front of their pins before
global placement and held there, and the detailed placer legalizes them
where they stand. Each tie cell that drives SRAM pins alone is held the
same way in front of its first pin, four rows into the channel: placed by
wire length, some stood over 300 um from their pins, and their nets crossed
the SRAMs (runs record, design repairs in layout).

Pins
----

The west edge carries 425 signal pins on Metal3 in four groups, south to
north, with bus bits in ascending order. A gap of four pin slots separates
the groups. Spreading 425 pins and 12 gap slots over the 2,286.9 um core
height gives a pitch of 5.23 um, each pin on a Metal3 track.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Span (um from the die's south edge)
     - Logic beside it
   * - Samples
     - 130
     - 19 to 689
     - front end and interpolator
   * - Descriptor stream
     - 138
     - 715 to 1,432
     - frequency unit, queue read side, matcher
   * - Triggers
     - 42
     - 1,458 to 1,673
     - matcher
   * - AHB-Lite
     - 115
     - 1,699 to 2,296
     - AHB slave

The south edge carries the 25 pins for clocks, resets, test controls and scan
on Metal2, at a pitch of 14.4 um from 60 um east of the core corner, under the
logic field.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Connects to
   * - Metal1
     - horizontal
     - 0.44
     - 7.56 (cell rails)
     - TopMetal1 by via stacks
   * - Metal5, core
     - horizontal
     - 0.8
     - 52.92 (14 rows), along the middle of a row
     - TopMetal1
   * - Metal5, over each SRAM
     - horizontal
     - 2.0
     - 20.0
     - SRAM Metal4 pins, TopMetal1
   * - TopMetal1
     - vertical
     - 4.0
     - 75.6
     - block supply pins

Nothing is drawn on TopMetal2, which belongs to the chip.

* Core Metal5 straps of 1.2 um or more, or straps laid over a rail, left the
  rails beside them without a via stack to TopMetal1 (pdngen PDN-0178), so the
  core straps are 0.8 um and sit between rails.
* Each SRAM has a band of VDD! pins only 39 um deep along its pin edge, and
  VDDARRAY! pins over the rest. The 20 um pitch of the SRAM straps crosses
  both in either orientation. VDDARRAY! joins VDD.

The static drop is estimated from a power of 150 mW, twice the 77 mW that
placement gives at a uniform activity of 0.1 before the clock tree, so
125 mA from 1.2 V. The block pins run along every TopMetal1 strap, so the
drop is what lies below them. A Metal1 rail section between two straps
(75.6 um, 0.31 ohm/um, fed at both ends) carries about 16 uA and drops under
0.1 mV, and its via stack adds about 0.5 mV. This is well inside 3% (36 mV)
per rail and leaves most of the limit to the chip. The figure is an estimate
until the workload gives the real activity.

Scan chains
-----------

Registers become scan flops at the floorplan stage, before the grid exists.
Synchronizer stages and the clock controllers' registers stay plain. After
global placement the flops of each domain are counted and the eight chains
are shared out so that the longest chain is as short as possible. Each domain
is then cut west to east into strips of equal count, one chain per strip,
which climbs the west half of its strip and returns down the east half, so
both of its ends lie near the south edge.

.. list-table::
   :header-rows: 1

   * - Domain
     - Scan flops
     - Chains
     - Length
   * - clk_env
     - 3,511
     - 3 (chains 0 to 2)
     - 1,170 to 1,171
   * - clk_pri
     - 4,843
     - 4 (chains 3 to 6)
     - 1,210 to 1,211
   * - hclk
     - 111
     - 1 (chain 7)
     - 111

The chain lists are written beside the flow results for the scan shift
simulation.
