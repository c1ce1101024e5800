wce_top runs route_16 and route_17: the route_15 stack on the shared ECO, with a closing hold ECO
================================================================================================

``route_16`` builds the top again from synthesis on the stack of
``route_15`` (360.936 x 119.34 um), since the outline at 53% could not be
routed (``outline_53.rst``). It reads the partition views of run
``route_8`` and takes three changes: the PHY virtual clocks' latency at the
partition's measured module-clock arrival (280.5, 211.6 and 174.5 ps at SS,
TT and FF, in place of 271, 204 and 168 ps), the ECO round that both levels
share (``flow/eco/eco_round.tcl``), and a closing hold ECO stage
(``5_4_hold_eco``). Seven threads for every stage.

The first pass
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - ``5_1_global_route``
     - no overflow, busiest horizontal bin 132%; setup +89.3 ps, hold
       -8.9 ps at FF on the guides' estimate; 708 s
   * - ``5_2_detail_route``
     - no violation; 1,724 s
   * - ``5_3_shift_eco``
     - 4 scan-clock chain buffers and 62 delay cells by load pin, hold
       +8.0 ps at FF in shift
   * - ``5_3_eco``
     - 22 slew misses mended (25 buffers), 7 tie loads split, 3 delay
       cells; every signal net routed again without violation; setup
       +83.3 ps, hold +5.2 ps
   * - ``5_4_hold_eco``
     - functional constraints only: the extraction read +7.1 ps at FF,
       above the 5 ps margin, so nothing was added
   * - sign-off
     - ``SIGNOFF OPEN``: 26 passed; open: ``parasitics`` and ``electrical``
       (their ``tool:`` rows) and ``goals`` (``die_area_um2``); setup
       +82.5 ps at SS, hold +7.1 ps at FF in function and +0.4 ps in
       ``scan_shift``

The flow's extraction and sign-off agreed on the worst functional hold at
FF to 0.1 ps (+7.1 ps, ``u_window.gen_slice[4].u_slice.write_data[48]`` QN
to ``write_data[39]`` SI). In ``scan_shift`` sign-off found +0.4 ps at FF
from ``scan_in[13]`` into ``u_link3/scan_in[1]``. The shift ECO had judged
that path with an 8 ps margin before the functional ECO routed every signal
net again, and the closing ECO had judged function alone.

The fix
-------

The closing hold ECO now judges both modes in each round: a session with
the functional constraints, then one with the shift constraints, each on a
fresh extraction, and each puts delay cells on the load pins under 5 ps at
FF and routes only the nets that changed. A round that adds nothing in
either mode ends the stage.

route_17
--------

``route_17`` is the same top with that closing ECO (commit ec020e3). The
shared ECO round had changed after ``route_16``'s global route had started,
and that stage reads the file, so ``make`` ran every stage from ``5_1``
again. At a fixed thread count the stages repeat exactly: ``5_1`` to ``5_3``
gave the figures of ``route_16``, and the closing ECO found::

    hold ECO: round 1, function: 7.1 ps at FF, 0 delay cells
    hold ECO: round 1, shift: 28.7 ps at FF, 0 delay cells

so it added nothing, the final database and GDS came out as those of
``route_16`` (the GDS stage kept its output, its inputs being unchanged),
and sign-off read exactly what it had read for ``route_16``: hold +7.1 ps
in function and +0.4 ps in ``scan_shift`` at FF, ``scan_in[13]`` to
``u_link3/scan_in[1]``.

The closing ECO's shift session had read that path at +28.7 ps or more.
The shift constraints give the scan ports their input delay from the
register that ``at_mean_arrival scan_clk`` picks as nearest the mean clock
arrival, and the two sessions picked different registers. Timed at FF
alone on the ECO database of ``route_17`` with the flow's extraction::

    292.4489 ^ gen_boundary[0].u_boundary.crc_errors_gray[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    312.6140 v u_link3/scan_in[1] (wce_link)
    294.8858   data required time
     17.7282   slack (MET)

and in sign-off::

    0.2751 ^ u_coalescer.db_data[315]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.2953 v u_link3/scan_in[1] (wce_link)
    0.2949   data required time
    0.0004   slack (MET)

The partition's clock and its hold time at the pin agree to 0.1 ps; the
reference registers stand 17.3 ps apart, and loading FF alone in the ECO's
shift session, tried on that database, still left it on the other
register (its worst shift hold read +29.1 ps). Which registers the two
sessions average over was not traced. The fix that it calls for is a scan
port budget counted from a reference that does not depend on the session,
which changes the constraints and so every stage of both flows; it was not
made in this run, and the +0.4 ps stands.

Sign-off, flat timing and the trees are recorded in
``flat_timing_route_16.txt`` and ``clock_trees_route_16.txt``; they hold for
``route_17``, whose databases are those of ``route_16``.
