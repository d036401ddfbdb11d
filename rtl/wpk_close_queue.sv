// Close order of the contexts

module wpk_close_queue #(
  parameter int SIZE = 13,
  parameter int INDEX = 4,
  parameter int PUSHES = 5
) (
  input  logic                    clk,
  input  logic                    reset_n,

  input  logic [PUSHES-1:0]       push_valid,
  input  logic [PUSHES*INDEX-1:0] push_context,
  input  logic [PUSHES*SIZE-1:0]  push_onehot,
  input  logic [2*PUSHES-1:0]     push_reason,

  input  logic                    room_one,
  input  logic                    room_two,
  output logic                    first_valid,
  output logic [INDEX-1:0]        first_context,
  output logic [1:0]              first_reason,
  output logic [SIZE-1:0]         first_onehot,
  output logic                    second_valid,
  output logic [INDEX-1:0]        second_context,
  output logic [1:0]              second_reason,
  output logic [SIZE-1:0]         second_onehot
);

  localparam int POINTER = $clog2(SIZE);
  localparam int COUNT = $clog2(SIZE + 1);

  // Step a pointer around the ring
  function automatic logic [POINTER-1:0] advance(input logic [POINTER-1:0] pointer, input int step);
    int sum;
    sum = int'(pointer) + step;
    if (sum >= SIZE) begin
      sum = sum - SIZE;
    end
    return POINTER'(sum);
  endfunction

  logic [INDEX-1:0]   context_q [SIZE];
  logic [1:0]         reason_q [SIZE];
  logic [POINTER-1:0] head_q;
  logic [POINTER-1:0] tail_q;
  logic [COUNT-1:0]   count_q;

  // Pop the oldest one or two
  logic [POINTER-1:0] head_next;

  assign head_next = advance(head_q, 1);
  assign first_valid = (count_q != '0) & room_one;
  assign second_valid = (count_q > COUNT'(1)) & room_two;

  // Count the valid pushes ahead of each push
  logic [2:0]       ahead [PUSHES];
  logic [2:0]       pushes;
  logic [1:0]       pops;

  always_comb begin
    ahead[0] = '0;
    for (int i = 1; i < PUSHES; i++) begin
      ahead[i] = ahead[i-1] + {2'd0, push_valid[i-1]};
    end
    pushes = ahead[PUSHES-1] + {2'd0, push_valid[PUSHES-1]};
  end

  assign pops = {1'b0, first_valid} + {1'b0, second_valid};

  // Form every possible tail and count ahead of the late push count
  logic [POINTER-1:0] tail_step [PUSHES+1];
  logic [COUNT-1:0]   count_step [PUSHES+1];

  always_comb begin
    for (int n = 0; n <= PUSHES; n++) begin
      tail_step[n] = advance(tail_q, n);
      count_step[n] = count_q - COUNT'(pops) + COUNT'(n);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      head_q <= advance(head_q, int'(pops));
      tail_q <= tail_step[pushes];
      count_q <= count_step[pushes];
    end
  end

  // Keep the two oldest entries also as one-hot registers, after this
  // cycle's pops and pushes, so the packer's free set needs no decoder.
  // A push lands at the number of entries left plus the valid pushes ahead of it.
  logic [POINTER-1:0] head_after;
  logic [POINTER-1:0] second_after;
  logic [COUNT-1:0]   left;
  logic [SIZE-1:0]    first_pushed;
  logic [SIZE-1:0]    second_pushed;
  logic [SIZE-1:0]    first_onehot_q;
  logic [SIZE-1:0]    second_onehot_q;

  assign head_after = advance(head_q, int'(pops));
  assign second_after = advance(head_after, 1);
  assign left = count_q - COUNT'(pops);

  // Read every entry by comparison with its pointer: a pointer past the
  // last entry reads 0, so no read leaves the arrays
  logic [INDEX-1:0] context_after;
  logic [INDEX-1:0] context_second_after;

  always_comb begin
    first_context = '0;
    first_reason = '0;
    second_context = '0;
    second_reason = '0;
    context_after = '0;
    context_second_after = '0;
    for (int k = 0; k < SIZE; k++) begin
      if (head_q == POINTER'(k)) begin
        first_context = context_q[k];
        first_reason = reason_q[k];
      end
      if (head_next == POINTER'(k)) begin
        second_context = context_q[k];
        second_reason = reason_q[k];
      end
      if (head_after == POINTER'(k)) begin
        context_after = context_q[k];
      end
      if (second_after == POINTER'(k)) begin
        context_second_after = context_q[k];
      end
    end
  end

  always_comb begin
    int earlier;
    earlier = 0;
    first_pushed = '0;
    second_pushed = '0;
    for (int i = 0; i < PUSHES; i++) begin
      if (push_valid[i] && earlier == 0) begin
        first_pushed = first_pushed | push_onehot[i*SIZE +: SIZE];
      end
      if (push_valid[i] && earlier == 1) begin
        second_pushed = second_pushed | push_onehot[i*SIZE +: SIZE];
      end
      earlier = earlier + int'(push_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (left == '0) begin
      first_onehot_q <= first_pushed;
      second_onehot_q <= second_pushed;
    end else if (left == COUNT'(1)) begin
      first_onehot_q <= SIZE'(1) << context_after;
      second_onehot_q <= first_pushed;
    end else begin
      first_onehot_q <= SIZE'(1) << context_after;
      second_onehot_q <= SIZE'(1) << context_second_after;
    end
  end

  assign first_onehot = first_onehot_q;
  assign second_onehot = second_onehot_q;

  // Write each entry from the push whose count ahead matches the entry's
  // distance from the tail, which is known early in the cycle
  for (genvar k = 0; k < SIZE; k++) begin : g_entry
    logic [POINTER-1:0] distance;
    logic [PUSHES-1:0]  hit;
    logic [INDEX-1:0]   context_in;
    logic [1:0]         reason_in;

    assign distance = (POINTER'(k) >= tail_q) ? POINTER'(k) - tail_q : POINTER'(k + SIZE) - tail_q;

    always_comb begin
      context_in = '0;
      reason_in = '0;
      for (int i = 0; i < PUSHES; i++) begin
        hit[i] = push_valid[i] & (POINTER'(ahead[i]) == distance);
        context_in = context_in | ({INDEX{hit[i]}} & push_context[i*INDEX +: INDEX]);
        reason_in = reason_in | ({2{hit[i]}} & push_reason[2*i +: 2]);
      end
    end

    always_ff @(posedge clk) begin
      if (|hit) begin
        context_q[k] <= context_in;
        reason_q[k] <= reason_in;
      end
    end
  end

endmodule
