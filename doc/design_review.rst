Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. The first table keeps the findings of that
review. The second keeps the cases of a second reading of the plan, with the
decision taken for each. Every fix is in the block specification, and each row
names the bench run (``make bench``, runs listed in the verification notes) or
the flow step that covers it.

The state column gives where the covering run last passed, or the pending
row that keeps a finding open. Two runs carry most rows.

* The whole sign-off run on the GDS of commit ``b096942`` (runs record,
  route on the locked outline) ends ``SIGNOFF PASS`` on the current RTL,
  which holds the width limit rule. Its bench passed every sign-off run on
  the RTL (16 of 16 items), and its netlist simulation (``gatesim``) passed
  too (20 of 20 items).
* The function checks (lock, design, bench, mutants and coverage) also
  passed on that RTL at commit ``289a643``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 22 20 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - A 1 us pulse falls and the watermark jumps to the current time, so a
       track's deadline passes while its descriptor is still in the front
       end. A false missing-pulse trigger fires and the track is lost.
     - serious
     - The front-end watermark is the leading edge of the oldest pulse whose
       descriptor is not yet written, kept in a FIFO beside the pipeline.
     - bench ``test=missing``: long pulses ending just inside a window, no
       false trigger
     - closed. The ``missing`` run passes in the whole sign-off run of
       ``b096942`` and in the function checks of ``289a643``.
   * - 2
     - Stagger of 10, 12 and 14 us acquired on a mid-pattern pulse gives
       miss, miss, match forever and never four misses in a row.
     - serious
     - Acquisition by candidate mask until one pattern position is left, and
       return to ACQUIRE after four misses among the last eight.
     - bench ``test=acquire``: every start position of a three-interval
       stagger
     - closed. The ``acquire`` run passes in the whole sign-off run of
       ``b096942`` and in the function checks of ``289a643``.
   * - 3
     - ``dsc_ready`` low for 20 cycles holds an anomalous head, and its
       trigger leaves about 23 cycles late.
     - serious
     - The matcher and triggers never wait for the stream. An 8-entry stream
       FIFO drops, counts and flags a copy when full.
     - bench ``test=anomaly`` (anomaly with ``dsc_ready`` low) and
       FIGURE ``pri_latency_cycles``
     - closed. The ``anomaly`` run passes, and ``pri_latency_cycles`` is
       7 against 8, in the whole sign-off run of ``b096942``. The ``anomaly``
       run also passes in the function checks of ``289a643``.
   * - 4
     - Lanes 125, 95, 125, 125 against thresholds 120 and 100 give a
       one-sample pulse, and the real pulse loses its leading edge.
     - serious
     - The hold-off is part of the pulse state machine and a rise inside it
       bridges the dip. The two confirming cycles count in the 16-cycle
       latency.
     - bench ``test=frontend`` (one-sample dips mid-pulse and at the
       threshold) and FIGURE ``env_latency_cycles``
     - closed. The ``frontend`` run passes, and ``env_latency_cycles`` is
       14 against 16, in the whole sign-off run of ``b096942``. The
       ``frontend`` run also passes in the function checks of ``289a643``.
   * - 5
     - Interval and half-width in separate slots need two stagger reads per
       match, and same-track descriptors drain at one per four cycles.
     - serious
     - Slots 8 to 15 of a track are a second bank and the half-width is a
       track register, so a match needs one read.
     - bench ``test=workload`` (256 queued same-track descriptors) and
       FIGURE ``pri_cycles_per_descriptor``
     - closed. ``pri_cycles_per_descriptor`` is 2 in the whole sign-off
       run of ``b096942``, and the ``workload`` run passes there and in the
       function checks of ``289a643``.
   * - 6
     - A ``clk_pri`` stage built to 7.2 ns has -0.33 ns of slack with a
       perfect tree, because the budgets left out the flop, derate and skew.
     - serious
     - Stage budgets of 5.6 ns (``clk_env``) and 6.6 ns (``clk_pri``) with
       0.3 ns of local skew.
     - placed timing at the slow corner with scan flops (runs record, placed
       timing)
     - closed. Placed at ``729f7ab``, clk_env had +0.611 ns and clk_pri
       -0.233 ns, within the 5% placement target. Setup passes in every mode
       and corner with +0.019 ns in the whole sign-off run of ``b096942``.
   * - 7
     - A 0 shifted through a reset synchronizer's second stage resets the
       whole domain and the chain flush fails.
     - serious
     - In ``test_mode`` each synchronizer is bypassed from its pin, and
       synchronizer flops stay off the chains.
     - ``make check-floorplan`` (chain membership) and ``make scan-shift``
     - closed. ``make scan-shift`` passes on the routed netlist of
       ``b096942`` (8 chains). The floorplan check, which fails a chain that
       holds a synchronizer or controller register, passes in the CI run of
       ``c2a7f12``.
   * - 8
     - With the controller gate's test enable on ``scan_en``, a mux switch can
       pass a runt edge before the two capture pulses.
     - serious
     - The controller gate has no test enable. Its enable is
       ``~test_mode`` or the pulse window.
     - ``make occ-pulses`` on the scan-inserted netlist, whose fault target
       puts the test enable back and fails
     - closed. ``make occ-pulses`` passes on the routed netlist of
       ``b096942``, two pulses in each of 8 patterns and no ``tck`` edge in
       capture. Its fault target was rejected on the first full placement
       (own checks notes, Results).
   * - 9
     - A 20 us pulse holds the watermark, then twelve deadlines pass at once
       while the bus carries one trigger per cycle.
     - serious
     - One missing-pulse strobe per step with the earliest deadline, and
       per-track miss counters.
     - bench ``test=missing``: twelve deadlines in one step
     - closed for eight tracks. The ``missing`` run passes in the whole
       sign-off run of ``b096942`` and in the function checks of
       ``289a643``. With ``TRACKS`` at 8 the case runs with eight tracks,
       not twelve.
   * - 10
     - A two-flop synchronizer on ``hresetn`` holds the slave in reset for
       two edges, and a write in the first cycle is lost with OKAY.
     - moderate
     - ``hresetn`` reaches the ``hclk`` registers directly.
     - bench ``test=resets``: AHB write in the first cycle after
       ``hresetn`` rises, read back
     - closed. The ``resets`` run passes in the whole sign-off run of
       ``b096942`` and in the function checks of ``289a643``.
   * - 11
     - SRAM data hold is 1.0 ns at the slow corner, so one delay cell on a
       write-data bit misses hold by 0.1 ns.
     - moderate
     - Hold repair at both corners inserts the delay cells at SRAM inputs.
     - hold at the slow and fast corners in every mode, on the routed and
       extracted design (sign-off ``slack`` check)
     - closed. Hold passes at the slow, typical and fast corners in every
       mode, with +0.036 ns at worst, in the whole sign-off run of
       ``b096942``.
   * - 12
     - The port tables give 425 west-edge pins, not 428.
     - moderate
     - Corrected to 425.
     - ``make check-floorplan`` (pin sides and order)
     - closed. The floorplan check passes in the CI run of ``c2a7f12``,
       and ``make pin-order`` reads 425 west pins in order on the route of
       ``b096942``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 30 20 24

   * - #
     - Case
     - Decision
     - Covered by
     - State
   * - 1
     - A carrier that never falls holds the watermark at its leading edge,
       so no missing-pulse trigger fires. After a long pulse, tracks owe
       several advances, each needing a stagger read, before the next pulse
       is compared.
     - A pulse open for 8192 cycles is closed with the width saturated. The
       open pulse holds back only the tracks that it could still match (its
       leading edge in their window and its width so far within their
       ``WMAX``). The others judge their deadlines against the current time.
       Advances use the prefetched interval, so all tracks advance in one
       cycle. The register block keeps ``WMAX`` 4,097 below the shortest
       interval, so a pulse as wide as the limit leaves one advance per track
       wherever it starts (5 cycles, ``width_limit`` run at ``fc98904``). A
       descriptor queued past the next deadline behind it still leaves two,
       20 cycles (29 and 32 with three and four owed), and that bound is an
       open item.
     - bench ``test=missing`` (carrier above threshold, missing trigger of a
       later window), ``test=width_limit`` and
       ``test=width_limit_window_end`` (listed miss)
     - open. The carrier case of the ``missing`` run passes in the whole
       sign-off run of ``b096942``, and the ``width_limit`` run passes in the
       function checks of ``289a643`` (5 cycles at ``fc98904``).
       ``width_limit_window_end`` gives 20 cycles against 8 at ``fc98904``
       and ``bbf4188``, and 29 and 32 with ``+owed=3`` and ``+owed=4`` at
       ``bbf4188``. These are not sign-off runs. It stays open under the pending row
       ``matcher_latency_window_end``.
   * - 2
     - A ``dsc_ready`` registered at its pin makes a ready receiver take a
       descriptor twice. A registered ``HREADYOUT`` derived from the
       registered address falls one cycle late.
     - ``dsc_ready`` advances the output registers directly from its pin.
       ``hsel``, ``htrans`` and ``hready`` feed the next state of
       ``HREADYOUT``, so it is low from the first data-phase cycle.
     - bench ``test=stream`` and ``test=ahb``
     - closed. Both runs pass in the whole sign-off run of ``b096942`` and
       in the function checks of ``289a643``.
   * - 3
     - A ``clk_env`` reset alone restarts time at 0 while locked tracks keep
       deadlines in the old time base.
     - Every enabled track returns to ACQUIRE with its deadline, candidates
       and hit history cleared, and no deadline is judged until a new
       watermark arrives. Configuration is kept.
     - bench ``test=resets``
     - closed. The ``resets`` run passes in the whole sign-off run of
       ``b096942`` and in the function checks of ``289a643``.
   * - 4
     - Pulses at 0, 100 and 200 us on the pattern 100, 100, 100, 130 fit two
       slot positions, and locking on the third pulse picks one at random.
     - A track stays in ACQUIRE until one candidate position is left.
       Patterns are programmed at their shortest period.
     - bench ``test=acquire``
     - closed. The ``acquire`` run passes in the whole sign-off run of
       ``b096942`` and in the function checks of ``289a643``.
   * - 5
     - A pulse of one healthy track inside another track's window, outside
       that track's limits, fires an anomaly.
     - An anomaly needs a pulse in at least one locked window that fails the
       limits of every such track and matches no track. A mismatching pulse
       leaves the window open.
     - bench ``test=anomaly``
     - closed. The ``anomaly`` run passes in the whole sign-off run of
       ``b096942`` and in the function checks of ``289a643``.
   * - 6
     - A bank flip on a track in ACQUIRE waits for a pattern wrap that never
       comes.
     - A flip takes effect at once on a track in ACQUIRE or DISABLED and
       restarts acquisition. A LOCKED track switches at its next read of
       slot 0.
     - bench ``test=acquire``
     - closed. The ``acquire`` run passes in the whole sign-off run of
       ``b096942`` and in the function checks of ``289a643``.

Catch-up review
---------------

The catch-up matcher planned for the next release was reviewed from its
specification and the plan of the change alone, with concrete cases worked
cycle by cycle. The first RTL of the change was written while the review
ran, and the fixes below were made in that specification and RTL. Neither is
in main's RTL and specification: the change did not route on its outline in
three attempts, and main's RTL stays that of release 1.1 (runs record,
catch-up at global route). The specification text reviewed here is that of
commit ``73ef6bf``, and the RTL with every fix that of commit ``c33746f``;
both stay in the history.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 27 18 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - A head in the cycle after a match judges the new ``D`` against ready
       deadlines formed from the old one: ``D`` 120,500 after the match,
       stale ``D1`` 120,500 and ``D2`` 140,500, head at 130,000. Two passes
       are taken where one is owed, a window is skipped and a miss is
       counted twice.
     - serious
     - Ready deadlines are marked invalid at the end of every cycle that
       changes ``D`` or the store's front and are valid again only from the
       cycle after they are formed. A second round comes three cycles after
       the first, and the latency text gives 6 after a match and 3 per
       further round.
     - bench window-end runs, ``test=width_limit``
     - fixed in the catch-up RTL; its bench runs passed at ``7ca0363``
   * - 2
     - A catch-up or match can wait for a refill. Two matches on track 0 at
       consecutive heads, then a head owing three deadlines: 9 cycles with
       a store of four. Behind seven tracks refilling three intervals each,
       lowest-numbered first, track 7 waits and a head takes 23 cycles.
     - serious
     - The store holds five intervals, so two matches at the heads before a
       three-pass catch-up leave the three it needs. The port grants the
       track that holds the fewest intervals first. A head that still waits
       for a refill is outside the bound, and the specification says so.
     - bench window-end runs at every owed count; no run builds the
       contention case
     - partly fixed; the wait behind a refill burst is an open item of the
       bound
   * - 3
     - Back-to-back grants to one track read the same slot twice, because
       the read slot moves a cycle after the grant, and a fifth word
       arrives for four places.
     - serious
     - A track does not ask in the cycle its read leaves, so it asks at most
       every other cycle and each grant reads the slot after the last. The
       request counts the reads in flight.
     - bench window-end runs (three passes on stored intervals),
       ``test=workload``
     - fixed in the catch-up RTL and its specification
   * - 4
     - A track judged against ``now`` past an open pulse passes ``D`` and
       ``D1``, and the window of ``D1`` holds the open pulse: a false miss
       and a lost match.
     - serious
     - A track judged against ``now`` passes one deadline at a time, so the
       next judge decides the window that may hold the pulse.
     - bench ``test=missing`` (carrier), ``test=width_limit``
     - fixed in the catch-up RTL and its specification; no run places a missing
       pulse before a long pulse behind a backlog
   * - 5
     - Refills served before acquisition reads and AHB accesses hold a
       candidate scan behind a burst of refills (47 cycles), and steady
       candidate scans hold an AHB stagger access without bound.
     - serious
     - Refills and acquisition reads take turns while both wait, and an AHB
       access that has waited four cycles takes the next free port cycle.
       The wait of a candidate head for its scan stays outside the bound.
     - bench ``test=acquire``, ``test=ahb``
     - partly fixed; the scan wait is an open item of the bound
   * - 6
     - A control or stagger write in the cycle of a judge, a match or a
       grant: the catch-up takes a deadline built from discarded intervals.
       The cycle of a stagger write's discard was not stated.
     - moderate
     - A reread drops the judge result and the grant of its cycle, keeps
       the first interval after a same-cycle match or catch-up, and takes
       effect in the cycle after a control write and in the second cycle
       after the port executes a stagger write.
     - bench ``test=acquire`` (bank flips), ``test=ahb``
     - fixed in the catch-up RTL and its specification; no run sweeps the write
       across every cycle offset
   * - 7
     - Every ``TRK_CTRL`` write and every write to the inactive bank empties
       the store, so a head owing two deadlines just after the documented
       reprogramming takes 10 cycles.
     - moderate
     - A ``TRK_CTRL`` write rereads only when it changes the bank request or
       a length, and a stagger write only when it goes to a bank that the
       track is reading.
     - bench ``test=acquire``
     - fixed in the catch-up RTL and its specification
   * - 8
     - Stored intervals carried no bank, so ``TRK_STATUS``, the slot after
       a catch-up across a wrap and the slot of a reread were undefined
       across a bank flip.
     - moderate
     - Each stored interval carries its bank and slot. A catch-up takes the
       bank and slot of the last interval taken. ``TRK_STATUS`` gives the
       bank of the next interval, and software waits for the new bank there
       before it writes the old one.
     - bench ``test=acquire`` (bank flips on a locked track)
     - fixed in the catch-up RTL and its specification
   * - 9
     - A track that leaves LOCKED keeps its store and uses a stale interval
       after it locks again. ``D4`` does not exist. A restart in a catch-up
       cycle had no stated precedence.
     - moderate
     - Leaving LOCKED empties the store and drops the reads in flight. The
       pass that returns a track to ACQUIRE needs no interval. A restart
       takes precedence over a catch-up, whose misses are then not counted.
     - bench ``test=resets``, ``test=acquire``
     - fixed in the catch-up RTL and its specification
   * - 10
     - Each catch-up holds the head two cycles, so a sustained stream at one
       descriptor every two cycles with many missed pulses falls about 10%
       short and fills the queue.
     - moderate
     - None. A single advance held the head two cycles before the change as
       well, and one catch-up now passes every owed deadline of every track
       in those two cycles. The specification states the rate without
       deadlines owed.
     - bench ``test=workload``
     - accepted as stated
   * - 11
     - The owed-count derivation assumed 8 tracks and 256 heads.
     - minor
     - The derivation counts 257 heads with ``TRACKS`` as a parameter and
       gives 7 at the built value of 8 (8 at 12, 9 at 16).
     - the window-end runs at every owed count up to 7
     - fixed in the catch-up specification
   * - 12
     - ``hresetn`` or ``rst_pri_n`` while a stagger write waits at the port.
     - minor
     - None in the RTL for ``hresetn``: the ``clk_pri`` side loads the
       transfer's address, data and direction on the synchronized request
       and holds them until it answers, so ``hresetn`` does not change
       them. The outcome of ``rst_pri_n`` during a transfer that waits at
       the port is not stated yet.
     - bench ``test=resets`` (resets in mid-traffic)
     - open for ``rst_pri_n``
