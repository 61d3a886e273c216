Run 46: release 1.2
===================

Run 46 is ``make signoff`` from a clean clone of commit ``8cf6024`` in an
empty build folder, at the pinned thread counts, with run 47 and a CI
trial beside it for part of the time. That commit differs from run 39's
``605f3b4`` in the ECO alone: the nets that its repair changes are timed
on placement estimates under the extracted wires, and its repair takes no
``sg13g2_buf_1`` (record of runs 44 to 47). Every stage key up to the
detailed route equals run 39's, and the detailed route gave the same
figures. The ECO and the final stage then gave run 44's figures again::

  [flow] final, scan_en and test_mode at 0: setup WNS 0.317 ns, TNS 0.0 ns, hold WNS 0.080 ns (fast), 0.250 ns (slow)
  [flow] final, scan_en and test_mode at 1: hold WNS 0.098 ns (fast), 0.269 ns (slow)

Sign-off in the run, and ``signoff run --release`` on the same build::

  SIGNOFF PASS amaranth_dmr: 30 passed; not applicable: frozen, rebuilt, levels, record

  PASS  goals        4 of 4 items passed, 0 s
          note: power_mw = 63.57, with no bound
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS amaranth_dmr: 31 passed; not applicable: frozen, rebuilt, levels

Every project step passed but ``make clock-power`` (views, check-views,
power sources, floorplan, sky130 synthesis and timing at +2.071 ns, clock
report, scan shift with its self-test, four-state check, instance map and
netlist comparison), and the sky130 reference passed its 12 checks. The
clock network is the tree of run 39, cell for cell::

  [power] clock network            3849      83827    13.953     7.431   0.00231    21.386    17.626
  [power] FAIL: clock network 21.39 mW at typical (sign-off's power table), over the 15.0 mW target

The whole run took 169 minutes.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Run 39
     - Run 46
   * - Setup, functional, slow
     - +0.171 ns
     - +0.317 ns
   * - Setup, shift, slow
     - +1.622 ns
     - +1.536 ns
   * - Hold, functional, fast
     - +0.065 ns
     - +0.080 ns
   * - Hold, shift, fast
     - +0.099 ns
     - +0.098 ns
   * - Hold, functional, typical
     - +0.130 ns
     - +0.139 ns
   * - Port register skew at slow, ``clk_pix`` and ``clk_ring``
     - 0.126 ns, 0.156 ns
     - 0.127 ns, 0.156 ns
   * - Cell area, utilization
     - 1,130,431 um2, 65.3%
     - 1,131,327 um2, 65.3%
   * - Power, clock network
     - 63.54 mW, 21.39 mW
     - 63.57 mW, 21.39 mW
   * - Static IR drop, VDD
     - 0.053%
     - 0.053%

The worst setup path is now lane 1's ``s1_distance[5]`` from lane 0's
``plane_node[1]`` (run 39's second worst, +0.313 ns there). The worst hold
is the grid buffer input of run 44, at the fast corner. Release 1.2 is
declared from run 46 in place of run 39.
