wce_link routing, GDS and sign-off
==================================

The partition runs from its placed database through ``make link-gds``:
the clock trees, hold repair in the functional and the shift mode, global
route with repair on routed wires, detailed route, fill and the final
database, and the GDS. ``make link-signoff`` then runs the sign-off
command on the whole partition. Signal routing uses M2 to M6, clock nets
M4 to M6. All runs used four threads.

First routed run
----------------

Global route had no overflow (20% of the M2 to M6 resources in use) and
detailed route ended clean after seven iterations (5,752 markers after the
first, 541, 331, 9, 1, 1, 0) in 23 minutes. The sign-off run passed every
layout, deck and functional-mode timing check, and failed the shift mode::

    fail removal/scan_shift/SS: -0.041163 ns (at least 0), core_rst_n to u_core_reset_sync.stage1$_DFF_PN0_/RESETN; 4 of 4 endpoints miss, by 0.1471 ns in all
    fail hold/scan_shift/SS: -0.022427 ns (at least 0), rx_data[111] to u_input.word[111]$_DFF_P_/D; 133 of 9502 endpoints miss, by 2.156 ns in all

In ``scan_shift`` the tester drives every input at the mean arrival of
``scan_clk`` with no minimum delay. The input registers and the four
reset synchronizer flops are clocked earlier than that mean, so their port
paths need delay that the functional modes never ask for (there the
``rx_data`` minimum is 40 ps and the resets are asynchronous). The flow
repaired hold in ``full_rate`` only. A new stage
(``flow/wce_link/scan_repair.tcl``) now reads the shift constraints after
the tree and repairs hold with the same 8 ps margin. It inserted 393
buffers for 137 endpoints.

The same run also failed ``crossings``, because the configuration listed
none. We added five entries: the two resets, the Gray pointers and
counters with the link-up level as synchronizers, the FIFO words as
qualified data, and the clock switch's leg requests as ``other`` with
their reason. Each request of the switch combines ``rate_half`` and
``phy_rst_n`` with the other leg's enable, which the synchronizer scheme
does not allow in a first stage. The half-leg enable is held by case
analysis in both functional modes, so its crossing into ``core_clk``
(``u_status.u_rate_sync``) is not searched by the check.

Chain heads behind clock gates
------------------------------

In the second routed run, with the shift repair, the removal misses and
the input hold misses were gone and three endpoints were left::

    fail hold/scan_shift/SS: -0.020767 ns (at least 0), scan_in[0] to u_fifo.u_storage.entry_store[0].entry_data[191]$_DFF_P_/SI; 3 of 9502 endpoints miss, by 0.0368 ns in all

Chains 0 to 2 start on a FIFO entry, behind a clock gate whose test enable
is ``scan_en``. With ``scan_en`` held at 1 OpenSTA passes no edge through
the gate, so the repair session had not timed these flops at all, while
sign-off does. The shift repair now moves the case analysis from the port
to the scan flops' own ``SE`` pins, which keeps the gates live and times
the gated flops. In the third routed run the same repair found 141
endpoints (137 before) and inserted 398 buffers.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - first routed run
     - shift repair
     - shift repair, gates live
   * - worst shift hold, SS
     - -22 ps
     - -21 ps
     - +10.2 ps
   * - worst shift hold, FF
     - -24 ps
     - -16 ps
     - -2.0 ps
   * - worst shift removal, SS
     - -41 ps
     - met
     - met
   * - worst hold in ``full_rate``, FF
     - +4.8 ps
     - +5.1 ps
     - +5.1 ps
   * - worst setup in ``full_rate``, SS
     - +82.7 ps
     - +77.3 ps
     - +80.7 ps
   * - cell area
     - 2,981 um2
     - 3,010 um2
     - 3,010 um2
   * - utilization with taps
     - 56.9%
     - 57.4%
     - 57.4%

The last miss is one chain head, -2.0 ps at FF. The shift repair read
the constraints while ``scan_en`` still held the gates, so ``at_mean_arrival``
picked its reference register from the ungated flops alone, and the port
budgets counted from a point about 6 ps later than sign-off's. On that
endpoint the repair session saw +14.6 ps where a session with live gates
sees +8.4 ps. The repair now reads a run-time copy of the shift
constraints (``build/wce_link/scan_shift_gates_live.sdc``) in which the
case analysis sits on the scan flops' ``SE`` pins from the first line. On
the same tree it found 142 endpoints and inserted 431 buffers. That copy
has not yet been routed or signed off.

Results
-------

Figures of the last run, at SS unless a corner is named. Setup and hold
are sign-off's, from extracted parasitics with 5% derates.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area
     - utilization
     - other
   * - tree (``4_1_cts``)
     - 16,040
     - 2,851 um2
     - 54.4%
     - 259 clock buffers, 38 loads, 6 delay buffers, 64 scan enable buffers
   * - functional repair (``4_2_cts_repair``)
     - 17,782
     - 2,978 um2
     - 56.8%
     - 1,742 hold buffers
   * - shift repair (``4_3_scan_repair``)
     - 18,180
     - 3,007 um2
     - 57.4%
     - 398 hold buffers
   * - global route (``5_1_global_route``)
     - 18,220
     - 3,010 um2
     - 57.4%
     - no overflow, 40 hold buffers
   * - detailed route (``5_2_detail_route``)
     -
     -
     -
     - clean after five iterations (5,907, 458, 274, 2, 0 markers), 21 minutes
   * - final (``final.odb``)
     -
     -
     -
     - 81,059 fillers, 75,834 um of signal wire, 165,766 vias

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - ``full_rate``
     - +80.7 ps
     - +269.1 ps
     - +19.4 ps
     - +5.1 ps
   * - ``half_rate``
     - +80.7 ps
     - +269.1 ps
     - +19.4 ps
     - +5.1 ps
   * - ``scan_shift``
     - +4,060 ps
     - +4,370 ps
     - +10.2 ps
     - -2.0 ps

.. list-table::
   :header-rows: 1

   * - clock (routed, SS)
     - budget
     - min
     - mean
     - max
     - skew
   * - ``phy_full_mux``
     - 350 ps, skew 80 ps
     - 262 ps
     - 271 ps
     - 286 ps
     - 24 ps
   * - ``phy_half_mux``
     - 350 ps, skew 80 ps
     - 262 ps
     - 271 ps
     - 285 ps
     - 24 ps
   * - ``core_clk``
     - about 150 ps
     - 167 ps
     - 174 ps
     - 181 ps
     - 14 ps

The module clock meets its budget in both functional modes (at FF the
mean is 169 ps). The core tree is 24 ps over its share of the 595 ps,
which the top's tree must absorb. The worst register clock pin sees 40 ps of
slew at TT against the 60 ps limit.

Utilization is 57.4% of the core with the taps, under the 58% target.
Cells and taps fill 3,036 um2, so 58% needs a core about
52 um2 smaller. Four rows fewer (die 90.072 x 59.400 um, still
3:2 to within 1.2%) would give 58.5%. We kept the outline for
this run, because the top's floorplan and pin plan are built on it and a
new outline means a new placement.

Not checked
-----------

- ``u_status.u_rate_sync`` (the half-leg enable into ``core_clk``) is not
  searched by the crossing check, because the enable is held by case
  analysis in both functional modes.
- The ``rate_half`` handshake of the clock switch is listed as ``other``
  and taken on its reason alone.
- Our own reports in ``scan_shift`` time only the 2,546 ungated flops,
  because the clock gates pass no edge with ``scan_en`` held at 1. The
  sign-off timing times all of them.
- The routed views in ``build/wce_link/final_views`` come from this
  layout and are not yet read by the top.
- These runs start from the placed database of the first placement. The
  placement stages have since changed (each scan output on its own net,
  routing layers set before placement), so chains 0 to 2 of this layout
  end on no port. The next ``make link-signoff`` rebuilds from placement.
