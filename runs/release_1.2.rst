Release rebuild release_1.2
===========================

Both levels were built once from a clean clone of commit befb6ff with an
empty build folder (a link to a fresh folder under ``/var/cache``), four
threads in the partition and seven at the top, with::

    make signoff SIGNOFF_FLAGS="--record -j 12"

then, in the same folder::

    make handoff HANDOFF_TOP_RUN=release_1.2 HANDOFF_LINK_RUN=release_1.2
    make handoff-check

Commit befb6ff carries the RTL of commit 9db78d8, the closing setup ECO of
commit 8e2c221 and every flow script of release 1.1. The run started at
20:05:49 UTC; ``make signoff`` ended at 23:21:04 (11,715 s) and the
hand-off and its check at 23:30:03 (520 s more). No stage failed and no
stage was run again.

One sign-off item failed on the way. The partition's first sign-off read::

    FAIL  crossings    8 of 9 items passed, 121 s
        fail synchroniser/u_fifo.u_write.write_gray: u_fifo.u_read.read_pointer[2]: matches no crossing that an earlier entry has not taken
    SIGNOFF FAIL wce_link (not signed off): 26 passed; failed: crossings

Synthesis keeps one flop for Gray bit 2 and binary bit 2 of the read
pointer. With the read side of commit 1615bd4 it kept the binary name, and
release 1.1 listed that name (commit e07dcbc); with the rewritten line of
commit 9db78d8 it keeps ``read_gray[2]`` again, which the listing's
``u_fifo.u_read.read_gray`` already covers, so the extra name started no
crossing. Commit 8ae4823 takes it out of the listing. The sign-off
configuration is no input of any flow stage, so the partition was signed
off again on the same build while the top was routed::

    make link-signoff SIGNOFF_FLAGS="--record -j 8"
    SIGNOFF PASS wce_link: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``make signoff`` itself therefore ends with ``signoff: failed:
link-signoff`` (exit 2): it ran the partition's sign-off once, before the
fix. Every other step of it passed or is listed below. A ``make`` of commit
8ae4823 or later from an empty build folder runs the same stages, since no
stage input changed, and its partition sign-off reads the corrected
listing. That build was not made; the repeat on the release records below
kept every stage in the release folder and signed off both levels again.

Beside the flow, on the same clone, ``make bench`` (18 runs), ``make
bench-ppm`` (5 runs) and ``make bench-netlist`` (the five reset runs on
the partition's final netlist) ran and passed (``runs/reset_alone.txt``,
``runs/ppm.txt``).

Stage times (seconds)
---------------------

Partition: synthesis 26, floorplan to placement 94, trees and repair 67,
global route 152 (no overflow; setup +12.3 ps, hold +8.0 ps), detailed
route 1,134 (no violation), hold ECO 871 (no violation), finish, reports,
GDS and views about 200. Sign-off about 300 at 12 threads, then 499 at
eight threads beside the top's route.

Top: synthesis 33, floorplan to placement 180, trees and repairs 155,
global route 401 (no overflow; setup +73.3 ps, hold -1.0 ps at FF on the
guides' estimate), detailed route 1,655 (no violation), shift ECO 55,
functional ECO 1,706, closing hold ECO 93 (nothing to mend), closing tie
ECO 807, closing setup ECO 53 (nothing to swap), finish, reports and GDS
about 230. Sign-off about 700 at 12 threads. The own checks took about 45
minutes.

The top's ECOs
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - ``5_3_shift_eco``
     - 111 delay cells by load pin; shift hold +8.0 ps at FF
   * - ``5_3_eco``
     - 1 clock leaf to ``BUFx16f``, 7 tie loads split, 21 buffers on 20
       nets for slew, 4 delay cells; every signal net routed again without
       violation; setup +49.6 ps at SS, hold +5.5 ps
   * - ``5_4_hold_eco``
     - round 1: +5.5 ps at FF in function and in shift, nothing to mend
   * - ``5_5_tie_eco``
     - the TIELO of ``u_coalescer.place_take_flit[4]``, 191.7 um away,
       replaced beside its flop; routed with 0 violations
   * - ``5_6_setup_eco``
     - 0 cells swapped; setup +64.6 ps at SS, hold +5.5 ps at FF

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
     - ``wce_top`` in ``release_1.1``
   * - setup, SS, functional modes
     - +19.4 ps (+32.2)
     - +64.6 ps (estimate: register-file paths)
     - +63.3 ps
   * - hold, FF
     - +6.5 ps (+8.0)
     - +5.5 ps in function and in ``scan_shift``
     - +5.4 ps
   * - worst slew, SS
     - 204.8 ps
     - 297.6 ps against 320 ps
     - 292.5 ps
   * - clock pins' slew, TT
     - 31.8 ps
     - 44.8 ps against 60 ps
     - 51.4 ps
   * - power, TT, workload
     - 11.55 mW (11.54)
     - 177.2 mW; 158.5 mW in macros (partitions and register files), 77.3 mW of it in the 14 register files (estimate)
     - 177.4 mW
   * - IR drop
     - 0.19% (0.20%)
     - 1.13%
     - 1.13%
   * - die
     - 5,447.6 um2
     - 43,074 um2
     - 43,074 um2
   * - utilization (own check)
     - 59.17% (59.24%)
     - 47.52% of every level's cells (open)
     - 47.64%
   * - SLVT share (own check)
     - 7.50% (1,477 of 19,687 cells)
     - 8.05% over both levels (8,349 of 103,739 cells)
     - 7.50%
   * - mutants caught
     - 27 of 30, 17 of 20 in control
     - 27 of 30, 19 of 20 in control
     - 28 of 30, 19 of 20
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0

Figures in parentheses are the partition's in ``release_1.1``. The
partition's worst path runs from the ``flit_read`` port into the head
registers (``head_seq[6]``), as in release 1.1 (review R1), now 12.8 ps
tighter.
The top's mutant run reports 86.7% of all mutants caught by the design's
own bench alone (bar 85%), which is what binds at a release; mutant 7 (the
compare bit of ``in_window``) survived, as in the second sign-off of
release 1.1 (plan, Mutants that survive).

Own checks (``make signoff``): the partition's floorplan passes (28
items); the top's fails only utilization, listed as pending (64 items
pass); four-state passes (7 of 7 output groups known from 16 ns); the rate
switch passes on the RTL and on the partition's final netlist (499 ps
against a bound of 499 ps, 5,258 flits sent and released, none lost); the
partition's four chains and the top's 20 chains shift; flat timing passes
in every mode (``runs/wce_top/flat_timing_release_1.2.txt``); the routed
trees pass (``runs/wce_top/clock_trees_release_1.2.txt``).

Flat timing: +33.2 ps setup at SS, inside ``u_link3`` on the FIFO read path
(``read_pointer[1]`` to ``flit_data[12]``), which the top's sign-off times
through the partition's view; +5.5 ps hold at FF; PHY receive hold +16.1 ps
(FF, ``scan_shift``), sideband hold +30.6 ps, partitions to the top +12.7
ps of hold.

Trees: ``core_clk`` 363.5 ps insertion and 59.8 ps of skew over 7,331
sinks at SS (239.9 ps and 60.9 ps at FF); the module clocks 284.7 ps and
11.6 ps at SS.

Hand-off check (``runs/handoff_release_1.2.txt``): passes. Every pin of
the abstract and the Liberty matches the netlist; the functional ports
time within 54.1 ps of sign-off (tolerance 60 ps), the PHY ports within
0.1 ps; in ``scan_shift`` at SS the views give ``core_rst_n`` 117.5 ps
more setup slack than sign-off, 2.5 ps inside the 120 ps tolerance (121.8
ps in ``release_1.1``, where the check failed).

Repeat on the release records
-----------------------------

On commit 35651e6, in the same build folder, ``make link-signoff
top-signoff SIGNOFF_FLAGS="-j 8"`` kept every one of the 73 flow stages
that it reached by its content stamp, ran no stage, and signed off both
levels again in 1,650 s::

    SIGNOFF PASS wce_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN wce_top (not signed off): 27 passed; open: parasitics, electrical, goals; not applicable: frozen, antenna, rebuilt, faults

The 28th and 27th check is ``record``, which compares the run's figures
with ``runs/signoff.csv`` of the rebuild; every figure of both reports
equals the rebuild's but the bench's simulation time.
