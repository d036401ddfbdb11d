// Attribute bank

module wpk_attr_bank (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         read_enable,
  input  logic [7:0]   read_slot,

  input  logic         load,
  input  logic [7:0]   load_slot,
  input  logic [383:0] load_data,
  output logic         written,
  output logic         starved,

  output logic         out_valid,
  output logic [383:0] out_data
);

  logic         buffer_valid;
  logic [7:0]   buffer_slot;
  logic [383:0] buffer_data;
  logic [4:0]   buffer_wait;
  logic         buffer_clk;
  logic         write_now;
  logic         read_done;
  logic [383:0] read_data;
  logic         out_clk;

  // Hold one beat until a cycle without a read of this bank
  wpk_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_slot <= load_slot;
    buffer_data <= load_data;
  end

  assign write_now = buffer_valid & ~read_enable;

  // Count the cycles a read keeps the beat out, up to 16
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_valid <= 1'b0;
      buffer_wait <= '0;
      written <= 1'b0;
      read_done <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      buffer_valid <= load | (buffer_valid & ~write_now);
      if (load || write_now)
        buffer_wait <= '0;
      else if (buffer_valid && !buffer_wait[4])
        buffer_wait <= buffer_wait + 5'd1;
      written <= write_now;
      read_done <= read_enable;
      out_valid <= read_done;
    end
  end

  assign starved = buffer_wait[4];

  // Store the 384 bits in three macros
  for (genvar m = 0; m < 3; m++) begin : g_macro
    wpk_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (read_enable | buffer_valid),
      .write      (write_now),
      .address    (read_enable ? read_slot : buffer_slot),
      .write_data (buffer_data[128*m +: 128]),
      .read_data  (read_data[128*m +: 128])
    );
  end

  // Register the read at the bank, first stage of the bank mux
  wpk_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= read_data;
  end

endmodule
