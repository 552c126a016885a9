Release 1.4
===========

Release 1.4 is commit a8563bd. It lays release 1.3 out again with 38
clusters of spare cells and a revision field of tie cells in its base
layers, and qualifies the metal-only ECO path on it with one change of a late
fix's size. Function, ports, pins, outline, both bins and the floorplan
revision are release 1.3's. The base (``cdu_r14``, ``cdu_r14_5600``) is a
synthesis at 0.9375 ns of release 1.3's RTL with the revision field patch,
laid out with release 1.3's settings inside its outline and pins, and the
revision (``cdu_eco_r14``, ``cdu_eco_r14_5600``) is the same floorplan ECO
on it. The qualification (``cdu_metal_trial``) is not released.

Releases 1.0 to 1.3 stay buildable with ``make signoff RELEASE=1.0`` to
``1.3``. The stitching and global placement scripts changed
for the spares, so the global placement of ``build/flow``, ``build/r12`` and
``build/grade/base`` ran again: each wrote a database equal byte for byte to
the one before, so no later stage ran, and the eight DEFs of releases 1.0 to
1.3 kept their sha256 (efb30cae..., a77b03c7..., bcded629..., 667ef190...,
001c3be9..., 7eb415da..., 42fed2c7... and a7c951d5...).

Placement of the spares
-----------------------

The spare stage was tried on release 1.3's netlist in a folder of its own
before the first build, up to global route.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Try
     - Change
     - Result
   * - 1
     - 42 clusters placed after global placement with status PLACED, for the legalizer
     - Placed, 0.98% of the cells, but the legalizer spread the clusters: spare flops moved up to 11.2 um from their clusters, and one cluster spanned 10 um in y.
   * - 2
     - Spares FIRM on legal sites clear of taps and macros
     - Detailed placement stopped (DPL-0033): 70 spare cells of the middle band stood under the macro channels' density limits.
   * - 3
     - The channels' limits kept clear as well
     - Four middle-band sites in the macro rows left out, 38 clusters and 532 cells, every cell within 21.6 um of a cluster. Clock tree, repair and global route as on release 1.3 (setup at the global route's estimate -26.2 ps against -26.3 ps, overflow 7 tracks against 11), and sign-off's structure, equivalence, placement and crossing checks passed with the spares in the netlist.

Base and revision
-----------------

The first build of release 1.4 was kept. Its synthesis has 50,795 cells
(release 1.3: 51,326) and 5.0% SLVT, with the eight tie cells of the revision
field kept on their named nets. The placement put 540 spare cells, 0.88% of
the 61,044 standard cells, in 38 clusters of 14 and 8 revision partners.
Three clusters nearest a ``clk_fabric`` register took a fabric flop.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Note
   * - Clock tree repair (placement estimate, 10 ps setup margin)
     - -10.0
     - +12.8
     - spread 45.6 ps after balancing, slew 57.5 ps
   * - Global route
     - -7.5
     - +10.6
     - overflow 56 tracks on 53 gcell edges
   * - Detailed route (the flow's extraction)
     - +20.5
     - +10.4
     - no violation
   * - Sign-off
     - +22.7
     - +10.7
     - every timing check passed

Of the 46 congested gcells that the global route reports, 45 lie in one
column at x 157 to 158 um, from the south edge to y 27 um. That is the west
edge of the band that holds the L2 registers (x 158.5 to 178.5 um), where
release 1.3 had 3 of its 11, and clusters c16 and c17 stand against it
(x 154.7 to 159.9 um, at y 10 and 28 um), which takes two rows from the cells
that crowd that edge. This reading rests on the positions alone. The edges
keep free tracks on other layers, and the detailed router cleared them. A build with the clusters held
clear of the band's edges was not made, because this one met every target
and the qualification's change list names its nets.

The revision on this base added or moved 310 instances, 0.49% of the base's
63,665, and moved, resized or used no spare: the spare cells' lines of the
two DEFs are equal.

Qualification
-------------

``make metal-trial`` applied ``eco/metal/changes.txt`` to the routed base in
35 seconds: the change in 0.9 s, the routing of the touched nets in 5.8 s,
the outputs in 6.5 s and the GDS in 12 s. The first list took the new
register's data input from one spare inverter. The flow's extraction then
read hold at FF on the path from ``l2_req_ready`` at -22.1 ps (-10.7 ps at
SS), since that input path had been a few cells long and the inverter added
little. The list now also passes the data through the same cluster's XOR2
and OR2, each with its other input still tied low, and its buffer, which
gave +14.4 ps at FF in the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Spare cells used
     - 9: ``spare_c10_inv0``, ``xor2``, ``or2``, ``buf`` and ``flop0``; ``spare_c04_nor2`` and ``or2``; ``spare_revision_0`` and ``spare_revision_1``
   * - Other cells with a pin moved
     - 3: the two revision tie cells, whose outputs were opened, and the AO32 ahead of ``u_cdc.response_rdata[15]``
   * - Nets
     - 11 touched, 3 of them new, all rerouted, +111.7 um of wire; no other net's wires moved; 0 routing violations
   * - Cells
     - 293,597 in both DEFs, every one with the same cell, place, orientation and status
   * - Slack through the touched nets, the flow's extraction
     - setup +100.2 ps at SS; hold +14.4 ps at FF, on ``l2_req_ready`` to ``spare_c10_flop0/D``
   * - Slack of the new paths at sign-off, setup at SS / hold at FF
     - ``spare_c10_flop0/D`` from ``l2_req_ready``: +275.6 / +16.8 ps; ``u_cdc.response_rdata[15]/D``: +250.4 / +48.4 ps
   * - Revision field
     - 0x02

Sign-off
--------

One ``make -j3 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
a8563bd, with ``build/`` empty and the locked folder beside it, built
release 1.2's and release 1.3's bases (release 1.4's pins and frozen check
come from release 1.3's), release 1.4's two syntheses, base, revision and
qualification, and their views, then signed off the five configurations one
after the other and ran every project check, in 148 minutes, with
exit status 0. Its DEFs equal those of the build above (base 07697be5...,
revision 845f87c8..., qualification 3909c382...), and its ``build/r12`` and
``build/grade/base`` DEFs equal releases 1.2's and 1.3's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cdu_r14``
     - ``cdu_eco_r14``
     - ``cdu_r14_5600``
     - ``cdu_eco_r14_5600``
     - ``cdu_metal_trial``
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Setup, SS (ps)
     - +22.7
     - +19.0
     - +149.7
     - +125.2
     - +22.7
   * - Hold, FF (ps)
     - +10.7
     - +10.4
     - +10.7
     - +10.4
     - +10.7
   * - Port skew, SS (ps)
     - 18.6
     - 18.8
     - 18.6
     - 18.8
     - 18.6
   * - Power (mW)
     - 75.29
     - 75.43
     - 67.79
     - 67.91
     - 75.29
   * - IR drop VDD / VSS (%)
     - 2.52 / 2.21
     - 2.52 / 2.21
     - 2.29 / 2.01
     - 2.29 / 2.01
     - 2.52 / 2.21
   * - Placed cells
     - 61,044
     - 61,104
     - 61,044
     - 61,104
     - 61,044
   * - Wire length (um)
     - 582,378
     - 591,373
     - 582,378
     - 591,373
     - 582,492
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The worst path of both layouts runs from ``u_bank1.last_way[0]`` across the
strip to ``u_resolver.note_count[3]``, and the revision's rerouting took
3.7 ps from it. The revision's worst snoop input keeps +65.1 ps at 55%, and
``l2_req_ready`` +70.6 ps. The four release configurations ran the twelve
bench runs, ``reset_table`` among them, at 0.9375 ns or 1.071 ns; the
qualification ran its twelve with ``l2_wait_status``. The qualification's frozen check found 0 changes in ``base_layers``, ``pins`` and ``outline``; its figures count 2 cells added and 2 removed, the two revision tie cells whose connections changed, none moved or resized, and 14 nets rerouted. Its equivalence with the synthesis of its own RTL matched ``spare_c10_flop0`` to the register ``l2_req_wait``. Its hold correlation was reported without the routed margin, because the metal-only change has no repair.

Project checks
--------------

The checks that read a layout alone ran beside the sign-offs, with the reset
table and qualification bench self-tests, and power by class and the hold
correlation after them. Every check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Base (``cdu_r14``, ``cdu_r14_5600``)
     - Revision (``cdu_eco_r14``, ``cdu_eco_r14_5600``)
   * - SLVT share
     - 9.7%
     - 9.6%
   * - Clock slew, worst at SS / TT / FF, both modes
     - 56.0 / 45.9 / 43.9 ps
     - 55.8 / 46.0 / 44.1 ps
   * - Mean register arrival, SS / TT / FF
     - 305.1 / 240.5 / 206.7 ps
     - 305.4 / 240.7 / 206.9 ps
   * - Register arrival spread, SS
     - 41.9 ps
     - 43.9 ps
   * - Gates ahead of their flops, worst at SS
     - 44.5 ps (690 gates)
     - 45.3 ps
   * - Tree buffers
     - 540
     - 540
   * - Hold cells, all / fed by a port
     - 1,130 / 653
     - 1,083 / 610
   * - Spares
     - 540, 0.88% of 61,044 standard cells; every cell within 21.55 um of a cluster; 76 spare flops on chains, 3 on ``clk_fabric`` and chain 15; all tied; revision field 0x01 with every partner within 3 um
     - the same, no spare moved or used
   * - Scan shift, 16 chains
     - 626 or 627 flops a chain and 73 on chain 15, every pattern out after its length
     - the same
   * - Instances added or moved
     - n/a
     - 310, 0.49% of the base's 63,665
   * - Power by class, hold correlation
     - tree buffers and gates 7.19 mW at 1066.7 MHz, 6.29 mW at 933.3 MHz; largest hold gap within 10 ps of the 5 ps margin +1.3 ps
     - tree buffers and gates 7.19 mW at 1066.7 MHz, 6.29 mW at 933.3 MHz; largest hold gap within 10 ps of the 5 ps margin +1.2 ps

On the qualification the spare check with ``eco/metal/changes.txt`` found the
revision field at 0x02 and exactly the nine listed spares connected, every
other spare still tied.

Not run
-------

The sign-offs of releases 1.0 to 1.3 were not run again: their DEFs, design
files and configurations are unchanged. No base was built with the clusters
held clear of the L2 register band's edges. The qualification's change was
judged by the flow's extraction and then by its whole sign-off, and no
gate-level simulation of its netlist ran beyond sign-off's own.
