// Simulation model of the fakeram_32x46 single-port SRAM, pins as in its LEF.
module fakeram_32x46 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [4:0] addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);

  logic [45:0] mem [0:31];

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
