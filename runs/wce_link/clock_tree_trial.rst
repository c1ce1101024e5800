wce_link clock tree trial
=========================

The design review (finding 11) asks for a tree trial at the floorplan stage
to show that the module clock can meet 350 ps from the partition pin through
the switch and the test mux, with 80 ps of skew. We ran the stock
``clock_tree_synthesis`` on the placed partition in a scratch session
(``build/wce_link/trial``), with ``set_wire_rc -clock -layer M5``, sink
clustering and BUFx4 to BUFx12f buffers, once in SLVT and once in LVT. The
constraints were read again after the tree, so that port budgets count from
the mean arrival. Parasitics are placement estimates, at SS.

Results
-------

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - budget
     - SLVT tree (min, mean, max)
     - LVT tree (min, mean, max)
   * - module clock (``phy_full_mux``)
     - 4,150
     - 350 ps, skew 80 ps
     - 278, 286, 294 ps
     - 270, 277, 284 ps
   * - ``core_clk``
     - 636
     - about 150 ps, skew 40 ps
     - 174, 179, 185 ps
     - 189, 196, 204 ps

Setup stayed met in ``full_rate`` (+83 ps with the SLVT tree, +69 ps with
LVT), and hold was +6 and +2 ps before any hold repair.

Stage delays on the module clock path (SS, worst of rise and fall), from
``report_dcalc`` on the SLVT trial:

.. list-table::
   :header-rows: 1

   * - stage
     - delay
   * - ``phy_full_clk`` port buffer (BUFx4, LVT) driving the 31 um to the switch
     - 41 ps
   * - leg gate ``u_clock_switch.u_full_gate`` (AND2x2, SLVT)
     - 18 ps
   * - combining gate ``u_clock_switch.u_combine`` (OR2x2, SLVT)
     - 22 ps
   * - test mux ``u_module_clock_mux.u_mux`` (AO22x2, SLVT)
     - 37 ps

Findings
--------

- The module clock meets its budget with either flavour, with 56 to 66 ps
  left for routed parasitics. LVT tree cells are enough, and the switch and
  test mux stay SLVT.
- The core tree is 29 ps (SLVT) to 46 ps (LVT) over the 150 ps share.
  Moving the core test mux from the pin to the centroid of its flops, in
  SLVT, took 21 ps off (mean 200 to 179 ps, SLVT tree both times). The core domain runs along the north edge and down the middle to
  the release pointer and status registers, and 448 of its sinks sit behind
  the ``flit_data`` clock gate. The excess comes out of the 45 ps margin in
  the plan's 595 ps budget, so the top's tree keeps its 350 ps only if the
  partition's routed tree comes back to about 165 ps.
- The stock tree is large: 619 buffers, 429 balancing loads and 6 delay
  buffers, 176 um2 in all. The tree stage needs larger leaf clusters.

Not checked
-----------

``half_rate``, the fast corner, routed parasitics and the clock-pin slew
limit. The trial database is scratch and feeds no later stage.
