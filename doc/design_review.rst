============================
Flurries-CDU design review
============================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it step by step and recomputing its budgets.
Findings R1 to R11 come from that review, and S1 to S5 from a second reading
of the plan. M1 to M4 are counterexamples of the protocol and pipeline
models, T1 was found by the testbench, and P1 by timing after placement. N1 came from the protocol model, E1 to E3 from a review of the floorplan revision, C1 to C5 from a review of release 1.2's clock tree plan, G1 to G5 from a review of the 1066.7 MHz speed grade, K1 to K4 from a review of the spare cells and the metal-only ECO path, D1 to D4 from a review of the lower outline of release 1.5, and W1 to W5 from a review of the power recovery of release 1.6. The
plan or the design was fixed for each finding, and the table gives the test
or run that covers each fix. Bench runs and case names are those of the top-level
testbench, and the protocol and pipeline models are described in
*Flurries-CDU protocol models*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Thread 1 (ts 5) misses on X and thread 0 (ts 1) joins the entry, so the L2 request carries ts 5. Remote R (ts 3), which wrote X, nacks it, and thread 1 has no possible-cycle flag, so the miss backs off for ever. R then requests Y, which thread 0 wrote, and is nacked because thread 0 is older. No flag is set on either side and the two wait on each other.
     - high
     - Each entry has a waiter bit per thread and carries the oldest transactional waiter's timestamp from its next issue. A nack applies the abort rules to every transactional waiter. A thread whose transaction ends leaves its entries.
     - Protocol model (two cores, two lines, two threads on one core). Bench run directed, case r1_merged_miss.
   * - R2
     - An older thread's 48 misses are backing off, and its next miss waits at the head of bank 0's channel. The other thread's transactional hit waits behind it, outside the bypass, so an older core's snoop to that line is acked without seeing the mark. The three parties then wait on each other with no flag set.
     - high
     - Requests never wait on the MSHR. Four entries are kept for each thread, and a miss that finds no usable entry is refused at once and replayed by the core. A commit or abort reaches the resolver only after the thread's earlier marks.
     - Bench run directed, case r2_full_mshr. Bench run mshr, cases full_mshr_older_thread and mshr_reservation. Pipeline model (two entries, one kept for each thread).
   * - R3
     - A commit is accepted in the cycle in which an older requester's conflicting snoop is decided, but reaches the resolver one cycle later. The thread is aborted after the core has handed over the commit, so the requester reads the old X while the thread commits its X.
     - high
     - Every command takes effect in a fixed resolve cycle, and a snoop decided in that cycle or earlier goes first. Every commit is answered committed or aborted with a cause. Each transaction has a number, so a late abort never reaches the next transaction.
     - Bench run directed, case r3_commit_vs_snoop. Bench run ordering, cases order_commit_m3 to order_commit_p3 and order_abort_m3 to order_abort_p3. Pipeline model.
   * - R4
     - A thread commits, begins again with ts 2000 and store-marks X while an older requester's (ts 1500) write snoop to X is in flight. S2 compared the requester with the old ts 1000, so S4 nacks an older requester and sets no flag.
     - medium
     - Begin is ordered like the other commands. S2 also compares with the timestamps of begins not yet resolved, and S4 selects the result of the transaction open in its cycle.
     - Bench run directed, case r4_begin_vs_snoop. Bench run ordering, cases order_begin_m3 to order_begin_p3. Pipeline model.
   * - R5
     - A read snoop meets an outstanding transactional load miss to the same line and is treated as a conflict, so read sharing leads to nacks or aborts.
     - medium
     - Each entry records loads and stores for each thread, and the directory's rule applies. A read snoop conflicts only with a store miss.
     - Bench run directed, case r5_read_sharing.
   * - R6
     - A mark with ``new`` set replaces line Y in a way while a snoop for Y is in flight. The macro returns the old tag Y, but the bits read one cycle later already hold the new mark, so the marking thread is charged with a conflict on a line it never touched.
     - medium
     - The set's bits are captured at the edge of the macro read, and the mark bypass matches set and way, so a rewritten way cancels the macro's hit on the old line.
     - Bench run directed, case r6_replacing_mark. Bench run ordering, cases order_replacing_mark_m3 to order_replacing_mark_p3 and order_mark_m3 to order_mark_p3. Pipeline model.
   * - R7
     - Snoops accepted in the first two cycles after ``rst_mesh_n`` rises meet a pipeline still held in reset by the synchronizer and are never answered, although the channel cannot stall and the mesh expects a response.
     - high
     - The snoop channels get ready outputs driven from flops, low until the pipeline can answer, and the mesh stop sends snoops only while they are high. Snoops in flight at the start of a reset get no response, as specified.
     - Bench run directed, case r7_first_snoop_after_reset. Bench run reset_mesh, case reset_mesh_traffic.
   * - R8
     - A mesh reset is held with 48 misses outstanding. A grant for entry 0 arrives after the reset, when entry 0 holds a new miss to another line, which is then reported filled. Live transactions lose their bits without notice and can commit untracked.
     - medium
     - The mesh reset also clears this core's requests at the L2 slice. After the reset each thread is reported aborted with cause reset.
     - Bench run directed, case r8_reset_with_misses.
   * - R9
     - The signed compare is not a total order. Timestamps 0x00000000, 0x55555555 and 0xAAAAAAAA each look older than the next round the ring, each core nacks only what it sees as younger, and all three back off for ever. At a difference of exactly 2^31 both sides see the other as older.
     - medium
     - A local transaction aborts (cause age) when a requester or nacker is 2^30 or more ahead of it. A difference of 2^31 is broken by core ID, like equal timestamps.
     - Bench run directed, case r9_wraparound. Bench run random, seed 2 (timestamps across the wrap).
   * - R10
     - One ICGx1 gives 246 ps of rise transition into 28 fF at TT and 399 ps at SS, and a macro write clock pin alone is 25 fF, against the 60 ps clock slew limit and the macro's own 227 ps. A row of 24 flops gives about 125 ps and an MSHR entry about 450 ps.
     - high
     - Each gated net gets a buffered subtree of its own and each macro clock pin a leaf buffer, whose delay is counted in the write port's hold budget. The tree is built to the limit at the slow corner.
     - The clock slew check (``scripts/check_clock_slew.tcl``) at every corner and mode on the final layout. Sign-off clock and electrical checks (slew, capacitance and fanout).
   * - R11
     - The outline was to be derived from the first synthesis at 48 entries (about 37,000 cells by estimate). The sizing rule then raises ``MSHR_ENTRIES`` toward 64, which adds about 1,040 um2, so starting utilization rises to about 57% and the middle region overfills.
     - medium
     - The outline follows the synthesis at the final ``MSHR_ENTRIES``, scan cells included, and the regions are resized from each unit's area. The sizing rule stays, since 32 to 64 entries is the specification's range. It settled on 52 entries (50,038 cells, against 48,059 at 48 and 48,613 at 50). The spare east region was dropped, and the south band keeps free sites along the revised L2 route instead.
     - Synthesis record at 48, 50 and 52 entries in the runs table. Floorplan check (``scripts/check_floorplan.tcl``) on the placed design, for utilization and outline.
   * - S1
     - A write snoop for X, unmarked, is acked, and a transactional load of X hits in the L1 just after it, too late for the snoop to see the mark. The remote writer commits X and Y, and the local thread reads the old X and the new Y and commits. No further snoop for X comes.
     - high
     - The L1 stops hitting on a line in a conflicting mode within 8 cycles of an acked snoop, and a transactional hit inside that window that conflicts with such a snoop aborts its thread (cause conflict).
     - Bench run directed, case c1_passed_snoop.
   * - S2
     - One thread's load miss is issued as a load, and the other thread's store to the line joins it. The read-only grant completes the store, so no store request is ever sent and a remote reader of X gets no write snoop.
     - high
     - A shared grant completes only the waiters without a store. An entry with a store waiter stays and is reissued as a store.
     - Bench runs directed and mshr, case c2_store_joins_load. Protocol model.
   * - S3
     - Plain misses go through the age rules with a meaningless timestamp. With ts 0 sent for plain requests, a local transaction at 0xB0000000 aborts by age without any conflict, and a conflicting plain store is nacked or wins depending on the timestamps. A plain store to the other thread's read set has no defined outcome, because only one transaction exists.
     - medium
     - The snoop type and the L2 request mark plain accesses. A plain snoop aborts every conflicting transaction, is acked and ignores timestamps. A plain local access aborts the other thread's conflicting transaction (cause local).
     - Bench run directed, case c3_plain_access. Protocol model.
   * - S4
     - All entries wait on the L2 while both channels send a miss every cycle and the core holds its notification ready low. Refusals overflow the skid buffer and are lost, or the request channels stall and hold back marks. One notification channel also cannot carry two refusals in one cycle.
     - high
     - Each bank has a refusal output without ready, at a fixed latency after the request, and the core must accept each refusal.
     - Bench run directed, case c4_refusal_burst. Bench run mshr, case refusal_burst_notes_held.
   * - S5
     - A snoop is accepted one cycle before this block's mesh reset and gets no response, and nothing makes the mesh stop resend it, so the remote requester waits for ever. A local plain load miss is cleared by the same reset, and the reset notification does not tell the core to replay it.
     - high
     - The mesh stop resends each unanswered snoop once the ready outputs rise. The core replays all outstanding misses, transactional or not, on a notification with cause reset.
     - Bench run directed, case c5_reset_resend. Bench run reset_mesh, case reset_mesh_traffic.
   * - M1
     - Thread 1, outside a transaction, misses on X with a load, and thread 0's transactional store to X joins the entry. The exclusive grant completes both, so the plain load can return thread 0's uncommitted data (protocol model, counterexample p1_plain_waiter).
     - high
     - The core sends every plain access that hits a line while the other thread is in a transaction, including one that a fill completes, and performs and sends the plain access first when one fill completes it and the other thread's transactional store. The block aborts the other thread's conflicting transaction with cause local. The protocol model instead aborts the transactional access when it meets a pending plain miss, a stricter rule than the block's.
     - Protocol model. Bench run directed, case mc_plain_waiter.
   * - M2
     - Thread 1's transaction has read X, which the L1 holds shared. Thread 0's plain store to X misses for write permission, and the miss is compared only with the MSHR, never with thread 1's read bit, so the store completes while thread 1 can still commit (protocol model, counterexample p2_upgrade_miss).
     - high
     - The directory's local check applies to every request with ``new`` clear, hit or miss, so an upgrade miss, plain or transactional, is checked against the other thread's bits.
     - Protocol model. Bench run directed, cases mc_p2_upgrade_store and mc_upgrade_miss.
   * - M3
     - Thread 0's plain store to X waits on its upgrade miss while thread 1's transaction loads X, which still hits shared and is marked. The store then completes to a line in thread 1's read set, and nothing checks it (protocol model, counterexample p3_plain_store_pending).
     - high
     - The core sends the plain store when it performs, and the directory check aborts thread 1 with cause local.
     - Protocol model. Bench run directed, case mc_plain_store_pending.
   * - M4
     - A read snoop to X has passed its macro read when thread 0 store-marks X, and in the same resolve cycle a begin ends that transaction and opens the next. The bypass replays the mark at S4 but not the end, so the new transaction is charged with the old one's W bit and aborts on a conflict it does not have (pipeline model, counterexample q1_stale_bits).
     - medium
     - The bypass replays the end of a transaction as well as its marks. Bits captured in S2 or replayed for a transaction that ended before S4 are dropped.
     - Pipeline model. Bench run directed, case mc_q1_begin_in_window, and bench run ordering, cases mc_q1_* (begin, commit, abort and asynchronous abort on both banks, as hit and as miss, across the window).
   * - T1
     - Thread 0, doomed by a reset, places line B over line A in a way with ``new`` set. Because the thread is not ACTIVE no tag is written, and thread 1's bit on A survives. Thread 1 later marks B with ``new`` clear, as the L1 requires, and a write snoop to B misses the directory, which still holds A.
     - high
     - Every transactional request with ``new`` set writes its tag whatever its thread's state, and capacity aborts every thread that was ACTIVE with a bit on the entry. ``new`` marks the first transactional request since the L1 placed the line, from either thread.
     - Bench run directed, cases tag_write_any_state and capacity_abort.
   * - P1
     - Timing after placement failed on paths that start at ``strap_core_id``. The strap came in at the west edge and fed the resolver's age compares and the L2 request at mid-strip with no register, inside its input budget as a mesh input.
     - medium
     - The strap is registered beside the west pins, like every other mesh input, so the logic after it has the whole period.
     - Sign-off setup timing with the port budgets at the slow corner on the routed design. The bench uses an even strap in some runs and an odd one in others and checks it in the ID register and in every L2 request.
   * - N1
     - A nack from the L2 must carry the nacker's timestamp for the age rules, but this block's own snoop response carries only ack or nack. When this block nacks a remote requester, the mesh has no source for the timestamp that the requester's fill needs.
     - medium
     - The ports stay. The L2 slice sends R - 1 (modulo 2^32) as the nack timestamp, where R is the nacked request's timestamp. Every nacker is older than R, so this is exact for every waiter that R represents, and a waiter that joined after the issue with a timestamp older than R is judged at the entry's next issue. The integration notes state the obligation and the specification the deviation. Row E2 gives the reason the response gains no timestamp.
     - Protocol model with the nack at R - 1 and a flagged late joiner older than R (1,963,536 states, no error, late joiner cover reached). Bench run mshr, cases nack_source_waiter and nack_source_late_joiner.
   * - E2
     - Carrying the nacker's timestamp on the snoop response would add ``snp0_rsp_ts`` and ``snp1_rsp_ts``, 64 outputs. That reopens the RTL freeze and the pin plan, and breaks the frozen function and pins of the floorplan revision.
     - high
     - The ports stay. The L2 slice sends R - 1 as the nack timestamp, and the specification states the deviation for late joiners older than R.
     - Protocol model with the nack at R - 1 and a flagged late joiner older than R. Bench run mshr, cases nack_source_waiter and nack_source_late_joiner.
   * - E1
     - The base floorplan constrained only the L2 pins, so the placer put the L2 registers beside the western pins (x of 47 to 112 um). Moved to the eastern quarter, each pin of the revision is 162 to 227 um from its register, and about 138 live L2 nets share the south band below bank 0 with the MSHR's nets, beside a macro row that already overflowed by 11 tracks.
     - high
     - The revision was first tried at global route on the frozen base: no overflow in the south band, but ``l2_req_ready`` kept 11.3 ps of setup slack, short of the 100 ps asked. The base placement therefore holds the 243 registers one logic stage from an L2 pin within 10 um of the die's centre line, the floorplan check fails any of them more than 30 um from it, and the base was signed off again. On the rebuilt base the trial again has no south band overflow, and the ready and valid paths of the L2 request keep +27.6 ps at global route and +75.6 ps once routed and extracted.
     - The trial and the revision in *Runs*, sections Floorplan revision on the frozen layout and Base layout for the floorplan revision; the floorplan check's L2 register item and its bad input.
   * - E3
     - The L2 wire budget used the raw 589 ps that a 45% outside delay leaves. Less 32 ps of uncertainty, up to 30 ps of port register offset, clock to output or setup and 5% OCV, about 450 ps remain for 215 to 271 um of wire, and ``l2_req_ready`` then fans out to the request skid buffer.
     - low
     - The budget is taken as about 450 ps, and ``l2_req_ready`` is judged on its own path through the skid buffer's enables, which leaves its wire about 100 ps on the frozen base.
     - The revision's sign-off at the slow corner and the L2 paths of the trial in *Runs*, section Floorplan revision on the frozen layout.
   * - C1
     - The revision's ECO repairs only the L2 connections, and the base was built and repaired against 45% snoop budgets. Every snoop path of the revision is the base's with 107 ps less budget, which left ``snp0_addr[22]`` to ``u_snoop_if.s1_mshr_addr[22]`` at +18.8 ps in release 1.1 behind 331 ps of delay cells. A rule that keeps hold cells off setup-critical segments, judged on the base alone, sees about +126 ps there and does not act.
     - high
     - Release 1.2's base is repaired and routed against the revision's constraints (55% snoop budgets), so its hold repair sees the revision's setup margin, and every snoop port path of the base keeps at least +167 ps at SS (+60 ps at 55%) at the clock tree repair and at global route.
     - ``scripts/report_snoop_paths.tcl`` on the base's clock tree repair and global route under both constraint sets, and the revision's sign-off, in *Runs*, section Release 1.2.
   * - C2
     - The tree's power was first to fall 30%. Summed by instance from release 1.1's power report, the free-running tap subtrees draw about 4.3 of the tree's 5.45 mW (about 1.5 mW on the leaf nets, whose register clock pins stay), the gated subtrees about 0.3 mW, the pads 0.2 mW and the trunk 0.3 mW. Removing every chain and pad and halving the trunk saves about 0.6 mW.
     - high
     - The target is 20% below release 1.1's 5.45 mW for the tree's buffers and gates, measured the same way on both layouts, and the total at sign-off is compared with the macros' 48.5 mW stated (34.1 mW by instance and the 1.2 mW each that the limits add). The target was missed by every build of the new tree and is listed in ``signoff/pending``.
     - ``scripts/report_power_classes.py`` on sign-off's instance report of ``cdu_fix`` and ``cdu_r12``, in *Runs*, section Release 1.2.
   * - C3
     - In release 1.1, 357 input bits feed 510 registers directly (the snoop and core address buses feed two registers each). With the tree at 450 ps at SS (about 245 ps at FF), each needs about 40 ps at FF under the zero minimum delay, and an HB1xp67 gives 15 to 40 ps, so one cell on each register's own branch already exceeds a cap of 500.
     - medium
     - Each port register has a planned offset from the mean (*Flurries-CDU specification*, section Port registers), input registers early, and the hold arithmetic follows from it. A shared cell ahead of the split is allowed where neither revision is setup-critical on that segment. The caps are 700 cells fed by a port and 1,600 in all.
     - The hold cells by class and the port registers' offsets at every corner on the base's final layout (``make checks-r12``), in *Runs*, section Release 1.2.
   * - C4
     - In release 1.1, 26 of the 37 overflowing edges of the base's global route lie in two full-height columns near x = 120 and 158 um, on L2 fill, snoop and MSHR nets that the frozen pins, regions and mid-strip L2 registers keep. A new tree does not touch them, and a rule that starts detailed routing only at zero overflow would leave no GDS.
     - medium
     - The cause of the columns was found (the L2 register region's west edge, the L2 pin nets along the busy south band, and M5 strap columns) and the remaining overflow is recorded with it. The tree is judged by the overflow on its own nets, and detailed routing starts from the best global route when the remaining overflow is on edges with free tracks.
     - The congestion report of the base's global route, with the cause of what remains, in *Runs*, section Release 1.2.
   * - C5
     - Each ``u_line_gate`` clocks its entry's 40 ``line_q`` flops, which sit beside their comparators over a median of about 95 by 39 um (the farthest up to 84 um from the gate), with a median of 39 buffers behind the gate in release 1.1. One ICGx1 cannot reach 84 um within 150 ps without those chains.
     - medium
     - Each gate with more than 16 flops is cloned in the layout by flop group, each clone at its group's centre with the gate's inputs, so a line gate becomes three gates of about 13 flops.
     - The gate-to-register delay of every gate and clone at SS (``make checks-r12``), and sign-off's equivalence on the final netlist.
   * - G1
     - Release 1.2 draws 66.8 mW at 2.59% drop on VDD. Scaled to 1066.7 MHz with the macros' fixed 14.4 mW, that is 74.3 mW and 2.88%, and a power allowance of 5% more, 78 mW, would reach 3.02%, over the 3% limit. The worst drop lies at ``u_bank1.u_way3.u_macro``, where the worst paths start and where Vt swaps add leakage.
     - medium
     - The trial runs the IR drop check too. The grid is strengthened before the first build if the trial's drop, raised by 3%, exceeds 2.9%, and power at sign-off is held to 76.5 mW.
     - The trial's drop (2.84%) and the closer macro straps that it called for, in *Flurries-CDU specification*, section Power grid at 1066.7 MHz, and the IR drop and power of ``cdu_6400`` and ``cdu_eco_6400`` at sign-off, in *Runs*, section Release 1.3.
   * - G2
     - On release 1.2's base the flow's extraction reads up to 10.3 ps more hold slack at FF than sign-off at snoop and core port registers, against a routed repair margin of 5 ps. A port register left at +5 ps by the flow can read about -5 ps at sign-off on a new placement, and raising the margin alone costs about 28 port-fed hold cells a ps.
     - medium
     - The hold correlation check fails where the flow reads more than the routed margin above sign-off at an endpoint whose extracted slack lies within 10 ps of that margin, where the repair stops. The port registers' leaves stay 20 ps ahead of the mean, within the 46.9 ps port skew limit.
     - The hold correlation check with its margin (``make signoff-checks-cdu_6400``), the hold cells by class, and hold at FF at sign-off, in *Runs*, section Release 1.3.
   * - G3
     - The minimum of ``rst_mesh_n`` was 30 mesh cycles and 8 fabric cycles, whichever is longer, 32 ns at 0.9375 ns, and the testbench holds 30 mesh cycles (28.1 ns), or 32 in its combined reset (30.0 ns). Every mesh reset case of a 6400 configuration then ran below the minimum.
     - medium
     - The fabric part is derived again from the crossing's edges: 3 fabric cycles and 1 mesh cycle. The minimum is restated as 30 mesh cycles, and 3 fabric cycles plus 1 mesh cycle, whichever is longer, which the testbench's resets meet at both clocks.
     - *Flurries-CDU specification*, section Mesh reset minimum, and the reset runs of the testbench at 0.9375 ns in the sign-off of ``cdu_6400`` and ``cdu_eco_6400``.
   * - G4
     - The revision's rerouting took 5.5 ps from release 1.2's worst path (``u_bank1.last_way[0]`` to ``u_resolver.note_count[9]``), and its repair touches only the L2 connections. A base closed at +3 ps on that path would leave the revision at about -2.5 ps with no repair allowed.
     - medium
     - Every path of the base keeps at least +10 ps at SS at sign-off, and the revision's repair may size or buffer any failing endpoint within its 4% of instances, with the clock network held.
     - The base's setup slack at sign-off and the revision's sign-off with its instance count, in *Runs*, section Release 1.3.
   * - G5
     - The period arithmetic used 1.0714 ns where the limits and the SDC give 1.071 ns, and the figure for ``l2_req_ready`` on the revision was labelled 55%, where the revision keeps the L2 budget at 45%.
     - low
     - The losses are quoted against 1.071 ns (133.5 ps a register path, 73.4, 60.1 and 80.1 ps at the ports) and the L2 label is corrected.
     - *Flurries-CDU specification*, section Budgets at 0.9375 ns.
   * - K1
     - The plan said an ICGx1 meets the 60 ps clock slew limit below about 6 fF, ten flops. At SS the kit gives 45.6 ps at 2.88 fF and 85.9 ps at 5.76 fF, so the limit falls at about 3.9 fF, and ten scan flop clock pins (4.5 fF) give about 68 ps before any wire. Spare flops added to a leaf near the limit could pass 60 ps.
     - medium
     - The plan gives the SS figures (ICGx1 about 3.9 fF, ICGx4 about 11.5 fF). The spare flops hang on no gate but on free-running leaves, which the tree script sizes for their load at SS.
     - The project's clock slew check at every corner and mode on each release 1.4 layout (``make layout-checks-cdu_r14`` and the others).
   * - K2
     - The plan kept every ``spare_*`` cell from optimization and wanted the spare flops clocked and balanced by the tree. A kept flop stops the tree builder, so about 78 kept flops on free-running leaf nets would stop the base's tree stage, or be left unclocked.
     - medium
     - Only the spare gates, ties and tie nets are kept. The spare flops stay free through the tree and the repairs, and the spare check reads each flop's cell, tied data input, clock and chain.
     - The tree stage of release 1.4's base, and the spare check on each release 1.4 layout.
   * - K3
     - ``cdu_eco_r14_5600`` was planned with ``cdu.limits.toml`` alone, which judges the revision's snoop paths against 589 ps inside the block where the revision has 482 ps. A 500 ps snoop input path would pass it while breaking the revision's budget.
     - low
     - ``cdu_eco_r14_5600`` includes ``cdu_eco.limits.toml`` ahead of ``cdu.limits.toml``, as release 1.3's 933.3 MHz revision does.
     - The port budget items of ``cdu_eco_r14_5600`` at sign-off.
   * - K4
     - The spare check counts the spares of each cluster on each final layout. The qualification change takes a spare flop and gates for ``STATUS`` bit 15, so its clusters no longer hold a full set of tied spares, and the check would fail a correct layout.
     - low
     - On a layout after a metal-only change the check takes the change list, and holds that exactly the listed spares are connected and every other spare is still tied.
     - The spare check on ``cdu_metal_trial`` with ``eco/metal/changes.txt``, and its self-test with a list that names a spare the layout did not connect.
   * - D1
     - The plan compared release 1.5's north and south pins with release 1.4's base. The revision's 196 ``l2_*`` pins stand on the eastern quarter (x 252.8 to 337 um), where the base has them on the western quarter, so the check fails every one of them on ``cdu_eco_r15``, and on the base alone it leaves the revision's L2 pins compared with nothing while the ECO places them again by script.
     - high
     - The base's pins are compared with release 1.4's base and the revision's with release 1.4's revision (x, layer, shape, order), and the revision's ECO takes its L2 pin shapes from release 1.4's revision.
     - The project's pin check in the layout checks of ``cdu_r15`` and ``cdu_eco_r15``, and its self-test, which fails on a pin moved by one track.
   * - D2
     - The macro row's height was to be set from release 1.4's base's global route. The base's L2 bus runs west under bank 0's south band and the revision's east under bank 1's, and the revision cannot move a macro, so a row placed for the base alone could only be mended by building and signing off the base again.
     - high
     - Both of release 1.4's global routes are read, and for each band and stretch the larger demand counts. The revision's global route is run on the first release 1.5 base before that base goes on.
     - The band figures of both release 1.4 layouts in *Flurries-CDU specification*, section Derivative in a lower outline, the revision's global route on the first base in the record of the lower outline's first builds, and the band check on both release 1.5 layouts.
   * - D3
     - The plan said two spare clusters put 45 of release 1.4's 56 overflow tracks in one column. The record says 45 of 46 congested gcells lie there, that the reading rests on positions alone, and that the spare trial ended with 7 overflow tracks against 11 without spares. The column has no macro row, so the row's height cannot relieve it.
     - medium
     - The plan quotes the record, and the first build is read at global route with and without clusters at the L2 register band's west edge before the clusters are placed for good.
     - The two global routes of the first release 1.5 base, recorded with the lower outline's first builds, and the overflow target of at most 56 tracks.
   * - D4
     - The requirements ask for 6 to 1 at 50% starting utilization. Release 1.5 is 6.64 to 1, about 55.6% at the start and 62.2% placed, and the plan reused release 1.4's floorplan check, whose bars follow the 6 to 1 derivation.
     - low
     - The specification states that the outline is the top level's for the next die and replaces the derivation for release 1.5, and gives the floorplan check's bars for it.
     - The floorplan check with release 1.5's bars on each release 1.5 layout, and its self-test on a layout of another outline.
   * - W1
     - Bank 0, set 5, way 2 holds line A's tag with no bit after thread 0's commit, and the L1 keeps A in way 2. A write snoop for A and thread 1's load of A, which writes bits alone to way 2, are accepted in the same cycle. The entry is dead in S2, so way 2 is not read and the macro still shows an earlier read's word (line B). The load resolves with the snoop and adds thread 1's R bit, but the hit comes from line B's word, so the snoop is acked and the conflict is missed. The enable cannot see the load, which is held only in the core port register during S2.
     - high
     - The enable takes the S2 bits and the marks of the two request stages that S2 holds. Where a way was not read, S3 takes its hit from the line of the mark that resolves in S4 and its parity from a flag per entry, loaded with the parity injection at each tag write and never reset (384 flops). The interface states the one case that differs, an upset in the word of a dead entry that such a mark revives.
     - The locked testbench on the gated RTL and netlists (sign-off's bench stage). Bench case revive (a patch to a copy of the bench), seen to fail on an enable from the S2 bits alone, and bench case parity_flag, seen to fail on a flag written in every set or every way. The pipeline model with the gated read, its stored-tag invariant, and its self-test with the enable from the bits alone.
   * - W2
     - The read gate was to drive the macro's ``rclk`` pin in the place of its leaf. The pin is about 25 fF, and at SS an ICGx4 meets the 60 ps slew limit only up to about 11.5 fF, so all twelve read clock pins would fail the slew check. A buffer added later by the tree builder would have put the gate a stage earlier than the timing plan assumed.
     - high
     - Each read gate is followed by a leaf buffer (BUFx12f) beside the pin, and the gate takes the place of a branch buffer under its tap, so the macro's clock keeps the registers' depth. The enable is timed against the gate's clock pin, about 70 ps ahead of the registers'.
     - The project's clock slew check at every corner and mode on release 1.6's layouts, and the enable paths at placement and at sign-off.
   * - W3
     - The fallback filter stopped reads of live ways whose partial tag differed from the snoop's. A live entry with tag T and a bad stored word, snooped for line U of the same set with other low tag bits, is a hit and a parity abort in release 1.5 and an ack with the filter. After a mesh reset alone the partial tag flops clear while the macro keeps T and the L1 keeps the line, so a mark that writes bits alone revives the entry with a partial tag of 0, and a write snoop to T is filtered out in 15 cases of 16.
     - high
     - No partial tag. A read of a live way never stops, and any shortfall of the power goal is sought in the clock tree and register classes of the power report.
     - The locked testbench on the gated RTL and netlists, which must pass unchanged, and the pipeline model with the gated read.
   * - W4
     - The plan kept release 1.5's floorplan bars and left out the metal-only qualification, since the outline is the same. Release 1.6 is a new synthesis and placement, so its utilization and free tracks differ. Its 4.0% more cell area alone moves the placed utilization from 62.1% to about 64.4%, outside release 1.5's bar of 62.2% within 2 points.
     - medium
     - The floorplan check takes bars derived from release 1.6's synthesis, and the qualification is made again as ``cdu_metal_r16`` with ``base_layers``, ``pins`` and ``outline`` frozen.
     - The floorplan check with release 1.6's bars on each release 1.6 layout, and the sign-off of ``cdu_metal_r16``.
   * - W5
     - The power goals followed no single rule. 67.5 mW is 10.2% below release 1.5's 75.18 mW, and 61.0 mW is 9.9% below its 67.70 mW.
     - low
     - Both goals are 90% of release 1.5's power at the same clock, rounded down to 0.1 mW, which gives 67.6 mW at 1066.7 MHz and 60.9 mW at 933.3 MHz.
     - The locked goals on ``power_mw`` in ``cdu_r16.limits.toml`` and ``cdu_r16_5600.limits.toml``, held by the sign-off of all four release 1.6 configurations.

Three points were noted without a fault. The kit's behavioural model of the
macro does not compile and ORs each write into the old word, so the project
writes its own. The depth of the mark bypass follows from the mark path's
latency to the macro write port and is stated in *Flurries-CDU
specification*, section Bypasses. When both banks act on one thread in one
cycle, the outcome is stated in *Flurries-CDU interface*, section Both banks
updating one thread.

The review of the spare cells noted one more point without a fault. A late
fix that makes a short path can add no hold cell in metal alone, so spare
gates must serve as delay. The qualification needed them: through one spare
inverter, the path from ``l2_req_ready`` to the new register was 22 ps short
of hold at FF in the flow's extraction, and it now also passes the cluster's
XOR2 and OR2, each with its other input still tied low, and its buffer.

The review of the power recovery found no fault in the read clocks' power
(12 x 2 x 1.345 pJ x 1.0667 GHz = 34.4 mW, 30.1 mW at 933.3 MHz), in gating
on the S2 bits for commits, aborts and marks that write a tag in both banks
and for both threads, with a full directory and after reset, in scan shift,
where ``scan_en`` opens every gate, or in the revision's frozen clock tree,
which holds the gates because they are in the base. It noted one point
without a fault. Sign-off does not count each macro at its fixed 1.2 mW
alone, because its power by class takes the macro instances' power from
their view, 34.08 mW at 933.3 MHz in release 1.2 with the fixed 14.4 mW on
top, and the clock pins' activity, gating included, from the workload. The
saving therefore shows at sign-off, but it rests on the macro's
typical-only view and stays an estimate.
