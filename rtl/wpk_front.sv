// Quad packing and wave launch

module wpk_front #(
  parameter int CONTEXTS = 12
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         gate_n,
  input  logic         scan_en,
  input  logic         quad0_valid,
  output logic         quad0_ready,
  input  logic [63:0]  quad0_data,
  input  logic         quad1_valid,
  output logic         quad1_ready,
  input  logic [63:0]  quad1_data,
  output logic         alloc_valid,
  output logic [7:0]   alloc_slot,
  input  logic         alloc_ready,
  output logic         wave_valid,
  input  logic         wave_ready,
  output logic [255:0] wave_data,
  output logic         wave_first,
  output logic         wave_last,
  input  logic         retire_valid,
  output logic         retire_ready,
  input  logic [5:0]   retire_wave,
  output logic         grant_valid,
  output logic [7:0]   grant_slot,
  output logic [255:0] slot_granted,
  input  logic         written_valid,
  input  logic [7:0]   written_slot,
  output logic         map_write_request,
  output logic [5:0]   map_write_wave,
  output logic [27:0]  map_write_entry,
  input  logic         map_write_grant,
  output logic [63:0]  wave_in_flight,
  input  logic         launch_hold,
  input  logic         alloc_hold,
  output logic [8:0]   status_free_slots,
  output logic [6:0]   status_waves_held,
  output logic [4:0]   status_contexts_busy,
  output logic [4:0]   status_queue_waves,
  output logic [1:0]   count_quads,
  output logic         count_wave,
  output logic         count_eviction,
  output logic         error_quad_slot,
  output logic         error_quad_format,
  output logic         error_retire_wave
);

  localparam int SIZE = CONTEXTS + 1;
  localparam int DEPTH = (5 * CONTEXTS + 5) / 6;

  // Quad ports
  logic        beat0_valid;
  logic [63:0] beat0_data;
  logic        beat0_take;
  logic        beat0_load;
  logic [3:0]  beat0_load_group;
  logic        beat1_valid;
  logic [63:0] beat1_data;
  logic        beat1_take;
  logic        beat1_load;
  logic [3:0]  beat1_load_group;

  wpk_quad_port u_quad0 (
    .clk        (clk),
    .reset_n    (reset_n),
    .gate_n     (gate_n),
    .scan_en    (scan_en),
    .quad_valid (quad0_valid),
    .quad_ready (quad0_ready),
    .quad_data  (quad0_data),
    .beat_valid (beat0_valid),
    .beat_data  (beat0_data),
    .beat_take  (beat0_take),
    .next_load  (beat0_load),
    .next_group (beat0_load_group)
  );

  wpk_quad_port u_quad1 (
    .clk        (clk),
    .reset_n    (reset_n),
    .gate_n     (gate_n),
    .scan_en    (scan_en),
    .quad_valid (quad1_valid),
    .quad_ready (quad1_ready),
    .quad_data  (quad1_data),
    .beat_valid (beat1_valid),
    .beat_data  (beat1_data),
    .beat_take  (beat1_take),
    .next_load  (beat1_load),
    .next_group (beat1_load_group)
  );

  // Packer
  logic             beat0_live;
  logic             beat0_other_live;
  logic             beat1_live;
  logic             beat1_other_live;
  logic             mark0_valid;
  logic             mark1_valid;
  logic             delayed0_close;
  logic [7:0]       delayed0_slot;
  logic             delayed1_close;
  logic [7:0]       delayed1_slot;
  logic             completion0_close;
  logic [7:0]       completion0_slot;
  logic             completion1_close;
  logic [7:0]       completion1_slot;
  logic             queue_room_one;
  logic             queue_room_two;
  logic             handoff_first_valid;
  logic [SIZE-1:0]  handoff_first_select;
  logic [1:0]       handoff_first_reason;
  logic [7:0]       handoff_first_slot;
  logic [4:0]       handoff_first_fill;
  logic             handoff_second_valid;
  logic [SIZE-1:0]  handoff_second_select;
  logic [1:0]       handoff_second_reason;
  logic [7:0]       handoff_second_slot;
  logic [4:0]       handoff_second_fill;
  logic             write0_valid;
  logic [SIZE-1:0]  write0_select;
  logic [3:0]       write0_position;
  logic [45:0]      write0_data;
  logic             write1_valid;
  logic [SIZE-1:0]  write1_select;
  logic [3:0]       write1_position;
  logic [45:0]      write1_data;

  wpk_packer #(
    .CONTEXTS (CONTEXTS)
  ) u_packer (
    .clk                    (clk),
    .reset_n                (reset_n),
    .beat0_valid            (beat0_valid),
    .beat0_data             (beat0_data),
    .beat0_live             (beat0_live),
    .beat0_other_live       (beat0_other_live),
    .beat0_take             (beat0_take),
    .beat1_valid            (beat1_valid),
    .beat1_data             (beat1_data),
    .beat1_live             (beat1_live),
    .beat1_other_live       (beat1_other_live),
    .beat1_take             (beat1_take),
    .mark0_valid            (mark0_valid),
    .mark1_valid            (mark1_valid),
    .delayed0_close         (delayed0_close),
    .delayed0_slot          (delayed0_slot),
    .delayed1_close         (delayed1_close),
    .delayed1_slot          (delayed1_slot),
    .completion0_close      (completion0_close),
    .completion0_slot       (completion0_slot),
    .completion1_close      (completion1_close),
    .completion1_slot       (completion1_slot),
    .queue_room_one         (queue_room_one),
    .queue_room_two         (queue_room_two),
    .handoff_first_valid    (handoff_first_valid),
    .handoff_first_select   (handoff_first_select),
    .handoff_first_reason   (handoff_first_reason),
    .handoff_first_slot     (handoff_first_slot),
    .handoff_first_fill     (handoff_first_fill),
    .handoff_second_valid   (handoff_second_valid),
    .handoff_second_select  (handoff_second_select),
    .handoff_second_reason  (handoff_second_reason),
    .handoff_second_slot    (handoff_second_slot),
    .handoff_second_fill    (handoff_second_fill),
    .write0_valid           (write0_valid),
    .write0_select          (write0_select),
    .write0_position        (write0_position),
    .write0_data            (write0_data),
    .write1_valid           (write1_valid),
    .write1_select          (write1_select),
    .write1_position        (write1_position),
    .write1_data            (write1_data),
    .count_quads            (count_quads),
    .count_eviction         (count_eviction),
    .error_quad_slot        (error_quad_slot),
    .error_quad_format      (error_quad_format),
    .status_contexts_busy   (status_contexts_busy)
  );

  // Context array
  logic [SIZE-1:0]  read_even_select;
  logic [735:0]     read_even_data;
  logic [SIZE-1:0]  read_odd_select;
  logic [735:0]     read_odd_data;

  wpk_context_array #(
    .SIZE (SIZE)
  ) u_context_array (
    .clk               (clk),
    .scan_en           (scan_en),
    .write0_valid      (write0_valid),
    .write0_select     (write0_select),
    .write0_position   (write0_position),
    .write0_data       (write0_data),
    .write1_valid      (write1_valid),
    .write1_select     (write1_select),
    .write1_position   (write1_position),
    .write1_data       (write1_data),
    .read_even_select  (read_even_select),
    .read_even_data    (read_even_data),
    .read_odd_select   (read_odd_select),
    .read_odd_data     (read_odd_data)
  );

  // Launch queue
  logic         queue_pop;
  logic         queue_head_beat;
  logic [255:0] queue_head_data;
  logic         queue_next_select;
  logic         queue_next_present;
  logic [7:0]   queue_next_slot;
  logic [15:0]  queue_next_mask;
  logic [3:0]   queue_next_views;
  logic [255:0] queue_next_data;

  wpk_launch_queue #(
    .DEPTH (DEPTH),
    .SIZE  (SIZE)
  ) u_launch_queue (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .first_valid       (handoff_first_valid),
    .first_select      (handoff_first_select),
    .first_reason      (handoff_first_reason),
    .first_slot        (handoff_first_slot),
    .first_fill        (handoff_first_fill),
    .second_valid      (handoff_second_valid),
    .second_select     (handoff_second_select),
    .second_reason     (handoff_second_reason),
    .second_slot       (handoff_second_slot),
    .second_fill       (handoff_second_fill),
    .room_one          (queue_room_one),
    .room_two          (queue_room_two),
    .read_even_select  (read_even_select),
    .read_even_data    (read_even_data),
    .read_odd_select   (read_odd_select),
    .read_odd_data     (read_odd_data),
    .pop               (queue_pop),
    .head_beat         (queue_head_beat),
    .head_data         (queue_head_data),
    .next_select       (queue_next_select),
    .next_present      (queue_next_present),
    .next_slot         (queue_next_slot),
    .next_mask         (queue_next_mask),
    .next_views        (queue_next_views),
    .next_data         (queue_next_data),
    .waves             (status_queue_waves)
  );

  // Launch
  logic       planes_written;
  logic       id_available;
  logic [5:0] id_next;
  logic       id_take;
  logic       map_written;
  logic       wave_done;
  logic [5:0] wave_done_id;

  wpk_launch u_launch (
    .clk                (clk),
    .reset_n            (reset_n),
    .gate_n             (gate_n),
    .scan_en            (scan_en),
    .queue_pop          (queue_pop),
    .queue_head_beat    (queue_head_beat),
    .queue_head_data    (queue_head_data),
    .queue_next_select  (queue_next_select),
    .queue_next_present (queue_next_present),
    .queue_next_slot    (queue_next_slot),
    .queue_next_mask    (queue_next_mask),
    .queue_next_views   (queue_next_views),
    .queue_next_data    (queue_next_data),
    .planes_written     (planes_written),
    .id_available       (id_available),
    .id_next            (id_next),
    .id_take            (id_take),
    .map_write_request  (map_write_request),
    .map_write_wave     (map_write_wave),
    .map_write_entry    (map_write_entry),
    .map_write_grant    (map_write_grant),
    .map_written        (map_written),
    .wave_valid         (wave_valid),
    .wave_ready         (wave_ready),
    .wave_data          (wave_data),
    .wave_first         (wave_first),
    .wave_last          (wave_last),
    .launch_hold        (launch_hold),
    .wave_done          (wave_done),
    .wave_done_id       (wave_done_id),
    .count_wave         (count_wave)
  );

  // Retire
  logic       slot_release;
  logic [7:0] slot_release_slot;

  wpk_retire u_retire (
    .clk               (clk),
    .reset_n           (reset_n),
    .gate_n            (gate_n),
    .retire_valid      (retire_valid),
    .retire_ready      (retire_ready),
    .retire_wave       (retire_wave),
    .id_available      (id_available),
    .id_next           (id_next),
    .id_take           (id_take),
    .id_take_wave      (map_write_wave),
    .copy_write        (map_written),
    .copy_id           (map_write_wave),
    .copy_slot         (map_write_entry[7:0]),
    .wave_done         (wave_done),
    .wave_done_id      (wave_done_id),
    .slot_release      (slot_release),
    .slot_release_slot (slot_release_slot),
    .wave_in_flight    (wave_in_flight),
    .status_waves_held (status_waves_held),
    .error_retire_wave (error_retire_wave)
  );

  // Slot allocator
  wpk_slot_allocator u_slot_allocator (
    .clk                   (clk),
    .reset_n               (reset_n),
    .gate_n                (gate_n),
    .alloc_valid           (alloc_valid),
    .alloc_slot            (alloc_slot),
    .alloc_ready           (alloc_ready),
    .alloc_hold            (alloc_hold),
    .grant_valid           (grant_valid),
    .grant_slot            (grant_slot),
    .slot_granted          (slot_granted),
    .beat0_slot            (beat0_data[53:46]),
    .beat1_slot            (beat1_data[53:46]),
    .beat0_load            (beat0_load),
    .beat0_load_group      (beat0_load_group),
    .beat1_load            (beat1_load),
    .beat1_load_group      (beat1_load_group),
    .beat0_live            (beat0_live),
    .beat0_other_live      (beat0_other_live),
    .beat1_live            (beat1_live),
    .beat1_other_live      (beat1_other_live),
    .mark0_valid           (mark0_valid),
    .mark1_valid           (mark1_valid),
    .delayed0_close        (delayed0_close),
    .delayed0_slot         (delayed0_slot),
    .delayed1_close        (delayed1_close),
    .delayed1_slot         (delayed1_slot),
    .completion0_close     (completion0_close),
    .completion0_slot      (completion0_slot),
    .completion1_close     (completion1_close),
    .completion1_slot      (completion1_slot),
    .retire_valid          (slot_release),
    .retire_slot           (slot_release_slot),
    .written_valid         (written_valid),
    .written_slot          (written_slot),
    .launch_slot           (queue_next_slot),
    .launch_planes_written (planes_written),
    .status_free_slots     (status_free_slots)
  );

endmodule
