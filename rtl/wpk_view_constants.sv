// View-constant store

module wpk_view_constants (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic [3:0]       read_views,
  input  logic [6:0]       read_index,
  input  logic [1:0]       read_comp,
  output logic [3:0][31:0] read_values,

  input  logic             access_start,
  input  logic             access_write,
  input  logic [1:0]       access_view,
  input  logic [6:0]       access_index,
  input  logic [1:0]       access_comp,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,

  output logic             bubble_request,
  input  logic             bubble_grant
);

  typedef enum logic [2:0] {
    IDLE,
    PREREAD,
    PREREAD_DATA,
    SLOT,
    READ_DATA
  } state_t;

  state_t           state;
  state_t           state_next;
  logic             op_write;
  logic [2:0]       op_macro;
  logic             op_half;
  logic [6:0]       op_index;
  logic [31:0]      op_wdata;
  logic [63:0]      merged;
  logic [3:0]       preread_wait;
  logic [1:0]       granted;
  logic             slot_now;
  logic             op_free;
  logic             op_enable;
  logic             need_slot;
  logic [7:0]       read_enable;
  logic [7:0][63:0] macro_data;
  logic [63:0]      op_word;
  logic             read_valid;
  logic [1:0]       read_comp_held;
  logic             values_clk;
  logic             merged_clk;
  logic             rdata_clk;

  // Macro 2v holds x and y of view v, macro 2v+1 holds z and w
  always_comb begin
    for (int m = 0; m < 8; m++)
      read_enable[m] = read_views[m / 2] & (read_comp[1] == m[0]);
  end

  // The macros have no write mask, so a 32-bit write merges into the word
  // read before it. That read takes any cycle in which the interpolator
  // leaves the macro alone or reads the same word; the write itself takes
  // the bubble slot. After eight cycles without such a cycle the read asks
  // for a bubble of its own.
  assign slot_now = granted[1];
  assign op_free = ~read_enable[op_macro] | (read_index == op_index);
  assign op_word = macro_data[op_macro];

  always_comb begin
    state_next = state;
    op_enable = 1'b0;
    case (state)
      IDLE: begin
        if (access_start)
          state_next = access_write ? PREREAD : SLOT;
      end
      PREREAD: begin
        op_enable = op_free;
        if (op_free)
          state_next = PREREAD_DATA;
      end
      PREREAD_DATA: begin
        state_next = SLOT;
      end
      SLOT: begin
        op_enable = slot_now;
        if (slot_now)
          state_next = op_write ? IDLE : READ_DATA;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign need_slot = (state_next == SLOT) | ((state_next == PREREAD) & preread_wait[3]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      preread_wait <= '0;
      granted <= '0;
      bubble_request <= 1'b0;
      access_done <= 1'b0;
    end else begin
      state <= state_next;
      if (state != PREREAD)
        preread_wait <= '0;
      else if (!preread_wait[3])
        preread_wait <= preread_wait + 4'd1;
      granted <= {granted[0], bubble_grant};
      bubble_request <= need_slot & ~bubble_grant & ~granted[0];
      access_done <= ((state == SLOT) & slot_now & op_write) | (state == READ_DATA);
    end
  end

  // Latch the access
  always_ff @(posedge clk) begin
    if (state == IDLE && access_start) begin
      op_write <= access_write;
      op_macro <= {access_view, access_comp[1]};
      op_half <= access_comp[0];
      op_index <= access_index;
      op_wdata <= access_wdata;
    end
  end

  // Merge the new component into the word
  wpk_clock_gate u_merged_gate (
    .clk       (clk),
    .enable    (state == PREREAD_DATA),
    .scan_en   (scan_en),
    .gated_clk (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged <= op_half ? {op_wdata, op_word[31:0]} : {op_word[63:32], op_wdata};
  end

  // Return the component of an APB read
  wpk_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (state == READ_DATA),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    access_rdata <= op_half ? op_word[63:32] : op_word[31:0];
  end

  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic own;

    assign own = op_enable & (op_macro == 3'(m));

    wpk_sram_128x64 u_sram (
      .clk        (clk),
      .enable     (read_enable[m] | own),
      .write      (own & (state == SLOT) & op_write),
      .address    (own ? op_index : read_index),
      .write_data (merged),
      .read_data  (macro_data[m])
    );
  end

  // Select the component of every view for the interpolator
  always_ff @(posedge clk) begin
    if (!reset_n)
      read_valid <= 1'b0;
    else
      read_valid <= |read_views;
  end

  always_ff @(posedge clk) begin
    read_comp_held <= read_comp;
  end

  wpk_clock_gate u_values_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (values_clk)
  );

  always_ff @(posedge values_clk) begin
    for (int v = 0; v < 4; v++) begin
      if (read_comp_held[0])
        read_values[v] <= macro_data[2*v + read_comp_held[1]][63:32];
      else
        read_values[v] <= macro_data[2*v + read_comp_held[1]][31:0];
    end
  end

endmodule
