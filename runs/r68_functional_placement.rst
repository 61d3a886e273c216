Runs 68 to 70: placement timed in the functional view
=====================================================

Run 65 missed setup on lane 5's multiply after the ECO, and its placement
by unit showed lanes 4 and 5 each in two parts far apart (record of runs
61 to 67). The placement was poor from the start. After global placement
the functional view read -5.263 ns on that multiply, where run 60, with
the RTL before the pixel reset span, read +0.723 ns::

  run 60  [flow] global_place, scan_en and test_mode at 0: setup WNS 0.723 ns, TNS 0.0 ns, hold WNS -0.245 ns (fast), -0.574 ns (slow)
  run 65  [flow] global_place, scan_en and test_mode at 0: setup WNS -5.263 ns, TNS -106.4 ns, hold WNS -0.244 ns (fast), -0.572 ns (slow)

In run 65 the register ``g_lane[5].u_lane.s9_product_low[14]`` drove
327 fF of estimated wire into a carry chain whose other end lay in the
lane's other part. OpenROAD's timing-driven placement weights the nets
of its worst paths against the worst slack. The flow leaves ``scan_en``
free so that shift paths get hold repair, and before repair its net is
unbuffered, so the stage reports timed it at -67.9 ns (run 65) and
-74.0 ns (run 60). Against that slack the lanes' paths, a few ns short,
get little weight, and whether they come out well is left to the rest of
the placement. Run 60's did and run 65's, after a change of two
flip-flops in the netlist, did not. The placer's own net weights were not
read, so this cause rests on the reports and on run 68 below.

Commit ``b28e4c1`` holds ``scan_en`` at 0 by case analysis for the
timing-driven global placement and releases it afterwards.

Run 68: probe
-------------

Run 68 ran the flow of ``b28e4c1`` from run 65's floorplan. Global
placement, its repair, the tree and the global routes ran through make at
the pinned thread counts. The detailed route, the ECO and the final stage
ran from the same scripts by hand, since a parallel make of the tree
stage's power estimate at two threads had written over the placement
databases that those stages do not read. Its figures are those of the
clean runs 69 and 70, which repeated it line for line.

.. list-table:: Functional setup at the slow corner, scan_en and test_mode at 0
   :header-rows: 1

   * - Stage
     - Run 60
     - Run 65
     - Run 68
   * - global placement
     - +0.723 ns
     - -5.263 ns
     - -7.441 ns
   * - repair after placement
     - +0.726 ns
     - -0.135 ns
     - +1.138 ns
   * - detailed placement
     - +0.608 ns
     - -0.246 ns
     - +1.096 ns
   * - tree and its repair
     - +0.330 ns
     - +0.061 ns
     - +0.728 ns
   * - global routes, after repair
     - +0.182 ns
     - +0.084 ns
     - +0.119 ns
   * - extracted, before the ECO
     - -0.255 ns
     - -0.967 ns
     - -0.217 ns
   * - final stage
     - +0.386 ns
     - -1.832 ns
     - +0.356 ns

Run 68's -7.441 ns after global placement ends at SRAM enables
(``A_MEN`` of the LUTs and the surface store), each still driven by a
minimum-size gate at a 10 ns slew. The repair that follows sizes them,
and TNS is -20.9 ns against run 65's -106.4 ns. The first pass on the
global routes read -2.313 ns with -3.5 ns of TNS (run 65: -1.867 ns and
-85.3 ns). The ECO took out no chain of buffers, since its repair built
none.

Sign-off's slack and power checks on run 68's final stage (``signoff run
--only slack,power``) gave::

  setup/func/slow_1p08V_125C pass 0.35623 ns (at least 0), u_builder.weight_multiply[7]$_DFFE_PN0P_/Q to u_builder.product_low[73]$_DFF_PN0_/D
  setup/shift/slow_1p08V_125C pass 0.48301 ns (at least 0), rst_pix_n to ctl_lut_wdata[82]$_SDFFCE_PP0P_/D
  fail pending/*: nothing fails under the pending row amaranth_dmr:slack: remove the row
  figures: power_mw=62.441 period_ns=8.51 setup_slack_ns=0.35623 hold_slack_ns=0.080687

The only failure is the open list's row for the setup miss, which sign-off
asks to remove once nothing fails under it.

Run 69 was ``make signoff`` of a clean clone of ``b28e4c1``. It repeated
run 68 exactly up to the detailed route and was stopped in the ECO,
because its open list still held that row. Commit ``07a20ef`` takes the
row out.

Run 70: sign-off
----------------

Run 70 was ``make signoff`` of a clean clone of ``07a20ef`` at the
pinned thread counts. Its checkout was not moved or edited while it ran,
other than the run's own write of ``runs/signoff.csv``. Every
stage repeated run 68 line for line, and sign-off passed::

  SIGNOFF PASS amaranth_dmr: 30 passed; not applicable: frozen, rebuilt, levels, record
  setup/func/slow_1p08V_125C pass 0.35623 ns (at least 0), u_builder.weight_multiply[7]$_DFFE_PN0P_/Q to u_builder.product_low[73]$_DFF_PN0_/D
  setup/shift/slow_1p08V_125C pass 0.48301 ns (at least 0), rst_pix_n to ctl_lut_wdata[82]$_SDFFCE_PP0P_/D
  hold/func/fast_1p32V_m40C pass 0.080687 ns (at least 0), px_in_data[34] to beat_data[34]$_DFFE_PP_/D

Every project step passed but ``make clock-power``, the listed miss: the
views and their check, the feed points, the floorplan and scan check
(75 checks), the clock report (insertion 2.645 ns and skew 0.437 ns at
slow, 1.187 ns and 0.200 ns at fast, every SRAM clock 0.577 to 0.657 ns
ahead of its registers), the scan shift and its self-test, the four-state
check, the surface enable check, the instance map, the sky130 timing
estimate (+2.334 ns) and the netlist comparison (12 runs equal).
The sky130 reference passed its 12 checks, and ``make signoff`` ended
with make's status 2, on ``make clock-power`` alone. Sign-off's record
check does not apply to a run that writes the record, so the figures of
``runs/signoff.csv`` are run 70's. The run took 131 minutes, with a CI
trial and run 68's sign-off checks beside it for part of the time.

Clock power
-----------

Run 65's clock network drew 23.79 mW, 2.95 mW over run 60, and its
block 67.8 mW, 4.9 mW over run 60. The netlist had only two more
flip-flops, so the layout accounts for it. The classes of ``make
clock-power`` and the routed length of the nets that each class drives
(``make clock-wire`` on each run's final database) compare as follows.

.. list-table:: Clock network at typical on sign-off's power table
   :header-rows: 1

   * - Class
     - Run 60
     - Run 65
     - Run 70
   * - leaf drivers and early leaves' delay buffers
     - 1,521 cells, 8.53 mW, 128.5 mm
     - 1,582 cells, 10.29 mW, 176.6 mm
     - 1,461 cells, 7.57 mW, 130.4 mm
   * - tree builder's balancing delay buffers
     - 262 cells, 3.25 mW, 15.6 mm
     - 327 cells, 4.04 mW, 19.0 mm
     - 291 cells, 3.67 mW, 18.6 mm
   * - clock gate copies
     - 340 cells, 1.03 mW
     - 375 cells, 1.14 mW
     - 294 cells, 0.88 mW
   * - dummy-load inverters
     - 656 cells, 0.68 mW
     - 718 cells, 0.83 mW
     - 647 cells, 0.63 mW
   * - tree levels 1 to 6, trunk and root
     - 694 cells, 6.80 mW
     - 672 cells, 6.91 mW
     - 1,036 cells, 7.74 mW
   * - clock network
     - 3,560 cells, 20.84 mW, 35.2 pF of wire
     - 3,761 cells, 23.79 mW, 46.6 pF of wire
     - 3,816 cells, 21.07 mW, 37.5 pF of wire

The rise of run 65 is in the leaves. Each leaf drove about four registers
in both runs, but run 65's leaf nets were 112 um long on average against
84 um in run 60, so the registers of each gated group lay further apart.
That took 111 more leaf drivers, 65 more balancing delay buffers and 35
more gate copies, which hold each gated group within 300 um, and 11.4 pF
more clock wire. The same spread placement missed setup on the lanes, and
the functional placement timing of ``b28e4c1`` brings both back.

Run 70's clock network draws 21.07 mW and the block 62.44 mW, under
release 1.2's listed 21.39 mW and 63.6 mW, though 0.23 mW over run 60's
clock network. Its leaf nets are 89 um long on average and it has 294 gate
copies. Its tree has more buffers than run 60's, 476 at the second level
against 101, and 475 leaves on ``sg13g2_buf_4`` to hold the register skew
against 75. The cause of those two changes was not traced.

Each lane still lies in two parts, one west of the middle and one toward
the east edge, with the builder between them, as in runs 60 and 65. The
lanes' multiplies now meet setup, but the lanes are not placed compactly
by their LUTs.

.. image:: r70_by_unit.png
   :width: 600
   :alt: Placement by unit of run 70, with each lane in a western and an eastern part
