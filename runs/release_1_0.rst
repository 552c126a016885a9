Release 1.0
===========

Release 1.0 is commit 4a917f6. From a clean checkout of it, with build/
empty, one ``make signoff SIGNOFF_FLAGS=--record`` synthesized the RTL,
built the base to GDS, built the floorplan revision on the base's routed
database, wrote the hand-off views of both, and ran the sign-off of ``cdu``
and of ``cdu_eco`` and the project's checks on both layouts. It took
79 minutes. Both sign-off runs passed, and their figures stand in
``runs/signoff.csv``::

  SIGNOFF PASS cdu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cdu_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check does not apply in a checkout without the locked folder beside
it, and ``record`` has nothing to compare in a run that records. The frozen
check applies to the revision only.

A second ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit 5d7875b, which changes only the project's checks after release 1.0,
with build/ empty and the locked folder beside the checkout. It exited 0
after 135 minutes on a machine with 15 cores, and this time the lock check
applied and passed::

  SIGNOFF PASS cdu: 28 passed
  SIGNOFF PASS cdu_eco: 29 passed

Every figure equalled those of ``runs/signoff.csv``, which the run left
unchanged (setup +68.256 ps and +18.077 ps, hold +13.644 ps and +13.636 ps,
and the revision's frozen figures of 340 cells added, 34 moved, 302 removed,
1 resized and 3,614 nets rerouted), and every project check passed on both
layouts.

Items of the reports::

  cdu      setup/func/SS        0.068256 ns, scan_in[11] to u_mshr.g_entry[24].u_entry.line_q[19]/SI
  cdu      hold/func/FF         0.013644 ns
  cdu      drop/VDD             2.5794 % (at most 3)
  cdu_eco  setup/func/SS        0.018077 ns, snp0_addr[22] to u_snoop_if.s1_mshr_addr[22]/D
  cdu_eco  hold/func/FF         0.013636 ns
  cdu_eco  drop/VDD             2.5804 % (at most 3)
  cdu_eco  frozen               logic, clock_tree, outline, pins: 0 changes; cells added 340, moved 34, removed 302
  both     mutants all          96.667 % (at least 85), 29 of 30 caught
  both     mutants control      95 % (at least 70), 19 of 20 caught
  both     coverage branches    100 % (at least 90), 284 of 284 covered

The two mutants that survive (21 and 104) are those that ``make
mutant-proof`` shows equivalent to the design (*Flurries-CDU testbench*,
section Mutants).

Project checks
--------------

Every project check passed on both layouts, and ``make signoff`` ended with
exit status 0.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Revision
   * - Floorplan and scan targets
     - starting utilization 49.7%, 16 chains, L2 registers at most 9.3 um from the centre line
     - not run on the revision, whose placement is the base's but for 374 instances
   * - Instances added or moved
     - n/a
     - 374 of 66,363 (0.56%, budget 4%), fill left out
   * - L2 pins
     - n/a
     - 196 pins from 0.750 to 0.806 of the south edge, in the base's order
   * - Clock slew, worst over both modes (SS / TT / FF, ps)
     - 46.7 / 30.6 / 23.7
     - 46.7 / 30.6 / 25.0
   * - SLVT share
     - 10.7%
     - 10.7%
   * - Scan shift
     - 16 chains passed
     - 16 chains passed
   * - Four-state reset
     - 17 control outputs, none unknown
     - 17 control outputs, none unknown

Pins other than the L2 bus are held to the base by the sign-off's frozen
check, which found no change.

Base and revision
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``cdu``)
     - Revision (``cdu_eco``)
   * - Setup, SS (ps)
     - +68.3
     - +18.1
   * - Hold, FF (ps)
     - +13.6
     - +13.6
   * - Port registers from the mean arrival, SS (ps)
     - 15.3
     - 14.3
   * - IR drop VDD / VSS (%)
     - 2.58 / 2.25
     - 2.58 / 2.25
   * - Placed cells
     - 63,742
     - 63,780
   * - Wire length (um)
     - 597,108
     - 607,124
   * - Power (mW)
     - 66.8
     - 66.9
   * - DRC markers beyond the stock classes
     - 0
     - 0

The revision's worst path is a snoop input into its first register, with the
outside delay now 589 ps of the 1,071 ps period. ``make risk-paths`` on the
revision's layout, with its functional constraints and the sign-off's
slow-corner parasitics, gives the named risks:

.. list-table::
   :header-rows: 1

   * - Risk
     - Endpoint
     - Slack, revision (ps)
     - Slack, base (ps)
   * - Macro read to tag compare
     - ``u_bank0.s4_match[2]``
     - +157.0
     - +157.0
   * - Snoop address through the MSHR entry compare
     - ``u_mshr.s3_match[18]``
     - +92.2
     - +95.2
   * - Resolver state loop
     - ``u_resolver.doom_cause[0]``
     - +152.5
     - +157.2
   * - Response register to pin
     - ``snp0_rsp_valid``
     - +127.2
     - +227.1
   * - L2 pin to register
     - ``u_l2_if.fill_data_q[7]`` (revision), ``u_l2_if.skid_data_q[13]`` (base)
     - +82.3
     - +73.4
   * - L2 register to pin
     - ``l2_req_valid`` (revision), ``l2_req_data[44]`` (base)
     - +131.3
     - +85.9

The base's figures are those of :doc:`base_signoff`, on the same layout. On
the revision the L2 paths keep 82 ps or more, although the trial's global
route had given ``l2_req_valid`` only 27.6 ps (review row E1).

What was not run
----------------

The DRC deck ran on 41 of the die's 204 windows in each run. The bench case
of the saturated backoff bound runs apart and fails, as listed in
``signoff/pending``. The protocol and pipeline models are not part of
``make signoff``.
