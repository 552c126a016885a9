=========================
Flurries-CDU testbench
=========================

The testbench is a self-checking SystemVerilog bench around one instance of
``cdu``. It is written from *Flurries-CDU interface* and runs in Verilator,
as the sign-off command runs it. A reference model applies every transfer
accepted at the pins in its resolve cycle, in the step order of the
interface, and a checker compares every output with the model in every mesh
cycle. A run passes when its last line is ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Part
     - Module
     - Role
   * - Driver
     - ``cdu_driver``
     - Snoops, requests and commands from queues, and the ready inputs of notes and fills.
   * - L2 slice
     - ``cdu_l2_agent``
     - Takes L2 requests and answers them after a drawn latency with grants and nacks, or as a case orders. Raw fills can name any entry.
   * - Register master
     - ``cdu_ahb_master``
     - Single word AHB-Lite accesses on the fabric clock.
   * - Checker
     - ``cdu_checker``
     - Compares the outputs with the model and follows the mesh reset at the pins.
   * - Reference model
     - ``cdu_ref_pkg``
     - Thread states, directory bits and tags, MSHR entries and registers.

Checks
======

Snoop responses are checked in exactly cycle c+5 and refusals in cycle k+4.
Notes and fill notes are checked in order, and each L2 request against the
entry that holds its line, its fields and the cycle from which the entry may
issue. Register reads are matched against the model's history over the
window of the access.

The model holds the backoff register of *Flurries-CDU specification*,
section Backoff. The checker seeds it two cycles after it sees ``rst_mesh_n``
high, which is where the reset synchronizer releases the mesh domain, so the
model knows the draw d of every nack. A request that follows a nack must
leave no earlier than d + 3 cycles after the nack's resolve cycle, the 3
being the issue latency, and no later than the bound plus 8 idle cycles of
the bus. The cases of `Cases for mutants and branches`_ check the exact cycle
where the bus is idle.

Runs
====

``make -f tb/tb.mk tb-run`` builds the bench and runs the ten runs below,
which are also the runs of the sign-off command. Together they take about 5 s
after a build of about 8 minutes.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Contents
   * - workload
     - 4,000 cycles with both snoop channels and both request channels busy in every cycle. Every request marks and one in four misses, and the slice answers after 150 to 300 cycles. It prints the throughput and latency figures of the targets table.
   * - directed
     - 27 cases: the review cases R1 to R9 and C1 to C5, capacity and parity aborts, tag writes, local conflicts, command states, the protocol-model cases, nacker core ties and far-behind aborts.
   * - ordering
     - 59 cases: commits, begins, aborts, marks and replacing marks from 3 cycles before to 3 cycles after a snoop, and the begin-in-window variants.
   * - mshr
     - 22 cases: full MSHR and reservation edges, refusal bursts, merged misses, backoff limits and growth, nacks against the possible-cycle flag, nack sources and core ties, ignored fills, fills in the allocation cycle and on a reissue, and the exact backoff draws.
   * - regs
     - Reset values, access errors, counters and their saturation.
   * - reset_mesh
     - A mesh reset under traffic, the first snoop after reset, and a register access cut by the reset.
   * - reset_fabric
     - Fabric resets in the middle of an access and before the first one.
   * - reset_both
     - Each reset alone and both together, at every offset of an access.
   * - random, seed 1
     - 3,000 cycles of random traffic on small line pools, a slow slice that fills the MSHR for 400 cycles, a mesh reset at mid-run and register reads in the background.
   * - random, seed 2
     - As seed 1, with an even core ID, BACKOFF at 0x0401 and timestamps near the wrap.

Cases for mutants and branches
==============================

The cases below were added to the mshr run. Entry numbers in them come from
the L2 requests, so no check depends on which free entry the design picks.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Case
     - Stimulus and check
     - Settles
   * - ``backoff_draws``
     - One entry is nacked 20 times on an idle bus at BACKOFF 0x0400 and 0x0803, and with backoff off. Each reissue must leave exactly d + 3 cycles after its nack, and the retry count saturates.
     - Mutant 18, branch ``cdu_mshr_entry.sv:145`` (else)
   * - ``backoff_every_entry``
     - With every entry in use, each entry in turn takes one nack with a nonzero draw and must reissue exactly d + 3 cycles later.
     - Mutant 95
   * - ``fill_on_allocation_exclusive``, ``_bank1``, ``_shared_store``, ``_nack``
     - Every entry is in use and entry 0 is then granted, so it is the only free one. A miss on bank 0 or 1 and a fill for entry 0 are accepted in the same cycle, so the fill resolves on the new entry. The nack waits for a nonzero draw.
     - Mutant 23, branches ``cdu_mshr.sv:736`` and ``cdu_mshr_entry.sv:204``
   * - ``grant_on_reissue``
     - With backoff off, a nack is followed 1, 2 and 3 cycles later by a grant for the same entry. After 2 cycles the grant resolves while the reissue waits in the last issue stage, and no request may then leave.
     - Mutant 97

A further case, ``backoff_saturated_max``, is a listed miss (`Listed misses`_).

Mutants and coverage
====================

The figures below come from the sign-off command's bench, coverage and
mutants checks (``--only bench,coverage,mutants -j 4``), before and after
these cases, with the default draw.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Before
     - After
     - Bar
   * - Mutants caught, all modules
     - 27 of 30
     - 29 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 18 of 20
     - 19 of 20
     - 14 of 20
   * - Lines
     - 965 of 965
     - 965 of 965
     - 90%
   * - Branches
     - 281 of 284
     - 284 of 284
     - 90%

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - Mutant
     - Change
     - Settled by
   * - 18
     - ``cdu_mshr.sv:771``, the feedback of the backoff register reduced to bit 10
     - caught, first in run reset_mesh and in ``backoff_draws``
   * - 21
     - ``cdu_mshr_entry.sv:137``, keep condition inverted in the logic of ``store_stay`` (entry 5)
     - survives, proved equivalent (`Store keep`_)
   * - 23
     - ``cdu_mshr_entry.sv:122``, ``alloc`` stuck at 0 in the fill hit of entry 0
     - caught by the ``fill_on_allocation`` cases
   * - 95
     - ``cdu_mshr_entry.sv:165``, ``fill_wait`` inverted in the wake enable of entry 38
     - caught, first in run random seed 1 and in ``backoff_every_entry``
   * - 97
     - ``cdu_mshr.sv:831``, entry compare stuck at 0 in ``i2_live``
     - caught by ``grant_on_reissue``
   * - 104
     - ``cdu_mshr_entry.sv:122``, ``valid_q || alloc`` stuck at 1 in the fill hit of entry 3
     - survives, proved equivalent (`Fill on a free entry`_)

Mutant 95 shows only when entry 38 takes a nack with a nonzero draw, which
the random nacks of the slice model give by chance, and in a run with fewer
of them it survived. ``backoff_every_entry`` gives every entry such a nack,
so it catches the mutant wherever the draw puts it.

Mutant proofs
=============

``make mutant-proof`` runs the proofs of the two survivors, and
``make mutant-proof-selftest`` runs each proof on a bad input from
``tests/cases/``, where it must end in a difference. Both targets are defined
in ``tb/proofs.mk`` and take about 2 minutes together. A proof that ends
without an answer or by a time-out fails. ``make gate-mutant-proof`` runs
both targets on release 1.6's MSHR, and is part of ``make ci``.

The proofs of the SBY flow replace the three clock gates of each entry by
load enables. With ``scan_en`` held at 0 a latch-based gate passes an edge
exactly when its enable is high before the edge, so this is the gate's cycle
behaviour. The target checks that all three gates were replaced.

Store keep
----------

Mutant 21 takes ``store_stay`` from the keep arm when no fill frees or keeps
the entry, and from ``store_all`` when a fill keeps it. The keep arm is
``waiter_all & store_all``, and an entry never holds a store bit without its
waiter bit, because allocations and joins set the two together, a keep leaves
them equal and a free clears both. Both arms are therefore equal in every
state reached from a reset. The equivalence checker proves
``cdu_mshr_entry`` with the change equal to the entry from a reset, after it
has proved the mutant's netlist against the mutant. The change is kept as
``tb/proofs/store_keep.patch``.

Fill on a free entry
--------------------

Mutant 104 lets a fill hit entry 3 whenever the fill names it. It differs
from the design only for a fill that names an entry neither in use nor being
allocated. The MSHR gives such a fill no effect, since ``fill_free``,
``fill_keep`` and ``fill_nack`` all need ``fx_valid``, which is set only for
an entry that stays in use, was allocated in the cycle before the fill, or is
allocated in the fill's own resolve cycle. With the three low, the entry's
next state is its present state and only its control clock gate opens.

Two proofs show this.

.. list-table::
   :header-rows: 1
   :widths: 20 54 26

   * - Proof
     - Property
     - Engine
   * - ``free_entry_fill``
     - In ``cdu_mshr`` at 52 entries, from any state with a reset in the first cycle, a fill that names an entry neither valid nor allocated has ``fill_free``, ``fill_keep`` and ``fill_nack`` low. This holds for every entry.
     - k-induction to depth 10, smtbmc with z3, 2 minutes
   * - ``entry_miter``
     - From a start of zeros, the entry with the change (``tb/proofs/fill_hit_free_entry.patch``) and the entry give equal outputs in every cycle for all inputs that keep the rule above.
     - abc pdr, 1 s

The inputs of an entry come from MSHR registers and pins, never
combinationally from an entry's outputs. Up to the first cycle in which the
two designs differ, the mutant entry therefore sees the design's inputs, for
which the first proof holds the rule, so the second proof leaves no such
cycle.

The equivalence checker gave no answer on ``cdu_mshr`` with the change in
three runs of 618 s to 809 s, with three settings for the registers that no
reset sets. It found no relation between the registers of the two designs,
because the rule above spans the fill pipeline and is no correspondence of
registers. Its messages are quoted in *Tools*, section Mutant equivalence.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Proof
     - Bad input
     - Result
   * - Store keep
     - ``mutant_inequivalent.patch``, in which the fill hit loses ``alloc``
     - not equivalent
   * - ``entry_miter``
     - ``mutant_inequivalent.patch``
     - counterexample
   * - ``free_entry_fill``
     - ``fill_guard_broken.patch``, in which bank 0's ``ahead_fill`` ignores a fill that freed the entry it allocated
     - counterexample at step 4

Listed misses
=============

``backoff_saturated_max`` runs only as ``+test=known_misses``, outside the
sign-off runs, and fails. At BACKOFF 0x0F00 (INIT 0, MAX 15) its sixteenth
nack was reissued 32,316 cycles after the nack, where the interface allows
less than 2^14 + 3. The design takes the exponent as INIT plus the count
before the nack, which equals INIT + r - 1 until the count saturates and is
INIT + 15 from the sixteenth nack on. The two differ only at INIT 0 and
MAX 15. The RTL is frozen, so either the rule of *Flurries-CDU interface*,
section Nacks and backoff, is amended or the miss stays listed. The model
follows the interface, and its general check allows the longer delay.

Fixed configurations
====================

The fixed configurations run a patched copy of the testbench
(``eco/fix/bench.patch``) on the RTL with the backoff fix. Release 1.1's
configurations, release 1.2's and release 1.3's, which share that RTL, run
the same eleven runs (``eco/fix/design.json``). Release 1.3's 1066.7 MHz
configurations run them with a mesh period of 0.9375 ns
(``grade/design.json``, which sign-off passes to the bench as
``+period_ns``), its 933.3 MHz configurations at 1.071 ns. Its model holds the
reissue after every nack to the draw exactly. The request must not be at the
pins before cycle X+3+d, and in every later cycle until it is, ``l2_req_valid``
must be high for another request, accepted or held by ``l2_req_ready`` low.
Each idle cycle is judged after its own resolve cycle, so a fill that resolves
on the entry in that cycle and withdraws its request is not counted. The patch
also adds the run ``backoff``, which runs ``backoff_saturated_max`` among the
sign-off runs of these configurations, while the 1.0 configurations keep the
case as a listed miss under ``known_misses``. ``make fix-bench`` runs all
eleven runs, and ``make fix-bench-selftest`` runs ``backoff`` on the 1.0 RTL,
where the reissue check must report the sixteenth nack, and on the fixed RTL,
where it must pass.

The exact check has known limits. Busy is read from ``l2_req_valid`` alone,
so an idle cycle caused by a fill that withdraws another entry's request
would be reported against an entry waiting behind it, a false failure that
no run provokes. A design that idles in such a cycle while a due entry waits
would pass that one cycle. Only reissues after a nack are held exactly, and
new allocations and store reissues after a shared grant keep the looser
checks. The check rests on the model's draw, so it holds only while the
model's LFSR is seeded as the design's, which it is in all eleven runs. Once
the count has saturated, the messages name the nack by the count, so the
sixteenth nack appears as nack 15.

Release 1.4 and the metal-only qualification
============================================

Release 1.4's configurations run a copy of the fixed testbench with one more
patch (``spare/reset_table.patch``), on the RTL whose revision field comes
from tie cells (``spare/design.json`` at 0.9375 ns, ``spare/design_5600.json``
at 1.071 ns). The patch adds the run ``reset_table``, which samples every
``clk_fabric`` edge from three edges before the fall of ``rst_mesh_n`` to ten
after it and from the first to the sixth edge after its rise. For each edge
it starts a read and a write whose address phase falls on that edge, once
with the pin changing early and once late in the fabric cycle, and checks
each answer against the table of *Flurries-CDU interface*, section Mesh
reset, which the case holds as data: OKAY, ERROR in the address phase, or
ERROR after waiting for the mesh side, told apart by the wait states. Each
write sets BACKOFF, which is read back after the reset to show that an
answered ERROR had no effect. The reset's low time is checked against the
specification's minimum. With ``+reset_table=1_3`` the case holds release
1.3's table instead, which is one edge late at both ends. ``make
reset-table-selftest`` runs the case at both mesh periods and requires it to
pass with the table as it stands, and to fail with release 1.3's table at
the third edge after the fall and after the rise.

The qualification of the metal-only ECO path runs a further patch
(``eco/metal/bench.patch``) on its own RTL (``eco/metal/design.json``). The
model's ID word carries revision 0x02. STATUS bit 15 must read 1 when an L2
request has waited on ``l2_req_ready`` for the four cycles around the read
and 0 when none has, and either value is taken in between. The run
``l2_wait_status`` holds ``l2_req_ready`` low with a request waiting, reads
STATUS, then lets the L2 take the request and reads it again. Sign-off allows
twelve runs, so this configuration leaves out ``reset_table``, which its RTL
does not change. ``make metal-bench-selftest`` builds this bench on release
1.4's RTL, which has no bit 15, and requires the run to fail on that bit.

Release 1.5 has release 1.4's RTL, so its four configurations run the same
twelve runs from the same design files, and its qualification
(``cdu_metal_r15``) runs the qualification's bench above on the same RTL.

Release 1.6 and the read gates
==============================

Release 1.6's configurations run the bench of release 1.4 with one more
patch (``gate/bench.patch``) on the RTL with gated macro read clocks
(``gate/design.json`` at 0.9375 ns, ``gate/design_5600.json`` at 1.071 ns).
The bench checks function alone, so it cannot see a read gate that opens
more often than the rule of *Flurries-CDU specification*, section Gated
macro read clocks, needs. The patch adds three cases.

``revive`` leaves line A in a way with no bit after a commit, while the L1
keeps A there, and sends a load of A that writes bits alone against a write
snoop for A. The load's cycle runs from four cycles before the snoop's to
four after it, in both banks and for both threads, and once more with A's
word written with injected parity. In half of the cases the other thread
sends two more loads right behind the mark, so that the request registers
no longer hold A's line once the mark has left them. The reference model and
checker judge each outcome at the pins, so the case also runs on netlists.
Where the load reaches the directory before the snoop's S4, the snoop must
see it.

``parity_flag`` checks the parity flag that stands in for the word of a way
left unread. Line A is placed with one parity and line B with the other, both
outside a transaction, and A is then revived against a write snoop to another
line of its set in the same cycle, so that only A's flag can make the snoop
hit. B goes either into another way of A's set or into A's way of another
set. In the second form B's tag write comes from zero to three cycles after
a commit, and at one cycle it meets the clearing of the thread's bits, when
every row's clock runs. A is placed in sets 0 and 10 of both banks, and for
the first form also in set 21 and in each of the six ways, because a flag
write that ignores the way corrupts only the ways that a case then revives.

``read_count`` starts from reset with every entry dead and holds a count of
the read clock edges that the rule gives to each way: none for snoops of
dead sets or of tags written outside a transaction, one for each snoop of a
live way's set, one for a mark that writes bits alone landing in the window
ahead of S2, none for marks that write a tag, and none once the commits have
cleared the bits. A file bound into the bench on the RTL alone
(``gate/read_count.sv``) counts the rising edges of each macro's ``rclk`` over
the case and fails on any difference. On every run it also prints the share
of way reads left in each bank.

Sign-off allows twelve runs. The run ``read_gate`` holds the three cases and
takes the place of ``reset_table``, whose RTL the read gate does not change.
``make gate-bench`` runs every run of the design file, ``reset_table``, and
each case on its own on the gated RTL with the counter bound in, and requires
the counter's comparison in the log. ``make gate-bench-selftest`` builds four
mutants of the gated RTL. With the read gate's enable held at 1,
``read_count`` must fail on the edge counts. With the enable taken from the S2
bits alone, ``revive`` must fail on a snoop acknowledged where it had to be
refused. With the set or the way compare of the flag write held at 1,
``parity_flag`` must fail on a snoop response in the cases of that form.
``make gate-read-share`` writes the workload's share of way reads per bank.

The bench cannot upset a stored word, so the one case in which release 1.6
differs from release 1.5 at the interface is not driven. An enable taken
from the S2 bits alone is caught only by the cases with two loads behind the
mark (12 of them failed), because a mark that is the last request on its
channel leaves its line in the request registers, where the compare for an
unread way still finds it.

What was run
============

The ten runs passed in Verilator, and the sign-off command's bench, coverage
and mutants checks passed with the figures above. ``make mutant-proof`` and
``make mutant-proof-selftest`` passed, and the known-miss run failed as
listed. The four-state runs of the simulator, the gate-level runs and the
rest of the sign-off were not run for these changes.
