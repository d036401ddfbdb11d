// Context array

module wpk_context_array #(
  parameter int SIZE = 13
) (
  input  logic             clk,
  input  logic             scan_en,

  input  logic             write0_valid,
  input  logic [SIZE-1:0]  write0_select,
  input  logic [3:0]       write0_position,
  input  logic [45:0]      write0_data,
  input  logic             write1_valid,
  input  logic [SIZE-1:0]  write1_select,
  input  logic [3:0]       write1_position,
  input  logic [45:0]      write1_data,

  input  logic [SIZE-1:0]  read_even_select,
  output logic [735:0]     read_even_data,
  input  logic [SIZE-1:0]  read_odd_select,
  output logic [735:0]     read_odd_data
);

  logic [SIZE*736-1:0] positions;

  // Decode the two writes
  logic [SIZE-1:0] context0;
  logic [SIZE-1:0] context1;
  logic [15:0]     position0;
  logic [15:0]     position1;

  always_comb begin
    context0 = write0_valid ? write0_select : '0;
    context1 = write1_valid ? write1_select : '0;
    position0 = '0;
    position1 = '0;
    position0[write0_position] = 1'b1;
    position1[write1_position] = 1'b1;
  end

  // Give each context an even and an odd write bus. Two writes to one
  // context take consecutive positions, so they never share a parity.
  for (genvar c = 0; c < SIZE; c++) begin : g_context
    logic [45:0] even_data;
    logic [45:0] odd_data;

    assign even_data = (context0[c] & ~write0_position[0]) ? write0_data : write1_data;
    assign odd_data = (context0[c] & write0_position[0]) ? write0_data : write1_data;

    // Gate every position's clock on its own write
    for (genvar p = 0; p < 16; p++) begin : g_position
      logic        gated_clk;
      logic [45:0] data_q;

      wpk_clock_gate u_gate (
        .clk       (clk),
        .enable    ((context0[c] & position0[p]) | (context1[c] & position1[p])),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      if (p % 2 == 0) begin : g_even
        always_ff @(posedge gated_clk) begin
          data_q <= even_data;
        end
      end else begin : g_odd
        always_ff @(posedge gated_clk) begin
          data_q <= odd_data;
        end
      end

      assign positions[736*c+46*p +: 46] = data_q;
    end
  end

  // Read a context with this cycle's writes forwarded
  logic [735:0] stored_even;
  logic [735:0] stored_odd;

  always_comb begin
    stored_even = '0;
    stored_odd = '0;
    for (int c = 0; c < SIZE; c++) begin
      stored_even = stored_even | ({736{read_even_select[c]}} & positions[736*c +: 736]);
      stored_odd = stored_odd | ({736{read_odd_select[c]}} & positions[736*c +: 736]);
    end
  end

  for (genvar p = 0; p < 16; p++) begin : g_forward
    logic even0;
    logic even1;
    logic odd0;
    logic odd1;

    assign even0 = |(context0 & read_even_select) & (write0_position == 4'(p));
    assign even1 = |(context1 & read_even_select) & (write1_position == 4'(p));
    assign odd0 = |(context0 & read_odd_select) & (write0_position == 4'(p));
    assign odd1 = |(context1 & read_odd_select) & (write1_position == 4'(p));

    always_comb begin
      if (even0) begin
        read_even_data[46*p +: 46] = write0_data;
      end else if (even1) begin
        read_even_data[46*p +: 46] = write1_data;
      end else begin
        read_even_data[46*p +: 46] = stored_even[46*p +: 46];
      end
    end

    always_comb begin
      if (odd0) begin
        read_odd_data[46*p +: 46] = write0_data;
      end else if (odd1) begin
        read_odd_data[46*p +: 46] = write1_data;
      end else begin
        read_odd_data[46*p +: 46] = stored_odd[46*p +: 46];
      end
    end
  end

endmodule
