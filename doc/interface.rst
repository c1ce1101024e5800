Magnesite-WCE interface
=======================

Magnesite-WCE receives doorbell writes from one compute chiplet over four
die-to-die link modules, restores sequence order, drops duplicates and hands
contiguous writes to the queue manager as 512-bit beats. This note gives what
is seen at the ports of both levels, the formats that cross them and the
registers, fully enough to build a testbench from. Bit ranges are
``[high:low]`` and every field is little-endian.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - use
   * - ``core_clk``
     - 1.0 GHz
     - merge, window, release, coalescer, doorbell and status ports; FIFO read side
   * - ``mN_phy_full_clk``
     - 1.0 GHz
     - module N word clock at full rate (8 GT/s a lane)
   * - ``mN_phy_half_clk``
     - 0.5 GHz
     - module N word clock at half rate (4 GT/s a lane)
   * - ``scan_clk``
     - 100 MHz
     - scan shift only

The module clocks are asynchronous to ``core_clk`` and to each other. Inside
each partition ``rate_half`` selects one of the two word clocks through a
glitch-free switch, and the result is called the module clock below. Both
word clocks of a module must toggle whenever its ``phy_rst_n`` is low or
``rate_half`` changes. At other times the word clock that ``rate_half`` does
not select may stop.

Every port of the logic behind a reset ignores transfers while that logic is
in reset, and every control output of it holds its reset value. Data outputs
(``flit_data``, ``db_data``, ``db_header``) are not defined while their valid
signal is low.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
   * - ``core_rst_n``
     - everything clocked by ``core_clk`` (top and FIFO read sides), the FIFO
       write pointers through a copy synchronized to each module clock, and
       ``core_ready``
     - 24 ns
   * - ``mN_phy_rst_n``
     - the receive pipeline of module N (input register, deskew, descrambler,
       assembly, check, sideband); not its FIFO, counters or ``core_ready``
     - 24 ns

The 24 ns cover the slowest case of each. For ``mN_phy_rst_n`` the switch may
first have to leave the half leg (three half-rate periods, 6 ns), start the
full leg (three full-rate periods, 3 ns), pass the two-flop reset
synchronizer (3 ns) and hold the pipeline for four periods of the slowest
module clock (8 ns), 20 ns in all. For ``core_rst_n`` the synchronized copy
in a module at half rate takes three half-rate periods (6 ns), and four such
periods (8 ns) clear the write side, with ``core_clk`` cleared within 3 ns,
17 ns in all. Both are rounded up to 24 ns.

Behaviour of each reset alone:

- ``core_rst_n`` low: the top's window, scoreboard, release pointer, coalescer
  and credit counter clear, every FIFO empties, ``db_valid`` is low from the
  second ``core_clk`` edge after the fall, and each partition refuses every
  flit and drives ``core_ready`` low. ``core_ready`` is low on the sideband
  from the second module clock edge after the fall. A word before it can
  still be an ack, and that flit is lost with the FIFO. Flits acknowledged
  before the reset and not yet released are lost. After the release, ``rel_ptr`` is 0 and
  ``core_ready`` stays low for 64 module clocks after the release reaches the
  module clock, so that flits sent before the sender saw ``core_ready`` fall
  are refused and not taken as new ones (see the sender rules). It is high
  again within 72 module clocks of the release.
- ``mN_phy_rst_n`` low: module N's receive pipeline clears on module clock
  edges (the reset is synchronized on both edges, so no flop clears in the
  middle of a FIFO write or a sideband word). A flit partly received is
  dropped without a sideband word, flits already in the FIFO are delivered,
  and the sideband word is idle with ``rfd`` low. ``core_ready`` keeps its
  value, so the sender does not restart its numbering. The module's CRC
  error, refusal and window error counters are cleared by ``core_rst_n``
  only. The switch selects the
  full-rate leg during the reset, and the PHY retrains the module after it.

Link side of module N
---------------------

.. list-table::
   :header-rows: 1

   * - top port
     - partition pin
     - dir
     - width
     - timing
   * - ``mN_phy_full_clk``
     - ``phy_full_clk``
     - in
     - 1
     -
   * - ``mN_phy_half_clk``
     - ``phy_half_clk``
     - in
     - 1
     -
   * - ``mN_phy_rst_n``
     - ``phy_rst_n``
     - in
     - 1
     - asynchronous
   * - ``mN_rate_half``
     - ``rate_half``
     - in
     - 1
     - asynchronous
   * - ``mN_rx_data``
     - ``rx_data``
     - in
     - 128
     - module clock, rising edge
   * - ``mN_rx_valid``
     - ``rx_valid``
     - in
     - 1
     - module clock, rising edge
   * - ``mN_sideband``
     - ``sideband``
     - out
     - 16
     - module clock, rising edge

Byte lane i (0 to 15) is ``rx_data[8i+7:8i]``. ``rx_valid`` is a level, high
while the PHY receiver is locked and delivers one word every module clock.
When it falls the partition drops any partial flit and loses alignment.

Training and alignment
~~~~~~~~~~~~~~~~~~~~~~

After ``rx_valid`` rises, every lane carries the comma byte ``0xBC`` at least
16 times and then exactly one marker byte ``0x7C``. The PHY keeps ``rx_valid``
low for at least 8 clocks of the word clock that ``rate_half`` selects after
``phy_rst_n`` rises, and from 16 ns
before to 16 ns after each change of ``rate_half``, then trains again. Lanes may be skewed by up to 7 word clocks
from the earliest to the latest marker. Each lane is delayed so that all
markers line up, by its own 8-word buffer. The word after the aligned marker
is word 0 of the first flit, and from then on every four words form one flit
without gaps (idle flits fill time with nothing to send). If the markers
spread over more than 8 words the partition stays unaligned until
``rx_valid`` falls again. Bytes before a lane's marker are not read.

Descrambler
~~~~~~~~~~~

Data bytes are scrambled by addition of one keystream per lane. Lane i's
16-bit register is loaded with ``0xFFFF - i`` at its marker and advances
eight steps for each data byte. The keystream byte of one word and the next
state are, in Python::

    def scramble_step(state):
        key = 0
        for k in range(8):
            key |= ((state >> 15) & 1) << k
            feedback = ((state >> 15) ^ (state >> 4) ^ (state >> 3) ^ (state >> 2)) & 1
            state = ((state << 1) | feedback) & 0xFFFF
        return key, state

The first data byte on lane i is its plain byte XOR the key of the seed, the
second uses the next state, and so on (polynomial x^16 + x^5 + x^4 + x^3 + 1).

Flit
~~~~

A flit is 512 bits, word w (0 to 3) being ``flit[128w+127:128w]``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - header
   * - ``[447:64]``
     - data, three 16-byte chunks; chunk c is ``[64+128c+127:64+128c]``
   * - ``[479:448]``
     - link word, covered by the CRC and not stored
   * - ``[511:480]``
     - CRC-32 of bytes 0 to 59 of the flit

The CRC is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial
value and final XOR 0xFFFFFFFF) over the 60 bytes ``flit[7:0]``,
``flit[15:8]`` and so on, which is ``zlib.crc32`` of those bytes. A flit
whose CRC field differs is bad.

.. list-table:: Flit header
   :header-rows: 1

   * - bits
     - field
   * - ``[11:0]``
     - sequence number
   * - ``[15:12]``
     - kind: 0 idle, 1 doorbell write, 2 configuration; 3 to 15 are handled as idle
   * - ``[23:16]``
     - queue ID (write) or register address (configuration)
   * - ``[25:24]``
     - chunk count, 0 to 3 (write)
   * - ``[41:26]``
     - chunk offset within the queue, in 16-byte chunks
   * - ``[63:42]``
     - tag, carried into the beat header

Idle flits carry no sequence number that is read. Doorbell writes and
configuration flits are sequenced and share one number space.

Acceptance and sideband
~~~~~~~~~~~~~~~~~~~~~~~

For a sequenced flit with a good CRC, ``d = (seq - rel_ptr_sync) mod 4096``
and ``W = WINDOW_SLOTS`` (256). ``rel_ptr_sync`` is the top's release pointer
synchronized to the module clock. It lags the true pointer, so the test is
conservative.

.. list-table::
   :header-rows: 1

   * - case
     - action
     - sideband kind, seq field
     - counted as
   * - CRC bad (any kind)
     - drop
     - replay request, last sequence number accepted on this module (0 before the first)
     - CRC error
   * - good idle
     - none
     - idle
     -
   * - ``core_ready`` low
     - drop
     - refusal, seq
     - refusal
   * - ``d < W`` and the FIFO has room
     - write to the FIFO
     - ack, seq
     -
   * - ``d < W`` and the FIFO is full
     - drop
     - refusal, seq
     - refusal
   * - ``d >= 4096 - W``
     - drop
     - ack, seq (already released)
     -
   * - otherwise
     - drop
     - refusal, seq
     - window error

.. list-table:: Sideband word, one registered word every module clock
   :header-rows: 1

   * - bits
     - field
   * - ``[15:14]``
     - kind: 0 idle, 1 ack, 2 refusal, 3 replay request
   * - ``[13]``
     - ``rfd``: the FIFO had room in the module clock before this word, and
       the receive pipeline is out of reset. A flit is checked against the
       room when it completes, two module clocks before its word, so a
       refusal for a full FIFO can show ``rfd`` high.
   * - ``[12]``
     - ``core_ready``
   * - ``[11:0]``
     - seq

Each flit that reaches the check gives exactly one word that is not idle
(good idle flits none), within 16 module clocks of its last word on the
latest lane at the pins. A partly received flit gives none. The seq field of
a replay request is the last sequence number written to the FIFO by this
module (an "already released" ack does not count), cleared by
``phy_rst_n``.

Sender rules
~~~~~~~~~~~~

The sender is outside the block. The block delivers every flit exactly once
and in order only if the sender keeps to these rules, and the testbench's
sender model follows them.

- It keeps every flit until that flit is acknowledged, and never sends a
  sequence number at or beyond its oldest unacknowledged one plus W.
- A refusal, a replay request or a missing answer (after a time-out longer
  than the 16-clock answer time) makes it send the flit again, on any module.
  A replay request means: resend every unacknowledged flit last sent on this
  module. Its seq field is for the record only.
- After a module reset or a rate change it waits for the module to retrain,
  then resends every unacknowledged flit last sent on that module, as for a
  replay request.
- When ``core_ready`` falls at the sideband pins of any module it stops
  sending sequenced flits within 16 clocks of that module, counted from the
  fall at its sideband pins, the sideband's way back to the sender included,
  and drops its unacknowledged flits. It restarts at sequence 0 only after it has seen
  ``core_ready`` low and then high again on every one of the four modules,
  because a module whose word it has not yet seen low may still carry an
  answer from before the reset.
  A module reset never clears ``core_ready``, so it never causes a restart.
- Flits take at most 16 module clocks from the sender to the pins.

FIFO and core side of the partition
-----------------------------------

.. list-table::
   :header-rows: 1

   * - partition pin
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - shared with the top
   * - ``head_valid``
     - out
     - 1
     - core
     - the FIFO holds a flit
   * - ``head_seq``
     - out
     - 12
     - core
     - sequence number of the flit at the head
   * - ``flit_read``
     - in
     - 1
     - core
     - read the head in this cycle
   * - ``flit_data``
     - out
     - 448
     - core
     - header and data of the flit read, ``flit[447:0]``, the cycle after ``flit_read``
   * - ``rel_ptr``
     - in
     - 12
     - core
     - the top's release pointer
   * - ``crc_errors``, ``refusals``, ``window_errors``
     - out
     - 16 each
     - core
     - the module's counters, Gray coded
   * - ``rate_is_half``, ``link_up``
     - out
     - 1 each
     - core
     - the half leg is running; the lanes are aligned
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan
     - four chains

Every one of these pins leaves a register on one side and enters a register on
the other, through the head-register select in the case of ``flit_read``.
``head_valid`` and ``head_seq`` come from registers. When
``flit_read`` is high in cycle T, ``flit_data`` holds the head from cycle
T+1 until the next read, and the head registers show the entry behind it in
cycle T+1 (``head_valid`` low if there is none yet). A read in T+1 would
take that entry, but the top registers these pins before it decides, so it
reads one FIFO at most once in three cycles, and the testbench has no read
in T+1 or T+2.
``flit_read`` while ``head_valid`` is low is ignored. ``head_seq`` always equals bits ``[11:0]`` of the flit that
a read of that head returns. The FIFO holds four flits.

The acceptance check sees ``rel_ptr`` through a register of the partition's
core side and a two-flop synchronizer, so it lags the top's pointer by at
least two ``core_clk`` cycles. The top relies on this lag, because it clears
a released flit's scoreboard bit one cycle after the release.

Doorbell port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``db_valid``
     - out
     - 1
     - a beat is on ``db_data`` and ``db_header`` in this cycle
   * - ``db_data``
     - out
     - 512
     - chunk k of the beat in ``[128k+127:128k]``; chunks beyond the count are zero
   * - ``db_header``
     - out
     - 64
     - beat header, below
   * - ``db_credit``
     - in
     - 1
     - one credit, one beat, in each cycle it is high

.. list-table:: Beat header
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - chunk offset of chunk 0
   * - ``[23:16]``
     - queue ID
   * - ``[26:24]``
     - chunk count, 1 to 4
   * - ``[27]``
     - the beat is full (4 chunks)
   * - ``[49:28]``
     - tag of the flit that opened the beat
   * - ``[61:50]``
     - sequence number of the last flit with a chunk in the beat
   * - ``[63:62]``
     - number of flits with a chunk in the beat, less one

Coalescing
~~~~~~~~~~

Released flits enter the coalescer in sequence order, one a cycle at most.
A released write F continues the open beat B when coalescing is enabled, B
exists, F has at least one chunk, and F's queue, tag and offset equal B's
queue, B's tag and B's offset plus B's count (mod 2^16). Then:

- F fills B up to four chunks. If F has chunks left over, B leaves full and
  the rest of F opens the next beat in the same cycle, at F's offset plus the
  chunks taken.
- If F does not continue B, B leaves and F opens a new beat (if it has
  chunks).
- B also leaves when it reaches four chunks, and in a cycle in which no flit
  is released.
- A write with no chunks, and a configuration flit, open no beat and close
  the open one.

At most one beat leaves a cycle, because a flit has at most three chunks.

Credits
~~~~~~~

The credit counter is 0 after ``core_rst_n`` and rises by one in each cycle
in which ``db_credit`` is high. No beat leaves without a credit. A credit
returned in the cycle a beat leaves is counted; the order of the two is free.
The queue manager shares ``core_rst_n`` and holds at most 255 credits
unused. Counting the ``core_clk`` cycle in which ``core_rst_n`` rises as the
first, a credit in the third cycle or later is counted, and one in the first
two cycles may be lost, so the queue manager returns none there. One credit is enough for progress: the release logic reserves a
credit for each released flit and gives it back when the flit opens no beat,
so with one credit a beat still leaves and no flit waits for a second.
For one beat a cycle the queue manager keeps more than 5 + T credits
outstanding, T being the cycles from a beat on the port to the ``db_credit``
that returns it (0 when in the same cycle).

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A flit that arrives in order and ends a run (the next sequence number is not
present) is on the doorbell port within 9 ``core_clk`` cycles of its FIFO
read, given a credit. At the ports, its beat is on the doorbell port at most
3 cycles after status word 1 first shows the release pointer past it. With all four modules at full rate and credits always
available the block delivers one flit per ``core_clk`` cycle.

The four modules together may deliver at most one flit per ``core_clk``
cycle, so the sum of their word clocks' offsets from ``core_clk`` must not
be positive at full rate (for example 0, -50, -100 and -200 ppm, or one
module 100 ppm fast with the others slower by 250 ppm in all). Within that
limit the block takes one flit per core cycle on average. While the phases
of two modules cross, a module at full load can still be refused for a full
FIFO now and then, and the sender resends the flit. Above the limit the
FIFOs fill and refusals are steady.

Configuration and status
------------------------

Configuration flits are released in order like writes and act at release,
after the beat before them has left. The register changes two cycles after
the release pointer passes the flit. The register address is the header's
queue field and the value is data chunk 0's low 64 bits (``flit[127:64]``).
A write to an address not listed has no effect.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - bits
     - name
     - reset
     - meaning
   * - 0x00
     - ``[2:0]``
     - ``status_select``
     - 0
     - word on the status port
   * - 0x01
     - ``[0]``
     - ``coalesce_enable``
     - 1
     - 0: no flit continues an open beat

``status`` is a register loaded every cycle with the selected word, so it
shows each top counter one cycle after the counter moves and each module
counter a few cycles later, after its crossing. Counters are shown in binary
and wrap, and bits the table leaves out read 0. The registers and every
counter are cleared by ``core_rst_n``. While it is low the module counters
hold 0, and refusals during the drain after it are counted. Credits unused
(word 6) are the credits received less the beats sent. The released count
in word 0 moves one cycle after the release pointer in word 1.

.. list-table:: Status words
   :header-rows: 1

   * - select
     - ``[63:32]``
     - ``[31:0]``
   * - 0
     - duplicates dropped at the top
     - flits released (writes and configuration)
   * - 1
     - beats sent
     - ``[20]`` coalesce_enable, ``[19:16]`` link_up of modules 3 to 0,
       ``[15:12]`` rate_is_half of modules 3 to 0, ``[11:0]`` release pointer
   * - 2 to 5
     - module (select - 2): ``[47:32]`` window errors
     - the same module: ``[31:16]`` refusals, ``[15:0]`` CRC errors
   * - 6
     - 0
     - ``[7:0]`` credits unused
   * - 7
     - 0
     - 0

Where requests meet
-------------------

- At classify, a flit with ``(seq - rel_ptr) mod 4096 >= W`` (behind the
  release pointer) or whose scoreboard bit is set is dropped and counted as a
  duplicate in status word 0. ``rel_ptr_sync`` in the partition is cleared by
  ``core_rst_n`` only, never by ``mN_phy_rst_n``, so a module reset cannot
  make an unreleased flit look released.
- Two copies of one sequence number never reach the classify stage in one
  cycle, because one FIFO is read a cycle. Copies in any two cycles: the first
  is stored and the second is dropped as a duplicate. Copies at two FIFO
  heads at once: the merge takes one (round-robin among modules) and the
  other is dropped later. Of the tied modules it reads the first after the
  module read last, in the order 0, 1, 2, 3, 0. Cycles without a read leave
  that order as it is.
- An arrival for the slot being released: a copy of the flit at ``rel_ptr``
  finds its scoreboard bit set and is dropped. A flit for the same slot one
  window later cannot arrive, because the partition refuses it.
- A flit arriving at classify with ``seq = rel_ptr`` while the window holds
  nothing there is stored and released in the same cycle by the bypass.
- A configuration flit and the beat before it: the beat leaves with the old
  settings, then the register changes.
- A credit returned in the cycle a beat leaves: both count.
- A status read while a counter moves: the word shows the count before the
  move; the next cycle shows it after.

Test access
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``scan_clk``
     - in
     - 1
     - shift clock
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``test_mode``
     - in
     - 1
     - every clock root selects ``scan_clk``, and resets follow their pins
   * - ``scan_in``
     - in
     - 20
     - chains 0 to 15: partitions 0 to 3, four each; 16 to 19 the top's own
   * - ``scan_out``
     - out
     - 20
     - as ``scan_in``

In functional use ``test_mode`` and ``scan_en`` are low. Chains are stitched
after placement, so in the RTL ``scan_out`` is low.
