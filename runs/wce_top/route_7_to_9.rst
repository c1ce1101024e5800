wce_top clock tree and routing
==============================

Runs ``route_7`` to ``route_9`` take the top from the placed database
through its clock tree, the repairs in function and shift, and global and
detailed routing, on the routed partition's views of ``route_5``. None of
them reached GDS: ``route_7`` and ``route_8`` routed globally without
overflow and stopped in detailed routing beside a register file, and
``route_9``, with rows kept clear of the register files, left 16 overflows
in global routing. The top's sign-off run, flat timing and the tree check on
routed trees therefore wait for the next run. Each problem met on the way is
described with the tool's lines and the figures before and after. Trials
ran in a scratch build with the partition's views of ``route_4``, which lack
the module-clock and ``scan_clk`` arcs but have the same pins and
``core_clk`` insertion.

Pin access to the partitions
----------------------------

The first routing trial stopped in pin access::

    [ERROR DRT-0073] No access point for u_link1/core_clk (wce_link).

The partition is 90.072 um wide, and its pins lie on the M5 and M6 tracks
of its own origin (0.048 um pitch). Abutted, copies 1 and 3 started at an
odd multiple of 0.024 um and every pin of theirs fell half a track off.
The copies now stand on a pitch of 90.288 um, a multiple of 0.432 um (the
site and the track pitch), with 0.216 um between them, and the outline grew
from 360.288 to 360.936 um. The slivers of row between the copies are
removed (``cut_rows -row_min_width 1.0``). Pin access then found a point for
every pin (``macroNoAp = 0``).

Register files on the register tree
-----------------------------------

The register files' clock pins leave the net while the tree is built and
join the register tree afterwards, so that they are not clocked from a
macro tree of their own. Each pin loads 25 fF, and the register file asks
50 ps of hold on every input. Four ways of hanging them were tried; the
figures are after the repair at the tree (setup at SS, hold at FF with an
8 ps margin):

.. list-table::
   :header-rows: 1

   * - trial
     - hold cells
     - setup after repair
     - what went wrong
   * - pins on the nearest leaf net
     - 1,979 buffers, 1,814 in the macro row
     - +179.9 ps
     - the pair channels filled with hold buffers
   * - pins straight on the level-2 net two buffers up
     - not repaired (hold -171 ps left)
     - +1.4 ps
     - 431 fF on a trunk net; the buffers below it took 245 ps
   * - pins on the leaf's input net, delay cells freed
     - 1,479
     - +45.7 ps
     - the added load slowed whole subtrees
   * - a BUFx6f of each register file's own, fed from the level-2 net;
       delay cells (HB4xp67) freed for hold
     - 602 HB4xp67
     - +166.9 ps
     -

The last is the flow. The register file sees its edge about 20 ps (FF)
before the flops around it, and one delay cell stands for several buffers.
In ``route_9`` the repair at the tree put in 545 delay cells and the setup
slack after it was +160.3 ps; the shift repair added 59.

Write masks and pin escapes
---------------------------

The first detailed route of the trial stopped in the east pair channel::

    [ERROR DRT-0255] Maze Route cannot find path of net _20521_ in worker of routeBox ( 263340 95760 ) ( 267330 99750 ).
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_regfile_13 in worker of routeBox ( 263340 103740 ) ( 267330 107730 ).

Net ``_20521_`` was one tie cell driving the 896 write-mask pins of all 14
register files, a net along the whole row through the pair channels, which
the congestion map shows over 100% at the outer pairs. Each register file
now gets a tie cell of its own at the floorplan. The next route stopped at
the same register file (slice 6, bank 1) on four nets, its own tie and clock
among them::

    [ERROR DRT-0255] Maze Route cannot find path of net clknet_regfile_13 in worker of routeBox ( 263340 103740 ) ( 267330 107730 ).
    [ERROR DRT-0255] Maze Route cannot find path of net wmask_tie_13 in worker of routeBox ( 263340 95760 ) ( 267330 99750 ).

A pair of M5 straps stood 0.13 um in front of that register file's pins,
with via stacks down to every rail, so the core grid's M5 straps moved to an
offset that keeps them at least 1.4 um from every pin edge. The route still
stopped on the same nets. The maze points that the router printed lay on M1
at the output pins of the cells placed beside the register file, not at its
pins: with rows up to one site from the macro, the cells there were walled
in by the pin escapes. A trial with a placement blockage 1.5 um wide beside
that register file alone routed past it and stopped on the same error at
another one (slice 3, bank 0, ``bank0_data`` nets). The rows now keep
1.512 um from every macro side (``cut_rows -halo_width_x``), which leaves the
pair channels 7.0 um of rows.

Scan clock of the partitions
----------------------------

In shift the top's registers take ``scan_clk`` through the core clock mux
and the tree, and each partition takes it at its own ``scan_clk`` pin,
straight from the port on the west edge. On the trial database, with the
routed partition's views, the pins saw the edge at 68 to 359 ps (SS) while
the top's registers averaged 710 ps, and 1,194 paths missed hold at FF, by
up to 299 ps. The port now gets a BUFx12f, and each partition pin a chain of
buffers beside it, lengthened until the pin sees its edge when the
partition's registers are clocked with the top's (the partition's
``core_clk`` pin arrival, corrected by the 20.5 ps (FF) by which its view's
``scan_clk`` insertion exceeds its ``core_clk`` insertion). Chains matched at
SS came out up to 54 ps early at FF, because a chain of small buffers slows
more from FF to SS than the tree does, so the chains are matched at FF
(``route_9``)::

    scan clock: u_link0 pin at 290.1 ps against 294.2 ps, 27 buffers
    scan clock: u_link1 pin at 265.2 ps against 270.8 ps, 12 buffers
    scan clock: u_link2 pin at 267.7 ps against 268.9 ps, 5 buffers
    scan clock: u_link3 pin at 287.0 ps against 292.2 ps, 5 buffers

The buffers go in through ``insert_buffer``, which keeps the parasitic
estimate current; edits made through the database alone left
the parasitic estimate stale and the first chains 90 to 140 ps long.

Shift hold at the PHY pins
--------------------------

The shift repair then found 562 endpoints and put in 778 delay cells, 757
of them in the merge channel. Most were on the ``mN_rx_data`` inputs, which
go straight from their pins on the south edge to the partition pins beside
them. In shift the partitions' registers sit about 36 ps (FF) after the
top's mean arrival of ``scan_clk``, from which the tester drives these
pins, so each input missed hold, and each repair ran a net 60 um north over
the partition to its delay cell and back. With the ``rx`` inputs left out,
the cells on the PHY reset nets still did the same, and global routing
ended with 729 overflows, all inside the partitions' footprint::

    M2              455371        152819           33.56%             1 /  0 / 451
    Total          2800601        832549           29.73%             3 /  3 / 729
    140 	srcs: net:net5759      (hold5759 in the channel to u_link0/phy_rst_n)
     83 	srcs: net:m2_phy_rst_n

Every ``mN_`` pin is now left out of the top's shift repair, which then put
in 41 to 59 cells. The hold these pins miss in shift belongs inside the
partition, beside its pins, and it stands in ``signoff/pending`` with the
sign-off figures.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup after the tree (SS)
     - global route
     - after global route (SS setup, FF hold)
     - detailed route
   * - ``route_7``
     - tie cells, scan clock chains, PHY pins out of the shift repair
     - +141.5 ps
     - 0 overflows, 23 passes
     - +66.4 ps, +8.0 ps
     - DRT-0255 beside the east register file
   * - ``route_8``
     - M5 straps 1.4 um from the pin edges (seven threads from here; the
       flow of commit e40f43e with the strap offset of the next commit)
     - +132.9 ps
     - 0 overflows, 18 passes
     - +86.4 ps, -14.3 ps
     - DRT-0255 on the same nets
   * - ``route_9``
     - rows 1.512 um from every macro
     - +160.3 ps
     - 16 overflows after 50 passes
     - not reached
     - not reached

In ``route_8`` the hold repair after global routing found 179 endpoints and
inserted nothing (``RSZ-0064``), leaving -14.3 ps on scan paths between the
merge registers in their packed fences. In ``route_9`` the remaining
overflows lie in the merge channel at x = 253 um, where the east merge
register's ``first_data`` bus runs, on M2, M4 and M6::

    M2              459779        146875           31.94%             1 /  0 /  7
    M4              466657        178544           38.26%             1 /  0 /  6
    Total          2807724        833318           29.68%             3 /  1 / 16

The halo took the rows on both sides of every register file, the back
sides included, and pushed cells into the merge channel. A trial of the
next step, a hard placement blockage 1.5 um wide along each register file's
pin edge alone, made at the floorplan ahead of the taps, stopped in detailed
placement: every row end cap failed the rows check (``DPL-0004 Placed in
rows check failed (1806)``, ``DPL-0033``), so that trial was not kept. The
next run makes the blockages after the taps, ahead of global placement, and
gives the hold repair after global routing room in the merge fences.

