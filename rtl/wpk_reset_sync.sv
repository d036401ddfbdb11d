// Reset synchronizer

module wpk_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic gate_n,
  output logic reset_n
);

  logic gate_meta;
  logic gate_sync;
  logic reset_meta;
  logic reset_hold;
  logic reset_sync;
  logic test_mode_n;
  logic reset_next;

  // Assert asynchronously so outputs drop before the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_meta <= 1'b0;
      gate_sync <= 1'b0;
    end else begin
      gate_meta <= 1'b1;
      gate_sync <= gate_meta;
    end
  end

  // Retime both edges for the synchronous resets of the domain
  // Three stages, so that the state is cleared no earlier than the fourth edge after the reset arrives. The
  // gated outputs then have two clock periods, less their output budget, to fall across the block.
  always_ff @(posedge clk) begin
    reset_meta <= gate_sync;
    reset_hold <= reset_meta;
    reset_sync <= reset_next;
  end

  assign reset_n = reset_sync;

  // Bypass the synchronizer under test_mode
  // Kit cells keep the bypass apart from the logic that the resets drive. Left to synthesis, the select
  // merged into complex gates where holding test_mode at 0 no longer cuts the raw reset from the registers.
  // The internal reset takes the bypass one flop early, so that a register, not the select, drives its
  // many loads, and follows rst_n at the next clk edge in test mode.
  INVx1_ASAP7_75t_R u_test_mode_n (
    .Y (test_mode_n),
    .A (test_mode)
  );

  AO22x1_ASAP7_75t_R u_gate_bypass (
    .Y  (gate_n),
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (gate_sync)
  );

  AO22x1_ASAP7_75t_R u_reset_bypass (
    .Y  (reset_next),
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (reset_hold)
  );

endmodule
