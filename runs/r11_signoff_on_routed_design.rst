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
