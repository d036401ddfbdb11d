// Quad packer

module wpk_packer #(
  parameter int CONTEXTS = 12,
  parameter int SIZE = CONTEXTS + 1,
  parameter int INDEX = $clog2(CONTEXTS + 1)
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             beat0_valid,
  input  logic [63:0]      beat0_data,
  input  logic             beat0_live,
  input  logic             beat0_other_live,
  output logic             beat0_take,
  input  logic             beat1_valid,
  input  logic [63:0]      beat1_data,
  input  logic             beat1_live,
  input  logic             beat1_other_live,
  output logic             beat1_take,

  output logic             mark0_valid,
  output logic             mark1_valid,
  output logic             delayed0_close,
  output logic [7:0]       delayed0_slot,
  output logic             delayed1_close,
  output logic [7:0]       delayed1_slot,
  output logic             completion0_close,
  output logic [7:0]       completion0_slot,
  output logic             completion1_close,
  output logic [7:0]       completion1_slot,

  input  logic             queue_room_one,
  input  logic             queue_room_two,
  output logic             handoff_first_valid,
  output logic [SIZE-1:0]  handoff_first_select,
  output logic [1:0]       handoff_first_reason,
  output logic [7:0]       handoff_first_slot,
  output logic [4:0]       handoff_first_fill,
  output logic             handoff_second_valid,
  output logic [SIZE-1:0]  handoff_second_select,
  output logic [1:0]       handoff_second_reason,
  output logic [7:0]       handoff_second_slot,
  output logic [4:0]       handoff_second_fill,

  output logic             write0_valid,
  output logic [SIZE-1:0]  write0_select,
  output logic [3:0]       write0_position,
  output logic [45:0]      write0_data,
  output logic             write1_valid,
  output logic [SIZE-1:0]  write1_select,
  output logic [3:0]       write1_position,
  output logic [45:0]      write1_data,

  output logic [1:0]       count_quads,
  output logic             count_eviction,
  output logic             error_quad_slot,
  output logic             error_quad_format,
  output logic [4:0]       status_contexts_busy
);

  localparam logic [1:0] REASON_FULL = 2'd0;
  localparam logic [1:0] REASON_EVICTION = 2'd1;
  localparam logic [1:0] REASON_COMPLETION = 2'd2;
  localparam int PAIRS = SIZE * (SIZE - 1) / 2;

  // One-hot to index
  function automatic logic [INDEX-1:0] encode(input logic [SIZE-1:0] onehot);
    logic [INDEX-1:0] index;
    index = '0;
    for (int c = 0; c < SIZE; c++) begin
      if (onehot[c]) begin
        index = index | INDEX'(c);
      end
    end
    return index;
  endfunction

  // Highest set bit, one-hot
  function automatic logic [SIZE-1:0] highest(input logic [SIZE-1:0] bits);
    logic [SIZE-1:0] above;
    logic [SIZE-1:0] result;
    above = '0;
    for (int c = SIZE - 1; c >= 0; c--) begin
      result[c] = bits[c] & ~above[c];
      if (c > 0) begin
        above[c-1] = above[c] | bits[c];
      end
    end
    return result;
  endfunction

  // Context state
  logic [SIZE-1:0]  open_q;
  logic [SIZE-1:0]  closed_q;
  logic [7:0]       slot_q [SIZE];
  logic [4:0]       fill_q [SIZE];
  logic [PAIRS-1:0] age_q;

  // Completion waiting for its close
  logic             completion0_pending_q;
  logic [7:0]       completion0_slot_q;
  logic             completion1_pending_q;
  logic [7:0]       completion1_slot_q;

  // Beat fields
  logic [7:0]  slot0;
  logic [7:0]  slot1;
  logic        end0;
  logic        end1;
  logic        nonempty0;
  logic        nonempty1;
  logic        quad0;
  logic        quad1;
  logic        same_slot;

  assign slot0 = beat0_data[53:46];
  assign slot1 = beat1_data[53:46];
  assign end0 = beat0_data[54];
  assign end1 = beat1_data[54];
  assign nonempty0 = |beat0_data[15:0];
  assign nonempty1 = |beat1_data[15:0];
  assign quad0 = beat0_valid & beat0_live & nonempty0;
  assign quad1 = beat1_valid & beat1_live & nonempty1;
  assign same_slot = slot0 == slot1;

  // Free contexts, with those handed off this cycle. Port 0 opens the lowest
  // and port 1 the highest, so both can open one without a second search.
  logic [INDEX-1:0] handoff_first_context;
  logic [INDEX-1:0] handoff_second_context;
  logic [SIZE-1:0]  handoff_vec;
  logic [SIZE-1:0] free_vec;
  logic [SIZE-1:0] low_free;
  logic [SIZE-1:0] high_free;
  logic            any_free;
  logic            two_free;

  assign handoff_vec = (handoff_first_valid ? handoff_first_select : '0) | (handoff_second_valid ? handoff_second_select : '0);
  assign free_vec = ~open_q & (~closed_q | handoff_vec);
  assign low_free = free_vec & (~free_vec + SIZE'(1));
  assign high_free = highest(free_vec);
  assign any_free = |free_vec;
  assign two_free = |(free_vec & ~low_free);

  // Per-context fill flags and slot match
  logic [SIZE-1:0] fill14;
  logic [SIZE-1:0] fill15;
  logic [SIZE-1:0] match0;
  logic [SIZE-1:0] match1;
  logic [SIZE-1:0] completion0_match;
  logic [SIZE-1:0] completion1_match;

  for (genvar c = 0; c < SIZE; c++) begin : g_match
    assign fill14[c] = fill_q[c] == 5'd14;
    assign fill15[c] = fill_q[c] == 5'd15;
    assign match0[c] = open_q[c] & (slot_q[c] == slot0);
    assign match1[c] = open_q[c] & (slot_q[c] == slot1);
    assign completion0_match[c] = completion0_pending_q & open_q[c] & (slot_q[c] == completion0_slot_q);
    assign completion1_match[c] = completion1_pending_q & open_q[c] & (slot_q[c] == completion1_slot_q);
  end

  // Fill of the matching context
  logic [3:0] fill_match0;
  logic [3:0] fill_match1;

  always_comb begin
    fill_match0 = '0;
    fill_match1 = '0;
    for (int c = 0; c < SIZE; c++) begin
      fill_match0 = fill_match0 | ({4{match0[c]}} & fill_q[c][3:0]);
      fill_match1 = fill_match1 | ({4{match1[c]}} & fill_q[c][3:0]);
    end
  end

  // Port 0 decision
  logic            hit0;
  logic            place0;
  logic            fresh0;
  logic            wait0;
  logic            full0;
  logic            before_last0;
  logic [SIZE-1:0] target0;
  logic [SIZE-1:0] written0;
  logic [3:0]      position0;

  assign hit0 = |match0;
  assign place0 = quad0 & (hit0 | any_free);
  assign fresh0 = quad0 & ~hit0 & any_free;
  assign wait0 = quad0 & ~hit0 & ~any_free;
  assign full0 = quad0 & |(match0 & fill15);
  assign before_last0 = |(match0 & fill14);
  assign target0 = hit0 ? match0 : low_free;
  assign written0 = place0 ? target0 : '0;
  assign position0 = hit0 ? fill_match0 : 4'd0;

  // Port 1 decision, after port 0's
  logic            chain;
  logic            follow;
  logic            hit1;
  logic            own1;
  logic            room1;
  logic            place1;
  logic            fresh1;
  logic            wait1;
  logic            full1;
  logic [SIZE-1:0] target1;
  logic [SIZE-1:0] written1;
  logic [3:0]      position1;

  assign chain = same_slot & place0;
  assign follow = chain & ~full0;
  assign hit1 = |match1;
  assign own1 = ~chain & hit1;
  assign room1 = fresh0 ? two_free : any_free;
  assign place1 = quad1 & (follow | own1 | room1);
  assign fresh1 = quad1 & ~follow & ~own1 & room1;
  assign wait1 = quad1 & ~follow & ~own1 & ~room1;
  assign full1 = quad1 & ((follow & before_last0) | (own1 & |(match1 & fill15)));
  assign target1 = follow ? target0 : (own1 ? match1 : high_free);
  assign written1 = place1 ? target1 : '0;

  always_comb begin
    if (follow) begin
      position1 = position0 + 4'd1;
    end else if (own1) begin
      position1 = fill_match1;
    end else begin
      position1 = 4'd0;
    end
  end

  // Age order, bit set when the lower context was written less recently
  logic [SIZE-1:0] older [SIZE];

  for (genvar i = 0; i < SIZE; i++) begin : g_age_row
    for (genvar j = 0; j < SIZE; j++) begin : g_age_col
      localparam int PAIR = (i < j) ? i * SIZE - (i * (i + 1)) / 2 + j - i - 1 : j * SIZE - (j * (j + 1)) / 2 + i - j - 1;
      if (i < j) begin : g_lower
        assign older[i][j] = age_q[PAIR];
      end else if (i > j) begin : g_upper
        assign older[i][j] = ~age_q[PAIR];
      end else begin : g_self
        assign older[i][j] = 1'b1;
      end
    end
  end

  // Eviction of the least recently written open context
  logic [SIZE-1:0] candidate;
  logic [SIZE-1:0] victim;
  logic [SIZE-1:0] closing_full;
  logic [SIZE-1:0] closing;
  logic            closed_waiting;
  logic            closing_now;
  logic            evict;

  assign candidate = open_q & ~written0 & ~written1;

  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      victim[i] = candidate[i];
      for (int j = 0; j < SIZE; j++) begin
        if (j != i) begin
          victim[i] = victim[i] & (~candidate[j] | older[i][j]);
        end
      end
    end
  end

  assign closed_waiting = |(closed_q & ~handoff_vec);
  assign closing_now = full0 | full1 | completion0_close | completion1_close;
  assign evict = (wait0 | wait1) & ~closed_waiting & ~closing_now;
  assign completion0_close = |completion0_match;
  assign completion1_close = |completion1_match;

  // Contexts that close this cycle
  always_comb begin
    for (int c = 0; c < SIZE; c++) begin
      closing_full[c] = open_q[c] & ((fill15[c] & (written0[c] | written1[c])) | (fill14[c] & written0[c] & written1[c]));
    end
  end

  assign closing = closing_full | completion0_match | completion1_match | (evict ? victim : '0);

  // Update the contexts
  logic [SIZE-1:0] fresh0_vec;
  logic [SIZE-1:0] fresh1_vec;

  assign fresh0_vec = fresh0 ? low_free : '0;
  assign fresh1_vec = fresh1 ? high_free : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_q <= '0;
      closed_q <= '0;
    end else begin
      open_q <= (open_q & ~closing) | fresh0_vec | fresh1_vec;
      closed_q <= (closed_q & ~handoff_vec) | closing;
    end
  end

  for (genvar c = 0; c < SIZE; c++) begin : g_context
    logic [4:0] fill_plus1;
    logic [4:0] fill_plus2;

    assign fill_plus1 = fill_q[c] + 5'd1;
    assign fill_plus2 = fill_q[c] + 5'd2;

    always_ff @(posedge clk) begin
      if (fresh0_vec[c] | fresh1_vec[c]) begin
        fill_q[c] <= (written0[c] & written1[c]) ? 5'd2 : 5'd1;
      end else if (written0[c] & written1[c]) begin
        fill_q[c] <= fill_plus2;
      end else if (written0[c] | written1[c]) begin
        fill_q[c] <= fill_plus1;
      end
    end

    always_ff @(posedge clk) begin
      if (fresh0_vec[c]) begin
        slot_q[c] <= slot0;
      end else if (fresh1_vec[c]) begin
        slot_q[c] <= slot1;
      end
    end
  end

  // Update the age order, port 1's write being the later
  for (genvar i = 0; i < SIZE; i++) begin : g_age_update_row
    for (genvar j = i + 1; j < SIZE; j++) begin : g_age_update_col
      localparam int PAIR = i * SIZE - (i * (i + 1)) / 2 + j - i - 1;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          age_q[PAIR] <= 1'b1;
        end else if (written1[j]) begin
          age_q[PAIR] <= 1'b1;
        end else if (written1[i]) begin
          age_q[PAIR] <= 1'b0;
        end else if (written0[j]) begin
          age_q[PAIR] <= 1'b1;
        end else if (written0[i]) begin
          age_q[PAIR] <= 1'b0;
        end
      end
    end
  end

  // Take beats that are placed, empty or dropped
  logic handled0;
  logic handled1;

  assign beat0_take = beat0_valid & ~wait0;
  assign beat1_take = beat1_valid & ~wait1;
  assign handled0 = beat0_valid & beat0_live & (~nonempty0 | place0);
  assign handled1 = beat1_valid & beat1_live & (~nonempty1 | place1);
  assign mark0_valid = handled0 & end0;
  assign mark1_valid = handled1 & end1;

  // Detect the second end mark, closing one cycle later
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      completion0_pending_q <= 1'b0;
      completion1_pending_q <= 1'b0;
    end else begin
      completion0_pending_q <= mark0_valid & (~beat0_other_live | (mark1_valid & same_slot));
      completion1_pending_q <= mark1_valid & ~beat1_other_live;
    end
  end

  always_ff @(posedge clk) begin
    completion0_slot_q <= slot0;
    completion1_slot_q <= slot1;
  end

  assign completion0_slot = completion0_slot_q;
  assign completion1_slot = completion1_slot_q;

  // Order the closes for the launch queue
  logic [4:0]         push_valid;
  logic [5*INDEX-1:0] push_context;
  logic [5*SIZE-1:0]  push_onehot;
  logic [9:0]         push_reason;

  assign push_valid = {evict, full1, full0, completion1_close, completion0_close};
  assign push_context = {encode(victim), encode(target1), encode(target0), encode(completion1_match), encode(completion0_match)};
  assign push_onehot = {victim, target1, target0, completion1_match, completion0_match};
  assign push_reason = {REASON_EVICTION, REASON_FULL, REASON_FULL, REASON_COMPLETION, REASON_COMPLETION};

  wpk_close_queue #(
    .SIZE  (SIZE),
    .INDEX (INDEX)
  ) u_close_queue (
    .clk            (clk),
    .reset_n        (reset_n),
    .push_valid     (push_valid),
    .push_context   (push_context),
    .push_onehot    (push_onehot),
    .push_reason    (push_reason),
    .room_one       (queue_room_one),
    .room_two       (queue_room_two),
    .first_valid    (handoff_first_valid),
    .first_context  (handoff_first_context),
    .first_reason   (handoff_first_reason),
    .first_onehot   (handoff_first_select),
    .second_valid   (handoff_second_valid),
    .second_context (handoff_second_context),
    .second_reason  (handoff_second_reason),
    .second_onehot  (handoff_second_select)
  );

  // Read the handed-off contexts by comparison: a code past the last
  // context reads 0, so no read leaves the arrays
  always_comb begin
    handoff_first_slot = '0;
    handoff_first_fill = '0;
    handoff_second_slot = '0;
    handoff_second_fill = '0;
    for (int c = 0; c < SIZE; c++) begin
      if (handoff_first_context == INDEX'(c)) begin
        handoff_first_slot = slot_q[c];
        handoff_first_fill = fill_q[c];
      end
      if (handoff_second_context == INDEX'(c)) begin
        handoff_second_slot = slot_q[c];
        handoff_second_fill = fill_q[c];
      end
    end
  end

  // Register the writes for Q2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write0_valid <= 1'b0;
      write1_valid <= 1'b0;
    end else begin
      write0_valid <= place0;
      write1_valid <= place1;
    end
  end

  always_ff @(posedge clk) begin
    write0_select <= target0;
    write0_position <= position0;
    write0_data <= {beat0_data[45:44], beat0_data[15:0], beat0_data[43:30], beat0_data[29:16]};
    write1_select <= target1;
    write1_position <= position1;
    write1_data <= {beat1_data[45:44], beat1_data[15:0], beat1_data[43:30], beat1_data[29:16]};
  end

  // Count full and eviction closes one cycle late, off the decision path.
  // Either close only happens while the slot's arrival hold is still held,
  // so the count can't reach zero before the late increment lands. The
  // victim keeps its slot through the next cycle, even if it is reopened.
  logic            full0_q;
  logic            evict_q;
  logic [7:0]      slot0_q;
  logic [SIZE-1:0] victim_q;
  logic [7:0]      victim_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full0_q <= 1'b0;
      evict_q <= 1'b0;
      delayed1_close <= 1'b0;
    end else begin
      full0_q <= full0;
      evict_q <= evict;
      delayed1_close <= full1;
    end
  end

  always_ff @(posedge clk) begin
    slot0_q <= slot0;
    victim_q <= victim;
    delayed1_slot <= slot1;
  end

  always_comb begin
    victim_slot = '0;
    for (int c = 0; c < SIZE; c++) begin
      victim_slot = victim_slot | ({8{victim_q[c]}} & slot_q[c]);
    end
  end

  assign delayed0_close = full0_q | evict_q;
  assign delayed0_slot = full0_q ? slot0_q : victim_slot;
  assign count_eviction = evict_q;

  // Events and status
  logic [4:0] busy;

  always_comb begin
    busy = '0;
    for (int c = 0; c < SIZE; c++) begin
      busy = busy + {4'd0, open_q[c] | closed_q[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_quads <= '0;
      error_quad_slot <= 1'b0;
      error_quad_format <= 1'b0;
      status_contexts_busy <= '0;
    end else begin
      count_quads <= {1'b0, place0} + {1'b0, place1};
      error_quad_slot <= (beat0_valid & ~beat0_live) | (beat1_valid & ~beat1_live);
      error_quad_format <= (beat0_take & |beat0_data[63:55]) | (beat1_take & |beat1_data[63:55]);
      status_contexts_busy <= busy;
    end
  end

endmodule
