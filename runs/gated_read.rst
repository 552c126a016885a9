Gated read, first builds
========================

Release 1.6's first base was built with release 1.5's settings on the
synthesis of the gated RTL (52,797 cells, 7,449.3 um2, 4.0% above release
1.5's), and read at the clock tree and at global route before the layout
went on. These builds decided the read gate's place in the tree and the L2
register band.

Workload reads
--------------

The workload run on the gated RTL (``make gate-read-share``, 4000 cycles at
0.9375 ns) counted the rising edges of each macro's ``rclk``:

.. list-table::
   :header-rows: 1

   * - Bank
     - Snoops in S2
     - Way reads
     - Left
     - Per way (ways 0 to 5)
   * - 0
     - 4,000
     - 772
     - 3.2%
     - 136, 111, 144, 139, 122, 120
   * - 1
     - 4,000
     - 752
     - 3.1%
     - 137, 121, 134, 126, 120, 114

The workload's snoops mostly meet entries whose bits were cleared by a
commit or an abort, so 96.8% of the way reads go. From the view's 1.345 pJ
an edge this leaves about 1.1 mW of the 34.4 mW of read clocks at 1066.7 MHz,
well past the 7.6 mW that the goal needs, so liveness alone was taken and no
change to the clock tree or register classes was sought.

Read gate in the tree
---------------------

The read gate was placed where a branch buffer stands, fed by its tap, with
a leaf beside the macro, so that the macro's clock keeps the registers'
depth. On the first tree the clock tree script reported:

.. code-block:: text

   read gates   12 cells, clock input arrival 270.5 to 280.4 ps, mean 274.4
   read leaves  12 cells, clock input arrival 297.3 to 311.8 ps, mean 304.7
   registers: 9793, arrival 321.2 to 365.3 ps, mean 346.0
   u_bank0.u_way0.u_macro/rclk: arrival 333.9 ps

The twelve ``rclk`` pins arrived at 326 to 347 ps, against release 1.5's
340 to 357 ps. Read with placement parasitics after the tree's repair, the
enable paths and the paths that the macro's clock moves were:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack at SS
   * - Snoop address register to a read gate's enable
     - +25.2 ps
   * - Macro read to ``s4_match`` and ``s4_bad``
     - +114.2 ps
   * - Read address to the macro
     - +426.7 ps

The enable path runs through the set selection of the bit rows and the
mark compares (about 740 ps of cells and wire) and has the gate's clock
about 70 ps ahead of the registers', so it keeps less margin than the
compare. A gate below a branch buffer, which was not built, would give the
enable a branch buffer's delay more and take about as much from the compare,
which had room, but would set the macro's clock a stage after the registers
and cost hold at its address pins. The branch-level place was kept.

L2 register band
----------------

With release 1.5's band (20 um about the centre line, the western 6 um at
half density during global placement) the first base's global route ended
with 272 tracks of overflow on 257 gcell edges, against release 1.5's 45.
The overflow lay in the south band from x 80 to 150 um, between the base's
L2 pins and the band, on the nets of the L2 pins and of the miss registers.
The placement showed why: 177 of the 243 L2 registers stood in the band's
eastern 8 um (x 172 to 180 um), where release 1.5's stood at x 156 to 168
um. Nets of the south band that crossed x = 140 um rose from 433 to 542.

Inside the band the registers are pulled west by the base's L2 pins and east
by the logic they feed, nearly alike, so the netlist's draw decides where
they pile. Release 1.5's first build put 93 of them in the west edge's first
um, and the edge limit that cleared it only moved the question to the other
edge. The band was therefore narrowed to 6 um about the centre line and held
at half density over its whole width (``L2_BAND_HALF_WIDTH=3``,
``L2_BAND_EDGE='6 50'``), which leaves the registers no more than 3 um from
the line and spreads them over at least 3.5 um.

.. list-table::
   :header-rows: 1

   * - Build
     - L2 registers (x, um)
     - Global route overflow
   * - Release 1.6, release 1.5's band
     - 156 to 180, 177 at 172 to 180
     - 272 tracks
   * - Release 1.6, 6 um band at half density
     - 159.5 to 170.2
     - 17 tracks on 17 gcell edges
   * - Release 1.5's netlist, 6 um band at half density
     - 163.1 to 170.2
     - 15 tracks on 15 gcell edges
   * - Release 1.5 as released
     - 148.7 to 169.1
     - 45 tracks on 44 gcell edges

The same setting on two netlists gave 17 and 15 tracks, so the figure no
longer rests on one placement's draw. The base went on with it, on release
1.5's tree (setup +4.8 ps after the global route's repair, then +29.8 ps in
the flow's extraction after detailed routing, with no violation).

The revision on this base, before the tree's change below, ended its first
global route with no overflow in any band, where release 1.5's had 23
tracks, and after its repair with 29 tracks (south band 9, middle 16, north
4), against release 1.5's 61. On the released base the two figures are 1
and 37 tracks (*Runs*, section Release 1.6), and the detailed router cleared
them. The map of the released revision's first route is
``doc/images/eco_r16_trial_congestion.png``.

Clock tree
----------

On the base with the 6 um band the project's clock checks failed on release
1.5's tree settings. The clock slew check read 20 gate clock pins over the
60 ps limit at SS (worst 66.9 ps), all under branch buffers already at their
largest size, and the clock tree check read the registers' arrivals spread
over 50.2 ps. The lines of the miss entries stood further apart than in
release 1.5, so their gates were cloned more (737 gates against 607), the
balance sized the late ones up to ICGx8DC, and a branch drove up to 11 of
them (``clock_branch_110``: 12 loads, 60.4 ps at its output). The registers
that arrived last were those lines, ten to a clone spread over up to 48 by
44 um.

Seven changes were tried at the tree stage, each read at the tree's estimate
(registers' arrival spread and clock pins over 60 ps at SS):

.. list-table::
   :header-rows: 1

   * - Tree
     - Gates
     - Spread
     - Pins over 60 ps
   * - Release 1.5's settings, 16 taps
     - 737
     - 50.8 ps
     - 45
   * - SLVT branch buffers
     - 737
     - 47.3 ps
     - 16
   * - 14 branches a tap in place of 10
     - 737
     - 58.3 ps
     - 10, at the taps
   * - Gate clones held within 25 um
     - 938
     - 54.5 ps
     - 9, at the taps
   * - A twin for each branch still over the limit after the balance
     - 737
     - 52.9 ps
     - none, but 54.6 ps of spread extracted
   * - The same, with a second balance
     - 737
     - 55.2 ps
     - 7, at the taps
   * - A twin for each gate still late at ICGx8DC, and a second balance
     - 906
     - 66.9 ps
     - 30
   * - 32 taps 10.5 um apart
     - 737
     - 42.1 ps
     - none

More branches or more gates loaded the taps in turn, and only more taps
halved the load at both levels. With 32 taps the extracted checks read a
spread of 44.8 ps, a mean arrival of 321.8 ps and 688 tree buffers at SS, and
the worst clock pin at 55.1 ps in the tree's estimate. The trunk gained a
level, which costs about 11 ps of mean arrival.

Qualification list
------------------

Release 1.5's change list named three nets by their synthesis names. On
release 1.6's base the net after ``l2_req_ready`` and the L2 output register
is again an OR2 (``_015953_``), and the data input of ``response_rdata[15]``'s
AO32 is a NAND2 (``_039195_``), now on the cell's A2 and A3 pins. No net is
low for word 12 alone, where release 1.5's synthesis had an OR3, so the
select is decoded from ``acc_addr[5:2]``'s outputs by three spare gates of
cluster c04. The change used 12 spares and touched 21 nets, and sign-off's
equivalence check proved the changed netlist against the qualification's RTL
before the release run.
