// amaranth-dmr top

module amaranth_dmr (
  // pixel clock and reset
  input  logic        clk_pix,
  input  logic        rst_pix_n,

  // pixel input stream
  input  logic        px_in_valid,
  input  logic [59:0] px_in_data,
  output logic        px_in_ready,

  // frame timing
  input  logic        ft_vsync,
  input  logic [3:0]  ft_rate,

  // grid feed, bits 31:24 carry nothing
  input  logic        grid_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] grid_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        grid_ready,

  // pixel output stream
  output logic        px_out_valid,
  output logic [71:0] px_out_data,

  // register ring
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [3:0]  ring_in,
  output logic [3:0]  ring_out,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  localparam int PLANES = dmr_pkg::GRAY_PLANES;

  logic        clk;
  logic        rst_n;
  logic        store_released_n;
  logic        store_rst_n;
  logic        reset_span_released_n;
  logic        reset_span_n;
  logic        ring_rst_n;

  // input stage
  logic        strobe;
  logic [3:0]  rate;
  logic        lane_lut_idle;
  logic        accept;
  logic [1:0]  accept_retire;
  logic        beat_valid;
  logic [59:0] beat_data;
  logic [2:0]  beat_phase;
  logic [1:0]  beat_entry;
  logic [1:0]  beat_retire;

  // grid engine
  logic        window_ok_hold;
  logic        window_ok_step;
  logic [2:0][3:0][PLANES-1:0][11:0] window;

  // lanes
  logic [1:0]        lane_lut_fraction [6];
  logic [15:0]       lane_gain [6];
  logic [5:0]        result_valid;
  logic [5:0][11:0]  result;

  // frame sequence
  /* verilator lint_off UNUSEDSIGNAL */
  logic        strobe_allowed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        strobe_taken;
  logic        frame_start;
  logic        seq_busy;
  logic        lut_valid;
  logic        lut_window;
  logic        lut_hold;
  logic        build_start;
  logic        build_direct;
  logic [2:0]  build_surface;
  logic [7:0]  build_fraction;
  logic [17:0] hold_time;
  logic        build_done;
  logic [25:0] pixel_status;
  logic        status_clear;

  // shadow configuration
  logic        demura_en;
  logic        droop_en;
  logic        droop_en_next;
  logic [3:0]  surface_base;
  logic [3:0]  hold_unit;
  logic [9:0]  plane_node [PLANES];
  logic [15:0] plane_recip [PLANES-1];
  logic [PLANES-1:0][9:0]  lane_node;
  logic [PLANES-2:0][15:0] lane_recip;

  // LUT access
  logic [5:0]  ctl_lut_en;
  logic [5:0]  ctl_lut_we;
  logic [7:0]  ctl_lut_addr [6];
  logic [31:0] ctl_lut_wdata [6];
  logic [31:0] lut_rdata [6];

  // mailbox service
  logic        access_req;
  logic [1:0]  access_op;
  logic [8:0]  access_addr;
  logic [2:0]  access_lane;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  // ring side
  logic        pixel_reset;
  logic        commit_pending;
  logic        commit_ack;
  logic        ring_demura_en;
  logic        ring_droop_en;
  logic [3:0]  ring_surface_base;
  logic [3:0]  ring_hold_unit;
  logic [9:0]  ring_plane_node [PLANES];
  logic [15:0] ring_plane_recip [PLANES-1];
  logic        mailbox_busy;
  logic        mailbox_ack;
  logic [1:0]  mailbox_op;
  logic [8:0]  mailbox_addr;
  logic [2:0]  mailbox_lane;
  logic [31:0] mailbox_wdata;
  logic [31:0] mailbox_rdata;

  // clock root and resets
  dmr_clock_buffer u_clock_root (
    .clk_in  (clk_pix),
    .clk_out (clk)
  );

  dmr_reset_sync u_reset_pix (
    .clk       (clk),
    .rst_pin_n (rst_pix_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  dmr_reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_pin_n (rst_ring_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
  );

  // Reset the builder and the configuration crossing two edges later, so
  // that a pixel reset reaches the registers behind the SRAM pins only just
  // after a clock edge. Asserted from the pin, it could change their inputs
  // inside the setup window and let a write start with a mixed address.
  dmr_sync u_store_reset (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (store_released_n)
  );

  assign store_rst_n = test_mode ? rst_pix_n : store_released_n;

  // Span the pixel reset for the ring side from the pin until the store reset
  // ends. The commit and mailbox acknowledges take the store reset, so one
  // raised before the pin falls can stay high for two edges after it.
  dmr_sync u_reset_span (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_span_released_n)
  );

  assign reset_span_n = test_mode ? rst_pix_n : reset_span_released_n;

  // pixel path
  dmr_input_stage u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .px_in_valid    (px_in_valid),
    .px_in_data     (px_in_data),
    .px_in_ready    (px_in_ready),
    .ft_vsync       (ft_vsync),
    .ft_rate        (ft_rate),
    .strobe         (strobe),
    .rate           (rate),
    .strobe_taken   (strobe_taken),
    .frame_start    (frame_start),
    .seq_busy       (seq_busy),
    .lut_hold       (lut_hold),
    .lane_lut_idle  (lane_lut_idle),
    .accept         (accept),
    .accept_retire  (accept_retire),
    .window_ok_hold (window_ok_hold),
    .window_ok_step (window_ok_step),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_phase     (beat_phase),
    .beat_entry     (beat_entry),
    .beat_retire    (beat_retire)
  );

  dmr_grid #(
    .PLANES (PLANES)
  ) u_grid (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .grid_valid     (grid_valid),
    .grid_data      (grid_data[23:0]),
    .grid_ready     (grid_ready),
    .ft_vsync       (ft_vsync),
    .strobe_taken   (strobe_taken),
    .frame_start    (frame_start),
    .accept         (accept),
    .accept_retire  (accept_retire),
    .beat_valid     (beat_valid),
    .beat_retire    (beat_retire),
    .window_ok_hold (window_ok_hold),
    .window_ok_step (window_ok_step),
    .window         (window)
  );

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_node
    assign lane_node[plane] = plane_node[plane];
  end

  for (genvar plane = 0; plane < PLANES - 1; plane++) begin : g_recip
    assign lane_recip[plane] = plane_recip[plane];
  end

  // lanes 0 to 2 carry pixel 0 and lanes 3 to 5 pixel 1, each as R, G, B
  for (genvar k = 0; k < 6; k++) begin : g_lane
    dmr_lane #(
      .PLANES (PLANES)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .demura_en    (demura_en),
      .plane_node   (lane_node),
      .plane_recip  (lane_recip),
      .beat_valid   (beat_valid),
      .gray         (beat_data[10 * k +: 10]),
      .fraction_x   ({beat_phase, 1'(k / 3)}),
      .entry        (beat_entry),
      .window       (window[k % 3]),
      .lut_fraction (lane_lut_fraction[k]),
      .gain         (lane_gain[k]),
      .result_valid (result_valid[k]),
      .result       (result[k])
    );

    dmr_lut_port u_lut_port (
      .clk           (clk),
      .scan_en       (scan_en),
      .lane_read     (beat_valid),
      .lane_address  (beat_data[10 * k + 2 +: 8]),
      .lane_fraction (lane_lut_fraction[k]),
      .gain_enable   (droop_en & lut_valid),
      .gain          (lane_gain[k]),
      .ctl_en        (ctl_lut_en[k]),
      .ctl_we        (ctl_lut_we[k]),
      .ctl_addr      (ctl_lut_addr[k]),
      .ctl_wdata     (ctl_lut_wdata[k]),
      .lut_rdata     (lut_rdata[k])
    );
  end

  dmr_output_stage u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_valid (result_valid),
    .result       (result),
    .px_out_valid (px_out_valid),
    .px_out_data  (px_out_data)
  );

  // frame sequence and droop tables
  dmr_frame_timer u_frame_timer (
    .clk            (clk),
    .rst_n          (rst_n),
    .strobe         (strobe),
    .rate           (rate),
    .droop_en       (droop_en),
    .droop_en_next  (droop_en_next),
    .surface_base   (surface_base),
    .hold_unit      (hold_unit),
    .strobe_allowed (strobe_allowed),
    .strobe_taken   (strobe_taken),
    .frame_start    (frame_start),
    .seq_busy       (seq_busy),
    .lut_valid      (lut_valid),
    .lut_window     (lut_window),
    .build_start    (build_start),
    .build_direct   (build_direct),
    .build_surface  (build_surface),
    .build_fraction (build_fraction),
    .hold_time      (hold_time),
    .build_done     (build_done),
    .pixel_status   (pixel_status),
    .status_clear   (status_clear)
  );

  dmr_builder u_builder (
    .clk            (clk),
    .rst_n          (store_rst_n),
    .scan_en        (scan_en),
    .build_start    (build_start),
    .build_direct   (build_direct),
    .build_surface  (build_surface),
    .build_fraction (build_fraction),
    .hold_time      (hold_time),
    .build_done     (build_done),
    .access_req     (access_req),
    .access_op      (access_op),
    .access_addr    (access_addr),
    .access_lane    (access_lane),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .lut_window     (lut_window),
    .lane_lut_idle  (lane_lut_idle),
    .lut_hold       (lut_hold),
    .ctl_lut_en     (ctl_lut_en),
    .ctl_lut_we     (ctl_lut_we),
    .ctl_lut_addr   (ctl_lut_addr),
    .ctl_lut_wdata  (ctl_lut_wdata),
    .lut_rdata      (lut_rdata)
  );

  // configuration crossing and register ring
  dmr_config_cdc #(
    .PLANES (PLANES)
  ) u_config_cdc (
    .clk_pix           (clk),
    .rst_pix_n         (store_rst_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .seq_busy          (seq_busy),
    .demura_en         (demura_en),
    .droop_en          (droop_en),
    .droop_en_next     (droop_en_next),
    .surface_base      (surface_base),
    .hold_unit         (hold_unit),
    .plane_node        (plane_node),
    .plane_recip       (plane_recip),
    .access_req        (access_req),
    .access_op         (access_op),
    .access_addr       (access_addr),
    .access_lane       (access_lane),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .pixel_status      (pixel_status),
    .status_clear      (status_clear),
    .clk_ring          (clk_ring),
    .rst_ring_n        (ring_rst_n),
    .pixel_reset_span_n (reset_span_n),
    .pixel_reset       (pixel_reset),
    .commit_pending    (commit_pending),
    .commit_ack        (commit_ack),
    .ring_demura_en    (ring_demura_en),
    .ring_droop_en     (ring_droop_en),
    .ring_surface_base (ring_surface_base),
    .ring_hold_unit    (ring_hold_unit),
    .ring_plane_node   (ring_plane_node),
    .ring_plane_recip  (ring_plane_recip),
    .mailbox_busy      (mailbox_busy),
    .mailbox_ack       (mailbox_ack),
    .mailbox_op        (mailbox_op),
    .mailbox_addr      (mailbox_addr),
    .mailbox_lane      (mailbox_lane),
    .mailbox_wdata     (mailbox_wdata),
    .mailbox_rdata     (mailbox_rdata)
  );

  dmr_ring_slice #(
    .PLANES (PLANES)
  ) u_ring_slice (
    .clk               (clk_ring),
    .rst_n             (ring_rst_n),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .pixel_reset       (pixel_reset),
    .commit_pending    (commit_pending),
    .commit_ack        (commit_ack),
    .ring_demura_en    (ring_demura_en),
    .ring_droop_en     (ring_droop_en),
    .ring_surface_base (ring_surface_base),
    .ring_hold_unit    (ring_hold_unit),
    .ring_plane_node   (ring_plane_node),
    .ring_plane_recip  (ring_plane_recip),
    .mailbox_busy      (mailbox_busy),
    .mailbox_ack       (mailbox_ack),
    .mailbox_op        (mailbox_op),
    .mailbox_addr      (mailbox_addr),
    .mailbox_wdata     (mailbox_wdata),
    .mailbox_lane      (mailbox_lane),
    .mailbox_rdata     (mailbox_rdata)
  );

  // scan chains are stitched by the flow
  assign scan_out = 9'd0;

endmodule
