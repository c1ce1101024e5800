wce_link sign-off with views for every mode
===========================================

Run ``route_5`` rebuilt the partition from synthesis for two reasons. The
timing views are now written from constraints of their own
(``constraints/wce_link/views.sdc``), with both legs of the rate switch and
``scan_clk`` live and no generated clock at the test mux, because
``write_timing_model`` stopped at that generated clock and left ``rx_data``,
``rx_valid`` and ``sideband`` without arcs. And the scan-enable repair before
the tree got a fanout limit of 40, to answer the slew miss of ``route_4``.
We ran ``make link-signoff SIGNOFF_FLAGS=--record`` with four threads, and
once more after removing the record row that the first run showed was no
longer needed.

The views now carry what the top needs (fast view, arcs counted by related
pin):

.. list-table::
   :header-rows: 1

   * - pin
     - ``route_4`` views
     - ``route_5`` views
   * - ``rx_data``, ``rx_valid``
     - none
     - setup and hold to ``phy_full_clk``, ``phy_half_clk``, ``scan_clk``
   * - ``sideband``
     - none
     - clock-to-output from the same three
   * - ``scan_in``, ``scan_out``
     - ``core_clk`` only
     - every clock of its chain
   * - ``core_clk`` insertion (SS)
     - 179 to 191 ps
     - 180 to 191 ps

The early run of the top then passed ``constrained`` on all 26 items, and
its pending row for the PHY endpoints was removed.

The fanout limit did not cure the slew. It moved it::

    route_4  fail slew/full_rate/FF: 26 pins over; worst u_deskew.lane_align[8].history[0]$_DFF_P_/SE 0.3354 ns (at most 0.32)
    route_5  fail slew/full_rate/SS: 117 pins over; worst u_deskew.lane_align[5].history[26]$_DFF_P_/SE 0.343 ns (at most 0.32)
             pass slew/full_rate/FF 0 pins over; worst u_deskew.lane_align[5].history[26]$_DFF_P_/SE 0.2193 ns (at most 0.32)

The cause is the estimate that the repair works from. One ``route_4`` branch
(a BUFx24 on 79 SE pins) read 142 ps in the global-route estimate and 335 ps
extracted. Vias and the real wire of a net with many pins are not in the
estimate, so a repair before routing cannot size these branches. The fix is
an ECO stage on the routed database that repairs the scan-enable nets with
extracted parasitics and routes the change. It is not done yet, because it
changes the partition's views, and the top of this session is built on
them. The miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``route_4``
     - ``route_5``
   * - worst setup, functional modes, SS
     - +80.0 ps
     - +74.2 ps
   * - worst hold, all modes, FF
     - +4.3 ps
     - +2.9 ps
   * - module clock latency, skew (SS)
     - 274 ps mean, 25 ps
     - 273 ps mean, 25 ps
   * - ``core_clk`` latency (SS)
     - 175 ps mean
     - 175 ps mean
   * - clock slew at TT
     - 34 ps
     - 34 ps
   * - static IR drop
     - 0.28%
     - 0.28%
   * - power (workload, TT)
     - 11.1 mW
     - 11.1 mW
   * - utilization (own script)
     - 57.5%
     - 57.3%
   * - scan-enable slew misses
     - 26 pins at FF
     - 117 pins at SS
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

The verdict of the second run is SIGNOFF OPEN: 25 checks pass and only
``electrical`` fails, on the pending row. The figures are in
``runs/signoff.csv``. The hold slack at FF is 2.9 ps, under the 4 to 6 ps
that flat timing is said to lose against the block alone, so the flat run of
the top must show whether the partition's own hold holds there.
