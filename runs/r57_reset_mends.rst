Runs 57 to 60: the reset and status mends
=========================================

Three faults of the pixel reset and status paths were mended in the RTL
(design review, rows M1 to M4): the mailbox result and command copy keep
their value through a pixel reset and the ring side voids an acknowledge
that the reset may have overtaken, the pixel status is captured and
cleared at one edge, and the surface store's port takes the reset only at
a clock edge, with address and data unreset. The layout flow went back to
release 1.2's (commit ``5693153``), since the color-column flow of run 54
failed sign-off's clock slew check.

Run 57: the builder stretched along the LUT bank
------------------------------------------------

Run 57 was ``make signoff`` of a clean clone of ``7b95e12``, the first
mends on release 1.2's flow. Setup was short from the tree stage on, and
the run was stopped in detailed routing::

  [flow] cts_repair, scan_en and test_mode at 0: setup WNS -1.800 ns, TNS -11.7 ns, hold WNS 0.047 ns (fast), 0.149 ns (slow)
  [flow] global_route, scan_en and test_mode at 0: setup WNS -0.833 ns, TNS -2.2 ns, hold WNS 0.053 ns (fast), 0.199 ns (slow)

Every failing endpoint was a bit of the builder's decay product
(``u_builder.product_high``), a single-cycle multiply. Its cells lay from
x = 159 to x = 2,208 um, and the worst path crossed the core four times,
through long-wire buffers and chains of up to 33 ``sg13g2_buf_1`` that
setup repair had strung on it::

  startpoint u_builder.weight_multiply[16] at x 1,496 um
  _128961_ (nand2) x 2,198, _128979_ (xor2) x 692, _129059_ (xor2) x 1,747,
  _140377_ (a21oi) x 2,196, _140597_ (nand3) x 752, _140650_ (xnor2) x 159
  slack -0.590 ns after the tree's repair (run 58, variant 4)

The placement by unit showed the builder as a band along the top of the
LUT bank, where run 46 had it in one block east of the middle. Global
placement ran for wire length and routability alone, so nothing held the
multiply together once the netlist changed.

Run 58: probes on run 57's placement
------------------------------------

The tree stage's repair was run again from run 57's tree in four
variants, and the placement in two. None of them is a flow run.

.. list-table::
   :header-rows: 1

   * - Probe
     - Setup after the tree's repair, functional
   * - Run 57 as built
     - -1.800 ns
   * - No ``sg13g2_buf_1`` in the tree stage's repair
     - -1.075 ns
   * - Setup repair without buffering
     - -0.856 ns
   * - 129 single-fanout repair buffers taken out first
     - -1.326 ns
   * - Both of the last two
     - -0.590 ns
   * - Timing-driven global placement
     - +0.510 ns (+0.035 ns at global route, hold +0.050 ns)
   * - Timing-driven global placement, repair buffers taken out
     - the same: no single-fanout repair buffer was left to take out

The repair variants treat the symptom and leave the path short. Timing-
driven global placement keeps the builder together, and the flow now
places for timing as well (commit ``86b93e0``).

A review of the mends then showed that clearing the surface port's
enables at a clock edge still let a reset asserted from the pin change the
port registers' inputs inside their setup window (design review, row M4).
The builder and the pixel side of the mailbox now take the reset through a
second synchronizer (commit ``2e7ada9``).

Run 59: the surface enable check
--------------------------------

Run 59 was ``make signoff`` of a clean clone of ``4b42caa``, with the
second synchronizer and timing-driven placement::

  [flow] detail_place, scan_en and test_mode at 0: setup WNS 0.608 ns, TNS 0.0 ns, hold WNS -0.247 ns (fast), -0.579 ns (slow)
  [flow] cts_repair, scan_en and test_mode at 0: setup WNS 0.330 ns, TNS 0.0 ns, hold WNS 0.048 ns (fast), 0.172 ns (slow)

It was stopped at global route, because ``make sram-enable``, one of its
later steps, failed when run beside it on the same RTL. Verilator holds no unknown value,
so the checker took the first event at time 0 as a move of the enable,
and its bench took over 20 minutes to build at ``-Os``. The checker now
judges only real changes once the clock has run, and the build compiles
the design's evaluation code unoptimized, as sign-off's own bench build
does, in about 3 minutes. Its bad input had to change as well: with the
second synchronizer, the surface port's old asynchronous clear already
moves the enable only at a clock edge, so the bad input restores both.
On it the check reports::

  SRAM ENABLE FAIL amaranth_dmr_tb.dut.u_builder.u_sram.u_macro.u_enable_check: A_MEN went from 1 to 0 at 19613.423 ns, 2.128 ns after the last rising edge of A_CLK

Run 60: sign-off of the mended design
-------------------------------------

Run 60 was ``make signoff`` of a clean clone of ``55de4df`` in an empty
build folder, at the pinned thread counts. Its stages reproduced run 59's
figures to the last digit up to the tree's repair, and went on::

  [flow] global_route, scan_en and test_mode at 0: setup WNS 0.182 ns, TNS 0.0 ns, hold WNS 0.052 ns (fast), 0.199 ns (slow)
  [flow] detail_route: 0 router violations, 0 antenna violations
  [flow] eco: 0 router violations, 0 antenna violations
  [flow] final, scan_en and test_mode at 0: setup WNS 0.386 ns, TNS 0.0 ns, hold WNS 0.089 ns (fast), 0.289 ns (slow)

The project step ``make power-sources-check`` then failed::

  [power] FAIL: feed points in signoff/amaranth_dmr.toml are stale, run make power-sources

The mended netlist sized the core 3.36 um narrower than release 1.2's, so
the last VSS strap, at x = 2,259.18 um, is gone, and the committed feed
points still named its seven crossings. Commit ``dcedcf5`` writes the
points that the check generated from the run's own grid, and the clone was
fast-forwarded to it while ``make compare-netlists`` ran, before sign-off's
own run read the configuration. The commits between ``55de4df`` and
``dcedcf5`` change no input of a flow stage: documents, ``tb/pending``,
the CI script and the feed points. ``make power-sources-check`` passes on
run 60's build with them. Sign-off then gave::

  PASS  ir           2 of 2 items passed, 916 s
          note: static, with ideal supplies: VSS at the 204 points of power.sources; VDD at the 244 points of power.sources
  SIGNOFF PASS amaranth_dmr: 30 passed; not applicable: frozen, rebuilt, levels, record

Every other project step passed but ``make clock-power``, which misses the
15 mW target as release 1.2 does::

  [power] clock network            3560      79732    13.601     7.236   0.00219    20.839    16.027
  [power] FAIL: clock network 20.84 mW at typical (sign-off's power table), over the 15.0 mW target

The sky130 reference passed its 12 checks, and the IHP netlist, the sky130
netlist and the RTL gave equal signatures on all twelve bench runs.

The whole run took 155 minutes. ``signoff run --release`` was not run
on the build.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Run 46 (release 1.2)
     - Run 60
   * - Setup, functional, slow
     - +0.317 ns
     - +0.386 ns, into ``g_lane[3].u_lane.s3_gain[15]``
   * - Setup, shift, slow
     - +1.536 ns
     - +0.790 ns
   * - Hold, functional, fast
     - +0.080 ns
     - +0.089 ns, into ``u_builder.old_m2[37]``
   * - Hold, shift, fast
     - +0.098 ns
     - +0.089 ns
   * - Insertion and skew at slow (``make clock-report``)
     - 2.600 ns, 0.461 ns
     - 2.510 ns, 0.491 ns
   * - Register clock pin slew at typical
     - 126 ps
     - 119.7 ps
   * - Cell area, utilization
     - 1,131,327 um2, 65.3%
     - 1,112,492 um2, 64.7%
   * - Die
     - 2270.40 x 1145.34 um
     - 2267.04 x 1145.34 um
   * - Power at typical, clock network
     - 63.57 mW, 21.39 mW
     - 62.87 mW, 20.84 mW
   * - Static IR drop, worst rail
     - 0.053%
     - 0.056%

Not checked here: the LUT read of row M5 and the ring reset of row M6 of
the design review have no test, and the void's clock margin (row M7) was
simulated only in the review, outside the repository. Seeds 2 and 3 of the
mutants were not drawn again on the mended RTL.
