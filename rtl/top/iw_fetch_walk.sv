// Request walk: steps through draws, instances and index words, reserving bank slots and chunk entries.
module iw_fetch_walk (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         draw_valid,
  output logic         draw_take,
  input  logic [147:0] draw_data,
  output logic         rdreq_valid,
  input  logic         rdreq_ready,
  output logic [63:0]  rdreq_data,
  input  logic [1:0]   chunk_full,
  output logic [1:0]   reserve,
  output logic [62:0]  reserve_data,
  input  logic [1:0]   slot_release,
  output logic         evt_request,
  output logic         idle
);

  localparam logic [1:0] WALK_IDLE  = 2'd0;
  localparam logic [1:0] WALK_SETUP = 2'd1;
  localparam logic [1:0] WALK_WORDS = 2'd2;

  localparam logic [6:0] BANK_SLOTS = 7'd64;

  logic [1:0]  state;
  logic        draw_clk;
  logic [42:0] word_base;
  logic [31:0] index_count;
  logic [1:0]  topology;
  logic        index_size;
  logic        restart_enable;
  logic [31:0] base_vertex;
  logic [15:0] instance_count;
  logic [15:0] start_instance;

  logic        setup;
  logic [29:0] words_needed;
  logic [29:0] words_per_instance;
  logic [4:0]  last_valid;
  logic [4:0]  full_valid;
  logic        setup_clk;
  logic        shared_tail;

  logic        issue;
  logic        walk_clk;
  logic [42:0] address;
  logic [29:0] words_left;
  logic [15:0] instance_number;
  logic [15:0] instances_left;
  logic [4:0]  chunk_left;
  logic        chunk_pipe;
  logic        next_pipe;

  logic        chunk_start;
  logic        bank;
  logic        instance_end;
  logic        chunk_room;
  logic        bank_room;
  logic        bank_spacing;
  logic        request_ready;
  logic        issued_last;
  logic        issued_bank;
  logic [4:0]  chunk_words;

  logic        request_held;
  logic [6:0]  free_slots [2];
  logic [5:0]  next_slot [2];
  logic        request_idle;

  // DRAW REGISTERS
  assign draw_take = (state == WALK_IDLE) & draw_valid;

  iw_clock_gate u_draw_gate (
    .clk       (clk),
    .enable    (draw_take),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (draw_clk)
  );

  always_ff @(posedge draw_clk) begin
    word_base      <= draw_data[47:5];
    index_count    <= draw_data[79:48];
    topology       <= draw_data[81:80];
    index_size     <= draw_data[82];
    restart_enable <= draw_data[83];
    base_vertex    <= draw_data[115:84];
    instance_count <= draw_data[131:116];
    start_instance <= draw_data[147:132];
  end

  // WORDS PER INSTANCE
  assign setup      = (state == WALK_SETUP);
  assign full_valid = index_size ? 5'd8 : 5'd16;

  iw_clock_gate u_setup_gate (
    .clk       (clk),
    .enable    (setup),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (setup_clk)
  );

  assign words_needed = index_size ? 30'(({1'b0, index_count} + 33'd7) >> 3) : 30'(({1'b0, index_count} + 33'd15) >> 4);

  // An even chunk count gives the last two chunks the tail between them. The count is even when bit 4 of W - 1 is set.
  always_ff @(posedge setup_clk) begin
    words_per_instance <= words_needed;
    shared_tail        <= words_needed[4] ^ (words_needed[3:0] == 4'd0);
    if (index_size) begin
      last_valid <= (index_count[2:0] == 3'd0) ? 5'd8 : {2'd0, index_count[2:0]};
    end else begin
      last_valid <= (index_count[3:0] == 4'd0) ? 5'd16 : {1'b0, index_count[3:0]};
    end
  end

  // ISSUE CONDITIONS
  assign chunk_start  = (chunk_left == 5'd0);
  assign bank         = chunk_start ? next_pipe : chunk_pipe;
  assign instance_end = (words_left == 30'd1);
  assign chunk_room   = !chunk_start | !chunk_full[bank];
  assign bank_room    = (free_slots[bank] != 7'd0);
  assign bank_spacing = !(issued_last & (issued_bank == bank));
  assign issue        = (state == WALK_WORDS) & request_ready & chunk_room & bank_room & bank_spacing;

  // CHUNK LENGTH
  always_comb begin
    if ((words_left > 30'd32) | ((words_left > 30'd16) & !shared_tail)) begin
      chunk_words = 5'd16;
    end else if (words_left > 30'd16) begin
      chunk_words = words_left[5:1];
    end else begin
      chunk_words = words_left[4:0];
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= WALK_IDLE;
      issued_last <= 1'b0;
      issued_bank <= 1'b0;
      next_pipe   <= 1'b0;
      evt_request <= 1'b0;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (draw_valid) begin
            state <= WALK_SETUP;
          end
        end
        WALK_SETUP: begin
          state <= WALK_WORDS;
        end
        default: begin
          if (issue & instance_end & (instances_left == 16'd1)) begin
            state <= WALK_IDLE;
          end
        end
      endcase
      issued_last <= issue;
      issued_bank <= bank;
      if (issue & chunk_start) begin
        next_pipe <= !next_pipe;
      end
      evt_request <= rdreq_valid & rdreq_ready;
    end
  end

  // WALK POSITION
  iw_clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (setup | issue),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (setup) begin
      address         <= word_base;
      words_left      <= words_needed;
      instance_number <= start_instance;
      instances_left  <= instance_count;
      chunk_left      <= 5'd0;
    end else if (instance_end) begin
      address         <= word_base;
      words_left      <= words_per_instance;
      instance_number <= instance_number + 16'd1;
      instances_left  <= instances_left - 16'd1;
      chunk_left      <= 5'd0;
    end else begin
      address         <= address + 43'd1;
      words_left      <= words_left - 30'd1;
      chunk_left      <= (chunk_start ? chunk_words : chunk_left) - 5'd1;
      chunk_pipe      <= bank;
    end
  end

  // CHUNK RESERVATION
  assign reserve[0] = issue & chunk_start & !bank;
  assign reserve[1] = issue & chunk_start & bank;

  assign reserve_data[31:0]  = base_vertex;
  assign reserve_data[47:32] = instance_number;
  assign reserve_data[49:48] = topology;
  assign reserve_data[50]    = index_size;
  assign reserve_data[51]    = restart_enable;
  assign reserve_data[56:52] = chunk_words;
  assign reserve_data[61:57] = (words_left > 30'd16) ? full_valid : last_valid;
  assign reserve_data[62]    = (words_left == words_per_instance);

  // BANK SLOTS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic taken;

    assign taken = issue & (bank == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_slots[b] <= BANK_SLOTS;
        next_slot[b]  <= 6'd0;
      end else begin
        free_slots[b] <= free_slots[b] - {6'd0, taken} + {6'd0, slot_release[b]};
        next_slot[b]  <= next_slot[b] + {5'd0, taken};
      end
    end
  end

  // REQUEST REGISTER
  iw_skid #(
    .WIDTH (50)
  ) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (issue),
    .in_ready  (request_ready),
    .in_data   ({bank, next_slot[bank], address}),
    .out_valid (request_held),
    .out_ready (rdreq_ready),
    .out_data  (rdreq_data[49:0])
  );

  assign rdreq_data[63:50] = 14'd0;

  // Valid is also masked by the port copy of the reset, which asserts asynchronously, so no request leaves before the synchronous reset acts.
  assign rdreq_valid = request_held & port_rst_n;

  assign request_idle = !request_held & (free_slots[0] == BANK_SLOTS) & (free_slots[1] == BANK_SLOTS);
  assign idle         = (state == WALK_IDLE) & request_idle;

endmodule
