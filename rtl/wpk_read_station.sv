// Bank mux station

module wpk_read_station (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [3:0]       in_valid,
  input  logic [3:0][383:0] in_data,
  output logic             out_valid,
  output logic [383:0]     out_data
);

  logic [383:0] merged;
  logic         out_clk;

  // Combine the four banks, at most one of them valid
  always_comb begin
    merged = '0;
    for (int b = 0; b < 4; b++)
      merged = merged | (in_data[b] & {384{in_valid[b]}});
  end

  wpk_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (|in_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= merged;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      out_valid <= 1'b0;
    else
      out_valid <= |in_valid;
  end

endmodule
