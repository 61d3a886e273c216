Runs 44 to 47: the ECO's view of the nets that it changes
==========================================================

Run 39's setup at sign-off, +0.171 ns, came from one path, 0.14 ns under
every other endpoint and 4 ps under release 1.1's +0.175 ns. It runs from
lane 3's LUT read register ``lut_rdata[18]`` to ``s3_gain[13]``, and its
worst stage is a buffer that the ECO added::

  1  120.4193    0.7637    0.8540    3.3518 ^ g_lane[3].u_lut_port.lut_rdata[18]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
  1   95.7679    0.1809    0.5576    3.9094 ^ wire13029/X (sg13g2_buf_4)
  1   24.3064    0.0677    0.2609    4.1703 ^ wire13028/X (sg13g2_buf_4)
  2   86.9310    0.5534    0.4948    4.6651 ^ wire13833/X (sg13g2_buf_1)
  1   82.5496    0.1023    0.3501    5.0152 ^ wire9826/X (sg13g2_buf_8)

``wire13833`` is not in the detailed route's database. The ECO's long-wire
repair put it there, and its setup repair then ended at +0.322 ns in its
own view. The ECO read only the extracted wires of the detailed route, so
every repair command warned::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.

A net that the repair made had no wire in the ECO's view, and a net whose
pins it changed kept the wire that it had before. A probe on run 39's
detailed route showed both: after the long-wire repair, ``wire13028``
still drove its old 115 fF of wire and the new buffer's net had 11 fF of
pins and none of wire. The repair therefore sized the new buffer for no
wire, and the ECO's own ``set_dont_use`` list left ``sg13g2_buf_1`` free,
where the repair after placement bars it (``REPAIR_DONT_USE``).

Run 44: estimates under the extracted wires
-------------------------------------------

The fix estimates every net from its placement and then reads the
extracted wires over the estimates. The extracted wires replace the
estimate on every net (worst setup and hold in the probe were equal to
the picosecond), and a net that the repair changes is estimated again from
its new pins. In the same probe the new buffer's net then read 72 fF, and
``wire13028``'s own net 24 fF. The ECO's repair also takes no
``sg13g2_buf_1`` now.

The first version put the estimate ahead of incremental global routing,
and the ECO stopped in its long-wire repair::

  [ERROR EST-0104] inconsistent parasitics state

Probes showed that the estimate has to follow ``global_route
-start_incremental``, and that any edit of the database between the
estimate and the repair stops it the same way (here the SRAM clock tap
moves, done with ``dbITerm`` calls). The estimate now comes after the
trim and the tap moves, so the source nets of the moved taps keep the
extracted wire of the detailed route.

Run 44 was the ECO and the final stage of commit ``8cf6024`` on a copy of
run 39's build, at eight threads, with every earlier stage reused by its
key. Its clock trim and tap moves were run 39's, and the repair then found
5 setup endpoints (6 in run 39) and 274 hold endpoints (273)::

  [flow] final, scan_en and test_mode at 0: setup WNS 0.317 ns, TNS 0.0 ns, hold WNS 0.080 ns (fast), 0.250 ns (slow)
  [flow] final, scan_en and test_mode at 1: hold WNS 0.098 ns (fast), 0.269 ns (slow)
  [clock] PASS insertion 2.600 ns (cap 2.700) at g_lane\[2\].u_lane.s1_gray\[7\]$_DFF_P_/CLK, 6152 registers and 9 SRAM clock pins
  [clock] PASS register skew 0.461 ns (cap 0.600), earliest 2.140 ns at g_lane\[3\].u_lane.s9_product_low\[17\]$_DFF_P_/CLK

.. list-table::
   :header-rows: 1

   * - Final stage, extracted
     - Run 39
     - Run 44
   * - Setup, functional, slow
     - +0.171 ns
     - +0.317 ns
   * - Setup, free view, slow (not signed off)
     - -0.619 ns
     - -0.155 ns
   * - Hold, functional, fast
     - +0.065 ns
     - +0.080 ns
   * - Hold, shift, fast
     - +0.099 ns
     - +0.098 ns
   * - Hold buffers added by the ECO
     - 257
     - 259
   * - Cell area, utilization
     - 1,130,431 um2, 65.3%
     - 1,131,327 um2, 65.3%
   * - Clock report at slow, insertion and skew
     - 2.600 ns, 0.458 ns
     - 2.600 ns, 0.461 ns
   * - Clock report at fast, insertion and skew
     - 1.141 ns, 0.187 ns
     - 1.141 ns, 0.189 ns

The worst hold path of run 44 is a grid buffer input, from
``u_grid.buffer_data[112]`` through one ``sg13g2_mux2_1`` to
``u_grid.u_sram.u_macro_a/A_DIN[16]``, at +0.080 ns at the fast corner.
It was run 39's second worst at the same slack, so the change lifted the
LUT input of run 39 (+0.065 ns) and left this one as it was.
That SRAM's clock tap is one that the ECO moves (to
``clknet_4_6__leaf_clock_tap_west``), so the repair timed its clock on the
old extracted wire of that net, without the branch to the tap. Run 47
tested whether that is what the path lost.

Run 45: the builder's delay chains on smaller buffers
------------------------------------------------------

Run 45 was a probe on run 39's database after the tree and its repair,
with placement estimates at typical and OpenSTA's default activity, not
the workload's. Of the builder's 270 delay buffers, 108 drive only the
next one in their chain. With those 108 on ``sg13g2_buf_2`` in place of
``sg13g2_buf_8`` the chains' power fell from 3.52 mW to 2.77 mW, and the
162 chain ends moved by -11 to +66 ps (median -7 ps). The step saves about
0.75 mW of the 6.4 mW that the clock network's 15 mW target still needs,
so it was not taken into the flow.

Run 47: the moved taps' source nets on estimates
-------------------------------------------------

Run 47 repeated run 44 with one change: before the extracted wires were
read over the estimates, the ECO wrote a copy of each SPEF file without
the nets that the trim and the tap moves had edited, so that those nets
kept their placement estimate::

  [flow] eco: 6 nets edited by the trim and the tap moves, timed on their placement estimate
  [flow] final, scan_en and test_mode at 0: setup WNS 0.318 ns, TNS 0.0 ns, hold WNS 0.080 ns (fast), 0.249 ns (slow)
  [flow] final, scan_en and test_mode at 1: hold WNS 0.086 ns (fast), 0.267 ns (slow)

The worst hold path stayed the grid buffer input of run 44, to the
picosecond, and the shift view lost 12 ps. The stale wire of the tap's
source net is therefore not what costs this path its 20 ps against the
repair's 0.1 ns margin. Both of its clock branches run through tree nets
over 200 um (``sg13g2_buf_16`` drivers with the non-default rule), which
the ECO routes again after the repair has timed them, as it does the
trunk. That is the likely cause, as runs 41 to 43 found on the LUT
inputs, but it was not traced net by net here. The change was not taken
into the flow.
