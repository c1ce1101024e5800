Release rebuild release_1.0
===========================

Both levels were built once from a clean clone with an empty build folder
(a link to a fresh folder under ``/var/cache``), four threads in the
partition and seven at the top, as the README gives, with::

    make signoff SIGNOFF_FLAGS=--record
    make handoff HANDOFF_TOP_RUN=release_1.0 HANDOFF_LINK_RUN=release_1.0
    make handoff-check

The run started at 09:18 UTC on commit 9cf742b. It was resumed twice, each
time from the stage whose inputs a fix changed, in the same build folder,
with every earlier stage kept by its content stamp:

- at the top's closing hold ECO (``5_4_hold_eco``), on commit 785f8e5: the
  ECO's route of the changed nets alone showed the pattern that had not
  converged in two trials (24 violations in its first pass), so the stage
  was stopped, and it now routes every signal net again;
- at a new closing tie ECO (``5_5_tie_eco``), on commit 2e44b0f: the top's
  first sign-off failed ``electrical`` on one slew (below). The own checks
  of that first pass that read only the partition (four-state, rate switch
  on the RTL, the partition's floorplan) had passed and were not repeated;
  the rate switch on the partition's netlist and its scan shift ran again
  beside the top.

Stage times (seconds)
---------------------

Partition: synthesis 32, floorplan to placement 93, trees and repair 73,
global route 165, detailed route 1,527, hold ECO 862, finish, reports,
GDS and views 205. Sign-off 784 (``SIGNOFF PASS``).

Top: synthesis 38, floorplan to placement 171, trees and repairs 153,
global route 474 (no overflow; setup +78.3 ps, hold -12.4 ps at FF on the
guides' estimate), detailed route 1,715 (no violation), shift ECO 55,
functional ECO 1,935, closing hold ECO 3,829, closing tie ECO 873,
finish, reports and GDS 236. Sign-off 714 at 12 threads (``signoff run signoff/wce_top.toml -j 12 --record``, the command of ``make top-signoff`` with more threads; the first sign-off, before the tie ECO, took 1,176 at seven).

The top's ECOs
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - ``5_3_shift_eco``
     - 4 scan-clock chain buffers (``u_link2`` 1, ``u_link3`` 3) and 104
       delay cells by load pin; shift hold +8.0 ps at FF on the extracted
       wires, with the scan ports counted from the register that sign-off
       picks (the SDC is now read after the SPEF)
   * - ``5_3_eco``
     - 3 clock leaves to ``BUFx16f``, 7 tie loads split, 28 slew misses
       repaired, 6 delay cells; every signal net routed again without
       violation; setup +74.7 ps, hold +5.2 ps
   * - ``5_4_hold_eco``
     - round 1: function +0.2 ps at FF, 18 delay cells, every signal net
       routed again without violation; shift +4.5 ps, 3 delay cells, routed
       again without violation. Round 2: +5.4 ps in both modes, nothing to
       mend
   * - ``5_5_tie_eco``
     - the TIELO of ``u_coalescer.place_take_flit[0]`` D, 245.1 um away at
       the west edge, replaced beside its flop; its net routed alone without
       violation

First sign-off of the top, before the tie ECO::

    FAIL  electrical   9 of 19 items passed
        fail slew/full_rate/SS: 1 pins over; worst u_coalescer.place_take_flit[0]$_SDFF_PN0_/D 0.3381 ns (at most 0.32)
    SIGNOFF FAIL wce_top (not signed off): 26 passed; failed: electrical; open: parasitics, goals

In ``route_16`` no pin was over the limit (worst 302.5 ps at SS, on
another pin); the closing hold ECO there added nothing and routed nothing.

Results
-------

Sign-off, from the run's own output::

    SIGNOFF PASS wce_link: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN wce_top (not signed off): 26 passed; open: parasitics, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``wce_link``
     - ``wce_top``
   * - setup, SS, functional modes
     - +39.4 ps
     - +85.1 ps (estimate: register-file paths)
   * - hold, FF
     - +6.5 ps in every mode
     - +5.4 ps in function and in ``scan_shift``
   * - worst slew
     - within limits
     - 317.9 ps at SS against 320 ps
   * - clock pins' slew, TT
     - 34.3 ps
     - 48.4 ps against 60 ps
   * - power, TT, workload
     - 11.52 mW
     - 177.2 mW, 158.4 mW of it in the register files (estimate)
   * - IR drop
     - 0.26%
     - 1.13%
   * - die
     - 5,447.6 um2 (90.072 x 60.48 um)
     - 43,074 um2 (360.936 x 119.34 um)
   * - utilization (own check)
     - 58.88%
     - 47.31% of every level's cells (open)
   * - SLVT share (own check)
     - 8.25%
     - 8.62% over both levels (8,888 of 103,096 cells)
   * - mutants caught
     - 27 of 30, 17 of 20 in control
     - 27 of 30, 19 of 20 in control
   * - coverage
     - 100% of lines and branches
     - 100% of lines and branches
   * - router violations, DRC
     - 0, 0
     - 0, 0

The partition's figures equal those of ``route_8``. The top's open items
are the two ``tool:`` rows on the PHY nets (596 nets without parasitics;
604 ports without a buffer at the top, the 588 PHY data ports and at least
16 other top ports, a miss of the layout) and the die-area goal, as in
``route_16``. Against ``route_16`` the top reads setup +85.1 ps (+82.5),
hold +5.4 ps at FF in both modes (+7.1 in function, +0.4 in ``scan_shift``)
and the same IR drop and power.

Own checks: the partition's floorplan passes (28 items); the top's fails
only utilization, listed as pending (64 items pass); four-state and the
rate switch on the RTL pass; the rate switch on the partition's netlist
passes (499 ps against 499 ps, 5,253 flits sent and released, none lost);
the partition's four chains shift; each reset alone passes on the
partition's netlist (``runs/reset_alone.txt``).
The top's 20 scan chains shift; flat timing over both levels passes in
every mode (+39.1 ps setup at SS, +5.4 ps hold at FF;
``wce_top/flat_timing_release_1.0.txt``); the routed trees pass
(``core_clk`` 357.5 ps, 56.6 ps of skew; module clocks 287.9 ps, 12.6 ps;
``wce_top/clock_trees_release_1.0.txt``). ``make handoff`` wrote the views
of both levels and ``make handoff-check`` passed (``handoff_release_1.0.txt``).
Flat timing, the trees and the hand-off ran beside the top's scan shift, as
separate ``make`` calls in the same clone.
