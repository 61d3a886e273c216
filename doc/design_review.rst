amaranth-dmr design review
==========================

The plan of the block was reviewed against the requirements before design
work, by working concrete cases through it. A second reading of the plan
added five cases (C1 to C5). Each finding below has its failing case, its
severity, the fix or the reason for none, and the test or run that covers
it. Bench runs are named by their plusargs in the design description.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With toggle pairs, a reset of one domain alone after an odd number of
       commits makes the other side see a phantom event, or replays the
       last commit and mailbox request.
     - high
     - Commit and mailbox use level request and acknowledge handshakes. A
       request is held in the ring domain until acknowledged, so a reset on
       either side neither creates nor loses one.
     - bench ``test=pixel_reset`` and ``test=ring_reset``
   * - R2
     - A commit that copies live ring registers at the strobe, up to a
       second later, takes writes made meanwhile and can sample a register
       mid-change.
     - high
     - The pixel domain copies into staging within a few cycles and
       acknowledges. Configuration writes are refused while commit-pending
       is set. Staging moves to the shadows at the frame start.
     - bench ``test=ring``
   * - R3
     - Eight surfaces on octaves need nine nodes, so at 1 Hz the builder
       interpolated toward a ninth surface that wrapped to surface 0.
     - high
     - Surface ``k`` sits at ``T0 * 2^k``. Below T0 surface 0 alone, from
       ``T0 * 2^7`` surface 7 alone.
     - bench ``test=hold``
   * - R4
     - LUT node 255 needs node 256 for its slope, and surface node 64 wraps
       to black for the top LUT nodes.
     - high
     - Gray node ``m + 1`` is clamped to 63, and node 255 is written with
       slope 0 in the same pass.
     - bench ``test=modes`` (gray 1012 to 1023 on every lane) and
       ``test=ring`` (LUT words read back)
   * - R5
     - A slice that serves a packet passes it on still addressed, so both
       instances of a chip act on it.
     - high
     - Every slice decrements the hop count. A served packet leaves with
       hop 15, which no slice serves.
     - bench ``test=ring``
   * - R6
     - A mailbox LUT read at the first active beat meets the beat's LUT
       access on the same single-port macro.
     - high
     - LUT reads are served only from the end of a build to 536 cycles after
       the strobe, and ``px_in_ready`` is low while one is in flight.
     - bench ``test=strobes`` and ``test=ring``
   * - R7
     - A feed that is ready early sends the next frame's row 0 into the free
       slot during the last cell row, and the restart at the strobe drops
       it, so frames are corrected 16 lines off.
     - medium
     - ``grid_ready`` stays low from the storing of row 150 until the
       strobe.
     - bench ``test=full_frame``
   * - R8
     - The first strobe after a pixel reset measures a partial frame, and
       the first build jumps to the wrong surface.
     - medium
     - The hold time is invalid until the first taken strobe, where the
       builder takes the ``ft_rate`` octave with fraction 0 and skips the
       rate check.
     - bench ``test=pixel_reset`` and ``test=hold``
   * - R9
     - With a long time constant the decay step rounds to zero, so a node
       sticks short of its target.
     - medium
     - A step is at least one LSB while the node differs from its target.
     - bench ``test=settle``
   * - R10
     - With two words a point, the next line's first columns need eight
       reads in the last cell's six cycles, so lines took 272 cycles.
     - medium
     - The engine keeps two columns in flight and reads the next line's
       first columns during the last two cells, holding fill writes off.
     - bench ``test=workload`` at three gray planes, and the same run
       at six with ``make test-planes6``
   * - R11
     - SRAM input hold (0.85 to 1.0 ns at the slow corner) fails by about
       0.7 ns where a register is clocked with its macro.
     - medium
     - Each SRAM clock is tapped about 0.6 ns ahead of the registers around
       it.
     - run 46: all nine SRAM clocks 0.506 to 0.671 ns ahead of their
       registers at the slow corner on the routed wires (``make
       clock-report``), and sign-off's hold passes at every corner in both
       modes
   * - R12
     - The LUT pin channel cannot hold the LUT logic at 80 um.
     - medium
     - The channel is 140 um with 5 um halos on pin edges, and only capture,
       address and write-data registers sit in it.
     - runs 3 and 8: channel density, and no global-route overflow once
       only the LUT port cells sit in the channel
   * - R13
     - Judging latency on the workload alone would pass a longer latency
       after a reset or under stalls.
     - medium
     - Every run prints its longest latency, and the goal is on the maximum.
     - goal ``bench_max_latency_cycles``
   * - R14
     - Figures in the plan were off: surface-store clock to output, core
       size and insertion delay.
     - low
     - Corrected in the specification.
     - run: surface-store read slack, insertion delay at slow
   * - R15
     - The locked cell ceiling reads as twice the planned size.
     - none
     - No change. The cell figure is an estimate, and GRAY_PLANES is set
       to come nearest 31,000 at the first synthesis.
     - cell count in the synthesis record
   * - R16
     - The insertion and skew caps are not locked goals.
     - none
     - No change. A project script measures the latest arrival and the skew
       at every register and macro clock pin.
     - ``make clock-report`` at every corner (run 46 on the routed wires:
       insertion 2.600 ns and skew 0.461 ns at slow, 1.141 ns and 0.189 ns
       at fast)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A pixel reset during a commit clears both toggles, so the pixel side
       never acknowledges and the ring side refuses configuration writes
       until a ring reset.
     - high
     - The request is a level held by the ring side until acknowledged, and
       is served again after the pixel reset. The copy is kept only if the
       request is still high three cycles later.
     - bench ``test=pixel_reset`` (resets before, during and after the
       copy) and ``test=ring`` (requests issued while ``rst_pix_n`` is low)
   * - C2
     - After a mid-frame pixel reset the grid feed and the pixel source
       resume in mid-frame, and the block stores their data as row 0 and
       line 0.
     - high
     - The interface requires both sources to drop unaccepted data at a
       taken strobe and restart at row 0 and line 0.
     - bench ``test=pixel_reset``
   * - C3
     - After a pixel reset alone, the frame runs on default settings while
       the ring registers read back the committed ones.
     - high
     - A pixel reset returns staging and shadows to their reset values and
       sets ``config_lost``, which stays set until the next commit is
       acknowledged.
     - bench ``test=pixel_reset``
   * - C4
     - A second mailbox command while the first waits for the builder has
       no defined outcome, so a surface word can be lost silently.
     - medium
     - The ring side refuses it, keeps the first intact and shows
       ``mailbox_busy`` and a sticky ``mailbox_refused``.
     - bench ``test=ring``
   * - C5
     - The 17-bit hold time saturates at 131,071 units, one below surface
       7, so a correctly announced 1.2 s frame mixes in surface 6 and sets
       the mismatch bit.
     - medium
     - The hold time has 18 bits and saturates at 262,143.
     - bench ``test=hold``

Color columns and clock distribution
------------------------------------

The color-column plan, lanes in three color columns and a clock
distributed to area taps with local trees, was reviewed in the same way,
against the requirements and the floorplan, color column and clock
sections of the specification. The review worked hand figures from the
kit's Liberty and LEF views and ran nothing. The runs named below are in
the run records. The plan was built at commit ``0b47697`` and is not in the
current flow, which places and clocks the block as release 1.2 does.

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Taking 1.0 mm2 of cells, the core of 2,250 x 1,123 um holds cells
       and macros at 60.1%, not the planned 52%.
     - high
     - None. The core is sized on the synthesized cells once the
       synthesis buffers are taken out (795,355 um2) and the macros
       (518,351 um2), which fill 52.0% of it. The 1.0 mm2 is the placed
       figure after timing repair.
     - ``make check-floorplan`` (utilization at the floorplan)
   * - D2
     - The grid engine's logic and read capture registers (about
       83,000 um2) are budgeted in no area. With them under the grid
       buffers, columns 0 and 1 reach 85% after repair.
     - medium
     - The capture registers sit under the grid buffers' pins, above the
       columns. The other grid logic is placed freely and spreads over the
       west area and the columns' north ends. Global placement holds the
       density to 0.62 over the whole band, so the columns take no more
       than their share.
     - Placement pictures by unit (run 48 and later)
   * - D3
     - The tree builder balances no tree against another, so a gated
       register arrives 0.66 to 0.98 ns after an ungated one of the same
       tap, over the 0.6 ns skew cap.
     - high
     - The ungated registers of each area hang in groups behind one buffer
       each, so every register sits one cell below its tap's tree. Gated
       groups whose registers still come late are hung one level higher on
       their tap's tree, and the gate span is 300 um, so no gated tree
       takes more than two levels.
     - Tap arrivals at the tree stage (runs 49, 50 and 54) and ``make
       clock-report`` on run 54's routed wires (skew 0.483 ns at slow)
   * - D4
     - Hold at the fast corner from ungated to gated registers across
       taps (input stage to lanes 0 and 3, result valid to columns 0
       and 2, LUT capture to stage 3) fails by 0.1 to 0.35 ns.
     - medium
     - The fix of D3 removes most of the skew. The flow repairs what is
       left, at both corners, after the tree and again in the ECO.
     - Hold after the tree stage's repair and sign-off's hold at the fast
       corner
   * - D5
     - Grid buffer A_DIN hold is 0.98 ns at the slow corner. With the
       clock 0.6 ns ahead and 5% OCV on unshared branches, the capture
       register's own clock to output leaves it about 0.18 ns short.
     - medium
     - None in the plan. The hold repair buffers these inputs, and release
       1.2's worst hold at sign-off was on such a pin (+0.080 ns at the
       fast corner).
     - Sign-off hold in both modes at all three corners
   * - D6
     - Chains stitched by location cross between clock trees, and a hop
       from an early to a late tree fails hold in shift by 0.15 to 0.4 ns.
     - medium
     - The flow leaves ``scan_en`` free and repairs hold in the shift
       view, as in release 1.2. No lockup latch is added inside one clock.
     - Sign-off's shift mode hold and ``make scan-shift``
   * - D7
     - Leaf drivers resized after the tree is built change the leaf delays
       by up to 0.13 ns, and nothing balances them again.
     - low
     - The late groups are hung higher after the leaves are sized, so the
       register arrivals are measured once the leaves are final.
     - Tap arrivals at the tree stage (run 50)
   * - D8
     - With wire delay on the spines, a 600 um gate span and larger west
       and east trees, a builder register arrives at about 2.63 ns, 0.07 ns
       under the insertion cap before detailed routing.
     - high
     - The gate span is 300 um. Run 49 (600 um) put the latest register
       at 2.32 ns on the tree's estimate, and run 50 (300 um) at under
       2.0 ns. Run 54's routed tree gave 2.157 ns at the slow corner.
     - ``make clock-report-global`` and ``make clock-report`` at both
       corners
   * - D9
     - Column 2 reaches 1,835.7 um and the band's top at 993.0 um, over the
       surface store's west and south halos (x above 1,823.7 um, y above
       921.2 um).
     - low
     - A column under a macro taller than the grid buffers ends at that
       macro's halo.
     - ``make check-floorplan`` (columns clear of every macro's halo)

Reset and status mends
----------------------

Three faults of the pixel reset and status paths were mended in the RTL,
and the mends were then reviewed in the same way against the
specification's Mailbox and Resets sections. The review worked the RTL by
hand and ran the configuration crossing alone, with behavioural stubs for
its neighbours, over 16,230 reset timings at both pixel clock periods. That
simulation is not kept in the repository. M8 is a fault of those mends,
in the reset of the configuration crossing, and was mended in turn.

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A pixel reset 19 to 27 pixel cycles after the ring edge that samples
       nibble 11 of a mailbox read command clears the result while the
       acknowledge is in the ring side's synchronizer. The command
       completes and ``MB_RDATA`` reads 0.
     - high
     - The result and the command copy have no reset. The ring side voids
       every acknowledge while it sees the pixel reset, which lasts until
       the later reset ends (M8), and keeps its request, so the command is
       served again.
     - bench ``test=mailbox_pixel_reset``
   * - M2
     - A sticky status bit set at the edge where a status read captures
       the status is cleared at the next edge, before any read returns it.
     - medium
     - The status is captured and cleared at one edge, and a set at that
       edge wins.
     - bench ``test=status_race``
   * - M3
     - A pixel reset just before the surface store's clock edge clears
       enable, address and data through the reset tree at different times,
       so the macro can write a partly cleared word to another address.
     - high
     - The surface port's enables clear only at a clock edge, and its
       address and data have no reset. The builder's LUT write port is
       built the same way.
     - ``make sram-enable``, which fails on the port as it was
   * - M4
     - With the enables cleared at an edge, a reset asserted from the pin
       inside their setup window still changes the port registers' inputs
       over paths of different delay, so a write can start with a mixed
       address.
     - medium
     - The builder and the pixel side of the configuration crossing take
       the reset through a second synchronizer, so it reaches them just after a
       clock edge and their inputs settle within the cycle.
     - Timing of the reset paths at sign-off, and ``make sram-enable``
   * - M5
     - A pixel reset that cuts a build leaves the LUTs half rebuilt, and
       with droop off a mailbox LUT read in the next window returns such
       a word.
     - low
     - None. The lanes read a LUT only while the LUT-valid flag is set,
       and the specification states what a LUT read returns before a
       build.
     - Specification, section Resets
   * - M6
     - A ring reset between the status capture and the ring side's
       acknowledge drops the acknowledge after the sticky bits were
       cleared, so those events are never returned.
     - low
     - None. A ring reset drops a started command's acknowledge, and the
       host repeats its commands after one.
     - Specification, section Resets
   * - M7
     - The void holds only while the pixel side takes longer to answer
       again after its reset (nine pixel cycles) than the ring side takes
       to see the reset end (one ring cycle). A pixel clock period under
       4.4 ns would deadlock the handshake.
     - low
     - The void now lasts exactly as long as the ring side sees the pixel
       reset, which ends only after the later reset (M8), and no longer
       waits for the synchronizer to read low. No ratio of the clock
       periods is assumed.
     - Specification, section Resets. The bench runs only at the
       specified clocks.
   * - M8
     - A pixel reset shorter than two pixel cycles, after the pixel side
       has acknowledged a commit and before the ring side has seen it,
       ends on the ring side before the later reset has cleared the
       acknowledge. The ring side then takes the acknowledge and clears
       ``commit_pending`` and ``config_lost``, but the reset has cleared
       the staging copy, which is never made again, so the next frame
       runs on reset values. Where the pixel side serves the request once
       more before it drops, ``config_lost`` stays set while the committed
       settings are in force.
     - high
     - The ring side sees the pixel reset until the later reset ends,
       through a synchronizer released with it, voids both acknowledges
       while it sees the reset and keeps both requests up, so the commit
       is served again after the reset.
     - bench ``test=pixel_reset``, whose commit sweep also runs alone as
       ``test=commit_pixel_reset``

