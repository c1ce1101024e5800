Release rebuild release_1.3
===========================

Both levels were built from a clean clone of commit 26f7fa2 with an empty
build folder (a link to a fresh folder under ``/var/cache``), four threads
in the partition and seven at the top, with::

    make signoff SIGNOFF_FLAGS="--record -j 12"

Commit 26f7fa2 carries the RTL, flow and partition constraints of release
1.2. The top's constraints give the PHY virtual clocks the partition's
module-clock arrival as measured on ``release_1.2`` (278.4, 210.2 and 173.6
ps at SS, TT and FF) in place of the figures of ``route_8`` (280.5, 211.6
and 174.5 ps), and the hand-off stops where the two differ by more than
1 ps. The run started at 00:42 UTC. ``make bench``, ``make bench-ppm`` and
``make bench-netlist`` ran on the same clone beside the flow and passed
(``runs/ppm.txt``, ``runs/reset_alone.txt``).

The partition's stages gave databases equal, byte for byte, to those of
``release_1.2`` (``3_3_detail_place.odb``, ``5_2_detail_route.odb``,
``final.odb`` and ``final.v`` compared by checksum), as its inputs are
unchanged, and its sign-off passed at the first run. The top's databases
through ``2_5_scan`` were equal too; from ``3_1_global_place`` on they
differ, since the placement is driven by timing and the virtual clocks'
latency moved.

The top's first sign-off failed
-------------------------------

::

    FAIL  electrical   9 of 19 items passed, 244 s
        fail slew/full_rate/SS: 1 pins over; worst wire2000/A 0.3354 ns (at most 0.32)
    SIGNOFF FAIL wce_top (not signed off): 26 passed; failed: electrical; open: parasitics, goals

The pin is the far end of a scan-enable branch: ``wire6730`` (``BUFx12f``)
drives ``u_link2/scan_en`` and, 134 um east, the repeater ``wire2000``. The
closing hold ECO had put one delay cell in and routed every signal net
again, and the net came out slower than the functional ECO's slew repair
had judged it. The slew is set by the wire: in a session on the final
database, the driver's SLVT twin only brought the pin from 335.4 to
325.1 ps at SS (321.7 ps at FF).

Commit 6133804 adds a closing slew ECO, ``5_7_slew_eco``, after the setup
ECO: every standard-cell input over 310 ps at SS on the extracted wires
gets a ``BUFx12f`` halfway between its driving pin and itself, and only the
changed nets are routed again. Commit d404aa0 places that buffer between
the two pins' centres rather than the cells' origins, after a first trial
put the buffer for ``_29600_/B``, driven by ``u_link2``, inside the
partition's outline; that trial was stopped before its route ended. The
make of commit d404aa0 in the same folder kept every stage through
``5_6_setup_eco`` by its content stamp and ran the new stage::

    slew ECO: 2 inputs over 310.0 ps at SS
    slew ECO: _29600_/B reads 313.1 ps, buffer 1 at (242.0, 72.4) from u_link2/flit_data[69]
    slew ECO: wire2000/A reads 335.4 ps, buffer 2 at (208.7, 61.6) from wire6730/Y
    eco: 2 new or resized cells, 4 nets without wires, route changed
    [INFO DRT-0199]   Number of violations = 0.

then finish, GDS, the top's sign-off, the top's own checks, ``make handoff
HANDOFF_TOP_RUN=release_1.3 HANDOFF_LINK_RUN=release_1.3`` and ``make
handoff-check``. The partition's own checks ran on the same build. A build
of commit d404aa0 from an empty folder was not made.

Stage times (seconds)
---------------------

Partition: synthesis 29, floorplan to placement 82, trees and repair 80,
global route 205 (no overflow; setup +12.3 ps, hold +8.0 ps), detailed
route 1,423 (no violation), hold ECO 1,156 (no violation), finish, reports,
GDS and views about 230.

Top: synthesis 39, floorplan to placement 194, trees and repairs 185,
global route 517 (no overflow; setup +80.3 ps, hold +2.5 ps at FF on the
guides' estimate, against +73.3 and -1.0 ps in ``release_1.2``), detailed
route 1,761 (no violation), shift ECO 62, functional ECO 2,076, closing
hold ECO 2,224 (one delay cell and a route of every signal net), closing
tie ECO 1,014, closing setup ECO 80 (nothing to swap), closing slew ECO
1,130, finish, reports and GDS about 290. The top's sign-off took about 12
minutes at 12 threads.

The top's ECOs
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - ``5_3_shift_eco``
     - 102 delay cells by load pin; shift hold +8.0 ps at FF
   * - ``5_3_eco``
     - 7 tie loads split, 26 buffers on 28 nets for slew, no delay cell;
       every signal net routed again without violation; setup +58.5 ps at
       SS
   * - ``5_4_hold_eco``
     - round 1: +4.3 ps at FF in function, one delay cell and a route of
       every signal net without violation; +6.9 ps in shift; round 2:
       +6.9 ps in both modes, nothing to mend
   * - ``5_5_tie_eco``
     - the TIELO of ``u_coalescer.place_take_flit[4]``, 191.7 um away,
       replaced beside its flop; routed with 0 violations
   * - ``5_6_setup_eco``
     - 0 cells swapped; setup +64.3 ps at SS, hold +6.9 ps at FF
   * - ``5_7_slew_eco``
     - 2 buffers (``wire2000/A`` at 335.4 ps, ``_29600_/B`` at 313.1 ps on
       the extracted wires at SS); 4 nets routed again without violation

Results
-------

Sign-off, from the runs' own output::

    SIGNOFF PASS wce_link: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN wce_top (not signed off): 26 passed; open: parasitics, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``wce_link``
     - ``wce_top``
     - ``wce_top`` in ``release_1.2``
   * - setup, SS, functional modes
     - +19.4 ps
     - +64.3 ps (estimate: register-file paths)
     - +64.6 ps
   * - hold, FF
     - +6.5 ps
     - +6.9 ps in function and in ``scan_shift``
     - +5.5 ps
   * - worst slew, SS
     - 204.8 ps
     - 290.6 ps against 320 ps
     - 297.6 ps
   * - clock pins' slew, TT
     - 31.8 ps
     - 41.4 ps against 60 ps
     - 44.8 ps
   * - power, TT, workload
     - 11.55 mW
     - 177.2 mW; 158.5 mW in macros (partitions and register files) (estimate)
     - 177.2 mW
   * - IR drop
     - 0.19%
     - 1.13%
     - 1.13%
   * - die
     - 5,447.6 um2
     - 43,074 um2
     - 43,074 um2
   * - utilization (own check)
     - 59.17%
     - 47.51% of every level's cells (open)
     - 47.52%
   * - SLVT share (own check)
     - 7.50% (1,477 of 19,687 cells)
     - 8.05% over both levels (8,350 of 103,712 cells)
     - 8.05%
   * - mutants caught
     - 27 of 30, 17 of 20 in control
     - 27 of 30, 19 of 20 in control (86.7% by the design's own bench alone)
     - the same
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0

Every figure of the partition's sign-off equals that of ``release_1.2`` but
the bench's simulation time. The top's surviving mutants are 7, 17, 18 and
90, as before (plan, Mutants that survive).

Own checks: the partition's floorplan passes; the top's fails only
utilization, listed as pending; four-state passes (7 of 7 output groups
known from 16 ns); the rate switch passes on the RTL and on the partition's
final netlist (499 ps against a bound of 499 ps, 5,258 flits sent and
released, none lost); the partition's four chains and the top's 20 chains
shift; flat timing passes in every mode
(``runs/wce_top/flat_timing_release_1.3.txt``); the routed trees pass
(``runs/wce_top/clock_trees_release_1.3.txt``).

Flat timing: +33.2 ps setup at SS, inside ``u_link3`` on the FIFO read path
(``read_pointer[1]`` to ``flit_data[12]``), as in ``release_1.2``; +6.5 ps
hold at FF; PHY receive hold +22.3 ps (FF, ``scan_shift``; +16.1 ps in
``release_1.2``), sideband hold +33.9 ps (FF, ``half_rate``), partitions to
the top +10.8 ps of hold (FF, ``scan_shift``; +12.7 ps before).

Trees: ``core_clk`` 357.8 ps insertion and 57.0 ps of skew over 7,331
sinks at SS (235.6 ps and 58.8 ps at FF); the module clocks 284.7 ps and
11.6 ps at SS, as before.

Hand-off check (``runs/handoff_release_1.3.txt``): passes. Every pin of
the abstract and the Liberty matches the netlist; the functional ports
time within 54.3 ps of sign-off (tolerance 60 ps), the PHY ports within
0.1 ps; in ``scan_shift`` at SS the views give ``core_rst_n`` 116.6 ps
more setup slack than sign-off, 3.4 ps inside the 120 ps tolerance. The
hand-off's standalone constraints of the top now carry 278.4 ps at SS as
the PHY virtual clocks' latency, equal to the partition's measurement.

Repeat on the release records
-----------------------------

On commit 3a1ac55, in the same build folder, ``make link-signoff
top-signoff SIGNOFF_FLAGS="-j 8"`` kept every flow stage by its content
stamp, ran none, and signed off both levels again::

    SIGNOFF PASS wce_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN wce_top (not signed off): 27 passed; open: parasitics, electrical, goals; not applicable: frozen, antenna, rebuilt, faults

The 28th and 27th check is ``record``, which compares the run's figures
with ``runs/signoff.csv`` of the rebuild, and passed at both levels.
