// Order merge: sends both pipes' triangle records to setup in chunk order, against setup credits.
module iw_order_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rec0_valid,
  output logic         rec0_ready,
  input  logic [101:0] rec0_data,
  input  logic         rec1_valid,
  output logic         rec1_ready,
  input  logic [101:0] rec1_data,
  output logic         tri_valid,
  input  logic         tri_ready,
  output logic [103:0] tri_data,
  input  logic [1:0]   credit_count,
  input  logic [8:0]   cfg_setup_slots,
  output logic [1:0]   evt_triangles,
  output logic         evt_credit_stall,
  output logic         idle
);

  // SKID BUFFERS
  logic         beat_valid [2];
  logic         beat_ready [2];
  logic [101:0] beat_data  [2];
  logic         skid_ready [2];

  // Readies and valids that leave the block are also masked by the reset itself, which asserts
  // asynchronously, so no transfer completes at the edge where the synchronous reset acts.
  assign rec0_ready = skid_ready[0] & rst_n;
  assign rec1_ready = skid_ready[1] & rst_n;

  iw_skid #(.WIDTH(102)) u_rec0_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rec0_valid),
    .in_ready  (skid_ready[0]),
    .in_data   (rec0_data),
    .out_valid (beat_valid[0]),
    .out_ready (beat_ready[0]),
    .out_data  (beat_data[0])
  );

  iw_skid #(.WIDTH(102)) u_rec1_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rec1_valid),
    .in_ready  (skid_ready[1]),
    .in_data   (rec1_data),
    .out_valid (beat_valid[1]),
    .out_ready (beat_ready[1]),
    .out_data  (beat_data[1])
  );

  // MERGE
  logic         turn;                    // pipe of the chunk being sent
  logic [1:0]   consumed;                // records of the head beat already sent
  logic [8:0]   credits;
  logic [8:0]   credits_next;
  logic [3:1]   enough_for;              // at least 1, 2 or 3 credits, registered
  logic [1:0]   credit_in;               // credit_count, registered
  logic [8:0]   slots_in;                // cfg_setup_slots, registered
  logic [8:0]   slots_held;
  logic         stage_ready;
  logic         take;
  logic         send;
  logic         short_of_credits;
  logic [1:0]   remaining;
  logic [1:0]   send_count;
  logic         end_of_chunk;
  logic [32:0]  head_record [3];
  logic [32:0]  send_record [3];
  logic [103:0] send_word;
  logic [1:0]   beat_remaining [2];
  logic         beat_empty     [2];
  logic         beat_covered   [2];      // every remaining record has a credit

  for (genvar p = 0; p < 2; p++) begin : g_pipe
    assign beat_remaining[p] = beat_data[p][100:99] - consumed;
    assign beat_empty[p]     = beat_data[p][100:99] == 2'd0;
    assign beat_covered[p]   = (beat_remaining[p] == 2'd3) ? enough_for[3] :
                               (beat_remaining[p] == 2'd2) ? enough_for[2] :
                               (beat_remaining[p] == 2'd1) ? enough_for[1] : 1'b1;

    // A beat of no records ends an empty chunk and is dropped without waiting for credits.
    assign beat_ready[p] = (turn == 1'(p)) & (beat_empty[p] | (beat_covered[p] & stage_ready));
  end

  assign remaining    = beat_remaining[turn];
  assign end_of_chunk = beat_data[turn][101];
  assign take         = beat_valid[turn] & beat_ready[turn];

  // Records to send
  // With fewer credits than records, the beat leaves in parts, so a count of 1 or 2 still
  // lets records through.
  assign send_count = beat_covered[turn] ? remaining :
                      enough_for[2]      ? 2'd2 :
                      enough_for[1]      ? 2'd1 : 2'd0;

  assign send             = beat_valid[turn] & (send_count != 2'd0) & stage_ready;
  assign short_of_credits = beat_valid[turn] & !beat_covered[turn];

  for (genvar r = 0; r < 3; r++) begin : g_record
    assign head_record[r] = beat_data[turn][33*r+32:33*r];
  end

  assign send_record[0] = (consumed == 2'd0) ? head_record[0] :
                          (consumed == 2'd1) ? head_record[1] : head_record[2];
  assign send_record[1] = (consumed == 2'd0) ? head_record[1] : head_record[2];
  assign send_record[2] = head_record[2];

  // Pipe bit goes in as record bit 30
  for (genvar r = 0; r < 3; r++) begin : g_insert
    assign send_word[34*r+33:34*r] = {send_record[r][32:30], turn, send_record[r][29:0]};
  end

  assign send_word[103:102] = send_count;

  // Turn and credits
  // The count loads the configured slot count while in reset and whenever that count is
  // written, because setup returns no credit for slots it held before. The comparisons with
  // a beat's records are made a cycle ahead, because the skids' readies end at clock gates.
  assign credits_next = !rst_n                   ? cfg_setup_slots :
                        slots_in != slots_held   ? slots_in :
                        credits + 9'(credit_in) - (send ? 9'(send_count) : 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn             <= 1'b0;
      consumed         <= '0;
      credit_in        <= '0;
      slots_in         <= cfg_setup_slots;
      slots_held       <= cfg_setup_slots;
      evt_credit_stall <= 1'b0;
    end else begin
      if (take && end_of_chunk) begin
        turn <= !turn;
      end
      if (take) begin
        consumed <= 2'd0;
      end else if (send) begin
        consumed <= consumed + send_count;
      end
      credit_in        <= credit_count;
      slots_in         <= cfg_setup_slots;
      slots_held       <= slots_in;
      evt_credit_stall <= short_of_credits;
    end
    credits    <= credits_next;
    enough_for <= {credits_next >= 9'd3, credits_next >= 9'd2, credits_next != 9'd0};
  end

  // OUTPUT REGISTER
  // The spare register takes a beat when setup stalls, so tri_ready reaches only this stage's
  // enables and the merge sees a registered stage_ready.
  logic         main_valid;
  logic         spare_valid;
  logic         spare_valid_next;
  logic [103:0] spare_word;
  logic         give;
  logic         main_load;
  logic         main_clk;
  logic         spare_clk;

  assign tri_valid        = main_valid & rst_n;
  assign give             = main_valid & tri_ready;
  assign main_load        = give | !main_valid;
  assign spare_valid_next = main_load ? 1'b0 : (spare_valid | send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid    <= 1'b0;
      spare_valid   <= 1'b0;
      stage_ready   <= 1'b0;
      evt_triangles <= '0;
    end else begin
      if (main_load) begin
        main_valid <= spare_valid | send;
      end
      spare_valid   <= spare_valid_next;
      stage_ready   <= !spare_valid_next;
      evt_triangles <= give ? tri_data[103:102] : 2'd0;
    end
  end

  iw_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load & (spare_valid | send)),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  iw_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (send & !main_load),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    tri_data <= spare_valid ? spare_word : send_word;
  end

  always_ff @(posedge spare_clk) begin
    spare_word <= send_word;
  end

  // STATUS
  assign idle = !beat_valid[0] && !beat_valid[1] && !main_valid;

  // Credit checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert ({1'b0, credits} + 10'(credit_in) <= 10'd511);
      assert (enough_for == {credits >= 9'd3, credits >= 9'd2, credits != 9'd0});
    end
  end

endmodule
