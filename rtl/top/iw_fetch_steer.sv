// Response steering: registers each read response and sends it to the bank of its chunk, in request order.
module iw_fetch_steer #(
  parameter int INDEX_BITS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,
  input  logic                       scan_en,
  input  logic                       rdrsp_valid,
  output logic                       rdrsp_ready,
  input  logic [255:0]               rdrsp_data,
  output logic [1:0]                 steer_next,
  input  logic [1:0][INDEX_BITS-1:0] steer_index,
  input  logic [1:0][62:0]           steer_data,
  input  logic [1:0]                 bank_ready,
  input  logic [1:0]                 bank_ready_next,
  output logic                       word_valid,
  output logic                       word_move,
  output logic [255:0]               word_data,
  output logic                       word_bank,
  output logic                       word_first,
  output logic [INDEX_BITS-1:0]      word_index,
  output logic                       word_size,
  output logic                       word_restart,
  output logic                       word_instance_first,
  output logic                       idle
);

  logic        ready_held;
  logic        accept;
  logic        steer_bank;
  logic [4:0]  chunk_words_left;
  logic [62:0] fixed;
  logic        first;
  logic [4:0]  chunk_remaining;
  logic        last;
  logic        size_now;
  logic        restart_now;

  logic        held_clk;
  logic        held_size;
  logic        held_restart;

  logic        input_clk;
  logic        valid_next;
  logic        bank_next;

  // CHUNK OF THE NEXT RESPONSE
  // Ready is also masked by the port copy of the reset, which asserts asynchronously, so no transfer completes before the synchronous reset acts.
  assign rdrsp_ready = ready_held & port_rst_n;
  assign accept      = rdrsp_valid & rdrsp_ready;
  assign fixed  = steer_data[steer_bank];
  assign first  = (chunk_words_left == 5'd0);

  assign chunk_remaining = first ? fixed[56:52] : chunk_words_left;
  assign last            = (chunk_remaining == 5'd1);
  assign size_now        = first ? fixed[50] : held_size;
  assign restart_now     = first ? fixed[51] : held_restart;

  assign steer_next[0] = accept & first & !steer_bank;
  assign steer_next[1] = accept & first & steer_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_bank       <= 1'b0;
      chunk_words_left <= 5'd0;
    end else if (accept) begin
      chunk_words_left <= chunk_remaining - 5'd1;
      if (last) begin
        steer_bank <= !steer_bank;
      end
    end
  end

  iw_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (accept & first),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_size    <= fixed[50];
    held_restart <= fixed[51];
  end

  // INPUT REGISTER
  iw_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    word_data           <= rdrsp_data;
    word_bank           <= steer_bank;
    word_first          <= first;
    word_index          <= steer_index[steer_bank];
    word_size           <= size_now;
    word_restart        <= restart_now;
    word_instance_first <= first & fixed[62];
  end

  // READY
  // The response waits here only while its bank's write buffer is full, and only then is rdrsp_ready low.
  assign word_move  = word_valid & bank_ready[word_bank];
  assign valid_next = accept | (word_valid & !word_move);
  assign bank_next  = accept ? steer_bank : word_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      ready_held <= 1'b0;
    end else begin
      word_valid <= valid_next;
      ready_held <= !valid_next | bank_ready_next[bank_next];
    end
  end

  assign idle = !word_valid;

endmodule
