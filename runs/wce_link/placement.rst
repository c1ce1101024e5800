wce_link placement at the slow corner
=====================================

The partition runs through ``make link-place``: ORFS synthesis, then our own
stages for the floorplan, taps, power grid, scan flops, global placement,
scan chains and detailed placement with setup repair. Every figure below is
at SS (0.63 V, 100 C) with SDFH scan flops, 5% derates, the modes' setup
uncertainty and ideal clocks, on placement parasitics. Four threads.

First run: pins ignored
-----------------------

The first placement used ``global_placement -skip_io``, which places the
cells without the nets to the ports. The placer then had nothing pulling the
input registers south or the FIFO output registers north, and the picture
showed the receive pipeline in the west half and the FIFO in the east half.
From the global placement report::

    Startpoint: u_fifo.u_read.read_pointer[1]$_SDFFE_PN0P_
    Endpoint: u_fifo.u_read.head_seq[2]$_SDFFE_PN0P_
                                -529.3   slack (VIOLATED)

We removed ``-skip_io``, since the pins are placed at the floorplan and
must steer the placer. Setup repair then had nothing left to do. The first
run also had the first outline, with the core inset by 1.08 um.

.. list-table::
   :header-rows: 1

   * - figure
     - with ``-skip_io``
     - without
   * - centroid of ``u_input`` flops (x, y)
     - 13.0, 31.2 um
     - 44.6, 3.6 um
   * - centroid of the ``flit_data`` registers
     - 64.4, 32.9 um
     - 44.0, 52.8 um
   * - centroid of the FIFO storage
     - 62.7, 32.8 um
     - 43.8, 46.8 um
   * - worst setup slack after global placement
     - -520 ps
     - +121.5 ps
   * - worst setup slack after setup repair
     - +7 ps
     - +121.5 ps
   * - cell area
     - 2,810 um2
     - 2,764 um2

Placed results
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup slack
     - TNS
     - worst hold slack (ideal clocks)
   * - ``full_rate``
     - +121.5 ps
     - 0
     - +37.9 ps
   * - ``half_rate``
     - +121.5 ps
     - 0
     - +37.9 ps
   * - ``scan_shift``
     - +4,186 ps
     - 0
     - +6.2 ps

The placed partition has 15,673 cells (taps and end caps aside) with
2,764 um2, 52.8% of the core with the taps, and 8.1% SLVT cells. The switch
and the module test mux sit at the centroid of the 4,150 module-domain flops
(46.4, 32.0 um) in SLVT, and the core test mux at the centroid of the 636
core-domain flops (44.0, 49.0 um). The chains hold 1,378, 1,378 and 1,376
module-domain flops (strips from west to east) and 581 core-domain flops.

Worst paths in ``full_rate``
----------------------------

- ``flit_read`` to ``u_fifo.u_read.head_seq``, +121.5 ps. The 500 ps input
  budget leaves 319 ps inside: the port buffer, ``read_accept`` with
  ``head_valid`` (fanout 7), ``load_head`` and a buffer to 25 loads.
- ``u_fifo.u_read.read_pointer[1]`` to ``u_fifo.u_read.flit_data[19]``,
  +270.9 ps. The two low pointer bits select the 4:1 head mux of all 460
  bits through four buffer levels (fanouts 62, 73, 34 and 48), 438 ps of the
  675 ps.
- ``u_crc.term_first`` to ``u_crc.crc_good``, +400.5 ps, the worst path
  inside the module clock.
- ``rx_data`` to ``u_input``, +482 ps against the 400 ps budget.

No RTL change is needed for placed timing. The head mux select is the one
path whose margin a skewed core tree could take away. If it does,
``wce_link_fifo_read`` can register a one-hot copy of the read select for
each quarter of the head entry, which removes two of the four buffer levels.

Open supply pins
----------------

The first placed databases had 9,704 supply pins on no net: the rebuilt
scan flops and every buffer added after the power grid. ``global_connect``
had run only in the grid stage. Each stage that adds or rebuilds cells now
ends with ``connect_supplies``, which connects them by the grid's rules and
stops the stage if a pin stays open. The placed database now has none.

Flow checks
-----------

Each check of the flow was run once on a bad input and stopped there:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - every port in the pin plan (floorplan)
     - ``link_up`` left out of the north list
     - ``pin plan names 685 of 686 ports``
   * - every scan flop on a chain (stitch)
     - core-domain flops left out
     - ``scan: 4132 module and 0 core flops, of 4713 scan flops``
   * - no open supply pin (``connect_supplies``)
     - the tap database, before the grid's rules exist
     - ``32838 supply pins are not connected``
   * - every stage input present (``stage.sh``)
     - a missing file
     - ``input ... is missing``, exit 1

Touching every input without changing it left all twelve stages in place,
and a clean rebuild gave the same figures.

Sign-off early check
--------------------

``signoff run build/wce_link/draft.toml --early
build/wce_link/3_3_detail_place.odb`` passes lock, placement (taps),
constrained, exceptions and sdc. With ``signoff/wce_link.toml`` the sdc
check fails, because that file gives no driver and load for the clock,
reset, asynchronous and scan ports, and no port budgets in ``scan_shift``::

    fail driver/full_rate: core_clk, core_rst_n, phy_full_clk and 4 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail input_delay/scan_shift: core_rst_n, flit_read, phy_rst_n and 146 more: no [[timing.port]] gives input_ns (the SDC has [0, 5] ns as written at SS)

Not checked
-----------

- Hold: the clocks are ideal, so the hold figures only show that no path is
  shorter than the flops' hold time.
- In ``scan_shift`` the FIFO storage and the ``flit_data`` registers sit
  behind clock gates with the test enable held at 1, which OpenSTA treats as
  passing no edge. Our reports leave those 2,240 flops and the scan inputs
  they feed untimed (2,692 endpoints), while the sign-off timing times them.
- Routing, the clock tree and the fast corner.

The layout picture is ``build/wce_link/wce_link_placed.png`` (module-domain
flops red, FIFO storage green, core-domain flops orange, switch and test
muxes purple, other cells grey, taps blue).
