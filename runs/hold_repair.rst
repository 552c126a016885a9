Hold repair
===========

The layout of the RTL freeze (commit cbc607a) carried 6,151 hold buffers, one
instance in ten of the 64,869 placed cells that sign-off counted. The routed
database was read by ``flow/report_hold_buffers.tcl``, which follows each
string of hold buffers forward to the pin that it protects and back to its
driver, and counts every buffer once under the class of its string's first
endpoint.

Causes
------

More than half of the buffers sat in front of scan inputs. Each chain was
stitched by location after global placement, before the tree existed, so
neighbours in a chain were often on different leaf buffers. On the clock
tree stage of the frozen layout, 4,659 of the 9,240 links from one scan flop
to the next crossed leaves, and their hold slack at the fast corner was 8 ps
lower on average than that of links inside a leaf.

The other part of the count came from the repair's margin. Every stage
repaired hold to 20 ps above the 8 ps of uncertainty that the constraints
already hold. The margin was measured against sign-off on the frozen layout,
endpoint by endpoint, for the 12,817 endpoints with less than 50 ps of hold
slack at the fast corner:

.. list-table::
   :header-rows: 1

   * - Parasitics in the flow
     - Most optimistic (ps)
     - 0.1% quantile (ps)
     - Median (ps)
   * - Placement estimate
     - -13.6
     - -11.8
     - +0.2
   * - The flow's extraction of the routed layout
     - -8.5
     - -4.8
     - +0.6

A negative figure is hold slack that the flow sees and sign-off does not.

Fixes
-----

* ``flow/scan_order.tcl`` stitches every chain again at the end of the clock
  tree stage. Each chain keeps its slice of the first stitch, its flops are
  grouped by leaf buffer, and the groups follow each other in the serpentine
  order of their centres. A new buffer drives each scan output, because
  timing repair had hung functional loads on the old one (the first version
  moved the old buffer and failed the equivalence check and gate-level
  simulation, see below).
* The hold margin is 14 ps at the clock tree and global route stages, which
  covers the placement estimate's worst gap, and 10 ps at the routed repair,
  which covers the extraction's.
* Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the
  flow otherwise bars with the other weak cells. The routed repair of the
  frozen flow already used them.

Results
-------

The rebuilt base was built by make from a clean checkout of commit b813971.
After the fixes, 1,369 of the chains' links cross leaves.

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Frozen layout, cbc607a
     - Rebuilt base, b813971
   * - Inserted after the clock tree
     - 4,342
     - 1,378
   * - Inserted at global route
     - 733
     - 1,118
   * - Inserted on the routed layout
     - 1,069
     - 482
   * - On the final layout
     - 6,151
     - 2,984
   * - before a scan input
     - 3,361
     - 1,087
   * - on a register fed by a port
     - 2,022
     - 1,319
   * - before a macro input
     - 244
     - 196
   * - before an output port
     - 67
     - 99
   * - before another register or cell
     - 457
     - 283
   * - Placed cells (sign-off)
     - 64,869
     - 63,742
   * - Hold slack at FF (sign-off, ps)
     - +19.0
     - +13.6

The rebuilt base also holds the L2 registers near the centre line (see
:doc:`base_signoff`), so its placement differs from the frozen one beyond the
hold changes.

Registers fed by a port are now the largest class. The specification's port
budgets set every input's minimum delay to 0 against the mean clock arrival,
and a port register clocked later than the mean by up to 30 ps, which the
port skew bar allows, needs that much delay on top of its hold time. No
fix was tried for that class.

The first reordering
--------------------

The first version moved each chain's old output buffer to the new last flop.
The whole sign-off of that layout failed equiv, rtl and gatesim:

::

  FAIL  equiv  fail registers: 57 of 9410 registers' next states differ from the
               synthesised netlist: u_mshr.q2_hit[1], u_mshr.q2_hit_fill[1], ...
  FAIL  gatesim  fail final/test=directed: ERROR cycle 2613 (local_conflict):
                 l2 request for line 000004c071 again before its fill

Reordering one chain at a time on the clock tree stage and checking each with
the equivalence checker found chain 11. Its old output buffer also drove
functional loads of ``u_core_if.req_mshr_addr[40]``, the chain's old last
flop, which timing repair had hung there, and the move gave them the value
of ``u_core_if.req_mshr_addr[48]``. Power and IR drop failed in the same run,
but their reports were not read further. With a new end buffer, the rebuilt
base passes every check.
