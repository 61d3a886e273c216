// Surface store enable check

// The surface store keeps its contents through a pixel reset, so its enable
// may change only at a rising edge of its clock. A move between edges can
// start or cut a write with some address and data pins already changed.
module dmr_sram_enable_check (
  input logic clock,
  input logic enable
);

  realtime edge_time = -1.0;
  logic    enable_last = 1'bx;
  int      moves = 0;

  always @(posedge clock) begin
    edge_time = $realtime;
  end

  // judge only real changes once the clock has run
  always @(enable) begin
    if (edge_time >= 0.0 && enable !== enable_last && !$isunknown({enable_last, enable}) && $realtime != edge_time) begin
      moves++;
      $display("SRAM ENABLE FAIL %m: A_MEN went from %b to %b at %0.3f ns, %0.3f ns after the last rising edge of A_CLK",
               enable_last, enable, $realtime, $realtime - edge_time);
    end
    enable_last = enable;
  end

  final begin
    $display("SRAM ENABLE %m: %0d moves between clock edges", moves);
  end

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist dmr_sram_enable_check u_enable_check (.clock(A_CLK), .enable(A_MEN));
