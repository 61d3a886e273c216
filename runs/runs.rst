Runs
====

Each row is one run of the flow on IHP SG13G2, with the record that tells
what it decided. The RTL state is the first ten digits of the SHA-256 of the
RTL files (run 1 gives the recipe) up to run 5, and the commit of the RTL
from run 6 on. Timing is at the slow corner with ideal clocks, and hold at
the fast corner before any hold repair. Overflow is global placement's
final density overflow. From run 7 on, timing is with the built tree on
the global routes, hold is after repair, and overflow is global route's.
From run 10 on, timing is sign-off's on the extracted wires where the run
reached it, and the DRC count gives the router's markers and KLayout's
faults.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL state
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - ``57e5a5a14a``, 3 to 6 planes
     - synthesis
     -
     -
     -
     -
     -
     - 797,496 (3 planes)
     - ``r01_synthesis_size.rst``
   * - 2
     - ``57e5a5a14a``, 3 planes
     - detailed placement
     - -0.020
     - -0.1
     - -0.593
     - 0.10
     - not routed
     - 966,763
     - ``r02_first_placement.rst``
   * - 3
     - ``57e5a5a14a``, 3 planes
     - detailed placement
     - -7.071
     - -164.5
     - -0.592
     - 0.10
     - not routed
     - 967,224
     - ``r03_lut_channel_density.rst``
   * - 4
     - ``57e5a5a14a``, 3 planes
     - stopped at floorplan, macro placement or power grid, as meant
     -
     -
     -
     -
     -
     -
     - ``r04_flow_stops.rst``
   * - 5
     - ``57e5a5a14a``, 3 planes
     - detailed placement
     - -0.004
     - -0.0
     - -0.591
     - 0.10
     - not routed
     - 966,714
     - ``r05_placement.rst``
   * - 6
     - ``6d52ae5``, 3 planes
     - detailed placement
     - -0.108
     - -1.1
     - -0.584
     - 0.10
     - not routed
     - 966,647
     - ``r06_clean_rebuild.rst``
   * - 7
     - ``65d47d6``, 3 planes
     - global route; builder nets across the upper LUT row, repair not finished
     - -9.719 (first global route)
     - -283.1
     - -0.261
     - 0 (global route)
     - not routed
     - 1,055,192 (after the tree)
     - ``r07_clock_tree_and_global_route.rst``
   * - 8
     - ``65d47d6``, 3 planes
     - global route, LUT channel kept for the LUT ports; detailed route held back
     - -0.543
     - -15.7
     - -0.279
     - 0 (global route)
     - not routed
     - 1,065,269
     - ``r07_clock_tree_and_global_route.rst``
   * - 9
     - ``65d47d6``, 3 planes
     - global route; functional setup 23 ps short of the detailed-route gate
     - -0.123
     - -0.5
     - +0.050
     - 0 (global route)
     - not routed
     - 1,104,195
     - ``r09_clock_gates_and_functional_gate.rst``
   * - 10
     - ``65d47d6``, 3 planes
     - GDS, then sign-off without the bench; the trunk buffers' names broke
       the netlist and the ECO opened the trunk nets
     - -0.371 (sign-off, extracted)
     - -4.1
     - +0.043
     - 0 (global route)
     - 0 (router), 5 (KLayout, Metal5 area)
     - 1,116,702
     - ``r10_first_detailed_route.rst``
   * - 11
     - ``65d47d6``, 3 planes
     - GDS and sign-off, stopped before DRC; the ECO opened the trunk
     - -0.259 (sign-off)
     - -0.8
     - -0.023
     - 0 (global route)
     - 0 (router), trunk opens in sign-off
     - 1,111,942
     - ``r11_signoff_on_routed_design.rst``
   * - 12
     - ``65d47d6``, 3 planes
     - GDS and full sign-off; setup, clock slew and SRAM output load open
     - -0.254 (sign-off)
     - -0.5
     - +0.065 (flow, fast)
     - 0 (global route)
     - 0 (router), 0 (KLayout)
     - 1,119,312
     - ``r11_signoff_on_routed_design.rst``
   * - 13
     - ``65d47d6``, 3 planes
     - global route, stopped with overflow
     - +0.294 (after the tree)
     - 0.0
     - +0.043 (flow, fast)
     - 533 (global route)
     - not routed
     - 1,216,809
     - ``r13_clock_gate_copies.rst``
   * - 14
     - ``65d47d6``, 3 planes
     - global route, stopped with overflow
     - +0.336 (after the tree)
     - 0.0
     - +0.046 (flow, fast)
     - 50 (global route)
     - not routed
     - 1,201,118
     - ``r13_clock_gate_copies.rst``
   * - 15
     - ``65d47d6``, 3 planes
     - GDS; sign-off stopped after 20 checks, setup, clock slew and SRAM
       load met
     - +0.155 (flow, extracted)
     - 0.0
     - +0.065 (flow, fast)
     - 0 (global route)
     - 0 (router)
     - 1,170,333
     - ``r15_closing_run.rst``
   * - 16
     - ``65d47d6``, 3 planes
     - GDS, ``make signoff``: SIGNOFF PASS; clock report meets both caps,
       LUT SRAM clock lead short of plan
     - +0.179 (sign-off)
     - 0.0
     - +0.090 (sign-off, fast)
     - 0 (global route)
     - 0 (router), 0 (KLayout)
     - 1,170,638
     - ``r15_closing_run.rst``
   * - 17
     - ``65d47d6``, 3 planes
     - GDS from run 16's detailed route; clock report passes, sign-off's
       slack, clocks and electrical checks pass
     - +0.175 (sign-off)
     - 0.0
     - +0.053 (sign-off, fast)
     - 0 (global route)
     - 0 (router)
     - 1,169,909
     - ``r17_sram_clock_taps.rst``
   * - 18
     - ``65d47d6``, 3 planes
     - GDS, ``make signoff`` from a clean clone: SIGNOFF PASS, every project
       check passes
     - +0.175 (sign-off)
     - 0.0
     - +0.053 (sign-off, fast)
     - 0 (global route)
     - 0 (router), 0 (KLayout)
     - 1,169,909
     - ``r17_sram_clock_taps.rst``
   * - 19
     - ``65d47d6``, 3 planes
     - GDS, ``make route`` of ``d5fa27a``, equal to run 18; the clock power baseline
     - +0.175 (flow, final)
     - 0.0
     - +0.053 (flow, fast)
     - 0 (global route)
     - 0 (router)
     - 1,169,909
     - ``r19_clock_power.rst``
   * - 20
     - ``65d47d6``, 3 planes
     - clock tree, ``sg13g2_buf_4`` root buffer; stopped, latest register 3.41 ns
     - -2.335 (tree)
     - -43.5
     - -0.161 (tree, fast)
     -
     - not routed
     - 1,105,195 (tree)
     - ``r19_clock_power.rst``
   * - 21
     - ``65d47d6``, 3 planes
     - clock tree, as 20 with ``sg13g2_buf_4`` leaves; stopped
     - -2.365 (tree)
     - -55.2
     - -0.194 (tree, fast)
     -
     - not routed
     - 1,112,171 (tree)
     - ``r19_clock_power.rst``
   * - 22
     - ``65d47d6``, 3 planes
     - clock tree, ``sg13g2_buf_8`` root buffer, trim took nothing; stopped
     -
     -
     -
     -
     - not routed
     -
     - ``r19_clock_power.rst``
   * - 23
     - ``65d47d6``, 3 planes
     - clock tree, ``sg13g2_buf_4`` root buffer with the trim; stopped, 3.13 ns
     - -2.413 (tree)
     - -46.0
     - -0.122 (tree, fast)
     -
     - not routed
     - 1,076,411 (tree)
     - ``r19_clock_power.rst``
   * - 24
     - ``65d47d6``, 3 planes
     - global route, the trim with ``sg13g2_buf_16``
     - +0.063 (global route)
     - 0.0
     - +0.051 (fast)
     - 0 (global route)
     - not routed
     - 1,157,281
     - ``r19_clock_power.rst``
   * - 25
     - ``65d47d6``, 3 planes
     - GDS, ``sg13g2_buf_8`` tree with the trim; sign-off passes but for record; clock report misses both slow caps
     - +0.232 (sign-off)
     - 0.0
     - +0.040 (sign-off, fast)
     - 0 (global route)
     - 0 (router)
     - 1,124,333
     - ``r19_clock_power.rst``
   * - 26
     - ``65d47d6``, 3 planes
     - global route, as 25 with ``sg13g2_buf_4`` leaves; insertion 2.910 ns
     - +0.081 (global route)
     - 0.0
     - +0.050 (fast)
     - 0 (global route)
     - not routed
     - 1,116,977
     - ``r19_clock_power.rst``
   * - 27
     - ``65d47d6``, 3 planes
     - global route, as 25 without dummy loads
     - +0.056 (global route)
     - 0.0
     - +0.052 (fast)
     - 0 (global route)
     - not routed
     - 1,111,447
     - ``r19_clock_power.rst``
   * - 28
     - ``65d47d6``, 3 planes
     - global route, as 25 with the tree's long-net drivers on ``sg13g2_buf_16``
     - +0.098 (global route)
     - 0.0
     - +0.052 (fast)
     - 0 (global route)
     - not routed
     - 1,122,201
     - ``r28_sized_tree.rst``
   * - 29
     - ``65d47d6``, 3 planes
     - GDS, ``make signoff`` of a clean clone of ``02feff3`` (release 1.1's ``sg13g2_buf_16`` tree, trim in the tree stage); SIGNOFF OPEN, only the power goal open
     - +0.235 (sign-off)
     - 0.0
     - +0.076 (sign-off, fast)
     - 0 (global route)
     - 0
     - 1,163,192
     - ``r28_sized_tree.rst``
   * - 30
     - ``65d47d6``, 3 planes
     - GDS, ``make signoff`` of a clean clone of ``044bd09`` (long-net drivers sized); clock report passes; sign-off fails one antenna
     - +0.171 (sign-off)
     - 0.0
     - +0.065 (sign-off, fast)
     - 0 (global route)
     - 0; one antenna ratio 205 of 200
     - 1,130,420
     - ``r28_sized_tree.rst``
   * - 32
     - ``65d47d6``, 3 planes
     - ECO, run 30's design rebuilt (``024dcb4``) with the ECO's diode step; no antenna left
     - +0.107 (global route)
     - 0.0
     - +0.051 (fast, global route)
     - 0 (global route)
     - 0
     - 1,130,431
     - ``r32_antenna_repair.rst``
   * - 33
     - ``65d47d6``, 3 planes
     - GDS, ``make signoff`` of a clean clone of ``2b455eb``; antenna check passes; fails only on its stale pending row, power goal open
     - +0.171 (sign-off)
     - 0.0
     - +0.065 (sign-off, fast)
     - 0 (global route)
     - 0
     - 1,130,458
     - ``r32_antenna_repair.rst``
   * - 34
     - ``65d47d6``, 3 planes
     - global route, leaf drivers sized to ``sg13g2_buf_2`` or ``sg13g2_buf_4``; 16 clock pins over 0.2 ns slew at slow
     - +0.071 (global route)
     - 0.0
     - +0.052 (fast)
     - 0 (global route)
     - not routed
     - 1,112,701
     - ``r32_antenna_repair.rst``
   * - 35
     - ``65d47d6``, 3 planes
     - tree stage, as 34 with delay buffers sized; stopped after 77 minutes
     - --
     - --
     - --
     - --
     - not routed
     - --
     - ``r32_antenna_repair.rst``
   * - 36
     - ``65d47d6``, 3 planes
     - tree stage, as 34 with a 0.14 ns slew limit; same 790 drivers, stopped
     - --
     - --
     - --
     - --
     - not routed
     - 1,077,059 (tree)
     - ``r32_antenna_repair.rst``
   * - 37
     - ``65d47d6``, 3 planes
     - final stage in place, as 34 with ``sg13g2_buf_4`` as the weakest leaf driver; clock caps met, 23.96 mW on the routed wires by OpenSTA; not signed off
     - +0.087 (final stage)
     - 0.0
     - +0.092 (fast, final stage)
     - 0 (global route)
     - 0
     - 1,122,767
     - ``r32_antenna_repair.rst``
   * - 38
     - ``65d47d6``, 3 planes
     - GDS, ``make signoff`` of a clean clone of ``b44c40f``; SIGNOFF OPEN, only the power goal open
     - +0.171 (sign-off)
     - 0.0
     - +0.065 (sign-off, fast)
     - 0 (global route)
     - 0
     - 1,130,431
     - ``r32_antenna_repair.rst``
   * - 39
     - ``65d47d6``, 3 planes
     - GDS, ``make signoff`` of a clean clone of ``605f3b4``; SIGNOFF PASS, release 1.2; clock power target missed and listed
     - +0.171 (sign-off)
     - 0.0
     - +0.065 (sign-off, fast)
     - 0 (global route)
     - 0
     - 1,130,431
     - ``r39_release.rst``
   * - 40
     - ``65d47d6``, 3 planes
     - tree stage on run 38's placement without the builder's balancing; 1,303 early leaves, stopped
     - --
     - --
     - --
     - --
     - not routed
     - --
     - ``r39_release.rst``
   * - 41
     - ``65d47d6``, 3 planes
     - run 38's ECO repeated to the end of its hold repair, with the worst hold path reported
     - --
     - --
     - +0.100 (fast, ECO's view)
     - --
     - --
     - --
     - ``r39_release.rst``
   * - 42
     - ``65d47d6``, 3 planes
     - final stage, run 38's ECO with a hold round on its extracted wires, only the new buffers' nets routed again; trunk net left open
     - +0.097 (final stage)
     - 0.0
     - +0.060 (fast, final stage)
     - --
     - 0
     - 1,130,632
     - ``r39_release.rst``
   * - 43
     - ``65d47d6``, 3 planes
     - final stage, as 42 with every net with a non-default rule routed again
     - +0.168 (final stage)
     - 0.0
     - +0.087 (fast, final stage)
     - --
     - 0
     - 1,130,627
     - ``r39_release.rst``
   * - 44
     - ``65d47d6``, 3 planes
     - final stage, the ECO of ``8cf6024`` on run 39's detailed route: changed nets on placement estimates under the extracted wires, no ``sg13g2_buf_1``
     - +0.317 (final stage)
     - 0.0
     - +0.080 (fast, final stage)
     - --
     - 0
     - 1,131,327
     - ``r44_eco_parasitics.rst``
   * - 45
     - ``65d47d6``, 3 planes
     - probe on run 39's tree: 108 inner delay buffers on ``sg13g2_buf_2``, 0.75 mW less on estimates; not in the flow
     - --
     - --
     - --
     - --
     - not routed
     - --
     - ``r44_eco_parasitics.rst``
   * - 46
     - ``65d47d6``, 3 planes
     - GDS, ``make signoff`` of a clean clone of ``8cf6024``; SIGNOFF PASS, release 1.2; clock power target missed and listed
     - +0.317 (sign-off)
     - 0.0
     - +0.080 (sign-off, fast)
     - 0 (global route)
     - 0
     - 1,131,327
     - ``r46_release.rst``
   * - 47
     - ``65d47d6``, 3 planes
     - final stage, as 44 with the nets that the trim and tap moves edit kept on estimates; not in the flow
     - +0.318 (final stage)
     - 0.0
     - +0.080 (fast, final stage)
     - --
     - 0
     - 1,131,268
     - ``r44_eco_parasitics.rst``
   * - 48
     - ``65d47d6``, 3 planes
     - global route, stopped: lanes in color columns, stock tree with a 600 um gate span and no dummy loads; 9.22 mW less clock power on the tree's estimate than run 46
     - +0.013 (tree repair)
     - 0.0
     - +0.043 (tree repair, fast)
     - not reached, stopped after 62 min
     - --
     - 1,068,248 (tree repair)
     - ``r48_color_columns.rst``
   * - 49
     - ``65d47d6``, 3 planes
     - global route, stopped: area taps and local trees, 600 um gate span; skew 0.88 ns on the tree's estimate
     - +0.189 (tree repair)
     - 0.0
     - +0.050 (tree repair, fast)
     - not reached, stopped after 73 min
     - --
     - 1,050,104 (tree repair)
     - ``r48_color_columns.rst``
   * - 50
     - ``65d47d6``, 3 planes
     - global route, stopped: 300 um gate span, register groups, late groups hung higher; 9.07 mW clock power and 0.41 ns skew on the tree's estimate
     - +0.198 (tree repair)
     - 0.0
     - +0.045 (tree repair, fast)
     - not reached, stopped after 64 min
     - --
     - 1,048,662 (tree repair)
     - ``r48_color_columns.rst``
   * - 51
     - ``65d47d6``, 3 planes
     - placement, stopped: second placement incremental from the moved lane logic; rejected
     - -2.254 (repair)
     - -984.1
     - --
     - --
     - --
     - --
     - ``r48_color_columns.rst``
   * - 52
     - ``65d47d6``, 3 planes
     - global route, stopped: ``make signoff`` of a clean clone of ``abe0a98``; run 50 with the long-net rule at 400 um; lane registers released after placement, 225 moved out of their columns, ``make check-floorplan`` failed
     - +0.106 (tree repair)
     - 0.0
     - +0.047 (tree repair, fast)
     - not reached, stopped after 48 min
     - --
     - 1,038,419 (tree)
     - ``r48_color_columns.rst``
   * - 53
     - ``65d47d6``, 3 planes
     - tree, failed: ``make signoff`` of a clean clone of ``565222d``; lane clock gates fixed as registers (ODB-0359), 222 registers pushed out of their columns by the legalizer
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r48_color_columns.rst``
   * - 55
     - ``65d47d6``, 3 planes
     - ECO on run 46's route with a second hold repair without the rerouted nets' coupling; timed by hand, not signed off
     - +0.318 (slow)
     - 0.0
     - +0.098 (fast)
     - --
     - 0 (router)
     - 1,131,512
     - ``r55_eco_coupling.rst``
   * - 54
     - ``65d47d6``, 3 planes
     - GDS, ``make signoff`` of a clean clone of ``b1248f7``: candidate for release 1.3, not released; setup under release 1.1's and grid buffer A's clock lead over the report's tolerance
     - +0.133 (final stage)
     - 0.0
     - +0.094 (final stage, fast)
     - 0 (global route)
     - 0
     - 1,080,522
     - ``r54_candidate.rst``
   * - 56
     - ``65d47d6``, 3 planes
     - global route, stopped: window registers left to the grid engine, lane registers by quantiles with four rounds of legalization; 168 registers still outside their columns; not in the flow
     - +0.200 (tree repair)
     - 0.0
     - +0.045 (tree repair, fast)
     - --
     - --
     - --
     - ``r54_candidate.rst``
   * - 57
     - ``7b95e12``, 3 planes
     - detailed routing, stopped: ``make signoff`` of a clean clone; the first reset and status mends on release 1.2's flow; the builder's product path short from the tree stage on
     - -0.833 (global route)
     - -2.2
     - +0.053 (global route, fast)
     - 0 (global route)
     - --
     - 1,117,676
     - ``r57_reset_mends.rst``
   * - 58
     - ``7b95e12``, 3 planes
     - global route, probes on run 57's tree and placement: four repair variants and timing-driven placement; not in the flow but the last
     - +0.035 (global route, timing-driven placement)
     - 0.0
     - +0.050 (global route, fast)
     - 0 (global route)
     - --
     - 1,096,017
     - ``r57_reset_mends.rst``
   * - 59
     - ``4b42caa``, 3 planes
     - global route, stopped: ``make signoff`` of a clean clone with the second reset synchronizer and timing-driven placement; the surface enable check failed on its own first event
     - +0.330 (tree repair)
     - 0.0
     - +0.048 (tree repair, fast)
     - --
     - --
     - 1,080,355 (tree repair)
     - ``r57_reset_mends.rst``
   * - 60
     - ``2e7ada9``, 3 planes
     - GDS, ``make signoff`` of a clean clone of ``55de4df``, fast-forwarded to ``dcedcf5`` before sign-off's run; SIGNOFF PASS; clock power target missed and listed
     - +0.386 (sign-off)
     - 0.0
     - +0.089 (sign-off, fast)
     - 0 (global route)
     - 0
     - 1,112,492
     - ``r57_reset_mends.rst``
   * - 61
     - ``ef4d6f7``, 3 planes
     - global route, stopped at the detailed route's gate: ``make signoff`` of a clean clone with the pixel reset span; the shift mode's reset bypass missed its bound by 0.108 ns
     - +0.084 (global route)
     - 0.0
     - +0.053 (global route, fast)
     - 0 (global route)
     - --
     - 1,130,681 (global route)
     - ``r61_reset_span.rst``
   * - 62
     - ``ef4d6f7``, 3 planes
     - global route, probe from run 61's placement: every ``sg13g2_buf_1`` swapped for ``sg13g2_buf_2``; not in the flow
     - -0.134 (global route)
     - -0.1
     - +0.051 (global route, fast)
     - 0 (global route)
     - --
     - 1,134,047 (global route)
     - ``r61_reset_span.rst``
   * - 63
     - ``ef4d6f7``, 3 planes
     - global route, probe: setup repair in the shift view against the 8 ns bound; shift setup -0.080 ns after the antenna repair
     - +0.084 (global route)
     - 0.0
     - +0.053 (global route, fast)
     - 0 (global route)
     - --
     - 1,130,685 (global route)
     - ``r61_reset_span.rst``
   * - 64
     - ``ef4d6f7``, 3 planes
     - global route, probe: the same repair against the flow's 7.7 ns bound; shift setup +0.342 ns
     - +0.084 (global route)
     - 0.0
     - +0.053 (global route, fast)
     - 0 (global route)
     - --
     - 1,130,692 (global route)
     - ``r61_reset_span.rst``
   * - 65
     - ``ef4d6f7``, 3 planes
     - GDS, ``make signoff`` of a clean clone of ``9ce3c0b``; setup missed after the ECO strung 40 buffers on a lane's multiply
     - -1.832 (sign-off; shift -0.712)
     - -9.8
     - +0.071 (sign-off, fast)
     - 0 (global route)
     - 0 (router)
     - 1,139,091
     - ``r61_reset_span.rst``
   * - 66
     - ``ef4d6f7``, 3 planes
     - final stage, probe from run 65's detailed route: the ECO's buffer chains taken out (commit ``7d42204``)
     - -0.434 (final stage)
     - -1.5
     - +0.071 (final stage, fast)
     - --
     - --
     - 1,138,596
     - ``r61_reset_span.rst``
   * - 67
     - ``ef4d6f7``, 3 planes
     - final stage and sign-off's slack check, probe from run 65's detailed route: the ECO of run 66 with the shift view's repair repeated
     - -0.433 (sign-off; shift +0.121)
     - -1.5
     - +0.071 (sign-off, fast)
     - --
     - --
     - --
     - ``r61_reset_span.rst``
   * - 68
     - ``ef4d6f7``, 3 planes
     - final stage and sign-off's slack and power checks, probe of ``b28e4c1`` from run 65's floorplan: global placement timed in the functional view
     - +0.356 (sign-off; shift +0.483)
     - 0.0
     - +0.081 (sign-off, fast)
     - 0 (global route)
     - 0 (router)
     - 1,114,192
     - ``r68_functional_placement.rst``
   * - 69
     - ``ef4d6f7``, 3 planes
     - ECO, ``make signoff`` of a clean clone of ``b28e4c1``, stopped since the open list still held the setup row; equal to run 68 up to the detailed route
     - +0.119 (global route)
     - 0.0
     - +0.051 (global route, fast)
     - 0 (global route)
     - 0 (router)
     - 1,109,161 (detailed route)
     - ``r68_functional_placement.rst``
   * - 70
     - ``ef4d6f7``, 3 planes
     - GDS, ``make signoff`` of a clean clone of ``07a20ef``: SIGNOFF PASS, every project step passing but the clock power target (21.07 mW)
     - +0.356 (sign-off; shift +0.483)
     - 0.0
     - +0.081 (sign-off, fast)
     - 0 (global route)
     - 0 (router)
     - 1,114,192
     - ``r68_functional_placement.rst``
   * - 71
     - ``ef4d6f7``, 3 planes
     - GDS and ``make antenna-gds``, the flow of ``b9ac5ae`` from global route on the tree stage of a clean clone of ``ca224e0``: SRAM diodes; two nets over the antenna limit on the GDS
     - +0.273 (final stage)
     - 0.0
     - +0.063 (final stage, fast)
     - 0 (global route)
     - 0 (router)
     - 1,124,471
     - ``r71_sram_diodes.rst``
   * - 72
     - ``ef4d6f7``, 3 planes
     - GDS, ``make signoff`` of a clean clone of ``d641e62``: SIGNOFF PASS, every project step passing but ``make antenna-gds`` (201.1 and 202.3) and clock power (21.06 mW)
     - +0.273 (sign-off; shift +0.361)
     - 0.0
     - +0.073 (sign-off, fast)
     - 0 (global route)
     - 0 (router)
     - 1,124,471
     - ``r71_sram_diodes.rst``
   * - 73
     - ``ef4d6f7``, 3 planes
     - GDS and ``make antenna-gds``, the flow of ``ca224e0`` rebuilt from run 71's tree stage: four nets over the antenna limit on the GDS (201.1 to 221.4)
     - +0.356 (final stage)
     - 0.0
     - +0.070 (final stage, fast)
     - 0 (global route)
     - 0 (router)
     - 1,114,192
     - ``r71_sram_diodes.rst``
   * - 74
     - ``ef4d6f7``, 3 planes
     - GDS, ``make antenna-gds`` and ``signoff run --record``, probe of the ECO of ``97ad102`` on run 71's detailed route: antenna check clean, SIGNOFF PASS
     - +0.273 (sign-off; shift +0.361)
     - 0.0
     - +0.072 (sign-off, fast)
     - 0 (global route)
     - 0 (router)
     - 1,124,607
     - ``r71_sram_diodes.rst``
   * - 75
     - ``ef4d6f7``, 3 planes
     - global route, ``make signoff`` of a clean clone of ``97ad102``, stopped for lack of time
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r71_sram_diodes.rst``
   * - 76
     - ``ef4d6f7``, 3 planes
     - ECO, ``make eco`` of a clean clone of ``67dbfca`` on run 72's detailed route: ECO database identical to run 74's
     - --
     - --
     - --
     - 0 (global route)
     - 0 (router)
     - 1,124,607
     - ``r71_sram_diodes.rst``
   * - 77
     - ``ef4d6f7``, 3 planes
     - GDS, ``make signoff`` of a clean clone of ``2d79b3c``: SIGNOFF PASS, every project step passing, ``make antenna-gds`` included, but the clock power target (21.06 mW)
     - +0.273 (sign-off; shift +0.361)
     - 0.0
     - +0.072 (sign-off, fast)
     - 0 (global route)
     - 0 (router)
     - 1,124,607
     - ``r77_clean_signoff.rst``
   * - 78
     - ``ef4d6f7``, 3 planes
     - sign-off's own run, ``make signoff`` of a clean clone of ``2d79b3c`` on a copy of run 76's build: every project step before sign-off's run passing, stopped in sign-off's run to free run 77's processors
     - +0.273 (final stage)
     - 0.0
     - +0.062 (final stage, fast)
     - --
     - 0 (router)
     - 1,124,607
     - ``r77_clean_signoff.rst``
