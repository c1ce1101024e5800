wce_top placement at the slow corner
====================================

``make top-place`` runs the top from synthesis through the floorplan,
taps, power grid, pins, scan flops, global placement with the merge fences,
the top's four scan chains and detailed placement with setup repair, then
reports each mode. Every figure is at SS (0.63 V, 100 C) with ``SDFHx1``
scan flops, 5% derates on cells and nets and 10% on the register files, the
modes' setup uncertainty, ideal clocks and placement parasitics, four
threads. The partitions are their placed views from ``make link-views``,
written before the partition's tree, so all figures are estimates.

Placed results
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup slack
     - TNS
     - worst hold slack (ideal clocks)
   * - ``full_rate``
     - +189.4 ps
     - 0
     - -28.8 ps
   * - ``half_rate``
     - +189.4 ps
     - 0
     - -28.8 ps
   * - ``scan_shift``
     - +3,935.3 ps
     - 0
     - -28.8 ps

The two functional modes agree because no PHY path is timed yet (below)
and the core paths are the same in both. The placed top holds 23,209 cells
and 3,448 um2 beside the partitions and macros (3,550 um2 with taps), 9.2%
of them SLVT. Synthesis gave 23,540 cells (2,071 of them ABC buffers, which
the floorplan stage removes) and all 4,761 flops became scan flops. The
chains 16 to 19 hold 1,191, 1,191, 1,191 and 1,188 flops in four strips
from west to east. The root of the core tree, ``u_core_clock_mux``, sits at
the centroid of its 4,795 loads (179.7, 91.8 um), 28 um south of the
``core_clk`` pin.

Worst paths
-----------

The worst core paths run from ``rel_ptr_plus1`` through the release
decision to the read enable and address of the register files, which the
window reads in every cycle. The macros at both ends of the row are the
farthest::

    Startpoint: u_release_control.rel_ptr_plus1[1]$_SDFFE_PN0P_
    60   50.4   77.9   65.6  170.3 ^ place4672/Y (BUFx10_ASAP7_75t_L)
     4   17.9   78.7   60.3  643.0 v _39210_/Y (OA21x2_ASAP7_75t_SL)
     2   19.4   70.1   67.1  710.2 v place3528/Y (BUFx3_ASAP7_75t_L)
                67.3   20.5  730.6 v u_window.gen_slice[6].u_slice.u_bank1.u_macro/ren_in
                             189.4   slack (MET)

About 400 ps of the 731 ps is the release decision, and the rest is the
fan-out to 14 macros over 187 um. All five worst core paths are of this
kind. In the placement before (route 5 of the global route record) the next
one ran from ``u_config.status_select[1]`` into the status register
(+188 ps), where the select's buffer tree to the 64 bits of the 8:1 status
mux took 440 ps::

     6   20.0  253.7  160.2  160.2 ^ u_config.status_select[1]$_SDFFE_PN0P_/QN
    30   21.9  138.9  110.0  438.8 ^ place5017/Y (BUFx2_ASAP7_75t_L)
                15.8    0.0  758.4 v u_status.status[34]$_SDFF_PN0_/D
                             188.1   slack (MET)

No RTL change is needed for setup at placement. The read address path is
the one to watch at the tree, because the macros' clock arrival will differ
from the release control's, and it has no register to spare: the read of
slot ``rel_ptr + release`` is part of the one-cycle loop. The status path
would gain most of its fan-out tree back from a copy of ``status_select``
for each 16 bits of the word, should it tighten.

In ``scan_shift`` the worst path is ``core_rst_n`` (5 ns tester budget)
into the synchronous reset of the boundary registers of ``u_link1``,
+3,935 ps.

The worst hold slack comes from the partitions' ``flit_data`` into the merge
registers, where the view gives a minimum clock-to-output of -129 ps
against ideal clocks. Hold is repaired after the tree, on views with the
partition's tree.

PHY ports are not timed
-----------------------

The partition views hold no arcs for ``rx_data``, ``rx_valid`` and
``sideband`` (only 515 clock-to-output and 27 setup and hold arcs on
``core_clk``, and the switch's two falling-edge setups on each word clock).
The 64 ``mN_sideband`` outputs are therefore unconstrained endpoints, and
the ``mN_rx_*`` inputs reach no check. The cause is the generated clock
``phy_full_mux`` at the test mux output in the partition's SDC:
``write_timing_model`` writes no arcs for registers on it. From the same
placed partition, with the generated clock left out (``phy_full`` then
reaches the registers through the mux), a scratch view had 129 hold and
131 setup arcs and 16 clock-to-output arcs on ``phy_full_clk``. With the
switch's case analysis left out as well and the two word clocks physically
exclusive, the view had the same set on ``phy_half_clk`` too, which is what
one view must hold for both functional modes.

With that scratch view the top's rx setup slack read +181 ps in
``full_rate``. In ``half_rate`` the arcs through the stopped full leg read
-219 ps, since they see a 1 ns window for an 800 ps budget, so the
``half_rate`` SDC gives them the half period (two full-rate cycles) and
they repeat the half-leg check (+781 ps). The sideband hold read -219 ps in
both modes, because that view has no tree while the virtual clocks carried
the partition's 310 ps budget. It will hold once the views carry the tree.

The virtual clocks now carry the partition's measured mean module-clock
arrival, from its routed database and SPEF, one session a corner:

.. list-table::
   :header-rows: 1

   * - corner
     - ``phy_full_mux``
     - ``phy_half_mux``
     - ``core_clk``
   * - SS
     - 271 ps
     - 271 ps
     - 174 ps
   * - TT
     - 204 ps
     - 205 ps
     - 131 ps
   * - FF
     - 168 ps
     - 168 ps
     - 108 ps

The routed partition's views (``build/wce_link/final_views``) still lack
the PHY arcs, so these figures wait for views that carry them.

Early sign-off run
------------------

``signoff run signoff/wce_top.toml --early build/wce_top/3_3_detail_place.odb``
fails on three counts, none of them in the top's placement:

- ``constrained``: the 64 sideband endpoints above.
- ``exceptions``: the four ``half_rate`` multicycles of the stopped leg
  match no path, for the same reason.
- ``sdc``: the top's configuration has no ``[[timing.port]]`` entry that
  gives the ports' driver and load, nor the ``scan_shift`` budgets. The SDC
  uses ``BUFx4_ASAP7_75t_R``, 10 fF and 0 to 5 ns on every port in shift.

A draft configuration under ``build/wce_top/`` with those entries and the
scratch view passes ``constrained``, ``exceptions`` and ``sdc`` except the
derate item, which fails there only because the draft names the slow view
for all three corners. It notes that the multicycles need a proof or an
assertion of the project.

Not done
--------

- Clock tree, hold repair and routing.
- PHY port timing, until the partition views carry those arcs.
- Timing at the fast corner: the flow loads the slow corner alone.
