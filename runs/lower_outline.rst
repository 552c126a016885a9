Lower outline: first builds
===========================

Release 1.5 lays release 1.4's netlist out in the next die's strip of
337.068 by 50.760 um. Before the first build the horizontal demand beside
the macro rows was read from both of release 1.4's global routes
(``scripts/band_tracks.tcl`` on ``build/spare/base/9_global_route.odb`` and
``build/spare/eco/4_repair.odb``), which kept the macro row centred
(*Flurries-CDU specification*, section Derivative in a lower outline). The
builds below then ran from the same netlist and flow up to global route, and
differ only in the setting named. Setup is the flow's estimate at SS after
global route, hold at FF. Overflow is the global router's total, and the
column is the count of congested gcells at x 157 to 159 um, the west edge of
the L2 register band.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 10 10 10 20

   * - Build
     - Setting
     - Overflow (tracks)
     - Congested gcells, in the column
     - Setup (ps)
     - Hold (ps)
     - Revision's global route on it
   * - A
     - as planned, clusters on the grid
     - 85
     - 79, 45
     - -8.3
     - +13.7
     - 58 tracks, 50 in the south band at x 245 to 254 um, L2 setup -16.5 ps
   * - B
     - sites kept 4 um clear of the band's west edge (c16, c17 at x 152 um)
     - 116
     - 110, 61
     - -12.8
     - +13.4
     - not run
   * - C
     - band's first 3 um at 40% density in global placement
     - 227
     - 201, 38
     - -29.9
     - +11.6
     - not run
   * - D
     - band's first 6 um at 50%
     - 45
     - 44, 3
     - +1.0
     - +6.8
     - 23 tracks, 15 in the south band, L2 setup -0.3 ps
   * - E
     - band's first 10 um at 45%
     - 173
     - 157, 50
     - -1.6
     - +9.4
     - not run
   * - F
     - D with the macro row one row north
     - 456
     - 380, 0
     - +0.1
     - +14.3
     - 141 tracks in the south band, L2 setup +13.7 ps

With and without clusters at the band's edge (A and B), the column stayed
congested, and moving the clusters made it worse, so the clusters stay on
the grid. In A's placement 93 of the 243 L2 registers stood in the band's
first um, drawn there by the base's L2 pins to the west, and the congested
gcells carried their wires with those of ``snp1_*``, which cross the column
from the snoop pins east of it. A density limit over the edge during global
placement spread the registers over the band in C, D and E (55 of 243 in the
first um in D, 37 in C, 43 in E), but only D cleared the column, so the
route's outcome also rests on the draw of the placement. F gave the south
band one more row for the revision's L2 wires under bank 1, and moved the
base's congestion to bank 0's east end (x 80 to 110 um) and x 170 um.

The revision's global route on A ended with 58 tracks of overflow, where
release 1.4's revision had none at the same stage. The band check gave A's
revision 15.1% of the south band's tracks free at x 251 um, against 23.0%
on the base. On D it ended with 23 tracks.

Build D's settings were kept (``L2_BAND_EDGE='6 50'`` in
``lower/lower.mk``), and the base was built again under ``build/lower`` from
them, equal to D up to detailed placement. Its detailed route had no
violation, with setup at +25.1 ps and hold at +13.7 ps in the flow's
extraction.
