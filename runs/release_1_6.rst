Release 1.6
===========

Release 1.6 is commit 1df547b. It is release 1.5 with the read clock of
each directory macro gated where a snoop cannot use the way's word, for the
next die in place of release 1.5. The gated RTL is a patch to a copy of
release 1.5's sources, synthesized again at 0.9375 ns (52,797 cells) and
laid out in release 1.5's outline, pins, grid and spare grid with release
1.5's settings, a 6 um L2 register band at half density and a trunk of 32
taps. The revision (``cdu_eco_r16``, ``cdu_eco_r16_5600``) is release 1.5's
ECO on the new base, and the qualification (``cdu_metal_r16``) repeats
release 1.5's metal-only change with its own list. It is not released. The
first builds, which decided the read gate's place, the band and the taps,
are recorded in :doc:`gated_read`.

Releases 1.0 to 1.5 stay buildable with ``make signoff RELEASE=1.0`` to
``1.5``. The clock tree script gained the read gates, which only a netlist
with gates on macro read clocks takes, and the band check's make rule took
its folder as an argument. Every clock tree stage of releases 1.2 to 1.5 ran
again and wrote the same layout, and the fourteen DEFs of releases 1.0 to
1.5 kept their sha256 (release 1.5: base cebd7835..., revision a4181420...,
qualification f3a6547c...). Their sign-offs were not run again.

Reads and power
---------------

``make gate-read-share`` counted the read clock edges of each macro in the
workload run: 772 of 24,000 way slots in bank 0 (3.2%) and 752 in bank 1
(3.1%). Sign-off's power by class on the base against release 1.5's:

.. list-table::
   :header-rows: 1

   * - Class
     - ``cdu_r15``
     - ``cdu_r16``
     - ``cdu_eco_r16``
     - ``cdu_r16_5600``
   * - Clock (tree buffers and gates)
     - 7.04 mW
     - 8.60 mW
     - 8.61 mW
     - 7.53 mW
   * - Sequential
     - 7.13 mW
     - 7.28 mW
     - 7.28 mW
     - 6.35 mW
   * - Combinational
     - 7.86 mW
     - 7.47 mW
     - 7.60 mW
     - 6.51 mW
   * - Macro, with 1.2 mW a macro
     - 53.15 mW
     - 19.70 mW
     - 19.70 mW
     - 19.26 mW
   * - Leakage, within the classes above
     - 1.64 mW
     - 1.63 mW
     - 1.64 mW
     - 1.63 mW
   * - Total
     - 75.18 mW
     - 43.05 mW
     - 43.19 mW
     - 39.65 mW


The macros' power falls by 33.45 mW, close to the 33.3 mW that the
share of reads gave. The tree draws 1.6 mW more, for the sixteen added taps,
the twelve read gates and their leaves, and the sequential class 0.14 mW
more for the 384 parity flags. Both goals are met by a wide margin, so no
change to the tree or register classes was sought for power.

Base and revision
-----------------

The floorplan took release 1.5's base's pins. The starting utilization is
57.9% (8,162.6 um2 of cells with scan and 1,225.7 um2 of macros in 16,276.5
um2 of core) and the placed 64.1% (bars 57.7 and 64.4). Of the 62,131
standard cells 540 are spare, in release 1.5's 38 clusters and 8 revision
partners, every cell within 20.00 um of a cluster.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Note
   * - Global route
     - +1.2
     - +13.6
     - overflow 17 tracks on 17 gcell edges
   * - Detailed route (the flow's extraction)
     - +35.0
     - +14.0
     - no violation
   * - Sign-off
     - +37.2
     - +12.1
     - every timing check passed

The revision on this base added or moved 331 instances, 0.51% of the base's
64,585, and moved, resized or used no spare. Its first global route ended
with 1 track of overflow and the L2 paths at -17.5 ps. After its repair the
route ended with 37 tracks (south band 11, middle 18, north 8), which the
detailed router cleared. The map of its first route is
``doc/images/eco_r16_trial_congestion.png``.

The band check read the global route of each layout (M4 and M6, each 10 um
stretch):

.. list-table::
   :header-rows: 1

   * - Layout
     - South band, least free
     - North band, least free
     - Middle, whole column, least free
   * - Release 1.5's base
     - 171 of 582 (29.4%) at x 261 um
     - 123 of 578 (21.3%) at x 241 um
     - 520 of 1,772 (29.3%) at x 151 um
   * - Release 1.6's base
     - 203 of 582 (34.9%) at x 261 um
     - 172 of 578 (29.8%) at x 241 um
     - 398 of 1,772 (22.5%) at x 161 um
   * - Release 1.6's revision
     - 171 of 582 (29.4%) at x 251 um
     - 166 of 578 (28.7%) at x 241 um
     - 384 of 1,772 (21.7%) at x 161 um

Qualification
-------------

``make metal-gate`` applied ``eco/metal/changes_r16.txt`` to the routed
base: the change in 0.5 s, the routing of the touched nets in 5.9 s, the
outputs in 5.9 s and the GDS in 12 s. The list names ``l2_req_ready`` as a
port, the address registers, the spare flop and the response register by
their pins, and the two nets without a register or port by their synthesis
names with guards. Word 12's select, which release 1.5's list took from a
net of its synthesis, is decoded from the address registers by three spare
gates of cluster c04 (*Runs*, section Gated read, first builds).

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Spare cells used
     - 12: ``spare_c08_inv0``, ``xor2``, ``or2``, ``buf`` and ``flop0``; ``spare_c04_nor2``, ``and2`` and ``nand2``; ``spare_c00_nor2`` and ``or2``; ``spare_revision_0`` and ``spare_revision_1``
   * - Other cells with a pin moved
     - 3: the two revision tie cells and the AO32 ahead of ``u_cdc.response_rdata[15]``
   * - Nets
     - 21 touched, 9 of them new, all rerouted, +202.6 um of wire; 0 routing violations
   * - Cells
     - 218,146 in both DEFs, every one with the same cell, place, orientation and status
   * - Slack through the touched nets, the flow's extraction
     - setup +84.2 ps at SS; hold +25.8 ps at FF
   * - Revision field
     - 0x02

Sign-off
--------

One ``make -j3 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
1df547b, with ``build/`` empty and the locked folder beside it, built
releases 1.2's to 1.5's layouts that release 1.6's pins and floorplan come
from, release 1.6's two syntheses, base, revision and qualification, and
their views, then signed off the five configurations one after the other
and ran every project check (the pin, floorplan, band, spare and clock
checks, the gated bench with its four mutants and the read share among
them), in 128 minutes, with exit status 0. Its DEFs equal those of the
development build (base 6763f344..., revision 19b55605..., qualification
b8b21412...), and its release 1.2 to 1.5 DEFs equal those releases'. The
base's configurations freeze nothing, so they pass 28 checks, and the
revision's and the qualification's pass 29.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cdu_r16``
     - ``cdu_eco_r16``
     - ``cdu_r16_5600``
     - ``cdu_eco_r16_5600``
     - ``cdu_metal_r16``
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Setup, SS (ps)
     - +37.2
     - +18.7
     - +153.1
     - +92.1
     - +37.2
   * - Hold, FF (ps)
     - +12.1
     - +7.7
     - +12.1
     - +7.7
     - +12.1
   * - Hold, SS (ps)
     - +36.5
     - +25.6
     - +36.5
     - +25.6
     - +36.5
   * - Port skew, SS (ps)
     - 21.5
     - 22.0
     - 21.5
     - 22.0
     - 21.5
   * - Power (mW)
     - 43.05
     - 43.19
     - 39.65
     - 39.77
     - 43.05
   * - IR drop VDD / VSS (%)
     - 1.18 / 1.21
     - 1.19 / 1.22
     - 1.06 / 1.08
     - 1.07 / 1.10
     - 1.18 / 1.21
   * - Placed cells
     - 62,131
     - 62,228
     - 62,131
     - 62,228
     - 62,131
   * - Wire length (um)
     - 559,178
     - 565,259
     - 559,178
     - 565,259
     - 559,380
   * - Mutants, all and control
     - 96.7% and 95.0%
     - 96.7% and 95.0%
     - 96.7% and 95.0%
     - 96.7% and 95.0%
     - 96.7% and 85.0%

Sign-off's mutants left two survivors on every configuration, both in the
miss entries' RTL, which release 1.6 does not change, and both the two that
``make mutant-proof`` proves no test can kill. On
the first clean run of the release candidate a mutant of the parity flag's
write (the way compare stuck at 1 in bank 1, set 10) had also survived,
because ``parity_flag`` revived one way per set. The case now revives each
of the six ways, the mutant fails it on sign-off's own mutated netlist, and
the run above was made again from the new commit.

Not run for this release: the sign-offs of releases 1.0 to 1.5, the bench
on the post-layout netlists outside sign-off's gate-level runs, and any
four-state run of the read gate cases.

