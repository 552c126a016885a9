Clock tree and routing
======================

These runs took the full design from detailed placement to a routed, filled
layout. Setup is at the slow corner and hold at the fast corner, from
estimated parasitics up to global routing and from the layout's own
extraction after detailed routing. Paths through the directory macros rest
on its typical-only view and are estimates.

Unbalanced gated subtrees
-------------------------

The first complete tree had 300 ps of skew. The tree builder builds each
listed net on its own, so the eight tap nets and the 208 gated nets were
never balanced against each other. The clock-tree script now builds the
gated subtrees first and the tap subtrees after them, pads early taps with
buffers ahead of their subtrees, gives every clock gate one BUFx12f beside
it and moves each gate to the centre of its loads. A BUFx4f at a gate had
driven 110 ps into a distant subtree.

Reset budget after the tree
---------------------------

After the tree, ``rst_mesh_n`` missed its one-period bound by 90 ps::

  u_rst_mesh.stage$_DFF_P_/D (DFFHQNx3_ASAP7_75t_R) 1057.47 1147.21  -89.74 (VIOLATED)

Its input delay counted from the mean register arrival through a reference
pin, which adds the tree's 570 ps to the launch, while the
``set_max_delay -ignore_clock_latency`` bound leaves it out of the capture.
The reset budgets now count from the ideal clock edge.

Horizontal congestion and hold at the pins
------------------------------------------

Global routing first overflowed by 965 tracks, all on the horizontal layers
of the 6:1 strip (M2 407, M4 384, M6 170) while M5 and M7 stood at 20% and
17%. Layer adjustments of 0.4, 0.3 and 0.2 above M3, half-density limits in
the macro channels reaching 4 um past the macro row, and one more full route
after the incremental repair brought it to a few tracks over the macros,
where M6 is the only horizontal layer. Detailed routing then ended with no
violation in every run.

Sign-off's hold was 1 ps on ``scan_in[8]`` into a chain's first flop, against
9.6 ps in the flow's own extraction. Input ports that meet logic now get a
buffer at global placement, the hold margin rose from 10 to 20 ps, and the
routed layout is repaired once more on its own extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup (ps)
     - Hold (ps)
     - Overflow
     - Router
     - Area (um2)
   * - 2
     - routed, extracted
     - +53.7
     - +3.4
     - 89
     - 0
     - 9,795
   * - 5
     - routed, extracted
     - +36.4
     - +17.5
     - 28
     - 0
     - 9,893
   * - 6
     - routed, extracted
     - +58.5
     - +16.0
     - 58
     - 0
     - 10,450
   * - 10
     - routed, repaired
     - +61.7
     - +20.5
     - 6
     - 0
     - 10,497
   * - 11
     - routed, repaired
     - +45.5
     - +21.5
     - 7
     - 0
     - 10,421

Run 6 was at 52 entries. On run 10 the tree had three trunk repeaters,
eight taps 41.8 um apart, register arrivals within 44 ps and a worst clock
slew of 45.1 ps; repair added 5,299 hold buffers after the tree, 748 at
global routing and 1,059 on the routed layout. The global-routing overflow
left in runs 10 and 11 sits on edges that still have free tracks, and is not
the zero that detailed routing should start from.
