Release rebuild release_1.4
===========================

Both levels were built on this machine from an empty build folder (a link
to a fresh folder under ``/var/cache``), four threads in the partition and
seven at the top, in the release checkout, with the flow inputs of commit
86381fe for every stage up to the top's functional ECO and of commit
600df70 from the top's closing hold ECO on (the tie move of commit 6ef5aec
and the slow-input buffers of commit 600df70 in the hold ECO's routes).
Commit 86381fe buffers the top's ports that are neither PHY data ports nor clocks, refers the
asynchronous inputs of both levels to the virtual clock
``core_clk_async_virtual``, and adds the partition's leg-gate stages. The
partition was built with ``make link-final-views link-gds`` from 11:35 UTC;
its first make stopped in the report stage ``cts_full_rate_SS``, whose
script measured every clock and met the new virtual clock, which reaches no
register (``flow/wce_link/clocks.tcl`` now passes over virtual clocks), and
the second make kept every finished stage by its content stamp. The
leg-gate stages ran first with a script that scaled the slack twice into
picoseconds and ran again once it was mended. The top was built with
``make top-gds`` from 12:26 UTC, beside ``make link-signoff
SIGNOFF_FLAGS="--record -j 8"``; its closing ECOs ran again from 17:35 UTC
with commit 600df70, followed by ``make top-signoff SIGNOFF_FLAGS="--record
-j 12"``, the top's own checks, ``make handoff HANDOFF_TOP_RUN=release_1.4
HANDOFF_LINK_RUN=release_1.4`` and ``make handoff-check``. ``make bench``, ``make bench-ppm`` and
``make bench-netlist`` ran in the same checkout and passed
(``runs/ppm.txt``, ``runs/reset_alone.txt``).

The partition
-------------

Its global route gave the figures of ``release_1.3`` (setup +12.3 ps, hold
+8.0 ps, 19,563 cells), and its sign-off wrote the same 16 figures to
``runs/signoff.csv`` as ``release_1.3`` did, the count of timed endpoints
(30,115) among them::

    SIGNOFF PASS wce_link: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The constraints of ``full_rate`` and ``half_rate`` now time the
asynchronous inputs from the virtual clock; ``constrained``, ``sdc`` and
``exceptions`` passed on them in an early run on ``3_2_stitch.odb`` before
routing, and at sign-off. Every port of the partition meets a buffer in
every mode (``port_buffers`` passes; each of the 131 PHY inputs and 16
sideband outputs meets one of the partition's own port buffers in each
mode's timing session).

The leg gates (``runs/wce_link/switch_gates_release_1.4.txt``): with both
legs live, the least clock-gating slack is +301.0 ps of setup (full leg,
SS, enable rising) and +55.8 ps of hold (half leg, FF, enable falling). The
bad input of ``make link-switch-gates-bad`` (margins of 1200 ps and 300 ps)
made every check negative and stopped the stage.

The top
-------

Stage by stage, from the stages' own figures (setup at SS, hold at FF on
the flow's estimate or extraction):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - ``2_1_floorplan``
     - 677 port buffers, 588 PHY data ports left to the partitions
   * - ``3_1_global_place``
     - setup +163.9 ps, hold +13.7 ps, 24,117 cells
   * - ``5_1_global_route``
     - no overflow; setup +70.5 ps, hold -0.9 ps on the guides' estimate
       (a partition to ``u_west_merge`` path, mended by the ECOs), 26,097
       cells (24,844 in ``release_1.3``), 725 s
   * - ``5_2_detail_route``
     - no violation, 1,818 s
   * - ``5_3_shift_eco``
     - 98 delay cells by load pin; shift hold +8.0 ps
   * - ``5_3_eco``
     - 7 tie loads split, 3 clock leaves to ``BUFx16f``, 28 cells resized and
       25 buffers for slew; every signal net routed again without
       violation; setup +49.9 ps, hold +5.3 ps; 1,879 s
   * - ``5_4_hold_eco``
     - runs of commits 86381fe and 6ef5aec, superseded (below); run of
       commit 600df70: round 1, function, +1.3 ps at FF and three inputs
       over 310 ps at SS (``_20975_/A`` 324.4 ps, ``_25386_/B`` 349.6 ps,
       and the far tie load ``u_coalescer.place_take_flit[1]`` D at
       379.8 ps, left to the tie move), 9 delay cells, 2 buffers and the
       tie load moved in one route of every signal net, without violation;
       shift +5.2 ps, nothing to mend; round 2: +5.2 ps at FF and no input
       over 310 ps in both modes; 2,257 s
   * - ``5_5_tie_eco``
     - nothing to move, 10 s
   * - ``5_6_setup_eco``
     - 0 cells swapped; setup +60.9 ps, hold +5.2 ps; 54 s
   * - ``5_7_slew_eco``
     - no input over 310 ps at SS; 56 s
   * - finish, reports, GDS
     - about 4 minutes

Superseded runs of the closing ECOs
-----------------------------------

The first hold ECO (commit 86381fe) put 9 delay cells in round 1 and
confirmed +5.5 ps in both modes. Its database left the TIELO ``_39402_``
far from its load, and the tie ECO failed on it (below). The second hold
ECO (commit 6ef5aec) moved that load in its route and confirmed +5.4 ps;
the tie ECO then had nothing to move and the setup ECO nothing to swap
(+58.8 ps). Its closing slew ECO found ``_25386_/B`` at 337.0 ps at SS,
buffered it, and its route of the changed nets stopped on
``gen_boundary[2].u_boundary.refusals_gray[11]`` SE without an access
point (DRT-1231) in its first pass and left 15 violations (9 spacing on
M2, 6 shorts on M6) in its second, each time giving the router one more
net; it was stopped in its third pass. The same input read 349.6 ps on the
extraction of the functional ECO's result, so the hold ECO's route had not
made it. Commit 600df70 has each hold round buffer such inputs in its own
route of every signal net and confirm slew with hold after the last.

The tie ECO's failure
---------------------

After the first hold ECO the TIELO ``_39402_`` stood 251.0 um from its only
load, ``u_coalescer.place_take_flit[1]`` D, which read 384.9 ps at SS on
the hold ECO's extraction against the 320 ps limit. The tie ECO put a new tie cell beside the load and routed the changed
net. Its first pass stopped on ``u_window.gen_slice[0].u_slice.forward_data[8]``
SE (DRT-1231), a pin of the scan-enable net ``net6293``, which the round then
gave to the router; the second stopped on
``gen_boundary[2].u_boundary.refusals_gray[11]`` SE; the third left 12
violations, three of them shorts and a cut spacing on ``net6293`` (M2 at
(183.5, 72.0) against ``_02638_``, M3 at (184.2, 79.8) against ``net3764``);
the round then routed every signal net again, and about 50 iterations kept
the same 12 (nine between clock nets and the rails beside the core clock
mux, which the round counts as not its own, and the three on ``net6293``).
The stage stopped: ``the route stopped or left violations on no net that
could be given to it``. A second try that gave the load to the split tie
cell ``_39402__split_3``, 0.9 um from it, stopped on the same SE pin in its
first pass, with and without the tie cell held in place, and was stopped.
Commit 6ef5aec moves far tie loads in the closing hold ECO's route of every
signal net instead, which routed clean.

Results
-------

Sign-off, from the runs' own output (the top's with ``--record -j 12``,
about 13 minutes)::

    SIGNOFF PASS wce_link: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN wce_top (not signed off): 26 passed; open: parasitics, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's open items are its pending rows: ``parasitics`` on the same 596
PHY nets as in every run since ``route_15`` (``tool:``), ``port_buffers``
on 588 ports, and the die area. ``make check-port-buffers`` found every one
of the 588 to be a PHY data port (each of the 677 other ports but the
clocks meets its floorplan buffer), and failed on its bad input, a copy of
this sign-off output with ``scan_en`` unbuffered: ``1 ports outside the 588
PHY data ports, first scan_en``. Its first run on this output had failed
for a fault of the check itself: ``core_clk``, no clock in ``scan_shift``,
meets the core clock mux there, and the check counted it while the item,
which leaves clock ports out, did not (commit d031ccd leaves them out too).

.. list-table::
   :header-rows: 1

   * - figure
     - ``wce_top``
     - ``wce_top`` in ``release_1.3``
   * - setup, SS, functional modes
     - +60.9 ps (``u_release_control.rel_ptr_plus1[1]`` to a register
       file's ``ren_in``; estimate: register-file paths)
     - +64.3 ps
   * - hold
     - +5.2 ps at FF in every mode; +0.8 ps at SS in ``scan_shift``, from
       ``scan_in[0]`` to ``u_link0/scan_in[0]`` (+6.8 ps at TT)
     - +6.9 ps
   * - worst slew, SS
     - 300.0 ps (``_29858_/A2``) against 320 ps
     - 290.6 ps
   * - clock pins' slew, TT
     - 51.8 ps against 60 ps
     - 41.4 ps
   * - power, TT, workload
     - 177.7 mW; 158.5 mW in the partitions and the 14 register files
       (77.3 mW), 19.2 mW in the top's own cells (estimate)
     - 177.2 mW
   * - IR drop
     - 1.13% (VSS), 1.125% (VDD)
     - 1.13%
   * - die
     - 43,074 um2
     - 43,074 um2
   * - utilization (own check)
     - 47.81% of every level's cells (open)
     - 47.51%
   * - SLVT share (own check)
     - 7.96% over both levels (8,357 of 104,983 cells)
     - 8.05%
   * - mutants caught
     - 27 of 30, 19 of 20 in control (86.7% by the design's own bench
       alone); survivors 7, 17, 18 and 90, as before
     - the same
   * - router violations, DRC
     - 0, 0
     - 0, 0

The least hold slack of the top's sign-off is on a port-to-partition path
in shift at SS: the partition's slow view asks 128.9 ps of hold at its
``scan_in[0]`` pin, and the closing hold ECO judges hold at FF only, where
the same path has more. Flat timing, with the partition's netlist in place
of its view, reads +15.8 ps of hold in ``scan_shift`` at SS.

Own checks: the top's floorplan check fails only utilization (47.81%,
listed as pending); the top's 20 chains shift on its final netlist
(1,450 shift cycles); flat timing passes in every mode
(``runs/wce_top/flat_timing_release_1.4.txt``) with no unconstrained
endpoint in ``full_rate`` and ``half_rate`` and the 16 named ones in
``scan_shift``; the routed trees pass
(``runs/wce_top/clock_trees_release_1.4.txt``).

Flat timing first stopped on the partition's new virtual clock, which its
translation had no rule for; commit 2111359 maps it to the top's virtual
clock of the same name and period. Then: +33.1 ps setup at SS, inside
``u_link3`` on the FIFO read path, as before; +5.2 ps hold at FF in
function; PHY receive hold +3.1 ps (FF, ``scan_shift``,
``m0_rx_data[17]`` into ``u_link0/u_input.word[17]``; +22.3 ps in
``release_1.3``) and +106.2 ps in function; sideband hold +33.9 ps (FF,
``half_rate``); partitions to the top +8.2 ps of hold (FF, ``full_rate``).
With the top's input delay on the virtual clock removed
(``tests/cases/flat_unreferenced_async.patch``, ``full_rate`` at SS) it
failed: ``4 unconstrained endpoints without a written reason, first
u_link0/u_phy_reset_sync.stage1$_DFF_P_/D``.

Trees: ``core_clk`` 384.0 ps of insertion and 84.6 ps of skew over 7,331
sinks at SS (257.1 ps and 80.8 ps at FF), against 357.8 ps and 57.0 ps in
``release_1.3``; the latest sink is ``u_west_merge.merged_data[211]``. The
module clocks 284.7 ps and 11.6 ps at SS, as before.

Hand-off check (``runs/handoff_release_1.4.txt``): passes. Every pin of
the abstract and the Liberty matches the netlist; the functional ports time
within 49.9 ps of sign-off (``db_credit``, tolerance 60 ps), the PHY ports
within 0.1 ps; in ``scan_shift`` at SS the views give ``core_rst_n``
65.5 ps more setup slack than sign-off (116.6 ps in ``release_1.3``) and
84.3 ps less hold slack, inside the 120 ps tolerance.

Repeat on the release records
-----------------------------

On commit b532e45, in the same build folder, ``make top-signoff
SIGNOFF_FLAGS="-j 6"`` kept every flow stage by its content stamp, ran
none, and signed off the top again, its ``record`` check comparing the
run's figures with ``runs/signoff.csv``::

    SIGNOFF OPEN wce_top (not signed off): 27 passed; open: parasitics, electrical, goals; not applicable: frozen, antenna, rebuilt, faults

``.ci/run`` passed on a clean clone of commit b532e45 with an empty HOME,
in about 490 s.
