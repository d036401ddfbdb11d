// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  // Pattern: 0011 stripes that flush every chain, then a single one in zeros
  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > result) result = LENGTH[chain];
    return result;
  endfunction

  localparam int LONGEST = longest();
  localparam int STRIPES = (LONGEST + 3) / 4 * 4;
  localparam int ONE_AT = STRIPES + LONGEST + 1;
  localparam int STEPS = ONE_AT + LONGEST + 8;

  function automatic logic pattern(int step);
    if (step <= STRIPES) return ((step - 1) % 4) >= 2;
    return step == ONE_AT;
  endfunction

  // Ports
  logic clk = 0;
  logic apb_clk = 0;
  logic rst_n = 1;
  logic apb_rst_n = 1;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic quad0_valid = 0, quad1_valid = 0;
  logic [63:0] quad0_data = '0, quad1_data = '0;
  wire quad0_ready, quad1_ready;
  wire alloc_valid;
  wire [7:0] alloc_slot;
  logic alloc_ready = 0;
  logic setup_valid = 0, setup_last = 0;
  wire setup_ready;
  logic [7:0] setup_slot = '0;
  logic [2:0] setup_attr = '0;
  logic [383:0] setup_data = '0;
  logic apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready, apb_pslverr;
  wire wave_valid, wave_first, wave_last;
  wire [255:0] wave_data;
  logic wave_ready = 0;
  logic rdreq_valid = 0, rdreq_kind = 0;
  logic [5:0] rdreq_wave = '0;
  logic [6:0] rdreq_index = '0;
  logic [1:0] rdreq_comp = '0, rdreq_group = '0;
  logic [7:0] rdreq_views = '0;
  wire rdreq_ready;
  wire rdret_valid, rdret_kind, rdret_error;
  wire [511:0] rdret_data;
  wire [5:0] rdret_wave;
  wire [1:0] rdret_group;
  logic retire_valid = 0;
  logic [5:0] retire_wave = '0;
  wire retire_ready;

  wpk dut (.*);

  // Both clocks at 10 ns, in phase
  always #5 clk = ~clk;
  always #5 apb_clk = ~apb_clk;

  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int one_out [CHAINS];

  initial begin
    bit failed;
    failed = 0;
    $display("scan shift: %0d chains, longest %0d, %0d steps, the single one enters at step %0d",
             CHAINS, LONGEST, STEPS, ONE_AT);

    // Shift: drive scan_in for step s before edge s, read scan_out after it
    for (int step = 1; step <= STEPS; step++) begin
      scan_in = {CHAINS{pattern(step)}};
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= LENGTH[chain]) begin
          logic expected;
          expected = pattern(step - LENGTH[chain] + 1) ^ INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = step;
            mismatches[chain]++;
          end
          if (step >= ONE_AT && one_out[chain] == 0 && (scan_out[chain] ^ INVERTS[chain]) === 1'b1)
            one_out[chain] = step - ONE_AT + 1;
        end
      end
      if (step % 1000 == 0) $display("scan shift: step %0d of %0d", step, STEPS);
    end

    // Report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit chain_failed;
      chain_failed = mismatches[chain] != 0 || one_out[chain] != LENGTH[chain];
      failed |= chain_failed;
      $display("chain %2d: %0d flops, %s, single one out after %0d edges, %0d mismatches%s%s",
               chain, LENGTH[chain], INVERTS[chain] ? "inverting" : "true", one_out[chain], mismatches[chain],
               mismatches[chain] ? $sformatf(" from step %0d", first_mismatch[chain]) : "",
               chain_failed ? " FAIL" : " pass");
    end
    if (failed) $display("SCAN SHIFT FAIL");
    else $display("SCAN SHIFT PASS");
    $finish;
  end
endmodule
