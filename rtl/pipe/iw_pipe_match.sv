// Match and allocate: compares each reference group with the open batch and gives lanes.
module iw_pipe_match #(
  parameter int BATCH_LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // group in the match register
  input  logic         group_valid,
  input  logic         fire,
  input  logic [151:0] group,
  output logic [1:0]   carry_count,
  output logic         may_cut,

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

  assign group_count = group[130:128];
  assign group_end   = group[131];

  // LOOP STATE
  logic [31:0]  entry [B];
  logic [B-1:0] entry_valid;
  logic [5:0]   lane_count;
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
  logic [5:0]  active;
  logic [2:0]  total;
  logic        first_done;
  logic        second_done;
  logic [5:0]  in_first;
  logic [5:0]  in_second;
  logic [5:0]  in_triangle;

  always_comb begin
    window[0] = carry_ref[0];
    window[1] = carry_ref[1];
    for (int i = 0; i < 4; i++) begin
      window[2 + i] = group[32 * i +: 32];
    end

    active[0] = (carry_count == 2'd2);
    active[1] = (carry_count != 2'd0);
    for (int i = 0; i < 4; i++) begin
      active[2 + i] = (group_count > 3'(i));
    end

    total       = 3'(carry_count) + group_count;
    first_done  = (total >= 3'd3);
    second_done = (total >= 3'd6);

    for (int r = 0; r < 6; r++) begin
      in_first[r]  = first_done && (r >= 2 - int'(carry_count)) && (r <= 4 - int'(carry_count));
      in_second[r] = second_done && (r >= 3);
    end
    in_triangle = in_first | in_second;
  end

  // ENTRY COMPARE
  logic [B-1:0] entry_match [6];
  logic [5:0]   hit;
  logic [4:0]   hit_lane [6];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      entry_match[r] = '0;
      hit[r]         = carry_hit[r];
      hit_lane[r]    = carry_lane[r];
    end
    for (int r = 2; r < 6; r++) begin
      for (int n = 0; n < B; n++) begin
        entry_match[r][n] = entry_valid[n] && (entry[n] == window[r]);
      end
      hit[r]      = |entry_match[r];
      hit_lane[r] = '0;
      for (int n = 0; n < B; n++) begin
        hit_lane[r] = hit_lane[r] | (entry_match[r][n] ? 5'(n) : 5'd0);
      end
    end
  end

  // WINDOW COMPARE
  logic [5:0] equal [6];
  logic [5:0] duplicate;
  logic [5:0] duplicate_second;
  logic [2:0] source [6];
  logic [2:0] source_second [6];

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      equal[r] = '0;
      for (int q = 0; q < r; q++) begin
        equal[r][q] = (window[r] == window[q]);
      end
    end

    // Each duplicate takes its lane from the first equal earlier reference, which is never a duplicate itself.
    for (int r = 0; r < 6; r++) begin
      duplicate[r]        = 1'b0;
      duplicate_second[r] = 1'b0;
      source[r]           = 3'(r);
      source_second[r]    = 3'(r);
      for (int q = r - 1; q >= 0; q--) begin
        if (equal[r][q] && in_triangle[q]) begin
          duplicate[r] = 1'b1;
          source[r]    = 3'(q);
        end
        if (equal[r][q] && in_second[q]) begin
          duplicate_second[r] = 1'b1;
          source_second[r]    = 3'(q);
        end
      end
    end
  end

  // MISSES AND CUT
  logic [5:0] miss_normal;
  logic [5:0] miss_cut_first;
  logic [5:0] miss_cut_second;
  logic [1:0] count_first;
  logic [1:0] count_second;
  logic [2:0] count_cut_first;
  logic [1:0] count_cut_second;
  logic [5:0] free_lanes;
  logic       cut_first;
  logic       cut_second;
  logic       normal;

  always_comb begin
    miss_normal     = in_triangle & ~hit & ~duplicate;
    miss_cut_first  = in_triangle & ~duplicate;
    miss_cut_second = in_second & ~duplicate_second;

    count_first      = '0;
    count_second     = '0;
    count_cut_first  = '0;
    count_cut_second = '0;
    for (int r = 0; r < 6; r++) begin
      count_first      = count_first + 2'(miss_normal[r] & in_first[r]);
      count_second     = count_second + 2'(miss_normal[r] & in_second[r]);
      count_cut_first  = count_cut_first + 3'(miss_cut_first[r]);
      count_cut_second = count_cut_second + 2'(miss_cut_second[r]);
    end

    free_lanes = 6'(B) - lane_count;
    cut_first  = (6'(count_first) > free_lanes);
    cut_second = !cut_first && (6'(count_first) + 6'(count_second) > free_lanes);
    normal     = !cut_first && !cut_second;
  end

  // A cut is possible only when the new triangles could outgrow the free lanes.
  assign may_cut = first_done && (7'(lane_count) + (second_done ? 7'd6 : 7'd3) > 7'(B));

  // PREFIX COUNTS
  logic [2:0] prefix_normal [6];
  logic [2:0] prefix_cut_first [6];
  logic [2:0] prefix_cut_second [6];

  always_comb begin
    prefix_normal[0]     = '0;
    prefix_cut_first[0]  = '0;
    prefix_cut_second[0] = '0;
    for (int r = 1; r < 6; r++) begin
      prefix_normal[r]     = prefix_normal[r - 1] + 3'(miss_normal[r - 1]);
      prefix_cut_first[r]  = prefix_cut_first[r - 1] + 3'(miss_cut_first[r - 1]);
      prefix_cut_second[r] = prefix_cut_second[r - 1] + 3'(miss_cut_second[r - 1]);
    end
  end

  // LANE DECODE
  logic [B+5:0] lane_onehot;
  logic [B+5:0] lane_position [6];
  logic [B-1:0] select [6];
  logic [B-1:0] select_data [6];
  logic [B-1:0] write;
  logic [B-1:0] write_data;

  // From lane 6 up, data is written at the normal allocation without waiting for the cut or the stall.
  // Such a write lands at or past the lane count, on an entry that stays invalid unless the group is
  // allocated normally, so only the valid bits need the late decision.
  always_comb begin
    lane_onehot = '0;
    for (int n = 0; n <= B; n++) begin
      lane_onehot[n] = (lane_count == 6'(n));
    end

    write      = '0;
    write_data = '0;
    for (int r = 0; r < 6; r++) begin
      lane_position[r] = lane_onehot << prefix_normal[r];
      for (int n = 0; n < B; n++) begin
        select[r][n] = fire && ((normal && miss_normal[r] && lane_position[r][n])
                             || (cut_first && miss_cut_first[r] && n < 6 && prefix_cut_first[r] == 3'(n))
                             || (cut_second && miss_cut_second[r] && n < 3 && prefix_cut_second[r] == 3'(n)));
        select_data[r][n] = (n < 6) ? select[r][n] : (miss_normal[r] && lane_position[r][n]);
      end
      write      = write | select[r];
      write_data = write_data | select_data[r];
    end
  end

  // ENTRY WRITE
  logic [31:0]  entry_next [B];
  logic [B-1:0] entry_valid_next;

  always_comb begin
    for (int n = 0; n < B; n++) begin
      entry_next[n] = write_data[n] ? 32'd0 : entry[n];
      for (int r = 0; r < 6; r++) begin
        entry_next[n] = entry_next[n] | (select_data[r][n] ? window[r] : 32'd0);
      end
    end

    if (!fire) begin
      entry_valid_next = entry_valid;
    end else if (group_end) begin
      entry_valid_next = '0;
    end else if (normal) begin
      entry_valid_next = entry_valid | write;
    end else begin
      entry_valid_next = write;
    end
  end

  always_ff @(posedge loop_clk) begin
    for (int n = 0; n < B; n++) begin
      entry[n] <= entry_next[n];
    end
  end

  // LANE COUNT AND CARRY
  logic [5:0] lane_count_next;
  logic [1:0] carry_count_next;
  logic [1:0] carry_hit_next;
  logic [4:0] lane_final [6];
  logic [4:0] lane_normal [6];
  logic [4:0] lane_cut_first [6];
  logic [4:0] lane_cut_second [6];

  always_comb begin
    if (group_end) begin
      lane_count_next = '0;
    end else if (cut_first) begin
      lane_count_next = 6'(count_cut_first);
    end else if (cut_second) begin
      lane_count_next = 6'(count_cut_second);
    end else begin
      lane_count_next = lane_count + 6'(count_first) + 6'(count_second);
    end

    if (group_end) begin
      carry_count_next = '0;
    end else begin
      carry_count_next = 2'(total - (first_done ? 3'd3 : 3'd0) - (second_done ? 3'd3 : 3'd0));
    end

    // Carried references count as held when they hit the entries or an earlier triangle reference.
    for (int i = 0; i < 2; i++) begin
      carry_hit_next[i] = duplicate[4 + i] || (normal && hit[4 + i]);
    end
  end

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      lane_count  <= '0;
      carry_count <= '0;
      carry_hit   <= '0;
    end else if (fire) begin
      entry_valid <= entry_valid_next;
      lane_count  <= lane_count_next;
      carry_count <= carry_count_next;
      carry_hit   <= carry_hit_next;
    end
  end

  always_ff @(posedge loop_clk) begin
    if (fire) begin
      carry_ref[0]  <= window[4];
      carry_ref[1]  <= window[5];
      carry_lane[0] <= lane_final[4];
      carry_lane[1] <= lane_final[5];
    end
  end

  // FINAL LANES
  always_comb begin
    for (int r = 0; r < 6; r++) begin
      lane_normal[r]     = hit[r] ? hit_lane[r] : 5'(lane_count + 6'(prefix_normal[source[r]]));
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
  logic [2:0]  old_count;
  logic [2:0]  new_count;

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      if (cut_first) begin
        alloc[r]         = miss_cut_first[r];
        order[3 * r +: 3] = prefix_cut_first[r];
      end else if (cut_second && in_second[r]) begin
        alloc[r]         = miss_cut_second[r];
        order[3 * r +: 3] = 3'(count_first) + prefix_cut_second[r];
      end else begin
        alloc[r]         = miss_normal[r];
        order[3 * r +: 3] = prefix_normal[r];
      end
    end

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
    result_triangles    <= 2'(first_done) + 2'(second_done);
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
      assert (!group_end || total == 3'd0 || total == 3'd3 || total == 3'd6);
      assert (!(normal && |(write & entry_valid)));
    end
  end

endmodule
