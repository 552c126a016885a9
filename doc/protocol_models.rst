Protocol models
===============

The conflict resolver's protocol is checked by two Murphi models before its RTL is written. The message model (``murphi/protocol.m``) checks the rules that cores, the MSHR and the L2 slice follow when requests collide. The pipeline model (``murphi/pipeline.m``) checks that one directory bank, built cycle by cycle with its capture stage and bypasses, decides every snoop exactly as an atomic reference would at the snoop's resolve cycle. Both are run by ``make model`` (``murphi/murphi.mk``), which generates each verifier with rumur, compiles it with ``cc -O2 -mcx16`` into ``build/murphi/`` and runs it on four threads. The target fails when a verifier reports an error, crashes, or runs for more than 300 s, and the log with the trace is left in ``build/murphi/<model>.log``. The target is not part of CI.

Message model
-------------

The model has two cores, two lines (a scalarset, so the lines are interchangeable) and one L2 home for each line. Core 0 is the block under study with threads 0 and 1. Core 1 has one thread, which is enough for requests to collide, and runs the same resolver rules. Each core holds an L1 permission for each line (invalid, shared or exclusive), the read and write bits of each thread and one MSHR entry for each line.

An MSHR entry holds a waiter bit, a store bit and a transactional flag for each thread. It is issued as a store when any waiter has its store bit, as a transactional request when any waiter has its flag, and with the stamp of the oldest transactional waiter, read at each issue. The home snoops the other core when it holds the line exclusive, or holds it at all and the request is a store. The snooped core decides with its directory bits and its MSHR flags. A plain snoop aborts every conflicting thread and is acked. A transactional snoop is nacked when some conflicting thread is older than the requester, and every younger conflicting thread then sets its possible-cycle flag. Otherwise every conflicting thread aborts and the snoop is acked. A nack reaches the requester as a fill that carries the request's stamp R less one and the snooped core, as the L2 slice sends it (*Flurries-CDU specification*, section Nack timestamp). It aborts every transactional waiter whose flag is set and that is younger than R - 1, and the entry backs off for an arbitrary time. A thread can join an entry at any time, also after its issue, so a late joiner older than R is compared with R - 1 and is judged against its own stamp at the next issue. A shared grant completes the waiters without a store bit and reissues the entry as a store when a store waiter is left. An exclusive grant completes every waiter.

Local conflicts follow the specification, with the rules found by the model (see Counterexamples): a request is checked against the other thread's directory bits when it is a hit or an upgrade miss, against the other thread's transactional MSHR flags when it is a miss, and a transactional request is checked against the other thread's plain miss to the same line.

The model checks the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Property
   * - Ownership
     - At most one L1 holds a line exclusive, and then no other L1 holds it. A live transaction's completed load keeps the line in its L1, and its completed store keeps it exclusive.
   * - Serializability
     - No two live transactions hold completed conflicting accesses to one line (one writer and no other reader or writer). A plain store never completes on a line that a live transaction has accessed. Committed transactions are therefore ordered by their commits.
   * - Data
     - No load, transactional or plain, returns another thread's speculative data, and speculative data in an L1 always has exactly one live writer.
   * - Messages
     - A grant to a line that the L1 already holds exclusive, and an access that completes without the permission it needs, are errors.
   * - Wait cycles
     - There is no pair of threads on the two cores that each wait on the other, where a thread waits on another when its entry backs off and the other thread holds the line against the entry's next issue, unless one of them has its possible-cycle flag set.
   * - Progress
     - From every state, every transaction can end (commit or abort) and every MSHR entry can complete (two liveness properties). With the wait-cycle check, these are the model's deadlock checks.
   * - Nack stamp
     - For every waiter whose stamp is not older than R, the nack at R - 1 gives the outcome that the oldest holding thread's stamp would give.
   * - Late joiner
     - A flagged waiter that joined after the issue, older than R, outlives a nack from an older holder and then aborts at the nack of the issue that carries its stamp. This is a cover, and the run fails when it is not reached.

The following is abstracted:

* Timestamps are the integers 0 and 1 with the core number as tie break, and core 1's stamp is fixed at 0, which with two local values places it oldest, between or youngest. The second transaction of local thread 0 takes stamp 2. A nack stamp lies in -1 to 1, where -1 stands for R - 1 with R = 0, which is 2^32 - 1 in the block. All live stamps are taken to lie within 2^30 of each other, so the signed compare is a total order. The abort with cause age and the tie at a difference of exactly 2^31 are covered by the testbench case ``r9_wraparound``.
* Each message is handled in one step, so cycle-level ordering is left to the pipeline model. A request that finds its line open at the home is accepted in the step that issues it.
* The home keeps a line busy from accepting a request until the requester has taken its grant, so a snoop never overtakes a grant to the same core.
* The L1 undoes the stores of an aborted transaction before any other access to the line completes. Data values are not modelled, because with write-through of committed data the data checks reduce to the ownership and speculative-data checks.
* Backoff delays are arbitrary. An aborted thread ends at once and its waiting access is dropped, while its waiter bits stay in the entry until the fill.
* Capacity aborts, parity, refusals, resets and the AHB registers are not modelled.

To stay within 300 s the run is cut down as follows. Every thread runs one transaction, and plain accesses come from local thread 1 only (at most three). Accesses that a thread makes after its abort and before the core sees the note, which the specification treats as plain, are left out. Two transactions on each local thread give more than 15 million states, which did not finish in 300 s.

Local thread 0 alone runs a second transaction, younger than every other, which begins only while thread 1's transaction is open with its flag set. This is the least that reaches a flagged late joiner older than R. The flag needs an older local thread that holds, so a request younger than the flagged thread can only come from a later transaction of the holding thread. With the second transaction free to begin whenever thread 1 is open, the model has 5.2 million states and finds no error, but takes 333 s.

Pipeline model
--------------

The model is one bank, clocked in resolve cycles. A snoop accepted at the pins in cycle c reads the macro and captures the set's read/write bits at the edge that ends cycle c+1, so the captured state is the one after resolve cycle c. It is decided in cycle X = c+3, where the specification requires the state after step 1 (requests) of X. The lookup therefore replays onto the captured set the marks and thread clears of resolve cycles c+1 and c+2 and of step 1 of X. A mark matches on set and way: a mark with ``new`` set replaces the captured tag of its way and clears its bits, and a written mark sets its thread's bit. The thread clears come from every commit, abort, begin and asynchronous abort in the window. The age compare is done in S2 against each thread's timestamp register and against the begins of that thread whose resolve cycles are c+1 and c+2, which are in the command pipeline at that time. S4 takes the result of the latest of these begins, or the register when there is none. The MSHR conflict is taken at its specified timing, from the MSHR state after step 1 of X.

The tables are one set of two ways (tag and the read and write bits of both threads), an MSHR of two entries with one reserved for each thread, the command pipeline of two stages, and the passed-snoop window. Requests, commands, snoops and fills follow the specification, including the capacity abort, the local conflict checks, the passed-snoop check and the refusal of a miss that finds no usable entry. One new input is taken each cycle (a request, a command, a snoop entering S2, a fill) or none, so every offset between two inputs is reached.

Each decision is compared with the reference decision computed from the state after step 1 of X: the response, the aborts of both threads and the possible-cycle flags must all be equal. Further checks are that a miss is refused only to a thread that already owns an entry, and that directory bits and MSHR transactional flags belong only to active threads at the end of every cycle.

To stay within 300 s a run has at most two requests, three commands, one snoop and one fill, and the passed-snoop window is cut from 8 cycles to 2. The bank has one set, so the set part of the bypass match is not exercised. Plain store bits and waiter bits are left out of the MSHR, because they change no decision in the bank, and the rules that use them are checked by the message model.

Results
-------

Both runs used four threads on a shared machine, so the times are indicative. The message model was rerun with the nack at R - 1 and the second transaction of local thread 0. The pipeline model, which has no nack stamp, was not rerun, and its figures are those of its earlier run.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
     - Result
   * - Message
     - 2 cores, 2 lines, 2 + 1 threads, one transaction each and a second on local thread 0, 3 plain accesses
     - 1,963,536
     - 9,695,956
     - 117 s
     - no error, late joiner cover reached 520 times
   * - Pipeline
     - 1 bank, 1 set x 2 ways, 2 threads, 2 MSHR entries, 2 requests, 3 commands, 1 snoop, 1 fill
     - 8,406,122
     - 49,641,600
     - 168 s
     - no error

To show that the models can fail, each final model was also run with one rule removed. Each such run stopped with the error shown. The message rows are from runs of the model with the nack at R - 1.

.. list-table::
   :header-rows: 1

   * - Model
     - Rule removed
     - Error
     - Related case
   * - Message
     - entry stamp from the oldest waiter (youngest taken instead)
     - wait cycle without a flag
     - ``r1_merged_miss``
   * - Message
     - a shared grant keeps a waiting store
     - access completes without permission
     - ``c2_store_joins_load``
   * - Message
     - directory check for upgrade misses
     - plain store to a line in a live transaction
     - ``mc_p2_upgrade_store``
   * - Message
     - check against the other thread's plain miss
     - plain access to speculative data
     - ``mc_plain_waiter``
   * - Message
     - nack stamp R - 1 (R taken instead)
     - nack stamp judges a represented waiter unlike the holder
     - ``nack_source_waiter``
   * - Message
     - second transaction of local thread 0
     - late joiner cover not reached
     - ``nack_source_late_joiner``
   * - Pipeline
     - tag replacement in the bypass
     - snoop abort differs from the reference
     - ``r6_replacing_mark``
   * - Pipeline
     - age compare against begins in flight
     - snoop response differs from the reference
     - ``r4_begin_vs_snoop``
   * - Pipeline
     - thread clears in the bypass
     - snoop abort differs from the reference
     - ``mc_q1_begin_in_window``
   * - Pipeline
     - bypass of the mark written at c+1
     - snoop abort differs from the reference
     - ``r6_replacing_mark``

With the possible-cycle flag removed the message model still finds no error, also with the nack at R - 1 and the second transaction of local thread 0 free to begin whenever thread 1 is open (5,109,265 states, 332 s, with the late joiner cover left out because no thread is flagged). A nack is only given by a thread older than the requester's stamp, and that stamp is the oldest waiter's, so the oldest live transaction is never nacked and every wait chain ends. The flag is kept, because it ends a wait on a yielding thread at the next nack instead of after the older holder ends, but no run depends on it.

Gated tag read
--------------

Release 1.6 gates the read clock of each tag macro. A way is read at the edge that ends S2 only when the snoop is valid and either the way holds a bit in the set as captured in S2, after the leave mask, or a request that marks without a tag write (tx set, new clear) to the same set and way is in the resolve stage or in the stage ahead of it. An unread macro keeps the word of its last read. In S3 an unread way takes its hit from a compare of the snoop's line with the line of the request that resolves in S4, and its parity from a flag that each entry keeps for the word last written with its tag. The tag writes of the two cycles before S4 still override the compare.

The pipeline model follows this when its constant ``GATED_READ`` is true, as written. The snoop carries the read enable of each way, and a register for each way holds the word of its last read. The bit term of the enable is taken at capture. The model takes a request in its resolve cycle, so the term for the stage ahead of resolve is added in the next cycle, when that request resolves, and the macro registers are updated then. In S4 an unread way is compared with the line of the request of that cycle. With no request the port register still holds whatever the pins carried, so the decision is checked against the reference once for each line. With ``GATED_READ`` false every way is read, as in release 1.5.

The line of the request stands in for the unread word, so the stored tag of a way must equal the line of every mark without a tag write to that way. This holds for a dead entry too, because the core sets new on the first transactional request for a line after placing it in a way (*Flurries-CDU interface*, section Capacity and tag writes). The model asserts it where such a mark is written.

``make model-pipeline`` runs the model with the gated read and then with the release 1.5 read, and ``make model`` runs both after the message model. ``make model-selftest`` builds two variants and passes only when each stops with its error.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Error
   * - ``ENABLE_FROM_BITS``
     - read enable from the S2 bits alone (review finding W1)
     - snoop abort differs from the reference
   * - ``STRAY_MARKS``
     - a request with new clear may name a line that its way does not hold
     - mark without a tag write for a line that its way does not hold

The trace of the first variant is the W1 case. A request of thread 0, sent before its transaction begins, writes the tag of line X to way 0 and sets no bit. Thread 0 then begins. A transactional read snoop to X captures way 0 without bits, so the way is not read. In the next cycle thread 0 stores to X in way 0 without a tag write. No request resolves in S4, so the unread way can be compared with line Y, and thread 0's conflict is missed.

These runs used four threads and the 300 s limit on a shared machine. The message model has no ways and no macro reads, and a request in it always names a line that its L1 holds, so it is unchanged. It was rerun with the same result.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - Message model
     - 1,963,536
     - 9,695,956
     - 109 s
     - no error, late joiner cover reached 520 times
   * - Pipeline model, gated read
     - 8,225,514
     - 49,068,160
     - 192 s
     - no error
   * - Pipeline model, release 1.5 read
     - 8,406,122
     - 49,641,600
     - 188 s
     - no error
   * - ``ENABLE_FROM_BITS``
     - 267,471
     - 767,358
     - 2 s
     - error as expected
   * - ``STRAY_MARKS``
     - 18,120
     - 37,497
     - 1 s
     - error as expected

The gated run has fewer states than the release 1.5 run, because the tag of an unread way is not kept in the snoop. The variants stop at the first error that any of the four threads finds, so their counts change from run to run.

One new input is taken each cycle, so a request never resolves in the cycle in which the snoop is in S2, and the enable's term for the resolve stage is not reached. The model has no parity, so the flag that stands in for the parity of an unread word is not checked. With one snoop in a run, an unread macro always holds the word left from reset, which the compare does not use.

Counterexamples
---------------

Each counterexample below was found by a run of the model as then written. The model was changed to the rule given and rerun. The cases are written for the testbench with bank 0, line X in set s, way 0, and cycles counted from the first event. Timestamps are given as decimal values well inside the 2^30 window.

Plain miss joined by a transactional store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Thread 1, outside a transaction, missed a load to X and allocated an entry. Thread 0 then made a transactional store miss to X, which joined the entry. The other thread had no transactional flag on the entry, so no local check applied. The exclusive grant completed both accesses, and thread 1's plain load read thread 0's speculative data.

Rule: a transactional request, hit or miss, aborts its own transaction with cause local when the other thread has a plain miss (waiter bit without transactional flag) to the same line and the accesses conflict (either is a store). This holds the plain access ahead of the transaction, as strong isolation requires. A waiter bit left by an ended transaction counts as plain until the fill, which can only add aborts.

Case ``mc_plain_waiter``:

1. Cycle 0: command begin, thread 0, ts 100.
2. Cycle 2: request thread 1, tx 0, miss 1, load, X, way 0, new 1.
3. Cycle 3: request thread 0, tx 1, miss 1, store, X, way 0, new 0.
4. After both reach the L2 request port, grant exclusive for the entry.

Expected: a note with end 0, cause local (5), for thread 0 once cycle 3's request takes effect (cycle 6), and a later commit of thread 0 answered committed 0, cause local. The fill note lists thread 1. The same outcome is expected with the load and store swapped (plain store, then transactional load).

Upgrade miss skips the local check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Thread 1 read X in a transaction, and X was then shared in the L1. Thread 0, outside a transaction, stored to X, which is a miss because the L1 lacks write permission. The directory check against the other thread's bits was made only for hits, and thread 1 had no MSHR entry for X, so no check applied. The exclusive grant completed the plain store while thread 1 still had X in its read set. The same gap lets a transactional store upgrade leave both threads with conflicting bits on one entry.

Rule: the check against the other thread's read and write bits applies to every request with ``new`` clear, hit or miss. Only requests with ``new`` set skip it, because the capacity rule handles the old line of their way.

Case ``mc_p2_upgrade_store``:

1. Cycle 0: command begin, thread 1, ts 100.
2. Cycle 2: request thread 1, tx 1, miss 1, load, X, way 0, new 1. Answer its L2 request with grant shared.
3. After the fill note: request thread 0, tx 0, miss 1, store, X, way 0, new 0, in cycle k.

Expected: a note with end 0, cause local, for thread 1 in cycle k+3 or later, and the L2 request for the upgrade carries transactional 0. In the transactional variant thread 0 first begins with ts 200 (thread 0 aborts) or with ts 50 (thread 1 aborts).

Plain store outstanding under a transactional load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Thread 0, outside a transaction, had X shared and missed a store to it, so the entry waited for exclusive permission. Thread 1 then began and loaded X as a hit, with no conflict against directory bits, since a plain access leaves none. The exclusive grant completed the plain store while thread 1 held X in its read set.

Rule: the same as for the plain miss joined by a transactional store. The check against the other thread's plain miss is made for hits as well as misses.

Case ``mc_plain_store_pending``:

1. Cycle 0: request thread 0, tx 0, miss 1, load, X, way 0, new 1. Answer with grant shared.
2. After the fill note, cycle k: request thread 0, tx 0, miss 1, store, X, way 0, new 0. Hold its L2 request without a fill.
3. Cycle k+1: command begin, thread 1, ts 100.
4. Cycle k+3: request thread 1, tx 1, miss 0, load, X, way 0, new 1.

Expected: a note with end 0, cause local, for thread 1 (cycle k+6). The plain store's entry is then granted exclusive as usual.

Begin inside the lookup window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first pipeline model replayed only marks onto the captured set. Thread 1 marked X, and a second begin of thread 1 ended that transaction one cycle before a write snoop to X was decided. The set had been captured with the old transaction's read bit, so the snoop charged the conflict to the new transaction and aborted it. The reference, with the bits cleared at the end of the begin's cycle, acks the snoop.

Rule: the bypass also carries the thread clears of the window. Every commit, abort, begin and asynchronous abort of a thread in resolve cycles c+1 and c+2 removes that thread's bits from the captured set of a snoop accepted in cycle c.

Case ``mc_q1_begin_in_window``:

1. Cycle 0: command begin, thread 1, ts 100.
2. Cycle 1: request thread 1, tx 1, miss 0, load, X, way 0, new 1.
3. Cycle 4: command begin, thread 1, ts 100.
4. Cycle 5: snoop on channel 0, write, transactional, ts 50, X.

Expected: a note with end 0, cause explicit (7), for the first transaction of thread 1, an ack at the response pins in cycle 10, and no abort of the second transaction, whose commit is answered committed 1. The case is repeated with the second begin in cycles 2 to 6, and with a commit in cycle 3 followed by the begin in cycle 4. With the begin in cycle 5 or later the snoop is decided first and aborts the first transaction with cause conflict.

Decisions and open points
-------------------------

The following were decided in writing the models, and the specification must state them:

* The home keeps a line busy from accepting a request until the requester has accepted its grant, so a snoop for that line never reaches a core while the core's grant is in flight.
* The snoop response (``snp0_rsp_nack``, ``snp1_rsp_nack``) carries no timestamp, so the nack fill carries the request's stamp less one and the ID of a core that nacked. This is exact for every waiter that the request's stamp represents, and a late joiner older than it is judged at the entry's next issue. The specification states the deviation (*Flurries-CDU specification*, section Nack timestamp), and the model with this rule finds no error.
* A request with ``new`` set that replaces a live way takes the capacity abort whether or not it is transactional, and writes the tag, so a plain miss that evicts a transactional line ends its tracking. The pipeline model applies this rule.
* The L1 undoes the stores of an aborted transaction before another access to the line completes, and stops hitting on a line in a conflicting mode within the passed-snoop window after an acked snoop.
* A miss refused for lack of an entry still marks and is still checked, and a thread that owns no entry is never refused. The pipeline model checks both.
