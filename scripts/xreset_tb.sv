// Reset from unknown state testbench
`timescale 1ns/1ps

module xreset_tb;
  localparam real CLK_HALF = 0.446;
  localparam real APB_HALF = 5.0;
  localparam int FIRST_EDGE = 10;
  localparam int CYCLES = 200;
  localparam int APB_TIMEOUT = 8;
  localparam int RISE_EDGES = 6;

  // Ports
  logic clk = 0;
  logic apb_clk = 0;
  logic rst_n = 0;
  logic apb_rst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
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

  always #(CLK_HALF) clk = ~clk;
  always #(APB_HALF) apb_clk = ~apb_clk;

  // Control outputs; the first six must rise after reset
  localparam int OUTPUTS = 9;
  localparam int READIES = 6;
  wire [OUTPUTS-1:0] control = {apb_pready, rdret_valid, wave_valid,
                                retire_ready, rdreq_ready, setup_ready, alloc_valid, quad1_ready, quad0_ready};
  string names [OUTPUTS] = '{"quad0_ready", "quad1_ready", "alloc_valid", "setup_ready", "rdreq_ready",
                             "retire_ready", "wave_valid", "rdret_valid", "apb_pready"};

  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int first_one [OUTPUTS];
  int unknown_in_reset [OUTPUTS];
  realtime core_release;
  realtime apb_release;
  int core_edges;

  // Count clk edges after rst_n rises
  always @(posedge clk)
    if (rst_n === 1'b1) core_edges++;

  // Note the clk edge after rst_n at which each output is first 1
  always @(negedge clk)
    if (rst_n === 1'b1)
      for (int index = 0; index < OUTPUTS; index++)
        if (control[index] === 1'b1 && first_one[index] == 0) first_one[index] = core_edges;

  initial begin
    bit failed;
    int core_cycles;
    int apb_cycles;
    failed = 0;
    if (!$value$plusargs("core_reset_cycles=%d", core_cycles)) core_cycles = 64;
    if (!$value$plusargs("apb_reset_cycles=%d", apb_cycles)) apb_cycles = 6;
    $display("xreset: rst_n asserted for %0d clk cycles and apb_rst_n for %0d apb_clk cycles, from an unknown start",
             core_cycles, apb_cycles);

    // Hold both resets from the start, and release each between edges of its clock
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
        core_release = $realtime;
      end
      begin
        repeat (apb_cycles) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1;
        apb_release = $realtime;
      end
      begin
        #1;
        for (int index = 0; index < OUTPUTS; index++)
          unknown_in_reset[index] = $isunknown(control[index]);
      end
    join
    $display("xreset: rst_n released at %0.3f ns, apb_rst_n at %0.3f ns", core_release, apb_release);

    // Watch every control output from the tenth clk edge after both releases
    for (int step = 1; step < FIRST_EDGE + CYCLES; step++) begin
      @(posedge clk);
      @(negedge clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (step >= FIRST_EDGE && $isunknown(control[index])) begin
          if (unknown[index] == 0) first_unknown[index] = step;
          unknown[index]++;
        end
      end
    end

    // Read ID once to see the APB completion known while selected
    begin
      int waited;
      logic [31:0] data;
      @(posedge apb_clk);
      apb_psel <= 1;
      apb_paddr <= 14'h000;
      @(posedge apb_clk);
      apb_penable <= 1;
      waited = 0;
      do begin
        @(posedge apb_clk);
        waited++;
        if ($isunknown({apb_pready, apb_pslverr})) begin
          $display("apb read: apb_pready %b, apb_pslverr %b while selected FAIL", apb_pready, apb_pslverr);
          failed = 1;
        end
      end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
      data = apb_prdata;
      apb_psel <= 0;
      apb_penable <= 0;
      if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || $isunknown(data)) begin
        $display("apb read: ID gave %h, apb_pready %b, apb_pslverr %b after %0d cycles FAIL",
                 data, apb_pready, apb_pslverr, waited);
        failed = 1;
      end else begin
        $display("apb read: ID %h after %0d cycles, apb_pslverr 0 pass", data, waited);
      end
    end

    // Report every output
    for (int index = 0; index < OUTPUTS; index++) begin
      bit output_failed;
      output_failed = unknown[index] != 0 || (index < READIES && (first_one[index] == 0 || first_one[index] > RISE_EDGES));
      failed |= output_failed;
      $display("output %s: unknown in %0d of %0d cycles%s, %s%s%s", names[index],
               unknown[index], CYCLES, unknown[index] ? $sformatf(" from edge %0d", first_unknown[index]) : "",
               first_one[index] ? $sformatf("first 1 at clk edge %0d after rst_n", first_one[index]) : "never 1",
               unknown_in_reset[index] ? ", unknown in reset" : "",
               output_failed ? " FAIL" : " pass");
    end
    if (failed) $display("XRESET FAIL");
    else $display("XRESET PASS");
    $finish;
  end
endmodule
