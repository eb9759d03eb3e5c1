// Restart scanner: follows primitive sequences across the response stream and gives each chunk its entry context.
module iw_restart_scan (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         word_move,
  input  logic [255:0] word_data,
  input  logic         word_size,
  input  logic         word_restart,
  input  logic         word_first,
  input  logic         word_instance_first,
  output logic         context_write,
  output logic [100:0] context_data
);

  logic [31:0] last2;
  logic [31:0] last1;
  logic [31:0] hub;
  logic [1:0]  count;
  logic [2:0]  phase;

  logic [1:0]  start_count;
  logic [2:0]  start_phase;

  logic [31:0] index [16];
  logic [15:0] is_restart;
  logic        any_restart;
  logic [3:0]  last_restart;
  logic [3:0]  tail;

  logic [31:0] next_last2;
  logic [31:0] next_last1;
  logic [31:0] next_hub;
  logic [1:0]  next_count;
  logic [2:0]  next_phase;
  logic        state_clk;

  // ENTRY CONTEXT
  // A chunk that starts an instance starts a new sequence, whatever came before it; with no vertex counted, the vertex fields are unused.
  assign start_count = word_instance_first ? 2'd0 : count;
  assign start_phase = word_instance_first ? 3'd0 : phase;

  assign context_write = word_move & word_first;
  assign context_data  = {start_phase, start_count, hub, last1, last2};

  // INDICES AND RESTARTS
  // Every word is scanned as full. Only the last word of an instance is partial, and the chunk after it starts a new instance.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (word_size) begin
        index[j] = (j < 8) ? word_data[32*(j%8) +: 32] : 32'd0;
      end else begin
        index[j] = {16'd0, word_data[16*j +: 16]};
      end
      is_restart[j] = word_restart
                    & (!word_size | (j < 8))
                    & (word_size ? (index[j] == 32'hFFFF_FFFF) : (index[j][15:0] == 16'hFFFF));
    end
  end

  always_comb begin
    any_restart  = 1'b0;
    last_restart = 4'd0;
    for (int j = 0; j < 16; j++) begin
      if (is_restart[j]) begin
        any_restart  = 1'b1;
        last_restart = 4'(j);
      end
    end
  end

  // NEXT STATE
  // A full word adds 16 or 8 vertices, which is 4 or 2 modulo 6.
  assign tail       = word_size ? 4'd7 : 4'd15;
  assign next_last1 = word_size ? index[7] : index[15];
  assign next_last2 = word_size ? index[6] : index[14];

  always_comb begin
    if (any_restart) begin
      next_hub   = index[last_restart + 4'd1];
      next_count = ((tail - last_restart) >= 4'd2) ? 2'd2 : 2'(tail - last_restart);
      next_phase = 3'((tail - last_restart) % 4'd6);
    end else begin
      next_hub   = (start_count == 2'd0) ? index[0] : hub;
      next_count = 2'd2;
      next_phase = 3'(({1'b0, start_phase} + (word_size ? 4'd2 : 4'd4)) % 4'd6);
    end
  end

  iw_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (word_move),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      phase <= 3'd0;
    end else begin
      count <= next_count;
      phase <= next_phase;
    end
  end

  always_ff @(posedge state_clk) begin
    last2 <= next_last2;
    last1 <= next_last1;
    hub   <= next_hub;
  end

endmodule
