Matcher catch-up at placement, tree and global route
=====================================================

The catch-up matcher (interval store of three intervals per locked track,
one advance a cycle) meets the 8-cycle bound in the bench's window-end and
catch-up runs, where the released matcher gives 20, 29 and 32 cycles. Its
RTL was kept apart from the released design, in commits ``565de26`` to
``c9563c4``. This record takes it through the flow as far as global route,
from empty build folders at the thread counts of ``flow/flow.mk``. No
detailed route was run. Figures are at the slow corner in func mode.

The commits that this record cites for the catch-up RTL and its trials
(``565de26`` to ``c9563c4``, ``bdaf7b6``, ``a8dba6d``, ``a0188cd``,
``139e697`` and ``dadbdb9``) were never merged into the project's history,
and they could not be recovered afterwards, so they cannot be checked out
from a clone. Their figures stand as recorded here. The catch-up of the next
release was written again from the specification (runs record, catch-up at
global route).

Bus write in front of the stagger port
--------------------------------------

The first build was the RTL of ``bdaf7b6`` (commit ``565de26``). The tree
stage's timing repair started at -2.688 ns with 853 failing endpoints and
stood at -1.092 ns after a thousand moves, when the run was stopped. A probe
on its placed database (placement parasitics, ideal clocks, outside the
repository) read::

   u_matcher.u_stag_ram.g_256x32.u_macro/A_WEN      7.61    9.46   -1.85
   u_matcher.u_registers.bus_read_data[6]/D         7.71    9.18   -1.47
   u_matcher.g_track[0].u_track.read_bank/D                        -1.01

Every one of these paths started at ``u_pri_target.bus_address``. A
``TRK_CTRL`` write that changes a bank request or a length flushes the
intervals read ahead, and the flush held back the track's refill request in
the same cycle. The address decode thus ran through the flush, the refill
priority and the port's bus grant into the SRAM's write enable and the bus
read data, 45 gates.

The flush was taken off the request (``a8dba6d``). A read issued in the flush
cycle is discarded with the store, as it was already when a write landed on
a read in flight. The bench figures did not change. The same commit moves
two declarations ahead of their use, because Icarus stopped on them and the
four-state check failed to elaborate.

Placement
---------

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells after synthesis
     - clk_pri WNS (ns)
     - Failing endpoints
     - clk_env WNS (ns)
   * - ``f8cf2a1`` (released design, placed from ``eace71f``, same flow
       inputs)
     - 63,081
     - -0.60
     - 7
     - +0.60
   * - ``565de26`` (``bdaf7b6``)
     - 71,759
     - -1.85
     - many (stopped)
     - not read
   * - ``a8dba6d`` without the declaration move
     - not kept
     - -0.87
     - 24
     - +0.60
   * - ``a0188cd``
     - 71,825
     - -1.22
     - 36
     - +0.35

The last two rows differ only in the order of declarations, so placement
noise here is about 0.35 ns. The worst paths of ``a0188cd`` run from the
queue's ``head_valid`` through the probe select into ``u_select`` and the
window compares of track 0, behind seven ``sg13g2_buf_1`` and ``buf_2``
cells in series that placement repair put on the select. The fixed core
starts at 57.1% (FLW 903), against 53% for the rule that sized it.

Tree and global route
---------------------

On ``a0188cd`` the tree stage's repair went from -2.075 ns (1,114 endpoints)
to -0.190 ns (10 endpoints), with hold met. The stage's own table, on its
trial global route, read clk_pri -0.875 ns at 76 endpoints and clk_env
+0.124 ns.

Global route did not converge. It ran its 30 extra iterations to remove
overflow four times over, and dropped the non-default rules of the clk_pri
root and channel nets on the way. After 20 iterations of one round the
congestion report held 770 overflowed routing cells, 503 of them with no
capacity at all. They cluster at x 750 to 850 um, y 1,800 to 1,900 um, at
the west mouth of the history channel, and at x 1,300 to 1,500 um,
y 1,800 to 2,000 um. The nets named there are the snapshot bus
(``u_matcher.snapshot[110]`` to ``[115]``) and repair buffers on it. The
run was stopped without a global route database, so global route timing was
not read.

The cells with no capacity lie over history SRAM 0. Nets between the
history channel and repair buffers placed south of that SRAM (for example
``net50239``, from a pin of history SRAM 1 to ``wire50243`` at x 1,407 um,
y 1,792 um) were pushed across it once the channel's west mouth was full.
The released RTL's placement has the same kind of buffers there (68 against
58), so the mouth is the cause. A probe on both placed databases (cell area
over box area, outside the repository) reads:

.. list-table::
   :header-rows: 1

   * - Box (um)
     - ``f8cf2a1``
     - ``a0188cd``
   * - west of the history SRAMs, x 600 to 739, y 1,811 to 2,100
     - 44.3%
     - 55.4%
   * - south-west of the mouth, x 600 to 749, y 1,650 to 1,811
     - 50.0%
     - 52.1%
   * - below history SRAM 0's west end, x 749 to 900, y 1,700 to 1,801
     - 48.8%
     - 55.4%
   * - below the rest of history SRAM 0, x 900 to 1,533, y 1,650 to 1,801
     - 34.1%
     - 44.3%

Channel mouth and the bus grant
-------------------------------

Two changes followed, each judged at placement with the same probe:

* ``139e697``, floorplan: partial blockages
  at 40% for global placement, 150 um west of the history pair and 150 um
  below history SRAM 0's west end. The field there fell to 20 to 24%.
  Global route then ended its first round of 30 extra iterations with a
  total overflow of 48 (3 horizontal, 4 vertical at most in one cell),
  where four rounds had not converged before. Its timing repair stood at
  -1.121 ns at ``bus_read_data`` with 513 endpoints, and the run was stopped.
* ``dadbdb9``: the bus sequence acts on an SRAM port grant a cycle later.
  That path ran from a track's hit history through the refill priority and
  the port's grant into ``bus_read_data``, 7.8 ns of the 8.33 ns period at
  placement.

.. list-table::
   :header-rows: 1

   * - Build
     - clk_pri WNS at placement (ns)
     - Failing endpoints
     - TNS (ns)
   * - ``a0188cd``
     - -1.22
     - 36
     - -10.8
   * - with the mouth blockages
     - -0.83
     - 193
     - -38.0
   * - ``dadbdb9`` (and the blockages)
     - -1.60
     - 460
     - -183.9

The last build's worst endpoints are the tracks' ``deadline`` (-1.60 ns,
128 endpoints), ``read_bank`` and ``read_slot`` (-1.28 ns) and ``state``
(-1.25 ns). The bus change cut one path, but the placement of the matcher
moved by more than the paths it removed, so the three rows differ mostly by
placement. The paths from the hit history through ``need_urgent`` and the
refill choice into every track's read pointer, and the deadline update from
the stagger read, stay the limit.

What this leaves
----------------

* The catch-up adds about 8,700 cells in the matcher, between the interval
  and history SRAMs, where the snapshot bus leaves the history channel
  westwards. The floorplan's history channel was sized for the released
  design (floorplan notes, history channel).
* The head paths need about 0.6 ns more than the released design had at
  placement, which closed only after the repair after routing.
* The mouth blockages remove the overflow at global route, but the refill
  priority and the deadline update need a pipeline stage, or a smaller
  store, before the catch-up can close timing. Neither was tried here.
