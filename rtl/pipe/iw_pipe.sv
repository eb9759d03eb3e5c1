// Reuse pipe partition: matches reference groups into batches and builds their triangle records.
module iw_pipe #(
  parameter int BATCH_LANES = 27
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [191:0] in_data,

  output logic         lane_valid,
  input  logic         lane_ready,
  output logic [157:0] lane_data,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [104:0] rec_data,
  input  logic         rec_retire,

  output logic [2:0]   evt_lanes,
  output logic         evt_batch,

  input  logic         cfg_provoking_last,
  input  logic [5:0]   cfg_live_batches
);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  logic       provoking_last;
  logic [5:0] live_limit;
  logic       retire;

  always_ff @(posedge clk) begin
    provoking_last <= cfg_provoking_last;
    live_limit     <= cfg_live_batches;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire <= 1'b0;
    end else begin
      retire <= rec_retire;
    end
  end

  // INDEX QUEUE
  logic         fire;
  logic         group_load;
  logic [151:0] next_group;
  logic         group_valid;
  logic [151:0] group;

  iw_pipe_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .fire        (fire),
    .group_load  (group_load),
    .next_group  (next_group),
    .group_valid (group_valid),
    .group       (group)
  );

  // MATCH AND ALLOCATE
  logic [1:0]   firing_words;
  logic         firing_end;
  logic         firing_cut;
  logic [1:0]   coming_words;
  logic         coming_end;
  logic         coming_cut;
  logic         firing_open;
  logic         coming_open;
  logic         result_valid;
  logic [191:0] result_refs;
  logic [5:0]   result_alloc;
  logic [17:0]  result_order;
  logic [5:0]   result_lanes_before;
  logic [2:0]   result_old_count;
  logic [2:0]   result_new_count;
  logic         result_cut_first;
  logic         result_cut_second;
  logic [1:0]   result_triangles;
  logic [29:0]  result_triangle_lanes;
  logic         result_end;
  logic [1:0]   result_topology;
  logic [1:0]   result_flip;
  logic [15:0]  result_instance;

  iw_pipe_match #(
    .BATCH_LANES (BATCH_LANES)
  ) u_match (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .group_load            (group_load),
    .next_group            (next_group),
    .group_valid           (group_valid),
    .fire                  (fire),
    .group                 (group),
    .firing_words          (firing_words),
    .firing_end            (firing_end),
    .firing_cut            (firing_cut),
    .coming_words          (coming_words),
    .coming_end            (coming_end),
    .coming_cut            (coming_cut),
    .firing_open           (firing_open),
    .coming_open           (coming_open),
    .result_valid          (result_valid),
    .result_refs           (result_refs),
    .result_alloc          (result_alloc),
    .result_order          (result_order),
    .result_lanes_before   (result_lanes_before),
    .result_old_count      (result_old_count),
    .result_new_count      (result_new_count),
    .result_cut_first      (result_cut_first),
    .result_cut_second     (result_cut_second),
    .result_triangles      (result_triangles),
    .result_triangle_lanes (result_triangle_lanes),
    .result_end            (result_end),
    .result_topology       (result_topology),
    .result_flip           (result_flip),
    .result_instance       (result_instance)
  );

  // ASSEMBLER
  logic         record_valid;
  logic [1:0]   record_count;
  logic         record_end;
  logic [67:0]  record_data;
  logic [1:0]   word_push;
  logic [15:0]  word_address;
  logic [255:0] word_data;
  logic [1:0]   close_push;
  logic [41:0]  close_descriptor;
  logic [1:0]   tail_push;
  logic [191:0] tail_data;
  logic [7:0]   open_word;

  iw_pipe_assemble u_assemble (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .provoking_last        (provoking_last),
    .result_valid          (result_valid),
    .result_refs           (result_refs),
    .result_alloc          (result_alloc),
    .result_order          (result_order),
    .result_lanes_before   (result_lanes_before),
    .result_old_count      (result_old_count),
    .result_new_count      (result_new_count),
    .result_cut_first      (result_cut_first),
    .result_cut_second     (result_cut_second),
    .result_triangles      (result_triangles),
    .result_triangle_lanes (result_triangle_lanes),
    .result_end            (result_end),
    .result_topology       (result_topology),
    .result_flip           (result_flip),
    .result_instance       (result_instance),
    .record_valid          (record_valid),
    .record_count          (record_count),
    .record_end            (record_end),
    .record_data           (record_data),
    .word_push             (word_push),
    .word_address          (word_address),
    .word_data             (word_data),
    .close_push            (close_push),
    .close_descriptor      (close_descriptor),
    .tail_push             (tail_push),
    .tail_data             (tail_data),
    .open_word             (open_word),
    .evt_lanes             (evt_lanes),
    .evt_batch             (evt_batch)
  );

  // SLOT MAP AND LAUNCHER
  logic [2:0] word_count_next;
  logic [1:0] tail_count_next;
  logic [1:0] stage_count_next;
  logic [6:0] descriptor_count;
  logic [7:0] launch_word;

  iw_pipe_slots u_slots (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .word_push        (word_push),
    .word_address     (word_address),
    .word_data        (word_data),
    .close_push       (close_push),
    .close_descriptor (close_descriptor),
    .tail_push        (tail_push),
    .tail_data        (tail_data),
    .lane_valid       (lane_valid),
    .lane_ready       (lane_ready),
    .lane_data        (lane_data),
    .word_count_next  (word_count_next),
    .tail_count_next  (tail_count_next),
    .stage_count_next (stage_count_next),
    .descriptor_count (descriptor_count),
    .launch_word      (launch_word)
  );

  // RECORD BUFFER
  logic [7:0] stored_words;

  iw_pipe_records u_records (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_count (record_count),
    .record_end   (record_end),
    .record_data  (record_data),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .stored_words (stored_words)
  );

  // MATCH STALL
  // The stall is decided a cycle ahead, so no match result reaches the match and queue enables in the
  // same cycle. The small queues count the most that the group firing now and the group in the match
  // register next cycle can push. The large buffers compare this cycle's level with a limit lowered by
  // one cycle's growth.
  logic       room;
  logic [2:0] words_fit;            // words_fit[c]: room for c words of the coming group
  logic [2:0] tails_fit;            // tails_fit[c]: room for c more closes
  logic [2:0] stage_fit;
  logic [1:0] coming_closes;
  logic       words_room;
  logic       tails_room;
  logic       stage_room;
  logic       descriptors_room;
  logic       slots_room;
  logic       records_room;

  // The coming group's bounds arrive late from the register file, so they only select among fits worked
  // out ahead. Only one of the two groups can cut, because a cut leaves at most six lanes.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      words_fit[c] = 4'(word_count_next) + 4'(firing_words) + 4'(c) <= 4'd4;
      tails_fit[c] = 3'(tail_count_next) + 3'(firing_end) + 3'(c) <= 3'd2;
      stage_fit[c] = 3'(stage_count_next) + 3'(firing_end) + 3'(c) <= 3'd2;
    end
  end

  assign coming_closes = 2'(coming_end) + (coming_cut ? 2'd1 : 2'(firing_cut));

  assign words_room       = coming_words == 2'd0 ? words_fit[0] : (coming_words == 2'd1 ? words_fit[1] : words_fit[2]);
  assign tails_room       = coming_closes == 2'd0 ? tails_fit[0] : (coming_closes == 2'd1 ? tails_fit[1] : tails_fit[2]);
  assign stage_room       = coming_closes == 2'd0 ? stage_fit[0] : (coming_closes == 2'd1 ? stage_fit[1] : stage_fit[2]);
  assign descriptors_room = descriptor_count <= 7'd57;
  assign slots_room       = 8'(open_word - launch_word) <= 8'd230;
  assign records_room     = stored_words <= 8'd120;

  // LIVE BATCHES
  // The firing group's opening is known late, so it only selects among compares made from the registered
  // count, and the coming group's bound allows for the worst case.
  logic [5:0] live_count;
  logic [5:0] live_kept;
  logic [5:0] live_opened;
  logic [2:0] live_fit;            // live_fit[k]: room for k more live batches
  logic [1:0] opens;
  logic       live_room;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      live_fit[k] = 7'(live_count) + 7'(k) <= 7'(live_limit);
    end
  end

  assign opens       = 2'(firing_open) + 2'(coming_open);
  assign live_room   = opens == 2'd0 ? live_fit[0] : (opens == 2'd1 ? live_fit[1] : live_fit[2]);
  assign live_kept   = live_count - 6'(retire);
  assign live_opened = live_count + 6'd1 - 6'(retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_count <= '0;
    end else begin
      live_count <= firing_open ? live_opened : live_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= words_room && tails_room && stage_room && descriptors_room && slots_room && records_room
              && live_room;
    end
  end

  assign fire = group_valid && room;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(retire && live_count == 6'd0));
      assert (!(firing_open && live_count - 6'(retire) >= live_limit));
    end
  end

endmodule
