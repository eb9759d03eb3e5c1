// Slot map, batch descriptors and the launcher that streams closed batches four lanes a beat.
module iw_pipe_slots (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the assembler
  input  logic [1:0]   word_push,
  input  logic [15:0]  word_address,
  input  logic [255:0] word_data,
  input  logic [1:0]   close_push,
  input  logic [41:0]  close_descriptor,
  input  logic [1:0]   tail_push,
  input  logic [191:0] tail_data,

  // closed-batch lanes
  output logic         lane_valid,
  input  logic         lane_ready,
  output logic [157:0] lane_data,

  // occupancy for the match stall
  output logic [2:0]   word_count_next,
  output logic [1:0]   tail_count_next,
  output logic [1:0]   stage_count_next,
  output logic [6:0]   descriptor_count,
  output logic [7:0]   launch_word
);

  // WORD QUEUE
  logic         word_valid;
  logic [135:0] word_head;
  logic         word_pop;

  iw_pipe_fifo #(
    .WIDTH        (136),
    .POINTER_BITS (2)
  ) u_word_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (word_push),
    .push_data  ({word_address[15:8], word_data[255:128], word_address[7:0], word_data[127:0]}),
    .pop        (word_pop),
    .head_valid (word_valid),
    .head_data  (word_head),
    .count_next (word_count_next)
  );

  // CLOSE REGISTERS
  logic        tail_valid;
  logic [95:0] tail_head;
  logic        tail_pop;

  iw_pipe_fifo #(
    .WIDTH        (96),
    .POINTER_BITS (1)
  ) u_close_registers (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (tail_push),
    .push_data  (tail_data),
    .pop        (tail_pop),
    .head_valid (tail_valid),
    .head_data  (tail_head),
    .count_next (tail_count_next)
  );

  // DESCRIPTOR STAGING
  logic        stage_valid;
  logic [20:0] stage_head;
  logic        stage_pop;

  iw_pipe_fifo #(
    .WIDTH        (21),
    .POINTER_BITS (1)
  ) u_descriptor_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (close_push),
    .push_data  (close_descriptor),
    .pop        (stage_pop),
    .head_valid (stage_valid),
    .head_data  (stage_head),
    .count_next (stage_count_next)
  );

  // DESCRIPTOR MEMORY
  // A staged descriptor is written ahead of any read, because the stage holds only two.
  logic [6:0]  descriptor_write;
  logic [6:0]  descriptor_read;
  logic        descriptor_fetch;
  logic        fetch_pending;
  logic        next_valid;
  logic [20:0] next_descriptor;
  logic        next_taken;
  logic [27:0] descriptor_data;

  assign descriptor_count = descriptor_write - descriptor_read;
  assign stage_pop        = stage_valid;
  assign descriptor_fetch = !stage_valid && descriptor_count != 7'd0 && !fetch_pending
                            && (!next_valid || next_taken);

  iw_ram_64x28 u_descriptors (
    .clk        (clk),
    .enable     (stage_pop || descriptor_fetch),
    .write      (stage_pop),
    .address    (stage_pop ? descriptor_write[5:0] : descriptor_read[5:0]),
    .write_data ({7'd0, stage_head}),
    .read_data  (descriptor_data)
  );

  logic next_clk;

  iw_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (fetch_pending),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_descriptor <= descriptor_data[20:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_write <= '0;
      descriptor_read  <= '0;
      fetch_pending    <= 1'b0;
      next_valid       <= 1'b0;
    end else begin
      descriptor_write <= descriptor_write + 7'(stage_pop);
      descriptor_read  <= descriptor_read + 7'(descriptor_fetch);
      fetch_pending    <= descriptor_fetch;
      next_valid       <= fetch_pending || (next_valid && !next_taken);
    end
  end

  // LAUNCHER
  logic        current_valid;
  logic [5:0]  current_left;       // lanes still to send
  logic [7:0]  current_word;
  logic [15:0] current_instance;
  logic        current_first;
  logic [7:0]  next_word;          // first word of the next batch to load
  logic        tail_beat;
  logic        last_beat;
  logic        credit;
  logic        written;
  logic        want_read;
  logic        grant_read;
  logic        grant_write;
  logic        issue;
  logic [8:0]  words_written;
  logic [8:0]  words_read;
  logic        lane_spare_free;
  logic        beat_valid;

  assign tail_beat  = current_left < 6'd4;
  assign last_beat  = current_left <= 6'd4;

  // Beats are issued against the output skid's own registers, so lane_ready reaches no other logic.
  assign credit     = 2'(lane_valid) + 2'(!lane_spare_free) + 2'(beat_valid) <= 2'd1;
  assign written    = words_written != words_read;
  assign want_read  = current_valid && !tail_beat && credit && written;
  assign issue      = current_valid && credit && (tail_beat ? tail_valid : grant_read);
  assign tail_pop   = issue && tail_beat;
  assign next_taken = next_valid && (!current_valid || (issue && last_beat));

  // SLOT MAP SCHEDULE
  // The port alternates: even cycles belong to writes, odd cycles to launcher reads, and an owner with
  // nothing to do leaves its cycle to the other. A batch's last partial word is never written. It waits
  // in a close register and leaves as the batch's last beat. On lists without reuse this gives two
  // accesses per full word, so a 30-lane batch costs 14 cycles of the port.
  logic phase;

  assign grant_write = word_valid && (!phase || !want_read);
  assign grant_read  = want_read && !grant_write;
  assign word_pop    = grant_write;

  logic [127:0] slot_data;

  iw_ram_256x128 u_slot_map (
    .clk        (clk),
    .enable     (grant_write || grant_read),
    .write      (grant_write),
    .address    (grant_write ? word_head[135:128] : current_word),
    .write_data (word_head[127:0]),
    .read_data  (slot_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase            <= 1'b0;
      words_written    <= '0;
      words_read       <= '0;
      current_valid    <= 1'b0;
      current_left     <= '0;
      current_word     <= '0;
      current_first    <= 1'b0;
      next_word        <= '0;
    end else begin
      phase         <= !phase;
      words_written <= words_written + 9'(grant_write);
      words_read    <= words_read + 9'(grant_read);
      if (next_taken) begin
        current_valid    <= 1'b1;
        current_left     <= 6'(next_descriptor[4:0]) + 6'd1;
        current_word     <= next_word;
        current_first    <= 1'b1;
        next_word        <= next_word + 8'((7'(next_descriptor[4:0]) + 7'd4) >> 2);
      end else if (issue) begin
        current_valid <= !last_beat;
        current_left  <= current_left - 6'd4;
        current_word  <= current_word + 8'd1;
        current_first <= 1'b0;
      end
    end
  end

  logic current_clk;

  iw_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (next_taken),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_instance <= next_descriptor[20:5];
  end

  assign launch_word = current_valid ? current_word : next_word;

  // BEAT STAGE
  logic        beat_tail;
  logic [29:0] beat_info;
  logic [95:0] beat_tail_data;
  logic        beat_clk;

  iw_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (issue),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_tail      <= tail_beat;
    beat_tail_data <= tail_head;
    beat_info      <= {current_instance, last_beat, current_first,
                       2'(current_left - 6'd1 > 6'd3 ? 6'd3 : current_left - 6'd1),
                       current_word, 2'b00};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= issue;
    end
  end

  // LANE OUTPUT
  iw_skid #(
    .WIDTH (158)
  ) u_lane_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (beat_valid),
    .in_ready  (lane_spare_free),
    .in_data   ({beat_info, beat_tail ? {32'd0, beat_tail_data} : slot_data}),
    .out_valid (lane_valid),
    .out_ready (lane_ready),
    .out_data  (lane_data)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue && tail_beat && current_left == 6'd0));
      assert (!(beat_valid && !lane_spare_free));
      assert (descriptor_count <= 7'd64);
    end
  end

endmodule
