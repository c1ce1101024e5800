wce_top global route of the placed top
======================================

``make top-groute`` routes the detail-placed top globally (signals M2 to
M7, 20 rip-up passes) and fails on any overflow. Four placements were
needed before it routed clean. Each changed one cause that the congestion
report pointed at. The partitions are their placed abstracts.

First route: a stack that overflowed everywhere
-----------------------------------------------

With an 11.34 um merge channel, an 8.79 um strip (both counted between the
blocks, gaps included) and the slices in index order (1 2 3 0 4 5 6), the
router ran 20 passes and ended with::

    M2              398939        223486           56.02%            14 /  2 / 77401
    Total          2406827       1003876           41.71%            43 / 32 / 159094
    [INFO GRT-0018] Total wirelength: 695059 um

An earlier trial with the stock 50 passes, on a throwaway view of the
partition, stopped at pass 40 with ``GRT-0228 Horizontal edge usage exceeds
the maximum allowed``. Most markers
lay inside the partitions, which block M2 to M6, so the router had pushed
nets from the strip and the channel through them. Sample nets were 100 to
120 um runs between coalescer cells in the strip (``net3365``, x = 131 to
247 um) and between merge register bits and their drivers in the channel.
Per vertical cut, the placed design had up to 1,279 signal nets crossing the
middle of the row (table below), against about 1,200 tracks that the
channel, the M6 over the macros and the strip offer there after the
router's reserve.

Second route: a taller strip
----------------------------

The coalescer's chunk shifts (any of the three flit chunks into any of the
four beat chunks) ran 50,000 um of horizontal wire in the strip, about 85%
of its tracks by our count. We raised the strip from 8.79 to 12.57 um.
Overflow fell to 17,463, now gathered over the two middle pairs, in the
strip above them and in the channel below.

Third route: merge fences and chunk halves
------------------------------------------

Two causes remained at the middle of the row.

- The placer had set each merge register bit under its own slice, so both
  partitions' copies of a bit ran along the channel to it
  (``u_west_merge.merged_data[397]`` stood at x = 260 um, above
  ``u_link2``). We put the west and east merge registers, with the gates
  that select their inputs, in fences of 32.4 x 33.6 um beside the two ends
  of the macro row. Each write bus then enters the row from its own end,
  and only one wire a bit crosses the channel, as the cut plan counts.
- The coalescer shifts crossed the whole row. We reordered the pairs to
  1 3 5 0 2 4 6, so that the low halves of the three data chunks stand west
  of the header slice and the high halves east of it, and placed the
  ``db_data`` pins likewise. A shifted chunk bit now stays within its half.

Overflow fell to 114, all single-track overflows at the west and east
ends of the channel and strip, where the write buses and the partition data
for the fences meet.

Fourth route: channel and strip margins, M6 and M7 reserve
----------------------------------------------------------

We used the rest of the 12 um channel limit (11.88 um instead of 11.34 um)
and gave the strip three more rows (13.38 um), which left 39
single-track overflows on M4, M2 and M6 in 32 gcells near x = 107 and
250 um. Their nets were ``u_east_merge.first_data`` bits (``u_link2`` data
on its way to the east fence) and the east write bus. We then kept back 15%
of M6 and M7 for the detailed router instead of the platform's 25%, since
these layers carry only long wires and their vias, and kept 25% on M2 to
M5, where cell and macro pins crowd the tracks::

    M2              448867        142414           31.73%             0 /  0 /  0
    M6              396982        168956           42.56%             0 /  0 /  0
    Total          2776787        777499           28.00%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 513485 um
    global route: total overflow 0

The RTL changed after this route (commit 36179bb, release control,
coalescer and credit). Rebuilt on it with the same floorplan and settings,
the top again routes without overflow (route 5).

Sixth route: the routing layers before placement, the clock left out
--------------------------------------------------------------------

Global placement now reads the routing layers (M2 to M7) before it runs, so
that its routability model sees the real tracks and the database records
them. The placement moved a little (+4.2% artificial inflation), and the
router stopped twice::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (160, 118) usage=65535 limit=3400
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (371, 182) usage=65535 limit=3300

the second time with three more rows in the strip, on the third rip-up
pass. A usage of 65535 is the router's 16-bit counter at its end, not a
real demand. Stopped after six passes, the same placement showed 85
single-track overflows. The trigger is the core clock, still one net of
4,796 pins before its tree: with nets of 1,000 pins and more left out (the
clock alone), the 20 passes ran through to no overflow, on the strip of
route 4. The clock's tree is routed and checked once it is built.

.. list-table::
   :header-rows: 1

   * - route
     - change
     - die height
     - nets over the middle cut
     - overflow
     - wirelength
   * - 1
     - first outline
     - 114.21 um
     - 1,279
     - 159,094
     - 695,059 um
   * - 2
     - strip 8.79 to 12.57 um
     - 117.99 um
     - 1,282
     - 17,463
     - 566,695 um
   * - 3
     - merge fences, chunk halves
     - 117.99 um
     - 887
     - 114
     - 543,660 um
   * - 4
     - channel 11.88 um, strip 13.38 um
     - 119.34 um
     - 883
     - 39
     - 546,520 um
   * - 4b
     - 15% reserve on M6 and M7
     - 119.34 um
     - 883
     - 0
     - 513,485 um
   * - 5
     - RTL of 36179bb
     - 119.34 um
     - 894
     - 0
     - 519,958 um
   * - 6
     - layers before placement, clock left out
     - 119.34 um
     - 873
     - 0
     - 506,539 um

Cuts
----

The plan counts about 450 wires across the row for the two write buses.
Every vertical line through the row sees exactly 448 of them, the west bus
bits for the slices east of the line and the east bus bits for those west
of it, plus about 25 control nets (read and write slot, the selects) that
reach every slice. The release data goes north to the coalescer in the pair
channels and over the macros on M5 and M7, so it does not cross a vertical
line. Over a vertical line the channel offers about 570 horizontal tracks
(M2, M4 and M6 in 11.88 um), the macro row about 450 (M6 only, after the
straps) and the strip about 610, some 1,200 after the router's reserve.

Counted on the placed design, as signal nets with pins on both sides of the
line (``vertical_cut_nets`` in ``build/wce_top/reports/place_full_rate.figures``):

.. list-table::
   :header-rows: 1

   * - line
     - x
     - route 1
     - route 6
   * - west end of the row
     - 86.5 um
     - 747
     - 1,010
   * - pair joints
     - 113.3 to 247.1 um
     - 982, 1,113, 1,279, 1,236, 1,137, 1,008
     - 1,116, 1,149, 873, 920, 1,080, 1,143
   * - east end of the row
     - 273.9 um
     - 792
     - 1,014

With the fences, the row ends carry the whole write bus and the partition
data on its way to the fence, and the middle carries the buses and the
control alone. Across the row's south edge 1,309 nets cross (the release
control, the write buses rising into the pair channels and the partition
data), and 594 across its north edge (the release data and the header
slice's fields for the coalescer).

Congestion map
--------------

``runs/wce_top/wce_top_congestion.png`` is the map of the final route. The
console build of OpenROAD cannot dump the router's heat map (GUI-0072), so
``flow/wce_top/global_route.tcl`` counts it from the route guides: per
2.16 um bin, the length of horizontal runs on M2, M4 and M6 over the tracks
that the bin offers after the reserve. Green is 60 to 80%, orange 80 to
100%, red over 100%. The busiest bin reads 116%. The few red bins straddle
a macro or partition edge, where the count sees only the layers over the
block, and the router reports no overflow there. The merge channel runs at 60 to 100% along the whole row,
the strip at the same over the two coalescer halves, and M6 over the outer
pairs, where the write buses enter the row.

Not checked
-----------

- The core clock is left out, and the four module clocks run as single
  nets from their pins to the partitions. The core tree will add wire on M4
  to M7 and may move the result.
- Detailed routing is not run, so the 15% reserve on M6 and M7 is not yet
  proven.
