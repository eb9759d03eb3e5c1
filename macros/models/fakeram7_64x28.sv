// Simulation model of the fakeram7_64x28 single-port SRAM, pins as in its LEF.
module fakeram7_64x28 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [5:0] addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] mem [0:63];

  // A write returns the old word; the design never uses read data after a write.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
