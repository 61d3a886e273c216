amaranth-dmr port from sky130 to IHP SG13G2
===========================================

amaranth-dmr is one RTL for two kits. The IHP SG13G2 block is the one that
you integrate, at 117.5 MHz with nine SRAMs. The sky130 reference keeps the
old part's 85 MHz clock and its ten OpenRAM macros, and it is synthesized
only. Every memory, clock gate, clock buffer and synchronizer is instantiated
through a wrapper that has one file per kit, so the port changed the
wrappers, the constraints and the flow settings and no other RTL. This
record gives each change and its reason, so that you can tell the intended
differences between the IHP block and the sky130 reference from any other.

Instances
---------

Each row names a wrapper instance and the leaf cells under it in each kit.
A range such as ``g_lane[0:5]`` stands for every index in it.

.. list-table:: Memory and clock-cell instances
   :name: instance-map
   :header-rows: 1

   * - Wrapper instance
     - Function
     - sky130 leaves
     - sky130 cell
     - IHP leaves
     - IHP cell
     - Reason
   * - ``u_grid.u_sram``
     - grid buffer, 256 x 96
     - ``u_macro_0 u_macro_1 u_macro_2``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``u_macro_a u_macro_b``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - IHP has a 48-bit word, so two macros replace three 32-bit ones
   * - ``g_lane[0:5].u_lut_port.u_sram``
     - droop LUT, 256 x 32
     - ``u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - same size, single port on IHP
   * - ``u_builder.u_sram``
     - surface store, 512 x 32
     - ``u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - same size, single port on IHP
   * - ``g_lane[0:5].u_lane.g_stage[1:11].u_gate``
     - lane stage clock gate
     - ``u_cell``
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``u_cell``
     - ``sg13g2_slgcp_1``
     - latch gate with a scan enable in both kits
   * - ``u_grid.g_entry[0:3].g_word[0].g_half[0:1].g_group.u_gate``
     - window entry clock gate
     - ``u_cell``
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``u_cell``
     - ``sg13g2_slgcp_1``
     - latch gate with a scan enable in both kits
   * - ``u_grid.u_top_gate``
     - top row clock gate
     - ``u_cell``
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``u_cell``
     - ``sg13g2_slgcp_1``
     - latch gate with a scan enable in both kits
   * - ``u_grid.u_bottom_gate``
     - bottom row clock gate
     - ``u_cell``
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``u_cell``
     - ``sg13g2_slgcp_1``
     - latch gate with a scan enable in both kits
   * - ``u_builder.u_datapath_gate``
     - builder clock gate
     - ``u_cell``
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``u_cell``
     - ``sg13g2_slgcp_1``
     - latch gate with a scan enable in both kits
   * - ``u_config_cdc.u_shadow_gate``
     - shadow register clock gate
     - ``u_cell``
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``u_cell``
     - ``sg13g2_slgcp_1``
     - latch gate with a scan enable in both kits
   * - ``u_clock_root``
     - pixel clock root buffer
     - ``u_cell``
     - ``sky130_fd_sc_hd__clkbuf_16``
     - ``u_cell``
     - ``sg13g2_buf_16``
     - IHP has no clock buffer cell, so the strongest buffer drives the root
   * - ``u_reset_pix.u_sync``
     - pixel reset synchronizer
     - ``u_stage1 u_stage2``
     - ``sky130_fd_sc_hd__dfrtp_1``
     - ``u_stage1 u_stage2``
     - ``sg13g2_dfrbpq_1``
     - reset flop with Q only
   * - ``u_reset_ring.u_sync``
     - ring reset synchronizer
     - ``u_stage1 u_stage2``
     - ``sky130_fd_sc_hd__dfrtp_1``
     - ``u_stage1 u_stage2``
     - ``sg13g2_dfrbpq_1``
     - reset flop with Q only
   * - ``u_store_reset``
     - builder and configuration crossing reset, two clock edges after the pixel reset
     - ``u_stage1 u_stage2``
     - ``sky130_fd_sc_hd__dfrtp_1``
     - ``u_stage1 u_stage2``
     - ``sg13g2_dfrbpq_1``
     - reset flop with Q only
   * - ``u_reset_span``
     - pixel reset span shown to the ring side, from the pin until the builder and crossing reset ends
     - ``u_stage1 u_stage2``
     - ``sky130_fd_sc_hd__dfrtp_1``
     - ``u_stage1 u_stage2``
     - ``sg13g2_dfrbpq_1``
     - reset flop with Q only
   * - ``u_config_cdc.u_commit_request_sync``
     - commit request synchronizer
     - ``u_stage1 u_stage2``
     - ``sky130_fd_sc_hd__dfrtp_1``
     - ``u_stage1 u_stage2``
     - ``sg13g2_dfrbpq_1``
     - reset flop with Q only
   * - ``u_config_cdc.u_commit_ack_sync``
     - commit acknowledge synchronizer
     - ``u_stage1 u_stage2``
     - ``sky130_fd_sc_hd__dfrtp_1``
     - ``u_stage1 u_stage2``
     - ``sg13g2_dfrbpq_1``
     - reset flop with Q only
   * - ``u_config_cdc.u_mailbox_request_sync``
     - mailbox request synchronizer
     - ``u_stage1 u_stage2``
     - ``sky130_fd_sc_hd__dfrtp_1``
     - ``u_stage1 u_stage2``
     - ``sg13g2_dfrbpq_1``
     - reset flop with Q only
   * - ``u_config_cdc.u_mailbox_ack_sync``
     - mailbox acknowledge synchronizer
     - ``u_stage1 u_stage2``
     - ``sky130_fd_sc_hd__dfrtp_1``
     - ``u_stage1 u_stage2``
     - ``sg13g2_dfrbpq_1``
     - reset flop with Q only
   * - ``u_config_cdc.u_pixel_reset_sync``
     - pixel reset seen by the ring side
     - ``u_stage1 u_stage2``
     - ``sky130_fd_sc_hd__dfrtp_1``
     - ``u_stage1 u_stage2``
     - ``sg13g2_dfrbpq_1``
     - reset flop with Q only

``make check-instance-map`` compares this table row by row with the flow's
instance map (``flow/instance_map.tsv``), and the map with both synthesized
netlists. A change to the table, the map or a netlist that the others do not
follow fails the check, so edit the map and this table together.

In all, the ten sky130 macros (three grid-buffer macros, six LUTs and the
surface store) become nine IHP macros (two, six and one). The 78 clock
gates, the root buffer and the 18 flops of the nine synchronizers keep
their instance names in both kits.

Memories
--------

Grid buffer word
~~~~~~~~~~~~~~~~

The grid buffer holds 256 words of 96 bits. Plane ``p`` of a grid point sits
at bits ``24 * (p mod 4) + 8c`` of its word, with R, G and B as colors 0 to 2
(the specification, section Grid feed and row slots). Both kits keep this
word and split it across macros that share the address, the enable and the
write enable, so a word is always written and read whole. Only the split
differs. On IHP each macro holds two whole planes, and on sky130 planes 1
and 2 straddle two macros.

.. list-table::
   :header-rows: 1

   * - Word bits
     - Content
     - sky130
     - IHP
   * - 23:0
     - plane 0, R, G and B
     - ``u_macro_0`` bits 23:0
     - ``u_macro_a`` bits 23:0
   * - 31:24
     - plane 1, R
     - ``u_macro_0`` bits 31:24
     - ``u_macro_a`` bits 31:24
   * - 47:32
     - plane 1, G and B
     - ``u_macro_1`` bits 15:0
     - ``u_macro_a`` bits 47:32
   * - 63:48
     - plane 2, R and G
     - ``u_macro_1`` bits 31:16
     - ``u_macro_b`` bits 15:0
   * - 71:64
     - plane 2, B
     - ``u_macro_2`` bits 7:0
     - ``u_macro_b`` bits 23:16
   * - 95:72
     - plane 3, R, G and B
     - ``u_macro_2`` bits 31:8
     - ``u_macro_b`` bits 47:24

The capacity is 24,576 bits in both kits, and the addresses are the same.
With five or six planes a point takes two words at consecutive addresses in
either kit.

Control pins
~~~~~~~~~~~~

The sky130 macros have a read-write port and a read-only port, and the IHP
macros have one port. The wrappers drive them as follows.

.. list-table::
   :header-rows: 1

   * - Function
     - sky130
     - IHP
   * - Clock
     - ``clk0``
     - ``A_CLK``
   * - Select
     - ``csb0``, active low, ``~(en & ~scan_en)``
     - ``A_MEN``, active high, ``en & ~scan_en``
   * - Write and read
     - ``web0``, active low
     - ``A_WEN`` (write, active high) and ``A_REN``, its complement
   * - Mask
     - ``wmask0`` tied to all ones (one bit a byte)
     - ``A_BM`` tied to all ones (one bit a bit)
   * - Second port
     - read-only port 1 unused, ``clk1`` low and ``csb1`` high
     - none
   * - Test and delay inputs
     - none
     - BIST inputs tied off with ``A_BIST_EN`` low, ``A_DLY`` tied to 1

In both kits ``scan_en`` removes the select, so a scan shift never writes a
table.

Read timing
~~~~~~~~~~~

Both kits take the address, the data and the controls at the rising clock
edge. They differ in when the read data appears. A sky130 macro reads in the
second half of the cycle. Its Liberty view times ``dout0`` from the falling
edge of ``clk0``, and its behavioural model drives ``dout0`` unknown just
after every rising edge, so the data is valid only from shortly after the
falling edge to the next rising edge. An IHP macro times ``A_DOUT`` from the
rising edge that starts the access, and its model holds the data until the
next read.

Both wrappers capture the read in a register at the macro pins on the next
rising edge, with no logic between, so the pipeline is the same in both kits
and no logic relies on the output holding. On sky130 the read path is
therefore half a period less a short output delay. On IHP it is a full period
less a long one, which leaves little slack on the surface store (the
specification, section Timing budget).

.. list-table:: Clock to read data in the kit Liberty views
   :header-rows: 1

   * - Liberty library
     - Timed from
     - Delay (ns)
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib``
     - falling edge of ``clk0``
     - 0.339 to 0.484
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib``
     - falling edge of ``clk0``
     - 0.383 to 0.529
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C``
     - rising edge of ``A_CLK``
     - 5.148 to 5.568
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C``
     - rising edge of ``A_CLK``
     - 5.016 to 5.435
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C``
     - rising edge of ``A_CLK``
     - 6.272 to 6.688
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C``
     - rising edge of ``A_CLK``
     - 3.063 to 3.324
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C``
     - rising edge of ``A_CLK``
     - 2.989 to 3.250
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C``
     - rising edge of ``A_CLK``
     - 3.746 to 4.007
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C``
     - rising edge of ``A_CLK``
     - 1.886 to 2.046
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C``
     - rising edge of ``A_CLK``
     - 1.842 to 2.002
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C``
     - rising edge of ``A_CLK``
     - 2.303 to 2.464

Each range spans the whole delay table of the view, over its input slews and
output loads. The sky130 macros have the typical view alone, which the sky130
reference times with the standard cells of ``ss_100C_1v60``. The IHP flow
times the macros with their slow and fast views, next to the standard cells
of ``slow_1p08V_125C`` and ``fast_1p32V_m40C``, and the hand-off views add
the typical one.

The IHP macros also need their inputs held after the edge, up to 1.380 ns on
``A_ADDR`` in the slow view and 0.642 ns in the fast one, where the sky130
view asks for none (-0.056 ns). The IHP clock tree therefore taps each SRAM
clock about 0.6 ns ahead of the registers around it (the specification,
section Clock).

Clock cells
-----------

The wrappers map the clock gate, the root buffer and the synchronizer flops
one for one, as the instance table gives. Both clock gates latch the enable
and have a scan enable, with the same pins (``GATE``, ``SCE``, ``CLK`` and
``GCLK``), and ``scan_en`` drives the scan enable in both kits. Both
synchronizer flops have an asynchronous active-low reset and a Q output
alone.

The other clock and scan cells are added by the IHP flow. The sky130
reference has no layout, so it has no clock tree and no scan.

.. list-table::
   :header-rows: 1

   * - Cells on IHP
     - Use
     - Reason
   * - ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``
     - clock tree, with ``sg13g2_buf_16`` for the trunk, its two taps and
       the SRAM clock taps, ``sg13g2_buf_8`` for the levels below the taps
       and the clock gates, and ``sg13g2_buf_4`` for the skew delay buffers
     - The kit has no clock buffer cells.
   * - ``sg13g2_slgcp_1`` copies (``clock_gate_copy_*``)
     - a copy of a wrapper's clock gate for each cluster of its registers
       that lies more than 300 um from the others, on the same clock,
       enable and scan enable
     - One gate of each lane stage drove registers over 1.7 mm, and the
       leaf wires of its tree missed the insertion and skew caps (the
       record of run 13). The instance table names the wrapper's gate,
       which stays, so the map check reads the synthesized netlists only.
   * - ``sg13g2_sdfrbpq_1``
     - every flop, the synchronizer stages included
     - Synthesis maps every flop to ``sg13g2_dfrbpq_1``, and the flow swaps
       each one for this scan twin before the power grid.
   * - ``sg13g2_buf_2``
     - driver of each ``scan_out`` port
     - It replaces the tie cell that the RTL puts on the port.

The routed netlist therefore shows the synchronizer stages as
``sg13g2_sdfrbpq_1``, where the synthesized netlist that the instance check
reads shows ``sg13g2_dfrbpq_1``. The flow adds no lockup latch, because
every scan chain stays within one clock and takes its flops on the rising
edge.

Constraints
-----------

The sky130 reference has a constraint file of its own with the same
structure, and both files serve the ``func`` and ``shift`` modes, with the
mode named by the Tcl variable ``MODE``. These are the differences.

.. list-table::
   :header-rows: 1

   * - Constraint
     - sky130 reference
     - IHP SG13G2
     - Reason
   * - ``clk_pix`` period, ``func``
     - 11.76 ns (85 MHz)
     - 8.51 ns (117.5 MHz)
     - The requirements set 117.5 MHz on IHP and keep the old part's 85 MHz
       for the sky130 reference (the specification, section Clocks, resets
       and modes).
   * - Bound on the paths between the clocks, ``set_max_delay``
     - 11.0 ns
     - 8.0 ns
     - Commit and mailbox data is held by its sender while a synchronized
       level qualifies it, so a bound under one pixel period is enough. Each
       build takes its sign-off limit, just under its own period.
   * - Bound from ``rst_pix_n`` and ``rst_ring_n``
     - 11.0 ns
     - 8.0 ns
     - The same limit, since the resets have no input delay. The IHP flow
       repairs the test-mode bypass on the global routes against 7.7 ns, to
       keep 0.3 ns for detailed routing and extraction.
   * - Pixel-domain port budgets, ``func``
     - shares of the period: 40.0% for ``px_in``, 44.7% for ``grid``,
       50.6% for ``ft`` and ``px_out`` (4.704, 5.257, 5.951 and 5.951 ns)
     - 3.4 ns for ``px_in``, 3.8 ns for ``grid``, 4.3 ns for ``ft`` and
       ``px_out``
     - The IHP budgets are the figures of the specification's sign-off
       limits. The sky130 reference keeps the same shares of its longer
       period, so its ports are as hard as the IHP ones in proportion.
   * - Driving cells
     - ``sky130_fd_sc_hd__buf_8`` on the clocks, ``sky130_fd_sc_hd__buf_4``
       on the other inputs
     - ``sg13g2_buf_8`` on the clocks, ``sg13g2_buf_4`` on the other inputs
     - The same buffer sizes, from each kit.
   * - Derate of the SRAM cell delays
     - 10% early and late
     - 5%, as every other cell
     - The sky130 macros have a typical view alone, so their delays are
       widened for the slow and fast corners. The IHP macros have views for
       every corner.
   * - ``test_mode`` in the flow's own view (no mode named)
     - free
     - held at 0
     - Left free, it times the reset bypass at the pixel period, a path that
       sign-off never times in either mode, and setup repair spent its moves
       there. The flow repairs hold once more with both test ports at 1.

Everything else is the same in both files: the 40 ns ring clock, both clocks
at 40 ns in ``shift``, 0.25 ns of setup and 0.05 ns of hold uncertainty, 5%
early and late derates on cells and nets, the loads (10 fF on every output
and 30 fF on ``px_out``), the 16 ns ring budgets, the test ports and the
``shift`` mode at 30% of the period, the zero minimum delays, the budgets
counted from the mean clock arrival at the registers, the case analysis on
``scan_en`` and ``test_mode`` in the sign-off modes, and the dropped hold
checks between the clocks and from the resets. Neither file sets a
transition, capacitance or fanout limit, so the Liberty limits of each kit
apply (2.5 ns and a fanout of 8 in IHP's ``slow_1p08V_125C``, 1.5 ns by
default in ``sky130_fd_sc_hd__ss_100C_1v60``). The IHP flow holds slew to
half the limit while it repairs, which is a flow setting and not a
constraint.

What this record does not check
-------------------------------

Only the instance table is checked by a script. The word layout comes from
the kit wrappers, the read timing from the kit Liberty files named in its
table, and the constraint table from a comparison of the two constraint
files, each read by hand.
