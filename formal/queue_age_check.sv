module queue_age_check #(
  parameter int PART = 0,
  parameter int SLOT = 0
) (
  input  logic             clk_core_tree,
  input  logic             rst_core_n,
  input  logic [1:0]       push_valid,
  input  logic [1:0][7:0]  push_index,
  input  logic [1:0][15:0] push_seq,
  input  logic [1:0]       push_resync,
  input  logic             bank_edge_next,
  input  logic             drain_take
);

  localparam int ENTRIES = 16;

  logic [4:0]  free_count;
  logic        drain_valid;
  logic [7:0]  drain_index;
  logic [15:0] drain_seq;
  logic [7:0]  drain_count;
  logic        drain_resync;

  sga_coalesce_queue #(
    .INDEX_BITS (8)
  ) u_queue (
    .clk_core_tree  (clk_core_tree),
    .scan_en        (1'b0),
    .rst_core_n     (rst_core_n),
    .push_valid     (push_valid),
    .push_index     (push_index),
    .push_seq       (push_seq),
    .push_resync    (push_resync),
    .free_count     (free_count),
    .bank_edge_next (bank_edge_next),
    .drain_valid    (drain_valid),
    .drain_index    (drain_index),
    .drain_seq      (drain_seq),
    .drain_count    (drain_count),
    .drain_resync   (drain_resync),
    .drain_take     (drain_take)
  );

  // reset at the first step
  logic started = 1'b0;

  always_ff @(posedge clk_core_tree) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
    end
  end

  // ingress rule
  logic push_allowed = 1'b0;

  always_ff @(posedge clk_core_tree) begin
    push_allowed <= rst_core_n && (free_count >= 5'd4);
  end

  // The proof script cuts create0 and create1 loose from the match logic,
  // so only a lane that pushes can create.
  always_comb begin
    if (!(rst_core_n && push_allowed)) begin
      assume (push_valid == 2'b00);
    end
    if (!push_valid[0]) begin
      assume (!u_queue.create0);
    end
    if (!push_valid[1]) begin
      assume (!u_queue.create1);
    end
  end

  // ring slots in use
  // This copy of the ring occupancy is set by a create and cleared by a
  // drain, so that each slot is checked without the pointer arithmetic.
  logic [ENTRIES-1:0] slot_used;

  always_ff @(posedge clk_core_tree or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_used <= '0;
    end else begin
      if (u_queue.drain_move) begin
        slot_used[u_queue.age_head] <= 1'b0;
      end
      if (u_queue.create0) begin
        slot_used[u_queue.age_tail] <= 1'b1;
      end
      if (u_queue.create1) begin
        slot_used[u_queue.second_tail] <= 1'b1;
      end
    end
  end

  // invariants
  logic [4:0]         used;
  logic               room_holds;
  logic               count_holds;
  logic               tail_holds;
  logic               spare_holds;
  logic [ENTRIES-1:0] slot_holds;
  logic [ENTRIES-1:0] slot_valid;
  logic [ENTRIES-1:0] slot_distinct;
  logic               oldest_valid;
  logic               gate_holds;

  always_comb begin
    used = 5'd0;
    for (int k = 0; k < ENTRIES; k++) begin
      used = used + 5'(u_queue.entry_valid[k]);
    end
    room_holds = !push_allowed || (free_count >= 5'd2);
    count_holds = free_count == 5'd16 - used;
    tail_holds = u_queue.age_tail == 4'(u_queue.age_head + 4'(5'd16 - free_count));
    spare_holds = (free_count < 5'd2) || ((u_queue.free0 != u_queue.free1) && (u_queue.free0 != '0) && (u_queue.free1 != '0));

    for (int s = 0; s < ENTRIES; s++) begin
      slot_holds[s] = slot_used[s] == (5'(4'(4'(s) - u_queue.age_head)) < 5'd16 - free_count);
      slot_valid[s] = !slot_used[s] || u_queue.entry_valid[u_queue.age_order[s]];
      slot_distinct[s] = 1'b1;
      for (int t = s + 1; t < ENTRIES; t++) begin
        if (slot_used[s] && slot_used[t]) begin
          slot_distinct[s] = slot_distinct[s] && (u_queue.age_order[s] != u_queue.age_order[t]);
        end
      end
    end

    oldest_valid = u_queue.queue_empty || u_queue.entry_valid[u_queue.age_order[u_queue.age_head]];
    gate_holds = !u_queue.queue_empty || (u_queue.entry_valid == '0);
  end

  // Each part proves its invariants given that all of them held at the edge
  // before, which together is an induction over the cycles. Part 0 holds
  // the counts and pointers, part 1 the entry of one slot, part 2 the
  // distinct entries of one slot, and part 3 the consequences used
  // elsewhere, taken from the others in the same cycle.
  logic held = 1'b1;

  always_ff @(posedge clk_core_tree) begin
    held <= room_holds && count_holds && tail_holds && spare_holds && (&slot_holds) && (&slot_valid) && (&slot_distinct);
  end

  always_comb begin
    assume (held);
    if (PART == 0) begin
      room_for_pushes: assert (room_holds);
      free_count_matches: assert (count_holds);
      tail_matches: assert (tail_holds);
      two_entries_free: assert (spare_holds);
      slots_in_ring: assert (&slot_holds);
    end
    if (PART == 1) begin
      slot_entry_valid: assert (slot_valid[SLOT]);
    end
    if (PART == 2) begin
      slot_entries_distinct: assert (slot_distinct[SLOT]);
    end
    if (PART == 3) begin
      assume (count_holds && (&slot_holds) && (&slot_valid));
      oldest_is_valid: assert (oldest_valid);
      gate_closed_when_empty: assert (gate_holds);
    end
  end

endmodule
