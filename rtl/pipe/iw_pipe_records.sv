// Record buffer: packs triangle records six to a word and sends them to the order merge in triangle order.
module iw_pipe_records (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the assembler
  input  logic         record_valid,
  input  logic [1:0]   record_count,
  input  logic         record_end,
  input  logic [67:0]  record_data,

  // to the order merge
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [104:0] rec_data,

  output logic [7:0]   stored_words
);

  // A word holds six 34-bit records (with their cut flags), the record count and the end-of-chunk mark.
  localparam int WORD = 208;

  // ACCUMULATOR
  logic [33:0] gather [6];
  logic [2:0]  gather_count;
  logic [33:0] joined [7];
  logic [2:0]  joined_count;
  logic        joined_end;

  always_comb begin
    joined_count = gather_count + (record_valid ? 3'(record_count) : 3'd0);
    joined_end   = record_valid && record_end;
    for (int i = 0; i < 7; i++) begin
      joined[i] = '0;
      if (3'(i) < gather_count) begin
        joined[i] = gather[i % 6];
      end else if (3'(i) == gather_count) begin
        joined[i] = record_data[33:0];
      end else if (3'(i) == gather_count + 3'd1) begin
        joined[i] = record_data[67:34];
      end
    end
  end

  // WORD FORMING
  logic [WORD-1:0] first_word;
  logic [WORD-1:0] second_word;
  logic            stored_empty;
  logic            read_pending;
  logic            read_bank;
  logic [1:0]      held;          // words in the two read buffers
  logic            word_done;
  logic            held_room;
  logic            direct;
  logic [1:0]      writes;
  logic [2:0]      gather_next_count;
  logic            read_issue;
  logic [7:0]      write_pointer;
  logic [7:0]      read_pointer;

  assign stored_words = write_pointer - read_pointer;
  assign stored_empty = stored_words == 8'd0;
  assign held_room    = 2'(held - 2'(word_done)) + 2'(read_pending) <= 2'd1;

  // The records go straight to the read buffers, skipping the memory, whenever nothing older waits there.
  assign direct = stored_empty && !read_pending && held_room && joined_count <= 3'd6
                  && (joined_count != 3'd0 || joined_end);

  always_comb begin
    first_word  = '0;
    second_word = '0;
    for (int i = 0; i < 6; i++) begin
      first_word[34 * i +: 34] = (3'(i) < joined_count) ? joined[i] : 34'd0;
    end
    second_word[33:0] = joined[6];

    writes            = '0;
    gather_next_count = joined_count;
    if (direct) begin
      first_word[206:204] = joined_count;
      first_word[207]     = joined_end;
      gather_next_count   = '0;
    end else if (joined_end) begin
      first_word[206:204]  = joined_count > 3'd6 ? 3'd6 : joined_count;
      first_word[207]      = joined_count <= 3'd6;
      second_word[206:204] = 3'd1;
      second_word[207]     = 1'b1;
      writes            = joined_count > 3'd6 ? 2'd2 : 2'd1;
      gather_next_count = '0;
    end else if (joined_count >= 3'd6) begin
      first_word[206:204] = 3'd6;
      writes            = 2'd1;
      gather_next_count = joined_count - 3'd6;
    end
  end

  logic gather_clk;

  iw_clock_gate u_gather_gate (
    .clk       (clk),
    .enable    (record_valid || gather_count != 3'd0),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    if (!rst_n) begin
      gather_count <= '0;
    end else begin
      gather_count <= gather_next_count;
    end
  end

  // After a full word only the seventh record stays, so the other places may take anything.
  always_ff @(posedge gather_clk) begin
    gather[0] <= (writes != 2'd0 && !joined_end) ? joined[6] : joined[0];
    for (int i = 1; i < 6; i++) begin
      gather[i] <= joined[i];
    end
  end

  // MEMORY
  // Word w sits in bank w[0], so the two words of one cycle never share a bank. A write wins its bank.
  logic [255:0] bank_read [2];
  logic [1:0]   bank_write;
  logic [255:0] bank_write_data [2];
  logic [5:0]   bank_write_address [2];
  logic [7:0]   second_pointer;

  assign second_pointer = write_pointer + 8'd1;

  always_comb begin
    bank_write            = '0;
    bank_write_data[0]    = {48'd0, first_word};
    bank_write_data[1]    = {48'd0, first_word};
    bank_write_address[0] = write_pointer[6:1];
    bank_write_address[1] = write_pointer[6:1];
    if (writes != 2'd0) begin
      bank_write[write_pointer[0]] = 1'b1;
    end
    if (writes == 2'd2) begin
      bank_write[second_pointer[0]]         = 1'b1;
      bank_write_data[second_pointer[0]]    = {48'd0, second_word};
      bank_write_address[second_pointer[0]] = second_pointer[6:1];
    end
  end

  assign read_issue = !stored_empty && held_room && !bank_write[read_pointer[0]];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    iw_ram_64x256 u_records (
      .clk        (clk),
      .enable     (bank_write[b] || (read_issue && read_pointer[0] == 1'(b))),
      .write      (bank_write[b]),
      .address    (bank_write[b] ? bank_write_address[b] : read_pointer[6:1]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read[b])
    );
  end

  // READ BUFFERS
  logic [WORD-1:0] buffer [2];
  logic            head;
  logic            half;          // the first three records of the head word have left
  logic            push;
  logic [WORD-1:0] push_word;

  assign push      = read_pending || direct;
  assign push_word = read_pending ? bank_read[read_bank][WORD-1:0] : first_word;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic            buffer_clk;
    logic [WORD-1:0] word;

    iw_clock_gate u_buffer_gate (
      .clk       (clk),
      .enable    (push && (head ^ held[0]) == 1'(b)),
      .in_reset  (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      word <= push_word;
    end

    assign buffer[b] = word;
  end

  // BEATS
  logic [WORD-1:0] head_word;
  logic [2:0]      head_count;
  logic [2:0]      remaining;
  logic            beat_ready;
  logic            beat_send;
  logic [104:0]    beat;

  assign head_word  = buffer[head];
  assign head_count = head_word[206:204];
  assign remaining  = head_count - (half ? 3'd3 : 3'd0);
  assign word_done  = beat_send && remaining <= 3'd3;
  assign beat_send  = beat_ready && held != 2'd0;

  always_comb begin
    beat = '0;
    for (int j = 0; j < 3; j++) begin
      beat[33 * j +: 33] = half ? head_word[34 * (3 + j) +: 33] : head_word[34 * j +: 33];
      beat[102 + j]      = half ? head_word[34 * (3 + j) + 33] : head_word[34 * j + 33];
    end
    beat[100:99] = remaining > 3'd3 ? 2'd3 : 2'(remaining);
    beat[101]    = head_word[207] && remaining <= 3'd3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_pending  <= 1'b0;
      read_bank     <= 1'b0;
      held          <= '0;
      head          <= 1'b0;
      half          <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 8'(writes);
      read_pointer  <= read_pointer + 8'(read_issue);
      read_pending  <= read_issue;
      read_bank     <= read_pointer[0];
      held          <= held + 2'(push) - 2'(word_done);
      if (word_done) begin
        head <= !head;
        half <= 1'b0;
      end else if (beat_send) begin
        half <= 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  iw_skid #(
    .WIDTH (105)
  ) u_record_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (beat_send),
    .in_ready  (beat_ready),
    .in_data   (beat),
    .out_valid (rec_valid),
    .out_ready (rec_ready),
    .out_data  (rec_data)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (stored_words + 8'(writes) <= 8'd128);
      assert (held + 2'(push) - 2'(word_done) <= 2'd2);
      assert (!(direct && writes != 2'd0));
    end
  end

endmodule
