// One read-return bank: two-word write buffer, a 64-word SRAM used as a queue, and the word register of its expander.
module iw_return_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [255:0] write_data,
  output logic         write_ready,
  output logic         write_ready_next,
  output logic         word_valid,
  output logic [255:0] word_data,
  input  logic         word_take,
  output logic         slot_release,
  output logic         empty
);

  logic [255:0] buffer_data [2];
  logic [1:0]   buffer_count;
  logic [1:0]   buffer_count_next;
  logic         buffer_head;
  logic         buffer_tail;
  logic [255:0] head_data;

  logic [5:0]   write_slot;
  logic [5:0]   read_slot;
  logic [6:0]   stored;
  logic         read_pending;

  logic         write_accept;
  logic         word_free;
  logic         read_issue;
  logic         load_sram;
  logic         load_write;
  logic         load_word;
  logic         sram_write;
  logic         enqueue;

  logic         sram_enable;
  logic [5:0]   sram_address;
  logic [255:0] sram_read_data;
  logic         word_clk;

  // PORT SCHEDULE
  // The expander's read wins the SRAM, and a response waits in the write buffer until a cycle without a read.
  // A response goes straight to the word register when nothing older is held, which is the latency path.
  assign write_ready  = (buffer_count != 2'd2);
  assign write_accept = write_valid & write_ready;
  assign head_data    = buffer_data[buffer_head];
  assign buffer_tail  = buffer_head ^ buffer_count[0];

  assign word_free  = !word_valid | word_take;
  assign read_issue = (stored != 7'd0) & word_free & !read_pending;

  assign load_sram  = read_pending;
  assign load_write = !read_pending & word_free & (stored == 7'd0) & (buffer_count == 2'd0) & write_accept;
  assign load_word  = load_sram | load_write;

  assign sram_write = !read_issue & (buffer_count != 2'd0);
  assign enqueue    = write_accept & !load_write;

  assign buffer_count_next = buffer_count + {1'b0, enqueue} - {1'b0, sram_write};
  assign write_ready_next  = (buffer_count_next != 2'd2);

  // WRITE BUFFER
  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic         entry_clk;
    logic [255:0] entry_value;

    iw_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (enqueue & (buffer_tail == 1'(i))),
      .in_reset  (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= write_data;
    end

    assign buffer_data[i] = entry_value;
  end

  // POINTERS
  // A word that reaches the expander without passing the SRAM still uses up its slot, so slots match the request's slot field.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      buffer_head  <= 1'b0;
      write_slot   <= 6'd0;
      read_slot    <= 6'd0;
      stored       <= 7'd0;
      read_pending <= 1'b0;
      word_valid   <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      buffer_head  <= buffer_head ^ sram_write;
      write_slot   <= write_slot + {5'd0, sram_write | load_write};
      read_slot    <= read_slot + {5'd0, read_issue | load_write};
      stored       <= stored + {6'd0, sram_write} - {6'd0, read_issue};
      read_pending <= read_issue;
      word_valid   <= load_word | (word_valid & !word_take);
      slot_release <= load_word;
    end
  end

  // SRAM
  assign sram_enable  = read_issue | sram_write;
  assign sram_address = read_issue ? read_slot : write_slot;

  iw_ram_64x256 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (head_data),
    .read_data  (sram_read_data)
  );

  // WORD REGISTER
  iw_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (load_word),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= load_sram ? sram_read_data : write_data;
  end

  assign empty = !word_valid & (buffer_count == 2'd0) & (stored == 7'd0) & !read_pending;

endmodule
