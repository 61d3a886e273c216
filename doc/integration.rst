amaranth-dmr integration notes
==============================

The chip places two ``amaranth_dmr`` blocks, one for each half of a
1080 x 2400 panel, so each block corrects 540 pixels of every line. The
block is one flat hard macro on IHP SG13G2. The ports and registers are given
in the interface specification, and the arithmetic and reset behaviour in the
specification.

Figures that come from a run of the flow name that run. Run 77, ``make
signoff`` of a clean clone of commit ``2d79b3c``, gives the figures of the
current design, which carries the pixel reset span (the specification,
section Resets) and 1,982 antenna diodes. Of these, 1,879 stand beside
SRAM pins and the gates that SRAMs drive, and the rest were put in by the
antenna repairs. The figures below are run 77's unless they name another
run.

Outline and orientation
-----------------------

The outline is 2266.56 x 1149.12 um (run 77), with the long side east-west.
The core sits about 10 um inside it (2246.40 x 1126.44 um, run 77), and the
margin between holds only pins, supply straps and wires, so the block needs no
placement halo beyond its outline.

Place each instance in R0 or mirrored about its y axis (MY), for example
with the second instance mirrored. The mirror keeps
the rows horizontal and the supply straps vertical, and it turns the
standard cells and SRAMs only into orientations that their kit abstracts
allow (``SYMMETRY X Y``). Mirroring changes no wire length, so the timing
views serve both instances. The sign-off of run 77 checked the block in R0
alone, so run the chip's DRC and LVS on the mirrored instance too.

In an MY instance the west and east edges swap. The clocks, resets, pixel
input, frame timing and ring input then arrive on the east edge and the pixel
output leaves on the west edge. Pins on the north and south edges keep their
edge and run in the reverse order, so ``ring_out`` and the test pins sit at
the east end. Do not rotate the block by 90 degrees, because its TopMetal1
supply straps would then run parallel to the chip's TopMetal2 straps. The
abstract has no ``SYMMETRY`` statement, so give each instance its orientation
explicitly.

Pins
----

Every signal pin is a 0.2 um wide shape that reaches 1 um into the outline
from its edge, centred on a routing track. Pins are on Metal3 on the west and
east edges and on Metal2 on the north and south edges. Within each group bit
0 sits at the south or west end. The positions below are those of an R0
instance.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position along the edge, run 77 (um)
   * - ``clk_pix``, ``rst_pix_n``
     - west, south end
     - Metal3
     - y = 21.42 and 31.50
   * - ``px_in_valid``, ``px_in_data``, ``px_in_ready``, ``ft_vsync``,
       ``ft_rate``
     - west, middle
     - Metal3
     - y = 410.76 to 996.66, in that order
   * - ``clk_ring``, ``rst_ring_n``, ``ring_in``
     - west, north end
     - Metal3
     - y = 1097.88 to 1132.74
   * - ``ring_out``
     - north, west end
     - Metal2
     - x = 20.16 to 49.92
   * - ``grid_valid``, ``grid_data``, ``grid_ready``
     - north, between grid buffer B and the surface store
     - Metal2
     - x = 1432.80 to 1810.08
   * - ``px_out_valid``, ``px_out_data``
     - east
     - Metal3
     - y = 31.50 to 924.84
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south, west end
     - Metal2
     - x = 30.24 to 270.24

The supply pins are the block's TopMetal1 straps, described under Supply.

Keep-outs
---------

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the
chip routes over the block on TopMetal2 alone. The TopMetal1 straps run the
full height of the outline and end on its north and south edges, so keep the
chip's own TopMetal1 at the kit's TopMetal1 spacing from those edges. Reach
the signal pins from outside the outline on the pin's own layer.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, and the SRAM periphery and
arrays are tied to it. Its supply pins are vertical TopMetal1 straps, 4 um
wide and the full height of the outline, 30 for VDD and 29 for VSS
(run 77) at a 75.6 um pitch a net. VDD and VSS alternate every 37.8 um, with
the first VDD strap centred at x = 28.98 um and the first VSS strap at
x = 66.78 um (run 77).

TopMetal2 is left empty for the chip. Feed the block with horizontal
TopMetal2 straps that cross its TopMetal1 straps, and drop vias where they
cross. The IR-drop figure of the block is taken with that feed, VDD and VSS
straps in pairs every 151.2 um (twice the TopMetal1 pitch), the VDD straps
at 37.8 um plus a multiple of 151.2 um above the block's south edge and the
VSS straps 75.6 um above each VDD strap. That makes 244 VDD and 204 VSS feed
points (run 77). A coarser pitch raises the drop, so check the figure again
if the chip's grid is coarser. An MY instance keeps the same feed, since the
mirror moves no strap in y.

The block's static IR drop is 0.048% on VDD and 0.064% on VSS, 0.77 mV at
worst (run 77), against its budget of 3% a rail. The figure counts only the
drop inside the block, from the feed points to its cells, with the feed
points held at the ideal supply. The drop of the chip's own grid up to the
feed points adds to it directly. Reserve the block's full 3% (36 mV of
1.2 V) in the chip's budget, not the run figure, and hold the chip's drop to
the feed points within what remains. The block's slow corner is timed at
1.08 V, so the supply tolerance, the chip's drop and the block's drop
together must leave the cells at least that.

The block draws 62.5 mW at the typical corner on the workload run (run 77),
21.06 mW of it in the clock network. Release 1.2 (run 46) drew 63.6 mW,
21.39 mW of it in the clock network.

Metal fill
----------

The block carries no metal fill and no fill-exclusion marks, and its
sign-off did not check density. Fill is left to the chip, over the block's
outline as well. These are the densities of the block's drawn metal over
its outline in the GDS of run 77 (``make metal-density``: merged shapes of
each layer's drawing purpose, SRAMs and standard cells included).

.. list-table::
   :header-rows: 1

   * - Layer
     - Density, run 77
   * - Metal1
     - 29.2%
   * - Metal2
     - 14.1%
   * - Metal3
     - 19.8%
   * - Metal4
     - 13.5%
   * - Metal5
     - 10.9%
   * - TopMetal1
     - 10.5%
   * - TopMetal2
     - 0%

Every layer is below the kit's minimum global density (35% on Metal1 to
Metal5, 25% on TopMetal1 and TopMetal2). The timing views were extracted
without fill, so fill inside the outline adds capacitance that they do not
include.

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

``clk_pix`` enters one ``sg13g2_buf_16`` at the south-west corner of the
core, which drives the block's clock tree. The source-driver line latches
take ``px_out``, so match their clock to the arrival of ``clk_pix`` at the
block's registers. The figures below are from ``make clock-report`` on the
extracted routed wires of run 77, counted from the ``clk_pix`` pin.

.. list-table::
   :header-rows: 1

   * - Corner, run 77
     - Earliest register
     - Latest register
     - ``px_out`` registers
   * - slow (1.08 V, 125 C)
     - 2.208 ns
     - 2.644 ns
     - 2.242 to 2.295 ns
   * - fast (1.32 V, -40 C)
     - 0.987 ns
     - 1.171 ns
     - 1.020 to 1.052 ns

Both corners meet the specification's caps of 2.7 ns of insertion and
0.6 ns of skew (the specification, section Clock).

Port timing
-----------

Every budget below is the time the chip may take outside the block, counted
from the mean arrival of the clock at the block's registers, to which the
port registers are balanced. For an input it runs from the clock edge to the
data at the pin, and for an output from the pin to the chip's capturing
register ahead of the next edge. The budgets assume that the chip's registers
at the far end see the clock at that mean arrival. Where the chip's clock
arrives earlier or later, the difference comes out of the budget. The
minimum delay is 0 ns at every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Inputs
     - Outputs
     - Budget, functional mode
   * - Pixel input
     - ``clk_pix``
     - ``px_in_valid``, ``px_in_data``
     - ``px_in_ready``
     - 3.4 ns
   * - Frame timing
     - ``clk_pix``
     - ``ft_vsync``, ``ft_rate``
     -
     - 4.3 ns
   * - Grid feed
     - ``clk_pix``
     - ``grid_valid``, ``grid_data``
     - ``grid_ready``
     - 3.8 ns
   * - Pixel output
     - ``clk_pix``
     -
     - ``px_out_valid``, ``px_out_data``
     - 4.3 ns
   * - Register ring
     - ``clk_ring``
     - ``ring_in``
     - ``ring_out``
     - 16 ns
   * - Scan chains 0 to 7, scan control
     - ``clk_pix``
     - ``scan_in[7:0]``, ``scan_en``, ``test_mode``
     - ``scan_out[7:0]``
     - 30% of the period
   * - Scan chain 8
     - ``clk_ring``
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 30% of the period

The port registers of each clock are balanced to their mean arrival. These
are the arrivals at the port registers in the sign-off of run 77, counted from
the clock pin, with the largest difference of one register from the mean.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Slow
     - Typical
     - Fast
   * - ``clk_pix``
     - 237
     - 2.268 ns, 0.133 ns
     - 1.461 ns, 0.082 ns
     - 1.013 ns, 0.055 ns
   * - ``clk_ring``
     - 56
     - 0.680 ns, 0.066 ns
     - 0.437 ns, 0.034 ns
     - 0.299 ns, 0.025 ns

Within these budgets the outputs keep 2.854 ns of setup slack at the slow
corner (``scan_out[4]``) and 0.124 ns of hold slack at the fast corner
(``px_out_data[44]``) in the functional mode of run 77.

In the shift mode every port has 30% of the 40 ns period (12 ns). The
constraints assume an ``sg13g2_buf_4`` driving each input, an
``sg13g2_buf_8`` driving each clock, 10 fF on each output and 30 fF on
``px_out``, the route to the far line latches. If the chip differs, time it
with the block's timing views at its own drivers and loads.

Both resets are asynchronous and have no timing relation to either clock.
Inside the block each is bounded at 8 ns from its pin, and the crossings
between the two clocks at 8 ns, with no hold check.

Resets and frame timing
-----------------------

You can assert either reset at any time. Release it with its clock running,
because each domain leaves reset through a two-stage synchronizer, at the
second rising edge after the pin rises, and serves inputs sampled from the
third edge on (the interface specification, section Resets).

After a pixel reset, ``px_in_ready`` and ``grid_ready`` stay low until the
first strobe taken after it, and the pixel-side configuration is back at its
reset values, so the host commits the configuration again. During a ring
reset and for two cycles after it, keep ``ring_in`` idle.

The frame rules are those of the interface specification, section Frame
timing:

- ``ft_vsync`` is a one-cycle strobe in vertical blanking, at least 540
  cycles before the frame's first beat, with ``ft_rate`` valid in the same
  cycle.
- A strobe is taken when it is the first since reset or comes at least 1,024
  cycles after the previous taken strobe. Otherwise it is ignored.
- At a taken strobe both sources drop any data that was not accepted and
  start again, the pixel source at line 0, beat 0, and the grid feed at row
  0.
- A frame has at most 2,400 lines.

The SRAM contents are unknown at power-up, so the host loads every surface
that the builder can reach before it enables droop.

Ring
----

The two instances of a chip sit in one ring in series and need no identity
strap. The first one on the ring is reached with hop count 0 and the second
with hop count 1, since every slice lowers the hop count by one.

Test
----

Scan has nine chains, each from ``scan_in[k]`` to ``scan_out[k]``. Each chain
stays in one clock domain, so the block has no lockup latch, and each
``scan_out`` is driven by an ``sg13g2_buf_2`` from the last flop.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain, run 77
   * - 0 to 7
     - ``clk_pix``
     - 769, 769, 769, 770, 773, 769, 769 and 767
   * - 8
     - ``clk_ring``
     - 218

The chains are stitched by placement, so their lengths change from run to
run. Take them from the closing run's chain report. Run 77 shifted through
every chain at these lengths in ``make scan-shift``. To shift, hold ``scan_en`` and ``test_mode`` at
1 and run both clocks at 25 MHz. In
``test_mode`` the reset synchronizers are bypassed, so the tester drives the
resets, and every SRAM enable is forced low while ``scan_en`` is high. Hold
``scan_en`` and ``test_mode`` at 0 in functional operation.

Hand-off views
--------------

``make views`` writes the views from the routed block: the GDS, the abstract
(LEF), the netlist, the SPEF and a Liberty timing model for each of the
slow, typical and fast corners, and the constraints of the functional and
shift modes. ``make check-views`` reads them as the chip will and holds them to the
routed block, and run 77's set passed it. The timing models are written without a driving cell on any
input or clock port, so the arcs start at the
block's pins and you add your own drivers at the chip level. The SDC views
keep the driving cells of the constraints. Each model gives ``VDD`` and
``VSS`` as supply pins (``pg_pin``, ``primary_power`` and
``primary_ground``) with a ``voltage_map`` at the corner's supply, taken
from the kit's SRAM Liberty for that corner (1.08 V slow, 1.20 V typical and
1.32 V fast). The views of release 1.1 (run 18) were written before this
change and give the supply pins as plain inputs, with the data inputs'
driving cell in their arcs.
