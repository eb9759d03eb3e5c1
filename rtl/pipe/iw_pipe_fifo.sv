// Small register FIFO that takes up to two entries a cycle and gives one.
module iw_pipe_fifo #(
  parameter int WIDTH        = 32,
  parameter int POINTER_BITS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [1:0]            push,
  input  logic [2*WIDTH-1:0]    push_data,
  input  logic                  pop,

  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [POINTER_BITS:0] count_next
);

  localparam int PB    = POINTER_BITS;
  localparam int DEPTH = 2 ** POINTER_BITS;

  logic [WIDTH-1:0] entries [DEPTH];
  logic [PB-1:0]    write_pointer;
  logic [PB-1:0]    read_pointer;
  logic [PB:0]      count;

  // STORAGE
  // Every entry has its own gate, so an entry holds its word without a mux.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             first_here;
    logic             second_here;
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    assign first_here  = push != 2'd0 && write_pointer == PB'(i);
    assign second_here = push == 2'd2 && PB'(write_pointer + PB'(1)) == PB'(i);

    iw_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (first_here || second_here),
      .in_reset  (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= second_here ? push_data[2*WIDTH-1:WIDTH] : push_data[WIDTH-1:0];
    end

    assign entries[i] = entry;
  end

  // POINTERS
  assign count_next = count + (PB+1)'(push) - (PB+1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + PB'(push);
      read_pointer  <= read_pointer + PB'(pop);
      count         <= count_next;
    end
  end

  assign head_valid = count != '0;
  assign head_data  = entries[read_pointer];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && count == '0));
      assert (int'(count) + int'(push) - int'(pop) <= DEPTH);
    end
  end

endmodule
