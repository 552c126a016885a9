Release 1.5
===========

Release 1.5 is commit bc7ea8b. It lays release 1.4 out again for the next
die, in the top level's strip of 337.068 by 50.760 um, with the same
function, netlist, constraints, spare clusters, revision field, bins and
floorplan revision, and every north and south pin at release 1.4's x, layer,
shape and order. The base (``cdu_r15``, ``cdu_r15_5600``) is release 1.4's
synthesis laid out with release 1.4's settings and a density limit at the L2
register band's west edge, and the revision (``cdu_eco_r15``,
``cdu_eco_r15_5600``) is the same floorplan ECO on it, with release 1.4's
revision's L2 pins. The qualification (``cdu_metal_r15``) is not released.
The first builds, which decided the clusters, the band's edge and the row's
height, are recorded in :doc:`lower_outline`.

Releases 1.0 to 1.4 stay buildable with ``make signoff RELEASE=1.0`` to
``1.4``. The floorplan, global placement, spare, ECO pin and metal-only
scripts gained settings for release 1.5 with their defaults unchanged. Every
stage of releases 1.0 to 1.4 that reads them ran again and wrote the same
database, and the eleven DEFs of those releases kept their sha256 (release
1.4: base 07697be5..., revision 845f87c8..., qualification 3909c382...).
Their sign-offs were not run again.

Base and revision
-----------------

The floorplan took release 1.4's 778 signal pins: 282 north pins moved down
with the top edge, 366 south pins kept their place, and 130 west pins were
scaled onto the lower edge in their order, at least 96 nm apart. The
starting utilization is 56.0% (7,849.7 um2 of cells with scan and 1,225.7
um2 of macros in 16,276.5 um2 of core), and the placed 62.1%. Of the
61,041 standard cells 540 are spare, in the same 38 clusters and 8
revision partners as release 1.4, every cell within 20.02 um of a cluster.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Note
   * - Global route
     - +1.0
     - +6.8
     - overflow 45 tracks, 44 congested gcells, 3 in the column at x 157 um
   * - Detailed route (the flow's extraction)
     - +25.1
     - +13.7
     - no violation
   * - Sign-off
     - +27.3
     - +12.4
     - every timing check passed

The revision on this base added or moved 333 instances, 0.52% of the base's
63,495, and moved, resized or used no spare. Its first global route ended
with 23 tracks of overflow, 15 of them in the south band at x 245 to 254 um
under bank 1, and the L2 paths at -0.3 ps. After its repair the route ended
with 61 tracks on 58 gcells, which the detailed router cleared.

The band check read the global route of each layout (M4 and M6, each 10 um
stretch, the bands beside the macro rows and the whole column elsewhere):

.. list-table::
   :header-rows: 1

   * - Layout
     - South band, least free
     - North band, least free
     - Middle, whole column, least free
   * - Release 1.4's base
     - 240 of 680 (35.3%) at x 261 um
     - 228 of 686 (33.2%) at x 251 um
     - 561 of 1,978 (28.4%) at x 151 um
   * - Release 1.4's revision
     - 220 of 680 (32.4%) at x 261 um
     - 224 of 686 (32.7%) at x 251 um
     - 545 of 1,978 (27.6%) at x 151 um
   * - Release 1.5's base
     - 171 of 582 (29.4%) at x 261 um
     - 123 of 578 (21.3%) at x 241 um
     - 520 of 1,772 (29.3%) at x 151 um
   * - Release 1.5's revision
     - 121 of 582 (20.8%) at x 251 um
     - 119 of 578 (20.6%) at x 241 um
     - 490 of 1,772 (27.7%) at x 181 um

Qualification
-------------

``make metal-lower`` applied ``eco/metal/changes_r15.txt`` to the routed
base: the change in 0.4 s, the routing of the touched nets in 5.5 s, the
outputs in 5.6 s and the GDS in 10 s. The list is release 1.4's change with
the clusters nearest the logic on the new base (c08 beside the driver of the
L2 request's advance, c00 beside ``u_cdc.response_rdata[15]``), and it names
``l2_req_ready`` as a port, the spare flop's output as a register pin, and
each net without a register or port by its synthesis name with guards. The
delay of the cluster's XOR2, OR2 and buffer in the new register's data path
was kept from release 1.4's list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Spare cells used
     - 9: ``spare_c08_inv0``, ``xor2``, ``or2``, ``buf`` and ``flop0``; ``spare_c00_nor2`` and ``or2``; ``spare_revision_0`` and ``spare_revision_1``
   * - Other cells with a pin moved
     - 3: the two revision tie cells and the AO32 ahead of ``u_cdc.response_rdata[15]``
   * - Nets
     - 14 touched, 6 of them new, all rerouted, +128.3 um of wire; 0 routing violations
   * - Cells
     - 227,328 in both DEFs, every one with the same cell, place, orientation and status
   * - Slack through the touched nets, the flow's extraction
     - setup +85.1 ps at SS; hold +27.3 ps at FF
   * - Slack of the new paths at sign-off, setup at SS / hold at FF
     - ``spare_c08_flop0/D`` from ``l2_req_ready``: +262.8 / +25.0 ps; ``u_cdc.response_rdata[15]/D``: +289.9 / +47.3 ps
   * - Revision field
     - 0x02

Sign-off
--------

One ``make -j3 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
bc7ea8b, with ``build/`` empty and the locked folder beside it, built
releases 1.2's, 1.3's and 1.4's bases and release 1.4's revision (release
1.5's pins come from release 1.4's layouts), release 1.4's two syntheses,
release 1.5's base, revision and qualification, and their views, then signed
off the five configurations one after the other and ran every project check
(the pin, floorplan, band and spare checks and their self-tests among them),
in 124 minutes, with exit status 0. Its DEFs equal those of the
development build (base cebd7835..., revision a4181420..., qualification
f3a6547c...), and its release 1.2 to 1.4 DEFs equal those releases'. The
base's configurations freeze nothing, so they pass 28 checks, and the
revision's and the qualification's pass 29.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cdu_r15``
     - ``cdu_eco_r15``
     - ``cdu_r15_5600``
     - ``cdu_eco_r15_5600``
     - ``cdu_metal_r15``
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Setup, SS (ps)
     - +27.3
     - +21.9
     - +160.8
     - +95.3
     - +27.3
   * - Hold, FF (ps)
     - +12.4
     - +12.4
     - +12.4
     - +12.4
     - +12.4
   * - Port skew, SS (ps)
     - 20.3
     - 21.4
     - 20.3
     - 21.4
     - 20.3
   * - Power (mW)
     - 75.18
     - 75.33
     - 67.70
     - 67.83
     - 75.18
   * - IR drop VDD / VSS (%)
     - 2.11 / 2.65
     - 2.11 / 2.65
     - 1.92 / 2.41
     - 1.92 / 2.41
     - 2.11 / 2.65
   * - Placed cells
     - 61,041
     - 61,103
     - 61,041
     - 61,103
     - 61,041
   * - Wire length (um)
     - 589,099
     - 597,626
     - 589,099
     - 597,626
     - 589,227
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Not checked: the DRC deck ran on 41 of the die's 204 windows in each run, as
for release 1.4, and the drop is static with the macros at 1.2 mW each.
