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

  assign map_write_request = request_q;
  assign map_write_wave = request_id_q;
  assign map_write_entry = request_entry_q;

  // The wave behind the one being sent is the next to prepare and start.
  // A beat moves on into the port slice whenever its skid register is empty.
  logic beat_ready;
  logic transfer;
  logic last_transfer;
  logic prepare;
  logic start;
  logic next_beat;

  assign transfer = wave_valid_q & beat_ready;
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

  // Send three beats into the port slice. The beat valid has its own copy of
  // the sending register, kept off the queue's read selects.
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

  // Port slice with a skid register. wave_ready arrives 490 ps into the cycle at the east edge, so it
  // reaches only these registers and the wave-done event; the beats behind them advance on the skid
  // register's state alone.
  logic         port_transfer;
  logic         out_free;
  logic         out_valid_q;
  logic         out_first_q;
  logic         out_last_q;
  logic [5:0]   out_id_q;
  logic [255:0] out_data_q;
  logic         skid_valid_q;
  logic         skid_first_q;
  logic         skid_last_q;
  logic [5:0]   skid_id_q;
  logic [255:0] skid_data_q;

  assign beat_ready = ~skid_valid_q;
  assign port_transfer = out_valid_q & gate_n & wave_ready;
  assign out_free = ~out_valid_q | port_transfer;
  assign wave_valid = out_valid_q & gate_n;
  assign wave_data = out_data_q;
  assign wave_first = out_first_q;
  assign wave_last = out_last_q;

  // Load the port registers from the skid register first, else from the beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
      out_first_q <= 1'b0;
      out_last_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= skid_valid_q | transfer;
      out_first_q <= skid_valid_q ? skid_first_q : wave_first_q;
      out_last_q <= skid_valid_q ? skid_last_q : wave_last_q;
      skid_valid_q <= 1'b0;
    end else if (transfer) begin
      skid_valid_q <= 1'b1;
    end
  end

  logic slice_clk;

  wpk_clock_gate u_slice_gate (
    .clk       (clk),
    .enable    (out_valid_q | skid_valid_q | wave_valid_q),
    .scan_en   (scan_en),
    .gated_clk (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    if (out_free) begin
      if (skid_valid_q) begin
        out_id_q <= skid_id_q;
        out_data_q <= skid_data_q;
      end else if (transfer) begin
        out_id_q <= sending_id_q;
        out_data_q <= wave_data_q;
      end
    end
    if (!out_free && transfer) begin
      skid_first_q <= wave_first_q;
      skid_last_q <= wave_last_q;
      skid_id_q <= sending_id_q;
      skid_data_q <= wave_data_q;
    end
  end

  // Report the wave in flight once its last beat is taken at the port
  assign wave_done = port_transfer & out_last_q;
  assign wave_done_id = out_id_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_wave <= 1'b0;
    end else begin
      count_wave <= wave_done;
    end
  end

endmodule
