wce_top floorplan from the first synthesis
==========================================

The top runs through ``make top-floorplan``: ORFS synthesis of the top with
``wce_link`` and the register file as Liberty black boxes, then our own
stages for the outline with the partitions and macros, taps, the power grid,
the pins and the scan flops. The partition views are those of the placed
partition from ``make link-views`` (90.072 x 60.48 um, placed before its
clock tree), so every figure here that involves the partitions is an
estimate.

Synthesis
---------

From ``build/wce_top/1_synth_stat.txt``::

    23558  1.8E+04 cells
        2    0.758   DFFASRHQNx1_ASAP7_75t_L
     4761 1.39E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\wce_top': 17992.321760

Less the 14 macros (3,853 um2 by their Liberty) and the four partitions
(2,764 um2 each by their view), the top's own logic is 23,540 cells and
3,083 um2, of which 2,071 cells are ABC buffers that the floorplan stage
removes. The scan stage swaps all 4,761 flops for ``SDFHx1``. The two flops
with an asynchronous clear are the core reset synchronizer. Placed with repair
buffers, the top holds 23,209 cells and 3,448 um2 (3,550 um2 with taps),
9.2% of them SLVT. These are the figures of commit 36179bb. The first
outlines were tried on the RTL of 54ffbfd, about 800 cells smaller.

Outline
-------

The width is four partitions side by side. The height is the stack, since
the top's own cells need far less area than the outline offers.

.. list-table::
   :header-rows: 1

   * - item
     - height
     - basis
   * - partitions
     - 60.48 um
     - the partition's abstract
   * - merge channel
     - 11.88 um
     - 10.80 um of rows between two clear 0.54 um gaps, at most 12 um
   * - macro row
     - 33.60 um
     - ``fakeregfile_128x64``
   * - coalescer strip
     - 13.38 um
     - 12.30 um of rows between a 0.54 um gap and the core margin
   * - die
     - 119.34 um
     - 442 rows

The die is 360.288 x 119.34 um. The core is inset by two rows (0.54 um) on
every side, so that no rail or strap end reaches past the die, and is
359.208 x 118.26 um (42,480 um2). The partitions abut each other and the
die's south edge, with ``u_link0`` at the west.

The macro row is seven pairs of 2 x 8.36 um plus a 10.044 um pair channel,
187.348 um, centred from x = 86.508 to 273.856 um at y = 72.36 um. Bank 0
stands mirrored (``MY``) with its pins east, bank 1 upright with its pins
west, both facing the pair channel. The pairs hold, from west to east, the
slices 1, 3, 5, 0, 2, 4 and 6: the low halves of the three data chunks west
of the header slice and the high halves east of it (see the global route
record for the reason).

The channel and strip heights are those of the fourth trial in the global
route record. The first outline had an 11.34 um merge channel and an
8.79 um strip (114.21 um die).

Utilization
-----------

Counted as the plan does, over the core: the top's cells and taps
(3,550 um2), the macros (3,933 um2) and the cells and taps inside the four
placed partitions (4 x 2,790 um2), 18,641 um2 in all.

.. list-table::
   :header-rows: 1

   * - outline
     - core
     - utilization
   * - first, 114.21 um high
     - 40,637 um2
     - 45.75%
   * - routed without overflow, 119.34 um high
     - 42,480 um2
     - 43.88%
   * - what 53% would need
     - 35,172 um2
     - 97.9 um of core height

The 53% target is missed, as design review finding 9 expected: the
partition and the macro row alone take 94.1 um of the die height, which
leaves about 4.4 um for the merge channel, both gaps and the coalescer strip.
The common stage report, which counts the partitions at their full outline
as signoff does, reads 68.9%.
The partitions' trees and hold buffers, still to come, will raise both
figures a little.

Pins
----

- South: 596 pins, one on each of the partition's own south pins (same
  layer, M5, and same shape), so each module's ports sit over its
  partition's pins in PHY order.
- North: 644 pins on M5 over the macro row, at 0.291 um on average. The low
  halves of the four beat chunks (``db_data`` bits 0 to 63 of each) lie over
  the west half, the high halves over the east half, with ``db_header``,
  ``db_valid``, ``db_credit``, ``core_clk``, ``core_rst_n`` and ``status`` in
  the middle. ``core_clk`` lands at x = 180.35 um, beside the middle of the
  die (180.14 um).
- West and east: 23 and 20 pins on M4 beside the merge channel, the scan
  chains of ``u_link0`` and ``u_link1`` with the top's chains 16 and 17 and
  the test controls on the west, the rest on the east.

The pins are placed after the power grid, because pdngen draws its M5
straps through any pin in their way. In a trial with the pins placed first,
17 north pins overlapped a strap. The pin stage now takes only M5 tracks
that no strap covers, and a recount found no overlap.

Power grid
----------

M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um at 5.4 um,
and M7 straps of 0.544 um at 10.8 um, which are the top's supply pins. The
register files' M4 bars are joined by M5 straps over each macro, and the M7
straps join the partitions' M6 straps through M6 to M7 vias at a cut pitch
of 0.34 x 0.08 um. ``check_power_grid`` passes on both nets. Static drop is
not run yet.

Not done
--------

- The partition views carry no tree, so the figures above leave out the
  partition's tree and hold buffers.
- Static IR drop and the M7 strap pitch against the 1.5% share are not
  checked.
