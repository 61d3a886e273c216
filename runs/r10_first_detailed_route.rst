Run 10: skew buffers, the first detailed route and a first sign-off run
=======================================================================

This run took RTL state ``65d47d6`` (three planes, four threads, eight for
detailed routing) from the clock tree to a GDS for the first time. It was
then given to ``signoff run`` with every check but the bench, coverage and
mutants, to find every class of fault before the next run.

Register skew
-------------

``make clock-report`` on the tree of run 9 put the earliest registers
(builder, lanes 2 and 5) 0.63 ns ahead of the LUT channel, which carries
the balancing delay::

  [clock] PASS insertion 2.477 ns (cap 2.700) at g_lane\[0\].u_lane.s4_gain\[10\]$_DFF_P_/CLK, 6152 registers and 9 SRAM clock pins
  [clock] FAIL register skew 0.627 ns (cap 0.600), earliest 1.850 ns at u_builder.surface_rdata\[18\]$_DFF_P_/CLK

The tree builder balances each tree below a trunk tap on its own, so the
stage now puts a buffer in front of the registers of every leaf net with a
register more than 0.47 ns ahead of the latest one. 154 leaves took one::

  [clock] PASS register skew 0.504 ns (cap 0.600), earliest 1.973 ns at u_config_cdc.staging_plane_recip\[28\]$_DFFE_PN0P_/CLK
  [clock] PASS register skew 0.352 ns (cap 0.600), earliest 0.883 ns at g_lane\[5\].u_lane.s2_product_low\[14\]$_DFF_P_/CLK

Global route
------------

Functional setup on the global routes first fell to -0.405 ns. Hold repair
had put an ``sg13g2_dlygate4sd3_1`` at ``g_lane[4].u_lut_port.lut_rdata[21]``,
whose net feeds a scan input and a long functional wire, and the delay cell
drove that wire itself::

     1    0.275    1.737    1.806    4.715 ^ hold13314/X (sg13g2_dlygate4sd3_1)

A last round of slew, setup and hold repair after the hold repair's
incremental route now ends the stage at -0.063 ns functional setup and
+0.051 ns fast hold, with no overflow and no antenna violation. Detailed
routing then ran in 22 minutes on eight threads with no router violation,
and its antenna repair cleared the ten that its wires left.

ECO and first sign-off run
--------------------------

The first ECO stage extracted the wires in its own session and stopped,
because extraction rewrites the wires in a form that the detailed router
refuses::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(605.62, 1013.17) end=(606.72, 1011.36), layer Metal2 on net net11610

With extraction in a session of its own, the ECO took functional setup
from -0.552 ns to +0.076 ns in its own view with 14 cells resized, and hold
from -0.216 ns to +0.017 ns. The stage then stopped on the flow's check for
names that match nothing, because the SPEF's node names of the trunk nets
(``clock_trunk_0:43``) read as pins of the trunk buffers, which had the same
names. Its database was filled, streamed and run through sign-off by hand.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
     - Fix for the next run
   * - rtl, structure, crossings, equiv, gatesim, power, ir
     - did not run
     - Yosys refused the netlist: cell ``clock_trunk_0`` and a net of that
       name
     - trunk buffers named ``clock_trunk_buffer_N``
   * - parasitics
     - 5 nets partial
     - the same names in the SPEF
     - the same
   * - routing, lvs, drc
     - 4 trunk nets and the root net open, 5 Metal5 minimum-area faults at
       the trunk buffers (KLayout's M5.d, nothing else in 33 minutes)
     - the ECO's legalization moved the trunk buffers and rerouted their
       nets. The routing check passes on the database before the ECO.
     - the ECO now locks every unchanged cell while it legalizes
   * - slack
     - setup -0.371 ns at slow, 22 endpoints
     - sign-off scales the nominal extraction by 1.12 at the slow corner
     - the ECO, the final stage and the clock report scale it too
   * - electrical
     - 3 fanouts of 16, 9 SRAM outputs over 64 fF, 1 SRAM clock at 0.64 ns
     - tree buffers at the roots of gated trees, long DOUT wires, an
       ``sg13g2_buf_8`` tap
     - wide clock nets split, repair of slew and capacitance in the ECO,
       ``sg13g2_buf_16`` taps
   * - clocks
     - 118 clock pins over 150 ps at typical, port register skew 0.77 ns
     - ``sg13g2_buf_2`` skew buffers, a scan-chain end in lane 0's late
       gated tree
     - ``sg13g2_buf_4`` skew buffers; the chain end is open
   * - lock, design, size, placement, macros, grid, antenna, corners,
       constrained, exceptions, sdc
     - pass
     -
     -

The bench, coverage and mutants were not part of this run.
