Magnesite-WCE plan
==================

Magnesite-WCE takes doorbell writes from one compute chiplet over four
die-to-die link modules, puts them back in sequence order, drops duplicates
and coalesces contiguous writes to one queue into 512-bit beats for the queue
manager. It is built in ASAP7 at 1.0 GHz as two levels. The link partition
``wce_link`` is hardened once and placed four times (``u_link0`` to
``u_link3``, west to east in PHY order). The top ``wce_top`` holds the merge,
the staging window with its 14 SRAM macros, the release logic and the
coalescer.

Ports, flit and sideband formats, resets, sender rules, registers and status
words are given in "Magnesite-WCE interface" and are not repeated here.
Figures marked as estimates come from planned cell counts and Liberty tables,
and we recompute them from the first synthesis and the first placed and
routed runs. Findings are cited by their number in "Magnesite-WCE design
review".

Partition ``wce_link``
----------------------

Each module carries whole flits, one every four word clocks. Four modules
together deliver one flit per nanosecond at full rate. The pipeline runs in
the module clock, which is the output of the rate switch.

.. list-table::
   :header-rows: 1

   * - stage
     - function
     - placement
   * - input
     - register for ``rx_data`` and ``rx_valid``
     - next to the south pins
   * - deskew
     - one 8-word buffer per byte lane, aligned on the training marker
     - south third
   * - descrambler
     - one 16-bit LFSR per lane, eight steps per word clock
     - south third
   * - assembly
     - four 128-bit words into one flit, CRC-32 updated one word per clock
     - middle third
   * - check
     - CRC compare, header decode, acceptance, FIFO write and sideband word
       in one clock
     - middle third
   * - FIFO
     - four entries of 448 bits, written in the module clock
     - north third
   * - read side
     - 4:1 read mux into the ``flit_data`` register, head registers loaded
       from the head or the entry behind it, Gray counters, in ``core_clk``
     - along the north edge

The check stage follows the latched-input handshake of Tan, "Generalized
protocol for parallel-port handshaking", section "Three-state latched input
ports". The port there signals that data has been accepted as soon as it is
latched, and signals ready for data separately once the reader has taken it.
Here the ack is given in the clock in which the flit is written to the FIFO,
not when the core reads it, and the sideband ``rfd`` bit plays the part of
the separate ready signal. The acceptance table itself is in the interface
note, section "Acceptance and sideband".

``rel_ptr_sync`` is the top's release pointer, registered as Gray code in the
partition's core domain and synchronized to the module clock. It lags the
true pointer, so an accepted flit always finds a free slot when it reaches
the top.

FIFO depth
~~~~~~~~~~

The FIFO needs to cover the round trip of one entry, from its write to the
moment the write side sees it freed. At full rate, with both clocks at
1.0 GHz, we estimate the worst case as follows:

- write pointer through the two-flop synchronizer, with phase, 3 ns
- the partition's head registers, the top's copy of them and the
  ``flit_read`` register, 3 ns
- wait while older heads of the other FIFOs are read, up to 4 ns, because
  a FIFO with a backlog offers its next head three cycles after a read
- read pointer back through the two-flop synchronizer and the full flag
  register, 4 ns

That is about 14 ns. Four entries hold a flit arriving every 4 ns for 16 ns,
so a module at full load whose reads come at that pace is not refused for a
full FIFO, with 2 ns to spare. Three entries would not be enough. The wait
for older heads is longer while the phases of two modules cross: the module
whose heads carry the youngest numbers is read last in each round and can
wait several cycles more between two reads. Its next flit can then find the
FIFO full and be refused, although room is back when its answer is decided,
and four entries cannot hold that wait on top of the round trip. The sender
resends such a flit, and the interface allows it (Latency and
throughput). The top does not stall a FIFO read
for lack of space, because the acceptance test has already reserved the
slot, so the round trip does not grow with skew or with a credit stall. At
half rate flits arrive every 8 ns and the margin is larger.

A read by ``flit_read`` in cycle T loads the head registers from the entry
behind the head, so the next head is at the partition's pins in cycle T+1
and in the top's copy of the head registers from T+2. The merge control
chooses that FIFO again in T+2 at the earliest, so its next read is in T+3.
The top therefore reads one FIFO at most every third cycle, a third more
than its arrival rate at full rate, and a FIFO whose turn went to another
module catches up in the cycles that the others leave free (Throughput). The sustained workload stripes sequence numbers over the
four modules in turn, so each FIFO is read once in four cycles and the block
delivers one flit a cycle.

Top ``wce_top``
---------------

Every signal between a partition and the top leaves a register on one side
and enters a register on the other.

Merge before the read
~~~~~~~~~~~~~~~~~~~~~

The merge waits in the FIFOs, not after them. In each cycle the merge
control takes its registered copies of the four ``head_valid`` and
``head_seq`` signals and orders the valid heads by the sign of
``head_seq[i] - head_seq[j]`` (mod 4096). Every head lies within 2W of the
others, far below half the number space, so this is the order of their
distance from ``rel_ptr`` and keeps the pointer out of the merge path. It
reads the oldest, with round-robin among modules on a tie. A head behind
``rel_ptr`` counts as the oldest and leaves its FIFO at once, to be dropped
at classify. A FIFO read in the last two cycles is skipped, because the
top's copy of its head still shows the entry just read. The merge does
not wait for a missing sequence number. It only orders the heads that are
present, and the window absorbs the rest.

Pipeline
~~~~~~~~

Cycles are counted from the FIFO read (cycle 0, ``flit_read`` high at one
partition). A stage named at cycle N works in cycle N and loads its register
at the end of it.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - placement
   * - 0
     - FIFO read, the partition loads ``flit_data``
     - partition
   * - 1
     - side merge into the west register (``u_link0``, ``u_link1``) or the
       east register (``u_link2``, ``u_link3``)
     - south channel
   * - 2
     - classify, slot write register, scoreboard set, release decision
     - south channel and pair channels
   * - 3
     - release register, with bank, forward and bypass muxes per 64-bit slice
     - pair channels
   * - 4, 5
     - coalescer
     - north strip
   * - 6
     - output register for ``db_data``, ``db_header`` and ``db_valid``
     - north strip

The side merge halves the buses that run along the die, from four 448-bit
buses to two.

Classify drops a flit whose scoreboard bit is set or which lies behind
``rel_ptr``. All other flits are written to their slot (``seq mod W``) and set
their bit, including a flit equal to ``rel_ptr``. The write data is a 2:1 mux
per slice between the west and east registers, placed at that slice's macro
pair.

Release loop
~~~~~~~~~~~~

The release decision is one core cycle, from registers to registers::

    release = (head_ready | bypass_hit) & go

- ``head_ready`` is the registered scoreboard bit at ``rel_ptr``. It is
  looked up one cycle ahead and includes a bit that classify sets in the
  same cycle.
- ``bypass_hit`` compares the sequence number at classify with ``rel_ptr``.
  A parallel compare with a precomputed ``rel_ptr + 1`` marks a flit that
  will be the next head, which feeds the next cycle's ``head_ready``.
- ``go`` is a register, described under Credits.

On a release ``rel_ptr`` advances by one and its scoreboard bit is cleared.

A release decided in cycle T puts its flit in the release register at the
end of cycle T+1. The window reads slot ``rel_ptr + release`` in each cycle,
not only after a release, so the next head is always on its way. The data
comes from one of three places:

- the macro, for a slot written two or more cycles before its release
- the slice's write registers, for a slot written in the same or the
  previous cycle, because the macro returns the old word when a read meets a
  write to the same row
- the bypass, for a flit that is classified and released in the same cycle

The bypass is only a data shortcut. The flit is still written and its bit
set, so a flit that cannot be released at once (no credit) is not lost.

Coalescer
~~~~~~~~~

Released flits enter the coalescer in sequence order, at most one a cycle,
under the rules of the interface note, section "Coalescing". A released
three-chunk flit that continues the open beat fills it to four chunks, and
its remainder opens the next beat in the same cycle. Because a flit has at
most three chunks, at most one beat leaves a cycle. Configuration flits are
applied at release, after the beat before them has left.

Credits
~~~~~~~

The credit counter is 0 after ``core_rst_n`` and counts each cycle in which
``db_credit`` is high. Each release reserves one credit at once. The
reservation becomes the beat's credit when the flit opens a beat, and is
returned in the coalescer when the flit opens none (a configuration flit, a
write without chunks, or a write that fits the open beat). ``go`` is a
register, loaded each cycle from the counts as they will stand after this
cycle's release, returns and new credits. Two releases can therefore not
share one credit.

One credit is enough for progress. With a single credit, one flit is
released and reserves it, ``go`` falls, no flit is released in the next
cycle, so the open beat leaves and uses the credit. No flit ever waits for a
second credit. Beats in flight between the loop and the port (release
register, two coalescer stages, output register) cannot exceed the credits,
so a credit stall loses nothing.

For one beat a cycle the queue manager must keep more credits outstanding
than the credit loop is long: the four stages behind the loop and the
``go`` register, 5 cycles, and T, the cycles from a beat on the port to the
``db_credit`` that returns it (interface, Credits).

Memories
--------

The window has W = 256 slots of 448 bits in two banks of seven
``fakeregfile_128x64`` macros, 14 macros in all. The bank is the slot's low
bit and the macro row is the next seven bits. Each bank holds one macro per
64-bit slice. Both ports run on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - macro
     - ``fakeregfile_128x64``, 1R1W, 128 x 64, 8.36 x 33.6 um
   * - pins
     - west edge on M4, obstruction on M1 to M4
   * - wrapper
     - ``wce_sram_128x64``, write mask tied on
   * - read that meets a write on one edge
     - returns the old word (project model)
   * - timing view
     - typical Liberty only, 10% derate on the macros

The kit's simulation model has other ports, so the project keeps a model of
its own, which returns the old word on a read that meets a write to the same
row. That is the safe reading of the kit's black box. A figure that times
a macro rests on the typical view and is an estimate.

At 128 slots one bank would serve. At 512 slots each bank needs two macros a
column (28 macros). With 14 macros W stays at 256 unless trial synthesis
shows a reason to change it.

Performance
-----------

Throughput
~~~~~~~~~~

At full rate each module delivers one flit every four word clocks (64 bytes
over 16 lanes of 8 bits), so the four modules together deliver one flit per
nanosecond, which is one per core cycle. Each stage of the top takes one
flit a cycle. The merge reads one FIFO a cycle, classify writes one slot a
cycle, each bank macro has a read and a write port, the release loop
releases one flit a cycle and the coalescer sends at most one beat a cycle.
Each FIFO can be read at most every third cycle (a read in cycle T, the
next in T+3), against one arrival every fourth cycle at full rate, as under
FIFO depth. A FIFO whose turn goes to an older head on another module
works off its backlog only in cycles that the other modules leave free. The
four together send one flit a cycle at most (interface, Latency and
throughput), so on average the merge keeps up, but at a sum of offsets near
zero a free cycle is rare and a backlog drains slowly; while it lasts, the
module can be refused for a full FIFO (FIFO depth). The workload run
measures the throughput and the ``ppm`` run the word clocks' offsets (see
Verification).

A module at half rate delivers half as many flits, and the core then has idle
cycles. The core clock does not change with the rate.

Latency
~~~~~~~

A flit that arrives in order and ends a run (the next sequence number is not
present) is released by the bypass in cycle 2 and is in the output register
at the end of cycle 6. A flit classified one cycle before its turn is
released in cycle 3 from the write registers or the macro and reaches the
output register at the end of cycle 7. The limit is 9 cycles from the FIFO
read, so the count has two cycles to spare. The wait for the merge is spent
before the read, in the FIFO, and does not enter the count (design review,
finding 5).

Reorder tolerance
~~~~~~~~~~~~~~~~~

The partition accepts a flit only if it lies less than W = 256 slots ahead
of ``rel_ptr_sync``. At one flit per nanosecond a missing flit can be late by
up to 256 ns, through skew or a replay, while the flits after it are still
stored. The lag of ``rel_ptr_sync`` (about 4 ns) and the pipeline take a few
slots of that. A replay costs about 32 module clocks plus the sideband's path
back to the sender, well inside the window.

A flit that is later than this is not lost. The partition refuses the flits
beyond the window and the sender, which never sends beyond its oldest
unacknowledged number plus W, stalls until the gap is filled. Only
throughput is lost. At half rate on a module the tolerance in time grows
with the lower flit rate.

Clocks, modes and resets
------------------------

Clock structure
~~~~~~~~~~~~~~~

- Each module has a glitch-free switch ``wce_clock_switch``
  (``u_clock_switch``) between ``phy_full`` and ``phy_half``, selected by the
  asynchronous ``rate_half`` from link training. Each leg has a two-flop
  enable synchronizer on the falling edge of its own clock, so each enable
  changes only while its clock is low and one leg stops before the other
  starts. The shortest pulse at the output is a full phase of the running
  leg, never under half the period of the faster word clock at the switch
  (0.5 ns at 1.0 GHz).
- During ``phy_rst_n`` low the switch selects the full leg, so the reset
  synchronizers behind it keep seeing edges.
- A test mux ``wce_clock_mux`` follows the switch (``u_module_clock_mux``) and
  selects ``scan_clk`` while ``test_mode`` is high. Its output drives one tree
  for the whole module domain. Each clock root has such a mux, including
  ``core_clk`` in each partition (``u_core_clock_mux``) and at the top.
- Clock gates are ``wce_clock_gate`` (ICG with test enable).
- The switch and the test mux sit at the centroid of the module-domain flops
  and are built from SLVT cells (see Clock insertion).

Modes and case analysis
~~~~~~~~~~~~~~~~~~~~~~~

All three modes run on one layout. Setup is timed at SS (0.63 V, 100 C) and
hold at SS and FF in every mode.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks timed
     - case analysis
   * - ``full_rate`` (main)
     - ``core_clk``, ``phy_full`` through the switch (``phy_full_mux``),
       ``phy_half`` to its leg synchronizer only
     - ``test_mode = 0``, ``u_clock_switch`` ``full_enable = 1`` and
       ``half_enable = 0``
   * - ``half_rate``
     - ``core_clk``, ``phy_half`` through the switch (``phy_half_mux``),
       ``phy_full`` to its leg synchronizer only
     - ``test_mode = 0``, ``full_enable = 0`` and ``half_enable = 1``
   * - ``scan_shift``
     - ``scan_clk`` (10 ns) only
     - ``test_mode = 1``, ``scan_en = 1``

Case analysis is set on the synchronized enables, not on ``rate_half``,
because the enables are what gate the legs. With one leg held off,
``phy_full`` and ``phy_half`` are physically exclusive behind the switch and
need no clock group. No mode therefore times the leg gates, and the rate
changes in use. The partition's flow times them on the routed layout at SS
and FF with both legs live (``constraints/wce_link/switch.sdc``, stages
``switch_gates_SS`` and ``switch_gates_FF``): each leg gate, an AND of its
word clock and an enable from a falling-edge flop of that clock, gets a
clock-gating setup check against the rising edge and a hold check against
the falling edge at the gate, for the rising and the falling enable, and the
flow stops where a slack is negative.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - period
     - 1.0 ns ``core_clk`` and module clock at full rate, 2.0 ns module clock
       at half rate, 10 ns ``scan_clk``
   * - setup uncertainty
     - 3% of each period (30, 60 and 300 ps)
   * - hold uncertainty
     - 10 ps
   * - OCV
     - 5% early and late on cells and nets, 10% on the macros
   * - SLVT share
     - at most 32% of cells

Port budgets are counted from the mean clock arrival at the port registers,
which stands for the neighbour's clock with the insertion given under Clock
insertion.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget, full rate
     - budget, half rate
   * - ``mN_rx_data``, ``mN_rx_valid``
     - module N
     - input 400 ps, minimum 40 ps
     - input 800 ps, minimum 40 ps
   * - ``mN_sideband``
     - module N
     - output 400 ps
     - output 800 ps
   * - ``db_data``, ``db_header``, ``db_valid``
     - ``core_clk``
     - output 500 ps
     - output 500 ps
   * - ``db_credit``
     - ``core_clk``
     - input 450 ps
     - input 450 ps
   * - ``status``
     - ``core_clk``
     - output 450 ps
     - output 450 ps

At ``wce_top`` the module clocks reach no register of the top, because
the port registers are inside the partitions and their views fold the tree
into the arcs. The ``mN_`` delays are set against virtual clocks
(``mN_phy_full_virtual``, ``mN_phy_half_virtual``) whose source latency is
the partition's measured mean module-clock arrival at each corner. Counted
from the port's clock edge instead, the 40 ps minimum would miss hold by about
250 ps at each rx input (design review, finding 8). Until the partition's
tree is routed, the source latency is the partition's budget.

Crossings
~~~~~~~~~

Counters and pointers cross only as Gray codes that move by one step at a
time, and FIFO data crosses only behind its pointer. Each crossing path gets
``set_max_delay -ignore_clock_latency`` of 1.0 ns, one period of the faster
clock in both functional modes, and ``set_false_path -hold``. Bits of one
value then cannot skew by more than one destination cycle, and a sample is
the old or the new code. The asynchronous inputs (``rate_half``,
``phy_rst_n``, ``core_rst_n`` and their ``mN_`` ports at the top) get the
same bound and no hold. A bound from a port times only paths that start at a
clock, so at both levels they have an input delay of 0 on a virtual clock,
``core_clk_async_virtual``, that stands for their unrelated source.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - method
   * - FIFO write pointer
     - module, core
     - 3-bit Gray code, ``wce_sync``
   * - FIFO read pointer
     - core, module
     - 3-bit Gray code, ``wce_sync``
   * - FIFO storage to the read mux and the head registers
     - module, core
     - read only after its write pointer has crossed, same 1.0 ns bound
   * - ``rel_ptr``
     - core, module
     - 12-bit Gray register in the partition's core domain, ``wce_sync``
   * - ``crc_errors``, ``refusals``, ``window_errors``
     - module, core
     - 16-bit Gray counters, ``wce_sync``
   * - ``rate_is_half``, ``link_up``
     - module, core
     - levels, ``wce_sync``
   * - ``rate_half``
     - pin, switch
     - falling-edge enable synchronizer of each leg
   * - ``core_rst_n`` copy
     - core, module
     - ``wce_reset_sync`` per module clock

The storage bound matters because the data path is not synchronized. The
1.0 ns limit keeps it shorter than the two core edges that the write pointer
needs to reach the read side. ``rate_half``, ``phy_rst_n`` and ``core_rst_n``
are asynchronous at the pins and get the same kind of bound with a false hold
path, each with its reason in the SDC.

Resets
~~~~~~

Every flop takes its reset on a clock edge, from a synchronized reset,
because ASAP7 has no scan flop with an asynchronous reset. Only
``wce_reset_sync`` uses an asynchronous clear. In ``test_mode`` each reset
follows its pin.

- ``core_rst_n`` is asserted through ``wce_reset_sync`` in ``core_clk`` and
  released after two edges. A copy in each module clock clears the FIFO write
  pointers and ``core_ready``.
- ``mN_phy_rst_n`` is synchronized in the module clock on both edges, so all
  flops of the module domain see it at the same edge. A FIFO write and a
  sideband word then complete whole (second review of the plan,
  case S3).

What each reset clears, and its minimum length of 24 ns, are derived in the
interface note, section "Clocks and resets".

After a core reset ``core_ready`` stays low for 64 module clocks after the
release reaches the module clock. Flits sent before the sender saw
``core_ready`` fall must reach the check inside that time, to be refused.
The sender stops within 16 module clocks of the fall at the sideband pins,
the sideband's way back to it included (interface, Sender rules), a flit
takes up to 16 more to reach the pins and up to 16 more to reach the check,
48 module clocks from the fall at the pins in all. ``core_ready`` falls
there two module clock edges after ``core_rst_n`` falls, and the 64 count
from the release, so the 64 hold the 48 with 16 module clocks and the
reset itself (at least 12 module clocks at half rate) to spare.

Floorplan
---------

Utilization here is standard-cell area (taps in, fill out) plus SRAM area,
over the core. For the top the numerator counts the cells of both levels.

Size
~~~~

The first synthesis at ``WINDOW_SLOTS`` = 256 came out off the planned
estimates, the partition below them and the top above. We keep 256 slots,
because it is the only size that uses the 14 macros of the plan (128 slots
would leave one bank empty and 512 would need 28 macros), and correct the
planned size instead. Nothing is padded or cut.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells (run ``synth_1``)
     - after the tree and repair
     - corrected plan
   * - ``wce_link``
     - 20,000
     - 15,645 (2,396 um2, 4,790 flops)
     - 18,214 (run ``route_2``)
     - 18,000
   * - ``wce_top`` own logic
     - 18,000
     - 22,711 (run ``synth_1``), 23,540 (run ``synth_5``)
     - 23,203 placed (run ``route_5``)
     - 24,000
   * - whole block
     - 98,000
     - 86,120 (four partitions and ``synth_5``)
     - 96,059 (four partitions at ``route_2`` and the top at ``route_5``)
     - 96,000

The partition has fewer cells than planned because its deskew and FIFO
storage map to plain flops with little logic around them. The top has more,
because the 448-bit bank, forward and bypass muxes and the coalescer's
placement muxes take more gates than the estimate allowed. The ``cells``
figures of the sign-off limits (40,000 and 36,000) are not planned sizes but
the ceilings from which the sign-off size check takes its bound on the
synthesized netlist, and both levels lie well below them.

Partition outline
~~~~~~~~~~~~~~~~~

The cell area below is the estimate that sized the outline. The measured
area is in the table above.

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area
   * - scan flops (``SDFHx1``, 0.36 um2)
     - 4,900, of which 1,800 FIFO storage
     - 1,790 um2
   * - other cells, about 0.087 um2 each
     - 15,000
     - 1,310 um2
   * - total after tree and repair
     - 19,900
     - 3,100 um2

At 58% the core needs 5,345 um2. At 3:2 with the long side on the PHY
(south) that is 89.5 x 59.7 um, and we take 90 x 59.94 um (222 rows of
0.27 um), which gives 57.5% at the estimate. Routing is M1 to M6, with
supply pins on M6.

Data flows north. The input registers and deskew sit at the south edge, the
FIFO storage in the north third, and the ``core_clk`` read side with its
output registers along the north edge.

The north edge carries 537 pins (``flit_data`` 448, ``head_seq`` 12,
``rel_ptr`` 12, counters 48, scan 11 and 6 others) over 90 um. On M5 (48 nm
pitch) at one pin every three tracks they take 77 um. ``flit_data`` is placed
in slice order from west to east. The south edge carries 149 pins in PHY lane
order, with each lane's byte next to its sideband bits.

Top outline
~~~~~~~~~~~

The four partitions stand on the south edge, 0.216 um apart, so the top is
361 um wide. Each copy starts on a multiple of 0.432 um, the least common
multiple of the site (0.054 um) and the M5 and M6 track pitch (0.048 um), so
that the partition's pins fall on the top's tracks. Abutted at the
partition's width of 90.072 um, copies 1 and 3 stood half a track off and the
router found no access to their pins. The height comes from the stack, not
from the area.

.. list-table::
   :header-rows: 1

   * - layer of the stack
     - height
   * - partitions
     - 60 um
   * - south channel, macro halo included
     - 10 um (limit 12 um)
   * - macro row
     - 33.6 um
   * - north strip, macro halo included
     - 8 um
   * - total
     - 111.6 um

The numerator at the estimates is four partitions at 3,100 um2, the top's
own logic at about 3,000 um2 (18,000 cells, 4,600 of them flops, and the
repeaters of the long buses) and 14 macros at 281 um2, which is 19,330 um2 in
all.

.. list-table::
   :header-rows: 1

   * - south channel
     - height
     - utilization
   * - 8 um
     - 109.6 um
     - 49.0%
   * - 10 um
     - 111.6 um
     - 48.1%
   * - 12 um
     - 113.6 um
     - 47.3%

The 53% target would need a height of 101 um, which leaves no room for the
channel and the strip. The stack gives about 48 to 49%. Inside its
free area the top's logic is only about 20% dense, because its size is
set by the partitions, the macro row and the routing between them. The 53%
target stands, the figure is reported as measured, and a miss stays listed
with its figure and cause (design review, finding 9). The outline that 53%
gives was tried after the first full pass and could not be routed (see the
section on the outline at 53% below), so the top keeps this stack.

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

The macros stand upright in one row of seven pairs north of the partitions.
A pair is bank 0 (mirrored, pins east) and bank 1 (pins west) of the same
64-bit slice, facing a pair channel. Pairs stand back to back, 0.008 um
apart, so the row is 7 x (2 x 8.36 + 11.928) + 6 x 0.008 = 200.6 um wide,
centred on the die.

- A pair channel is 11.928 um wide, within the 12 um limit on channels. It
  holds the slice's write mux and write registers, the bank, forward and
  bypass muxes and the release register, about 600 cells or 105 um2
  (estimate).
- The register file's 210 signal pins are M4 squares of 0.024 um on its pin
  edge. The row stands on a multiple of 0.048 um in y, so that every pin
  lies on an M4 track, and every pin edge on a multiple of 0.144 um in x, so
  that an M3 and an M5 track cross every pin; the 0.008 um between pairs
  serves that grid. The floorplan stops if any pin is off these tracks.
  Before this, the row stood at y = 72.36 um with every pin half an M4 track
  off, and the detailed router found no path into the pins of one to three
  register files in each run (DRT-0255, runs ``route_7`` to ``route_10``).
- Each pin edge keeps a hard placement blockage 1.512 um deep, made after the
  taps, and the core's M5 straps run at a fifth of the pair pitch (5.731 um),
  placed at least 1.4 um clear of every blockage, so that no strap's via
  stack stands in the pins' escapes. A halo of 1.512 um on every macro side
  instead took the rows behind the register files too and left 16
  global-route overflows in the south channel (``route_9``).
- The south channel, between the partitions and the row, holds the merge
  registers, the merge and classify control, the scoreboard and the west and
  east write buses, about 1,200 um2 of cells (estimate), 33% of a 10 um
  channel.
- The north strip holds the coalescer and the output registers. The 642
  ``db_`` and ``status`` pins are gathered over the middle 100 um of the row,
  on M5 and M7.
- Configuration and status logic fill the areas west and east of the row.
- Routing is M1 to M7, supply to M7.

Each release register drives north on M5 and M7 over its own pair to the
north strip, so the release data does not cross the south channel (design
review, finding 10). ``core_clk`` enters at the middle of the north edge. The
module clocks enter each partition's south edge and run to the switch.

Routing cuts
~~~~~~~~~~~~

Track pitches are those of the ASAP7 tech LEF and track setup.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - pitch
     - tracks per um
   * - M4
     - horizontal
     - 48 nm
     - 20.8
   * - M5
     - vertical
     - 48 nm
     - 20.8
   * - M6
     - horizontal
     - 64 nm
     - 15.6
   * - M7
     - vertical
     - 64 nm
     - 15.6

A vertical cut through the top above the partitions crosses the east-west
tracks below. The macros block M1 to M4, so over the row only M6 runs east to
west. We leave half of M4 to the cells where cells sit, and 15% of M6 to
straps and via landings.

.. list-table::
   :header-rows: 1

   * - region
     - layer
     - raw tracks
     - usable
   * - south channel, 10 um
     - M4
     - 208
     - 104
   * - south channel, 10 um
     - M6
     - 156
     - 133
   * - macro row, 33.6 um
     - M6
     - 525
     - 446
   * - north strip, 8 um
     - M4
     - 167
     - 83
   * - north strip, 8 um
     - M6
     - 125
     - 106
   * - total
     -
     - 1,181
     - 872

The west merge register sits over the ``flit_data`` pins of ``u_link1`` and
the east one over those of ``u_link2``. Between them a cut carries 448
write-bus bits, because the west bus thins out toward the east as each slice
reaches its pair while the east bus grows. Outside them the unmerged bus of
the outer partition (``u_link0`` or ``u_link3``) runs alongside, because its
pins lie west or east of the row. Toward the middle the release slices
converge on the coalescer in the north strip. Control (write and read rows,
enables, mux selects) adds about 50 wires. These are estimates from the pin
plan above.

.. list-table::
   :header-rows: 1

   * - cut
     - write side
     - release side
     - control
     - total
     - of 872
   * - row end, west or east
     - 448
     - 0
     - 50
     - 498
     - 57%
   * - pairs 0/1 and 5/6
     - 512
     - 64
     - 50
     - 626
     - 72%
   * - pairs 1/2 and 4/5
     - 512
     - 128
     - 50
     - 690
     - 79%
   * - pairs 2/3 and 3/4
     - 448
     - 192
     - 50
     - 690
     - 79%

With the release bus running west along the channel to a coalescer beside the
row, the row's west end carried 946 wires against these 872 tracks. Going
north, each pair column (26.7 um) offers about 770 usable tracks on M5 and M7
over the macros for 64 release bits, and the pair channel takes about 160
wires up from the south channel. The cuts from pairs 1/2 to 4/5 are the
tightest, and the first global route of the placed top must show all cuts
without overflow.

Outline at 53%
~~~~~~~~~~~~~~

At 53% of every level's cells and the register files, the core is about
37,800 um2 and the die about 360.9 x 106.1 um (38,299 um2, against the goal
of at most 39,000 um2). With the width fixed by the four partitions, the
macro row then stands against the north core edge, and the strip goes.

.. list-table::
   :header-rows: 1

   * - layer of the stack
     - from y
     - height
   * - partitions
     - 0
     - 60.48 um
   * - merge channel, two clear rows under the row included
     - 60.48 um
     - 11.472 um (12 um in the third trial)
   * - macro row
     - 71.952 um
     - 33.6 um
   * - core margin above the row
     - 105.552 um
     - 0.558 um

The floor check needs at least 53.0%, or 20,032 um2 on this core. The
numerator measured in ``route_15`` is 20,215 um2, which gives 53.45% less
the strip's taps. The plan for this outline was:

- The coalescer's data path is bit-sliced by half. Each half (the placement,
  open-beat and output registers of the low or high 64 bits of every chunk,
  and the muxes before them, 413 um2 in ``route_15``) stands in a fence
  21.6 um wide beside its row end, next to the three slices that feed it,
  and its 256 ``db_data`` pins lie on M5 over the flank.
- The header, status, credit, ``core_clk`` and ``core_rst_n`` pins (132) lie
  on M5 over the middle pair, which holds the header slice, and the
  coalescer's control is placed freely.
- Every register-to-register path stays short against the period at SS: the
  longest release wire (slice 5 to the west fence) is about 130 um, or
  155 ps of 970 ps, and a ``db_data`` register reaches its pin in about
  125 ps of the 470 ps that the 500 ps output delay leaves (estimates).
- The global placer counts the 14 pin-edge blockages (638 um2) as fixed
  area inside every fence, so a fence smaller than that failed with
  GPL-0301. The trials lifted them for global placement.

Between two pairs only the merge channel (M2, M4 and M6) and M6 over the
row carry east-west wires, because the register files block M1 to M4, the
pairs abut and M7 is the top layer and vertical. Counted from the rails,
the straps and the router's reserve, a joint offers about 930 usable tracks
with an 11.5 um channel and about 1,000 with a 12 um channel and a 15%
reserve. ``route_15`` had 1,167 nets crossing the joint of pairs 0 and 1 at
placement, and its strip added about 590 tracks.

Each trial was placed and globally routed with the flow's own scripts and
settings, before the tree, with 30 passes to remove overflow. The same
global route on the placed database of ``route_15`` ends without overflow.

.. list-table::
   :header-rows: 1

   * - trial
     - merge registers
     - nets across the busiest joint at placement
     - global route overflow
   * - merge fences beside the row ends, as in ``route_15``
     - 448 bits each, in the row's band
     - 1,180 to 1,280 at the outer register file of pair 0 (worked case,
       design review F2)
     - not run
   * - ``b1``
     - fences 36 um wide in the channel over ``u_link1`` and ``u_link2``
     - 1,079 (joint of pairs 5 and 6)
     - 35,981 (M2 16,810, M6 8,610)
   * - ``b3``
     - 64-bit slices in six fences, each placed to keep its bits' wires
       from crossing joints (a count of crossings by pin and pair position),
       channel 12 um, reserve 15% on M2 to M5
     - 968 (joint of pairs 2 and 3)
     - 7,189 (M6 2,749, M4 2,054, M2 1,951)
   * - ``b4``
     - as ``b3``, with the partition's abstract opening M6 over its area
       (its own M6 holds only its supply straps and 894 um of signal wire)
     - as ``b3``
     - 2,578 (M6 1,177, M7 871, M4 331)

A count over every slice order and merge position gives at least 512
write-bus wires and 128 release wires at the busiest joint, and the
control, scan and repair nets add about 300 more. That is about 15% above
the joint's tracks before any detour, and in each trial the overflow sits
over the register files and in the channel at every joint. M6 over the
partitions (``b4``) took some of it, but a wire must climb to M7 to reach
it, and the remaining overflow stayed in the channel and over the row. The
outline at 53% therefore stays open, with the stack of ``route_15`` as the
best routed figure (47.50%, 43,074 um2). Routing it would need about 200
more east-west tracks at each joint, which only a strip, a higher top layer
or a second row of register files can give, or a pin order in the
partitions that brings each slice's bits nearer its pair.

Clock insertion
---------------

``core_clk``
~~~~~~~~~~~~

The limit is 595 ps from the top's pin to any flop, partitions included, with
100 ps skew. The partitions' trees are folded into their views, so the
top's tree reaches each partition's ``core_clk`` pin early and the top's
flops are balanced to the same mean arrival as the partitions' flops.

.. list-table::
   :header-rows: 1

   * - share
     - latency
     - skew
   * - top tree, root mux to the partition pins
     - 350 ps
     - 60 ps
   * - partition tree, pin to flops (test mux and two buffer levels)
     - 150 ps
     - 40 ps
   * - mean arrival at the flops of both levels
     - 500 ps
     -
   * - latest flop (mean plus half the skew)
     - 550 ps
     - 100 ps
   * - margin to 595 ps
     - 45 ps
     -

The 45 ps cover the difference between the partition's view and its routed
tree. The top's path is about 190 um from the north-middle entry to the
farthest partition pin, which is four repeater levels behind the root mux at
about 50 ps each (RVT at SS) plus wire (estimate).

Module clock
~~~~~~~~~~~~

The limit is 350 ps from the partition's clock pin through the switch and
the test mux to each module-domain flop, with 80 ps skew, in both functional
modes. Three gates stand in series before the tree (leg gate, combining gate,
test mux), which costs about 150 ps in RVT at SS (design review, finding 11).
The table gives the Liberty delays at SS for a 30 to 40 ps input slew and the
loads shown, worst of rise and fall (estimates).

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - load
     - RVT
     - LVT
     - SLVT
   * - leg gate
     - ``AND2x2``
     - 3 fF
     - 47 ps
     - 37 ps
     - 31 ps
   * - combining gate
     - ``OR2x2``
     - 3 fF
     - 47 ps
     - 35 ps
     - 28 ps
   * - test mux
     - ``AO22x2``
     - 6 fF
     - 59 ps
     - 45 ps
     - 36 ps
   * - tree buffer, each level
     - ``BUFx12f``
     - 30 fF
     - 48 ps
     - 38 ps
     - 32 ps
   * - leaf gate
     - ``ICGx5``
     - 15 fF
     - 57 ps
     - 45 ps
     - 37 ps

The module domain has about 4,300 sinks, whose centroid lies about 35 um
north of the south edge because the FIFO storage sits in the north third.
Three buffer levels of fanout 6 feed about 220 leaf drivers of 20 sinks each.

.. list-table::
   :header-rows: 1

   * - stage
     - budget
   * - pin to the switch at the centroid, one buffer and wire
     - 40 ps
   * - switch and test mux, SLVT
     - 95 ps
   * - three tree levels, LVT
     - 114 ps
   * - leaf buffer or clock gate, LVT
     - 45 ps
   * - wire inside the tree
     - 30 ps
   * - total
     - 324 ps
   * - margin to 350 ps
     - 26 ps

In RVT throughout the same tree comes to about 425 ps. With SLVT tree cells
it comes to about 300 ps. The clock cells are a few hundred of the
partition's 20,000 cells, so SLVT there does not affect the 32% limit. The
tree trial at the floorplan stage decides between LVT and SLVT for the tree.

Power grid and IR drop
----------------------

Static IR drop is limited to 2% of each rail in all. The drops of the two
levels add, so the limit is split.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.7 V (typical)
     - grid
   * - ``wce_link``
     - 0.5%
     - 3.5 mV
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - ``wce_top``
     - 1.5%
     - 10.5 mV
     - M7 straps, with M5 straps over the macros' M4 stripes

The top takes the larger share because its grid carries the current of the
whole block over the longest distances. That is the macro row, at 2.5 mW a
macro (35 mW, 50 mA at 0.7 V), the top's logic and each partition's
current down to its M6 pins. Inside a partition the path from the M7 vias on
its M6 pins to the rails is short, since the top's M7 straps land all over
the partition. The logic power of both levels comes from the workload run's
activity and is not known before the first routed run.

Verification
------------

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models are checked with rumur by ``make model``, which runs
outside CI and fails when a model finds an error or a deadlock, or does not
complete. Both use W = 4 and 4-bit sequence numbers, the smallest size at
which requests collide.

- ``model/link_protocol.m`` holds the link messages. It has a sender with its replay
  buffer and window rule, two modules with lossy links and sidebands, the
  acceptance table with a lagging ``rel_ptr_sync``, the top's duplicate drop
  and in-order release, and module and core resets.
- ``model/release_pipeline.m`` holds the release pipeline cycle by cycle. It covers
  the merge with its stale-head rule, classify, the scoreboard with its
  lookahead, the macro's write and read latency, forwarding, the bypass, the
  credit reservation and the release.

Both check loss, duplication, order, data and deadlock. The last runs found
no error: the link model in 198 s (5,604,609 states) and the release model in
158 s (678,744 states), both on two threads. Each file in
``tests/cases/model`` breaks one rule of this specification in a copy of a
model, and ``make model-mutants`` requires the model to report the error
named on the patch's first line.

Testbench
~~~~~~~~~

The self-checking testbench ``wce_top_tb`` drives only the ports, with a
sender model that keeps the sender rules, and computes each expected beat
from the released order and the coalescing rules. Each run is selected by
``+test=NAME``. The Python reference model ``model/wce_reference.py`` gives the
sideband words, beats and status words of the whole block for a list of flits
and events, and has its own self-test.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - all four modules back to back at full rate, credits always available,
       at least 4,000 cycles. It prints ``FIGURE flits_per_kcycle N``, which
       must be at least 990, and gives the activity for power.
   * - ``replay``
     - skewed modules, replays out of order, CRC errors, lost acks, old
       duplicates and duplicates from another module, sequence wrap past 4095
   * - ``refusal``
     - refusals at a full FIFO during a credit stall, and beyond the window
   * - ``coalesce``
     - three-chunk runs with remainders, flits of 0, 1 and 2 chunks, queue and
       tag changes, configuration flits among writes
   * - ``credit``
     - credit stalls with in-order traffic, exactly one credit granted in
       all, a credit in the third cycle after reset, a core reset while beats
       are held
   * - ``reset``
     - each reset alone in mid-traffic, an access in the first cycle after
       each reset, a module reset that drops an ack, a flit in flight during a
       core reset
   * - ``reset_min_core``, ``reset_min_module``
     - resets at 24 ns, alone and together, from a random start state,
       started in each cycle of a transfer between clocks
   * - ``rate``
     - each module to half rate and back under traffic, no flit lost or
       duplicated
   * - ``reorder``
     - swapped neighbours under full load, four heads ready in one cycle with
       the latency bound checked, a double CRC error on one flit with a later
       flit accepted between
   * - ``duplicates``
     - 65,535 duplicates read back on the status port, and the counter after a
       core reset
   * - ``test_mode``
     - traffic with every clock root on ``scan_clk``, and module resets in
       test mode
   * - ``tie``
     - two heads of one sequence number ready in one cycle, after a read of
       each module and idle cycles, for every pair of modules; the copy that
       round-robin must pass over carries other data, so the beat shows which
       one was read
   * - ``reset_alone``, once for each of ``core_rst_n`` and ``m0_phy_rst_n``
       to ``m3_phy_rst_n`` (``+reset=NAME``)
     - that reset alone, eight times at 24 ns in mid-traffic, started across
       a flit and its crossing. The PHY drives words with ``rx_valid`` high
       during a module reset, and the queue manager returns credits during
       the core reset, which must both be ignored. After each reset comes the
       first access the interface allows: ``rx_valid`` in the ninth module
       clock, whose first flit must be acknowledged, or, for the core reset, a
       flit at the pins in the first module clock (refused), status word 0
       cleared until the restart and a credit in the third cycle, which must
       count
   * - ``ppm``
     - the word clocks at 0, -50, -100 and -200 ppm against ``core_clk``
       under full load for 200,000 core cycles, with refusals, replay
       requests, resent copies and flits per 1,000 cycles in windows of
       10,000 cycles. Any refusal fails it, which is stricter than the
       interface: within the word-clock limit it allows a refusal now and
       then while the phases of two modules cross (FIFO depth). A window
       under 990 flits per 1,000 cycles fails it too. ``+ppm0=`` to ``+ppm3=`` move the offsets,
       and refusals are not judged where they add up to more than zero

The design file holds the twelve runs that a bench may have, so ``tie`` and
the five ``reset_alone`` runs are an extra bench in the top's sign-off
configuration, where coverage and mutants count them. ``make bench`` runs
both lists, and ``make bench-netlist`` runs the ``reset_alone`` runs with a
partition netlist in place of its RTL. The ``ppm`` run takes about 11 s a
seed and runs outside CI by ``make bench-ppm``.

Each new run was seen to fail on a bad input. ``tie`` fails with the
round-robin pointer's low bit stuck at 1, and with the pointer loaded in
cycles without a read (the two mutants below). The ``reset_alone`` runs fail
on a copy of the RTL whose check takes flits while ``core_ready`` is low
(core reset: an ack where the table gives a refusal) and whose ``rfd`` is
not cleared by the PHY reset (module resets: a sideband word other than idle
with ``rfd`` low). ``ppm`` failed on the RTL as first frozen, below.

FIFO read rate
~~~~~~~~~~~~~~

``ppm`` failed at seed 16 with the bench of commit d65093d on the RTL
frozen at commit 831a49a (``make bench-ppm``). Module 0, whose word clock runs at the core's own rate, was
refused one flit for a full FIFO every 80,000 core cycles, in windows 1, 9
and 17 of the 20 (3 refusals, the lowest window 998 flits per 1,000 cycles).
A run of 40 windows gave five, in windows 1, 9, 17, 25 and 33, so the count
grew with time. Seeds 13 to 15 and 17 to 20 put module 0 at other phases of
``core_clk`` and saw no refusal.

A trace of the merge control before the first refusal showed the cause. As
a slower module's phase slides over a ``core_clk`` edge, its flit reaches
the merge one cycle later than in the round before and meets the next
module's head in the same cycle. The older head is read and the other waits
a cycle, and that wait passes down the round to module 0. A FIFO could be
read at most every fourth cycle, which is module 0's arrival rate, so module
0 never made the cycle up and each slip added one. Once the delays used up
the margin of the FIFO depth estimate, the write side saw the FIFO full and
refused a flit. A fifth entry would only have spaced the refusals further
apart.

The RTL was changed for this failing test (commit 1615bd4). On a read the
partition's head registers load the sequence number and valid bit of the
entry behind the head, and the merge control skips a read FIFO for two
cycles instead of three. Each FIFO can now be read every third cycle (FIFO
depth), and no pin changes. A fix with the entry behind the head on 13 more
north pins would allow a read every other cycle, but every third cycle is
already above the arrival rate. With the change, seeds 13 to 20 see no
refusal in 200,000 cycles (lowest window 999 flits per 1,000 cycles), and
seed 16 over 40 windows sees none. With module 0 faster than ``core_clk``,
at +100 ppm (``+ppm0=100``, in ``make bench-ppm``), seed 16 sees no
refusal, where the RTL of 831a49a refuses 9. These runs do not show that no
refusal can occur within the word-clock limit: while the phases of two
modules cross one can (FIFO depth). With all four at +50 ppm the FIFOs fill, as they
must, and the run refuses 8 flits, which ``ppm`` reports and does not judge.

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

The top's sign-off mutants (run ``route_15``) left four survivors in the
draw over all modules and two in the control draw. ``tie`` kills the two in
the merge's round-robin pointer. The other four cannot change an output of
the top under the interface's rules, for the reasons in the table. Each of
the six was applied by hand to a copy of the RTL: ``tie`` failed on the two,
and every run of the bench passed on the other four. With the extra bench
the mutants check catches 27 of 30 over all modules and 19 of 20 in control,
and by the design's own bench alone, which is what binds at a release, 26
and 18 as before. Sign-off of the release rebuild ``release_1.1`` left 17, 18 and 90 of
the table and reported 7 proved equivalent, and read 28 of 30 and 19 of 20. The second sign-off
on the same databases, with the rewritten line of the read side, left 7 as
well (27 of 30), and so did the release rebuilds ``release_1.2``,
``release_1.3`` and ``release_1.4`` (27 of 30 and 19 of 20; 26 and 18 by the
design's own bench alone). The check does
not say why it proved 7 equivalent in one run and not in the others; the
argument in the table stands.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no output changes
   * - 7, all modules
     - bit 2 of ``distance`` inverted in ``in_window`` of ``u_link3.u_check``
     - ``distance < 256`` depends on bits 11 to 8 only, because 256 is a
       multiple of 8, so the compare gives the same result for all 4,096
       values
   * - 17, all modules
     - ``u_link2.u_status.u_refusals_sync.q`` loses its reset
     - the partition's core reset is low for at least two ``core_clk`` edges
       (its synchronizer releases after two, and in test mode 24 ns cover two
       ``scan_clk`` edges). The first stage clears at the first edge and
       ``q`` takes that 0 at the second, while the ``refusals`` output
       register is held in reset through both, so no pin of the partition
       changes
   * - 18, all modules
     - the clock of the entry 1 gate in ``u_link0``'s FIFO storage inverted
     - the entry is written at the falling edge inside its write cycle instead
       of the rising edge that ends it. Its data and the gate's enable come
       from registers of the same clock and hold through the whole cycle, and
       the read side takes the entry only after the write pointer, which
       moves at a later rising edge, has crossed. The word stored and the
       time it can be read stay the same. Only the timing path is halved,
       which static timing judges
   * - 90, control
     - ``u_link3.u_check.sequenced`` inverted, its hold path included
     - the decision reads ``sequenced`` only while ``crc_done`` is high, two
       cycles after the ``flit_complete`` that loaded it, and no flit
       completes in the cycle between. The inverted register has toggled
       once by then and gives the true value
   * - 20, all modules, and 101, control
     - ``u_merge_control.tie_first[0]`` stuck at 1, and ``tie_first`` loaded
       in cycles without a read
     - caught by ``tie``, whose beat then carries the data of the copy that
       round-robin passes over

Project scripts
~~~~~~~~~~~~~~~

The ``signoff`` command covers the bench on RTL and netlists, equivalence,
crossings, timing in all modes and corners, the layout checks and IR drop at
both levels. The project's own scripts cover the rest:

- scan shift through every chain
- a four-state Icarus run in which no control output is unknown after reset
- flat timing over both levels (design review, finding 8)
- clock insertion check on the routed trees, ``core_clk`` with the
  partitions included and each module clock from its pin (finding 11)
- utilization script, with the SLVT share and channel widths (finding 9)
- global route congestion map of the placed top (finding 10)
- the shortest pulse at each module clock mux output in the rate change run,
  against half the period of the faster word clock as the run simulated it,
  with the flit counts

The findings of the design review and of the second review, with the run
that covers each, are listed in "Magnesite-WCE design review".

RTL freeze
----------

The RTL was frozen at commit 831a49a.
From there on, coverage runs in CI with the bench and the mutants at both
levels (90% of lines and branches is the bar; both levels stand at 100%),
and an RTL change needs a reason from a report, a review or a failing test,
given in its commit. The layout work since then, the partition's views, the
top's clock tree and scan clock, its ties and its power grid, changed no
RTL. Two changes have been made since, each for a failing check. Commit
1615bd4 changes the FIFO's read side and the merge control for the failing
``ppm`` run (FIFO read rate) and leaves every pin as it was. Commit 9db78d8
rewrites one line of that read side, with the same logic, because Icarus
could not elaborate it and ``make four-state`` failed.
