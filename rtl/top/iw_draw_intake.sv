// Draw intake: pairs packets into draws, checks them and keeps them in the draw queue.
module iw_draw_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         draw_valid,
  output logic         draw_ready,
  input  logic [95:0]  draw_data,
  output logic         out_valid,
  input  logic         out_take,
  output logic [147:0] out_data,
  output logic         evt_packet_error,
  output logic         evt_draw,
  output logic         queue_empty
);

  localparam logic [3:0] KIND_A = 4'h1;
  localparam logic [3:0] KIND_B = 4'h2;
  localparam logic [4:0] DRAWS  = 5'd16;

  localparam logic [1:0] READ_IDLE   = 2'd0;
  localparam logic [1:0] READ_A_DATA = 2'd1;
  localparam logic [1:0] READ_B_WAIT = 2'd2;
  localparam logic [1:0] READ_B_DATA = 2'd3;

  logic        ready_held;
  logic        accept;
  logic        packet_clk;
  logic        packet_valid;
  logic [95:0] packet;

  logic        is_a;
  logic        is_b;
  logic        is_other;
  logic        a_bad;
  logic        a_empty;
  logic        b_empty;
  logic        have_a;
  logic        held_bad;
  logic        held_empty;
  logic        packet_error;
  logic        commit;
  logic        write_entry;

  logic [4:0]  count;
  logic [4:0]  count_next;
  logic [3:0]  write_slot;
  logic [3:0]  read_slot;
  logic [1:0]  read_state;
  logic        read_issue;
  logic        read_part;
  logic        release_slot;

  logic        sram_enable;
  logic [4:0]  sram_address;
  logic [91:0] sram_read_data;

  logic        capture_a;
  logic        capture_b;
  logic        out_a_clk;
  logic        out_b_clk;
  logic [83:0] out_a;
  logic [63:0] out_b;

  // PACKET REGISTER
  // Ready is also masked by the port copy of the reset, which asserts asynchronously, so no transfer completes before the synchronous reset acts.
  assign draw_ready = ready_held & port_rst_n;
  assign accept     = draw_valid & draw_ready;

  iw_clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (accept),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet <= draw_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= accept;
    end
  end

  // PACKET CHECKS
  assign is_a     = packet_valid & (packet[95:92] == KIND_A);
  assign is_b     = packet_valid & (packet[95:92] == KIND_B);
  assign is_other = packet_valid & !is_a & !is_b;

  assign a_bad   = (packet[4:0] != 5'd0) | (packet[81:80] == 2'd3);
  assign a_empty = (packet[79:48] == 32'd0);
  assign b_empty = (packet[47:32] == 16'd0);

  assign packet_error = (!have_a & (is_b | is_other))
                      | (have_a & is_a)
                      | (have_a & is_other)
                      | (have_a & is_b & held_bad);

  assign commit = have_a & is_b & !held_bad & !held_empty & !b_empty;

  // A is written to its entry on arrival, so a draw needs no wide holding register.
  assign write_entry = is_a | (have_a & is_b);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_a           <= 1'b0;
      held_bad         <= 1'b0;
      held_empty       <= 1'b0;
      evt_packet_error <= 1'b0;
      evt_draw         <= 1'b0;
    end else begin
      if (is_a) begin
        have_a     <= 1'b1;
        held_bad   <= a_bad;
        held_empty <= a_empty;
      end else if (is_b) begin
        have_a <= 1'b0;
      end
      evt_packet_error <= packet_error;
      evt_draw         <= commit;
    end
  end

  // QUEUE OCCUPANCY
  assign count_next = count + {4'd0, commit} - {4'd0, release_slot};

  // Ready looks one packet ahead, because the packet accepted now may still complete a draw.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= 5'd0;
      write_slot <= 4'd0;
      ready_held <= 1'b0;
    end else begin
      count      <= count_next;
      write_slot <= write_slot + {3'd0, commit};
      ready_held <= (count_next + {4'd0, accept}) < DRAWS;
    end
  end

  // QUEUE READER
  // Writes win the port; the reader retries its B read, and it always captures data the cycle after a read.
  always_comb begin
    read_issue = 1'b0;
    read_part  = 1'b0;
    case (read_state)
      READ_IDLE: begin
        read_issue = (count != 5'd0) & !out_valid & !write_entry;
      end
      READ_A_DATA, READ_B_WAIT: begin
        read_issue = !write_entry;
        read_part  = 1'b1;
      end
      default: begin
        read_issue = 1'b0;
      end
    endcase
  end

  assign capture_a    = (read_state == READ_A_DATA);
  assign capture_b    = (read_state == READ_B_DATA);
  assign release_slot = capture_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_slot  <= 4'd0;
      out_valid  <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_issue) begin
            read_state <= READ_A_DATA;
          end
        end
        READ_A_DATA, READ_B_WAIT: begin
          read_state <= read_issue ? READ_B_DATA : READ_B_WAIT;
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
      read_slot <= read_slot + {3'd0, release_slot};
      if (capture_b) begin
        out_valid <= 1'b1;
      end else if (out_take) begin
        out_valid <= 1'b0;
      end
    end
  end

  // DRAW QUEUE MEMORY
  assign sram_enable  = write_entry | read_issue;
  assign sram_address = write_entry ? {write_slot, is_b} : {read_slot, read_part};

  iw_ram_32x46 u_queue_low (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_entry),
    .address    (sram_address),
    .write_data (packet[45:0]),
    .read_data  (sram_read_data[45:0])
  );

  iw_ram_32x46 u_queue_high (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_entry),
    .address    (sram_address),
    .write_data (packet[91:46]),
    .read_data  (sram_read_data[91:46])
  );

  // NEXT DRAW REGISTER
  iw_clock_gate u_out_a_gate (
    .clk       (clk),
    .enable    (capture_a),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_a_clk)
  );

  iw_clock_gate u_out_b_gate (
    .clk       (clk),
    .enable    (capture_b),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_b_clk)
  );

  always_ff @(posedge out_a_clk) begin
    out_a <= sram_read_data[83:0];
  end

  always_ff @(posedge out_b_clk) begin
    out_b <= sram_read_data[63:0];
  end

  assign out_data    = {out_b, out_a};
  assign queue_empty = (count == 5'd0) & !out_valid;

endmodule
