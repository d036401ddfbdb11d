// Launch queue

module wpk_launch_queue #(
  parameter int DEPTH = 10,
  parameter int SIZE = 13
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             first_valid,
  input  logic [SIZE-1:0]  first_select,
  input  logic [1:0]       first_reason,
  input  logic [7:0]       first_slot,
  input  logic [4:0]       first_fill,
  input  logic             second_valid,
  input  logic [SIZE-1:0]  second_select,
  input  logic [1:0]       second_reason,
  input  logic [7:0]       second_slot,
  input  logic [4:0]       second_fill,
  output logic             room_one,
  output logic             room_two,

  output logic [SIZE-1:0]  read_even_select,
  input  logic [735:0]     read_even_data,
  output logic [SIZE-1:0]  read_odd_select,
  input  logic [735:0]     read_odd_data,

  input  logic             pop,
  input  logic             head_beat,
  output logic [255:0]     head_data,
  input  logic             next_select,
  output logic             next_present,
  output logic [7:0]       next_slot,
  output logic [15:0]      next_mask,
  output logic [3:0]       next_views,
  output logic [255:0]     next_data,
  output logic [4:0]       waves
);

  // Even entries take the even bus and odd entries the odd one, so no entry needs a data mux.
  // An odd depth gets one more physical entry to keep the parity through the wrap.
  localparam int ENTRIES = DEPTH + DEPTH % 2;
  localparam int POINTER = $clog2(ENTRIES);
  localparam int WIDTH = 751;

  // Step a pointer around the ring
  function automatic logic [POINTER-1:0] advance(input logic [POINTER-1:0] pointer, input int step);
    int sum;
    sum = int'(pointer) + step;
    if (sum >= ENTRIES) begin
      sum = sum - ENTRIES;
    end
    return POINTER'(sum);
  endfunction

  // Quad valid mask of a fill count
  function automatic logic [15:0] thermometer(input logic [4:0] fill);
    logic [15:0] mask;
    for (int n = 0; n < 16; n++) begin
      mask[n] = 5'(n) < fill;
    end
    return mask;
  endfunction

  logic [POINTER-1:0] tail_q;
  logic [4:0]         waves_q;

  assign waves = waves_q;
  assign room_one = waves_q < 5'(DEPTH);
  assign room_two = waves_q < 5'(DEPTH - 1);

  // Route the first and second hand-off to the buses by tail parity
  logic             tail_odd;
  logic             even_valid;
  logic             odd_valid;
  logic [POINTER-1:0] even_entry;
  logic [POINTER-1:0] odd_entry;
  logic [14:0]      even_fields;
  logic [14:0]      odd_fields;
  logic [WIDTH-1:0] even_bus;
  logic [WIDTH-1:0] odd_bus;

  assign tail_odd = tail_q[0];
  assign even_valid = tail_odd ? second_valid : first_valid;
  assign odd_valid = tail_odd ? first_valid : second_valid;
  assign even_entry = tail_odd ? advance(tail_q, 1) : tail_q;
  assign odd_entry = tail_odd ? tail_q : advance(tail_q, 1);
  assign read_even_select = tail_odd ? second_select : first_select;
  assign read_odd_select = tail_odd ? first_select : second_select;
  assign even_fields = tail_odd ? {second_reason, second_fill, second_slot} : {first_reason, first_fill, first_slot};
  assign odd_fields = tail_odd ? {first_reason, first_fill, first_slot} : {second_reason, second_fill, second_slot};
  assign even_bus = {read_even_data, even_fields};
  assign odd_bus = {read_odd_data, odd_fields};

  // Store each entry under its own clock gate
  logic [ENTRIES*WIDTH-1:0] entries;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic             write;
    logic             gated_clk;
    logic [WIDTH-1:0] entry_q;

    if (k % 2 == 0) begin : g_even
      assign write = even_valid & (even_entry == POINTER'(k));
    end else begin : g_odd
      assign write = odd_valid & (odd_entry == POINTER'(k));
    end

    wpk_clock_gate u_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    if (k % 2 == 0) begin : g_even_data
      always_ff @(posedge gated_clk) begin
        entry_q <= even_bus;
      end
    end else begin : g_odd_data
      always_ff @(posedge gated_clk) begin
        entry_q <= odd_bus;
      end
    end

    assign entries[WIDTH*k +: WIDTH] = entry_q;
  end

  // Advance the pointers
  logic [1:0] pushes;
  logic [4:0] waves_kept;
  logic [4:0] waves_popped;

  assign pushes = {1'b0, first_valid} + {1'b0, second_valid};

  // Count both outcomes ahead of the pop
  // The pop follows wave_ready, which arrives 490 ps into the cycle at the east edge, so only the final
  // select waits for it.
  assign waves_kept = waves_q + {3'd0, pushes};
  assign waves_popped = waves_kept - 5'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_q <= '0;
      waves_q <= '0;
    end else begin
      tail_q <= advance(tail_q, int'(pushes));
      waves_q <= pop ? waves_popped : waves_kept;
    end
  end

  // Keep the head and the entry behind it as one-hot selects
  logic [ENTRIES-1:0] head_select_q;
  logic [ENTRIES-1:0] behind_select_q;
  logic [ENTRIES-1:0] next_select_vec;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_select_q <= ENTRIES'(1);
      behind_select_q <= ENTRIES'(2);
    end else if (pop) begin
      head_select_q <= behind_select_q;
      behind_select_q <= {behind_select_q[ENTRIES-2:0], behind_select_q[ENTRIES-1]};
    end
  end

  assign next_select_vec = next_select ? behind_select_q : head_select_q;

  // Read beat 1 or 2 of the head, and the next wave to start
  logic [WIDTH-1:0] head_entry;
  logic [WIDTH-1:0] next_fields;

  always_comb begin
    head_entry = '0;
    next_fields = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      head_entry = head_entry | ({WIDTH{head_select_q[k]}} & entries[WIDTH*k +: WIDTH]);
      next_fields = next_fields | ({WIDTH{next_select_vec[k]}} & entries[WIDTH*k +: WIDTH]);
    end
  end

  // Clear the positions that hold no quad
  logic [511:0] head_position_mask;
  logic [223:0] next_position_mask;
  logic [511:0] head_positions;
  logic [223:0] next_positions;

  assign next_mask = thermometer(next_fields[12:8]);

  for (genvar b = 0; b < 512; b++) begin : g_head_mask
    assign head_position_mask[b] = 5'((b + 224) / 46) < head_entry[12:8];
  end

  for (genvar b = 0; b < 224; b++) begin : g_next_mask
    assign next_position_mask[b] = next_mask[b / 46];
  end

  assign head_positions = head_entry[WIDTH-1:239] & head_position_mask;
  assign next_positions = next_fields[238:15] & next_position_mask;
  assign head_data = head_beat ? head_positions[511:256] : head_positions[255:0];
  assign next_data = {next_positions, next_fields[14:13], next_mask, next_fields[7:0], 6'd0};

  // Summarize the next wave for the wave map
  assign next_present = waves_q > {4'd0, next_select};
  assign next_slot = next_fields[7:0];

  always_comb begin
    next_views = '0;
    for (int n = 0; n < 16; n++) begin
      if (next_mask[n]) begin
        next_views[next_fields[15 + 46*n + 44 +: 2]] = 1'b1;
      end
    end
  end

endmodule
