// Index queue: input register, 128-group register file queue and the match register with its bypass.
module iw_pipe_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [191:0] in_data,

  // match register and the group entering it
  input  logic         fire,
  output logic         group_load,
  output logic [151:0] next_group,
  output logic         group_valid,
  output logic [151:0] group
);

  localparam int DEPTH = 128;

  // INPUT REGISTER
  logic         input_valid;
  logic [151:0] input_group;
  logic         input_clk;
  logic         take_input;

  assign take_input = in_valid && in_ready;

  iw_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (take_input),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_group <= in_data[151:0];
  end

  // QUEUE CONTROL
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] stored;            // written and not yet read
  logic       read_valid;        // register file output holds the head group
  logic       load_group;
  logic       from_queue;
  logic       bypass;
  logic       write_queue;
  logic       read_queue;
  logic [7:0] stored_next;
  logic [191:0] read_data;
  logic [191:0] write_data;

  assign load_group  = !group_valid || fire;
  assign from_queue  = load_group && read_valid;
  assign bypass      = load_group && !read_valid && stored == 8'd0 && input_valid;
  assign write_queue = input_valid && !bypass;
  assign read_queue  = stored != 8'd0 && (!read_valid || from_queue);
  assign stored_next = stored + 8'(write_queue) - 8'(read_queue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid   <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_valid    <= 1'b0;
      in_ready      <= 1'b0;
      group_valid   <= 1'b0;
    end else begin
      input_valid <= take_input;
      if (write_queue) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_queue) begin
        read_pointer <= read_pointer + 7'd1;
      end
      stored     <= stored_next;
      read_valid <= read_queue || (read_valid && !from_queue);

      // A group accepted now is written two cycles later, so keep one place for it.
      in_ready <= 9'(stored_next) + 9'(take_input) < 9'(DEPTH);

      if (load_group) begin
        group_valid <= read_valid || bypass;
      end
    end
  end

  // REGISTER FILES
  assign write_data = {40'd0, input_group};

  for (genvar i = 0; i < 3; i++) begin : g_bank
    iw_regfile_128x64 u_regfile (
      .clk           (clk),
      .write_enable  (write_queue),
      .write_address (write_pointer),
      .write_data    (write_data[64 * i +: 64]),
      .read_enable   (read_queue),
      .read_address  (read_pointer),
      .read_data     (read_data[64 * i +: 64])
    );
  end

  // MATCH REGISTER
  // The group entering the match register is also an output, because match compares it a cycle early.
  logic group_clk;

  assign group_load = from_queue || bypass;
  assign next_group = read_valid ? read_data[151:0] : input_group;

  iw_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (group_load),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group <= next_group;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_queue && stored == 8'(DEPTH)));
      assert (!(take_input && !in_ready));
    end
  end

endmodule
