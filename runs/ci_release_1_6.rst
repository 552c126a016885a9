CI on release 1.6
=================

Until commit d3692bf, ``make ci`` ran sign-off's bench, coverage and mutants
on release 1.0's RTL (``signoff/cdu.toml``), release 1.1's bench, and release
1.0's flow through placement with its early sign-off and equivalence proof.
No target of CI applied the revision or read gate patches, so release 1.6's
RTL was compiled, placed and proved only in a whole sign-off. CI now takes
release 1.6 alone.

Pins
----

Release 1.6's floorplan read its pins from release 1.5's routed base, so a
placement of release 1.6 needed the layouts of releases 1.2 to 1.5 first
(10.4 minutes from a clean checkout at ``make -j3``, beside other runs). The pin
section of that base now stands in ``gate/pins_r15.def``, written by
``make gate-pins``, and the floorplan reads it. The floorplan database
written from it is byte-identical to the one written from release 1.5's
DEF, and the base's final DEF keeps its sha256 (6763f344...). Sign-off's pin
check still compares release 1.6's layouts with release 1.5's.

Bench build
-----------

The read gate's bench builds its model at the compiler's default
optimization. Its two largest generated files (5.9 and 5.0 MB) took most of
a 9.5 minute build at ``-O1``, and one of them 23 s at ``-O0``. The
gated bench is now built at ``-O0``:

.. list-table::
   :header-rows: 1

   * - Optimization
     - Build (s)
     - 16 runs of ``make gate-bench`` (s)
   * - ``-O1``
     - 568
     - 10.6
   * - ``-O0``
     - 55
     - 49.7

The bench files in ``tb/`` are locked, so the setting is passed to the
model's makefile from ``gate/bench.mk``.

What CI runs
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result in the dry runs
   * - ``ci-function``: sign-off's lock, design, bench, coverage and mutants on ``cdu_r16``
     - 16 bench items, lines and branches 100%, mutants 96.7% (control 95.0%), survivors 21 and 106 as before
   * - ``gate-bench``, ``gate-bench-selftest``
     - 16 runs passed, read count of all 12 macros as expected, each of the four mutants failed its case
   * - ``gate-mutant-proof``
     - both survivors proved on release 1.6's MSHR, each proof failed on its bad input
   * - ``gate-check``, ``placed-check-selftest``
     - both modes passed, utilization 60.8%, 16 chains (15 of 652 or 653 flops, 1 of 72); the bad input gave 4 faults
   * - ``gate-early``
     - lock, placement, exceptions, constrained and sdc passed (41,524 timed endpoints)
   * - ``gate-equivalence``
     - equivalent, 12 macros compared at their pins
   * - ``ci-floorplan``
     - passed, starting utilization 57.52% against 57.7%, placed 60.81% not held
   * - ``ci-selftest``
     - every layout check failed on its bad input

The placed check (``flow/check_placed.tcl``) had no self-test before. On
release 1.6's placement with a wrong aspect, a far lower start and
constraints that hold only the clocks and one unknown port, it reported::

   FAIL: get_ports core_no_such_port matches nothing
   FAIL: check_setup finds unconstrained endpoints or other faults in func
   FAIL: outline is 6.64 to 1
   FAIL: utilization 60.8% is far above the 40% start

The floorplan check holds the starting utilization at placement and reports
the placed one without holding it, since its bar (64.4%) is for the final
layout, which CI does not build.

Dry runs
--------

Each ran ``.ci/run`` on a clean clone, with an empty home folder and nothing
else running on the machine.

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Time
   * - 8269127
     - passed
     - 574 s
   * - 0a8604d
     - passed
     - 566 s

From 3ad61f2 the two sign-off runs and the gated bench's mutants are named
first among CI's targets. The early sign-off still waits for synthesis and
placement, and the run was 8 s shorter. Both runs gave the figures in the
table above.

Whole sign-off
--------------

A whole sign-off of release 1.6 (``make -j3 signoff``, without
``--record``) ran at 0a8604d in a build folder that started empty on this
machine. It ended in SIGNOFF PASS for ``cdu_r16``, ``cdu_eco_r16``,
``cdu_r16_5600``, ``cdu_eco_r16_5600`` and ``cdu_metal_r16``, every project
check passing (the gated bench at ``-O0`` and the floorplan check with its
placed bar among them), exit 0, in 148 minutes. The base, revision and
qualification DEFs equal release 1.6's (6763f344..., 19b55605...,
b8b21412...), so release 1.6's recorded figures stand.

Not in CI
---------

Releases 1.0 and 1.1, whose benches and placement ran in CI before, are now
checked only by their whole sign-off, as releases 1.2 to 1.5 were. ``make gate-read-share`` writes a
figure and runs in sign-off. The final layout, its timing and the placed
utilization's bar are sign-off's.
