==================================
Flurries-CDU integration notes
==================================

Flurries-CDU sits between the core's load-store unit on its north edge and
the L2 slice and mesh stop on its south edge. It is correct only when its
neighbours keep the rules below. Port encodings, the timing of effects and
the reset behaviour are specified in *Flurries-CDU interface*, and the
sections named here are sections of that document.

The core
========

The core (its L1 and transaction control) must do the following.

* Send each transactional access and each L1 miss as a request on the
  channel of the line's bank, with the L1 way of the line. The block does not
  compare tags on the core's requests and takes a live directory entry to
  hold the line that the core names for its way, so a request with ``new``
  clear and a plain request must name the way that holds the line.
* Set ``new`` on the first transactional request (tx set) for a line since
  the L1 placed it in its way, whichever thread sends it and whether or not
  that thread's transaction is still open in the block. Clear it on every
  later transactional request for the line while it stays in that way, also
  in later transactions. The block writes the tag of every transactional
  request with ``new`` set, so a later request with ``new`` clear finds the
  line (section Capacity and tag writes).
* Send every plain access that hits a line while the other thread is in a
  transaction, as a request with tx and miss clear that names the line's
  way. This includes a plain access that a fill completes, sent when it
  performs, and a plain store to a line held without write permission, sent
  in addition to its upgrade miss. The block checks only the plain accesses
  that it is sent, and aborts the other thread's conflicting transaction
  (section Local conflicts in the directory).
* When one fill completes both a plain access of one thread and a
  transactional store of the other, perform and send the plain access first.
  Otherwise the plain access can read the store's uncommitted data before
  any check sees it.
* Send a miss with ``new`` set when the L1 does not hold the line, and with
  ``new`` clear only for an upgrade of a line held in the named way. An
  upgrade miss is checked against the other thread's bits like a hit.
* Stop hitting on a line in a conflicting mode within 8 cycles after an
  acked snoop to it. For a snoop accepted in cycle c, no transactional hit to
  its line that conflicts with it may be accepted after cycle c+8. Any hit
  conflicts with a write-type snoop, and a store hit with a read-type snoop.
  A conflicting hit accepted in cycles c+1 to c+8 aborts its transaction
  with cause conflict (section Passed snoops). A later one is not checked,
  so it would break isolation.
* Accept a refusal on ``core_refuseB_*`` in any cycle, because those
  outputs have no ready, and replay the refused miss later. The replay may
  carry the same fields or be a plain miss. Its ``new`` follows the rule
  above, so a repeated mark carries ``new`` clear and does no harm.
* Replay every outstanding miss, transactional or not, on a notification
  with cause reset, because the mesh reset forgets them.
* Take notifications, because ``core_cmd_ready`` stays low while either
  thread's queue of 16 holds more than five, not counting the output buffer
  (section Notifications).
* End each transaction with a commit or an abort command, including one
  that was already aborted, and read the answer. A commit can be answered
  committed 0.
* Send a begin so that it is accepted at least one cycle before the
  transaction's first request.
  A request and a command accepted in the same cycle are applied request
  first, so a request in the cycle of its begin still belongs to the state
  before it. A commit may share its cycle with the transaction's last
  request.

The mesh stop
=============

* Send snoops on channel N only while ``snpN_ready`` is high, with address
  bit 0 equal to N. The block never stalls a channel once its ready is high,
  and answers each snoop five cycles after it is accepted.
* Mark a snoop plain (type bit 1) when the request that caused it is not
  transactional, and send the requester's timestamp and core ID with a
  transactional snoop.
* After a mesh reset of this block, resend each snoop that got no response,
  once ``snpN_ready`` rises again.

The L2 slice
============

* Clear this core's outstanding requests when ``rst_mesh_n`` is asserted, so
  no fill arrives for an entry that was allocated before the reset.
* Answer each request with one fill message that names the request's entry.
  A grant is shared (read permission) or exclusive (write permission). A
  request with its store bit set needs an exclusive grant to complete its
  stores, and a shared grant to it is reissued as a store.
* In a nack, put R - 1 (modulo 2^32) in the timestamp field, where R is the
  timestamp of the request that the nack answers, and the ID of a core that
  nacked in the core ID field. The snoop response carries only ack or nack,
  so the slice has no timestamp of the thread that nacked. Every nacker is
  older than R, so R - 1 gives the nacker's outcome for every waiter that R
  represents. The deviation for waiters that joined later is stated in
  *Flurries-CDU specification*, section Nack timestamp.
* Keep a line busy until its grant is accepted, so that a snoop to this core
  never overtakes a grant of the same line.

The formats are in sections L2 request format and L2 fill format.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - At the boundary
   * - ``clk_mesh``
     - 933.3 MHz (DDR5-5600 bin) or 1066.7 MHz (DDR5-6400 bin), from the mesh clock, in function. 100 MHz in scan shift.
   * - ``clk_fabric``
     - 250 MHz, asynchronous to ``clk_mesh``, in function. 100 MHz in scan shift.
   * - ``rst_mesh_n``
     - Active low, asynchronous at the pin. Shared with the L2 slice's clearing of this core's requests.
   * - ``rst_fabric_n``
     - Active low, asynchronous at the pin.
   * - ``scan_en``
     - 0 in function, held at 1 in scan shift.
   * - ``strap_core_id``
     - Static. Timed as a ``clk_mesh`` input and registered at the west edge.

Both clocks must run while either reset is asserted. The two resets are
independent, and either can be asserted alone. Each must be held low for
its minimum length:

.. list-table::
   :header-rows: 1
   :widths: 22 40 19 19

   * - Reset
     - Minimum low time
     - 933.3 MHz
     - 1066.7 MHz
   * - ``rst_mesh_n``
     - 30 ``clk_mesh`` cycles, and 3 ``clk_fabric`` cycles plus 1 ``clk_mesh`` cycle, whichever is longer
     - 32.14 ns
     - 28.13 ns
   * - ``rst_fabric_n``
     - 8 ``clk_fabric`` cycles
     - 32 ns
     - 32 ns

After ``rst_mesh_n`` rises, the mesh-side readies rise within 4
``clk_mesh`` cycles, and the mesh stop and the core wait for them. On the
AHB-Lite side an access gets ERROR while the mesh domain is in reset, and
one whose address phase is sampled at the 5th ``clk_fabric`` edge after
``rst_mesh_n`` rises or later completes normally. While ``rst_fabric_n`` is
in effect the slave answers every transfer with a zero-wait OKAY and ignores
it, so the bus master must not count on an access made then. A transfer
whose address phase is sampled at the 4th ``clk_fabric`` edge after
``rst_fabric_n`` rises or later is accepted. The exact windows are in
section Resets.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins
   * - North
     - ``core_*``. Bank 0 requests over bank 0 (west of centre), bank 1 requests over bank 1 (east of centre), commands and notifications over the centre.
   * - South
     - ``snp0_*`` and ``snp1_*`` on the central half, ``snp0_*`` to the west. ``l2_*`` on the western quarter, or on the eastern quarter in the same order in the revised floorplan.
   * - West
     - ``ahb_*``, ``clk_*``, ``rst_*``, ``scan_*``, ``strap_core_id``.

Each snoop, core and L2 port has its register beside its pin. The ready
inputs of the three output channels (``core_note_ready``,
``core_fill_ready`` and ``l2_req_ready``) pass one multiplexer level before
their flops, inside the block's share of the period. The wire outside the
block may take 45% of the mesh period on the snoop ports (55% in
the revised floorplan), 45% on the L2 ports, 40% on the core ports, and 50%
of the fabric period on the AHB-Lite ports.

Power
=====

The block's power mesh is on M8 and M9. The chip must connect each rail at
bump sites on the block's M9 straps about 50 um apart. The block's static IR
drop is within 3% per rail, measured from those sites at 1.2 mW per macro.
That is its share of the chip's budget, and the drop above the bump sites
adds to it.

Spare cells and the revision field
==================================

From release 1.4 the base layers hold 38 clusters of spare cells and a
revision field that can be set in metal, so that a late fix can be made in
metal alone. Each cluster holds two inverters, a buffer, NAND2, NOR2, AND2,
OR2 and XOR2 gates, an AOI22, an OAI22, two scan flops and a tie cell of
each value, all LVT, named ``spare_c00_*`` to ``spare_c37_*``
(*Flurries-CDU specification*, section Spare cells and a metal-only ECO path).
Every standard cell lies within 21.6 um of a cluster. The gates' inputs and
the flops' data inputs are tied low, and their outputs are open. The spare
flops are clocked from the free-running leaves of their neighbours and are
on the scan chains, so the shift length of a chain counts them: chains 0 to
14 hold 626 or 627 flops and chain 15 holds 73, three of them spare
``clk_fabric`` flops. A spare flop captures 0 in function.

``ID[23:16]`` reads the revision of the layers, 0x01 for release 1.4's
layouts, as for release 1.3's. Each of its bits is a tie cell
(``u_regs.u_revision.g_bit[N].g_tie.u_tie``) beside a spare tie cell of the
other value (``spare_revision_N``), so that a part whose metal carries a fix
reads another value there.

A metal-only change is made as follows:

#. The fix is written as a patch to a copy of release 1.4's RTL, with its
   testbench change as a patch to a copy of the testbench, and the copy is
   synthesized for the equivalence check.
#. Its gates and flops are taken from the nearest clusters and written as a
   list of connection changes (``connect INSTANCE/PIN NET`` and ``disconnect
   INSTANCE/PIN``, one a line), in the form of ``eco/metal/changes_r15.txt``.
   An existing net is named by a port (``port:l2_req_ready``) or a register's
   pin (``u_cdc.acc_addr[4]$_SDFFE_PP0P_/QN``) where one is on it. Otherwise
   it keeps its name from synthesis, followed by guards that name the
   register pins or ports one logic cell before or after it, which the ECO
   stage checks on the base before it changes anything. The revision field
   is raised in the same list, each changed bit by disconnecting its tie
   cell and connecting its partner to the bit's net. Release 1.4's
   qualification list, ``eco/metal/changes.txt``, names nets by their
   synthesis names alone, and ``eco/metal/changes_named.txt`` restates it in
   the new form.
#. The ECO stage (``eco/metal/metal.mk``) applies the list to the routed base
   with its fill, routes the touched nets again, and writes the DEF, GDS,
   netlist and SPEF. It changes no cell, which it checks against the base.
#. The result is signed off with ``base_layers``, ``pins`` and ``outline``
   frozen against the base, and the project's spare check is run with the
   list.

The path was qualified once on release 1.4's base (``make metal-trial``,
configuration ``cdu_metal_trial``). That layout is not delivered: the views
of release 1.4 have release 1.3's function.

Release 1.5 for the next die
============================

Release 1.4 serves the present die, whose strip for Flurries-CDU is 337.068
by 56.430 um. Release 1.5 serves the next die, whose taller load-store unit
leaves a strip of 337.068 by 50.760 um. It is release 1.4 laid out again in
that strip, with the same function, netlist, constraints, spare clusters,
revision field (0x01), bins and floorplan revision (*Flurries-CDU
specification*, section Derivative in a lower outline). Its views are
written under ``build/handoff/r15`` and ``build/handoff/eco_r15``.

Every ``core_*``, ``snp*`` and ``l2_*`` pin of release 1.5 has the x,
layer, shape and order of the same pin of release 1.4's same revision, so
the load-store unit, the L2 slice and the mesh stop connect to it unchanged.
The south pins stand where they stood, and the north pins on the lower top
edge, 5.67 um lower. The 130 west pins keep release 1.4's order and layer
(M4), spread over the lower edge at least 96 nm apart. Their exact places
are in the LEF of the views. The groups lie as follows:

.. list-table::
   :header-rows: 1

   * - Pins
     - Release 1.4, y (um)
     - Release 1.5, y (um)
   * - ``scan_in[15:0]``
     - 2.028 to 3.468
     - 1.836 to 3.276
   * - ``ahb_*`` (86 pins)
     - 3.564 to 54.348
     - 3.372 to 48.924
   * - ``strap_core_id``
     - 9.228 to 10.764
     - 8.316 to 9.708
   * - ``scan_en``
     - 9.516
     - 8.556
   * - ``rst_fabric_n``
     - 18.540
     - 16.668
   * - ``clk_fabric``
     - 27.276
     - 24.540
   * - ``scan_out[15:0]``
     - 27.468 to 29.100
     - 24.732 to 26.220
   * - ``clk_mesh``
     - 29.196
     - 26.316
   * - ``rst_mesh_n``
     - 43.404
     - 39.036

The power mesh is release 1.4's, with the M9 straps at the same x. Each rail
is fed at seven bump sites 50 um apart on the new centre line, y 25.38 um:
VDD at x 19.58, 69.58, 119.58, 169.58, 219.58, 269.58 and 319.58 um, VSS at
x 7.08, 57.08, 107.08, 157.08, 207.08, 257.08 and 307.08 um, each site a
16 um pad over its strap (y 17.38 to 33.38 um).

Clock arrival at the registers from the ``clk_mesh`` pin, the block's power
on the workload and its static drop, from the project's clock tree report
without derates and from sign-off of release 1.5's base (``cdu_r15``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (``r14``)
     - Release 1.5 (``r15``)
   * - Mean clock arrival, SS / TT / FF
     - 305.1 / 240.5 / 206.7 ps
     - 311.1 / 245.8 / 211.7 ps
   * - Power at 1066.7 MHz
     - 75.29 mW
     - 75.18 mW
   * - Static drop, VDD / VSS, at 1066.7 MHz
     - 2.52% / 2.21%
     - 2.11% / 2.65%

The scan chains keep 626 or 627 flops on chains 0 to 14 and 73 on chain 15,
as in release 1.4. The spare clusters keep their names and kinds, and every
standard cell lies within 20.0 um of a cluster. The metal-only procedure of
section `Spare cells and the revision field`_ holds for release 1.5, on its
own base, and was qualified there (``make metal-lower``, configuration
``cdu_metal_r15``, change list ``eco/metal/changes_r15.txt``).

Release 1.6 for the next die
============================

Release 1.6 serves the next die in place of release 1.5, in the same strip
of 337.068 by 50.760 um, and release 1.4 stays the hand-off for the present
die. It is release 1.5 with the read clock of each directory macro gated in
the cycles where a snoop cannot use that way's word (*Flurries-CDU
specification*, section Gated macro read clocks). Its views are written
under ``build/handoff/r16`` and ``build/handoff/eco_r16``.

Pins, power mesh, bump sites, scan ports and the revision field (0x01) are
release 1.5's, and the project's pin check holds every ``core_*``, ``snp*``
and ``l2_*`` pin of each release 1.6 layout at the x, layer, shape and order
of release 1.5's same layout, and the 130 west pins in their order. The top
level connects to it unchanged.

One outcome at the interface differs from release 1.5. A request that marks
a line without a tag write (tx = 1, new = 0) and resolves with a snoop may
find its way unread, and the snoop then takes that way's tag from the
request's line and its parity from the parity with which the tag was last
written. An upset of the stored word after that write is then not seen by
that snoop, and the next snoop that reads the entry finds it (*Flurries-CDU
interface*, section Snoop decisions). Every other outcome is release 1.5's.

The trunk has 32 taps where release 1.5's has 16, one level more, so the
clock reaches the registers about 11 ps later. Clock arrival from the
``clk_mesh`` pin, from the project's clock tree report without derates, and
the block's power and static drop from sign-off of release 1.6's base:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``r15``)
     - Release 1.6 (``r16``)
   * - Mean clock arrival, SS / TT / FF
     - 311.1 / 245.8 / 211.7 ps
     - 321.8 / 254.9 / 220.2 ps
   * - Power at 1066.7 MHz
     - 75.18 mW
     - 43.05 mW
   * - Power at 933.3 MHz
     - 67.70 mW
     - 39.65 mW
   * - Static drop, VDD / VSS, at 1066.7 MHz
     - 2.11% / 2.65%
     - 1.18% / 1.21%
   * - Static drop, VDD / VSS, at 933.3 MHz
     - 1.92% / 2.41%
     - 1.06% / 1.08%

The power figures rest on the macro's typical-only view and are estimates.
The scan chains hold 652 or 653 flops on chains 0 to 14 and 72 on chain 15.
The spare clusters keep their names and kinds, and every standard cell lies
within 20.0 um of a cluster. The metal-only procedure holds for release 1.6
on its own base, and was qualified there (``make metal-gate``, configuration
``cdu_metal_r16``, change list ``eco/metal/changes_r16.txt``).

Hand-off views
==============

Release 1.4 delivers two revisions for both bins, the frozen floorplan
(``r14``) and the floorplan revision with the L2 bus on the eastern quarter
(``eco_r14``), closed at 1066.7 MHz and signed off at 1066.7 MHz and at
933.3 MHz. Their views replace those of release 1.3 (``r13`` and
``eco_r13``) in both bins, and those of releases 1.2, 1.1 and 1.0, which stay
buildable for reference. Pins, outline and function are release 1.3's (and
so release 1.1's), and ``ID[23:16]`` still reads 0x01. Release 1.1's backoff
exponent differs from release 1.0's: at BACKOFF INIT 0 and MAX 15, the nack
after the retry count has saturated draws its delay below 2^14 cycles, as
section Nacks and backoff of *Flurries-CDU interface* gives, where release
1.0 drew it below 2^15.

For the top level, release 1.4 changes the timing models, the clock latency
slightly and the scan chains' lengths (section `Spare cells and the revision
field`_). The mean clock arrival at the registers, from the ``clk_mesh`` pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.3 (``r13``)
     - Release 1.4 (``r14``)
   * - SS
     - 302.2 ps
     - 305.1 ps
   * - TT
     - 238.1 ps
     - 240.5 ps
   * - FF
     - 204.6 ps
     - 206.7 ps

The figures come from the project's clock tree report without derates
(``make layout-checks-cdu_r14``), on each base with its hand-off
parasitics. The revision ``eco_r14`` keeps the base's tree, which its
sign-off holds frozen.

The block's power on the workload and its static drop, from sign-off:

.. list-table::
   :header-rows: 1

   * - Revision and clock
     - Power
     - Drop on VDD / VSS
   * - ``r14`` at 1066.7 MHz
     - 75.29 mW
     - 2.52% / 2.21%
   * - ``eco_r14`` at 1066.7 MHz
     - 75.43 mW
     - 2.52% / 2.21%
   * - ``r14`` at 933.3 MHz
     - 67.79 mW
     - 2.29% / 2.01%
   * - ``eco_r14`` at 933.3 MHz
     - 67.91 mW
     - 2.29% / 2.01%

The snoop and core input registers are clocked up to about 20 ps ahead of
the mean at SS, within the port skew limit of 5% of the period (46.9 ps at
1066.7 MHz), and the SDC's port budgets still count from the mean arrival.
The macros' clock pins are not ports, so nothing else changes at the
boundary.

Each revision has its own set of views, written from its own routed database
under ``build/handoff/r14`` and ``build/handoff/eco_r14``, for the next die
``r15`` and ``eco_r15``, and, for earlier releases, ``r13``, ``eco_r13``,
``r12``, ``eco_r12``, ``fix``, ``eco_fix``, ``base`` and ``eco``. ``make
handoff`` builds all twelve, and ``make handoff-r14`` or ``make
handoff-eco_r15`` builds one. The views of one revision must be used
together, because the pins and the port budgets of the floorplan revisions
differ. The views of releases 1.3 to 1.5 carry the functional SDC at both clocks:
``cdu_func.sdc`` at 1066.7 MHz and ``cdu_func_933.sdc`` at 933.3 MHz. The
Liberty models do not depend on the period.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - View
     - Files
     - Contents
   * - Database
     - ``cdu.odb``
     - Copy of the filled and routed database of the revision.
   * - GDS
     - ``cdu.gds``
     - The block's layout, merged with the kit's cell layouts. The kit has no layout of fakeregfile_32x46, so the macros are held as references only.
   * - Netlist
     - ``cdu.v``
     - Final Verilog netlist, with the macros as instances.
   * - LEF
     - ``cdu.lef``
     - Abstract for the top level, with the outline, the pins and the obstructions.
   * - Liberty
     - ``cdu_slow.lib``, ``cdu_typical.lib``, ``cdu_fast.lib``
     - Timing model of the block's ports at SS, TT and FF, in function.
   * - SPEF
     - ``cdu_slow.spef``, ``cdu_fast.spef``
     - Parasitics of the final layout. Both files hold the kit's single nominal extraction, with the same R and C, so the top level applies its own RC corner margin.
   * - SDC
     - ``cdu_func.sdc``, ``cdu_shift.sdc``, and for releases 1.3 to 1.5 ``cdu_func_933.sdc``
     - The block's constraints for function and for scan shift, with the port budgets counted from the layout's mean clock arrival. From release 1.3, ``cdu_func.sdc`` is at 1066.7 MHz and ``cdu_func_933.sdc`` at 933.3 MHz.
   * - Timing report
     - ``cdu_slow.rpt``, ``cdu_fast.rpt``
     - Worst setup and hold slack and total negative slack in function, the ten worst endpoints and the worst path of each path group.

Each corner's Liberty, SPEF and timing report is written in a session that
has only that corner loaded. With several corners loaded, the fast model can
take the slow corner's clock-to-output delays, which would hide hold misses
at the top level. The Liberty models are written from a copy of the
constraints without the driving cells of the inputs, because the driving cell
of the clock port would otherwise be counted into every arc.

The two floorplans have the same function within a release, the same
outline, clock tree and pins other than ``l2_*``, and the same scan shift
constraints. They differ as follows, for ``r14`` and ``eco_r14``, ``r13`` and ``eco_r13``, ``r12``
and ``eco_r12`` and ``fix`` and ``eco_fix`` as for ``base`` and ``eco``. At
1066.7 MHz the snoop budgets are 421.9 ps outside and 515.6 ps inside the
block in the frozen floorplan, and 515.6 ps and 421.9 ps in the revision.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Frozen floorplan (``base``)
     - Revision (``eco``)
   * - L2 pins (``l2_*``)
     - Western quarter of the south edge
     - Eastern quarter of the south edge, in the same order
   * - Snoop budget outside the block
     - 45% of the mesh period (482 ps at 933.3 MHz)
     - 55% of the mesh period (589 ps at 933.3 MHz)
   * - Snoop budget inside the block
     - 589 ps at 933.3 MHz
     - 482 ps at 933.3 MHz
   * - Functional SDC
     - ``constraints/cdu_func.sdc`` (releases 1.3 and 1.4 at 1066.7 MHz: ``constraints/cdu_6400_func.sdc``)
     - ``constraints/cdu_eco_func.sdc`` (releases 1.3 and 1.4 at 1066.7 MHz: ``constraints/cdu_eco_6400_func.sdc``)
   * - Layout
     - Routed at RTL freeze, with four cells of the fix added (release 1.2: routed again on the new tree; release 1.3: synthesized at 0.9375 ns and routed again with release 1.2's pins; release 1.4: the same with spare cells and the revision field's tie cells)
     - The frozen layout with buffers added on the L2 nets, and the same four cells (releases 1.2 to 1.4: the same ECO on the release's base)

The snoop budgets apply to ``snp0_*`` and ``snp1_*`` inputs and responses
alike. The L2, core and AHB-Lite budgets are the same in both revisions.
