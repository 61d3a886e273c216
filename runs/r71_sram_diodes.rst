Runs 71 to 76: antennas with the SRAMs' insides
================================================

The final GDS of commit ``ca224e0`` breaks the antenna rule on the clock pin
of lane 3's LUT (net ``macro_clock_3`` at ``A_CLK``, 221.4 against 200 on
Metal4 and above in run 73 below), while ``check_antennas`` and sign-off's
antenna check pass it.
``check_antennas`` does not count the gates and wires inside an SRAM, which
the GDS joins to the routed net, and the kit's KLayout deck passes most such
nets because it waives a net once any diffusion joins it, even through a
higher metal.

Two changes followed:

- ``make antenna-gds`` runs a copy of the kit's antenna deck, written into
  the build folder at run time, that holds every net to the limit without
  a diode and counts a layer's ratio as 0 only once a diffusion joins at or
  below that layer. It fails on any item, and on a report that it cannot
  read. Its self-test draws three nets (no diffusion, a diode joined on
  Metal1, a diode joined only through Metal3) and passes only if the first
  and the third are reported. The kit's own deck passes the third.
- The global route stage puts an ``sg13g2_antennanp`` beside each SRAM
  input pin and beside each gate that an SRAM output drives, after its last
  repair (commit ``b9ac5ae``). Each diode gets a free site of its own in one
  of the four rows nearest its spot and is held there while the legalizer
  moves what it covers. As free cells legalized around locked neighbours,
  the diodes landed 15.5 um from their spots on average (38.7 um at most)
  on run 71's tree-stage database, and 2.3 um (7.3 um at most) with their
  own sites. The ECO adds the diodes that its repairs leave missing.

Runs
----

- Run 71 ran the flow of ``b9ac5ae`` from global route on, on the tree
  stage of ``ca224e0`` (a clean clone whose stages up to the tree's repair
  have the same keys), then ``make antenna-gds``.
- Run 72 is ``make signoff`` of a clean clone of ``d641e62`` (comments only
  after ``b9ac5ae``). It repeated run 71's stage figures exactly.
- Run 73 rebuilt run 70's flow (``ca224e0``) from run 71's tree-stage
  database to measure the GDS before the change. Its final stage matched
  run 70 (+0.356 ns, 1,114,192 um2).
- Run 74 ran the ECO of ``97ad102`` on run 71's detailed route, then the
  final stage, the GDS, ``make antenna-gds`` and ``signoff run --record``.
  Its ECO script differs from ``97ad102`` only in where the last call of
  the margin check stands.
- Run 75, ``make signoff`` of a clean clone of ``97ad102``, was stopped at
  the global route, since it could not finish in the time left, and its
  processors went to the sign-off runs of runs 72 and 74.
- Run 76 ran ``make eco`` in a clean clone of ``67dbfca`` on a copy of run
  72's build up to the detailed route, whose keys equal that commit's. Its
  ECO database, written out as DEF, is identical to run 74's, so run 74's
  design is the one that main's flow builds from run 72's detailed route.

Run 73, the flow of ``ca224e0``, gave 40 items on four nets. Three are
SRAM gates, which the report places inside the LUTs of lanes 0, 2 and 3
within 12 um of each LUT's clock pin (217.7, 207.3 and 221.4 on Metal4 and
above). Lane 3's lies 0.6 um from its ``A_CLK``. The fourth is the input
of ``hold19288``, which run 71 shares::

  [antenna] Ant.b_Metal4 at (513.300, 286.130) um: ratio 221.402, limit 200
  [antenna] Ant.b_Metal4 at (500.550, 93.090) um: ratio 217.68, limit 200
  [antenna] Ant.b_Metal4 at (1426.200, 97.537) um: ratio 207.336, limit 200
  [antenna] Ant.b_Metal4 at (968.365, 424.375) um: ratio 201.125, limit 200
  [antenna] FAIL: 40 antenna violations in amaranth_dmr.gds (Ant.b_Metal2 2, Ant.b_Metal3 6, Ant.b_Metal4 8, Ant.b_Metal5 8, Ant.b_TopMetal1 8, Ant.b_TopMetal2 8)

Run 71 left two nets over the limit on the GDS::

  [antenna] Ant.b_Metal2 at (968.365, 424.375) um: ratio 201.125, limit 200
  [antenna] Ant.b_Metal3 at (2130.645, 592.500) um: ratio 202.298, limit 200
  [antenna] FAIL: 22 antenna violations in amaranth_dmr.gds (Ant.b_Metal2 2, Ant.b_Metal3 4, Ant.b_Metal4 4, Ant.b_Metal5 4, Ant.b_TopMetal1 4, Ant.b_TopMetal2 4)

Neither touches an SRAM. They are the input of ``hold19288`` (net
``g_lane[3].u_lane.s5_gray[7]``) and the scan input of
``g_lane[3].u_lane.s9_product_low[17]``, which ``check_antennas -verbose``
gave cumulative ratios of 197.26 (Metal2) and 199.85 (Metal3). The GDS
reads about 2% more metal area than ``check_antennas``, and
``repair_antennas -ratio_margin`` (30 and 90 were tried) found nothing to
repair on the detailed routes. Commit ``97ad102`` therefore reads the
check's full report at the end of the ECO and puts a diode beside every
gate pin within ``ANTENNA_GDS_MARGIN`` (10%) of a limit, then routes those
nets again. On run 71's final routes the full report had 25 such pins
(68 within 20%, 143 within 30%). Run 74's ECO found the same 25 and
cleared them in one round::

  [flow] eco: 25 gate pins on 25 nets within 10% of an antenna limit, margin round 1
  [flow] eco: 0 nets within 10% of an antenna limit after the margin rounds
  [flow] eco: 0 router violations, 0 antenna violations
  [antenna] PASS: no antenna violation in amaranth_dmr.gds

.. list-table:: Before and after, final stage and ``make antenna-gds``
   :header-rows: 1

   * - Figure
     - Run 73 (flow of ``ca224e0``)
     - Runs 71 and 72 (SRAM diodes)
     - Run 74 (and the margin)
   * - GDS antenna items over 200
     - 40 on 4 nets (207.3, 217.7, 221.4, 201.1)
     - 22 on 2 nets (201.1, 202.3)
     - 0
   * - SRAM diodes, global route and ECO
     - 0
     - 1,836 and 43
     - 1,836 and 43
   * - Diodes of ``repair_antennas`` and the margin step
     - 85
     - 78 and 0
     - 78 and 25
   * - Functional setup, final stage (slow)
     - +0.356 ns
     - +0.273 ns
     - +0.273 ns
   * - Hold, final stage (fast)
     - +0.070 ns
     - +0.063 ns
     - +0.062 ns
   * - Cell area
     - 1,114,192 um2
     - 1,124,471 um2
     - 1,124,607 um2

The diodes cost setup on the global routes: the functional view read
+0.119 ns there before the diodes and +0.027 ns after them, on the
builder's ``weight_multiply`` to ``product_low`` path, next to the surface
store's pin edge, where 156 diodes went in. The path was not traced
further. The ECO brought the final stage to +0.273 ns.

Sign-off
--------

Run 72, ``make signoff`` of a clean clone of ``d641e62``, gave SIGNOFF PASS
with 30 checks passed. Every project step passed but ``make antenna-gds``
(the two nets above) and ``make clock-power`` (21.06 mW, the listed miss),
and the sky130 reference passed its 12 checks. It took 254 minutes, with
runs 71, 73 and 74 and a CI trial beside it for most of the time. Run
74's ``signoff run signoff/amaranth_dmr.toml --record`` on its own build
also gave SIGNOFF PASS with 30 checks passed::

  SIGNOFF PASS amaranth_dmr: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Run 70
     - Run 72
     - Run 74
   * - Setup, functional, slow
     - +0.356 ns
     - +0.273 ns
     - +0.273 ns
   * - Hold, fast
     - +0.081 ns
     - +0.073 ns
     - +0.072 ns
   * - Cell area
     - 1,114,192 um2
     - 1,124,471 um2
     - 1,124,607 um2
   * - Power at typical
     - 62.44 mW
     - 62.48 mW
     - 62.47 mW

The worst setup paths of run 74 are the builder's, ``stage_odd[3]`` to
``magnitude[37]`` (+0.273 ns) and ``weight_multiply[7]`` to
``product_low[73]`` (+0.312 ns). The worst hold is ``px_in_data[33]`` to
``beat_data[33]`` (+0.072 ns). ``runs/signoff.csv`` holds run 74's
figures, and ``runs/r77_routed.png`` is its routed layout, drawn
again from run 77's identical database.

Not checked
-----------

- ``make antenna-gds`` takes 18 to 21 minutes on this design at 8 threads
  and is in ``make signoff``, not in CI. CI runs its self-test.
- The margin of 10% rests on two pins. How far the GDS reads over
  ``check_antennas`` on other nets was not measured.
- No clean ``make signoff`` of ``97ad102`` or a later commit ran among
  runs 71 to 76; run 77 (the record of runs 77 and 78) is that run, of
  ``2d79b3c``. Run 74's checkout held the flow scripts of ``97ad102`` as edits on ``b9ac5ae``, except
  that its ECO called the margin check at the start of each round and once
  after the rounds, where ``97ad102`` calls it before the rounds and at the
  end of each. Its stages before the ECO came from run 71. Run 76 repeated
  its ECO with main's scripts up to the ECO database only, without the
  final stage, the GDS or sign-off.
- ``make clock-report`` and ``make clock-power`` ran on run 74's build
  after its sign-off, outside ``make signoff``. They gave run 72's figures
  (insertion 2.644 ns and skew 0.435 ns at slow, 1.171 ns and 0.184 ns at
  fast, 21.06 mW in 3,816 clock cells) to within 2 ps of SRAM clock lead.
- ``.ci/run`` with an empty HOME passed on clean clones of ``97ad102`` (43
  minutes, with runs 72 and 74 beside it) and ``70fec23`` (41 minutes, with
  run 76 beside it). Later commits change documents and records only.
