// Setup write path

module wpk_setup_write (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               gate_n,
  input  logic               scan_en,

  input  logic               setup_valid,
  output logic               setup_ready,
  input  logic [7:0]         setup_slot,
  input  logic [2:0]         setup_attr,
  input  logic               setup_last,
  input  logic [383:0]       setup_data,

  input  logic               grant_valid,
  input  logic [7:0]         grant_slot,
  input  logic [255:0]       slot_granted,
  output logic               written_valid,
  output logic [7:0]         written_slot,

  output logic [7:0]         bank_load,
  output logic [7:0]         west_slot,
  output logic [383:0]       west_data,
  output logic [7:0]         east_slot,
  output logic [383:0]       east_data,
  input  logic [7:0]         bank_written,

  output logic               error_setup_slot
);

  // Pin register
  logic               pin_valid;
  logic [7:0]         pin_slot;
  logic [2:0]         pin_attr;
  logic               pin_last;
  logic [383:0]       pin_data;
  logic               pin_go;
  logic               ready;
  logic               pin_clk;

  // West station feeds banks 0 to 3 and the east station
  logic               west_valid;
  logic [2:0]         west_attr;
  logic               west_bad;
  logic               west_clk;

  // East station feeds banks 4 to 7
  logic               east_valid;
  logic [1:0]         east_attr;
  logic               east_clk;

  // Credits, one beat per bank between the pin register and the macro
  logic [7:0]         busy;
  logic [7:0][7:0]    busy_slot;
  logic [7:0]         busy_last;
  logic [7:0]         written_pending;
  logic [7:0]         release_write;
  logic [7:0]         release_bad;
  logic [255:0]       last_seen;

  logic               accept;
  logic               depart;
  logic               pin_valid_next;
  logic [7:0]         take;
  logic [7:0]         clear;
  logic [7:0]         emit;
  logic [7:0]         busy_next;
  logic [7:0][7:0]    busy_slot_next;
  logic               conflict_taken;
  logic               conflict_held;
  logic               go_taken;
  logic               go_held;
  logic               go_next;
  logic               ready_next;
  logic               grant_delayed;
  logic [7:0]         grant_slot_delayed;
  logic               pin_bad;

  assign accept = setup_valid & ready;
  assign depart = pin_valid & pin_go;
  assign setup_ready = ready & gate_n;

  // Capture the beat at the pins
  wpk_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_slot <= setup_slot;
    pin_attr <= setup_attr;
    pin_last <= setup_last;
    pin_data <= setup_data;
  end

  assign pin_valid_next = accept | (pin_valid & ~depart);

  // Pick the lowest bank whose last beat waits for its event
  always_comb begin
    emit = '0;
    for (int b = 7; b >= 0; b--) begin
      if (written_pending[b])
        emit = 8'(1) << b;
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      take[b] = depart & (pin_attr == 3'(b));
      clear[b] = release_bad[b] | (release_write[b] & ~busy_last[b]) | emit[b];
      busy_next[b] = (busy[b] & ~clear[b]) | take[b];
      busy_slot_next[b] = take[b] ? pin_slot : busy_slot[b];
    end
  end

  // Hold a last beat while any buffer still holds a beat of its slot
  always_comb begin
    conflict_taken = 1'b0;
    conflict_held = 1'b0;
    for (int b = 0; b < 8; b++) begin
      if (busy_next[b] && busy_slot_next[b] == setup_slot)
        conflict_taken = 1'b1;
      if (busy_next[b] && busy_slot_next[b] == pin_slot)
        conflict_held = 1'b1;
    end
  end

  // Decide next cycle's departure for the beat at the pins and for the held
  // one apart, and choose late, so that the pins see only a short path
  assign go_taken = ~busy_next[setup_attr] & ~(setup_last & conflict_taken);
  assign go_held = ~busy_next[pin_attr] & ~(pin_last & conflict_held);
  assign go_next = accept ? go_taken : pin_valid & ~depart & go_held;
  assign ready_next = accept ? go_taken : ~(pin_valid & ~depart) | go_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
      pin_go <= 1'b0;
      ready <= 1'b0;
      busy <= '0;
      busy_last <= '0;
      written_pending <= '0;
      release_write <= '0;
      release_bad <= '0;
      written_valid <= 1'b0;
    end else begin
      pin_valid <= pin_valid_next;
      pin_go <= go_next;
      ready <= ready_next;
      busy <= busy_next;
      for (int b = 0; b < 8; b++) begin
        if (take[b])
          busy_last[b] <= pin_last;
      end
      written_pending <= (written_pending & ~emit) | (release_write & busy_last);
      release_write <= bank_written;
      release_bad <= {8{west_valid & west_bad}} & (8'(1) << west_attr);
      written_valid <= |emit;
    end
  end

  always_ff @(posedge clk) begin
    busy_slot <= busy_slot_next;
  end

  // Name the slot of the emitted event
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (emit[b])
        written_slot <= busy_slot[b];
    end
  end

  // Mark slots whose last beat has left, and clear them a cycle after the
  // grant, since grant_valid follows alloc_ready within the cycle. A beat
  // that leaves in that cycle belongs to the new owner, so its mark wins and
  // the old mark is masked.
  always_ff @(posedge clk) begin
    if (!reset_n)
      grant_delayed <= 1'b0;
    else
      grant_delayed <= grant_valid;
    grant_slot_delayed <= grant_slot;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_seen <= '0;
    end else begin
      for (int s = 0; s < 256; s++) begin
        if (depart && pin_last && pin_slot == 8'(s))
          last_seen[s] <= 1'b1;
        else if (grant_delayed && grant_slot_delayed == 8'(s))
          last_seen[s] <= 1'b0;
      end
    end
  end

  assign pin_bad = ~slot_granted[pin_slot] | (last_seen[pin_slot] & ~(grant_delayed & (grant_slot_delayed == pin_slot)));

  // West station
  wpk_clock_gate u_west_gate (
    .clk       (clk),
    .enable    (depart),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_slot <= pin_slot;
    west_attr <= pin_attr;
    west_bad <= pin_bad;
    west_data <= pin_data;
  end

  // East station
  wpk_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (west_valid & ~west_bad & west_attr[2]),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_slot <= west_slot;
    east_attr <= west_attr[1:0];
    east_data <= west_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
      error_setup_slot <= 1'b0;
    end else begin
      west_valid <= depart;
      east_valid <= west_valid & ~west_bad & west_attr[2];
      error_setup_slot <= west_valid & west_bad;
    end
  end

  // Load the bank buffers from the nearer station
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_load[b] = west_valid & ~west_bad & (west_attr == 3'(b));
      bank_load[b + 4] = east_valid & (east_attr == 2'(b));
    end
  end

endmodule
