First placement: the core id strap
==================================

The first placement of the full design at 48 entries (die 329.40 by
55.08 um, 49.8% starting utilization with scan cells counted) reached the
slow corner with ideal clocks, 5% OCV and 32 ps of setup uncertainty at:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - Global placement, no repair
     - -97.4
     - -14,800
   * - Detailed placement with repair
     - -20.0
     - -27.2

Every failing path after repair started at ``strap_core_id``, which fed the
resolver's age compares, the L2 request and the ID register without a flop,
against its 50% input budget. Register-to-register paths had about +40 ps.
The strap is now registered at the block edge like every other mesh input,
so the logic behind it gets the whole period. The next placement (the first
run of the clock-tree record) had +69.1 ps at detailed placement.
