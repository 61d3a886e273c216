Runs 77 and 78: the clean sign-off of main's flow
=================================================

Main's flow puts antenna diodes beside the SRAM pins and the gates that
SRAMs drive (commit ``b9ac5ae``), and its ECO puts a diode beside every gate
pin within 10% of an antenna limit (commit ``97ad102``). ``make signoff``
runs ``make antenna-gds`` on the GDS. Run 77 is one ``make signoff`` of
that flow from a clean clone, neither moved nor edited while it ran.

Runs
----

- Run 77 is ``make signoff`` of a clean clone of ``2d79b3c`` with an empty
  build folder. Its stage reports equal run 72's up to the detailed route,
  line for line, and its final DEF and netlist are byte for byte those of
  run 78.
- Run 78 is ``make signoff`` of another clean clone of ``2d79b3c`` on a
  copy of run 76's build (run 72's stages and main's ECO), whose stage keys
  equal that commit's, so that it began at the final stage. It ran the
  final stage, the GDS and every project step that ``make signoff`` runs
  before sign-off's own run, each of which passed, and was stopped in
  sign-off's own run to give its processors to run 77, so ``make
  clock-power`` and the sky130 checks did not run in it.

Results
-------

Run 77 gave SIGNOFF PASS on the IHP block and passed the sky130
reference's 12 checks::

  SIGNOFF PASS amaranth_dmr: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PARTIAL amaranth_dmr_sky130 (not signed off): 12 passed; not run: frozen, placement, ...

The sky130 line is the expected one: ``make signoff`` runs only the checks
of ``SKY130_CHECKS`` on the reference, as the README's sky130 section says.
Every project step passed except ``make clock-power``, the listed miss, so
``make signoff`` ended with an error for that step alone::

  [antenna] PASS: no antenna violation in amaranth_dmr.gds
  [views] PASS: build/amaranth_dmr/views checked in 159 s
  [power] feed points in signoff/amaranth_dmr.toml match the power grid
  [check] PASS: 75 checks
  [sky130] clk_pix 11.76 ns: setup WNS 2.334 ns, TNS 0.0 ns
  [clock] PASS at the slow corner
  [clock] PASS at the fast corner
  [scan] PASS
  [xcheck] PASS
  [sram] PASS: the surface store's enable changed only at clock edges
  [map] PASS
  [compare] PASS: 12 runs equal on ihp, sky130, rtl
  [power] FAIL: clock network 21.06 mW at typical (sign-off's power table), over the 15.0 mW target
  [signoff] FAIL: make clock-power

.. list-table:: Figures of run 77
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow, functional and shift
     - +0.273 ns and +0.361 ns
   * - Hold, fast, functional and shift
     - +0.072 ns and +0.072 ns
   * - Cell area
     - 1,124,607 um2, utilization 64.9%
   * - Antenna diodes
     - 1,982: 1,879 beside SRAM pins and the gates that SRAMs drive,
       78 from ``repair_antennas`` and 25 from the ECO's margin step
   * - Power at typical
     - 62.47 mW, 21.06 mW of it in 3,816 clock network cells
   * - Clock insertion and register skew
     - 2.644 ns and 0.435 ns at slow, 1.171 ns and 0.184 ns at fast
   * - Scan chains
     - 769, 769, 769, 770, 773, 769, 769 and 767 flops on ``clk_pix``,
       218 on ``clk_ring``
   * - Time from a clean checkout
     - 264 minutes, with run 78 beside it for the first 97 minutes and a
       CI trial for 45

Sign-off's report of run 77 equals run 74's in every figure and item,
except the bench's simulation time, the folders that it names, the GDS's
hash (the GDS carries its date) and a note that the faults check's copies
of the project leave out large built files. Its recorded
figures equal ``runs/signoff.csv`` as committed, so ``--record`` left that
file unchanged. ``make metal-density`` and ``make picture-routed`` ran on
run 77's build after ``make signoff``; the densities are those of the
integration notes, and the picture is ``runs/r77_routed.png``.

A CI trial of ``.ci/run`` with an empty HOME on a clean clone of
``2d79b3c`` passed in 46 minutes, with run 77 beside it.

Not checked
-----------

- ``signoff run --release`` was not run on run 77's build, and no release
  is declared from it.
- The ECO's antenna margin of 10% rests on the two nets that run 71
  measured; other nets were not measured.
