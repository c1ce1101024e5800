wce_link clock tree and hold repair
===================================

The tree stage (``flow/wce_link/cts.tcl``) builds one tree from each test
mux output, with SLVT buffers from BUFx4 to BUFx12f and
``set_wire_rc -clock -layer M5``. The gated FIFO entries and the
``flit_data`` registers get trees of their own below their clock gates.
The repair stage (``flow/wce_link/cts_repair.tcl``) loads SS and FF, sets
``::clock_tree_built`` and reads the full-rate constraints again, so that
the port budgets count from the mean register arrival, and then repairs
setup at SS and hold at FF. Four threads, placement parasitics.

Leaf clusters
-------------

The tree trial of the floorplan used the stock clustering and gave 619
buffers, 429 balancing loads and 6 delay buffers. With clusters of at most
24 flops within 20 um the tree has 259 buffers, 38 loads and 6 delay
buffers, and the insertion is the same:

.. list-table::
   :header-rows: 1

   * - clock (SS, placement parasitics)
     - sinks
     - min
     - mean
     - max
     - skew
   * - ``phy_full_mux``
     - 4,150
     - 278 ps
     - 286 ps
     - 296 ps
     - 18 ps
   * - ``phy_half_mux``
     - 4,150
     - 276 ps
     - 284 ps
     - 295 ps
     - 18 ps
   * - ``core_clk``
     - 636
     - 175 ps
     - 180 ps
     - 186 ps
     - 11 ps

The worst register clock pin sees 48 ps of slew at SS. The core tree is
set by its gated branch (test mux, two buffers, the ``flit_data`` clock gate
and three levels below it), to which the ungated registers are balanced by
five delay buffers. It stays 30 ps over the 150 ps share, as in the trial.

Hold margin
-----------

The first repair used a hold margin of 15 ps and stopped::

    [INFO RSZ-0046] Found 3662 endpoints with hold violations.
        final |       0 |    3373 |            0 |    +8.6% |   7.560 |   0.000 | u_fifo.u_storage.entry_store[1].entry_data[204]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

Almost all of these endpoints (3,441 of 3,662) are scan inputs. A chain
link is a bare wire from ``QN`` to ``SI``, so its hold slack at FF is the
clock-to-output (about 31 ps) less the hold time, the 10 ps uncertainty
and the skew between the two leaves. Counted on the tree before repair:

.. list-table::
   :header-rows: 1

   * - hold margin
     - 0 ps
     - 5 ps
     - 10 ps
     - 15 ps
   * - endpoints below it at FF
     - 140
     - 1,273
     - 1,946
     - 3,662

We took 8 ps, which keeps the 4 to 6 ps that the partition loses in flat
timing at the top and leaves a few picoseconds for extraction. The repair
then inserted 1,742 hold buffers (+4.5% area) and met the margin, and
setup was +83 ps at SS.

Scan enable
-----------

The global route reported one net of 4,714 pins::

    [WARNING GRT-0281] Net scan_enable_buffer_net has a large fanout of 4714 terminals.

It is the enable of every scan flop and clock gate, still on the BUFx4
that the scan stage put at the port. Its slew was 36 ns at the far flops
against the 320 ps limit of the library. ``scan_en`` is held by case
analysis in every mode, and ``repair_design`` leaves a constant net
alone, so no earlier stage had buffered it. The tree stage now lifts the
case analysis around one ``repair_design``, which built the net from 64
buffers.

.. list-table::
   :header-rows: 1

   * - figure after repair
     - before the fix
     - after
   * - scan enable slew at the far flops (SS)
     - 36,324 ps
     - within the limit
   * - cell area
     - 2,951 um2
     - 2,978 um2
   * - utilization with taps
     - 56.3%
     - 56.8%

Not checked here
----------------

Routed parasitics and ``scan_shift``. The scan chains keep the order that
the stitch stage gave them, one tree each. Reordering them by leaf cluster
after the tree would remove most of the chain hold buffers.
