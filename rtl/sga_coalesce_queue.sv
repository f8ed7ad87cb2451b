module sga_coalesce_queue #(
  parameter int INDEX_BITS = 8
) (
  input  logic                       clk_core_tree,
  input  logic                       rst_core_n,
  input  logic                       scan_en,
  input  logic [1:0]                 push_valid,
  input  logic [1:0][INDEX_BITS-1:0] push_index,
  input  logic [1:0][15:0]           push_seq,
  input  logic [1:0]                 push_resync,
  output logic [4:0]                 free_count,
  input  logic                       bank_edge_next,
  output logic                       drain_valid,
  output logic [INDEX_BITS-1:0]      drain_index,
  output logic [15:0]                drain_seq,
  output logic [7:0]                 drain_count,
  output logic                       drain_resync,
  input  logic                       drain_take
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0]                 entry_valid;
  logic [ENTRIES-1:0]                 entry_newest;
  logic [ENTRIES-1:0]                 entry_resync;
  logic [ENTRIES-1:0][INDEX_BITS-1:0] entry_index;
  logic [ENTRIES-1:0][15:0]           entry_start;
  logic [ENTRIES-1:0][15:0]           entry_end;
  logic [ENTRIES-1:0][7:0]            entry_count;

  logic [ENTRIES-1:0][3:0] age_order;
  logic [3:0]              age_head;
  logic [3:0]              age_tail;

  // lane relations from the push words alone
  logic [1:0][15:0] seq_after;
  logic             same_flow;
  logic             lane1_after;
  logic             lane1_before;
  logic             pair_after;
  logic             pair_before;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      seq_after[lane] = push_seq[lane] + 16'd1;
    end
    same_flow = push_valid[0] & push_valid[1] & (push_index[0] == push_index[1]);
    lane1_after = push_seq[1] == seq_after[0];
    lane1_before = seq_after[1] == push_seq[0];
    pair_after = same_flow & ~push_resync[1] & lane1_after;
    pair_before = same_flow & ~push_resync[1] & ~push_resync[0] & lane1_before;
  end

  // entry compares
  logic [1:0][ENTRIES-1:0] match;
  logic [1:0][ENTRIES-1:0] at_end;
  logic [1:0][ENTRIES-1:0] at_start;
  logic [ENTRIES-1:0]      room_for_one;
  logic [ENTRIES-1:0]      room_for_two;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        match[lane][k] = push_valid[lane] & entry_valid[k] & entry_newest[k] & (entry_index[k] == push_index[lane]);
        at_end[lane][k] = push_seq[lane] == entry_end[k];
        at_start[lane][k] = seq_after[lane] == entry_start[k];
      end
    end
    for (int k = 0; k < ENTRIES; k++) begin
      room_for_one[k] = entry_count[k] != 8'd255;
      room_for_two[k] = entry_count[k] < 8'd254;
    end
  end

  // lane 0 placement
  logic [ENTRIES-1:0] append0;
  logic [ENTRIES-1:0] prepend0;
  logic               create0;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      append0[k] = match[0][k] & ~push_resync[0] & room_for_one[k] & at_end[0][k];
      prepend0[k] = match[0][k] & ~push_resync[0] & room_for_one[k] & ~entry_resync[k] & at_start[0][k];
    end
    create0 = push_valid[0] & ~|(append0 | prepend0);
  end

  // lane 1 placement, against the queue as lane 0 left it
  logic [ENTRIES-1:0] append1;
  logic [ENTRIES-1:0] prepend1;
  logic               create1;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (same_flow) begin
        append1[k] = ~push_resync[1] & room_for_two[k] & ((append0[k] & lane1_after) | (prepend0[k] & at_end[1][k]));
        prepend1[k] = ~push_resync[1] & room_for_two[k] & ~entry_resync[k] & ((prepend0[k] & lane1_before) | (append0[k] & at_start[1][k]));
      end else begin
        append1[k] = match[1][k] & ~push_resync[1] & room_for_one[k] & at_end[1][k];
        prepend1[k] = match[1][k] & ~push_resync[1] & room_for_one[k] & ~entry_resync[k] & at_start[1][k];
      end
    end
    create1 = push_valid[1] & ~|(append1 | prepend1) & ~(create0 & (pair_after | pair_before));
  end

  // free entries: lane 0 takes the lowest, lane 1 the highest
  logic [ENTRIES-1:0] free0;
  logic [ENTRIES-1:0] free1;
  logic [3:0]         free0_number;
  logic [3:0]         free1_number;

  always_comb begin
    free0_number = '0;
    free1_number = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      free0[k] = ~entry_valid[k] & ((entry_valid | ~ENTRIES'((1 << k) - 1)) == '1);
      free1[k] = ~entry_valid[k] & ((entry_valid | ENTRIES'((2 << k) - 1)) == '1);
      if (free0[k]) begin
        free0_number = free0_number | 4'(k);
      end
      if (free1[k]) begin
        free1_number = free1_number | 4'(k);
      end
    end
  end

  // drain
  logic               queue_empty;
  logic [3:0]         oldest_number;
  logic [ENTRIES-1:0] oldest;
  logic               drain_load;
  logic               drain_move;

  always_comb begin
    queue_empty = free_count[4];
    oldest_number = age_order[age_head];
    for (int k = 0; k < ENTRIES; k++) begin
      oldest[k] = ~queue_empty & (oldest_number == 4'(k));
    end
    drain_load = bank_edge_next & (~drain_valid | drain_take);
    drain_move = drain_load & ~queue_empty;
  end

  // clock gate
  // The entries change only with a push or a drain, and a drain needs an
  // entry. The enable is taken from core registers alone, so that its path
  // stays within the core tree. The gate stays open in reset, so that a reset
  // that starts low still clears the entries in simulation.
  logic queue_clk;

  sga_clock_gate u_queue_gate (
    .clk         (clk_core_tree),
    .enable      ((|push_valid) | ~queue_empty | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // entry next state
  // A free entry takes its lane's words whether or not the lane creates, so
  // that the late create terms only reach the valid and newest bits.
  logic [ENTRIES-1:0]                 valid_next;
  logic [ENTRIES-1:0]                 newest_next;
  logic [ENTRIES-1:0]                 resync_next;
  logic [ENTRIES-1:0][INDEX_BITS-1:0] index_next;
  logic [ENTRIES-1:0][15:0]           start_next;
  logic [ENTRIES-1:0][15:0]           end_next;
  logic [ENTRIES-1:0][7:0]            count_next;
  logic [ENTRIES-1:0]                 fold_lane0;
  logic [ENTRIES-1:0]                 fold_lane1;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      fold_lane0[k] = append0[k] | prepend0[k];
      fold_lane1[k] = append1[k] | prepend1[k];

      valid_next[k] = entry_valid[k];
      newest_next[k] = entry_newest[k] & ~(match[0][k] & create0) & ~(match[1][k] & create1);
      resync_next[k] = entry_resync[k];
      index_next[k] = entry_index[k];
      start_next[k] = entry_start[k];
      end_next[k] = entry_end[k];
      count_next[k] = entry_count[k];

      if (entry_valid[k]) begin
        if (prepend1[k]) begin
          start_next[k] = push_seq[1];
        end else if (prepend0[k]) begin
          start_next[k] = push_seq[0];
        end
        if (append1[k]) begin
          end_next[k] = seq_after[1];
        end else if (append0[k]) begin
          end_next[k] = seq_after[0];
        end
        if (fold_lane0[k] & fold_lane1[k]) begin
          count_next[k] = entry_count[k] + 8'd2;
        end else if (fold_lane0[k] | fold_lane1[k]) begin
          count_next[k] = entry_count[k] + 8'd1;
        end
        if (oldest[k] & drain_move) begin
          valid_next[k] = 1'b0;
        end
      end else if (free0[k]) begin
        valid_next[k] = create0;
        newest_next[k] = ~(same_flow & create1);
        resync_next[k] = push_resync[0];
        index_next[k] = push_index[0];
        start_next[k] = pair_before ? push_seq[1] : push_seq[0];
        end_next[k] = pair_after ? seq_after[1] : seq_after[0];
        count_next[k] = (pair_before | pair_after) ? 8'd2 : 8'd1;
      end else if (free1[k]) begin
        valid_next[k] = create1;
        newest_next[k] = 1'b1;
        resync_next[k] = push_resync[1];
        index_next[k] = push_index[1];
        start_next[k] = push_seq[1];
        end_next[k] = seq_after[1];
        count_next[k] = 8'd1;
      end
    end
  end

  // entries
  always_ff @(posedge queue_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      entry_valid <= '0;
      entry_newest <= '0;
      entry_resync <= '0;
      entry_index <= '0;
      entry_start <= '0;
      entry_end <= '0;
      entry_count <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_newest <= newest_next;
      entry_resync <= resync_next;
      entry_index <= index_next;
      entry_start <= start_next;
      entry_end <= end_next;
      entry_count <= count_next;
    end
  end

  // age order
  logic [3:0] second_tail;

  always_comb begin
    second_tail = create0 ? age_tail + 4'd1 : age_tail;
  end

  always_ff @(posedge queue_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      age_order <= '0;
      age_head <= '0;
      age_tail <= '0;
    end else begin
      if (create0) begin
        age_order[age_tail] <= free0_number;
      end
      if (create1) begin
        age_order[second_tail] <= free1_number;
      end
      if (create0 & create1) begin
        age_tail <= age_tail + 4'd2;
      end else if (create0 | create1) begin
        age_tail <= age_tail + 4'd1;
      end
      if (drain_move) begin
        age_head <= age_head + 4'd1;
      end
    end
  end

  // free count
  logic [4:0] free_after_drain;

  always_comb begin
    free_after_drain = drain_move ? free_count + 5'd1 : free_count;
  end

  always_ff @(posedge queue_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      free_count <= 5'd16;
    end else if (create0 & create1) begin
      free_count <= free_after_drain - 5'd2;
    end else if (create0 | create1) begin
      free_count <= free_after_drain - 5'd1;
    end else begin
      free_count <= free_after_drain;
    end
  end

  // drain register
  // The oldest entry is read from its registers and only the folds of this
  // cycle are laid over it, which keeps the match logic off the read mux.
  logic [INDEX_BITS-1:0] oldest_index;
  logic [15:0]           oldest_start;
  logic [7:0]            oldest_count;
  logic                  oldest_resync;
  logic                  oldest_prepend0;
  logic                  oldest_prepend1;
  logic                  oldest_fold0;
  logic                  oldest_fold1;
  logic [15:0]           drain_seq_next;
  logic [7:0]            drain_count_next;

  always_comb begin
    oldest_index = '0;
    oldest_start = '0;
    oldest_count = '0;
    oldest_resync = 1'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      oldest_index = oldest_index | ({INDEX_BITS{oldest[k]}} & entry_index[k]);
      oldest_start = oldest_start | ({16{oldest[k]}} & entry_start[k]);
      oldest_count = oldest_count | ({8{oldest[k]}} & entry_count[k]);
      oldest_resync = oldest_resync | (oldest[k] & entry_resync[k]);
    end

    oldest_prepend0 = |(oldest & prepend0);
    oldest_prepend1 = |(oldest & prepend1);
    oldest_fold0 = |(oldest & fold_lane0);
    oldest_fold1 = |(oldest & fold_lane1);

    if (oldest_prepend1) begin
      drain_seq_next = push_seq[1];
    end else if (oldest_prepend0) begin
      drain_seq_next = push_seq[0];
    end else begin
      drain_seq_next = oldest_start;
    end

    if (oldest_fold0 & oldest_fold1) begin
      drain_count_next = oldest_count + 8'd2;
    end else if (oldest_fold0 | oldest_fold1) begin
      drain_count_next = oldest_count + 8'd1;
    end else begin
      drain_count_next = oldest_count;
    end
  end

  always_ff @(posedge clk_core_tree or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drain_valid <= 1'b0;
      drain_index <= '0;
      drain_seq <= '0;
      drain_count <= '0;
      drain_resync <= 1'b0;
    end else if (drain_load) begin
      drain_valid <= ~queue_empty;
      drain_index <= oldest_index;
      drain_seq <= drain_seq_next;
      drain_count <= drain_count_next;
      drain_resync <= oldest_resync;
    end
  end

  // ingress pushes only while four entries are free, two of which can go to
  // the pushes already in flight
  push_finds_free_entries: assert property (
    @(posedge clk_core_tree) disable iff (!rst_core_n)
    (|push_valid) |-> (free_count >= 5'd2)
  );

endmodule
