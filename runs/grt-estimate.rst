Global route estimate against the extraction
============================================

On the route of ``f8cf2a1`` global route read clk_env setup at +0.014 ns and
the first extraction of the detailed route (sign-off's extraction, before any
repair round) +0.607 ns: 0.593 ns pessimistic, against an aim of 0.15 ns in
each domain. clk_pri read -0.008 against -0.142 ns. This record looks for the
cause net by net and endpoint by endpoint, and judges three ways of closing
the gap at global route. Figures are setup slack at the slow corner in func
mode; "diff" is global route less first extraction, so that below zero is
pessimistic.

The two trial commits of this record (``3698864`` and ``f0c751a``) were never
merged into the project's history and could not be recovered afterwards, so
they cannot be checked out from a clone. Their flow changes are described
below in enough detail to be made again, and their figures stand as recorded.

Run
---

The flow of ``fdd3070`` (the flow inputs of ``f8cf2a1``) in a build folder
that held its placement: tree, global route, detailed route and the four
repair rounds, at the thread counts of ``flow/flow.mk``. Its global route
table and its first extraction's table equal those of ``f8cf2a1`` to the
picosecond (+0.014 / -0.008 and +0.607 / -0.142 ns). ``make grt-correlation``
(``7d75a3a``) then compared the two on this build; its report and endpoint
table are in ``runs/grt-estimate/``.

- ``scripts/grt_rc_matrix.tcl`` reads the global route of ``5_1_grt.odb``
  with one layer at a time at unit values, which gives each net's length per
  layer as the estimate counts it, and the nets of the 300 worst clk_env and
  clk_pri paths.
- ``scripts/grt_correlation.py`` compares each signal net's capacitance with
  the first extraction of the same netlist (80,866 nets), and fits layer
  capacitance on the estimate's own lengths, once with every pF weighed
  alike (absolute) and once with each net's error over its load (wire and
  3 fF a sink, load-relative).
- ``scripts/grt_endpoint_slacks.tcl`` and ``scripts/grt_endpoint_compare.py``
  read every clk_env and clk_pri endpoint on the global route, with the
  flow's values and with each fit, and on the first extraction.

``make grt-correlation-fault`` gives each script a damaged input (an
in-session list short of a net, a slack that is not a number), and each
stops with an error.

Cause
-----

.. list-table:: Summed capacitance, global route estimate over first extraction (``make grt-correlation``)
   :header-rows: 1

   * - Signal nets
     - Nets
     - flow/rc.tcl
     - Fit, absolute
     - Fit, load-relative
   * - estimated length 0 to 10 um
     - 10,480
     - 1.471
     - 1.349
     - 0.760
   * - 10 to 30 um
     - 35,522
     - 1.881
     - 1.732
     - 1.105
   * - 30 to 100 um
     - 21,619
     - 1.279
     - 1.183
     - 0.809
   * - over 100 um
     - 13,245
     - 1.026
     - 0.988
     - 0.850
   * - on the 300 worst clk_env paths
     - 1,202
     - 1.318
     - 1.238
     - 0.911
   * - on the 300 worst clk_pri paths
     - 1,800
     - 1.048
     - 1.004
     - 0.841

The estimate measures a net between gcell centres and adds a stub from each
pin to the centre of its gcell, on the layer above the pin. On long nets that
comes out close to the routed wire; on short ones the stubs are most of it.
Net ``_017612_``, three pins within one gcell, reads 11.7 um of Metal2 and
2.06 fF on the global route against 1.01 fF routed. The worst clk_env paths
are chains of 25 or so small gates on such nets, so they read 32% more
capacitance than routed. The worst clk_pri paths mostly run on long nets and
read 5% more.

The worst clk_pri endpoints of the route sit on the other side. After the
global route's repair has brought them to about zero, the detailed route
lengthens some long nets that weak gates drive beyond their global routes.
Net ``_052305_`` (a ``nand4_1`` driving 227 um on Metal4 and Metal5) reads
0.045 pF on the global route and 0.057 pF routed, and that stage reads
0.21 ns longer routed than with the estimate's capacitance (a probe outside
the repository). Over the 200 endpoints that the route reads worst, global
route is 0.045 ns pessimistic on average for clk_pri, from 0.276 ns
pessimistic to 0.228 ns optimistic (10th to 90th percentile), and 0.549 ns
pessimistic for clk_env.

One more fact came out of the comparison. The SPEF that the estimate writes
(``estimate_parasitics -spef_file``) gives each net's full capacitance in its
header, but lists no capacitance at the pin nodes, which hold the half of
each stub at the pin, so the file read back holds less than the session.
The flow never reads that file back.

Three attempts at global route
------------------------------

Each was judged on the global route of the run above, with other values on
the same database, against the same first extraction: the netlist is the
same, so the difference is the estimate's alone.

.. list-table:: Global route against first extraction, worst slack (ns)
   :header-rows: 1

   * - Estimate
     - clk_env
     - diff
     - clk_pri
     - diff
     - Source
   * - first extraction
     - +0.607
     -
     - -0.142
     -
     - ``make grt-correlation``
   * - 1. routed-wire calibration (``flow/rc.tcl``, in use)
     - +0.014
     - -0.593
     - -0.008
     - +0.134
     - ``make grt-correlation``
   * - 2a. layer capacitance fitted on the estimate's lengths, absolute
     - +0.207
     - -0.400
     - -0.121
     - +0.021
     - ``make grt-correlation``
   * - 2b. the same, load-relative
     - +0.886
     - +0.279
     - +0.326
     - +0.468
     - ``make grt-correlation``
   * - 2c. 0.7 of 2a and 0.3 of 2b
     - +0.451
     - -0.156
     - +0.014
     - +0.156
     - probe outside the repository
   * - 3a. half of each pin stub's capacitance (the estimate's SPEF read back)
     - +0.419
     - -0.188
     - +0.172
     - +0.314
     - probe outside the repository
   * - 3b. 3a, with the placement estimate on nets under about 50 um
     - +0.612
     - +0.005
     - +0.214
     - +0.356
     - probe outside the repository

Every estimate that brings clk_env within 0.15 ns reads clk_pri more than
0.15 ns optimistic, and the reverse: a layer's capacitance acts on short and
long nets alike, so it cannot take the stubs off the short nets without
taking capacitance off the long nets that the detailed route lengthens.
Fit 2a is the best of them: it brings both domains closer than the values in
use (clk_env -0.400, clk_pri +0.021 ns).

Trial runs
----------

Fits 2a and 2c were then taken through the flow, from the same placement:
tree stage (whose trial global route reads the same values), global route
with its repair, detailed route and the first extraction, no repair round.
The commits ``f0c751a`` (2c) and ``3698864`` (2a) are kept apart from the
released design; each sources its values at global route from a file of its
own. Both routed with no violation. The endpoint comparison is
``scripts/grt_endpoint_compare.py`` on each build, with that build's values.

.. list-table:: Trial runs, global route against first extraction (ns)
   :header-rows: 1

   * - Run
     - clk_env global route / first extraction
     - diff
     - clk_pri global route / first extraction
     - diff
   * - in use, rebuild of ``fdd3070``
     - +0.014 / +0.607
     - -0.593
     - -0.008 / -0.142
     - +0.134
   * - 2a, ``3698864``
     - +0.035 / +0.431
     - -0.395
     - -0.200 / -0.343
     - +0.143
   * - 2c, ``f0c751a``
     - +0.096 / +0.324
     - -0.228
     - -0.113 / -0.451
     - +0.339

Each run's own repair at global route, on the smaller estimate, left the
routed clk_pri worse than the run in use (-0.343 and -0.451 against -0.142
ns), and both clk_env estimates stayed outside the aim. With 2a, clk_env came
0.2 ns closer and clk_pri stayed within the aim; with 2c clk_pri went out of
it.

What stands
-----------

- The flow keeps ``flow/rc.tcl`` at global route. Fit 2a was not adopted:
  a new estimate changes the global route's repair, and with it the design,
  and in its trial run the routed clk_pri read -0.343 ns against -0.142 ns,
  more for the repair after routing to take, while clk_env stayed outside
  the aim.
- The clk_env estimate at global route stays outside the 0.15 ns aim, and
  the miss is listed in ``signoff/pending`` with the best figure and what
  limits it. clk_pri stays within it.
- The estimate's lengths per net and the endpoint comparison can be made
  again on any build with ``make grt-correlation``.
