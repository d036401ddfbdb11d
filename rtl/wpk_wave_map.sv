// Wave map

module wpk_wave_map (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_wave,
  input  logic        write_enable,
  input  logic [5:0]  write_wave,
  input  logic [27:0] write_entry,
  output logic [27:0] read_entry
);

  // Write only in a bubble, so a read never meets a write
  wpk_sram_64x28 u_sram (
    .clk        (clk),
    .enable     (read_enable | write_enable),
    .write      (write_enable),
    .address    (write_enable ? write_wave : read_wave),
    .write_data (write_entry),
    .read_data  (read_entry)
  );

endmodule
