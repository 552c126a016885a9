Release 1.3
===========

Release 1.3 is commit 27e2d7c. It closes the block at 1066.7 MHz
(0.9375 ns), the mesh clock of the DDR5-6400 bin, and signs the same two
layouts off at 1066.7 MHz and at 933.3 MHz, so that one hand-off serves both
bins. The base (``cdu_6400``, ``cdu_5600``) is laid out again from a
synthesis of release 1.2's RTL at the new period, inside release 1.2's outline
and pins, and the floorplan revision (``cdu_eco_6400``, ``cdu_eco_5600``) is
the same ECO on it. Releases 1.0 to 1.2 stay buildable and signed off with
``make signoff RELEASE=1.0``, ``1.1`` and ``1.2``. Their layouts are
unchanged: after the make template, the power grid script, the floorplan
script, the clock tree script and the ECO scripts took settings of their own,
``build/flow``, ``build/eco``, ``build/fix/base``, ``build/fix/eco``,
``build/r12`` and ``build/eco_r12`` were built again with the same DEFs
(sha256 efb30cae..., a77b03c7..., bcded629..., 667ef190..., 001c3be9... and
7eb415da...), and the clean run of release 1.3 built ``build/r12`` to the
same DEF as well.

Trial
-----

Before any change, release 1.2's routed base and revision were timed at
0.9375 ns by sign-off's timing, power and IR drop checks, each in a run of its
own (``signoff/cdu_6400_trial.toml`` and ``signoff/cdu_eco_6400_trial.toml``,
``--only parasitics,slack,clocks,electrical,power,ir``). The failing setup
endpoints at SS, counted by class with ``scripts/report_failing_classes.py``
from sign-off's slack tables:

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 44

   * - Class
     - Base
     - Revision
     - Worst path, slack at SS
   * - Bank 1 to the resolver
     - 159
     - 219
     - ``u_bank1.last_way[0]`` to ``u_resolver.note_count[9]``, -66.3 / -71.8 ps
   * - Resolver to the MSHR
     - 2
     - 3
     - ``u_resolver.state[1]`` to ``u_mshr.x_local[1]``, -52.5 / -55.3 ps
   * - Within the MSHR
     - 36
     - 37
     - ``u_mshr.x_alloc[1]`` to ``u_mshr.fx_nack_join_tx[0]``, -43.7 ps
   * - Core interface to the MSHR
     - 6
     - 6
     - ``u_core_if.req_mshr_addr[13]`` to ``u_mshr.q2_hit_fill[0]``, -33.1 / -43.2 ps
   * - Snoop interface to the MSHR
     - 14
     - 16
     - ``u_snoop_if.s1_mshr_addr[27]`` to ``u_mshr.s3_match[11]``, -30.6 ps
   * - Within the resolver
     - 3
     - 3
     - ``u_resolver.cmd_x_valid`` to ``u_resolver.thread0_older``, -27.5 ps
   * - MSHR to the L2 interface
     - 3
     - 4
     - ``u_mshr.i2_hot[20]`` to ``u_l2_if.out_data_q[22]``, -22.3 ps
   * - Within the registers
     - 5
     - 5
     - ``u_regs.commit_event[0]`` to ``u_regs.count[4][0]``, -9.0 ps
   * - L2 input
     - 0
     - 1
     - ``l2_req_ready`` to ``u_l2_if.out_data_q[39]``, -5.7 ps
   * - Macro read, snoop and core ports, clock gate enables, scan shift
     - 0
     - 0
     -

In all 228 endpoints of the base missed, by 4.47 ns in total, and 294 of the
revision, by 5.70 ns. Hold was met at every corner (+7.5 and +8.3 ps at FF).
Power at the workload was 74.12 mW on the base and 74.27 mW on the revision,
and the static drop 2.84% on VDD and 2.48% on VSS on both, worst at
``u_bank1.u_way3.u_macro``. Raised by 3%, the drop is 2.93%, over the plan's
2.9%, so the grid was strengthened before the first build (*Flurries-CDU
specification*, section Power grid at 1066.7 MHz).

Sign-off's voltage map puts each macro's pins 9 to 10 mV below the logic
beside them, and each macro draws 4.43 mW in its power report (its view's
power and the 1.2 mW that the limits add), so most of the excess lies in the
macros' own straps and stacks. The grid was then varied in an exploration
outside the project's scripts: OpenROAD's static analysis on release 1.2's
routed database with the grid laid again and the trial's instance powers,
which reproduced the trial's 2.84% with the grid unchanged, gave 2.52% with
macro straps at 0.75 um, 2.33% at 0.6 um and 2.20% at 0.5 um. The 0.75 um
pitch was taken, because it still leaves a signal track on M5 between the
straps over the macros. Sign-off measured 2.52% on build B.

Plan against the measured figures
---------------------------------

The plan is *Flurries-CDU specification*, section Speed grade at 1066.7 MHz.
Its figures beside what the released layouts measured:

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Measured (release 1.3)
   * - Register-to-register paths
     - closed by a synthesis at 0.9375 ns and the flow's repair, no floorplan or RTL change; worst trial class bank 1 to the resolver at -66.3 ps
     - +14.5 ps on the base, worst path still bank 1 to the resolver; no floorplan or RTL change
   * - Snoop paths of the base at 55%
     - at least +20 ps at the tree stage and at global route
     - +70.3 and +34.5 ps
   * - Static drop on VDD
     - 2.52% with macro straps at 0.75 um, on release 1.2's placement and the trial's power
     - 2.52% at 1066.7 MHz, 2.29% at 933.3 MHz
   * - Power at 1066.7 MHz
     - at most 76.5 mW; 74.3 mW scaled from release 1.2
     - 74.95 mW, 75.09 mW on the revision
   * - Port registers' leaves
     - 20 ps ahead of the mean, within the 46.9 ps port skew limit
     - snoop and core input registers up to 18.8 ps ahead at SS; port skew 17.3 ps
   * - Routed hold margin against the flow's gap
     - 5 ps, held where the repair stops
     - largest gap there +0.3 ps
   * - Register arrival spread, SS
     - at most 50 ps, after the larger gates and the single port registers
     - 44.5 ps (needed gates of at most 12 flops as well)
   * - Mesh reset minimum
     - 30 mesh cycles, and 3 fabric cycles plus 1 mesh cycle
     - the bench's reset cases passed at 0.9375 ns in the 6400 sign-offs

Builds that decided
-------------------

Each build ran the whole flow to GDS and was judged by sign-off's timing
checks (``--only parasitics,slack,clocks,electrical``, with power and IR drop
where named) at 0.9375 ns. Clock tree figures are the project's clock tree
report at SS on the flow's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Build
     - Change
     - Result
   * - A
     - Synthesis at 0.9375 ns (5.9% SLVT against 2.3% at 1.071 ns), release 1.2's floorplan, grid and tree settings
     - Setup +22.6 ps at SS and hold +13.6 ps at FF, every sign-off timing check passed. Global route overflow 19 tracks.
   * - B
     - Macro straps at 0.75 um
     - Setup +20.1 ps, hold +7.7 ps, power 74.31 mW, drop 2.52% on VDD and 2.20% on VSS. Register arrival spread 56.5 ps: the MSHR line gates (ICGx5, 16 flops each) 28 ps after the mean, with no larger gate for the balance to choose, and six core port registers, each alone on a leaf, 28.5 ps ahead of it. Hold cells 925, 575 fed by a port. Hold correlation: largest gap +2.0 ps at the 22 endpoints within 10 ps of the 5 ps margin.
   * - C
     - ICGx6p67DC and ICGx8DC added to the gate sizes
     - Spread 54.5 ps, the late end now +25 ps, the early end still the six single port registers on BUFx2 leaves, 29 ps ahead.
   * - D
     - Port register groups of one on ordinary leaves (``CTS_PORT_MIN=2``)
     - Spread 47.0 ps, gates at most 44.0 ps ahead of their flops, 506 tree buffers. Setup +22.8 ps, hold +10.6 ps, power 74.57 mW, drop 2.52% and 2.21%. Its revision: setup +19.2 ps, hold +9.9 ps. A whole sign-off then failed the frozen check: 384 pins had moved from release 1.2's base, because the pin placer's choice within each region follows the netlist.
   * - E
     - Every signal pin's layer and shape taken from release 1.2's base (``PINS_FROM``)
     - Frozen check passed. Spread 62.3 ps: with the new placement the MSHR line gates, now ICGx8DC with 16 flops, clocked their flops up to 39 ps after the mean.
   * - F
     - Gates of at most 12 flops (``CTS_GATE_GROUP=12``), 608 gates in place of 565
     - Spread 44.5 ps, gates at most 44.2 ps ahead of their flops, 520 tree buffers. Setup +14.5 ps, hold +14.3 ps. Hold cells 1,091, 636 fed by a port. Global route overflow 11 tracks. The release's base.
   * - Revision on F
     - The floorplan ECO as before, its repair on the L2 connections alone
     - Setup +7.4 ps and hold +14.0 ps at 0.9375 ns, worst snoop input +60.5 ps, worst L2 path (``l2_req_ready``) +17.5 ps. The rerouting took 7.1 ps from the base's worst path, ``u_resolver.note_count[4]``. The wider repair scope (``ECO_REPAIR_SCOPE=failing``) was not needed.

No floorplan, region or RTL change was called for: every path class of the
trial closed once synthesis worked to the new period and the repair had
SLVT to swap to.

Stages of the base
------------------

The base's repair and routing read the revision's constraints. Its snoop
port paths, from ``scripts/report_snoop_paths.tcl`` under both constraint
sets (worst of all snoop ports):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at 45% (ps)
     - Setup at 55% (ps)
     - Hold at FF (ps)
   * - Clock tree repair (placement estimate)
     - +164.1
     - +70.3
     - +13.5
   * - Global route
     - +128.3
     - +34.5
     - +12.7

The global route of the base leaves 11 gcell edges one track over (release
1.2: 48), all but one in the south band: four at x 260 um under bank 1's
snoop registers, where a clock branch and a tap cross the snoop nets, and
the others at x 110 and 150 um, where the L2 fill nets from the western pins
meet the snoop nets at the west edge of the L2 register region, the cause
recorded for release 1.2. The detailed router clears them and ends with no
violation.

Hold correlation
----------------

The check now holds the routed repair's 5 ps margin against the gap between
the flow's extraction and sign-off at FF, at every endpoint whose extracted
slack lies within 10 ps of the margin. On build F, 4 endpoints lie there and
the largest gap among them is +0.3 ps (on build D, 81 endpoints and +0.9 ps).
Anywhere below 50 ps of sign-off slack the largest gap is +10.4 ps, at
``u_snoop_if.s1_mshr_addr[65]``, which has 42.8 ps at sign-off. On build B's
sign-off, run with a margin of -100 ps and a window of 200 ps, the check
fails as it should (``hold-correlation-selftest``). On release 1.2's base the same check fails: its extraction reads
5.1 ps more than sign-off at ``u_snoop_if.s1_addr[78]``, within the window,
against its 5 ps margin. Release 1.2's checks therefore report the gaps
without holding them, and the item is listed in the README.

Sign-off
--------

One ``make -j3 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
27e2d7c, with ``build/`` empty and the locked folder beside it, built release
1.2's base (for the frozen check), release 1.3's synthesis, base and revision
and their hand-off views in 5 minutes, then signed off the four
configurations one after the other and ran every project check, in
104 minutes in all, with exit status 0. Its base and revision DEFs
equal those of build F and its revision (sha256 42fed2c7... and a7c951d5...),
and its ``build/r12`` DEF equals release 1.2's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cdu_6400``
     - ``cdu_eco_6400``
     - ``cdu_5600``
     - ``cdu_eco_5600``
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Setup, SS (ps)
     - +14.5
     - +7.4
     - +148.0
     - +90.9
   * - Hold, FF (ps)
     - +14.3
     - +14.0
     - +14.3
     - +14.0
   * - Worst snoop input, SS (ps)
     - +154.1
     - +60.5
     - +227.5
     - +120.5
   * - Port skew (ps)
     - 17.3
     - 19.1
     - 17.3
     - 19.1
   * - Power (mW)
     - 74.95
     - 75.09
     - 67.49
     - 67.62
   * - IR drop VDD / VSS (%)
     - 2.52 / 2.20
     - 2.52 / 2.20
     - 2.29 / 2.00
     - 2.29 / 2.00
   * - Placed cells
     - 60,549
     - 60,593
     - 60,549
     - 60,593
   * - Wire length (um)
     - 575,190
     - 584,009
     - 575,190
     - 584,009
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The worst path of both layouts runs from ``u_bank1.s4_last_set_hit`` across
the strip to ``u_resolver.note_count[4]``, the trial's worst class, and the
revision's rerouting took 7.1 ps from it.
The 6400 configurations ran the eleven bench runs at 0.9375 ns, the reset
cases among them, and the 5600 configurations at 1.071 ns. The two mutants
that survive are those that the project proves equivalent (``make
mutant-proof``). The DRC deck ran on 41 of the die's 204 windows.

Project checks
--------------

The checks that read a layout alone ran beside the sign-offs, and power by
class and the hold correlation after them. Every check passed on all four
configurations.

.. list-table::
   :header-rows: 1

   * - Check
     - Base (``cdu_6400``, ``cdu_5600``)
     - Revision (``cdu_eco_6400``, ``cdu_eco_5600``)
   * - SLVT share
     - 9.1%
     - 9.0%
   * - Clock slew, worst at SS / TT / FF, both modes
     - 56.6 / 46.7 / 43.5 ps
     - 56.6 / 46.7 / 44.0 ps
   * - Scan shift, 16 chains
     - 621 or 622 flops a chain, every pattern out after its length
     - the same
   * - Four-state reset
     - 17 control outputs known within 200 cycles
     - the same
   * - Mean register arrival, SS / TT / FF
     - 302.2 / 238.1 / 204.6 ps
     - 303.2 / 238.9 / 205.3 ps
   * - Register arrival spread, SS / TT / FF
     - 44.5 / 36.7 / 32.6 ps
     - 48.2 / 39.5 / 34.7 ps
   * - Gates ahead of their flops, worst at SS
     - 44.2 ps (608 gates)
     - 44.6 ps
   * - Tree buffers
     - 520
     - 520
   * - Hold cells, all / fed by a port
     - 1,091 / 636
     - 1,042 / 593
   * - Power by class, tree buffers and gates
     - 7.05 mW at 1066.7 MHz, 6.17 mW at 933.3 MHz (release 1.2: 5.46 mW at 933.3 MHz)
     - 7.06 mW, 6.17 mW
   * - Hold correlation, largest gap within 10 ps of the 5 ps margin
     - +0.3 ps at 4 endpoints (largest gap anywhere +10.4 ps, at an endpoint with 42.8 ps of sign-off slack)
     - +0.3 ps at 4 endpoints
   * - Instances added or moved
     - n/a
     - 328, 0.52% of the base's 63,170
   * - L2 pins
     - n/a
     - on the eastern quarter, in order

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Target
   * - Mesh clock
     - 933.3 MHz
     - 1066.7 MHz, SIGNOFF PASS for ``cdu_6400`` and ``cdu_eco_6400``; the same layouts SIGNOFF PASS at 933.3 MHz
     - met
   * - Setup at SS, base / revision, 0.9375 ns
     - +67.2 / +61.7 ps at 1.071 ns
     - +14.5 / +7.4 ps
     - at least +10 ps on the base, met on the revision: met
   * - Snoop paths of the base at 55%, tree stage / global route
     - +153.5 / +136.7 ps
     - +70.3 / +34.5 ps
     - at least +20 ps: met
   * - Hold at FF and SS
     - +7.5 / +8.3 ps
     - +14.3 / +14.0 ps at FF, +34.0 / +28.3 ps at SS
     - met on all four: met
   * - Power at sign-off, 1066.7 MHz
     - 66.77 mW at 933.3 MHz
     - 74.95 / 75.09 mW
     - at most 76.5 mW: met
   * - Static IR drop per rail
     - 2.59% / 2.25%
     - 2.52% / 2.20% at 1066.7 MHz
     - at most 3%: met
   * - SLVT share
     - 5.9%
     - 9.1% / 9.0%
     - at most 32%: met
   * - Mean register clock arrival, SS
     - 302.5 ps
     - 302.2 ps
     - at most 450 ps: met
   * - Gate clock pin ahead of its flops' mean, SS
     - 49.4 ps
     - 44.2 ps
     - at most 150 ps: met
   * - Register arrival spread, SS
     - 61.5 ps
     - 44.5 ps (revision 48.2 ps)
     - at most 50 ps: met
   * - Buffers of the tree
     - 551
     - 520
     - at most 1,500: met
   * - Hold cells on the base, all / fed by a port
     - 858 / 553
     - 1,091 / 636
     - at most 1,600 / 700: met
   * - Clock slew, every corner and mode
     - 52.0 / 54.1 ps
     - 56.6 / 56.6 ps
     - at most 60 ps: met
   * - Revision's instances added or moved
     - 0.58%
     - 0.52%
     - at most 4%: met

What was not run
----------------

The exploratory analysis of the grid's drop (section Trial) is not a
project script and was not repeated on the final layouts, whose drop
sign-off measured. No whole sign-off ran on builds A to E. The trial
configurations ran only the timing, power and IR drop checks, as planned.
