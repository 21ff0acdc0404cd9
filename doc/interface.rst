Zibaldone-PDW interface
=======================

This is what is seen at the block's ports and registers. The behaviour behind
it is in the block specification (``doc/specification.rst``).

Ports
-----

Every port bit is registered at its pin, except ``dsc_ready`` and the AHB
``hsel``, ``htrans`` and ``hready``, which also feed the next-state logic of
the output registers they control. Inputs are driven by ``sg13g2_buf_4`` and
outputs load 15 fF.

West edge, south to north
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - clk_env
     - in
     - 1
     -
     -
     - sample clock, 137.5 MHz
   * - smp_valid
     - in
     - 1
     - clk_env
     - input 2.9 ns
     - the four samples are valid
   * - smp_data
     - in
     - 128
     - clk_env
     - input 2.9 ns
     - lane k: magnitude ``[32k+15:32k]``, phase ``[32k+31:32k+16]``
   * - dsc_valid
     - out
     - 1
     - clk_pri
     - output 3.8 ns
     - a descriptor is offered
   * - dsc_ready
     - in
     - 1
     - clk_pri
     - input 3.8 ns
     - the receiver takes it
   * - dsc_data
     - out
     - 128
     - clk_pri
     - output 3.8 ns
     - descriptor
   * - dsc_track
     - out
     - 8
     - clk_pri
     - output 3.8 ns
     - track tag
   * - trg_missing
     - out
     - 1
     - clk_pri
     - output 4.2 ns
     - one-cycle missing-pulse strobe
   * - trg_anomaly
     - out
     - 1
     - clk_pri
     - output 4.2 ns
     - one-cycle anomaly strobe
   * - trg_time
     - out
     - 40
     - clk_pri
     - output 4.2 ns
     - deadline or time of arrival, valid with a strobe, 0 otherwise
   * - hclk
     - in
     - 1
     -
     -
     - AHB clock, 60 MHz
   * - hsel, haddr, htrans, hwrite, hsize, hburst, hprot, hmastlock, hwdata,
       hready
     - in
     - 1, 32, 2, 1, 3, 3, 4, 1, 32, 1
     - hclk
     - input 8.3 ns
     - AHB-Lite
   * - hreadyout, hresp, hrdata
     - out
     - 1, 1, 32
     - hclk
     - output 8.3 ns
     - AHB-Lite

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - clk_pri
     - in
     - 1
     - matcher clock, 120 MHz
   * - tck
     - in
     - 1
     - test clock, 25 MHz, shift and ``hclk`` registers in capture
   * - rst_env_n, rst_pri_n
     - in
     - 1, 1
     - asynchronous domain resets, active low
   * - hresetn
     - in
     - 1
     - AHB reset, active low, released on an ``hclk`` edge, budget 8.3 ns
   * - test_mode, scan_en
     - in
     - 1, 1
     - test mode and scan enable
   * - occ_env_fire, occ_pri_fire
     - in
     - 1, 1
     - capture request for one clock controller (rising edge)
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - scan chains

Unread inputs
~~~~~~~~~~~~~

``haddr[31:16]``, ``hprot``, ``hburst`` and ``hmastlock`` are not read. The
block occupies a 64 KB window that the fabric decodes into ``hsel``, so the
upper address bits carry nothing. The block has no protection levels, treats
every beat of a burst as a single transfer, and has no locked sequence that
needs ordering against another master.

Descriptor stream
~~~~~~~~~~~~~~~~~

``dsc_valid``, ``dsc_data`` and ``dsc_track`` change only after a cycle in
which ``dsc_valid`` and ``dsc_ready`` were both high, or while ``dsc_valid`` is
low. ``dsc_valid`` is low while ``clk_pri`` is in reset.

.. list-table:: Track tag
   :header-rows: 1

   * - dsc_track
     - Meaning
   * - ``0000_iiii``
     - matched locked track i
   * - ``0100_iiii``
     - taken as an acquisition candidate by track i
   * - ``1111_1111``
     - no track took the descriptor

Triggers
~~~~~~~~

At most one of ``trg_missing`` and ``trg_anomaly`` is high in a cycle, for
exactly one cycle per trigger. ``trg_time`` holds the deadline (missing) or
time of arrival (anomaly) in that cycle and 0 in every other cycle.

AHB-Lite
~~~~~~~~

Only word transfers (``hsize`` 2, aligned) are served. Every NONSEQ or SEQ
transfer with ``hsel`` high takes at least one wait state. IDLE and BUSY
transfers get a zero-wait OKAY. An ERROR response takes two cycles, as the
protocol requires. A transfer gets ERROR when:

* ``hsize`` is not 2 or ``haddr[1:0]`` is not 0,
* the address is not mapped, or names a track at or above ``TRACKS``,
* it writes a read-only region (interval or descriptor history),
* the domain that holds the target is in reset.

A write to a read-only register in a writable region is ignored with OKAY,
except where the register says that a write clears it.

A transfer to the ``clk_env`` or ``clk_pri`` regions that is crossing when
that domain's reset is asserted ends with ERROR if the domain has not yet
completed the access. If the domain has completed it, the transfer ends
either with ERROR or with OKAY, depending on which of the acknowledge and the
in-reset level reaches ``hclk`` first. With OKAY a read returns the value
read before the reset, and a write has taken effect before the reset.

``hrdata`` is valid in the last data-phase cycle of a read. After a write it
is 0 for a transfer to the ``clk_env`` or ``clk_pri`` regions. A write to the
``hclk`` registers leaves it unchanged, so it holds the data of the last read,
or the 0 of a crossing write that came after that read.

Register map
------------

Reset values are given in hexadecimal. Unlisted bits read 0 and ignore writes.

Control and status (hclk)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ID
     - RO
     - 50445701
     - block identifier
   * - 0x0004
     - RESET_STATUS
     - RO
     -
     - [0] ``clk_env`` domain in reset, [1] ``clk_pri`` domain in reset
   * - 0x0008
     - ID_TRACKS
     - RO
     - TRACKS
     - [4:0] number of tracks

Front end (clk_env)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x1000
     - FE_CTRL
     - RW
     - 00000800
     - [0] ENABLE, [1] FLOOR_HOLD, [11:8] FLOOR_SHIFT
   * - 0x1004
     - FE_HIGH_OFFSET
     - RW
     - 00000800
     - [15:0] high threshold above the floor
   * - 0x1008
     - FE_LOW_OFFSET
     - RW
     - 00000400
     - [15:0] low threshold above the floor
   * - 0x100C
     - FE_FLOOR
     - RW
     - 00000000
     - [23:0] noise floor, 16.8 fixed point; a write loads it
   * - 0x1010
     - FE_TIME_LO
     - RW
     - 00000000
     - [31:0] time to load, low bits
   * - 0x1014
     - FE_TIME_HI
     - RW
     - 00000000
     - [7:0] time to load, high bits; a write loads the time counter with
       ``{FE_TIME_HI, FE_TIME_LO}``
   * - 0x1018
     - FE_QUEUE_LOST
     - RO, write clears
     - 00000000
     - [15:0] descriptors dropped on a full queue, saturating
   * - 0x101C
     - FE_STATUS
     - RO
     - 00000000
     - [0] the pulse state machine is not IDLE

Matcher (clk_pri)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x2000
     - PRI_STREAM_LOST
     - RO, write clears
     - 00000000
     - [15:0] stream copies dropped on a full stream FIFO, saturating
   * - 0x2004
     - PRI_HIST_COUNT
     - RO
     - 00000000
     - [31:0] descriptors written to the descriptor history; the newest is
       entry ``(PRI_HIST_COUNT - 1) mod 512``

Track table (clk_pri), track i at 0x2400 + 0x40 i
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - TRK_CTRL
     - RW
     - 00000000
     - [0] ENABLE, [1] BANK (requested bank), [6:4] LENGTH0 - 1,
       [10:8] LENGTH1 - 1
   * - 0x04
     - TRK_TOL
     - RW
     - 00000000
     - [23:0] window half-width h, 1/32 sample
   * - 0x08
     - TRK_WMIN
     - RW
     - 00000000
     - [19:0] smallest width
   * - 0x0C
     - TRK_WMAX
     - RW
     - 000FFFFF
     - [19:0] largest width, kept 4,097 below every interval written to
       the track (see below)
   * - 0x10
     - TRK_FREQ
     - RW
     - 7FFF8000
     - [15:0] FMIN, [31:16] FMAX, signed
   * - 0x14
     - TRK_STATUS
     - RO
     - 00000000
     - [1:0] state (0 DISABLED, 1 ACQUIRE, 2 LOCKED), [2] bank in use
       (see below), [6:4] slot, [15:8] candidate mask, [23:16] hit history
       (bit 16 newest), [28:24] entry of the interval history that the next
       interval goes to
   * - 0x18
     - TRK_MISSES
     - RO, write clears
     - 00000000
     - [15:0] missed deadlines, saturating
   * - 0x1C
     - TRK_MATCHES
     - RO, write clears
     - 00000000
     - [15:0] matched pulses, saturating
   * - 0x20
     - TRK_WINDOW_LO
     - RO
     - 00000000
     - [31:0] window low edge L, low bits
   * - 0x24
     - TRK_WINDOW_HI
     - RO
     - 00000000
     - [7:0] window low edge L, high bits

Writing ``TRK_CTRL.ENABLE`` from 0 to 1 puts the track in ACQUIRE, and from 1
to 0 in DISABLED. Other configuration writes take effect at the next compare
and do not change the state. A ``TRK_TOL`` write to a LOCKED track changes the
window about its centre, the expected arrival, so ``TRK_WINDOW_LO`` moves by
the old ``h`` less the new one (specification, Compare and select).

On a LOCKED track, ``TRK_STATUS`` bit 2 is the bank of the last interval read
for the track. After a flip it changes when the read of slot 0 from the new
bank is issued, after which the old bank is not read again. On a track in
ACQUIRE or DISABLED it follows ``TRK_CTRL.BANK`` at once.

``TRK_WMAX`` is held at least 4,097 (128 samples and one unit) below the
shortest interval written to any slot of the track, in either bank, since the
last ``rst_pri_n``. A write to ``TRK_WMAX`` stores the smaller of its data and
that interval less 4,097, and a write of an interval ``I`` to a stagger slot
of the track lowers ``TRK_WMAX`` to ``I - 4097`` when it is not already
below that, or to 0 when ``I`` is 4,097 or less. Both writes get an OKAY
response, and a read returns the limit in force. The rule follows from the
emitters: no pulse train has a duty cycle near 100%, so a pulse ends well
before the next one starts. The margin covers the time by which the
watermark can trail a pulse's trailing edge (specification, Limits and known
bounds). Software that programs a track for a new emitter with longer
intervals resets the ``clk_pri`` domain to raise the limit again.

Memories (clk_pri)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Content
     - Access
     - Word
   * - 0x4000 + 4 w
     - stagger SRAM
     - RW
     - ``w = {track[3:0], bank, slot[2:0]}``, one 32-bit interval
   * - 0x8000 + 4 w
     - interval history
     - RO
     - ``w = {track[3:0], index[4:0]}``
   * - 0xC000 + 16 e + 4 k
     - descriptor history
     - RO
     - entry e (0 to 511), word k holds bits ``32k+31:32k``; a read of word 0
       takes a snapshot of the entry, and a read of word 1 to 3 of any entry
       returns that word of the last snapshot

The SRAMs power up with unknown contents. Software writes every slot of a
pattern before it enables the track or flips its bank.

Shared resources
----------------

Where two requests can meet on one register, memory or output, the outcome is
as follows.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - AHB and matcher on the stagger SRAM
     - The matcher's read wins and the AHB access waits. An AHB write to a
       slot of the active bank of a LOCKED track is allowed, and the matcher
       sees the old or new value depending on which read comes first (order
       free).
   * - AHB and matcher on the interval or descriptor history
     - The matcher's write wins and the AHB read waits. A read of the entry
       being written returns it as it stands in the cycle the read is served.
   * - AHB write and matcher update on a track register
     - Configuration registers are written only by the AHB. Status and
       counters are written by the matcher; a clearing write and a count in
       the same cycle leave the count at 0 (the clear wins).
   * - ``TRK_CTRL.ENABLE`` write, bank flip or ``rst_env_n`` against a
       match or passed deadline of the same track
     - The match or miss completes first, with its tag, interval history
       entry or strobe and its count, and the restart follows
       (specification, Tracks).
   * - Bank flip against a running pattern
     - A LOCKED track switches at the next read of slot 0. A track in
       ACQUIRE or DISABLED switches at once and restarts acquisition. A flip
       still pending when a LOCKED track returns to ACQUIRE takes effect then
       and restarts acquisition.
   * - Anomaly and missing pulse in one cycle
     - The anomaly leaves, and the missing-pulse strobe leaves in the next
       cycle.
   * - Several deadlines in one cycle
     - One missing-pulse strobe with the earliest deadline; every track's
       ``TRK_MISSES`` counts.
   * - Queue full
     - The new descriptor is dropped and counted, and the next stored one has
       bit 126 set.
   * - Stream FIFO full
     - The stream copy is dropped and counted, and the next streamed one has
       bit 127 set. Matching, triggers and history go on.
   * - A pulse that matches two tracks
     - The lowest-index locked track takes it.
   * - A pulse in one track's window that matches another track
     - The matching track takes it and no anomaly is given.
