// Expander lane: turns a pipe's index words into triangles and hands them to its group packer.
module iw_expander (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         chunk_valid,
  input  logic [162:0] chunk_data,
  output logic         chunk_take,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  output logic         word_take,
  output logic         group_valid,
  input  logic         group_ready,
  output logic [191:0] group_data,
  output logic         idle
);

  localparam logic [1:0] LIST  = 2'd0;
  localparam logic [1:0] STRIP = 2'd1;
  localparam logic [1:0] FAN   = 2'd2;

  logic              active;
  logic              start;
  logic              run;
  logic              chunk_clk;
  logic [1:0]        held_topology;
  logic              held_size;
  logic              held_restart;
  logic [4:0]        held_last_valid;

  logic [1:0]        topology;
  logic              index_size;
  logic              restart_enable;
  logic [4:0]        words_remaining;
  logic              list;
  logic              strip;
  logic              fan;

  logic              sequence_clk;
  logic [4:0]        words_left;
  logic [31:0]       held_last2;
  logic [31:0]       held_last1;
  logic [31:0]       held_hub;
  logic [1:0]        held_count;
  logic [2:0]        held_phase;
  logic [31:0]       start_last2;
  logic [31:0]       start_last1;
  logic [31:0]       start_hub;
  logic [1:0]        start_count;
  logic [2:0]        start_phase;

  logic              current_valid;
  logic [255:0]      current_word;
  logic [4:0]        current_left;
  logic              current_last;
  logic [255:0]      source;
  logic              source_last;
  logic              held_last;
  logic              start_last;
  logic [4:0]        held_available;
  logic [4:0]        start_available;
  logic [7:0]        word_ones;
  logic [7:0]        current_ones;
  logic [7:0]        shifted_ones;
  logic [7:0]        source_ones;
  logic [4:0]        available;

  logic [31:0]       index [4];
  logic [3:0]        in_window;
  logic [3:0]        restart_at;
  logic [3:0]        ends;
  logic [31:0]       corner_a [4];
  logic [31:0]       corner_b [4];
  logic [31:0]       corner_c [4];
  logic [3:0]        triangle_flip;
  logic [1:0]        count_after [4];
  logic [2:0]        phase_after [4];
  logic [31:0]       hub_after [4];

  logic              first_found;
  logic              second_found;
  logic [1:0]        first_at;
  logic [1:0]        second_at;
  logic [2:0]        step;
  logic [2:0]        consumed;
  logic [1:0]        last_used;
  logic              word_done;
  logic              chunk_end;
  logic [255:0]      shifted;

  logic [97:0]       first_entry;
  logic [97:0]       second_entry;
  logic [97:0]       end_entry;
  logic [1:0]        push_count;
  logic [2:0][97:0]  push_entry;
  logic              space;
  logic              chunk_space;
  logic              pack_idle;

  // CHUNK IN HAND
  // A new chunk is expanded straight from its queue entry in its first cycle, so starting costs no cycle.
  assign start = !active & chunk_valid;

  assign topology        = active ? held_topology : chunk_data[49:48];
  assign index_size      = active ? held_size : chunk_data[50];
  assign restart_enable  = active ? held_restart : chunk_data[51];
  assign words_remaining = active ? words_left : chunk_data[56:52];
  assign start_last2     = active ? held_last2 : chunk_data[93:62];
  assign start_last1     = active ? held_last1 : chunk_data[125:94];
  assign start_hub       = active ? held_hub : chunk_data[157:126];
  assign start_count     = active ? held_count : chunk_data[159:158];
  assign start_phase     = active ? held_phase : chunk_data[162:160];

  assign list  = (topology == LIST);
  assign strip = (topology == STRIP);
  assign fan   = (topology == FAN);

  // SOURCE WORD
  assign source = current_valid ? current_word : word_data;

  // RESTART FLAGS
  // Each 16-bit half of the window is tested for all ones before the source select, and the held word keeps its flags, so the select is off the compare path.
  for (genvar k = 0; k < 8; k++) begin : g_ones
    assign word_ones[k]    = &word_data[16*k +: 16];
    assign shifted_ones[k] = &shifted[16*k +: 16];
  end

  assign source_ones = current_valid ? current_ones : word_ones;

  // INDICES IN THE WORD
  // The length of a first word is prepared for the held chunk and for a starting one, so active and current_valid only select.
  assign held_last       = (words_left == 5'd1);
  assign start_last      = (chunk_data[56:52] == 5'd1);
  assign held_available  = held_last ? held_last_valid : (held_size ? 5'd8 : 5'd16);
  assign start_available = start_last ? chunk_data[61:57] : (chunk_data[50] ? 5'd8 : 5'd16);

  assign source_last = current_valid ? current_last : (active ? held_last : start_last);
  assign available   = current_valid ? current_left : (active ? held_available : start_available);

  assign run       = (active | chunk_valid) & (current_valid | word_valid) & space & (active | chunk_space);
  assign word_take = run & !current_valid;

  // WINDOW OF FOUR INDICES
  // Triangles carry raw indices here; the base vertex is added after the group register.
  always_comb begin
    logic [1:0]  count_now;
    logic [2:0]  phase_now;
    logic [31:0] hub_now;
    logic [31:0] previous2;
    logic [31:0] previous1;

    count_now = start_count;
    phase_now = start_phase;
    hub_now   = start_hub;
    previous2 = start_last2;
    previous1 = start_last1;
    for (int j = 0; j < 4; j++) begin
      index[j]     = index_size ? source[32*j +: 32] : {16'd0, source[16*j +: 16]};
      in_window[j] = (5'(j) < available);
      restart_at[j] = restart_enable
                    & in_window[j]
                    & (index_size ? (source_ones[2*j] & source_ones[2*j+1]) : source_ones[j]);
      ends[j] = in_window[j]
              & !restart_at[j]
              & (list ? ((phase_now == 3'd2) | (phase_now == 3'd5)) : (count_now == 2'd2));
      corner_a[j]      = fan ? hub_now : previous2;
      corner_b[j]      = previous1;
      corner_c[j]      = index[j];
      triangle_flip[j] = strip & phase_now[0];

      if (restart_at[j]) begin
        count_now = 2'd0;
        phase_now = 3'd0;
      end else begin
        if (count_now == 2'd0) begin
          hub_now = index[j];
        end
        count_now = (count_now == 2'd2) ? 2'd2 : count_now + 2'd1;
        phase_now = (phase_now == 3'd5) ? 3'd0 : phase_now + 3'd1;
      end
      previous2 = previous1;
      previous1 = index[j];

      count_after[j] = count_now;
      phase_after[j] = phase_now;
      hub_after[j]   = hub_now;
    end
  end

  // TRIANGLES THIS CYCLE
  // A strip or fan takes two indices a cycle and a list four, so at most two triangles leave the window.
  assign step = list ? 3'd4 : 3'd2;

  always_comb begin
    first_found  = 1'b0;
    second_found = 1'b0;
    first_at     = 2'd0;
    second_at    = 2'd0;
    for (int j = 0; j < 4; j++) begin
      if (ends[j] & (3'(j) < step) & first_found) begin
        second_found = 1'b1;
        second_at    = 2'(j);
      end
      if (ends[j] & (3'(j) < step) & !first_found) begin
        first_found = 1'b1;
        first_at    = 2'(j);
      end
    end
  end

  assign consumed  = (available < {2'd0, step}) ? available[2:0] : step;
  assign last_used = 2'(consumed - 3'd1);
  assign word_done = ({2'd0, consumed} == available);
  assign chunk_end = word_done & source_last;

  assign first_entry  = {1'b0, triangle_flip[first_at], corner_c[first_at], corner_b[first_at], corner_a[first_at]};
  assign second_entry = {1'b0, triangle_flip[second_at], corner_c[second_at], corner_b[second_at], corner_a[second_at]};
  assign end_entry    = {1'b1, 97'd0};

  assign push_count    = run ? (2'(first_found) + 2'(second_found) + 2'(chunk_end)) : 2'd0;
  assign push_entry[0] = first_found ? first_entry : end_entry;
  assign push_entry[1] = second_found ? second_entry : end_entry;
  assign push_entry[2] = end_entry;

  // The entry is released as soon as the chunk starts, because its fields are copied into the lane here.
  assign chunk_take = run & start;

  // SHIFTED WORD
  // The shift is always a full step; when fewer indices were left, the word is finished and the value is unused.
  always_comb begin
    if (list & index_size) begin
      shifted = {128'd0, source[255:128]};
    end else if (list | index_size) begin
      shifted = {64'd0, source[255:64]};
    end else begin
      shifted = {32'd0, source[255:32]};
    end
  end

  // CHUNK REGISTERS
  iw_clock_gate u_chunk_gate (
    .clk       (clk),
    .enable    (run & start),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    held_topology   <= chunk_data[49:48];
    held_size       <= chunk_data[50];
    held_restart    <= chunk_data[51];
    held_last_valid <= chunk_data[61:57];
  end

  // SEQUENCE AND WORD REGISTERS
  iw_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (run),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    words_left   <= words_remaining - {4'd0, word_take};
    held_last1   <= index[last_used];
    held_last2   <= (last_used == 2'd0) ? start_last1 : index[last_used - 2'd1];
    held_hub     <= hub_after[last_used];
    held_count   <= count_after[last_used];
    held_phase   <= phase_after[last_used];
    current_word <= shifted;
    current_ones <= shifted_ones;
    current_left <= available - {2'd0, consumed};
    current_last <= source_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      current_valid <= 1'b0;
    end else if (run) begin
      active        <= !chunk_end;
      current_valid <= !word_done;
    end
  end

  // GROUP PACKER
  iw_group_pack u_pack (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (run),
    .push_count   (push_count),
    .push_entry   (push_entry),
    .chunk_push   (run & start),
    .chunk_fields (chunk_data[49:0]),
    .space        (space),
    .chunk_space  (chunk_space),
    .group_valid  (group_valid),
    .group_ready  (group_ready),
    .group_data   (group_data),
    .idle         (pack_idle)
  );

  assign idle = !active & !current_valid & pack_idle;

endmodule
