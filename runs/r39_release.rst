Runs 39 to 43: release 1.2, and two probes of the clock tree and the ECO
=========================================================================

Run 39 is release 1.2's closing run. Runs 40 to 43 were run beside it on
the same machine (15 cores), at the pinned thread counts, to find the
causes of two figures that the release leaves open: the clock network's
power and the ECO's hold margin. None of them changed the released design.

Run 39: ``make signoff`` of release 1.2
---------------------------------------

Run 39 is ``make signoff`` from a clean clone of commit ``605f3b4`` in an
empty build folder. That commit differs from run 38's ``b44c40f`` only in
the sign-off configuration and ``tb/pending``: the power figure is recorded
without a bound, since three attempts at the tree stage missed the clock
network's 15 mW target that the 57 mW bound followed from (records of runs
19 to 38). Its layout equals run 38's, figure for figure. Its one failed step::

  [signoff] make clock-power
  [power] clock network            3849      83827    13.953     7.431   0.00231    21.387    17.631
  [power] FAIL: clock network 21.39 mW at typical (sign-off's power table), over the 15.0 mW target
  [signoff] FAIL: make clock-power

``signoff run --record`` in that run gave::

  SIGNOFF PASS amaranth_dmr: 30 passed; not applicable: frozen, rebuilt, levels, record

Every other project step passed (views, check-views, power sources,
floorplan, sky130 synthesis and timing at +2.071 ns, clock report, scan
shift with its self-test, four-state check, instance map and netlist
comparison), and the sky130 reference passed its 12 checks. Setup is
+0.171 ns at slow and hold +0.065 ns at fast, the clock report gives
2.600 ns and 0.458 ns at slow and 1.141 ns and 0.187 ns at fast, power is
63.54 mW, and the netlist equals run 38's byte for byte. The whole run
took 172 minutes, with runs 40 to 43 beside it. Its record check was not
applicable, because the run writes ``runs/signoff.csv``; the figures that
it wrote equal run 38's.

The release run on the same build::

  PASS  goals        4 of 4 items passed, 0 s
          note: power_mw = 63.542, with no bound
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS amaranth_dmr: 31 passed; not applicable: frozen, rebuilt, levels

Release 1.2 was first declared from it, and run 46 replaced it (record of
run 46). The clock network's target stayed listed in ``tb/pending`` with
run 39's 21.39 mW, and the project check ``make clock-power`` failed on
it.

Run 40: the tree without the builder's balancing
-------------------------------------------------

The tree builder's balancing delay buffers draw 3.49 mW in 270 cells (246
``sg13g2_buf_8`` and 24 ``sg13g2_buf_16``), the second share of the clock
network after the leaf drivers. 108 of them drive only the next one in a
chain. Run 40 built the tree of run 38's placement with
``-no_insertion_delay -dont_use_dummy_load``, so that the stage's own
early-leaf step would balance the tree with ``sg13g2_buf_4`` at the
leaves. It was stopped in the tree stage after the first skew round::

  [flow] lut_channel_clock: latest register 0.949 ns against 2.442 ns elsewhere, 0 delay buffers taken out, 0 kept
  [flow] skew round 0: latest register 2.520 ns, floor 2.120 ns, 1303 leaves delayed, 0 left as they would pass the latest

Without the builder's balancing, 1,303 leaves arrive more
than 0.4 ns before the latest register, and the LUT channel's registers
1.5 ns before it. An ``sg13g2_buf_4`` on each leaf draws about 2 uW, so the
leaves alone would cost about 2.6 mW, and the step's three rounds cannot
add the 1.5 ns that the channel lacks. The builder's chains balance whole
subtrees with fewer cells, so they stay. What they cost comes from their
size: each is the builder's tree buffer, whatever it drives. Sizing the
chains' inner buffers down is the cheaper step, and it is not done.

Run 41: the ECO's view of the worst hold path
---------------------------------------------

Run 38 and run 39 end with +0.065 ns of hold at the fast corner, from
``ctl_lut_wdata[33]`` to lane 1's LUT input ``A_DIN[1]``, against the
ECO's hold margin of 0.1 ns. Run 41 repeated run 38's ECO on its detailed
route, at its eight threads, up to the end of hold repair, and reported
that path as the repair left it. The repair met its margin in its own view
(worst +0.100 ns, this path +0.115 ns). The routed and extracted path is
0.050 ns shorter:

.. list-table::
   :header-rows: 1

   * - At the fast corner
     - ECO, after hold repair
     - Routed and extracted
   * - Launch clock at ``ctl_lut_wdata[33]``
     - 1.028 ns (``lut_channel_clock``, load 101 fF)
     - 1.017 ns (load 77 fF)
   * - Clock to output
     - 0.231 ns (load 67 fF)
     - 0.218 ns (load 57 fF)
   * - ``load_slew10257``
     - 0.093 ns
     - 0.086 ns
   * - Clock at ``A_CLK``
     - 0.835 ns (``clknet_4_10__leaf_clock_tap_west``, load 50 fF)
     - 0.853 ns (load 70 fF)
   * - Slack
     - +0.115 ns
     - +0.065 ns

The repair times every net that it does not change on the extraction of
the detailed route, and the nets that the ECO changes on estimates. After
the repair the ECO takes up the wire of every changed net and of every net
with a non-default rule (180 of them: the trunk and the tree nets over
200 um) and routes them again, and the router reroutes some neighbours too.
Both clock arrivals on this path moved after the repair had timed them:

- ``lut_channel_clock``, which feeds the LUT channel's tree above the
  launching register, came
  out of the ECO's route with 58 fF of wire at the fast corner against 82
  fF before it, so the register is clocked 11 ps earlier;
- lane 1's SRAM clock tap was moved by the ECO, before the repair, to
  ``clknet_4_10__leaf_clock_tap_west``, and the repair timed that new
  branch on an estimate (50 fF of load against 70 fF routed), so the SRAM
  is clocked 18 ps later.

The data path lost the other 20 ps, on the launching register's output
net, where the repair put an ``sg13g2_dlygate4sd3_1`` for another
endpoint in place of an ``sg13g2_buf_2``. The repair timed that net at
67 fF of load, and routed again it came to 57 fF (its wire from 48 to
36 fF).

Runs 42 and 43: a hold round on the extracted ECO
-------------------------------------------------

A hold round on the routed and extracted ECO would time every net as
sign-off does. Runs 42 and 43 ran one on run 38's ECO database, as a
script of its own between the ECO and the final stage (not in the flow):
extraction, ``repair_timing -hold`` with the 0.1 ns margin in the flow's
and the shift view, the new cells legalized with every other cell locked,
and the changed nets routed again. The round's own extraction of run 38's
ECO gave sign-off's slacks again, and the repair found 12 endpoints under
its margin::

  [flow] eco_hold_before, scan_en and test_mode at 0: setup WNS 0.171 ns, TNS 0.0 ns, hold WNS 0.065 ns (fast), 0.250 ns (slow)
  [flow] eco_hold_before, scan_en and test_mode at 1: hold WNS 0.099 ns (fast), 0.268 ns (slow)
  [INFO RSZ-0046] Found 12 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 12 hold buffers.

Run 42 took up only the 24 nets of the 12 new buffers. The router patched
the trunk on its way and left ``clock_trunk_1`` with 3 fF of wire against
107 fF, an open trunk net, as the ECO's first version did (the reason the
ECO routes every net with a non-default rule from scratch). Setup fell to
+0.097 ns and hold to +0.060 ns. Run 43 took up the 180 nets with a
non-default rule as well, 204 in all, and routed clean with no antenna
left. The final stage's extraction, which gave run 38's sign-off slacks
to the picosecond, judged both:

.. list-table::
   :header-rows: 1

   * - Final stage, extracted
     - Run 38
     - Run 42
     - Run 43
   * - Setup, functional, slow
     - +0.171 ns
     - +0.097 ns
     - +0.168 ns
   * - Hold, functional, fast
     - +0.065 ns
     - +0.060 ns
     - +0.087 ns
   * - Hold, shift, fast
     - +0.099 ns
     - +0.060 ns
     - +0.095 ns
   * - Cell area
     - 1,130,431 um2
     - 1,130,632 um2
     - 1,130,627 um2

Run 43's worst hold is another LUT input (``ctl_lut_wdata[80]`` to lane
0's ``A_DIN``). Routing the trunk and the long tree nets again moves the
LUT channel's clock arrivals by tens of picoseconds once more, and the LUT
inputs, whose SRAM clocks lead their registers by only 0.16 to 0.24 ns at
the fast corner, are the paths nearest the margin each time. So a hold
round after the ECO gains 22 ps on the functional view and costs 3 ps of
setup and about 25 minutes, and it does not reach 0.1 ns either. The ECO
cannot meet its own margin on the LUT inputs while every round routes the
clock nets with a non-default rule again after it has timed them. The
hold round is not in the flow, and release 1.2 keeps run 38's +0.065 ns.
Routing those nets once before the repair, or a larger LUT SRAM lead at
the fast corner, are the next steps, and neither was tried.
