module sga_range_engine #(
  parameter int BANK = 0,
  parameter int NUM_BANKS = 4,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int INDEX_BITS = 10 - BANK_BITS
) (
  input  logic                  clk_bank,
  input  logic                  rst_bank_n,
  input  logic                  scan_en,
  input  logic                  drain_valid,
  input  logic [INDEX_BITS-1:0] drain_index,
  input  logic [15:0]           drain_seq,
  input  logic [7:0]            drain_count,
  input  logic                  drain_resync,
  output logic                  drain_take,
  input  logic [4:0]            age_limit,
  input  logic [2:0]            fifo_free,
  output logic                  event_valid,
  output logic [9:0]            event_flow,
  output logic [15:0]           event_burst,
  output logic [9:0]            event_run,
  output logic [31:0]           late_count,
  output logic                  sweep_done
);

  localparam int MACROS = 1 << (INDEX_BITS - 8);
  localparam int SLOTS = 4;

  typedef struct packed {
    logic [INDEX_BITS-1:0] index;
    logic [15:0]           seq;
    logic [7:0]            count;
    logic                  resync;
  } range_t;

  typedef struct packed {
    logic [7:0] length;
    logic [7:0] offset;
  } slot_t;

  typedef struct packed {
    logic [4:0]  age;
    logic [9:0]  run;
    logic        valid;
    logic [15:0] head;
  } head_word_t;

  typedef struct packed {
    slot_t [SLOTS-1:0] list;
    head_word_t        head_word;
  } flow_t;

  // a result always belongs to a valid flow, so its valid bit is not kept
  typedef struct packed {
    slot_t [SLOTS-1:0] list;
    logic [4:0]        age;
    logic [9:0]        run;
    logic [15:0]       head;
  } result_t;

  function automatic flow_t from_result(input result_t result);
    flow_t state;
    state.list = result.list;
    state.head_word.age = result.age;
    state.head_word.run = result.run;
    state.head_word.valid = 1'b1;
    state.head_word.head = result.head;
    return state;
  endfunction

  function automatic logic macro_of(input logic [INDEX_BITS-1:0] index);
    return MACROS == 2 ? index[INDEX_BITS-1] : 1'b0;
  endfunction

  range_t     drain_range;
  range_t     pending [SLOTS];
  logic [2:0] head_pointer;
  logic [2:0] issue_pointer;
  logic [2:0] tail_pointer;
  logic [2:0] occupancy;
  logic       take;
  logic       waiting;
  logic       credit;
  logic       issue;
  range_t     issue_range;

  logic       stage1_valid;
  range_t     stage1_range;
  logic       stage2_valid;
  range_t     stage2_range;
  logic [15:0] stage2_end_seq;
  logic       forward_newest;
  logic       forward_older;
  flow_t      read_state;
  logic       result1_valid;
  logic [INDEX_BITS-1:0] result1_index;
  result_t    result1;
  result_t    result2;
  logic [4:0] age_limit_q;
  logic [7:0] sweep_address;

  logic [MACROS-1:0]       read_enable;
  logic [MACROS-1:0]       head_write_enable;
  logic [MACROS-1:0]       list_a_write_enable;
  logic [MACROS-1:0]       list_b_write_enable;
  logic                    list_a_kept;
  logic                    list_b_kept;
  logic [MACROS-1:0][31:0] head_read;
  logic [MACROS-1:0][31:0] list_a_read;
  logic [MACROS-1:0][31:0] list_b_read;
  logic [7:0]              head_write_address;
  logic [31:0]             head_write_data;

  flow_t      current;
  head_word_t flow_head;
  slot_t [SLOTS-1:0] stored;
  flow_t      next_state;
  logic       replay;
  logic       late_add;
  logic [7:0] late_amount;
  logic [7:0] late_step;
  logic [32:0] late_sum;

  // update decode
  logic        starting;
  logic [15:0] distance_read;
  logic [15:0] distance_newest;
  logic [15:0] distance_older;
  logic [15:0] reach_read;
  logic [15:0] reach_newest;
  logic [15:0] reach_older;
  logic [15:0] distance;
  logic [15:0] reach;
  logic        late;
  logic        late_whole;
  logic        jump;
  logic        listed;
  logic        jump_stored;
  logic        jump_inside;
  logic        jump_empty;
  logic        merging;
  logic [7:0]  range_start;
  logic [7:0]  range_end;
  logic [7:0]  range_count;
  logic [5:0]  age_sum;
  logic [4:0]  age_next;

  // compares against the stored ranges
  logic [SLOTS-1:0]      used;
  logic [SLOTS-1:0][7:0] stored_end;
  logic [SLOTS-1:0]      below;
  logic [SLOTS-1:0]      beyond;
  logic [SLOTS-1:0]      touch;
  logic [SLOTS-1:0]      extend_low;
  logic [SLOTS-1:0]      extend_high;
  logic [2:0]            touch_total;
  logic [SLOTS:0]        touch_is;
  logic [7:0]            merged_start;
  logic [7:0]            merged_end;
  slot_t                 merged;

  // placement
  logic [SLOTS:0]                   merged_here;
  logic [SLOTS:0][SLOTS-1:0]        select;
  slot_t [SLOTS:0]                  placed;
  slot_t [SLOTS-1:0]                shifted;
  logic                             first_stored;
  logic [7:0]                       first_end;
  logic [7:0]                       first_offset;
  logic [7:0]                       first_length;
  logic                             advance;
  logic                             overflow;
  logic                             age_out;
  logic                             remove_first;
  logic                             declare;
  logic [15:0]                      advanced_head;
  logic [10:0]                      run_sum;

  // take into the pending ranges
  assign drain_range = '{index: drain_index, seq: drain_seq, count: drain_count, resync: drain_resync};
  assign take = drain_take && drain_valid;
  assign occupancy = tail_pointer - head_pointer;

  always_ff @(posedge clk_bank) begin
    if (take) begin
      pending[tail_pointer[1:0]] <= drain_range;
    end
  end

  // issue from the pending ranges, or straight from the drain register
  assign waiting = issue_pointer != tail_pointer;
  assign issue_range = waiting ? pending[issue_pointer[1:0]] : drain_range;
  assign issue = (waiting || take) && credit;

  // every update in the read and merge stages can still push an event, so a
  // new issue needs one more free entry than they hold
  assign credit = fifo_free > {2'd0, stage1_valid} + {2'd0, stage2_valid};

  // a replay sends the issue pointer back to the replayed range and cancels
  // the two issues behind it, which come again in order
  always_ff @(posedge clk_bank or negedge rst_bank_n) begin
    if (!rst_bank_n) begin
      drain_take <= 1'b0;
      head_pointer <= 3'd0;
      issue_pointer <= 3'd0;
      tail_pointer <= 3'd0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      result1_valid <= 1'b0;
    end else begin
      // the next take must still fit behind the one at this edge
      drain_take <= sweep_done && (occupancy + {2'd0, take} <= 3'd3);
      tail_pointer <= tail_pointer + {2'd0, take};
      result1_valid <= stage2_valid;
      if (replay) begin
        issue_pointer <= head_pointer;
        stage1_valid <= 1'b0;
        stage2_valid <= 1'b0;
      end else begin
        issue_pointer <= issue_pointer + {2'd0, issue};
        head_pointer <= head_pointer + {2'd0, stage2_valid};
        stage1_valid <= issue;
        stage2_valid <= stage1_valid;
      end
    end
  end

  // read and capture
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    assign read_enable[m] = issue && macro_of(issue_range.index) == m;
    assign head_write_enable[m] = !sweep_done || (stage2_valid && macro_of(stage2_range.index) == m);
    assign list_a_write_enable[m] = stage2_valid && macro_of(stage2_range.index) == m && (starting || !list_a_kept);
    assign list_b_write_enable[m] = stage2_valid && macro_of(stage2_range.index) == m && (starting || !list_b_kept);

    sga_sram_256x32 u_head (
      .clk     (clk_bank),
      .scan_en (scan_en),
      .rd_en   (read_enable[m]),
      .rd_addr (issue_range.index[7:0]),
      .rd_data (head_read[m]),
      .wr_en   (head_write_enable[m]),
      .wr_addr (head_write_address),
      .wr_mask (4'hf),
      .wr_data (head_write_data)
    );

    sga_sram_256x32 u_list_a (
      .clk     (clk_bank),
      .scan_en (scan_en),
      .rd_en   (read_enable[m]),
      .rd_addr (issue_range.index[7:0]),
      .rd_data (list_a_read[m]),
      .wr_en   (list_a_write_enable[m]),
      .wr_addr (stage2_range.index[7:0]),
      .wr_mask (4'hf),
      .wr_data (next_state.list[1:0])
    );

    sga_sram_256x32 u_list_b (
      .clk     (clk_bank),
      .scan_en (scan_en),
      .rd_en   (read_enable[m]),
      .rd_addr (issue_range.index[7:0]),
      .rd_data (list_b_read[m]),
      .wr_en   (list_b_write_enable[m]),
      .wr_addr (stage2_range.index[7:0]),
      .wr_mask (4'hf),
      .wr_data (next_state.list[3:2])
    );
  end

  // the macro returns the old word for a read at the edge of a write or the
  // edge before it, so the two latest results of a matching flow win
  always_ff @(posedge clk_bank) begin
    stage1_range <= issue_range;
    stage2_range <= stage1_range;
    stage2_end_seq <= stage1_range.seq + {8'd0, stage1_range.count};
    read_state <= {list_b_read[macro_of(stage1_range.index)],
                   list_a_read[macro_of(stage1_range.index)],
                   head_read[macro_of(stage1_range.index)]};
    forward_newest <= stage2_valid && stage2_range.index == stage1_range.index;
    forward_older <= result1_valid && result1_index == stage1_range.index;
    result1_index <= stage2_range.index;
    result1.list <= next_state.list;
    result1.age <= next_state.head_word.age;
    result1.run <= next_state.head_word.run;
    result1.head <= next_state.head_word.head;
    result2 <= result1;
    age_limit_q <= age_limit;
  end

  always_comb begin
    if (forward_newest) begin
      current = from_result(result1);
    end else if (forward_older) begin
      current = from_result(result2);
    end else begin
      current = read_state;
    end
  end

  // offsets from each source, ahead of the forwarding choice
  assign distance_read = stage2_range.seq - read_state.head_word.head;
  assign distance_newest = stage2_range.seq - result1.head;
  assign distance_older = stage2_range.seq - result2.head;
  assign reach_read = stage2_end_seq - read_state.head_word.head;
  assign reach_newest = stage2_end_seq - result1.head;
  assign reach_older = stage2_end_seq - result2.head;

  always_comb begin
    if (forward_newest) begin
      distance = distance_newest;
      reach = reach_newest;
    end else if (forward_older) begin
      distance = distance_older;
      reach = reach_older;
    end else begin
      distance = distance_read;
      reach = reach_read;
    end
  end

  assign flow_head = current.head_word;
  assign stored = current.list;

  // start, late and window decode
  assign starting = !flow_head.valid || stage2_range.resync;

  // a late range lies wholly behind the head unless its end offset is 1 to 254
  assign late = &distance[15:8];
  assign late_whole = late && (reach[15:8] != 8'd0 || reach[7:0] == 8'd0);
  assign jump = !late && reach[15:8] != 8'd0;
  assign listed = stored[0].length != 8'd0;
  assign jump_stored = jump && listed;
  assign jump_empty = jump && !listed;

  // a coalesced range can start inside the oldest gap and still jump, and
  // then only the part of that gap below it is declared
  assign jump_inside = jump_stored && distance[15:8] == 8'd0 && distance[7:0] < stored[0].offset;
  assign merging = !late_whole && !jump;

  // trimmed late range
  assign range_start = late ? 8'd0 : distance[7:0];
  assign range_end = reach[7:0];
  assign range_count = late ? reach[7:0] : stage2_range.count;
  assign age_sum = {1'b0, flow_head.age} + {1'b0, range_count[4:0]};
  assign age_next = (age_sum[5] || |range_count[7:5]) ? 5'd31 : age_sum[4:0];

  // parallel compares
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      used[i] = stored[i].length != 8'd0;
      stored_end[i] = stored[i].offset + stored[i].length;
      below[i] = used[i] && stored_end[i] < range_start;
      beyond[i] = used[i] && stored[i].offset > range_end;
      touch[i] = used[i] && !below[i] && !beyond[i];
      extend_low[i] = touch[i] && stored[i].offset < range_start;
      extend_high[i] = touch[i] && stored_end[i] > range_end;
    end
  end

  always_comb begin
    touch_total = {2'd0, touch[0]} + {2'd0, touch[1]} + {2'd0, touch[2]} + {2'd0, touch[3]};
    for (int c = 0; c <= SLOTS; c++) begin
      touch_is[c] = touch_total == 3'(c);
    end
  end

  // at most one touched range reaches below the new range and one above it
  always_comb begin
    merged_start = range_start;
    merged_end = range_end;
    for (int i = 0; i < SLOTS; i++) begin
      if (extend_low[i]) begin
        merged_start = stored[i].offset;
      end
      if (extend_high[i]) begin
        merged_end = stored_end[i];
      end
    end
    merged.offset = merged_start;
    merged.length = merged_end - merged_start;
  end

  // one-hot placement: a range below the new one keeps its slot, a range
  // beyond it moves by one less than the number of touched ranges
  always_comb begin
    for (int k = 0; k <= SLOTS; k++) begin
      if (k == 0) begin
        merged_here[k] = !below[0];
      end else if (k == SLOTS) begin
        merged_here[k] = below[SLOTS-1];
      end else begin
        merged_here[k] = below[k-1] && !below[k];
      end
      for (int j = 0; j < SLOTS; j++) begin
        if (jump_inside) begin
          select[k][j] = j + 1 == k;
        end else if (jump_stored) begin
          select[k][j] = j == k;
        end else if (j + 1 >= k) begin
          select[k][j] = (below[j] && j == k) || (beyond[j] && touch_is[j+1-k]);
        end else begin
          select[k][j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k <= SLOTS; k++) begin
      placed[k] = (merged_here[k] && !jump_stored) ? merged : '0;
      for (int j = 0; j < SLOTS; j++) begin
        if (select[k][j]) begin
          placed[k] = placed[k] | stored[j];
        end
      end
    end
  end

  // first range, declared or passed by the head
  assign first_stored = jump_stored || below[0];
  // a jump inside the oldest gap keeps every stored range, one slot up in
  // placed, so the shift below lowers their offsets by the declared length
  // and leaves their slots
  always_comb begin
    if (jump_inside) begin
      first_end = distance[7:0];
      first_offset = distance[7:0];
      first_length = 8'd0;
    end else if (first_stored) begin
      first_end = stored_end[0];
      first_offset = stored[0].offset;
      first_length = stored[0].length;
    end else begin
      first_end = merged_end;
      first_offset = merged_start;
      first_length = merged.length;
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      shifted[k].length = placed[k+1].length;
      if (placed[k+1].length != 8'd0) begin
        shifted[k].offset = placed[k+1].offset - first_end;
      end else begin
        shifted[k].offset = 8'd0;
      end
    end
  end

  assign advance = range_start == 8'd0;
  assign overflow = !advance && &used && !(|touch);
  assign age_out = !advance && !overflow && age_next > age_limit_q;
  assign remove_first = jump_stored || (merging && (advance || overflow || age_out));
  assign declare = jump || (merging && (overflow || age_out));
  assign advanced_head = flow_head.head + {8'd0, first_end};
  assign run_sum = {1'b0, flow_head.run} + {3'd0, first_end};

  // next flow state
  always_comb begin
    next_state = current;
    next_state.head_word.valid = 1'b1;
    if (starting || jump_empty) begin
      next_state.head_word.head = stage2_end_seq;
      next_state.head_word.run = {2'd0, stage2_range.count};
      next_state.head_word.age = 5'd0;
      next_state.list = '0;
    end else if (remove_first) begin
      next_state.head_word.head = advanced_head;
      next_state.head_word.age = 5'd0;
      next_state.list = shifted;
      if (merging && advance) begin
        next_state.head_word.run = run_sum[10] ? 10'd1023 : run_sum[9:0];
      end else begin
        next_state.head_word.run = {2'd0, first_length};
      end
    end else if (merging) begin
      next_state.head_word.age = age_next;
      next_state.list = placed[SLOTS-1:0];
    end
  end

  assign replay = stage2_valid && !starting && jump_stored;

  // list words that are zero before and after an update are not written
  // again. Lists are packed from slot 0, so with no stored range word A stays
  // zero when the range starts at the head or is not merged, and word B fills
  // only from two stored ranges on. A starting flow always writes both,
  // because its words are left from before.
  assign list_a_kept = !listed && (advance || late_whole || jump);
  assign list_b_kept = !used[1];

  // burst event
  assign event_valid = stage2_valid && !starting && declare;
  assign event_flow = {stage2_range.index, BANK_BITS'(BANK)};
  assign event_burst = jump_empty ? distance : {8'd0, first_offset};
  assign event_run = flow_head.run;

  // the late count adds one cycle after the merge, to keep the wide sum off
  // the merge path
  assign late_add = stage2_valid && !starting && late;
  assign late_amount = late_whole ? stage2_range.count : 8'd0 - distance[7:0];
  assign late_sum = {1'b0, late_count} + {25'd0, late_step};

  always_ff @(posedge clk_bank or negedge rst_bank_n) begin
    if (!rst_bank_n) begin
      late_step <= 8'd0;
      late_count <= 32'd0;
    end else begin
      late_step <= late_add ? late_amount : 8'd0;
      late_count <= late_sum[32] ? 32'hffffffff : late_sum[31:0];
    end
  end

  // head sweep after reset, both macros of a memory at once
  always_ff @(posedge clk_bank or negedge rst_bank_n) begin
    if (!rst_bank_n) begin
      sweep_address <= 8'd0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_address <= sweep_address + 8'd1;
      sweep_done <= &sweep_address;
    end
  end

  assign head_write_address = sweep_done ? stage2_range.index[7:0] : sweep_address;
  assign head_write_data = sweep_done ? next_state.head_word : 32'd0;

endmodule
