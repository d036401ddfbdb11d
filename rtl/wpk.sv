// Laon-WPK wave packer

module wpk #(
  parameter int CONTEXTS = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         quad0_valid,
  output logic         quad0_ready,
  input  logic [63:0]  quad0_data,
  input  logic         quad1_valid,
  output logic         quad1_ready,
  input  logic [63:0]  quad1_data,

  output logic         alloc_valid,
  output logic [7:0]   alloc_slot,
  input  logic         alloc_ready,

  input  logic         setup_valid,
  output logic         setup_ready,
  input  logic [7:0]   setup_slot,
  input  logic [2:0]   setup_attr,
  input  logic         setup_last,
  input  logic [383:0] setup_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [13:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,

  output logic         wave_valid,
  input  logic         wave_ready,
  output logic [255:0] wave_data,
  output logic         wave_first,
  output logic         wave_last,

  input  logic         rdreq_valid,
  output logic         rdreq_ready,
  input  logic [5:0]   rdreq_wave,
  input  logic         rdreq_kind,
  input  logic [6:0]   rdreq_index,
  input  logic [1:0]   rdreq_comp,
  input  logic [1:0]   rdreq_group,
  input  logic [7:0]   rdreq_views,

  output logic         rdret_valid,
  output logic [511:0] rdret_data,
  output logic [5:0]   rdret_wave,
  output logic         rdret_kind,
  output logic [1:0]   rdret_group,
  output logic         rdret_error,

  input  logic         retire_valid,
  output logic         retire_ready,
  input  logic [5:0]   retire_wave,

  output logic [15:0]  scan_out
);

  // Resets
  logic               core_gate_n;
  logic               core_reset_n;
  logic               apb_gate_n;
  logic               apb_reset_n;

  // Slot state and wave map traffic from the front end
  logic               grant_valid;
  logic [7:0]         grant_slot;
  logic [255:0]       slot_granted;
  logic               written_valid;
  logic [7:0]         written_slot;
  logic               map_write_request;
  logic [5:0]         map_write_wave;
  logic [27:0]        map_write_entry;
  logic               map_write_grant;
  logic [63:0]        wave_in_flight;

  // Control, status and events
  logic               launch_hold;
  logic               alloc_hold;
  logic [8:0]         status_free_slots;
  logic [6:0]         status_waves_held;
  logic [4:0]         status_contexts_busy;
  logic [4:0]         status_queue_waves;
  logic [1:0]         count_quads;
  logic               count_wave;
  logic               count_eviction;
  logic               count_read;
  logic               error_quad_slot;
  logic               error_quad_format;
  logic               error_setup_slot;
  logic               error_read_wave;
  logic               error_read_view;
  logic               error_retire_wave;

  // Setup write to the banks
  logic [7:0]         bank_load;
  logic [7:0]         west_slot;
  logic [383:0]       west_data;
  logic [7:0]         east_slot;
  logic [383:0]       east_data;
  logic [7:0]         bank_written;
  logic [7:0]         bank_starved;

  // Read path
  logic               map_read_enable;
  logic [27:0]        map_entry;
  logic [7:0]         bank_read;
  logic [7:0]         bank_slot;
  logic [7:0]         bank_valid;
  logic [7:0][383:0]  bank_data;
  logic               west_station_valid;
  logic [383:0]       west_station_data;
  logic               east_station_valid;
  logic [383:0]       east_station_data;

  // View constants
  logic               constant_request;
  logic               constant_grant;
  logic [3:0]         constant_views;
  logic [6:0]         constant_index;
  logic [1:0]         constant_comp;
  logic [3:0][31:0]   constant_values;
  logic               access_start;
  logic               access_write;
  logic [1:0]         access_view;
  logic [6:0]         access_index;
  logic [1:0]         access_comp;
  logic [31:0]        access_wdata;
  logic               access_done;
  logic [31:0]        access_rdata;

  // APB handshake
  logic               core_request;
  logic [11:0]        core_address;
  logic               core_write;
  logic [31:0]        core_wdata;
  logic               core_acknowledge;
  logic [31:0]        core_rdata;
  logic               core_error;

  // Leave the scan chains to the flow
  logic               unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  wpk_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gate_n    (core_gate_n),
    .reset_n   (core_reset_n)
  );

  wpk_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .gate_n    (apb_gate_n),
    .reset_n   (apb_reset_n)
  );

  wpk_front #(
    .CONTEXTS (CONTEXTS)
  ) u_front (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .gate_n               (core_gate_n),
    .scan_en              (scan_en),
    .quad0_valid          (quad0_valid),
    .quad0_ready          (quad0_ready),
    .quad0_data           (quad0_data),
    .quad1_valid          (quad1_valid),
    .quad1_ready          (quad1_ready),
    .quad1_data           (quad1_data),
    .alloc_valid          (alloc_valid),
    .alloc_slot           (alloc_slot),
    .alloc_ready          (alloc_ready),
    .wave_valid           (wave_valid),
    .wave_ready           (wave_ready),
    .wave_data            (wave_data),
    .wave_first           (wave_first),
    .wave_last            (wave_last),
    .retire_valid         (retire_valid),
    .retire_ready         (retire_ready),
    .retire_wave          (retire_wave),
    .grant_valid          (grant_valid),
    .grant_slot           (grant_slot),
    .slot_granted         (slot_granted),
    .written_valid        (written_valid),
    .written_slot         (written_slot),
    .map_write_request    (map_write_request),
    .map_write_wave       (map_write_wave),
    .map_write_entry      (map_write_entry),
    .map_write_grant      (map_write_grant),
    .wave_in_flight       (wave_in_flight),
    .launch_hold          (launch_hold),
    .alloc_hold           (alloc_hold),
    .status_free_slots    (status_free_slots),
    .status_waves_held    (status_waves_held),
    .status_contexts_busy (status_contexts_busy),
    .status_queue_waves   (status_queue_waves),
    .count_quads          (count_quads),
    .count_wave           (count_wave),
    .count_eviction       (count_eviction),
    .error_quad_slot      (error_quad_slot),
    .error_quad_format    (error_quad_format),
    .error_retire_wave    (error_retire_wave)
  );

  wpk_setup_write u_setup_write (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .gate_n           (core_gate_n),
    .scan_en          (scan_en),
    .setup_valid      (setup_valid),
    .setup_ready      (setup_ready),
    .setup_slot       (setup_slot),
    .setup_attr       (setup_attr),
    .setup_last       (setup_last),
    .setup_data       (setup_data),
    .grant_valid      (grant_valid),
    .grant_slot       (grant_slot),
    .slot_granted     (slot_granted),
    .written_valid    (written_valid),
    .written_slot     (written_slot),
    .bank_load        (bank_load),
    .west_slot        (west_slot),
    .west_data        (west_data),
    .east_slot        (east_slot),
    .east_data        (east_data),
    .bank_written     (bank_written),
    .error_setup_slot (error_setup_slot)
  );

  // Banks 0 to 3 load from the west station, 4 to 7 from the east one
  for (genvar b = 0; b < 8; b++) begin : g_bank
    wpk_attr_bank u_bank (
      .clk         (clk),
      .reset_n     (core_reset_n),
      .scan_en     (scan_en),
      .read_enable (bank_read[b]),
      .read_slot   (bank_slot),
      .load        (bank_load[b]),
      .load_slot   (b < 4 ? west_slot : east_slot),
      .load_data   (b < 4 ? west_data : east_data),
      .written     (bank_written[b]),
      .starved     (bank_starved[b]),
      .out_valid   (bank_valid[b]),
      .out_data    (bank_data[b])
    );
  end

  wpk_read_station u_west_station (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (bank_valid[3:0]),
    .in_data   (bank_data[3:0]),
    .out_valid (west_station_valid),
    .out_data  (west_station_data)
  );

  wpk_read_station u_east_station (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (bank_valid[7:4]),
    .in_data   (bank_data[7:4]),
    .out_valid (east_station_valid),
    .out_data  (east_station_data)
  );

  wpk_wave_map u_wave_map (
    .clk          (clk),
    .read_enable  (map_read_enable),
    .read_wave    (rdreq_wave),
    .write_enable (map_write_grant),
    .write_wave   (map_write_wave),
    .write_entry  (map_write_entry),
    .read_entry   (map_entry)
  );

  wpk_read_path u_read_path (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .gate_n            (core_gate_n),
    .scan_en           (scan_en),
    .rdreq_valid       (rdreq_valid),
    .rdreq_ready       (rdreq_ready),
    .rdreq_wave        (rdreq_wave),
    .rdreq_kind        (rdreq_kind),
    .rdreq_index       (rdreq_index),
    .rdreq_comp        (rdreq_comp),
    .rdreq_group       (rdreq_group),
    .rdreq_views       (rdreq_views),
    .rdret_valid       (rdret_valid),
    .rdret_data        (rdret_data),
    .rdret_wave        (rdret_wave),
    .rdret_kind        (rdret_kind),
    .rdret_group       (rdret_group),
    .rdret_error       (rdret_error),
    .wave_in_flight    (wave_in_flight),
    .map_read_enable   (map_read_enable),
    .map_entry         (map_entry),
    .map_write_request (map_write_request),
    .map_write_grant   (map_write_grant),
    .bank_starved      (bank_starved),
    .bank_read         (bank_read),
    .bank_slot         (bank_slot),
    .west_valid        (west_station_valid),
    .west_data         (west_station_data),
    .east_valid        (east_station_valid),
    .east_data         (east_station_data),
    .constant_request  (constant_request),
    .constant_grant    (constant_grant),
    .constant_views    (constant_views),
    .constant_index    (constant_index),
    .constant_comp     (constant_comp),
    .constant_values   (constant_values),
    .count_read        (count_read),
    .error_read_wave   (error_read_wave),
    .error_read_view   (error_read_view)
  );

  wpk_view_constants u_view_constants (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .read_views     (constant_views),
    .read_index     (constant_index),
    .read_comp      (constant_comp),
    .read_values    (constant_values),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_view    (access_view),
    .access_index   (access_index),
    .access_comp    (access_comp),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .bubble_request (constant_request),
    .bubble_grant   (constant_grant)
  );

  wpk_core_regs #(
    .CONTEXTS (CONTEXTS)
  ) u_core_regs (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .apb_request          (core_request),
    .apb_address          (core_address),
    .apb_write            (core_write),
    .apb_wdata            (core_wdata),
    .apb_acknowledge      (core_acknowledge),
    .apb_rdata            (core_rdata),
    .apb_error            (core_error),
    .constant_start       (access_start),
    .constant_write       (access_write),
    .constant_view        (access_view),
    .constant_index       (access_index),
    .constant_comp        (access_comp),
    .constant_wdata       (access_wdata),
    .constant_done        (access_done),
    .constant_rdata       (access_rdata),
    .launch_hold          (launch_hold),
    .alloc_hold           (alloc_hold),
    .status_free_slots    (status_free_slots),
    .status_waves_held    (status_waves_held),
    .status_contexts_busy (status_contexts_busy),
    .status_queue_waves   (status_queue_waves),
    .count_quads          (count_quads),
    .count_wave           (count_wave),
    .count_eviction       (count_eviction),
    .count_read           (count_read),
    .error_quad_slot      (error_quad_slot),
    .error_quad_format    (error_quad_format),
    .error_setup_slot     (error_setup_slot),
    .error_read_wave      (error_read_wave),
    .error_read_view      (error_read_view),
    .error_retire_wave    (error_retire_wave)
  );

  wpk_apb_slave u_apb_slave (
    .apb_clk          (apb_clk),
    .reset_n          (apb_reset_n),
    .gate_n           (apb_gate_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_reset_n     (core_reset_n),
    .core_request     (core_request),
    .core_address     (core_address),
    .core_write       (core_write),
    .core_wdata       (core_wdata),
    .core_acknowledge (core_acknowledge),
    .core_rdata       (core_rdata),
    .core_error       (core_error)
  );

endmodule
