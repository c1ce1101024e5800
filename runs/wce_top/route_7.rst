wce_top clock tree, routing and first sign-off
==============================================

Run ``route_7`` takes the top from the placed database through its clock
tree, the repairs in function and shift, global and detailed routing, fill,
extraction and GDS, on the routed partition's views of ``route_5``. Six
problems decided the flow on the way. Each is described with the tool's
lines and the figures before and after. Trials ran in a scratch build with
the partition's views of ``route_4``, which lack the module-clock and
``scan_clk`` arcs but have the same pins and ``core_clk`` insertion.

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
In ``route_7`` the repair at the tree put in 483 delay cells and the setup
slack after it was +141.5 ps.

Write masks
-----------

The first detailed route of the trial stopped in the east pair channel::

    [ERROR DRT-0255] Maze Route cannot find path of net _20521_ in worker of routeBox ( 263340 95760 ) ( 267330 99750 ).
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_regfile_13 in worker of routeBox ( 263340 103740 ) ( 267330 107730 ).

Net ``_20521_`` was one tie cell driving the 896 write-mask pins of all 14
register files, a net along the whole row through the pair channels that
the congestion map shows over 100% at the outer pairs. Each register file
now gets a tie cell of its own at the floorplan, which the placer puts
beside its pins.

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
more from FF to SS than the tree does, so the chains are matched at FF::

    scan clock: u_link0 pin at 290.2 ps against 293.7 ps, 27 buffers
    scan clock: u_link1 pin at 265.7 ps against 270.3 ps, 12 buffers
    scan clock: u_link2 pin at 268.3 ps against 268.4 ps, 5 buffers
    scan clock: u_link3 pin at 287.6 ps against 291.6 ps, 5 buffers

The port budgets are read from the database, and the estimate of each step
is taken from ``insert_buffer``; edits made through the database alone left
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
in 44 cells. The hold these pins miss in shift belongs inside the
partition, beside its pins, and it stands in ``signoff/pending`` with the
sign-off figures.
