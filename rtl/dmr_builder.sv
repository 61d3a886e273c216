// Droop LUT builder

module dmr_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // build request from the frame timer
  input  logic        build_start,
  input  logic        build_direct,
  input  logic [2:0]  build_surface,
  input  logic [7:0]  build_fraction,
  input  logic [17:0] hold_time,
  output logic        build_done,

  // mailbox access
  input  logic        access_req,
  input  logic [1:0]  access_op,
  input  logic [8:0]  access_addr,
  input  logic [2:0]  access_lane,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  // LUT read window and the lanes
  input  logic        lut_window,
  input  logic        lane_lut_idle,
  output logic        lut_hold,

  // control side of the six LUTs
  output logic [5:0]  ctl_lut_en,
  output logic [5:0]  ctl_lut_we,
  output logic [7:0]  ctl_lut_addr [6],
  output logic [31:0] ctl_lut_wdata [6],
  input  logic [31:0] lut_rdata [6]
);

  localparam logic [1:0] OP_SURFACE_WRITE = 2'd0;
  localparam logic [1:0] OP_SURFACE_READ = 2'd1;
  localparam logic [1:0] OP_LUT_READ = 2'd2;

  // two prologue periods fetch the first surface words
  localparam logic [6:0] FIRST_NODE_PERIOD = 7'd2;
  localparam logic [6:0] LAST_NODE_PERIOD = 7'd65;
  localparam logic [6:0] LAST_FETCH_PERIOD = 7'd63;

  localparam logic [15:0] GAIN_BASE = 16'd12288;
  localparam logic [16:0] WEIGHT_ONE = 17'h10000;

  // exp table T, round(65536 * 2^(-i/32))
  localparam logic [16:0] EXP_TABLE [32] = '{
    17'd65536, 17'd64132, 17'd62757, 17'd61413, 17'd60097, 17'd58809, 17'd57549, 17'd56316,
    17'd55109, 17'd53928, 17'd52773, 17'd51642, 17'd50535, 17'd49452, 17'd48393, 17'd47356,
    17'd46341, 17'd45348, 17'd44376, 17'd43425, 17'd42495, 17'd41584, 17'd40693, 17'd39821,
    17'd38968, 17'd38133, 17'd37316, 17'd36516, 17'd35734, 17'd34968, 17'd34219, 17'd33486
  };

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_BUILD
  } state_t;

  // control
  state_t      state;
  logic        build_pending;
  logic        building;
  logic [6:0]  period;
  logic [2:0]  phase;
  logic [1:0]  access_count;
  logic        access_lut;
  logic [2:0]  access_lut_lane;
  logic        build_begin;
  logic [2:0]  lane;
  logic        accept_surface;
  logic        accept_lut;
  logic        lut_waiting;

  // node stream, valid flags (ungated)
  logic        node_issue;
  logic        node_odd;
  logic [1:0]  node_quarter;
  logic        read_issue;
  logic [7:0]  read_node;
  logic        fetch_issue;
  logic        fetch_upper;
  logic [2:0]  read_delay;
  logic [7:0]  stage_valid;
  logic [3:0]  stage_odd;
  logic [8:0]  write_index;
  logic        write_avail;
  logic        write_last;
  logic        write_held;
  logic [7:0]  write_held_addr;

  // surface store port
  logic        surface_en;
  logic        surface_we;
  logic [8:0]  surface_addr;
  logic [31:0] surface_wdata;
  logic [31:0] surface_rdata;

  // LUT control registers
  logic [5:0]  lut_en;
  logic        lut_we;
  logic [7:0]  lut_addr_lower;
  logic [7:0]  lut_addr_upper;
  logic [31:0] lut_wdata [3];

  // gated datapath
  logic        datapath_enable;
  logic        datapath_clk;
  logic [2:0]  surface_lower;
  logic [2:0]  surface_upper;
  logic [25:0] hold_odd_part_a;
  logic [24:0] hold_odd_part_b;
  logic [25:0] hold_odd;
  logic [31:0] fetch_lower;
  logic [26:0] fetch_upper_word;
  logic [26:0] current_lower;
  logic [26:0] current_upper;
  logic [31:0] next_lower;
  logic [26:0] next_upper;
  logic [4:0]  time_code;
  logic [25:3] decay_scaled;
  logic [4:0]  decay_index;
  logic [4:0]  decay_shift;
  logic        decay_zero;
  logic [16:0] decay_exp;
  logic [16:0] weight_next;
  logic [16:0] weight_current;
  logic [16:0] weight_multiply;

  // per-color datapath
  logic [10:0]        blend_lower [3];
  logic [10:0]        blend_upper [3];
  logic [10:0]        blend_b [3];
  logic signed [11:0] blend_delta [3];
  logic [10:0]        blend_c [3];
  logic signed [20:0] blend_product [3];
  logic [15:0]        target [3];
  logic [15:0]        old_even [3];
  logic [15:0]        old_odd [3];
  logic [15:0]        old_d [3];
  logic [15:0]        magnitude [3];
  logic               negative_d [3];
  logic               moving_d [3];
  logic [15:0]        old_m1 [3];
  logic               negative_m1 [3];
  logic               moving_m1 [3];
  logic [24:0]        product_low [3];
  logic [23:0]        product_high [3];
  logic [15:0]        old_m2 [3];
  logic               negative_m2 [3];
  logic               moving_m2 [3];
  logic [15:0]        step [3];
  logic [15:0]        value_new [3];
  logic [15:0]        value_prev [3];

  assign building = (state == STATE_BUILD);
  assign surface_lower = build_surface;
  assign surface_upper = (build_surface == 3'd7) ? 3'd7 : build_surface + 3'd1;

  // Build schedule. A period of six cycles covers gray node m, so LUT nodes
  // 4m to 4m+3 enter the stream at phases 0, 1, 3 and 4. A pair is read at
  // phase 0 or 3, the even node from the lower copy and the odd one from the
  // upper copy. Writes to both copies take the other cycles.

  always_comb begin
    node_issue = 1'b0;
    node_odd = (phase == 3'd1) || (phase == 3'd4);
    node_quarter = {phase >= 3'd3, node_odd};
    read_issue = 1'b0;
    fetch_issue = 1'b0;
    fetch_upper = (phase == 3'd1);
    if (building) begin
      if (period >= FIRST_NODE_PERIOD && period <= LAST_NODE_PERIOD) begin
        node_issue = (phase != 3'd2) && (phase != 3'd5);
        read_issue = (phase == 3'd0) || (phase == 3'd3);
      end
      // one extra node closes the stream, so node 255 gets its write
      if (period == LAST_NODE_PERIOD + 7'd1 && phase == 3'd0) begin
        node_issue = 1'b1;
      end
      if (period <= LAST_FETCH_PERIOD) begin
        fetch_issue = (phase == 3'd0) || (phase == 3'd1);
      end
    end
  end

  assign read_node = {period[5:0] - 6'd2, phase == 3'd3, 1'b0};

  // a node's write waits for the value of the node above it
  assign write_avail = stage_valid[7] && (write_index != 9'd0);
  assign write_last = write_avail && (write_index == 9'd256);

  // mailbox acceptance; the build goes first
  assign build_begin = (state == STATE_IDLE) && (build_start || build_pending);
  assign lane = (access_lane > 3'd5) ? 3'd5 : access_lane;
  assign lut_waiting = access_req && (access_op == OP_LUT_READ) && lut_window;
  assign accept_surface = (state == STATE_IDLE) && !build_begin && access_req
                          && (access_op == OP_SURFACE_WRITE || access_op == OP_SURFACE_READ);
  assign accept_lut = (state == STATE_IDLE) && !build_begin && lut_waiting && lane_lut_idle;

  // control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      build_pending <= 1'b0;
      build_done <= 1'b0;
      period <= 7'd0;
      phase <= 3'd0;
      access_count <= 2'd0;
      access_lut <= 1'b0;
      access_lut_lane <= 3'd0;
      access_done <= 1'b0;
      access_rdata <= 32'd0;
      lut_hold <= 1'b0;
    end else begin
      build_done <= 1'b0;
      access_done <= 1'b0;

      if (build_start && state != STATE_IDLE) begin
        build_pending <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (build_begin) begin
            build_pending <= 1'b0;
            period <= 7'd0;
            phase <= 3'd0;
            state <= STATE_BUILD;
          end else if (accept_surface || accept_lut) begin
            access_count <= 2'd0;
            access_lut <= accept_lut;
            access_lut_lane <= lane;
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          access_count <= access_count + 2'd1;
          // the read data is at the wrapper output three cycles after acceptance
          if (access_count == 2'd2) begin
            access_done <= 1'b1;
            if (access_lut) begin
              access_rdata <= lut_rdata[access_lut_lane];
            end else begin
              access_rdata <= surface_rdata;
            end
          end
          if (access_count == 2'd3) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (phase == 3'd5) begin
            phase <= 3'd0;
            period <= period + 7'd1;
          end else begin
            phase <= phase + 3'd1;
          end
          if (write_last) begin
            build_done <= 1'b1;
          end
          if (build_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase

      lut_hold <= (lut_waiting && state == STATE_IDLE) || (state == STATE_ACCESS && access_lut && access_count < 2'd2);
    end
  end

  // stream flags and read delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 8'd0;
      stage_odd <= 4'd0;
      read_delay <= 3'd0;
      write_index <= 9'd0;
      write_held <= 1'b0;
      write_held_addr <= 8'd0;
    end else begin
      stage_valid <= {stage_valid[6:0], node_issue};
      stage_odd <= {stage_odd[2:0], node_odd};
      read_delay <= {read_delay[1:0], read_issue};

      if (build_begin) begin
        write_index <= 9'd0;
      end else if (stage_valid[7]) begin
        write_index <= write_index + 9'd1;
      end

      // hold a write that meets a read for one cycle
      write_held <= write_avail && read_issue;
      write_held_addr <= 8'(write_index - 9'd1);
    end
  end

  // Surface store port. A pixel reset clears the enables at a clock edge
  // and leaves address and data as they are, so that it never cuts a write
  // or changes the pins while the macro takes them.
  always_ff @(posedge clk) begin
    surface_en <= 1'b0;
    surface_we <= 1'b0;

    if (rst_n) begin
      if (fetch_issue) begin
        surface_en <= 1'b1;
        surface_addr <= {fetch_upper ? surface_upper : surface_lower, period[5:0]};
      end else if (accept_surface) begin
        surface_en <= 1'b1;
        surface_we <= (access_op == OP_SURFACE_WRITE);
        surface_addr <= access_addr;
        surface_wdata <= access_wdata;
      end
    end
  end

  dmr_sram_surface u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (surface_en),
    .we      (surface_we),
    .addr    (surface_addr),
    .wdata   (surface_wdata),
    .rdata   (surface_rdata)
  );

  // LUT control port, with the enables cleared at a clock edge as at the
  // surface store
  always_ff @(posedge clk) begin
    lut_en <= 6'd0;
    lut_we <= 1'b0;

    if (rst_n) begin
      if (accept_lut) begin
        lut_en[lane] <= 1'b1;
        lut_addr_lower <= access_addr[7:0];
        lut_addr_upper <= access_addr[7:0];
      end

      // The write data is loaded even when a read takes the cycle. A read
      // ignores it, and the held write goes out in the next cycle.
      if (write_avail) begin
        for (int c = 0; c < 3; c++) begin
          lut_wdata[c] <= {write_last ? 16'd0 : value_new[c] - value_prev[c], value_prev[c]};
        end
      end

      if (read_issue) begin
        lut_en <= 6'b111111;
        lut_addr_lower <= read_node;
        lut_addr_upper <= read_node + 8'd1;
      end else if (write_held) begin
        lut_en <= 6'b111111;
        lut_we <= 1'b1;
        lut_addr_lower <= write_held_addr;
        lut_addr_upper <= write_held_addr;
      end else if (write_avail) begin
        lut_en <= 6'b111111;
        lut_we <= 1'b1;
        lut_addr_lower <= 8'(write_index - 9'd1);
        lut_addr_upper <= 8'(write_index - 9'd1);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      ctl_lut_en[k] = lut_en[k];
      ctl_lut_we[k] = lut_we;
      ctl_lut_addr[k] = (k < 3) ? lut_addr_lower : lut_addr_upper;
      ctl_lut_wdata[k] = lut_wdata[k % 3];
    end
  end

  // Gate the datapath clock to the build. It also runs in reset, so that a
  // simulation that starts in reset still loads the reset values.
  assign datapath_enable = building || !rst_n;

  dmr_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // hold time times 181 for odd time-constant codes
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_odd_part_a <= 26'd0;
      hold_odd_part_b <= 25'd0;
      hold_odd <= 26'd0;
    end else begin
      hold_odd_part_a <= (26'(hold_time) << 7) + (26'(hold_time) << 5);
      hold_odd_part_b <= (25'(hold_time) << 4) + (25'(hold_time) << 2) + 25'(hold_time);
      hold_odd <= hold_odd_part_a + 26'(hold_odd_part_b);
    end
  end

  // surface words of the current and the next gray node
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_lower <= 32'd0;
      fetch_upper_word <= 27'd0;
      current_lower <= 27'd0;
      current_upper <= 27'd0;
      next_lower <= 32'd0;
      next_upper <= 27'd0;
    end else begin
      // fetches go out at phases 0 and 1 and return at phases 3 and 4
      if (phase == 3'd3) begin
        fetch_lower <= surface_rdata;
      end
      if (phase == 3'd4) begin
        fetch_upper_word <= surface_rdata[26:0];
      end
      // gray node 63 is its own upper neighbour
      if (phase == 3'd5) begin
        current_lower <= next_lower[26:0];
        current_upper <= next_upper;
        if (period <= LAST_FETCH_PERIOD) begin
          next_lower <= fetch_lower;
          next_upper <= fetch_upper_word;
        end
      end
    end
  end

  // decay weight of the next gray node, in three stages
  assign time_code = next_lower[31:27];
  assign decay_scaled = 23'((time_code[0] ? hold_odd : {hold_time, 8'd0}) >> (5'd3 + {1'b0, time_code[4:1]}));

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      decay_index <= 5'd0;
      decay_shift <= 5'd0;
      decay_zero <= 1'b0;
      decay_exp <= 17'd0;
      weight_next <= 17'd0;
      weight_current <= 17'd0;
      weight_multiply <= 17'd0;
    end else begin
      decay_index <= decay_scaled[7:3];
      decay_shift <= decay_scaled[12:8];
      decay_zero <= (decay_scaled[25:8] >= 18'd17);

      decay_exp <= decay_zero ? 17'd0 : EXP_TABLE[decay_index] >> decay_shift;

      weight_next <= WEIGHT_ONE - decay_exp;

      if (phase == 3'd5) begin
        weight_current <= weight_next;
      end

      // the weight meets node 4m at the multiplier five cycles after it enters
      if (phase == 3'd4) begin
        weight_multiply <= weight_current;
      end
    end
  end

  // per-color node pipeline
  for (genvar c = 0; c < 3; c++) begin : g_color
    logic [8:0]  code_lower;
    logic [8:0]  code_lower_next;
    logic [8:0]  code_upper;
    logic [8:0]  code_upper_next;
    logic [2:0]  weight_low;
    logic [19:6] blend_sum;
    logic [16:0] difference;
    logic [15:0] difference_back;
    logic [15:0] old_select;
    logic [31:16] product;
    logic [15:0] step_moved;

    assign code_lower = current_lower[9*c +: 9];
    assign code_lower_next = next_lower[9*c +: 9];
    assign code_upper = current_upper[9*c +: 9];
    assign code_upper_next = next_upper[9*c +: 9];
    assign weight_low = 3'd4 - {1'b0, node_quarter};

    // gray interpolation on both surfaces
    always_ff @(posedge datapath_clk or negedge rst_n) begin
      if (!rst_n) begin
        blend_lower[c] <= 11'd0;
        blend_upper[c] <= 11'd0;
      end else begin
        blend_lower[c] <= 11'(weight_low * code_lower) + 11'(node_quarter * code_lower_next);
        blend_upper[c] <= 11'(weight_low * code_upper) + 11'(node_quarter * code_upper_next);
      end
    end

    // interpolation between surfaces, rounded into the target
    assign blend_sum = 14'((20'({blend_c[c], 8'd0}) + 20'(blend_product[c]) + 20'd32) >> 6);

    always_ff @(posedge datapath_clk or negedge rst_n) begin
      if (!rst_n) begin
        blend_b[c] <= 11'd0;
        blend_delta[c] <= 12'sd0;
        blend_c[c] <= 11'd0;
        blend_product[c] <= 21'sd0;
        target[c] <= 16'd0;
      end else begin
        blend_b[c] <= blend_lower[c];
        blend_delta[c] <= $signed({1'b0, blend_upper[c]}) - $signed({1'b0, blend_lower[c]});

        blend_c[c] <= blend_b[c];
        blend_product[c] <= $signed({1'b0, build_fraction}) * blend_delta[c];

        target[c] <= GAIN_BASE + 16'(blend_sum[19:6]);
      end
    end

    // old values from the two copies
    always_ff @(posedge datapath_clk or negedge rst_n) begin
      if (!rst_n) begin
        old_even[c] <= 16'd0;
        old_odd[c] <= 16'd0;
      end else if (read_delay[2]) begin
        old_even[c] <= lut_rdata[c][15:0];
        old_odd[c] <= lut_rdata[c + 3][15:0];
      end
    end

    // distance to the target; a direct build starts from the target itself
    assign old_select = build_direct ? target[c] : (stage_odd[3] ? old_odd[c] : old_even[c]);
    assign difference = {1'b0, target[c]} - {1'b0, old_select};
    assign difference_back = old_select - target[c];

    always_ff @(posedge datapath_clk or negedge rst_n) begin
      if (!rst_n) begin
        old_d[c] <= 16'd0;
        magnitude[c] <= 16'd0;
        negative_d[c] <= 1'b0;
        moving_d[c] <= 1'b0;
      end else begin
        old_d[c] <= old_select;
        negative_d[c] <= difference[16];
        magnitude[c] <= difference[16] ? difference_back : difference[15:0];
        moving_d[c] <= (target[c] != old_select);
      end
    end

    // step = |d| * w >> 16, split over two stages
    assign product = 16'((32'(product_low[c]) + (32'(product_high[c]) << 9)) >> 16);

    always_ff @(posedge datapath_clk or negedge rst_n) begin
      if (!rst_n) begin
        old_m1[c] <= 16'd0;
        negative_m1[c] <= 1'b0;
        moving_m1[c] <= 1'b0;
        product_low[c] <= 25'd0;
        product_high[c] <= 24'd0;
        old_m2[c] <= 16'd0;
        negative_m2[c] <= 1'b0;
        moving_m2[c] <= 1'b0;
        step[c] <= 16'd0;
      end else begin
        old_m1[c] <= old_d[c];
        negative_m1[c] <= negative_d[c];
        moving_m1[c] <= moving_d[c];
        product_low[c] <= magnitude[c] * weight_multiply[8:0];
        product_high[c] <= magnitude[c] * weight_multiply[16:9];

        old_m2[c] <= old_m1[c];
        negative_m2[c] <= negative_m1[c];
        moving_m2[c] <= moving_m1[c];
        step[c] <= product;
      end
    end

    // move at least one step so that a long time constant still settles
    assign step_moved = (step[c] == 16'd0 && moving_m2[c]) ? 16'd1 : step[c];

    always_ff @(posedge datapath_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_new[c] <= 16'd0;
        value_prev[c] <= 16'd0;
      end else begin
        if (stage_valid[6]) begin
          value_new[c] <= negative_m2[c] ? old_m2[c] - step_moved : old_m2[c] + step_moved;
        end
        if (stage_valid[7]) begin
          value_prev[c] <= value_new[c];
        end
      end
    end
  end

endmodule
