amaranth-dmr integration notes
==============================

These notes are for the chip that places two ``amaranth_dmr`` blocks, one
for each half of the panel. The ports and registers are given in the
interface specification, and the arithmetic and reset behaviour in the
specification.

Placement and supply
--------------------

The block is one flat level on IHP SG13G2, 2266.56 x 1149.12 um, with its
long side east-west. Pins sit on the edges that the floorplan gives: pixel
input, frame timing, both resets, both clocks and the ring input on the
west edge, the pixel output on the east edge, the grid feed and
``ring_out`` on the north edge, and the test pins at the west end of the
south edge. Signal pins are on Metal2 (north and south edges) and Metal3
(west and east edges).

The block's supply pins are its vertical TopMetal1 straps (``VDD`` and
``VSS``, 4 um wide at a 75.6 um pitch). TopMetal2 is left empty, so you
feed the block with horizontal TopMetal2 straps that cross the TopMetal1
straps and drop vias where they cross. The IR-drop figure of the block is
taken with that feed, with VDD and VSS straps in pairs every 151.2 um. A
wider pitch than that raises the drop, so check the figure again if the
chip's grid is coarser.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Entry
   * - ``clk_pix``
     - 117.5 MHz (8.51 ns)
     - 25 MHz (40 ns)
     - South end of the west edge
   * - ``clk_ring``
     - 25 MHz (40 ns), asynchronous to ``clk_pix``
     - 25 MHz (40 ns)
     - North end of the west edge

Port budgets are counted from the mean clock arrival at the block's port
registers, with 0.25 ns of setup and 0.05 ns of hold uncertainty and 5%
OCV. The block's constraints are in ``flow/constraints/amaranth_dmr.sdc``,
one file for both modes, with the mode set by the Tcl variable ``MODE``
(``func`` or ``shift``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget outside the block (func)
   * - Pixel input
     - ``px_in_valid``, ``px_in_data``, ``px_in_ready``
     - 3.4 ns
   * - Grid feed
     - ``grid_valid``, ``grid_data``, ``grid_ready``
     - 3.8 ns
   * - Frame timing
     - ``ft_vsync``, ``ft_rate``
     - 4.3 ns
   * - Pixel output
     - ``px_out_valid``, ``px_out_data``
     - 4.3 ns
   * - Register ring
     - ``ring_in``, ``ring_out``
     - 16 ns
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 30% of the shift period

Both resets are asynchronous and are bounded at 8 ns from their pins. The
crossings between the two clocks are inside the block, each bounded at
8 ns with the hold check dropped.

Ring
----

The two instances of a chip sit in one ring in series and need no identity
strap. The first one on the ring is reached with hop count 0 and the second
with hop count 1, since every slice lowers the hop count by one. Keep
``ring_in`` idle during a ring reset and for two cycles after it.

Test
----

Scan has nine chains: chains 0 to 7 on ``clk_pix`` and chain 8 on
``clk_ring``, each from ``scan_in[k]`` to ``scan_out[k]``. Hold ``scan_en``
and ``test_mode`` at 1 to shift. In ``test_mode`` the reset synchronizers
are bypassed, so the tester drives the resets, and every SRAM enable is
forced low while ``scan_en`` is high.

Hand-off views
--------------

The GDS, the abstract (LEF), the Liberty views for each corner, the
netlist, the SPEF and the constraints are built by the Makefile once the
block is routed. The routed block is not finished yet, so none has been
delivered.
