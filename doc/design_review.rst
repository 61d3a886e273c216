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
