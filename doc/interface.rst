=========================
Flurries-CDU interface
=========================

Flurries-CDU detects transactional conflicts for one core with two SMT
threads (thread 0 and thread 1). It tracks the lines that each thread's
transaction has read or written, checks the snoops from the mesh stop and
the requests from the core against them, and holds the core's outstanding
misses to the L2. This document states what is seen at the ports and
registers. The top module is ``cdu``, with the parameter ``MSHR_ENTRIES``
(default 52, legal range 32 to 64).

Conventions
===========

A cycle is a ``clk_mesh`` cycle unless a fabric cycle is named. An input
transfer is accepted in cycle n when its valid and ready are both high in
cycle n, and it is sampled at the rising edge that ends cycle n. An output is
at the pins in cycle n when it comes from a flop loaded at the edge that ends
cycle n-1.

Every input of the snoop, core and L2 interfaces, and ``strap_core_id``, is
registered at the block edge, and every output comes from a flop, so no
output depends combinationally on an input. The ready inputs of the output
channels (``core_note_ready``, ``core_fill_ready`` and ``l2_req_ready``) are
the one exception at the edge. Each drives the load enable of its channel's
two-entry output buffer through one multiplexer level, as a valid/ready
output requires. An output channel with a ready input holds valid and its
data from the cycle in which valid rises until the transfer. Data outputs
carry meaning only while their valid is high.

A line address has 40 bits. Bit 0 selects the bank, which is also the snoop
channel and the core request channel. Bits 5:1 select one of 32 sets and bits
39:6 form the 34-bit tag. Two requests are for the same line when all 40 bits
are equal. The directory has two banks of 6 ways by 32 sets, and an entry
(bank, set, way) holds a read bit (R) and a write bit (W) for each thread.

Ports
=====

Clocks, resets, scan and strap
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_mesh``
     - in
     - 1
     -
     - Mesh clock, 933.3 MHz (1.0714 ns). Clocks all ports but the AHB-Lite slave.
   * - ``clk_fabric``
     - in
     - 1
     -
     - Fabric clock, 250 MHz, asynchronous to ``clk_mesh``. Clocks the AHB-Lite slave.
   * - ``rst_mesh_n``
     - in
     - 1
     - asynchronous
     - Reset of the mesh domain, active low.
   * - ``rst_fabric_n``
     - in
     - 1
     - asynchronous
     - Reset of the fabric domain, active low.
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in function, 1 in scan shift. Also the test enable of the clock gates.
   * - ``scan_in``
     - in
     - 16
     - see meaning
     - Scan chain inputs. Chains 0 to 14 shift on ``clk_mesh`` and chain 15 on ``clk_fabric``.
   * - ``scan_out``
     - out
     - 16
     - see meaning
     - Scan chain outputs, on the clocks of their chains.
   * - ``strap_core_id``
     - in
     - 7
     - ``clk_mesh``, static
     - This core's ID. Registered at the edge before use.

Snoop channels
--------------

Channel N (``snp0_*`` and ``snp1_*``) carries the snoops for the lines of
bank N. The mesh stop cannot stall a snoop.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``snpN_valid``
     - in
     - 1
     - ``clk_mesh``
     - A snoop is present.
   * - ``snpN_ready``
     - out
     - 1
     - ``clk_mesh``
     - The block can take a snoop. Low in reset, then high.
   * - ``snpN_addr``
     - in
     - 40
     - ``clk_mesh``
     - Line address. Bit 0 equals N.
   * - ``snpN_type``
     - in
     - 2
     - ``clk_mesh``
     - Snoop type (`Snoop type`_).
   * - ``snpN_core_id``
     - in
     - 7
     - ``clk_mesh``
     - Requester's core ID.
   * - ``snpN_ts``
     - in
     - 32
     - ``clk_mesh``
     - Requester's transaction timestamp.
   * - ``snpN_rsp_valid``
     - out
     - 1
     - ``clk_mesh``
     - A response is present, high for one cycle per snoop.
   * - ``snpN_rsp_nack``
     - out
     - 1
     - ``clk_mesh``
     - 1 for nack, 0 for ack.

Core request channels
---------------------

Channel B (``core_req0_*`` and ``core_req1_*``) carries the core's requests
for the lines of bank B, one per cycle. Its refusal outputs have no ready, and
the core must take each refusal.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_reqB_valid``
     - in
     - 1
     - ``clk_mesh``
     - A request is present.
   * - ``core_reqB_ready``
     - out
     - 1
     - ``clk_mesh``
     - Low in reset, otherwise high. It never waits on the MSHR.
   * - ``core_reqB_addr``
     - in
     - 40
     - ``clk_mesh``
     - Line address. Bit 0 equals B.
   * - ``core_reqB_thread``
     - in
     - 1
     - ``clk_mesh``
     - Thread of the access.
   * - ``core_reqB_store``
     - in
     - 1
     - ``clk_mesh``
     - 1 for a store, 0 for a load.
   * - ``core_reqB_tx``
     - in
     - 1
     - ``clk_mesh``
     - 1 for a transactional access, which marks the directory.
   * - ``core_reqB_miss``
     - in
     - 1
     - ``clk_mesh``
     - 1 for an L1 miss, which allocates or joins an MSHR entry.
   * - ``core_reqB_way``
     - in
     - 3
     - ``clk_mesh``
     - L1 way of the line, 0 to 5 (`Ways 6 and 7`_).
   * - ``core_reqB_new``
     - in
     - 1
     - ``clk_mesh``
     - 1 on the first transactional request for this line since the L1 placed it in this way (`Capacity and tag writes`_).
   * - ``core_refuseB_valid``
     - out
     - 1
     - ``clk_mesh``
     - The miss of a request was refused. No ready.
   * - ``core_refuseB_thread``
     - out
     - 1
     - ``clk_mesh``
     - Thread of the refused request.
   * - ``core_refuseB_store``
     - out
     - 1
     - ``clk_mesh``
     - Store bit of the refused request.
   * - ``core_refuseB_tx``
     - out
     - 1
     - ``clk_mesh``
     - Transactional bit of the refused request.
   * - ``core_refuseB_addr``
     - out
     - 40
     - ``clk_mesh``
     - Line address of the refused request.

Transaction commands and notifications
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_cmd_valid``
     - in
     - 1
     - ``clk_mesh``
     - A command is present.
   * - ``core_cmd_ready``
     - out
     - 1
     - ``clk_mesh``
     - Low in reset, and while either thread's queue of 16 holds more than five notifications, not counting the output buffer (`Notifications`_).
   * - ``core_cmd_op``
     - in
     - 2
     - ``clk_mesh``
     - Command (`Commands`_).
   * - ``core_cmd_thread``
     - in
     - 1
     - ``clk_mesh``
     - Thread of the command.
   * - ``core_cmd_ts``
     - in
     - 32
     - ``clk_mesh``
     - Timestamp of the transaction that a begin opens.
   * - ``core_note_valid``
     - out
     - 1
     - ``clk_mesh``
     - A transaction notification is present.
   * - ``core_note_ready``
     - in
     - 1
     - ``clk_mesh``
     - The core takes the notification.
   * - ``core_note_thread``
     - out
     - 1
     - ``clk_mesh``
     - Thread concerned.
   * - ``core_note_end``
     - out
     - 1
     - ``clk_mesh``
     - 1 for the answer to a commit or abort command, 0 for an unsolicited abort.
   * - ``core_note_committed``
     - out
     - 1
     - ``clk_mesh``
     - 1 when the transaction committed.
   * - ``core_note_cause``
     - out
     - 3
     - ``clk_mesh``
     - Cause code (`Cause codes`_).
   * - ``core_note_txn``
     - out
     - 4
     - ``clk_mesh``
     - Transaction number of the transaction concerned.
   * - ``core_fill_valid``
     - out
     - 1
     - ``clk_mesh``
     - A fill notification is present.
   * - ``core_fill_ready``
     - in
     - 1
     - ``clk_mesh``
     - The core takes the fill notification.
   * - ``core_fill_addr``
     - out
     - 40
     - ``clk_mesh``
     - Line address of the fill.
   * - ``core_fill_threads``
     - out
     - 2
     - ``clk_mesh``
     - Mask of the threads whose access completes (bit t for thread t).
   * - ``core_fill_exclusive``
     - out
     - 1
     - ``clk_mesh``
     - 1 when the line was granted with write permission.

L2 request and fill bus
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``l2_req_valid``
     - out
     - 1
     - ``clk_mesh``
     - A miss request is present.
   * - ``l2_req_ready``
     - in
     - 1
     - ``clk_mesh``
     - The L2 slice takes the request.
   * - ``l2_req_data``
     - out
     - 96
     - ``clk_mesh``
     - Request (`L2 request format`_).
   * - ``l2_fill_valid``
     - in
     - 1
     - ``clk_mesh``
     - A fill message is present.
   * - ``l2_fill_ready``
     - out
     - 1
     - ``clk_mesh``
     - Low in reset, and while the fill notification queue is nearly full (`Grants`_).
   * - ``l2_fill_data``
     - in
     - 96
     - ``clk_mesh``
     - Fill message (`L2 fill format`_).

AHB-Lite slave
--------------

The slave follows AHB-Lite with 32-bit data. Its rules are in
`Registers`_.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - ``clk_fabric``
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - ``clk_fabric``
     - Byte address.
   * - ``ahb_htrans``
     - in
     - 2
     - ``clk_fabric``
     - Transfer type. Bit 0 is not used.
   * - ``ahb_hwrite``
     - in
     - 1
     - ``clk_fabric``
     - 1 for a write.
   * - ``ahb_hsize``
     - in
     - 3
     - ``clk_fabric``
     - Transfer size. Only 2 (word) is legal.
   * - ``ahb_hwdata``
     - in
     - 32
     - ``clk_fabric``
     - Write data. Bits 31:12 and 7:4 are not used.
   * - ``ahb_hready``
     - in
     - 1
     - ``clk_fabric``
     - Bus ready.
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``clk_fabric``
     - Slave ready.
   * - ``ahb_hresp``
     - out
     - 1
     - ``clk_fabric``
     - 0 for OKAY, 1 for ERROR.
   * - ``ahb_hrdata``
     - out
     - 32
     - ``clk_fabric``
     - Read data.

Encodings
=========

Snoop type
----------

Bit 0 of ``snpN_type`` is 1 for a write-type snoop and 0 for a read-type
snoop. Bit 1 is 1 for a plain (non-transactional) snoop and 0 for a
transactional one.

Request fields
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - tx
     - miss
     - Request
   * - 0
     - 0
     - Plain access that hits in the L1. It is only checked against the other thread's transaction (`Local conflicts in the directory`_).
   * - 1
     - 0
     - Transactional access that hits in the L1. It marks the directory.
   * - 0
     - 1
     - Plain miss. It allocates or joins an MSHR entry.
   * - 1
     - 1
     - Transactional miss. It marks the directory and allocates or joins an MSHR entry.

A transactional request of a thread that is not ACTIVE at the start of its
resolve cycle is checked as a plain one (tx = 0) and marks nothing. With
new = 1 it still writes its tag (`Capacity and tag writes`_).

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Op
     - Command
     - Note
   * - 0
     - begin
     - ``core_cmd_ts`` is the new transaction's timestamp.
   * - 1
     - commit
     -
   * - 2
     - abort
     -
   * - 3
     - reserved
     - Accepted, with no effect and no notification.

Cause codes
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Code
     - Cause
     - Raised by
   * - 0
     - none
     - A committed transaction.
   * - 1
     - conflict
     - A snoop conflict, or a mark against a passed snoop.
   * - 2
     - capacity
     - A transactional request with new = 1 over an entry that the transaction had marked.
   * - 3
     - cycle
     - A nack from an older transaction while the possible-cycle flag is set.
   * - 4
     - age
     - A requester or nacker far ahead in time (`Age compare`_).
   * - 5
     - local
     - A conflict with the other thread on this core.
   * - 6
     - reset
     - The mesh reset.
   * - 7
     - explicit
     - An abort command, a begin over an open transaction, or a commit or abort of an idle thread.

L2 request format
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [39:0]
     - Line address.
   * - [45:40]
     - MSHR entry number.
   * - [46]
     - Store: 1 when exclusive (write) permission is wanted.
   * - [47]
     - Transactional.
   * - [79:48]
     - Timestamp. 0 when bit 47 is 0.
   * - [86:80]
     - Core ID (``strap_core_id``).
   * - [95:87]
     - Zero.

L2 fill format
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [5:0]
     - MSHR entry number.
   * - [7:6]
     - Kind: 0 grant shared, 1 grant exclusive, 2 nack, 3 reserved (ignored).
   * - [39:8]
     - Nack timestamp (nack only), compared as the nacker's in `Nacks and backoff`_. The L2 slice sends the request's timestamp less one.
   * - [46:40]
     - Core ID of a core that nacked (nack only).
   * - [95:47]
     - Ignored.

A grant or nack for an entry that is not in use is ignored and not counted.

Timing of effects
=================

An input transfer that changes the state takes effect in a resolve cycle
X, a fixed number of cycles after it is accepted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Transfer
     - Accepted in cycle
     - Resolve cycle X
   * - Core request, either channel
     - k
     - k+3
   * - Command
     - k
     - k+3
   * - Snoop, either channel
     - c
     - c+3
   * - L2 fill message
     - f
     - f+3

Within one resolve cycle the effects apply in this order, and each step sees
the state left by the steps before it:

1. requests of both banks, checked against the state at the start of the
   step as the snoops of step 2 are, with a mark set only for a thread that is
   still ACTIVE after both (bank 0 allocates first, as in `Allocation`_),
2. snoops of both banks, decided against the same state,
3. commands,
4. fills and nacks.

A transaction that aborts or ends in one step has no effect in the later
steps of that resolve cycle. It neither conflicts with a snoop nor is aborted
by a nack.

In pin terms, a snoop sees every request accepted in the same cycle or
earlier and every command accepted strictly earlier. A command accepted in
the same cycle as a request of its thread comes after that request. At the
end of X a thread that aborted or ended in X holds no directory bits and no
MSHR transactional flags, even where a request of X set them.

Two outputs have a fixed latency. The response to a snoop accepted in cycle c
is at the pins in cycle c+5, so responses leave in the order of their
snoops. The refusal of a request accepted in cycle k is at the pins in cycle
k+4. Notifications, fill notifications and L2 requests leave through
valid/ready with no fixed latency.

Thread states
=============

Each thread has a state (IDLE, ACTIVE or DOOMED with a cause), a 32-bit
timestamp, a 4-bit transaction number and a possible-cycle flag. A thread is
DOOMED from an asynchronous abort until the core ends the transaction with a
commit or abort command, or opens a new one with a begin.

Commands in a resolve cycle change the state of their thread as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - Command
     - IDLE
     - ACTIVE
     - DOOMED (cause c)
   * - begin
     - New transaction.
     - Notification (end 0, cause explicit) for the open transaction, then a new transaction.
     - New transaction.
   * - commit
     - Answer committed 0, cause explicit. IDLE.
     - Answer committed 1, cause 0. IDLE.
     - Answer committed 0, cause c. IDLE.
   * - abort
     - Answer committed 0, cause explicit. IDLE.
     - Answer committed 0, cause explicit. IDLE.
     - Answer committed 0, cause c. IDLE.

A new transaction increments the transaction number (modulo 16), takes the
command's timestamp and makes the thread ACTIVE. An answer is a notification
with end 1. The answer to a command on an IDLE thread carries the thread's
current transaction number.

An asynchronous abort with cause c applies only to an ACTIVE thread, at most
once per transaction. In its resolve cycle X the thread becomes DOOMED (c),
its directory bits and MSHR transactional flags clear at the end of X, and a
notification with end 0, committed 0 and cause c is sent. When several
causes meet one thread in one resolve cycle, the notification carries the
cause of the earliest step in the order of `Timing of effects`_, and within
one step the lowest cause code.

The possible-cycle flag clears whenever the thread's transaction ends: at a
commit, an abort command, an asynchronous abort and a begin. An abort wins
over setting the flag in the same resolve cycle.

Notifications
-------------

Notifications leave one per cycle, and none is dropped. A notification
carries the transaction number of the transaction concerned. Those of one
thread leave in the order of their events. The order between the threads is
free (the design lets them take turns when both have notifications waiting,
thread 0 first after a reset), and a check must not depend on it.

Each thread's notifications wait in a queue of 16 and then in the two-entry
output buffer of ``core_note``. ``core_cmd_ready`` is low in cycle n+1 when
either thread's queue of 16 holds more than five in cycle n, not counting the
output buffer. This leaves room for every command already accepted.

Requests
========

A request of bank b and thread t for line L, with set s = L[5:1] and way w,
applies the rules below in its resolve cycle, in this order. The other
thread is u.

Capacity and tag writes
-----------------------

A request with tx = 1 and new = 1 writes its tag L[39:6] to way w of set s,
whatever the state of t (IDLE, ACTIVE, DOOMED, or aborted by an earlier rule
of the same resolve cycle). The word gets even parity, or inverted parity
under a parity injection (`Parity injection`_). Every thread that was ACTIVE
at the start of the resolve cycle and has a bit on (b, s, w) aborts with
cause capacity, t included.

The core sets new on the first request with tx = 1 for a line since the L1
placed that line in way w, whichever thread sends it and whether or not a
transaction is open. A line that stays in its way keeps new = 0 across
transactions.

Local conflicts in the directory
--------------------------------

A request with new = 0, hit or miss, conflicts with u when u has a bit on
(b, s, w) and the request is a store (u has R or W) or a load (u has W). A
miss with new = 0 is an upgrade of a line that the L1 holds in way w (a store
to a shared line, for example), so it is checked like a hit. The core
guarantees that a live entry (b, s, w) holds L for such a request, so the
block does not compare the tag, and a miss for a line that the L1 does not
hold must be sent with new = 1. A request with new = 1, plain or
transactional, has no local conflict in the directory, because the old line
on that entry is handled by `Capacity and tag writes`_.

For a transactional request, the younger of t and u aborts with cause local.
Thread t is older than u when its timestamp is older by `Age compare`_, with
the thread number in place of the core ID. For a plain request, u aborts with
cause local, whatever the state of t. The block sees only the plain accesses
that the core sends, and the core must send each one that hits a line while
the other thread is in a transaction (*Flurries-CDU integration notes*,
section The core).

Local conflicts in the MSHR
---------------------------

A request with miss = 1 also conflicts with u when an MSHR entry for L is in use,
u has its transactional flag on that entry (and is ACTIVE), and either the
request is a store or u's store bit is set on that entry. The outcome is the
one of `Local conflicts in the directory`_ with cause local.

Passed snoops
-------------

A transactional request with miss = 0 accepted in cycle k aborts t with cause
conflict when a snoop of the same bank for line L was accepted in a cycle c
with c < k <= c+8, was acked, and conflicts by type. A write-type snoop
conflicts with any such request and a read-type snoop with a store. The core
must stop hitting on a line in a conflicting mode by then (*Flurries-CDU
integration notes*, section The core).

Marks
-----

If t is still ACTIVE after the rules above have applied to the requests of
both banks and the request is transactional, t's R bit (load) or W bit
(store) is set on (b, s, w).

Misses
------

The miss rules apply whatever the state of t. If an MSHR entry for L is in
use, the request joins it: t's waiter bit is set, t's store bit if it is a
store, and t's transactional flag if it is transactional and t is ACTIVE.
Otherwise a new entry with the same bits is allocated if t may allocate one
(`Allocation`_). If not, the miss is refused. Only the miss is refused, and
the request's checks and mark still take effect. A joined or allocated entry
never refuses.

Ways 6 and 7
------------

The L1 has six ways, so way values 6 and 7 are not expected. A request that
carries one marks nothing, writes no tag, and gets neither the capacity nor
the directory local check. Its passed-snoop check, its MSHR local check and
its miss still apply.

Snoop decisions
===============

A snoop of bank b for line L, with requester timestamp R and core ID Q, is
decided in its resolve cycle against the state after the requests of that
cycle.

Only a thread that is ACTIVE after the requests of the resolve cycle can
conflict. A thread aborted by a request of the same cycle neither conflicts
nor causes a nack. Thread t has a directory conflict when a live way of set
s holds tag L[39:6] and t's W bit (read-type snoop) or t's R or W bit
(write-type snoop). A way that holds any bit and whose stored tag has bad
parity counts as holding L. Thread t has an MSHR conflict when an entry for
L is in use with t's transactional flag, and the snoop is write-type or t's
store bit is set on that entry. Thread t conflicts when it has either.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Snoop
     - Decision
   * - Plain
     - Every conflicting thread aborts with cause conflict. The response is ack. R and Q are not used.
   * - Transactional, no conflicting thread
     - Ack.
   * - Transactional, conflicts
     - See below.

A transactional snoop first aborts, with cause age, every ACTIVE thread whose
timestamp is far behind R, whether it conflicts or not. Such a thread takes
no further part in the decision. Each remaining conflicting
thread t yields when the requester (R, Q) is older than (ts of t,
``strap_core_id``) and holds otherwise. When the nack enable (CTRL bit 0) is 1 and a thread
holds, the response is nack, and every yielding thread keeps running and sets
its possible-cycle flag. Otherwise the response is ack and every conflicting
thread aborts with cause conflict.

The snoops of both banks are decided against the same state, and their
effects then apply together. SNOOP_NACKS counts nack responses.
PARITY_ERRORS counts snoop lookups whose set, in the state after the
requests of the resolve cycle, holds a way with bad parity and a bit of a
thread that is ACTIVE after those requests, whatever its tag.

From release 1.6 a snoop reads a way's stored tag only where the word can
reach the decision. For a snoop of bank b to set s accepted in cycle c, the
macro of way w is read at the end of cycle c+1 when (b, s, w) holds a bit at
the end of resolve cycle c, or when a request with tx = 1 and new = 0 for
(b, s, w) was accepted in cycle c-2 or c-1. Outside scan shift the way's read
clock runs in no other cycle.

A request with tx = 1 and new = 0 for (b, s, w) accepted in cycle c resolves
with the snoop and may find way w unread. The snoop then takes that way's tag from the
request's line and its parity from the parity with which the tag was last
written. The outcome is release 1.5's unless the stored word was upset after
that write. In that one case the snoop does not see the upset, so the way
neither counts as holding L by its parity nor counts in PARITY_ERRORS, and
the next snoop that reads the entry finds it. Every other
outcome is release 1.5's.

Age compare
===========

Timestamps are compared as pairs of timestamp and core ID. For A and B, let d
be (A - B) modulo 2^32 read as a signed 32-bit number.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - d
     - A is older than B
   * - -2^31 + 1 to -1
     - yes
   * - 0 or -2^31
     - when A's core ID is lower than B's
   * - 1 to 2^31 - 1
     - no

B is far behind A when d lies in 2^30 to 2^31 - 1. The signed difference
orders timestamps consistently only while they lie within 2^31 of each other,
which is why a local transaction that falls far behind a requester or a
nacker is aborted (cause age).

MSHR
====

The MSHR has ``MSHR_ENTRIES`` entries, numbered from 0 in 6 bits. An entry in
use holds a line, and for each thread a waiter bit, a store bit and a
transactional flag. It also holds the allocating thread (its owner), a
retry count and a backoff delay.

Allocation
----------

Let F be the number of free entries and n_u the number of entries in use that
the other thread u owns. Thread t may allocate when F - max(0, 4 - n_u) >= 1,
which keeps four entries for each thread. Bank 0's request allocates first in
a resolve cycle. A new entry is ready to issue at once.

Which free entry is used is free, and a check must not depend on it. The
design gives bank 0 the lowest free entry and bank 1 the highest (the lowest
when bank 0 does not allocate).

Issue
-----

At most one request per cycle leaves on ``l2_req``, from the entries ready to
issue. The order among them is free (the design takes them round robin by
entry number). The store bit of the request is set when any waiter has its
store bit. The transactional bit is set when any waiter has its
transactional flag with its thread ACTIVE, and the timestamp is then that of
the oldest such waiter (thread 0 older on equal timestamps). A request takes
these fields when it enters the two-entry output buffer of ``l2_req``, from
the state after the resolve cycle before, and keeps them while it waits for
``l2_req_ready``. It enters the buffer in the cycle before the pins when the
buffer is empty, and earlier when it waits behind a stalled request.

An entry that becomes ready to issue in resolve cycle X reaches the
``l2_req`` pins in cycle X+3 at the earliest. A miss accepted in cycle k can
therefore be at the pins in cycle k+6.

Grants
------

A grant applies in its resolve cycle to the entry that it names.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Grant
     - Effect
   * - Exclusive
     - Every waiter completes. A fill notification carries the line, every waiter in ``threads`` and exclusive 1. The entry is freed.
   * - Shared
     - The waiters whose store bit is clear complete, with a fill notification (exclusive 0) if there is at least one. If a waiter has its store bit set, the entry stays with those waiters only and becomes ready to issue as a store. Otherwise the entry is freed.

Fill notifications wait in a queue of six inside the block.
``l2_fill_ready`` falls before that queue can overflow, counting the fills
already accepted and not yet queued. From the fifth cycle of an unbroken run
of ``core_fill_ready`` high, ``l2_fill_ready`` stays high and one fill is
taken per cycle.

Nacks and backoff
-----------------

A nack applies to every waiter thread t of the entry whose transactional
flag is still set after the commands of the resolve cycle (step 3) and that
is ACTIVE after them. A thread that ends its transaction by a command in the
same resolve cycle is therefore not aborted by the nack, and a possible-cycle
flag set by a snoop of the same cycle (step 2) counts. If t's timestamp is
far behind the nack timestamp, t aborts with cause age. Otherwise, if the
nacker (nack timestamp and core ID) is older than (ts of t,
``strap_core_id``) and t's possible-cycle flag is set, t aborts with cause
cycle.

The entry then backs off. Each nack increments its retry count, which
saturates at 15 and restarts at 0 when the entry is allocated or reissued as
a store after a shared grant. With r the count after the nack, the entry
waits a delay d drawn from a linear-feedback shift register below
2^min(INIT + r - 1, MAX) cycles, where INIT and MAX are fields of BACKOFF,
and is ready to issue again d cycles after the nack's resolve cycle X. It
can then reach the pins in cycle X+3+d. With the backoff enable (CTRL bit 1)
at 0 the delay is 0. L2_NACKS counts nacks.

Leaving an entry
----------------

A thread whose transaction ends or aborts leaves its entries at the end of
that resolve cycle. Its transactional flags clear, and its waiter bits stay,
so the fill is still delivered.

Meetings on one address or resource
===================================

The tables below give the outcome wherever requests meet. They follow from
`Timing of effects`_ and the rules above.

Snoop against request and command
---------------------------------

A snoop is accepted in cycle c and so occupies stage S1 in cycle c, S2 in
c+1, S3 in c+2, S4 (its resolve cycle) in c+3 and S5 in c+4. The first column
gives the cycle k in which the request or command of thread t is accepted.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - k
     - Transactional hit (mark)
     - Begin
     - Commit or abort
   * - k < c
     - The snoop sees the mark.
     - The snoop meets the new transaction, with its timestamp and without the old bits.
     - The snoop meets an IDLE thread, which cannot conflict.
   * - k = c (S1)
     - The snoop sees the mark.
     - The snoop meets the thread as it was before the begin, and the begin follows.
     - The snoop meets the thread as it was before the command, and the answer follows the decision.
   * - c+1 to c+8 (S2 to S5 and after the response)
     - The snoop does not see the mark. If the snoop was acked and conflicts by type, t aborts (`Passed snoops`_).
     - As for k = c.
     - As for k = c.
   * - k > c+8
     - No interaction.
     - No interaction.
     - No interaction.

When a snoop meets the open transaction and conflicts, it either aborts the
transaction or nacks the requester. A commit after a nack commits. A commit
after an abort is answered as in `Commit against an abort notification`_.

Replacing mark against a snoop to the old line
----------------------------------------------

A transactional request with new = 1 replaces line Y by line L in way w of
set s. A snoop for Y is accepted in cycle c and the request in cycle k. If
k <= c, the threads that held Y on that entry have already aborted with cause
capacity, and the entry gives the snoop no conflict. If k > c, the snoop
meets Y with its old bits and is decided on them, and the capacity aborts
follow in the request's resolve cycle. Both hold whatever the state of the
thread that sends the request.

Merged misses of both threads
-----------------------------

A miss of one thread for a line that already has an entry in use joins it,
whichever thread allocated it. A request that enters the output buffer of
``l2_req`` after the join carries the store bit and the oldest transactional
waiter's timestamp, as in `Issue`_. A grant completes the waiters as in
`Grants`_, and a nack applies to every transactional waiter. A request that
joins in the resolve cycle of a fill for its entry joins first, so it is
completed or nacked with the other waiters.
An entry freed in a resolve cycle is free from the next one.

Full MSHR
---------

A miss that may not allocate is refused (`Misses`_). The refusal does not
hold back the request's mark, the other channel or the other thread.

Both banks updating one thread
------------------------------

Requests of both banks apply in step 1 and snoops of both banks in step 2 of
the same resolve cycle. A thread aborts once, with the cause chosen as in
`Thread states`_, and an abort wins over a possible-cycle flag set by the
other bank's snoop.

Commit against an abort notification
------------------------------------

An asynchronous abort in an earlier resolve cycle, or in the commit's own
resolve cycle from a request or a snoop (steps 1 and 2), comes first. The core
then gets a notification with end 0 and after it the answer committed 0, both
with the abort's cause and transaction number. A nack in the commit's own
resolve cycle, and any later event before the next begin, finds the thread
IDLE and has no effect on it. The same holds for an abort command, whose
answer then carries the abort's cause instead of explicit.

Resets
======

Each domain resets synchronously from its reset synchronizer, so
assertion and release of ``rst_mesh_n`` and ``rst_fabric_n`` both take two
edges of their clock to reach the logic. Both clocks must run during either
reset.

.. list-table::
   :header-rows: 1
   :widths: 20 32 24 24

   * - Reset
     - Minimum low time
     - ``clk_mesh`` at 933.3 MHz
     - ``clk_mesh`` at 1066.7 MHz
   * - ``rst_mesh_n``
     - 30 ``clk_mesh`` cycles, and 3 ``clk_fabric`` cycles plus 1 ``clk_mesh`` cycle, whichever is longer
     - 32.14 ns
     - 28.13 ns
   * - ``rst_fabric_n``
     - 8 ``clk_fabric`` cycles
     - 32 ns
     - 32 ns

At both clocks the 30 ``clk_mesh`` cycles are the longer part. The fabric
part lets the fabric side see the reset and withdraw a waiting access before
the mesh side leaves reset.

Mesh reset
----------

``rst_mesh_n`` resets the whole mesh domain: the directory bits, the MSHR,
the thread states, the registers and counters (to their reset values) and
all pipelines. Snoops in flight get no response and outstanding misses are
forgotten. The tags in the macros are not cleared.

From the third ``clk_mesh`` edge after ``rst_mesh_n`` falls until the readies
rise again, all mesh-side valid and ready outputs are low: ``snpN_ready``,
``core_reqB_ready``, ``core_cmd_ready``, ``l2_fill_ready``,
``snpN_rsp_valid``, ``core_refuseB_valid``, ``core_note_valid``,
``core_fill_valid`` and ``l2_req_valid``. This includes an L2 request that
was waiting for ``l2_req_ready``. The readies rise within 4 ``clk_mesh``
cycles after ``rst_mesh_n`` rises, and the first cycle with ``snpN_ready``
high may carry a snoop.

After the reset both threads are DOOMED (reset) with transaction number 0 and
a clear possible-cycle flag. A notification with end 0 and cause reset is
sent for each thread, thread 0 first, before any other notification.

The fabric side learns of a mesh reset through a synchronizer of two
``clk_fabric`` stages, which samples the mesh domain's synchronized reset,
and refuses an access in its address phase while it sees the reset. The
synchronized reset changes one to two ``clk_mesh`` periods after
``rst_mesh_n``, so it is first sampled at the 1st or the 2nd ``clk_fabric``
edge after the pin changes, depending on the phase of the change against both
clocks. The address phase checks see it two edges after that sample. An
access that passes the other address phase checks is answered by the edge at
which its address phase is sampled, counted on ``clk_fabric`` from the edge
of ``rst_mesh_n`` with the first edge after it as the 1st:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Address phase sampled at
     - Response
   * - Before ``rst_mesh_n`` falls
     - Normal. A read sampled at one of the last two edges before the fall, a write or a read one idle cycle after the previous access at one of the last three, and an access whose address phase falls in the last cycle of the previous access's data phase at one of the last four, may still be waiting for the mesh side when the reset reaches the fabric side, and then end with ERROR. A write or a read one idle cycle after the previous access always does at the last edge, and an access of the last kind at either of the last two. The previous access is the last one that waited for the mesh side, as in `Registers`_. With ``clk_mesh`` at 1066.7 MHz the windows of a read one idle cycle after the previous access and of an access of the last kind are each one edge shorter. An access that ended OKAY may be undone by the reset.
   * - The 1st and 2nd edge after the fall
     - ERROR after waiting, with no effect. The access is taken, but the mesh side is already in reset and never carries it out.
   * - The 3rd edge after the fall
     - ERROR, in the address phase or after waiting, with no effect.
   * - From the 4th edge after the fall to the 2nd edge after the rise
     - ERROR, with no effect.
   * - The 3rd edge after the rise
     - ERROR or normal.
   * - From the 4th edge after the rise
     - Normal.

Fabric reset
------------

``rst_fabric_n`` resets the AHB-Lite slave and the fabric half of the
crossing. The mesh-side registers and counters keep their values, and the
mesh-side ports are not affected. An access in flight may or may not
complete on the mesh side, so a write may or may not take effect.

From the 3rd ``clk_fabric`` edge after ``rst_fabric_n`` falls,
``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY, and transfers get a
zero-wait OKAY and are ignored. This lasts up to the address phase sampled
at the 3rd edge after ``rst_fabric_n`` rises, which may be ignored or
accepted. Transfers from the 4th edge on are accepted, and the first of them
works normally.

Registers
=========

The slave decodes ``ahb_haddr[11:0]`` and takes word accesses only. A NONSEQ
or SEQ transfer with ``ahb_hsel`` and ``ahb_hready`` high starts an access.
Its data phase holds ``ahb_hreadyout`` low until the mesh side answers, then
ends with OKAY or with the two-cycle ERROR response. IDLE and BUSY transfers
get a zero-wait OKAY. ``ahb_hrdata`` is loaded at the end of every access
and carries meaning only after an OKAY read.

The slave checks each access in its address phase, on the fabric side, and
answers ERROR when ``ahb_hsize`` is not 2, ``ahb_haddr[1:0]`` is not 0, the
address is not in the map, the access writes ID or STATUS, or the mesh
domain is in reset (`Mesh reset`_). An access that gets ERROR changes
nothing.

The wait states of an access that passes the checks count from the last
access before it that waited for the mesh side. Accesses refused in their
address phase, IDLE and BUSY transfers and transfers ignored in a fabric
reset are not counted.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Wait states (``clk_fabric`` cycles)
   * - Read, two or more idle cycles after that access, or the first after a reset
     - 3 or 4
   * - Read, one idle cycle after it
     - 4 or 5
   * - Write, one or more idle cycles after it, or the first after a reset
     - 4 or 5
   * - Read or write whose address phase falls in the last cycle of its data phase
     - 5 or 6
   * - ERROR from the address phase checks
     - 1, the first cycle of the two-cycle response
   * - ERROR for an access that was waiting when a mesh reset arrived
     - Until the reset reaches the fabric side, then the two-cycle response
   * - IDLE or BUSY transfer
     - 0

A register write takes effect at a ``clk_mesh`` edge between its address
phase and the end of its data phase. A read returns the registers as they
stand at a ``clk_mesh`` edge in the same window. The order of either against
events of the same cycle is free. A counter event in the cycle of the
counter's clear may be lost or counted, and a snoop or tag write near a CTRL
write may see the old or the new value. A counter or STATUS shows an event
by the third cycle after its resolve cycle.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 10 57

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     -
     - [31:24] 0xCD, [23:16] 0x01, [15:8] ``MSHR_ENTRIES``, [6:0] ``strap_core_id``
   * - 0x04
     - CTRL
     - RW
     - 0x3
     - [0] nack enable, [1] backoff enable, [2] parity inject (`Parity injection`_)
   * - 0x08
     - BACKOFF
     - RW
     - 0x0A02
     - [3:0] INIT exponent, [11:8] MAX exponent
   * - 0x10
     - SNOOP_NACKS
     - RC
     - 0
     - Nack responses on both snoop channels
   * - 0x14
     - L2_NACKS
     - RC
     - 0
     - Nacks received on ``l2_fill``
   * - 0x18
     - ABORTS_T0
     - RC
     - 0
     - Transactions of thread 0 that ended without committing
   * - 0x1C
     - ABORTS_T1
     - RC
     - 0
     - As ABORTS_T0, for thread 1
   * - 0x20
     - COMMITS_T0
     - RC
     - 0
     - Commits of thread 0 answered committed 1
   * - 0x24
     - COMMITS_T1
     - RC
     - 0
     - As COMMITS_T0, for thread 1
   * - 0x28
     - REFUSALS
     - RC
     - 0
     - Refused misses on both channels
   * - 0x2C
     - PARITY_ERRORS
     - RC
     - 0
     - Snoop lookups that found bad parity (`Snoop decisions`_)
   * - 0x30
     - STATUS
     - RO
     -
     - [0] thread 0 ACTIVE, [1] thread 1 ACTIVE (0 when IDLE or DOOMED), [2] possible-cycle flag of thread 0, [3] possible-cycle flag of thread 1, [14:8] MSHR entries in use

An RC register is a 16-bit counter in bits 15:0 that saturates at 0xFFFF. Any
write clears it, whatever the write data. A read leaves it unchanged. Two
events of one counter in one cycle (one from each bank) both count. Unused
bits read 0, and writes to them are ignored.

An ABORTS counter counts a transaction once when it ends without committing:
at an asynchronous abort of an ACTIVE thread, at an abort command to an
ACTIVE thread, or at a begin over an open transaction. Commands to an IDLE or
DOOMED thread count in neither ABORTS nor COMMITS.

Parity injection
----------------

Writing 1 to CTRL bit 2 arms a parity injection. Every tag write of the
first resolve cycle with a tag write after the arming gets inverted parity,
in both banks when both write in that cycle, and bit 2 then clears. The bit
reads 1 while armed, and writing 0 disarms it. A CTRL write that takes effect
in the cycle of the clear sets bit 2 to the written value.
