Partition run route_8
=====================

Run ``route_8`` repeats the partition from its hold ECO stage (``5_3_eco``)
on the routed database of ``route_7``, with the ECO round that both levels
now share (``flow/eco/eco_round.tcl``). Every stage before it kept its
database, because its inputs were unchanged.

The round found the same scan inputs short of hold at FF and put in the same
number of delay cells::

    hold by load pin: round 1 put in 76 delay cells
    hold by load pin: round 2 put in 2 delay cells
    eco: 78 new or resized cells, 153 nets without wires, route changed

The route of the changed nets finished without violation and without a pin
lacking access points, so the new retry of the shared round did not come
into play. Sign-off::

    SIGNOFF PASS wce_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_7``
     - ``route_8``
   * - setup, SS
     - +39.6 ps
     - +39.4 ps
   * - hold, FF
     - +6.7 ps
     - +6.5 ps
   * - cells, cell area
     - 19,511, 3,086.5 um2
     - 19,511, 3,086.5 um2
   * - die area (goal at most 5,550 um2)
     - 5,447.6 um2
     - 5,447.6 um2
   * - module clock mean arrival, SS / TT / FF
     - 280.5 / 211.6 / 174.5 ps
     - 280.5 / 211.6 / 174.5 ps

The module clock arrivals are the figures that the top's PHY budgets take
as the virtual clocks' source latency. The top's constraints had carried
271, 204 and 168 ps from an early partition run, and now carry these.
