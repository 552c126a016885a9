First whole sign-off
====================

The first whole sign-off ran on run 6 of the routed layout at 52 entries
(50,906 cells, core 334.2 by 54.0 um), in 34 minutes. Twenty-two checks
passed, among them slack (setup 70.0 ps, hold 17.0 ps), clocks, crossings,
sdc, constrained, routing, placement, grid, macros, equiv, rtl, lvs, coverage
(100% of lines) and power (67.2 mW on the workload). It failed on::

  electrical  port_buffers: 2 ports meet logic with no buffer or pad between: rst_fabric_n, rst_mesh_n
  drc         rule/M6.W.2: 143, rule/V6.S.1-2-3: 8281
  ir          drop/VDD 3.63 % at u_bank1.u_way4.u_macro, drop/VSS 3.60 % at u_bank0.u_way4.u_macro
  structure   unread_input: 74 (ahb_htrans[0], ahb_hwdata[12] and more)
  gatesim     test=mshr fails from every start (an L2 request for an entry that no MSHR entry holds)
  mutants     the same run fails with no mutant on

The DRC markers sat on the via stacks from the M5 straps to M8, whose M6 and
M7 pads took the width of the M8 strap and whose V6 cuts stood too close. The
stacks now keep M6 at minimum width with cuts 114 nm apart, which cleared
both rules and left 29 markers of V7.M7.EN.1 on one M8 strap row below the
macros. The reset ports got a buffer, since their first load is a
synchronizer stage. The unread inputs are write-data bits with no register
field, the second ``htrans`` bit and the unused bits of a fill message,
each now listed with its reason. The ``mshr`` failure is the bench's case
of a grant in the cycle of its entry's allocation, a design miss of the MSHR
that the bench found. The IR drop is spent at the way-4 macros of both
banks.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 6
     - Next layout
   * - Port buffers
     - 2 missing
     - 0 (run 10, electrical passed)
   * - DRC markers outside the stock classes
     - 8,424
     - 29 (run 11)
   * - Unread inputs without a reason
     - 74
     - 0 listed with reasons
