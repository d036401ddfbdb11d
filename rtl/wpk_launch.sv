// Wave launch

module wpk_launch (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         gate_n,
  input  logic         scan_en,

  output logic         queue_pop,
  output logic         queue_head_beat,
  input  logic [255:0] queue_head_data,
  output logic         queue_next_select,
  input  logic         queue_next_present,
  input  logic [7:0]   queue_next_slot,
  input  logic [15:0]  queue_next_mask,
  input  logic [3:0]   queue_next_views,
  input  logic [255:0] queue_next_data,

  input  logic         planes_written,
  input  logic         id_available,
  input  logic [5:0]   id_next,
  output logic         id_take,

  output logic         map_write_request,
  output logic [5:0]   map_write_wave,
  output logic [27:0]  map_write_entry,
  input  logic         map_write_grant,
  output logic         map_written,

  output logic         wave_valid,
  input  logic         wave_ready,
  output logic [255:0] wave_data,
  output logic         wave_first,
  output logic         wave_last,

  input  logic         launch_hold,
  output logic         wave_done,
  output logic [5:0]   wave_done_id,
  output logic         count_wave
);

  logic         sending_q;
  logic         wave_valid_q;
  logic [1:0]   beat_q;
  logic [5:0]   sending_id_q;
  logic         request_q;
  logic [5:0]   request_id_q;
  logic [27:0]  request_entry_q;
  logic         pending_q;
  logic [5:0]   pending_id_q;
  logic [255:0] wave_data_q;
  logic         wave_first_q;
  logic         wave_last_q;

  assign wave_valid = wave_valid_q & gate_n;
  assign wave_data = wave_data_q;
  assign wave_first = wave_first_q;
  assign wave_last = wave_last_q;
  assign map_write_request = request_q;
  assign map_write_wave = request_id_q;
  assign map_write_entry = request_entry_q;

  // The wave behind the one being sent is the next to prepare and start
  logic transfer;
  logic last_transfer;
  logic prepare;
  logic start;
  logic next_beat;

  assign transfer = wave_valid & wave_ready;
  assign last_transfer = transfer & (beat_q == 2'd2);
  assign next_beat = transfer & (beat_q != 2'd2);
  assign queue_next_select = sending_q;
  assign queue_head_beat = beat_q[0];
  assign queue_pop = last_transfer;
  assign prepare = ~request_q & ~pending_q & queue_next_present & planes_written & id_available & ~launch_hold;
  assign start = pending_q & ~launch_hold & (~sending_q | last_transfer);
  assign map_written = request_q & map_write_grant;

  // Take an ID and ask for the wave-map write. The ID leaves the free set
  // a cycle later, while the request itself keeps the next prepare off.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
      pending_q <= 1'b0;
      id_take <= 1'b0;
    end else begin
      id_take <= prepare;
      if (prepare) begin
        request_q <= 1'b1;
      end else if (map_write_grant) begin
        request_q <= 1'b0;
      end
      if (map_written) begin
        pending_q <= 1'b1;
      end else if (start) begin
        pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      request_id_q <= id_next;
      request_entry_q <= {queue_next_views, queue_next_mask, queue_next_slot};
    end
    if (map_written) begin
      pending_id_q <= request_id_q;
    end
  end

  // Send three beats. The output valid has its own copy of the sending
  // register, kept off the queue's read selects to meet the port budget.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sending_q <= 1'b0;
      wave_valid_q <= 1'b0;
      beat_q <= '0;
      wave_first_q <= 1'b0;
      wave_last_q <= 1'b0;
    end else if (start) begin
      sending_q <= 1'b1;
      wave_valid_q <= 1'b1;
      beat_q <= 2'd0;
      wave_first_q <= 1'b1;
      wave_last_q <= 1'b0;
    end else if (last_transfer) begin
      sending_q <= 1'b0;
      wave_valid_q <= 1'b0;
      wave_first_q <= 1'b0;
      wave_last_q <= 1'b0;
    end else if (next_beat) begin
      beat_q <= beat_q + 2'd1;
      wave_first_q <= 1'b0;
      wave_last_q <= beat_q == 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sending_id_q <= pending_id_q;
    end
  end

  logic data_clk;

  // Open the gate from registered state alone
  // The beat advance depends on wave_ready, which arrives 490 ps into the cycle, and the gate's enable
  // must settle a setup time before a clock edge that runs ahead of the registers. The advance selects
  // the register's input instead.
  wpk_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (pending_q | sending_q),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (next_beat) begin
      wave_data_q <= queue_head_data;
    end else if (start) begin
      wave_data_q <= queue_next_data | {250'd0, pending_id_q};
    end
  end

  // Report the wave in flight
  assign wave_done = last_transfer;
  assign wave_done_id = sending_id_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_wave <= 1'b0;
    end else begin
      count_wave <= last_transfer;
    end
  end

endmodule
