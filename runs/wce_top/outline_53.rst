Outline at 53%: trials b1 to b4
===============================

The top was floorplanned again at the outline that 53% gives, 360.936 x
106.11 um (38,299 um2, goal at most 39,000 um2), with the macro row against
the north core edge, the coalescer's two halves in fences beside the row
ends and the ``db_data`` pins over the flanks. Each trial ran the floorplan,
taps, grid, pins, scan, placement, stitch and detailed placement stages of
the flow on the synthesized netlist of ``route_15`` and the partition views
of ``route_7``, then one global route with the flow's layer settings and
30 passes to remove overflow, before the tree. The same global route on the
placed database of ``route_15`` ends without overflow, which makes it a fair
judge of an outline. The trial's floorplan, pin, placement and global route
scripts stand in ``flow/wce_top/outline_53`` with the settings of ``b3``,
and ``make top-outline-53`` runs them (``OUTLINE_M6=open`` for ``b4``).
``b1`` and ``b2`` were earlier states of the same scripts: ``b1`` had the
two merge fences of the table below and an 11.472 um channel, ``b2`` the six
fences with that channel and the flow's reserve of 25%.

Results
-------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - nets across the busiest joint at placement
     - overflow
   * - ``route_15`` placement
     - the stack with a 13.4 um strip
     - 1,176 (joint of pairs 5 and 6)
     - 0
   * - ``b1``
     - merge fences 36 um wide in the channel over ``u_link1`` and
       ``u_link2``, channel 11.472 um
     - 1,079
     - 35,981
   * - ``b2``
     - six merge fences placed by a crossing count per slice
     - 977
     - 24,071
   * - ``b3``
     - as ``b2``, channel 12 um, router reserve 15% on M2 to M5
     - 968
     - 7,189
   * - ``b4``
     - as ``b3``, partition abstract open on M6
     - as ``b3``
     - 2,578

The router's report for ``b3``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              378084        140507           37.16%             5 /  0 / 1951
    M4              385177        162339           42.15%             5 /  0 / 2054
    M6              353831        181731           51.36%             4 /  0 / 2749
    Total          2326550        813190           34.95%            17 /  6 / 7189

and for ``b4``::

    M6              461997        195643           42.35%             3 /  0 / 1177
    M7              606261         33200            5.48%             1 /  2 / 871
    Total          2733789        816520           29.87%            12 /  5 / 2578

Diagnosis
---------

Between two register-file pairs the only east-west tracks are M2, M4 and
M6 in the merge channel and M6 over the row, about 930 to 1,000 usable. At
placement 968 nets or more cross the busiest joint in every arrangement:
the write buses (at least 512 by a count over every slice order and merge
position), the release data bound for the coalescer fences (128) and about
300 control, scan and repair nets. The strip of ``route_15`` gave about 590
more tracks. The overflow of every trial lies over the register files and
in the channel, at every joint (pictures ``outline_53_b3_congestion.png``
and ``outline_53_b4_congestion.png``: orange is 60 to 100% of the tracks
after the router's reserve, red over 100%). Opening M6 over the partitions
helped less than its tracks promised, because a wire reaches it only by
climbing to M7 over the partition.

The global placer also counts all 14 pin-edge blockages (638 um2) as fixed
area inside every fence, so the first placement of ``b1`` stopped with
GPL-0301 on a fence of 726 um2; the trials lifted the blockages during
global placement.

Outcome
-------

No trial reached detailed routing. The outline at 53% stays open in
``signoff/pending`` (utilization and ``die_area_um2``), and the top keeps
the stack of ``route_15`` (run ``route_16``).
