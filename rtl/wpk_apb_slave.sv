// APB slave

module wpk_apb_slave (
  input  logic        apb_clk,
  input  logic        reset_n,
  input  logic        gate_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_reset_n,
  output logic        core_request,
  output logic [11:0] core_address,
  output logic        core_write,
  output logic [31:0] core_wdata,
  input  logic        core_acknowledge,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   acknowledge;
  logic   core_up;
  logic   mapped;
  logic   ready;
  logic   unused_inputs;

  // Bring the acknowledge and the core's reset into apb_clk
  wpk_sync u_acknowledge_sync (
    .clk (apb_clk),
    .d   (core_acknowledge),
    .q   (acknowledge)
  );

  wpk_sync u_core_up_sync (
    .clk (apb_clk),
    .d   (core_reset_n),
    .q   (core_up)
  );

  // Start on apb_psel alone, and ignore the byte offset
  assign unused_inputs = ^{apb_penable, apb_paddr[1:0]};

  // Map the registers at 0x000 to 0x01C and the constants from 0x2000
  assign mapped = apb_paddr[13] | (apb_paddr[12:5] == '0);

  // Start at the setup phase, or at the access phase right after a reset
  always_ff @(posedge apb_clk) begin
    if (!reset_n) begin
      state <= IDLE;
      core_request <= 1'b0;
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      ready <= 1'b0;
      case (state)
        IDLE: begin
          if (apb_psel) begin
            if (!mapped || !core_up) begin
              state <= DONE;
              ready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= '0;
            end else begin
              state <= START;
            end
          end
        end
        START: begin
          if (!core_up) begin
            state <= DONE;
            ready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (!acknowledge) begin
            state <= WAIT;
            core_request <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge) begin
            state <= DONE;
            core_request <= 1'b0;
            ready <= 1'b1;
            apb_pslverr <= core_error;
            apb_prdata <= core_rdata;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the access for the core while the request is up
  always_ff @(posedge apb_clk) begin
    if (state == IDLE && apb_psel) begin
      core_address <= apb_paddr[13:2];
      core_write <= apb_pwrite;
      core_wdata <= apb_pwdata;
    end
  end

  assign apb_pready = ready & gate_n;

endmodule
