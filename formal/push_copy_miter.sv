module push_copy_miter (
  input  logic            clk_core_tree,
  input  logic            rst_core_n,
  input  logic            desc0_valid,
  input  logic [31:0]     desc0_data,
  input  logic            desc1_valid,
  input  logic [31:0]     desc1_data,
  input  logic            sweep_done,
  input  logic [3:0][4:0] queue_free
);

  localparam int BANKS = 4;

  logic                        original_desc0_ready;
  logic                        original_desc1_ready;
  logic [BANKS-1:0][1:0]       original_push_valid;
  logic [BANKS-1:0][1:0][7:0]  original_push_index;
  logic [BANKS-1:0][1:0][15:0] original_push_seq;
  logic [BANKS-1:0][1:0]       original_push_resync;
  logic [31:0]                 original_error_drops;

  logic                        mutant_desc0_ready;
  logic                        mutant_desc1_ready;
  logic [BANKS-1:0][1:0]       mutant_push_valid;
  logic [BANKS-1:0][1:0][7:0]  mutant_push_index;
  logic [BANKS-1:0][1:0][15:0] mutant_push_seq;
  logic [BANKS-1:0][1:0]       mutant_push_resync;
  logic [31:0]                 mutant_error_drops;

  sga_ingress #(
    .NUM_BANKS (BANKS)
  ) u_original (
    .clk_core_tree (clk_core_tree),
    .rst_core_n    (rst_core_n),
    .desc0_valid   (desc0_valid),
    .desc0_data    (desc0_data),
    .desc0_ready   (original_desc0_ready),
    .desc1_valid   (desc1_valid),
    .desc1_data    (desc1_data),
    .desc1_ready   (original_desc1_ready),
    .sweep_done    (sweep_done),
    .queue_free    (queue_free),
    .push_valid    (original_push_valid),
    .push_index    (original_push_index),
    .push_seq      (original_push_seq),
    .push_resync   (original_push_resync),
    .error_drops   (original_error_drops)
  );

  sga_ingress_mutant #(
    .NUM_BANKS (BANKS)
  ) u_mutant (
    .clk_core_tree (clk_core_tree),
    .rst_core_n    (rst_core_n),
    .desc0_valid   (desc0_valid),
    .desc0_data    (desc0_data),
    .desc0_ready   (mutant_desc0_ready),
    .desc1_valid   (desc1_valid),
    .desc1_data    (desc1_data),
    .desc1_ready   (mutant_desc1_ready),
    .sweep_done    (sweep_done),
    .queue_free    (queue_free),
    .push_valid    (mutant_push_valid),
    .push_index    (mutant_push_index),
    .push_seq      (mutant_push_seq),
    .push_resync   (mutant_push_resync),
    .error_drops   (mutant_error_drops)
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

  // ports
  // Every port but the push words agrees. The push words of a bank agree
  // whenever a push to that bank is valid, which is all that the queue
  // comparison with split push words assumes.
  logic ports_equal;
  logic words_equal;

  always_comb begin
    ports_equal = (mutant_desc0_ready == original_desc0_ready)
      && (mutant_desc1_ready == original_desc1_ready)
      && (mutant_push_valid == original_push_valid)
      && (mutant_error_drops == original_error_drops);
    words_equal = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (original_push_valid[bank] != 2'b00) begin
        words_equal = words_equal
          && (mutant_push_index[bank] == original_push_index[bank])
          && (mutant_push_seq[bank] == original_push_seq[bank])
          && (mutant_push_resync[bank] == original_push_resync[bank]);
      end
    end
  end

  // internal state
  logic state_equal;

  always_comb begin
    state_equal = (u_mutant.lane_valid == u_original.lane_valid)
      && (u_mutant.lane_data == u_original.lane_data)
      && (u_mutant.skid_count == u_original.skid_count)
      && (u_mutant.skid_first == u_original.skid_first)
      && (u_mutant.skid_second == u_original.skid_second);
  end

  // ingress rule of the queue comparisons
  // A push to a bank follows an edge at which reset was released and the
  // bank showed four free entries.
  logic [BANKS-1:0] push_allowed = '0;
  logic             rule_holds;

  always_ff @(posedge clk_core_tree) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      push_allowed[bank] <= rst_core_n && (queue_free[bank] >= 5'd4);
    end
  end

  always_comb begin
    rule_holds = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (original_push_valid[bank] != 2'b00) begin
        rule_holds = rule_holds && rst_core_n && push_allowed[bank];
      end
    end
  end

  always_comb begin
    ports_match: assert (ports_equal);
    push_words_match: assert (words_equal);
    state_match: assert (state_equal);
    push_rule: assert (rule_holds);
  end

endmodule
