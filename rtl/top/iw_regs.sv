// Register port: request/acknowledge handshake on reg_clk, configuration and counters on clk.
module iw_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        cfg_provoking_last,
  output logic        cfg_count_enable,
  output logic [8:0]  cfg_setup_slots,
  output logic [5:0]  cfg_live_batches,
  input  logic        status_idle,
  input  logic        status_queue_empty,
  input  logic        evt_packet_error,
  input  logic        evt_draw,
  input  logic        evt_request,
  input  logic [1:0]  evt_triangles,
  input  logic        evt_wave_beat,
  input  logic [2:0]  evt_lanes0,
  input  logic [2:0]  evt_lanes1,
  input  logic        evt_batch0,
  input  logic        evt_batch1,
  input  logic        evt_credit_stall
);

  // PORT SIDE (reg_clk)
  logic        port_rst_n;
  logic        request_seen;
  logic        core_request;
  logic        core_ack;
  logic        core_ack_sync;
  logic        ack_held;
  logic        port_free;
  logic        start;
  logic        ack_seen;
  logic        hold_clk;
  logic        read_clk;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [8:0]  hold_wdata;            // no register has bits above 8
  logic [31:0] core_rdata;

  iw_reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  iw_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (port_rst_n),
    .async_in (core_ack),
    .sync_out (core_ack_sync)
  );

  // A new access waits for the core's acknowledge of the last one to fall, which also covers
  // an acknowledge left high by a reset of one side alone.
  assign port_free = !core_request & !ack_held;
  assign start     = request_seen & port_free & !core_ack_sync;
  assign ack_seen  = core_request & core_ack_sync;

  // The acknowledge comes straight from its register, which the port reset clears at the first
  // reg_clk edge of the reset. An asynchronous mask by the reset would make a path from
  // reg_rst_n to the port that no bound of the register port's budget can hold (run r08).
  assign reg_ack = ack_held;

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      request_seen <= 1'b0;
      core_request <= 1'b0;
      ack_held     <= 1'b0;
    end else begin
      request_seen <= reg_req;
      if (start) begin
        core_request <= 1'b1;
      end else if (ack_seen) begin
        core_request <= 1'b0;
      end
      if (ack_seen) begin
        ack_held <= 1'b1;
      end else if (!request_seen) begin
        ack_held <= 1'b0;
      end
    end
  end

  // Request fields
  // Sampled while the port is free and frozen once the request goes to the core, so they are
  // stable whenever the core samples them. They have no reset, so their gate stays shut in
  // reset: after a request falls, in reset or not, they change no sooner than one reg_clk
  // period later, after the core side's synchronizer has seen the request fall.
  iw_clock_gate u_hold_gate (
    .clk       (reg_clk),
    .enable    (port_free),
    .in_reset  (1'b0),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write   <= reg_write;
    hold_address <= reg_addr;
    hold_wdata   <= reg_wdata[8:0];
  end

  // Read data
  iw_clock_gate u_read_gate (
    .clk       (reg_clk),
    .enable    (ack_seen),
    .in_reset  (!port_rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= core_rdata;
  end

  // CORE SIDE (clk)
  logic        port_core_rst_n;
  logic        handshake_rst_n;
  logic        request_sync;
  logic        capture;
  logic        access;                   // address decoded
  logic        commit;                   // read and write made
  logic        capture_clk;
  logic        select_clk;
  logic        core_read_clk;
  logic        access_write;
  logic [7:0]  access_address;
  logic [8:0]  access_wdata;
  logic [31:0] read_value;

  iw_reset_sync u_port_core_reset (
    .clk       (clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_core_rst_n)
  );

  // Either reset returns the core side of the handshake to idle
  assign handshake_rst_n = rst_n & port_core_rst_n;

  iw_sync u_request_sync (
    .clk      (clk),
    .rst_n    (handshake_rst_n),
    .async_in (core_request),
    .sync_out (request_sync)
  );

  assign capture = request_sync & !core_ack & !access & !commit;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      access   <= 1'b0;
      commit   <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      access <= capture;
      commit <= access;
      if (commit) begin
        core_ack <= 1'b1;
      end else if (!request_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  // Request fields into clk
  iw_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .in_reset  (!handshake_rst_n),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write   <= hold_write;
    access_address <= hold_address;
    access_wdata   <= hold_wdata;
  end

  // REGISTER MAP
  localparam int REGISTERS     = 15;
  localparam int ID            = 0;
  localparam int CONTROL       = 1;
  localparam int SETUP_SLOTS   = 2;
  localparam int STATUS        = 3;
  localparam int FIRST_COUNTER = 4;
  localparam int COUNTERS      = 10;
  localparam int LIVE_BATCHES  = 14;

  localparam logic [8*REGISTERS-1:0] ADDRESSES = {
    8'h05,                               // LIVE_BATCHES
    8'h10,                               // CREDIT_STALLS
    8'h0F,                               // BATCHES1
    8'h0E,                               // BATCHES0
    8'h0D,                               // LANES1
    8'h0C,                               // LANES0
    8'h0B,                               // WAVE_BEATS
    8'h0A,                               // TRIANGLES
    8'h09,                               // REQUESTS
    8'h08,                               // DRAWS
    8'h04,                               // PACKET_ERRORS
    8'h03,                               // STATUS
    8'h02,                               // SETUP_SLOTS
    8'h01,                               // CONTROL
    8'h00                                // ID
  };

  logic [REGISTERS-1:0] selected;        // none for an unlisted address
  logic [31:0]          register_value [REGISTERS];
  logic                 write_made;

  // The address is decoded a cycle before the access, so reads and writes start from flops.
  iw_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (access),
    .in_reset  (!handshake_rst_n),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!handshake_rst_n) begin
      selected <= '0;
    end else begin
      for (int i = 0; i < REGISTERS; i++) begin
        selected[i] <= access_address == ADDRESSES[8*i +: 8];
      end
    end
  end

  assign write_made = commit & access_write;

  // Read data out of clk
  always_comb begin
    read_value = '0;
    for (int i = 0; i < REGISTERS; i++) begin
      read_value = read_value | (selected[i] ? register_value[i] : 32'd0);
    end
  end

  // The read data has no reset and must stay through one, because its acknowledge may
  // already be crossing to reg_clk, so this gate does not open in reset.
  iw_clock_gate u_core_read_gate (
    .clk       (clk),
    .enable    (commit),
    .in_reset  (1'b0),
    .scan_en   (scan_en),
    .gated_clk (core_read_clk)
  );

  always_ff @(posedge core_read_clk) begin
    core_rdata <= read_value;
  end

  // CONFIGURATION
  // CONTROL, SETUP_SLOTS and LIVE_BATCHES describe the cluster, so they keep their values
  // through a reset of one domain alone and return to their reset values only while both
  // resets are asserted together, as at power-up.
  logic config_rst_n;
  logic control_clk;
  logic slots_clk;
  logic live_clk;
  logic live_allowed;

  assign config_rst_n = rst_n | port_core_rst_n;

  iw_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (write_made & selected[CONTROL]),
    .in_reset  (!config_rst_n),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  iw_clock_gate u_slots_gate (
    .clk       (clk),
    .enable    (write_made & selected[SETUP_SLOTS]),
    .in_reset  (!config_rst_n),
    .scan_en   (scan_en),
    .gated_clk (slots_clk)
  );

  // A write outside 2 to 36 is ignored, because a limit of 1 hangs at the first cut and one above 36 lets
  // a pipe reuse slots that records still name.
  assign live_allowed = access_wdata[5:0] >= 6'd2 && access_wdata[5:0] <= 6'd36;

  iw_clock_gate u_live_gate (
    .clk       (clk),
    .enable    (write_made & selected[LIVE_BATCHES] & live_allowed),
    .in_reset  (!config_rst_n),
    .scan_en   (scan_en),
    .gated_clk (live_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!config_rst_n) begin
      cfg_provoking_last <= 1'b1;
      cfg_count_enable   <= 1'b1;
    end else begin
      cfg_provoking_last <= access_wdata[0];
      cfg_count_enable   <= access_wdata[1];
    end
  end

  always_ff @(posedge slots_clk) begin
    if (!config_rst_n) begin
      cfg_setup_slots <= 9'h040;
    end else begin
      cfg_setup_slots <= access_wdata[8:0];
    end
  end

  always_ff @(posedge live_clk) begin
    if (!config_rst_n) begin
      cfg_live_batches <= 6'd36;
    end else begin
      cfg_live_batches <= access_wdata[5:0];
    end
  end

  // EVENTS AND STATUS
  logic       packet_error_event;
  logic       draw_event;
  logic       request_event;
  logic [1:0] triangles_event;
  logic       wave_beat_event;
  logic [2:0] lanes0_event;
  logic [2:0] lanes1_event;
  logic       batch0_event;
  logic       batch1_event;
  logic       credit_stall_event;
  logic       idle_status;
  logic       queue_empty_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_error_event <= 1'b0;
      draw_event         <= 1'b0;
      request_event      <= 1'b0;
      triangles_event    <= '0;
      wave_beat_event    <= 1'b0;
      lanes0_event       <= '0;
      lanes1_event       <= '0;
      batch0_event       <= 1'b0;
      batch1_event       <= 1'b0;
      credit_stall_event <= 1'b0;
      idle_status        <= 1'b0;
      queue_empty_status <= 1'b0;
    end else begin
      packet_error_event <= evt_packet_error;
      draw_event         <= evt_draw;
      request_event      <= evt_request;
      triangles_event    <= evt_triangles;
      wave_beat_event    <= evt_wave_beat;
      lanes0_event       <= evt_lanes0;
      lanes1_event       <= evt_lanes1;
      batch0_event       <= evt_batch0;
      batch1_event       <= evt_batch1;
      credit_stall_event <= evt_credit_stall;
      idle_status        <= status_idle;
      queue_empty_status <= status_queue_empty;
    end
  end

  assign register_value[ID]          = 32'h4957_5041;
  assign register_value[CONTROL]     = {30'd0, cfg_count_enable, cfg_provoking_last};
  assign register_value[SETUP_SLOTS] = {23'd0, cfg_setup_slots};
  assign register_value[STATUS]      = {30'd0, queue_empty_status, idle_status};
  assign register_value[LIVE_BATCHES] = {26'd0, cfg_live_batches};

  // COUNTERS
  logic [2:0] increment [COUNTERS];

  assign increment[0] = {2'b00, packet_error_event};
  assign increment[1] = {2'b00, draw_event};
  assign increment[2] = {2'b00, request_event};
  assign increment[3] = {1'b0, triangles_event};
  assign increment[4] = {2'b00, wave_beat_event};
  assign increment[5] = lanes0_event;
  assign increment[6] = lanes1_event;
  assign increment[7] = {2'b00, batch0_event};
  assign increment[8] = {2'b00, batch1_event};
  assign increment[9] = {2'b00, credit_stall_event};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        clear;
    logic [2:0]  counted;
    logic        counter_clk;
    logic [31:0] value;

    assign clear   = write_made & selected[FIRST_COUNTER+i];
    assign counted = cfg_count_enable ? increment[i] : 3'd0;

    iw_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (clear | (counted != 3'd0)),
      .in_reset  (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    // A write clears the counter even when an event lands in the same cycle
    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear) begin
        value <= '0;
      end else begin
        value <= value + 32'(counted);
      end
    end

    assign register_value[FIRST_COUNTER+i] = value;
  end

endmodule
