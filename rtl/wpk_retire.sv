// Wave retire

module wpk_retire (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        gate_n,

  input  logic        retire_valid,
  output logic        retire_ready,
  input  logic [5:0]  retire_wave,

  output logic        id_available,
  output logic [5:0]  id_next,
  input  logic        id_take,
  input  logic [5:0]  id_take_wave,
  input  logic        copy_write,
  input  logic [5:0]  copy_id,
  input  logic [7:0]  copy_slot,
  input  logic        wave_done,
  input  logic [5:0]  wave_done_id,

  output logic        slot_release,
  output logic [7:0]  slot_release_slot,
  output logic [63:0] wave_in_flight,
  output logic [6:0]  status_waves_held,
  output logic        error_retire_wave
);

  // Wave number to one-hot
  function automatic logic [63:0] decode(input logic [5:0] wave);
    logic [63:0] onehot;
    onehot = '0;
    onehot[wave] = 1'b1;
    return onehot;
  endfunction

  logic        ready_q;
  logic [63:0] in_flight_q;
  logic [63:0] free_q;
  logic [7:0]  slot_q [64];
  logic        stage_valid_q;
  logic        stage_hit_q;
  logic [5:0]  stage_wave_q;

  assign retire_ready = ready_q & gate_n;
  assign wave_in_flight = in_flight_q;

  // Clear the in-flight bit and free the ID at the retire itself
  logic        accept;
  logic [63:0] accept_vec;
  logic [63:0] take_vec;
  logic [63:0] done_vec;

  assign accept = retire_valid & retire_ready;
  assign accept_vec = accept ? decode(retire_wave) : '0;
  assign take_vec = id_take ? decode(id_take_wave) : '0;
  assign done_vec = wave_done ? decode(wave_done_id) : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      in_flight_q <= '0;
      free_q <= '1;
      stage_valid_q <= 1'b0;
      stage_hit_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      in_flight_q <= (in_flight_q & ~accept_vec) | done_vec;
      free_q <= (free_q & ~take_vec) | (accept_vec & in_flight_q);
      stage_valid_q <= accept;
      stage_hit_q <= in_flight_q[retire_wave];
    end
  end

  always_ff @(posedge clk) begin
    stage_wave_q <= retire_wave;
  end

  // Look the slot up in the register copy, and drop its reference a cycle later
  logic       release_q;
  logic [7:0] release_slot_q;

  always_ff @(posedge clk) begin
    if (copy_write) begin
      slot_q[copy_id] <= copy_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= stage_valid_q & stage_hit_q;
    end
  end

  always_ff @(posedge clk) begin
    release_slot_q <= slot_q[stage_wave_q];
  end

  assign slot_release = release_q;
  assign slot_release_slot = release_slot_q;
  assign error_retire_wave = stage_valid_q & ~stage_hit_q;

  // Give out the lowest free ID
  always_comb begin
    id_next = '0;
    for (int w = 63; w >= 0; w--) begin
      if (free_q[w]) begin
        id_next = 6'(w);
      end
    end
  end

  assign id_available = |free_q;

  // Count the IDs in use in two registered steps
  logic [3:0] group_held [8];
  logic [3:0] group_held_q [8];
  logic [6:0] held;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_held[g] = '0;
      for (int w = 0; w < 8; w++) begin
        group_held[g] = group_held[g] + {3'd0, ~free_q[8*g+w]};
      end
    end
  end

  always_comb begin
    held = '0;
    for (int g = 0; g < 8; g++) begin
      held = held + {3'd0, group_held_q[g]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int g = 0; g < 8; g++) begin
        group_held_q[g] <= '0;
      end
      status_waves_held <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        group_held_q[g] <= group_held[g];
      end
      status_waves_held <= held;
    end
  end

endmodule
