=============================
Flurries-CDU specification
=============================

Flurries-CDU is the transactional-memory conflict detection unit of a server
core's L1 miss handler. It serves one core with two SMT threads, and the die
carries one per core. The block takes two snoop lookups per cycle from the
mesh stop without stalling, one core mark per bank per cycle, and holds up to
``MSHR_ENTRIES`` outstanding misses to the L2 slice (52 by default, at least
the 48 that the throughput target needs). It is built in ASAP7 as
one flat block of about 50,000 cells and twelve fakeregfile_32x46 macros,
timed at the SS corner (0.63 V, 100 C) with 5% OCV, and for hold also at FF.

A snoop that conflicts with a thread's transaction is resolved by age. A
younger requester is nacked, and an older one aborts the local transaction.
A thread that nacks an older requester sets its possible-cycle flag, and a
nack from an older transaction while the flag is set aborts it, which breaks
deadlock. Misses of the core that are nacked back off and retry.

The block lies in a long strip between the core's load-store unit (north) and
its L2 slice and mesh stop (south). What is seen at its ports and registers is
specified in *Flurries-CDU interface*, which this document does not repeat.

Units
=====

The RTL is under ``rtl/``, one module per file. SRAMs, clock gates and
synchronizers are used only through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Unit
     - Module and file
     - Contents
   * - Top
     - ``cdu`` (``cdu.sv``)
     - Instances, the scan ports and the register of the core ID strap.
   * - Directory bank, two instances (``u_bank0``, ``u_bank1``)
     - ``cdu_dir_bank`` (``cdu_dir_bank.sv``)
     - Six macro wrappers (``u_way0`` to ``u_way5``), the 32 x 6 x 4 array of read and write bit flops, snoop stages S2 and S3, the mark write path and the mark bypass.
   * - MSHR (``u_mshr``)
     - ``cdu_mshr`` (``cdu_mshr.sv``), with ``cdu_mshr_entry``, ``cdu_mshr_arbiter`` and ``cdu_mshr_note_queue``
     - ``MSHR_ENTRIES`` entries, four compare ports (two snoops, two core requests), two allocations per cycle with the per-thread reservation, the issue arbiter, fill handling and backoff.
   * - Conflict resolver (``u_resolver``)
     - ``cdu_resolver`` (``cdu_resolver.sv``)
     - Thread state, the S4 decision for both banks, the passed-snoop history, a notification queue of 16 for each thread, and command handling.
   * - Age compare
     - ``cdu_age_compare`` (``cdu_age_compare.sv``)
     - Wraparound-safe timestamp compare with the core ID as tie break.
   * - Core interface (``u_core_if``)
     - ``cdu_core_if`` (``cdu_core_if.sv``)
     - Pin registers and skid buffers of the request, refusal, command, notification and fill ports.
   * - L2 interface (``u_l2_if``)
     - ``cdu_l2_if`` (``cdu_l2_if.sv``)
     - Request and fill skid buffers.
   * - Snoop interface (``u_snoop_if``)
     - ``cdu_snoop_if`` (``cdu_snoop_if.sv``)
     - S1 input registers and S5 response registers of both channels.
   * - Registers (``u_regs``)
     - ``cdu_regs`` (``cdu_regs.sv``)
     - Control, backoff, counters and status, in the mesh domain.
   * - AHB-Lite slave (``u_ahb``)
     - ``cdu_ahb_slave`` (``cdu_ahb_slave.sv``)
     - Fabric-domain bus state machine and holding registers.
   * - Crossing (``u_cdc``, ``u_rst_mesh``, ``u_rst_fabric``)
     - ``cdu_cdc_handshake``, ``cdu_sync``, ``cdu_reset_sync``
     - Four-phase request and acknowledge handshake with one access in flight, two-flop synchronizers, reset synchronizers.
   * - Wrappers
     - ``cdu_sram_32x46``, ``cdu_clock_gate``
     - The macro (``u_macro``), and the kit's ICGx1_ASAP7_75t_R with its test enable on ``scan_en``.

The hardest paths run through ``cdu_dir_bank``, ``cdu_mshr`` and
``cdu_resolver``.

Directory
=========

The directory has two banks of six ways by 32 sets, with one macro per way. A
macro word holds the tag (line address bits 39:6) in bits 33:0 and its even
parity in bit 34, so a word is bad when the XOR of bits 34:0 is 1. Bits 45:35
are written as zero and never read. The write mask is tied high, so a
write replaces the whole word. The tag in a macro is not cleared.

The read and write bits of both threads (four bits for each of the 384
entries) are flops, so a commit or abort clears a thread's bits in one cycle.
An entry is live while any of its bits is set. Because a mark carries its L1
way, it writes the directory without a lookup, and the macros' read ports
serve the snoops alone.

The kit's behavioural model of fakeregfile_32x46 does not compile and ORs
each write into the old word. The project therefore uses its own model
(``model/fakeregfile_32x46.v``), in which a write replaces the whole word and
a read and a write of one word at one edge return the old word.

Snoop pipeline
==============

Each bank takes one snoop per cycle and never stalls. A snoop at the pins in
cycle c passes the stages below and its response is at the pins in cycle c+5,
which meets the mesh protocol's limit of five cycles with no cycle to spare.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Stage
     - Cycle
     - Work
   * - S1
     - c
     - Input registers beside the south pins load the snoop.
   * - S2
     - c+1
     - The set address goes to the read ports of the bank's six macros, which capture it at the edge that ends the cycle, and the set's read and write bits are captured at the same edge. The line address fans out to every MSHR entry, one compare per entry and channel. The requester's timestamp is compared with both threads' timestamps and with those of begins accepted but not yet resolved.
   * - S3
     - c+2
     - Six 34-bit tag compares with parity, done beside each macro pair, merge into one hit vector. The read and write bits of the hit way are selected. MSHR hits are reduced to load and store conflict bits for each thread.
   * - S4
     - c+3
     - The resolver applies the bypasses, selects the age result that belongs to each thread's open transaction, decides both banks' snoops and updates the thread state together with the requests, commands and nacks of the cycle. This loop is not pipelined.
   * - S5
     - c+4
     - The decision travels to the response registers beside the south pins.

Bypasses
--------

The macros are written and the bits set at the edge that ends a mark's
resolve cycle. A snoop's S2 capture therefore misses the marks of requests
accepted in cycles c-2, c-1 and c, and the bypass holds these three marks for
each bank. It matches set and way, so a mark with ``new`` set both adds its
line to the way and cancels the macro's hit on the old line. The MSHR compare
has the same window for allocations and joins.

Bits captured in S2 belong to the transaction that was open at the capture.
S4 counts them only while that transaction is still the thread's open one, so
a commit, abort or begin resolved between capture and S4 masks them. The same
holds for a mark that the bypass replays. A mark written after the capture
by a transaction that then ended before S4 is dropped with the transaction's
other bits, and only marks written after the end count for the thread.

The passed-snoop rule needs the line and type of each bank's acked snoops of
the last eight resolve cycles. The resolver keeps them in a history of eight
entries per bank, against which each transactional hit is compared in step 1
of its resolve cycle.

Backoff
=======

The backoff delay of a nack (*Flurries-CDU interface*, section Nacks and
backoff) is drawn from one 16-bit linear-feedback shift register that all
MSHR entries share. It is a Fibonacci register with the polynomial
x^16 + x^14 + x^13 + x^11 + 1. At every ``clk_mesh`` edge the state shifts
one place toward bit 15, and bit 0 takes the XOR of bits 15, 13, 12 and 10.
The mesh reset loads the seed 0xACE1. The register still holds the seed in
the first cycle after the reset synchronizer releases the mesh domain, which
is the second ``clk_mesh`` edge after ``rst_mesh_n`` rises, and steps at
every edge from then on.

A nack with resolve cycle X takes bits 14:0 of the state in cycle X-1,
masked to the bound of that section. The entry's wake time is a 15-bit cycle
count, so a delay is at most 32,767 cycles.

Nack timestamp
==============

The nack rule of *Flurries-CDU interface* (section Nacks and backoff)
compares each transactional waiter with the nacker's timestamp. The snoop
response carries only ack or nack, and the ports stay as they are, so the L2
slice has no nacker's timestamp to send. It sends R - 1 (modulo 2^32)
instead, where R is the timestamp of the request that was nacked
(*Flurries-CDU integration notes*, section The L2 slice). The block applies
its rule to the fill's timestamp unchanged.

Every nacker is older than R. A waiter whose timestamp is R or younger,
which covers every waiter present at the issue and a later joiner that is
not older than R, is therefore judged exactly as against the nacker, whatever
the nacker's core ID.

A waiter that joined the entry after the issue with a timestamp older than R
is compared with R - 1, which is not older than it, so this nack does not
abort it even when the nacker was older. It is judged at the entry's next
issue instead, which carries its timestamp because it is then the oldest
transactional waiter. A flagged late joiner older than R therefore aborts
with cause cycle one nack later than the rule states, and its entry keeps
backing off until then. A late joiner at exactly R - 1 is decided by the
core IDs, as at any tie.

Floorplan
=========

Outline
-------

The die has an aspect ratio of 6 to 1, and its core, inside a margin m of
1.08 um (four rows), holds the cells and macros at 50% starting utilization.
The twelve macros take 12 x 6.08 um x 16.8 um = 1,225.7 um2. With A_cells the
cell area of the synthesis at ``MSHR_ENTRIES`` = 52, scan cells included, the
die width W and height H follow from::

   A_core = (A_cells + 1225.7 um2) / 0.50
   A_core = (W - 2m) * (W / 6 - 2m)
   H      = W / 6

The floorplan step computes the figures from the netlist. At RTL freeze the
synthesis at 52 entries had 50,830 cells and 7,134.6 um2 of cells, 7,819.0 um2
once scan flops replace its plain flops (the synchronizers keep theirs), so
the core is 334.91 um by 54.27 um at 49.8% starting utilization. The outline
is frozen there:

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen figure
   * - Die width
     - 337.068 um
   * - Die height
     - 56.430 um
   * - Die area
     - 19,020.7 um2
   * - Core
     - 334.908 um by 54.270 um (1.08 um margin)

The flow takes this outline as given (``OUTLINE`` in the Makefile) instead of
deriving it, so later netlist changes keep the die.

Regions and bands
-----------------

The strip is split into regions from west to east and into a north, a centre
and a south band. The region widths below are starting figures, and each is
resized from the synthesized area of its units.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region, west to east
     - Contents
   * - 0 to 8%
     - AHB-Lite slave, crossing, registers and counters, beside the west pins.
   * - 8 to 33%
     - Bank 0. Six macros in the centre band, and the bank's request registers in the north band.
   * - 33 to 67%
     - MSHR entries in all three bands, the resolver at the centre, and the snoop and L2 interface registers in the south band.
   * - 67 to 100%
     - Bank 1, laid out as bank 0.

The six macros of a bank stand in the centre band as three mirrored pairs.
The LEF puts all signal pins of the macro on its west edge in M4, so the
west macro of each pair is placed MY and the east one R0, and the pins of the
pair face a shared channel of about 10 um. The channel holds the pair's tag
compares and the hold buffers of the macro inputs. A bank's row is therefore
3 x (2 x 6.08 um + 10 um) = 66.5 um, about 70 um with clearance. Macros stay
upright (R0 and MY only).

The registers one logic stage from an L2 pin are held within 10 um of the
die's centre line, so the L2 pins are about three eighths of the width away
from them in both revisions. The revision's repeaters on the L2 connections
stay in the south band under the macro rows. Between the rows the snoop and
MSHR wiring leaves the south band only 3 to 6 free tracks per routing cell
edge, so there the repeaters are spread over the core's whole height.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins
   * - North
     - ``core_*``. Bank 0 requests over bank 0, bank 1 requests over bank 1, commands and notifications over the centre.
   * - South
     - ``snp0_*`` and ``snp1_*`` on the central half, ``snp0_*`` west of ``snp1_*``. ``l2_*`` on the western quarter (the eastern quarter in the revision, in the same order).
   * - West
     - ``ahb_*``, ``clk_*``, ``rst_*``, ``scan_*`` and ``strap_core_id``.

Each port of ``snp*``, ``core_*`` and ``l2_*`` has its register beside its
pin with no logic between, so the port budgets are spent on wire alone. The
ready inputs of the three output channels (``core_note_ready``,
``core_fill_ready`` and ``l2_req_ready``) are the exception. Each drives the
load enable of a two-entry output buffer through one multiplexer level,
because a valid/ready output must act on ready in the cycle it arrives, so
these buffers are placed beside their pins. ``strap_core_id`` is static but
is timed as a mesh input, and it is registered beside the west pins, because
it feeds the age compares in the resolver and the L2 request at mid-strip.
Signals are routed on M1 to M7, and M8 and M9 carry power.

Clocking
========

Both clocks enter at the west edge. ``clk_fabric`` serves only the west
region, and its small tree is left to the tree builder. ``clk_mesh`` clocks
9,322 flops, 12 macro read ports and, through clock gates, 12 macro write
ports. Clock gates (``cdu_clock_gate``) sit on each macro's write clock, on
each set's row of read and write bits and on each MSHR entry, which is 76
gates in the banks and three per entry in the MSHR (control, line address and
wake time), 156 at 52 entries. 5,124 of the flops are gated.

Release 1.2 builds the layout again on the tree below. Releases 1.0 and 1.1
keep theirs (`Tree of releases 1.0 and 1.1`_).

Tree
----

The tree has nine cell stages from the pin to a flop. The trunk and taps are
placed by script at fixed sites before the other cells are legalized around
them, and everything below a tap is placed at the centre of what it drives.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Stage
     - Cells
     - Placement and load
   * - Root
     - 1 BUFx24_ASAP7_75t_SL
     - At the core's west edge, on the trunk line 5 um north of the macro
       row (the macros stand from 19.7 um to 36.5 um), so that no trunk
       buffer falls inside a bank.
   * - Trunk
     - 2 BUFx24_ASAP7_75t_SL
     - Repeaters along the trunk line, 83 um apart, to the middle of the
       strip.
   * - H-tree
     - 2, 4 and 8 BUFx24_ASAP7_75t_SL
     - Three levels of equal wires on the trunk line (84, 42 and 21 um to
       each side).
   * - Taps
     - 16 BUFx24_ASAP7_75t_SL
     - 10.5 um from their parents, 21 um apart. A tap serves the flops of
       its 21 um stretch of the strip.
   * - Branches
     - about 160, BUFx4f to BUFx16f LVT
     - The leaf buffers and gates of a stretch are split into ten groups at
       the median across their longer side, and each group gets a branch
       buffer at its centre. Every tap thus drives ten branches.
   * - Leaves and gates
     - about 350 leaf buffers (BUFx4f to BUFx12f, LVT, or SLVT for port
       registers and macros) and 508 gates (ICGx3 to ICGx5 LVT, ICGx8DC where
       the slew needs it)
     - Free-running flops in groups of at most 16 within 28 um, each with a
       leaf buffer at its centre, and port registers in groups of at most 8.
       The flops of each gate in groups of at most 16 within 50 um, each with
       a gate of its own at its centre.
   * - Flops
     - 9,322 flops and 24 macro clock pins
     - A macro read clock gets a leaf buffer beside its pin. A write gate
       (ICGx8DC, since the pin alone is 25 fF) stands beside its macro's
       write clock pin.

The trunk and taps are SLVT for speed. Branches, leaves and gates are LVT,
whose internal energy per transition is 10 to 20% below SLVT's at the same
size, since they make up most of the tree's power. Port registers' and
macros' leaves stay SLVT.

Trunk, H-tree and taps run on M6 and M7 (11.9 and 12.5 ohm/um, 0.18 and
0.15 fF/um), and a repeater drives at most 90 um of wire. An 84 um wire is
then about 1.0 kohm and 15 fF, which a BUFx24 drives with a slew below 45 ps
at SS. Nets below the taps take the signal layers.

Gates stand low in the tree, at the same depth as the leaf buffers, so that a
gate's clock pin is one stage ahead of its flops. A gate with more than 16
flops, or whose flops spread over more than 50 um, is cloned in the layout.
An MSHR entry's line gate clocks 40 flops spread over about 95 um by 39 um
and becomes three to five gates of 8 to 16 flops, and a directory row's gate
(24 flops) becomes two. Most control and wake gates keep one gate each, so
the 232 gates of the netlist become 508. Each clone
has the gate's clock, enable and test inputs, so the netlist stays
equivalent to the RTL. Every gate's clock pin adds 2.2 fF to the
free-running part of the tree, which is why gates are not cloned further.

Gated and free-running flops are balanced by the tree's structure. Every
path has the same stages, and each branch buffer, leaf buffer and gate is then
sized one step at a time towards the mean arrival of all flops, up when its
flops are late and down when they are early. No delay cell is added. The
balance estimates every clock wire as M3, since below the taps the clock nets
take the signal layers.

Port registers
--------------

The port budgets count from the mean clock arrival, and every input has a
minimum delay of 0 against it. A free-running flop whose data comes straight
from an input port, through buffers or inverters only, therefore gets leaf
buffers of its own, in groups of at most eight, which the balance sizes
towards an arrival 20 ps ahead of the mean at SS. That is within the port
skew limit of 5% of the period (53.6 ps). Hanging these flops on the branch
buffers instead puts them a whole leaf stage (about 35 ps) ahead, which
halves their hold cells but widens the arrival spread past 50 ps. Registers
of input ports that are gated (the core request's line address) stay on
their gates. The L2 bus is left out, because in the floorplan revision its
inputs cross 215 to 271 um of wire and are setup-critical, and an early clock
there costs the revision's setup what it saves the base's hold.

Hold of such a register needs, with the launch taken from the mean arrival L
at the 5% early derate and the capture at the 5% late derate::

   0.95 d >= 0.10 L + 1.05 o + t_hold + 8 ps

with d the delay from the pin to the flop (its input buffer and wire) and o
the register's offset. SDFHx1's hold time t_hold is about -5 ps at both
corners.

.. list-table::
   :header-rows: 1

   * - Case
     - L
     - o
     - Right-hand side
   * - Release 1.1, SS
     - 700 ps
     - 0
     - 73 ps
   * - Release 1.1, FF
     - 390 ps
     - 0
     - 42 ps
   * - Release 1.2, SS
     - 350 ps
     - -20 ps
     - 17 ps
   * - Release 1.2, FF
     - 210 ps
     - -12 ps
     - 11 ps

A port register stands beside its pin, so d is little more than the
port's own buffer, 5 to 15 ps at FF. Release 1.2 therefore still needs about
one delay cell at a port register, where release 1.1 needed up to five. A hold cell on a shared segment ahead of two registers serves both only
where neither revision has a setup-critical path through that segment. The
base is repaired against the revision's snoop budgets as well (`Repair`_), so
the hold repair sees the revision's setup margin there.

Expected arrival
----------------

The expected arrival at SS after each stage comes from the cells' Liberty
delays at their planned loads and the Elmore delay of their wires, and the
clock tree stage prints the same figures from its own estimate.

.. list-table::
   :header-rows: 1

   * - Input of
     - Expected at SS
   * - Root
     - 10 ps
   * - First trunk repeater
     - 52 ps
   * - Second trunk repeater (middle)
     - 93 ps
   * - H-tree, first level
     - 137 ps
   * - H-tree, second level
     - 172 ps
   * - H-tree, third level
     - 205 ps
   * - Taps
     - 238 ps
   * - Branches
     - 281 ps
   * - Leaf buffers and gates
     - 322 ps
   * - Flops (mean)
     - 362 ps

Clock power
-----------

The tree's power is estimated by part from its cell counts, the cells'
internal energy in the typical Liberty, and the clock pins and wires each part
switches at 933 MHz, 0.7 V, as sign-off's power report counts it.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Expected (mW)
   * - Trunk and taps
     - 33 BUFx24 SLVT
     - 0.8
   * - Free-running subtrees (branches, leaves and their nets, which carry the gates' clock pins)
     - about 510 buffers
     - 4.0
   * - Gated subtrees
     - none, the gates drive their flops
     - 0
   * - Gates
     - about 500
     - 0.3
   * - Pads
     - none
     - 0
   * - Macro leaves
     - 12
     - 0.2

The flops' clock pins and the leaf wires of the free-running flops take about
1.5 mW of the free-running part whatever the tree, so the plan's total of
about 5.3 mW cannot reach 20% below release 1.1's 5.45 mW. The target is
listed in ``signoff/pending``.

Repair
------

The base is placed, repaired and routed against the revision's snoop budgets
(55% outside) as well as its own, since the revision repairs only the L2
connections. A snoop path that keeps 167 ps of slack at SS on the base keeps
60 ps in the revision.

Tree of releases 1.0 and 1.1
----------------------------

Releases 1.0 and 1.1 run ``clk_mesh`` along the centre line of the strip on a
trunk that feeds balanced taps about 50 um apart, and each tap drives the
leaves of its region. The macros' read clock pins hang on the register tree.
Registers at ports are held within 30 ps of the mean arrival.

An ICGx1_ASAP7_75t_R meets the 60 ps clock slew limit only below about 6 fF
(ten flops). A macro write clock pin alone is 25 fF, a row of 24 bit flops
about 14 fF and an MSHR entry about 48 fF. Each gated net is therefore given
to the clock tree builder as a net of its own, so it gets a buffered subtree,
and each macro clock pin gets its own leaf buffer. The delay of the gate and
that buffer is counted in the macro write port's hold budget. The tree is
built to meet the slew limit at the slow corner.

Scan
====

The design has full scan in 16 chains, shifted at 100 MHz on both clock ports
with ``scan_en`` held at 1. Chains 0 to 14 hold the mesh-domain flops and are
balanced in length, and chain 15 holds the fabric-domain flops, so no chain
mixes clocks. ``scan_en`` drives the test enable of every clock gate, so all
flops shift. Flops are swapped to scan cells after the floorplan and stitched
by location after the first global placement. The reset synchronizers are
kept out of the chains.

Power grid
==========

M8 and M9 carry the power mesh over the whole block. Over the macros, straps
on M5 and M6 reach the macros' M4 rails. Static IR drop is judged with each
rail fed at bump sites on its M9 straps about 50 um apart, and not over all
straps, which would show almost no drop.

Resets and crossings
====================

All registers reset synchronously from their domain's reset synchronizer,
because ASAP7's scan flops have no asynchronous reset. What each reset does,
its minimum length and each port's behaviour during and after it are given in
*Flurries-CDU interface*, section Resets. A register access crosses between
the domains by a four-phase request and acknowledge handshake with one access
in flight and its data held while the request is high, with a two-flop
synchronizer on the request and on the acknowledge.

Budgets
=======

Mesh cycle
----------

The mesh clock is 933.3 MHz, a third of the DDR5-5600 transfer clock, so its
period is 1071.4 ps. Less the 32 ps of setup uncertainty, 1039.4 ps remain.
With late paths derated by 5% for OCV, a register-to-register path may have
1039.4 / 1.05 = 990 ps of SS delay, clock to output and setup included.

Macro read and S3
-----------------

The macro's clock-to-output delay is 218 ps in its Liberty view, which is
characterized at the typical corner only. With the 10% derate used for such a
view it is 240 ps at SS. S3 then has 990 - 240 = 750 ps for six tag compares
with parity, the six-way merge and the setup of the S3 registers. These
figures rest on a typical-only model and are estimates.

Port budgets
------------

The specification gives each interface a share of the period outside the
block. The remainder is the block's, from the pin to its register or from the
clock pin through the register to the output pin, and the 32 ps of
uncertainty comes out of it. On outputs the clock insertion delay to the port
register is spent from the same share.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Interface
     - Outside
     - Inside the block
     - Less uncertainty
   * - Snoop in and response out
     - 45%, 482 ps
     - 0.55 x 1071.4 = 589 ps
     - 557 ps
   * - Snoop, in the revision
     - 55%, 589 ps
     - 0.45 x 1071.4 = 482 ps
     - 450 ps
   * - Core port
     - 40%, 429 ps
     - 0.60 x 1071.4 = 643 ps
     - 611 ps
   * - L2 bus
     - 45%, 482 ps
     - 589 ps
     - 557 ps
   * - AHB-Lite
     - 50% of 4000 ps
     - 2000 ps
     - 1968 ps

Size
----

The plan is about 50,000 cells. ``MSHR_ENTRIES`` is set within 48 to 64 to
come nearest this size. It is not set below 48, because 48 outstanding
misses is a throughput target, and the interface accepts 32 to 64.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``MSHR_ENTRIES``
     - Cells after synthesis
     - Against 50,000
   * - 48
     - 48,059
     - -1,941
   * - 50
     - 48,613
     - -1,387
   * - 52
     - 50,038
     - +38

52 entries come nearest the planned size and are the default. The outline
is derived from the synthesis at 52 entries (`Outline`_). The cell counts do
not depend on the macro's timing view, but every timing figure that includes
the macro read rests on its typical-only view and is an estimate.

SLVT cells make up at most 32% of the cells, in the frozen design and after
the revision.

IR drop
-------

Static IR drop stays within 3% per rail, with each macro at 1.2 mW (14.4 mW
for the twelve). The 3% is the block's share, measured from its bump sites.

Floorplan revision (ECO)
========================

The L2 slice floorplan revision raises the snoop input and response output
budgets from 45% to 55% of the period, and moves the L2 bus from the western
to the eastern quarter of the south edge in the same pin order. The clock
tree, the function, the outline and all other pins are frozen, at most 4% of
the instances (about 2,000 at the planned size) are added or moved, and
sizing and Vt swaps keep to the SLVT cap. Both revisions ship.

Because each snoop and L2 port is registered beside its pin and the L2
registers sit mid-strip, the revision needs buffers on the L2 nets and no
logic change. The snoop registers already sit beside their pins, so the
tighter budget of 482 ps inside the block falls on short wires, with the
frozen clock tree's insertion delay counted on the response outputs. The
revision is a script on the routed database of the frozen design, with its
own sign-off configuration (``cdu_eco``) carrying the same limits, a frozen
table and its own targets.

Speed grade at 1066.7 MHz
=========================

The faster bin runs the mesh at 1066.7 MHz (0.9375 ns), a third of the
DDR5-6400 transfer clock. Every other figure stands: SS at 0.63 V and 100 C
with 5% OCV, hold also at FF, 32 ps and 8 ps of uncertainty, port budgets as
shares of the period, the fabric clock at 250 MHz and scan shift at 100 MHz.
Because every budget is a share of the period and the uncertainty is
absolute, a layout closed at 0.9375 ns also meets 1.071 ns. Release 1.3's
base and revision therefore replace release 1.2's for both bins, and each is
signed off at both clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 24 28 28

   * - Configuration
     - Layout
     - Limits
     - Functional SDC
   * - ``cdu_6400``
     - release 1.3's base
     - 0.9375 ns
     - ``cdu_6400_func.sdc``
   * - ``cdu_eco_6400``
     - release 1.3's revision
     - 0.9375 ns, snoop at 55%
     - ``cdu_eco_6400_func.sdc``
   * - ``cdu_5600``
     - release 1.3's base
     - 1.071 ns
     - ``cdu_func.sdc``
   * - ``cdu_eco_5600``
     - release 1.3's revision
     - 1.071 ns, snoop at 55%
     - ``cdu_eco_func.sdc``

Budgets at 0.9375 ns
--------------------

Less the 32 ps of setup uncertainty, 905.5 ps of the period remain, and with
the 5% OCV derate a register-to-register path may have 862.4 ps of SS delay.
Against the 1.071 ns of the constraints, every register-to-register path
loses 133.5 ps, a snoop or L2 input 73.4 ps (60.1 ps at the revision's 55%)
and a core input 80.1 ps. The port skew limit, 5% of the period, is 46.9 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Interface
     - Outside
     - Inside the block
     - Less uncertainty
   * - Snoop in and response out
     - 45%, 421.9 ps
     - 515.6 ps
     - 483.6 ps
   * - Snoop, in the revision
     - 55%, 515.6 ps
     - 421.9 ps
     - 389.9 ps
   * - Core port
     - 40%, 375.0 ps
     - 562.5 ps
     - 530.5 ps
   * - L2 bus
     - 45%, 421.9 ps
     - 515.6 ps
     - 483.6 ps
   * - AHB-Lite
     - 50% of 4000 ps
     - 2000 ps
     - 1968 ps

Trial on release 1.2
--------------------

Before any change, release 1.2's routed base and revision were timed at
0.9375 ns by the sign-off configurations ``cdu_6400_trial`` and
``cdu_eco_6400_trial`` (timing, power and IR drop only). The failing setup
endpoints at SS, by class, with the worst of each:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Class
     - Base
     - Revision
     - Worst path (base)
   * - Bank 1 to the resolver
     - 159
     - 219
     - ``u_bank1.last_way[0]`` to ``u_resolver.note_count[9]``, -66.3 ps
   * - Within the MSHR
     - 36
     - 37
     - ``u_mshr.x_alloc[1]`` to ``u_mshr.fx_nack_join_tx[0]``, -43.7 ps
   * - Snoop interface to the MSHR
     - 14
     - 16
     - ``u_snoop_if.s1_mshr_addr[27]`` to ``u_mshr.s3_match[11]``, -30.6 ps
   * - Core interface to the MSHR
     - 6
     - 6
     - ``u_core_if.req_mshr_addr[13]`` to ``u_mshr.q2_hit_fill[0]``, -33.1 ps
   * - MSHR to the L2 interface
     - 3
     - 4
     - ``u_mshr.i2_hot[20]`` to ``u_l2_if.out_data_q[22]``, -22.3 ps
   * - Resolver to the MSHR and within it
     - 5
     - 6
     - ``u_resolver.state[1]`` to ``u_mshr.x_local[1]``, -52.5 ps
   * - Within the registers
     - 5
     - 5
     - ``u_regs.commit_event[0]`` to ``u_regs.count[4][0]``, -9.0 ps
   * - L2 input
     - 0
     - 1
     - ``l2_req_ready`` to ``u_l2_if.out_data_q[39]``, -5.7 ps (revision)

No macro read, snoop port, core port, clock gate enable or scan shift path
failed, and hold was met (+7.5 ps at FF). Power at 1066.7 MHz was 74.1 mW on
the base and 74.3 mW on the revision, and the static drop 2.84% on VDD and
2.48% on VSS, at bank 1's macros (``u_bank1.u_way3.u_macro``).

Closing the paths
-----------------

Every failing class is register to register inside the block, and the worst
lies 66 ps short, about 7.7% of the path's 862.4 ps. Synthesis had timed the
design at 1.071 ns, so its netlist has the sizes and Vt of the slower clock
(2.3% SLVT). Release 1.3 therefore starts from a synthesis at 0.9375 ns, and
the flow's repair, which already swaps Vt and sizes, works to the new period
from placement on. Floorplan, regions and RTL are left as release 1.2 has
them unless a path is still short at global routing. The pin placer's choice
within each region follows the netlist, so the new base takes every signal
pin's layer and shape from release 1.2's base after it. The base's repair
stages read the revision's constraints (snoop at 55%), so that every snoop
path keeps at least +20 ps at the tree stage and at global routing, and the
base keeps at least +10 ps on every path at sign-off, since the revision's
rerouting took 5.5 ps from release 1.2's worst path. The revision's repair
may size and buffer any failing endpoint (``ECO_REPAIR_SCOPE=failing``)
within its 4% of instances, with registers, macros and the clock network
held.

Power grid at 1066.7 MHz
------------------------

Power rises with the clock and the drop with it. The trial's drop, 2.84%,
raised by 3% for the power that Vt swaps may add, is 2.93%, over the 2.9%
that leaves room below the 3% limit, so the grid is strengthened before the
first build. The worst drop lies at the macros, where each draws about 6 mA
(1.2 mW and the power of its view) through single V5 and V6 cuts in the
stacks of its own M5 straps. Laid at 0.75 um instead of 1.0 um, the straps
give each macro eight stacks a net in place of six and still leave one
signal track between them. On release 1.2's placement and the trial's
power, an exploratory static analysis gave 2.52% with the closer straps,
2.33% at 0.6 um and 2.20% at 0.5 um, where M5 would be closed to signals
over the macros (*Runs*, section Release 1.3). The bump sites, the core grid and M8 and M9 are unchanged. Power at
sign-off is held to 76.5 mW.

Hold at the port registers
--------------------------

Hold does not depend on the period, so the port registers keep release
1.2's arithmetic. Their leaves are held 20 ps ahead of the mean register
arrival, within the 46.9 ps port skew limit, so that a zero minimum input
delay needs less hold delay. A port register that has no other within the
leaf reach of 28 um joins the free-running flops instead (``CTS_PORT_MIN``),
because a leaf with one load runs about 29 ps early even at BUFx2. The
routed repair keeps 5 ps of hold margin. The hold correlation check compares
the flow's extraction with sign-off endpoint by endpoint at FF, and fails
where the flow reads more hold slack than the margin at an endpoint whose
extracted slack lies within 10 ps of that margin, because the repair stops
there and a larger gap would take the endpoint below zero at sign-off.

Clock tree at 1066.7 MHz
------------------------

The tree keeps release 1.2's structure, built on the new placement. Two
causes of release 1.2's spread are removed. The MSHR line gates, ICGx5 with
16 flops each, ran late because the balancing had no larger gate, so
ICGx6p67DC and ICGx8DC are added to the gate sizes, and a gate takes at most
12 flops, since with release 1.2's pins even ICGx8DC clocked 16 spread flops
up to 39 ps after the mean. The single port registers described above no
longer get leaves of their own. The targets
stand: mean register arrival at most 450 ps at SS, gates within 150 ps of
their flops, at most 1,500 tree buffers, clock slew at most 60 ps, register
arrival spread at most 50 ps, and at most 1,600 hold cells, 700 of them fed
by a port.

Mesh reset minimum
------------------

``rst_mesh_n`` is asynchronous at the pin and is sampled as data by the two
flops of ``u_rst_mesh``, so the mesh domain stays in reset for a whole number
of ``clk_mesh`` cycles. The synchronized reset falls one to two mesh periods
after the pin falls and rises one to two mesh periods after the pin rises, so
it is low for at least the pin's low time less one mesh period. Every mesh
register loads its reset value at a single edge, because the clock gates of
the directory rows and of the MSHR entries are enabled during reset, and the
registers without a reset hold only data and pin samples that reset valid or
ready bits qualify. The mesh domain alone therefore needs one mesh period.

The fabric side learns of the reset from ``u_cdc.u_mesh_reset_sync``, which
samples the synchronized mesh reset, not the pin, in two ``clk_fabric``
stages that have no reset. Its first stage samples the reset low with
certainty only if the reset lasts longer than one fabric period, whatever the
phase between the clocks.

The handshake sets the minimum. The fabric side withdraws a waiting request
only once ``mesh_in_reset`` is high, and a read may still raise ``req`` at
the edge where ``mesh_in_reset`` rises. ``req`` therefore falls at most three
fabric periods after the synchronized reset falls, one until the first clean
sample, one for the second stage and one for the register that abandons the
access. The first stage of ``u_cdc.u_req_sync`` has no reset, so it must
sample ``req`` low by the last mesh edge in reset. Otherwise the mesh side
carries out the abandoned access after the reset, and a write then changes a
register although its access ended with ERROR. That sampling edge and the last
reset edge are both mesh edges, so the synchronized reset must last longer
than three fabric periods. The acknowledge adds nothing, because ``ack`` is
cleared at the first reset edge and the fabric side raises no new request
until ``mesh_in_reset`` falls again.

.. list-table::
   :header-rows: 1
   :widths: 46 22 16 16

   * - Step
     - Edges
     - 933.3 MHz
     - 1066.7 MHz
   * - ``u_rst_mesh``, latest fall less earliest rise
     - 1 ``clk_mesh``
     - 1.07 ns
     - 0.94 ns
   * - First clean sample in ``u_cdc.u_mesh_reset_sync``
     - up to 1 ``clk_fabric``
     - 4 ns
     - 4 ns
   * - Second stage raises ``mesh_in_reset``
     - 1 ``clk_fabric``
     - 4 ns
     - 4 ns
   * - The access is abandoned and ``req`` falls
     - 1 ``clk_fabric``
     - 4 ns
     - 4 ns
   * - ``u_cdc.u_req_sync`` samples ``req`` low by the last mesh edge in reset
     - none
     - 0
     - 0
   * - Minimum low time of ``rst_mesh_n``
     - 3 ``clk_fabric`` plus 1 ``clk_mesh``
     - 13.07 ns
     - 12.94 ns

The crossing therefore needs 3 ``clk_fabric`` cycles and 1 ``clk_mesh``
cycle, 13.07 ns at 933.3 MHz and 12.94 ns at 1066.7 MHz, in place of the 8
``clk_fabric`` cycles (32 ns) stated before. The minimum is restated as 30 ``clk_mesh`` cycles, and 3 ``clk_fabric`` cycles
plus 1 ``clk_mesh`` cycle, whichever is longer (*Flurries-CDU interface*,
section Resets). At both clocks the 30 mesh cycles are the longer part,
32.14 ns at 933.3 MHz and 28.13 ns at 1066.7 MHz, and the testbench's mesh
resets of 30 cycles and more meet it at both.

Spare cells and a metal-only ECO path
=====================================

Release 1.4 lays release 1.3 out again with spare cells and a
metal-programmable revision field in its base layers, so that a late fix can
be made by a change of metal alone and a part that carries one can be told
from a part that does not. Function, ports, pins, outline, both bins and the
floorplan revision are release 1.3's. The path is qualified once on release
1.4's base by a change of a late fix's usual size, which is not released.

.. list-table::
   :header-rows: 1
   :widths: 22 30 28 20

   * - Configuration
     - Layout
     - Limits
     - Functional SDC
   * - ``cdu_r14``
     - release 1.4's base
     - 0.9375 ns
     - ``cdu_6400_func.sdc``
   * - ``cdu_eco_r14``
     - release 1.4's revision
     - 0.9375 ns, snoop at 55%
     - ``cdu_eco_6400_func.sdc``
   * - ``cdu_r14_5600``
     - release 1.4's base
     - 1.071 ns
     - ``cdu_func.sdc``
   * - ``cdu_eco_r14_5600``
     - release 1.4's revision
     - 1.071 ns, snoop at 55%
     - ``cdu_eco_func.sdc``
   * - ``cdu_metal_trial``
     - release 1.4's base after the qualification change
     - 0.9375 ns
     - ``cdu_6400_func.sdc``

The base's configurations hold release 1.3's outline and pins by a frozen
table against release 1.3's base. The revision is built on the new base by
the same ECO as before and uses no spare cell.

Revision field
--------------

The eight bits of ``ID[23:16]`` come from ``u_regs.u_revision``, a wrapper
of kit tie cells with one cell per bit, which synthesis keeps. Its value is
0x01, as before, so the function is release 1.3's and the testbench passes
unchanged. After global placement the layout places beside each tie cell a
tie cell of the other value (``spare_revision_0`` to ``spare_revision_7``
for bits 16 to 23), with its output open. Both cells of a pair stand FIRM on
adjacent sites, and they and the bit's net are kept from optimization. A
change of one bit moves the bit's loads from one cell of its pair to the
other, a wire of about 0.2 um.

Spare clusters
--------------

Each cluster holds one cell of each kind below, all LVT, named
``spare_c<NN>_<kind>``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Kind
     - Cell
     - Ties
   * - ``inv0``, ``inv1``
     - INVx2
     - input low, output open
   * - ``buf``
     - BUFx2
     - input low, output open
   * - ``nand2``, ``nor2``, ``and2``, ``or2``, ``xor2``
     - NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1
     - inputs low, output open
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - inputs low, output open
   * - ``flop0``, ``flop1``
     - SDFHx1
     - D low, SE on ``scan_en``, SI and QN in a scan chain, CLK on a clock leaf
   * - ``tielo``
     - TIELOx1
     - drives the cluster's low net ``spare_c<NN>_low``
   * - ``tiehi``
     - TIEHIx1
     - output open

The core is 335.0 um by 54.3 um. The clusters stand in 14 columns 23.9 um
apart and in three bands 18.1 um apart, at heights of 10.1, 28.2 and 46.3 um.
A site whose cells would come within 2 um of a macro, or under the density
limits of a macro channel, moves along x to the nearest clear place within
half a column, or is left out. Four sites of the middle band lie in the
macro rows and are left out, which leaves 38 clusters, 532 cells, and with
the revision field's 8 partners 540 spare cells, about 0.9% of the placed
cells. Within a column and band a cell lies at most 12.0 um and 9.1 um from
the cluster, 15.0 um in all. Where a middle site is left out, a cell at its
place is 18.1 um from the bands above and below, and with half a column
along x at most 21.7 um from a cluster, within the 25 um target.

The clusters are placed after global placement and before the scan
stitching, on legal sites clear of taps, macros and blockages, with status
FIRM, so that the legalizer moves the logic around them and each cluster
keeps together. The gates, ties and low nets are kept from every optimization
by name. The flops are not kept, because a kept flop stops the tree builder
(*Flurries-CDU design review*, K2). Their scan connections keep them.

Spare flops
-----------

A spare flop's clock pin is joined to ``clk_mesh`` before the tree is built,
so the tree builder puts it on the free-running leaf of its neighbours, and
the leaf is sized for its load at SS like any other. At SS the kit's ICGx1
reaches the 60 ps slew limit at about 3.9 fF and ICGx4 at about 11.5 fF
(*Flurries-CDU design review*, K1). The spare flops hang on no gate, and the
leaves are buffers sized for 50 ps, so the two flops of a cluster, 0.9 fF,
take a leaf only from its margin. The project's clock slew check reads every
tree pin at every corner and mode on each layout. ``flop1`` of each cluster
that is nearest to a ``clk_fabric`` register is clocked by ``clk_fabric``
instead, and the stitching then puts it on chain 15 with the other fabric
flops. The spare flops are stitched by location like every other flop, so a
flop taken by a fix is already clocked, balanced and on a chain. Their data
inputs are tied low, so they capture 0.

Metal-only ECO
--------------

A late fix is made on the routed base as follows.

#. The fix is written as a patch to a copy of the RTL, with its bench change
   as a patch to a copy of the testbench. The copy is synthesized, and that
   netlist is what sign-off's equivalence compares with the final layout.
#. The gates and flops of the fix are taken from the nearest clusters, and
   the fix is written as a short list of connection changes: a spare's pins
   onto named nets, a load moved onto a spare's output, or a revision bit's
   loads moved to the other cell of its pair.
#. The ECO stage applies the list to the routed database with its fill. It
   adds, removes, moves and resizes no cell, and fails if the instance list
   of its result differs from the start's in any name, cell, place,
   orientation or status.
#. The wires of the touched nets are removed and the nets are routed again,
   by an incremental global route and a detailed route.
#. The layout is signed off with ``base_layers``, ``pins`` and ``outline``
   frozen against the base, and the spare check takes the list: exactly the
   listed spares are connected and every other spare is still tied.

Since every cell and filler keeps its master and place, the layers inside the
cells and the diffusion, poly and local interconnect below the routing are
those of the base, and only routing wires and vias change.

Qualification
-------------

The path is qualified on release 1.4's base at 1066.7 MHz by one change of a
late fix's size: the revision field goes to 0x02, and ``STATUS`` bit 15 reads
1 while an L2 request waits on ``l2_req_ready``. That bit is a mesh register
that samples ``l2_req_valid`` and not ``l2_req_ready`` at every edge, built
from a spare flop and the gates of the nearest cluster. Its own bench patch
gives the reference model's ``ID`` and ``STATUS`` words and adds a case that
reads the bit while the L2 holds ``l2_req_ready`` low. ``cdu_metal_trial``
signs it off with the base's limits. The hand-off keeps release 1.3's
function.

Derivative in a lower outline
=============================

Release 1.5 is release 1.4 laid out again for the next die, whose taller
load-store unit leaves Flurries-CDU a strip 5.67 um lower. Function, netlist,
constraints, spare clusters, revision field, both bins and the floorplan
revision are release 1.4's. Release 1.4 stays the hand-off for the present
die.

.. list-table::
   :header-rows: 1
   :widths: 22 30 28 20

   * - Configuration
     - Layout
     - Limits
     - Functional SDC
   * - ``cdu_r15``
     - release 1.5's base
     - ``cdu_r15.limits.toml``
     - ``cdu_6400_func.sdc``
   * - ``cdu_eco_r15``
     - release 1.5's revision
     - ``cdu_eco.limits.toml``, then ``cdu_r15.limits.toml``
     - ``cdu_eco_6400_func.sdc``
   * - ``cdu_r15_5600``
     - release 1.5's base
     - ``cdu_r15_5600.limits.toml``
     - ``cdu_func.sdc``
   * - ``cdu_eco_r15_5600``
     - release 1.5's revision
     - ``cdu_eco.limits.toml``, then ``cdu_r15_5600.limits.toml``
     - ``cdu_eco_func.sdc``
   * - ``cdu_metal_r15``
     - release 1.5's base after the qualification change
     - ``cdu_r15.limits.toml``
     - ``cdu_6400_func.sdc``

The two limit files equal those of release 1.4's bins except for the outline
goal, 17,109 to 17,110 um2.

Lower outline
-------------

The outline is given by the top level of the next die, and for release 1.5
it replaces the derivation of section Outline (6 to 1 at 50% starting
utilization).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - Die
     - 337.068 by 56.430 um, 19,020.7 um2
     - 337.068 by 50.760 um, 17,109.6 um2
   * - Core
     - 334.908 by 54.270 um, 201 rows
     - 334.908 by 48.600 um, 180 rows
   * - Aspect
     - 5.97 to 1
     - 6.64 to 1
   * - Starting utilization
     - 49.9%
     - 55.8%
   * - Placed utilization
     - 55.7% at sign-off
     - about 62.2%

The starting figure counts release 1.4's synthesis with scan cells (7,849.7
um2) and the macros (1,225.7 um2). The placed figure is release 1.4's placed
cells at sign-off (8,898.5 um2) and the macros in the new core. The project's
floorplan check takes these as release 1.5's bars: the die equal to the
outline within 1 nm, the starting utilization within 1 point of 55.6% and
the placed utilization within 2 points of 62.2%. The macro, pin region and
scan rules of the check stay as they are.

Macro row and bands
-------------------

The macro row stays one row of 16.8 um, so the bands north and south of it
lose about 15% of their height. Each band's horizontal demand is read from
the guides of release 1.4's global routes on M4 and M6, the layers that carry
the long horizontal wires, as the largest count of guides across a gcell edge
within each 10 um stretch of the strip (``scripts/band_tracks.tcl``). The
base's L2 bus runs west under bank 0, and the revision's runs east under bank
1, so both routes are read, and for each band and stretch the larger demand
counts.

.. list-table::
   :header-rows: 1

   * - Band, beside the macro rows
     - Tracks in release 1.4
     - Peak demand, base
     - Peak demand, revision
     - Counted
   * - South (18.65 um)
     - 680
     - 440 at x 261 um
     - 460 at x 261 um
     - 460
   * - North (18.82 um)
     - 686
     - 458 at x 251 um
     - 462 at x 251 um
     - 462

Both bands keep the same share of free tracks when their heights stand as
their demands, so the south band takes 31.8 um x 460 / (460 + 462) = 15.87
um of the 31.8 um beside the row. On whole rows that is 59 rows (15.93 um)
south and 15.87 um north, which is the centred row that the floorplan step
already places: the macro row stands at y 17.01 to 33.81 um. Each band then
holds about 580 tracks on M4 and M6 and should keep about 20% of them free
beside the banks.

The middle region has no macro row, and there wires may cross the row's
height as well, so it is judged over the whole column. Release 1.4's tightest
column, at x 151 um, used 1,433 of 1,978 tracks in the revision, and in 180
rows it keeps about 1,771 tracks, 19% free.

The project's band check reads the global route of each release 1.5 layout
in the same way and fails where a band beside the macro rows, or the whole
column elsewhere, keeps less than 10% of its tracks free in any stretch.

Pins and supply
---------------

Every ``core_*``, ``snp*`` and ``l2_*`` pin keeps release 1.4's x, layer,
shape and order. The south pins keep their place and the north pins move
down with the top edge. The 130 west pins keep release 1.4's order and are
spread over the lower edge: each pin's height is scaled by 50.760 / 56.430
and taken to the nearest M4 track, at least two tracks (96 nm) above the pin
below it. The clock pins, 0.9 um either side of the centre line in release
1.4, then stand 0.8 um either side of the new one, where the trunk starts.
The revision's ECO takes its L2 pins from release 1.4's revision instead of
placing them again.

The project's pin check compares the base's pins with release 1.4's base and
the revision's with release 1.4's revision: the same x, layer, shape and
order on the north and south edges, and the same order of the west pins.

The power grid is release 1.4's. The M9 straps keep their x, so each rail is
fed at the same seven sites, 50 um apart, now on the centre line at y 25.38
um, each taken as five points 4 um apart on the strap under its 16 um pad
(y 17.38 to 33.38 um). The current is release 1.4's over shorter straps, so
the drop should not rise.

Spare clusters in the lower outline
-----------------------------------

The grid keeps its 14 columns 23.9 um apart and its three bands, now 16.2 um
apart at heights of 9.18, 25.38 and 41.58 um. The same four middle sites lie
in the macro rows and are left out, which leaves 38 clusters and 540 spare
cells, about 0.9% of the placed cells. Within a column and band a cell lies
at most 12.0 um and 8.1 um from its cluster, 14.4 um in all, and where a
middle site is left out at most 20.1 um, within the 25 um target.

Release 1.4's base ended its global route with 56 tracks of overflow on 53
gcell edges, and 45 of its 46 congested gcells lie in one column at x 157 to
159 um, from the south edge up to y 25 um. That column is the west edge of
the L2 register band (the region that holds the registers next to the L2
pins, 10 um either side of the die's centre line, x 158.5 to 178.5 um), where
clusters c16 and c17 also stand (x 156.0 to 159.6 um). The reading rests on
positions alone, and the spare trial on release 1.3's netlist ended with 7
overflow tracks against 11 without spares. The middle region has no macro
row, so the row's height does not relieve the column, which loses 10.4% of
its rows.

The first release 1.5 base is therefore built twice up to global route: with
the clusters where the grid puts them, and with the grid's sites kept 4 um
clear of the band's west edge (``SPARE_KEEPOUT``). The clusters and the
band's width follow the reading of both. The revision's global route is run
on that first base before the base goes on, because the revision cannot move
a macro.

Read at global route, the first base ended with 85 tracks of overflow and
45 of its 79 congested gcells in the same column, with the clusters where
the grid puts them. With the sites kept clear of the edge, c16 and c17 stood
at x 152 um and the route ended with 116 tracks and 61 gcells in the column,
so the clusters are not its cause, and they stay on the grid. The placement
shows the cause: 93 of the 243 L2 registers stood in the first um of the
band, where the base's L2 pins to the west draw them, and every wire into
them crosses that column. During global placement the band's first 6 um are
therefore held at half density (``L2_BAND_EDGE``), which spreads the
registers over the band. The limit is removed after global placement, since
the tree's taps may stand there. On that base the route ends with 45 tracks
of overflow, 3 of its 44 congested gcells in the column. Limits of 3 um at
40% and 10 um at 45% spread the registers as much, yet kept 38 and 50 gcells
in the column, so the figure also rests on the draw of the placement.

The revision's global route on the first base ended with 58 tracks of
overflow, 50 of them in the south band at x 245 to 254 um, where the L2
wires turn into their pins under bank 1. On the base with the band's edge
limited it ended with 23. Moving the macro row one row north for a wider
south band raised the base's own overflow to 456 tracks, so the row stays
centred as derived above.

Qualification in the lower outline
----------------------------------

The qualification change of release 1.4 (revision field 0x02, ``STATUS``
bit 15 from a spare flop that registers an L2 request waiting on
``l2_req_ready``) is made again on release 1.5's base with its own change
list, and signed off as ``cdu_metal_r15`` with ``base_layers``, ``pins`` and
``outline`` frozen against that base. A denser base leaves fewer tracks for a
metal fix, which this measures. The list names each existing net by a
register or a port on it where one is, so that a new synthesis cannot give a
listed name another meaning unseen.

In the list a net is named by a port (``port:l2_req_ready``) or by a
register's pin (``u_cdc.acc_addr[4]$_SDFFE_PP0P_/QN``, as the layout names
the register) where one is on it. A net with no register or port on it keeps
its name from synthesis, followed by guards that name the register pins or
ports one logic cell before or after it (``after``, ``before``), and a cell
whose output is to move is named as the driver of a register's input
(``driver:``). The ECO stage resolves every name and guard on the base before
it changes anything, and stops on a name that resolves to no net, to a cell
that is no register, or to a net that its guards do not reach. The guards
narrow a name's meaning but do not prove it, which sign-off's equivalence
still does.

Gated macro read clocks
=======================

Release 1.6 is release 1.5 with the read clock of each tag macro stopped in
the cycles where the snoop's result cannot depend on that way's word. Each
``rclk`` pin takes 1.345 pJ per edge in the macro's typical-only view whether
or not ``ren_in`` is high, and release 1.5 runs all twelve every cycle. That
is 12 x 2 x 1.345 pJ x 1.0667 GHz = 34.4 mW at 1066.7 MHz (30.1 mW at 933.3
MHz), nearly half of release 1.5's 75.18 mW. The write clocks are already
gated. Sign-off sees the saving, because its power report takes the macro
instances' power from their view and the activity of the clock pins, gating
included, from the workload.

Outline, pins, power grid, spare clusters, both bins, the floorplan revision
and the revision field (0x01) are release 1.5's. The RTL change is a patch
that make applies to a copy of release 1.5's sources, so releases 1.0 to 1.5
build unchanged. Release 1.6 serves the next die in place of release 1.5, and
release 1.4 stays the hand-off for the present die.

Read gate and leaf
------------------

The wrapper ``cdu_sram_32x46`` passes the read clock through a clock gate,
``u_read_gate``, whose enable is the way's read enable, which also drives
``ren_in``. ``scan_en`` is its test enable, so scan shift opens the read
gates.

The macro's ``rclk`` pin is about 25 fF, and at SS an ICGx4 meets the 60 ps
slew limit only up to about 11.5 fF. The clock tree script therefore places
the gate (ICGx4, LVT) beside the macro and adds a leaf buffer (BUFx12f, SLVT
like release 1.5's macro read leaves) beside the pin. The gate takes its clock
straight from the tap of its stretch, in the place that a branch buffer has
on a register's path. The macro's read clock thus passes tap, gate and leaf,
and a register's clock tap, branch and leaf. A gate hung below a branch
buffer would add a stage to the macro's clock and take that time from the S3
compares.

When a read may stop
--------------------

The word of a way reaches the snoop's result only through its hit and parity
bits, and these count only where the entry holds read or write bits after
the bypasses of S3 and S4. A read may therefore stop where the entry is dead
as its bits stand in S2 and no mark that those bypasses merge into the snoop
needs the way's word. The read enable of way w is formed in S2 from the S1
registers, and it is high when the snoop is valid and any of the following
holds:

* way w of the snoop's set has a read or write bit in S2, after the mask of a
  thread that is leaving,
* the mark in the resolve stage (``x_*``) writes bits alone (``tx`` set,
  ``new`` clear) to the same set and way,
* the mark in the stage ahead of it (``early_*``) does the same.

A mark that writes a tag needs no read, because the tag-write overrides of S3
and S4 replace the way's hit and parity with those of the written word.

The mark that resolves in the snoop's S4 is held during S2 only in the core
port register beside its pin, and the enable does not take it. Where it
writes bits alone to a way that was not read, the macro's output still holds
the word of an earlier read, and a hit taken from it could miss a conflict.
A flag per way (``s3_read``) carries the enable into S3, and for a way that
was not read S3 compares the tag of this mark's line, by then in
``early_*``, with the snoop's tag and takes the parity from the entry's flag
in ``set_bad``. The compare gives the stored word's hit, because a mark that
writes bits alone is sent only for a line that has stayed in its way since
the mark that wrote its tag (*Flurries-CDU interface*, section Capacity and
tag writes). An unread way that this mark does not land on stays dead, so its
result is not counted.

``set_bad`` holds one flag per entry, six in each of the 32 bit rows of a
bank, 384 flops in all. A tag write loads the flag with the parity injection,
so the flag is 1 where the word was written with inverted parity. The flags
share their row's clock gate, whose enable gains the row's tag writes. They
are not reset, as the macro's words are not, so that a mark after a mesh
reset alone sees the parity of the word that the macro still holds.

The flag follows the parity with which a word was written, and not the
stored word. An upset in the stored word of a dead entry that such a mark
revives is therefore not seen by the snoop that resolves with the mark, and
it is found by the next snoop that reads the entry. This is the one difference at the interface
(*Flurries-CDU interface*, section Snoop decisions). Every other outcome is
release 1.5's in every case that the testbench can drive.

A read of a live way never stops. A filter on a partial tag would stop reads
of live ways whose tag differs from the snoop's, which changes the outcome of
a bad word, since release 1.5 counts a live way with bad parity as a hit
whatever its tag. After a mesh reset alone its flops would also be cleared
while the macro and the L1 keep their lines, so a revived entry would filter
out a write snoop to its own line. Should liveness alone fall short of the
power goal, the rest is sought in the clock tree and register classes of the
power report.

The locked testbench runs unchanged on the gated RTL and netlists in
sign-off's bench stage. It checks function alone and cannot see a gate that
opens more often than the rule needs, so two bench runs are added by a patch
to a copy of the bench:

* ``revive`` marks the line of a dead entry again, writing bits alone, from
  four cycles before to four cycles after a write snoop of that line, in both
  banks and for both threads, also with the word written with bad parity. It
  was seen to fail on an enable from the S2 bits alone.
* ``read_count`` counts the read clock edges of each way against the count
  that the rule gives. It was seen to fail on a gate held open.

The pipeline model runs with the gated read. It asserts at each mark that
writes bits alone that the way's stored tag is the mark's line. It decides
each snoop with every unread way compared against the line of the mark in
S4, or against every line where there is none, since the port register loads
from the pins in every cycle. Its self-test takes the enable from the bits
alone and must fail.

Timing
------

The enable path runs from the S1 registers, the bit rows and the two mark
stages, through the bits' set selection that S2 already makes, the leave
mask and the marks' set and way compares, to each read gate beside its
macro. It is timed against the gate's clock pin, which stands at a branch
buffer's depth, about 70 ps ahead of the registers' mean arrival. At 0.9375
ns the path therefore has about 937.5 - 32 - 70 = 835 ps, less the gate's
setup and the OCV derate.

The read address and the S3 compares keep release 1.5's budgets, because
the macro's read clock stays at the registers' depth. On the tree of the
first placement of release 1.6's base the twelve ``rclk`` pins arrived at
326 to 347 ps at SS against a register mean of 346 ps, where release 1.5's
arrived at 340 to 357 ps against 345 ps. The slacks below were read on that
tree at SS with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack
   * - Enable to a read gate, from the snoop address register through the
       set selection and the mark compares
     - +25.2 ps
   * - Macro read to the S4 compare registers (``s4_match``, ``s4_bad``)
     - +114.2 ps
   * - Read address to the macro
     - +426.7 ps

Expected power
--------------

The workload run on the gated RTL (4000 cycles at 0.9375 ns with both snoop
channels busy every cycle) counts the read clock edges of each macro (``make
gate-read-share``). Each bank's read clocks draw 17.2 mW at 1066.7 MHz (15.1
mW at 933.3 MHz) when every slot is read, and their power falls with the
share of slots read.

.. list-table::
   :header-rows: 1

   * - Bank
     - Way slots read
     - Share
     - Read clocks at 1066.7 MHz
     - Read clocks at 933.3 MHz
   * - 0
     - 772 of 24,000
     - 3.2%
     - 0.55 mW
     - 0.48 mW
   * - 1
     - 752 of 24,000
     - 3.1%
     - 0.54 mW
     - 0.47 mW
   * - Both
     - 1,524 of 48,000
     - 3.2%
     - 1.09 mW
     - 0.95 mW

Against release 1.5's 34.4 mW and 30.1 mW that saves about 33.3 mW at
1066.7 MHz and 29.1 mW at 933.3 MHz, less what the 12 gates, 12 leaves, 384
flags and the enable logic draw. The power goal needs about 7.6 mW at
1066.7 MHz and 6.8 mW at 933.3 MHz. The figures rest on the macro's
typical-only view and are estimates. Sign-off's power by class (clock,
sequential, combinational, macro and leakage) is recorded beside release
1.5's, with the share of way reads left in each bank.

Synthesis, layout and revision
------------------------------

The patched sources are synthesized at 0.9375 ns, and sign-off's equivalence
check compares the netlist with the patched RTL. The 396 new registers are
the 384 parity flags and the twelve read flags carried into S3. The
synthesis has 4.9% SLVT cells.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Release 1.5
     - Release 1.6
   * - Cells
     - 50,795
     - 52,797
   * - Registers
     - 9,398
     - 9,794
   * - Cell area
     - 7,165.3 um2
     - 7,449.3 um2

The base keeps release 1.5's outline (337.068 by 50.760 um), pins, power
grid, feed points, spare grid and floorplan settings, and the project's pin
check compares each release 1.6 layout with the same layout of release 1.5.
The floorplan check's bars are derived as release 1.5's were, from release
1.6's synthesis. With its scan cells that synthesis is 8,162.6 um2, which
with the macros' 1,225.7 um2 in the core's 16,276.5 um2 (334.908 by 48.600
um) starts at 57.7%. Placed, the cells are taken to grow as release 1.4's
grew from synthesis to sign-off (7,849.7 to 8,898.5 um2), which gives 64.4%.
The check holds the starting utilization within 1 point of 57.7% and the
placed utilization within 2 points of 64.4%.

L2 register band
----------------

The registers next to the L2 pins are held in a band about the die's centre
line, where the bus reaches them alike from the western quarter of the base
and the eastern quarter of the revision. Inside release 1.5's band of 20 um
they are pulled west by the base's L2 pins and east by the logic they feed,
nearly alike, so the netlist's draw decides the edge they pile at. Release
1.5's first build put 93 of 243 in the first um of the west edge, and its
limit of half density over the edge's first 6 um (`Spare clusters in the
lower outline`_) cleared that column. On release 1.6's netlist the same
setting put 177 of the 243 in the band's eastern 8 um, and the global route
ended with 272 tracks of overflow, most of it in the south band between the
L2 pins and the registers (x 80 to 150 um), where the bus and the miss
registers' wires to the registers ran 12 um further.

The band is therefore made 6 um wide about the centre line and held at half
density over its whole width during global placement. The registers then
stand within 3 um of the line whatever the draw, and at half density they
spread over at least 3.5 um, so they cannot form release 1.5's column. The
same setting gave 17 tracks of overflow on release 1.6's base and 15 on
release 1.5's netlist, against 45 with release 1.5's setting.

Clock tree
----------

Release 1.6's placement clones the gates of the miss entries' lines more
than release 1.5's (737 gates against 607), and under release 1.5's 16 trunk
taps branch buffers at their largest size drove up to 11 gates sized to
ICGx8DC. Twenty gate clock pins then passed the 60 ps slew limit at SS, and
the registers' arrivals spread over 50 ps. Release 1.6's trunk has 32 taps
10.5 um apart, one level more, which halves the load of each tap and each
branch. Every other tree setting is release 1.5's.

The revision is made on the new base by release 1.5's ECO. It takes its L2
pins from release 1.4's revision, adds or moves at most 4% of the instances,
and neither uses nor moves a spare. The read gates and leaves belong to the
base, so the revision's frozen clock tree holds them.

Qualification
-------------

The metal-only change of release 1.5 (`Qualification in the lower
outline`_) is made again on release 1.6's base and signed off as
``cdu_metal_r16`` with ``base_layers``, ``pins`` and ``outline`` frozen,
because a new synthesis and placement leave other tracks free. The ECO stage
resolves the names and guards of the change list on the new base before it
changes anything. Release 1.6's synthesis has no net that is low for word 12
alone, where release 1.5's had one, so the select of word 12 is decoded from
the address registers' outputs by three more spare gates of one cluster.

Configurations and targets
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 28 20

   * - Configuration
     - Layout
     - Limits
     - Functional SDC
   * - ``cdu_r16``
     - release 1.6's base
     - ``cdu_r16.limits.toml``
     - ``cdu_6400_func.sdc``
   * - ``cdu_eco_r16``
     - release 1.6's revision
     - ``cdu_eco.limits.toml``, then ``cdu_r16.limits.toml``
     - ``cdu_eco_6400_func.sdc``
   * - ``cdu_r16_5600``
     - release 1.6's base
     - ``cdu_r16_5600.limits.toml``
     - ``cdu_func.sdc``
   * - ``cdu_eco_r16_5600``
     - release 1.6's revision
     - ``cdu_eco.limits.toml``, then ``cdu_r16_5600.limits.toml``
     - ``cdu_eco_func.sdc``
   * - ``cdu_metal_r16``
     - release 1.6's base after the qualification change
     - ``cdu_r16.limits.toml``
     - ``cdu_6400_func.sdc``

The two locked limit files are release 1.5's with a goal on ``power_mw``.
Each goal is 90% of release 1.5's power at sign-off at the same clock,
rounded down to 0.1 mW, and it holds on the base and on the revision. Every
other target is release 1.5's, in all four configurations. Release 1.5's
figures are those of *Runs*, section Release 1.5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5, base / revision
     - Release 1.6 target
   * - Power at 1066.7 MHz
     - 75.18 / 75.33 mW
     - at most 67.6 mW
   * - Power at 933.3 MHz
     - 67.70 / 67.83 mW
     - at most 60.9 mW
   * - Setup at SS, 0.9375 ns
     - +27.3 / +21.9 ps
     - at least +10 ps on the base, met on the revision
   * - Hold at FF
     - +12.4 / +12.4 ps
     - met
   * - Static IR drop, VDD / VSS
     - 2.11% / 2.65%
     - at most 3% per rail
   * - SLVT share
     - 9.8% / 9.8%
     - at most 32%
   * - Clock tree at SS: mean arrival, gate ahead of its flops, spread,
       buffers, slew
     - 311.1 ps, 45.1 ps, 41.7 ps, 525, 56.0 ps
     - at most 450 ps, 150 ps, 50 ps, 1,500, 60 ps
   * - Hold cells on the base, all / fed by a port
     - 1,078 / 651
     - at most 1,600 / 700
   * - Revision's instances added or moved
     - 0.52%
     - at most 4%
   * - Spare cells
     - 540, 0.88%, every cell within 20.02 um of its cluster
     - 0.5% to 2%, within 25 um, none used or moved by the revision
   * - Revision field
     - 0x01, eight tie pairs
     - the same
   * - Global route overflow of the base
     - 45 tracks
     - at most 56 tracks
   * - Free horizontal tracks per band
     - at least 20.6%
     - at least 10% in every 10 um stretch
   * - Pins
     - equal to release 1.4's same layout
     - equal to release 1.5's same layout
   * - Floorplan
     - 62.1% placed, bars 55.6% and 62.2%
     - bars 57.7% and 64.4%, from release 1.6's synthesis

Verification
============

The message protocol and the snoop pipeline are checked by two Murphi models
before the resolver's RTL is written, as described in *Flurries-CDU protocol
models*. The testbench is written from *Flurries-CDU interface*. Its workload
run drives both snoop channels and both request channels every cycle with 48
misses outstanding and reports the throughput and latency figures.

The models found four faults, each listed with its fix in *Flurries-CDU
design review* (M1 to M4). Three came from the protocol model, where a
plain access of one thread met the other thread's transaction on one line
through the MSHR. In the first, a plain load was completed by the grant of a
transactional store to the same line. In the second, a plain store upgraded
a line that the other thread had read in its transaction. In the third, a
transactional load hit while a plain store's upgrade was pending. The block
sees such an access only when the core sends it. The core therefore sends
every plain access that hits a line while the other thread is in a
transaction, including one that a fill completes and a store that needed an
upgrade, and the other thread's transaction aborts with cause local. The
protocol model reaches the same outcome earlier. It checks a plain miss
against the other thread's bits when the miss is sent, and aborts a
transactional access that meets the other thread's pending plain miss for
its line. The
testbench replays the three cases as ``mc_plain_waiter``,
``mc_upgrade_miss`` and ``mc_plain_store_pending``. The fourth fault came
from the pipeline model and fixed the rule for bypassed marks in
`Bypasses`_.

The protocol model sends every nack at R - 1 as in `Nack timestamp`_ and
reaches a flagged late joiner older than R. The testbench checks both sides
of the rule in ``nack_source_waiter`` and ``nack_source_late_joiner``.
