// Read path

module wpk_read_path (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             gate_n,
  input  logic             scan_en,

  input  logic             rdreq_valid,
  output logic             rdreq_ready,
  input  logic [5:0]       rdreq_wave,
  input  logic             rdreq_kind,
  input  logic [6:0]       rdreq_index,
  input  logic [1:0]       rdreq_comp,
  input  logic [1:0]       rdreq_group,
  input  logic [7:0]       rdreq_views,

  output logic             rdret_valid,
  output logic [511:0]     rdret_data,
  output logic [5:0]       rdret_wave,
  output logic             rdret_kind,
  output logic [1:0]       rdret_group,
  output logic             rdret_error,

  input  logic [63:0]      wave_in_flight,
  output logic             map_read_enable,
  input  logic [27:0]      map_entry,
  input  logic             map_write_request,
  output logic             map_write_grant,

  input  logic [7:0]       bank_starved,
  output logic [7:0]       bank_read,
  output logic [7:0]       bank_slot,
  input  logic             west_valid,
  input  logic [383:0]     west_data,
  input  logic             east_valid,
  input  logic [383:0]     east_data,

  input  logic             constant_request,
  output logic             constant_grant,
  output logic [3:0]       constant_views,
  output logic [6:0]       constant_index,
  output logic [1:0]       constant_comp,
  input  logic [3:0][31:0] constant_values,

  output logic             count_read,
  output logic             error_read_wave,
  output logic             error_read_view
);

  // Bubble scheduler
  logic             ready;
  logic             bubble;
  logic [1:0]       bubble_history;
  logic             starve_request;
  logic             bubble_next;
  logic             accept;

  // Request, cycle 1
  logic             request_valid;
  logic [5:0]       request_wave;
  logic             request_kind;
  logic [6:0]       request_index;
  logic [1:0]       request_comp;
  logic [1:0]       request_group;
  logic [7:0]       request_views;
  logic [63:0]      in_flight;
  logic             request_in_flight;

  // Lookup, cycle 2
  logic             lookup_valid;
  logic [5:0]       lookup_wave;
  logic             lookup_kind;
  logic [1:0]       lookup_group;
  logic [1:0]       lookup_comp;
  logic [7:0]       lookup_views;
  logic             lookup_missing;
  logic             lookup_constant;
  logic [3:0]       lookup_held;
  logic [3:0]       lookup_view_mask;

  // Constant read, cycles 3 to 5
  logic             access_valid;
  logic [5:0]       access_wave;
  logic             access_kind;
  logic [1:0]       access_group;
  logic             access_error;
  logic             access_constant;
  logic [3:0]       access_lanes;
  logic [7:0]       access_views;
  logic             select_valid;
  logic [5:0]       select_wave;
  logic             select_kind;
  logic [1:0]       select_group;
  logic             select_error;
  logic             select_constant;
  logic [3:0]       select_lanes;
  logic [7:0]       select_views;
  logic             merge_valid;
  logic [5:0]       merge_wave;
  logic             merge_kind;
  logic [1:0]       merge_group;
  logic             merge_error;
  logic             merge_constant;
  logic [3:0][31:0] merge_lanes;
  logic             lanes_clk;
  logic             return_valid;
  logic             return_clk;

  logic [3:0]       quad_known;
  logic [3:0]       views_used;
  logic             view_error;
  logic [3:0][31:0] lane_values;
  logic [511:0]     return_next;

  // Take a bubble for a map write, an APB constant access or a starved
  // setup write. One bubble frees the map in its own cycle and every macro
  // two cycles later, so a starved write is served by any bubble of the last
  // three cycles and asks for none then.
  assign starve_request = (|bank_starved) & ~bubble_history[0] & ~bubble_history[1];
  assign bubble_next = ~bubble & (map_write_request | constant_request | starve_request);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      bubble <= 1'b0;
      bubble_history <= '0;
    end else begin
      ready <= ~bubble_next;
      bubble <= bubble_next;
      bubble_history <= {bubble_history[0], bubble};
    end
  end

  assign rdreq_ready = ready & gate_n;
  assign accept = rdreq_valid & ready;
  assign map_read_enable = accept;
  assign map_write_grant = bubble & map_write_request;
  assign constant_grant = bubble & constant_request;

  // Cycle 0: register the request
  always_ff @(posedge clk) begin
    if (!reset_n)
      request_valid <= 1'b0;
    else
      request_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_wave <= rdreq_wave;
      request_kind <= rdreq_kind;
      request_index <= rdreq_index;
      request_comp <= rdreq_comp;
      request_group <= rdreq_group;
      request_views <= rdreq_views;
    end
  end

  // Keep this cycle's in-flight set, so that a retire taken with the read
  // does not clear it before cycle 1 looks the wave up
  always_ff @(posedge clk) begin
    in_flight <= wave_in_flight;
  end

  assign request_in_flight = in_flight[request_wave];

  assign count_read = request_valid;

  // Cycle 1: register the slot, bank select and the group's masks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      lookup_constant <= 1'b0;
      bank_read <= '0;
    end else begin
      lookup_valid <= request_valid;
      lookup_constant <= request_valid & request_in_flight & request_kind;
      bank_read <= {8{request_valid & request_in_flight & ~request_kind}} & (8'(1) << request_index[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      bank_slot <= map_entry[7:0];
      lookup_wave <= request_wave;
      lookup_kind <= request_kind;
      lookup_group <= request_group;
      lookup_comp <= request_comp;
      lookup_views <= request_views;
      lookup_missing <= ~request_in_flight;
      lookup_held <= map_entry[8 + 4 * request_group +: 4];
      lookup_view_mask <= map_entry[27:24];
      constant_index <= request_index;
    end
  end

  // Cycle 2: find the views in use and the quads whose view the wave lacks
  always_comb begin
    views_used = '0;
    for (int j = 0; j < 4; j++) begin
      quad_known[j] = lookup_view_mask[lookup_views[2*j +: 2]];
      if (lookup_held[j] && quad_known[j])
        views_used[lookup_views[2*j +: 2]] = 1'b1;
    end
  end

  assign view_error = lookup_constant & (|(lookup_held & ~quad_known));
  assign constant_views = {4{lookup_constant}} & views_used;
  assign constant_comp = lookup_comp;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
      access_constant <= 1'b0;
      error_read_wave <= 1'b0;
      error_read_view <= 1'b0;
    end else begin
      access_valid <= lookup_valid;
      access_constant <= lookup_constant;
      error_read_wave <= lookup_valid & lookup_missing;
      error_read_view <= view_error;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      access_wave <= lookup_wave;
      access_kind <= lookup_kind;
      access_group <= lookup_group;
      access_error <= lookup_missing | view_error;
      access_lanes <= lookup_held & quad_known;
      access_views <= lookup_views;
    end
  end

  // Cycle 3: the constant macros give their component
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
      select_constant <= 1'b0;
    end else begin
      select_valid <= access_valid;
      select_constant <= access_constant;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      select_wave <= access_wave;
      select_kind <= access_kind;
      select_group <= access_group;
      select_error <= access_error;
      select_lanes <= access_lanes;
      select_views <= access_views;
    end
  end

  // Cycle 4: give each quad the constant of its view
  always_comb begin
    for (int j = 0; j < 4; j++)
      lane_values[j] = select_lanes[j] ? constant_values[select_views[2*j +: 2]] : 32'd0;
  end

  wpk_clock_gate u_lanes_gate (
    .clk       (clk),
    .enable    (select_constant),
    .scan_en   (scan_en),
    .gated_clk (lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    merge_lanes <= lane_values;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
      merge_constant <= 1'b0;
    end else begin
      merge_valid <= select_valid;
      merge_constant <= select_constant;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      merge_wave <= select_wave;
      merge_kind <= select_kind;
      merge_group <= select_group;
      merge_error <= select_error;
    end
  end

  // Cycle 5: merge the stations and the constant lanes into the return register
  always_comb begin
    return_next = {128'd0, (west_data & {384{west_valid}}) | (east_data & {384{east_valid}})};
    for (int j = 0; j < 4; j++) begin
      for (int p = 0; p < 4; p++)
        return_next[128*j + 32*p +: 32] = return_next[128*j + 32*p +: 32] | (merge_lanes[j] & {32{merge_constant}});
    end
  end

  wpk_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (merge_valid),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    rdret_data <= return_next;
    rdret_wave <= merge_wave;
    rdret_kind <= merge_kind;
    rdret_group <= merge_group;
    rdret_error <= merge_error;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      return_valid <= 1'b0;
    else
      return_valid <= merge_valid;
  end

  assign rdret_valid = return_valid & gate_n;

endmodule
