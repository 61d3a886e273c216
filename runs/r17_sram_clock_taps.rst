Runs 17 and 18: the SRAM clock taps move with the trim
=======================================================

Run 16 met both caps of the clock report but left the six LUT SRAM clocks
0.242 to 0.319 ns ahead of the registers around them at the slow corner,
against the planned 0.6 +- 0.2 ns. Its ECO had taken three delay buffers
(0.25 ns) off the LUT channel's clock branch, which moved the channel's
295 registers earlier, while the tree stage had fed the LUT SRAM clock
taps from nets of the west and east trees, which the trim did not touch.

Run 17
------

Commit ``cbfe7dd`` adds one step to the ECO. Before the trim it notes, for
each SRAM clock tap, the registers within ``CTS_MACRO_REACH`` (150 um) of
the pin, as the clock report takes them, and the tap's source path up the
tree with the arrival at each driver. After the trim it subtracts the
trimmed delay from the branch's registers among them and moves the tap
buffer's input up its path to the net that brings the lead nearest to
0.6 ns. It never moves a tap down, onto the trimmed chain or onto a net
with more than five loads, and the buffer stays where it is.

Run 17 is ``make route BUILD_DIR=build/amaranth_dmr_e`` with the files of
that commit, on a copy of run 16's build. The stages up to the detailed
route kept run 16's databases, since their keys did not change; the ECO,
final and GDS stages ran again. The ECO's own figures, on run 16's
extracted wires::

  [flow] eco: LUT channel branch 2.792 ns against 2.544 ns elsewhere, 3 delay buffers taken out
  [flow] eco: u_grid.u_sram.u_macro_b/A_CLK 0.663 ns ahead of its registers, tapped from clknet_4_15__leaf_clock_tap_west for 0.663 ns
  [flow] eco: u_grid.u_sram.u_macro_a/A_CLK 0.677 ns ahead of its registers, tapped from clknet_4_6__leaf_clock_tap_west for 0.677 ns
  [flow] eco: u_builder.u_sram.u_macro/A_CLK 0.559 ns ahead of its registers, tapped from clknet_leaf_21_clock_tap_east for 0.559 ns
  [flow] eco: g_lane\[5\].u_lut_port.u_sram.u_macro/A_CLK 0.324 ns ahead of its registers, tapped from clknet_leaf_1_clock_tap_east for 0.657 ns
  [flow] eco: g_lane\[4\].u_lut_port.u_sram.u_macro/A_CLK 0.289 ns ahead of its registers, tapped from clknet_leaf_58_clock_tap_west for 0.608 ns
  [flow] eco: g_lane\[3\].u_lut_port.u_sram.u_macro/A_CLK 0.313 ns ahead of its registers, tapped from clknet_leaf_70_clock_tap_west for 0.538 ns
  [flow] eco: g_lane\[2\].u_lut_port.u_sram.u_macro/A_CLK 0.248 ns ahead of its registers, tapped from clknet_leaf_1_clock_tap_east for 0.580 ns
  [flow] eco: g_lane\[1\].u_lut_port.u_sram.u_macro/A_CLK 0.324 ns ahead of its registers, tapped from delaynet_181_clk_pix for 0.621 ns
  [flow] eco: g_lane\[0\].u_lut_port.u_sram.u_macro/A_CLK 0.257 ns ahead of its registers, tapped from delaynet_210_clk_pix for 0.614 ns
  [flow] eco: 696 nets changed, 372 routed nets taken up for routing again
  [flow] eco: 0 router violations, 0 antenna violations

The leads that the ECO read before the trim lie within 6 ps of those that
the clock report gave on run 16. ``make clock-report`` on run 17's routed
and extracted wires (slow corner)::

  [clock] PASS insertion 2.535 ns (cap 2.700) at g_lane\[3\].u_lane.s2_product_high\[6\]$_DFF_P_/CLK, 6152 registers and 9 SRAM clock pins
  [clock] PASS register skew 0.324 ns (cap 0.600), earliest 2.211 ns at u_builder.blend_c\[5\]$_DFF_PN0_/CLK
  [clock] PASS g_lane\[4\].u_lut_port.u_sram.u_macro/A_CLK at 1.866 ns, 0.577 ns ahead of its registers (plan 0.60 +- 0.20)
  [clock] PASS g_lane\[1\].u_lut_port.u_sram.u_macro/A_CLK at 1.864 ns, 0.581 ns ahead of its registers (plan 0.60 +- 0.20)
  [clock] PASS g_lane\[0\].u_lut_port.u_sram.u_macro/A_CLK at 1.866 ns, 0.588 ns ahead of its registers (plan 0.60 +- 0.20)
  [clock] PASS g_lane\[2\].u_lut_port.u_sram.u_macro/A_CLK at 1.951 ns, 0.522 ns ahead of its registers (plan 0.60 +- 0.20)
  [clock] PASS g_lane\[5\].u_lut_port.u_sram.u_macro/A_CLK at 1.874 ns, 0.600 ns ahead of its registers (plan 0.60 +- 0.20)
  [clock] PASS g_lane\[3\].u_lut_port.u_sram.u_macro/A_CLK at 1.949 ns, 0.505 ns ahead of its registers (plan 0.60 +- 0.20)
  [clock] PASS at the slow corner

The grid buffer and surface store clocks kept 0.561 to 0.679 ns, and the
fast corner gave insertion 1.131 ns and skew 0.154 ns, as in run 16.

``signoff run signoff/amaranth_dmr.toml --only slack,clocks,electrical``
on run 17's database passed all three checks (39, 16 and 19 items).
Setup was +0.175 ns in the functional mode at slow (+0.179 ns in run 16).
Hold fell from +0.090 to +0.053 ns, at the fast corner in the functional
mode, and the worst path is now one into a LUT SRAM::

  ctl_lut_wdata[95]$_DFFE_PN0P_/CLK  0.9989  (LUT channel branch)
  g_lane[0].u_lut_port.u_sram.u_macro/A_DIN[31]  1.2913  data arrival time
  g_lane[0].u_lut_port.u_sram.u_macro/A_CLK  0.8455  (moved tap)
  0.3531  library hold time
  0.0527  slack (MET)

At the fast corner the channel's branch runs through twelve delay buffers
of 0.04 ns each, so the lead there is only 0.15 ns, and the SRAM's hold
time is 0.35 ns. The ECO repairs hold with a margin of 0.1 ns
(``ECO_HOLD_MARGIN``), yet the routed wires give 0.053 ns. A probe ran the
ECO's steps up to the tap move on run 18's detailed route and its
extracted wires, and read this path at the fast corner before any repair:

.. list-table::
   :header-rows: 1

   * - Point
     - ECO, before repair
     - Sign-off
   * - Launch clock at ``ctl_lut_wdata[95]``
     - 0.997 ns
     - 0.999 ns
   * - Clock to output of ``ctl_lut_wdata[95]``
     - 0.252 ns
     - 0.209 ns
   * - Data at ``A_DIN[31]``
     - 1.347 ns
     - 1.291 ns
   * - SRAM clock at ``A_CLK``
     - 0.831 ns
     - 0.846 ns
   * - Hold slack
     - +0.126 ns
     - +0.053 ns

The moved tap accounts for 14 ps of the difference: its new source net is
timed without its wire until it is routed. The other 55 ps are in the data
path. For LUT 3's input of the same bit, the ECO's hold repair put a delay cell
between the register's output net and the ``sg13g2_buf_2`` that drives
LUT 3's input, and on the rerouted net the register's clock-to-output
delay came out 43 ps shorter.
Why the repair left this endpoint below its own margin was not found. Hold
is met at every corner in both modes, so nothing was changed for it.

Run 18
------

Run 18 is ``make signoff`` in a fresh clone of commit ``cbfe7dd``, with an
empty build folder and the default thread counts (4, and 8 for detailed
routing and the ECO). It took 122 minutes. Every stage key up to the
detailed route equalled run 16's, and the global-route figures came out
the same to the last digit::

  [flow] global_route, scan_en and test_mode at 0: setup WNS 0.092 ns, TNS 0.0 ns, hold WNS 0.051 ns (fast), 0.104 ns (slow)

The ECO then printed the same lines as run 17, and every figure below
equals run 17's.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make route``
     - GDS; 0 router and 0 antenna violations after the ECO
   * - ``make views``, ``make check-views``
     - PASS
   * - ``make power-sources-check``, ``make check-floorplan``
     - PASS (75 checks)
   * - ``make time-sky130``
     - PASS, setup WNS +2.071 ns at 85 MHz
   * - ``make clock-report``
     - PASS at both corners: insertion 2.535 and 1.131 ns, skew 0.324 and
       0.154 ns, the nine SRAM clocks 0.505 to 0.679 ns ahead of their
       registers at slow
   * - ``make scan-shift``, ``make scan-shift-selftest``, ``make xcheck``,
       ``make check-instance-map``
     - PASS
   * - ``make compare-netlists`` on the routed netlist
     - PASS, 10 runs equal on the routed IHP, sky130 and RTL netlists
   * - ``signoff run signoff/amaranth_dmr.toml --record``
     - SIGNOFF PASS, 29 checks passed; lock, frozen, rebuilt, levels and
       record not applicable
   * - ``signoff run signoff/amaranth_dmr_sky130.toml --only ...``
     - 11 checks passed, lock not applicable, the rest not run by design

Lock was not applicable because the clone had no locked originals beside it
to compare with. The same clone was then moved to where it has them, and
``signoff run signoff/amaranth_dmr.toml --release`` on the same build gave::

  SIGNOFF PASS amaranth_dmr: 31 passed; not applicable: frozen, rebuilt, levels

Its lock and record checks passed, the record with all 17 figures within
2% of ``runs/signoff.csv``. The sky130 reference's lock check, run alone in
the moved clone (``--only lock``), passed too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 18
   * - Functional setup at slow, sign-off
     - +0.179 ns
     - +0.175 ns
   * - Hold, worst over modes and corners
     - +0.090 ns
     - +0.053 ns
   * - LUT SRAM clock lead at slow, clock report
     - 0.242 to 0.319 ns
     - 0.505 to 0.600 ns
   * - Insertion and skew at slow, clock report
     - 2.535 and 0.324 ns
     - 2.535 and 0.324 ns
   * - Power on the workload run at typical
     - 71.1 mW
     - 71.1 mW
   * - Cell area
     - 1,170,638 um2
     - 1,169,909 um2
