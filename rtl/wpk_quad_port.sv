// Quad input port

module wpk_quad_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        gate_n,
  input  logic        scan_en,

  input  logic        quad_valid,
  output logic        quad_ready,
  input  logic [63:0] quad_data,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  input  logic        beat_take,
  output logic        next_load,
  output logic [3:0]  next_group
);

  logic        ready_q;
  logic        head_valid_q;
  logic        skid_valid_q;
  logic [63:0] head_q;
  logic [63:0] skid_q;

  assign quad_ready = ready_q & gate_n;
  assign beat_valid = head_valid_q;
  assign beat_data = head_q;

  // Refill the head from the skid first, else from the pins
  logic accept;
  logic head_free;
  logic head_load;
  logic skid_load;

  assign accept = quad_valid & quad_ready;
  assign head_free = ~head_valid_q | beat_take;
  assign head_load = head_free & (skid_valid_q | accept);
  assign skid_load = accept & ~head_free;
  assign next_load = head_load;
  assign next_group = skid_valid_q ? skid_q[53:50] : quad_data[53:50];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= head_free | ~(skid_valid_q | accept);
      if (head_free) begin
        head_valid_q <= skid_valid_q | accept;
        skid_valid_q <= 1'b0;
      end else if (accept) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  // Load the data registers under their own clock gates
  logic head_clk;
  logic skid_clk;

  wpk_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  wpk_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= skid_valid_q ? skid_q : quad_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= quad_data;
  end

endmodule
