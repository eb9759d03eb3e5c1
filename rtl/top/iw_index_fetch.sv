// Index fetch: request walk, chunk entries, response steering, restart scanner and the two read-return banks.
module iw_index_fetch (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,
  input  logic               scan_en,
  input  logic               draw_valid,
  output logic               draw_take,
  input  logic [147:0]       draw_data,
  output logic               rdreq_valid,
  input  logic               rdreq_ready,
  output logic [63:0]        rdreq_data,
  input  logic               rdrsp_valid,
  output logic               rdrsp_ready,
  input  logic [255:0]       rdrsp_data,
  output logic [1:0]         chunk_valid,
  output logic [1:0][162:0]  chunk_data,
  input  logic [1:0]         chunk_take,
  output logic [1:0]         word_valid,
  output logic [1:0][255:0]  word_data,
  input  logic [1:0]         word_take,
  output logic               evt_request,
  output logic               idle
);

  // Four chunks per pipe cover a full bank of 16-word chunks.
  localparam int CHUNKS     = 4;
  localparam int INDEX_BITS = $clog2(CHUNKS);

  logic [1:0]                 chunk_full;
  logic [1:0]                 reserve;
  logic [62:0]                reserve_data;
  logic [1:0]                 slot_release;
  logic                       walk_idle;

  logic [1:0]                 steer_next;
  logic [1:0][INDEX_BITS-1:0] steer_index;
  logic [1:0][62:0]           steer_data;
  logic [1:0]                 bank_ready;
  logic [1:0]                 bank_ready_next;
  logic [1:0]                 chunk_empty;
  logic [1:0]                 bank_empty;

  logic                       response_valid;
  logic                       response_move;
  logic [255:0]               response_data;
  logic                       response_bank;
  logic                       response_first;
  logic [INDEX_BITS-1:0]      response_index;
  logic                       response_size;
  logic                       response_restart;
  logic                       response_instance_first;
  logic                       steer_idle;

  logic                       context_write;
  logic [100:0]               context_data;

  // REQUEST WALK
  iw_fetch_walk u_walk (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_rst_n   (port_rst_n),
    .scan_en      (scan_en),
    .draw_valid   (draw_valid),
    .draw_take    (draw_take),
    .draw_data    (draw_data),
    .rdreq_valid  (rdreq_valid),
    .rdreq_ready  (rdreq_ready),
    .rdreq_data   (rdreq_data),
    .chunk_full   (chunk_full),
    .reserve      (reserve),
    .reserve_data (reserve_data),
    .slot_release (slot_release),
    .evt_request  (evt_request),
    .idle         (walk_idle)
  );

  // RESPONSE STEERING
  iw_fetch_steer #(
    .INDEX_BITS (INDEX_BITS)
  ) u_steer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .port_rst_n          (port_rst_n),
    .scan_en             (scan_en),
    .rdrsp_valid         (rdrsp_valid),
    .rdrsp_ready         (rdrsp_ready),
    .rdrsp_data          (rdrsp_data),
    .steer_next          (steer_next),
    .steer_index         (steer_index),
    .steer_data          (steer_data),
    .bank_ready          (bank_ready),
    .bank_ready_next     (bank_ready_next),
    .word_valid          (response_valid),
    .word_move           (response_move),
    .word_data           (response_data),
    .word_bank           (response_bank),
    .word_first          (response_first),
    .word_index          (response_index),
    .word_size           (response_size),
    .word_restart        (response_restart),
    .word_instance_first (response_instance_first),
    .idle                (steer_idle)
  );

  // RESTART SCANNER
  iw_restart_scan u_scan (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .word_move           (response_move),
    .word_data           (response_data),
    .word_size           (response_size),
    .word_restart        (response_restart),
    .word_first          (response_first),
    .word_instance_first (response_instance_first),
    .context_write       (context_write),
    .context_data        (context_data)
  );

  // PER PIPE: CHUNK ENTRIES AND BANK
  for (genvar p = 0; p < 2; p++) begin : g_pipe
    iw_chunk_queue #(
      .DEPTH (CHUNKS)
    ) u_chunks (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .reserve       (reserve[p]),
      .reserve_data  (reserve_data),
      .full          (chunk_full[p]),
      .steer_next    (steer_next[p]),
      .steer_index   (steer_index[p]),
      .steer_data    (steer_data[p]),
      .context_write (context_write & (response_bank == 1'(p))),
      .context_index (response_index),
      .context_data  (context_data),
      .head_valid    (chunk_valid[p]),
      .head_data     (chunk_data[p]),
      .head_pop      (chunk_take[p]),
      .empty         (chunk_empty[p])
    );

    iw_return_bank u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .write_valid      (response_valid & (response_bank == 1'(p))),
      .write_data       (response_data),
      .write_ready      (bank_ready[p]),
      .write_ready_next (bank_ready_next[p]),
      .word_valid       (word_valid[p]),
      .word_data        (word_data[p]),
      .word_take        (word_take[p]),
      .slot_release     (slot_release[p]),
      .empty            (bank_empty[p])
    );
  end

  assign idle = walk_idle & steer_idle & (&chunk_empty) & (&bank_empty);

endmodule
