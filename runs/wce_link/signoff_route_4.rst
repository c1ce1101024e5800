wce_link sign-off on the rebuilt layout
=======================================

Run ``route_4`` rebuilt the partition from global placement after two flow
fixes: each ``scan_out`` port now has a net of its own (before, synthesis
shared one tie net among all four ports and chains 0 to 2 reached none), and
the routing layers are set before the routability-driven placement. The
shift repair also read the constraints with the clock gates live. We then
ran ``make link-signoff`` on the whole partition, with four threads.

The verdict was SIGNOFF FAIL, on three checks. Two of them failed only on
pending rows that nothing failed under any more, and those rows were
removed::

    fail pending/hold/scan_shift/FF: nothing fails under the pending row wce_link:slack:hold/scan_shift/FF: remove the row
    fail pending/final/test=reset_min_*: nothing fails under the pending row wce_link:gatesim:final/test=reset_min_*: remove the row

The shift-mode hold miss is gone with the live clock gates, and the two
gate-level runs pass since the design's assertions wait for three edges in
reset in a row. The third is new::

    fail slew/full_rate/FF: 26 pins over; worst u_deskew.lane_align[8].history[0]$_DFF_P_/SE 0.3354 ns (at most 0.32)

The scan-enable net is repaired once, at SS, while its case analysis is
lifted. Its last branches are therefore sized for the slow corner's slew
limit, and at FF 26 pins read 335 ps against 320 ps. The repair has to run
with the fast corner's limit as well. It stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``route_3``
     - ``route_4``
   * - worst setup, functional modes, SS
     - +80.7 ps
     - +80.0 ps
   * - worst hold, all modes, FF
     - -2.0 ps (shift)
     - +4.3 ps
   * - module clock latency, skew (SS)
     - 271 ps mean, 24 ps
     - 274 ps mean, 25 ps
   * - clock slew at TT
     - 40 ps
     - 34 ps
   * - static IR drop
     - 0.23%
     - 0.28%
   * - power (workload, TT)
     - 11.1 mW
     - 11.1 mW
   * - utilization
     - 57.4%
     - 57.5%
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

Every other check passed: lock, size, structure, design, lvs, crossings,
equiv, rtl, grid, routing, parasitics, corners, bench, power, coverage, ir,
constrained, clocks, exceptions, sdc, drc and mutants. The record check is
open until a run is made with ``--record``.
