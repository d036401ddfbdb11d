// Slot allocator

module wpk_slot_allocator (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         gate_n,

  output logic         alloc_valid,
  output logic [7:0]   alloc_slot,
  input  logic         alloc_ready,
  input  logic         alloc_hold,
  output logic         grant_valid,
  output logic [7:0]   grant_slot,
  output logic [255:0] slot_granted,

  input  logic [7:0]   beat0_slot,
  input  logic [7:0]   beat1_slot,
  output logic         beat0_live,
  output logic         beat0_other_live,
  output logic         beat1_live,
  output logic         beat1_other_live,

  input  logic         mark0_valid,
  input  logic         mark1_valid,
  input  logic         delayed0_close,
  input  logic [7:0]   delayed0_slot,
  input  logic         delayed1_close,
  input  logic [7:0]   delayed1_slot,
  input  logic         completion0_close,
  input  logic [7:0]   completion0_slot,
  input  logic         completion1_close,
  input  logic [7:0]   completion1_slot,
  input  logic         retire_valid,
  input  logic [7:0]   retire_slot,

  input  logic         written_valid,
  input  logic [7:0]   written_slot,
  input  logic [7:0]   launch_slot,
  output logic         launch_planes_written,

  output logic [8:0]   status_free_slots
);

  // Slot number to one-hot
  function automatic logic [255:0] decode(input logic [7:0] slot);
    logic [255:0] onehot;
    onehot = '0;
    onehot[slot] = 1'b1;
    return onehot;
  endfunction

  // Lowest set bit of sixteen
  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // Per-slot state
  logic [6:0]   count_q [256];
  logic [255:0] live0_q;
  logic [255:0] live1_q;
  logic [255:0] hold_q;
  logic [255:0] written_q;

  // Offer registers
  logic       offer_valid_q;
  logic [7:0] offer_slot_q;
  logic       spare_valid_q;
  logic [7:0] spare_slot_q;
  logic       alloc_valid_q;

  assign alloc_valid = alloc_valid_q & gate_n;
  assign alloc_slot = offer_slot_q;
  assign grant_valid = alloc_valid & alloc_ready;
  assign grant_slot = offer_slot_q;

  // Decode every event's slot
  logic [255:0] grant_vec;
  logic [255:0] beat0_vec;
  logic [255:0] beat1_vec;
  logic [255:0] delayed0_vec;
  logic [255:0] delayed1_vec;
  logic [255:0] completion0_vec;
  logic [255:0] completion1_vec;
  logic [255:0] retire_vec;
  logic [255:0] written_vec;

  assign grant_vec = grant_valid ? decode(offer_slot_q) : '0;
  assign beat0_vec = decode(beat0_slot);
  assign beat1_vec = decode(beat1_slot);
  assign delayed0_vec = delayed0_close ? decode(delayed0_slot) : '0;
  assign delayed1_vec = delayed1_close ? decode(delayed1_slot) : '0;
  assign completion0_vec = completion0_close ? decode(completion0_slot) : '0;
  assign completion1_vec = completion1_close ? decode(completion1_slot) : '0;
  assign retire_vec = retire_valid ? decode(retire_slot) : '0;
  assign written_vec = written_valid ? decode(written_slot) : '0;

  // Update each slot's count in one cycle, from +2 to -2.
  // One slot takes at most one delayed close and one completion close per cycle.
  for (genvar s = 0; s < 256; s++) begin : g_slot
    logic              delayed;
    logic              completion;
    logic              drop;
    logic signed [2:0] step;

    assign delayed = delayed0_vec[s] | delayed1_vec[s];
    assign completion = completion0_vec[s] | completion1_vec[s];
    assign drop = hold_q[s] & ~live0_q[s] & ~live1_q[s] & written_q[s];
    assign step = $signed({2'b00, delayed}) + $signed({2'b00, completion}) - $signed({2'b00, drop}) - $signed({2'b00, retire_vec[s]});

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count_q[s] <= '0;
        live0_q[s] <= 1'b0;
        live1_q[s] <= 1'b0;
        hold_q[s] <= 1'b0;
        written_q[s] <= 1'b0;
      end else if (grant_vec[s]) begin
        count_q[s] <= 7'd1;
        live0_q[s] <= 1'b1;
        live1_q[s] <= 1'b1;
        hold_q[s] <= 1'b1;
        written_q[s] <= 1'b0;
      end else begin
        count_q[s] <= count_q[s] + {{4{step[2]}}, step};
        live0_q[s] <= live0_q[s] & ~(beat0_vec[s] & mark0_valid);
        live1_q[s] <= live1_q[s] & ~(beat1_vec[s] & mark1_valid);
        hold_q[s] <= hold_q[s] & ~drop;
        written_q[s] <= written_q[s] | written_vec[s];
      end
    end

    assign slot_granted[s] = |count_q[s];
  end

  // Look up the beats' slots and the launch head's planes
  assign beat0_live = live0_q[beat0_slot];
  assign beat0_other_live = live1_q[beat0_slot];
  assign beat1_live = live1_q[beat1_slot];
  assign beat1_other_live = live0_q[beat1_slot];
  assign launch_planes_written = written_q[launch_slot];

  // Find the lowest free slot not yet offered
  logic [255:0] candidates;
  logic [15:0]  group_any;
  logic [3:0]   group_low [16];
  logic [3:0]   group;
  logic         candidate_valid;
  logic [7:0]   candidate;

  assign candidates = ~slot_granted & ~(offer_valid_q ? decode(offer_slot_q) : '0) & ~(spare_valid_q ? decode(spare_slot_q) : '0);

  for (genvar g = 0; g < 16; g++) begin : g_group
    assign group_any[g] = |candidates[16*g +: 16];
    assign group_low[g] = lowest16(candidates[16*g +: 16]);
  end

  assign group = lowest16(group_any);
  assign candidate_valid = |group_any;
  assign candidate = {group, group_low[group]};

  // Keep one slot offered and one more ready behind it
  logic offer_valid_next;

  always_comb begin
    if (grant_valid) begin
      offer_valid_next = spare_valid_q | candidate_valid;
    end else begin
      offer_valid_next = offer_valid_q | candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offer_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      alloc_valid_q <= 1'b0;
    end else begin
      alloc_valid_q <= offer_valid_next & ~alloc_hold;
      if (grant_valid) begin
        if (spare_valid_q) begin
          spare_valid_q <= candidate_valid;
        end else begin
          offer_valid_q <= candidate_valid;
        end
      end else if (!offer_valid_q) begin
        offer_valid_q <= candidate_valid;
      end else if (!spare_valid_q) begin
        spare_valid_q <= candidate_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      if (spare_valid_q) begin
        offer_slot_q <= spare_slot_q;
        spare_slot_q <= candidate;
      end else begin
        offer_slot_q <= candidate;
      end
    end else if (!offer_valid_q) begin
      offer_slot_q <= candidate;
    end else if (!spare_valid_q) begin
      spare_slot_q <= candidate;
    end
  end

  // Count free slots in two registered steps
  logic [4:0] group_free [16];
  logic [4:0] group_free_q [16];
  logic [8:0] free_total;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = '0;
      for (int i = 0; i < 16; i++) begin
        group_free[g] = group_free[g] + {4'd0, ~slot_granted[16*g+i]};
      end
    end
  end

  always_comb begin
    free_total = '0;
    for (int g = 0; g < 16; g++) begin
      free_total = free_total + {4'd0, group_free_q[g]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int g = 0; g < 16; g++) begin
        group_free_q[g] <= 5'd16;
      end
      status_free_slots <= 9'd256;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_free_q[g] <= group_free[g];
      end
      status_free_slots <= free_total;
    end
  end

endmodule
