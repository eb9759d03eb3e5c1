// Wave launcher: joins closed-batch lanes from both pipes into eight-lane waves.
module iw_wave_launch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lane0_valid,
  output logic         lane0_ready,
  input  logic [157:0] lane0_data,
  input  logic         lane1_valid,
  output logic         lane1_ready,
  input  logic [157:0] lane1_data,
  output logic         wave_valid,
  input  logic         wave_ready,
  output logic [287:0] wave_data,
  output logic         evt_wave_beat,
  output logic         idle
);

  // A batch starts only once it is whole in its queue (or the queue is full), so it then
  // leaves at eight lanes a cycle. Three waves per pipe keep that rate while both pipes stream
  // 32-lane batches, because a pipe refills its oldest entry during its own turn.
  localparam int DEPTH = 3;

  // SKID BUFFERS
  logic         beat_valid [2];
  logic         beat_ready [2];
  logic [157:0] beat_data  [2];
  logic         skid_ready [2];

  // Readies and valids that leave the block are also masked by the reset itself, which asserts
  // asynchronously, so no transfer completes at the edge where the synchronous reset acts.
  assign lane0_ready = skid_ready[0] & rst_n;
  assign lane1_ready = skid_ready[1] & rst_n;

  iw_skid #(.WIDTH(158)) u_lane0_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (lane0_valid),
    .in_ready  (skid_ready[0]),
    .in_data   (lane0_data),
    .out_valid (beat_valid[0]),
    .out_ready (beat_ready[0]),
    .out_data  (beat_data[0])
  );

  iw_skid #(.WIDTH(158)) u_lane1_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (lane1_valid),
    .in_ready  (skid_ready[1]),
    .in_data   (lane1_data),
    .out_valid (beat_valid[1]),
    .out_ready (beat_ready[1]),
    .out_data  (beat_data[1])
  );

  // JOIN QUEUES
  logic [287:0]     head_word   [2];
  logic             head_done   [2];
  logic             batch_whole [2];     // registered, for the arbiter's select fan-out
  logic             pop         [2];
  logic [DEPTH-1:0] allocated   [2];

  // Arbiter state, read by the queues
  logic             active;              // a batch is leaving
  logic             active_pipe;
  logic             previous_pipe;       // pipe of the batch started last
  logic             may_leave   [2];     // head leaves if the stage is ready and the queue is full
  logic             chosen_pipe;
  logic             chosen_valid;
  logic             launch;
  logic             stage_ready;
  logic [287:0]     launch_word;

  for (genvar p = 0; p < 2; p++) begin : g_pipe
    logic [1:0]       head;
    logic [1:0]       tail;
    logic             odd_half;          // next beat fills the upper four lanes
    logic [DEPTH-1:0] done;
    logic [DEPTH-1:0] last_of_batch;
    logic [287:0]     entry_word [DEPTH];
    logic             beat_last;
    logic             write;
    logic             closes;
    logic             tail_free;         // registered copy of !tail_taken
    logic             tail_taken;
    logic [DEPTH-1:0] allocated_next;
    logic [DEPTH-1:0] done_next;
    logic [DEPTH-1:0] last_next;
    logic [1:0]       head_next;
    logic [1:0]       tail_next;
    logic [1:0]       tail_after;

    assign beat_last = beat_data[p][141];

    // A full queue takes the next beat into the entry that leaves in the same cycle, so the
    // pipe is not held up at the start of its own turn. The skid's ready ends at clock gates,
    // so it is built from flops alone: tail_free and may_leave are computed a cycle ahead.
    // may_leave can miss a pop (a pipe starting two batches in a row), which costs that beat
    // one cycle.
    assign tail_taken    = allocated[p][tail];
    assign beat_ready[p] = odd_half | tail_free | (stage_ready & may_leave[p]);
    assign write         = beat_valid[p] & beat_ready[p];
    assign closes        = write & (odd_half | beat_last);

    assign head_next = (head == 2'(DEPTH - 1)) ? 2'd0 : head + 2'd1;
    assign tail_next = (tail == 2'(DEPTH - 1)) ? 2'd0 : tail + 2'd1;

    assign tail_after = closes ? tail_next : tail;

    // Pointers and entry state
    always_comb begin
      allocated_next = allocated[p];
      done_next      = done;
      last_next      = last_of_batch;
      for (int e = 0; e < DEPTH; e++) begin
        if (pop[p] && head == 2'(e)) begin
          allocated_next[e] = 1'b0;
          done_next[e]      = 1'b0;
        end
        if (write && tail == 2'(e)) begin
          allocated_next[e] = 1'b1;
          done_next[e]      = closes;
          last_next[e]      = beat_last;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head           <= '0;
        tail           <= '0;
        odd_half       <= 1'b0;
        allocated[p]   <= '0;
        done           <= '0;
        tail_free      <= 1'b1;
        batch_whole[p] <= 1'b0;
      end else begin
        if (pop[p]) begin
          head <= head_next;
        end
        if (write) begin
          odd_half <= !closes;
        end
        tail           <= tail_after;
        allocated[p]   <= allocated_next;
        done           <= done_next;
        tail_free      <= !allocated_next[tail_after];
        batch_whole[p] <= |(done_next & last_next) | &done_next;
      end
    end

    // Entry storage
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic         lower_clk;
      logic         upper_clk;
      logic         close_clk;
      logic         write_here;
      logic [154:0] lower_word;          // first, instance, slot, lanes 0 to 3
      logic [127:0] upper_word;          // lanes 4 to 7
      logic [3:0]   close_word;          // joined, last, count of the closing beat

      assign write_here = write && tail == 2'(e);

      iw_clock_gate u_lower_gate (
        .clk       (clk),
        .enable    (write_here & !odd_half),
        .in_reset  (!rst_n),
        .scan_en   (scan_en),
        .gated_clk (lower_clk)
      );

      iw_clock_gate u_upper_gate (
        .clk       (clk),
        .enable    (write_here & odd_half),
        .in_reset  (!rst_n),
        .scan_en   (scan_en),
        .gated_clk (upper_clk)
      );

      iw_clock_gate u_close_gate (
        .clk       (clk),
        .enable    (write_here),
        .in_reset  (!rst_n),
        .scan_en   (scan_en),
        .gated_clk (close_clk)
      );

      always_ff @(posedge lower_clk) begin
        lower_word <= {beat_data[p][140], beat_data[p][157:142], beat_data[p][137:128],
                       beat_data[p][127:0]};
      end

      always_ff @(posedge upper_clk) begin
        upper_word <= beat_data[p][127:0];
      end

      always_ff @(posedge close_clk) begin
        close_word <= {odd_half, beat_data[p][141], beat_data[p][139:138]};
      end

      assign last_of_batch[e] = close_word[2];

      // instance, last, first, pipe, count, slot, lanes
      assign entry_word[e] = {lower_word[153:138], close_word[2], lower_word[154], 1'(p),
                              close_word[3], close_word[1:0], lower_word[137:128],
                              upper_word, lower_word[127:0]};
    end

    assign head_word[p]   = entry_word[head];
    assign head_done[p]   = done[head];

    // Queue checks
    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(write && beat_data[p][140]) || !odd_half);
        assert (!(write && !odd_half && tail_taken) || pop[p]);
        assert (tail_free == !tail_taken);
        assert (batch_whole[p] == (|(done & last_of_batch) | &done));
        assert (!(write && beat_data[p][139:138] != 2'd3) || beat_last);
      end
    end
  end

  // BATCH ARBITER
  always_comb begin
    if (active) begin
      chosen_pipe  = active_pipe;
      chosen_valid = head_done[active_pipe];
    end else begin
      chosen_pipe  = (batch_whole[0] && batch_whole[1]) ? !previous_pipe : batch_whole[1];
      chosen_valid = batch_whole[0] | batch_whole[1];
    end
  end

  assign launch      = chosen_valid & stage_ready;
  assign pop[0]      = launch & !chosen_pipe;
  assign pop[1]      = launch & chosen_pipe;
  assign launch_word = head_word[chosen_pipe];

  logic active_next;
  logic active_pipe_next;
  logic previous_pipe_next;

  assign active_next        = launch ? !launch_word[271] : active;
  assign active_pipe_next   = launch ? chosen_pipe : active_pipe;
  assign previous_pipe_next = (launch && !active) ? chosen_pipe : previous_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      active_pipe   <= 1'b0;
      previous_pipe <= 1'b1;
      may_leave[0]  <= 1'b1;
      may_leave[1]  <= 1'b0;
    end else begin
      active        <= active_next;
      active_pipe   <= active_pipe_next;
      previous_pipe <= previous_pipe_next;
      may_leave[0]  <= active_next ? !active_pipe_next : previous_pipe_next;
      may_leave[1]  <= active_next ? active_pipe_next : !previous_pipe_next;
    end
  end

  // Arbiter checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (may_leave[0] == (active ? !active_pipe : previous_pipe));
      assert (may_leave[1] == (active ? active_pipe : !previous_pipe));
    end
  end

  // OUTPUT REGISTER
  // The spare register takes a wave when dispatch stalls, so wave_ready reaches only this
  // stage's enables and the arbiter sees a registered stage_ready.
  logic         main_valid;
  logic         spare_valid;
  logic         spare_valid_next;
  logic [287:0] spare_word;
  logic         give;
  logic         main_load;
  logic         main_clk;
  logic         spare_clk;

  assign wave_valid       = main_valid & rst_n;
  assign give             = main_valid & wave_ready;
  assign main_load        = give | !main_valid;
  assign spare_valid_next = main_load ? 1'b0 : (spare_valid | launch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid    <= 1'b0;
      spare_valid   <= 1'b0;
      stage_ready   <= 1'b0;
      evt_wave_beat <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= spare_valid | launch;
      end
      spare_valid   <= spare_valid_next;
      stage_ready   <= !spare_valid_next;
      evt_wave_beat <= give;
    end
  end

  iw_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load & (spare_valid | launch)),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  iw_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (launch & !main_load),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    wave_data <= spare_valid ? spare_word : launch_word;
  end

  always_ff @(posedge spare_clk) begin
    spare_word <= launch_word;
  end

  // STATUS
  assign idle = !beat_valid[0] && !beat_valid[1] && allocated[0] == '0 && allocated[1] == '0
                && !main_valid;

endmodule
