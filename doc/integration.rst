Magnesite-WCE integration
=========================

``wce_top`` is placed once on the I/O die, between the four die-to-die PHY
modules of one compute chiplet and the queue manager. It is a hard block in
ASAP7 at 1.0 GHz. Its four link partitions ``u_link0`` to ``u_link3`` stand
along its south edge in PHY order, west to east, and their PHY pins are the
block's south pins. The doorbell and status ports leave on the north edge,
and the test ports on the west and east edges.

This note gives what the chip needs from the block and what the block needs
from the chip. Ports, formats and registers are specified in
"Magnesite-WCE interface" and the budgets are derived in "Magnesite-WCE
plan". It describes release 1.4, whose views come from the release rebuild
``release_1.4`` of both levels (``runs/release_1.4.rst``). Figures come from
that run unless a figure names another. The top
keeps the outline of ``route_15`` (360.936 x 119.34 um, 43,074 um2) at
47.81% utilization, because the outline at 53% could not be routed (plan,
Outline at 53%). Figures that time or power a register file rest on the
kit's typical-only SRAM view and are estimates.

Instantiation
-------------

The block is the module ``wce_top`` of the hand-off netlist, with no
parameters. Every port is connected. The hand-off abstract gives its
outline and pins.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins (``release_1.4``)
   * - south
     - ``mN_phy_full_clk``, ``mN_phy_half_clk``, ``mN_phy_rst_n``,
       ``mN_rate_half``, ``mN_rx_data[127:0]``, ``mN_rx_valid``,
       ``mN_sideband[15:0]`` for N = 0 to 3
     - 596 pins on M5 at y = 0, in the pin-order table
       (``handoff/phy/south_pins.txt``)
   * - north
     - ``core_clk``, ``core_rst_n``, ``db_credit``, ``db_valid``,
       ``db_data[511:0]``, ``db_header[63:0]``, ``status[63:0]``
     - 644 pins on M5 at the top edge, from x = 80.4 to 280.8 um, on tracks
       that no M5 strap covers
   * - west and east
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[19:0]``,
       ``scan_out[19:0]``
     - 43 pins on M4
   * - supply
     - ``VDD``, ``VSS``
     - 67 straps each on M7, 0.544 um wide at a 5.4 um pitch, over the
       whole height

The floor around the block must give the following:

- The PHY modules abut the south edge, module N below ``u_linkN``. The
  PHY budgets below apply at the block's pins, so any chip-level wire or
  repeater on a PHY net is the PHY's share.
- The queue manager faces the north edge, and ``core_clk`` arrives at the
  middle of that edge (x = 180.6 um in ``release_1.4``).
- The chip grid lands on the block's M7 straps from M8. The block draws its
  current through them alone.
- Chip routing over the block uses M8 and above. The abstract obstructs M1
  to M7 over the whole outline, which covers the 14 register files and the
  four partitions.
- The tester reaches the scan ports at the west and east edges.

Clocks
------

Every clock enters at a port. Port budgets count from the mean arrival of
the clock at the block's port registers, so the neighbour's clock must
reach its own registers with that insertion.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mean arrival at the port registers, SS / TT / FF
     - latest flop, skew
   * - ``core_clk``
     - fabric PLL, shared with the queue manager
     - 1000 ps
     - 341.0 / 258.0 / 215.1 ps
     - 384.0 ps, 84.6 ps over 7,331 sinks with the partitions, at SS;
       limit 595 ps and 100 ps
   * - ``mN_phy_full_clk``
     - PHY module N word clock, 8 GT/s
     - 1000 ps
     - 278.4 / 210.2 / 173.6 ps from the partition pin
     - 284.7 ps, 11.6 ps at SS; limit 350 ps and 80 ps
   * - ``mN_phy_half_clk``
     - PHY module N word clock, 4 GT/s
     - 2000 ps
     - 277.5 / 209.5 / 172.8 ps from the partition pin
     - 283.8 ps, 11.6 ps at SS
   * - ``scan_clk``
     - tester
     - 10000 ps
     - 459.2 / 362.7 / 312.2 ps
     -

The module clocks are asynchronous to ``core_clk`` and to each other. At
full rate the four word clocks together must not run faster than
``core_clk``, that is, their offsets from it must add up to zero or less,
because the block takes one flit a core cycle in all; within that limit a
module can still be refused now and then (interface, Latency and
throughput). What each mode expects of the clocks and test controls:

.. list-table::
   :header-rows: 1

   * - mode
     - running
     - held
   * - ``full_rate``
     - ``core_clk``, ``mN_phy_full_clk`` of each module; ``mN_phy_half_clk``
       too while ``mN_phy_rst_n`` is low or ``mN_rate_half`` changes, and it
       may stop at other times
     - ``mN_rate_half`` low, ``test_mode``, ``scan_en`` and ``scan_clk`` low
   * - ``half_rate``
     - ``core_clk``, ``mN_phy_half_clk`` of each module; ``mN_phy_full_clk``
       too while ``mN_phy_rst_n`` is low or ``mN_rate_half`` changes, and it
       may stop at other times
     - ``mN_rate_half`` high, ``test_mode``, ``scan_en`` and ``scan_clk`` low
   * - ``scan_shift``
     - ``scan_clk``
     - ``test_mode`` and ``scan_en`` high, both word clocks of every module
       low

Both word clocks of a module must toggle whenever its ``mN_phy_rst_n`` is
low or its ``mN_rate_half`` changes, because each leg of the switch stops
and starts on falling edges of its own clock. In ``test_mode`` every clock
root of both levels selects ``scan_clk``.

Rate switch and link training
-----------------------------

Each module selects its word clock with ``mN_rate_half``, which is
asynchronous at the pin. Inside the partition a glitch-free switch passes
the request through two falling-edge flops of each leg, so one leg stops
before the other starts and no pulse at the switch output is shorter than a
high phase of the running leg. That holds when each leg's enable settles
while its clock is low at the leg gate and does not move before the falling
edge has passed the gate. The partition's flow times this on the routed
layout with both legs live, as a clock-gating setup and hold check on each
leg gate for the rising and the falling enable, at SS and FF: the least
slack is +301.0 ps of setup (full leg, SS) and +55.8 ps of hold (half leg,
FF) in ``release_1.4`` (``runs/wce_link/switch_gates_release_1.4.txt``),
and the flow stops where one is negative. The rate-switch run on the
partition netlist of ``release_1.4`` measured 499 ps as the shortest pulse,
with 5,258 flits sent and released and none lost or duplicated (``make
rate-switch-netlist``); that run uses cells without delays.

Link training drives the switch in this order:

1. The PHY lowers ``mN_rx_valid``. The partition drops any partial flit.
2. At least 16 ns later the PHY changes ``mN_rate_half``, with both word
   clocks running. The switch leaves the running leg and starts the other
   within 9 ns (three half-rate and three full-rate periods).
3. At least 16 ns after the change the PHY raises ``mN_rx_valid`` and
   trains: every lane carries the comma ``0xBC`` at least 16 times, then one
   marker ``0x7C``, with at most 7 word clocks of skew between lanes.
4. The sender resends every unacknowledged flit last sent on that module.

``rate_is_half`` of each module is seen in status word 1, bits ``[15:12]``.
Status word 1 shows a change of ``rate_is_half`` within 20 ns of the change
of ``mN_rate_half``.

Resets
------

Both resets are active low and asynchronous at the pins. Each is released
through a two-flop synchronizer into every clock it clears. In
``test_mode`` each reset follows its pin.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
   * - ``core_rst_n``
     - everything on ``core_clk`` at both levels, the FIFO write pointers
       and ``core_ready`` through a copy in each module clock
     - 24 ns
   * - ``mN_phy_rst_n``
     - the receive pipeline of module N; not its FIFO, counters or
       ``core_ready``
     - 24 ns

The 24 ns cover the slowest case of each, a module at half rate, and are
derived in the interface note. Asserted together, each must still be low
for at least 24 ns. The testbench runs ``reset_min_core`` and
``reset_min_module`` apply each at 24 ns, alone and together, from a random
state.

The first cycle in which each port accepts a transfer:

.. list-table::
   :header-rows: 1

   * - port
     - after ``core_rst_n`` rises
     - after ``mN_phy_rst_n`` rises
   * - ``db_credit``
     - the third ``core_clk`` cycle, counting the cycle of the rise as the
       first; the queue manager returns no credit in the first two
     - not affected
   * - ``db_valid``, ``db_data``, ``db_header``
     - low until a released flit opens a beat; low from the second
       ``core_clk`` edge after the fall
     - not affected
   * - ``status``
     - the first cycle, with every counter at 0
     - not affected
   * - ``mN_rx_data``, ``mN_rx_valid``
     - sequenced flits are refused until ``core_ready`` is high on the
       sideband, 64 to 72 module clocks after the release reaches the module
       clock; the sender restarts at sequence 0 once it has seen
       ``core_ready`` low and then high on all four modules
     - ``mN_rx_valid`` may rise 8 clocks of the word clock that
       ``mN_rate_half`` selects after the rise, and training starts then
   * - ``mN_sideband``
     - idle with ``core_ready`` low until the 64 module clocks have passed
     - idle with ``rfd`` low until the pipeline is out of reset

Port budgets
------------

The budgets below are the specification's and stand in
``signoff/wce_top.limits.toml``. Each counts from the neighbour's clock,
taken to arrive at the neighbour's registers with the insertion given.

.. list-table::
   :header-rows: 1

   * - ports
     - neighbour clock
     - ``full_rate``
     - ``half_rate``
     - ``scan_shift``
   * - ``mN_rx_data``, ``mN_rx_valid``
     - PHY module N, virtual clock ``mN_phy_full_virtual`` or
       ``mN_phy_half_virtual``
     - input 40 to 400 ps
     - input 40 to 800 ps
     - input 0 to 5000 ps
   * - ``mN_sideband``
     - the same
     - output 0 to 400 ps
     - output 0 to 800 ps
     - output 0 to 5000 ps
   * - ``db_data``, ``db_header``, ``db_valid``
     - ``core_clk``
     - output 0 to 500 ps
     - output 0 to 500 ps
     - output 0 to 5000 ps
   * - ``db_credit``
     - ``core_clk``
     - input 0 to 450 ps
     - input 0 to 450 ps
     - input 0 to 5000 ps
   * - ``status``
     - ``core_clk``
     - output 0 to 450 ps
     - output 0 to 450 ps
     - output 0 to 5000 ps
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     -
     -
     - 0 to 5000 ps
   * - ``core_rst_n``, ``mN_phy_rst_n``, ``mN_rate_half``
     - none; input delay 0 on the virtual clock ``core_clk_async_virtual``,
       which starts the bounded paths
     - at most 1000 ps, no hold
     - at most 1000 ps, no hold
     - 0 to 5000 ps from ``scan_clk``

The PHY clocks reach no register of the top, so the PHY budgets count from
virtual clocks whose source latency stands for the module clock's insertion
inside the partition. The top's constraints set it to the partition's
mean module-clock arrival as measured on ``release_1.2``, 278.4, 210.2 and
173.6 ps at SS, TT and FF (the partition of ``release_1.4`` is the same
layout), so the PHY's clock must reach its registers with that insertion
for the budgets to hold. The half-rate leg arrives within 1 ps of it, and
``make handoff`` stops where the typed figures and the measurement differ
by more than 1 ps. ``core_clk``
budgets count from the mean arrival in the Clocks table, and the queue
manager's registers must be clocked with the same insertion.

Sign-off of ``release_1.4`` met every port budget in every mode. Its worst
port slack in ``full_rate``, over every port, was +255.9 ps for setup at SS
and +35.5 ps for hold at FF (the sign-off columns of
``runs/handoff_release_1.4.txt``); in ``scan_shift`` its least hold, +0.8 ps
at SS, is at ``scan_in[0]`` into ``u_link0``. Flat timing of both levels in
``release_1.4`` gave +3.1 ps of hold at the PHY receive inputs (FF,
``scan_shift``, ``m0_rx_data[17]``; +106.2 ps in the functional modes) and
+33.9 ps at the sideband outputs (FF, ``half_rate``).

Credits and doorbell beats
--------------------------

- A beat is on ``db_data`` and ``db_header`` in each cycle in which
  ``db_valid`` is high, at most one a cycle. Data outside a beat is not
  defined.
- The block's credit counter is 0 after ``core_rst_n`` and counts one for
  each cycle in which ``db_credit`` is high. No beat leaves without a
  credit.
- A credit returned in the cycle in which a beat leaves is counted.
- The queue manager holds at most 255 credits unused and returns none in
  the first two ``core_clk`` cycles after ``core_rst_n`` rises.
- One credit is enough for progress. For one beat a cycle the queue manager
  keeps more than 5 + T credits outstanding, T being the cycles from a beat
  on the port to the ``db_credit`` that returns it (interface, Credits).
- A flit that arrives in order and ends a run is on the doorbell port
  within 9 ``core_clk`` cycles of its FIFO read. With all modules at full
  rate and credits always available the block delivers one flit a cycle
  (999 flits per 1,000 cycles in the workload run of the top's
  sign-off).

The beat format and the coalescing rules are in the interface note, section
"Doorbell port". Doorbells from the sender are delivered exactly once and
in order only if the sender keeps the rules of section "Sender rules".

Power and IR drop
-----------------

Power is given at TT on the testbench's sustained workload, all four
modules at full rate.

.. list-table::
   :header-rows: 1

   * - item
     - power
     - run
   * - ``wce_link``, each copy
     - 11.55 mW (clock 2.35 mW, leakage 0.04 mW)
     - partition sign-off ``release_1.4``
   * - ``fakeregfile_128x64``, each of 14
     - 5.52 mW from the kit's typical view (estimate); the plan's figure,
       set in the top's sign-off configuration, is 2.5 mW
     - top sign-off ``release_1.4``
   * - ``wce_top`` in all, the four partitions included
     - 177.7 mW (estimate)
     - top sign-off ``release_1.4``

Static IR drop is limited to 2% of each rail for the block, and the drops
of the two levels add along the path from the top's M7 straps into a
partition's rails.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - ``wce_top``
     - 1.5%
     - 1.125% (7.88 mV)
     - 1.130% (7.91 mV)
     - ``release_1.4``
   * - ``wce_link``
     - 0.5%
     - 0.189% (1.32 mV)
     - 0.183% (1.28 mV)
     - ``release_1.4``
   * - sum
     - 2%
     - 1.314%
     - 1.313%
     -

The chip grid must hold its own drop at the M7 straps within what the chip
budget leaves above these 2%.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signal
     - supply
     - left to the level above
   * - ``wce_link``
     - M2 to M6 (M6 0.75 mm of 81.2 mm, ``release_1.4``)
     - M1 and M2 rails, M5 and M6 straps, pins on M6
     - M7 and up
   * - ``wce_top``
     - M2 to M7 (M7 10.5 mm of 462.9 mm, ``release_1.4``)
     - M7 straps, M5 straps over the register files
     - M8 and up

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final
databases into ``build/handoff``. The level build folders and the run names
are make variables (``TOP_BUILD``, ``LINK_BUILD``, ``HANDOFF_TOP_RUN``,
``HANDOFF_LINK_RUN``), so the same target serves any pair of runs. The
standalone constraints, the PHY black box and the pin-order table are also
copied to ``handoff/`` in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - layout
     - ``LEVEL/LEVEL.gds``
     - copy of the final GDS
   * - abstract
     - ``LEVEL/LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - timing
     - ``LEVEL/LEVEL_SS.lib``, ``_TT``, ``_FF``
     - ``write_timing_model`` in a session of one corner, with the final
       SPEF and the level's view constraints (every clock live, no driving
       cell, no derate)
   * - netlist
     - ``LEVEL/LEVEL.v``
     - copy of the final netlist
   * - parasitics
     - ``LEVEL/LEVEL_SS.spef``, ``_TT``, ``_FF``
     - copies of the one final extraction, because the kit has one rule set
   * - constraints
     - ``LEVEL/sdc/MODE_CORNER.sdc``
     - the mode's constraints evaluated on the final database, with each
       measured clock arrival written as a figure
   * - PHY black box
     - ``phy/wce_top_phy.v``
     - the final netlist's PHY ports, checked against the interface note
   * - pin order
     - ``phy/south_pins.txt``
     - the final database's south pins, the limits and the constraints

The Liberty views hold no derate and no uncertainty, and the standalone
constraints apply their own. The constraints differ between corners only in
the measured arrivals, and a port delay counted from a clock's mean
register arrival carries that arrival as a figure: added to an input's
budget and taken from an output's. For the partition's generated module
clock only the part after its definition point is written, because an STA
adds the part before it to the port delays itself. Read with the
partition's netlist and SPEF in OpenSTA, ``full_rate`` at SS gave +39.6 ps
of setup, as in the partition's sign-off (``route_7``). That reading has not
been repeated since; the partition's sign-off in ``release_1.4`` gives
+19.4 ps.

``make handoff-check`` reads the top's abstract and Liberty back into
OpenROAD and OpenSTA, checks their pins against the netlist, times every
port from the standalone constraints and compares the slack with sign-off
(``runs/handoff_release_1.4.txt``). On ``release_1.4`` every pin matches,
M1 to M7 are obstructed over the whole outline, and the ports time within
49.9 ps of sign-off in the functional modes (``db_credit``, SS) and within
84.3 ps in ``scan_shift`` (``core_rst_n``, SS, whose hold the views give
84.3 ps less than sign-off and whose setup 65.5 ps more), inside the
check's tolerances of 60 and 120 ps, so the check passes. It failed on
``release_1.1``, where ``core_rst_n`` timed 121.8 ps optimistic (107.7 ps
in ``release_1.0``, 117.5 ps in ``release_1.2``, 116.6 ps in
``release_1.3``). The same run lists the largest difference for each
group of ports. The PHY ports time within 0.1 ps of sign-off in both
functional modes.

The views' setup and hold arcs carry no on-chip variation of the block's
own paths: ``write_timing_model`` leaves set derates out of its arcs (a
view of ``release_1.1`` written with the sign-off derates set came out the
same, line for line, but for its header). A cell-delay derate that a user
sets on the view scales its delay arcs; its setup and hold arcs fold the
data path less the clock path, so no single check derate gives back 5% of
each. Where a port's check
runs through a long path inside the block, the view is optimistic by about
5% of that path and of the block's clock tree. On the worst ``core_rst_n``
path of ``release_1.1`` in ``scan_shift`` at SS (through the reset bypass
into ``gen_boundary[3].u_boundary.head_seq[6]``, 998 ps from the pin), a
session of sign-off's database with the derate set to 1 read 94.2 ps more
slack; the rest of the 121.8 ps was the constraints' mean scan-clock
arrival against sign-off's reference register (10.2 ps), the view's arc
(10.7 ps) and the input pin's delay (6.7 ps). In ``scan_shift`` the view
is also optimistic at the inputs by up to 66.7 ps of hold at ``scan_in``
and 56.6 ps at ``mN_rx_data`` at SS (42.9 and 34.5 ps at FF, ``release_1.4``). A user of
the view should keep these margins at those ports, or time the block from
its netlist and SPEF. The Liberty views list ``VDD`` and ``VSS`` as plain
inputs without timing, as ``write_timing_model`` writes them.

Open items
----------

- The top is not signed off. Sign-off of ``release_1.4`` is ``SIGNOFF OPEN``
  on the ``parasitics`` check (596 PHY nets, whose ports lie on the
  partitions' own pins, have no top-level wire, a ``tool:`` row), on the
  ``port_buffers`` item, and on the die-area goal below. ``port_buffers``
  names the 588 PHY data ports alone, each of which meets one of the
  partition's own port buffers inside the partition, which the check does
  not open (a ``tool:`` row); every other port but the clocks meets a
  buffer of the top's own.
- The top's least hold slack in sign-off is +0.8 ps, in ``scan_shift`` at
  SS from ``scan_in[0]`` into ``u_link0``, where the partition's slow view
  asks 128.9 ps of hold at its pin; the flow's closing hold ECO judges hold
  at FF only. Flat timing reads that path's mode at +15.8 ps at SS.
- The top's utilization is 47.81% against 53% (``release_1.4``), and its
  die of 43,074 um2 is over the goal of 39,000 um2. The outline at 53%
  could not be routed (plan, Outline at 53%).
- The register files are timed and powered from a typical-only view, so
  the top's setup of +60.9 ps at SS and its power are estimates
  (``release_1.4``).
- The hand-off Liberty of the top is optimistic against sign-off at the
  inputs in ``scan_shift`` (66.7 ps of hold at ``scan_in`` and 65.5 ps of
  setup at ``core_rst_n``, SS, in ``release_1.4``; 116.6 ps at
  ``core_rst_n`` in ``release_1.3``, and over the hand-off check's
  tolerance of 120 ps by 1.8 ps in ``release_1.1``), because its arcs carry
  no derate of the block's own paths (Hand-off views), and the
  bounds with ``-ignore_clock_latency`` (resets, ``rate_half``,
  ``scan_out`` in function) cannot be timed on it without the block's
  tree.
