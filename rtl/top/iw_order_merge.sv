// Order merge: sends both pipes' triangle records to setup in chunk order, against setup credits.
module iw_order_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rec0_valid,
  output logic         rec0_ready,
  input  logic [104:0] rec0_data,
  input  logic         rec1_valid,
  output logic         rec1_ready,
  input  logic [104:0] rec1_data,
  output logic [1:0]   rec_retire,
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
  logic [104:0] beat_data  [2];
  logic         skid_ready [2];

  // Readies and valids that leave the block are also masked by the reset itself, which asserts
  // asynchronously, so no transfer completes at the edge where the synchronous reset acts.
  assign rec0_ready = skid_ready[0] & rst_n;
  assign rec1_ready = skid_ready[1] & rst_n;

  iw_skid #(.WIDTH(105)) u_rec0_skid (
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

  iw_skid #(.WIDTH(105)) u_rec1_skid (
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
  logic         mark_room;               // the retire queue can take a mark, registered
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

    // A beat of no records ends a chunk and is dropped without waiting for credits.
    assign beat_ready[p] = (turn == 1'(p)) & mark_room & (beat_empty[p] | (beat_covered[p] & stage_ready));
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

  assign send             = beat_valid[turn] & (send_count != 2'd0) & stage_ready & mark_room;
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

  // RETIRE MARKS
  // A mark holds a pipe and the running count of the record that ends one of its batches. A flagged record
  // is the first of a batch opened by a cut, so the record before it ends a batch. A chunk's last record
  // ends one too. A flag and a chunk end in one send make one mark for both batches.
  localparam int MARKS = 16;

  logic [9:0]  sent;                     // records sent, modulo 1,024
  logic [9:0]  sent_next;
  logic [9:0]  returned;                 // credits returned
  logic        chunk_sent;               // the chunk being sent has sent a record
  logic [2:0]  in_send;                  // head beat records in this send
  logic [2:0]  flagged;
  logic [9:0]  flag_count;
  logic        end_mark;
  logic        push;
  logic [11:0] push_mark;                // pipe, two batches, count
  logic [11:0] marks [MARKS];
  logic [11:0] head_mark;
  logic [3:0]  mark_write;
  logic [3:0]  mark_read;
  logic [4:0]  mark_count;
  logic [4:0]  mark_count_next;
  logic [9:0]  head_distance;
  logic        head_reached;
  logic        second_pulse;             // first pulse of a two-batch head mark given
  logic        pop;

  assign sent_next = send ? sent + 10'(send_count) : sent;

  always_comb begin
    flag_count = '0;
    for (int r = 0; r < 3; r++) begin
      in_send[r] = send && 2'(r) >= consumed && 3'(r) < 3'(consumed) + 3'(send_count);
      flagged[r] = in_send[r] && beat_data[turn][102 + r];
      flag_count = flag_count | (flagged[r] ? sent + 10'(r) - 10'(consumed) : 10'd0);
    end
  end

  assign end_mark  = take && end_of_chunk && (chunk_sent || send);
  assign push      = end_mark || |flagged;
  assign push_mark = {turn, end_mark && |flagged, end_mark ? sent_next : flag_count};

  for (genvar i = 0; i < MARKS; i++) begin : g_mark
    logic        mark_clk;
    logic [11:0] mark;

    iw_clock_gate u_mark_gate (
      .clk       (clk),
      .enable    (push && mark_write == 4'(i)),
      .in_reset  (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (mark_clk)
    );

    always_ff @(posedge mark_clk) begin
      mark <= push_mark;
    end

    assign marks[i] = mark;
  end

  always_comb begin
    head_mark = '0;
    for (int i = 0; i < MARKS; i++) begin
      head_mark = head_mark | (mark_read == 4'(i) ? marks[i] : 12'd0);
    end
  end

  // Fewer than 512 records are ever uncredited, so a difference below 512 means the count has been reached.
  assign head_distance   = returned - head_mark[9:0];
  assign head_reached    = mark_count != 5'd0 && !head_distance[9];
  assign pop             = head_reached && (!head_mark[10] || second_pulse);
  assign mark_count_next = mark_count + 5'(push) - 5'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent         <= '0;
      returned     <= '0;
      chunk_sent   <= 1'b0;
      mark_write   <= '0;
      mark_read    <= '0;
      mark_count   <= '0;
      mark_room    <= 1'b0;
      second_pulse <= 1'b0;
      rec_retire   <= '0;
    end else begin
      sent         <= sent_next;
      returned     <= returned + 10'(credit_in);
      chunk_sent   <= !(take && end_of_chunk) && (chunk_sent || send);
      mark_write   <= mark_write + 4'(push);
      mark_read    <= mark_read + 4'(pop);
      mark_count   <= mark_count_next;
      mark_room    <= mark_count_next != 5'(MARKS);
      second_pulse <= head_reached && !pop;
      rec_retire   <= {head_reached && head_mark[11], head_reached && !head_mark[11]};
    end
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
      assert (!(push && mark_count == 5'(MARKS)));
    end
  end

endmodule
