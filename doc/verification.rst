Zibaldone-PDW verification
==========================

The top-level testbench ``pdw_tb`` drives ``pdw`` through its ports only and
checks every output against an untimed reference model. Both were written
from the block specification and the interface specification, not from the
RTL. The bench builds with Verilator (``--binary --timing``) together with the
kit's SRAM and standard-cell models, and each run is selected by a
``+test=NAME`` plusarg. Every run ends with ``BENCH PASS`` or lists each
failure as a ``BENCH FAIL`` line with the expected and the seen value.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/pdw_model.sv``
     - reference model: front end, interpolator, frequency unit, descriptor
       packing, queue flags, matcher, triggers and histories
   * - ``tb/pdw_stimulus.sv``
     - sample builder, error reporting, AHB request queue
   * - ``tb/pdw_tb.sv``
     - clocks, resets, sample driver, stream receiver, trigger monitor, AHB
       master, the runs

How the bench checks
--------------------

All four clocks run at their periods (``clk_env`` from ``+period_ns``). The
sample driver hands each ``clk_env`` cycle to the front-end model as it
drives it, so the model sees exactly the samples at the pins, noise
included. A descriptor from the model is taken as written to the queue 14
``clk_env`` edges after the edge that captured its trailing sample, as the
specification states, and only then enters the matcher model. This is also
where the bench drops descriptors while ``rst_pri_n`` is low and where it
counts a full queue while ``clk_pri`` is stopped.

* Stream. Every transfer (``dsc_valid`` and ``dsc_ready`` high at an edge) is
  compared with the next retired descriptor of the model, all 128 bits and
  the track tag. A copy that the stream FIFO dropped is allowed only as a
  gap in that order, the next copy must carry bit 127, and
  ``PRI_STREAM_LOST`` must equal the number of gaps. ``dsc_valid``, data and
  tag must hold while a copy waits, and ``dsc_valid`` must be low while
  ``clk_pri`` is in reset.
* Anomaly triggers are compared with the model in order, time included.
* Missing-pulse triggers are checked by rule, because their number depends on
  how the watermark steps. Every strobe must carry a deadline that the model
  passed, each deadline is used at most once, at least one strobe follows
  any miss, and ``TRK_MISSES`` must equal the model's count. Where one step
  is certain (twelve deadlines behind one long pulse) the bench asks for
  exactly one strobe with the earliest deadline.
* ``trg_time`` must be 0 without a strobe, and never do both strobes fire in
  one cycle.
* Every AHB transfer must show ``HREADYOUT`` low in its first data-phase
  cycle, and an ERROR must take its two cycles.
* After every write that ends with OKAY, ``hrdata`` must be 0 for the
  ``clk_env`` and ``clk_pri`` regions and must keep its value for the
  ``hclk`` registers. That value is the data of the last read, or 0 when a
  write to another region came after that read. The second rule is checked
  only when no ERROR or ``hresetn`` came after that read.
* Counters, track status, window registers, both histories and
  ``PRI_HIST_COUNT`` are read back and compared with the model. Wherever a
  run checks a track's state, the whole ``TRK_STATUS`` word is compared
  (state, bank, slot, hit history and interval history index when LOCKED,
  the candidate mask in ACQUIRE), unless a deadline of that track lies near
  the watermark. The check is then skipped, not delayed, so the stimulus
  keeps its timing.

Where the model cannot know the exact cycle
-------------------------------------------

Some outcomes depend on when a crossing completes. The bench keeps its
stimulus clear of them, or checks the rule instead of the value.

* Configuration writes take effect a few cycles after they are issued. Front
  end registers are written while the samples make the exact cycle
  irrelevant (zero input with the floor at 0, or a constant level that
  outlasts the write), and track registers are written away from the track's
  deadlines. The bench reports a stimulus that breaks this.
* A time load through ``FE_TIME_HI`` takes effect at an unknown cycle. The
  model holds back every descriptor after the load until the first one
  appears on the stream, finds the load cycle from its time of arrival
  (within a window from the cycle in which the write was issued) and then
  continues exactly.
* The watermark reaches ``clk_pri`` through a handshake, so it lags the pins
  by a few tens of cycles. The model advances deadlines when a descriptor is
  compared, and to the current time less 128 ``clk_env`` cycles before any
  counter is read. Counters are read only when no deadline of that track
  lies within that lag or within the time the reads take.
* An open pulse releases a track early once it exceeds the track's
  ``WMAX``, and the release may come before or after the pulse is compared.
  The model judges the pulse for an anomaly against the window that held its
  leading edge, which gives the same outcome either way. That window counts
  for no other descriptor.
* The order in which a ``TRK_CTRL`` write or a domain reset meets a match, a
  deadline advance or a register read is free. The ``meetings`` run checks
  that every outcome is whole rather than which one comes (see below).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - Run
     - What it covers
     - Answers
   * - ``workload``
     - anomalies queued behind a backlog of acquisition scans (see below),
       256 same-track descriptors queued while ``clk_pri`` is stopped and
       then drained, a 256-pulse burst at the highest pulse rate, four
       emitters (stagger, repeated-interval and plain patterns, misfits and
       random pulses) over a tracked noise floor with random ``dsc_ready``,
       front-end latency by stopping ``clk_env``, 256 queued acquisition
       candidates that each scan eight slots (at most 15.945 ``clk_pri``
       cycles per descriptor). Prints all four figures and gives the
       activity for power.
     - first review, findings 3, 4 and 5
   * - ``frontend``
     - thresholds from ``F_(c-3)`` (a floor step one to six cycles ahead of
       a pulse, and a cycle whose smallest smoothed sample lies in lane 3
       alone three cycles ahead of one), floor readback, 32 pulses of every
       length, lane and amplitude over noise, chirp saturation at both ends, ``smp_valid``
       low inside a pulse, ``FE_STATUS``, one-sample dips mid-pulse, at the low
       threshold, just above it and at the leading edge (thresholds 120 and
       100), each giving one descriptor, the front end disabled
     - first review, finding 4
   * - ``missing``
     - 1 us pulses starting just inside each end of a window with no false
       missing-pulse trigger, a carrier held past the width limit (forced
       close, one descriptor, then nothing until it falls) while a later
       window's deadlines fire within 48 ``clk_pri`` cycles of reaching the
       pins, twelve tracks (all tracks when ``TRACKS`` is below 12) whose
       deadlines pass in one watermark step behind a long pulse (after a
       ``clk_pri`` reset, so that tracks 0 and 1 can hold that pulse again),
       the same with deadlines one to ten units apart (one strobe with the
       earliest, which is on track 5), 1 us pulses whose leading edge falls
       on the first and on the last unit of a window, hit history and slot
       after the misses, pulses wider than the width limit and a forced-close
       carrier that start inside a locked window, a pulse outside every
       window after each of 40 such pulses, and a missing-pulse strobe
       behind six pending acquisition scans (see below)
     - first review, findings 1 and 9; second review, case 1
   * - ``acquire``
     - a three-interval stagger acquired from every start position, the
       100, 100, 100, 130 pattern from each of its four positions locking at
       the true slot only, a bank flip taking effect at once in ACQUIRE and
       at the pattern wrap when LOCKED, spacings that fit the tolerance
       exactly at either end or miss it by one unit, measured from a leading
       edge whose nine low time bits are set, ``TRK_TOL`` written to a LOCKED
       track (see below)
     - first review, finding 2; second review, cases 4 and 6
   * - ``anomaly``
     - a pulse of one track inside another track's window (no anomaly), a
       misfit that leaves the window open for a later match, an anomaly
       while ``dsc_ready`` is held low and the stream FIFO overflows
       (trigger within 8 ``clk_pri`` cycles, lost copies counted and flagged),
       and three queue backlogs built while ``clk_pri`` is stopped, in which
       an acquisition lock read, the advances of two tracks and an anomaly
       meet in the matcher (lock and window read back, one missing-pulse
       strobe with the earlier deadline, the anomaly timed from a misfit
       queued just before it), an anomaly behind a backlog of another
       track's acquisition scans, and misfits queued behind a scan whose
       track takes a ``TRK_TOL`` write (see below)
     - first review, finding 3; second review, case 5
   * - ``stream``
     - full queue with ``clk_pri`` stopped (four descriptors dropped,
       ``FE_QUEUE_LOST``, bit 126 on the next one), draining with random
       ``dsc_ready``, a stalled stream dropping copies, write-clear of both
       lost counters, pulses queued 48 units before their tracks' deadlines
       while ``clk_pri`` is stopped and the front end runs far past them
       (each track still takes its pulse), 48 pulses on the last units of
       their windows with ``clk_pri`` running, 12 pulses on the last units
       of track 6's windows written while ``clk_pri`` is stopped around the
       write (see below)
     - second review, case 2
   * - ``ahb``
     - reset values, read and write with unlisted bits, read-only registers,
       zero-wait IDLE and BUSY, ERROR for size, alignment, unmapped
       addresses, tracks at or above ``TRACKS`` and writes to the histories,
       a bank flip on a disabled track, ``hrdata`` after a stagger write and
       after an ``hclk`` register write that follow a track register read,
       ``hrdata`` after ``hclk`` register writes that follow a write to the
       ``clk_env`` region and to the ``clk_pri`` region, and the ``hclk``
       registers read back after those writes,
       stagger SRAM, interval history, descriptor history with the word 0
       snapshot across an overwrite of the entry and words 1 to 3 read
       through another entry's address
     - second review, case 2
   * - ``resets``
     - each reset alone in mid-traffic: ``rst_env_n`` with one pulse open
       and one waiting for its queue write (tracks back to ACQUIRE, no false
       trigger, time restarting at 0, ``clk_env`` registers at reset and
       answering ERROR, configuration kept), ``rst_env_n`` with one pulse
       open alone in flight on a locked track (back to ACQUIRE, no trigger,
       locks again), ``rst_pri_n`` with copies
       waiting in the stream FIFO (``dsc_valid`` and strobes low, descriptors
       discarded without counting, track table at reset, SRAMs and front end
       kept), ``hresetn`` during a crossing write and with an address phase
       while in reset, ``hresetn`` at seven points of a window read crossing
       into ``clk_pri`` (the next transfer returns its own data), each domain
       reset falling on the edge of an address phase (ERROR, the write not
       taken). An access on each port in the first cycle after each reset
       ends. Capture mode with AHB transfers on ``tck`` and one capture
       request to each clock controller (see below).
     - first review, finding 10; second review, case 3
   * - ``meetings``
     - domain resets swept across register reads, ``TRK_CTRL`` disables
       swept across a match and a deadline advance, ``rst_env_n`` swept
       across an advance and across a decided head that waits in the queue
       for a scan (see below)
     - interface, AHB-Lite and shared resources
   * - ``time_wrap``
     - time counter loaded 300,000 units before the wrap, a track locked
       across it, deadlines and window registers across it, a later front-end
       write that must not reload the time
     - modular time comparisons
   * - ``width_limit``
     - ``TRK_WMAX`` read back after limits written around the bound that an
       interval set, intervals whose bound equals the limit or lies one
       below it in either bank and any slot, both orders of the two writes,
       intervals of 4,098, 4,097 and 0, intervals of 2^20 + 4,096 and more
       (one with small low bits) and of 2^20, a slot rewritten with a longer
       interval, and a ``clk_pri`` reset, which clears the intervals while
       the SRAM keeps them. Then the latency from the queue head to an
       anomaly that follows a misfit as wide as the limit, started at eight
       points from the last unit of the windows back to 4,095 units before
       it, and one that follows a misfit the limit releases (see below).
     - width limit rule, matcher latency bound

The front end is reset with ``FE_CTRL.ENABLE`` at 0, so the samples of the
first cycle after ``rst_env_n`` cannot open a pulse. That cycle is checked
through its numbering: the later pulses carry times counted from it.

Capture mode
------------

The ``resets`` run ends in capture mode (``test_mode`` 1, ``scan_en`` 0) with
all four clocks running. Before the switch, six copies wait on the stalled
stream, and the queue and the front end are idle. Both raw clocks are stopped
low and ``test_mode`` changes while ``hclk`` and ``tck`` are low, so no
domain sees a clipped pulse.

* The AHB master moves to ``tck``. ``ID`` and ``ID_TRACKS`` read back and an
  unmapped ``hclk`` address answers ERROR, which needs the ``hclk`` registers
  to run on ``tck``.
* With ``dsc_ready`` high, a rising ``occ_pri_fire`` must give exactly two
  ``clk_pri`` pulses. Every pulse changes the stream outputs, either as a
  transfer (``dsc_valid`` was high) or as a load, so the bench asks for two
  changes. One change is accepted only when ``dsc_valid`` is low after it,
  because the specification does not say that the output refills in the
  cycle of a transfer. The copies taken are checked in stream order.
* The sample pins hold the last driven cycle. A rising ``occ_env_fire``
  captures it twice, and the first functional edge after capture mode
  captures it once more. The model therefore steps that cycle twice more,
  and the times of arrival of the later pulses show whether the controller
  gave exactly two pulses.
* No other output may move while the functional clocks are gated.

Queue writes while clk_pri is stopped
-------------------------------------

The front end's watermark crosses with one synchronizer stage more than the
queue's write pointer, so it is never seen ahead of a descriptor written
before it. With both clocks running, a queue write and the first watermark
after it always reach ``clk_pri`` in different cycles. When ``clk_pri`` stops
across the write, both wait at the synchronizers and cross together after the
restart. The matcher then holds a watermark later than the queued pulse
before that pulse is the head, and it must not judge the pulse's deadline
against it.

The ``stream`` run places 12 pulses on the last units of track 6's windows
(interval 19,200 units, half-width 256) and stops the clocks around each
queue write:

* ``clk_env`` stops while ``clk_pri`` gives eight edges, and then ``clk_pri``
  stops while ``clk_env`` runs, so the watermark handshake comes to rest in
  one of its two halves.
* ``clk_pri`` then gives four edges, the last 0.5 to 5.7 ns before the write
  edge, and stops again until six or seven ``clk_env`` cycles after the
  write.

In one half the acknowledge falls on the last of the four edges, and the
front end sends a watermark newer than the pulse while ``clk_pri`` is
stopped. Every pulse must match track 6, and ``TRK_MISSES`` must stay 0. The
pins do not show which half a pulse met, so the case relies on the number of
pulses. A temporary probe on the matcher, not part of the bench, showed six
of the twelve pulses meeting it in our last run.

Pulses wider than the width limit
---------------------------------

Track 0 has one interval of 20,000 units, ``TRK_TOL`` 300 and ``TRK_WMAX``
400 and is locked by two pulses of 6 samples at magnitude 6,000 (about 330
units wide). The ``missing`` run then places 13 wide pulses inside its
windows: one of 2,047 units 150 units after the low edge, and pulses of
2,047, 3,295 and 4,607 units starting 40, 150, 330 and 560 units after the
low edge of a 600-unit window. Two on-time pulses follow each wide one, so
the misses never return the track to ACQUIRE. Each wide pulse must give an
anomaly trigger with its time of arrival and the missing-pulse strobe of its
window. Track 1 (interval 400,000) then takes a carrier that starts inside a
window and is closed by force. Its three deadlines under the carrier pass
without returning it to ACQUIRE, and its one descriptor must give an anomaly
trigger.

A window kept for an open pulse serves only that pulse's descriptor. The
``missing`` run then sweeps a wide pulse P over track 0's window, at 40 starts
from 32 to 578 units after the low edge, 511 to 2,943 units wide. A pulse Q of
6 samples follows 5,875 units after P's end and lies in no window, and an
on-time pulse in the next window comes after Q. P must give its anomaly
trigger and the missing-pulse strobe of its window, and Q no anomaly. The
watermark can show P open after P has been compared, so the window that
passes then is kept while no descriptor can use it. Which of the 40 cases
meets this depends on the phase of the watermark handshake, and the sweep
counts them. A strobe for Q is reported and taken out of the record, so the
later anomalies are still compared in order.

Building the same case with Q compared before the window passes is not
possible. The watermark that shows P open has a ``now`` before P's trailing
edge, so every deadline that it passes lies before Q's time of arrival, and
Q as the head passes it first.

Missing-pulse strobes behind scans
----------------------------------

At the end of the ``missing`` run, track 0 has one interval of 14,000 units,
``TRK_TOL`` 200 and frequency limits -100 to 100. Tracks 1 to 6 have eight
intervals of 50,000 to 57,000 units and ``TRK_TOL`` 10, with frequency limits
from -19,000 to -18,000 on track 1 up to -9,000 to -8,000 on track 6, in steps
of 2,000. Each of tracks 1 to 6 takes a first candidate, track 0 is locked by
two pulses 13,984 units apart, and each of tracks 1 to 6 then takes a second
candidate about 31,000 units after its first. Its spacing fits no interval,
so its take starts a scan of eight slots. No pulse follows. The last
candidate starts 2,410 units before track 0's deadline, and 64 units earlier
at each of the next five points. The bench checks from the model that every
candidate is written to the queue before the capture of the first sample
later than the deadline.

The missing-pulse strobe for that deadline must then leave within 26
``clk_env`` plus 11 ``clk_pri`` cycles (280.8 ns) of that capture, the bound
in Limits and known bounds of the block specification. The bench samples the
strobe half a ``clk_pri`` period after the edge that launches it and judges
the launch edge. Track 0 returns to ACQUIRE after its fourth miss, and the
next point locks it again.

Anomalies behind acquisition scans
----------------------------------

A candidate whose take starts a scan holds the queue head until the scan
ends, so a descriptor queued behind it becomes the head later than one
descriptor every two cycles. The ``workload`` run starts with the front end
at high and low offsets of 200 and 100. Tracks 0 to 6 have one interval of
100,000 units, ``TRK_TOL`` 9,000 and frequency limits 1,000 i to
1,000 i + 200, and are locked by two pulses 781 cycles apart, four cycles
apart from track to track, so their windows end within 3,072 units of each
other. Track 7 has eight intervals of 50,000 to 57,000 units, ``TRK_TOL`` 10
and frequency limits -21,000 to -19,000, and stays in ACQUIRE.

* A misfit of one cycle at frequency 30,000 lies in the first windows and is
  alone in the queue. It sets the stream offset for the latency figure (see
  Figures).
* 150 pulses at frequency -20,000, one every two ``clk_env`` cycles, end 200
  cycles before the second windows open. Each is a candidate of track 7 whose
  spacing fits no interval, so each scans eight slots, and they build a
  backlog of about 2,550 ``clk_pri`` cycles.
* A misfit P of 95,903 units, the limit in force, at frequency 30,000 starts
  1,000 units before track 0's deadline and 4,072 units before track 6's.
* A misfit d of one cycle follows 12 samples after P's end and lies in the
  next windows, so every track owes one deadline when d becomes the head.

The run checks from the model that P and d were written while candidates
were still queued, that P is as wide as the limit and lies in the last 4,095
units of every window, and that both are anomalies. It fails when d's
anomaly leaves more than 8 cycles after d became the head.

Anomalies behind a scan backlog
-------------------------------

With the high and low offsets at 200 and 100, track 0 has one interval of
4,400 units, ``TRK_TOL`` 200 and frequency limits 0 to 200, and track 4 has
eight intervals of 50,000 to 57,000 units, ``TRK_TOL`` 10 and frequency
limits -15,000 to -13,000. Pulses of one ``clk_env`` cycle come as a0 at
cycle c (frequency 100), ten candidates of track 4 at c + 8 to c + 26 every
two cycles (frequency -14,000, spacings that fit no interval), c0 at c + 34
(frequency 100, locking track 0) and p at c + 68 (frequency 1,000). p lies in
the window that c0 locked and fails track 0's limits, so it must give an
anomaly trigger. The ``anomaly`` run repeats this in four rounds, moving c by
one cycle each time.

TRK_TOL on a LOCKED track
-------------------------

The ``acquire`` run locks track 0 at an interval of 20,000 units with
``TRK_TOL`` 1,000 and track 1 with 300, and after a match writes 300 and 250.
``TRK_WINDOW_LO`` must read the expected arrival less the new half-width, the
next three pulses, exactly on time, must match, and no missing-pulse trigger
may come.

TRK_TOL during a scan
---------------------

In the ``anomaly`` run, track 0 has one interval of 20,000 units, ``TRK_TOL``
8,388,608 and frequency limits 0 to 200, so once locked its window covers
every pulse that follows. Tracks 6 and 7 have eight intervals of 50,000 to
57,000 units, ``TRK_TOL`` 10 and frequency limits -11,000 to -9,000 and
-21,000 to -19,000, and stay in ACQUIRE. The front end runs with high and
low offsets of 200 and 100. The queue then takes, one pulse every two
``clk_env`` cycles and four where the frequency changes:

* a first candidate of track 7,
* 30 candidates of track 6, each of which scans eight slots,
* a second candidate of track 7, whose spacing fits no interval, so its take
  starts a scan,
* 24 misfits at frequency 30,000, before the hold time of that scan.

Every one of these pulses is an anomaly. While track 7's scan is pending,
``TRK_TOL`` of track 7 is written with 0x17. The write is issued 0 to 60 ns
after the stream copy of the last candidate of track 6, in 12 ns steps, with
one backlog for each point, and both tracks restart with ``TRK_TOL`` 10
between points. The second candidate misses every interval by more than
0x17, so the model's outcome does not depend on the cycle in which the write
lands.

A misfit alone in track 0's window sets the stream offset first, and each
anomaly is then timed from its earliest head cycle, which the stream raises
as in the ``workload`` run (Figures). The run fails when an anomaly leaves
more than 8 cycles after it. The anomalies are also compared with the model
in order.

Meetings
--------

The ``meetings`` run checks requests that meet without a fixed order.

* ``FE_CTRL`` is written with 0x0000_0803 and read, and ``rst_env_n`` is
  asserted 0, 3, 6 ns and so on after the read's address phase and held for
  30 ``clk_env`` cycles. The same is done for ``TRK_FREQ`` of track 0
  (0x0123_F456) with ``rst_pri_n``. Every read must end with OKAY and the
  written value, or with ERROR. The sweep ends three points after the read
  completes before the reset, and it must see both outcomes.
* Track 0 (interval 9,000 units, ``TRK_TOL`` 300) is locked by two pulses and
  a ``TRK_CTRL`` write of 0 is issued 50 to 81 ns after a third, matching
  pulse has been driven, in 1 ns steps. When the descriptor leaves with tag
  0x00, ``TRK_MATCHES`` and the interval history index must have counted it
  and the index's entry must hold its interval. With tag 0xFF neither may
  change.
* The same write is issued 90 to 152 ns after the sample of the deadline has
  been driven, in 2 ns steps, with no third pulse. A missing-pulse trigger
  with that deadline must come with ``TRK_MISSES`` counted and a 0 in the
  hit history, and without it neither may change.
* ``rst_env_n`` is asserted 160 to 191 ns after that sample, in 1 ns steps. A
  missing-pulse trigger must come with ``TRK_MISSES`` counted.
* Track 1 (one interval of 30,000 units, ``TRK_TOL`` 2,000, frequency limits
  900 to 1,100) is locked by pulses at T and T + 30,016. Track 0 (intervals
  of 20,000 to 27,000 units, ``TRK_TOL`` 200, frequency limits -100 to 100)
  takes A at T + 38,400 and B at T + 58,400, whose take starts the scan that
  locks it. B lies in track 1's window and fails its limits. M, a match of
  track 1 at T + 60,000, is decided while that scan is pending, with nothing
  behind it. ``rst_env_n`` is asserted for at least 188 ns, 55 to 95 ns after
  B's anomaly in 10 ns steps, and without M at 0, 25 and 50 ns, while B waits
  for its own scan. The descriptors on the stream must equal the rise of
  ``PRI_HIST_COUNT``, and ``TRK_MATCHES`` and the interval history index of
  track 1 must count the matches on the stream. This sweep checks every
  point alike and does not ask for both outcomes.

The other disable and reset sweeps must each see both outcomes. While the
sweeps run, the matcher model waits, the stream is only recorded, and the
strobes are taken out of the record afterwards. A ``clk_pri`` reset then
brings the matcher and the model back to the same state.

Results before and after the repairs
------------------------------------

Each new check was run on the RTL of release 1.1 (``signoff run --only
lock,design,bench`` with the bench of commit ``99d014b``, and ``make
queue-reset`` at ``415d661``) and on the repaired RTL (the same commands at
commit ``ba01c67``, 17 of 17 bench runs passing).

.. list-table::
   :header-rows: 1
   :widths: 20 12 44 24

   * - Check
     - Run
     - Release 1.1 RTL
     - Repaired RTL
   * - wide pulses and carrier in a window
     - ``missing``
     - fails, no anomaly trigger for any of the 13 wide pulses or the
       carrier (for example 2,047 units at 0x32c92b in
       [0x32c89f, 0x32caf7])
     - passes
   * - anomaly behind a scan backlog
     - ``anomaly``
     - fails, no anomaly trigger for p in all four rounds
     - passes
   * - ``TRK_TOL`` on a LOCKED track
     - ``acquire``
     - fails, ``TRK_WINDOW_LO`` 400 units above the expected arrival less
       300 and 50 units above it less 250, on-time pulses tagged 0xFF, three
       missing-pulse triggers
     - passes
   * - reset across a register read
     - ``meetings``
     - fails, 10 of 44 ``FE_CTRL`` reads and 11 of 48 ``TRK_FREQ`` reads
       end OKAY with 0
     - passes
   * - disable across a match
     - ``meetings``
     - fails, 10 of 32 points give tag 0x00 with ``TRK_MATCHES`` and the
       interval history index unchanged
     - passes
   * - disable across an advance
     - ``meetings``
     - fails, 6 of 32 points give the strobe with ``TRK_MISSES`` and the
       hit history unchanged
     - passes
   * - ``rst_env_n`` across an advance
     - ``meetings``
     - passes (17 points before the advance, 15 after)
     - passes
   * - queue sides held on their own clock edges
     - ``make queue-reset``
     - fails, 278 falls of ``pri_queue_rst_n`` off the ``clk_pri`` edge
       (rule a), and rules b to d
     - passes
   * - rate with acquisition candidates
     - ``workload``
     - 15.945 ``clk_pri`` cycles per descriptor (locked track 2.000)
     - 15.945, a listed miss against the limit of 2 (pending list)

The ``rst_env_n`` sweep across an advance passes on both RTLs, so the
uncounted strobe that a restart from ``rst_env_n`` could give in the cycle of
an advance has not been produced at the pins. That case rests on the RTL's
rule that a match or passed deadline completes before any restart, and has
no test that fails without it. The sweeps cannot show at the pins which
``clk_pri`` cycle a write or reset lands in, so each one is only required to
see both outcomes.

The matcher repairs of commits ``620f1b8`` to ``43e9bf7`` were checked the
same way. In the RTL of ``43e9bf7`` a window kept for an open pulse serves
only the descriptor with the kept ``t_open``, and a descriptor that a pending
scan could change waits behind the queue head until the scan ends, while
every other descriptor passes (specification, Acquisition). The bench of
commit ``77700d6`` was run with ``signoff run --only lock,design,bench`` on
the RTL of ``43e9bf7``, where all 17 runs pass. The ``workload``,
``missing`` and ``width_limit`` runs of the bench of ``eaa38a0`` (the same
checks) were also built against the RTL of ``bb70469`` (before the repairs),
``620f1b8`` (a candidate that starts a scan holds the head until the scan
ends) and ``614aad1`` (the rule of ``43e9bf7``, with one more cycle at each
scan start and one at each scan end).

.. list-table::
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Check
     - Run
     - ``bb70469``
     - ``620f1b8``
     - ``614aad1``
     - ``43e9bf7``
   * - pulse outside every window after a kept window (40 wide pulses)
     - ``missing``
     - fails, 8 give an anomaly
     - passes
     - passes
     - passes
   * - anomaly d behind 150 acquisition candidates
     - ``workload``
     - fails, 23 cycles
     - passes, 5
     - passes, 5
     - passes, 5
   * - anomaly of a candidate e that waits behind another scan
     - ``workload``
     - fails, 17 cycles
     - passes, 3
     - passes, 3
     - passes, 3
   * - locked-track descriptors between six scans, bound 168 cycles
     - ``workload``
     - passes, 162
     - fails, 246
     - fails, 180
     - passes, 168
   * - misfit as wide as the limit
     - ``width_limit``
     - passes, 5
     - passes, 5
     - passes, 5
     - passes, 5
   * - rate with acquisition candidates
     - ``workload``
     - 15.945
     - 17.000
     - 17.000
     - 17.000, a listed miss against the limit of 2

The bound of 168 cycles is the specification's rule for the 78 locked-track
descriptors between the first and last of them, two cycles each, with two
more for each of the six takes that start a scan. The latencies count from
the earliest head cycle, which the stream raises (Figures). ``bb70469``
passes the rate check because it holds no descriptor that no scan can
change. The descriptors that it does hold wait at the head, which the latency
checks catch.

The checks of the TRK_TOL write during a scan, the reset of a decided head
that waits, the missing-pulse strobe behind scans and the candidate rate
were run on the RTL of ``2246f64`` and on the repaired RTL of ``c89da2b``,
``6ec335a`` and ``bd40736`` (main's RTL), with the same bench, built and run
by ``signoff run --only design,bench``, and for ``bd40736`` by ``make
function`` on the merged bench at ``bb91080``. The three repaired RTLs give
the same figures.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 30

   * - Check
     - Run
     - ``2246f64``
     - ``c89da2b``, ``6ec335a`` and ``bd40736``
   * - ``TRK_TOL`` written during a scan, 6 points
     - ``anomaly``
     - fails at every point, one anomaly 10 to 18 cycles after its head
       cycle, held until the scan ends
     - passes, 7 cycles at most
   * - ``rst_env_n`` while a decided head waits for a scan, 8 points
     - ``meetings``
     - fails at every point, ``PRI_HIST_COUNT`` one above the stream, and
       with M, ``TRK_MATCHES`` and the interval history index counting a
       match that never streamed
     - passes, every descriptor on the stream
   * - missing-pulse strobe behind six scans, 6 deadlines
     - ``missing``
     - fails, 54.6 to 58.3 ``clk_env`` cycles after the capture
     - passes, 24.7 to 37.4 against 38.6
   * - candidate burst
     - ``workload``
     - fails, 17.000 ``clk_pri`` cycles per descriptor
     - passes, 15.000

Figures
-------

The workload run prints four figures. The bench sees only the pins, so each
is either measured there or bounded from pin events and the latencies that
the specification states.

``pri_cycles_per_descriptor``
   With ``clk_pri`` stopped, 256 pulses fill the queue for one locked track.
   They are 127 units wide and 4,352 units apart, because an interval of
   4,097 units or less leaves a track no width to match. ``clk_pri`` then restarts with ``dsc_ready`` high,
   and the rate is the number of ``clk_pri`` edges between the first and
   the 256th stream transfer, divided by 255. The queue is never empty
   during that stretch, and with ``dsc_ready`` high the stream passes one
   copy per retired descriptor, so this is the matcher's rate. The same is
   measured with 256 acquisition candidates of track 5 (eight intervals of
   50,000 to 57,000 units, ``TRK_TOL`` 10, limits open, one pulse every two
   ``clk_env`` cycles), whose spacings fit no interval. The figure is the
   worse of the two. The run fails when the locked track exceeds 2 or the
   candidates exceed 15.945.

``burst_lost``
   ``FE_QUEUE_LOST`` read after a 256-pulse burst at the highest pulse rate
   (one pulse every two ``clk_env`` cycles) with ``clk_pri`` running. It is
   a register value, and the stream must show the same loss.

``env_latency_cycles``
   A measurement at the pins. For a pulse whose trailing sample lies in each
   of the four lanes, ``clk_env`` is stopped 10 edges after the edge that
   captures the trailing sample, ``clk_pri`` runs on for 32 cycles, and
   ``clk_env`` is given one more edge at a time until the descriptor leaves
   on the stream. The figure is the worst number of edges. The read side can
   only see a written entry, so the write happens no later than this edge,
   and the figure bounds the latency to the queue from above. A figure below
   14 fails, because the specification states exactly 14.

``pri_latency_cycles``
   An upper bound. The read side can see a queue write at the earliest two
   ``clk_pri`` edges after it (the two-flop pointer synchronizer), and the
   matcher takes at most one descriptor every two cycles. The earliest head
   cycle of each descriptor is therefore the later of the second ``clk_pri``
   edge after its write and two cycles after the previous descriptor's
   earliest head cycle, with the write placed at the stated 14 ``clk_env``
   cycles. The figure is the worst number of ``clk_pri`` edges from that
   cycle to the anomaly strobe at the pins, over all anomalies of the run.
   The true latency is smaller by the unknown read and head-register cycles,
   about four. The ``anomaly`` and ``missing`` runs fail any anomaly whose
   bound exceeds 8, except the backlog cases of the ``anomaly`` run.

   Behind a candidate that holds the head for its scan, the next head comes
   later than this, and only the stream shows when. A copy goes to the stream
   as its descriptor leaves the queue. When it waits behind no other copy, it
   reaches the pins a fixed number of cycles after that, and the next head
   comes no earlier than its transfer less that offset. A held copy leaves
   in the cycle after the one before it, so a transfer two or more edges
   after the previous one, with ``dsc_ready`` high at every edge in between,
   waited behind nothing. The ``workload`` run measures the offset on a
   misfit alone in the queue with no advance pending. Its anomaly leaves
   exactly three cycles after it becomes the head, and the next head can
   come two cycles after that, which gives the largest offset that the pins
   allow (2 cycles on commit ``7b3076c``). From then on every such transfer
   raises the earliest head cycle of the descriptors behind it. This rests on
   the misfit taking exactly its three cycles, like the backlog cases below.
   A temporary probe on the matcher's head register, not part of the bench,
   showed the raised bound equal to the true head cycle for P and d on both
   RTLs.

   In the backlog cases an advance is pending when the anomaly becomes the
   head, and the bound from the queue write reaches 10 while the latency is
   within the limit. These anomalies are timed from a second anomaly instead.
   A misfit (a pulse inside track 0's window with the wrong frequency) is
   queued directly before the anomaly. No deadline lies before it, so it
   leaves exactly three cycles after it becomes the head, as the block
   specification states. The matcher takes at most one descriptor every two
   cycles, so the anomaly becomes the head at least two cycles after the
   misfit did. Its latency is therefore at most its strobe edge less the
   misfit's strobe edge plus one, and the run fails when that exceeds 8. The
   last run gave 5, 6 and 5 cycles. The bound rests on the misfit taking
   exactly its three cycles. A misfit that left late would shorten the
   anomaly's bound by the same amount, and the pins cannot show this.

Width limit and matcher latency
-------------------------------

The ``width_limit`` run times an anomaly that follows a long misfit. Seven
tracks (tracks 1 to 7) are locked at an interval of 9,705 units, so their
limit in force is 5,608 whatever was written to ``TRK_WMAX``. A pulse of 172
samples is exactly that wide. Each track locks one interval before its last
window and then matches, and the later a track matches, the narrower its
window, so every window ends at the same deadline, and the narrowest window
is still 4,096 units wide. A locking candidate holds the queue head for its
scan, and the seven scans take about one interval, so a lock in the last
window would still be scanning when the misfits arrive. The run fails when a
lock descriptor has not reached the stream by the time ``clk_pri`` is
stopped, and it places the misfits from the model's deadline as soon as the
last lock pulse is written. Track 0 has a wide window over both misfits below.
A long misfit starts inside every window, and a short misfit follows it as
early as the hold-off allows. ``clk_pri`` is stopped while both are written,
so the short one becomes the head two cycles after the long one, with every
deadline between them still owed. The long one has no deadline before it and
leaves exactly three cycles after it becomes the head, so the short one is
timed from its strobe as in the backlog cases above, and the run fails above 8
cycles. The model counts the deadlines that each track owes when the short
misfit becomes the head, and the run also fails when that count is not the
planned one. The leading edges of these pulses lie 16 units before a sample,
so the run moves the half-widths by up to 31 units to place each start to the
unit.

.. list-table::
   :header-rows: 1

   * - Long misfit
     - Start before the deadline (units)
     - Deadlines owed per track
     - Bound (cycles)
   * - 5,608 units, the limit in force
     - 0 (the last unit of the windows), 1, 17, 273, 1,024, 2,048, 3,072
       and 4,095
     - 1
     - 5 at every start
   * - 26,344 units, 2.7 intervals
     - 17
     - 0, the limit releases the tracks while the pulse is open
     - 3

``width_limit_latency_cycles`` is the largest, 5 cycles, on commit
``fc98904`` (``signoff run --only lock,design,bench``), and again with the
bench of commit ``7b3076c`` on the RTL of ``620f1b8``. A misfit as wide as
the limit ends at least 4,097 units before the next deadline wherever it
starts, so the short misfit behind it comes before that deadline and each
track owes one advance, which all seven make together on their prefetched
intervals. The 17-unit start is the case that gave 20 cycles under the
earlier rule (limit one below the interval), where the misfit was 9,704 units
wide and the short one started past the next deadline.

The limit bounds a pulse's width, but not the distance between two queued
descriptors. ``+test=width_limit_window_end`` keeps the same 5,608-unit misfit
17 units before the deadline and queues the next misfit just past the shared
deadline plus ``N - 1`` intervals, where ``+owed=N`` sets N to 2, 3 or 4 and
N is 2 without it. Every track then owes N deadlines when that misfit becomes
the head, and each advance after the first waits for its own prefetch read.
The model checks that tracks 1 to 7 each owe exactly N, and the run fails
when the bound exceeds 8 cycles. The fourth miss returns a track to ACQUIRE.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Deadlines owed per track
     - Figure
     - Bound (cycles)
   * - ``+test=width_limit_window_end``
     - 2
     - ``window_end_latency_cycles``
     - 20
   * - ``+test=width_limit_window_end +owed=3``
     - 3
     - ``window_end_latency_cycles_owed_3``
     - 29
   * - ``+test=width_limit_window_end +owed=4``
     - 4
     - ``window_end_latency_cycles_owed_4``
     - 32

The figures come from commit ``bbf4188``, each from one run of the bench that
``signoff run --only lock,design,bench`` built at that commit, with the
plusargs above and ``+period_ns=7.273``. The 20 cycles repeat the figure of
commit ``fc98904``. The bench of commit ``7b3076c`` gives the same three
figures on the RTL of ``bb70469`` and of ``620f1b8``, because a candidate's
scan plays no part in them. All three runs fail against the limit of 8 cycles and stay
listed misses.

A temporary variant with an 8-sample first misfit gave the same 20 cycles, so
the width plays no part. Earlier temporary variants with fewer tracks gave 8,
9 and 14 cycles with one, two and four tracks owing two deadlines.

In operation, with ``clk_pri`` running, two queued descriptors lie an interval
apart only behind a backlog at least that long, which at the shortest interval
that the limit allows takes about 115 pulses at the highest rate. The queue
absorbs bursts of 256 pulses, and pulses can arrive faster than the matcher
takes them, so a backlog can span more than one interval and leave three or
four deadlines owed. No run builds such a backlog, so the miss is shown only
with ``clk_pri`` stopped. It is a listed miss in the pending list and is not
one of the sign-off runs, because a run that fails in every build would also
stop the mutant and netlist checks.

hrdata after hclk writes
------------------------

A check written from the earlier interface sentence ("keeps the last read
data for a transfer to the ``hclk`` registers") failed in the ``ahb`` run.
After a read of ``ID`` (50445701) and an OKAY write to ``FE_HIGH_OFFSET``, the
writes to ``ID_TRACKS`` and ``RESET_STATUS`` that follow return ``hrdata`` 0.
The same happens after a read of ``TRK_WMAX`` (00001234) and a stagger write,
for the writes to ``ID`` and ``RESET_STATUS``. The RTL holds the 0 that the
crossing write left. AHB-Lite gives ``hrdata`` no meaning in a write data
phase, so the sentence was made exact in the direction of the frozen RTL: a
write to the ``hclk`` registers holds the value that ``hrdata`` had. The bench
now checks that value, including the 0 after a crossing write.

The earlier reading stays in the bench behind ``+hrdata_last_read`` and is a
listed miss. It is not one of the sign-off runs. With it, ``test=ahb`` ends
with ``BENCH FAIL 4 errors``.

Mutants
-------

The mutant check draws 30 mutants over all modules and 20 in control logic.
Its last run on this bench (``signoff run --only lock,design,bench,mutants``
at commit ``241650d``) caught 30 of 30 and 17 of 20. The same check at
commit ``810c690`` caught 29 of 30 and 17 of 20, with mutant 32 surviving.
On the RTL of ``620f1b8`` with the bench of ``7b3076c`` (``make function``)
it caught 30 of 30 and 17 of 20 with the same three survivors, and coverage
reached 99.9% of lines and 99.5% of branches. On main's RTL (``43e9bf7``,
bench of ``77700d6``, ``make function``, repeated on the same RTL at
``7e19c99``) it caught 29 of 30 and 17 of 20, with mutant 17 of the first
draw surviving besides three others, and coverage reached 100% of lines
(1,365) and 584 of 586 branches. On main's RTL (``bd40736``, bench of
``bb91080``, ``make function``) it caught 29 of 30 and 18 of 20, with the
three survivors below, and coverage reached 100% of lines (1,367) and 593 of
595 branches.

Mutant 32 takes lane 0 as the smallest smoothed sample of a cycle whenever
lanes 1 and 2 are not below it, even when lane 3 is. The ``frontend`` run
catches it with FLOOR_SHIFT 0 and the floor at 0x1000. One cycle then has
smoothed samples of 0x1000, 0x1000, 0x1000 and 0x0C00, which must bring the
floor to 0x0C00, so a level of 0x1600 three cycles later crosses the high
threshold (offset 0x800). The mutant keeps the floor at 0x1000, and the
pulse starts a cycle late (time of arrival 0x12860 against 0x127E0 in the
``frontend`` run with the mutant at commit ``e7770e6``).

Three mutants survive on main's RTL. None of them changes anything that
the specifications make visible at the pins. Mutant 17 was drawn only once
the queue's stage register came to feed the hold check behind the head.
Mutants 96 and 97 are the changes that were drawn as 95 and 96 on the RTL of
``43e9bf7``, and their rows below were written then.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no test can catch it
   * - 17
     - ``stage_data`` in ``pdw_queue`` without its reset
     - The register is read only while ``stage_valid`` is set, by the head
       load and by the hold check's choice between it and the capture
       register, and ``stage_valid`` is set only in the cycle that writes
       the register. Its reset value therefore reaches no output. This was
       read from the RTL, and the check's proof did not settle it.
   * - 96
     - ``watermark_open`` in ``pdw_matcher`` set to 1 instead of 0 while
       ``env_in_reset`` is high
     - While the level is high nothing is judged, every enabled track
       restarts in every cycle, and the watermark crossing is held in reset
       with the queue's read side. The bit only shifts by one cycle the
       alternation between probing an open pulse and judging deadlines in
       the first cycles after the level falls. No track is LOCKED or has a
       pending scan then, because a lock needs descriptors that pass through
       the emptied queue, so no compare, deadline or strobe depends on that
       phase. The ``resets`` run reaches the case (an open pulse alone in
       flight and a locked track when ``rst_env_n`` is asserted). At commit
       ``241650d`` a temporary probe, not part of the bench, showed the open
       bit at 1 when the level rose, and the stream, trigger and AHB outputs
       of that run, sampled at every ``clk_pri`` edge, were the same with
       and without the mutant.
   * - 97
     - ``snapshot_load`` in ``pdw_history`` stuck at 1
     - The snapshot register then copies the descriptor history SRAM's output
       in every cycle instead of only in the cycle after a word 0 read. That
       output changes only when the SRAM is read (a write does not pass its
       data to the output), and the only reads are word 0 reads, after each
       of which both designs load the same word. From the first word 0 read
       on, the snapshot is the same in every cycle. Before it, the snapshot is
       unknown in both designs, and the specifications give no value for
       words 1 to 3 then.

Open points
-----------

* With ``TRACKS`` at 8, the twelve-deadline case runs with eight tracks.
* The pins do not show in which clk_pri cycle a ``TRK_CTRL`` write or a
  domain reset lands. The ``meetings`` sweeps rely on their step and on the
  drift of ``clk_env`` against ``clk_pri``, and a sweep that misses the
  cycle of the event passes.
* Likewise, the pins do not show in which cycle the ``TRK_TOL`` write of the
  ``anomaly`` run reaches track 7, or whether M has been decided when
  ``rst_env_n`` reaches ``clk_pri`` in the ``meetings`` run. A temporary
  probe on the matcher, not part of the bench, showed every write reaching
  track 7 while its scan was pending, and every reset reaching ``clk_pri``
  while B's scan was pending, with M decided at every point that has M, on
  the RTL of ``2246f64``, ``c89da2b`` and ``6ec335a``; it was not run on
  ``bd40736``.
* The carrier case holds missing-pulse triggers to 48 ``clk_pri`` cycles
  after the deadline's sample reaches the pins. This is the bench's limit,
  since the specification gives no number, and it covers the watermark
  handshake with margin.
* The order of an AHB write to the active stagger bank against a matcher
  read is free, and the bench does not exercise it.
* The interface specification does not give ``hrdata`` after an ERROR or
  ``hresetn``, so the bench does not check it.
* What words 1 to 3 of the descriptor history return after ``rst_pri_n``, or
  after a word 0 read that ended in ERROR, is not specified, so the bench
  does not read them then.
* A read of word 1, 2 or 3 of the descriptor history is taken to return the
  snapshot of the last word 0 read, whatever entry its address names, as the
  block specification states for the snapshot.
* Scan shift (``scan_en`` 1) is not run, because the RTL has no chains.
* The width limit follows the intervals written since the last
  ``rst_pri_n``, and the ``width_limit`` run checks that this reset clears
  them. The track configuration is kept through ``rst_env_n``, so the
  ``resets`` run reads back the limit in force after it, but no run writes a
  larger limit then.
