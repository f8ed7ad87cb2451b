module queue_mutant_miter #(
  parameter bit SPLIT_PUSH = 1'b0,
  parameter bit PORTS_ONLY = 1'b0,
  parameter bit DECISIONS = 1'b0,
  parameter bit TIED_DECISIONS = 1'b0
) (
  input  logic             clk_core_tree,
  input  logic             rst_core_n,
  input  logic [1:0]       push_valid,
  input  logic [1:0][7:0]  push_index,
  input  logic [1:0][15:0] push_seq,
  input  logic [1:0]       push_resync,
  input  logic [1:0][7:0]  idle_index,
  input  logic [1:0][15:0] idle_seq,
  input  logic [1:0]       idle_resync,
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

  // push words of the second copy
  // With SPLIT_PUSH the second copy takes its own words, which agree with
  // the first copy's only while a push is valid, as the push copies of a
  // bank do under survivor 91.
  logic [1:0][7:0]  mutant_push_index;
  logic [1:0][15:0] mutant_push_seq;
  logic [1:0]       mutant_push_resync;

  always_comb begin
    mutant_push_index = SPLIT_PUSH ? idle_index : push_index;
    mutant_push_seq = SPLIT_PUSH ? idle_seq : push_seq;
    mutant_push_resync = SPLIT_PUSH ? idle_resync : push_resync;
    if (push_valid != 2'b00) begin
      assume ((mutant_push_index == push_index) && (mutant_push_seq == push_seq) && (mutant_push_resync == push_resync));
    end
  end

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
    .push_index     (mutant_push_index),
    .push_seq       (mutant_push_seq),
    .push_resync    (mutant_push_resync),
    .free_count     (mutant_free_count),
    .bank_edge_next (bank_edge_next),
    .drain_valid    (mutant_drain_valid),
    .drain_index    (mutant_drain_index),
    .drain_seq      (mutant_drain_seq),
    .drain_count    (mutant_drain_count),
    .drain_resync   (mutant_drain_resync),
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
  // Ingress pushes to a bank only after it saw four free entries there at
  // the edge before, and its push registers are reset with the queue.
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

  // The oldest entry of a queue that is not empty is valid, which the age
  // check proves for the original queue under the same reset and push rules.
  logic oldest_valid;

  always_comb begin
    oldest_valid = u_original.queue_empty || u_original.entry_valid[u_original.age_order[u_original.age_head]];
    assume (oldest_valid);
  end

  // state of the two copies
  // Only the words of valid entries are compared. The lowest and highest
  // free entries load the push words in every cycle, so the words of a free
  // entry mean nothing until it is created, which loads all of them.
  logic copies_agree;

  always_comb begin
    copies_agree = (u_mutant.entry_valid == u_original.entry_valid)
      && (u_mutant.age_order == u_original.age_order)
      && (u_mutant.age_head == u_original.age_head)
      && (u_mutant.age_tail == u_original.age_tail);
    for (int k = 0; k < ENTRIES; k++) begin
      if (u_original.entry_valid[k]) begin
        copies_agree = copies_agree
          && (u_mutant.entry_newest[k] == u_original.entry_newest[k])
          && (u_mutant.entry_resync[k] == u_original.entry_resync[k])
          && (u_mutant.entry_index[k] == u_original.entry_index[k])
          && (u_mutant.entry_start[k] == u_original.entry_start[k])
          && (u_mutant.entry_end[k] == u_original.entry_end[k])
          && (u_mutant.entry_count[k] == u_original.entry_count[k]);
      end
    end
  end

  // placement decisions
  // The compares of both copies read only valid entries, so the copies
  // decide alike in every cycle in which their valid entries agree, which
  // DECISIONS proves. TIED_DECISIONS then gives the second copy the
  // decisions of the first (the proof script cuts them loose), which keeps
  // the compares out of the induction.
  logic decisions_agree;

  always_comb begin
    decisions_agree = (u_mutant.match == u_original.match)
      && (u_mutant.append0 == u_original.append0)
      && (u_mutant.prepend0 == u_original.prepend0)
      && (u_mutant.append1 == u_original.append1)
      && (u_mutant.prepend1 == u_original.prepend1);
  end

  // properties
  always_comb begin
    if (DECISIONS) begin
      assume (copies_agree);
      decisions_match: assert (decisions_agree);
    end else begin
      if (TIED_DECISIONS) begin
        assume (decisions_agree);
      end
      ports_match: assert (ports_equal);
      if (!PORTS_ONLY) begin
        state_match: assert (copies_agree);
      end
    end
  end

endmodule
