// Group packer: queues an expander lane's triangles and packs their references four to a group.
module iw_group_pack (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [1:0]       push_count,
  input  logic [2:0][97:0] push_entry,
  input  logic             chunk_push,
  input  logic [49:0]      chunk_fields,
  output logic             space,
  output logic             chunk_space,
  output logic             group_valid,
  input  logic             group_ready,
  output logic [191:0]     group_data,
  output logic             idle
);

  // Entry: [31:0] a, [63:32] b, [95:64] c, [96] flip, [97] end of chunk (no triangle).
  localparam int          DEPTH    = 6;
  localparam logic [2:0]  LAST_ROW = 3'd5;

  logic [97:0]       entry [DEPTH];
  logic [2:0]        write_row;
  logic [2:0]        read_row;
  logic [2:0]        count;
  logic [2:0]        pop_count;

  logic [49:0]       chunk_entry [2];
  logic [1:0]        chunk_count;
  logic              chunk_write;
  logic              chunk_read;
  logic              chunk_pop;
  logic [49:0]       chunk_head;

  logic [97:0]       head0;
  logic [97:0]       head1;
  logic [97:0]       head2;
  logic              have0;
  logic              have1;
  logic              have2;
  logic [1:0]        phase;
  logic [1:0]        next_phase;
  logic              can_emit;
  logic              emit;
  logic [3:0][31:0]  reference;
  logic [2:0]        reference_count;
  logic              end_of_chunk;
  logic [1:0]        flip;
  logic              group_clk;
  logic [127:0]      group_index;
  logic [31:0]       group_base;
  logic [23:0]       group_fields;

  function automatic logic [2:0] row_after(input logic [2:0] row, input logic [2:0] step);
    logic [3:0] sum;
    sum = {1'b0, row} + {1'b0, step};
    return (sum > {1'b0, LAST_ROW}) ? 3'(sum - 4'd6) : sum[2:0];
  endfunction

  // TRIANGLE QUEUE
  // The lane pushes only while at most three entries are held, so three pushes always fit.
  // All three candidate rows are written on every push, which keeps the slow push count off the clock gate enables.
  assign space = (count <= 3'd3);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [2:0]  offset;
    logic        load;
    logic        entry_clk;
    logic [97:0] entry_value;

    assign offset = row_after(3'(i), 3'(DEPTH) - write_row);
    assign load   = push & (offset < 3'd3);

    iw_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load),
      .in_reset  (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= push_entry[offset[1:0]];
    end

    assign entry[i] = entry_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= 3'd0;
      read_row  <= 3'd0;
      count     <= 3'd0;
    end else begin
      write_row <= row_after(write_row, {1'b0, push_count});
      read_row  <= row_after(read_row, pop_count);
      count     <= count + {1'b0, push_count} - pop_count;
    end
  end

  // CHUNK FIELDS
  // Base vertex, instance and topology of up to two chunks: the one being packed and the one being expanded.
  assign chunk_space = (chunk_count != 2'd2);
  assign chunk_pop   = emit & end_of_chunk;
  assign chunk_head  = chunk_entry[chunk_read];

  for (genvar i = 0; i < 2; i++) begin : g_chunk
    logic        chunk_clk;
    logic [49:0] chunk_value;

    iw_clock_gate u_chunk_gate (
      .clk       (clk),
      .enable    (chunk_push & (chunk_write == 1'(i))),
      .in_reset  (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      chunk_value <= chunk_fields;
    end

    assign chunk_entry[i] = chunk_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_write <= 1'b0;
      chunk_read  <= 1'b0;
      chunk_count <= 2'd0;
    end else begin
      chunk_write <= chunk_write ^ chunk_push;
      chunk_read  <= chunk_read ^ chunk_pop;
      chunk_count <= chunk_count + {1'b0, chunk_push} - {1'b0, chunk_pop};
    end
  end

  // GROUP SELECTION
  // Groups repeat every three: phase 0 ends one triangle, phase 1 ends one, phase 2 ends two.
  assign head0 = entry[read_row];
  assign head1 = entry[row_after(read_row, 3'd1)];
  assign head2 = entry[row_after(read_row, 3'd2)];
  assign have0 = (count >= 3'd1);
  assign have1 = (count >= 3'd2);
  assign have2 = (count >= 3'd3);

  always_comb begin
    can_emit        = 1'b0;
    reference[0]    = head0[31:0];
    reference[1]    = head0[63:32];
    reference[2]    = head0[95:64];
    reference[3]    = head1[31:0];
    reference_count = 3'd4;
    end_of_chunk    = 1'b0;
    flip            = {1'b0, head0[96]};
    pop_count       = 3'd0;
    next_phase      = phase;
    if (have0 & head0[97]) begin
      can_emit        = 1'b1;
      reference_count = 3'd0;
      end_of_chunk    = 1'b1;
      flip            = 2'd0;
      pop_count       = 3'd1;
      next_phase      = 2'd0;
    end else if (phase == 2'd0) begin
      can_emit = have1;
      if (head1[97]) begin
        reference_count = 3'd3;
        end_of_chunk    = 1'b1;
        pop_count       = 3'd2;
        next_phase      = 2'd0;
      end else begin
        pop_count  = 3'd1;
        next_phase = 2'd1;
      end
    end else if (phase == 2'd1) begin
      can_emit     = have1;
      reference[0] = head0[63:32];
      reference[1] = head0[95:64];
      reference[2] = head1[31:0];
      reference[3] = head1[63:32];
      if (head1[97]) begin
        reference_count = 3'd2;
        end_of_chunk    = 1'b1;
        pop_count       = 3'd2;
        next_phase      = 2'd0;
      end else begin
        pop_count  = 3'd1;
        next_phase = 2'd2;
      end
    end else begin
      can_emit     = have1 & (head1[97] | have2);
      reference[0] = head0[95:64];
      reference[1] = head1[31:0];
      reference[2] = head1[63:32];
      reference[3] = head1[95:64];
      next_phase   = 2'd0;
      if (head1[97]) begin
        reference_count = 3'd1;
        end_of_chunk    = 1'b1;
        pop_count       = 3'd2;
      end else begin
        flip         = {head1[96], head0[96]};
        end_of_chunk = head2[97];
        pop_count    = head2[97] ? 3'd3 : 3'd2;
      end
    end
    if (!(can_emit & (!group_valid | group_ready))) begin
      pop_count  = 3'd0;
      next_phase = phase;
    end
  end

  assign emit = can_emit & (!group_valid | group_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= 2'd0;
      group_valid <= 1'b0;
    end else begin
      phase       <= next_phase;
      group_valid <= emit | (group_valid & !group_ready);
    end
  end

  // GROUP REGISTER
  // The base vertex is added after this register, because the selection and the adder do not fit in one cycle.
  iw_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (emit),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_index  <= reference;
    group_base   <= chunk_head[31:0];
    group_fields <= {chunk_head[47:32], flip, chunk_head[49:48], end_of_chunk, reference_count};
  end

  for (genvar r = 0; r < 4; r++) begin : g_reference
    assign group_data[32*r +: 32] = group_index[32*r +: 32] + group_base;
  end

  assign group_data[151:128] = group_fields;
  assign group_data[191:152] = 40'd0;

  assign idle = (count == 3'd0) & (chunk_count == 2'd0) & !group_valid;

endmodule
