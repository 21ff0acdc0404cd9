Zibaldone-PDW specification
===========================

Zibaldone-PDW is the pulse descriptor and PRI trigger block of the signal
analyzer's acquisition ASIC. It takes the down-converter's envelope samples,
four per ``clk_env`` cycle, finds pulses, writes one 128-bit descriptor per
pulse into a queue, and matches each descriptor against programmed pulse
trains on ``clk_pri``. It fires a missing-pulse trigger when an expected pulse
does not come and an anomaly trigger when a pulse arrives at an expected time
with the wrong width or frequency. An AHB-Lite slave on ``hclk`` holds the
thresholds and the track table and reads back the history memories.

The block is one flat IHP SG13G2 macro of about 32,000 cells and eight SRAMs.
The top module and the sign-off level are both named ``pdw``. Ports and
registers are listed in the interface specification (``doc/interface.rst``).
This document says what the block does. Where the two overlap, the interface
specification gives the bit positions and this document gives the behaviour.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Content
   * - Envelope front end
     - clk_env
     - 4-tap smoothing per lane, noise-floor tracker, two thresholds with
       hysteresis, four-lane crossing chain, pulse state machine
   * - Edge interpolator
     - clk_env
     - crossing fraction to 1/32 sample by a pipelined 5-bit divider, time of
       arrival, width, peak
   * - Frequency unit
     - clk_env
     - phase-difference and magnitude sums over 16-sample windows, mean
       magnitude, frequency, chirp
   * - Descriptor queue
     - clk_env / clk_pri
     - 256 x 128 asynchronous FIFO on four 2P 256x32 SRAMs, Gray pointers,
       overflow counter
   * - PRI matcher
     - clk_pri
     - ``TRACKS`` track slices, compare and select, stagger prefetch,
       acquisition, deadline scan, triggers, stream FIFO, history writer
   * - AHB-Lite slave
     - hclk
     - address decode, request and acknowledge crossings into both domains
   * - Clock, reset and test
     - all
     - two on-chip clock controllers, hclk clock mux, reset synchronizers

``TRACKS`` is a parameter of the top with a legal range of 8 to 16. Its value
is set after the first synthesis (see the runs record) and is readable at
``ID_TRACKS``.

Time base
---------

Time is counted in units of 1/32 sample. One sample is 1/550 MHz, so a unit is
56.8 ps and one ``clk_env`` cycle is 128 units. Times are 40 bits wide and
wrap after about 62 s. Every comparison of two times in the design is a
modular difference: ``a`` is later than ``b`` when ``(a - b) mod 2^40`` lies in
``1 .. 2^39 - 1``.

Samples are numbered from the release of the ``clk_env`` reset. The samples on
``smp_data`` at the third rising edge of ``clk_env`` after ``rst_env_n`` rises
are samples 0 to 3 (lane k is sample ``4c + k`` of cycle ``c``). Sample ``n``
has the time ``32 n`` plus the time offset, which is 0 after reset and can be
changed by loading the time counter through ``FE_TIME_LO`` and ``FE_TIME_HI``.
The load is applied inside the pipeline, at the cycle that the front end's
time stage holds when the write reaches the ``clk_env`` domain. That cycle's
samples were captured at the pins about ten cycles earlier, so the loaded time
belongs to samples that arrived before the AHB write completed. The first
sample of that cycle has the loaded time and later samples count on from it.
The exact cycle depends on the crossing and is not fixed.

Samples before sample 0 are taken as magnitude 0 and phase 0. A cycle with
``smp_valid`` low is processed as four samples of magnitude 0 and phase 0, so
time keeps running and an open pulse falls.

Envelope front end
------------------

Lane k of ``smp_data`` carries the magnitude ``m`` in bits ``32k+15:32k``
(unsigned) and the phase ``p`` in bits ``32k+31:32k+16`` (unsigned, 65,536 per
turn). The front end processes every cycle and never stalls.

Smoothing
~~~~~~~~~

The smoothed magnitude of sample n is
``s(n) = (m(n) + m(n-1) + m(n-2) + m(n-3)) >> 2`` (floor, 16 bits).

Noise floor and thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~

The noise floor ``F`` is a 24-bit register in 16.8 fixed point, reset to 0 and
loadable through ``FE_FLOOR``. ``F_c`` is its value after cycle ``c``. With
``q_c`` the smallest ``s`` of the four samples of cycle ``c``:

* ``F_c = F_(c-1) + (((q_c << 8) - F_(c-1)) >>> FLOOR_SHIFT)`` when the pulse
  state at the end of cycle ``c-1`` is IDLE, ``FE_CTRL.ENABLE`` is 1 and
  ``FE_CTRL.FLOOR_HOLD`` is 0. The difference is a signed 25-bit value and the
  shift is arithmetic (rounds toward minus infinity).
* ``F_c = F_(c-1)`` otherwise.

Cycle ``c`` is compared against thresholds computed from ``F_(c-3)``:

* ``high(c) = min(0xFFFF, F_(c-3)[23:8] + HIGH_OFFSET)``
* ``low(c) = min(0xFFFF, F_(c-3)[23:8] + LOW_OFFSET)``

Software keeps ``HIGH_OFFSET`` at or above ``LOW_OFFSET``. The three-cycle
distance is the pipeline depth between the floor register and the compare
stage, and is part of the function.

Hysteresis chain
~~~~~~~~~~~~~~~~

Each sample has a state bit ``r(n)``:

* ``r(n) = s(n) > low(c)`` if ``r(n-1)`` is 1,
* ``r(n) = s(n) > high(c)`` if ``r(n-1)`` is 0,

where ``c`` is the cycle of sample n. ``r(-1)`` is 0. With
``FE_CTRL.ENABLE`` at 0 every ``r(n)`` is 0. The four lanes of a cycle form a
chain of four 2:1 selects, each lane's select driven by the previous lane,
with lane 0 driven by lane 3 of the previous cycle. Both compares are
registered one stage ahead of the chain.

A rise is at sample n when ``r(n-1) = 0`` and ``r(n) = 1``. A fall is at sample
n when ``r(n-1) = 1`` and ``r(n) = 0``.

Pulse state machine
~~~~~~~~~~~~~~~~~~~

A pulse state machine runs once per cycle on the four state bits. Its states
are IDLE, ACTIVE and HOLD, together with a flag SAT. For cycle ``c``:

* ``end0`` is true when ``r(4c+3) = 0``.
* ``any1`` is true when some ``r(4c+k) = 1``.
* the first rise and the last fall are the lowest and the highest lane of the
  cycle with a rise or a fall.

.. list-table::
   :header-rows: 1

   * - State
     - Condition in cycle c
     - Action
     - Next state
   * - IDLE
     - no rise
     - none
     - IDLE
   * - IDLE
     - a rise, ``end0``
     - leading edge at the first rise, candidate trailing edge at the last fall
     - HOLD
   * - IDLE
     - a rise, not ``end0``
     - leading edge at the first rise
     - ACTIVE
   * - ACTIVE
     - not ``end0``
     - none (dips inside the cycle are bridged)
     - ACTIVE
   * - ACTIVE
     - ``end0``
     - candidate trailing edge at the last fall
     - HOLD
   * - HOLD
     - not ``any1``
     - the candidate becomes the trailing edge, the pulse closes
     - IDLE
   * - HOLD
     - ``any1``, ``end0``
     - dip bridged, new candidate at the last fall of this cycle
     - HOLD
   * - HOLD
     - ``any1``, not ``end0``
     - dip bridged
     - ACTIVE

A fall therefore becomes a trailing edge only when no rise follows in the
rest of its cycle and in the whole next cycle (the hold-off). A rise inside
the hold-off bridges the dip and the pulse keeps its first leading edge. At
most one leading edge and one trailing edge are accepted per cycle, and two
pulses are at least four samples apart.

A pulse that is still open (ACTIVE or HOLD) at the end of cycle
``c_L + 8191``, where ``c_L`` is
the cycle of its leading edge, is closed there: its descriptor is written with
the width saturated and its trailing window taken from the last 16 samples of
that cycle and the three before it. The state machine keeps its state and sets
SAT. While SAT is set no leading edge is taken and a closing pulse writes no
descriptor, so a carrier that stays above the threshold gives one descriptor
and then nothing until it falls. SAT clears when the state returns to IDLE.

The floor tracks only in IDLE, so it never follows a pulse.

Edge interpolator
-----------------

The leading edge lies between the rise sample n and the sample before it. With
the thresholds of the cycle of sample n:

* leading edge: ``num = high - s(n-1)``, ``den = s(n) - s(n-1)``
* trailing edge (fall at sample n): ``num = s(n-1) - low``,
  ``den = s(n-1) - s(n)``

The fraction is ``f = 0`` when ``num <= 0``, ``f = 31`` when ``num >= den``, and
``floor(32 num / den)`` otherwise. It is computed by a pipelined restoring
divider, one quotient bit per stage. The edge time is ``32 (n-1) + f`` plus the
time offset, modulo 2^40.

.. list-table:: Descriptor fields from the front end
   :header-rows: 1

   * - Field
     - Definition
   * - time of arrival
     - the leading-edge time ``t_L``
   * - width
     - ``t_T - t_L`` (modular, unsigned), saturated at 0xFFFFF; a forced
       close gives 0xFFFFF
   * - peak
     - the largest ``s(n)`` with ``r(n) = 1`` from the leading edge up to the
       close
   * - short flag
     - ``n_T - n_L < 16``, where ``n_L`` and ``n_T`` are the rise and fall samples.
       A forced close gives 0.
   * - width saturated flag
     - the width field is 0xFFFFF

Frequency unit
--------------

The phase step of sample n is ``d(n) = p(n) - p(n-1)`` taken modulo 2^16 as a
signed 16-bit value. A window is 16 consecutive samples. For each window the
unit forms ``SD``, the sum of ``d`` over the window (signed), and ``SS``, the
sum of ``s`` over the window (unsigned).

* The leading window holds samples ``n_L .. n_L + 15``.
* The trailing window holds samples ``n_T - 16 .. n_T - 1``. After a forced
  close it holds the last 16 samples of the closing cycle and the three
  cycles before it.
* A short pulse uses the leading window for both, so its chirp is 0.

.. list-table::
   :header-rows: 1

   * - Field
     - Definition
   * - mean magnitude
     - ``(SS_L + SS_T) >> 5``
   * - frequency
     - ``(SD_L + SD_T) >>> 5``, signed, the mean phase step per sample
   * - chirp
     - ``(SD_T - SD_L) >>> 4``, signed, saturated to -32768 .. 32767

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - time of arrival (leading edge), 1/32 sample
   * - 59:40
     - width, 1/32 sample, saturating
   * - 75:60
     - peak magnitude
   * - 91:76
     - mean magnitude over both windows
   * - 107:92
     - frequency, mean phase step per sample
   * - 123:108
     - chirp, trailing window minus leading window
   * - 124
     - short pulse
   * - 125
     - width saturated
   * - 126
     - the queue lost at least one descriptor before this one. A reset of
       either domain clears the flag.
   * - 127
     - the stream lost at least one descriptor before this one

Descriptors leave the front end in order of their time of arrival.

Descriptor queue
----------------

The queue holds 256 descriptors in four two-port 256x32 SRAMs, one 32-bit
slice each. Port A writes on ``clk_env`` and port B reads on ``clk_pri``. The
9-bit pointers cross as Gray codes through two-flop synchronizers. A
descriptor is written into the queue exactly 14 ``clk_env`` cycles after the
edge at which the pin register captures the cycle that holds its trailing
sample (for a forced close, the closing cycle). This is within the 16-cycle
latency limit and includes the two cycles of the hold-off.

A descriptor that finds the queue full is dropped and counted in
``FE_QUEUE_LOST``, and the next stored descriptor has bit 126 set. The read
side is show-ahead: the head descriptor waits in a register, so the SRAM
access is never in series with matching logic.

PRI matcher
-----------

Tracks
~~~~~~

Each of the ``TRACKS`` tracks has a configuration (enable, active bank
request, pattern length of each bank, window half-width, width limits and
frequency limits) and a state (DISABLED, ACQUIRE or LOCKED). A pattern is a
list of one to eight intervals, stored in the stagger SRAM at track, bank and
slot. An interval is a 32-bit time difference in 1/32 sample.

With ``N`` the pattern length of the bank in use, the slot after ``j`` is
``j + 1``, or 0 when ``j + 1`` is ``N`` or more. A length written for the bank
in use applies to the candidates, candidate scans and stagger reads of the
track that follow the write. The candidate mask keeps its bits, and each of
them is still scanned. For example, once the length is written to 3, the
slot after slot 4 is 0.

A locked track holds its slot ``j``, its window ``[L, L + 2h]`` with ``h`` the
half-width, the time of its last match, the prefetched interval of the slot
after ``j`` with a valid bit, and an 8-bit hit history. The window
end ``D = L + 2h`` is the track's deadline.

A descriptor with time of arrival ``t``, width ``w`` and frequency ``f``:

* is inside track i's window when ``(t - L_i) mod 2^40 <= 2 h_i``,
* meets track i's limits when ``WMIN_i <= w <= WMAX_i`` and
  ``FMIN_i <= f <= FMAX_i`` (signed), where ``WMAX_i`` is the limit in force,
  held 4,097 below every interval written to the track (interface, track
  table),
* matches track i when the track is LOCKED and both hold.

A restart puts an enabled track in ACQUIRE with its hit history, candidates
and pending scan cleared, and a write of 0 to ``TRK_CTRL.ENABLE`` puts it in
DISABLED. The restarts are the writes of ``TRK_CTRL.ENABLE``, a bank flip on
a track that is not LOCKED, and ``rst_env_n``. A match or a passed deadline of
the track in the cycle of a restart completes before it. The match keeps its
tag, its ``TRK_MATCHES`` count, its interval history entry and the index
step, and the miss keeps its strobe and its ``TRK_MISSES`` count. The restart
then applies, so a track disabled this way shows the slot, hit history and
index of that match or miss in ``TRK_STATUS``.

Compare and select
~~~~~~~~~~~~~~~~~~

The matcher takes one descriptor every two ``clk_pri`` cycles, except for a
descriptor that waits for a candidate scan (Acquisition, and the throughput
miss in Limits and known bounds):

* Cycle 1 compares the head descriptor against every track in parallel and
  registers the match, window and limit vectors.
* Cycle 2 selects the lowest-index matching track, writes its new window from
  the time of arrival plus the prefetched interval, and issues the stagger
  SRAM read for the interval after that.

The stagger SRAM is outside the compare, select and update loop, which closes
in two cycles. A match on a track whose prefetch has not returned holds the
head for one more cycle pair.

A match sets ``L = t + I_prefetched - h``, advances the slot, shifts a 1 into
the hit history, counts in ``TRK_MATCHES`` and writes the interval
``t - t_last`` (saturated at 0xFFFFFFFF) into the interval history. For the
first interval after a lock, the locking candidate counts as the last match.
When no
locked track matches, the descriptor goes to the lowest-index track in
ACQUIRE whose limits it meets, if any.

The window of a LOCKED track stays centred on the expected arrival
``E = L + h`` when ``TRK_TOL`` changes. A window formed with another ``h`` than
the one in ``TRK_TOL`` (a write after the match or the lock, or in the cycle
of the match) becomes ``[E - h, E + h]`` with the new ``h`` in the second
cycle after the write reaches the track. A track locked by a scan has the
``h`` of the scan's take, so a write during the scan moves its window in the
second cycle after the lock. An advance moves ``E`` by one interval and keeps
this rule.

Acquisition
~~~~~~~~~~~

A track in ACQUIRE keeps the time of its last candidate pulse and an 8-bit
candidate mask over the slots of its active bank (bit j set: the next
interval may be ``I[j]``). For a new candidate pulse at time ``t``:

* With no earlier candidate, the pulse becomes the first, and the mask has
  bits ``0 .. N-1`` set.
* Otherwise, with spacing ``s = t - t_last``, the new mask has the bit of
  the slot after j set for every set bit j with ``|s - I[j]| <= h``.
* An empty new mask restarts acquisition with this pulse as the first.
* A new mask with exactly one bit k locks the track: ``L = t + I[k] - h``,
  slot k, hit history all ones, and the prefetch of the interval of the slot
  after k is issued.
* Otherwise the mask is kept and the pulse becomes the last candidate.

A track therefore stays in ACQUIRE until the spacings it has seen fit one
pattern position only. A pattern must be programmed at its shortest period,
because a pattern that repeats itself (for example 100, 100) leaves several
candidates forever and never locks. The candidate scan reads the set slots
from the stagger SRAM one per free cycle in the background. A scan compares
the spacings and forms the locked window with the ``TRK_TOL`` in force at its
candidate's take.

A scan is pending from its candidate's take until its result is applied or a
restart of the track ends it, and scans of several tracks run one after
another, lowest track first. Later descriptors are matched in order of
arrival, as if the scan had ended at once. While a track's scan is pending, a
descriptor that the scan could change does not become the head. That is one
whose time of arrival is at or after the hold time ``t_c + B - h``, or one
that meets the track's width and frequency limits. Here ``t_c`` is the
candidate's time of arrival and ``h`` the track's half-width at the take.
``B`` is the shortest interval written to the track since the last
``rst_pri_n``, taken as 0 when that interval is 4,097 or less and as
1,052,672 when it is longer than 1,052,672. No window that the scan can lock
starts before the hold time, and a descriptor that fails the track's limits
can't be its candidate, so every other descriptor has the same outcome either
way and passes without waiting. The matcher keeps the earliest hold time of
the scans pending since the last moment none was, so a descriptor at or after
it waits until every pending scan has ended. A ``TRK_TOL`` write during a
scan changes no window before the scan ends, so it holds no descriptor.

The descriptor that waits stays behind the head. A decided head leaves the
queue at once unless a scan is pending or starts with its own take. It then
stays in the queue until the last cycle of the last pending scan, or until
the descriptor behind it is clear of every pending scan. The hold time of a
new scan is formed in the cycle after its take, so a candidate that starts a
scan leaves the queue two cycles later than another head would. Everything
that the decision gives is made in the select cycle: the anomaly strobe, the
counts, the descriptor and interval history entries and the stream copy. The
stream copy is held in the stream FIFO until the head leaves the queue, or
until the queue reset stops the read side, and then leaves as usual. While
the decided head stays, deadlines are judged past it (Watermark and missing
pulses).

A candidate's effect on ``TRK_STATUS`` (mask, state and slot) shows once its
scan has ended, and that of a first candidate at once.

Watermark and missing pulses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A deadline is judged against a watermark ``W``, a time before which no further
descriptor can arrive:

* While the queue holds a descriptor, ``W`` is the head's time of arrival.
  From the second cycle of its wait, a decided head that stays in the queue
  for a scan does not count. ``W`` is then the time of arrival of the
  descriptor behind it, or comes from the front end when nothing is queued or
  in flight behind it.
* Otherwise ``W`` comes from the front end. The front end keeps the leading
  edges of its pulses in flight in a small FIFO beside its pipeline. Its
  watermark is the leading edge of the oldest pulse whose descriptor has not
  been written, or ``now``, the time of the oldest sample not yet seen by the
  hysteresis chain less one sample, when no pulse is in flight.
* When the only pulse in flight is open (leading edge ``t_open``, state
  ACTIVE and SAT clear), a track whose window does not contain ``t_open``, or
  whose ``WMAX`` is below ``now - t_open``, uses ``now`` in place of
  ``t_open``. The open pulse can't match such a track, so a long pulse holds
  back only the tracks that it could still match. A pulse in HOLD does not
  count as open here, because its trailing edge may already lie before
  ``now``.

A track whose window contains ``t_open`` but whose ``WMAX`` is below
``now - t_open`` can pass that window's deadline while the pulse is still
open. The deadline counts as a miss with its strobe, and the passed window is
kept, with ``t_open``, for the open pulse's own compare. A descriptor whose
time of arrival is ``t_open`` is then inside a locked window of that track,
even if the track has since returned to ACQUIRE, so it gives an anomaly unless
another track matches it. The next compare of any descriptor drops the kept
window, as do a window kept for another open pulse and a restart of the
track. The watermark can show a pulse as open after its descriptor has been
compared, so a window kept then serves no descriptor.

The front end's watermark crosses into ``clk_pri`` through a request and
acknowledge handshake whose request passes three synchronizer stages, one
more than the write pointer, so the watermark is never seen ahead of a
descriptor written before it.

A locked track's deadline has passed when ``W`` is later than ``D``. The track
then advances by one interval using its prefetched interval
(``L = L + I_prefetched``), advances the slot, shifts a 0 into the hit
history, counts in ``TRK_MISSES``, and issues the read for the next interval.
All tracks whose deadlines pass in one cycle advance together. A second
advance of the same track waits for its prefetch. A track whose hit history
holds four or more zeros returns to ACQUIRE. A descriptor is compared only
after every advance up to its time of arrival is done.

Triggers
~~~~~~~~

An anomaly is a pulse that is inside the window of at least one locked track,
fails the limits of every such track, and matches no track. It leaves on
``trg_anomaly`` with its time of arrival on ``trg_time``. A pulse that matches
one track and lies in another track's window is not an anomaly. A pulse that
fails a track's limits leaves that track's window open, so a later pulse can
still match, and otherwise the deadline passes and counts as a miss.

When one or more deadlines pass in a cycle, one missing-pulse strobe leaves
on ``trg_missing`` with the earliest of those deadlines on ``trg_time``. The
per-track miss counters record each miss. The two strobes share the time bus,
so at most one trigger leaves per cycle. An anomaly wins, and a pending
missing-pulse strobe leaves in the next cycle. A pending strobe that has not
left yet is merged with a newer one, keeping the earlier deadline. The number
of missing-pulse strobes therefore depends on how the watermark steps, while
the miss counters do not.

With no deadline advance to wait for, an anomaly leaves at the
pins exactly three ``clk_pri`` cycles after its descriptor becomes the head
(at most eight in all cases the specification covers, see Limits).

Stream and history
~~~~~~~~~~~~~~~~~~

Every descriptor that the matcher retires is copied to the descriptor stream
with an 8-bit track tag, to the descriptor history and, on a match, to the
interval history.

* The matcher and the triggers never wait for the stream. An 8-entry stream
  FIFO buffers short stalls. When it is full the stream copy is dropped and
  counted in ``PRI_STREAM_LOST``, and the next streamed descriptor has bit 127
  set. With the output register, nine copies wait during a ``dsc_ready``
  stall before the next copy is dropped.
* The stream's output registers sit at the pins. ``dsc_ready`` is used
  directly from its pin to advance them, so a transfer happens in every cycle
  in which ``dsc_valid`` and ``dsc_ready`` are both high. ``dsc_valid`` stays
  high while the stream FIFO holds a copy, so held copies leave one per cycle
  while ``dsc_ready`` is high.
* The descriptor history holds the last 512 retired descriptors (bits 126:0
  as taken from the queue, bit 127 as 0) in two 512x64 SRAMs.
* The interval history holds the last 32 measured intervals of each track in a
  512x32 SRAM at ``{track, index}``.

Stagger SRAM
~~~~~~~~~~~~

The 256x32 stagger SRAM is addressed by track (4 bits), bank (1 bit) and slot
(3 bits). Each bank holds up to eight intervals, and a match needs exactly one
read. Software writes the inactive bank and then flips the track's bank bit.

* On a LOCKED track the flip takes effect at the next pattern wrap: the read of
  slot 0 that follows the flip uses the new bank and its length. A flip still
  pending when a LOCKED track returns to ACQUIRE takes effect then and
  restarts acquisition.
* On a track in ACQUIRE or DISABLED the flip takes effect at once and restarts
  acquisition, so a track that has lost its emitter can acquire a new one.

Matcher reads come first, then background acquisition reads, then AHB
accesses, which wait with ``HREADYOUT`` low.

AHB-Lite slave
--------------

The slave decodes ``HADDR[15:0]``. Configuration registers live in the domain
that uses them. Every transfer to them crosses through a request and
acknowledge handshake and waits with ``HREADYOUT`` low. ``hsel``, ``htrans``
and ``hready`` go straight from the pins into the next-state logic of the
``HREADYOUT`` register, so ``HREADYOUT`` is low from the first data-phase cycle.
Only word transfers are supported. Reading word 0 of a descriptor history
entry takes a snapshot of all 128 bits, which words 1 to 3 then return.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Root
     - Domain
   * - clk_env
     - 7.273 ns
     - clock controller ``occ_env``
     - front end, interpolator, frequency unit, queue write side
   * - clk_pri
     - 8.333 ns
     - clock controller ``occ_pri``
     - queue read side, matcher, history
   * - hclk
     - 16.667 ns
     - clock mux (hclk or tck)
     - AHB slave
   * - tck
     - 40 ns
     - test controller
     - every register in shift, hclk registers in capture

Each controller holds a clock mux (functional clock or ``tck``), a clock gate
on the functional clock, and a pulse generator clocked by the raw functional
clock. The mux selects ``tck`` when ``test_mode`` and ``scan_en`` are both 1.
The gate has no test enable. Its enable is high when ``test_mode`` is 0 or
the capture pulse window is open, so the functional side stays closed
through shift and across every ``scan_en`` edge. In capture (``test_mode`` 1,
``scan_en`` 0) a rising edge on ``occ_env_fire`` or ``occ_pri_fire``,
synchronized into that clock, opens the gate for exactly two functional
pulses. The test protocol keeps ``tck`` low while ``scan_en`` changes. The
controllers' own registers are not scanned. The ``hclk`` mux selects ``tck``
when ``test_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks timed
   * - func
     - 0
     - 0
     - clk_env, clk_pri, hclk, all asynchronous
   * - shift
     - 1
     - 1
     - tck on every register
   * - capture
     - 1
     - 0
     - clk_env and clk_pri at their periods, tck on hclk registers, every
       crossing bounded

Scan uses eight chains, each inside one domain. Synchronizer flops and the
controllers' registers are not on a chain. Clock gates are the kit's
``sg13g2_slgcp_1`` behind a wrapper, with the test enable on ``scan_en``. SRAM
enables are forced off while ``scan_en`` is high.

Resets
~~~~~~

Each domain has its own active-low reset. ``rst_env_n`` and ``rst_pri_n`` are
asserted asynchronously and released through a two-flop synchronizer. Each
must stay low for at least three ``hclk`` cycles (50 ns). The other domains
then see it through their level synchronizers, and an AHB transfer that was
crossing into the domain has ended before the domain restarts.
``hresetn`` is released on an ``hclk`` edge by the AHB rule, so it reaches the
``hclk`` registers directly, and only its copies in the other domains are
synchronized. In ``test_mode`` each synchronizer is bypassed by a mux from its
reset pin, which the tester holds inactive.

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - Effect
   * - rst_env_n
     - Front end, interpolator, frequency unit and their registers return to
       their reset values. Samples are ignored. The queue is emptied and the
       pulses in flight are lost. In ``clk_pri`` every enabled track returns
       to ACQUIRE with its deadline, candidates and hit history cleared, and
       no deadline is judged until a new watermark arrives. The track
       configuration, ``TRK_MISSES``, ``TRK_MATCHES``, the stagger patterns
       and the histories are kept. Time
       restarts at 0 when the reset ends. AHB transfers to the ``clk_env``
       registers get an ERROR response.
   * - rst_pri_n
     - Matcher, track table, stream and trigger registers return to their
       reset values, ``dsc_valid`` and both trigger strobes are low, and the
       queue is emptied. The front end keeps running and its descriptors are
       discarded, without counting, while the queue's write side is held.
       AHB transfers to the ``clk_pri`` registers and memories get an ERROR
       response.
   * - hresetn
     - The AHB slave returns to idle with ``HREADYOUT`` high and ``HRESP``
       OKAY. A transfer that was crossing may or may not take effect in its
       target domain, and the next transfer waits until that crossing has
       settled. The configuration in the other domains is kept.

The first AHB transfer whose address phase follows the rise of ``hresetn`` is
served normally.

Queue reset
~~~~~~~~~~~

The queue has a write side on ``clk_env`` and a read side on ``clk_pri``, and
either domain's reset empties it. Each side is cleared at once by its own
domain's reset. The other domain's reset reaches it only as a level
synchronized into the side's own clock, which holds the side in reset and also
stops the logic that uses the side, on the same edge.

.. list-table::
   :header-rows: 1

   * - Side
     - Held by
     - Also stopped by the same level
   * - write (``clk_env``)
     - ``pri_in_reset_env``, the synchronized ``clk_pri`` reset
     - queue writes and the count of dropped descriptors in ``FE_QUEUE_LOST``
   * - read (``clk_pri``)
     - ``env_in_reset_pri``, the synchronized ``clk_env`` reset
     - compare and select, retire, anomaly, deadline judging and the
       watermark, which is cleared

The hold is set on the second or third edge of the side's clock after the
other domain's reset pin falls. It is cleared on the second or third edge
after that domain's own release, which comes on the second or third edge of
that domain's clock after its pin rises. A reset of the side's own domain
also restarts the level at 1, so the side stays held for two more edges after
its own release.

Up to and including the edge that sets the hold, the side works normally,
and a descriptor retired on that edge leaves as usual. A decided head that
still stays in the queue for a scan at that edge goes to the stream as well,
since its counts and history entries are already made. After that edge
nothing more is retired, judged, stored or counted, so nothing from the
cleared side reaches the stream, the histories, the stagger SRAM, the
triggers or a counter. A drop registered on that edge is not counted. The
pointer synchronizers are held with the side that they feed, so both sides
restart from an empty queue. While the read side has a descriptor in flight
from the SRAMs the queue is not reported empty, so deadlines are never judged
ahead of it.

Limits and known bounds
-----------------------

* Front-end latency: a descriptor is written 14 ``clk_env`` cycles after its
  trailing sample reaches the pin register (limit 16).
* Matcher latency: three ``clk_pri`` cycles from the head to a trigger at the
  pins when no advance is pending. Each track that must advance twice before
  the head can be compared adds the time for its prefetch to return, up to
  one cycle per pending read. A track held back by an open pulse owes a
  second deadline when the watermark jumps, once the pulse's descriptor has
  been compared, by more than one interval: by the pulse's width and the time
  the watermark trails its trailing edge (the 14-cycle front-end latency, 56
  samples, and the crossings into ``clk_pri``, well within 128 samples). The
  register block keeps every track's ``WMAX`` 4,097 units (128 samples) below
  the shortest interval written to it (interface, track table), so a pulse's
  own width never leaves a track owing a second deadline.
* A queue backlog longer than an interval still can. The head then waits for
  every track to catch up: a track advances at most once every two cycles,
  and each advance after the first waits for its prefetch read, which the
  tracks take in turn on the one stagger port, lowest number first. The bound
  is then ``3 + 2k + kn`` cycles when ``n`` tracks owe at most ``k``
  deadlines each. Every owing track takes one read per deadline (the last
  one refills its prefetch), the port serves one read per cycle, and each
  deadline adds two cycles to judge and advance. Counting the port's order
  cycle by cycle gives 34 and 49 cycles for fifteen tracks owing two and
  three deadlines (``TRACKS`` = 16), and 20 and 29 cycles for seven tracks.
  The bench measures 20, 29 and 32 cycles for seven tracks owing two, three
  and four deadlines at commit ``bbf4188``, against the limit of 8
  (verification notes, width limit and matcher latency).
  No configuration rule bounds this, since
  the backlog depends on the traffic, and the miss is open. A catch-up
  matcher that passes up to four owed deadlines of every track in one step
  meets the limit on the bench, but it has not been routed on its outline,
  so it is not part of this RTL (runs record, catch-up at global route).
* Missing-pulse latency from the front end: with the queue empty and no
  pulse in flight (a decided head that stays in the queue for a scan counts
  as gone, Watermark and missing pulses), a missing-pulse strobe reaches the
  pins at most 26
  ``clk_env`` cycles plus 11 ``clk_pri`` cycles after the edge at which the
  pin register captures the first sample later than the deadline. The
  watermark passes the deadline with the cycle after the one that holds that
  sample, and the front end's watermark register shows this 12 edges after
  the capture. The handshake samples that register once per round trip,
  which takes at most 14 ``clk_env`` edges, because each direction passes
  four ``clk_pri`` edges (ending within five ``clk_env`` edges) and two more
  ``clk_env`` edges. A sampled watermark reaches the pins 11 ``clk_pri``
  edges later, through three synchronizer stages, the handshake register,
  the matcher's watermark and deadline registers and five trigger stages.
  The earliest strobe comes 13 ``clk_env`` cycles plus 10 ``clk_pri`` cycles
  after the capture, so at the nominal periods the strobe comes 24.5 to 38.6
  ``clk_env`` cycles after that edge, and a receiver that samples it on the
  next ``clk_pri`` edge has it 25.7 to 39.7 cycles after that edge. The
  capture memory's pre-trigger depth
  depends on this figure as it does on the two latencies above.
* A descriptor that waits for a pending scan becomes the head only when that
  scan has ended (Acquisition), so the limit above holds for it, and the
  scan's time counts as time in the queue.
* Throughput: one descriptor every two ``clk_pri`` cycles while the queue is
  not empty, no locked match waits for a prefetch, no descriptor waits for a
  scan and no take starts one (two more cycles each). The requirement gives the rate of one descriptor every two
  ``clk_pri`` cycles without that exception, so acquisition candidates miss
  it. A candidate of a track whose scan is pending waits for the scan, which
  reads each set slot of the mask from the one stagger port. A burst of 256
  candidates of one track with eight intervals, whose spacings fit none,
  takes 15.000 ``clk_pri`` cycles per descriptor (bench workload run, commit
  ``c89da2b``) against the limit of 2. Meeting the rate would need a
  candidate's whole pattern compared in one cycle pair, so the miss is open.

RTL structure
-------------

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Content
   * - pdw
     - top
     - unit instances; each unit registers its own pins
   * - pdw_clock_reset
     - u_clk
     - clock controllers, hclk mux, reset synchronizers
   * - pdw_frontend
     - u_frontend
     - envelope front end, edge interpolator, frequency unit, watermark
       source, ``clk_env`` register block
   * - pdw_queue
     - u_queue
     - queue write and read sides, four ``u_queue_ram0..3``
   * - pdw_matcher
     - u_matcher
     - track slices, select, acquisition, triggers, stream, histories,
       ``u_stag_ram``, ``u_ival_ram``, ``u_hist_ram0..1``
   * - pdw_ahb_slave
     - u_ahb
     - AHB-Lite slave and the request side of both crossings

SRAMs, clock gates, clock muxes and synchronizers sit behind wrapper modules
(``pdw_sram_*``, ``pdw_clock_gate``, ``pdw_clock_mux``, ``pdw_synchronizer``).
Each SRAM wrapper ties ``DLY`` to 1, the BIST inputs off and the bit masks on,
and holds the memory enable off while ``scan_en`` is high.
