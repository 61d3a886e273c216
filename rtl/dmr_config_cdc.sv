// Configuration and mailbox crossing

module dmr_config_cdc #(
  parameter int PLANES = dmr_pkg::GRAY_PLANES
) (
  // pixel domain
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        scan_en,

  // frame sequence
  input  logic        frame_start,
  input  logic        seq_busy,

  // shadow configuration
  output logic        demura_en,
  output logic        droop_en,
  output logic        droop_en_next,
  output logic [3:0]  surface_base,
  output logic [3:0]  hold_unit,
  output logic [9:0]  plane_node [PLANES],
  output logic [15:0] plane_recip [PLANES-1],

  // mailbox service in the pixel domain
  output logic        access_req,
  output logic [1:0]  access_op,
  output logic [8:0]  access_addr,
  output logic [2:0]  access_lane,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic [25:0] pixel_status,
  output logic        status_clear,

  // ring domain
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        pixel_reset_span_n,
  output logic        pixel_reset,

  // configuration registers of the ring slice
  input  logic        commit_pending,
  output logic        commit_ack,
  input  logic        ring_demura_en,
  input  logic        ring_droop_en,
  input  logic [3:0]  ring_surface_base,
  input  logic [3:0]  ring_hold_unit,
  input  logic [9:0]  ring_plane_node [PLANES],
  input  logic [15:0] ring_plane_recip [PLANES-1],

  // mailbox registers of the ring slice
  input  logic        mailbox_busy,
  output logic        mailbox_ack,
  input  logic [1:0]  mailbox_op,
  input  logic [8:0]  mailbox_addr,
  input  logic [2:0]  mailbox_lane,
  input  logic [31:0] mailbox_wdata,
  output logic [31:0] mailbox_rdata
);

  localparam logic [31:0] CONTROL_RESET = dmr_pkg::CONTROL_RESET;
  localparam logic [1:0] OP_SURFACE_WRITE = 2'd0;
  localparam logic [1:0] OP_STATUS = 2'd3;

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_CHECK,
    COMMIT_ACK
  } commit_state_t;

  typedef enum logic [2:0] {
    MAILBOX_IDLE,
    MAILBOX_CHECK,
    MAILBOX_EXEC,
    MAILBOX_ACK
  } mailbox_state_t;

  // ring side of the handshakes
  logic           commit_request;
  logic           mailbox_request;
  logic           commit_ack_seen;
  logic           mailbox_ack_seen;
  logic           ack_void;
  logic           pixel_running;

  // pixel side of the handshakes
  logic           commit_request_seen;
  logic           mailbox_request_seen;
  logic           commit_ack_pix;
  logic           mailbox_ack_pix;
  commit_state_t  commit_state;
  mailbox_state_t mailbox_state;
  logic [1:0]     commit_count;
  logic [1:0]     mailbox_count;
  logic           stage_load;
  logic           staged_valid;
  logic           mailbox_load;
  logic [31:0]    mailbox_result;

  // staging copy
  logic           staging_demura_en;
  logic           staging_droop_en;
  logic [3:0]     staging_surface_base;
  logic [3:0]     staging_hold_unit;
  logic [9:0]     staging_plane_node [PLANES];
  logic [15:0]    staging_plane_recip [PLANES-1];

  logic           shadow_load;
  logic           shadow_enable;
  logic           shadow_clk;

  // show the pixel reset in status
  // The span is cleared from the pin, so a pixel reset shorter than a ring
  // cycle still sets config_lost, and it ends only after the store reset.
  dmr_sync u_pixel_reset_sync (
    .clk   (clk_ring),
    .rst_n (pixel_reset_span_n),
    .d     (1'b1),
    .q     (pixel_running)
  );

  assign pixel_reset = ~pixel_running;

  dmr_sync u_commit_ack_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (commit_ack_pix),
    .q     (commit_ack_seen)
  );

  dmr_sync u_mailbox_ack_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (mailbox_ack_pix),
    .q     (mailbox_ack_seen)
  );

  // Void both acknowledges while the ring side sees the pixel reset, and keep
  // the requests up, so that a command cut by the reset is served again. An
  // acknowledge raised before the reset is cleared by the store reset before
  // the span ends. The void is registered because the pin can raise
  // pixel_reset at any time, and the flags, the requests and MB_RDATA must
  // not split on it.
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ack_void <= 1'b0;
    end else begin
      ack_void <= pixel_reset;
    end
  end

  // raise a request only once the previous acknowledge has dropped
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      commit_request <= 1'b0;
      mailbox_request <= 1'b0;
    end else begin
      if (commit_ack_seen && !ack_void) begin
        commit_request <= 1'b0;
      end else if (commit_pending && !commit_ack_seen) begin
        commit_request <= 1'b1;
      end

      if (mailbox_ack_seen && !ack_void) begin
        mailbox_request <= 1'b0;
      end else if (mailbox_busy && !mailbox_ack_seen) begin
        mailbox_request <= 1'b1;
      end
    end
  end

  assign commit_ack = commit_request && commit_ack_seen && !ack_void;
  assign mailbox_ack = mailbox_request && mailbox_ack_seen && !ack_void;
  assign mailbox_rdata = mailbox_result;

  dmr_sync u_commit_request_sync (
    .clk   (clk_pix),
    .rst_n (rst_pix_n),
    .d     (commit_request),
    .q     (commit_request_seen)
  );

  dmr_sync u_mailbox_request_sync (
    .clk   (clk_pix),
    .rst_n (rst_pix_n),
    .d     (mailbox_request),
    .q     (mailbox_request_seen)
  );

  // Copy only outside the frame-start sequence. The check three cycles
  // later then never straddles the shadow load at the frame start.
  assign stage_load = (commit_state == COMMIT_IDLE) && commit_request_seen && !seq_busy;

  // commit handshake
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      commit_state <= COMMIT_IDLE;
      commit_count <= 2'd0;
      commit_ack_pix <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      if (frame_start) begin
        staged_valid <= 1'b0;
      end

      case (commit_state)
        COMMIT_IDLE: begin
          if (stage_load) begin
            staged_valid <= 1'b0;
            commit_count <= 2'd0;
            commit_state <= COMMIT_CHECK;
          end
        end
        COMMIT_CHECK: begin
          commit_count <= commit_count + 2'd1;
          // discard the copy if a ring reset cut the request meanwhile
          if (commit_count == 2'd2) begin
            if (commit_request_seen) begin
              staged_valid <= 1'b1;
              commit_ack_pix <= 1'b1;
              commit_state <= COMMIT_ACK;
            end else begin
              commit_state <= COMMIT_IDLE;
            end
          end
        end
        default: begin
          if (!commit_request_seen) begin
            commit_ack_pix <= 1'b0;
            commit_state <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

  // staging registers, loaded from held ring registers
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      staging_demura_en <= CONTROL_RESET[0];
      staging_droop_en <= CONTROL_RESET[1];
      staging_surface_base <= CONTROL_RESET[7:4];
      staging_hold_unit <= CONTROL_RESET[11:8];
      for (int p = 0; p < PLANES; p++) begin
        staging_plane_node[p] <= dmr_pkg::default_node(p);
      end
      for (int p = 0; p < PLANES - 1; p++) begin
        staging_plane_recip[p] <= dmr_pkg::default_recip(p);
      end
    end else if (stage_load) begin
      staging_demura_en <= ring_demura_en;
      staging_droop_en <= ring_droop_en;
      staging_surface_base <= ring_surface_base;
      staging_hold_unit <= ring_hold_unit;
      staging_plane_node <= ring_plane_node;
      staging_plane_recip <= ring_plane_recip;
    end
  end

  // shadow registers, clocked only at a frame start that has a commit
  assign shadow_load = frame_start && staged_valid;

  // Keep the clock running in reset as well. A simulation that starts with
  // the reset already low then still loads the reset values.
  assign shadow_enable = shadow_load || !rst_pix_n;

  dmr_clock_gate u_shadow_gate (
    .clk         (clk_pix),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      demura_en <= CONTROL_RESET[0];
      droop_en <= CONTROL_RESET[1];
      surface_base <= CONTROL_RESET[7:4];
      hold_unit <= CONTROL_RESET[11:8];
      for (int p = 0; p < PLANES; p++) begin
        plane_node[p] <= dmr_pkg::default_node(p);
      end
      for (int p = 0; p < PLANES - 1; p++) begin
        plane_recip[p] <= dmr_pkg::default_recip(p);
      end
    end else begin
      demura_en <= staging_demura_en;
      droop_en <= staging_droop_en;
      surface_base <= staging_surface_base;
      hold_unit <= staging_hold_unit;
      plane_node <= staging_plane_node;
      plane_recip <= staging_plane_recip;
    end
  end

  assign droop_en_next = staged_valid ? staging_droop_en : droop_en;

  // mailbox handshake
  assign mailbox_load = (mailbox_state == MAILBOX_IDLE) && mailbox_request_seen;

  // The status is captured and cleared at one edge, and an event of that
  // edge still sets its bit, so that a later read returns it.
  assign status_clear = (mailbox_state == MAILBOX_CHECK) && (mailbox_count == 2'd2) && mailbox_request_seen
                        && (access_op == OP_STATUS);

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      mailbox_state <= MAILBOX_IDLE;
      mailbox_count <= 2'd0;
      mailbox_ack_pix <= 1'b0;
      access_req <= 1'b0;
    end else begin
      case (mailbox_state)
        MAILBOX_IDLE: begin
          if (mailbox_load) begin
            mailbox_count <= 2'd0;
            mailbox_state <= MAILBOX_CHECK;
          end
        end
        MAILBOX_CHECK: begin
          mailbox_count <= mailbox_count + 2'd1;
          if (mailbox_count == 2'd2) begin
            if (!mailbox_request_seen) begin
              mailbox_state <= MAILBOX_IDLE;
            end else if (access_op == OP_STATUS) begin
              mailbox_ack_pix <= 1'b1;
              mailbox_state <= MAILBOX_ACK;
            end else begin
              access_req <= 1'b1;
              mailbox_state <= MAILBOX_EXEC;
            end
          end
        end
        MAILBOX_EXEC: begin
          // Drop a command that still waits when the request goes away. One
          // that the builder has already taken completes there, unacknowledged.
          if (access_done) begin
            access_req <= 1'b0;
            if (mailbox_request_seen) begin
              mailbox_ack_pix <= 1'b1;
              mailbox_state <= MAILBOX_ACK;
            end else begin
              mailbox_state <= MAILBOX_IDLE;
            end
          end else if (!mailbox_request_seen) begin
            access_req <= 1'b0;
            mailbox_state <= MAILBOX_IDLE;
          end
        end
        default: begin
          if (!mailbox_request_seen) begin
            mailbox_ack_pix <= 1'b0;
            mailbox_state <= MAILBOX_IDLE;
          end
        end
      endcase
    end
  end

  // Keep the command and its result through a pixel reset. The result then
  // holds until the ring side has taken it, and a surface write that meets
  // the reset keeps its address and data.
  always_ff @(posedge clk_pix) begin
    if (mailbox_load) begin
      access_op <= mailbox_op;
      access_addr <= mailbox_addr;
      access_lane <= mailbox_lane;
      access_wdata <= mailbox_wdata;
    end

    if (status_clear) begin
      mailbox_result <= {6'd0, pixel_status};
    end else if (mailbox_state == MAILBOX_EXEC && access_done && access_op != OP_SURFACE_WRITE) begin
      mailbox_result <= access_rdata;
    end
  end

endmodule
