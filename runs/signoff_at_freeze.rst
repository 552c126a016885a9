Sign-off at RTL freeze
======================

After the MSHR's same-cycle grant, the upgrade-miss check and the grid over
the macros were fixed, the design was frozen at 52 entries with the outline
of 337.068 by 56.430 um, and ``make signoff`` rebuilt it from synthesis at
commit cbc607a and ran the whole sign-off and the project's checks. Every
check of the sign-off passed but ``record``, because ``runs/signoff.csv``
had no row yet::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for cdu: run once with --record, and commit it
  SIGNOFF FAIL cdu (not signed off): 28 passed; failed: record

Items of the report::

  setup/func/SS        0.070301 ns, scan_in[11] to u_mshr.g_entry[19].u_entry.line_q[11]/SI
  hold/func/FF         0.019022 ns
  port_skew/func/SS    0.014417 ns (at most 0.05355), 0 of 876 port registers over
  slew/func/TT         26.259 ps (at most 60)
  drop/VDD             2.5774 % (at most 3), 18 mV at u_bank1.u_way3.u_macro
  drop/VSS             2.2491 % (at most 3), 15.7 mV at u_bank1.u_way3.u_macro
  mutants all          90 % (at least 85), 27 of 30 caught
  mutants control      90 % (at least 70), 18 of 20 caught
  coverage lines       100 % (at least 90), 965 of 965 covered
  coverage branches    98.944 % (at least 90), 281 of 284 covered

The project's checks passed on the same layout: floorplan and scan targets
(starting utilization 49.7%, 16 chains of 621 or 622 mesh flops and 70
fabric flops), clock slew at every corner and mode (worst 48.0 ps at the slow
corner, 31.3 ps at the typical one, against 60 ps), SLVT at 8.1% of cells,
the scan shift through every chain, and the four-state reset check (17
control outputs, none unknown over 200 cycles).

Compared with the first whole sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - At freeze
   * - Setup, slow (ps)
     - +70.0
     - +70.3
   * - Hold, fast (ps)
     - +17.0
     - +19.0
   * - IR drop VDD / VSS (%)
     - 3.63 / 3.60
     - 2.58 / 2.25
   * - DRC markers beyond the stock classes
     - 8,424
     - 0
   * - Mutants caught, all / control
     - bench failed
     - 27 of 30 / 18 of 20
   * - Power on the workload (mW)
     - 67.2
     - 66.6

The DRC deck ran on 41 of the die's 204 windows, and the power and IR drop
rest on the macro's stated 1.2 mW and typical-only view, so they are
estimates. The three mutants that survive are the backoff LFSR's taps, which
only bound a random delay, a keep condition whose two values are always
equal, and a redundant guard on a fill in the allocation cycle.

A second whole run on the same layout with ``--record`` wrote
``runs/signoff.csv`` and ended::

  SIGNOFF PASS cdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
