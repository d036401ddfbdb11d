// Valid/ready port checker

`timescale 1ns/1ps

module wpk_port_check #(
  parameter string NAME = "port",
  parameter int WIDTH = 1,
  parameter bit BLOCK_SENDS = 0
) (
  input logic clk,
  input logic reset_n,
  input logic valid,
  input logic ready,
  input logic [WIDTH-1:0] data,
  input logic drop_allowed,
  output int failures,
  output int transfers
);

  logic waiting;
  logic [WIDTH-1:0] waiting_data;
  logic armed;

  initial begin
    failures = 0;
    transfers = 0;
    waiting = 0;
    waiting_data = '0;
    armed = 0;
  end

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL %s at %0t: %s", NAME, $time, message);
  endtask

  // Check the edge
  always @(posedge clk) begin
    if (!reset_n) begin
      if (armed && valid === 1'b1 && ready === 1'b1) begin
        fail("transfer completed at an edge at or after the arrival of the reset");
      end
      if (armed && (BLOCK_SENDS ? valid : ready) !== 1'b0) begin
        fail($sformatf("%s is not 0 while the reset is asserted", BLOCK_SENDS ? "valid" : "ready"));
      end
      waiting = 0;
    end else begin
      armed = 1;
      if (waiting && !drop_allowed) begin
        if (valid !== 1'b1) begin
          fail("valid dropped before its transfer");
        end else if (data !== waiting_data) begin
          fail("data changed while valid waited for ready");
        end
      end
      if (valid === 1'b1 && ready === 1'b1) transfers++;
      waiting = valid === 1'b1 && ready !== 1'b1;
      waiting_data = data;
    end
  end

  // Check the output as the reset arrives
  always @(negedge reset_n) begin
    #0.001;
    if (armed && (BLOCK_SENDS ? valid : ready) !== 1'b0) begin
      fail($sformatf("%s still 1 one picosecond after the reset was asserted", BLOCK_SENDS ? "valid" : "ready"));
    end
  end

  // Look a picosecond late, as the reset may fall on this very edge
  always @(negedge clk) begin
    #0.001;
    if (armed && !reset_n && (BLOCK_SENDS ? valid : ready) !== 1'b0) begin
      fail($sformatf("%s is not 0 while the reset is asserted", BLOCK_SENDS ? "valid" : "ready"));
    end
  end

endmodule
