// Chunk entries of one pipe: reserved by the walk, given their context by the scanner, read by the expander.
module iw_chunk_queue #(
  parameter int DEPTH = 4  // power of two
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     reserve,
  input  logic [62:0]              reserve_data,
  output logic                     full,
  input  logic                     steer_next,
  output logic [$clog2(DEPTH)-1:0] steer_index,
  output logic [62:0]              steer_data,
  input  logic                     context_write,
  input  logic [$clog2(DEPTH)-1:0] context_index,
  input  logic [100:0]             context_data,
  output logic                     head_valid,
  output logic [162:0]             head_data,
  input  logic                     head_pop,
  output logic                     empty
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [62:0]           fixed_part [DEPTH];
  logic [100:0]          context_part [DEPTH];
  logic [DEPTH-1:0]      context_ready;
  logic [INDEX_BITS:0]   count;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] read_index_next;
  logic [DEPTH-1:0]      context_ready_next;
  logic [62:0]           fixed_next;
  logic [100:0]          context_next;
  logic                  head_clk;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         fixed_clk;
    logic         context_clk;
    logic [62:0]  fixed_value;
    logic [100:0] context_value;

    iw_clock_gate u_fixed_gate (
      .clk       (clk),
      .enable    (reserve & (write_index == INDEX_BITS'(i))),
      .in_reset  (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (fixed_clk)
    );

    iw_clock_gate u_context_gate (
      .clk       (clk),
      .enable    (context_write & (context_index == INDEX_BITS'(i))),
      .in_reset  (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (context_clk)
    );

    always_ff @(posedge fixed_clk) begin
      fixed_value <= reserve_data;
    end

    always_ff @(posedge context_clk) begin
      context_value <= context_data;
    end

    assign fixed_part[i]   = fixed_value;
    assign context_part[i] = context_value;

    always_comb begin
      if (context_write & (context_index == INDEX_BITS'(i))) begin
        context_ready_next[i] = 1'b1;
      end else if (head_pop & (read_index == INDEX_BITS'(i))) begin
        context_ready_next[i] = 1'b0;
      end else begin
        context_ready_next[i] = context_ready[i];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        context_ready[i] <= 1'b0;
      end else begin
        context_ready[i] <= context_ready_next[i];
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= '0;
      write_index <= '0;
      steer_index <= '0;
      read_index  <= '0;
    end else begin
      count       <= count + (INDEX_BITS + 1)'(reserve) - (INDEX_BITS + 1)'(head_pop);
      write_index <= write_index + INDEX_BITS'(reserve);
      steer_index <= steer_index + INDEX_BITS'(steer_next);
      read_index  <= read_index_next;
    end
  end

  assign read_index_next = read_index + INDEX_BITS'(head_pop);

  // HEAD REGISTER
  // The head entry is selected a cycle early from the next pointer, with a write to that entry passed straight through, so the expander starts a chunk from flops.
  assign fixed_next   = (reserve & (write_index == read_index_next)) ? reserve_data : fixed_part[read_index_next];
  assign context_next = (context_write & (context_index == read_index_next)) ? context_data : context_part[read_index_next];

  iw_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (reserve | context_write | head_pop),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= {context_next, fixed_next[61:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= context_ready_next[read_index_next];
    end
  end

  // OUTPUTS
  assign full       = (count == (INDEX_BITS + 1)'(DEPTH));
  assign empty      = (count == '0);
  assign steer_data = fixed_part[steer_index];

endmodule
