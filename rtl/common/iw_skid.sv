// Two-entry skid buffer: registered valid/ready in both directions.
module iw_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take_in;
  logic             give_out;
  logic             spare_valid_next;
  logic             main_load;
  logic             spare_load;
  logic             main_clk;
  logic             spare_clk;

  assign take_in  = in_valid & in_ready;
  assign give_out = main_valid & out_ready;

  assign spare_valid_next = (give_out || !main_valid) ? 1'b0 : (spare_valid | take_in);

  // VALID AND READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (give_out || !main_valid) begin
        main_valid <= spare_valid | take_in;
      end
      spare_valid <= spare_valid_next;
      in_ready    <= !spare_valid_next;
    end
  end

  // DATA
  assign main_load  = out_ready | !main_valid;
  assign spare_load = take_in & main_valid & !out_ready;

  iw_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  iw_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
