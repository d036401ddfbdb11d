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
  input  logic         beat0_load,
  input  logic [3:0]   beat0_load_group,
  input  logic         beat1_load,
  input  logic [3:0]   beat1_load_group,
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

  // Register the marks and completion closes before they reach the slots.
  // The hold drop then follows the completion close in the same update.
  logic       mark0_q;
  logic [7:0] mark0_slot_q;
  logic       mark1_q;
  logic [7:0] mark1_slot_q;
  logic       completion0_q;
  logic [7:0] completion0_slot_q;
  logic       completion1_q;
  logic [7:0] completion1_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mark0_q <= 1'b0;
      mark1_q <= 1'b0;
      completion0_q <= 1'b0;
      completion1_q <= 1'b0;
    end else begin
      mark0_q <= mark0_valid;
      mark1_q <= mark1_valid;
      completion0_q <= completion0_close;
      completion1_q <= completion1_close;
    end
  end

  always_ff @(posedge clk) begin
    mark0_slot_q <= beat0_slot;
    mark1_slot_q <= beat1_slot;
    completion0_slot_q <= completion0_slot;
    completion1_slot_q <= completion1_slot;
  end

  // Decode every event's slot
  logic [255:0] grant_vec;
  logic [255:0] mark0_vec;
  logic [255:0] mark1_vec;
  logic [255:0] delayed0_vec;
  logic [255:0] delayed1_vec;
  logic [255:0] completion0_vec;
  logic [255:0] completion1_vec;
  logic [255:0] retire_vec;
  logic [255:0] written_vec;

  assign grant_vec = grant_valid ? decode(offer_slot_q) : '0;
  assign mark0_vec = mark0_q ? decode(mark0_slot_q) : '0;
  assign mark1_vec = mark1_q ? decode(mark1_slot_q) : '0;
  assign delayed0_vec = delayed0_close ? decode(delayed0_slot) : '0;
  assign delayed1_vec = delayed1_close ? decode(delayed1_slot) : '0;
  assign completion0_vec = completion0_q ? decode(completion0_slot_q) : '0;
  assign completion1_vec = completion1_q ? decode(completion1_slot_q) : '0;
  assign retire_vec = retire_valid ? decode(retire_slot) : '0;
  assign written_vec = written_valid ? decode(written_slot) : '0;

  // Clear the live bits of last cycle's marks
  logic [255:0] live0_kept;
  logic [255:0] live1_kept;

  assign live0_kept = live0_q & ~mark0_vec;
  assign live1_kept = live1_q & ~mark1_vec;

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
        live0_q[s] <= 1'b0;
        live1_q[s] <= 1'b0;
      end else begin
        live0_q[s] <= grant_vec[s] | live0_kept[s];
        live1_q[s] <= grant_vec[s] | live1_kept[s];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count_q[s] <= '0;
        hold_q[s] <= 1'b0;
        written_q[s] <= 1'b0;
      end else if (grant_vec[s]) begin
        count_q[s] <= 7'd1;
        hold_q[s] <= 1'b1;
        written_q[s] <= 1'b0;
      end else begin
        count_q[s] <= count_q[s] + {{4{step[2]}}, step};
        hold_q[s] <= hold_q[s] & ~drop;
        written_q[s] <= written_q[s] | written_vec[s];
      end
    end

    assign slot_granted[s] = |count_q[s];
  end

  // Keep the sixteen live bits around each head beat's slot in a register,
  // taken for the beat that the head holds next, without this cycle's grant.
  // The decision then needs only a 16:1 select, the last grant and last
  // cycle's marks, and the late alloc_ready stays off the capture.
  logic [15:0]  own0_group_q;
  logic [15:0]  own1_group_q;
  logic         granted_q;
  logic [7:0]   granted_slot_q;

  always_ff @(posedge clk) begin
    own0_group_q <= beat0_load ? live0_kept[16*beat0_load_group +: 16] : live0_kept[16*beat0_slot[7:4] +: 16];
    own1_group_q <= beat1_load ? live1_kept[16*beat1_load_group +: 16] : live1_kept[16*beat1_slot[7:4] +: 16];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted_q <= 1'b0;
    end else begin
      granted_q <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    granted_slot_q <= offer_slot_q;
  end

  assign beat0_live = (own0_group_q[beat0_slot[3:0]] | (granted_q & (granted_slot_q == beat0_slot))) & ~(mark0_q & (mark0_slot_q == beat0_slot));
  assign beat1_live = (own1_group_q[beat1_slot[3:0]] | (granted_q & (granted_slot_q == beat1_slot))) & ~(mark1_q & (mark1_slot_q == beat1_slot));
  assign beat0_other_live = live1_q[beat0_slot] & ~(mark1_q & (mark1_slot_q == beat0_slot));
  assign beat1_other_live = live0_q[beat1_slot] & ~(mark0_q & (mark0_slot_q == beat1_slot));
  assign launch_planes_written = written_q[launch_slot];

  // Find the lowest free slot not yet offered. Offered slots are kept in a
  // registered mask, so no decoder of the offer sits ahead of the search.
  logic [255:0] reserved_q;
  logic [255:0] candidates;
  logic [15:0]  group_any;
  logic [3:0]   group_low [16];
  logic [3:0]   group;
  logic         candidate_valid;
  logic [7:0]   candidate;

  assign candidates = ~slot_granted & ~reserved_q;

  for (genvar g = 0; g < 16; g++) begin : g_group
    assign group_any[g] = |candidates[16*g +: 16];
    assign group_low[g] = lowest16(candidates[16*g +: 16]);
  end

  assign group = lowest16(group_any);
  assign candidate_valid = |group_any;
  assign candidate = {group, group_low[group]};

  // Keep one slot offered and one more ready behind it
  logic offer_valid_next;
  logic candidate_taken;

  assign candidate_taken = candidate_valid & (grant_valid | ~offer_valid_q | ~spare_valid_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= (reserved_q & ~grant_vec) | (candidate_taken ? decode(candidate) : '0);
    end
  end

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
      // Keep an offer already on alloc_ until it is taken, even under ALLOC_HOLD
      alloc_valid_q <= offer_valid_next & (~alloc_hold | (alloc_valid_q & ~grant_valid));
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

  // Count free slots in three registered steps: by group of 16, by quarter and in all. Each count is
  // a tree of ripple adders written as full-adder logic, so that synthesis keeps every partial sum and
  // the netlist can be matched to the RTL sum by sum.
  function automatic logic [9:0] ripple_add(input logic [8:0] a, input logic [8:0] b);
    logic       carry;
    logic [9:0] sum;
    carry = 1'b0;
    for (int i = 0; i < 9; i++) begin
      sum[i] = a[i] ^ b[i] ^ carry;
      carry = (a[i] & b[i]) | (a[i] & carry) | (b[i] & carry);
    end
    sum[9] = carry;
    return sum;
  endfunction

  // Sum four values pairwise
  function automatic logic [8:0] sum_four(input logic [8:0] a, input logic [8:0] b, input logic [8:0] c,
                                          input logic [8:0] d);
    logic [9:0] low;
    logic [9:0] high;
    logic [9:0] sum;
    low = ripple_add(a, b);
    high = ripple_add(c, d);
    sum = ripple_add(low[8:0], high[8:0]);
    return sum[8:0];
  endfunction

  logic [4:0] group_free [16];
  logic [4:0] group_free_q [16];
  logic [6:0] quarter_free [4];
  logic [6:0] quarter_free_q [4];
  logic [8:0] free_total;

  always_comb begin
    logic [8:0] fours [4];
    logic [8:0] sum;
    for (int g = 0; g < 16; g++) begin
      for (int f = 0; f < 4; f++) begin
        fours[f] = sum_four({8'd0, ~slot_granted[16*g+4*f]}, {8'd0, ~slot_granted[16*g+4*f+1]},
                            {8'd0, ~slot_granted[16*g+4*f+2]}, {8'd0, ~slot_granted[16*g+4*f+3]});
      end
      sum = sum_four(fours[0], fours[1], fours[2], fours[3]);
      group_free[g] = sum[4:0];
    end
    for (int q = 0; q < 4; q++) begin
      sum = sum_four({4'd0, group_free_q[4*q]}, {4'd0, group_free_q[4*q+1]}, {4'd0, group_free_q[4*q+2]},
                     {4'd0, group_free_q[4*q+3]});
      quarter_free[q] = sum[6:0];
    end
    sum = sum_four({2'd0, quarter_free_q[0]}, {2'd0, quarter_free_q[1]}, {2'd0, quarter_free_q[2]},
                   {2'd0, quarter_free_q[3]});
    free_total = sum;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int g = 0; g < 16; g++) begin
        group_free_q[g] <= 5'd16;
      end
      for (int q = 0; q < 4; q++) begin
        quarter_free_q[q] <= 7'd64;
      end
      status_free_slots <= 9'd256;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_free_q[g] <= group_free[g];
      end
      for (int q = 0; q < 4; q++) begin
        quarter_free_q[q] <= quarter_free[q];
      end
      status_free_slots <= free_total;
    end
  end

endmodule
