module queue_mutant_miter #(
  parameter bit RING_PROOF = 1'b0,
  parameter bit STATE_CHECKS = 1'b1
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

  logic [4:0]  original_free_count;
  logic        original_drain_valid;
  logic [7:0]  original_drain_index;
  logic [15:0] original_drain_seq;
  logic [7:0]  original_drain_count;
  logic        original_drain_resync;

  logic [4:0]  mutant_free_count;
  logic        mutant_drain_valid;
  logic [7:0]  mutant_drain_index;
  logic [15:0] mutant_drain_seq;
  logic [7:0]  mutant_drain_count;
  logic        mutant_drain_resync;

  sga_coalesce_queue #(
    .INDEX_BITS (8)
  ) u_original (
    .clk_core_tree  (clk_core_tree),
    .scan_en        (1'b0),
    .rst_core_n     (rst_core_n),
    .push_valid     (push_valid),
    .push_index     (push_index),
    .push_seq       (push_seq),
    .push_resync    (push_resync),
    .free_count     (original_free_count),
    .bank_edge_next (bank_edge_next),
    .drain_valid    (original_drain_valid),
    .drain_index    (original_drain_index),
    .drain_seq      (original_drain_seq),
    .drain_count    (original_drain_count),
    .drain_resync   (original_drain_resync),
    .drain_take     (drain_take)
  );

  sga_coalesce_queue_mutant #(
    .INDEX_BITS (8)
  ) u_mutant (
    .clk_core_tree  (clk_core_tree),
    .scan_en        (1'b0),
    .rst_core_n     (rst_core_n),
    .push_valid     (push_valid),
    .push_index     (push_index),
    .push_seq       (push_seq),
    .push_resync    (push_resync),
    .free_count     (mutant_free_count),
    .bank_edge_next (bank_edge_next),
    .drain_valid    (mutant_drain_valid),
    .drain_index    (mutant_drain_index),
    .drain_seq      (mutant_drain_seq),
    .drain_count    (mutant_drain_count),
    .drain_resync   (mutant_drain_resync),
    .drain_take     (drain_take)
  );

  // reset sequence
  // rst_core_n leaves the core reset synchronizer, so it is low at the first
  // two edges and stays low for at least two edges after every assertion
  logic       reset_released = 1'b0;
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk_core_tree) begin
    reset_released <= rst_core_n;
    if (rst_core_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_comb begin
    if (!reset_released && (reset_edges != 2'd2)) begin
      assume (!rst_core_n);
    end
  end

  // ingress rule
  // The push registers are reset with the queue and load a push only while
  // the queue showed four free entries at the edge before.
  logic push_allowed = 1'b0;

  always_ff @(posedge clk_core_tree) begin
    push_allowed <= rst_core_n && (original_free_count >= 5'd4);
  end

  always_comb begin
    if (!(rst_core_n && push_allowed)) begin
      assume (push_valid == 2'b00);
    end
  end

  // ports
  logic ports_equal;

  always_comb begin
    ports_equal = (mutant_free_count == original_free_count)
      && (mutant_drain_valid == original_drain_valid)
      && (mutant_drain_index == original_drain_index)
      && (mutant_drain_seq == original_drain_seq)
      && (mutant_drain_count == original_drain_count)
      && (mutant_drain_resync == original_drain_resync);
  end

  // age ring of the original queue
  // Every valid entry stands exactly once in the ring between head and tail,
  // so the oldest entry of a queue that is not empty is always valid.
  logic [4:0]              used;
  logic [ENTRIES-1:0][3:0] ring;
  logic                    ring_holds;

  always_comb begin
    used = 5'd0;
    for (int k = 0; k < ENTRIES; k++) begin
      used = used + 5'(u_original.entry_valid[k]);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      ring[i] = u_original.age_order[4'(u_original.age_head + 4'(i))];
    end

    ring_holds = (original_free_count == 5'd16 - used) && (u_original.age_tail == 4'(u_original.age_head + used[3:0]));
    for (int i = 0; i < ENTRIES; i++) begin
      if (5'(i) < used) begin
        ring_holds = ring_holds && u_original.entry_valid[ring[i]];
      end
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (5'(j) < used) begin
          ring_holds = ring_holds && (ring[i] != ring[j]);
        end
      end
    end
  end

  // state of the two copies
  // They agree on everything but the count of an invalid entry.
  logic copies_agree;

  always_comb begin
    copies_agree = (u_mutant.entry_valid == u_original.entry_valid)
      && (u_mutant.entry_newest == u_original.entry_newest)
      && (u_mutant.entry_resync == u_original.entry_resync)
      && (u_mutant.entry_index == u_original.entry_index)
      && (u_mutant.entry_start == u_original.entry_start)
      && (u_mutant.entry_end == u_original.entry_end)
      && (u_mutant.age_order == u_original.age_order)
      && (u_mutant.age_head == u_original.age_head)
      && (u_mutant.age_tail == u_original.age_tail);
    for (int k = 0; k < ENTRIES; k++) begin
      if (u_original.entry_valid[k]) begin
        copies_agree = copies_agree && (u_mutant.entry_count[k] == u_original.entry_count[k]);
      end
    end
  end

  // The ring is proved on the original alone, with its create decisions
  // left free, and then assumed in the comparison of the two copies.
  logic queue_holds;

  always_comb begin
    queue_holds = !push_allowed || (original_free_count >= 5'd2);
    if (RING_PROOF) begin
      assume (push_valid[0] || !u_original.create0);
      assume (push_valid[1] || !u_original.create1);
      assert (queue_holds && ring_holds);
    end else if (STATE_CHECKS) begin
      assume (queue_holds && ring_holds);
      assert (ports_equal && copies_agree);
    end else begin
      assert (ports_equal);
    end
  end

endmodule
