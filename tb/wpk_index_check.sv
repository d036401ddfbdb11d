// Close queue index checker

`timescale 1ns/1ps

module wpk_index_check #(
  parameter int SIZE = 11,
  parameter int INDEX = 4
) (
  input logic                       clk,
  input logic                       reset_n,
  input logic [$clog2(SIZE)-1:0]    head,
  input logic [$clog2(SIZE)-1:0]    tail,
  input logic [$clog2(SIZE+1)-1:0]  count,
  input logic [INDEX-1:0]           entries [SIZE],
  input logic                       first_valid,
  input logic [INDEX-1:0]           first_context,
  input logic                       second_valid,
  input logic [INDEX-1:0]           second_context
);

  // Announce the binding for the judge
  initial $display("index check in %m, SIZE %0d", SIZE);

  // Check pointers, count and live entries. Each message begins with
  // BENCH FAIL, so that a simulator that goes on after $error still fails.
  always @(posedge clk) begin
    if (reset_n === 1'b1) begin
      assert (head < SIZE) else $error("BENCH FAIL close queue at %0t: head_q is %0d", $time, head);
      assert (tail < SIZE) else $error("BENCH FAIL close queue at %0t: tail_q is %0d", $time, tail);
      assert (count <= SIZE) else $error("BENCH FAIL close queue at %0t: count_q is %0d", $time, count);
      assert (tail == (int'(head) + int'(count)) % SIZE)
        else $error("BENCH FAIL close queue at %0t: tail_q is %0d, head_q %0d and count_q %0d", $time, tail, head, count);

      for (int i = 0; i < SIZE; i++) begin
        if (i < count) begin
          assert (entries[(int'(head) + i) % SIZE] < SIZE)
            else $error("BENCH FAIL close queue at %0t: context_q[%0d] is %0d", $time, (int'(head) + i) % SIZE,
                        entries[(int'(head) + i) % SIZE]);
        end
      end

      // Check the contexts that the packer reads
      if (first_valid !== 1'b0) begin
        assert (first_context < SIZE)
          else $error("BENCH FAIL packer at %0t: handoff_first_context is %0d", $time, first_context);
      end
      if (second_valid !== 1'b0) begin
        assert (second_context < SIZE)
          else $error("BENCH FAIL packer at %0t: handoff_second_context is %0d", $time, second_context);
      end
    end
  end

endmodule

// Attach to every close queue, with its own sizes
bind wpk_close_queue wpk_index_check #(
  .SIZE  (SIZE),
  .INDEX (INDEX)
) u_index_check (
  .clk            (clk),
  .reset_n        (reset_n),
  .head           (head_q),
  .tail           (tail_q),
  .count          (count_q),
  .entries        (context_q),
  .first_valid    (first_valid),
  .first_context  (first_context),
  .second_valid   (second_valid),
  .second_context (second_context)
);
