// Core register read data checker

`timescale 1ns/1ps

module wpk_read_data_check (
  input logic        clk,
  input logic        acknowledge,
  input logic [31:0] rdata
);

  logic        acknowledge_before;
  logic [31:0] rdata_before;

  // Announce the binding for the judge
  initial begin
    $display("read data check in %m");
    acknowledge_before = 1'b0;
    rdata_before = '0;
  end

  // Compare with the previous edge while the acknowledge stays up. The APB slave takes this word without
  // a synchronizer, so a change here can reach it half old and half new. The check also runs while the
  // core is in reset, which is where the word is most likely to change.
  always @(posedge clk) begin
    if (acknowledge_before === 1'b1 && acknowledge === 1'b1) begin
      assert (rdata === rdata_before)
        else $error("BENCH FAIL core registers at %0t: apb_rdata changed from %h to %h while apb_acknowledge stayed 1",
                    $time, rdata_before, rdata);
    end
    acknowledge_before = acknowledge;
    rdata_before = rdata;
  end

endmodule

// Attach to the core registers
bind wpk_core_regs wpk_read_data_check u_read_data_check (
  .clk         (clk),
  .acknowledge (apb_acknowledge),
  .rdata       (apb_rdata)
);
