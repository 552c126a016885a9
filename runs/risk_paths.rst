Worst paths of the named risks
==============================

The worst setup path of the frozen design at sign-off runs from
``scan_in[11]`` into a scan input, so sign-off's figures do not show the
margin on the paths that the specification names as hard. These paths were
timed on the routed layout of commit cbc607a, the layout signed off in the
whole run of *Runs*, section Sign-off at RTL freeze. Its DEF still has the
checksum that sign-off recorded for its input, and the database read here was
written with it. ``make risk-paths`` reads that database with sign-off's
slow-corner parasitics of the same run, and times it at SS with the
functional constraints (``scan_en`` held at 0) and propagated clocks.

The layout tool's worst setup slack in that session is +70.3 ps, against
sign-off's 0.070301 ns on the same path, so the two agree to within 0.1 ps.

Each risk is found by register and port names. The tag compare registers are
the S4 match and parity flags of both banks, and the MSHR hits are the S3
match flags of the entries. The resolver's loop is taken from and to the
thread state, possible-cycle and abort cause registers.

.. list-table::
   :header-rows: 1

   * - Risk
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Data arrival (ps)
   * - Macro read to tag compare
     - ``u_bank1.u_way0.u_macro/rdata_out[1]``
     - ``u_bank1.s4_match[0]``
     - +155.4
     - 1459.3
   * - Snoop address through the MSHR entry compare
     - ``u_snoop_if.s1_mshr_addr[4]``
     - ``u_mshr.s3_match[19]``
     - +108.3
     - 1500.7
   * - Resolver state loop
     - ``u_resolver.state[3]``
     - ``u_resolver.state[0]``
     - +205.1
     - 1396.4
   * - Response register to pin
     - ``u_snoop_if.snp_rsp_valid[0]``
     - ``snp0_rsp_valid``
     - +225.8
     - 921.7
   * - L2 pin to register
     - ``l2_req_ready``
     - ``u_l2_if.out_data_q[35]``
     - +97.6
     - 1480.3
   * - L2 register to pin
     - ``u_l2_if.out_data_q[40]``
     - ``l2_req_data[40]``
     - +214.6
     - 932.9

Data arrival counts from the launching edge at the clock port, so it
includes the clock tree's insertion delay of about 640 ps, or the input delay
for a port. The smallest margin among the risks, 97.6 ps on the L2 ready
input, is 27 ps more than the block's worst path.

Macro read
----------

The macro's read data leaves 240 ps after its clock pin, the typical view's
218 ps with its 10% derate, as the specification's budget assumed. The
path then runs through the parity tree of the word, whose XORs synthesis
mapped to the sum outputs of full adders, into the match flag::

  662.8 ^ u_bank1.u_way0.u_macro/rclk (fakeregfile_32x46)
  902.6 v u_bank1.u_way0.u_macro/rdata_out[1] (fakeregfile_32x46)
  994.0 v _054117_/SN (FAx1_ASAP7_75t_R)
  1382.4 v _077331_/SN (FAx1_ASAP7_75t_R)
  1459.3 ^ u_bank1.s4_match[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  155.4   slack (MET)

These figures rest on the macro's typical-only view and are estimates.

Snoop address
-------------

The second copy of the snoop address reaches 52 entries through two buffers
of fanout 29 and 26, and entry 19's line compare and its OR tree take the
rest::

  796.8 ^ u_snoop_if.s1_mshr_addr[4]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
  1009.3 v rebuffer1888/Y (BUFx5_ASAP7_75t_L)
  1074.6 v _057565_/Y (AO32x1_ASAP7_75t_R)
  1351.4 v _083084_/Y (OR5x1_ASAP7_75t_SL)
  1500.7 ^ u_mshr.s3_match[19]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
  108.3   slack (MET)

Resolver state
--------------

The loop from thread 1's state back to thread 0's passes 28 cells, all but
one of them SLVT, in 667 ps after the register's output::

  729.4 ^ u_resolver.state[3]$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_R)
  1071.6 v _081686_/Y (AO32x2_ASAP7_75t_SL)
  1396.4 ^ u_resolver.state[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
  205.1   slack (MET)

Ports
-----

Both output paths end in a hold buffer at the pin, whose output slew is about
200 ps at the 8 fF load. The L2 input path is the ready exception of the
specification, where ``l2_req_ready`` drives the load enables of the request
output registers through a buffer of fanout 42::

  921.7 ^ snp0_rsp_valid (out)                      slack 225.8
  932.9 ^ l2_req_data[40] (out)                     slack 214.6
  1134.3 v input external delay (l2_req_ready)
  1323.0 v rebuffer4543/Y (BUFx4_ASAP7_75t_R)
  1480.3 v u_l2_if.out_data_q[35]$_DFFE_PP_/D       slack 97.6

In the revision the snoop share outside the block rises from 45% to 55%,
which takes 107.1 ps from the response path. On this wiring about 119 ps
would remain, but the revision's own layout and constraints decide it.

Not checked
-----------

Only setup at the slow corner in function was timed. Hold at the fast corner,
scan shift and the revision were not, and the snoop input pins to their
first registers were not reported apart from the other ports.
