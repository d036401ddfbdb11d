// Core registers

module wpk_core_regs #(
  parameter int CONTEXTS = 12
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        apb_request,
  input  logic [11:0] apb_address,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic        apb_acknowledge,
  output logic [31:0] apb_rdata,
  output logic        apb_error,

  output logic        constant_start,
  output logic        constant_write,
  output logic [1:0]  constant_view,
  output logic [6:0]  constant_index,
  output logic [1:0]  constant_comp,
  output logic [31:0] constant_wdata,
  input  logic        constant_done,
  input  logic [31:0] constant_rdata,

  output logic        launch_hold,
  output logic        alloc_hold,

  input  logic [8:0]  status_free_slots,
  input  logic [6:0]  status_waves_held,
  input  logic [4:0]  status_contexts_busy,
  input  logic [4:0]  status_queue_waves,

  input  logic [1:0]  count_quads,
  input  logic        count_wave,
  input  logic        count_eviction,
  input  logic        count_read,

  input  logic        error_quad_slot,
  input  logic        error_quad_format,
  input  logic        error_setup_slot,
  input  logic        error_read_wave,
  input  logic        error_read_view,
  input  logic        error_retire_wave
);

  localparam int QUEUE_DEPTH = (5 * CONTEXTS + 5) / 6;
  localparam logic [31:0] ID = {8'h00, 8'h57, 8'(QUEUE_DEPTH), 8'(CONTEXTS)};

  logic        request;
  logic        busy;
  logic        abandoned;
  logic        start;
  logic        complete;
  logic        register_access;
  logic [2:0]  register_index;
  logic [7:3]  register_write;
  logic [31:0] register_rdata;
  logic [31:0] status;
  logic [5:0]  error;
  logic [5:0]  error_events;
  logic [31:0] quads;
  logic [31:0] waves;
  logic [31:0] evictions;
  logic [31:0] reads;
  logic [8:0]  free_slots;
  logic [6:0]  waves_held;
  logic [4:0]  contexts_busy;
  logic [4:0]  queue_waves;
  logic [5:0]  error_inputs;

  // Bring the request level into clk
  wpk_sync u_request_sync (
    .clk (clk),
    .d   (apb_request),
    .q   (request)
  );

  // Serve a request once, then wait for it to drop
  assign start = request & ~apb_acknowledge & ~busy;
  assign register_access = ~apb_address[11];
  assign register_index = apb_address[2:0];

  always_comb begin
    for (int r = 3; r < 8; r++)
      register_write[r] = start & register_access & apb_write & (register_index == 3'(r));
  end

  // Raise the acknowledge when an access is done and drop it with the
  // request. Written as one expression so that a request still unknown at
  // the end of reset cannot hold it unknown.
  assign complete = (start & register_access) | (busy & constant_done & ~abandoned);

  always_ff @(posedge clk) begin
    if (!reset_n)
      apb_acknowledge <= request;
    else
      apb_acknowledge <= request & (apb_acknowledge | complete);
  end

  // Swallow a request that arrives during reset, and answer it with an error.
  // A reset keeps the read data of an answer whose acknowledge is up, because
  // the APB slave takes those bits unsynchronized once it sees the acknowledge.
  // A request dropped by an APB reset while the constant store works on it
  // is finished without an acknowledge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apb_error <= 1'b1;
      if (!apb_acknowledge)
        apb_rdata <= '0;
      busy <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      if (start && register_access) begin
        apb_error <= 1'b0;
        apb_rdata <= apb_write ? 32'd0 : register_rdata;
      end else if (busy && constant_done) begin
        apb_error <= 1'b0;
        apb_rdata <= apb_write ? 32'd0 : constant_rdata;
      end
      if (start && !register_access)
        busy <= 1'b1;
      else if (constant_done)
        busy <= 1'b0;
      if (start)
        abandoned <= 1'b0;
      else if (busy && !request)
        abandoned <= 1'b1;
    end
  end

  // Hand a constant access to the store
  assign constant_start = start & ~register_access;
  assign constant_write = apb_write;
  assign constant_view = apb_address[10:9];
  assign constant_index = apb_address[8:2];
  assign constant_comp = apb_address[1:0];
  assign constant_wdata = apb_wdata;

  // Register the status inputs
  always_ff @(posedge clk) begin
    free_slots <= status_free_slots;
    waves_held <= status_waves_held;
    contexts_busy <= status_contexts_busy;
    queue_waves <= status_queue_waves;
  end

  assign status = {
    (free_slots == 9'd256) & (waves_held == '0) & (contexts_busy == '0) & (queue_waves == '0),
    5'd0,
    queue_waves,
    contexts_busy,
    waves_held,
    free_slots
  };

  // Read mux
  always_comb begin
    case (register_index)
      3'd0: register_rdata = ID;
      3'd1: register_rdata = {30'd0, alloc_hold, launch_hold};
      3'd2: register_rdata = status;
      3'd3: register_rdata = {26'd0, error};
      3'd4: register_rdata = quads;
      3'd5: register_rdata = waves;
      3'd6: register_rdata = evictions;
      default: register_rdata = reads;
    endcase
  end

  // Control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      launch_hold <= 1'b0;
      alloc_hold <= 1'b0;
    end else if (start && register_access && apb_write && register_index == 3'd1) begin
      launch_hold <= apb_wdata[0];
      alloc_hold <= apb_wdata[1];
    end
  end

  // Error flags, set by events and cleared by writing 1
  assign error_inputs = {error_retire_wave, error_read_view, error_read_wave, error_setup_slot, error_quad_format, error_quad_slot};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_events <= '0;
      error <= '0;
    end else begin
      error_events <= error_inputs;
      if (register_write[3])
        error <= (error & ~apb_wdata[5:0]) | error_events;
      else
        error <= error | error_events;
    end
  end

  // Counters, cleared by any write; an event of the same cycle still counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quads <= '0;
      waves <= '0;
      evictions <= '0;
      reads <= '0;
    end else begin
      quads <= (register_write[4] ? 32'd0 : quads) + 32'(count_quads);
      waves <= (register_write[5] ? 32'd0 : waves) + 32'(count_wave);
      evictions <= (register_write[6] ? 32'd0 : evictions) + 32'(count_eviction);
      reads <= (register_write[7] ? 32'd0 : reads) + 32'(count_read);
    end
  end

endmodule
