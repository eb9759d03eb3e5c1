// Small register FIFO that takes up to two entries a cycle and gives one.
module iw_pipe_fifo #(
  parameter int WIDTH        = 32,
  parameter int POINTER_BITS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [1:0]         push,
  input  logic [2*WIDTH-1:0] push_data,
  input  logic               pop,

  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  output logic [POINTER_BITS:0] count
);

  localparam int PB    = POINTER_BITS;
  localparam int DEPTH = 2 ** POINTER_BITS;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PB-1:0]    write_pointer;
  logic [PB-1:0]    read_pointer;
  logic             storage_clk;

  iw_clock_gate u_storage_gate (
    .clk       (clk),
    .enable    (push != 2'd0),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (storage_clk)
  );

  // STORAGE
  always_ff @(posedge storage_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push != 2'd0 && PB'(i) == write_pointer) begin
        storage[i] <= push_data[WIDTH-1:0];
      end
      if (push == 2'd2 && PB'(i) == PB'(write_pointer + PB'(1))) begin
        storage[i] <= push_data[2*WIDTH-1:WIDTH];
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + PB'(push);
      read_pointer  <= read_pointer + PB'(pop);
      count         <= count + (PB+1)'(push) - (PB+1)'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_data  = storage[read_pointer];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && count == '0));
      assert (int'(count) + int'(push) - int'(pop) <= DEPTH);
    end
  end

endmodule
