Floorplan revision on the frozen layout
=======================================

The revision moves the 196 L2 pins from x 65.5 to 84.2 um on the south edge
to x 252.9 to 271.6 um, at the western end of the eastern quarter, in the same
order, layer (M5) and pitch (0.096 um). It was built by ``make eco`` on the
routed database of the frozen design (commit cbc607a), before the base was
rebuilt with its L2 registers mid-strip. Timing is at SS for setup and FF for
hold, with the revision's functional constraints (snoop budgets at 55%).

Trial at global route
---------------------

The base placement keeps the L2 registers and the request skid buffer at x
47 to 112 um, not mid-strip. Of the 196 pins, 147 carry a live connection
(49 fill data bits are unread), and each connection runs 162 to 227 um from
its new pin to its cell (190 um median).

The first trial kept the hold buffers of the base and put a BUFx4 (RVT) every
60 um. It missed by 230.8 ps, with 184 tracks of overflow in the south band.
Three causes were read from the paths and the congestion report:

* Hold repair had strung five to seven buffers between each old pin and its
  register, worth 230 ps at SS on ``l2_fill_data[45]``, and an HB1xp67 delay
  cell drove the new wire of ``l2_req_data[86]`` at 343 ps of slew. Every
  buffer and inverter pair that a connection alone passes through is now
  taken out, an inverter at its pin end is moved beside the cell that drives
  it or that it drives, and hold is repaired again on the new wiring.
* A BUFx4 (RVT) took 90 to 100 ps a stage. A BUFx12f (LVT) drives 30 fF in
  40 ps, and with the kit's wire values its best spacing is about 130 um. The
  repeaters are now BUFx12f (LVT) at up to 100 um, the first beside the pin
  of an input or the driving cell of an output.
* Between the macro rows (x 125 to 245 um), the snoop and MSHR wiring leaves
  3 to 6 tracks per gcell edge in the south band, and the overflow lay there.
  That part of the strip has no macros, so the repeaters there now take
  lanes over the core's whole height.

.. list-table::
   :header-rows: 1

   * - Trial step
     - South band overflow (tracks)
     - Worst L2 setup (ps)
     - Worst other L2 path (ps)
   * - BUFx4 (RVT) every 60 um, hold strings kept
     - 184
     - -230.8
     - -147.0
   * - hold strings removed
     - 118
     - -217.0
     - -145.6
   * - BUFx12f (LVT) at up to 100 um
     - 63
     - -52.1
     - +103.4
   * - lanes over the core's height between the macro rows
     - 0
     - -52.8
     - +123.1
   * - buffers, inverter pairs and the port buffer of ``l2_req_ready`` taken out, pin-end inverters moved
     - 0
     - +11.3
     - +110.7

The last step is the trial as ``make eco-trial`` builds it::

  south band overflow: 0 tracks on 0 gcell edges
  l2 ports: 147 ports timed, worst setup slack 11.3 ps, registers at x 47.3 to 111.8 um
  trial: south band overflow 0 tracks, worst l2 setup slack 11.3 ps, criterion not met

Every L2 data path keeps at least 110.7 ps, but ``l2_req_ready`` keeps only
11.3 ps. It reaches the request skid buffer (x 103 to 112 um) through about
320 ps of logic (an OR2x6, a hold buffer, an OR2x2, two inverters, a buffer
with a fanout of 24 and an AO32), which leaves its wire about 100 ps. Two
repeaters over 190 um take 90 ps, so no repeater plan meets 100 ps of slack
from the base placement. The criterion of review row E1 is not met, and the
base floorplan must place the L2 registers, the request skid buffer among
them, near the middle of the strip.

The picture, drawn by ``make eco-trial``, is OpenROAD's heat map of the
south band after it routed the same nets around the base's wiring. Its router
found no overflow either.

.. image:: ../doc/images/eco_trial_congestion.png
   :alt: Routing use of the south band, west to east, highest between the
         macro rows

Revision on the frozen base
---------------------------

The revision was finished on the same base. Repair at global route was held
to the cells on the L2 connections. It swapped 31 cells of the base to a
faster Vt, sized 2 of its hold buffers, changed 9 of the new repeaters and
added 2 buffers for slew. Its update of the global route, which reroutes the
repaired nets against the loaded routes of all others, reported 6 tracks of
overflow in the south band on edges with free tracks. Overflow is judged on
the route of the trial, which starts from the base's wiring alone. Detailed
routing took 5 s and ended with no violation and no antenna violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route, after repair
     - Routed, flow's extraction
     - Routed, sign-off
   * - Setup WNS, SS (ps)
     - +21.1
     - +50.2
     - +53.2
   * - Worst L2 setup, SS (ps)
     - +34.8
     - +52.2
     - +56.8
   * - Hold, FF (ps)
     - +17.4
     - +18.2
     - +17.4
   * - TNS (ps)
     - 0
     - 0
     - 0

The worst setup path after routing starts at ``snp1_addr[3]``, under the new
snoop budget, and ``l2_req_ready`` follows it by 4 ps. Against the 67,490
instances of the base, 344 were added (342 repeaters and 2 buffers for
slew), 39 inverters moved, 33 cells were sized or swapped in Vt, and 279
buffers and one inverter pair were removed, so 0.57% were added or moved. No
clock cell changed, every register keeps its clock net, and SLVT cells are
7.8% of all cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (s)
   * - pins
     - 4.4
   * - repeaters
     - 1.7
   * - global route and trial report
     - 7.3
   * - repair
     - 15.5
   * - detailed route and extraction
     - 13.9
   * - fill, DEF, netlist and SPEF
     - 9.7
   * - GDS
     - 14.5

Sign-off's frozen, electrical, slack, clocks, equiv, structure, routing and
placement checks passed on the revision in one partial run. The rest of
sign-off was not run (among them rtl, crossings, drc, lvs, ir and sdc). The
router moved the wires of 70 of the 2,502 clock nets beside the new routes,
by up to 0.38 um of length, while the clock cells stayed as they were.
