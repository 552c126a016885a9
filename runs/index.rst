Runs
====

Each run that decided something has a record beside this table. Setup is the
worst slack at the slow corner and hold at the fast corner; TNS is the total
negative setup slack. Overflow is the global router's, DRC counts the markers
that stock blocks do not have, and area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Synthesis, 48 entries
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,742
     - :doc:`synthesis_48`
   * - Placement, 48 entries
     - detailed placement
     - -20.0
     - -27.2
     - n/a
     - n/a
     - n/a
     - 6,742
     - :doc:`placement_strap`
   * - Flow run 2
     - routed, GDS
     - +53.7
     - 0
     - +3.4
     - 89
     - not run
     - 9,795
     - :doc:`clock_tree_and_routing`
   * - Flow run 5
     - routed, GDS
     - +36.4
     - 0
     - +17.5
     - 28
     - not run
     - 9,893
     - :doc:`clock_tree_and_routing`
   * - Flow run 6, 52 entries
     - whole sign-off
     - +70.0
     - 0
     - +17.0
     - 58
     - 8,424
     - 9,149
     - :doc:`first_signoff`
   * - Flow run 10
     - routed, partial sign-off
     - +65.0
     - 0
     - +18.5
     - 6
     - 36
     - 10,497
     - :doc:`clock_tree_and_routing`
   * - Flow run 11
     - routed, partial sign-off
     - +58.4
     - 0
     - +20.6
     - 7
     - 29
     - 10,421
     - :doc:`clock_tree_and_routing`
   * - Freeze, commit cbc607a
     - whole sign-off
     - +70.3
     - 0
     - +19.0
     - 11
     - 0
     - 9,262
     - :doc:`signoff_at_freeze`
   * - Rebuilt base, commit b813971
     - whole sign-off
     - +68.3
     - 0
     - +13.6
     - 41
     - 0
     - 9,262
     - :doc:`base_signoff`, :doc:`hold_repair`
   * - Floorplan revision on the frozen layout, trial
     - global route
     - +11.3
     - 0
     - +17.4
     - 0
     - n/a
     - n/a
     - :doc:`floorplan_revision`
   * - Floorplan revision on the frozen layout
     - routed, partial sign-off
     - +53.2
     - 0
     - +17.4
     - 0
     - not run
     - 9,328
     - :doc:`floorplan_revision`
   * - Release 1.0, base, commit 4a917f6
     - whole sign-off
     - +68.3
     - 0
     - +13.6
     - 41
     - 0
     - 9,262
     - :doc:`release_1_0`
   * - Release 1.0, revision, commit 4a917f6
     - whole sign-off
     - +18.1
     - 0
     - +13.6
     - 0
     - 0
     - 9,309
     - :doc:`release_1_0`
   * - Release 1.0, base, commit 5d7875b, lock applied
     - whole sign-off
     - +68.3
     - 0
     - +13.6
     - 41
     - 0
     - 9,262
     - :doc:`release_1_0`
   * - Release 1.0, revision, commit 5d7875b, lock applied
     - whole sign-off
     - +18.1
     - 0
     - +13.6
     - 0
     - 0
     - 9,309
     - :doc:`release_1_0`
   * - Release 1.1, base with the backoff fix, commit 2bace9c
     - whole sign-off
     - +69.3
     - 0
     - +13.6
     - 0
     - 0
     - 9,262
     - :doc:`release_1_1`
   * - Release 1.1, revision with the backoff fix, commit 2bace9c
     - whole sign-off
     - +18.8
     - 0
     - +13.6
     - 0
     - 0
     - 9,309
     - :doc:`release_1_1`
   * - Release 1.2, builds A to F of the new clock tree
     - routed, four with sign-off's power and slack
     - +45.5 to +75.4
     - 0
     - +6.0 to +11.4
     - 47 to 74 (four builds)
     - 0
     - n/a
     - :doc:`release_1_2`
   * - Release 1.2, base (``cdu_r12``), commit 7d2d7fc
     - whole sign-off
     - +67.2
     - 0
     - +7.5
     - 48
     - 0
     - 8,634
     - :doc:`release_1_2`
   * - Release 1.2, revision (``cdu_eco_r12``), commit 7d2d7fc
     - whole sign-off
     - +61.7
     - 0
     - +8.3
     - 24 edges
     - 0
     - 8,694
     - :doc:`release_1_2`
   * - Release 1.3, trial of release 1.2's base and revision at 0.9375 ns
     - sign-off's timing, power and IR drop
     - -66.3 / -71.8
     - -4,468 / -5,699
     - +7.5 / +8.3
     - n/a
     - n/a
     - n/a
     - :doc:`release_1_3`
   * - Release 1.3, builds A to F of the base at 0.9375 ns
     - routed, sign-off's slack (power and IR drop on B and D)
     - +14.5 to +22.8
     - 0
     - +7.7 to +14.3
     - 11 to 30
     - n/a
     - n/a
     - :doc:`release_1_3`
   * - Release 1.3, base at 1066.7 and 933.3 MHz (``cdu_6400``, ``cdu_5600``), commit 27e2d7c
     - whole sign-off
     - +14.5 / +148.0
     - 0
     - +14.3
     - 11
     - 0
     - 8,792
     - :doc:`release_1_3`
   * - Release 1.3, revision at 1066.7 and 933.3 MHz (``cdu_eco_6400``, ``cdu_eco_5600``), commit 27e2d7c
     - whole sign-off
     - +7.4 / +90.9
     - 0
     - +14.0
     - 0 in its bands
     - 0
     - 8,854
     - :doc:`release_1_3`
   * - Release 1.4, spare stage tries on release 1.3's netlist
     - global route (try 3)
     - -26.2 (flow)
     - -95.0
     - +10.1 (flow)
     - 7
     - n/a
     - n/a
     - :doc:`release_1_4`
   * - Release 1.4, base at 1066.7 and 933.3 MHz (``cdu_r14``, ``cdu_r14_5600``), commit a8563bd
     - whole sign-off
     - +22.7 / +149.7
     - 0
     - +10.7
     - 56
     - 0
     - 8,898
     - :doc:`release_1_4`
   * - Release 1.4, revision at 1066.7 and 933.3 MHz (``cdu_eco_r14``, ``cdu_eco_r14_5600``), commit a8563bd
     - whole sign-off
     - +19.0 / +125.2
     - 0
     - +10.4
     - 0 in its bands
     - 0
     - 8,961
     - :doc:`release_1_4`
   * - Release 1.4, qualification of the metal-only ECO path, first change list
     - routed, the flow's slack through the touched nets
     - +100.2 (flow)
     - n/a
     - -22.1 (flow)
     - n/a
     - 0
     - n/a
     - :doc:`release_1_4`
   * - Release 1.4, qualification (``cdu_metal_trial``), commit a8563bd
     - whole sign-off
     - +22.7
     - 0
     - +10.7
     - n/a
     - 0
     - 8,898
     - :doc:`release_1_4`
   * - Release 1.5, first base, clusters on the grid (A)
     - global route
     - -8.3 (flow)
     - n/a
     - +13.7 (flow)
     - 85
     - n/a
     - n/a
     - :doc:`lower_outline`
   * - Release 1.5, first base, clusters clear of the L2 band's edge (B)
     - global route
     - -12.8 (flow)
     - n/a
     - +13.4 (flow)
     - 116
     - n/a
     - n/a
     - :doc:`lower_outline`
   * - Release 1.5, L2 band edge at 40% over 3 um (C)
     - global route
     - -29.9 (flow)
     - n/a
     - +11.6 (flow)
     - 227
     - n/a
     - n/a
     - :doc:`lower_outline`
   * - Release 1.5, L2 band edge at 50% over 6 um (D, kept)
     - global route
     - +1.0 (flow)
     - n/a
     - +6.8 (flow)
     - 45
     - n/a
     - n/a
     - :doc:`lower_outline`
   * - Release 1.5, L2 band edge at 45% over 10 um (E)
     - global route
     - -1.6 (flow)
     - n/a
     - +9.4 (flow)
     - 173
     - n/a
     - n/a
     - :doc:`lower_outline`
   * - Release 1.5, D with the macro row one row north (F)
     - global route
     - +0.1 (flow)
     - n/a
     - +14.3 (flow)
     - 456
     - n/a
     - n/a
     - :doc:`lower_outline`
   * - Release 1.5, base at 1066.7 and 933.3 MHz (``cdu_r15``, ``cdu_r15_5600``), commit bc7ea8b
     - whole sign-off
     - +27.3 / +160.8
     - 0
     - +12.4
     - 45
     - 0
     - 8,882
     - :doc:`release_1_5`
   * - Release 1.5, revision at 1066.7 and 933.3 MHz (``cdu_eco_r15``, ``cdu_eco_r15_5600``), commit bc7ea8b
     - whole sign-off
     - +21.9 / +95.3
     - 0
     - +12.4
     - 61
     - 0
     - 8,945
     - :doc:`release_1_5`
   * - Release 1.5, qualification (``cdu_metal_r15``), commit bc7ea8b
     - whole sign-off
     - +27.3
     - 0
     - +12.4
     - n/a
     - 0
     - 8,882
     - :doc:`release_1_5`
   * - Release 1.6, first base, release 1.5's L2 band
     - global route
     - +2.3 (flow)
     - n/a
     - +13.8 (flow)
     - 272
     - n/a
     - n/a
     - :doc:`gated_read`
   * - Release 1.6, L2 band of 6 um at half density
     - global route
     - +4.8 (flow)
     - n/a
     - +13.4 (flow)
     - 17
     - n/a
     - n/a
     - :doc:`gated_read`
   * - Release 1.5's netlist, L2 band of 6 um at half density
     - global route
     - n/a
     - n/a
     - n/a
     - 15
     - n/a
     - n/a
     - :doc:`gated_read`
   * - Release 1.6, base at 1066.7 and 933.3 MHz (``cdu_r16``, ``cdu_r16_5600``), commit 1df547b
     - whole sign-off
     - +37.2 / +153.1
     - 0
     - +12.1
     - 17
     - 0
     - 9,203
     - :doc:`release_1_6`
   * - Release 1.6, revision at 1066.7 and 933.3 MHz (``cdu_eco_r16``, ``cdu_eco_r16_5600``), commit 1df547b
     - whole sign-off
     - +18.7 / +92.1
     - 0
     - +7.7
     - 37
     - 0
     - 9,256
     - :doc:`release_1_6`
   * - Release 1.6, qualification (``cdu_metal_r16``), commit 1df547b
     - whole sign-off
     - +37.2
     - 0
     - +12.1
     - n/a
     - 0
     - 9,203
     - :doc:`release_1_6`
   * - CI dry run, release 1.6 placement (``cdu_r16``), commit 0a8604d
     - global placement, early sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,672
     - :doc:`ci_release_1_6`

The setup and hold of runs 6, 10, 11, the freeze, the rebuilt base, the floorplan revision, the releases and release 1.3's builds are sign-off's, as are release 1.4's, 1.5's and 1.6's whole sign-offs; the others are the
flow's. Area in the flow's rows counts every placed cell with hold and clock
buffers; sign-off's cell area leaves out fill, decap and taps. The overflow of release 1.1's rows is that of the fix's incremental global route, and that of release 1.2's revision the edges of its own global route.

The worst paths of the specification's named risks are recorded apart, for
the frozen layout in :doc:`risk_paths` and for the rebuilt base in
:doc:`base_signoff`.
