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
    reset_sync <= reset_hold;
  end

  assign gate_n = test_mode ? rst_n : gate_sync;
  assign reset_n = test_mode ? rst_n : reset_sync;

endmodule
