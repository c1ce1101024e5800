wce_top runs route_13 to route_15: hold and slew on the extracted wires
======================================================================

``route_13`` and ``route_14`` keep every stage of ``route_12`` up to
detailed routing (their inputs are unchanged, so ``make`` kept their
databases) and replace its ECO, which had stopped in the router, by ECO
stages judged on the extracted wires. ``route_15`` runs the top again from
the partitions' scan clock, with the fixes that those two runs called for.
Seven threads for every stage, partition views of run ``route_7``.
``route_13`` and ``route_14`` ran earlier forms of the ECO scripts, whose
differences each section gives; ``route_15`` ran the flow of commit
b18eb21, which the run table names for all three.

Diagnosis of route_12's shift hold
----------------------------------

``route_12``'s sign-off missed hold in ``scan_shift`` by up to 28.5 ps at FF
on 564 endpoints, from the partitions' outputs into the top's merge and
boundary registers. The record of ``route_12`` put this on the shift repair
running with SS and FF loaded. That was not the cause: the repair's own
session, opened with FF alone and with SS and FF, reads the same worst hold
on the placed database (+8.01 ps in both). The loss comes with the wires.
On the same paths at FF:

.. list-table::
   :header-rows: 1

   * - paths
     - placement estimate
     - global-route estimate
     - extracted
   * - partitions' outputs to the top's registers
     - +8.5 ps
     - -89.0 ps
     - -28.6 ps
   * - top to the partitions' scan inputs
     - +11.5 ps
     - +21.0 ps
     - -3.0 ps

The global route's guides read the top's clock tree about 70 ps slower than
the extracted wires, and the placement estimate reads it faster, so
neither estimate can stand for a repair with a small margin. The paths in
both directions across a partition's edge follow the chain of buffers that
delays each partition's scan clock (``flow/wce_top/scan_clock.tcl``).

route_13: shift ECO and functional ECO
--------------------------------------

``flow/wce_top/shift_eco.tcl`` extracts the routed database, reads the
shift constraints, and for each partition whose outputs miss 10 ps at FF
lengthens its scan clock chain by BUFx2 cells, as far as its inputs allow at
both corners, then puts delay cells by load pin on what is left. In
``route_13`` the allowance left the PHY inputs out::

    shift eco: u_link0 out -28.5 ps, in 96.0 ps (FF) 118.6 ps (SS), 5 chain buffers added
    shift eco: u_link0 out now 11.9 ps at FF
    shift eco: u_link1 out -16.2 ps, in 67.7 ps (FF) 153.9 ps (SS), 4 chain buffers added
    shift eco: u_link2 out -9.7 ps, in 63.2 ps (FF) 165.0 ps (SS), 3 chain buffers added
    shift eco: u_link3 out -13.6 ps, in 72.9 ps (FF) 168.4 ps (SS), 3 chain buffers added

and 119 delay cells followed (85 on SI pins of the top's flops, 8 on the
partitions' ``scan_in``, 8 on register-file inputs, 10 on D pins, 2 on the
core reset synchronizer, 6 in series). Routing only the nets of new cells,
with every cell within 1 um of one also losing its wires (3,872 nets) and a
site of padding around each new cell, passed pin access this time, and
stopped in the router's second pass on a flop that the ECO had not
touched::

    [ERROR DRT-1231] Pin u_window.gen_slice\[4\].u_slice.forward_data\[33\]$_DFF_P_/D does not have access point

The router computes access points only for the pins of the nets it is
given, and then rips up neighbouring nets as it repairs. The shift ECO now
routes nothing, and the functional ECO after it (slew repair with
``test_mode``'s case lifted, the slowest clock leaf upsized to BUFx16f,
hold by load pin at FF) routed every net again from its guides: no
violation after 24 minutes. Sign-off of ``route_13``::

    SIGNOFF FAIL wce_top (not signed off): 25 passed; failed: slack, clocks; open: parasitics, electrical

.. list-table::
   :header-rows: 1

   * - check
     - ``route_12`` without its ECO
     - ``route_13``
   * - ``slack``
     - -28.5 ps, 564 endpoints (FF, shift)
     - -13.6 ps at FF on 2 endpoints in every mode (the east merge
       register's scan path); -5.5 ps at SS in shift on 16 endpoints
       (the five that the report lists are ``m0_rx_data`` inputs into
       ``u_link0``, whose chain had taken 5 buffers)
   * - ``clocks``
     - 60.2 ps against 60 ps on 6 pins (TT)
     - every pin within the limit; only the stale pending row fails
   * - ``electrical``
     - 152 pins over the slew limit, worst 1.19 ns (``test_mode``)
     - 44 pins, worst 589 ps; ``port_buffers`` on the PHY data ports and
       top ports without a buffer

Setup +48.2 ps at SS. The clock tree had been routed again as well, and the
input wire of one leaf (``clkbuf_leaf_120_clk_regs``) read 68 ps at FF.

route_14: PHY inputs in the allowance, tie cells, the tree's wires kept
-----------------------------------------------------------------------

Changes against ``route_13``, all in the ECO stages:

- The chains' allowance counts the PHY inputs; no cell may stand on a PHY
  net, so their hold can only come from the chain. ``u_link0`` then took 3
  chain buffers in place of 5 and ``u_link3`` 2 in place of 3, and 263
  delay cells by load pin followed.
- Every load of a tie net but the nearest gets a tie cell of its own: one
  TIELO drove six D pins of the coalescer over a long wire (524 ps at SS).
- The functional ECO routes every net but the clock tree's again.

Sign-off::

    SIGNOFF FAIL wce_top (not signed off): 25 passed; failed: slack, clocks; open: parasitics, electrical

Shift hold at SS passes. Hold misses by 14.6 ps at FF in every mode on the
same two endpoints as in ``route_13``, with the tree's wires kept this time,
so the tree was not the cause. Before the functional ECO, the scan output
of ``u_east_merge.merged_data[230]`` carried 24.7 fF and a 134 ps edge to
the next flop's SI pin (+16.5 ps of hold); the slew repair split that net,
and the ECO's hold repair still read the extracted parasitics of the whole
net that it had been. Once routed again the SI pin saw 5.3 fF and a 35 ps
edge. 40 pins stay over the slew limit (worst 556 ps at SS, a long wire
behind a BUFx3 that the timing repair after global routing left; the
resizer in the ECO takes every wire as empty, EST-0027), among them the
core clock mux's scan input (420 ps at TT), which hangs on the scan clock's
port buffer over 200 um. Setup +71.8 ps at SS, power 177.6 mW.

Trying an estimate from the guides in the functional ECO, to let the
resizer see the long wires, stopped it: made after the round opened its
incremental route, with EST-0005 (no global route), and made before, with
EST-0104 at repair_design.

route_15: from the partitions' scan clock, with the last slew repair at global route
-------------------------------------------------------------------------------------

Changes against ``route_14``:

- ``scan_clock.tcl``: the core clock mux's scan input gets two BUFx12f
  repeaters on its way back to the scan clock's port buffer, before the
  partitions' chains are matched (16, 9, 5 and 3 buffers; 19, 10, 6 and 4
  in ``route_12``).
- ``global_route.tcl``: slew is repaired once more on the guides' estimate,
  with a margin of 20%, after the timing and hold repairs: it found 153
  violations and put in 244 buffers. Global routing ended with no overflow.
- A last hold ECO stage (``flow/wce_top/hold_eco.tcl``) extracts the
  functional ECO's result again and gives each pin still short of hold at
  FF a delay cell of its own.

Stage by stage (seven threads): tree repair 32 s, global route 44 minutes
(setup +75.5 ps, hold +2.0 ps on the guides' estimate), detailed route 29
minutes with no violation, shift ECO 1 minute, functional ECO 30 minutes.
With the mux's repeaters the partitions' outputs met hold at FF without
any chain buffer (+18.8 to +39.4 ps), and 94 delay cells by load pin
followed. The functional ECO found 29 slew misses on the extracted loads
(29 buffers), upsized the same clock leaf, gave 7 tie loads their own tie
cells, put in 3 delay cells, and routed every net but the clock tree's
again with no violation (setup +62.5 ps, hold +7.2 ps). The last hold ECO
found one pin short and put in one delay cell; routing its two nets alone
stopped in the router again::

    [ERROR DRT-1231] Pin u_coalescer.db_header\[38\]$_DFF_P_/SE does not have access point

and the stage routed every net but the clock tree's again, as its fallback
provides.

That route ended with 11 spacing violations beside the core clock mux
(M1 and M2, between clock nets and the rails) that 40 further passes did not
clear, and the stage stopped. The one pin it was to mend was within its
5 ps margin only, so the functional ECO's database went on to the finish
stage, GDS and sign-off by the stages' own commands (copied in place of the
last hold ECO's output). The last hold ECO stage is therefore not part of
the flow: the finish stage reads the functional ECO's database, as in this
run.

Sign-off of ``route_15``, the first with every timing item met::

    SIGNOFF FAIL wce_top (not signed off): 25 passed; failed: slack, clocks, electrical; open: parasitics

The three failed checks failed only on pending rows that no longer applied
(shift hold, clock slew, slew), which the run had read at its start. With
those rows taken out of ``signoff/pending``, the same database was signed
off again (``signoff run signoff/wce_top.toml -j 10 --record``), and that
run is the one recorded in ``runs/signoff.csv``::

    SIGNOFF OPEN wce_top (not signed off): 27 passed; open: parasitics, electrical

Both open checks stand on their ``tool:`` rows alone (the PHY nets). The
first run against ``route_14``:

.. list-table::
   :header-rows: 1

   * - check
     - ``route_14``
     - ``route_15``
   * - ``slack``
     - -14.6 ps hold at FF on 2 endpoints
     - setup +61.9 ps (SS), hold +1.1 ps (FF), every mode
   * - ``clocks``
     - pass, stale row
     - pass, stale row
   * - ``electrical``
     - 40 pins over the slew limit, worst 556 ps
     - no pin over; ``port_buffers`` on 607 ports (the 588 PHY data ports
       and at least 19 top ports without a buffer)
   * - ``parasitics``
     - 596 PHY nets (``tool:`` row)
     - 596 PHY nets (``tool:`` row)

Power 177.6 mW (TT, workload, partitions included), 467 mm of wire.
Scan shift on the final netlist passes all 20 chains (1,450 shift cycles),
and the floorplan check reads 47.50% utilization against 53%, 8.55% SLVT
(8,875 of 103,796 cells), channels 11.904 and 11.928 um.

Own checks on route_15
----------------------

Flat timing (``runs/wce_top/flat_timing_route_15.txt``, every mode at SS and
FF) agrees with sign-off: +39.2 ps of setup at SS and +1.1 ps of hold at FF
in every mode, the PHY receive inputs +26.1 ps of hold at worst (FF, shift)
and the sideband outputs +39.1 ps, and the paths from the partitions into
the top +16.5 ps (FF, function) and +17.3 ps (FF, shift). The tree check
(``runs/wce_top/clock_trees_route_15.txt``, ``full_rate`` and ``half_rate``
at SS and FF) passes: ``core_clk`` 370.3 ps with 70.5 ps of skew over 7,335
sinks at SS (70.7 ps at FF), the module clocks at most 288.0 ps with 12.6 ps.
The rate-switch run on the partition's final netlist of ``route_7`` passes:
499 ps shortest pulse, 5,271 flits sent and released, none lost or
duplicated.
