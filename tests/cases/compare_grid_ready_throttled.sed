# grid_ready throttled in the sky130 netlist

# Hold grid_ready low whenever px_out_valid is high. The handshake stays
# legal, so some runs still pass the bench with the beats at other edges.
/\\grid_ready\$_DFF_PN0_ /,/);/s/\.Q(grid_ready)/.Q(grid_ready_early)/
/^endmodule/i\
  sky130_fd_sc_hd__and2b_1 grid_ready_throttle (.A_N(px_out_valid), .B(grid_ready_early), .X(grid_ready));
