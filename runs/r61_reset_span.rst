Runs 61 to 67: the pixel reset span
===================================

A commit whose acknowledge met a short pixel reset could be lost while
STATUS read clear (design review, row M8). The configuration crossing took
the pixel reset two pixel edges after the pin, from ``u_store_reset``,
while the ring side learned of the reset from a synchronizer that the pin
cleared and released. Commit ``ef4d6f7`` gives the ring side a view of the
pixel reset that lasts until the later reset ends (``u_reset_span``), and
voids both acknowledges while it lasts. The bench's ``pixel_reset`` run
gained a sweep of 176 commits with reset pulses of 5 ns to two pixel
cycles around the acknowledge. It fails on RTL ``8771e7e`` at case 81
(STATUS 0, frame on CONTROL's reset value) and passes on ``ef4d6f7``, where
152 commits are served again after the reset and 24, acknowledged before
the ring side saw it, are reported in ``config_lost``.

Run 61: the shift mode's reset bypass
-------------------------------------

Run 61 was ``make signoff`` of a clean clone of ``ef4d6f7`` on run 60's
flow. The functional view met setup after the tree and on the global
routes, but the detailed route's gate stopped the run on the shift mode::

  [flow] cts_repair, scan_en and test_mode at 0: setup WNS 0.061 ns, TNS 0.0 ns, hold WNS 0.045 ns (fast), 0.162 ns (slow)
  [flow] detail_route_start, scan_en and test_mode at 0: setup WNS 0.084 ns, TNS 0.0 ns, hold WNS 0.053 ns (fast), 0.200 ns (slow)
  [flow] shift mode in its own session: setup WNS -0.108 ns, TNS -1.8 ns, hold WNS 0.056 ns (fast), 0.228 ns (slow)

Every failing path ran from ``rst_pix_n`` through the test-mode reset mux
to the builder, which the shift mode bounds at 8 ns. Behind the mux the
store reset crossed the core through nine ``sg13g2_buf_1`` in a row, each
0.48 to 0.79 ns::

  rst_pix_n  input15919 (buf_4) and six wire buffers       1.238
  _196743_ .. _196749_ (test-mode reset mux)                2.040
  place13593 (buf_2), place13592 .. place13584 (buf_1)      7.689
  u_builder.current_lower[20] RESET_B, recovery 0.420       slack -0.108

The ``place`` buffers come from timing-driven global placement, which
leaves about 3,100 ``sg13g2_buf_1`` in the netlist, while the repair stage
takes none. The flow holds ``test_mode`` at 0, so no stage had timed the
bypass, and run 60 had passed it with 1.0 ns to spare by chance of
placement. The die came out at 2266.56 x 1149.12 um, and ``make
power-sources`` wrote the same feed points as for run 60.

Runs 62 to 64: repairing the bypass
-----------------------------------

Each probe ran again from a stage of run 61's build.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Functional setup, global route
     - Shift setup, global route
   * - 61
     - none
     - +0.084 ns
     - -0.108 ns
   * - 62
     - every ``sg13g2_buf_1`` swapped for ``sg13g2_buf_2`` after placement
     - -0.134 ns
     - not timed
   * - 63
     - setup repair in the shift view at the end of global routing, 8 ns
     - +0.084 ns
     - -0.080 ns
   * - 64
     - the same repair against a flow bound of 7.7 ns
     - +0.084 ns
     - +0.342 ns

Run 62 cured the reset path but moved the placement, and a lane's multiply
(``g_lane[4].u_lane.s8_level`` to ``s9_product_high``) then missed by
0.134 ns on the global routes. In run 63 the repair resized two cells and
met the bound, but the antenna repair that follows it added 84 diodes and
took 0.09 ns of the path back. Run 64 is the flow of commit ``9ce3c0b``:
the repair resized six cells, and the functional view is run 61's.

Run 65: sign-off
----------------

Run 65 was ``make signoff`` of a clean clone of ``9ce3c0b`` at the pinned
thread counts. Every stage up to the global routes repeated run 64, and the
detailed route's gate passed::

  [flow] shift mode in its own session: setup WNS 0.342 ns, TNS 0.0 ns, hold WNS 0.056 ns (fast), 0.228 ns (slow)
  [flow] gate: functional setup WNS 0.084 ns (limit -0.100), hold WNS 0.053 ns over both modes (limit -0.050), free setup WNS -0.003 ns

On the extracted wires of the detailed route, setup was short on lane 5's
multiply (``s8_level`` to ``s9_product_low``), where minimum-size gates
drove 64 to 81 fF of wire near the east edge. The ECO's setup repair
reached +0.161 ns on its estimates, but the final stage missed setup::

  [flow] eco_before, scan_en and test_mode at 0: setup WNS -0.967 ns, TNS -9.5 ns, hold WNS -0.029 ns (fast), 0.030 ns (slow)
  [flow] final, scan_en and test_mode at 0: setup WNS -1.832 ns, TNS -9.8 ns, hold WNS 0.071 ns (fast), 0.283 ns (slow)

The worst path, from ``g_lane[4].u_lane.s9_product_high[1]`` to
``s10_scaled[3]``, ran through 40 buffers in a row (``rebuffer21282`` to
``rebuffer21384``, 4.5 ns), all inserted by the ECO's repair. Each pass of
the repair had isolated the side load behind one more buffer until the
side path had +0.004 ns on the estimates. The chain's driver then came out
of the ECO's route at 0.276 pF, where the estimate gave 0.032 pF.

The project's steps that the run reached passed: the floorplan and scan
check (75 checks), the clock report at both corners (insertion 2.575 ns
and skew 0.443 ns at slow), the scan shift, the four-state check, the
surface enable check, the instance map, the sky130 timing estimate
(+2.334 ns) and the netlist comparison (12 runs equal).
``make power-sources-check`` passed on the committed feed points.

Sign-off's own run gave SIGNOFF FAIL, with 29 checks passed and slack
failed in both modes::

  fail setup/func/slow_1p08V_125C: -1.8322 ns (at least 0), g_lane[4].u_lane.s9_product_high[1]$_DFF_P_/Q to g_lane[4].u_lane.s10_scaled[3]$_DFF_P_/D; 18 of 13615 endpoints miss, by 9.754 ns in all
  fail setup/shift/slow_1p08V_125C: -0.71191 ns (at least 0), rst_pix_n to u_builder.surface_wdata[18]$_DFFE_PP_/D; 8 of 13202 endpoints miss, by 1.852 ns in all

The shift miss is the reset bypass again. The global route stage had
left it at +0.342 ns, but the ECO's fanout repair, which works in the
functional view only, put ``fanout21239`` (``sg13g2_buf_2``) on 233 fF in
its path, and ``place12900``, still an ``sg13g2_buf_1``, drove 136 fF on
the routed wires. The ECO needs the same shift-view repair as the global
route stage. Hold passed at +0.071 ns (fast), IR, DRC, LVS, antennas,
equivalence, crossings and the bench with mutants and coverage passed,
and the block drew 67.8 mW at typical. ``make clock-power`` gave 23.79 mW
for the clock network (run 60: 20.84 mW), and the sky130 reference passed
its 12 checks. The run took 167 minutes.

Run 66: the ECO's buffer chains
-------------------------------

Two changes of the ECO were run again from run 65's detailed route, and
judged on the final stage's functional view only.

.. list-table::
   :header-rows: 1

   * - ECO setup repair
     - Estimate after repair
     - Final stage, functional setup
   * - as in run 65
     - +0.161 ns
     - -1.832 ns
   * - without buffering
     - -0.053 ns
     - not routed
   * - chains of three or more new buffers taken out, then a repair without
       buffering (commit ``7d42204``)
     - +0.170 ns
     - -0.434 ns

The chain removal took out 55 buffers. The path that is left is lane 5's
multiply again, from ``s8_level[1]`` to ``s9_product_low[19]``, whose last
gates drive 64 to 110 fF of wire. Functional setup is still missed, so
the mended design has no signed-off layout.

Run 67 repeated run 66 with one more step in the ECO: a setup repair in
the shift view, by sizing alone, after the functional one. It resized
three cells. Sign-off's slack check on the result (``signoff run --only
slack``) passed the shift mode and still failed the functional one::

  fail setup/func/slow_1p08V_125C: -0.43325 ns (at least 0), g_lane[5].u_lane.s8_level[1]$_DFF_P_/Q to g_lane[5].u_lane.s9_product_low[19]$_DFF_P_/D; 8 of 13615 endpoints miss, by 1.519 ns in all
  setup/shift/slow_1p08V_125C pass 0.12082 ns (at least 0), rst_pix_n to u_builder.surface_wdata[18]$_DFFE_PP_/D

The placement by unit of runs 61 to 67 (``make unit-picture`` on the
detailed placement, ``r65_by_unit.png``) shows why. Lanes 4 and 5 each lie in
parts far apart, west of the middle and towards the east edge under the
surface store, and the builder spreads from the middle to the south-east
corner between them. A lane's multiply therefore crosses the
builder. Holding each lane together in placement is the next thing to
judge, at the global routes and against the extracted wires of the
detailed route, before another clean run.

.. image:: r65_by_unit.png
   :width: 600
   :alt: Placement by unit of run 65, with lanes 4 and 5 each in parts far apart and the builder between them
