Release 1.1
===========

Release 1.1 is commit 2bace9c. It corrects the backoff bound of a saturated
retry count and ships both floorplans with the fix, as ``cdu_fix`` (the
base) and ``cdu_eco_fix`` (the floorplan revision). The RTL, scripts and
layouts of release 1.0 are unchanged and stay buildable with ``make signoff
RELEASE=1.0``.

The miss
--------

At BACKOFF INIT 0 and MAX 15, bench case ``backoff_saturated_max`` saw the
sixteenth nack reissued 32,316 cycles after the nack, where *Flurries-CDU
interface*, section Nacks and backoff, allows less than 2^14 + 3. The
exponent is min(INIT + r - 1, MAX) with r the count after the nack, which
saturates at 15. The design added INIT to the count before the nack, which
differs from the rule only when that count is already 15.

The fix
-------

``eco/fix/backoff.patch`` clamps the count before the nack to 14 in a copy
of the RTL, and the copy is synthesized for the equivalence check
(51,057 cells against 50,830). ``eco/fix/bench.patch`` puts the case into
the sign-off runs as ``+test=backoff`` and holds every reissue after a nack
to the model's draw exactly. On the 1.0 RTL the patched bench reports::

  line e78dde6e42 reissued 32316 cycles after nack 15, later than its drawn delay of 15929 and the issue latency, with 16384 idle cycles between

and on the patched RTL all eleven runs pass (``make fix-bench``, ``make
fix-bench-selftest``).

A count of 15 changes the exponent only where INIT is 0 and MAX is 15, and
there only the top bit of the drawn delay, so the layout clears that bit
instead of rebuilding the adder. ``eco/fix/backoff_nets.py`` finds the four
count nets, the inverted INIT outputs and the delay's top bit in each start
netlist by their fan-in, and checks them on 1,024 random register states
against the exponent of both designs (109 patterns changed by the clamp, 94
with the top bit set). It refuses the fixed netlist, whose top bit no longer
follows the frozen exponent (``make fix-nets-selftest``). The patch adds four
cells, an AND4 of the count, an AND4 of the inverted INIT bits, a NAND2 and
an AND2 in front of the top bit's reset gate, which ``u_mshr.fx_delay[14]``
and the wait flag ``u_mshr.fx_wait`` both read.

A first version clamped the count itself, with two OR gates into bit 0's
last NAND. At global route it left the wait flag's path at -164.5 ps,
because the count bits arrive late and 45 um apart, so it was replaced by
the form above. The second version read a count bit from a NAND2x1 that
also drives the adder, which cost that path 31 ps. Reading each count bit
from its strongest driver brought the worst path through the changed nets to
40.3 ps on the base and 42.5 ps on the revision, against the 25 ps floor, with
no overflow.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Base (``cdu_fix``)
     - Revision (``cdu_eco_fix``)
   * - Start
     - routed database of release 1.0's base
     - routed database of release 1.0's revision
   * - New cells, legalized beside their nets
     - 4
     - 4
   * - Global route: overflow, worst setup through the changed nets (ps)
     - 0, 40.3
     - 0, 42.5
   * - Repair on the changed nets
     - no cell changed
     - no cell changed (the unrepaired paths that it reports are the revision's snoop inputs, which are held)
   * - Detailed route: violations, worst setup through the changed nets (ps)
     - 0, 65.3
     - 0, 67.6

Sign-off's frozen check, against each configuration's 1.0 layout with clock
tree, outline, pins and placement kept:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cdu_fix``
     - ``cdu_eco_fix``
   * - Cells added
     - 4
     - 4
   * - Cells removed, resized, moved
     - 0, 0, 0
     - 0, 0, 0
   * - Nets rerouted
     - 13
     - 13

The fill differs from release 1.0's only where the new cells stand, and the
frozen check counts no fill as removed.

Sign-off
--------

From a clean checkout of 2bace9c, with build/ empty and the locked folder
beside the checkout, one ``make -j3 signoff SIGNOFF_FLAGS=--record`` built
the four layouts, the patched RTL and its netlist and the hand-off views of
both fixed revisions, signed off both configurations and ran the project's
checks on both fixed layouts. It took 80 minutes::

  SIGNOFF PASS cdu_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cdu_eco_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 base (``cdu``)
     - 1.1 base (``cdu_fix``)
     - 1.0 revision (``cdu_eco``)
     - 1.1 revision (``cdu_eco_fix``)
   * - Setup, SS (ps)
     - +68.3
     - +69.3
     - +18.1
     - +18.8
   * - Hold, FF (ps)
     - +13.6
     - +13.6
     - +13.6
     - +13.6
   * - IR drop VDD (%)
     - 2.58
     - 2.58
     - 2.58
     - 2.58
   * - Placed cells
     - 63,742
     - 63,746
     - 63,780
     - 63,784
   * - Wire length (um)
     - 597,108
     - 597,197
     - 607,124
     - 607,213
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Bench runs
     - 10
     - 11, with ``backoff``
     - 10
     - 11, with ``backoff``

The surviving mutants are 21 and 104 in both releases, which ``make
mutant-proof`` shows equivalent.

Project checks
--------------

Every project check passed on both fixed layouts, and ``make signoff``
ended with exit status 0.

.. list-table::
   :header-rows: 1

   * - Check
     - ``cdu_fix``
     - ``cdu_eco_fix``
   * - Instances added or moved against the base
     - n/a
     - 378 of 66,363 (0.57%, budget 4%): 344 added, 34 moved, fill left out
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

What was not run
----------------

The DRC deck ran on 41 of the die's 204 windows. The exact reissue check of
the patched bench has the limits listed in *Flurries-CDU testbench*, section
Fixed configurations. ``backoff_saturated_max`` stays a listed miss of the
1.0 configurations in ``signoff/pending``.
