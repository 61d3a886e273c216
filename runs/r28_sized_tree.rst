Runs 28 to 30: the long-net drivers of the tree
===============================================

Run 25's ``sg13g2_buf_8`` tree cut the clock network from 28.96 to 20.00
mW, but its routed wires put the latest register at 2.814 ns and the
register skew at 0.628 ns at the slow corner, over the clock report's caps
of 2.7 and 0.6 ns. These runs find where the routed tree lost its time and
change the tree stage there.

Where run 25 lost its time
--------------------------

The clock path of run 25's latest register, traced on its global-route
database (the estimate of ``make clock-report-global``) and on its final
database with the clock report's extracted wires (capacitance times 1.12),
one corner loaded, arrival at each driver's output::

  driver                                   master          span   global   routed
  clkbuf_1_0__f_g_lane\[3\]...u_gate.gclk  sg13g2_buf_8     90 um  2.531    2.811
  clkbuf_0_g_lane\[3\]...u_gate.gclk       sg13g2_buf_8     72 um  2.401    2.681
  g_lane\[3\].u_lane.g_stage\[2\].u_gate   sg13g2_slgcp_1   24 um  2.243    2.521
  clkbuf_leaf_5_clock_tap_west             sg13g2_buf_8     68 um  2.047    2.316
  delaybuf_222_clk_pix                     sg13g2_buf_8    538 um  1.883    2.104
  clkbuf_4_2__f_clock_tap_west             sg13g2_buf_8    264 um  1.698    1.879
  delaybuf_247_clk_pix                     sg13g2_buf_8    515 um  1.521    1.650
  clkbuf_2_0_0_clock_tap_west              sg13g2_buf_8    305 um  1.336    1.435
  clkbuf_0_clock_tap_west                  sg13g2_buf_8    562 um  1.156    1.235
  clock_tap_west_buffer                    sg13g2_buf_16   104 um  0.996    1.062

The span is half the perimeter of the net's pin box. Each
``sg13g2_buf_8`` stage on a net of 260 to 560 um came out 0.02 to 0.05 ns
slower on the routed wires, and the path lost 0.28 ns in all; the short
nets below the gate lost nothing more. Over all registers, those of the
west tap moved by +0.118 ns on average against the global routes and
those of the east tap by +0.052 ns, and 293 registers, in lanes 0 and 3
and in the LUT channel, arrived after 2.7 ns.

The change (commit ``044bd09``)
-------------------------------

After the tree is built, every builder buffer (``clkbuf_*``,
``delaybuf_*``) whose net spans more than ``CTS_LONG_NET`` (200 um) takes
``sg13g2_buf_16``, and its net the trunk's rule of double width and
spacing. The early-leaf skew aim falls from 0.47 to 0.40 ns, since run
25's skew grew by 0.16 ns from the tree's estimate to the routed wires.

Runs
----

Run 28 copies run 19's detailed placement (run 25's too) and runs the tree,
its repair and global routing with the change but the skew aim still at
0.47 ns. Runs 29 and 30 are ``make signoff`` from clean clones, at the
pinned thread counts: run 29 of commit ``02feff3``, release 1.1's
``sg13g2_buf_16`` tree with the LUT channel trim in the tree stage, built
as the fall-back design, and run 30 of commit ``044bd09``. The power
column is ``make clock-power-global`` (OpenSTA at the clocks' own activity
on the global routes, which read run 19 a fifth over sign-off's figure).

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Drivers resized
     - Latest at the tree (ns)
     - Insertion, skew at global route, slow (ns)
     - Estimate (mW)
     - Setup, hold at global route (ns)
   * - 25
     - ``sg13g2_buf_8``, trim
     - --
     - 2.586
     - 2.648, 0.480
     - 24.8
     - +0.051, +0.043
   * - 28
     - as 25, long nets sized
     - 176
     - 2.486
     - 2.540, 0.483
     - 26.1
     - +0.098, +0.052
   * - 30
     - as 28, skew aim 0.40 ns
     - 176
     - 2.486
     - 2.538, 0.412
     - 26.8
     - +0.107, +0.051

Run 30's tree stage::

  [flow] 176 tree buffers on nets over 200 um resized to sg13g2_buf_16, their nets on double width and spacing
  [flow] lut_channel_clock: latest register 2.667 ns against 2.467 ns elsewhere, 2 delay buffers taken out, 14 kept
  [flow] 370 leaf buffers of sg13g2_buf_4 hold the register skew to 0.40 ns

Before routing run 30, its global-route arrivals were moved register by
register by what run 25's routed wires added to run 25's global-route
arrivals. That gave 2.638 ns of insertion and 0.530 ns of skew, within both
caps. The sized nets should lose less than run 25's did, so the figure is
meant as a bound, not a forecast.

Runs 29 and 30: clean builds
----------------------------

Both rebuilt everything from synthesis at the pinned thread counts (4, and
8 for detailed routing and the ECO), side by side on one machine, and
their placements equal run 19's. Run 30's ECO and tree notes::

  [flow] eco: LUT channel branch 2.560 ns against 2.600 ns elsewhere, 0 delay buffers taken out
  [flow] eco: 0 router violations, 1 antenna violations
  [flow] final, scan_en and test_mode at 0: setup WNS 0.171 ns, TNS 0.0 ns, hold WNS 0.065 ns (fast), 0.250 ns (slow)

``make clock-report`` on run 30's extracted wires::

  [clock] PASS insertion 2.600 ns (cap 2.700) at g_lane\[2\].u_lane.s1_gray\[7\]$_DFF_P_/CLK, 6152 registers and 9 SRAM clock pins
  [clock] PASS register skew 0.458 ns (cap 0.600), earliest 2.142 ns at g_lane\[3\].u_lane.s9_product_low\[17\]$_DFF_P_/CLK
  [clock] PASS insertion 1.141 ns (cap 2.700) at g_lane\[2\].u_lane.s1_gray\[7\]$_DFF_P_/CLK, 6152 registers and 9 SRAM clock pins
  [clock] PASS register skew 0.187 ns (cap 0.600), earliest 0.954 ns at g_lane\[5\].u_lane.s3_lo_left\[3\]$_DFF_P_/CLK

The routed tree came out 0.062 ns over the global routes' 2.538 ns, where
run 25's came out 0.166 ns over. All nine SRAM clocks lead their registers
by 0.506 to 0.668 ns at slow.

``make clock-power`` on run 30's sign-off power table::

  [power] early leaf delay          370       5371     0.417     0.352   0.00014     0.769     0.324
  [power] leaf driver              1153      28502     4.804     2.682   0.00090     7.487     5.328
  [power] tree builder delay        270       6891     2.524     0.969   0.00020     3.493     3.493
  [power] clock network            3849      83827    13.953     7.432   0.00231    21.387    17.631
  [power] FAIL: clock network 21.39 mW at typical (sign-off's power table), over the 15.0 mW target

Sign-off::

  run 29: SIGNOFF OPEN amaranth_dmr (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
  run 30: SIGNOFF FAIL amaranth_dmr (not signed off): 28 passed; failed: antenna; open: goals; not applicable: frozen, rebuilt, levels, record
  run 30: clknet_1_0__leaf_gated_clock_204 on Metal2 at g_lane[5].u_lane.s2_gray[6]$_DFF_P_/CLK (ratio 205.06, at most 200.00)

The antenna miss is the ECO's: it repaired once, routed again, and went
on with one violation that its own check had counted. Commit ``c16cbc7``
repairs in rounds (up to ``ANTENNA_ITERATIONS``) and stops the stage if a
violation is left. Every other check of both runs passed, and the project's
checks too (views, floorplan, clock report, scan shift, four-state check,
instance map, netlist comparison); ``make clock-power`` fails on its
target in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 18)
     - Run 25, in place
     - Run 29, clean
     - Run 30, clean
   * - Total power at typical, sign-off
     - 71.1 mW
     - 62.3 mW
     - 70.1 mW
     - 63.5 mW
   * - Clock network, sign-off's table
     - 28.96 mW (run 19)
     - 20.00 mW
     - 27.88 mW
     - 21.39 mW
   * - Insertion and skew at slow
     - 2.535, 0.324 ns
     - 2.814, 0.628 ns
     - 2.518, 0.459 ns
     - 2.600, 0.458 ns
   * - Insertion and skew at fast
     - 1.131, 0.154 ns
     - 1.190, 0.239 ns
     - 1.134, 0.218 ns
     - 1.141, 0.187 ns
   * - Setup at slow, hold at fast, functional
     - +0.175, +0.053 ns
     - +0.232, +0.040 ns
     - +0.235, +0.076 ns
     - +0.171, +0.065 ns
   * - Worst register clock slew at typical
     - 115 ps
     - --
     - 81 ps
     - 126 ps
   * - Cell area, utilization
     - 1,169,909 um2, 66.8%
     - 1,124,333 um2, 65.0%
     - 1,163,192 um2, 66.6%
     - 1,130,420 um2, 65.3%

Run 30's setup slack is 4 ps under release 1.1's. The ECO repairs setup
to its own margin on its extracted view, where run 30 started at 0.000 ns
(run 29 at -0.049 ns), and sign-off's figure after it depends on which
paths that repair reached. The loss was not traced further. Its hold at
fast, +0.065 ns, is over release 1.1's, and under the ECO's 0.1 ns aim,
as in every run since run 16.
