// Ironwork-PA: vertex reuse and primitive assembly front end of one shader-array cluster.
module ironwork_pa (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         draw_valid,
  output logic         draw_ready,
  input  logic [95:0]  draw_data,
  output logic         rdreq_valid,
  input  logic         rdreq_ready,
  output logic [63:0]  rdreq_data,
  input  logic         rdrsp_valid,
  output logic         rdrsp_ready,
  input  logic [255:0] rdrsp_data,
  output logic         wave_valid,
  input  logic         wave_ready,
  output logic [287:0] wave_data,
  output logic         tri_valid,
  input  logic         tri_ready,
  output logic [103:0] tri_data,
  input  logic [1:0]   credit_count,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                core_rst_n;
  logic                port_rst_n;

  logic                draw_queued;
  logic                draw_take;
  logic [147:0]        draw_fields;
  logic                evt_packet_error;
  logic                evt_draw;
  logic                queue_empty;

  logic [1:0]          chunk_valid;
  logic [1:0][162:0]   chunk_data;
  logic [1:0]          chunk_take;
  logic [1:0]          word_valid;
  logic [1:0][255:0]   word_data;
  logic [1:0]          word_take;
  logic                evt_request;
  logic                fetch_idle;

  logic [1:0]          group_valid;
  logic [1:0]          group_ready;
  logic [1:0][191:0]   group_data;
  logic [1:0]          expander_idle;

  logic [1:0]          in_valid;
  logic [1:0]          in_ready;
  logic [1:0][191:0]   in_data;
  logic [1:0]          lane_valid;
  logic [1:0]          lane_ready;
  logic [1:0][157:0]   lane_data;
  logic [1:0]          rec_valid;
  logic [1:0]          rec_ready;
  logic [1:0][104:0]   rec_data;
  logic [1:0]          rec_retire;
  logic [1:0][2:0]     pipe_lanes;
  logic [1:0]          pipe_batch;
  logic [1:0][2:0]     evt_lanes;
  logic [1:0]          evt_batch;
  logic [1:0]          pipe_idle;

  logic                cfg_provoking_last;
  logic [8:0]          cfg_setup_slots;
  logic [5:0]          cfg_live_batches;
  logic [1:0]          evt_triangles;
  logic                evt_wave_beat;
  logic                evt_credit_stall;
  logic                launch_idle;
  logic                merge_idle;
  logic                status_idle;
  logic                status_queue_empty;

  // CORE RESET
  iw_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // The port readies and valids get their own synchronizer, because core_rst_n reaches every flop and comes too late for the port budgets.
  iw_reset_sync u_port_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  // DRAW INTAKE
  iw_draw_intake u_intake (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (port_rst_n),
    .scan_en          (scan_en),
    .draw_valid       (draw_valid),
    .draw_ready       (draw_ready),
    .draw_data        (draw_data),
    .out_valid        (draw_queued),
    .out_take         (draw_take),
    .out_data         (draw_fields),
    .evt_packet_error (evt_packet_error),
    .evt_draw         (evt_draw),
    .queue_empty      (queue_empty)
  );

  // INDEX FETCH
  iw_index_fetch u_fetch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (port_rst_n),
    .scan_en     (scan_en),
    .draw_valid  (draw_queued),
    .draw_take   (draw_take),
    .draw_data   (draw_fields),
    .rdreq_valid (rdreq_valid),
    .rdreq_ready (rdreq_ready),
    .rdreq_data  (rdreq_data),
    .rdrsp_valid (rdrsp_valid),
    .rdrsp_ready (rdrsp_ready),
    .rdrsp_data  (rdrsp_data),
    .chunk_valid (chunk_valid),
    .chunk_data  (chunk_data),
    .chunk_take  (chunk_take),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_take   (word_take),
    .evt_request (evt_request),
    .idle        (fetch_idle)
  );

  // EXPANDER LANES AND BOUNDARY REGISTERS
  for (genvar p = 0; p < 2; p++) begin : g_lane
    iw_expander u_expander (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .chunk_valid (chunk_valid[p]),
      .chunk_data  (chunk_data[p]),
      .chunk_take  (chunk_take[p]),
      .word_valid  (word_valid[p]),
      .word_data   (word_data[p]),
      .word_take   (word_take[p]),
      .group_valid (group_valid[p]),
      .group_ready (group_ready[p]),
      .group_data  (group_data[p]),
      .idle        (expander_idle[p])
    );

    iw_skid #(
      .WIDTH (192)
    ) u_boundary (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (group_valid[p]),
      .in_ready  (group_ready[p]),
      .in_data   (group_data[p]),
      .out_valid (in_valid[p]),
      .out_ready (in_ready[p]),
      .out_data  (in_data[p])
    );
  end

  // REUSE PIPES
  iw_pipe u_pipe0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[5:0]),
    .scan_out           (scan_out[5:0]),
    .in_valid           (in_valid[0]),
    .in_ready           (in_ready[0]),
    .in_data            (in_data[0]),
    .lane_valid         (lane_valid[0]),
    .lane_ready         (lane_ready[0]),
    .lane_data          (lane_data[0]),
    .rec_valid          (rec_valid[0]),
    .rec_ready          (rec_ready[0]),
    .rec_data           (rec_data[0]),
    .rec_retire         (rec_retire[0]),
    .evt_lanes          (pipe_lanes[0]),
    .evt_batch          (pipe_batch[0]),
    .cfg_provoking_last (cfg_provoking_last),
    .cfg_live_batches   (cfg_live_batches)
  );

  iw_pipe u_pipe1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:6]),
    .scan_out           (scan_out[11:6]),
    .in_valid           (in_valid[1]),
    .in_ready           (in_ready[1]),
    .in_data            (in_data[1]),
    .lane_valid         (lane_valid[1]),
    .lane_ready         (lane_ready[1]),
    .lane_data          (lane_data[1]),
    .rec_valid          (rec_valid[1]),
    .rec_ready          (rec_ready[1]),
    .rec_data           (rec_data[1]),
    .rec_retire         (rec_retire[1]),
    .evt_lanes          (pipe_lanes[1]),
    .evt_batch          (pipe_batch[1]),
    .cfg_provoking_last (cfg_provoking_last),
    .cfg_live_batches   (cfg_live_batches)
  );

  // The top's own chains (12 to 15) are stitched in the layout.
  assign scan_out[15:12] = 4'd0;

  // PIPE ACTIVITY
  // The pipe has no idle port, so the top counts chunks between their end-of-chunk group and record beat, and batches between close and last lane beat.
  for (genvar p = 0; p < 2; p++) begin : g_track
    logic [8:0] chunks_inside;
    logic [8:0] batches_open;
    logic       chunk_in;
    logic       chunk_out;
    logic       batch_out;

    assign chunk_in  = in_valid[p] & in_ready[p] & in_data[p][131];
    assign chunk_out = rec_valid[p] & rec_ready[p] & rec_data[p][101];
    assign batch_out = lane_valid[p] & lane_ready[p] & lane_data[p][141];

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        evt_lanes[p]  <= 3'd0;
        evt_batch[p]  <= 1'b0;
        chunks_inside <= 9'd0;
        batches_open  <= 9'd0;
      end else begin
        evt_lanes[p]  <= pipe_lanes[p];
        evt_batch[p]  <= pipe_batch[p];
        chunks_inside <= chunks_inside + {8'd0, chunk_in} - {8'd0, chunk_out};
        batches_open  <= batches_open + {8'd0, evt_batch[p]} - {8'd0, batch_out};
      end
    end

    assign pipe_idle[p] = (chunks_inside == 9'd0) & (batches_open == 9'd0);
  end

  // WAVE LAUNCH
  iw_wave_launch u_launch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane0_valid   (lane_valid[0]),
    .lane0_ready   (lane_ready[0]),
    .lane0_data    (lane_data[0]),
    .lane1_valid   (lane_valid[1]),
    .lane1_ready   (lane_ready[1]),
    .lane1_data    (lane_data[1]),
    .wave_valid    (wave_valid),
    .wave_ready    (wave_ready),
    .wave_data     (wave_data),
    .evt_wave_beat (evt_wave_beat),
    .idle          (launch_idle)
  );

  // ORDER MERGE
  iw_order_merge u_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .rec0_valid       (rec_valid[0]),
    .rec0_ready       (rec_ready[0]),
    .rec0_data        (rec_data[0]),
    .rec1_valid       (rec_valid[1]),
    .rec1_ready       (rec_ready[1]),
    .rec1_data        (rec_data[1]),
    .rec_retire       (rec_retire),
    .tri_valid        (tri_valid),
    .tri_ready        (tri_ready),
    .tri_data         (tri_data),
    .credit_count     (credit_count),
    .cfg_setup_slots  (cfg_setup_slots),
    .evt_triangles    (evt_triangles),
    .evt_credit_stall (evt_credit_stall),
    .idle             (merge_idle)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_idle        <= 1'b0;
      status_queue_empty <= 1'b0;
    end else begin
      status_idle        <= queue_empty
                          & fetch_idle
                          & (&expander_idle)
                          & !(|in_valid)
                          & (&pipe_idle)
                          & launch_idle
                          & merge_idle;
      status_queue_empty <= queue_empty;
    end
  end

  // REGISTERS
  iw_regs u_regs (
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .cfg_provoking_last (cfg_provoking_last),
    .cfg_count_enable   (),
    .cfg_setup_slots    (cfg_setup_slots),
    .cfg_live_batches   (cfg_live_batches),
    .status_idle        (status_idle),
    .status_queue_empty (status_queue_empty),
    .evt_packet_error   (evt_packet_error),
    .evt_draw           (evt_draw),
    .evt_request        (evt_request),
    .evt_triangles      (evt_triangles),
    .evt_wave_beat      (evt_wave_beat),
    .evt_lanes0         (evt_lanes[0]),
    .evt_lanes1         (evt_lanes[1]),
    .evt_batch0         (evt_batch[0]),
    .evt_batch1         (evt_batch[1]),
    .evt_credit_stall   (evt_credit_stall)
  );

endmodule
