wce_top routing runs route_10 and route_11
==========================================

Run ``route_10`` tried the plan of the previous record: placement blockages
on the register files' pin edges alone, made after the taps. It routed
globally without overflow once M6 and M7 kept less back, and stopped again
in detailed routing, now beside three register files. Its maze log showed
that the router could not reach the register files' pins at all, and the
register files' pin geometry gave the cause: every pin stood half an M4
track off. Run ``route_11`` puts the macro row on the track grid and routes
with no violation. Seven threads for every stage. ``route_10`` ran on the
partition's ``route_5`` views, ``route_11`` on its ``route_6`` views (see
the partition's record ``runs/wce_link/route_6_7.rst``).

route_10: pin-edge blockages
----------------------------

Changes against ``route_9``:

- Rows keep one site from every macro side again, and each register file's
  pin edge gets a hard placement blockage 1.512 um deep over its height,
  made after the taps and starting behind the rows' end caps.
- The pair channel grew from 10.044 to 11.98 um, so that its rows keep
  about the width they had before the blockages.
- The core's M5 straps run at a fifth of the pair pitch (5.74 um), at the
  offset that keeps them farthest from the blockages (1.444 um).

Setup after the tree and repair was +133.7 ps (SS) and hold +8.0 ps (FF),
placement parasitics. Global routing kept 13 overflows after 50 passes::

    M2              454964        167113           36.73%             1 /  0 /  7
    M4              466744        179527           38.46%             1 /  0 /  2
    M6              400120        161426           40.34%             1 /  0 /  4
    Total          2808831        843454           30.03%             3 /  0 / 13

All of them lay in two columns of gcells, at x = 99 to 104 um and 257 to
261 um, beside the outermost pin edges of the row, from the merge channel
up through the row, on the west merge register's ``second_data`` bus and
the east one's ``first_data`` bus::

    srcs: ... net:u_west_merge.second_data\[213\] net:u_west_merge.second_data\[214\] ...
    comment: capacity:21 usage:23 overflow:2
    bbox = (102.6000, 70.6800) - (103.1700, 71.2500) on Layer -

With the wider channels the row is 13.6 um longer and each merge fence
stands 6.8 um farther out, so each bus crosses more of the row. Over the
register files only M6 runs horizontally, and M6 and M7 carry no cell pins,
so their reserve fell from 15% to 10%. Global routing then ended with no
overflow after 14 passes, at +73.3 ps setup (SS).

Hold after global routing was -20.9 ps (FF). The resizer's repair found 226
endpoints and put in no cell::

    0 |       0 |       0 |            0 |    +0.0% | -27.175 | -513.189 | u_east_merge.merged_data[49]$_DFF_P_/SI
    final |   0 |       0 |            0 |    +0.1% | -20.850 | -83.648 | u_east_merge.merged_data[366]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst paths ran from one merge register's ``QN`` straight to the next
one's ``SI`` in the east fence, with 65 ps between the two clock arrivals.
The resizer delays a driver's whole net and refuses where the driver also
starts a path with little setup slack; each of these ``QN`` pins also feeds
the merge logic. The global-route stage now puts a delay cell in front of
each such load pin alone (``flow/wce_top/hold_fix.tcl``). On the
``route_10`` database, seven cells brought hold from -20.8 to +8.0 ps with
setup unchanged at +73.3 ps.

Detailed routing stopped in its first pass::

    Failed to find a path between pin u_window.gen_slice\[1\].u_slice.u_bank0.u_macro/rdata_out[0] and source aps:
    ( 634 425 3 ) (Idx) / ( 91770 72444 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net u_window.gen_slice\[1\].u_slice.bank0_data\[0\] in worker of routeBox ( 87780 71820 ) ( 91770 75810 ).

Sixteen nets failed, beside three register files (slice 1 bank 0, slice 3
bank 1, slice 0 bank 1), each the path from the edge of the worker's box to
a register-file pin. The blockage had cleared the cells from the pin edge,
so the pins themselves were out of reach. The register file's 210 signal
pins are M4 squares of 0.024 um, centred 0.012 um above a multiple of
0.048 um from the macro's origin, and the platform's M4 tracks lie at
0.012 um plus multiples of 0.048 um. On a macro row at y = 72.36 um every
pin stood half a track (0.024 um) off its M4 track in every run so far, and
whether an M3 or an M5 track crossed a pin depended on each register file's
x position. That explains why one to three register files failed in each
run, and different ones as the row moved.

route_11: the macro row on the track grid
-----------------------------------------

- The row stands at y = 72.384 um, a multiple of 0.048 um, so every pin lies
  on an M4 track.
- Every pin edge lies on a multiple of 0.144 um, so that an M3 track (at
  0.009 um plus multiples of 0.036 um) and an M5 track (at 0.012 um plus
  multiples of 0.048 um) cross every pin. The pair channel is 11.928 um, the
  pairs stand 0.008 um apart, and the pair pitch is 28.656 um; the M5
  straps follow at 5.731 um, 1.412 um from the nearest blockage. The
  floorplan stage stops if any pin is off these tracks.
- The merge channel is 11.904 um.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (SS)
     - hold (FF)
     - note
   * - detailed placement
     - +178.4 ps
     - +23.8 ps
     - ideal clocks
   * - tree and repair
     - +123.5 ps
     - +8.0 ps
     - 563 hold cells in function, 55 in shift
   * - global route
     - +53.3 ps
     - +8.0 ps
     - 0 overflows after 14 passes; 144 hold cells, no pin left
   * - detailed route
     - +37.6 ps
     - -1.6 ps
     - 0 violations; extracted, flow constraints
   * - hold ECO
     - see below
     - see below
     - 53 delay cells on load pins, routed again

The detailed route ended with no violation::

    Completing 100% with 0 violations.
    [INFO DRT-0199]   Number of violations = 0.

The hold ECO found -1.6 ps at FF on the extracted wires, put in 38 and then
15 delay cells, and routed them with no violation.

Sign-off of route_11
--------------------

``route_11`` went to GDS (with the net names of the write-mask ties made
apart from their cells' names, below) and through ``signoff run`` whole, on
the partition's ``route_6`` views. ``SIGNOFF FAIL``: 21 checks passed, and
these failed, each with what the next run does about it:

.. list-table::
   :header-rows: 1

   * - check
     - sign-off's line
     - cause and change
   * - ``equiv`` (first attempt)
     - ``ERROR: Failed to detect width for identifier \wmask_tie_0``
     - each write-mask tie cell and its net shared one name; the finish
       stage now renames any net named like an instance (14 nets)
   * - ``crossings``
     - ``14 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
       to u_core_reset_sync.stage2 ...``
     - the top's configuration had no entries; the reset synchronizer of
       ``core_clk`` is listed as a reset, and ``core_rst_n``,
       ``mN_phy_rst_n`` and ``mN_rate_half`` into the partitions as
       ``other``, whose synchronizers the partition's own sign-off checks
   * - ``routing``, ``lvs``
     - ``2 of 28283 signal nets open: net4363
       (u_window.gen_slice[6].u_slice.u_bank0.u_macro/wdata_in[62] on M4 at
       260.508 90.924 um does not reach _24965_/A1), net4353``
     - two write-data nets of one register file, left open by the detailed
       router with no violation reported (the routed database of the
       detailed route already lacks the wire to the pin); not understood,
       open
   * - ``lvs``
     - ``425 n-wells reach no tap (fill every row): 180.522,89.91 um ...``
     - the pin-edge blockages stayed in the database and kept the fillers
       out, which cut the pair channels' rows off their end caps; the
       finish stage removes them before the fill
   * - ``ir``
     - ``drop/VSS: 1.5424 % (at most 1.5), 10.8 mV at
       u_window.gen_slice[0].u_slice.u_bank0.u_macro``
     - the M7 straps, the top's supply pins, go from 10.8 to 5.4 um pitch
   * - ``parasitics``
     - ``598 of 28283 loaded nets have no or partial parasitics (unrouted
       or open?): net4363, net4353, m0_phy_full_clk, ...``
     - 596 are the PHY nets, whose port shapes lie on the partition's own
       pins by design and need no wire; a wire inside the two pins stops
       the extractor (``ODB-0420 tilepin inside iterm``). The two others
       are the open nets
   * - ``slack``
     - ``hold/scan_shift/FF: -0.05866 ns ... u_link1/window_errors[12] to
       gen_boundary[1].u_boundary.window_errors_gray[12]; 545 of 11229
       endpoints miss``
     - the top's sessions that loaded SS and FF read the partition's slow
       view at both corners, so the shift repair saw the slow
       clock-to-output; the top's sessions now read each corner's view
   * - ``electrical``
     - ``163 pins over; worst _31150_/A 1.509 ns (at most 0.32)``
     - ``test_mode`` (7 loads, held by case analysis and so never
       buffered), three high-fanout nets of 63 to 74 loads repaired on
       estimated wires (up to 0.64 ns extracted), the scan clock trunk
       (0.80 ns at the far chain head) and a scan tie cell with 6 loads;
       the ECO stage now repairs slew on the extracted wires with the case
       on ``test_mode`` lifted, and the scan clock trunk gets a BUFx12f
       every 80 um
   * - ``levels``
     - ``build/signoff/wce_link/report.json says FAIL``
     - the partition's ``route_6`` run; ``route_7`` passes
   * - ``record``
     - ``runs/signoff.csv has no row for wce_top``
     - the run was made without ``--record``

Figures of the run: setup +37.6 ps (SS), hold -58.7 ps (FF, shift), power
177.4 mW (TT, workload), 23,540 synthesized cells, 460 mm of wire.

route_12
--------

``route_12`` runs the flow of commit 5e9b32a on the partition's ``route_7``
views, with the changes listed above. Its first global route ended with
7,619 overflows, on M2 to M6 inside the partitions' footprint::

    M2              454354        168427           37.07%             2 /  0 / 3141
    M3              599791        205103           34.20%             0 /  2 / 2809
    Total          2850730        865949           30.38%             6 /  4 / 7619
    srcs: net:m2_sideband[14] net:net5924

With each corner's partition view loaded, the hold repair after the tree
put cells on the sideband outputs, whose PHY virtual clocks take one
corner's latency at both corners in a session with SS and FF. A cell on a
PHY net stands north of the partition, and the net runs 60 um over the
partition and back. The PHY ports are now out of every hold repair of the
top (``flow/wce_top/phy_hold.tcl``), as they already were in shift; their
hold is judged in sign-off, one corner at a time. The repair after the tree
then put in 556 cells (827 endpoints), and global routing ended with no
overflow after 21 passes.

The detailed route of ``route_12`` ended with no violation (setup +90.0 ps
at SS and hold +8.0 ps at FF after global routing, which took 52 minutes,
most of it in the incremental route after the slew repair). The ECO stage
found -0.6 ps of hold and +60.2 ps of setup on the extracted wires, put in
85 buffers and 14 resizings for 131 slew misses and 17 delay cells, and
stopped in the router's pin access::

    [ERROR DRT-1231] Pin u_window.gen_slice\[5\].u_slice.release_data\[23\]$_DFF_P_/SE does not have access point

A second attempt, in which every cell within 1 um of a new or resized cell
also lost its wires (3,504 nets), stopped on the same pin. The cause, a new
cell that walls in that flop's SE pin, is not mended yet.

To judge the other changes, the detailed-routed database went through the
finish stage, GDS and ``signoff run`` whole without the ECO (by hand, the
stage's own commands; ``make`` redoes the ECO and what follows). That run,
recorded in ``runs/signoff.csv`` as the top's, gives:

.. list-table::
   :header-rows: 1

   * - check
     - ``route_11``
     - ``route_12`` without its ECO
   * - ``crossings``
     - FAIL, 14 unlisted
     - PASS
   * - ``ir``
     - FAIL, 1.54%
     - PASS (M7 straps at 5.4 um, 67 pin shapes a rail)
   * - ``lvs``
     - FAIL, 425 untapped n-wells, 2 opens
     - PASS
   * - ``routing``
     - FAIL, 2 opens
     - PASS
   * - ``levels``
     - FAIL (partition ``route_6``)
     - PASS (partition ``route_7``)
   * - ``drc``
     - PASS
     - PASS
   * - ``parasitics``
     - FAIL, 598 nets
     - OPEN, the 596 PHY nets (``tool:`` row)
   * - ``slack``
     - FAIL, -58.7 ps, 545 endpoints (FF, shift)
     - FAIL, -28.5 ps, 564 endpoints (FF, shift); setup +60.2 ps
   * - ``clocks``
     - PASS
     - FAIL, 60.2 ps against 60 ps on 6 pins at TT
   * - ``electrical``
     - FAIL, 163 pins over the slew limit
     - FAIL, 152 pins (the slew repair is in the ECO that did not run),
       and ``port_buffers`` on 608 ports (the 588 PHY data ports and at
       least 20 top ports without a buffer)

``SIGNOFF FAIL wce_top (not signed off): 23 passed; failed: routing, lvs,
slack, clocks, electrical; open: parasitics`` (``routing`` and ``lvs``
failed only on the pending rows of the two opens, which no longer occur).
Power 177.6 mW (TT, workload, partitions included), 472 mm of wire. Scan
shift on this final netlist passes through all 20 chains (``make
scan-shift-top-final`` by its script), and the floorplan check reads 47.26%
utilization against 53%.

The shift hold misses remain. The flow's shift repair runs with SS and FF
loaded and found 40 endpoints at FF, while sign-off, one corner at a time,
finds 564 from the partitions' outputs into the merge and boundary
registers; the repair has to run in a session of the fast corner alone.

Own checks on route_12
----------------------

Flat timing (``runs/wce_top/flat_timing_route_12.txt``, ``full_rate`` and
``scan_shift`` at SS and FF) agrees with sign-off: the functional modes pass
(+35.3 ps setup at SS, +0.2 ps hold at FF, PHY rx hold +97.0 ps at FF),
and shift misses hold by 32.2 ps at FF from ``u_link0`` to the west merge
register. With the new bad input ``tests/cases/flat_drop_phy_net.awk``,
which drops the partition's net of ``rx_data[0]``, the session stops::

    FAIL flat_timing: parasitics missing on 4 driven nets and 0 partly ({m0_rx_data[0]} {m1_rx_data[0]} {m2_rx_data[0]} {m3_rx_data[0]})

The tree check (``runs/wce_top/clock_trees_route_12.txt``, ``full_rate`` at
SS and FF) passes: ``core_clk`` 357.3 ps with 51.7 ps of skew over 7,335
sinks at SS, the module clocks 289.8 ps with 12.6 ps. ``half_rate`` was not
run by either script for want of time.
