Magnesite-WCE design review
===========================

The design review of the plan found eleven faults, each shown with a
failing case (findings 1 to 11), and a second review of the plan found five
more (S1 to S5). A review of the top's second floorplan, at the outline that
53% gives, found five (F1 to F5), and a review of the change to the FIFO
read rate (plan, FIFO read rate) found four (R1 to R4). The plan and "Magnesite-WCE interface" were changed as
shown, and no requirement was eased. Each row names the testbench run
(``+test=NAME``), protocol model or project script that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The window rule counted unacknowledged flits. Module 1 takes flit 5 and
       its ack is lost in a PHY reset. The sender keeps sending elsewhere, and
       its late resend of 5 arrives when ``rel_ptr`` is 3846. It gets
       d = 255, is stored as the new 4101, and the real 4101 is then dropped
       as a duplicate.
     - high
     - The sender never sends a number at or beyond its oldest
       unacknowledged one plus W. A late resend then lies less than W behind
       ``rel_ptr`` and is acked as already released (interface, Sender
       rules).
     - ``model/link_protocol.m`` with a lost ack and a long resend delay,
       ``+test=reset``, ``+test=replay``
   * - 2
     - No restart after a core reset alone. The sender holds 1000 to 1099 when
       ``core_rst_n`` falls. Afterwards ``rel_ptr`` is 0, so 1000 gets
       d = 1000 and is refused forever. Had it held 3900 to 3999, they would
       be acked as already released and retired undelivered.
     - high
     - The spare sideband bit becomes ``core_ready``, low in reset and until
       ``rel_ptr_sync`` has settled. The sender restarts at 0 when it rises.
       Flits acked but not released before the reset are lost, as specified.
     - ``model/link_protocol.m`` with a core reset, ``+test=reset``
   * - 3
     - Release ignored the credit, and a bypassed flit was not stored. With
       no credit for five cycles and a beat each cycle, the four stages
       behind the release hold four beats and the fifth overwrites one.
       Gating the release alone loses an acked flit that took the bypass and
       was never written.
     - high
     - ``release = (head_ready | bypass_hit) & go``, with ``go`` a register
       from the unreserved credits. Every classified flit writes its slot and
       sets its bit, and the bypass is only a data shortcut.
     - ``model/release_pipeline.m`` with a credit hold, ``+test=credit``
   * - 4
     - A slot read in the cycle it is written returned stale data. Slot 10 is
       stored at ``rel_ptr`` = 10. In cycle T flit 11 enters its write
       register while the release of 10 reads slot 11. The macro returns the
       old word (flit 11 - 256), and the lookahead bit for 11 was read before
       it was set. This is the common gap-fill pattern.
     - high
     - Slot ``rel_ptr + release`` is read in each cycle, a slot written in the
       same or the previous cycle comes from the slice's write registers, the
       lookahead includes the classify write, and a parallel compare with
       ``rel_ptr + 1`` marks the next head.
     - ``model/release_pipeline.m`` with the macro's write and read latency,
       ``+test=reorder``
   * - 5
     - The 9-cycle count left out the merge wait. Four flits read from four
       FIFOs in one cycle are classified in cycles 2 to 5. With module 0 one
       cycle late, flit 103 reaches the port at cycle 10.
     - medium
     - The merge control picks the oldest ``head_seq`` before the read and
       reads only that FIFO, so the wait is spent in the FIFOs.
     - ``+test=reorder`` with four heads ready in one cycle and the bound
       checked at each run end
   * - 6
     - The coalescer could not merge three-chunk flits. Flit A of queue 5
       fills chunks 0 to 2 and flit B continues at chunk 3, needing chunks 3
       to 5 of a four-chunk beat. Data is lost, or no full flit ever
       coalesces and each beat carries 48 of 64 bytes.
     - medium
     - A continuing flit fills the open beat and its remainder opens the next
       beat in the same cycle. At most one beat leaves a cycle.
     - ``+test=coalesce``, each beat checked against the coalescing rules
   * - 7
     - The credit count across a core reset was undefined. The queue manager
       returns credits at the first edges after ``core_rst_n`` rises while the
       counter is still in reset, and they are lost for good. With two
       credits granted in all, no beat ever leaves.
     - medium
     - The counter resets to 0. The queue manager shares ``core_rst_n`` and
       returns no credit before the third cycle after the release
       (interface, Credits).
     - ``+test=credit`` with a credit in the third cycle after reset and a
       core reset while beats are held
   * - 8
     - The top's PHY port budgets counted from the port's clock edge. No top
       register sees the module clocks, so the 40 ps minimum counts from
       0 ps while the partition's view folds about 300 ps of tree into its
       hold arcs. Hold misses by about 250 ps at each rx input in both
       functional modes, and the partition's own run still passes.
     - high
     - The ``mN_`` port delays are set against virtual clocks whose source
       latency is the partition's measured mean module-clock arrival at each
       corner, with the reason written in the SDC.
     - timing of ``wce_top`` in all modes and corners, flat timing script
   * - 9
     - The top outline cannot hold its own stack at 53%. The width is 360 um,
       and the stack of partition, channel, macro row with halos and north
       strip is about 110 um against the 102 um that 53% allows. At 110 um
       the top is about 48.5% at the estimates.
     - high
     - The height comes from the stack and utilization is reported as
       measured. The 53% target stands, and a miss stays listed with its
       figure and cause (plan, Floorplan).
     - utilization script on the placed top, at each floorplan change
   * - 10
     - The horizontal cut left out the release bus. At the row's west end the
       merged west bus (448) crosses east, all 448 release bits cross west to
       a coalescer beside the row, and control adds about 50. That is about
       950 wires against about 850 usable tracks.
     - high
     - Each slice's release register drives north on M5 and M7 to a coalescer
       strip along the north edge, and every cut is recounted from the pin
       plan (plan, Routing cuts).
     - global route congestion map of the placed top, without overflow
   * - 11
     - The module clock's 350 ps is at risk. Leg gate, combining gate and test
       mux take about 150 ps at SS in RVT, and a tree to about 4,300 sinks
       adds 200 to 270 ps, which is 350 to 420 ps before derate.
     - medium
     - SLVT switch and test mux and LVT or SLVT tree cells, the switch at the
       centroid of the module-domain flops, a budget per stage and a tree
       trial at the floorplan stage (plan, Clock insertion).
     - clock insertion check on the partition's routed tree, both functional
       modes
   * - S1
     - Flits sent before a core reset are taken as new after it. The sender
       restarts at 0, and an old flit 3 still on the link reaches the check
       after the reset and is stored as the new 3.
     - high
     - The sender stops when ``core_ready`` falls and drops its unacked
       flits. ``core_ready`` stays low for 64 module clocks after the
       release reaches the module clock, so the old flits are refused. The
       sender restarts when all four are high (interface, Sender rules).
     - ``model/link_protocol.m``, ``+test=reset`` with a flit in flight during the
       core reset, ``+test=reset_min_core``
   * - S2
     - A module reset looked like a core reset to the sender. It cleared
       ``core_ready``, so the sender restarted at 0 while ``rel_ptr`` kept its
       value, and the new numbers were refused or acked as already released.
     - high
     - ``core_ready`` is cleared only by the core reset and kept through a
       module reset. The sender restarts only after a core reset.
     - ``model/link_protocol.m``, ``+test=reset`` with the sender continuing after a
       module reset
   * - S3
     - An asynchronous module reset could corrupt a FIFO entry or a sideband
       word. Asserted near a clock edge, it cleared some flops of the entry
       or the word at that edge and the rest one edge later.
     - high
     - The module reset is synchronized on both edges and every flop of the
       domain takes it on a clock edge, so a FIFO write and a sideband word
       always complete whole.
     - ``+test=reset_min_core`` started in each cycle of a transfer between
       clocks, ``+test=reset``
   * - S4
     - A replay request naming the last accepted number could hang the link.
       Flit 7 fails its CRC on module 1, flit 8 is accepted, and the resent 7
       fails again. The second request names 8, the sender resends from 9,
       and 7 is never sent again, so the release stops at 7.
     - high
     - A replay request means resend every unacknowledged flit last sent on
       that module, and its seq field is for the record only. The same holds
       after each retraining (interface, Sender rules).
     - ``model/link_protocol.m``, ``+test=reorder`` with a double CRC error on one flit
       and a later flit accepted between, ``+test=replay``
   * - S5
     - The release logic needed spare credits that the interface does not
       require. It released only while the credits covered every stage
       behind the loop, so a queue manager granting one credit saw no beat.
     - medium
     - A credit is reserved for each released flit and given back when the
       flit opens no beat, so one credit is enough (plan, Credits).
     - ``model/release_pipeline.m``, ``+test=credit`` with exactly one credit granted
   * - F1
     - The cut table counted M2 at 27.8 tracks/um and M6 without its straps.
       The platform's tracks give M2 seven tracks a row, one of them on the
       rail, and the global router's resource report for ``route_15`` shows
       M2 no richer than M4. Two M6 straps every 5.4 um take about 10% more.
       A joint between pairs then offers about 930 usable tracks, not 1,051.
     - high
     - The capacities are counted from the rails, the straps and the
       router's resource report (plan, Routing cuts).
     - global-route trials ``b1`` to ``b4`` (plan, Outline at 53%), which
       confirmed the shortfall: the outline stays open
   * - F2
     - With the merge registers fenced beside the row ends and no strip, the
       cut through the outer register file of pair 0 (x = 84.4 um) carries
       the unmerged bus of ``u_link1`` westward, the merged bus eastward, the
       release data of slices 1, 3 and 5 and the control, about 1,180 to
       1,280 wires against about 930 tracks. ``route_15`` carried 377 of
       them in its strip, only 29 of them the coalescer's.
     - high
     - The merge registers were moved into the merge channel, first over the
       ``flit_data`` pins of ``u_link1`` and ``u_link2`` and then in six
       fences placed by a count of crossings (plan, Outline at 53%).
     - trials ``b1`` to ``b4``: the busiest joint fell from 1,079 to 968
       nets, and the global route kept 2,578 to 35,981 overflows, so the
       outline stays open
   * - F3
     - One half of the coalescer's data path measured 413 um2 in
       ``route_15``, 637 flops and 1,734 cells in their input cones, which
       fills 77% of a fence 16.2 um wide before the tree and repair.
     - medium
     - The coalescer fences are 21.6 um wide (58%).
     - the fence report of the global placement stage in trials ``b1`` to
       ``b4``
   * - F4
     - The utilization margin was read the wrong way round. Against the
       floor of 53.0% the numerator may shrink by about 170 um2, and
       repeaters only raise it. ``route_15`` held 232 um2 of hold and repair
       buffers that a better placement may not need.
     - low
     - The plan states the floor of 20,032 um2 with the measured parts.
     - plan, Outline at 53%
   * - F5
     - The pin stage kept only M5 straps that reach the die's north edge.
       They end 0.5 um short of it, so no strap was excluded, and a pin's
       wire could run over a strap's via stack.
     - low
     - Every M5 strap excludes its tracks, whatever its length, in the
       trials' pin stage and, from release 1.0, in the pin stage of the
       built top, which keeps the stack of ``route_15``.
     - the north pins of release 1.0 (run ``release_1.0``) on tracks that no
       strap covers, routed without violation
   * - R1
     - The path from ``flit_read`` through the new head-register select to
       ``u_fifo.u_read.head_seq[3]`` became the partition's worst
       ``core_clk`` path: +10.9 ps at SS after global routing, where the old
       read side had +121.5 ps at placement. Synthesis folds the read into
       the decode of the entry index, eight stages after the port buffer.
     - medium
     - None in the RTL while the path meets timing. Registering the entry
       behind the head would shorten it but would bring back a rule against
       a read in the cycle after a read.
     - the partition's setup at sign-off: +32.2 ps in ``release_1.1``,
       +19.4 ps in ``release_1.2`` to ``release_1.4`` (``flit_read`` to
       ``head_seq[6]``, with the port's budget); flat timing over both
       levels, with the top's own driver of ``flit_read``, reads the
       design's worst path at +33.1 ps (``release_1.4``; +33.2 ps before),
       inside the same read side (``read_pointer[1]`` to ``flit_data[12]``
       of ``u_link3``)
   * - R2
     - With all four word clocks at +50 ppm the modules together send more
       than one flit a core cycle, and seed 16 refuses 8 flits in 200,000
       cycles. The interface set no limit on the word clocks' offsets.
     - medium
     - The interface limits the four modules to one flit a core cycle in
       all (Latency and throughput), and ``ppm`` judges refusals only within
       that limit. Within it the interface allows a refusal now and then
       while the phases of two modules cross. A run with module 0 at +100 ppm
       sees no refusal at seed 16.
     - ``+test=ppm +seed=16 +ppm0=100`` in ``make bench-ppm``
   * - R3
     - The interface said that every core-side pin enters a register, and
       still forbade a read in the cycle after a read, which the partition
       now takes.
     - low
     - The interface names the head-register select behind ``flit_read``,
       says what a read in T+1 would do and that the top reads a FIFO at
       most once in three cycles.
     - ``workload``, ``ppm``
   * - R4
     - The FIFO depth estimate counted two registers between the write
       pointer and the read where there are three, and the wait for older
       heads can reach 4 ns, because a FIFO with a backlog offers its next
       head three cycles after a read. The spare is 2 ns, not 4.
     - low
     - The plan's estimate is recounted at 14 ns against 16 ns held, for
       reads at the arrival pace; while the phases of two modules cross the
       wait is longer and a flit can be refused (plan, FIFO depth).
     - ``ppm`` at seeds 13 to 16, no refusal in those runs
