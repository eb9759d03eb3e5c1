// Match and allocate: compares each reference group with the open batch and gives lanes.
module iw_pipe_match #(
  parameter int BATCH_LANES = 27
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // group entering the match register
  input  logic         group_load,
  input  logic [151:0] next_group,

  // group in the match register
  input  logic         group_valid,
  input  logic         fire,
  input  logic [151:0] group,
  // most slot-map words and batch closes of the group firing now and of the group in the match register
  // next cycle
  output logic [1:0]   firing_words,
  output logic         firing_end,
  output logic         firing_cut,
  output logic [1:0]   coming_words,
  output logic         coming_end,
  output logic         coming_cut,
  // the group firing now opens a batch, and the group in the match register next cycle may open one
  output logic         firing_open,
  output logic         coming_open,

  // match results, one register stage
  output logic         result_valid,
  output logic [191:0] result_refs,           // window positions 0 to 5
  output logic [5:0]   result_alloc,          // position takes a new lane
  output logic [17:0]  result_order,          // allocation order of each position
  output logic [5:0]   result_lanes_before,   // open batch lanes before the group
  output logic [2:0]   result_old_count,      // lanes added to the open batch
  output logic [2:0]   result_new_count,      // lanes of the batch opened by a cut
  output logic         result_cut_first,
  output logic         result_cut_second,
  output logic [1:0]   result_triangles,
  output logic [29:0]  result_triangle_lanes,
  output logic         result_end,
  output logic [1:0]   result_topology,
  output logic [1:0]   result_flip,
  output logic [15:0]  result_instance
);

  localparam int B = BATCH_LANES;

  // GROUP FIELDS
  logic [2:0]  group_count;
  logic        group_end;
  logic [2:0]  next_count;

  assign group_count = group[130:128];
  assign group_end   = group[131];
  assign next_count  = next_group[130:128];

  // LOOP STATE
  logic [31:0]  entry [B];
  logic [B-1:0] entry_valid;
  logic [5:0]   lane_count;
  logic [1:0]   carry_count;
  logic [31:0]  carry_ref [2];
  logic [1:0]   carry_hit;
  logic [4:0]   carry_lane [2];

  // The whole array shares one gate opened by the registered group valid, so no entry has a gate of its own.
  logic loop_clk;

  iw_clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (group_valid),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  // WINDOW
  logic [31:0] window [6];

  always_comb begin
    window[0] = carry_ref[0];
    window[1] = carry_ref[1];
    for (int i = 0; i < 4; i++) begin
      window[2 + i] = group[32 * i +: 32];
    end
  end

  // LOOKAHEAD COMPARE
  // The group entering the match register is compared a cycle early, with the entries as they stand
  // before the group in the match register writes, and with that group's window. The result is exact.
  // A group either validates only entries that were invalid, or it clears the batch (a cut or the end
  // of its chunk) and validates only its own allocations, and every entry it validates holds one of
  // its window references. So a hit on the entries still stands unless the batch was cleared, and the
  // only new hits are on the references that the group allocated into the open batch. Data written
  // past the lane count lands on invalid entries, which the compare ignores.
  logic [31:0]  next_ref [4];
  logic [B-1:0] entry_equal [4];
  logic [3:0]   next_entry_hit;
  logic [4:0]   next_entry_lane [4];
  logic [5:0]   window_equal [4];      // next reference against this window

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      next_ref[i] = next_group[32 * i +: 32];
    end

    for (int i = 0; i < 4; i++) begin
      for (int n = 0; n < B; n++) begin
        entry_equal[i][n] = entry_valid[n] && (entry[n] == next_ref[i]);
      end
      next_entry_hit[i]  = |entry_equal[i];
      next_entry_lane[i] = '0;
      for (int n = 0; n < B; n++) begin
        next_entry_lane[i] = next_entry_lane[i] | (entry_equal[i][n] ? 5'(n) : 5'd0);
      end
      for (int q = 0; q < 6; q++) begin
        window_equal[i][q] = (next_ref[i] == window[q]);
      end
    end
  end

  // LOOKAHEAD WINDOW
  // The next group's carry is this group's last two references once this group is taken, and the
  // present carry while the match register is empty.
  logic [1:0] carry_count_next;
  logic [1:0] next_carry_count;
  logic [2:0] next_total;
  logic       next_first_done;
  logic       next_second_done;
  logic [1:0] next_carry_after;
  logic [5:0] next_in_first;
  logic [5:0] next_in_second;
  logic [5:0] next_in_triangle;
  logic [5:0] next_equal [6];
  logic [5:0] next_duplicate;
  logic [5:0] next_duplicate_second;
  logic [2:0] next_source [6];
  logic [2:0] next_source_second [6];

  always_comb begin
    next_carry_count = group_valid ? carry_count_next : carry_count;
    next_total       = 3'(next_carry_count) + next_count;
    next_first_done  = (next_total >= 3'd3);
    next_second_done = (next_total >= 3'd6);
    next_carry_after = 2'(next_total - (next_first_done ? 3'd3 : 3'd0) - (next_second_done ? 3'd3 : 3'd0));

    for (int r = 0; r < 6; r++) begin
      next_in_first[r]  = next_first_done && (r >= 2 - int'(next_carry_count)) && (r <= 4 - int'(next_carry_count));
      next_in_second[r] = next_second_done && (r >= 3);
    end
    next_in_triangle = next_in_first | next_in_second;

    for (int r = 0; r < 6; r++) begin
      next_equal[r] = '0;
    end
    next_equal[1][0] = group_valid ? (window[4] == window[5]) : (window[0] == window[1]);
    for (int r = 2; r < 6; r++) begin
      for (int q = 0; q < 2; q++) begin
        next_equal[r][q] = group_valid ? window_equal[r - 2][4 + q] : window_equal[r - 2][q];
      end
      for (int q = 2; q < r; q++) begin
        next_equal[r][q] = (next_ref[r - 2] == next_ref[q - 2]);
      end
    end

    // Each duplicate takes its lane from the first equal earlier reference, which is never a duplicate itself.
    for (int r = 0; r < 6; r++) begin
      next_duplicate[r]        = 1'b0;
      next_duplicate_second[r] = 1'b0;
      next_source[r]           = 3'(r);
      next_source_second[r]    = 3'(r);
      for (int q = r - 1; q >= 0; q--) begin
        if (next_equal[r][q] && next_in_triangle[q]) begin
          next_duplicate[r] = 1'b1;
          next_source[r]    = 3'(q);
        end
        if (next_equal[r][q] && next_in_second[q]) begin
          next_duplicate_second[r] = 1'b1;
          next_source_second[r]    = 3'(q);
        end
      end
    end
  end

  // NEXT GROUP HITS
  // Both corrections are applied as the hits are registered, so the loop starts from plain hit bits.
  logic [5:0] open_alloc;
  logic       batch_cleared;
  logic [3:0] kept_hit;
  logic [3:0] written_hit;
  logic [3:0] next_hit;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      kept_hit[i]    = next_entry_hit[i] && !batch_cleared;
      written_hit[i] = fire && |(window_equal[i] & open_alloc);
      next_hit[i]    = kept_hit[i] || written_hit[i];
    end
  end

  // HIT REGISTER
  logic       look_clk;
  logic [3:0] group_hit;
  logic [4:0] entry_lane [4];
  logic [5:0] previous_equal [4];
  logic [5:0] previous_alloc;          // positions of the previous group holding a lane of the open batch
  logic [4:0] previous_lane [6];
  logic [1:0] carry_after;             // unfinished references, ignoring the end of chunk
  logic       first_done;
  logic       second_done;
  logic [5:0] in_second;
  logic [5:0] duplicate;
  logic [2:0] source [6];
  logic [2:0] source_second [6];
  logic [5:0] candidate;               // triangle references other than duplicates
  logic [5:0] candidate_second;
  logic [4:0] lane_final [6];

  iw_clock_gate u_look_gate (
    .clk       (clk),
    .enable    (group_load),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (look_clk)
  );

  always_ff @(posedge look_clk) begin
    group_hit <= next_hit;
    for (int i = 0; i < 4; i++) begin
      entry_lane[i]     <= next_entry_lane[i];
      previous_equal[i] <= window_equal[i];
    end
    for (int q = 0; q < 6; q++) begin
      previous_lane[q] <= lane_final[q];
    end
    previous_alloc <= fire ? open_alloc : '0;

    carry_after      <= next_carry_after;
    first_done       <= next_first_done;
    second_done      <= next_second_done;
    in_second        <= next_in_second;
    duplicate        <= next_duplicate;
    candidate        <= next_in_triangle & ~next_duplicate;
    candidate_second <= next_in_second & ~next_duplicate_second;
    for (int r = 0; r < 6; r++) begin
      source[r]        <= next_source[r];
      source_second[r] <= next_source_second[r];
    end
  end

  // HITS AND MISSES
  logic [5:0] hit;
  logic [4:0] hit_lane [6];
  logic [3:0] from_previous;
  logic [5:0] miss;
  logic [2:0] miss_first;
  logic [2:0] miss_second;

  always_comb begin
    hit[0]      = carry_hit[0];
    hit[1]      = carry_hit[1];
    hit_lane[0] = carry_lane[0];
    hit_lane[1] = carry_lane[1];
    for (int i = 0; i < 4; i++) begin
      hit[2 + i]       = group_hit[i];
      from_previous[i] = |(previous_equal[i] & previous_alloc);
      hit_lane[2 + i]  = from_previous[i] ? 5'd0 : entry_lane[i];
      for (int q = 0; q < 6; q++) begin
        hit_lane[2 + i] = hit_lane[2 + i] | ((previous_equal[i][q] && previous_alloc[q]) ? previous_lane[q] : 5'd0);
      end
    end

    miss = candidate & ~hit;

    // The first triangle starts at window position 2 minus the carry, the second at position 3.
    for (int j = 0; j < 3; j++) begin
      miss_first[j]  = miss[2 - int'(carry_count) + j];
      miss_second[j] = miss[3 + j] && second_done;
    end
  end

  // MISS COUNTS AND CUT
  // Counts are thermometer codes and the free lanes are flags decoded from the lane count, so the cut
  // needs no adder after the hits.
  logic [3:0] first_at_least;
  logic [3:0] second_at_least;
  logic [7:0] total_at_least;
  logic [12:1] room;                   // room[k]: k more lanes fit in the open batch
  logic       overflow_first;
  logic       overflow_total;
  logic       cut_first;
  logic       cut_second;
  logic       normal;

  always_comb begin
    first_at_least[0]  = 1'b1;
    first_at_least[1]  = |miss_first;
    first_at_least[2]  = (miss_first[0] && miss_first[1]) || (miss_first[0] && miss_first[2]) || (miss_first[1] && miss_first[2]);
    first_at_least[3]  = &miss_first;
    second_at_least[0] = 1'b1;
    second_at_least[1] = |miss_second;
    second_at_least[2] = (miss_second[0] && miss_second[1]) || (miss_second[0] && miss_second[2]) || (miss_second[1] && miss_second[2]);
    second_at_least[3] = &miss_second;

    total_at_least = '0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        total_at_least[a + b] = total_at_least[a + b] || (first_at_least[a] && second_at_least[b]);
      end
    end
    total_at_least[7] = 1'b0;

    for (int k = 1; k < 13; k++) begin
      room[k] = (7'(lane_count) + 7'(k) <= 7'(B));
    end

    overflow_first = 1'b0;
    overflow_total = 1'b0;
    for (int k = 1; k < 7; k++) begin
      overflow_first = overflow_first || (k < 4 && first_at_least[k % 4] && !room[k]);
      overflow_total = overflow_total || (total_at_least[k] && !room[k]);
    end
    cut_first  = overflow_first;
    cut_second = overflow_total && !overflow_first;
    normal     = !overflow_total;
  end

  // STALL BOUNDS
  // Two triangles fill a second word only when two or more lanes of the open word are taken. The group in
  // the match register next cycle is bounded from registered state and from the miss count of the group
  // firing now, which does not wait for the lane decode.
  logic [1:0] group_triangles;
  logic [1:0] group_words;
  logic [1:0] next_triangles;
  logic       cut;
  logic       next_cut;

  assign group_triangles = 2'(first_done) + 2'(second_done);
  assign group_words     = (second_done && !lane_count[1]) ? 2'd1 : group_triangles;
  assign next_triangles  = 2'(next_first_done) + 2'(next_second_done);
  assign cut             = cut_first || cut_second;

  // The next group cuts when the misses of this group and its own triangles outgrow the free lanes.
  always_comb begin
    next_cut = 1'b0;
    if (!fire) begin
      next_cut = next_first_done && !(next_second_done ? room[6] : room[3]);
    end else if (!group_end) begin
      for (int m = 0; m < 7; m++) begin
        if (total_at_least[m] && !total_at_least[m + 1]) begin
          next_cut = next_first_done && !(next_second_done ? room[m + 6] : room[m + 3]);
        end
      end
    end
  end

  assign firing_words = fire ? group_words : 2'd0;
  assign firing_end   = fire && group_end;
  assign firing_cut   = fire && cut;
  assign coming_words = group_load ? next_triangles : group_words;
  assign coming_end   = group_load ? next_group[131] : group_end;
  assign coming_cut   = group_load ? next_cut : cut;

  // A group opens a batch by a cut or with the first triangle into an empty batch. A group that is not
  // the last of its chunk always completes a triangle, so the batch is empty after it only at a chunk end.
  assign firing_open = fire && (cut || (lane_count == 6'd0 && first_done));
  assign coming_open = coming_cut || (fire ? group_end : lane_count == 6'd0);

  // PREFIX COUNTS
  // prefix_onehot[r][k] is set when exactly k references before window position r miss.
  logic [5:0] prefix_onehot [6];
  logic [2:0] prefix_normal [6];
  logic [2:0] prefix_cut_first [6];
  logic [2:0] prefix_cut_second [6];
  logic [2:0] count_cut_first;
  logic [1:0] count_cut_second;

  always_comb begin
    prefix_onehot[0]     = 6'd1;
    prefix_cut_first[0]  = '0;
    prefix_cut_second[0] = '0;
    for (int r = 1; r < 6; r++) begin
      prefix_onehot[r]     = miss[r - 1] ? (prefix_onehot[r - 1] << 1) : prefix_onehot[r - 1];
      prefix_cut_first[r]  = prefix_cut_first[r - 1] + 3'(candidate[r - 1]);
      prefix_cut_second[r] = prefix_cut_second[r - 1] + 3'(candidate_second[r - 1]);
    end
    count_cut_first  = prefix_cut_first[5] + 3'(candidate[5]);
    count_cut_second = 2'(prefix_cut_second[5] + 3'(candidate_second[5]));

    for (int r = 0; r < 6; r++) begin
      prefix_normal[r] = '0;
      for (int k = 0; k < 6; k++) begin
        prefix_normal[r] = prefix_normal[r] | (prefix_onehot[r][k] ? 3'(k) : 3'd0);
      end
    end
  end

  // ALLOCATION WORDS
  // A reference that takes lane n without a cut goes to slot n mod 8, so each entry picks its data from one
  // slot and the wide select happens once per slot rather than once per entry. The rotation by the lane
  // count is known at the start of the cycle.
  logic [7:0]  lane_rotate [6];        // lane_rotate[k][j]: the k-th new lane falls in slot j
  logic [7:0]  slot_select [6];
  logic [31:0] slot_word [8];
  logic [31:0] cut_first_word [6];
  logic [31:0] cut_second_word [3];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      for (int j = 0; j < 8; j++) begin
        lane_rotate[k][j] = (3'(lane_count) + 3'(k) == 3'(j));
      end
    end

    for (int r = 0; r < 6; r++) begin
      slot_select[r] = '0;
      for (int k = 0; k <= r; k++) begin
        slot_select[r] = slot_select[r] | (prefix_onehot[r][k] ? lane_rotate[k] : 8'd0);
      end
      slot_select[r] = miss[r] ? slot_select[r] : 8'd0;
    end

    for (int j = 0; j < 8; j++) begin
      slot_word[j] = '0;
      for (int r = 0; r < 6; r++) begin
        slot_word[j] = slot_word[j] | (slot_select[r][j] ? window[r] : 32'd0);
      end
    end

    for (int k = 0; k < 6; k++) begin
      cut_first_word[k] = '0;
      for (int r = k; r < 6; r++) begin
        cut_first_word[k] = cut_first_word[k] | ((candidate[r] && prefix_cut_first[r] == 3'(k)) ? window[r] : 32'd0);
      end
    end
    for (int k = 0; k < 3; k++) begin
      cut_second_word[k] = '0;
      for (int r = 3; r < 6; r++) begin
        cut_second_word[k] = cut_second_word[k] | ((candidate_second[r] && prefix_cut_second[r] == 3'(k)) ? window[r] : 32'd0);
      end
    end
  end

  // ENTRY WRITE
  // The six entries from the lane count up take their slot words whether or not the group is taken.
  // They stay invalid unless the group is taken without a cut, so only the valid bits and the first six
  // entries, which a cut rewrites, wait for the late decision.
  logic [B-1:0] lane_onehot;
  logic [B-1:0] open_lane;             // entry within six lanes past the lane count
  logic [B-1:0] normal_valid;
  logic [31:0]  entry_next [B];
  logic [B-1:0] entry_valid_next;

  always_comb begin
    lane_onehot = '0;
    for (int n = 0; n < B; n++) begin
      lane_onehot[n] = (lane_count == 6'(n));
    end

    for (int n = 0; n < B; n++) begin
      open_lane[n]    = 1'b0;
      normal_valid[n] = 1'b0;
      for (int k = 0; k < 6; k++) begin
        if (n >= k) begin
          open_lane[n]    = open_lane[n] || lane_onehot[n - k];
          normal_valid[n] = normal_valid[n] || (lane_onehot[n - k] && total_at_least[k + 1]);
        end
      end
      entry_next[n] = open_lane[n] ? slot_word[n % 8] : entry[n];
      if (n < 6 && fire && cut_first) begin
        entry_next[n] = cut_first_word[n % 6];
      end
      if (n < 3 && fire && cut_second) begin
        entry_next[n] = cut_second_word[n % 3];
      end
    end

    if (group_end) begin
      entry_valid_next = '0;
    end else begin
      for (int n = 0; n < B; n++) begin
        if (cut_first) begin
          entry_valid_next[n] = (n < 6) && (3'(n) < count_cut_first);
        end else if (cut_second) begin
          entry_valid_next[n] = (n < 3) && (2'(n) < count_cut_second);
        end else begin
          entry_valid_next[n] = entry_valid[n] || normal_valid[n];
        end
      end
    end
  end

  always_ff @(posedge loop_clk) begin
    for (int n = 0; n < B; n++) begin
      entry[n] <= entry_next[n];
    end
  end

  // LANE COUNT AND CARRY
  logic [5:0] lane_count_next;
  logic [5:0] lane_plus [7];
  logic [5:0] lane_added;
  logic [1:0] carry_hit_next;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      lane_plus[k] = lane_count + 6'(k);
    end
    lane_added = '0;
    for (int k = 0; k < 7; k++) begin
      lane_added = lane_added | ((total_at_least[k] && !total_at_least[k + 1]) ? lane_plus[k] : 6'd0);
    end

    if (group_end) begin
      lane_count_next = '0;
    end else if (cut_first) begin
      lane_count_next = 6'(count_cut_first);
    end else if (cut_second) begin
      lane_count_next = 6'(count_cut_second);
    end else begin
      lane_count_next = lane_added;
    end

    carry_count_next = group_end ? 2'd0 : carry_after;

    // Carried references count as held when they hit the entries or an earlier triangle reference.
    for (int i = 0; i < 2; i++) begin
      carry_hit_next[i] = duplicate[4 + i] || (normal && hit[4 + i]);
    end
  end

  // The loop state and the carry change only when the group is taken, under a gate of their own.
  logic fire_clk;

  iw_clock_gate u_fire_gate (
    .clk       (clk),
    .enable    (fire),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (fire_clk)
  );

  always_ff @(posedge fire_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      lane_count  <= '0;
      carry_count <= '0;
      carry_hit   <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      lane_count  <= lane_count_next;
      carry_count <= carry_count_next;
      carry_hit   <= carry_hit_next;
    end
  end

  always_ff @(posedge fire_clk) begin
    carry_ref[0]  <= window[4];
    carry_ref[1]  <= window[5];
    carry_lane[0] <= lane_final[4];
    carry_lane[1] <= lane_final[5];
  end

  // FINAL LANES
  logic [5:0] lane_new [6];
  logic [4:0] lane_normal [6];
  logic [4:0] lane_cut_first [6];
  logic [4:0] lane_cut_second [6];

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      lane_new[r] = '0;
      for (int k = 0; k < 6; k++) begin
        lane_new[r] = lane_new[r] | (prefix_onehot[r][k] ? lane_plus[k] : 6'd0);
      end
    end
    for (int r = 0; r < 6; r++) begin
      lane_normal[r]     = hit[r] ? hit_lane[r] : 5'(lane_new[source[r]]);
      lane_cut_first[r]  = 5'(prefix_cut_first[source[r]]);
      lane_cut_second[r] = 5'(prefix_cut_second[source_second[r]]);
      if (cut_first) begin
        lane_final[r] = lane_cut_first[r];
      end else if (cut_second && in_second[r]) begin
        lane_final[r] = lane_cut_second[r];
      end else begin
        lane_final[r] = lane_normal[r];
      end
    end
  end

  // ALLOCATION ORDER
  logic [5:0]  alloc;
  logic [17:0] order;
  logic [1:0]  count_first;
  logic [1:0]  count_second;
  logic [2:0]  old_count;
  logic [2:0]  new_count;

  always_comb begin
    count_first  = 2'(first_at_least[1]) + 2'(first_at_least[2]) + 2'(first_at_least[3]);
    count_second = 2'(second_at_least[1]) + 2'(second_at_least[2]) + 2'(second_at_least[3]);

    for (int r = 0; r < 6; r++) begin
      if (cut_first) begin
        alloc[r]          = candidate[r];
        order[3 * r +: 3] = prefix_cut_first[r];
      end else if (cut_second && in_second[r]) begin
        alloc[r]          = candidate_second[r];
        order[3 * r +: 3] = 3'(count_first) + prefix_cut_second[r];
      end else begin
        alloc[r]          = miss[r];
        order[3 * r +: 3] = prefix_normal[r];
      end
    end

    // A cut before the second triangle leaves the first triangle's lanes in the closed batch.
    if (group_end) begin
      open_alloc = '0;
    end else if (cut_first) begin
      open_alloc = candidate;
    end else if (cut_second) begin
      open_alloc = candidate_second;
    end else begin
      open_alloc = miss;
    end
    batch_cleared = fire && (cut_first || cut_second || group_end);

    if (cut_first) begin
      old_count = '0;
      new_count = count_cut_first;
    end else if (cut_second) begin
      old_count = 3'(count_first);
      new_count = 3'(count_cut_second);
    end else begin
      old_count = 3'(count_first) + 3'(count_second);
      new_count = '0;
    end
  end

  // RESULT REGISTER
  logic result_clk;

  iw_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (fire),
    .in_reset  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= fire;
    end
  end

  always_ff @(posedge result_clk) begin
    for (int r = 0; r < 6; r++) begin
      result_refs[32 * r +: 32] <= window[r];
    end
    result_alloc        <= alloc;
    result_order        <= order;
    result_lanes_before <= lane_count;
    result_old_count    <= old_count;
    result_new_count    <= new_count;
    result_cut_first    <= cut_first;
    result_cut_second   <= cut_second;
    result_triangles    <= group_triangles;
    for (int j = 0; j < 3; j++) begin
      result_triangle_lanes[5 * j +: 5]       <= lane_final[2 - int'(carry_count) + j];
      result_triangle_lanes[15 + 5 * j +: 5]  <= lane_final[3 + j];
    end
    result_end      <= group_end;
    result_topology <= group[133:132];
    result_flip     <= group[135:134];
    result_instance <= group[151:136];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && fire) begin
      assert (group_end || group_count == 3'd4);
      assert (!group_end || carry_after == 2'd0);
      assert (!(normal && |(normal_valid & entry_valid)));
    end
    if (rst_n && group_load) begin
      assert (!(kept_hit & written_hit));
    end
    if (rst_n) begin
      for (int i = 0; i < 4; i++) begin
        assert (!(entry_equal[i] & (entry_equal[i] - 1'b1)));
      end
    end
  end

endmodule
