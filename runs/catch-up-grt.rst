Catch-up matcher of the next release at placement and global route
==================================================================

The catch-up matcher planned for the next release was specified first
(commits ``3bf98c3`` to ``73ef6bf``), reviewed from that specification alone
(design review, catch-up review) and written again from it (commits
``66fb103`` to ``c4276b8``). Each locked track keeps five intervals read
ahead and three ready deadlines, and passes up to four owed deadlines in one
catch-up. On the bench of commit ``7ca0363`` every window-end run gives 5
``clk_pri`` cycles from the head to the anomaly at every owed count from 2 to
7, where release 1.1 gives 20, 29 and 32, and the function checks pass
(``signoff run signoff/pdw.toml --only lock,design,bench,mutants,coverage``:
bench 18 of 18, mutants 30 of 30 and 18 of 20, 99.7% of lines and 98.7% of
branches). The RTL grew from 63,081 to about 93,600 cells, and the 53% rule
gives it a core of 1,691.52 x 2,540.16 um and a die of 1,711.68 x
2,562.84 um (4,386,762 um2, floorplan log of ``c33746f``).

This record takes it through the flow. Every build started from an empty
build folder at the thread counts of ``flow/flow.mk``. Setup figures are at
the slow corner in func mode, with placement parasitics and ideal clocks
(``flow/report_timing.tcl``). None of the three attempts below reached the
end of global route, so main's RTL stays that of release 1.1, and the
catch-up stays in the history.

Placement
---------

The first builds failed on paths from the bus into every track. A probe on
each placed database (failing clk_pri endpoints grouped by start and end,
outside the repository) named the cause, and each row fixes the one before:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells after synthesis
     - clk_pri WNS / TNS (ns), failing endpoints
     - clk_env WNS (ns)
     - Cause found in the worst paths
   * - ``609259e``, after the review
     - not kept
     - -1.518 / -796.1, 1,774
     - -0.063
     - 1,725 endpoints from ``u_pri_target.bus_address`` through the reread
       decision into every store register
   * - ``d0c40b3``, reread registered
     - 92,307
     - -1.495 / -581.5, 1,464
     - +0.418
     - 1,398 from the same address through a restart into the store's data
   * - ``7160c70``, store words placed without regard to a drop
     - 90,528
     - -1.409 / -33.4, 126
     - +0.452
     - the stagger capture into the acquisition compare; synthesis had merged
       the two capture registers into one
   * - ``65c55ce``, the select's window test against the head copy
     - 94,942
     - -1.487 / -280.1, 755
     - +0.128
     - 736 from the bus address through configuration writes; synthesis had
       merged the four head copies into the head
   * - ``c33746f``, kept copies and captures, configuration writes
       registered
     - 93,584
     - -0.500 / -61.7, 439
     - +0.591
     - the compare and select paths, as in release 1.1 (-0.60 ns at its
       placement)

Synthesis merges registers that are identical in every respect, even with
``keep`` on the registers' signals. Only ``keep`` on their processes held the
head copies and the two stagger captures apart.

.. image:: catch-up-place.png
   :width: 320

*Placement of* ``c33746f`` *(``make picture`` on its 3_place.odb): the SRAM
column on the east edge as in release 1.1, the logic field wider by 168 um.*

Global route
------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - RTL and flow
     - Outcome
   * - 1
     - ``65c55ce``
     - the tree stage's trial global route (30 congestion rounds, congestion
       allowed) was still removing overflow after 43 minutes and had dropped
       the non-default rules of two clock root nets; stopped
   * - 2
     - ``c33746f``
     - the same trial route ended its 30 congestion rounds with overflow
       (GRT-0115, "Global routing finished with congestion") after about 50
       minutes, having dropped the non-default rules of three root nets. On
       that congested route the tree stage's repair reached clk_pri
       -0.127 ns (3 endpoints) and clk_env +0.206 ns, with hold met. The
       global route stage then ran all 30 extra iterations without removing
       the overflow, dropped another root net's rule and began 30 more; it
       was stopped in those after 14 minutes
   * - 3
     - ``c4276b8``: the registers that take a queue or history read
       register's output through at most four gates held at the channel's
       west mouth, tie cells in front of their SRAM pins, the snapshot word
       selected into a register
     - the probe route overflowed as much as attempt 2, and placement fell to
       -1.452 ns (879 endpoints) on ``head_take`` to the queue's mouth;
       stopped before the tree

``make route-probe`` (three global routing rounds on the placed database)
measures each placement against release 1.1's, built at ``73ef6bf``:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflowed routing cells
     - Of them without capacity
     - Total overflow
   * - release 1.1 (``73ef6bf``)
     - 3,243
     - 3,212
     - 3,616
   * - ``c33746f``
     - 6,588
     - 6,538
     - 8,854
   * - ``c4276b8``
     - 6,455
     - 6,064
     - 8,421

Release 1.1's global route removes its 3,212 cells in its full rounds. The
catch-up starts from twice as many, nearly all with no vertical capacity,
over the SRAMs: x 1,000 to 1,700 um at y 600 (queue pairs), y 1,000
(stagger and interval pair) and y 2,100 (history pair). The nets crossing
them are the snapshot bus, the queue's capture data on its way to the head,
stage and head copies, the tie nets of SRAM pins whose tie cells stood up to
900 um away, and repair buffers that placement put on straight lines
across the column. Holding the registers and tie cells at the mouths
(attempt 3) moved the overflow but did not lower it.

What this leaves
----------------

* The catch-up meets the latency bound on the bench, but its 30,000 more
  cells double the routing demand across the SRAM column, and the floorplan
  of release 1.1 gives it no vertical path there. Repair buffers placed on
  straight lines over the column add to it.
* Timing is not what stops the catch-up: after the tree stage's repair
  clk_pri stood at -0.127 ns on a congested trial route. The overflow over
  the SRAM column is.
* Not run to its end: the global route stage on any catch-up build, so no
  setup or hold figure at global route and no ten worst paths there exist.
  The detailed route and sign-off were not run.
* Placement figures of ``609259e`` come from a build folder that later
  builds reused, and its cell count was not kept.
