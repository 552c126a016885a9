Base layout for the floorplan revision
======================================

The revision moves the L2 bus to the eastern quarter by an ECO on the base
layout, so the base was first tried as the revision's starting point and then
rebuilt with the hold repair of :doc:`hold_repair`.

Trial on the frozen layout
--------------------------

The trial of :doc:`floorplan_revision` moved the L2 pins on the frozen layout,
repeated the new nets and routed them globally. The south band had no
overflow, but the worst L2 path kept only 10.2 ps of setup slack at the slow
corner, against the 100 ps asked of the base placement (review rows E1 and
E3). The placer had put the L2 registers at x 47 to 112 um, beside the western
pins, so each moved pin was 162 to 227 um from its register, and
``l2_req_ready`` then fans out to the 96 registers of the request skid
buffer::

  l2_req_ready           input       10.2    111.8  u_l2_if.skid_data_q[19]$_DFFE_PP_

The criterion was not met, so ``flow/global_place.tcl`` now finds the 243
registers one logic stage from an L2 pin by query and holds them in a band of
10 um on each side of the die's centre line, and the floorplan check fails
any of them more than 30 um from it. On the rebuilt base they lie 9.3 um from
the line at most.

Sign-off of the rebuilt base
----------------------------

``make final gds handoff-base`` rebuilt the base from a clean checkout of
commit b813971 in 3.5 minutes, and a whole ``signoff run signoff/cdu.toml
--record`` passed::

  PASS  slack        36 of 36 items passed, 833 s
  PASS  clocks       16 of 16 items passed, 1747 s
  PASS  ir           2 of 2 items passed, 1233 s
  PASS  gatesim      20 of 20 items passed, 1630 s
  PASS  drc          3 of 3 items passed, 1642 s
  PASS  mutants      2 of 2 items passed, 1870 s
  SIGNOFF PASS cdu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  setup/func/SS        0.068256 ns, scan_in[11] to u_mshr.g_entry[24].u_entry.line_q[19]/SI
  hold/func/FF         0.013644 ns
  port_skew/func/SS    0.015321 ns (at most 0.05355), 0 of 876 port registers over
  drop/VDD             2.5854 % (at most 3), 18.1 mV at u_bank1.u_way3.u_macro
  drop/VSS             2.2561 % (at most 3), 15.8 mV at u_bank1.u_way3.u_macro

The lock check does not apply in a checkout without the locked folder beside
it. The project's checks passed on the same layout: floorplan and scan
targets (starting utilization 49.7%, 16 chains), clock slew at every corner
and mode (worst 46.7 ps at the slow corner and 30.6 ps at the typical one,
against 60 ps), SLVT at 10.7% of cells, the scan shift through every chain and
the four-state reset check (17 control outputs, none unknown).

The bench of that run is the one of the RTL freeze, so its mutant and
coverage figures (27 of 30 and 18 of 20, 281 of 284 branches) predate the
cases of *Flurries-CDU testbench*.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout, cbc607a
     - Rebuilt base, b813971
   * - Setup, slow (ps)
     - +70.3
     - +68.3
   * - Hold, fast (ps)
     - +19.0
     - +13.6
   * - IR drop VDD / VSS (%)
     - 2.58 / 2.25
     - 2.59 / 2.26
   * - Placed cells
     - 64,869
     - 63,742
   * - Hold buffers
     - 6,151
     - 2,984
   * - Wire length (um)
     - 524,832
     - 597,108
   * - Global route overflow (tracks)
     - 11
     - 41
   * - Power (mW)
     - 66.6
     - 67.1
   * - SLVT share
     - 8.1%
     - 10.7%

Wire length grew by 14%, and the global route's overflow with it, which
detailed routing cleared. Both follow from the L2 band and the reordered
chains, and neither was split between the two.

Named risks on the rebuilt base
-------------------------------

``make risk-paths`` on the same layout, with the sign-off's slow-corner
parasitics:

.. list-table::
   :header-rows: 1

   * - Risk
     - Endpoint
     - Slack (ps)
   * - Macro read to tag compare
     - ``u_bank0.s4_match[2]``
     - +157.0
   * - Snoop address through the MSHR entry compare
     - ``u_mshr.s3_match[18]``
     - +95.2
   * - Resolver state loop
     - ``u_resolver.doom_cause[0]``
     - +157.2
   * - Response register to pin
     - ``snp0_rsp_valid``
     - +227.1
   * - L2 pin to register
     - ``u_l2_if.skid_data_q[13]``
     - +73.4
   * - L2 register to pin
     - ``l2_req_data[44]``
     - +85.9

Against the frozen layout (:doc:`risk_paths`), the L2 input path lost 24 ps
and the L2 output path 129 ps, since their registers now sit mid-strip, 75 to
160 um from the western pins.
