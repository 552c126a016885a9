Release 1.2
===========

Release 1.2 is commit 7d2d7fc. It builds the base again from release 1.1's
netlist on a new clock tree, as ``cdu_r12``, and the floorplan revision on it
by the same ECO, as ``cdu_eco_r12``. Function, outline, pins, macro rows and
regions, constraints and the locked testbench are release 1.1's. Releases
1.0 and 1.1 stay buildable and signed off with ``make signoff RELEASE=1.0``
and ``RELEASE=1.1``, and their layouts are unchanged (the DEFs of
``build/flow`` and ``build/eco`` kept their sha256 through the make
template).

The tree
--------

Release 1.1's registers were clocked about 650 ps after the pin at SS (no
derates), its gates up to 225 ps ahead of their flops, and 3,032 buffers
made up the tree, 2,278 of them behind gates in chains of fanout one or two.
The plan in *Flurries-CDU specification*, section Clocking, replaces it: an
H-tree of BUFx24 SLVT on a line north of the macro row to 16 taps, branch
buffers below each tap, and leaf buffers and gates at one depth, each at the
centre of its own flop group. Gates with more than 16 flops are cloned by
group, port registers of the snoop and core ports get leaves of their own
held 20 ps ahead of the mean, and the balance sizes cells only.

The tree stage's log against the plan, at SS with the stage's own estimate
(every clock wire as M3), for the release's base:

.. list-table::
   :header-rows: 1

   * - Input of
     - Plan (ps)
     - Tree stage (ps)
   * - Root
     - 10
     - 11.3
   * - Taps
     - 238
     - 239.2 to 241.1
   * - Branches
     - 281
     - 268.3 to 281.5, mean 273.6
   * - Leaf buffers and gates
     - 322
     - 297.0 to 329.0, mean 307.4 and 311.0
   * - Flops
     - 362
     - 316.9 to 377.7, mean 344.6

The log does not print the trunk repeaters and H-tree levels one by one. The
tree stage's estimate reads the slew at the worst line gate's flops as
69.1 ps, where the routed extraction reads 52.0 ps (`Project checks`_):
M3's resistance stands in for every clock wire there, the trunk's M6 and M7
included. The tree has 1 root, 2 trunk repeaters, 14 H-tree buffers, 16
taps, 151 branch buffers, 360 leaf buffers (12 of them for the macros' read
clocks) and 508 gates, the netlist's 232 and 276 clones.

Builds of the tree
------------------

Each build ran from the same placed database to the routed layout. The
figures are the flow's extraction (spread, hold cells) and sign-off's
``--only power,slack`` runs where given.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Spread (ps)
     - Hold cells, all / port-fed
     - Tree and gates (mW)
     - Setup (ps)
   * - A
     - gates cloned by 12, port registers on branch buffers, balance on M5's estimate
     - 63.7
     - 939 / 487
     - 5.97
     - +75.4
   * - B
     - port registers on leaves of their own, balance on M3's estimate, gates by 12 within 35 um (826 gates)
     - 40.3
     - 1,211 / 823
     - n/a
     - n/a
   * - C
     - gates by 16 within 60 um (416 gates), ICGx8DC where the slew needs it
     - 41.6
     - 1,157 / 827
     - 6.56
     - n/a
   * - D
     - branches at most BUFx16f, port leaves at most BUFx12f, routed hold margin 5 ps
     - 39.2
     - 850 / 593
     - 5.83
     - +70.0
   * - E
     - D with every cell of the tree LVT
     - 44.4
     - 924 / 621
     - 5.01
     - +45.5
   * - F
     - D with the L2 bus out of the port registers, branches, leaves and gates LVT, port and macro leaves SLVT
     - 45.5
     - 852 / 564
     - 5.35
     - +64.0
   * - G (released)
     - F with gates taking flops within 50 um instead of 60 (508 gates)
     - 61.5
     - 858 / 553
     - 5.46
     - +67.2

Build A's port registers stood a whole leaf stage (about 35 ps) ahead, which
kept their hold cells down but set them as the earliest flops and the spread
past 50 ps. Their own leaves bring them 10 to 25 ps ahead. The balance's
upsizing of port leaves to BUFx24 in build C cost 1.06 mW for little offset,
and build D capped it. With LVT port leaves, build F read 702 hold cells fed
by a port, over the cap of 700, so they stay SLVT and run about 5 ps further
ahead. Build F's first whole sign-off passed both configurations, but the
project's clock slew check read 61.2 ps at SS on the revision's line gate
flops (57.8 ps on the base): the revision's rerouted L2 wires load those
clock nets, and its 70 ps L2 repair margin, tried there, upsized flops on
them. Build G takes each gate's flops within 50 um, which brings the slew to
52.0 ps on the base and 54.1 ps on the revision at the flow's extraction, and
costs the spread one late line gate (``u_mshr.g_entry[16]``, 16 flops on an
ICGx5 behind a BUFx24 branch, 37 ps after the mean). The spread target is
listed in ``signoff/pending``. Build E missed the clock slew limit at SS (62.2 ps) and
setup. An early clock on the L2 inputs cost the revision's setup (+20.2 ps on
``l2_fill_data``), so the L2 bus was taken out of the port registers.

The tree's power target was missed by every build: release 1.1's tree and
gates draw 5.45 mW, the target is 4.36 mW, and the best build that meets the
slew limit and setup reads 5.46 mW. The free-running part of the tree carries
the clock pins of 508 gates (2.2 fF each) and the branch nets, and about
1.5 mW of it lies on leaf nets whose flop pins stay. The target stays listed
in ``signoff/pending``.

Targets
-------

Release 1.1's base (``build/fix/base`` with its hand-off parasitics) and
release 1.2's (``build/r12``), both measured by ``make checks-r12``'s scripts
without derates, and each configuration's sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Target
   * - Mean register clock arrival, SS / TT / FF (ps)
     - 649.8 / 472.4 / 369.9
     - 302.5 / 238.4 / 204.8
     - at most 450 at SS, met
   * - Gate clock pin ahead of its flops' mean, SS, worst (ps)
     - 224.8
     - 49.4
     - at most 150, met
   * - Register arrival spread, SS / TT / FF (ps)
     - 31.1 / 31.9 / 33.9
     - 61.5 / 48.0 / 40.6
     - at most 50 at SS, missed
   * - Hold cells on the base, all / fed by a port
     - 2,984 / 1,319
     - 858 / 553
     - at most 1,600 / 700, met
   * - Setup at SS, base / revision (ps)
     - +69.3 / +18.8
     - +67.2 / +61.7
     - at least +60 on both, met
   * - Hold at FF (ps)
     - +13.6
     - +7.5 / +8.3
     - met
   * - Buffers of the tree
     - 3,032
     - 551
     - at most 1,500, met
   * - Tree buffers and gates (mW)
     - 5.45
     - 5.46
     - at most 4.36, missed
   * - Total power at sign-off (mW)
     - 66.81
     - 66.77 (revision 66.90)
     - below 1.1's, met
   * - Global route overflow of the base (tracks)
     - 41
     - 48, cause recorded
     - 0 or cause recorded

The snoop and core input registers stand 1 to 25 ps ahead of the mean at SS,
the L2 and AHB ones within 12 ps of it either way, and sign-off's port skew
reads 23.4 ps against its limit of 5% of the period.

Power by class, by instance from each base's sign-off power report, against
the plan (*Flurries-CDU specification*, section Clock power):

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 1.1
     - Plan
     - Release 1.2
   * - Trunk and taps
     - 0.27
     - 0.8
     - 0.79
   * - Pads
     - 0.21
     - 0
     - 0
   * - Macro leaves
     - 0.20
     - 0.2
     - 0.22
   * - Gated subtrees
     - 0.32
     - 0
     - 0
   * - Free-running subtrees
     - 4.33
     - 4.0
     - 4.13
   * - Gates
     - 0.10
     - 0.3
     - 0.31
   * - Registers
     - 6.13
     - n/a
     - 6.15
   * - Hold cells
     - 0.30
     - n/a
     - 0.15
   * - Macros, by instance
     - 34.08
     - n/a
     - 34.10
   * - Other logic
     - 6.46
     - n/a
     - 6.52
   * - Total, with 1.2 mW for each macro
     - 66.81
     - n/a
     - 66.77

The trunk draws three times release 1.1's, since it has 33 SLVT BUFx24 where
1.1 had 20 RVT ones, and the free-running subtrees carry 508 gates' clock
pins. Without chains and pads the rest of the tree saves about as much.

Stages of the base
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - Clock tree repair, against the revision's snoop budgets
     - +43.1
     - +13.5
     - -186.2 setup before repair
   * - Global route, after repair
     - +18.0
     - +9.3
     - 48 tracks of overflow
   * - Final, the flow's extraction under the base's constraints
     - +63.3
     - +12.4
     - 0 router violations

Hold repair margins
-------------------

``scripts/hold_correlation.tcl`` compared, on build A's routed base and its
whole sign-off, the hold slack at FF of 11,984 endpoints below 50 ps:

.. list-table::
   :header-rows: 1

   * - Parasitics in the flow
     - Most optimistic (ps)
     - 99.9% (ps)
     - Median (ps)
   * - Placement estimate
     - +28.6
     - +22.2
     - +0.2
   * - The flow's extraction of the routed layout
     - +4.9
     - +4.0
     - +0.5

A positive figure is slack that the flow sees and sign-off does not. The
routed repair's margin is therefore 5 ps. On the released base (build G,
against its own sign-off) the same comparison of 11,774 endpoints reads
+28.2 ps for the placement estimate and +10.3 ps for the extraction, at snoop
and core port registers, above the 5 ps margin, and sign-off's hold at FF
stays +7.5 ps. The placement estimate's worst gaps
are at bank 1's macro address inputs, which the routed repair closes, and its
14 ps margin stays. The global route's estimate was not measured. The same
script on release 1.1's base gives +25.6 and +7.7 ps, where *Runs*, section
Hold repair, reads -13.6 and -8.5 ps for the frozen layout, so that table
probably gives the pessimistic end of the distribution under the optimistic
label. Release 1.1's margins of 14 and 10 ps stay as they were.

Snoop margin of the revision
----------------------------

The base's repair and routing read the revision's constraints, so every
snoop port path is timed at 55% as well. ``scripts/report_snoop_paths.tcl``
on the released base:

.. list-table::
   :header-rows: 1

   * - Stage
     - 45% (ps)
     - 55% (ps)
   * - Clock tree repair
     - +260.6
     - +153.5
   * - Global route
     - +243.8
     - +136.7

Every snoop path keeps more than +167 ps at 45% and +60 ps at 55%.

Overflow
--------

The base's global route ends with 48 tracks of overflow on 45 edges in its
congestion report (release 1.1: 41 tracks), all of which keep free tracks,
and detailed routing is clean. The tree's nets share 15 of the 45 edges and
are alone on none. The cause, found on
release 1.1's netlist and on this one:

* The L2 register region (x 158.5 to 178.5 um, full height) keeps every other
  cell out, while its 243 registers fill 8.9% of it in a wedge against its
  west edge, so every L2 connection enters at x = 158.5 um. 18 of the 45
  edges lie there.
* The L2 pin nets of the base run from the western pins along the south band,
  which the snoop wiring already fills.
* The rest lie on columns of M5 power straps, 23 of them at x = 260 um in
  bank 1's first macro channel and 4 at x = 120 um.

Three changes to the region were tried over four placements each on the 1.1
placement flow: a narrower band, the band with the logic that feeds only the
L2 registers, and that band as wide as its cells need. The last gave 14
tracks on release 1.2's flow but cost 14 ps of setup at the flow's
extraction, so the region stays as frozen. Without the region (not allowed)
the overflow fell to 1 to 16 tracks.

On the new base the revision's global route keeps 24 edges one
track over where the 147 L2 connections reach the west end of the eastern
pin span (x 248 to 254 um, y 0 to 4 um). The revision's detailed route
therefore may start with up to 30 such edges, and it clears them.

Sign-off
--------

A whole ``make -j3 signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of 0c10bea, with build/ empty and the locked folder beside the checkout, built
both layouts from the patched RTL and their hand-off views, signed off both
configurations and ran the project's checks, in 82 minutes::

  SIGNOFF PASS cdu_r12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cdu_eco_r12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check passed but one. The make file started the power-by-class
check beside the clock tree check under ``-j3``, before the latter had written
the instance classes, so it failed on a missing file and ``make signoff`` ended
with status 2. Commit 7d2d7fc runs those checks one after the other and
changes nothing else. ``make checks-r12`` at 7d2d7fc, on that run's build,
passed. Then one ``make -j3 signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of 7d2d7fc, the release, built and signed off the same layouts in
77 minutes, with the same two verdicts, every project check passing and exit
status 0. Both runs read the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 base (``cdu_fix``)
     - 1.2 base (``cdu_r12``)
     - 1.1 revision (``cdu_eco_fix``)
     - 1.2 revision (``cdu_eco_r12``)
   * - Setup, SS (ps)
     - +69.3
     - +67.2
     - +18.8
     - +61.7
   * - Hold, FF (ps)
     - +13.6
     - +7.5
     - +13.6
     - +8.3
   * - Worst snoop input, SS (ps)
     - n/a
     - n/a
     - +18.8
     - +149.5
   * - Clock latency, sign-off's figure (ps)
     - 641
     - 301
     - n/a
     - n/a
   * - Port skew (ps)
     - 15.3
     - 23.4
     - 14.3
     - 24.1
   * - Power (mW)
     - 66.81
     - 66.77
     - 66.93
     - 66.90
   * - IR drop VDD / VSS (%)
     - 2.58 / 2.25
     - 2.59 / 2.25
     - 2.58 / 2.25
     - 2.59 / 2.25
   * - Placed cells
     - 63,746
     - 59,896
     - 63,784
     - 59,945
   * - Wire length (um)
     - 597,197
     - 596,518
     - 607,213
     - 605,554
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The revision's worst path is the base's, ``u_bank1.last_way[0]`` to
``u_resolver.note_count[9]`` across the strip, and its worst L2 path,
``l2_req_ready``, keeps +67.7 ps. Release 1.1's revision power, 66.93 mW,
is the figure that release 1.1's recorded sign-off run (a clean checkout of
2bace9c) wrote to runs/signoff.csv. It was not measured again for this
release.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``cdu_r12``
     - ``cdu_eco_r12``
   * - Instances added or moved against the base
     - n/a
     - 361 of 62,517 (0.58%, budget 4%): 279 added, 82 moved, fill left out
   * - L2 pins
     - n/a
     - 196 pins from 0.750 to 0.806 of the south edge, in the base's order
   * - Clock slew, worst over both modes (SS / TT / FF, ps)
     - 52.0 / 43.2 / 43.2
     - 54.1 / 43.8 / 43.8
   * - SLVT share
     - 5.9%
     - 5.8%
   * - Scan shift
     - 16 chains passed
     - 16 chains passed
   * - Four-state reset
     - 17 control outputs, none unknown
     - 17 control outputs, none unknown
   * - Clock tree, hold cells, power by class, hold correlation
     - as in `Targets`_, with the spread and the tree's power reported but not held
     - n/a

What was not run
----------------

The DRC deck ran on 41 of the die's 204 windows. The global route's
hold estimate was not compared with sign-off. The trunk repeaters' and H-tree
levels' arrivals are not in the tree stage's log.
