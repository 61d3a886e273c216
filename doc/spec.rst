amaranth-dmr specification
==========================

amaranth-dmr corrects the pixel stream of one half of a 1080 x 2400 LTPO OLED
panel on its way to the source-driver line latches. Every subpixel gets a
demura offset, interpolated from a coarse grid of calibration points, and is
then multiplied by a droop gain that depends on its gray level and on how long
the panel holds each frame. The driver carries two instances, one per half
panel. The block is built for IHP SG13G2 at 117.5 MHz, and the same RTL is
synthesized for sky130 at 85 MHz as a reference.

The block is one flat level, ``amaranth_dmr``. The ports, registers and the
ring packet are given in the interface specification. This document gives
the function, the arithmetic to the bit, the pipeline, the memories, the
control sequences and the physical plan.

Overview
--------

Two pixels arrive per clock on a 60-bit valid/ready stream (RGB, 10 bits a
subpixel) and leave 12 cycles later on a 72-bit valid-only stream (RGB, 12
bits a subpixel). A half line is 540 pixels, so 270 beats. The units are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``dmr_lane`` x 6
     - Plane select, horizontal and plane interpolation, gain multiply,
       rounding and clamping of one subpixel
   * - ``dmr_lut_port`` x 6
     - Droop LUT of one lane and its gain interpolation
   * - ``dmr_grid``
     - Grid fill port, three row slots, column prefetch, vertical
       interpolation and the column window
   * - ``dmr_builder``
     - Surface interpolation, decay toward the target, slope, LUT writes
   * - ``dmr_frame_timer``
     - Hold-time measure, frame-start sequence, rate check
   * - ``dmr_ring_slice``
     - Ring protocol, configuration registers, mailbox (``clk_ring``)
   * - ``dmr_config_cdc``
     - Staging and shadow configuration, commit and mailbox crossing
   * - ``dmr_input_stage``, ``dmr_output_stage``
     - Port registers

Lanes 0 to 2 carry pixel 0 (the left one, at even x) R, G and B, and lanes 3
to 5 carry pixel 1. GRAY_PLANES, the number of gray planes a grid point
holds, is the sizing parameter (3 to 6). It is set in the package
``dmr_pkg`` and can be changed with the define ``DMR_GRAY_PLANES`` for a
test build. GRAY_PLANES is 3, the value chosen at the first synthesis, and
the figures below are for it.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Input gray ``g``
     - unsigned 10 bits
   * - Output
     - unsigned 12 bits, clamped
   * - Grid offset
     - signed 8 bits, in output LSBs
   * - Vertical result ``v``
     - signed, 4 fraction bits (offset x 16)
   * - Horizontal result ``h``
     - signed, 8 fraction bits (offset x 256)
   * - Plane fraction ``t``
     - 0 to 256, where 256 is 1
   * - Gain ``G``
     - unsigned 16 bits, 14 fraction bits (16384 is 1)
   * - Surface gain code
     - unsigned 9 bits, gain = 16384 + 16 x (code - 256), so 0.75 to 1.249
   * - Time-constant code ``c``
     - unsigned 5 bits, tau = 2^(c/2) hold-time units
   * - Hold time ``dt``
     - unsigned 18 bits, saturating at 262,143 units of 2^U cycles

All shifts of signed values are arithmetic, so they round toward minus
infinity. "Round" below always means add half, then shift.

Pixel path
----------

Arithmetic
~~~~~~~~~~

For a subpixel of gray ``g`` at pixel column ``x`` (0 to 539) of line ``y``
(0 to 2399), with lane color ``c``:

1. Grid position. ``r = y >> 4``, ``fy = y & 15``, ``j = x >> 4``,
   ``fx = x & 15``. ``o(r, j, p)`` is the offset of color ``c`` in plane
   ``p`` of grid point (row ``r``, column ``j``).

2. Vertical interpolation, in the grid engine, for every plane:
   ``v(j, p) = 16 * o(r, j, p) + fy * (o(r+1, j, p) - o(r, j, p))``.

3. Horizontal interpolation, in the lane:
   ``h(p) = 16 * v(j, p) + fx * (v(j+1, p) - v(j, p))``.

4. Plane select. The plane nodes ``N[0]`` to ``N[P-1]`` are 10-bit
   configuration values, meant to rise with ``p``. If ``g < N[0]``, then
   ``lo = hi = 0`` and ``t = 0``. Otherwise ``lo`` is the largest ``p`` with
   ``N[p] <= g``. If ``lo = P-1``, then ``hi = lo`` and ``t = 0``. Otherwise
   ``hi = lo + 1`` and ``t = min(256, ((g - N[lo]) * R[lo]) >> 8)``, where
   the 16-bit reciprocal ``R[p]`` is set by the host to
   ``floor(65536 / (N[p+1] - N[p]))``.

5. Plane interpolation and rounding:
   ``off = (256 * h(lo) + t * (h(hi) - h(lo)) + 32768) >> 16``, which lies in
   -128 to 127. With demura disabled, ``off = 0``.

6. Sum: ``s = 4 * g + off`` (signed, -128 to 4219).

7. Gain. ``n = g >> 2`` addresses the lane's LUT, whose word holds
   ``value`` (bits 15:0) and a signed ``slope`` (bits 31:16).
   ``G = value + ((slope * (g & 3)) >> 2)``, taken modulo 2^16. With droop
   disabled, or while the LUT is not valid, ``G = 16384``.

8. Output: ``out = clamp((s * G + 8192) >> 14, 0, 4095)``.

With both corrections disabled the output is ``4 * g`` exactly.

Pipeline
~~~~~~~~

The latency is fixed at 12 cycles. A beat accepted at rising edge ``n``
loads the input register at that edge and the output register at edge
``n + 12``, so ``px_out_valid`` is high in the cycle after edge ``n + 12``
and the sink captures the beat at edge ``n + 13``. The requirement of 14
cycles, with both port registers counted, leaves one cycle of margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - Input register, beat and line counters
   * - 1
     - LUT address ``g >> 2`` to the SRAM, compare with the plane nodes
   * - 2
     - LUT read registered at the macro, plane fraction multiply
   * - 3
     - Gain interpolation, window select of planes ``lo`` and ``hi`` at
       columns ``j`` and ``j+1``
   * - 4 to 5
     - Horizontal interpolation for both planes
   * - 6 to 7
     - Plane interpolation, rounded offset
   * - 8
     - Sum ``4 * g + off``
   * - 9 to 10
     - Gain multiply, split over two stages
   * - 11
     - Round and clamp
   * - 12
     - Output register

The output register is loaded only by beats. It holds its last value while
``px_out_valid`` is low, and clears to zero in a pixel reset.

Stalls
~~~~~~

The pixel path never stalls inside. ``px_in_ready`` is low, and only low,
in these cases:

- the pixel domain is in reset, or no ``ft_vsync`` has been taken since;
- the frame-start sequence is running (from a taken strobe until the drain
  and the build have ended);
- the grid rows or window columns that the next beat needs are not ready;
- a mailbox LUT read is in flight;
- the frame already has 2,400 lines. The next beat waits for the next
  strobe.

With the grid feed one row ahead, the block accepts a beat in every cycle of
a line and across line ends, so throughput is two pixels a cycle.

Grid engine
-----------

Grid feed and row slots
~~~~~~~~~~~~~~~~~~~~~~~

A frame uses grid rows 0 to 150 (``y = 16r``), each of 35 points at
``x = 0, 16, ..., 544``. The feed sends one 32-bit word for every plane of
every point, rows in order, points left to right, planes 0 upward. A word
carries the R, G and B offsets in bits 7:0, 15:8 and 23:16. Bits 31:24 are
ignored. A row is therefore ``35 * P`` words.

The grid buffer is 256 words of 96 bits (two 256 x 48 macros side by side).
Plane ``p`` of a point is stored at bits ``24 * (p mod 4) + 8c`` of word
``p div 4``. With P at most 4 a point takes one word, at address
``35 * slot + j``. With P of 5 or 6 it takes two, at ``2 * (35 * slot + j)``
and the next. Row ``r`` goes into slot ``r mod 3``. The fill assembles a
point in a register and writes it once its last plane arrives.

Two slots are read by the current line while the third is filled. Row
``r + 2`` can be written once the engine has moved to line ``16 * r``, so
the feed has 16 line times for each row. After row 150 is stored,
``grid_ready`` stays low until the next taken strobe, so the feed never sends
a row of the next frame that the restart would then drop.

Column window
~~~~~~~~~~~~~

For every column ``j`` of a line the engine reads the points of rows ``r``
and ``r + 1``, interpolates them vertically for every plane and color
(``v`` above), and loads the result into a window of four columns. A cell
of 16 pixels (8 beats) needs columns ``j`` and ``j + 1``. The engine keeps
two columns in flight, and the window entry is the running column count
modulo 4, across line ends. The next line's columns 0 and 1 are read during
the current line's last two cells (``x = 512`` to 539), and fill writes are
held off there. The last cell has only 6 beats, and at P of 5 or 6 a column
takes four reads, so this overlap is what keeps lines back to back.

The engine has priority on the grid buffer. A fill write waits while the
engine reads, and the two never meet on one address, because the slot being
filled is never read. The fill has a feed register and two word buffers, so
it may take up to 2P + 1 words of a row before its slot is free, and holds
them until it is. ``grid_ready`` is low while all three are full.

Droop LUTs and the builder
--------------------------

LUTs
~~~~

Each lane has a 256 x 32 LUT, addressed by ``g >> 2``. The pairs of one
color (lanes 0 and 3, 1 and 4, 2 and 5) hold the same table. A lane reads
its LUT in every cycle that it holds a beat in stage 1.

Refresh-interval axis
~~~~~~~~~~~~~~~~~~~~~

The surface store holds eight surfaces of 64 gray nodes. Surface ``k``
(0 to 7) belongs to the hold time ``T0 * 2^k``, with ``T0 = 2^B`` units.
B is a configuration value, 10 at reset, and the unit is ``2^U`` pixel
cycles with ``U`` 10 at reset, so the surfaces span 8.9 ms to 1.14 s.

From the hold time ``dt`` the builder takes ``k`` and the fraction ``f``
(8 bits) toward surface ``k + 1``. Let ``L`` be the position of the leading
one of ``dt``.

- If ``dt < 2^B`` (``dt = 0`` included): ``k = 0``, ``f = 0``.
- If ``L - B >= 7``: ``k = 7``, ``f = 0``.
- Otherwise ``k = L - B`` and ``f`` is the 8 bits below the leading one,
  ``(dt << 8) >> L`` taken modulo 256.

The octave of ``dt`` is 0 in the first case, 7 in the second and ``k`` in
the third. The hold time has 18 bits so that a hold of ``2^(B+7)`` units,
131,072 at reset, reaches surface 7. It saturates at 262,143.

Target
~~~~~~

Each surface word holds the gain codes of R, G and B in bits 8:0, 17:9 and
26:18 and the time-constant code in bits 31:27, at address
``{k[2:0], m[5:0]}``. For LUT node ``n`` (0 to 255) of color ``c``, with
``m = n >> 2``, ``q = n & 3``, ``m1 = min(m + 1, 63)`` and
``k1 = min(k + 1, 7)``:

- ``S(s, m) = 16384 + 16 * (code_c(s, m) - 256)``
- ``A(s) = (4 - q) * S(s, m) + q * S(s, m1)``
- ``target = ((256 - f) * A(k) + f * A(k1) + 512) >> 10``

The time-constant code of node ``n`` is the one in word ``{k, m}``.

Decay
~~~~~

Each node moves from its value ``old`` toward the target by the weight
``w = 1 - 2^(-dt/tau)``, computed without a divider:

- ``x = (dt * M) >> (c >> 1)``, with ``M = 256`` for even ``c`` and 181 for
  odd ``c``. ``x`` is ``dt / tau`` with 8 fraction bits.
- ``E = T[(x >> 3) & 31] >> (x >> 8)``, and ``E = 0`` once ``x >> 8`` is 17
  or more. ``T[i] = round(65536 * 2^(-i/32))``:
  65536, 64132, 62757, 61413, 60097, 58809, 57549, 56316, 55109, 53928,
  52773, 51642, 50535, 49452, 48393, 47356, 46341, 45348, 44376, 43425,
  42495, 41584, 40693, 39821, 38968, 38133, 37316, 36516, 35734, 34968,
  34219, 33486.
- ``w = 65536 - E``.
- ``d = target - old``. The step is ``(|d| * w) >> 16`` with the sign of
  ``d``. If that is zero while ``d`` is not, the step is 1 with the sign of
  ``d``, so a long time constant still settles.
- ``new = old + step``.

The first build after a pixel reset, and the first after droop is enabled,
writes the targets directly (``w = 1``).

Slope and build order
~~~~~~~~~~~~~~~~~~~~~

The slope of node ``n`` is ``new(n + 1) - new(n)`` in 16 bits, and node 255
gets slope 0. The builder reads a node from one copy of the pair and writes
both copies in one cycle, word ``n`` once ``new(n + 1)`` is known. Each of
the three pairs works in parallel, so one node costs 1.5 macro cycles per
copy and a build of 256 nodes ends within 420 cycles of its start.

Frame timing
------------

Strobe and frame-start sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ft_vsync`` is a one-cycle strobe in vertical blanking, at least two line
times (540 cycles) before the frame's first active beat. A strobe is taken
when it comes at least 1,024 cycles after the previous taken strobe, or is
the first since reset. A strobe that is not taken is ignored, apart from a
sticky status bit, so the sequence below is never cut short.

At a taken strobe the frame timer:

1. latches the hold time (below) and ``ft_rate``, and compares the octave;
2. drops ``px_in_ready`` and ``grid_ready`` and lets the pipeline drain for
   16 cycles, so that beats already accepted leave with the state they were
   accepted under;
3. at the end of the drain (the frame start) moves a staged commit into the
   shadow configuration, resets the frame position to line 0, beat 0,
   restarts the grid fill at row 0 and starts the builder if droop is
   enabled;
4. raises ``px_in_ready`` once the build has ended and the window holds
   columns 0 and 1 of line 0.

With droop disabled no build runs and the LUT-valid flag clears.

Hold time and rate check
~~~~~~~~~~~~~~~~~~~~~~~~

The hold time is ``min(N >> U, 262143)``, where ``N`` is the number of
pixel cycles between the edges that sample two successive taken strobes
(counted in 28 bits, saturating) and ``U`` is the value in effect when the
second strobe is taken. U is 10 at reset, and values above 10 count as 10.
The hold time is invalid from reset until the first taken strobe. The
octave, ``k``, ``f`` and the rate check use the B that the frame start has
just moved into the shadow registers, as the build does. At that first strobe the builder takes ``k`` from
``ft_rate`` (values above 7 count as 7) with ``f = 0``, and the rate check is
skipped.

``ft_rate`` announces the octave of the coming frame's hold time and is
latched with the strobe. At the next taken strobe the octave of the measured
hold time is compared with it, and a difference sets the sticky
rate-mismatch bit of the pixel status. The builder always works from the
measured hold time of the frame that has just ended, since the next one is
not known yet.

Configuration and mailbox
-------------------------

The configuration registers live in the ring domain and are read back there.
The pixel domain runs on a shadow copy that changes only at a frame start,
so a frame never mixes settings.

Commit
~~~~~~

Writing the commit bit sets commit-pending and raises a request level to the
pixel domain. The pixel domain samples the request through a two-stage
synchronizer, copies the configuration registers into staging, checks three
cycles later that the request is still high, and then raises its
acknowledge. The ring side clears commit-pending when it sees the
acknowledge, and drops its request. The pixel side drops the acknowledge
once it sees the request low. While commit-pending is set the ring side
refuses configuration writes and a second commit. The staging copy moves
into the shadow registers at the next frame start. The pixel side makes no
copy during the frame-start sequence. A request that it sees then is copied
once the sequence ends and moves into the shadow registers at the following
frame start.

The request is a level, not a toggle, so it survives a pixel reset. A
commit written while the pixel domain is in reset, or cut off by a pixel
reset before the acknowledge, is served once the pixel reset ends. So is a
commit whose acknowledge meets a pixel reset on its way to the ring side
(section Resets). The check three cycles after the copy makes a ring reset
that lands during the copy discard the copy, because the ring registers may
have changed under it.

Mailbox
~~~~~~~

Surface-store writes and reads, LUT reads and pixel-status reads go through
a mailbox with the same request and acknowledge levels. The ring side holds
the command, address and data steady until the acknowledge, and refuses a
second command while one is outstanding. The pixel side serves surface
accesses only while the builder is idle, LUT reads only between the end of a
build (or the frame start, with no build) and 536 cycles after the strobe,
and status reads at any time. A LUT read waits until no beat is in stage 1,
holds ``px_in_ready`` low while it is in flight, and is served by the lane's
own LUT. A request that the pixel side has not served when a pixel reset
comes is served after it. Every command is safe to repeat, except that the
status read clears the rate-mismatch bit.

A pixel reset leaves the pixel side's copy of the command and its result
register as they are, so the result stays steady until the ring side has
taken it. A command whose acknowledge meets a pixel reset is served again
after the reset (section Resets), and ``MB_RDATA`` gets the word of that
service.

A status read captures the pixel status and clears ``rate_mismatch`` and
``strobe_ignored`` at one pixel edge. An event at that edge sets its bit
after the clear, so the next status read returns it.

Clocks, resets and modes
------------------------

``clk_pix`` (117.5 MHz) clocks everything but the ring slice and the ring
half of the crossing, which run on ``clk_ring`` (25 MHz, asynchronous). The
two domains meet only in the commit and mailbox crossings, where every data
bit is held steady by its sender while a synchronized level qualifies it.

Resets
~~~~~~

Each reset asserts asynchronously and is released through a two-stage
synchronizer of its own domain, so the logic leaves reset at the second
rising edge after the pin rises. Inputs sampled from the third edge on are
served. In ``test_mode`` the synchronizers are bypassed so that the tester
controls reset. The ring domain also sees the pixel reset, to show it in
status and to hold off the commit and mailbox acknowledges.

A pixel reset alone:

- discards every beat in the pipeline, clears ``px_out_valid`` and keeps
  ``px_in_ready`` and ``grid_ready`` low until the first strobe taken after
  it, because the frame position is unknown until then;
- returns the staging and shadow registers to their reset values and sets
  the ring-readable configuration-lost bit, which stays set until the next
  commit is acknowledged;
- clears every pixel status bit (``rate_mismatch`` and ``strobe_ignored``
  included), so the LUT-valid flag is clear and the hold time invalid;
- leaves ring traffic alone, and any commit or mailbox request that the
  ring side holds is served after it.

A ring reset alone returns the ring registers to their reset values, sets
configuration-lost and holds ``ring_out`` idle (zero) while it lasts. A
packet in flight is lost. The pixel domain keeps its configuration until the
next commit, and a mailbox command that the pixel side has started
completes with its acknowledge dropped. A surface write that still waits
for the builder when the ring reset comes may land or be dropped, so the
host repeats every mailbox command that a ring reset may have cut.

SRAM contents survive either reset. At power-up they are unknown, so the
host loads every surface that the builder can reach before it enables droop.
The builder and the pixel side of the configuration crossing take the pixel
reset through a second two-stage synchronizer (``u_store_reset``), so they
enter and leave reset two pixel edges after the rest of the pixel domain,
and always just after a clock edge. The crossing's part includes the commit
and mailbox handshakes, the request synchronizers, the staging and shadow
registers and the mailbox's command copy and result. The input stage, the
frame timer, the lanes, the grid and the output stage take the first
synchronizer's reset. The builder starts only at a frame start with droop
on, and every frame start until a commit has been served after the reset has
droop off, so the builder misses no start while it is still in reset. The
surface store's enables are cleared by that reset at a clock edge, and its
address and data registers, like the mailbox's copy of the command, have no
reset. Every input of the surface store's pins therefore settles within the
cycle in which the reset arrives, and a pixel reset never starts, cuts or
corrupts a write. The builder's LUT write port is built the same way. The
lanes' LUT read enable and the grid buffer's inputs, which come straight
from the input stage, the engine and the fill, take the reset at once. The
lanes read a LUT only while the LUT-valid flag is set, which only a
completed build sets, and the engine reads only grid rows written in the
current frame. A mailbox LUT read while the flag is clear returns the table
as the reset left it.

An acknowledge that the pixel side raised just before a pixel reset stays
high until the later reset clears it, up to two pixel edges after the pin
falls, and can still be crossing to the ring side after that. The ring side
therefore sees the pixel reset from the moment the pin falls until two ring
edges after the later reset ends. Its synchronizer is cleared by a third
two-stage synchronizer in the pixel domain (``u_reset_span``), which the
first one clears and which releases at the same pixel edge as
``u_store_reset``. At every ring edge whose previous edge saw the pixel
reset, the ring side ignores both acknowledges and keeps both requests up.
An acknowledge raised before the reset has left the ring side's
synchronizers by then, so the ring side takes only the acknowledge of a
service made after the reset. A commit or mailbox command whose acknowledge
meets a pixel reset is therefore served again. The commit makes a new
staging copy, and commit-pending and configuration-lost clear only when that
copy is acknowledged. An acknowledge that the ring side takes at the edge
that first sees the reset, or before it, stands, and the reset then sets
configuration-lost. This holds for any ratio of the two clock periods. The
ring side loads the pixel reset into one register and masks the acknowledges
with it, because the pin can raise the pixel reset at any time, and
commit-pending, busy, the requests and ``MB_RDATA`` must not split on it.

Modes
~~~~~

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
25 MHz, ``scan_en`` and ``test_mode`` are held at 1, and nine chains shift:
chains 0 to 7 on ``clk_pix`` and chain 8 on ``clk_ring``, never mixed, and
none ends on the first stage of a synchronizer. While ``scan_en`` is high
every SRAM enable is forced low, so shifting never writes a table.

Clock gates are instantiated through the clock-gate wrapper with the test
enable on ``scan_en``. The gated groups are the lane pipelines (on stage
valid), the grid engine, the builder (active only in blanking) and the
shadow configuration.

Memories and kit wrappers
-------------------------

Every memory, clock gate, clock buffer and synchronizer sits behind a
wrapper in ``rtl/kit/ihp`` or ``rtl/kit/sky130``. A wrapper ties the BIST
port off and ``A_DLY`` to 1 on IHP, and registers every read in the cycle
after the access, with no logic between the macro output and the register.
No logic relies on the output holding, because the sky130 macros drive it
unknown after every rising edge.

.. list-table::
   :header-rows: 1

   * - Memory
     - Wrapper
     - IHP SG13G2
     - sky130 reference
   * - Grid buffer, 256 x 96
     - ``dmr_sram_grid``
     - 2 x RM_IHPSG13_1P_256x48_c2_bm_bist
     - 3 x sky130_sram_1kbyte_1rw1r_32x256_8
   * - Droop LUT, 256 x 32, six
     - ``dmr_sram_lut``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - sky130_sram_1kbyte_1rw1r_32x256_8
   * - Surface store, 512 x 32
     - ``dmr_sram_surface``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - sky130_sram_2kbyte_1rw1r_32x512_8

.. list-table::
   :header-rows: 1

   * - Cell
     - Wrapper
     - IHP SG13G2
     - sky130 reference
   * - Clock gate
     - ``dmr_clock_gate``
     - sg13g2_slgcp_1
     - sky130_fd_sc_hd__sdlclkp_1
   * - Synchronizer, two stages
     - ``dmr_sync``
     - 2 x sg13g2_dfrbpq_1
     - 2 x sky130_fd_sc_hd__dfrtp_1
   * - Clock root buffer
     - ``dmr_clock_buffer``
     - sg13g2_buf_16
     - sky130_fd_sc_hd__clkbuf_16

The surface store is the slowest macro, with 6.4 to 6.5 ns from clock to
output at the slow corner against 5.2 ns for the 256-word macros, so its
capture register sits at its pins.

Physical plan
-------------

Sizes
~~~~~

The die is a 2:1 rectangle, long side east-west, sized so that standard
cells and macros fill 52% of the core at the floorplan. The core side
follows from ``2 * h * h = (A_cells + A_macros) / 0.52``. The figures of the
first synthesis are in the run records.

Floorplan
~~~~~~~~~

- North edge, pins facing south: grid buffer macros A and B side by side
  west of center, with the fill and grid engine below them. The surface store
  sits at the north-east, with the builder below it. The north-west corner
  holds the ring slice between ``ring_in`` and ``ring_out``.
- South edge: the six LUTs in two rows of three facing each other across a
  140 um pin channel (lower row MX against the core edge, upper row R0),
  about 1,330 x 380 um, starting about 300 um east of the south-west corner.
  Halos are 5 um on pin edges and 20 um elsewhere. Only capture, address and
  write-data registers sit in the channel.
- Middle band: the pixel path from west to east. Input stage at the west
  pins, window under the grid buffers, the lanes in the center, output stage
  against the east pins.
- Channels between macros are at least 40 um, with soft blockages over their
  mouths.

Pins: pixel input, frame timing, ``rst_pix_n`` and the ring input, clock and
reset on the west edge (``clk_pix`` at the south end, ring pins at the north
end), pixel output on the east edge, grid feed and ``ring_out`` on the north
edge (ring at the west end), test pins on the south edge at the west end.

Power grid
~~~~~~~~~~

Metal1 follow-pins, Metal5 horizontal straps over the whole core that cross
every SRAM's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, and TopMetal1
vertical straps as the block's supply pins. TopMetal2 stays empty for the
chip, whose straps feed the block where they cross TopMetal1. Signals route
on Metal2 to Metal5.

Clock
~~~~~

The root buffer sits at the south-west corner. A trunk of ``sg13g2_buf_16``
on Metal4 and Metal5 at double width and spacing runs north through the
macro-free corridor west of the LUT bank, then east along the middle of the
band to the core's centre, where it splits into a west and an east tap a
quarter of the core's width either side. Each tap drives a balanced tree
over its half, with fanout 8 at most. The LUT bank's pin channel is fed from
the trunk's vertical leg at the channel's west mouth. Each SRAM clock is
tapped about 0.6 ns ahead of the registers around it, because the macros'
input hold (0.85 to 1.0 ns at the slow corner) would otherwise need a delay
cell on each of about 420 pins. The caps are 2.7 ns of insertion and 0.6 ns
of skew.

Every clock gate drives registers within 250 um of each other. Where the
registers of one enable are placed further apart, which is the case for
most lane stages because a lane's pipeline runs from the west pins to the
east pins, the gate is copied for each cluster and placed at the cluster.
The copies share the enable and the test enable, so the function is
unchanged.

The budget is set at the slow corner, and the figures below are from the
global routes of run 15 with the wire capacitance scaled by 1.12. An
``sg13g2_buf_16`` that drives 0.7 to 1.0 mm of the double-width trunk takes
0.15 to 0.19 ns, about 0.2 ns per mm, so the trunk holds one buffer every
1.2 mm at most and the root reaches both taps in 0.79 ns. The farthest
sinks, the east output registers and the surface store's registers at the
north-east corner, lie about 1 mm from the east tap, so a tap's tree takes
four or five levels (about 0.7 ns) to reach a clock gate. The gate takes
0.26 ns and the gated cluster's own tree about 0.45 ns, which puts a gated
register at about 2.2 ns. The cap leaves 0.5 ns for the gated branches that
reach further and for what the detailed routes add. The tree builder
delays the ungated registers and the LUT channel's branch to meet the gated
ones, and the leaf delay buffers then hold the register skew to 0.47 ns.

Timing budget
~~~~~~~~~~~~~

At the slow corner a stage has 8.51 ns, less 0.25 ns of uncertainty, 5% OCV,
about 0.4 ns of clock to output, 0.2 ns of setup and 0.18 ns for the scan
mux, which leaves about 7 ns of logic. A multiplier of up to 16 x 16 bits is
split over two stages. The SRAM read path leaves about 2.4 ns on the
256-word macros and about 1.1 ns on the surface store.
