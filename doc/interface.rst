amaranth-dmr interface
======================

This is what you see at the ports and registers of ``amaranth_dmr``. The
arithmetic behind the outputs is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk_pix``
     - in
     -
     - West, south end
     - Pixel clock, 117.5 MHz
   * - ``rst_pix_n``
     - in
     - async
     - West, south end
     - Pixel-domain reset, active low
   * - ``px_in_valid``, ``px_in_data[59:0]``
     - in
     - clk_pix
     - West
     - Pixel input stream
   * - ``px_in_ready``
     - out
     - clk_pix
     - West
     - Pixel input ready
   * - ``ft_vsync``, ``ft_rate[3:0]``
     - in
     - clk_pix
     - West
     - Frame strobe and rate code
   * - ``grid_valid``, ``grid_data[31:0]``
     - in
     - clk_pix
     - North
     - Grid feed
   * - ``grid_ready``
     - out
     - clk_pix
     - North
     - Grid feed ready
   * - ``px_out_valid``, ``px_out_data[71:0]``
     - out
     - clk_pix
     - East
     - Pixel output stream
   * - ``clk_ring``
     - in
     -
     - West, north end
     - Ring clock, 25 MHz
   * - ``rst_ring_n``
     - in
     - async
     - West, north end
     - Ring-domain reset, active low
   * - ``ring_in[3:0]``
     - in
     - clk_ring
     - West, north end
     - Ring input nibble
   * - ``ring_out[3:0]``
     - out
     - clk_ring
     - North, west end
     - Ring output nibble
   * - ``scan_en``, ``test_mode``
     - in
     -
     - South, west end
     - Scan shift enable, test mode
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - both
     - South, west end
     - Scan chains 0 to 8

Outputs are driven from registers. In the RTL and the synthesized netlist
``scan_out`` is tied low. In the layout each ``scan_out`` is driven by the
last flop of its chain through a buffer, and ``scan_in`` feeds the first.

Pixel streams
-------------

A beat moves on ``px_in`` at a rising edge where ``px_in_valid`` and
``px_in_ready`` are both high. Pixel 0 (the left one) is in the low half,
each pixel as R, G and B from the low bits up, 10 bits a subpixel in and 12
bits out:

.. list-table::
   :header-rows: 1

   * - Subpixel
     - ``px_in_data``
     - ``px_out_data``
   * - Pixel 0 R, G, B
     - 9:0, 19:10, 29:20
     - 11:0, 23:12, 35:24
   * - Pixel 1 R, G, B
     - 39:30, 49:40, 59:50
     - 47:36, 59:48, 71:60

Beats are counted from the frame start: beat ``b`` of line ``y`` carries
pixels ``x = 2b`` and ``2b + 1``, and every line has 270 beats. A beat
accepted at edge ``n`` is on ``px_out`` in the cycle after edge ``n + 12``,
in order, and ``px_out_valid`` is high for exactly that cycle. The output
stream has no back-pressure.

``px_in_ready`` may drop at any time and never depends on ``px_in_valid`` in
the same cycle. The source may hold ``px_in_valid`` high with data waiting,
or lower it before the beat moves. The beat that it offers next is still the
next one of the frame.
A frame has at most 2,400 lines. After that ``px_in_ready`` stays low until
the next taken strobe.

Grid feed
---------

A word moves on ``grid_*`` at a rising edge where ``grid_valid`` and
``grid_ready`` are both high. The feed sends rows 0 to 150 of a frame in
order, each as 35 points of ``GRAY_PLANES`` words (one per plane, R in bits
7:0, G in 15:8, B in 23:16). The feed may lower ``grid_valid`` before a
word moves. The word that it offers next is still the next one of the frame.

``grid_ready`` is low only in reset, until the first strobe taken after
reset, in the cycle after the edge that samples an ignored strobe, in the 17
cycles that follow the edge that samples a taken strobe, while the fill is
full, and once row 150 is stored. The fill may take up to 2P + 1 words of a
row (P is ``GRAY_PLANES``) before its slot is free, and holds them until it
is.

Frame timing
------------

``ft_vsync`` is a one-cycle strobe in vertical blanking, at least 540 cycles
before the frame's first beat. A beat may be offered sooner after the
strobe, and then waits for ``px_in_ready``. ``ft_rate`` is sampled with the
strobe and announces the octave of the coming frame's hold time (values
above 7 count as 7).

At a taken strobe both sources must drop any data that was not accepted and
start again, the pixel source at line 0, beat 0, and the grid feed at row 0.
Neither port carries a frame marker, so this rule is what realigns them after
a pixel reset or an early strobe.

A strobe is taken when it is the first since reset or comes at least 1,024
cycles after the previous taken strobe. Otherwise it is ignored and sets
``strobe_ignored`` in the pixel status. A strobe in the middle of a line is
taken like any other: beats accepted before it leave normally, and the next
beat accepted is beat 0 of line 0 of the new frame. A frame may end early
(the next strobe comes before its last line) or late (after line 2,399, with
the input stalled meanwhile).

``px_in_ready`` and ``grid_ready`` are low in the cycle after every edge that
samples ``ft_vsync`` high. A beat or grid word accepted at that edge belongs
to the old frame. An ignored strobe therefore costs one cycle of input.

Register ring
-------------

Each slice forwards every nibble from ``ring_in`` to ``ring_out`` after one
register stage of ``clk_ring``. Nibbles with bit 3 low are idle. A nibble
with bit 3 high starts a packet of 13 nibbles:

.. list-table::
   :header-rows: 1

   * - Nibble
     - Content
   * - 0
     - Command: 8 write, 9 read; 10 to 15 are forwarded and never served
   * - 1
     - Hop count
   * - 2, 3
     - Register address, high nibble first
   * - 4 to 11
     - Data, most significant nibble first
   * - 12
     - Status: bit 0 served, bit 1 refused; the host sends 0

A slice serves a read or write that arrives with hop count 0. A packet that
arrives with hop count 0 leaves with 15, served or not. Every other hop count
is sent on one lower, except 15, which is sent unchanged and so reaches no
slice. The two instances of a chip therefore need no identity strap. A
served read replaces nibbles 4 to 11 with the register's value. The value is
taken whole at the edge that samples nibble 4. A served write takes effect
once nibble 11 has arrived. The serving slice sets bit 0 of the status
nibble, and bit 1 too if the access was refused. A packet that is not served
leaves unchanged apart from its hop count.

Keep ``ring_in`` idle during a ring reset and for two cycles after, since a
packet cut by a reset is not recognized.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 0x444D5201
     -
   * - 0x01
     - ``CONTROL``
     - config
     - 0x00000AA0
     - [0] demura enable, [1] droop enable, [7:4] B, [11:8] U
   * - 0x02
     - ``COMMIT``
     - config
     - 0
     - [0] write 1 to commit; reads 0
   * - 0x03
     - ``STATUS``
     - read, write 1 to clear
     - 0x10
     - see below
   * - 0x08 + p
     - ``PLANE_NODE[p]``
     - config
     - ``floor(p * 1023 / (P - 1))``
     - [9:0] plane node ``N[p]``, p = 0 to P-1
   * - 0x10 + p
     - ``PLANE_RECIP[p]``
     - config
     - ``floor(65536 / (N[p+1] - N[p]))``
     - [15:0] ``R[p]``, p = 0 to P-2
   * - 0x20
     - ``MB_CMD``
     - mailbox
     - 0
     - [8:0] address, [11:9] lane, [13:12] operation
   * - 0x21
     - ``MB_WDATA``
     - mailbox
     - 0
     - Write data
   * - 0x22
     - ``MB_RDATA``
     - read
     - 0
     - Result of the last read command

Other addresses read 0 and ignore writes, which are still served. Bits
outside a register's fields read 0.
Configuration registers (``config``) are copied to the pixel domain by a
commit. A write to one of them, ``COMMIT`` included, while commit-pending is
set is refused and sets ``config_refused``. A write to ``MB_CMD`` starts a
mailbox command. A write to ``MB_CMD`` or ``MB_WDATA`` while the mailbox is
busy is refused, leaves the outstanding command intact and sets
``mailbox_refused``.

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bit
     - Name
     - Meaning
   * - 0
     - ``commit_pending``
     - A commit waits for its acknowledge
   * - 1
     - ``mailbox_busy``
     - A mailbox command waits for its acknowledge
   * - 2
     - ``config_refused``
     - Sticky: a configuration write was refused
   * - 3
     - ``mailbox_refused``
     - Sticky: a mailbox write was refused
   * - 4
     - ``config_lost``
     - Set by either reset, cleared when a commit is acknowledged
   * - 5
     - ``pixel_reset``
     - The pixel domain is in reset

Bits 2 and 3 clear when written with 1. The other bits ignore writes. A
sticky bit that is set and cleared in the same cycle stays set.

Mailbox commands
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Operation
     - Name
     - Effect
   * - 0
     - Surface write
     - Writes ``MB_WDATA`` to surface-store word ``address``
   * - 1
     - Surface read
     - Returns surface-store word ``address``
   * - 2
     - LUT read
     - Returns word ``address[7:0]`` of the LUT of ``lane`` (0 to 5)
   * - 3
     - Status read
     - Returns the pixel status, then clears ``rate_mismatch``

``MB_RDATA`` is loaded when a read command is acknowledged. A surface
command waits while the builder runs. A LUT read waits for its window, from
the end of a build to 536 cycles after the strobe, and a LUT read issued
after the window closes waits for the next strobe. No window opens before
the first strobe taken after a pixel reset. A waiting command is served
within five pixel cycles once its window opens or the build ends. A lane
number above 5 reads lane 5.

.. list-table::
   :header-rows: 1

   * - Pixel status bits
     - Meaning
   * - 17:0
     - Last measured hold time, in units of ``2^U`` cycles
   * - 20:18
     - Its octave
   * - 21
     - ``hold_valid``: a hold time has been measured since reset
   * - 22
     - ``lut_valid``: the LUTs hold a finished build
   * - 23
     - ``rate_mismatch``: sticky, a measured octave differed from the
       announced one
   * - 24
     - ``strobe_ignored``: sticky, a strobe came too early to be taken
   * - 25
     - ``frame_started``: a strobe has been taken since reset

While ``hold_valid`` is 0, bits 20:0 read 0. The hold time and
``hold_valid`` change at the taken strobe, and the octave at the frame
start. ``lut_valid`` stays set during a build that follows a finished one.
``strobe_ignored`` clears with ``rate_mismatch`` at a status read. The
status is captured and both bits are cleared at one pixel edge, and an
event at that edge sets its bit again, so the next status read returns it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Resource
     - Outcome
   * - Fill write and engine read
     - Grid buffer
     - The engine goes first and the fill write waits. They never share an
       address.
   * - Builder and lane reads
     - LUTs
     - Lanes hold no beat while the builder runs, since ``px_in_ready`` is
       low from the strobe and the pipeline drains first.
   * - Builder and mailbox LUT read
     - LUTs
     - A LUT read waits for the end of the build.
   * - Mailbox LUT read and a beat
     - LUTs
     - The read waits until stage 1 is empty and holds ``px_in_ready`` low
       until it is done. A beat offered in that time waits.
   * - Mailbox surface access and builder
     - Surface store
     - A command already at the macro when the build should start finishes
       first and the build waits for it. Otherwise the build goes first and
       the command waits until the build ends. Either way the build reads
       each word wholly before or wholly after the write.
   * - Commit and ring writes
     - Configuration registers
     - Configuration writes are refused while commit-pending is set, so the
       pixel domain copies steady values.
   * - Two commits before a strobe
     - Staging registers
     - The later one wins. Each is acknowledged.
   * - Commit and a taken strobe
     - Staging registers
     - A commit that the pixel side sees from the strobe until the drain and
       the build have ended is copied and acknowledged after them, and takes
       effect at the following frame start.
   * - Strobe and a line in progress
     - Frame position
     - Beats accepted before the strobe leave with the old frame's state.
       The next beat starts the new frame.
   * - Strobe and a build in progress
     - Builder
     - The strobe comes less than 1,024 cycles after the one that started
       the build, so it is ignored.
   * - Second mailbox command
     - Mailbox
     - Refused while one is outstanding. The first is intact.

Resets
------

Each reset releases its domain at the second rising edge of its clock after
the pin rises. A reset pulse shorter than a clock cycle still resets its
whole domain. A strobe, grid word or ring nibble sampled from the third
edge on is served. The reset of each domain alone is described in the
specification. In short, a pixel reset loses the beats in flight, keeps both
ready outputs low until the next strobe, returns the pixel-side
configuration to its reset values and sets ``config_lost``, and a ring reset
loses the packet in flight and returns the ring registers to their reset
values. Neither loses a commit or a mailbox command that the ring side still
holds. A mailbox command whose acknowledge meets a pixel reset on its way to
the ring side is served again after the reset, and ``MB_RDATA`` gets the
word of that service. A commit whose acknowledge meets a pixel reset on its
way is served again after the reset as well. ``commit_pending`` and
``config_lost`` then clear only once the copy made after the reset is
acknowledged, and the committed settings take effect at the next frame start
after that. A commit acknowledged before the ring side sees the reset
completes, and the reset then sets ``config_lost``, so you commit again.
``pixel_reset`` in STATUS reads 1 from the pin's fall until the second or
third rising edge of ``clk_ring`` after the fourth rising edge of
``clk_pix`` that follows the pin's rise, when the last of the pixel domain
has left reset.
