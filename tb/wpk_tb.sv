// Laon-WPK top-level testbench

`timescale 1ns/1ps

module wpk_tb;

  import wpk_ref_pkg::*;

  // Readies rise at most this many clk edges after rst_n rises
  localparam int READY_EDGES = 6;

  // Register map
  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_CONTROL = 14'h004;
  localparam logic [13:0] ADDR_STATUS = 14'h008;
  localparam logic [13:0] ADDR_ERROR = 14'h00C;
  localparam logic [13:0] ADDR_QUADS = 14'h010;
  localparam logic [13:0] ADDR_WAVES = 14'h014;
  localparam logic [13:0] ADDR_EVICTIONS = 14'h018;
  localparam logic [13:0] ADDR_READS = 14'h01C;

  typedef struct {
    int slot;
    int attr;
    bit last;
    logic [383:0] data;
  } setup_beat_t;

  typedef struct {
    int wave;
    bit kind;
    int index;
    int comp;
    int group;
    logic [7:0] views;
  } read_request_t;

  // Clocks and resets
  logic clk;
  logic apb_clk;
  logic rst_n;
  logic apb_rst_n;
  real period_ns;
  real apb_period_ns;

  // West edge
  logic quad_valid [2];
  logic [63:0] quad_data [2];
  wire quad0_ready;
  wire quad1_ready;
  wire alloc_valid;
  wire [7:0] alloc_slot;
  logic alloc_ready;
  logic setup_valid;
  wire setup_ready;
  logic [7:0] setup_slot;
  logic [2:0] setup_attr;
  logic setup_last;
  logic [383:0] setup_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [13:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;

  // East edge
  wire wave_valid;
  logic wave_ready;
  wire [255:0] wave_data;
  wire wave_first;
  wire wave_last;
  logic rdreq_valid;
  wire rdreq_ready;
  logic [5:0] rdreq_wave;
  logic rdreq_kind;
  logic [6:0] rdreq_index;
  logic [1:0] rdreq_comp;
  logic [1:0] rdreq_group;
  logic [7:0] rdreq_views;
  wire rdret_valid;
  wire [511:0] rdret_data;
  wire [5:0] rdret_wave;
  wire rdret_kind;
  wire [1:0] rdret_group;
  wire rdret_error;
  logic retire_valid;
  wire retire_ready;
  logic [5:0] retire_wave;
  wire [15:0] scan_out;

  wpk dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .quad0_valid(quad_valid[0]),
    .quad0_ready(quad0_ready),
    .quad0_data(quad_data[0]),
    .quad1_valid(quad_valid[1]),
    .quad1_ready(quad1_ready),
    .quad1_data(quad_data[1]),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_ready(alloc_ready),
    .setup_valid(setup_valid),
    .setup_ready(setup_ready),
    .setup_slot(setup_slot),
    .setup_attr(setup_attr),
    .setup_last(setup_last),
    .setup_data(setup_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wave_valid(wave_valid),
    .wave_ready(wave_ready),
    .wave_data(wave_data),
    .wave_first(wave_first),
    .wave_last(wave_last),
    .rdreq_valid(rdreq_valid),
    .rdreq_ready(rdreq_ready),
    .rdreq_wave(rdreq_wave),
    .rdreq_kind(rdreq_kind),
    .rdreq_index(rdreq_index),
    .rdreq_comp(rdreq_comp),
    .rdreq_group(rdreq_group),
    .rdreq_views(rdreq_views),
    .rdret_valid(rdret_valid),
    .rdret_data(rdret_data),
    .rdret_wave(rdret_wave),
    .rdret_kind(rdret_kind),
    .rdret_group(rdret_group),
    .rdret_error(rdret_error),
    .retire_valid(retire_valid),
    .retire_ready(retire_ready),
    .retire_wave(retire_wave)
  );

  // Bench state
  wpk_ref model;
  string test_name;
  int seed;
  int failures;
  int cycle;
  int contexts;
  int queue_depth;
  event edge_done;

  // Port checkers
  int check_failures [9];
  int check_transfers [9];

  wpk_port_check #(.NAME("quad0_"), .WIDTH(64), .BLOCK_SENDS(0)) quad0_check (
    .clk(clk), .reset_n(rst_n), .valid(quad_valid[0]), .ready(quad0_ready), .data(quad_data[0]),
    .drop_allowed(1'b0), .failures(check_failures[0]), .transfers(check_transfers[0]));
  wpk_port_check #(.NAME("quad1_"), .WIDTH(64), .BLOCK_SENDS(0)) quad1_check (
    .clk(clk), .reset_n(rst_n), .valid(quad_valid[1]), .ready(quad1_ready), .data(quad_data[1]),
    .drop_allowed(1'b0), .failures(check_failures[1]), .transfers(check_transfers[1]));
  wpk_port_check #(.NAME("alloc_"), .WIDTH(8), .BLOCK_SENDS(1)) alloc_check (
    .clk(clk), .reset_n(rst_n), .valid(alloc_valid), .ready(alloc_ready), .data(alloc_slot),
    .drop_allowed(1'b0), .failures(check_failures[2]), .transfers(check_transfers[2]));
  wpk_port_check #(.NAME("setup_"), .WIDTH(396), .BLOCK_SENDS(0)) setup_check (
    .clk(clk), .reset_n(rst_n), .valid(setup_valid), .ready(setup_ready),
    .data({setup_slot, setup_attr, setup_last, setup_data}),
    .drop_allowed(1'b0), .failures(check_failures[3]), .transfers(check_transfers[3]));
  wpk_port_check #(.NAME("wave_"), .WIDTH(258), .BLOCK_SENDS(1)) wave_check (
    .clk(clk), .reset_n(rst_n), .valid(wave_valid), .ready(wave_ready), .data({wave_first, wave_last, wave_data}),
    .drop_allowed(1'b0), .failures(check_failures[4]), .transfers(check_transfers[4]));
  wpk_port_check #(.NAME("rdreq_"), .WIDTH(26), .BLOCK_SENDS(0)) rdreq_check (
    .clk(clk), .reset_n(rst_n), .valid(rdreq_valid), .ready(rdreq_ready),
    .data({rdreq_wave, rdreq_kind, rdreq_index, rdreq_comp, rdreq_group, rdreq_views}),
    .drop_allowed(1'b0), .failures(check_failures[5]), .transfers(check_transfers[5]));
  wpk_port_check #(.NAME("retire_"), .WIDTH(6), .BLOCK_SENDS(0)) retire_check (
    .clk(clk), .reset_n(rst_n), .valid(retire_valid), .ready(retire_ready), .data(retire_wave),
    .drop_allowed(1'b0), .failures(check_failures[6]), .transfers(check_transfers[6]));
  wpk_port_check #(.NAME("rdret_"), .WIDTH(1), .BLOCK_SENDS(1)) rdret_check (
    .clk(clk), .reset_n(rst_n), .valid(rdret_valid), .ready(1'b1), .data(1'b0),
    .drop_allowed(1'b1), .failures(check_failures[7]), .transfers(check_transfers[7]));
  wpk_port_check #(.NAME("apb_p"), .WIDTH(1), .BLOCK_SENDS(0)) apb_check (
    .clk(apb_clk), .reset_n(apb_rst_n), .valid(apb_psel & apb_penable), .ready(apb_pready), .data(1'b0),
    .drop_allowed(1'b1), .failures(check_failures[8]), .transfers(check_transfers[8]));

  function automatic int total_failures();
    int total;
    total = failures;
    if (model != null) total += model.failures;
    for (int i = 0; i < 9; i++) begin
      total += check_failures[i];
    end
    return total;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // Random numbers (xorshift), one stream per process so that every simulator draws alike
  localparam int STREAM_TEST = 0;
  localparam int STREAM_DRIVE = 1;
  localparam int STREAM_MONITOR = 2;
  localparam int STREAM_APB = 3;
  int unsigned random_state [4];

  function automatic int unsigned random_word(int stream = STREAM_TEST);
    random_state[stream] ^= random_state[stream] << 13;
    random_state[stream] ^= random_state[stream] >> 17;
    random_state[stream] ^= random_state[stream] << 5;
    return random_state[stream];
  endfunction

  function automatic int random_below(int limit, int stream = STREAM_TEST);
    if (limit <= 1) return 0;
    return int'(random_word(stream) % limit);
  endfunction

  function automatic void shuffle(ref int items [$], input int stream = STREAM_TEST);
    int pick;
    int keep;
    for (int i = items.size() - 1; i > 0; i--) begin
      pick = random_below(i + 1, stream);
      keep = items[i];
      items[i] = items[pick];
      items[pick] = keep;
    end
  endfunction

  function automatic logic [383:0] random_planes(int stream = STREAM_TEST);
    logic [383:0] value;
    for (int i = 0; i < 12; i++) begin
      value[32*i +: 32] = random_word(stream);
    end
    return value;
  endfunction

  function automatic logic [63:0] quad_beat(int slot, int view, logic [15:0] coverage, bit end_mark, int stream = STREAM_TEST);
    logic [13:0] x;
    logic [13:0] y;
    x = 14'(random_word(stream));
    y = 14'(random_word(stream));
    return {9'd0, end_mark, 8'(slot), 2'(view), y, x, coverage};
  endfunction

  function automatic logic [15:0] random_coverage(int stream = STREAM_TEST);
    logic [15:0] coverage;
    coverage = 16'(random_word(stream));
    if (coverage == 0) coverage = 16'h0001;
    return coverage;
  endfunction

  function automatic int random_view(logic [3:0] views, int stream = STREAM_TEST);
    int view;
    view = random_below(4, stream);
    while (!views[view]) view = (view + 1) % 4;
    return view;
  endfunction

  function automatic logic [13:0] constant_address(int view, int index, int comp);
    return 14'h2000 | 14'(view << 11) | 14'(index << 4) | 14'(comp << 2);
  endfunction

  // Clock generation
  initial begin
    period_ns = 0.892;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    #0.2;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    apb_period_ns = 10.0;
    apb_clk = 0;
    #3.7;
    forever begin
      #(apb_period_ns / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // Driver state
  logic [63:0] quad_queue [2][$];
  setup_beat_t setup_queue [$];
  read_request_t read_queue [$];
  int retire_queue [$];
  int quad_taken_edge [2];
  int setup_taken_edge;
  int setup_edges [$];
  int alloc_taken_edge;
  int rdreq_taken_edge;
  int retire_taken_edge;
  int alloc_wanted;
  int granted_list [$];
  bit wave_ready_wanted;
  int wave_ready_pattern;

  // Reset tracking
  bit in_reset;
  int release_cycle;
  int core_resets;
  bit ready_seen [6];

  // Cluster state
  int cluster_order [$];
  bit cluster_live [64];
  bit cluster_retiring [64];
  bit cluster_keep [64];
  int cluster_reads [64];
  int cluster_target [64];
  int cluster_outstanding [64];
  int read_fifo [$];
  bit auto_reads;
  bit auto_retire;
  bit extra_reads;
  int read_target_min;
  int read_target_span;
  int constant_range;
  int hammer_wave;
  int hammer_attr;
  bit hammer_kind;
  int hammer_comp;
  logic [7:0] hammer_views;
  int launched [$];
  int launch_count;
  int launch_edge;

  // Rasterizer and setup generator state
  int lanes;
  bit generating;
  int size_choice [$];
  int beat_number;
  int lane_slot [32];
  int lane_quads [32];
  int lane_emitted [32];
  logic [3:0] lane_views [32];
  bit lane_ports [32][$];
  int pool [$];
  bit pool_mode;
  int pool_target;
  int primitives_started;
  int throttle;

  // Measurements
  int measure_start;
  int measure_end;
  int measured_quads;
  int measured_reads;
  int measured_bubbles;
  int measured_setups;
  int rdreq_low_run;
  int rdreq_low_cycles;
  bit launch_hold_active;
  bit alloc_hold_active;

  // APB state
  bit apb_busy;
  bit apb_background;
  int apb_accesses;
  int apb_resets;
  int rst_n_falls;
  event apb_setup_taken;
  bit apb_started_in_reset;
  bit apb_reset_fell;
  realtime apb_start_time;
  realtime clk_edge_time;

  // Present beats on the west and east ports
  always @(negedge clk) begin
    drive_ports();
  end

  // Senders pause now and then when throttled
  function automatic bit idle_now();
    return throttle != 0 && random_below(100, STREAM_DRIVE) < throttle;
  endfunction

  function automatic bit holding_for_reset();
    return in_reset && !rst_n;
  endfunction

  task automatic drive_ports();
    read_request_t request;
    bit found;
    int chosen;

    for (int p = 0; p < 2; p++) begin
      if (holding_for_reset()) begin
        quad_valid[p] <= 1'b0;
      end else if (!quad_valid[p] || quad_taken_edge[p] == cycle) begin
        if (quad_queue[p].size() != 0 && !idle_now()) begin
          quad_data[p] <= quad_queue[p].pop_front();
          quad_valid[p] <= 1'b1;
        end else begin
          quad_valid[p] <= 1'b0;
        end
      end
    end

    if (holding_for_reset()) begin
      setup_valid <= 1'b0;
    end else if (!setup_valid || setup_taken_edge == cycle) begin
      if (setup_queue.size() != 0 && !idle_now()) begin
        setup_beat_t beat;
        beat = setup_queue.pop_front();
        setup_slot <= 8'(beat.slot);
        setup_attr <= 3'(beat.attr);
        setup_last <= beat.last;
        setup_data <= beat.data;
        setup_valid <= 1'b1;
      end else begin
        setup_valid <= 1'b0;
      end
    end

    alloc_ready <= !holding_for_reset() && !idle_now() && (alloc_wanted > 0 || (pool_mode && generating && pool.size() < pool_target));
    if (wave_ready_pattern == 0) wave_ready <= wave_ready_wanted;
    else wave_ready <= wave_ready_wanted && random_below(wave_ready_pattern, STREAM_DRIVE) != 0;

    // Retire waves whose reads have all come back
    if (!holding_for_reset() && !in_reset) begin
      foreach (cluster_order[i]) begin
        chosen = cluster_order[i];
        if (auto_retire && cluster_live[chosen] && !cluster_retiring[chosen] && !cluster_keep[chosen]
            && cluster_reads[chosen] >= cluster_target[chosen] && cluster_outstanding[chosen] == 0) begin
          cluster_retiring[chosen] = 1;
          retire_queue.push_back(chosen);
        end
      end
    end

    if (holding_for_reset()) begin
      retire_valid <= 1'b0;
    end else if (!retire_valid || retire_taken_edge == cycle) begin
      if (retire_queue.size() != 0 && !idle_now()) begin
        retire_wave <= 6'(retire_queue.pop_front());
        retire_valid <= 1'b1;
      end else begin
        retire_valid <= 1'b0;
      end
    end

    // Pick the next read
    if (holding_for_reset()) begin
      rdreq_valid <= 1'b0;
    end else if (!rdreq_valid || rdreq_taken_edge == cycle) begin
      found = 0;
      if (idle_now()) begin
        found = 0;
      end else if (read_queue.size() != 0) begin
        request = read_queue.pop_front();
        found = 1;
      end else if (hammer_wave >= 0 && cluster_live[hammer_wave] && !cluster_retiring[hammer_wave]) begin
        request.wave = hammer_wave;
        request.kind = hammer_kind;
        request.index = hammer_attr;
        request.comp = hammer_comp;
        request.group = 0;
        request.views = hammer_views;
        found = 1;
      end else if (auto_reads && !in_reset) begin
        chosen = -1;
        foreach (cluster_order[i]) begin
          if (chosen < 0 && cluster_live[cluster_order[i]] && !cluster_retiring[cluster_order[i]]
              && cluster_reads[cluster_order[i]] < cluster_target[cluster_order[i]]) begin
            chosen = cluster_order[i];
          end
        end
        if (chosen < 0 && extra_reads) begin
          foreach (cluster_order[i]) begin
            if (cluster_live[cluster_order[i]] && !cluster_retiring[cluster_order[i]]) chosen = cluster_order[i];
          end
        end
        if (chosen >= 0) begin
          request = random_read(chosen, STREAM_DRIVE);
          found = 1;
        end
      end
      if (found) begin
        if (request.wave >= 0 && request.wave < 64 && cluster_live[request.wave]) begin
          cluster_reads[request.wave]++;
          cluster_outstanding[request.wave]++;
        end
        rdreq_wave <= 6'(request.wave);
        rdreq_kind <= request.kind;
        rdreq_index <= 7'(request.index);
        rdreq_comp <= 2'(request.comp);
        rdreq_group <= 2'(request.group);
        rdreq_views <= request.views;
        rdreq_valid <= 1'b1;
      end else begin
        rdreq_valid <= 1'b0;
      end
    end

    generate_quads();
  endtask

  // Make a legal read of a wave in flight
  function automatic read_request_t random_read(int wave, int stream = STREAM_TEST);
    read_request_t request;
    int slot;
    int count;
    int attrs [$];
    logic [3:0] views;
    slot = model.wave_slot[wave];
    count = $countones(model.wave_mask[wave]);
    views = model.wave_views[wave];
    request.wave = wave;
    request.kind = random_below(2, stream);
    request.comp = random_below(4, stream);
    request.group = random_below((count + 3) / 4, stream);
    request.views = '0;
    if (request.kind == 0) begin
      for (int a = 0; a < 8; a++) begin
        if (model.attr_known[slot][a]) attrs.push_back(a);
      end
      if (attrs.size() != 0) request.index = attrs[random_below(attrs.size(), stream)];
      else request.index = random_below(8, stream);
      if (random_below(8, stream) == 0) request.index += 8 * (1 + random_below(15, stream));
    end else begin
      request.index = random_below(constant_range, stream);
      for (int j = 0; j < 4; j++) begin
        request.views[2*j +: 2] = 2'(random_view(views == 0 ? 4'hF : views, stream));
      end
    end
    return request;
  endfunction

  // Keep both quad ports fed from the interleaved primitives
  function automatic void generate_quads();
    int tries;
    int port;
    int round;
    int lane;
    int count;
    bit mark;
    bit is_quad;
    int view;
    logic [15:0] coverage;
    logic [63:0] beat;
    if (lanes == 0 || in_reset || !rst_n) return;
    tries = 0;
    while (tries < 8 && (quad_queue[0].size() < 4 || quad_queue[1].size() < 4)) begin
      tries++;
      port = beat_number % 2;
      round = beat_number / lanes;
      lane = (beat_number % lanes + round) % lanes;
      if (quad_queue[port].size() >= 4) break;
      beat_number++;
      if (lane_slot[lane] < 0) begin
        if (!generating || pool.size() == 0) continue;
        lane_slot[lane] = pool.pop_front();
        lane_quads[lane] = size_choice[random_below(size_choice.size(), STREAM_DRIVE)];
        lane_emitted[lane] = 0;
        lane_views[lane] = 4'(random_below(15, STREAM_DRIVE) + 1);
        lane_ports[lane].delete();
        count = 0;
        begin
          bit seen [2];
          int future;
          seen[0] = 0;
          seen[1] = 0;
          while (count < lane_quads[lane] || !seen[0] || !seen[1]) begin
            future = ((round + count) * lanes + ((lane - (round + count)) % lanes + lanes) % lanes) % 2;
            lane_ports[lane].push_back(future);
            seen[future] = 1;
            count++;
          end
        end
        primitives_started++;
      end
      if (lane_ports[lane][0] != port) begin
        fail($sformatf("bench: lane %0d planned port %0d but the round gives port %0d", lane, lane_ports[lane][0], port));
      end
      void'(lane_ports[lane].pop_front());
      mark = 1;
      foreach (lane_ports[lane][i]) begin
        if (lane_ports[lane][i] == port) mark = 0;
      end
      is_quad = lane_emitted[lane] < lane_quads[lane];
      // Draw one number per statement: argument order differs between simulators
      view = random_view(lane_views[lane], STREAM_DRIVE);
      coverage = is_quad ? random_coverage(STREAM_DRIVE) : 16'h0000;
      beat = quad_beat(lane_slot[lane], view, coverage, mark, STREAM_DRIVE);
      quad_queue[port].push_back(beat);
      lane_emitted[lane]++;
      if (lane_ports[lane].size() == 0) lane_slot[lane] = -1;
    end
  endfunction

  // Setup beats for a slot that the generator owns
  function automatic void queue_setup(int slot, int attr_count);
    setup_beat_t beat;
    int attrs [$];
    int pick;
    for (int a = 0; a < 8; a++) attrs.push_back(a);
    shuffle(attrs, STREAM_MONITOR);
    if (attr_count == 0) begin
      beat.slot = slot;
      beat.attr = random_below(8, STREAM_MONITOR);
      beat.last = 1;
      beat.data = random_planes(STREAM_MONITOR);
      setup_queue.push_back(beat);
      return;
    end
    for (int i = 0; i < attr_count; i++) begin
      beat.slot = slot;
      beat.attr = attrs[i];
      beat.last = i == attr_count - 1;
      beat.data = random_planes(STREAM_MONITOR);
      setup_queue.push_back(beat);
    end
  endfunction

  // Forget bench-side traffic at a core reset
  function automatic void flush_bench();
    quad_queue[0].delete();
    quad_queue[1].delete();
    setup_queue.delete();
    read_queue.delete();
    retire_queue.delete();
    read_fifo.delete();
    cluster_order.delete();
    for (int w = 0; w < 64; w++) begin
      cluster_live[w] = 0;
      cluster_retiring[w] = 0;
      cluster_keep[w] = 0;
      cluster_reads[w] = 0;
      cluster_outstanding[w] = 0;
    end
    for (int l = 0; l < 32; l++) begin
      lane_slot[l] = -1;
      lane_ports[l].delete();
    end
    pool.delete();
    granted_list.delete();
    alloc_wanted = 0;
    hammer_wave = -1;
  endfunction

  // Watch every port at each edge
  logic [767:0] wave_image;
  int wave_beat;
  bit wave_offered;
  int rdreq_first;
  bit alloc_waiting;
  int alloc_waiting_slot;
  int trace_from;
  logic [521:0] rdret_last;
  int trace_to;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    monitor_edge();
    ->edge_done;
  end

  function automatic void monitor_edge();
    bit alloc_taken;
    int taken_slot;
    logic [63:0] beat;
    logic [1:0] quad_ready_now;
    bit readies [6];
    cycle++;
    if (model == null) return;
    model.now = cycle;
    quad_ready_now = {quad1_ready, quad0_ready};

    if (trace_from >= 0 && cycle >= trace_from && cycle < trace_to) begin
      $display("[%0d] rst %b q %b%b/%b%b %h %h alloc %b/%b %h setup %b/%b %h.%0d.%b wave %b/%b %b%b %h rdreq %b/%b %h rdret %b %h %b retire %b/%b %h",
               cycle, rst_n, quad_valid[0], quad0_ready, quad_valid[1], quad1_ready, quad_data[0], quad_data[1],
               alloc_valid, alloc_ready, alloc_slot, setup_valid, setup_ready, setup_slot, setup_attr, setup_last,
               wave_valid, wave_ready, wave_first, wave_last, wave_data[31:0], rdreq_valid, rdreq_ready, rdreq_wave,
               rdret_valid, rdret_wave, rdret_error, retire_valid, retire_ready, retire_wave);
    end

    // Core reset
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        core_resets++;
        model.reset_core();
        flush_bench();
        wave_beat = 0;
        wave_offered = 0;
        rdreq_first = -1;
        rdreq_low_run = 0;
      end
      if (release_cycle > 0 && rdret_valid !== 1'b0) fail("rdret_valid is not 0 while rst_n is asserted");
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      release_cycle = cycle;
      for (int i = 0; i < 6; i++) ready_seen[i] = 0;
    end

    // Readies after the reset
    readies[0] = quad0_ready;
    readies[1] = quad1_ready;
    readies[2] = setup_ready;
    readies[3] = rdreq_ready;
    readies[4] = retire_ready;
    readies[5] = alloc_valid || alloc_hold_active;
    if (cycle <= release_cycle + READY_EDGES) begin
      for (int i = 0; i < 6; i++) begin
        if (readies[i] === 1'b1) ready_seen[i] = 1;
      end
      if (cycle == release_cycle + READY_EDGES) begin
        for (int i = 0; i < 6; i++) begin
          if (!ready_seen[i]) fail($sformatf("port %0d (quad0, quad1, setup, rdreq, retire, alloc) not ready %0d edges after rst_n rose", i, READY_EDGES));
        end
      end
    end

    // Read returns; the port holds its last values between returns
    model.read_return(rdret_valid, rdret_data, rdret_wave, rdret_kind, rdret_group, rdret_error);
    if (rdret_valid !== 1'b1 && cycle > release_cycle + 8
        && {rdret_data, rdret_wave, rdret_kind, rdret_group, rdret_error} !== rdret_last) begin
      fail("rdret_ data or sideband changed while rdret_valid is 0");
    end
    rdret_last = {rdret_data, rdret_wave, rdret_kind, rdret_group, rdret_error};
    if (rdret_valid === 1'b1) begin
      if (read_fifo.size() == 0) begin
        fail("read return with no read outstanding");
      end else begin
        int wave;
        wave = read_fifo.pop_front();
        if (wave >= 0 && cluster_outstanding[wave] > 0) cluster_outstanding[wave]--;
      end
    end

    // A beat taken at the edge that grants its slot counts as granted
    alloc_taken = alloc_valid === 1'b1 && alloc_ready === 1'b1;
    taken_slot = alloc_slot;

    // An offer made before the hold may wait for its transfer; a new one may not
    if (alloc_valid === 1'b1) begin
      if (alloc_hold_active && !(alloc_waiting && alloc_slot == alloc_waiting_slot)) begin
        fail($sformatf("alloc_ offers slot %0d while CONTROL.ALLOC_HOLD is 1", alloc_slot));
      end
      if (alloc_taken) begin
        alloc_taken_edge = cycle;
        model.alloc_take(taken_slot);
        if (alloc_wanted > 0) begin
          alloc_wanted--;
          granted_list.push_back(taken_slot);
        end else if (pool_mode) begin
          pool.push_back(taken_slot);
          queue_setup(taken_slot, random_below(4, STREAM_MONITOR));
        end else begin
          granted_list.push_back(taken_slot);
        end
      end else begin
        model.alloc_offer(alloc_slot);
      end
    end

    for (int p = 0; p < 2; p++) begin
      if (quad_valid[p] === 1'b1 && quad_ready_now[p] === 1'b1) begin
        beat = quad_data[p];
        quad_taken_edge[p] = cycle;
        model.quad_take(p, beat);
        if (beat[15:0] != 0 && cycle >= measure_start && cycle < measure_end) measured_quads++;
      end
    end

    if (setup_valid === 1'b1 && setup_ready === 1'b1) begin
      setup_taken_edge = cycle;
      setup_edges.push_back(cycle);
      if (setup_edges.size() > 64) void'(setup_edges.pop_front());
      if (cycle >= measure_start && cycle < measure_end) measured_setups++;
      model.setup_take(setup_slot, setup_attr, setup_last, setup_data);
    end

    alloc_waiting = alloc_valid === 1'b1 && alloc_ready !== 1'b1;
    alloc_waiting_slot = alloc_slot;

    // Wave launch
    if (wave_valid === 1'b1) begin
      if (!wave_offered) begin
        if (wave_first !== 1'b1) fail("a wave starts without wave_first");
        if (launch_hold_active) fail("a wave is offered while CONTROL.LAUNCH_HOLD is 1");
        model.wave_offer(wave_data[5:0]);
        wave_offered = 1;
      end
      if (wave_first !== (wave_beat == 0)) fail($sformatf("wave_first is %0d on beat %0d", wave_first, wave_beat));
      if (wave_last !== (wave_beat == 2)) fail($sformatf("wave_last is %0d on beat %0d", wave_last, wave_beat));
      if (wave_ready === 1'b1) begin
        wave_image[256*wave_beat +: 256] = wave_data;
        wave_beat++;
        if (wave_beat == 3) begin
          int id;
          id = wave_image[5:0];
          model.wave_launch(wave_image);
          wave_beat = 0;
          wave_offered = 0;
          launched.push_back(id);
          launch_count++;
          launch_edge = cycle;
          cluster_live[id] = 1;
          cluster_retiring[id] = 0;
          cluster_keep[id] = 0;
          cluster_reads[id] = 0;
          cluster_outstanding[id] = 0;
          cluster_target[id] = read_target_min + random_below(read_target_span, STREAM_MONITOR);
          cluster_order.push_back(id);
        end
      end
    end else if (wave_beat != 0) begin
      fail($sformatf("wave_valid dropped after beat %0d of a wave", wave_beat - 1));
    end

    // Read requests
    // Readies may still be low just after a reset, so latency counts from there
    if (rdreq_valid === 1'b1 && rdreq_first < 0) rdreq_first = cycle > release_cycle + READY_EDGES ? cycle : release_cycle + READY_EDGES;
    if (rdreq_valid === 1'b1 && rdreq_ready === 1'b1) begin
      rdreq_taken_edge = cycle;
      model.read_take(rdreq_wave, rdreq_kind, rdreq_index, rdreq_comp, rdreq_group, rdreq_views, rdreq_first);
      read_fifo.push_back(cluster_live[rdreq_wave] ? int'(rdreq_wave) : -1);
      rdreq_first = -1;
    end
    if (cycle >= measure_start && cycle < measure_end) begin
      if (rdreq_valid === 1'b1 && rdreq_ready === 1'b1) measured_reads++;
      if (rdreq_ready !== 1'b1) measured_bubbles++;
    end
    if (rdreq_ready !== 1'b1) begin
      rdreq_low_run++;
      rdreq_low_cycles++;
      if (rdreq_low_run >= 2 && cycle > release_cycle + READY_EDGES) fail("rdreq_ready is 0 in two cycles in a row");
    end else begin
      rdreq_low_run = 0;
    end

    // Retires
    if (retire_valid === 1'b1 && retire_ready === 1'b1) begin
      retire_taken_edge = cycle;
      model.retire_take(retire_wave);
      if (cluster_live[retire_wave]) begin
        cluster_live[retire_wave] = 0;
        cluster_retiring[retire_wave] = 0;
        foreach (cluster_order[i]) begin
          if (cluster_order[i] == retire_wave) begin
            cluster_order.delete(i);
            break;
          end
        end
      end
    end
    if (retire_ready !== 1'b1 && cycle > release_cycle + READY_EDGES) fail("retire_ready is 0 outside reset");
  endfunction

  // APB protocol and reset checks
  always @(negedge apb_rst_n) begin
    apb_resets++;
  end

  always @(negedge rst_n) begin
    rst_n_falls++;
  end

  // Run one APB access; done is 0 when an APB reset cut it short
  task automatic apb_access(input bit write, input logic [13:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit slverr, output bit done,
                            output bit core_reset_seen);
    int waited;
    int resets_before;
    int falls_before;
    while (apb_busy || !apb_rst_n) @(posedge apb_clk);
    apb_busy = 1;
    resets_before = apb_resets;
    core_reset_seen = !rst_n || in_reset;
    @(negedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge apb_clk);

    // Note where the access started for the reset checks
    falls_before = rst_n_falls;
    apb_started_in_reset = !rst_n;
    apb_start_time = $realtime;
    ->apb_setup_taken;
    done = 0;
    slverr = 0;
    read_data = '0;
    if (apb_resets == resets_before) begin
      @(negedge apb_clk);
      apb_penable <= 1'b1;
      waited = 0;
      while (1) begin
        @(posedge apb_clk);
        waited++;
        if (!rst_n || in_reset) core_reset_seen = 1;
        if (apb_resets != resets_before) break;
        if (apb_pready === 1'b1) begin
          done = 1;
          read_data = apb_prdata;
          slverr = apb_pslverr;
          break;
        end
        if (waited >= 8) begin
          fail($sformatf("APB access to %h did not end within eight apb_clk cycles", address));
          break;
        end
      end
    end
    apb_reset_fell = rst_n_falls != falls_before;
    @(negedge apb_clk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_accesses++;
    apb_busy = 0;
  endtask

  task automatic register_read(input logic [13:0] address, output logic [31:0] value);
    bit slverr;
    bit done;
    bit core_reset_seen;
    apb_access(0, address, '0, value, slverr, done, core_reset_seen);
    if (!done) fail($sformatf("APB read of %h was cut short", address));
    else if (slverr) fail($sformatf("APB read of %h ended with apb_pslverr", address));
  endtask

  task automatic register_write(input logic [13:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit slverr;
    bit done;
    bit core_reset_seen;
    apb_access(1, address, value, unused, slverr, done, core_reset_seen);
    if (!done) fail($sformatf("APB write of %h was cut short", address));
    else if (slverr) fail($sformatf("APB write of %h ended with apb_pslverr", address));
  endtask

  task automatic control_write(input logic [31:0] value);
    // Release a hold as soon as the write may reach the core
    if (!value[0]) launch_hold_active = 0;
    if (!value[1]) alloc_hold_active = 0;
    register_write(ADDR_CONTROL, value);
    // Let the write reach the core before holding the ports to it
    repeat (6) @(edge_done);
    launch_hold_active = value[0] && wave_beat == 0 && !wave_offered;
    if (value[0] && !launch_hold_active) begin
      wait (wave_beat == 0 && !wave_offered);
      launch_hold_active = 1;
    end
    alloc_hold_active = value[1];
    repeat (10) @(edge_done);
  endtask

  // View-constant write with the model kept in step
  task automatic constant_write(input int view, input int index, input int comp, input logic [31:0] value,
                                output bit written);
    logic [31:0] unused;
    bit slverr;
    bit done;
    bit core_reset_seen;
    model.constant_write_begin(view, index, comp, value);
    apb_access(1, constant_address(view, index, comp), value, unused, slverr, done, core_reset_seen);
    written = 0;
    if (!done) begin
      model.constant_write_cut(view, index, comp, cycle + 60);
    end else if (slverr) begin
      // A write already on its way when rst_n fell may still land. One that started later must not.
      if (apb_reset_fell) model.constant_write_cut(view, index, comp, cycle + 60);
      else if (apb_started_in_reset || core_reset_seen || cycle < release_cycle + 50) model.constant_write_end(view, index, comp, 0);
      else begin
        fail($sformatf("view-constant write %0d.%0d.%0d ended with apb_pslverr", view, index, comp));
        model.constant_write_cut(view, index, comp, cycle + 60);
      end
    end else begin
      model.constant_write_end(view, index, comp, 1);
      written = 1;
    end
  endtask

  task automatic constant_read_check(input int view, input int index, input int comp);
    logic [31:0] value;
    register_read(constant_address(view, index, comp), value);
    if (!model.constant_check(view, index, comp, value)) begin
      fail($sformatf("view constant %0d.%0d.%0d reads %h over APB, expected %h", view, index, comp, value,
                     model.constant[view][index][comp]));
    end
  endtask

  task automatic error_read_check();
    logic [31:0] value;
    int start;
    start = cycle;
    register_read(ADDR_ERROR, value);
    model.error_check(value, start);
    $display("[%0d] ERROR reads %h", cycle, value);
  endtask

  task automatic error_clear(input logic [5:0] mask);
    int start;
    start = cycle;
    register_write(ADDR_ERROR, 32'(mask));
    model.error_clear(mask, start);
  endtask

  task automatic status_check(input int free_slots, input int waves, input int context_count, input int queued);
    logic [31:0] value;
    bit idle;
    register_read(ADDR_STATUS, value);
    idle = free_slots == 256 && waves == 0 && context_count == 0 && queued == 0;
    $display("[%0d] STATUS reads %h: %0d free slots, %0d waves, %0d contexts, %0d queued, idle %0d",
             cycle, value, value[8:0], value[15:9], value[20:16], value[25:21], value[31]);
    if (free_slots >= 0 && value[8:0] != free_slots) fail($sformatf("STATUS free slots %0d, expected %0d", value[8:0], free_slots));
    if (waves >= 0 && value[15:9] != waves) fail($sformatf("STATUS waves holding an ID %0d, expected %0d", value[15:9], waves));
    if (context_count >= 0 && value[20:16] != context_count) fail($sformatf("STATUS contexts %0d, expected %0d", value[20:16], context_count));
    if (queued >= 0 && value[25:21] != queued) fail($sformatf("STATUS launch queue %0d, expected %0d", value[25:21], queued));
    if (free_slots >= 0 && waves >= 0 && context_count >= 0 && queued >= 0 && value[31] != idle) begin
      fail($sformatf("STATUS idle bit %0d, expected %0d", value[31], idle));
    end
  endtask

  task automatic counters_check();
    logic [31:0] value;
    register_read(ADDR_QUADS, value);
    if (value != 32'(model.quads_placed)) fail($sformatf("QUADS reads %0d, expected %0d", value, model.quads_placed));
    register_read(ADDR_WAVES, value);
    if (value != 32'(model.waves_launched)) fail($sformatf("WAVES reads %0d, expected %0d", value, model.waves_launched));
    register_read(ADDR_EVICTIONS, value);
    if (value != 32'(model.evictions)) fail($sformatf("EVICTIONS reads %0d, expected %0d", value, model.evictions));
    register_read(ADDR_READS, value);
    if (value != 32'(model.reads_taken)) fail($sformatf("READS reads %0d, expected %0d", value, model.reads_taken));
    $display("[%0d] counters: %0d quads, %0d waves, %0d evictions, %0d reads", cycle,
             model.quads_placed, model.waves_launched, model.evictions, model.reads_taken);
  endtask

  // Background view-constant writes
  task automatic constant_writer();
    bit written;
    while (apb_background) begin
      int view;
      int index;
      int comp;
      view = random_below(4, STREAM_APB);
      index = random_below(constant_range, STREAM_APB);
      comp = random_below(4, STREAM_APB);
      constant_write(view, index, comp, random_word(STREAM_APB), written);
      repeat (2) @(posedge apb_clk);
    end
  endtask

  // Small helpers for the directed tests
  task automatic wait_cycles(input int count);
    repeat (count) @(edge_done);
  endtask

  task automatic grant(input int count, output int slots [$]);
    int limit;
    granted_list.delete();
    alloc_wanted = count;
    limit = cycle + 40 + 4 * count;
    while (granted_list.size() < count && cycle < limit) @(edge_done);
    if (granted_list.size() < count) fail($sformatf("only %0d of %0d slots granted", granted_list.size(), count));
    alloc_wanted = 0;
    slots = granted_list;
    granted_list.delete();
  endtask

  task automatic setup_push(input int slot, input int attr, input bit last, input logic [383:0] data);
    setup_beat_t beat;
    beat.slot = slot;
    beat.attr = attr;
    beat.last = last;
    beat.data = data;
    setup_queue.push_back(beat);
  endtask

  // Quads of one slot on one port; the last one carries the end mark
  task automatic quads_push(input int port, input int slot, input int count, input bit mark_last, input logic [3:0] views);
    int view;
    logic [15:0] coverage;
    for (int i = 0; i < count; i++) begin
      view = random_view(views);
      coverage = random_coverage();
      quad_queue[port].push_back(quad_beat(slot, view, coverage, mark_last && i == count - 1));
    end
  endtask

  task automatic mark_push(input int port, input int slot);
    quad_queue[port].push_back(quad_beat(slot, 0, 16'h0000, 1));
  endtask

  task automatic wait_ports_empty(input int limit);
    int stop;
    stop = cycle + limit;
    while ((quad_queue[0].size() != 0 || quad_queue[1].size() != 0 || setup_queue.size() != 0
            || quad_valid[0] || quad_valid[1] || setup_valid) && cycle < stop) @(edge_done);
    if (cycle >= stop) fail("quad or setup beats still waiting");
  endtask

  task automatic wait_launches(input int target, input int limit);
    int stop;
    stop = cycle + limit;
    while (launch_count < target && cycle < stop) @(edge_done);
    if (launch_count < target) fail($sformatf("only %0d of %0d waves launched", launch_count, target));
  endtask

  // Read every written attribute of a wave and one constant group
  task automatic read_wave(input int wave);
    read_request_t request;
    int slot;
    slot = model.wave_slot[wave];
    for (int a = 0; a < 8; a++) begin
      if (model.attr_known[slot][a]) begin
        request.wave = wave;
        request.kind = 0;
        request.index = a;
        request.comp = 0;
        request.group = 0;
        request.views = '0;
        read_queue.push_back(request);
      end
    end
    read_queue.push_back(random_read(wave));
  endtask

  task automatic retire_after_reads(input int wave);
    int stop;
    stop = cycle + 200;
    while ((read_queue.size() != 0 || cluster_outstanding[wave] != 0) && cycle < stop) @(edge_done);
    cluster_retiring[wave] = 1;
    retire_queue.push_back(wave);
  endtask

  // Read and retire every wave in flight, then wait for the block to settle
  task automatic settle(input int limit);
    int stop;
    bit was_reads;
    bit was_retire;
    bit was_extra;
    was_reads = auto_reads;
    was_retire = auto_retire;
    was_extra = extra_reads;
    auto_reads = 1;
    auto_retire = 1;
    extra_reads = 0;
    for (int w = 0; w < 64; w++) cluster_keep[w] = 0;
    stop = cycle + limit;
    while ((model.waves_held() != 0 || read_fifo.size() != 0 || retire_queue.size() != 0 || retire_valid
            || quad_queue[0].size() != 0 || quad_queue[1].size() != 0 || setup_queue.size() != 0
            || quad_valid[0] || quad_valid[1] || setup_valid) && cycle < stop) @(edge_done);
    if (cycle >= stop) fail($sformatf("block did not settle: %0d waves held, %0d reads out", model.waves_held(), read_fifo.size()));
    auto_reads = was_reads;
    auto_retire = was_retire;
    extra_reads = was_extra;
  endtask

  // Stop the generator and free every slot it holds
  task automatic drain(input int limit);
    int stop;
    generating = 0;
    stop = cycle + limit;
    while (cycle < stop) begin
      bit busy;
      busy = 0;
      for (int l = 0; l < lanes; l++) begin
        if (lane_slot[l] >= 0) busy = 1;
      end
      if (!busy) break;
      @(edge_done);
    end
    lanes = 0;
    while (pool.size() != 0) begin
      int slot;
      slot = pool.pop_front();
      mark_push(0, slot);
      mark_push(1, slot);
    end
    settle(limit);
  endtask

  // Everything returned to rest: STATUS, counters and the model agree
  task automatic leak_check();
    int stop;
    stop = cycle + 400;
    while (model.slots_granted != 0 && cycle < stop) @(edge_done);
    wait_cycles(10);
    model.drained_check();
    status_check(256, 0, 0, 0);
    counters_check();
    error_read_check();
  endtask

  // Apply rst_n at a phase of the clock cycle, then knock on every port
  task automatic core_reset(input real phase_ns, input int hold_cycles, input bit first_access, input bit apb_probe);
    read_request_t request;
    setup_beat_t beat;
    @(posedge clk);
    #(phase_ns);
    $display("[%0d] rst_n asserted %0.3f ns after the edge", cycle, phase_ns);
    rst_n = 0;
    repeat (hold_cycles) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1;
    if (first_access) begin
      quad_queue[0].push_back(quad_beat(8'h5A, 0, 16'h0000, 0));
      quad_queue[1].push_back(quad_beat(8'hA5, 1, 16'h0000, 0));
      beat.slot = 8'h3C;
      beat.attr = 2;
      beat.last = 0;
      beat.data = random_planes();
      setup_queue.push_back(beat);
      request.wave = random_below(64);
      request.kind = 0;
      request.index = 1;
      request.comp = 0;
      request.group = 0;
      request.views = '0;
      read_queue.push_back(request);
      retire_queue.push_back(random_below(64));
      alloc_wanted = 1;
    end
    if (apb_probe) begin
      bit written;
      constant_write(3, 127, 3, random_word(), written);
      $display("[%0d] APB write started right after rst_n rose %0s", cycle, written ? "was served" : "ended with an error");
    end
    wait_cycles(12);
    foreach (granted_list[i]) begin
      setup_push(granted_list[i], 0, 1, random_planes());
      mark_push(0, granted_list[i]);
      mark_push(1, granted_list[i]);
    end
    granted_list.delete();

    // APB accesses this soon after the reset may still end with an error
    wait_cycles(50);
  endtask

  // Primitive with all four views, kept in flight for constant reads
  task automatic probe_wave(output int wave);
    int slots [$];
    int first_new;
    grant(1, slots);
    setup_push(slots[0], 0, 1, random_planes());
    quad_queue[0].push_back(quad_beat(slots[0], 0, random_coverage(), 0));
    quad_queue[1].push_back(quad_beat(slots[0], 1, random_coverage(), 0));
    quad_queue[0].push_back(quad_beat(slots[0], 2, random_coverage(), 1));
    quad_queue[1].push_back(quad_beat(slots[0], 3, random_coverage(), 1));
    first_new = launch_count;
    while (1) begin
      wait_launches(first_new + 1, 400);
      if (launch_count <= first_new) begin
        wave = -1;
        return;
      end
      wave = launched[first_new];
      if (model.wave_slot[wave] == slots[0]) break;
      first_new++;
    end
    cluster_keep[wave] = 1;
  endtask

  // Read constants through the read path, four views a request
  task automatic constants_read_back(input int wave, input int first_index, input int last_index);
    read_request_t request;
    for (int i = first_index; i <= last_index; i++) begin
      for (int c = 0; c < 4; c++) begin
        request.wave = wave;
        request.kind = 1;
        request.index = i;
        request.comp = c;
        request.group = 0;
        request.views = 8'b11_10_01_00;
        read_queue.push_back(request);
      end
    end
    while (read_queue.size() != 0) @(edge_done);
    wait_cycles(10);
  endtask

  // Workload sizes: mostly one either side of a wave so contexts straddle and closes bunch
  task automatic start_generator(input int lane_count, input int sizes [$], input int target);
    size_choice = sizes;
    lanes = lane_count;
    beat_number = 0;
    for (int l = 0; l < 32; l++) lane_slot[l] = -1;
    pool_target = target;
    pool_mode = 1;
    generating = 1;
  endtask

  //--------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int start_cycle;
    int quads_per_kcycle;
    int launches_at_start;
    int apb_at_start;
    int sizes [$];
    sizes = {15, 17, 31, 33, 16, 13, 19, 47, 15, 17};
    constant_range = 8;
    read_target_min = 2;
    read_target_span = 4;
    auto_reads = 1;
    auto_retire = 1;
    extra_reads = 1;
    model.strict_order = 1;
    start_generator(contexts, sizes, 16);
    apb_background = 1;
    wait_cycles(400);
    measure_start = cycle + 1;
    measure_end = cycle + 2001;
    launches_at_start = launch_count;
    apb_at_start = apb_accesses;
    wait_cycles(2000);
    quads_per_kcycle = measured_quads * 1000 / (measure_end - measure_start);
    $display("[%0d] %0d quads taken in %0d cycles at interleave %0d; %0d primitives, %0d waves (%0d straddled), read latency max %0d",
             cycle, measured_quads, measure_end - measure_start, contexts, primitives_started, launch_count,
             model.waves_straddled, model.latency_max);
    $display("[%0d] in the window: %0d reads taken, rdreq_ready low in %0d cycles, %0d waves launched, %0d APB accesses",
             cycle, measured_reads, measured_bubbles, launch_count - launches_at_start, apb_accesses - apb_at_start);
    // Each launch, view-constant access and held setup write may cost one read cycle
    if (measured_bubbles > launch_count - launches_at_start + 2 * (apb_accesses - apb_at_start) + measured_setups + 2) begin
      fail($sformatf("rdreq_ready low in %0d cycles, more than launches, APB accesses and setup writes explain", measured_bubbles));
    end
    if (measured_reads + measured_bubbles < measure_end - measure_start - 20) begin
      fail($sformatf("reads were offered in only %0d of %0d cycles", measured_reads + measured_bubbles, measure_end - measure_start));
    end
    apb_background = 0;
    drain(3000);
    leak_check();
    if (model.evictions != 0) fail($sformatf("%0d evictions at interleave %0d, expected none", model.evictions, contexts));
    if (model.waves_straddled == 0) fail("no wave straddled a primitive's wave boundary");
    $display("FIGURE quads_per_kcycle %0d", quads_per_kcycle);
    $display("FIGURE read_latency_max_cycles %0d", model.latency_max);
    if (quads_per_kcycle < 1980) fail($sformatf("%0d quads per 1000 cycles, below 1980", quads_per_kcycle));
    if (model.latency_max > 7) fail($sformatf("read latency reached %0d cycles", model.latency_max));
    if (model.latency_max < 6) fail("no read latency measured");
  endtask

  // Park every slot so that a freed slot must be the next one offered
  task automatic park_all(output int parked [$]);
    grant(256, parked);
    wait_cycles(20);
    if (alloc_valid) fail("alloc_valid is 1 with all 256 slots granted");
    status_check(0, -1, -1, -1);
  endtask

  task automatic release_parked(input int parked [$]);
    foreach (parked[i]) begin
      int attr;
      attr = random_below(8);
      setup_push(parked[i], attr, 1, random_planes());
      mark_push(0, parked[i]);
      mark_push(1, parked[i]);
    end
    wait_ports_empty(2000);
  endtask

  // The slot must come back once its waves retire
  task automatic expect_reuse(input int slot, input string what);
    int slots [$];
    int stop;
    stop = cycle + 300;
    while (!(alloc_valid && alloc_slot == slot) && cycle < stop) @(edge_done);
    if (cycle >= stop) begin
      fail($sformatf("%s: slot %0d is never offered again", what, slot));
      return;
    end
    grant(1, slots);
    if (slots.size() != 1 || slots[0] != slot) fail($sformatf("%s: slot %0d expected back", what, slot));
    else $display("[%0d] %s: slot %0d freed and granted again", cycle, what, slot);
  endtask

  // Finish the waves of one slot and hand the slot back
  task automatic finish_slot(input int slot, input int first_wave, input int expected_waves, input string what);
    int count;
    wait_launches(first_wave + expected_waves, 400);
    wait_cycles(20);
    if (launch_count != first_wave + expected_waves) begin
      fail($sformatf("%s: %0d waves, expected %0d", what, launch_count - first_wave, expected_waves));
    end
    for (int i = first_wave; i < launch_count; i++) begin
      read_wave(launched[i]);
    end
    for (int i = first_wave; i < launch_count; i++) begin
      retire_after_reads(launched[i]);
    end
    expect_reuse(slot, what);
  endtask

  task automatic run_ends();
    int parked [$];
    int slot;
    int first_new;
    logic [63:0] beat;
    park_all(parked);
    slot = parked.pop_front();

    // 17 quads, 9 on port 0 and 8 on port 1; attribute 0 written twice
    setup_push(slot, 0, 0, random_planes());
    setup_push(slot, 0, 0, random_planes());
    setup_push(slot, 3, 1, random_planes());
    first_new = launch_count;
    quads_push(1, slot, 8, 1, 4'hF);
    quads_push(0, slot, 9, 1, 4'hF);
    finish_slot(slot, first_new, 2, "17 quads as 9 and 8");

    // 17 quads, 8 on port 0 and 9 on port 1
    setup_push(slot, 6, 1, random_planes());
    first_new = launch_count;
    quads_push(0, slot, 8, 1, 4'h3);
    quads_push(1, slot, 9, 1, 4'h3);
    finish_slot(slot, first_new, 2, "17 quads as 8 and 9");

    // 16 quads then an empty marked beat
    setup_push(slot, 1, 1, random_planes());
    first_new = launch_count;
    quads_push(0, slot, 8, 1, 4'h5);
    quads_push(1, slot, 8, 0, 4'h5);
    wait_cycles(20);
    mark_push(1, slot);
    finish_slot(slot, first_new, 1, "16 quads and an empty marked beat");

    // 16 quads with both marks in one cycle
    setup_push(slot, 2, 1, random_planes());
    first_new = launch_count;
    quads_push(0, slot, 8, 1, 4'h8);
    quads_push(1, slot, 8, 1, 4'h8);
    finish_slot(slot, first_new, 1, "16 quads, marks together");

    // No quads
    setup_push(slot, 4, 1, random_planes());
    first_new = launch_count;
    mark_push(0, slot);
    mark_push(1, slot);
    finish_slot(slot, first_new, 0, "no quads");

    // No quads, marks long before the last setup beat
    first_new = launch_count;
    mark_push(1, slot);
    mark_push(0, slot);
    wait_cycles(40);
    setup_push(slot, 5, 0, random_planes());
    setup_push(slot, 7, 1, random_planes());
    finish_slot(slot, first_new, 0, "no quads, setup late");

    // No attributes: one dummy beat
    setup_push(slot, 5, 1, random_planes());
    first_new = launch_count;
    quads_push(0, slot, 3, 1, 4'h2);
    quads_push(1, slot, 2, 1, 4'h2);
    finish_slot(slot, first_new, 1, "no attributes");

    // No attributes and no quads
    setup_push(slot, 0, 1, random_planes());
    first_new = launch_count;
    mark_push(0, slot);
    mark_push(1, slot);
    finish_slot(slot, first_new, 0, "no attributes, no quads");

    // Quads long before the planes
    first_new = launch_count;
    quads_push(0, slot, 10, 1, 4'hF);
    quads_push(1, slot, 10, 1, 4'hF);
    wait_cycles(60);
    if (launch_count != first_new) fail("a wave left first_new its slot's setup beats were sent");
    setup_push(slot, 2, 0, random_planes());
    setup_push(slot, 1, 1, random_planes());
    finish_slot(slot, first_new, 2, "quads first_new planes");

    // One quad, the other port's mark on an empty beat
    setup_push(slot, 3, 1, random_planes());
    first_new = launch_count;
    quads_push(0, slot, 1, 1, 4'h4);
    mark_push(1, slot);
    finish_slot(slot, first_new, 1, "one quad");

    // 33 quads with an empty unmarked beat among them
    setup_push(slot, 0, 1, random_planes());
    first_new = launch_count;
    quads_push(0, slot, 5, 0, 4'hF);
    quad_queue[0].push_back(quad_beat(slot, 2, 16'h0000, 0));
    quads_push(0, slot, 12, 1, 4'hF);
    quads_push(1, slot, 16, 1, 4'hF);
    finish_slot(slot, first_new, 3, "33 quads");

    // Reserved quad bits are flagged and otherwise ignored
    setup_push(slot, 0, 1, random_planes());
    first_new = launch_count;
    beat = quad_beat(slot, 1, random_coverage(), 1);
    beat[63:55] = 9'h1A5;
    quad_queue[0].push_back(beat);
    quads_push(1, slot, 2, 1, 4'h2);
    finish_slot(slot, first_new, 1, "reserved quad bits");
    error_read_check();
    error_clear(6'b000010);

    // Every attribute of slots whose address bits alternate, so that each bank address bit is seen both ways
    begin
      int patterns [$];
      patterns = {8'h55, 8'hAA};
      foreach (patterns[k]) begin
        int high;
        int found [$];
        high = patterns[k];
        found = parked.find_first_index(item) with (item == high);
        if (found.size() == 0) begin
          fail($sformatf("slot %0h is not parked", high));
          continue;
        end
        parked.delete(found[0]);
        for (int a = 0; a < 8; a++) setup_push(high, a, a == 7, random_planes());
        first_new = launch_count;
        quads_push(0, high, 2, 1, 4'hF);
        quads_push(1, high, 1, 1, 4'hF);
        finish_slot(high, first_new, 1, $sformatf("all attributes of slot %0h", high));
        parked.push_back(high);
      end
    end

    // Single-beat primitives are taken one per cycle while no bank is read. Two rounds over the eight
    // attributes, so that every bank holds another slot's beat when a last beat arrives.
    begin
      int quick [$];
      int back [$];
      for (int i = 0; i < 16; i++) quick.push_back(parked.pop_front());
      wait_cycles(20);
      setup_edges.delete();
      for (int i = 0; i < 16; i++) setup_push(quick[i], i % 8, 1, random_planes());
      wait_ports_empty(100);
      $display("[%0d] sixteen last beats over eight attributes taken at %p", cycle, setup_edges);
      if (setup_edges.size() != 16) fail($sformatf("%0d of 16 setup beats seen", setup_edges.size()));
      for (int i = 1; i < setup_edges.size(); i++) begin
        if (setup_edges[i] != setup_edges[i - 1] + 1) begin
          fail($sformatf("setup beat %0d for attribute %0d taken %0d cycles after the one before, expected 1",
                         i, i % 8, setup_edges[i] - setup_edges[i - 1]));
        end
      end
      foreach (quick[i]) begin
        mark_push(0, quick[i]);
        mark_push(1, quick[i]);
      end
      wait_ports_empty(100);
      grant(16, back);
      foreach (back[i]) parked.push_back(back[i]);
    end

    // Beats for a slot not granted
    begin
      int freed;
      freed = slot;
      setup_push(freed, 0, 1, random_planes());
      mark_push(0, freed);
      mark_push(1, freed);
      wait_ports_empty(200);
      wait_cycles(60);
      quad_queue[0].push_back(quad_beat(freed, 0, random_coverage(), 0));
      quad_queue[1].push_back(quad_beat(freed, 0, random_coverage(), 1));
      setup_push(freed, 3, 1, random_planes());
      wait_ports_empty(100);
      wait_cycles(40);
      error_read_check();
      status_check(1, 0, 0, 0);
      error_clear(6'b000101);
      error_read_check();
    end

    // Beats after the slot's own end mark and after its last setup beat
    begin
      int late;
      late = parked.pop_front();
      setup_push(late, 1, 1, random_planes());
      setup_push(late, 2, 0, random_planes());
      quads_push(0, late, 2, 1, 4'h1);
      quads_push(0, late, 1, 0, 4'h1);
      wait_ports_empty(100);
      wait_cycles(40);
      error_read_check();
      error_clear(6'b000101);
      first_new = launch_count;
      quads_push(1, late, 2, 1, 4'h1);
      wait_launches(first_new + 1, 200);
      settle(400);
    end

    release_parked(parked);
    settle(1000);

    // Beats taken at the edge that grants their slot count as granted
    wait_cycles(20);
    if (!alloc_valid) begin
      fail("no slot offered after every slot was released");
    end else begin
      int offered;
      offered = alloc_slot;
      first_new = launch_count;
      alloc_wanted = 1;
      setup_push(offered, 6, 1, random_planes());
      quads_push(0, offered, 1, 1, 4'h1);
      quads_push(1, offered, 1, 1, 4'h1);
      wait_cycles(2);
      $display("[%0d] slot %0d granted at %0d, its beats taken at %0d, %0d and %0d", cycle, offered,
               alloc_taken_edge, setup_taken_edge, quad_taken_edge[0], quad_taken_edge[1]);
      if (setup_taken_edge != alloc_taken_edge || quad_taken_edge[0] != alloc_taken_edge || quad_taken_edge[1] != alloc_taken_edge) begin
        $display("[%0d] note: the beats did not meet the grant edge", cycle);
      end
      granted_list.delete();
      wait_launches(first_new + 1, 200);
      settle(400);
      error_read_check();
    end
  endtask

  // Directed cases from the protocol models
  typedef struct {
    int cycle;
    string name;
    int slot;
    int attr;
    bit last;
    bit quad;
    bit mark;
    int wave;
    bit kind;
    int index;
  } case_event_t;

  function automatic void split_words(input string line, output string words [$]);
    string word;
    words.delete();
    word = "";
    // Compare byte codes: not every simulator reads the \r escape
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == 8'd32 || line[i] == 8'd9 || line[i] == 8'd10 || line[i] == 8'd13) begin
        if (word.len() != 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() != 0) words.push_back(word);
  endfunction

  // Read one case file; every line must parse
  function automatic bit load_case(input string path, output case_event_t events [$]);
    int file;
    string line;
    string words [$];
    case_event_t event_now;
    bit ok;
    events.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case %s cannot be opened", path));
      return 0;
    end
    ok = 1;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      split_words(line, words);
      if (words.size() == 0 || words[0][0] == "#") continue;
      event_now.cycle = words[0].atoi();
      event_now.name = words.size() > 1 ? words[1] : "";
      event_now.slot = -1;
      event_now.attr = 0;
      event_now.last = 0;
      event_now.quad = 0;
      event_now.mark = 0;
      event_now.wave = -1;
      event_now.kind = 0;
      event_now.index = 0;
      for (int i = 2; i < words.size(); i++) begin
        string key;
        string value;
        int equals;
        equals = -1;
        for (int c = 0; c < words[i].len(); c++) begin
          if (equals < 0 && words[i][c] == "=") equals = c;
        end
        if (equals <= 0) begin
          ok = 0;
          continue;
        end
        key = words[i].substr(0, equals - 1);
        value = words[i].substr(equals + 1, words[i].len() - 1);
        case (key)
          "slot": event_now.slot = value.atoi();
          "attr": event_now.attr = value.atoi();
          "last": event_now.last = value.atoi() != 0;
          "end": event_now.mark = value.atoi() != 0;
          "beat": begin
            event_now.quad = value == "quad";
            if (value != "quad" && value != "empty") ok = 0;
          end
          "wave": begin
            if (value.len() > 1 && value[0] == "#") event_now.wave = value.substr(1, value.len() - 1).atoi();
            else ok = 0;
          end
          "kind": event_now.kind = value.atoi() != 0;
          "index": event_now.index = value.atoi();
          default: ok = 0;
        endcase
      end
      case (event_now.name)
        "alloc_take", "setup", "quad0", "quad1": if (event_now.slot < 0 || event_now.slot > 255) ok = 0;
        "rdreq", "retire": if (event_now.wave < 0) ok = 0;
        "wave_ready", "check": ;
        default: ok = 0;
      endcase
      if (events.size() != 0 && event_now.cycle < events[events.size() - 1].cycle) ok = 0;
      if (!ok) begin
        fail($sformatf("case %s: cannot read line '%s'", path, line));
        $fclose(file);
        return 0;
      end
      events.push_back(event_now);
    end
    $fclose(file);
    if (events.size() == 0 || events[events.size() - 1].name != "check") begin
      fail($sformatf("case %s does not end with a check", path));
      return 0;
    end
    return 1;
  endfunction

  task automatic pulse_core_reset();
    @(posedge clk);
    #(period_ns * 0.5);
    rst_n = 0;
    repeat (4) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1;
  endtask

  // Replay a case from a fresh reset. Loaded, an older wave reads the bank of the case's first setup beat in
  // every cycle, and the case's slots are the ones granted in their order. After the check every offer is
  // taken, so a slot freed early shows up as an offer of a slot still held, and a case slot that comes back
  // gets a new owner whose planes are read as soon as its wave launches.
  task automatic replay_case(input string path, input bit loaded);
    case_event_t events [$];
    case_event_t waiting [$];
    int slot_map [256];
    int expected_takes [$];
    int case_slots [$];
    int case_attrs [256][$];
    bit renewed [256];
    int renewed_count;
    int renewed_waves;
    int base;
    int launch_base;
    int seen_launches;
    int reader;
    int reader_wave;
    int next_event;
    int wave_ready_until;
    int stop;
    int parked [$];
    int slots [$];
    int errors_before;
    int errors_after;
    string name;

    if (!load_case(path, events)) return;
    errors_before = 0;
    for (int b = 0; b < 6; b++) errors_before += model.error_events[b];
    name = path;
    if (loaded) name = {path, " under reads"};
    for (int s = 0; s < 256; s++) begin
      slot_map[s] = -1;
      renewed[s] = 0;
    end
    pulse_core_reset();
    reader = -1;
    reader_wave = -1;
    if (loaded) begin
      int bank;
      bank = 0;
      foreach (events[i]) begin
        if (events[i].name == "setup") begin
          bank = events[i].attr;
          break;
        end
      end
      wave_ready_wanted = 1;
      grant(1, slots);
      reader = slots[0];
      for (int a = 0; a < 8; a++) setup_push(reader, a, a == 7, random_planes());
      quads_push(0, reader, 2, 1, 4'hF);
      quads_push(1, reader, 2, 1, 4'hF);
      wait_launches(launch_count + 1, 200);
      reader_wave = launched[launched.size() - 1];
      cluster_keep[reader_wave] = 1;
      hammer_kind = 0;
      hammer_attr = bank;
      hammer_wave = reader_wave;
      wait_cycles(6);
    end

    // Cycle 0 is the first cycle with alloc_valid at 1
    wave_ready_wanted = 0;
    stop = cycle + 100;
    do begin
      @(edge_done);
      #(period_ns * 0.25);
    end while (alloc_valid !== 1'b1 && cycle < stop);
    if (alloc_valid !== 1'b1) begin
      fail($sformatf("%s: no slot offered after the reset", name));
      return;
    end
    base = cycle;
    launch_base = launch_count;
    seen_launches = launch_count;
    wave_ready_until = -1;
    next_event = 0;
    $display("[%0d] %s: cycle 0 of the case", cycle, name);

    // Drive each event in its cycle; an event that names a wave waits for its launch
    while (1) begin
      int k;
      k = cycle - base;
      // Name the case's slots as they are granted, before this cycle's events use them
      while (granted_list.size() != 0) begin
        int taken;
        int wanted;
        taken = granted_list.pop_front();
        if (expected_takes.size() == 0) begin
          parked.push_back(taken);
          continue;
        end
        wanted = expected_takes.pop_front();
        if (!loaded && taken != wanted) fail($sformatf("%s: slot %0d granted, the case names slot %0d", name, taken, wanted));
        if (loaded && slot_map[wanted] >= 0 && slot_map[wanted] != taken) fail($sformatf("%s: slot %0d granted while slot %0d was on offer", name, taken, slot_map[wanted]));
        slot_map[wanted] = taken;
        case_slots.push_back(taken);
      end
      while (next_event < events.size() && events[next_event].cycle <= k && events[next_event].name != "check") begin
        case_event_t e;
        int slot;
        e = events[next_event];
        next_event++;
        slot = e.slot >= 0 && slot_map[e.slot] >= 0 ? slot_map[e.slot] : e.slot;
        case (e.name)
          "alloc_take": begin
            // Under reads the case's slot is the one on offer, so beats of the same cycle can name it
            if (loaded && expected_takes.size() == 0 && alloc_valid === 1'b1) slot_map[e.slot] = alloc_slot;
            expected_takes.push_back(e.slot);
            alloc_wanted++;
          end
          "setup": begin
            setup_push(slot, e.attr, e.last, random_planes());
            case_attrs[slot].push_back(e.attr);
          end
          "quad0", "quad1": begin
            int port;
            port = e.name == "quad0" ? 0 : 1;
            quad_queue[port].push_back(quad_beat(slot, random_below(4), e.quad ? 16'hFFFF : 16'h0000, e.mark));
          end
          "wave_ready": begin
            wave_ready_wanted = 1;
            wave_ready_until = launch_count + 1;
          end
          default: waiting.push_back(e);
        endcase
      end
      if (wave_ready_until >= 0 && launch_count >= wave_ready_until) begin
        wave_ready_wanted = 0;
        wave_ready_until = -1;
      end
      replay_waiting(waiting, launch_base);

      if (next_event < events.size() && events[next_event].name == "check" && events[next_event].cycle <= k) break;
      @(edge_done);
      #(period_ns * 0.25);
    end

    // Check: finish every primitive, take every offer, read and retire the case's waves one at a time
    $display("[%0d] %s: check at case cycle %0d", cycle, name, cycle - base);
    wave_ready_wanted = 1;
    alloc_wanted = 1000;
    stop = cycle + 100;
    while ((quad_queue[0].size() != 0 || quad_queue[1].size() != 0 || setup_queue.size() != 0
            || quad_valid[0] || quad_valid[1] || setup_valid) && cycle < stop) @(edge_done);
    foreach (case_slots[i]) begin
      int s;
      s = case_slots[i];
      if (!model.granted[s]) continue;
      if (!model.last_taken[s]) setup_push(s, 0, 1, random_planes());
      for (int p = 0; p < 2; p++) begin
        if (!model.mark[s][p]) mark_push(p, s);
      end
    end
    renewed_count = 0;
    renewed_waves = 0;
    stop = cycle + 1500;
    while (cycle < stop && (renewed_count < case_slots.size() || waiting.size() != 0)) begin
      int oldest;
      replay_waiting(waiting, launch_base);

      // A case slot that comes back gets a new owner at once
      while (granted_list.size() != 0) begin
        int taken;
        bit is_case;
        taken = granted_list.pop_front();
        is_case = 0;
        foreach (case_slots[i]) begin
          if (case_slots[i] == taken && !renewed[taken]) is_case = 1;
        end
        if (!is_case) begin
          parked.push_back(taken);
          continue;
        end
        renewed[taken] = 1;
        renewed_count++;
        if (case_attrs[taken].size() == 0) case_attrs[taken].push_back(0);
        foreach (case_attrs[taken][i]) setup_push(taken, case_attrs[taken][i], i == case_attrs[taken].size() - 1, random_planes());
        quads_push(0, taken, 2, 1, 4'hF);
        quads_push(1, taken, 1, 1, 4'hF);
        $display("[%0d] %s: slot %0d back, new owner", cycle, name, taken);
      end

      // Read the new owners' planes as soon as their waves launch
      while (seen_launches < launch_count) begin
        int id;
        id = launched[seen_launches];
        seen_launches++;
        if (renewed[model.wave_slot[id]]) begin
          read_wave(id);
          renewed_waves++;
        end
      end

      // Retire the oldest case wave whose reads are done
      oldest = -1;
      foreach (cluster_order[i]) begin
        int id;
        id = cluster_order[i];
        if (oldest < 0 && id != reader_wave && cluster_live[id] && !cluster_retiring[id] && !renewed[model.wave_slot[id]]) oldest = id;
      end
      if (oldest >= 0 && read_queue.size() == 0 && waiting.size() == 0) begin
        read_wave(oldest);
        retire_after_reads(oldest);
        wait_cycles(8);
      end else begin
        @(edge_done);
      end
    end
    alloc_wanted = 0;
    wait_cycles(2);
    while (granted_list.size() != 0) parked.push_back(granted_list.pop_front());
    if (renewed_count < case_slots.size()) fail($sformatf("%s: %0d of %0d case slots came back", name, renewed_count, case_slots.size()));
    stop = cycle + 300;
    while (renewed_waves < renewed_count && cycle < stop) begin
      while (seen_launches < launch_count) begin
        int id;
        id = launched[seen_launches];
        seen_launches++;
        if (renewed[model.wave_slot[id]]) begin
          read_wave(id);
          renewed_waves++;
        end
      end
      @(edge_done);
    end
    if (renewed_waves < renewed_count) fail($sformatf("%s: %0d of %0d new owners launched", name, renewed_waves, renewed_count));
    while (read_queue.size() != 0 && cycle < stop) @(edge_done);
    hammer_wave = -1;
    if (reader_wave >= 0) cluster_keep[reader_wave] = 0;
    release_parked(parked);
    settle(2000);
    leak_check();
    errors_after = 0;
    for (int b = 0; b < 6; b++) errors_after += model.error_events[b];
    if (errors_after != errors_before) fail($sformatf("%s: %0d error flags raised by a legal case", name, errors_after - errors_before));
    $display("[%0d] %s: replayed", cycle, name);
  endtask

  // Reads and retires of the case that name a wave wait for its launch
  task automatic replay_waiting(ref case_event_t waiting [$], input int launch_base);
    for (int i = 0; i < waiting.size(); i++) begin
      case_event_t e;
      int id;
      e = waiting[i];
      if (launch_count <= launch_base + e.wave) continue;
      id = launched[launch_base + e.wave];
      if (e.name == "rdreq") begin
        read_request_t request;
        request = random_read(id);
        request.kind = e.kind;
        if (!e.kind) request.index = e.index;
        read_queue.push_back(request);
      end else begin
        if (read_queue.size() != 0 || cluster_outstanding[id] != 0 || !cluster_live[id] || cluster_retiring[id]) continue;
        cluster_retiring[id] = 1;
        retire_queue.push_back(id);
      end
      waiting.delete(i);
      i--;
    end
  endtask

  // Two closes, completion and a retire on one slot, with the retire swept across the cycle
  task automatic run_count();
    int parked [$];
    int slot;
    int first_new;
    int older;
    int plan;
    string cases [$];

    // The protocol models' counterexamples, as written and under reads
    cases.push_back("tests/cases/model_flag_at_acceptance.txt");
    cases.push_back("tests/cases/model_hold_at_mark.txt");
    cases.push_back("tests/cases/model_hold_without_written.txt");
    cases.push_back("tests/cases/model_three_event_update.txt");
    foreach (cases[i]) begin
      replay_case(cases[i], 0);
      replay_case(cases[i], 1);
    end

    park_all(parked);
    slot = parked.pop_front();
    for (int offset = -4; offset <= 6; offset++) begin
      setup_push(slot, 1, 1, random_planes());
      first_new = launch_count;
      quads_push(0, slot, 16, 0, 4'hF);
      wait_launches(first_new + 1, 200);
      older = launched[first_new];
      read_wave(older);
      quads_push(0, slot, 15, 0, 4'hF);
      wait_ports_empty(100);
      wait_cycles(12);

      // Line the beats and the retire up on chosen edges
      while (read_fifo.size() != 0 || read_queue.size() != 0) @(edge_done);
      plan = cycle + 6;
      while (cycle < plan || cycle < plan + offset) begin
        if (cycle == plan + offset - 1) begin
          cluster_retiring[older] = 1;
          retire_queue.push_back(older);
        end
        if (cycle == plan - 1) begin
          quad_queue[0].push_back(quad_beat(slot, 2, random_coverage(), 1));
          quad_queue[1].push_back(quad_beat(slot, 3, random_coverage(), 1));
        end
        @(edge_done);
      end
      if (quad_taken_edge[0] != plan || quad_taken_edge[1] != plan) begin
        $display("[%0d] note: closing beats taken at %0d and %0d, planned %0d", cycle, quad_taken_edge[0], quad_taken_edge[1], plan);
      end
      $display("[%0d] retire offset %0d: beats at %0d, retire at %0d", cycle, offset, plan, retire_taken_edge);
      wait_launches(first_new + 3, 200);
      for (int i = first_new + 1; i < launch_count; i++) begin
        read_wave(launched[i]);
      end
      for (int i = first_new + 1; i < launch_count; i++) begin
        retire_after_reads(launched[i]);
      end
      expect_reuse(slot, $sformatf("retire offset %0d", offset));
    end
    setup_push(slot, 0, 1, random_planes());
    mark_push(0, slot);
    mark_push(1, slot);
    release_parked(parked);
    settle(1000);
  endtask

  // Setup beats held behind reads of their bank
  task automatic run_planes();
    int parked [$];
    int reader;
    int reader_wave;
    int slot;
    int first_new;
    int wave;
    park_all(parked);

    // Older wave whose attributes are read in every cycle
    reader = parked.pop_front();
    for (int a = 0; a < 8; a++) setup_push(reader, a, a == 7, random_planes());
    first_new = launch_count;
    quads_push(0, reader, 8, 1, 4'hF);
    quads_push(1, reader, 8, 1, 4'hF);
    wait_launches(first_new + 1, 200);
    reader_wave = launched[first_new];
    cluster_keep[reader_wave] = 1;

    for (int round = 0; round < 6; round++) begin
      int bank;
      bank = round % 2 == 0 ? 0 : random_below(8);
      slot = parked.pop_front();
      hammer_attr = bank;
      hammer_wave = reader_wave;
      wait_cycles(4);

      // First owner: empty primitive, its only beat behind the reads
      setup_push(slot, bank, 1, random_planes());
      mark_push(0, slot);
      mark_push(1, slot);
      first_new = launch_count;
      expect_reuse(slot, $sformatf("empty primitive, bank %0d read in every cycle", bank));

      // Next owner: only beat held behind the reads, wave ready at once
      setup_push(slot, bank, 1, random_planes());
      quads_push(0, slot, 2, 1, 4'h3);
      quads_push(1, slot, 1, 1, 4'h3);
      wait_launches(first_new + 1, 300);
      wave = launched[first_new];
      if (model.wave_slot[wave] != slot) fail("unexpected wave");
      hammer_wave = -1;
      read_wave(wave);
      hammer_wave = reader_wave;
      retire_after_reads(wave);
      hammer_wave = -1;
      expect_reuse(slot, $sformatf("one quad primitive, bank %0d read in every cycle", bank));

      // Third owner: several beats, none of them last until the end
      hammer_wave = reader_wave;
      first_new = launch_count;
      quads_push(0, slot, 9, 1, 4'hC);
      quads_push(1, slot, 9, 1, 4'hC);
      setup_push(slot, (bank + 1) % 8, 0, random_planes());
      setup_push(slot, bank, 1, random_planes());
      wait_launches(first_new + 2, 400);
      hammer_wave = -1;
      for (int i = first_new; i < first_new + 2; i++) read_wave(launched[i]);
      for (int i = first_new; i < first_new + 2; i++) retire_after_reads(launched[i]);
      wait_cycles(30);
      parked.push_back(slot);
      expect_reuse(slot, "eighteen quads behind two held beats");
    end
    cluster_keep[reader_wave] = 0;
    release_parked(parked);
    settle(1000);
  endtask

  task automatic run_readpath();
    int slots [$];
    int first_new;
    int waves [$];
    logic [31:0] value;
    int freed;

    // Read and retire of different waves together, near a launch
    read_target_min = 1;
    read_target_span = 1;
    grant(1, slots);
    for (int a = 0; a < 8; a++) setup_push(slots[0], a, a == 7, random_planes());
    quads_push(0, slots[0], 16, 0, 4'hF);
    quads_push(1, slots[0], 16, 0, 4'hF);
    wait_launches(2, 200);
    for (int offset = -1; offset <= 3; offset++) begin
      int launched_before;
      int reader;
      int retiring;
      read_request_t request;
      launched_before = launch_count;
      reader = cluster_order[1];
      retiring = cluster_order[0];
      quads_push(0, slots[0], 8, 0, 4'hF);
      quads_push(1, slots[0], 8, 0, 4'hF);
      if (offset <= 0) begin
        while (wave_beat != offset + 2) @(edge_done);
      end else begin
        wait_launches(launched_before + 1, 200);
        wait_cycles(offset - 1);
      end
      request = random_read(reader);
      read_queue.push_back(request);
      cluster_retiring[retiring] = 1;
      retire_queue.push_back(retiring);
      wait_cycles(12);
      $display("[%0d] read of wave %0d taken at %0d, retire of wave %0d at %0d, last launch beat at %0d",
               cycle, reader, rdreq_taken_edge, retiring, retire_taken_edge, launch_edge);
      if (rdreq_taken_edge != retire_taken_edge) fail("read and retire were not taken in the same cycle");
    end
    // Read and retire of the same wave together: the read is served as in flight
    begin
      read_request_t request;
      int both;
      both = cluster_order[0];
      request = random_read(both);
      request.kind = 0;
      request.index = 7;
      read_queue.push_back(request);
      cluster_retiring[both] = 1;
      retire_queue.push_back(both);
      wait_cycles(12);
      if (rdreq_taken_edge != retire_taken_edge) fail("read and retire of one wave were not taken in the same cycle");
    end
    while (cluster_order.size() > 0) begin
      read_wave(cluster_order[0]);
      retire_after_reads(cluster_order[0]);
      wait_cycles(2);
    end
    quads_push(0, slots[0], 1, 1, 4'hF);
    quads_push(1, slots[0], 1, 1, 4'hF);
    settle(500);

    // Full read rate with launches and retires going on
    auto_reads = 1;
    auto_retire = 1;
    extra_reads = 1;
    read_target_min = 2;
    read_target_span = 3;
    constant_range = 4;
    begin
      int sizes [$];
      sizes = {16, 32, 9, 24};
      start_generator(4, sizes, 6);
    end
    wait_cycles(600);
    drain(2000);
    $display("[%0d] read latency so far: max %0d, %0d reads at 6 cycles, %0d at 7", cycle, model.latency_max,
             model.latency_count[6], model.latency_count[7]);

    // All 64 wave IDs in flight
    auto_reads = 0;
    auto_retire = 0;
    grant(2, slots);
    setup_push(slots[0], 0, 1, random_planes());
    setup_push(slots[1], 4, 1, random_planes());
    first_new = launch_count;
    quads_push(0, slots[0], 16 * 18, 0, 4'hF);
    quads_push(1, slots[0], 16 * 18, 0, 4'hF);
    quads_push(0, slots[1], 16 * 15, 0, 4'h6);
    quads_push(1, slots[1], 16 * 15, 0, 4'h6);
    wait_launches(first_new + 64, 3000);
    wait_cycles(40);
    if (launch_count != first_new + 64) fail($sformatf("%0d waves launched with 64 IDs, expected 64", launch_count - first_new));
    if (wave_valid) fail("a wave is offered with all 64 IDs held");
    status_check(254, 64, -1, -1);
    register_read(ADDR_STATUS, value);
    if (value[25:21] == 0) fail("launch queue empty while waves wait for an ID");
    freed = cluster_order[17];
    read_wave(freed);
    retire_after_reads(freed);
    wait_launches(first_new + 65, 100);
    if (launched[launched.size() - 1] != freed) fail($sformatf("wave took ID %0d, the only free ID is %0d", launched[launched.size() - 1], freed));

    // Hold wave_ready low while quads keep coming
    quads_push(0, slots[0], 16 * 6, 0, 4'hF);
    quads_push(1, slots[0], 16 * 6, 0, 4'hF);
    quads_push(0, slots[1], 16 * 6, 0, 4'h6);
    quads_push(1, slots[1], 16 * 6, 0, 4'h6);
    auto_reads = 1;
    auto_retire = 1;
    read_target_min = 1;
    read_target_span = 2;
    wait_cycles(30);
    wave_ready_wanted = 0;
    wait_cycles(100);
    register_read(ADDR_STATUS, value);
    $display("[%0d] wave_ready low for 100 cycles: STATUS %h, %0d contexts, %0d waves queued", cycle, value, value[20:16], value[25:21]);
    if (value[25:21] != queue_depth) fail($sformatf("launch queue holds %0d waves with wave_ready low, depth is %0d", value[25:21], queue_depth));
    wave_ready_wanted = 1;
    wait_ports_empty(3000);
    settle(2000);

    // Launch hold
    control_write(32'h1);
    quads_push(0, slots[1], 40, 1, 4'hF);
    quads_push(1, slots[1], 40, 1, 4'hF);
    quads_push(0, slots[0], 3, 1, 4'hF);
    quads_push(1, slots[0], 3, 1, 4'hF);
    wait_ports_empty(400);
    wait_cycles(40);
    if (launch_count != launched.size()) fail("bench launch list out of step");
    status_check(-1, 0, 6 - (queue_depth < 6 ? queue_depth : 6), queue_depth < 6 ? queue_depth : 6);
    control_write(32'h0);

    // Irregular wave_ready
    wave_ready_pattern = 3;
    settle(2000);
    wave_ready_pattern = 0;
    wait_cycles(20);
  endtask

  task automatic run_evict();
    int sizes [$];
    sizes = {40, 47, 52, 61, 33};
    auto_reads = 1;
    auto_retire = 1;
    extra_reads = 1;
    read_target_min = 1;
    read_target_span = 3;
    constant_range = 4;

    // One more primitive than contexts
    start_generator(contexts + 1, sizes, 8);
    wait_cycles(900);
    drain(3000);
    $display("[%0d] interleave %0d: %0d evictions, %0d partial waves", cycle, contexts + 1, model.evictions, model.waves_partial);
    counters_check();

    // One more primitive than physical contexts
    start_generator(contexts + 2, sizes, 8);
    wait_cycles(900);
    drain(3000);
    $display("[%0d] interleave %0d: %0d evictions, %0d partial waves", cycle, contexts + 2, model.evictions, model.waves_partial);
    if (model.evictions == 0) fail("no eviction with more primitives than contexts");
  endtask

  task automatic run_core_reset();
    real phases [5];
    int sizes [$];
    logic [31:0] value;
    sizes = {5, 17, 12, 31, 2};
    phases[0] = 0.002;
    phases[1] = period_ns * 0.25;
    phases[2] = period_ns * 0.5;
    phases[3] = period_ns * 0.75;
    phases[4] = period_ns - 0.002;
    auto_reads = 1;
    auto_retire = 1;
    extra_reads = 1;
    read_target_min = 2;
    read_target_span = 3;
    constant_range = 4;
    begin
      bit written;
      constant_write(2, 5, 1, 32'h0BAD_F00D, written);
      constant_write(3, 127, 3, 32'h600D_CAFE, written);
    end
    start_generator(6, sizes, 6);
    for (int i = 0; i < 5; i++) begin
      wait_cycles(250 + random_below(20));
      core_reset(phases[i], 4 + i, 1, i % 2 == 0);
      error_read_check();
      error_clear(6'h3F);
    end

    // APB accesses while the core is held in reset
    begin
      bit written;
      logic [31:0] unused;
      bit slverr;
      bit done;
      bit seen;
      wait_cycles(200);
      @(posedge clk);
      #(period_ns * 0.6);
      rst_n = 0;
      wait_cycles(4);
      model.constant_write_begin(2, 5, 1, 32'hDEAD_0001);
      apb_access(1, constant_address(2, 5, 1), 32'hDEAD_0001, unused, slverr, done, seen);
      if (!slverr) fail("APB constant write while the core is in reset ended without apb_pslverr");
      model.constant_write_end(2, 5, 1, 0);
      apb_access(1, ADDR_CONTROL, 32'h3, unused, slverr, done, seen);
      if (!slverr) fail("APB CONTROL write while the core is in reset ended without apb_pslverr");
      apb_access(0, ADDR_ID, 32'h0, unused, slverr, done, seen);
      if (!slverr) fail("APB read while the core is in reset ended without apb_pslverr");
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1;
      wait_cycles(40);
      register_read(ADDR_CONTROL, value);
      if (value[1:0] != 0) fail($sformatf("CONTROL reads %h after a write made during reset", value));
    end
    wait_cycles(300);
    drain(2000);

    // CONTROL writes across short core resets
    for (int delay = 1; delay <= 3; delay++) begin
      for (int edges = 4; edges <= 10; edges++) begin
        control_write_across_reset(delay, edges);
      end
    end

    // View-constant writes started in a core reset, each to its own constant
    begin
      int round;
      round = 0;
      for (int edges = 7; edges <= 10; edges++) begin
        for (int lead = 3; lead <= 9; lead++) begin
          constant_write_across_reset(round % 4, 64 + round / 4, (round / 4) % 4, edges, lead);
          round++;
        end
      end
    end

    // Register and constant reads with a core reset while the core answers. CONTROL is set first,
    // because a reset that clears it would not change a 0.
    begin
      bit written;
      logic [31:0] id_word;
      constant_write(1, 120, 2, 32'hC0DE_5EED, written);
      id_word = {8'h00, 8'h57, 8'(queue_depth), 8'(contexts)};
      for (int delay = 0; delay <= 52; delay += 4) begin
        read_across_reset(ADDR_ID, id_word, id_word, delay);
        read_across_reset(ADDR_STATUS, 32'h8000_0100, 32'h8000_0100, delay);
        register_write(ADDR_CONTROL, 32'h1);
        read_across_reset(ADDR_CONTROL, 32'h1, 32'h0, delay);
        read_across_reset(constant_address(1, 120, 2), 32'hC0DE_5EED, 32'hC0DE_5EED, delay);
      end
    end

    begin
      int wave;
      probe_wave(wave);
      if (wave >= 0) begin
        constants_read_back(wave, 5, 5);
        constants_read_back(wave, 127, 127);
        constants_read_back(wave, 64, 70);
        constants_read_back(wave, 120, 120);
      end
    end
    constant_read_check(2, 5, 1);
    constant_read_check(3, 127, 3);
    settle(500);
    test_mode_round();
  endtask

  // CONTROL write with rst_n asserted a number of cycles after its setup edge
  task automatic control_write_across_reset(input int delay, input int edges);
    logic [31:0] value;
    logic [31:0] unused;
    bit slverr;
    bit done;
    bit seen;
    fork
      apb_access(1, ADDR_CONTROL, 32'h3, unused, slverr, done, seen);
      begin
        @(apb_setup_taken);
        repeat (delay) @(posedge clk);
        #(period_ns * 0.5);
        rst_n = 0;
        repeat (edges) @(posedge clk);
        #(period_ns * 0.37);
        rst_n = 1;
      end
    join

    // Read back once accesses are served again
    repeat (5) @(posedge apb_clk);
    register_read(ADDR_CONTROL, value);
    $display("[%0d] CONTROL write, rst_n %0d cycles after its setup edge over %0d edges: %0s, CONTROL reads %h",
             cycle, delay, edges, slverr ? "apb_pslverr" : "normal end", value);
    if (done && slverr && value[1:0] != 2'b00) begin
      fail($sformatf("CONTROL write ended with apb_pslverr across a core reset of %0d edges, yet CONTROL reads %h", edges, value));
    end
    if (done && !slverr && value[1:0] != 2'b11) begin
      fail($sformatf("CONTROL write ended normally across a core reset of %0d edges, yet CONTROL reads %h", edges, value));
    end
    if (value[1:0] != 2'b00) register_write(ADDR_CONTROL, 32'h0);
  endtask

  // View-constant write whose setup edge comes a number of clk edges (lead) before rst_n rises
  task automatic constant_write_across_reset(input int view, input int index, input int comp, input int edges,
                                             input int lead);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    realtime setup_time;
    realtime first_edge;
    realtime assert_time;
    realtime apb_phase;
    bit written;
    bit in_reset_at_start;
    old_value = random_word();
    new_value = ~old_value;
    constant_write(view, index, comp, old_value, written);
    if (!written) fail($sformatf("view-constant write %0d.%0d.%0d before the reset was not served", view, index, comp));

    // An access started now has its setup edge one apb_clk period from here
    @(posedge apb_clk);
    setup_time = $realtime + apb_period_ns;
    first_edge = clk_edge_time + period_ns * ($floor((setup_time - clk_edge_time) / period_ns + 1.0e-6) + 1.0);
    assert_time = first_edge + period_ns * (lead - edges - 0.5);

    // Keep rst_n off the apb_clk edges, so that every simulator orders them alike
    apb_phase = assert_time - setup_time + 10.0 * apb_period_ns;
    apb_phase = apb_phase - (apb_period_ns / 2.0) * $floor(apb_phase / (apb_period_ns / 2.0));
    if (apb_phase < 0.05 || apb_phase > apb_period_ns / 2.0 - 0.05) assert_time -= 0.1;

    fork
      constant_write(view, index, comp, new_value, written);
      begin
        #(assert_time - $realtime);
        rst_n = 0;
        repeat (edges) @(posedge clk);
        #(period_ns * 0.37);
        rst_n = 1;
      end
    join
    in_reset_at_start = apb_started_in_reset;
    if (apb_start_time < setup_time - 0.001 || apb_start_time > setup_time + 0.001) begin
      fail($sformatf("bench: constant write set up at %0.3f ns, planned for %0.3f ns", apb_start_time, setup_time));
    end

    // Read back once accesses are served again
    repeat (5) @(posedge apb_clk);
    register_read(constant_address(view, index, comp), value);
    $display("[%0d] constant %0d.%0d.%0d written %0d edges before rst_n rose, over %0d edges: %0s, %0s, reads %0s",
             cycle, view, index, comp, lead, edges, in_reset_at_start ? "started in reset" : "started before rst_n fell",
             written ? "normal end" : "apb_pslverr",
             value == new_value ? "new value" : value == old_value ? "old value" : "neither value");
    if (in_reset_at_start && written && value != new_value) begin
      fail($sformatf("view-constant write %0d.%0d.%0d started in a core reset and ended normally, yet reads %h, not %h",
                     view, index, comp, value, new_value));
    end
    if (in_reset_at_start && !written && value != old_value) begin
      fail($sformatf("view-constant write %0d.%0d.%0d started in a core reset and ended with apb_pslverr, yet reads %h, not %h",
                     view, index, comp, value, old_value));
    end
    if (!in_reset_at_start && written && value != new_value) begin
      fail($sformatf("view-constant write %0d.%0d.%0d ended normally across a core reset, yet reads %h, not %h",
                     view, index, comp, value, new_value));
    end
    if (!in_reset_at_start && value != new_value && value != old_value) begin
      fail($sformatf("view constant %0d.%0d.%0d reads %h, neither %h nor %h", view, index, comp, value, old_value, new_value));
    end
  endtask

  // Register read with a short core reset asserted a number of cycles after its setup edge. A read
  // served after the reset may return the value that the reset leaves.
  task automatic read_across_reset(input logic [13:0] address, input logic [31:0] expected,
                                   input logic [31:0] after_reset, input int delay);
    logic [31:0] value;
    bit slverr;
    bit done;
    bit seen;
    fork
      apb_access(0, address, 32'h0, value, slverr, done, seen);
      begin
        @(apb_setup_taken);
        repeat (delay) @(posedge clk);
        #(period_ns * 0.5);
        rst_n = 0;
        repeat (5) @(posedge clk);
        #(period_ns * 0.37);
        rst_n = 1;
      end
    join
    $display("[%0d] read of %h, rst_n %0d cycles after its setup edge: %0s", cycle, address, delay,
             !done ? "cut" : slverr ? "apb_pslverr" : $sformatf("normal end with %h", value));
    if (done && !slverr && value != expected && value != after_reset) begin
      fail($sformatf("read of %h with rst_n %0d cycles after its setup edge ended normally with %h, expected %h",
                     address, delay, value, expected));
    end
    repeat (5) @(posedge apb_clk);
  endtask

  // Under test_mode both resets act without their synchronizers; the block must still work
  task automatic test_mode_round();
    logic [31:0] value;
    int slots [$];
    int first_new;
    bit written;
    wait_cycles(10);
    #(period_ns * 0.2);
    test_mode = 1'b1;
    wait_cycles(4);
    @(posedge clk);
    #(period_ns * 0.5);
    $display("[%0d] both resets asserted under test_mode", cycle);
    rst_n = 0;
    apb_rst_n = 0;
    repeat (3) @(posedge apb_clk);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1;
    apb_rst_n = 1;
    $display("[%0d] both resets released under test_mode", cycle);

    // Registers, a constant and one primitive, all served
    repeat (4) @(posedge apb_clk);
    register_read(ADDR_ID, value);
    if (value[23:16] != 8'h57 || value[7:0] != contexts) fail($sformatf("ID reads %h under test_mode", value));
    status_check(256, 0, 0, 0);
    constant_write(1, 40, 2, random_word(), written);
    if (!written) fail("constant write under test_mode was not served");
    constant_read_check(1, 40, 2);
    grant(1, slots);
    if (slots.size() == 1) begin
      setup_push(slots[0], 3, 1, random_planes());
      first_new = launch_count;
      quads_push(0, slots[0], 5, 1, 4'hF);
      quads_push(1, slots[0], 4, 1, 4'hF);
      wait_launches(first_new + 1, 200);
    end
    settle(500);
    #(period_ns * 0.2);
    test_mode = 1'b0;
    $display("[%0d] test_mode cleared", cycle);
  endtask

  task automatic run_apb_reset();
    int sizes [$];
    int wave;
    bit written;
    real offsets [6];
    sizes = {16, 17, 9, 33};
    auto_reads = 1;
    auto_retire = 1;
    extra_reads = 1;
    read_target_min = 2;
    read_target_span = 3;
    constant_range = 2;
    start_generator(4, sizes, 6);

    // Known values for every constant the resets aim at
    for (int v = 0; v < 4; v++) begin
      for (int i = 0; i < 2; i++) begin
        for (int c = 0; c < 4; c++) begin
          constant_write(v, i, c, random_word(), written);
        end
      end
    end

    // apb_rst_n around the edge that takes a constant write
    offsets[0] = -7.0;
    offsets[1] = -2.5;
    offsets[2] = -0.05;
    offsets[3] = 0.05;
    offsets[4] = 3.0;
    offsets[5] = -25.0;
    for (int k = 0; k < 6; k++) begin
      int view;
      int index;
      int comp;
      view = random_below(4);
      index = random_below(2);
      comp = random_below(4);
      strike_offset = offsets[k];
      strike_armed = 1;
      constant_write(view, index, comp, random_word(), written);
      while (strike_armed) @(posedge apb_clk);
      $display("[%0d] apb_rst_n asserted %0.2f ns from the accepting edge; write %0s", cycle, offsets[k],
               written ? "completed" : "cut");
      if (offsets[k] > 0.0 && !written) fail("APB write that completed before apb_rst_n is reported cut");
      repeat (3) @(posedge apb_clk);
      #2.0;
      apb_rst_n = 1;

      // An access that starts at the fourth apb_clk edge is served
      repeat (3) @(posedge apb_clk);
      constant_write(view, (index + 1) % 2, (comp + 1) % 4, random_word(), written);
      if (!written) fail("APB write starting at the fourth apb_clk edge after apb_rst_n was not served");
      wait_cycles(30);
    end

    // Every aimed-at constant holds its old or new value
    drain(2000);
    probe_wave(wave);
    if (wave >= 0) begin
      constants_read_back(wave, 0, 1);
      constants_read_back(wave, 0, 1);
    end
    for (int v = 0; v < 4; v++) begin
      constant_read_check(v, 0, v);
      constant_read_check(v, 1, 3 - v);
    end
    settle(500);
  endtask

  // Set ALLOC_HOLD while a slot is offered, then take that slot with its only setup beat in one cycle,
  // counted from the write's setup edge. Returns whether another slot was offered after the take.
  task automatic alloc_hold_round(input int take_cycle, output bit followed);
    int offered;
    int start;
    int taken;
    int limit;
    int first_new;

    // Wait for an offer that is not taken
    followed = 0;
    limit = cycle + 40;
    while (alloc_valid !== 1'b1 && cycle < limit) @(edge_done);
    if (alloc_valid !== 1'b1) begin
      fail("no slot offered before CONTROL.ALLOC_HOLD was set");
      return;
    end
    offered = alloc_slot;
    granted_list.delete();

    // Raise alloc_ready and the slot's setup beat together
    fork
      register_write(ADDR_CONTROL, 32'h2);
      begin
        @(apb_setup_taken);
        start = cycle;
        while (cycle < start + take_cycle - 1) @(edge_done);
        alloc_wanted = 1;
        setup_push(offered, 4, 1, random_planes());
      end
    join
    repeat (6) @(edge_done);
    alloc_hold_active = 1;

    // The slot taken must be the one offered before the hold
    limit = cycle + 100;
    while (granted_list.size() == 0 && cycle < limit) @(edge_done);
    if (granted_list.size() == 0) begin
      fail($sformatf("slot %0d, offered before CONTROL.ALLOC_HOLD was set, was never taken", offered));
      alloc_wanted = 0;
      setup_queue.delete();
      control_write(32'h0);
      return;
    end
    taken = granted_list[0];
    granted_list.delete();
    if (taken != offered) fail($sformatf("alloc_ granted slot %0d, but slot %0d was offered when CONTROL.ALLOC_HOLD was set", taken, offered));
    if (setup_taken_edge != alloc_taken_edge) begin
      fail($sformatf("bench: setup beat of slot %0d taken at cycle %0d, its grant at %0d", taken, setup_taken_edge, alloc_taken_edge));
    end

    // Look for a later offer while the hold is 1
    limit = cycle + 30;
    while (cycle < limit) begin
      @(edge_done);
      if (alloc_valid === 1'b1) followed = 1;
    end
    $display("[%0d] ALLOC_HOLD set with slot %0d offered, taken %0d cycles after the write's setup edge; %0s",
             cycle, offered, alloc_taken_edge - start, followed ? "the next slot was offered before the hold" : "no slot offered since");

    // Finish the primitive with one wave
    first_new = launch_count;
    quads_push(0, taken, 3, 1, 4'h3);
    quads_push(1, taken, 2, 1, 4'h3);
    wait_launches(first_new + 1, 200);
    settle(400);
    error_read_check();

    // Offers resume once the hold is cleared
    control_write(32'h0);
    limit = cycle + 20;
    while (alloc_valid !== 1'b1 && cycle < limit) @(edge_done);
    if (alloc_valid !== 1'b1) fail("no slot offered after CONTROL.ALLOC_HOLD went back to 0");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] unused;
    bit slverr;
    bit done;
    bit seen;
    bit written;
    int slots [$];
    int wave;
    int first_new;
    int addresses [$];

    // CONTROL
    register_read(ADDR_CONTROL, value);
    if (value[1:0] != 0) fail($sformatf("CONTROL resets to %h", value));
    control_write(32'h3);
    register_read(ADDR_CONTROL, value);
    if (value[1:0] != 2'b11) fail($sformatf("CONTROL reads %h after writing 3", value));
    alloc_hold_active = 0;
    register_write(ADDR_CONTROL | 14'h1, 32'h1);
    register_read(ADDR_CONTROL | 14'h3, value);
    if (value[1:0] != 2'b01) fail($sformatf("CONTROL reads %h after writing 1 with paddr[1:0] set", value));
    control_write(32'h0);
    status_check(256, 0, 0, 0);

    // Drive a CONTROL write on the bus with apb_psel low: it must not land
    while (apb_busy) @(posedge apb_clk);
    apb_busy = 1;
    for (int k = 0; k < 12; k++) begin
      @(negedge apb_clk);
      apb_penable <= k % 3 != 0;
      apb_pwrite <= 1'b1;
      apb_paddr <= ADDR_CONTROL;
      apb_pwdata <= 32'h3;
    end
    @(negedge apb_clk);
    apb_penable <= 1'b0;
    apb_busy = 0;
    register_read(ADDR_CONTROL, value);
    if (value[1:0] != 0) fail($sformatf("CONTROL reads %h after bus activity with apb_psel low", value));

    // ALLOC_HOLD
    control_write(32'h2);
    register_read(ADDR_CONTROL, value);
    if (value[1:0] != 2'b10) fail($sformatf("CONTROL reads %h after writing 2", value));
    alloc_wanted = 3;
    wait_cycles(60);
    if (granted_list.size() > 1) fail($sformatf("%0d slots granted while CONTROL.ALLOC_HOLD is 1", granted_list.size()));
    control_write(32'h0);
    wait_cycles(20);
    if (granted_list.size() != 3) fail("no slot granted once CONTROL.ALLOC_HOLD went back to 0");
    slots = granted_list;
    granted_list.delete();
    status_check(253, 0, 0, 0);
    foreach (slots[i]) begin
      setup_push(slots[i], 0, 1, random_planes());
      mark_push(0, slots[i]);
      mark_push(1, slots[i]);
    end
    wait_ports_empty(200);
    wait_cycles(30);
    status_check(256, 0, 0, 0);

    // ALLOC_HOLD against a standing offer, taken at every cycle around the edge at which the hold lands,
    // then long after it. Some early takes must see the next offer and some later ones none, or the
    // sweep missed that edge.
    begin
      bit followed;
      int early;
      int late;
      early = 0;
      late = 0;
      for (int take_cycle = 10; take_cycle <= 20; take_cycle++) begin
        alloc_hold_round(take_cycle, followed);
        if (followed) early++;
        else late++;
      end
      alloc_hold_round(90, followed);
      if (followed) fail("a slot was offered while CONTROL.ALLOC_HOLD was 1 after the standing offer was taken");
      if (early == 0 || late == 0) fail($sformatf("ALLOC_HOLD sweep: %0d takes before the hold landed and %0d after it", early, late));
    end
    status_check(256, 0, 0, 0);

    // Unmapped addresses
    addresses = {14'h020, 14'h024, 14'h100, 14'h1FFC, 14'h0FF0};
    foreach (addresses[i]) begin
      apb_access(0, 14'(addresses[i]), 32'h0, value, slverr, done, seen);
      if (!done || !slverr || value != 0) fail($sformatf("unmapped read of %h: data %h, pslverr %0d", addresses[i], value, slverr));
      apb_access(1, 14'(addresses[i]), 32'hFFFF_FFFF, unused, slverr, done, seen);
      if (!done || !slverr) fail($sformatf("unmapped write of %h: pslverr %0d", addresses[i], slverr));
    end
    register_read(ADDR_CONTROL, value);
    if (value[1:0] != 0) fail("an unmapped write changed CONTROL");
    register_read(ADDR_ID, value);
    if (value[7:0] != contexts) fail("ID changed");

    // Read-only registers ignore writes
    apb_access(1, ADDR_ID, 32'h0, unused, slverr, done, seen);
    if (!done || slverr) fail("write to ID did not end normally");
    register_read(ADDR_ID, value);
    if (value[23:16] != 8'h57 || value[7:0] != contexts) fail($sformatf("ID reads %h after a write", value));
    apb_access(1, ADDR_STATUS, 32'h0, unused, slverr, done, seen);
    if (!done || slverr) fail("write to STATUS did not end normally");
    status_check(256, 0, 0, 0);

    // View constants: corners and a spread, read back over APB
    for (int k = 0; k < 24; k++) begin
      int v;
      int i;
      int c;
      v = k % 4;
      i = k < 4 ? (k % 2 == 0 ? 0 : 127) : random_below(128);
      c = k < 4 ? k : random_below(4);
      constant_write(v, i, c, random_word(), written);
      if (k % 3 == 0) constant_read_check(v, i, c);
    end
    constant_write(0, 0, 0, 32'h1234_5678, written);
    constant_write(3, 127, 3, 32'h8765_4321, written);
    apb_access(0, 14'h2000, 32'h0, value, slverr, done, seen);
    if (value != 32'h1234_5678 || slverr) fail($sformatf("constant 0.0.0 at 2000 reads %h", value));
    apb_access(0, 14'h3FFE, 32'h0, value, slverr, done, seen);
    if (value != 32'h8765_4321 || slverr) fail($sformatf("constant 3.127.3 at 3FFE reads %h", value));
    for (int v = 0; v < 4; v++) begin
      for (int c = 0; c < 4; c++) begin
        constant_write(v, 9, c, 32'(v * 16 + c) ^ random_word(), written);
      end
    end

    // The same constants through the read path
    probe_wave(wave);
    if (wave >= 0) constants_read_back(wave, 9, 9);

    // One bubble for a constant write while reads keep only the view's other macro busy. A 64-bit word
    // holds x with y and z with w, so reads of x leave the word of z and w free, and reads of w that of x and y.
    if (wave >= 0) begin
      for (int k = 0; k < 8; k++) begin
        int comp;
        int low_before;
        int low;
        comp = k < 4 ? 2 + k % 2 : k % 2;
        hammer_kind = 1;
        hammer_attr = 9;
        hammer_comp = k < 4 ? 0 : 3;
        hammer_views = 8'b11_10_01_00;
        hammer_wave = wave;
        wait_cycles(8);
        low_before = rdreq_low_cycles;
        constant_write(k % 4, 20 + k, comp, random_word(), written);
        wait_cycles(4);
        low = rdreq_low_cycles - low_before;
        hammer_wave = -1;
        $display("[%0d] constant write %0d.%0d.%0d against reads of component %0d: rdreq_ready low in %0d cycles",
                 cycle, k % 4, 20 + k, comp, hammer_comp, low);
        if (low != 1) fail($sformatf("constant write to component %0d took %0d read bubbles while reads hit component %0d, expected 1",
                                     comp, low, hammer_comp));
        wait_cycles(10);
      end
      hammer_kind = 0;
      hammer_comp = 0;
      hammer_views = 8'h00;

      // The wave map and the written constants after the accesses
      foreach (cluster_order[i]) begin
        if (cluster_live[cluster_order[i]]) read_wave(cluster_order[i]);
      end
      constants_read_back(wave, 20, 27);
    end

    // Each error flag on its own, read back and cleared one at a time
    begin
      read_request_t request;
      int free_id;
      int late [$];
      int late_wave;
      grant(1, late);
      setup_push(late[0], 0, 1, random_planes());
      wait_ports_empty(50);
      wait_cycles(20);
      quad_queue[0].push_back(quad_beat(8'(late[0] + 1), 0, random_coverage(), 0));
      wait_cycles(30);
      error_read_check();
      setup_push(late[0], 1, 1, random_planes());
      wait_cycles(30);
      error_read_check();
      free_id = (wave + 1) % 64;
      request.wave = free_id;
      request.kind = 1;
      request.index = 9;
      request.comp = 0;
      request.group = 0;
      request.views = 8'h00;
      read_queue.push_back(request);
      wait_cycles(30);
      error_read_check();
      retire_queue.push_back(free_id);
      wait_cycles(30);
      error_read_check();
      first_new = launch_count;
      quads_push(0, late[0], 1, 1, 4'h2);
      quad_queue[1].push_back(quad_beat(late[0], 1, random_coverage(), 1) | 64'h8000_0000_0000_0000);
      wait_launches(first_new + 1, 100);
      late_wave = launched[first_new];
      error_read_check();
      request.wave = late_wave;
      request.views = 8'b00_00_00_00;
      request.group = 0;
      read_queue.push_back(request);
      request.group = 1;
      request.views = 8'b01_01_01_01;
      read_queue.push_back(request);
      wait_cycles(30);
      error_read_check();
      for (int b = 0; b < 6; b++) begin
        error_clear(6'(1 << b));
        error_read_check();
      end
    end

    // Counters clear on a write
    settle(500);
    counters_check();
    register_write(ADDR_QUADS, 32'h1);
    register_write(ADDR_WAVES, 32'h1);
    register_write(ADDR_EVICTIONS, 32'h1);
    register_write(ADDR_READS, 32'h1);
    model.quads_placed = 0;
    model.waves_launched = 0;
    model.evictions = 0;
    model.reads_taken = 0;
    counters_check();
    grant(1, slots);
    setup_push(slots[0], 2, 1, random_planes());
    first_new = launch_count;
    quads_push(0, slots[0], 11, 1, 4'h9);
    quads_push(1, slots[0], 12, 1, 4'h9);
    wait_launches(first_new + 2, 200);
    settle(500);
    counters_check();
  endtask

  // Errors made in mid-traffic change nothing else
  task automatic run_errors();
    int sizes [$];
    read_request_t request;
    sizes = {15, 17, 8, 33, 3};
    auto_reads = 1;
    auto_retire = 1;
    extra_reads = 1;
    read_target_min = 2;
    read_target_span = 3;
    constant_range = 4;
    start_generator(6, sizes, 8);
    wait_cycles(300);
    for (int round = 0; round < 4; round++) begin
      int idle [$];
      // Hold launches so that a free ID stays free while it is named
      control_write(32'h1);
      for (int w = 0; w < 64; w++) begin
        if (!model.wave_held(w)) idle.push_back(w);
      end
      shuffle(idle);
      for (int k = 0; k < 4 && k < idle.size(); k++) begin
        request.wave = idle[k];
        request.kind = k % 2;
        request.index = 1;
        request.comp = 2;
        request.group = 0;
        request.views = 8'hE4;
        read_queue.push_back(request);
        retire_queue.push_back(idle[(k + 4) % idle.size()]);
      end
      // Constant read naming a view that the wave lacks
      foreach (cluster_order[i]) begin
        int wave;
        wave = cluster_order[i];
        if (cluster_live[wave] && !cluster_retiring[wave] && model.wave_views[wave] != 4'hF) begin
          request.wave = wave;
          request.kind = 1;
          request.index = 0;
          request.comp = 1;
          request.group = 0;
          request.views = '0;
          for (int j = 0; j < 4; j++) begin
            int view;
            view = random_below(4);
            while (model.wave_views[wave][view]) view = (view + 1) % 4;
            request.views[2*j +: 2] = 2'(view);
          end
          read_queue.push_back(request);
          break;
        end
      end
      wait_cycles(40);
      control_write(32'h0);
      wait_cycles(100);
      error_read_check();
      error_clear(6'h38);
      error_read_check();
      wait_cycles(100);
    end
    drain(3000);
  endtask

  // Background view-constant writes
  initial begin
    forever begin
      wait (apb_background);
      constant_writer();
    end
  end

  // apb_rst_n at an offset from the edge that takes the write under way
  bit strike_armed;
  real strike_offset;

  initial begin
    strike_armed = 0;
    forever begin
      wait (strike_armed);
      if (strike_offset < -20.0) begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        #1.0;
      end else begin
        // pready is a register, so look just after an edge
        while (1) begin
          @(posedge apb_clk);
          #0.5;
          if (apb_psel && apb_penable && apb_pready) break;
        end
        #(apb_period_ns - 0.5 + strike_offset);
      end
      apb_rst_n = 0;
      strike_armed = 0;
    end
  end

  // Watchdog
  int limit_cycles;

  initial begin
    limit_cycles = 60000;
    wait (model != null);
    while (cycle < limit_cycles && total_failures() < 40) @(edge_done);
    if (cycle >= limit_cycles) fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, limit_cycles));
    else fail("too many failures, run stopped");
    finish_run();
  end

  task automatic finish_run();
    $display("[%0d] run %s done: %0d quads, %0d waves, %0d reads, %0d slot reuses, %0d quads placed across ports out of arrival order, %0d core resets, %0d APB accesses",
             cycle, test_name, check_transfers[0] + check_transfers[1], launch_count, check_transfers[5],
             model.reuses, model.reorders, core_resets, apb_accesses);
    if (total_failures() == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d failures in run %s", total_failures(), test_name);
      $error("BENCH FAIL");
      $finish;
    end
  endtask

  // Random traffic with every sender and receiver pausing at random
  task automatic run_mixed();
    int sizes [$];
    bit written;
    sizes = {0, 1, 2, 3, 7, 15, 16, 17, 23, 32, 33, 40};
    auto_reads = 1;
    auto_retire = 1;
    extra_reads = 1;
    read_target_min = 1;
    read_target_span = 5;
    constant_range = 6;
    throttle = 15 + random_below(20);
    wave_ready_pattern = 3 + random_below(4);
    begin
      int lane_count;
      lane_count = 3 + random_below(contexts + 1);
      start_generator(lane_count, sizes, 4 + random_below(8));
    end
    apb_background = 1;
    for (int phase = 0; phase < 3; phase++) begin
      wait_cycles(900);
      error_read_check();
    end
    apb_background = 0;
    throttle = 0;
    wave_ready_pattern = 0;
    drain(4000);
    $display("[%0d] mixed traffic: %0d primitives, %0d waves, %0d evictions", cycle, primitives_started, launch_count, model.evictions);
  endtask

  //--------------------------------------------------------------------
  // Main sequence

  initial begin
    logic [31:0] id_value;

    failures = 0;
    cycle = 0;
    seed = 1;
    for (int i = 0; i < 4; i++) random_state[i] = 32'h9E37_79B9 + 32'(i) * 32'h6A09_E667;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < 4; i++) begin
      random_state[i] = random_state[i] ^ (32'(seed) * 32'h0100_0193);
      if (random_state[i] == 0) random_state[i] = 1;
    end
    trace_from = -1;
    trace_to = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    trace_to = trace_from + 200;
    void'($value$plusargs("trace_to=%d", trace_to));
    rst_n = 0;
    apb_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    quad_valid[0] = 0;
    quad_valid[1] = 0;
    quad_data[0] = '0;
    quad_data[1] = '0;
    alloc_ready = 0;
    setup_valid = 0;
    setup_slot = '0;
    setup_attr = '0;
    setup_last = 0;
    setup_data = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    wave_ready = 1;
    wave_ready_wanted = 1;
    wave_ready_pattern = 0;
    rdreq_valid = 0;
    rdreq_wave = '0;
    rdreq_kind = 0;
    rdreq_index = '0;
    rdreq_comp = '0;
    rdreq_group = '0;
    rdreq_views = '0;
    retire_valid = 0;
    retire_wave = '0;
    quad_taken_edge[0] = -1;
    quad_taken_edge[1] = -1;
    setup_taken_edge = -1;
    alloc_taken_edge = -1;
    rdreq_taken_edge = -1;
    retire_taken_edge = -1;
    alloc_wanted = 0;
    in_reset = 1;
    release_cycle = 0;
    core_resets = 0;
    rst_n_falls = 0;
    auto_reads = 0;
    auto_retire = 0;
    extra_reads = 0;
    read_target_min = 2;
    read_target_span = 3;
    constant_range = 8;
    hammer_wave = -1;
    hammer_attr = 0;
    hammer_kind = 0;
    hammer_comp = 0;
    hammer_views = 8'h00;
    launch_count = 0;
    launch_edge = -1;
    lanes = 0;
    generating = 0;
    pool_mode = 0;
    pool_target = 0;
    primitives_started = 0;
    throttle = 0;
    measure_start = -1;
    measure_end = -1;
    measured_quads = 0;
    measured_reads = 0;
    measured_bubbles = 0;
    measured_setups = 0;
    rdreq_low_run = 0;
    rdreq_low_cycles = 0;
    launch_hold_active = 0;
    alloc_hold_active = 0;
    apb_busy = 0;
    apb_background = 0;
    apb_accesses = 0;
    apb_resets = 0;
    wave_beat = 0;
    wave_offered = 0;
    rdreq_first = -1;
    alloc_waiting = 0;
    alloc_waiting_slot = 0;
    wave_image = '0;
    rdret_last = '0;
    for (int w = 0; w < 64; w++) begin
      cluster_live[w] = 0;
      cluster_retiring[w] = 0;
      cluster_keep[w] = 0;
      cluster_reads[w] = 0;
      cluster_target[w] = 0;
      cluster_outstanding[w] = 0;
    end
    for (int l = 0; l < 32; l++) begin
      lane_slot[l] = -1;
      lane_quads[l] = 0;
      lane_emitted[l] = 0;
      lane_views[l] = 4'h1;
    end
    // Both resets, then the ID register
    model = new(12);
    repeat (6) @(posedge clk);
    $display("[%0d] run %s, seed %0d, clk period %0.3f ns", cycle, test_name, seed, period_ns);
    #(period_ns * 0.3);
    apb_rst_n = 1;
    rst_n = 1;
    wait_cycles(8);
    repeat (3) @(posedge apb_clk);
    register_read(ADDR_ID, id_value);
    contexts = id_value[7:0];
    queue_depth = id_value[15:8];
    model.contexts = contexts;
    $display("[%0d] ID reads %h: %0d contexts, launch queue depth %0d", cycle, id_value, contexts, queue_depth);
    if (id_value[23:16] != 8'h57) fail($sformatf("ID[23:16] reads %h, expected 57", id_value[23:16]));
    if (contexts < 4 || contexts > 16) fail($sformatf("CONTEXTS reads %0d, outside 4 to 16", contexts));
    if (queue_depth == 0) fail("launch queue depth reads 0");
    status_check(256, 0, 0, 0);

    case (test_name)
      "workload": run_workload();
      "ends": run_ends();
      "count": run_count();
      "planes": run_planes();
      "readpath": run_readpath();
      "evict": run_evict();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "registers": run_registers();
      "errors": run_errors();
      "mixed": run_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name != "workload") leak_check();
    finish_run();
  end

endmodule
