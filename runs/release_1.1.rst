Release rebuild release_1.1
===========================

Both levels were built once from a clean clone with an empty build folder
(a link to a fresh folder under ``/var/cache``), four threads in the
partition and seven at the top, with::

    make signoff SIGNOFF_FLAGS="--record -j 12"

The run started at 15:25 UTC on commit 1615bd4, the change of the FIFO read
side for the failing word-clock run (plan, FIFO read rate). Three things
happened on the way, and each was mended in the same build folder, every
earlier stage kept by its content stamp.

The partition's first sign-off failed one check::

    FAIL  crossings    7 of 9 items passed, 42 s
        fail unlisted/full_rate: 1 crossings with no [[crossing]] entry: u_fifo.u_read.read_pointer[2] (core_clk) to u_fifo.u_write.u_read_pointer_sync.stage1[2] (phy_full).
    SIGNOFF FAIL wce_link (not signed off): 26 passed; failed: crossings

Bit 2 of the read pointer's Gray code equals binary bit 2, and synthesis
keeps one flop for both. In release 1.0 it kept the name ``read_gray[2]``,
here ``read_pointer[2]``. The name was added to the synchroniser listing
(commit e07dcbc), and ``make link-signoff`` ran again beside the top's
flow: ``SIGNOFF PASS wce_link: 27 passed``.

The top's functional ECO left setup negative at SS::

    5_1_global_route: setup_slack_ps=23.0
    5_3_eco:          setup_slack_ps=-11.7 tns_ps=-19.9

Every failing path starts at ``u_release_control.rel_ptr_plus1[1]`` and
ends at a register file's ``ren_in``, through a buffer of 53 loads, a
buffer over a long wire (115.9 ps), a chain of three-input gates and two
buffers into the macro. The routed wires came out slower than the global
route's guides on these nets, and no later stage repairs setup. A closing
setup ECO, ``5_6_setup_eco`` (commit 8e2c221), was written while the hold
ECO ran. It gives each logic cell whose output has under 10 ps of setup
slack and over 20 ps of hold slack its SLVT twin. In ASAP7 the twin's
layout differs only in its threshold-voltage layers, so no cell moves and
no wire is routed again. The run's ``make`` was stopped after the tie ECO,
and ``make top-gds``, the top's sign-off, its own checks and the hand-off
followed on commit 8e2c221::

    setup ECO: round 1, 36 cells swapped, setup 63.3 ps at SS
    setup ECO: 36 cells to SLVT, setup 63.3 ps at SS, hold 5.4 ps

The own check ``make four-state`` could not compile the new read side::

    ./rtl/link/wce_link_fifo_read.sv:50: error: Array index expressions must be constant here.
    FAIL four_state: iverilog could not compile the design against a complete run

Icarus 13 does not elaborate a part-select of a packed array element chosen
by a variable index. The line was rewritten after the run (commit
9db78d8) to select from an array of the four entries' sequence numbers,
the same logic, and both levels were signed off again on the release databases with that RTL: ``wce_link`` ``SIGNOFF PASS`` (28 checks; its equivalence and RTL checks hold the netlist to the rewritten RTL, and its record check finds every figure of the run unchanged) and ``wce_top`` ``SIGNOFF OPEN`` on the same three items (27 checks pass, the record check among them). The first of these top runs failed ``levels``, because it read the partition's sign-off of the older RTL text.

Stage times (seconds)
---------------------

Partition: synthesis 27, floorplan to placement 101, trees and repair 69,
global route 162, detailed route 1,355, hold ECO 819, finish, reports,
GDS and views about 100. Sign-off about 330 at 12 threads, then about 600
at eight threads beside the top's flow.

Top: synthesis 39, floorplan to placement 211, trees and repairs 172,
global route 709 (no overflow; setup +23.0 ps, hold -0.6 ps at FF on the
guides' estimate), detailed route 1,954 (no violation), shift ECO 70,
functional ECO 1,988, closing hold ECO 2,103, closing tie ECO 1,015,
closing setup ECO 53, finish, reports and GDS 287. Sign-off 958 at 12
threads. The global and detailed routes ran beside the partition's second
sign-off and its own checks.

The top's ECOs
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - ``5_3_shift_eco``
     - 91 delay cells by load pin; shift hold +8.0 ps at FF
   * - ``5_3_eco``
     - 3 clock leaves to ``BUFx16f``, 7 tie loads split, 25 cells resized
       and 22 buffers for slew; every signal net routed again without
       violation; setup -11.7 ps at SS, hold +6.0 ps
   * - ``5_4_hold_eco``
     - round 1: function -2.3 ps at FF, 3 delay cells, every signal net
       routed again without violation; shift +5.4 ps. Round 2: +5.4 ps in
       both modes, nothing to mend
   * - ``5_5_tie_eco``
     - the TIELO of ``u_coalescer.place_take_flit[5]``, 195.6 um away,
       replaced beside its flop; its net and one neighbour routed again.
       The router marked 6 spacing violations between clock wires and the
       VDD rail that it did not lay, a class that ``route_15`` had as well
       and that sign-off's routing and DRC checks pass
   * - ``5_6_setup_eco``
     - 36 logic cells to SLVT; setup +63.3 ps at SS, hold +5.4 ps at FF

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
     - ``wce_top`` in ``release_1.0``
   * - setup, SS, functional modes
     - +32.2 ps (+39.4)
     - +63.3 ps (estimate: register-file paths)
     - +85.1 ps
   * - hold, FF
     - +8.0 ps (+6.5)
     - +5.4 ps in function and in ``scan_shift``
     - +5.4 ps
   * - worst slew, SS
     - within limits
     - 292.5 ps against 320 ps
     - 317.9 ps
   * - clock pins' slew, TT
     - 37.8 ps
     - 51.4 ps against 60 ps
     - 48.4 ps
   * - power, TT, workload
     - 11.54 mW
     - 177.4 mW, 158.4 mW of it in the register files (estimate)
     - 177.2 mW
   * - IR drop
     - 0.20%
     - 1.13%
     - 1.13%
   * - die
     - 5,447.6 um2
     - 43,074 um2
     - 43,074 um2
   * - utilization (own check)
     - 59.24% (58.88%)
     - 47.64% of every level's cells (open)
     - 47.31%
   * - SLVT share (own check)
     - 6.78%
     - 7.50% over both levels (7,812 of 104,161 cells)
     - 8.62%
   * - mutants caught
     - 27 of 30, 17 of 20 in control
     - 28 of 30, 19 of 20 in control (27 of 30 in the second sign-off)
     - 27 of 30, 19 of 20
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0

Figures in parentheses are the partition's in ``release_1.0``. The
partition grew by 186 cells (19,697 against 19,511), most of them in the
read side's second select and its buffers, and its worst path is now the
one from ``flit_read`` into the head registers (review R1).

Own checks: the partition's floorplan passes (28 items); the top's fails
only utilization, listed as pending (64 items pass); four-state passes on
the RTL of commit 9db78d8 and could not compile that of 1615bd4; the rate
switch passes on the RTL and on the partition's netlist (499 ps against
499 ps, 5,258 flits sent and released, none lost); the partition's four
chains and the top's 20 chains shift; each reset alone passes on the
partition's netlist (``runs/reset_alone.txt``); flat timing over both
levels passes in every mode (+63.3 ps setup at SS, +5.4 ps hold at FF;
``wce_top/flat_timing_release_1.1.txt``); the routed trees pass
(``core_clk`` 375.8 ps, 80.1 ps of skew; module clocks 285.9 ps, 13.2 ps;
``wce_top/clock_trees_release_1.1.txt``). ``make handoff`` wrote the views
of both levels, and ``make handoff-check`` fails in ``scan_shift`` at SS
(``core_rst_n`` 121.8 ps against 120 ps; ``handoff_release_1.1.txt``),
listed in ``signoff/pending``.

Not run or not judged here: the closing setup ECO judges hold again in
function only, so shift hold after it rests on sign-off; a ``make`` of the
release commit, whose RTL line differs from the one synthesized, was not
made.
