Runs 11 and 12: sign-off on the routed design
=============================================

Run 11 took RTL state ``65d47d6`` (three planes, four threads, eight for
detailed routing and the ECO) to a GDS with the fixes that run 10 called
for: trunk buffers named apart from their nets, wide clock nets split,
``sg13g2_buf_4`` skew buffers, ``sg13g2_buf_16`` SRAM clock taps, and an
ECO that repairs on extraction scaled to sign-off's RC corners and locks
the cells that it does not change.

Run 11
------

Global route ended with functional setup at +0.013 ns and fast hold at
+0.024 ns. Detailed routing left no router violation and no antenna
violation. On the extracted wires, scaled by 1.12, functional setup was
-0.892 ns before the ECO. The ECO resized 26 cells, added 10 buffers for
slew and capacitance and 115 for hold, and rerouted 332 nets::

  [flow] eco_before, scan_en and test_mode at 0: setup WNS -0.892 ns, TNS -9.4 ns, hold WNS -0.163 ns (fast), -0.009 ns (slow)
  [flow] eco: 582 nets changed, 332 routed nets taken up for routing again
  [flow] final, scan_en and test_mode at 0: setup WNS -0.259 ns, TNS -0.8 ns, hold WNS -0.023 ns (fast), 0.103 ns (slow)

``signoff run`` stopped when a build was started by mistake in the same
session and stopped with it, so DRC did not finish and the run was not
recorded. Every other check had reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, crossings, placement, macros, grid, antenna, power, ir,
       corners, constrained, exceptions, sdc
     - pass (IR drop against the 244 and 211 feed points of
       ``[power]``)
   * - slack
     - setup -0.259 ns at slow in both modes' functional paths (7
       endpoints, ``g_lane[4].u_lut_port.lut_rdata[17]`` to
       ``g_lane[4].u_lane.s3_gain[15]``), hold -0.023 ns at fast (2 scan
       inputs)
   * - clocks
     - 70 register clock pins over 150 ps at typical, worst 634 ps at
       ``g_lane[0].u_lane.s3_gray[9]``. Port register skew now passes.
   * - electrical
     - 5 DOUT pins of grid buffer B over the SRAM's 64 fF, worst 82 fF
   * - routing, lvs, parasitics
     - the trunk nets and the root net open at the trunk buffers, with
       Metal4 and Metal5 minimum-area faults there

The routing check passes on ``5_2_detail_route.odb`` of the same run, so
the opens come from the ECO, although it locked the trunk buffers. The
detailed router patched the trunk nets, which carry the double width and
spacing rule, in place. Run 12 takes the wires off every net with a
non-default rule in the ECO and routes them again from scratch, as the
first detailed route did, and raises the ECO's margins to 0.3 ns for setup
and 0.1 ns for hold.

Run 12
------

Run 12 is run 11's detailed route with the changed ECO. The ECO rerouted
788 nets, the trunk among them, with no router or antenna violation left::

  [flow] eco: 1488 nets changed, 788 routed nets taken up for routing again
  [flow] final, scan_en and test_mode at 0: setup WNS -0.254 ns, TNS -0.5 ns, hold WNS 0.065 ns (fast), 0.238 ns (slow)

In sign-off, routing, parasitics and hold now pass in both modes at every
corner. Static IR drop is 0.07% on VDD and 0.06% on VSS, fed at the 244 and
211 points where the chip's TopMetal2 straps cross the block's TopMetal1
straps. The routed IHP netlist gives the same output signatures as the
sky130 netlist and the RTL on all ten bench runs, and the scan shift passes
through every chain of the routed netlist.

Setup misses by 0.254 ns on 4 endpoints, the builder's write-data
registers in the LUT channel. Repair left a chain of ``sg13g2_buf_1``
fanout buffers, each driving about 100 fF, on the way::

     2   39.8019    0.2633    0.4946    2.7390 ^ u_builder.stage_valid[7]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     5   98.0308    0.6213    0.6270    3.3660 ^ fanout8835/X (sg13g2_buf_1)
     8  106.4293    0.6707    0.5886    4.2822 ^ fanout13733/X (sg13g2_buf_1)
     2  100.4777    0.6335    0.5422    6.1288 ^ wire13701/X (sg13g2_buf_1)

``make clock-report`` on the extracted routed wires shows the tree well
over its caps, where the placement estimate had it under them::

  [clock] FAIL insertion 3.554 ns (cap 2.700) at g_lane\[0\].u_lane.s5_gray\[5\]$_DFF_P_/CLK, 6152 registers and 9 SRAM clock pins
  [clock] FAIL register skew 1.396 ns (cap 0.600), earliest 2.157 ns at g_lane\[4\].u_lane.s9_product_low\[11\]$_DFF_P_/CLK
  [clock] FAIL register skew 0.796 ns (cap 0.600), earliest 0.990 ns at access_wdata\[15\]$_DFFE_PN0P_/CLK

Of the 176 registers later than 2.8 ns, nearly all are lane 0's, placed
from x = 31 to 1777 um across the south band, so the leaf wires of lane 0's
gated trees are long. The same wires give the 69 clock pins over 150 ps at
the typical corner. The SRAM leads stay within 0.52 to 0.76 ns. Keeping
each lane's pipeline together in placement is the next change.

A build started at two threads by mistake overwrote the checkpoints from
the floorplan to the repair after the tree, so the ECO, final and GDS
stages of run 12 were run by hand with the flow's own scripts and settings
on run 11's detailed route, which the four-thread run had made. ``make
route`` from a clean checkout has not yet repeated run 12 in one pass.
