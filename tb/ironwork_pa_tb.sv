// Self-checking testbench of ironwork_pa against the reference model's cases.

module ironwork_pa_tb;

  // SIZES
  localparam int MAX_PACKETS = 1024;
  localparam int MAX_WORDS = 2048;
  localparam int MAX_REQUESTS = 8192;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_RECORDS = 40960;
  localparam int MAX_INSTANCES = 64;
  localparam int MAX_PHASES = 8;
  localparam int HEADER_WORDS = 7;
  localparam int PHASE_WORDS = 14;
  localparam int META_WORDS = HEADER_WORDS + PHASE_WORDS * MAX_PHASES;
  localparam int COUNTERS = 9;
  localparam int SETUP_CAPACITY = 64;     // SETUP_SLOTS at reset
  localparam int CREDIT_LAG = 6;
  localparam int STALL_LIMIT = 4000;
  localparam int REGISTER_TIMEOUT = 400;
  localparam int MAX_ERRORS = 10;

  // SHORT STRIP BOUND
  localparam real SHORT_STRIP_BOUND = 7.50;
  localparam real SHORT_STRIP_TOLERANCE = 0.02;

  // SLOT MAP SCHEDULE
  localparam int SLOT_STOPPED_FIRST = 16;      // instances of four records
  localparam int SLOT_WINDOW_INSTANCES = 96;
  localparam int SLOT_SHARED_SKIP = 8;
  localparam int SLOT_QUIET = 100;             // cycles without a record that end the stop
  localparam real SLOT_STOPPED_FLOOR = 4.1;
  localparam real SLOT_STOPPED_CEILING = 8.2;
  localparam real SLOT_SHARED_RATE = 4.0;
  localparam real SLOT_SHARED_TOLERANCE = 0.1;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_SETUP_SLOTS = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_LIVE_BATCHES = 8'h05;
  localparam logic [7:0] ADDR_REQUESTS = 8'h09;
  localparam logic [7:0] ADDR_TRIANGLES = 8'h0A;
  localparam logic [7:0] ADDR_CREDIT_STALLS = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h4957_5041;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0003;
  localparam logic [31:0] SETUP_SLOTS_RESET = 32'h0000_0040;
  localparam logic [31:0] LIVE_BATCHES_RESET = 32'h0000_0024;
  localparam int SLOTS = 1024;

  // SHORT REGISTER PORT RESET
  localparam int SHORT_RESET_POINTS = 50;
  localparam real SHORT_RESET_STEP_NS = 0.2;
  localparam int SHORT_RESET_WIDTHS = 4;
  localparam logic [31:0] SHORT_RESET_WDATA = 32'h0000_0005;

  // Counters in the order of the case files
  localparam logic [7:0] COUNTER_ADDRESS [COUNTERS] = '{
    8'h04, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F
  };
  localparam string COUNTER_NAME [COUNTERS] = '{
    "PACKET_ERRORS", "DRAWS", "REQUESTS", "TRIANGLES", "WAVE_BEATS",
    "LANES0", "LANES1", "BATCHES0", "BATCHES1"
  };
  localparam int TRIANGLES_INDEX = 3;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         draw_valid;
  logic         draw_ready;
  logic [95:0]  draw_data;
  logic         rdreq_valid;
  logic         rdreq_ready;
  logic [63:0]  rdreq_data;
  logic         rdrsp_valid;
  logic         rdrsp_ready;
  logic [255:0] rdrsp_data;
  logic         wave_valid;
  logic         wave_ready;
  logic [287:0] wave_data;
  logic         tri_valid;
  logic         tri_ready;
  logic [103:0] tri_data;
  logic [1:0]   credit_count;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ironwork_pa dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .draw_valid   (draw_valid),
    .draw_ready   (draw_ready),
    .draw_data    (draw_data),
    .rdreq_valid  (rdreq_valid),
    .rdreq_ready  (rdreq_ready),
    .rdreq_data   (rdreq_data),
    .rdrsp_valid  (rdrsp_valid),
    .rdrsp_ready  (rdrsp_ready),
    .rdrsp_data   (rdrsp_data),
    .wave_valid   (wave_valid),
    .wave_ready   (wave_ready),
    .wave_data    (wave_data),
    .tri_valid    (tri_valid),
    .tri_ready    (tri_ready),
    .tri_data     (tri_data),
    .credit_count (credit_count),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = '0;

  // CLOCKS
  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The offset keeps reg_clk edges away from clk edges at the default period.
  initial begin
    reg_clk = 1'b0;
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  longint cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ERRORS
  int error_count;

  function automatic void fail(input string message);
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    error_count = error_count + 1;
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // RUN SETTINGS
  string test_name;
  string names [$];
  string current_test;
  logic [31:0] seed;
  longint max_cycles;
  int cp_gap_max;
  int l2_latency;
  int l2_jitter;
  int l2_burst_closed;
  int l2_burst_open;
  logic l2_chunk_bursts;
  int l2_request_ready_pct;
  int dispatch_ready_pct;
  longint dispatch_stop_start;
  longint dispatch_stop_length;
  int dispatch_capacity;
  int setup_ready_pct;
  logic setup_waits_for_wave;
  logic setup_checks_slots;
  int setup_delay;
  int setup_delay_spread;
  int setup_retire_every;
  int setup_credit_max;
  logic setup_credit_random;
  longint credit_stop_start;
  longint credit_stop_length;
  int phase_gap;
  int output_bound;
  logic cp_offers_in_reset;

  // CASE DATA
  logic [95:0] packets [MAX_PACKETS];
  logic [299:0] memory_words [MAX_WORDS];
  logic [43:0] requests [MAX_REQUESTS];
  logic [287:0] beats [2 * MAX_BEATS];
  logic [33:0] records [MAX_RECORDS];
  logic [111:0] triangles [MAX_RECORDS];  // instance, then vertices c, b, a
  logic [31:0] meta [META_WORDS];
  logic [255:0] image [logic [42:0]];
  int record_wave [MAX_RECORDS];
  int record_batch [MAX_RECORDS];
  logic record_ends_batch [MAX_RECORDS];
  int packet_count;
  int request_count;
  int beat_count [2];
  int beat_base [2];
  int record_count;
  int phase_count;

  // Cases hold the streams of every phase, and a phase's ends are prefix counts.
  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name};
    foreach (meta[i]) meta[i] = '0;
    $readmemh({path, ".meta"}, meta);
    $readmemh({path, ".draw"}, packets);
    $readmemh({path, ".mem"}, memory_words);
    $readmemh({path, ".req"}, requests);
    $readmemh({path, ".wave"}, beats);
    $readmemh({path, ".rec"}, records);
    if (setup_checks_slots) begin
      $readmemh({path, ".tri"}, triangles);
    end
    packet_count = int'(meta[0]);
    request_count = int'(meta[2]);
    beat_count[0] = int'(meta[3]);
    beat_count[1] = int'(meta[4]);
    beat_base[0] = 0;
    beat_base[1] = beat_count[0];
    record_count = int'(meta[5]);
    phase_count = int'(meta[6]);
    if (phase_count == 0 || phase_count > MAX_PHASES || packet_count > MAX_PACKETS
        || int'(meta[1]) > MAX_WORDS || request_count > MAX_REQUESTS
        || beat_count[0] + beat_count[1] > 2 * MAX_BEATS || record_count > MAX_RECORDS) begin
      fail($sformatf("case %s is missing or exceeds the bench's sizes", name));
      $finish;
    end
    image.delete();
    for (int i = 0; i < int'(meta[1]); i++) begin
      image[memory_words[i][298:256]] = memory_words[i][255:0];
    end
    find_record_waves();
    $display("case %s: %0d packets, %0d requests, %0d+%0d wave beats, %0d records, %0d phases",
             name, packet_count, request_count, beat_count[0], beat_count[1], record_count,
             phase_count);
  endtask

  function automatic logic slot_within(input logic [9:0] slot, input logic [9:0] first,
                                       input int lanes);
    return int'(10'(slot - first)) < lanes;
  endfunction

  // A pipe's records visit its batches in order, so each record's batch is the first one
  // from the last match that holds all three of its slots.
  task automatic find_record_waves();
    int first_beat [2];
    int batch [2];
    int later_batch [2];
    int last_beat;
    int lanes;
    int pipe;
    logic [287:0] beat;
    logic [33:0] record;
    first_beat[0] = 0;
    first_beat[1] = 0;
    batch[0] = 0;
    batch[1] = 0;
    for (int i = 0; i < record_count; i++) begin
      record = records[i];
      pipe = int'(record[30]);
      record_wave[i] = -1;
      while (record_wave[i] < 0 && first_beat[pipe] < beat_count[pipe]) begin
        lanes = 0;
        last_beat = first_beat[pipe];
        beat = beats[beat_base[pipe] + last_beat];
        lanes = lanes + int'(beat[268:266]) + 1;
        while (!beat[271] && last_beat + 1 < beat_count[pipe]) begin
          last_beat = last_beat + 1;
          beat = beats[beat_base[pipe] + last_beat];
          lanes = lanes + int'(beat[268:266]) + 1;
        end
        beat = beats[beat_base[pipe] + first_beat[pipe]];
        if (slot_within(record[9:0], beat[265:256], lanes)
            && slot_within(record[19:10], beat[265:256], lanes)
            && slot_within(record[29:20], beat[265:256], lanes)) begin
          record_wave[i] = last_beat;
        end else begin
          first_beat[pipe] = last_beat + 1;
          batch[pipe] = batch[pipe] + 1;
        end
      end
      record_batch[i] = batch[pipe];
      if (record_wave[i] < 0) begin
        fail($sformatf("record %0d lies in no batch of pipe %0d", i, pipe));
      end
    end

    // The last record that names a batch retires it.
    later_batch[0] = -1;
    later_batch[1] = -1;
    for (int i = record_count - 1; i >= 0; i--) begin
      pipe = int'(records[i][30]);
      record_ends_batch[i] = record_batch[i] != later_batch[pipe];
      later_batch[pipe] = record_batch[i];
    end
  endtask

  function automatic int phase_word(input int phase, input int index);
    return int'(meta[HEADER_WORDS + PHASE_WORDS * phase + index]);
  endfunction

  function automatic logic [31:0] phase_counter(input int phase, input int index);
    return meta[HEADER_WORDS + PHASE_WORDS * phase + 5 + index];
  endfunction

  // Targets of the phase being played
  int packet_limit;
  int target_requests;
  int target_beats [2];
  int target_records;

  // COMMAND PROCESSOR
  int packet_next;
  int packet_gap;
  logic [31:0] cp_random;

  // A command processor outside the core reset keeps offering its next packet through it.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (cp_offers_in_reset && packet_limit > 0) begin
        draw_valid <= 1'b1;
        draw_data <= packets[0];
      end else begin
        draw_valid <= 1'b0;
      end
      packet_next = 0;
      packet_gap = 0;
    end else begin
      if (draw_valid && draw_ready) begin
        packet_next = packet_next + 1;
        cp_random = next_random(cp_random);
        packet_gap = int'(cp_random % (cp_gap_max + 1));
      end

      if (draw_valid && !draw_ready) begin
        draw_valid <= 1'b1;
      end else if (packet_gap > 0) begin
        packet_gap = packet_gap - 1;
        draw_valid <= 1'b0;
      end else if (packet_next < packet_limit) begin
        draw_valid <= 1'b1;
        draw_data <= packets[packet_next];
      end else begin
        draw_valid <= 1'b0;
      end
    end
  end

  // L2
  typedef struct {
    logic [255:0] data;
    longint due;
    int release_after;
  } response_t;

  response_t responses [$];
  int request_index;
  longint last_due;
  logic [31:0] l2_random;
  longint first_response_cycle;

  task automatic take_request(input logic [63:0] request);
    logic [42:0] word_address;
    logic [43:0] expected;
    response_t response;
    word_address = request[42:0];
    if (request[63:50] != '0) begin
      fail($sformatf("request %0d has bits [63:50] set: %h", request_index, request));
    end
    if (request_index >= request_count) begin
      fail($sformatf("request %0d (word %h) beyond the %0d expected", request_index,
                     word_address, request_count));
    end else begin
      expected = requests[request_index];
      if (request[49] != expected[43] || word_address != expected[42:0]) begin
        fail($sformatf("request %0d: word %h bank %0d, expected word %h bank %0d",
                       request_index, word_address, request[49], expected[42:0], expected[43]));
      end
    end
    if (image.exists(word_address)) begin
      response.data = image[word_address];
    end else begin
      fail($sformatf("request %0d reads word %h outside the memory image", request_index,
                     word_address));
      response.data = '0;
    end
    l2_random = next_random(l2_random);
    response.due = cycle + longint'(l2_latency + int'(l2_random % 32'(l2_jitter + 1)));
    if (response.due < last_due) begin
      response.due = last_due;
    end
    last_due = response.due;

    // Chunks alternate between the banks, so a chunk's requests end where the bank changes.
    response.release_after = 0;
    if (l2_chunk_bursts) begin
      response.release_after = request_index + 1;
      while (response.release_after < request_count
             && requests[response.release_after][43] == requests[request_index][43]) begin
        response.release_after = response.release_after + 1;
      end
    end
    responses.push_back(response);
    request_index = request_index + 1;
  endtask

  // Bursts hold every response back while closed, then release them back to back.
  function automatic logic burst_open();
    longint period;
    if (l2_burst_closed == 0) begin
      return 1'b1;
    end
    period = longint'(l2_burst_closed) + longint'(l2_burst_open);
    return cycle % period >= longint'(l2_burst_closed);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      rdreq_ready <= 1'b0;
      rdrsp_valid <= 1'b0;
      responses.delete();
      request_index = 0;
      last_due = 0;
    end else begin
      if (rdreq_valid && rdreq_ready) begin
        take_request(rdreq_data);
      end

      if (rdrsp_valid && rdrsp_ready && first_response_cycle < 0) begin
        first_response_cycle = cycle;
      end

      if (rdrsp_valid && !rdrsp_ready) begin
        rdrsp_valid <= 1'b1;
      end else if (responses.size() > 0 && responses[0].due <= cycle && burst_open()
                   && request_index >= responses[0].release_after) begin
        rdrsp_valid <= 1'b1;
        rdrsp_data <= responses[0].data;
        void'(responses.pop_front());
      end else begin
        rdrsp_valid <= 1'b0;
      end

      l2_random = next_random(l2_random);
      rdreq_ready <= (l2_random % 100) < l2_request_ready_pct;
    end
  end

  // BATCHES SEEN AT THE PORTS
  // Batches leave each pipe in order, both as waves and as records, and setup credits them in
  // order, so counts describe them. The bench retires a batch with its last record's credit,
  // a cycle before the block can see that credit, so its live count never exceeds the block's.
  int waves_started [2];
  int records_started [2];
  int retired [2];
  int live_limit;
  logic live_reported [2];
  int dispatch_held_most;
  logic [48:0] slot_table [2][SLOTS];      // filled, instance, vertex

  function automatic int dispatch_held();
    int held;
    held = 0;
    for (int p = 0; p < 2; p++) begin
      if (waves_started[p] > retired[p]) begin
        held = held + waves_started[p] - retired[p];
      end
    end
    return held;
  endfunction

  function automatic void check_live(input int pipe);
    int started;
    started = waves_started[pipe] > records_started[pipe] ? waves_started[pipe]
                                                          : records_started[pipe];
    if (started - retired[pipe] > live_limit && !live_reported[pipe]) begin
      live_reported[pipe] = 1'b1;
      fail($sformatf("pipe %0d has %0d batches with a wave beat or record out and a last record uncredited, LIVE_BATCHES is %0d",
                     pipe, started - retired[pipe], live_limit));
    end
  endfunction

  // SHADER DISPATCH
  int beat_index [2];
  int open_pipe;
  int lane_total;
  logic [31:0] dispatch_random;

  task automatic check_wave(input logic [287:0] beat);
    logic [287:0] expected;
    int pipe;
    int lanes;
    pipe = int'(beat[269]);
    lanes = int'(beat[268:266]) + 1;
    if (open_pipe >= 0 && open_pipe != pipe) begin
      fail($sformatf("wave beat of pipe %0d inside a batch of pipe %0d", pipe, open_pipe));
    end
    if (beat_index[pipe] >= beat_count[pipe]) begin
      fail($sformatf("pipe %0d wave beat %0d beyond the %0d expected: %h", pipe,
                     beat_index[pipe], beat_count[pipe], beat));
      return;
    end
    expected = beats[beat_base[pipe] + beat_index[pipe]];
    if (beat[287:256] != expected[287:256]) begin
      fail($sformatf("pipe %0d wave beat %0d: instance %h last %b first %b pipe %b count %0d slot %0d, expected instance %h last %b first %b pipe %b count %0d slot %0d",
                     pipe, beat_index[pipe], beat[287:272], beat[271], beat[270], beat[269],
                     beat[268:266], beat[265:256], expected[287:272], expected[271],
                     expected[270], expected[269], expected[268:266], expected[265:256]));
    end
    for (int m = 0; m < lanes; m++) begin
      if (beat[32 * m +: 32] != expected[32 * m +: 32]) begin
        fail($sformatf("pipe %0d wave beat %0d lane %0d: vertex %h, expected %h", pipe,
                       beat_index[pipe], m, beat[32 * m +: 32], expected[32 * m +: 32]));
      end
    end
    open_pipe = beat[271] ? -1 : pipe;
    beat_index[pipe] = beat_index[pipe] + 1;
    lane_total = lane_total + lanes;

    // Dispatch keeps the vertices of a batch until setup has used its last record.
    for (int m = 0; m < lanes; m++) begin
      slot_table[pipe][(int'(beat[265:256]) + m) % SLOTS] = {1'b1, beat[287:272], beat[32 * m +: 32]};
    end
    if (beat[270]) begin
      waves_started[pipe] = waves_started[pipe] + 1;
      check_live(pipe);
    end
  endtask

  function automatic logic dispatch_stopped();
    return cycle >= dispatch_stop_start && cycle < dispatch_stop_start + dispatch_stop_length;
  endfunction

  // With a capacity, dispatch takes no new batch while it keeps that many.
  always @(posedge clk) begin
    if (!rst_n) begin
      wave_ready <= 1'b0;
      beat_index[0] = 0;
      beat_index[1] = 0;
      open_pipe = -1;
      waves_started[0] = 0;
      waves_started[1] = 0;
      dispatch_held_most = 0;
      foreach (slot_table[p, s]) slot_table[p][s] = '0;
    end else begin
      if (wave_valid && wave_ready) begin
        check_wave(wave_data);
      end
      if (dispatch_held() > dispatch_held_most) begin
        dispatch_held_most = dispatch_held();
      end

      dispatch_random = next_random(dispatch_random);
      wave_ready <= !dispatch_stopped() && (dispatch_random % 100) < dispatch_ready_pct
                    && (dispatch_capacity == 0 || open_pipe >= 0
                        || dispatch_held() < dispatch_capacity);
    end
  end

  // SETUP
  typedef struct {
    int index;
    int pipe;
    int wave;
    longint due;
  } held_record_t;

  int record_index;
  int record_total;
  int setup_capacity;
  int setup_held;
  held_record_t setup_queue [$];
  int credit_history [CREDIT_LAG];
  int possible_stalls;
  longint full_cycles;
  logic [31:0] setup_random;
  longint first_record_cycle;

  // Figure window
  int measure_low;
  int measure_high;
  longint measure_low_cycle;
  longint measure_high_cycle;
  realtime measure_low_time;
  realtime measure_high_time;
  logic [31:0] instance_starts [MAX_INSTANCES + 1];
  int whole_low;
  int whole_high;
  longint whole_low_cycle;
  longint whole_high_cycle;

  task automatic check_records(input logic [103:0] beat);
    int count;
    logic [33:0] record;
    logic [33:0] expected;
    held_record_t held;
    count = int'(beat[103:102]);
    if (count == 0) begin
      fail("record beat with a count of 0");
    end
    if (setup_held + count > setup_capacity) begin
      fail($sformatf("%0d records sent while setup holds %0d of %0d slots", count, setup_held,
                     setup_capacity));
    end
    for (int k = 0; k < count; k++) begin
      record = beat[34 * k +: 34];
      if (record_index >= record_count) begin
        fail($sformatf("record %0d beyond the %0d expected: %h", record_index, record_count,
                       record));
      end else begin
        expected = records[record_index];
        if (record != expected) begin
          fail($sformatf("record %0d: slots %0d %0d %0d pipe %b provoking %0d flip %b, expected slots %0d %0d %0d pipe %b provoking %0d flip %b",
                         record_index, record[9:0], record[19:10], record[29:20], record[30],
                         record[32:31], record[33], expected[9:0], expected[19:10],
                         expected[29:20], expected[30], expected[32:31], expected[33]));
        end
      end
      record_index = record_index + 1;
      record_total = record_total + 1;
      if (record_index == measure_low) begin
        measure_low_cycle = cycle;
        measure_low_time = $realtime;
      end
      if (record_index == measure_high) begin
        measure_high_cycle = cycle;
        measure_high_time = $realtime;
      end
      if (record_index == whole_low) begin
        whole_low_cycle = cycle;
      end
      if (record_index == whole_high) begin
        whole_high_cycle = cycle;
      end
      held.index = record_index - 1;
      held.pipe = int'(record[30]);
      held.wave = held.index < record_count ? record_wave[held.index] : -1;
      held.due = cycle + longint'(setup_delay);
      if (setup_delay_spread > 0) begin
        setup_random = next_random(setup_random);
        held.due = held.due + longint'(setup_random % 32'(setup_delay_spread + 1));
      end
      setup_queue.push_back(held);
      if (held.index < record_count && record_batch[held.index] >= records_started[held.pipe]) begin
        records_started[held.pipe] = record_batch[held.index] + 1;
        check_live(held.pipe);
      end
    end
    setup_held = setup_held + count;
  endtask

  // Each slot of a record must still hold the vertex that the model gives it.
  task automatic check_slots(input held_record_t held);
    logic [111:0] expected;
    logic [9:0] slot;
    logic [48:0] kept;
    expected = triangles[held.index];
    for (int r = 0; r < 3; r++) begin
      slot = records[held.index][10 * r +: 10];
      kept = slot_table[held.pipe][int'(slot)];
      if (!kept[48]) begin
        fail($sformatf("record %0d used by setup: pipe %0d slot %0d was never filled, expected instance %h vertex %h",
                       held.index, held.pipe, slot, expected[111:96], expected[32 * r +: 32]));
      end else if (kept[47:0] != {expected[111:96], expected[32 * r +: 32]}) begin
        fail($sformatf("record %0d used by setup: pipe %0d slot %0d holds instance %h vertex %h, expected instance %h vertex %h",
                       held.index, held.pipe, slot, kept[47:32], kept[31:0], expected[111:96],
                       expected[32 * r +: 32]));
      end
    end
  endtask

  // Setup uses a record and returns its credit in the same cycle, in record order.
  task automatic use_record(input held_record_t held);
    if (held.index >= record_count) begin
      return;
    end
    if (setup_checks_slots) begin
      check_slots(held);
    end
    if (record_ends_batch[held.index]) begin
      retired[held.pipe] = retired[held.pipe] + 1;
    end
  endtask

  function automatic logic credits_stopped();
    return cycle >= credit_stop_start && cycle < credit_stop_start + credit_stop_length;
  endfunction

  function automatic string setup_waits_on();
    if (setup_queue.size() == 0) begin
      return "setup has no record to use";
    end
    if (setup_queue[0].index >= record_count) begin
      return "setup's oldest record is beyond the case";
    end
    if (setup_waits_for_wave && beat_index[setup_queue[0].pipe] <= setup_queue[0].wave) begin
      return $sformatf("setup's oldest record %0d waits for the wave of pipe %0d batch %0d, which ends at beat %0d (%0d beats arrived)",
                       setup_queue[0].index, setup_queue[0].pipe,
                       record_batch[setup_queue[0].index], setup_queue[0].wave,
                       beat_index[setup_queue[0].pipe]);
    end
    return $sformatf("setup's oldest record %0d waits for no wave", setup_queue[0].index);
  endfunction

  always @(posedge clk) begin
    int returned;
    int limit;
    int recent;
    if (!rst_n) begin
      tri_ready <= 1'b0;
      credit_count <= 2'd0;
      record_index = 0;
      setup_held = 0;
      setup_queue.delete();
      records_started[0] = 0;
      records_started[1] = 0;
      retired[0] = 0;
      retired[1] = 0;
      live_reported[0] = 1'b0;
      live_reported[1] = 1'b0;
      foreach (credit_history[i]) credit_history[i] = 0;

      // SETUP_SLOTS and LIVE_BATCHES return to their reset values only with both resets, so
      // setup's size and the limit do too.
      if (!reg_rst_n) begin
        setup_capacity = SETUP_CAPACITY;
        live_limit = int'(LIVE_BATCHES_RESET);
      end
    end else begin
      if (tri_valid && tri_ready) begin
        if (first_record_cycle < 0) begin
          first_record_cycle = cycle;
        end
        check_records(tri_data);
      end

      setup_random = next_random(setup_random);
      limit = setup_credit_random ? int'(setup_random % (setup_credit_max + 1)) : setup_credit_max;
      // Setup retires records in order, each once its vertices have arrived if it waits for
      // waves.
      returned = 0;
      if (setup_retire_every > 1) begin
        limit = cycle % longint'(setup_retire_every) == 0 ? 1 : 0;
      end
      while (!credits_stopped() && returned < limit && setup_queue.size() > 0
             && setup_queue[0].due <= cycle
             && (!setup_waits_for_wave || beat_index[setup_queue[0].pipe] > setup_queue[0].wave)) begin
        use_record(setup_queue.pop_front());
        returned = returned + 1;
      end
      credit_count <= 2'(returned);
      setup_held = setup_held - returned;

      // The block adds returned credits some cycles late, so a stall is only possible where
      // the slots free in setup, less the credits still travelling, are fewer than three.
      recent = returned;
      for (int i = CREDIT_LAG - 1; i > 0; i--) begin
        credit_history[i] = credit_history[i - 1];
        recent = recent + credit_history[i];
      end
      credit_history[0] = returned;
      if (setup_capacity - setup_held - recent < 3) begin
        possible_stalls = possible_stalls + 1;
      end
      if (setup_held == setup_capacity && record_index < record_count) begin
        full_cycles = full_cycles + 1;
      end

      setup_random = next_random(setup_random);
      tri_ready <= (setup_random % 100) < setup_ready_pct;
    end
  end

  // PROTOCOL CHECKS
  int reset_edges;
  int release_edges;
  logic released_once;
  logic previous_rdreq_valid;
  logic previous_rdreq_ready;
  logic [63:0] previous_rdreq_data;
  logic previous_wave_valid;
  logic previous_wave_ready;
  logic [287:0] previous_wave_data;
  logic previous_tri_valid;
  logic previous_tri_ready;
  logic [103:0] previous_tri_data;
  longint last_progress;
  longint last_output;
  longint test_start_cycle;

  function automatic logic outputs_pending();
    return request_index < target_requests || beat_index[0] < target_beats[0]
           || beat_index[1] < target_beats[1] || record_index < target_records;
  endfunction

  function automatic logic work_pending();
    return packet_next < packet_limit || outputs_pending();
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // Only the first edge of the power-on reset may see outputs from before it, because
      // rst_n may not have fallen at all. A later assertion must close every port at once.
      if (reset_edges >= 1 || released_once) begin
        if (draw_ready !== 1'b0 || rdrsp_ready !== 1'b0) begin
          fail($sformatf("draw_ready %b rdrsp_ready %b while rst_n is asserted", draw_ready,
                         rdrsp_ready));
        end
        if (rdreq_valid !== 1'b0 || wave_valid !== 1'b0 || tri_valid !== 1'b0) begin
          fail($sformatf("rdreq_valid %b wave_valid %b tri_valid %b while rst_n is asserted",
                         rdreq_valid, wave_valid, tri_valid));
        end
      end
      reset_edges <= reset_edges + 1;
      release_edges <= 0;
      last_progress <= cycle;
      last_output <= cycle;
    end else begin
      if ($isunknown({draw_ready, rdreq_valid, rdrsp_ready, wave_valid, tri_valid})) begin
        fail("control output unknown after reset");
      end
      if (release_edges < 2) begin
        if (draw_ready || rdrsp_ready || rdreq_valid || wave_valid || tri_valid) begin
          fail("a port is active in the two cycles after rst_n is released");
        end
      end else begin
        if (previous_rdreq_valid && !previous_rdreq_ready
            && (!rdreq_valid || rdreq_data != previous_rdreq_data)) begin
          fail("rdreq_valid or rdreq_data changed before rdreq_ready");
        end
        if (previous_wave_valid && !previous_wave_ready
            && (!wave_valid || wave_data != previous_wave_data)) begin
          fail("wave_valid or wave_data changed before wave_ready");
        end
        if (previous_tri_valid && !previous_tri_ready
            && (!tri_valid || tri_data != previous_tri_data)) begin
          fail("tri_valid or tri_data changed before tri_ready");
        end
      end
      if (rdreq_valid && $isunknown(rdreq_data)) begin
        fail("rdreq_data unknown while rdreq_valid");
      end
      if (tri_valid && $isunknown(tri_data[103:102])) begin
        fail("record count unknown while tri_valid");
      end

      if ((draw_valid && draw_ready) || (rdreq_valid && rdreq_ready)
          || (rdrsp_valid && rdrsp_ready) || (wave_valid && wave_ready)
          || (tri_valid && tri_ready)) begin
        last_progress <= cycle;
      end else if (!work_pending()) begin
        last_progress <= cycle;
      end else if (cycle - last_progress > longint'(STALL_LIMIT)) begin
        fail($sformatf("no transfer for %0d cycles: packets %0d/%0d requests %0d/%0d beats %0d/%0d %0d/%0d records %0d/%0d, setup holds %0d",
                       STALL_LIMIT, packet_next, packet_limit, request_index, target_requests,
                       beat_index[0], target_beats[0], beat_index[1], target_beats[1],
                       record_index, target_records, setup_held));
        $display("BENCH FAIL");
        $finish;
      end

      // Bound on the wait for the next wave beat or record
      if ((wave_valid && wave_ready) || (tri_valid && tri_ready) || !outputs_pending()) begin
        last_output <= cycle;
      end else if (output_bound > 0 && cycle - last_output > longint'(output_bound)) begin
        fail($sformatf("hang: no wave beat or record for %0d cycles with beats %0d/%0d %0d/%0d and records %0d/%0d; dispatch keeps %0d of %0d batches, setup holds %0d records, %s",
                       output_bound, beat_index[0], target_beats[0], beat_index[1],
                       target_beats[1], record_index, target_records, dispatch_held(),
                       dispatch_capacity, setup_held, setup_waits_on()));
        $display("BENCH FAIL");
        $finish;
      end
      reset_edges <= 0;
      released_once <= 1'b1;
      if (release_edges < 2) begin
        release_edges <= release_edges + 1;
      end
    end

    previous_rdreq_valid <= rdreq_valid;
    previous_rdreq_ready <= rdreq_ready;
    previous_rdreq_data <= rdreq_data;
    previous_wave_valid <= wave_valid;
    previous_wave_ready <= wave_ready;
    previous_wave_data <= wave_data;
    previous_tri_valid <= tri_valid;
    previous_tri_ready <= tri_ready;
    previous_tri_data <= tri_data;

    if (cycle - test_start_cycle > max_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", current_test, max_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // REGISTER PORT
  int register_reset_edges;
  logic previous_ack;
  logic previous_request;
  logic [31:0] previous_read_data;
  logic request_in_core_reset;
  int records_at_request;
  int records_at_ack;
  longint cycle_at_request;
  longint cycle_at_ack;
  logic pending_at_ack;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (register_reset_edges >= 1 && reg_ack !== 1'b0) begin
        fail("reg_ack high while reg_rst_n is asserted");
      end
      register_reset_edges <= register_reset_edges + 1;
    end else begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown after reset");
      end
      // The block decided this edge's reg_ack on the request it saw at the edge before.
      if (reg_ack && !previous_ack && !previous_request) begin
        fail("reg_ack rose without a request");
      end
      if (!reg_ack && previous_ack && previous_request) begin
        fail("reg_ack fell while reg_req is high");
      end
      if (reg_ack && previous_ack && !reg_write && reg_rdata != previous_read_data) begin
        fail("reg_rdata changed while reg_ack is high");
      end
      if (reg_ack && !previous_ack && request_in_core_reset && !rst_n) begin
        fail("a request was acknowledged while rst_n is asserted");
      end
      register_reset_edges <= 0;
    end
    previous_ack <= reg_ack;
    previous_request <= reg_req;
    previous_read_data <= reg_rdata;
  end

  // The master drives and samples just after each reg_clk edge, clear of the block's updates.
  task automatic register_edge();
    @(posedge reg_clk);
    #0.1;
  endtask

  task automatic register_access(input logic write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    register_edge();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    records_at_request = record_total;
    cycle_at_request = cycle;
    waited = 0;
    do begin
      register_edge();
      waited = waited + 1;
    end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
    if (waited >= REGISTER_TIMEOUT) begin
      fail($sformatf("register access to %h not acknowledged", address));
    end
    records_at_ack = record_total;
    cycle_at_ack = cycle;
    pending_at_ack = outputs_pending();
    read_data = reg_rdata;

    // A write of SETUP_SLOTS, made only while setup holds no record, is setup's new size.
    if (write && address == ADDR_SETUP_SLOTS) begin
      setup_capacity = int'(data[8:0]);
    end
    if (write && address == ADDR_LIVE_BATCHES && data[5:0] >= 6'd2 && data[5:0] <= 6'd36) begin
      live_limit = int'(data[5:0]);
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      register_edge();
      waited = waited + 1;
    end while (reg_ack !== 1'b0 && waited < REGISTER_TIMEOUT);
    if (waited >= REGISTER_TIMEOUT) begin
      fail($sformatf("reg_ack of the access to %h never fell", address));
    end
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_access(1'b0, address, '0, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value,
                     expected, mask));
    end
  endtask

  // Every register has its reset value, and an unlisted address reads 0.
  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_CONTROL: return CONTROL_RESET;
      ADDR_SETUP_SLOTS: return SETUP_SLOTS_RESET;
      ADDR_STATUS: return 32'h0000_0003;
      ADDR_LIVE_BATCHES: return LIVE_BATCHES_RESET;
      default: return '0;
    endcase
  endfunction

  function automatic logic listed(input logic [7:0] address);
    return address <= 8'h05 || (address >= 8'h08 && address <= 8'h10);
  endfunction

  // Unlisted addresses one bit away from a listed one show a decode that ignores a bit.
  function automatic logic aliases_listed(input logic [7:0] address);
    for (int b = 0; b < 8; b++) begin
      if (listed(address ^ 8'(1 << b))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] reset_mask(input logic [7:0] address);
    return address == ADDR_STATUS ? 32'h0000_0003 : 32'hFFFF_FFFF;
  endfunction

  // SEQUENCES
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic set_targets(input int phase);
    packet_limit = phase_word(phase, 0);
    target_requests = phase_word(phase, 1);
    target_beats[0] = phase_word(phase, 2);
    target_beats[1] = phase_word(phase, 3);
    target_records = phase_word(phase, 4);
  endtask

  task automatic wait_outputs();
    do begin
      @(posedge clk);
    end while (work_pending());
  endtask

  // A phase ends when every expected output has left, and a quiet spell then shows extras.
  task automatic play_phase(input int phase);
    set_targets(phase);
    wait_outputs();
    wait_cycles(phase_gap);
  endtask

  task automatic check_counters(input int from_phase, input int to_phase, input string what);
    logic [31:0] expected;
    for (int i = 0; i < COUNTERS; i++) begin
      expected = phase_counter(to_phase, i);
      if (from_phase >= 0) begin
        expected = expected - phase_counter(from_phase, i);
      end
      register_expect(COUNTER_ADDRESS[i], 32'hFFFF_FFFF, expected,
                      {what, " ", COUNTER_NAME[i]});
    end
  endtask

  task automatic check_credit_stalls(input int low);
    logic [31:0] value;
    register_access(1'b0, ADDR_CREDIT_STALLS, '0, value);
    if (int'(value) > possible_stalls || int'(value) < low) begin
      fail($sformatf("CREDIT_STALLS %0d, expected %0d to %0d", value, low, possible_stalls));
    end
    $display("CREDIT_STALLS %0d (at most %0d possible)", value, possible_stalls);
  endtask

  task automatic check_setup_empty(input string what);
    if (setup_held != 0 || setup_queue.size() != 0) begin
      fail($sformatf("setup still holds %0d records %s", setup_held, what));
    end
  endtask

  // Every record is checked as setup uses it, and dispatch is empty after the last one.
  task automatic wait_setup_used();
    wait (setup_held == 0);
    wait_cycles(phase_gap);
    if (dispatch_held() != 0) begin
      fail($sformatf("dispatch still keeps %0d batches after setup used every record",
                     dispatch_held()));
    end
  endtask

  task automatic check_idle();
    register_expect(ADDR_STATUS, 32'h0000_0003, 32'h0000_0003, "STATUS at rest");
  endtask

  function automatic real window_rate();
    if (measure_high_cycle <= measure_low_cycle) begin
      return 0.0;
    end
    return 3.0 * real'(measure_high - measure_low) / real'(measure_high_cycle - measure_low_cycle);
  endfunction

  // The window lies in the first phase
  task automatic set_window(input int low_pct, input int high_pct);
    measure_low = phase_word(0, 4) * low_pct / 100;
    measure_high = phase_word(0, 4) * high_pct / 100;
    measure_low_cycle = -1;
    measure_high_cycle = -1;
  endtask

  task automatic play_case(input string name);
    load_case(name);
    for (int p = 0; p < phase_count; p++) begin
      play_phase(p);
    end
    check_counters(-1, phase_count - 1, name);
    check_idle();
  endtask

  task automatic run_throughput(input string name, input string figure);
    load_case(name);
    set_window(15, 85);
    play_phase(0);
    $display("FIGURE %s %0.3f", figure, window_rate());
    check_counters(-1, 0, name);
    check_credit_stalls(0);
    check_idle();
  endtask

  // Instances 0 and N-1 hold the ramp up and the drain, so the whole-instance rate runs from the
  // first record of instance 1 to the first record of instance N-1.
  task automatic run_fan_instances();
    int instances;
    real whole_rate;
    load_case("fan_instances");
    foreach (instance_starts[i]) instance_starts[i] = '0;
    $readmemh("tests/cases/fan_instances.inst", instance_starts);
    instances = int'(instance_starts[0]);
    if (instances < 3 || instances > MAX_INSTANCES) begin
      fail($sformatf("fan_instances lists %0d instances, 3 to %0d are needed", instances,
                     MAX_INSTANCES));
      return;
    end
    set_window(15, 85);
    whole_low = int'(instance_starts[2]) + 1;
    whole_high = int'(instance_starts[instances]) + 1;
    whole_low_cycle = -1;
    whole_high_cycle = -1;
    play_phase(0);
    whole_rate = 0.0;
    if (whole_high_cycle > whole_low_cycle && whole_low_cycle >= 0) begin
      whole_rate = 3.0 * real'(whole_high - whole_low) / real'(whole_high_cycle - whole_low_cycle);
    end
    $display("instances 1 to %0d: %0d records in %0d cycles", instances - 2, whole_high - whole_low,
             whole_high_cycle - whole_low_cycle);
    $display("FIGURE fan_instances_window_refs_per_cycle %0.3f", window_rate());
    $display("FIGURE fan_instances_whole_refs_per_cycle %0.3f", whole_rate);
    check_counters(-1, 0, "fan_instances");
    check_credit_stalls(0);
    check_idle();
  endtask

  // A rate above the bound fails too. Pipe 1 paces this strip at one group a cycle, and only
  // another cut of the chunks could beat it.
  task automatic run_short_strip();
    real rate;
    load_case("short_strip");
    set_window(15, 85);
    play_phase(0);
    rate = window_rate();
    $display("FIGURE short_strip_refs_per_cycle %0.3f", rate);
    if (rate < SHORT_STRIP_BOUND - SHORT_STRIP_TOLERANCE
        || rate > SHORT_STRIP_BOUND + SHORT_STRIP_TOLERANCE) begin
      fail($sformatf("short strip at %0.3f references a cycle, outside %0.2f +- %0.2f", rate,
                     SHORT_STRIP_BOUND, SHORT_STRIP_TOLERANCE));
    end
    check_counters(-1, 0, "short_strip");
    check_credit_stalls(0);
    check_idle();
  endtask

  // Dispatch is stopped until the matches stall and records stop, then it takes every beat.
  // Both windows are counted in whole instances of the case.
  task automatic run_slot_schedule();
    real stopped_rate;
    real shared_rate;
    int seen;
    longint quiet_since;
    load_case("slot_schedule");
    measure_low = 4 * SLOT_STOPPED_FIRST;
    measure_high = measure_low + 4 * SLOT_WINDOW_INSTANCES;
    measure_low_cycle = -1;
    measure_high_cycle = -1;
    dispatch_stop_start = cycle;
    dispatch_stop_length = 64'h7FFF_FFFF;
    set_targets(0);

    // WRITES ALONE
    seen = -1;
    quiet_since = cycle;
    do begin
      @(posedge clk);
      if (record_index != seen) begin
        seen = record_index;
        quiet_since = cycle;
      end
    end while (cycle - quiet_since < SLOT_QUIET && record_index < target_records);
    stopped_rate = window_rate();
    $display("dispatch stopped for %0d cycles, %0d of %0d records and %0d wave beats out",
             cycle - dispatch_stop_start, record_index, target_records,
             beat_index[0] + beat_index[1]);

    // WRITES AND READS
    measure_low = 4 * (record_index / 4 + SLOT_SHARED_SKIP);
    measure_high = measure_low + 4 * SLOT_WINDOW_INSTANCES;
    measure_low_cycle = -1;
    measure_high_cycle = -1;
    if (measure_high > target_records) begin
      fail($sformatf("slot_schedule: %0d records left after the stop, %0d needed",
                     target_records - record_index, measure_high - record_index));
    end
    dispatch_stop_length = cycle - dispatch_stop_start;
    wait_outputs();
    wait_cycles(phase_gap);
    shared_rate = window_rate();

    $display("FIGURE slot_stopped_refs_per_cycle %0.3f", stopped_rate);
    $display("FIGURE slot_shared_refs_per_cycle %0.3f", shared_rate);
    if (stopped_rate <= SLOT_STOPPED_FLOOR || stopped_rate > SLOT_STOPPED_CEILING) begin
      fail($sformatf("writes alone at %0.3f references a cycle, expected above %0.2f and at most %0.2f",
                     stopped_rate, SLOT_STOPPED_FLOOR, SLOT_STOPPED_CEILING));
    end
    if (shared_rate < SLOT_SHARED_RATE - SLOT_SHARED_TOLERANCE
        || shared_rate > SLOT_SHARED_RATE + SLOT_SHARED_TOLERANCE) begin
      fail($sformatf("writes and reads sharing the slot map at %0.3f references a cycle, outside %0.2f +- %0.2f",
                     shared_rate, SLOT_SHARED_RATE, SLOT_SHARED_TOLERANCE));
    end
    check_counters(-1, 0, "slot_schedule");
    check_credit_stalls(0);
    check_idle();
  endtask

  // The L2 model returns each chunk's responses back to back once the chunk's last request is
  // in, first on the strip of two shared-tail chunks and then on the fan case.
  task automatic run_steering();
    play_case("steering");
    check_credit_stalls(0);
    restart_core("steering");
    play_case("fan");
    check_credit_stalls(0);
  endtask

  // The window of steady traffic is printed in ns, for power to use as its window.
  task automatic run_workload();
    load_case("workload");
    set_window(10, 90);
    play_phase(0);
    $display("FIGURE workload_refs_per_cycle %0.3f", window_rate());
    $display("FIGURE workload_begin_ns %0d", longint'(measure_low_time));
    $display("FIGURE workload_end_ns %0d", longint'(measure_high_time));
    check_counters(-1, 0, "workload");
    check_credit_stalls(0);
    check_idle();
  endtask

  // Every phase is one draw started from idle, so the first response meets no contention.
  task automatic run_latency();
    longint worst;
    worst = 0;
    load_case("latency");
    for (int p = 0; p < phase_count; p++) begin
      first_response_cycle = -1;
      first_record_cycle = -1;
      play_phase(p);
      if (first_response_cycle < 0 || first_record_cycle < first_response_cycle) begin
        fail($sformatf("draw %0d: no response before its first record", p));
      end else begin
        $display("draw %0d: first record %0d cycles after the first response", p,
                 first_record_cycle - first_response_cycle);
        if (first_record_cycle - first_response_cycle > worst) begin
          worst = first_record_cycle - first_response_cycle;
        end
      end
      check_idle();
    end
    $display("FIGURE first_triangle_latency_cycles %0d", worst);
    check_counters(-1, phase_count - 1, "latency");
    check_credit_stalls(0);
  endtask

  task automatic run_instanced();
    int instances;
    real cycles_per_instance;
    int seen;
    longint quiet_since;
    load_case("instanced");
    set_window(10, 90);
    play_phase(0);
    instances = (measure_high - measure_low) / 2;
    cycles_per_instance = real'(measure_high_cycle - measure_low_cycle) / real'(instances);
    $display("FIGURE instanced_strip_refs_per_cycle %0.3f", window_rate());
    $display("FIGURE instanced_strip_cycles_per_instance %0.3f", cycles_per_instance);
    check_counters(-1, 0, "instanced");
    check_credit_stalls(0);
    check_idle();

    // DESCRIPTORS FULL
    // Four-lane batches need no close register, so while dispatch is stopped and setup keeps
    // using records, more closed batches wait than a pipe has descriptors. Dispatch resumes once
    // records have stopped too.
    set_targets(1);
    dispatch_stop_start = cycle;
    dispatch_stop_length = 64'h7FFF_FFFF;
    quiet_since = cycle;
    seen = record_total;
    do begin
      @(posedge clk);
      if (record_total != seen) begin
        seen = record_total;
        quiet_since = cycle;
      end
    end while (record_index < target_records && cycle - quiet_since < 100);
    dispatch_stop_length = cycle - dispatch_stop_start;
    $display("dispatch stopped for %0d cycles, records %0d of %0d out", dispatch_stop_length,
             record_index, target_records);
    wait_outputs();
    wait_cycles(phase_gap);
    check_counters(-1, 1, "instanced with dispatch stopped");
    check_idle();
  endtask

  // Dispatch and credits stop once traffic is under way, wherever the run's timing puts it.
  // Setup then has two slots and later one, written to SETUP_SLOTS while it holds no record.
  task automatic run_stall();
    longint full_in_traffic;
    load_case("stall");
    fork
      begin
        wait (record_total >= phase_word(0, 4) / 4);
        credit_stop_start = cycle;
        wait (record_total >= phase_word(0, 4) / 2);
        dispatch_stop_start = cycle;
      end
    join_none
    play_phase(0);
    full_in_traffic = full_cycles;

    // FEW SLOTS
    setup_delay = 0;
    setup_credit_random = 1'b0;
    wait (setup_held == 0);
    register_write(ADDR_SETUP_SLOTS, 32'h0000_0002);
    play_phase(1);
    wait (setup_held == 0);
    register_write(ADDR_SETUP_SLOTS, 32'h0000_0001);
    play_phase(2);

    check_counters(-1, 2, "stall");
    if (full_in_traffic < 100) begin
      fail($sformatf("setup was full for only %0d cycles while credits were held back",
                     full_in_traffic));
    end
    check_credit_stalls(1);
    check_idle();
  endtask

  task automatic run_registers();
    logic [31:0] value;

    // RESET VALUES
    for (int a = 0; a < 256; a++) begin
      if (listed(8'(a)) || aliases_listed(8'(a))) begin
        register_expect(8'(a), reset_mask(8'(a)), reset_value(8'(a)), "reset value");
      end
    end

    // READ AND WRITE
    register_write(ADDR_CONTROL, 32'hFFFF_FFFC);
    register_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0000_0000, "CONTROL written FFFFFFFC");
    register_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    register_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0000_0003, "CONTROL written FFFFFFFF");
    register_write(ADDR_SETUP_SLOTS, 32'hFFFF_FFFF);
    register_expect(ADDR_SETUP_SLOTS, 32'hFFFF_FFFF, 32'h0000_01FF, "SETUP_SLOTS written ones");
    register_write(ADDR_SETUP_SLOTS, 32'hFFFF_FE00);
    register_expect(ADDR_SETUP_SLOTS, 32'hFFFF_FFFF, 32'h0000_0000, "SETUP_SLOTS written 0");
    register_write(ADDR_SETUP_SLOTS, SETUP_SLOTS_RESET);

    // LIVE_BATCHES ignores 0, 1 and values above 36
    register_write(ADDR_LIVE_BATCHES, 32'hFFFF_FFC2);
    register_expect(ADDR_LIVE_BATCHES, 32'hFFFF_FFFF, 32'h0000_0002, "LIVE_BATCHES written FFFFFFC2");
    register_write(ADDR_LIVE_BATCHES, 32'h0000_0000);
    register_write(ADDR_LIVE_BATCHES, 32'h0000_0001);
    register_write(ADDR_LIVE_BATCHES, 32'h0000_0025);
    register_write(ADDR_LIVE_BATCHES, 32'h0000_0040);
    register_expect(ADDR_LIVE_BATCHES, 32'hFFFF_FFFF, 32'h0000_0002, "LIVE_BATCHES after ignored writes");
    register_write(ADDR_LIVE_BATCHES, 32'h0000_0024);
    register_write(ADDR_LIVE_BATCHES, 32'h0000_003F);
    register_expect(ADDR_LIVE_BATCHES, 32'hFFFF_FFFF, 32'h0000_0024, "LIVE_BATCHES written 24 then 3F");

    register_write(ADDR_ID, 32'h0000_0000);
    register_write(ADDR_STATUS, 32'h0000_0000);
    register_write(8'h06, 32'hFFFF_FFFF);
    register_write(8'h07, 32'hFFFF_FFFF);
    register_write(8'h11, 32'hFFFF_FFFF);
    register_write(8'h80, 32'hFFFF_FFFF);
    register_write(8'hFF, 32'hFFFF_FFFF);
    for (int a = 0; a < 256; a++) begin
      if (listed(8'(a)) || a == 'h06 || a == 'h07 || a == 'h11 || a == 'h80 || a == 'hFF) begin
        register_expect(8'(a), reset_mask(8'(a)), reset_value(8'(a)), "after writes");
      end
    end

    // COUNTING WITH PROVOKING FIRST
    load_case("registers");
    register_write(ADDR_CONTROL, 32'h0000_0002);
    set_targets(0);
    wait (record_total >= target_records / 4 && packet_next == packet_limit);
    register_access(1'b0, ADDR_STATUS, '0, value);
    if (pending_at_ack && value[0]) begin
      fail("STATUS.idle reads 1 with outputs of accepted draws still to come");
    end
    wait (record_total >= target_records / 2);
    register_write(ADDR_TRIANGLES, 32'h0000_0000);
    begin
      int high;
      int low;
      // The write lands somewhere between the request and the acknowledge. An event may be
      // counted up to four cycles after its record leaves, hence twelve records of slack.
      high = int'(phase_counter(0, TRIANGLES_INDEX)) - records_at_request + 12;
      low = int'(phase_counter(0, TRIANGLES_INDEX)) - records_at_ack;
      wait_outputs();
      wait_cycles(phase_gap);
      register_access(1'b0, ADDR_TRIANGLES, '0, value);
      if (int'(value) > high || int'(value) < low) begin
        fail($sformatf("TRIANGLES cleared in traffic reads %0d, expected %0d to %0d", value, low,
                       high));
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (i != TRIANGLES_INDEX) begin
        register_expect(COUNTER_ADDRESS[i], 32'hFFFF_FFFF, phase_counter(0, i),
                        {"provoking first ", COUNTER_NAME[i]});
      end
    end
    check_idle();

    // CLEAR ON WRITE
    for (int i = 0; i < COUNTERS; i++) begin
      register_write(COUNTER_ADDRESS[i], 32'h0000_0001);
      register_expect(COUNTER_ADDRESS[i], 32'hFFFF_FFFF, '0, {"cleared ", COUNTER_NAME[i]});
    end
    register_write(ADDR_CREDIT_STALLS, 32'hFFFF_FFFF);
    register_expect(ADDR_CREDIT_STALLS, 32'hFFFF_FFFF, '0, "cleared CREDIT_STALLS");

    // COUNTING DISABLED, TWO LIVE BATCHES
    register_write(ADDR_CONTROL, 32'h0000_0000);
    check_setup_empty("before LIVE_BATCHES is written");
    register_write(ADDR_LIVE_BATCHES, 32'h0000_0002);
    play_phase(1);
    for (int i = 0; i < COUNTERS; i++) begin
      register_expect(COUNTER_ADDRESS[i], 32'hFFFF_FFFF, '0,
                      {"count disabled ", COUNTER_NAME[i]});
    end

    // BACK TO THE DEFAULTS
    check_setup_empty("before LIVE_BATCHES is written back");
    register_write(ADDR_LIVE_BATCHES, LIVE_BATCHES_RESET);
    register_write(ADDR_CONTROL, CONTROL_RESET);
    play_phase(2);
    check_counters(1, 2, "provoking last");
    check_idle();

    // STATUS WITH DRAWS QUEUED
    l2_request_ready_pct = 0;
    set_targets(3);
    wait (packet_next == packet_limit);
    wait_cycles(40);
    register_expect(ADDR_STATUS, 32'h0000_0003, 32'h0000_0000, "STATUS with draws queued");
    l2_request_ready_pct = 100;
    wait_outputs();
    wait_cycles(phase_gap);
    check_idle();

    // THREE SETUP SLOTS
    check_setup_empty("before SETUP_SLOTS is written");
    register_write(ADDR_SETUP_SLOTS, 32'h0000_0003);
    full_cycles = 0;
    play_phase(4);
    if (full_cycles == 0) begin
      fail("setup never held three records after SETUP_SLOTS was written 3");
    end
    check_setup_empty("before SETUP_SLOTS is written back");
    register_write(ADDR_SETUP_SLOTS, SETUP_SLOTS_RESET);
    register_expect(ADDR_SETUP_SLOTS, 32'hFFFF_FFFF, SETUP_SLOTS_RESET, "SETUP_SLOTS written back");

    // WRITE AGAINST AN EVENT
    // Setup returns no credit, so a record beat waits and CREDIT_STALLS counts in every cycle,
    // and the clearing write must meet an event. A lost write would leave the earlier count.
    register_write(ADDR_CREDIT_STALLS, 32'h0000_0000);
    credit_stop_start = cycle;
    credit_stop_length = 64'h7FFF_FFFF;
    set_targets(5);
    wait (setup_held == setup_capacity);
    wait_cycles(20);
    register_expect(ADDR_STATUS, 32'h0000_0003, 32'h0000_0002, "STATUS with records waiting");
    possible_stalls = 0;
    register_write(ADDR_CREDIT_STALLS, 32'hFFFF_FFFF);
    begin
      longint cleared_cycle;
      int certain;
      cleared_cycle = cycle_at_ack;
      wait_cycles(60);
      credit_stop_length = cycle - credit_stop_start;
      certain = int'(cycle - cleared_cycle);
      play_phase(5);
      check_credit_stalls(certain);
    end

    // STATUS WITH A WAVE WAITING
    dispatch_ready_pct = 0;
    setup_waits_for_wave = 1'b0;
    set_targets(6);
    wait (record_index == target_records && packet_next == packet_limit);
    wait_cycles(40);
    register_expect(ADDR_STATUS, 32'h0000_0003, 32'h0000_0002, "STATUS with a wave waiting");
    dispatch_ready_pct = 80;
    setup_waits_for_wave = 1'b1;
    play_phase(6);
    check_counters(1, 6, "after the status phases");
    check_idle();
  endtask

  // The peers share rst_n, so their own state goes with the block's. The configuration stays,
  // so the draws after the reset keep the provoking vertex first and setup's 32 slots.
  task automatic run_core_reset();
    logic [31:0] held_value;
    logic held_done;
    logic offered;
    int waited;
    register_write(ADDR_CONTROL, 32'h0000_0002);
    register_write(ADDR_SETUP_SLOTS, 32'h0000_0020);
    register_write(ADDR_LIVE_BATCHES, 32'h0000_0005);
    load_case("core_reset_a");
    set_targets(0);
    wait (record_total >= target_records / 6);

    // The reset lands where a draw packet and a response would both transfer at the next edge.
    waited = 0;
    do begin
      @(posedge clk);
      #(period_ns * 0.3);
      offered = draw_valid && draw_ready && rdrsp_valid && rdrsp_ready;
      waited = waited + 1;
    end while (!offered && waited < STALL_LIMIT);
    if (!offered) begin
      fail("no cycle offered a draw packet and a response together before rst_n");
    end
    if (beat_index[0] + beat_index[1] >= target_beats[0] + target_beats[1]) begin
      fail("core reset did not land in mid-traffic");
    end
    $display("rst_n asserted after %0d of %0d records, %0d of %0d requests, %0d of %0d packets",
             record_index, target_records, request_index, target_requests, packet_next,
             packet_limit);
    rst_n = 1'b0;
    load_case("core_reset_b");
    possible_stalls = 0;
    request_in_core_reset = 1'b1;
    held_done = 1'b0;
    fork
      begin
        register_access(1'b0, ADDR_CONTROL, '0, held_value);
        held_done = 1'b1;
      end
    join_none
    wait_cycles(40);
    if (held_done) begin
      fail("register request served while rst_n is asserted");
    end
    set_targets(0);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    wait (held_done);
    request_in_core_reset = 1'b0;
    if (held_value != 32'h0000_0002) begin
      fail($sformatf("CONTROL read across rst_n is %h, expected 00000002", held_value));
    end
    register_expect(ADDR_SETUP_SLOTS, 32'hFFFF_FFFF, 32'h0000_0020, "SETUP_SLOTS after rst_n");
    register_expect(ADDR_LIVE_BATCHES, 32'hFFFF_FFFF, 32'h0000_0005, "LIVE_BATCHES after rst_n");
    wait_outputs();
    wait_cycles(phase_gap);
    check_counters(-1, 0, "after rst_n");
    check_credit_stalls(0);
    check_idle();
  endtask

  // The requester drops its request with the reset, and an access left unacknowledged may or
  // may not have been made, so the abandoned ones touch nothing that a later check reads.
  task automatic register_reset_in_access(input logic write, input logic [7:0] address,
                                          input int edges, input logic after_ack);
    register_edge();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = 32'hFFFF_FFFF;
    if (after_ack) begin
      wait (reg_ack === 1'b1);
      register_edge();
    end else begin
      repeat (edges) register_edge();
    end
    #1.0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) @(posedge reg_clk);
    #1.7;
    reg_rst_n = 1'b1;
  endtask

  task automatic check_after_register_reset(input logic [7:0] address,
                                            input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_access(1'b0, address, '0, value);
    if (value != expected) begin
      fail($sformatf("%s read in the first cycle after reg_rst_n: %h, expected %h", what, value,
                     expected));
    end
    if (!pending_at_ack) begin
      fail($sformatf("reg_rst_n before the read of %s did not land in mid-traffic", what));
    end
  endtask

  task automatic run_register_reset();
    register_write(ADDR_CONTROL, 32'h0000_0002);
    register_write(ADDR_SETUP_SLOTS, 32'h0000_0030);
    register_write(ADDR_LIVE_BATCHES, 32'h0000_0007);
    load_case("reg_reset");
    set_targets(0);
    wait (record_total >= target_records / 4);

    // ABANDONED ACCESSES
    register_reset_in_access(1'b0, ADDR_ID, 1, 1'b0);
    check_after_register_reset(ADDR_CONTROL, 32'h0000_0002, "CONTROL");
    register_reset_in_access(1'b1, ADDR_ID, 3, 1'b0);
    check_after_register_reset(ADDR_SETUP_SLOTS, 32'h0000_0030, "SETUP_SLOTS");
    register_reset_in_access(1'b0, ADDR_CONTROL, 0, 1'b1);
    check_after_register_reset(ADDR_ID, ID_VALUE, "ID");

    wait_outputs();
    wait_cycles(phase_gap);
    check_counters(-1, 0, "after reg_rst_n");
    register_expect(ADDR_SETUP_SLOTS, 32'hFFFF_FFFF, 32'h0000_0030, "SETUP_SLOTS kept");
    register_expect(ADDR_LIVE_BATCHES, 32'hFFFF_FFFF, 32'h0000_0007, "LIVE_BATCHES kept");
    check_credit_stalls(0);
    check_idle();
  endtask

  // Dispatch keeps 32 batches, so LIVE_BATCHES is 16. The one-chunk strip on pipe 0 comes first
  // in API order and setup takes a record every second cycle, so dispatch fills with batches of
  // the one-triangle instances whose records wait behind the strip's. Every wave beat and record
  // must still come within the output bound.
  task automatic run_dispatch_capacity();
    check_setup_empty("before LIVE_BATCHES is written");
    register_write(ADDR_LIVE_BATCHES, 32'h0000_0010);
    register_expect(ADDR_LIVE_BATCHES, 32'hFFFF_FFFF, 32'h0000_0010, "LIVE_BATCHES written 16");
    load_case("dispatch_capacity");
    set_targets(0);
    wait_outputs();
    wait_setup_used();
    $display("dispatch kept at most %0d of %0d batches", dispatch_held_most, dispatch_capacity);
    check_counters(-1, 0, "dispatch_capacity");
    check_credit_stalls(0);
    check_idle();
  endtask

  // Setup has 511 slots, more records than a pipe's 1,024 slots hold at four slots a batch. It
  // returns no credit until the waves have stopped, then takes a record every fourth cycle. A
  // pipe that gave a slot to a new batch while a held record still named it shows as a record
  // whose slot holds another instance.
  task automatic run_slot_reuse();
    int beats_in;
    int seen;
    longint quiet_since;
    register_write(ADDR_SETUP_SLOTS, 32'h0000_01FF);
    load_case("slot_reuse");
    credit_stop_start = 0;
    credit_stop_length = 64'h7FFF_FFFF;
    set_targets(0);
    seen = -1;
    quiet_since = cycle;
    do begin
      @(posedge clk);
      beats_in = beat_index[0] + beat_index[1];
      if (beats_in != seen) begin
        seen = beats_in;
        quiet_since = cycle;
      end
    end while (beats_in < target_beats[0] + target_beats[1] && cycle - quiet_since < 300);
    $display("setup held %0d records until cycle %0d, with %0d of %0d wave beats in", setup_held,
             cycle, beats_in, target_beats[0] + target_beats[1]);
    credit_stop_length = cycle - credit_stop_start;
    setup_retire_every = 4;
    wait_outputs();
    wait_setup_used();
    check_counters(-1, 0, "slot_reuse");
    check_credit_stalls(0);
    check_idle();
  endtask

  // Packet A of a draw goes in, then rst_n. A command processor that was not reset offers the
  // draw's packet B through the reset, which the intake must drop as a packet without an A.
  task automatic run_draw_reset();
    longint release_cycle;
    load_case("draw_reset_a");
    set_targets(0);
    wait (packet_next == packet_limit);
    wait_cycles(3);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    load_case("draw_reset_b");
    set_targets(0);
    cp_offers_in_reset = 1'b1;
    possible_stalls = 0;
    wait_cycles(12);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait (packet_next > 0);
    cp_offers_in_reset = 1'b0;
    $display("stray packet B taken %0d cycles after rst_n rose", cycle - release_cycle);
    wait_outputs();
    wait_cycles(phase_gap);
    check_counters(-1, 0, "after the stray packet B");
    check_credit_stalls(0);
    check_idle();
  endtask

  // CONFIGURATION THROUGH RESETS
  // rst_n alone for a number of clk edges. The command processor offers the next case's packet
  // A through the reset and from the release on, since no register write may come first.
  task automatic core_reset_with_draw(input string name, input int edges);
    int edges_after;
    wait_cycles(1);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    load_case(name);
    set_targets(0);
    cp_offers_in_reset = 1'b1;
    possible_stalls = 0;
    wait_cycles(edges);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    edges_after = 0;
    do begin
      @(posedge clk);
      #(period_ns * 0.1);
      edges_after = edges_after + 1;
    end while (packet_next == 0 && edges_after < STALL_LIMIT);
    cp_offers_in_reset = 1'b0;
    $display("rst_n asserted for %0d edges, packet A taken at edge %0d after the release", edges,
             edges_after);
  endtask

  // Setup has 16 slots and uses every record 40 cycles after it arrives. SETUP_SLOTS is written
  // once, at bring-up, so after each core reset the credit count must start again from 16.
  task automatic run_setup_slots_reset();
    register_write(ADDR_SETUP_SLOTS, 32'h0000_0010);
    load_case("setup_slots_reset");
    play_phase(0);
    for (int edges = 1; edges <= 8; edges++) begin
      core_reset_with_draw("setup_slots_reset", edges);
      play_phase(0);
    end
    if (full_cycles == 0) begin
      fail("setup never held 16 records");
    end
    check_counters(-1, 0, "setup_slots_reset after rst_n");
    register_expect(ADDR_SETUP_SLOTS, 32'hFFFF_FFFF, 32'h0000_0010, "SETUP_SLOTS after rst_n");
    check_credit_stalls(0);
    check_idle();
  endtask

  // Dispatch keeps 8 batches until setup has used their last records, so LIVE_BATCHES is 4,
  // written once at bring-up. Setup uses each record 40 to 160 cycles after it arrives and never
  // before its wave. A pipe that opened more batches after the core reset would fill dispatch
  // with waves that setup does not need yet, and the block would hang.
  task automatic run_live_batches_reset();
    check_setup_empty("before LIVE_BATCHES is written");
    register_write(ADDR_LIVE_BATCHES, 32'h0000_0004);
    load_case("live_batches_reset_a");
    play_phase(0);
    check_counters(-1, 0, "live_batches_reset_a");
    core_reset_with_draw("live_batches_reset_b", 8);
    wait_outputs();
    wait_setup_used();
    $display("dispatch kept at most %0d of %0d batches", dispatch_held_most, dispatch_capacity);
    check_counters(-1, 0, "live_batches_reset_b after rst_n");
    register_expect(ADDR_LIVE_BATCHES, 32'hFFFF_FFFF, 32'h0000_0004, "LIVE_BATCHES after rst_n");
    check_credit_stalls(0);
    check_idle();
  endtask

  // CONTROL written 0 at bring-up: provoking vertex first and counting off, for the draws before
  // a core reset and for those offered from its release.
  task automatic run_control_reset();
    register_write(ADDR_CONTROL, 32'h0000_0000);
    load_case("control_reset");
    play_phase(0);
    core_reset_with_draw("control_reset", 1);
    play_phase(0);
    for (int i = 0; i < COUNTERS; i++) begin
      register_expect(COUNTER_ADDRESS[i], 32'hFFFF_FFFF, '0,
                      {"count disabled after rst_n ", COUNTER_NAME[i]});
    end
    register_expect(ADDR_CREDIT_STALLS, 32'hFFFF_FFFF, '0, "count disabled after rst_n CREDIT_STALLS");
    register_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0000_0000, "CONTROL after rst_n");
    check_idle();
  endtask

  task automatic check_configuration(input logic [31:0] control, input logic [31:0] slots,
                                     input logic [31:0] live, input string what);
    register_expect(ADDR_CONTROL, 32'hFFFF_FFFF, control, {"CONTROL ", what});
    register_expect(ADDR_SETUP_SLOTS, 32'hFFFF_FFFF, slots, {"SETUP_SLOTS ", what});
    register_expect(ADDR_LIVE_BATCHES, 32'hFFFF_FFFF, live, {"LIVE_BATCHES ", what});
  endtask

  // Either reset alone keeps the three registers, read from the first cycle after it ends. Both
  // together return them to their reset values, and the next draw then runs with those.
  task automatic run_configuration_reset();
    logic [31:0] held_value;
    logic held_done;
    register_write(ADDR_CONTROL, 32'h0000_0001);
    register_write(ADDR_SETUP_SLOTS, 32'h0000_0064);
    register_write(ADDR_LIVE_BATCHES, 32'h0000_0014);

    // REGISTER PORT RESET ALONE
    register_edge();
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #1.7;
    reg_rst_n = 1'b1;
    check_configuration(32'h0000_0001, 32'h0000_0064, 32'h0000_0014, "after reg_rst_n alone");

    // CORE RESET ALONE
    wait_cycles(1);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    request_in_core_reset = 1'b1;
    held_done = 1'b0;
    fork
      begin
        register_access(1'b0, ADDR_SETUP_SLOTS, '0, held_value);
        held_done = 1'b1;
      end
    join_none
    wait_cycles(8);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    wait (held_done);
    request_in_core_reset = 1'b0;
    if (held_value != 32'h0000_0064) begin
      fail($sformatf("SETUP_SLOTS read across rst_n alone is %h, expected 00000064", held_value));
    end
    check_configuration(32'h0000_0001, 32'h0000_0064, 32'h0000_0014, "after rst_n alone");

    // BOTH RESETS
    // They overlap for three clk edges and are released one after the other.
    wait_cycles(1);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(3);
    reg_rst_n = 1'b0;
    wait_cycles(3);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    #1.7;
    reg_rst_n = 1'b1;
    check_configuration(CONTROL_RESET, SETUP_SLOTS_RESET, LIVE_BATCHES_RESET,
                        "after rst_n and reg_rst_n together");
    load_case("setup_slots_reset");
    play_phase(0);
    check_counters(-1, 0, "setup_slots_reset after both resets");
    check_idle();
  endtask

  // SHORT REGISTER PORT RESET
  // A read of STATUS is under way when reg_rst_n falls for a short pulse, anywhere from the
  // reg_clk edge that passes the request to the core side to about two edges later. With the
  // fall the requester drops the request and leaves on the fields a write that it never
  // requests.
  task automatic short_register_reset(input real offset_ns, input real width_ns,
                                      input logic [7:0] address);
    register_edge();
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_STATUS;
    reg_wdata = '0;
    repeat (2) @(posedge reg_clk);
    #(offset_ns);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = SHORT_RESET_WDATA;
    #(width_ns);
    reg_rst_n = 1'b1;
    repeat (3) register_edge();
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic run_short_register_reset();
    real widths [SHORT_RESET_WIDTHS] = '{0.02, 0.4, 1.0, 2.0};
    logic [7:0] addresses [3] = '{ADDR_SETUP_SLOTS, ADDR_LIVE_BATCHES, ADDR_CONTROL};
    logic [31:0] kept [3] = '{32'h0000_0064, 32'h0000_0014, CONTROL_RESET};
    logic [31:0] value;
    int changed;
    real first_offset;
    logic [31:0] first_value;
    register_write(ADDR_SETUP_SLOTS, kept[0]);
    register_write(ADDR_LIVE_BATCHES, kept[1]);
    foreach (addresses[a]) begin
      foreach (widths[w]) begin
        changed = 0;
        for (int k = 0; k < SHORT_RESET_POINTS; k++) begin
          short_register_reset(SHORT_RESET_STEP_NS * (real'(k) + 0.5), widths[w], addresses[a]);
          register_access(1'b0, addresses[a], '0, value);
          if (value != kept[a]) begin
            if (changed == 0) begin
              first_offset = SHORT_RESET_STEP_NS * (real'(k) + 0.5);
              first_value = value;
            end
            changed = changed + 1;
            register_write(addresses[a], kept[a]);
          end
        end
        if (changed > 0) begin
          fail($sformatf("register %h changed without a write request at %0d of %0d points of a %0.0f ps reg_rst_n, first %h at %0.0f ps after the edge that passed a read of STATUS to the core, expected %h",
                         addresses[a], changed, SHORT_RESET_POINTS, widths[w] * 1000.0,
                         first_value, first_offset * 1000.0, kept[a]));
        end
      end
    end
    check_configuration(kept[2], kept[0], kept[1], "after the short reg_rst_n pulses");
    check_idle();
  endtask

  // REQUESTS COUNT TRANSFERS
  // L2 takes no request, then exactly one, so the requests that the block holds but L2 has not
  // taken must not be counted, neither before a clear nor after it.
  task automatic l2_take_one_request();
    @(posedge clk);
    #(period_ns * 0.3);
    l2_request_ready_pct = 100;
    @(posedge clk);
    #(period_ns * 0.3);
    l2_request_ready_pct = 0;
  endtask

  task automatic run_requests_taken();
    int taken;
    load_case("requests_taken");
    l2_request_ready_pct = 0;
    set_targets(0);
    wait (packet_next == packet_limit);
    wait_cycles(300);
    if (request_index != 0 || rdreq_valid !== 1'b1) begin
      fail($sformatf("L2 took %0d requests with rdreq_ready low, rdreq_valid %b", request_index,
                     rdreq_valid));
    end
    register_expect(ADDR_REQUESTS, 32'hFFFF_FFFF, 32'h0000_0000, "REQUESTS with none taken");
    l2_take_one_request();
    wait_cycles(20);
    if (request_index != 1) begin
      fail($sformatf("rdreq_ready high for one cycle gave %0d transfers", request_index));
    end
    register_expect(ADDR_REQUESTS, 32'hFFFF_FFFF, 32'h0000_0001, "REQUESTS with one taken");

    // CLEAR WHILE L2 WAITS
    register_write(ADDR_REQUESTS, 32'h0000_0000);
    register_expect(ADDR_REQUESTS, 32'hFFFF_FFFF, 32'h0000_0000, "REQUESTS cleared");
    taken = request_index;
    l2_take_one_request();
    wait_cycles(20);
    register_expect(ADDR_REQUESTS, 32'hFFFF_FFFF, 32'h0000_0001, "REQUESTS with one taken after the clear");
    l2_request_ready_pct = 100;
    wait_outputs();
    wait_cycles(phase_gap);
    for (int i = 0; i < COUNTERS; i++) begin
      if (COUNTER_ADDRESS[i] == ADDR_REQUESTS) begin
        register_expect(ADDR_REQUESTS, 32'hFFFF_FFFF, 32'(target_requests - taken),
                        "REQUESTS since the clear");
      end else begin
        register_expect(COUNTER_ADDRESS[i], 32'hFFFF_FFFF, phase_counter(0, i),
                        {"requests_taken ", COUNTER_NAME[i]});
      end
    end
    check_idle();
  endtask

  // SETTINGS PER RUN
  task automatic configure();
    max_cycles = 60000;
    cp_gap_max = 0;
    l2_latency = 20;
    l2_jitter = 0;
    l2_burst_closed = 0;
    l2_burst_open = 0;
    l2_chunk_bursts = 1'b0;
    l2_request_ready_pct = 100;
    dispatch_ready_pct = 100;
    dispatch_stop_start = 64'h7FFF_FFFF_0000_0000;
    dispatch_stop_length = 0;
    setup_ready_pct = 100;
    setup_waits_for_wave = 1'b1;
    setup_checks_slots = 1'b0;
    setup_delay = 4;
    setup_delay_spread = 0;
    setup_retire_every = 1;
    setup_credit_max = 3;
    setup_credit_random = 1'b0;
    credit_stop_start = 64'h7FFF_FFFF_0000_0000;
    credit_stop_length = 0;
    dispatch_capacity = 0;
    phase_gap = 64;
    output_bound = 0;
    cp_offers_in_reset = 1'b0;
    case (current_test)
      "workload": begin
        cp_gap_max = 2;
        l2_latency = 24;
        l2_jitter = 8;
        setup_delay = 6;
      end
      "strip": begin
        setup_waits_for_wave = 1'b0;
        l2_latency = 30;
        l2_burst_closed = 24;
        l2_burst_open = 24;
      end
      "fan", "list", "fan_instances", "short_strip": begin
        setup_waits_for_wave = 1'b0;
        l2_latency = 20;
      end
      "slot_schedule": begin
        setup_waits_for_wave = 1'b0;
        l2_latency = 4;
      end
      "steering": begin
        l2_latency = 20;
        l2_chunk_bursts = 1'b1;
      end
      "latency": begin
        setup_waits_for_wave = 1'b0;
        l2_latency = 6;
        phase_gap = 200;
      end
      "chunks", "errors", "chunk_context", "odd_counts": begin
        cp_gap_max = 3;
        l2_latency = 16;
        l2_jitter = 16;
        dispatch_ready_pct = 90;
        setup_ready_pct = 90;
      end
      "instanced": begin
        setup_waits_for_wave = 1'b0;
        l2_latency = 20;
      end
      "stall": begin
        cp_gap_max = 5;
        l2_latency = 40;
        l2_jitter = 20;
        l2_burst_closed = 40;
        l2_burst_open = 20;
        l2_request_ready_pct = 70;
        dispatch_ready_pct = 60;
        dispatch_stop_length = 400;
        setup_ready_pct = 70;
        setup_delay = 10;
        setup_credit_random = 1'b1;
        credit_stop_length = 600;
      end
      "registers", "core_reset", "reg_reset", "draw_reset": begin
        cp_gap_max = 2;
        l2_latency = 16;
        l2_jitter = 8;
        dispatch_ready_pct = 80;
      end
      "dispatch_capacity": begin
        l2_latency = 20;
        dispatch_capacity = 32;
        setup_checks_slots = 1'b1;
        setup_retire_every = 2;
        output_bound = 1000;
      end
      "slot_reuse": begin
        l2_latency = 20;
        setup_checks_slots = 1'b1;
      end
      "setup_slots_reset": begin
        l2_latency = 16;
        setup_delay = 40;
      end
      "live_batches_reset": begin
        l2_latency = 16;
        l2_jitter = 8;
        dispatch_capacity = 8;
        setup_checks_slots = 1'b1;
        setup_delay = 40;
        setup_delay_spread = 120;
        output_bound = 4000;
      end
      "control_reset", "configuration_reset", "short_register_reset", "requests_taken": begin
        cp_gap_max = 2;
        l2_latency = 16;
        l2_jitter = 8;
        dispatch_ready_pct = 80;
      end
      default: begin
        fail($sformatf("unknown run +test=%s", current_test));
        $finish;
      end
    endcase
  endtask

  task automatic clear_run_state();
    packet_limit = 0;
    target_requests = 0;
    target_beats[0] = 0;
    target_beats[1] = 0;
    target_records = 0;
    record_total = 0;
    lane_total = 0;
    possible_stalls = 0;
    full_cycles = 0;
    first_response_cycle = -1;
    first_record_cycle = -1;
    measure_low = -1;
    measure_high = -1;
    whole_low = -1;
    whole_high = -1;
    request_in_core_reset = 1'b0;
    test_start_cycle = cycle;
  endtask

  // The register run makes its first access in the first reg_clk cycle after the release.
  task automatic release_core();
    #(period_ns * 0.45);
    rst_n = 1'b1;
    if (current_test != "registers") begin
      wait_cycles(4);
    end
  endtask

  // Runs listed together in one +test are separated by both resets, as at power-up, so that
  // each starts from the registers' reset values. The core reset resets the bench's peers too.
  task automatic restart_core(input string name);
    wait_cycles(1);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(8);
    current_test = name;
    clear_run_state();
    configure();
    reg_rst_n = 1'b1;
    #(period_ns * 1.85);
    release_core();
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "strip": run_throughput("strip", "strip_refs_per_cycle");
      "fan": run_throughput("fan", "fan_refs_per_cycle");
      "fan_instances": run_fan_instances();
      "short_strip": run_short_strip();
      "steering": run_steering();
      "list": run_throughput("list", "list_refs_per_cycle");
      "slot_schedule": run_slot_schedule();
      "latency": run_latency();
      "instanced": run_instanced();
      "stall": run_stall();
      "chunks", "errors", "chunk_context", "odd_counts": begin
        play_case(name);
        check_credit_stalls(0);
      end
      "registers": run_registers();
      "core_reset": run_core_reset();
      "reg_reset": run_register_reset();
      "dispatch_capacity": run_dispatch_capacity();
      "slot_reuse": run_slot_reuse();
      "draw_reset": run_draw_reset();
      "setup_slots_reset": run_setup_slots_reset();
      "live_batches_reset": run_live_batches_reset();
      "control_reset": run_control_reset();
      "configuration_reset": run_configuration_reset();
      "short_register_reset": run_short_register_reset();
      "requests_taken": run_requests_taken();
      default: fail("no sequence for this run");
    endcase
  endtask

  // MAIN SEQUENCE
  initial begin
    // Both resets fall at time 0, so that the asynchronous reset synchronizers
    // see an edge whatever the simulator's starting values.
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    draw_data = '0;
    rdrsp_data = '0;
    cycle = 0;
    error_count = 0;
    clear_run_state();
    reset_edges = 0;
    release_edges = 0;
    released_once = 1'b0;
    setup_capacity = SETUP_CAPACITY;
    register_reset_edges = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    names.delete();
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      end
    end
    current_test = names[0];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'd1;
    end
    cp_random = seed ^ 32'h1234_5678;
    l2_random = seed ^ 32'h2345_6789;
    dispatch_random = seed ^ 32'h3456_789A;
    setup_random = seed ^ 32'h4567_89AB;
    configure();
    $display("run %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

    #(period_ns * 8.4);
    reg_rst_n = 1'b1;
    #(period_ns * 1.85);
    release_core();

    foreach (names[k]) begin
      if (k > 0) begin
        restart_core(names[k]);
      end
      run_test(names[k]);
    end

    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("run %s: %0d requests, %0d records, %0d lanes in %0d cycles", test_name,
               request_index, record_total, lane_total, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
    end
    $finish;
  end

endmodule
