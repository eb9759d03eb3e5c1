// Assembler: turns match results into triangle records, slot-map words and batch closes.
module iw_pipe_assemble (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         provoking_last,

  // match results
  input  logic         result_valid,
  input  logic [191:0] result_refs,
  input  logic [5:0]   result_alloc,
  input  logic [17:0]  result_order,
  input  logic [5:0]   result_lanes_before,
  input  logic [2:0]   result_old_count,
  input  logic [2:0]   result_new_count,
  input  logic         result_cut_first,
  input  logic         result_cut_second,
  input  logic [1:0]   result_triangles,
  input  logic [29:0]  result_triangle_lanes,
  input  logic         result_end,
  input  logic [1:0]   result_topology,
  input  logic [1:0]   result_flip,
  input  logic [15:0]  result_instance,

  // triangle records, one register stage
  output logic         record_valid,
  output logic [1:0]   record_count,
  output logic         record_end,
  output logic [67:0]  record_data,

  // full words for the slot map, up to two a cycle
  output logic [1:0]   word_push,
  output logic [15:0]  word_address,
  output logic [255:0] word_data,

  // closed batches: descriptor and last partial word
  output logic [1:0]   close_push,
  output logic [41:0]  close_descriptor,
  output logic [1:0]   tail_push,
  output logic [191:0] tail_data,

  output logic [7:0]   open_word,
  output logic [2:0]   evt_lanes,
  output logic         evt_batch
);

  // BATCH POSITION
  logic [7:0]  start_word;       // first slot-map word of the open batch
  logic [31:0] partial [3];      // lanes of the open batch past its last full word
  logic        cut;
  logic [6:0]  old_lanes;
  logic [7:0]  new_start_word;
  logic [1:0]  pending;
  logic [1:0]  full_old;
  logic [1:0]  tail_old;
  logic        full_new;
  logic [1:0]  tail_new;
  logic        close_old;
  logic        close_new;

  assign cut            = result_cut_first || result_cut_second;
  assign old_lanes      = 7'(result_lanes_before) + 7'(result_old_count);
  assign new_start_word = start_word + 8'((old_lanes + 7'd3) >> 2);
  assign pending        = result_lanes_before[1:0];
  assign full_old       = 2'((4'(pending) + 4'(result_old_count)) >> 2);
  assign tail_old       = 2'(3'(pending) + result_old_count);
  assign full_new       = result_new_count[2];
  assign tail_new       = result_new_count[1:0];
  assign close_old      = result_valid && (cut || (result_end && old_lanes != 7'd0));
  assign close_new      = result_valid && cut && result_end;

  // LANE PACKING
  logic [31:0] allocated [9];
  logic [31:0] old_stream [9];
  logic [31:0] new_stream [6];

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      allocated[j] = '0;
    end
    for (int j = 0; j < 6; j++) begin
      for (int r = 0; r < 6; r++) begin
        if (result_alloc[r] && result_order[3 * r +: 3] == 3'(j)) begin
          allocated[j] = allocated[j] | result_refs[32 * r +: 32];
        end
      end
    end

    for (int i = 0; i < 9; i++) begin
      old_stream[i] = '0;
      for (int p = 0; p < 4; p++) begin
        if (pending == 2'(p)) begin
          old_stream[i] = (i < p) ? partial[i % 3] : allocated[(i + 9 - p) % 9];
        end
      end
    end

    for (int i = 0; i < 6; i++) begin
      new_stream[i] = '0;
      for (int k = 0; k < 4; k++) begin
        if (result_old_count == 3'(k)) begin
          new_stream[i] = allocated[i + k];
        end
      end
    end
  end

  // SLOT-MAP WORDS
  logic [31:0] old_tail [3];
  logic [31:0] new_tail [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      old_tail[i] = '0;
      for (int f = 0; f < 3; f++) begin
        if (full_old == 2'(f) && 4 * f + i < 9) begin
          old_tail[i] = old_stream[(4 * f + i) % 9];
        end
      end
      new_tail[i] = full_new ? new_stream[(4 + i) % 6] : new_stream[i];
    end
  end

  // A word that is not pushed may carry anything, so the data has no valid term.
  logic [7:0] open_full_word;

  assign open_full_word = start_word + 8'(result_lanes_before[5:2]);

  always_comb begin
    word_push          = result_valid ? 2'(full_old) + 2'(cut && full_new) : 2'd0;
    word_address[7:0]  = (full_old != 2'd0) ? open_full_word : new_start_word;
    word_address[15:8] = (full_old == 2'd2) ? open_full_word + 8'd1 : new_start_word;
    word_data[127:0]   = (full_old != 2'd0) ? {old_stream[3], old_stream[2], old_stream[1], old_stream[0]}
                                            : {new_stream[3], new_stream[2], new_stream[1], new_stream[0]};
    word_data[255:128] = (full_old == 2'd2) ? {old_stream[7], old_stream[6], old_stream[5], old_stream[4]}
                                            : {new_stream[3], new_stream[2], new_stream[1], new_stream[0]};
  end

  // CLOSES
  logic [4:0] old_size;
  logic [4:0] new_size;

  assign old_size = 5'(old_lanes - 7'd1);
  assign new_size = 5'(result_new_count - 3'd1);

  always_comb begin
    close_push       = 2'(close_old) + 2'(close_new);
    close_descriptor = '0;
    tail_push        = '0;
    tail_data        = '0;
    if (close_old) begin
      close_descriptor[20:0]  = {result_instance, old_size};
      close_descriptor[41:21] = {result_instance, new_size};
    end else begin
      close_descriptor[20:0]  = {result_instance, new_size};
    end
    if (close_old && tail_old != 2'd0) begin
      tail_data[95:0]   = {old_tail[2], old_tail[1], old_tail[0]};
      tail_data[191:96] = {new_tail[2], new_tail[1], new_tail[0]};
    end else begin
      tail_data[95:0]   = {new_tail[2], new_tail[1], new_tail[0]};
    end
    tail_push = 2'(close_old && tail_old != 2'd0) + 2'(close_new && tail_new != 2'd0);
  end

  // OPEN BATCH
  logic        packer_clk;
  logic [7:0]  start_word_next;

  always_comb begin
    if (cut && result_end) begin
      start_word_next = new_start_word + 8'((result_new_count + 3'd3) >> 2);
    end else if (cut) begin
      start_word_next = new_start_word;
    end else if (result_end) begin
      start_word_next = new_start_word;
    end else begin
      start_word_next = start_word;
    end
  end

  iw_clock_gate u_packer_gate (
    .clk       (clk),
    .enable    (result_valid),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (packer_clk)
  );

  always_ff @(posedge packer_clk) begin
    if (!rst_n) begin
      start_word <= '0;
    end else begin
      start_word <= start_word_next;
    end
  end

  always_ff @(posedge packer_clk) begin
    for (int i = 0; i < 3; i++) begin
      partial[i] <= cut ? new_tail[i] : old_tail[i];
    end
  end

  assign open_word = start_word;

  // TRIANGLE RECORDS
  logic [1:0]  provoking;
  logic [7:0]  triangle_start [2];
  logic [33:0] triangle [2];

  assign provoking         = provoking_last ? 2'd2 : (result_topology == 2'd2 ? 2'd1 : 2'd0);
  assign triangle_start[0] = result_cut_first ? new_start_word : start_word;
  assign triangle_start[1] = cut ? new_start_word : start_word;

  // A record that a cut puts first in the new batch is flagged, so the merge can tell where the old batch ends.
  always_comb begin
    triangle[0][33] = result_cut_first;
    triangle[1][33] = result_cut_second;
    for (int t = 0; t < 2; t++) begin
      triangle[t][32]    = result_flip[t];
      triangle[t][31:30] = provoking;
      for (int k = 0; k < 3; k++) begin
        triangle[t][10 * k +: 10] = {triangle_start[t] + 8'(result_triangle_lanes[15 * t + 5 * k + 2 +: 3]),
                                     result_triangle_lanes[15 * t + 5 * k +: 2]};
      end
    end
  end

  logic record_clk;

  iw_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (result_valid),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= result_valid;
    end
  end

  always_ff @(posedge record_clk) begin
    record_count <= result_triangles;
    record_end   <= result_end;
    record_data  <= {triangle[1], triangle[0]};
  end

  // EVENTS
  logic [1:0] closes_owed;
  logic [2:0] closes_total;

  // Two batches can close in one cycle, so the second close is reported one cycle later.
  assign closes_total = 3'(closes_owed) + 3'(close_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_lanes   <= '0;
      evt_batch   <= 1'b0;
      closes_owed <= '0;
    end else begin
      evt_lanes   <= result_valid ? result_old_count + result_new_count : 3'd0;
      evt_batch   <= closes_total != 3'd0;
      closes_owed <= 2'(closes_total - 3'(closes_total != 3'd0));
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (closes_total < 3'd4);
      assert (!(result_valid && 2'(full_old) + 2'(cut && full_new) > 2'd2));
    end
  end

endmodule
