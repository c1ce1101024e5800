wce_link runs route_6 and route_7: scan-enable slew and shift hold
==================================================================

Run ``route_5`` signed off open on one item: 117 scan-enable pins read up to
343 ps at SS against the Liberty limit of 320 ps. Runs ``route_6`` and
``route_7`` start again from the placed database of ``route_5`` (same
synthesis, floorplan and placement), four and six threads.

Scan enable
-----------

The enable net is buffered in the tree stage with its case analysis lifted.
Read on the routed ``route_5`` database with its SPEF, the tree below the
enable port had two levels of BUFx16f and then BUFx2 cells, each driving 27
to 40 SE pins::

    net1387 BUFx2_ASAP7_75t_L loads=28 bufs=4 maxslew=306.8
      net1385 BUFx2_ASAP7_75t_L loads=40 bufs=0 maxslew=312.4
      net1306 BUFx2_ASAP7_75t_L loads=39 bufs=1 maxslew=343.0

The repair picks the smallest buffer that meets the limit on its estimated
wires, and a fanout limit of 40 let it hang 40 pins on a BUFx2. The fanout
limit for that repair is now 20 (``flow/wce_link/cts.tcl``): the repair put
in 548 buffers on 97 nets (236 on 64 nets in ``route_5``), and in sign-off
the worst slew of the partition is 235 ps at SS, on a data net, with no pin
over the limit.

PHY inputs in shift
-------------------

At the top, the tester drives the PHY inputs at the mean arrival of
``scan_clk`` over the top's own registers, which the top's placed runs put
about 36 ps (FF) ahead of this partition's registers. The shift repair now
holds those inputs 50 ps early (``set_input_delay -min -50`` on ``rx_data``,
``rx_valid``, ``phy_rst_n`` and ``rate_half``, in
``flow/wce_link/scan_repair.tcl``), so that their delay cells stand beside
the pins inside the partition. That repair put in 1,034 hold cells (451 in
``route_5``). Sign-off's own constraints for the partition are unchanged.

route_6
-------

``SIGNOFF FAIL``: every slew passed, and ``electrical`` failed only because
the pending row for the slew had nothing left to cover. ``slack`` failed on
one path in shift, at every corner::

    fail hold/scan_shift/FF: -0.011693 ns (at least 0), scan_in[2] to u_fifo.u_storage.entry_store[1].entry_data[441]$_DFF_P_/SI; 1 of 9502 endpoints miss

The reference register of the mean arrival sat at 131 ps (FF) and the
first flop of chain 2, behind a FIFO entry's clock gate, at 152 ps; the
shift repair had judged this path on estimated wires, with an 8 ps margin.
Setup at SS was +40.0 ps. The top's run ``route_11`` was built on the views
of this run.

Hold ECO on the extracted wires (route_7)
-----------------------------------------

A stage of its own (``flow/wce_link/eco.tcl``) now follows the detailed
route. It extracts the routed database in a session of its own, reads the
shift constraints as the shift repair does, and puts a delay cell in front
of each scan input pin that misses hold at FF with an 8 ps margin
(``flow/wce_top/hold_fix.tcl``), with every placed cell locked so that only
the new cells move. Then it routes the changed nets again. Two trials
failed first:

- With cells unlocked, legalizing moved the neighbours of the new cells,
  and the route ended with 599 nets broken (``checkConnectivity break``).
- With cells locked but extraction in the same session, 639 nets were
  broken: extraction drops the router's patches from the database in
  memory, as the finish stage already notes. Extraction now runs in a
  separate session.

The stage found hold at -12.0 ps before the ECO, put in 76 and then 2 delay
cells, and routed them with no violation. Sign-off of ``route_7``::

    PASS  electrical   19 of 19 items passed, 202 s
    PASS  slack        57 of 57 items passed, 202 s
    PASS  ir           2 of 2 items passed, 330 s
    PASS  drc          3 of 3 items passed, 426 s
    SIGNOFF PASS wce_link: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off, run ``route_7``)
     - value
   * - setup, functional modes, SS
     - +39.6 ps (``read_pointer[1]`` to ``flit_data[437]``)
   * - hold, every mode and corner
     - +6.7 ps (FF, ``flit_data[243]`` to ``pointer_gray[8]`` SI)
   * - worst slew
     - 235 ps at SS against 320 ps
   * - module clock mean arrival
     - 280.5 ps (SS), port skew 4.9 ps
   * - IR drop
     - 0.256% (VDD), 0.236% (VSS), against 0.5%
   * - power, workload, TT
     - 11.52 mW
   * - cells, utilization (own script)
     - 19,511 cells, 58.88% against 58%
