wce_link floorplan from the first synthesis
===========================================

We sized the partition from its first synthesis of the full RTL (ORFS
synthesis at the slow corner, LVT, RVT and SLVT, no adder map, ABC speed
script) and kept the outline fixed from then on, because the top's floorplan
and pin plan depend on it.

Synthesis
---------

From ``build/wce_link/1_synth_stat.txt``::

    15645  2.4E+03 cells
     4782 1.39E+03   DFFHQNx1_ASAP7_75t_L
        4    1.516   DFFASRHQNx1_ASAP7_75t_L
        4    1.166   DFFLQNx1_ASAP7_75t_L
   Chip area for module '\wce_link': 2395.945980
     of which used for sequential elements: 1397.113920 (58.31%)

The 4,790 flops are the 4,782 data flops, the four reset synchronizer flops
with asynchronous clear and the switch's four falling-edge enable flops.
After the floorplan stage removes ABC's buffers and buffers the ports, the
scan stage swaps 4,713 flops for ``SDFHx1`` and the netlist holds
2,751 um2. The 69 flops that keep their master are synchronizer first
stages (``*.stage1*``).

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - scan netlist (stage ``2_4_scan``)
     - 2,751 um2
   * - tree, hold buffers and repair after placement, 10%
     - 275 um2
   * - 868 taps and end caps
     - 25 um2
   * - total at routing (estimate)
     - 3,051 um2
   * - core at 58%
     - 5,260 um2

We allow 10% for growth because placement closes setup with 121 ps to spare.
The stock tree of the tree trial takes 176 um2 of it (619 buffers and 429
balancing loads), which leaves about 100 um2 for hold buffers and repair, so
the tree stage must not grow beyond that. At 3:2 the core would be
88.8 x 59.2 um. We take a die of 90.072 x 60.48 um (1,668 sites by
224 rows) with the core inset by 0.54 um (two rows) on every side, so the
core is 88.992 x 59.40 um (5,286 um2, 220 rows). That gives 57.7% at the
estimate and 52.8% as placed. The die is whole sites and an even number of
rows, so that the four copies abut on the top's rows.

Pins
----

The south edge holds 149 pins on M5 at 0.576 um (12 tracks), in lane order
from west to east with each lane's byte beside its sideband bit, and the
word clocks, ``rx_valid``, ``rate_half`` and ``phy_rst_n`` between lanes 7
and 8. The north edge holds 537 pins on M5 at 0.144 um (3 tracks) over
77.2 um: ``scan_in``, ``scan_en``, ``test_mode`` and ``scan_clk`` at the west
end, ``flit_data`` in bit order with the FIFO head, read, status and
``core_clk`` pins between bits 223 and 224, and ``scan_out`` at the east end.

Taps and power grid
-------------------

``tapcell -distance 20`` leaves taps 20 um apart along each well (measured on
the placed database), so no cell is more than 10 um from one against the
30 um rule.

The grid is M1 and M2 rails, M5 straps (0.12 um) and M6 straps (0.288 um),
with the M6 straps as the supply pins. We set the pitch from the placed
database at TT with the full-rate constraints, default activity and
``analyze_power_grid`` at its own power estimate, each grid rebuilt on the
same placement:

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - M6 pitch
     - worst drop in the logic
   * - 10.8 um
     - 10.8 um
     - 11.1 mV (1.59%)
   * - 10.8 um
     - 5.4 um
     - 7.7 mV (1.10%)
   * - 5.4 um
     - 5.4 um
     - 4.0 mV (0.56%)
   * - 2.7 um
     - 5.4 um
     - 2.0 mV (0.29%)

The worst spot is the CRC and descrambler logic east of the centre. Most of
the drop is in the rails and the single-cut via stacks from M2 to M5, so the
M5 pitch matters most. A first grid that started 2.7 um in from the west
edge left the east row ends 10.7 um from the last strap and dropped 7.9 mV
there. The grids now start half a pitch in from the core edge.

We took 2.7 um for M5 and 5.4 um for M6. On the flow's own grid the
analysis reports a total of 3.6 mW while ``report_power`` gives 20.7 mW at
TT, so we repeated it with every instance's power set from
``report_power``:

.. list-table::
   :header-rows: 1

   * - power per instance
     - worst in the logic
     - worst anywhere
   * - the analysis's own
     - 1.4 mV (0.20%)
     - 3.7 mV, module clock mux
   * - ``report_power``, 20.7 mW in all
     - 2.9 mV (0.41%)
     - 7.4 mV, module clock mux

The spot at ``u_module_clock_mux`` comes from the placed netlist, in which
the mux still drives all 4,150 module clock pins. The tree spreads that
current over its buffers.

Not checked
-----------

- The drop at the workload's activity. The sign-off ``ir`` check sets it,
  and it can move the M5 pitch.
- The drop after the tree, and the top's share from its M7 straps.
