Release rebuild release_1.4
===========================

Both levels were built on this machine from an empty build folder (a link
to a fresh folder under ``/var/cache``), four threads in the partition and
seven at the top, in the release checkout, with the flow inputs of commit
86381fe for every stage up to the top's functional ECO and of commit
@TIECOMMIT@ from the top's closing hold ECO on. Commit 86381fe buffers the
top's ports that are neither PHY data ports nor clocks, refers the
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
SIGNOFF_FLAGS="--record -j 8"``. ``make bench``, ``make bench-ppm`` and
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
     - first run (commit 86381fe): round 1, 9 delay cells in function and a
       route of every signal net without violation, then +5.5 ps in both
       modes; second run (commit 6ef5aec, below): round 1, 8 delay cells
       and the far tie load of ``_39402_`` moved in the same route of every
       signal net, without violation; round 2: +5.4 ps in both modes,
       nothing to mend; 2,381 s
   * - ``5_5_tie_eco``
     - first run: failed (below); second run: nothing to move, 10 s
   * - ``5_6_setup_eco``
     - 0 cells swapped; setup +58.8 ps, hold +5.4 ps; 52 s
   * - ``5_7_slew_eco``
     - one input over 310 ps, ``_25386_/B`` at 337.0 ps at SS, a buffer at
       (209.2, 87.4) from ``place4719/Y``; the route of its changed nets
       stopped on ``gen_boundary[2].u_boundary.refusals_gray[11]`` SE
       without an access point (DRT-1231) in its first pass, left 15
       violations in its second, each time giving the router one more net,
       and was stopped in its third pass; the top's flow ends there in this
       rebuild

The tie ECO's failure
---------------------

After the first hold ECO the TIELO ``_39402_`` stood 251.0 um from its only
load, ``u_coalescer.place_take_flit[1]`` D, which read 384.9 ps at SS on
the hold ECO's extraction against the 320 ps limit; no other input was
over. The tie ECO put a new tie cell beside the load and routed the changed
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

Not run on the new top
----------------------

The top's finish, GDS, sign-off (and with it the ``port_buffers`` count),
flat timing, trees, ``make check-port-buffers``, ``make handoff`` and
``make handoff-check`` have not run on the top of this rebuild.
