module sga_tb;

  // ports
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic [1:0]  lane_valid = 2'b00;
  logic [63:0] lane_data [2] = '{64'd0, 64'd0};
  wire  [1:0]  lane_ready;
  logic        hsel = 1'b0;
  logic [13:0] haddr = 14'd0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  wire         hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

  // settings
  string test_name = "workload";
  string test_names [$];
  int    name_start;
  string case_dir = "tests/cases/";
  real   period_ns = 10.0;
  int    hclk_ps = 25000;
  int    hclk_phase_ps = 3300;
  int    seed = 1;
  real   watchdog_us = 4000.0;
  int    num_banks = 4;

  // Synchronous inputs change this long after their clock edge, within the input delay range
  // of every port. In a netlist the core registers clock 0.1 ns after the clk_core pin, so an
  // input written at the edge would be taken one cycle early.
  localparam real INPUT_DELAY_NS = 1.0;
  localparam real AHB_INPUT_DELAY_NS = 11.0;

  localparam int CONFIG_ADDRESS = 'h3000;
  localparam int STATUS_ADDRESS = 'h3004;
  localparam int REVISION = 2;
  localparam int ERROR_DROPS_ADDRESS = 'h3008;
  localparam int LATE_COUNT_ADDRESS = 'h3010;
  localparam int BURST_HIST_ADDRESS = 'h2000;
  localparam int RUN_HIST_ADDRESS = 'h2080;
  localparam int BURST_HIST_CLEAR_ADDRESS = 'h2100;
  localparam int RUN_HIST_CLEAR_ADDRESS = 'h2180;
  localparam int FLOW_CLEAR_ADDRESS = 'h1000;

  // reset lengths and sweeps, in cycles of the clock that sets them
  localparam int RST_N_MIN_CYCLES = 4;
  localparam int HRESETN_MIN_CYCLES = 10;
  localparam int STAT_CORE_CYCLES = 4;
  localparam int COUNTER_SWEEP_CYCLES = 512;

  // The slave answers OKAY from the address phase taken at the third hclk edge after the counter
  // sweep ends, because the available level passes two synchronizer flops first. An ERROR takes
  // two cycles, so the last read answered ERROR ends two edges after the second.
  localparam int AVAILABLE_EDGE = 3;
  localparam int ERROR_CYCLES = 2;

  // status polls stop this many hclk cycles before the sweep can end, the reads and clears sooner
  localparam int POLL_STOP_CYCLES = 12;
  localparam int CLEAR_STOP_CYCLES = 40;

  // The earliest core edge after rst_n rises at which ready can load high. The divider's
  // synchronizer takes two core edges, the statistics clock rises first at the next one, its
  // own synchronizer releases at its second edge, the sweep takes 512 statistics cycles, and
  // ready is a core register. With the dividers bypassed the synchronizers pass rst_n.
  localparam int READY_EARLIEST_EDGE = 2 + 1 + 4 + 4 * 512 + 1;
  localparam int BYPASS_READY_EARLIEST_EDGE = 512 + 1;
  localparam int RESYNC = 1;
  localparam int ERROR_FLAG = 2;

  // failures
  int fail_count = 0;
  int fail_kinds [string];

  // random numbers, independent of the simulator's own generator
  int unsigned random_state = 32'h2545f491;

  // reference model
  bit          flow_valid [1024];
  bit   [15:0] flow_head [1024];
  int          flow_run [1024];
  int          flow_age [1024];
  int          flow_ranges [1024];
  int          range_offset [1024][5];
  int          range_length [1024][5];
  bit          flow_touched [1024];
  longint      total_lost [1024];
  longint      total_bursts [1024];
  longint      cleared_lost [1024];
  longint      cleared_bursts [1024];
  longint      total_burst_hist [32];
  longint      total_run_hist [32];
  longint      cleared_burst_hist [32];
  longint      cleared_run_hist [32];
  longint      late_by_flow_bits [4];
  longint      model_error_drops;
  longint      model_events;
  int          model_age_limit = 16;
  bit          model_saturated;

  // descriptor lanes
  // descriptors of one group must be folded into one range by the queue
  typedef struct {
    int          gap;
    logic [63:0] data;
    int          group_size;
  } lane_item_t;

  logic [63:0] group_members [$];

  lane_item_t  lane_queue [2][$];
  lane_item_t  lane_current [2];
  bit          lane_busy [2];
  int          lane_wait [2];
  longint      lane_accepted [2];
  longint      core_cycles = 0;
  bit          ready_checks = 0;
  real         core_release_ns = -1.0e9;
  longint      core_release_cycle = 0;
  real         ready_rise_ns = 0.0;
  longint      ready_rise_edge = 0;
  bit          ready_seen = 1;
  bit          measure = 0;
  longint      offered_cycles = 0;
  longint      offered_accepted = 0;
  real         offered_first_ns = -1.0;
  real         offered_last_ns = 0.0;
  longint      ready_low_cycles = 0;
  longint      same_flow_pairs = 0;
  bit          lanes_random = 0;

  // AHB-Lite master, with a second slave on the bus
  typedef struct {
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [2:0]  size;
    bit [13:0] address;
    bit [31:0] wdata;
    int        other_wait;
    bit        cancel_on_error;
  } transfer_t;

  typedef struct {
    bit        error;
    bit [31:0] rdata;
    bit        cancelled;
    bit        aborted;
    int        stalls;
    real       address_ns;
  } response_t;

  bit   other_phase = 0;
  logic other_ready = 1'b1;

  // next values of the design's inputs, applied by one module process
  logic        next_rst_n = 1'b1;
  logic        next_hresetn = 1'b1;
  logic        next_hsel = 1'b0;
  logic [13:0] next_haddr = 14'd0;
  logic [1:0]  next_htrans = 2'b00;
  logic        next_hwrite = 1'b0;
  logic [2:0]  next_hsize = 3'd2;
  logic [31:0] next_hwdata = 32'd0;
  bit          next_other_phase = 0;
  logic        next_other_ready = 1'b1;
  logic        next_test_mode = 1'b0;
  event        inputs_changed;
  logic [1:0]  next_lane_valid = 2'b00;
  logic [63:0] next_lane_data [2] = '{64'd0, 64'd0};

  // sweep bounds, shorter with the dividers bypassed, set from the periods in use
  real sweep_ns;
  real available_limit_ns;
  int  ready_earliest_edge = READY_EARLIEST_EDGE;

  // earliest end of the counter sweep after the last release of rst_n, and the hclk edges after it
  bit  sweep_pending = 0;
  real sweep_end_ns = 1.0e18;
  int  sweep_hclk_edges = AVAILABLE_EDGE;
  real available_edge_ns = 1.0e18;

  // one process runs every transfer list, which keeps the compiled callers small
  transfer_t server_list [$];
  response_t server_result [$];
  bit        server_aligned = 0;
  int        server_gap = 0;
  bit        server_busy = 0;

  // AHB-Lite response monitor
  bit ahb_checks = 0;
  bit monitor_phase = 0;
  bit monitor_idle_phase = 0;
  bit monitor_error_first = 0;
  longint error_responses = 0;

  // case files
  typedef struct {
    int        address;
    bit [31:0] value;
    bit        error;
  } observed_t;

  observed_t case_reads [$];
  int        case_expects = 0;
  int        model_notes = 0;

  // in-order traffic in which every gap is declared in the same way with or without coalescing:
  // a new gap opens only after more than the age limit of numbers followed the last one
  int gen_next [1024];
  int gen_since_gap [1024];
  bit gen_started [1024];

  // fillers: distinct flows that never lose a number, used to back up a queue
  int filler_next = 0;

  // queue test plans
  int plan [1024][$];
  int plan_head [1024];

  // tests
  string directed_cases [$] = '{"directed_age_limits", "directed_age_out", "directed_error_drops", "directed_histogram",
                                "directed_jump_ranges", "directed_jump_run", "directed_jump_two_gaps",
                                "directed_late_duplicate", "directed_long_outage", "directed_overflow",
                                "directed_read_clear", "directed_resync_fold", "directed_resync_mid",
                                "directed_saturate_bursts", "directed_saturate_lost", "directed_saturation_flag"};
  string random_cases [$] = '{"random_1", "random_2", "random_3"};

  // background traffic kept going by a thread while a test works the host side
  bit background_on = 0;
  int background_flows [$];

  class bench;

    static function real now_ns();
      return $realtime / 1ns;
    endfunction

    static function real hclk_ns();
      return hclk_ps / 1000.0;
    endfunction

    static function real core_ns(input real cycles);
      return cycles * period_ns;
    endfunction

    // The available level may be seen from the third hclk edge after the sweep's end. The limit
    // adds the last read answered ERROR before it to the latest such edge.
    static function void set_bounds(input bit bypass);
      ready_earliest_edge = bypass ? BYPASS_READY_EARLIEST_EDGE : READY_EARLIEST_EDGE;
      sweep_ns = core_ns((bypass ? 1 : STAT_CORE_CYCLES) * COUNTER_SWEEP_CYCLES);
      available_limit_ns = core_ns(ready_earliest_edge) + (AVAILABLE_EDGE - 1 + ERROR_CYCLES) * hclk_ns() + INPUT_DELAY_NS;
    endfunction

    // hclk cycles left before the counter sweep can end, none once it can have ended
    static function real sweep_cycles_left();
      if (!sweep_pending)
        return 0.0;
      return core_ns(ready_earliest_edge - 1 - (core_cycles - core_release_cycle)) / hclk_ns();
    endfunction

    // prints the first three failures of each kind, a kind being the message without its numbers
    static function void fail(input string message);
      string kind;
      fail_count++;
      kind = "";
      for (int index = 0; index < message.len(); index++)
        if (message.getc(index) == "0" && index + 1 < message.len() && message.getc(index + 1) == "x")
          while (index + 1 < message.len() && message.substr(index + 1, index + 1) inside {"x", "0", "1", "2", "3", "4", "5", "6",
                                                                                          "7", "8", "9", "a", "b", "c", "d", "e", "f"})
            index++;
        else if (message.getc(index) < "0" || message.getc(index) > "9")
          kind = {kind, message.substr(index, index)};
      if (!fail_kinds.exists(kind))
        fail_kinds[kind] = 0;
      fail_kinds[kind]++;
      if (fail_kinds[kind] <= 3)
        $display("BENCH FAIL %s (at %0.1f ns)", message, now_ns());
    endfunction

    static task finish_run();
      if (ready_rise_ns > 0.0)
        $display("FIGURE ready_after_reset_ns %0.0f", ready_rise_ns);
      foreach (fail_kinds[kind])
        if (fail_kinds[kind] > 3)
          $display("BENCH FAIL %0d more like: %s", fail_kinds[kind] - 3, kind);
      $display("FIGURE cycles %0d", core_cycles);
      if (fail_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d checks failed in test %s", fail_count, test_name);
      $finish;
    endtask

    static task fatal(input string message);
      fail(message);
      finish_run();
    endtask

    static function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function int random_below(input int limit);
      return int'(random32() % limit);
    endfunction

    static function void model_reset();
      for (int flow = 0; flow < 1024; flow++) begin
        flow_valid[flow] = 0;
        flow_ranges[flow] = 0;
        flow_touched[flow] = 0;
        total_lost[flow] = 0;
        total_bursts[flow] = 0;
        cleared_lost[flow] = 0;
        cleared_bursts[flow] = 0;
      end
      for (int bin = 0; bin < 32; bin++) begin
        total_burst_hist[bin] = 0;
        total_run_hist[bin] = 0;
        cleared_burst_hist[bin] = 0;
        cleared_run_hist[bin] = 0;
      end
      for (int bank = 0; bank < 4; bank++)
        late_by_flow_bits[bank] = 0;
      model_error_drops = 0;
      model_events = 0;
      model_saturated = 0;
      group_members = {};
      model_age_limit = 16;
    endfunction

    static function int histogram_bin(input int value);
      int lead;
      if (value < 16)
        return value;
      if (value >= 224)
        return 31;
      lead = 7;
      while (((value >> lead) & 1) == 0)
        lead--;
      return 16 + 4 * (lead - 4) + ((value >> (lead - 2)) & 3);
    endfunction

    static function int saturate(input int value, input int limit);
      return (value > limit) ? limit : value;
    endfunction

    static function void model_event(input int flow, input int length, input int run);
      int burst_bin;
      int run_bin;
      if (saturate_long(total_lost[flow] - cleared_lost[flow], 1048575) + length > 1048575
          || saturate_long(total_bursts[flow] - cleared_bursts[flow], 4095) == 4095)
        model_saturated = 1;
      total_lost[flow] += length;
      total_bursts[flow] += 1;
      burst_bin = histogram_bin(length);
      run_bin = histogram_bin(run);
      total_burst_hist[burst_bin] += 1;
      total_run_hist[run_bin] += 1;
      model_events++;
    endfunction

    static function void declare_oldest(input int flow);
      int first_end;
      first_end = range_offset[flow][0] + range_length[flow][0];
      model_event(flow, range_offset[flow][0], flow_run[flow]);
      flow_head[flow] += 16'(first_end);
      flow_run[flow] = range_length[flow][0];
      for (int slot = 0; slot < flow_ranges[flow] - 1; slot++) begin
        range_offset[flow][slot] = range_offset[flow][slot + 1] - first_end;
        range_length[flow][slot] = range_length[flow][slot + 1];
      end
      flow_ranges[flow]--;
      flow_age[flow] = 0;
    endfunction

    static function void declare_below(input int flow, input int length);
      model_event(flow, length, flow_run[flow]);
      flow_head[flow] += 16'(length);
      flow_run[flow] = 0;
      for (int slot = 0; slot < flow_ranges[flow]; slot++)
        range_offset[flow][slot] -= length;
      flow_age[flow] = 0;
    endfunction

    static function void model_update(input int flow, input int start, input int count, input bit resync);
      bit [15:0] start_seq;
      int offset;
      int behind;
      int low;
      int high;
      int kept;
      int head_end;
      bit placed;
      int merged_offset [5];
      int merged_length [5];

      start_seq = 16'(start);
      forever begin
        // start
        if (!flow_valid[flow] || resync) begin
          flow_valid[flow] = 1;
          flow_head[flow] = start_seq + 16'(count);
          flow_run[flow] = saturate(count, 1023);
          flow_age[flow] = 0;
          flow_ranges[flow] = 0;
          return;
        end

        // late
        offset = int'(16'(start_seq - flow_head[flow]));
        if (offset >= 65280) begin
          behind = int'(16'(flow_head[flow] - start_seq));
          if (count <= behind) begin
            late_by_flow_bits[flow & 3] += count;
            return;
          end
          late_by_flow_bits[flow & 3] += behind;
          start_seq = flow_head[flow];
          count -= behind;
          offset = 0;
        end

        // window jump, replayed until the range fits
        if (offset + count > 255) begin
          if (flow_ranges[flow] > 0 && offset < range_offset[flow][0]) begin
            declare_below(flow, offset);
            continue;
          end
          if (flow_ranges[flow] > 0) begin
            declare_oldest(flow);
            continue;
          end
          model_event(flow, offset, flow_run[flow]);
          flow_head[flow] = start_seq + 16'(count);
          flow_run[flow] = saturate(count, 1023);
          flow_age[flow] = 0;
          return;
        end

        // merge
        low = offset;
        high = offset + count;
        kept = 0;
        placed = 0;
        for (int slot = 0; slot < flow_ranges[flow]; slot++) begin
          if (range_offset[flow][slot] + range_length[flow][slot] < low) begin
            merged_offset[kept] = range_offset[flow][slot];
            merged_length[kept] = range_length[flow][slot];
            kept++;
          end else if (range_offset[flow][slot] > high) begin
            if (!placed) begin
              merged_offset[kept] = low;
              merged_length[kept] = high - low;
              kept++;
              placed = 1;
            end
            merged_offset[kept] = range_offset[flow][slot];
            merged_length[kept] = range_length[flow][slot];
            kept++;
          end else begin
            if (range_offset[flow][slot] < low)
              low = range_offset[flow][slot];
            if (range_offset[flow][slot] + range_length[flow][slot] > high)
              high = range_offset[flow][slot] + range_length[flow][slot];
          end
        end
        if (!placed) begin
          merged_offset[kept] = low;
          merged_length[kept] = high - low;
          kept++;
        end
        for (int slot = 0; slot < kept; slot++) begin
          range_offset[flow][slot] = merged_offset[slot];
          range_length[flow][slot] = merged_length[slot];
        end
        flow_ranges[flow] = kept;
        flow_age[flow] = saturate(flow_age[flow] + count, 31);

        // head advance
        if (range_offset[flow][0] == 0) begin
          head_end = range_length[flow][0];
          flow_head[flow] += 16'(head_end);
          flow_run[flow] = saturate(flow_run[flow] + head_end, 1023);
          for (int slot = 0; slot < flow_ranges[flow] - 1; slot++) begin
            range_offset[flow][slot] = range_offset[flow][slot + 1] - head_end;
            range_length[flow][slot] = range_length[flow][slot + 1];
          end
          flow_ranges[flow]--;
          flow_age[flow] = 0;
        end

        // overflow, then age-out
        if (flow_ranges[flow] == 5)
          declare_oldest(flow);
        else if (flow_age[flow] > model_age_limit && flow_ranges[flow] > 0)
          declare_oldest(flow);
        return;
      end
    endfunction

    static function void model_descriptor(input logic [63:0] data);
      int flow;
      flow = int'(data[9:0]);
      if (data[27]) begin
        model_error_drops++;
        return;
      end
      flow_touched[flow] = 1;
      model_update(flow, int'(data[25:10]), 1, data[26]);
    endfunction

    // the members of a group go to the reference as one range once the last is accepted
    static function void model_group_member(input logic [63:0] data, input int group_size);
      int flow;
      int low;
      int offset;
      group_members.push_back(data);
      if (group_members.size() < group_size)
        return;
      flow = int'(group_members[0][9:0]);
      low = 0;
      foreach (group_members[index]) begin
        offset = int'(16'(group_members[index][25:10] - group_members[0][25:10]));
        if (offset >= 32768)
          offset -= 65536;
        if (offset < low)
          low = offset;
      end
      flow_touched[flow] = 1;
      model_update(flow, int'(16'(int'(group_members[0][25:10]) + low)), group_size, 0);
      group_members = {};
    endfunction

    static function longint saturate_long(input longint value, input longint limit);
      return (value > limit) ? limit : value;
    endfunction

    static function bit [31:0] flow_word(input int flow);
      bit [31:0] word;
      word[19:0] = 20'(saturate_long(total_lost[flow] - cleared_lost[flow], 1048575));
      word[31:20] = 12'(saturate_long(total_bursts[flow] - cleared_bursts[flow], 4095));
      return word;
    endfunction

    static function longint late_count(input int bank);
      if (num_banks == 2)
        return late_by_flow_bits[bank] + late_by_flow_bits[bank + 2];
      return late_by_flow_bits[bank];
    endfunction

    static function bit [31:0] model_value(input int address);
      int index;
      index = (address >> 2) & 31;
      if (address < 'h2000)
        return flow_word((address >> 2) & 1023);
      if (address < 'h2200) begin
        if (address & 'h80)
          return 32'(saturate_long(total_run_hist[index] - cleared_run_hist[index], 32'hffffffff));
        return 32'(saturate_long(total_burst_hist[index] - cleared_burst_hist[index], 32'hffffffff));
      end
      if (address == CONFIG_ADDRESS)
        return 32'(model_age_limit);
      if (address == STATUS_ADDRESS)
        return 32'h2000 | 32'(num_banks << 4) | (32'(model_saturated) << 1) | 32'd1;
      if (address == ERROR_DROPS_ADDRESS)
        return 32'(saturate_long(model_error_drops, 32'hffffffff));
      if (address >= LATE_COUNT_ADDRESS && address < LATE_COUNT_ADDRESS + 4 * num_banks)
        return 32'(saturate_long(late_count((address - LATE_COUNT_ADDRESS) >> 2), 32'hffffffff));
      return 32'd0;
    endfunction

    // account for what a read and clear returned
    static function void note_clear(input int address, input bit [31:0] returned);
      int index;
      index = (address >> 2) & 31;
      if (address >= FLOW_CLEAR_ADDRESS && address < 'h2000) begin
        // a saturated field has lost what went past its limit, so everything counted so far is gone
        if (returned[19:0] == 20'hfffff)
          cleared_lost[(address >> 2) & 1023] = total_lost[(address >> 2) & 1023];
        else
          cleared_lost[(address >> 2) & 1023] += returned[19:0];
        if (returned[31:20] == 12'hfff)
          cleared_bursts[(address >> 2) & 1023] = total_bursts[(address >> 2) & 1023];
        else
          cleared_bursts[(address >> 2) & 1023] += returned[31:20];
      end else if (address >= BURST_HIST_CLEAR_ADDRESS && address < RUN_HIST_CLEAR_ADDRESS) begin
        cleared_burst_hist[index] += returned;
      end else if (address >= RUN_HIST_CLEAR_ADDRESS && address < 'h2200) begin
        cleared_run_hist[index] += returned;
      end else if (address == STATUS_ADDRESS) begin
        model_saturated = 0;
      end
    endfunction

    static function bit is_clear_address(input int address);
      return (address >= FLOW_CLEAR_ADDRESS && address < 'h2000) || (address >= BURST_HIST_CLEAR_ADDRESS && address < 'h2200)
             || address == STATUS_ADDRESS;
    endfunction

    static function bit expect_error(input int address, input int size, input bit write);
      bit mapped;
      if (size != 2 || (address & 3) != 0)
        return 1;
      mapped = address < 'h2200 || address == CONFIG_ADDRESS || address == STATUS_ADDRESS || address == ERROR_DROPS_ADDRESS
               || (address >= LATE_COUNT_ADDRESS && address < LATE_COUNT_ADDRESS + 4 * num_banks);
      if (!mapped)
        return 1;
      return write && address != CONFIG_ADDRESS;
    endfunction

    static function logic [63:0] make_descriptor(input int flow, input int seq, input int flags);
      logic [63:0] data;
      data[9:0] = 10'(flow);
      data[25:10] = 16'(seq);
      data[31:26] = 6'(flags);
      data[63:32] = random32();
      return data;
    endfunction

    static function void send(input int lane, input int gap, input int flow, input int seq, input int flags = 0);
      lane_item_t item;
      item.gap = gap;
      item.data = make_descriptor(flow, seq, flags | (random_below(16) << 2));
      item.group_size = 0;
      lane_queue[lane].push_back(item);
    endfunction

    static function void send_data(input int lane, input int gap, input logic [63:0] data, input int group_size = 0);
      lane_item_t item;
      item.gap = gap;
      item.data = data;
      item.group_size = group_size;
      lane_queue[lane].push_back(item);
    endfunction

    static function bit lanes_idle();
      return lane_queue[0].size() == 0 && lane_queue[1].size() == 0 && !lane_busy[0] && !lane_busy[1];
    endfunction

    static task wait_lanes(input real limit_us = 400.0);
      real start_ns;
      start_ns = now_ns();
      while (!lanes_idle()) begin
        @(posedge clk_core);
        if (now_ns() - start_ns > limit_us * 1000.0)
          fatal($sformatf("descriptors still pending after %0.1f us (ready %b)", limit_us, lane_ready));
      end
    endtask

    static task drain(input real settle_us = 10.0);
      wait_lanes();
      #(settle_us * 1us);
    endtask

    static function transfer_t read_transfer(input int address, input int size = 2);
      transfer_t transfer;
      transfer.select = 1;
      transfer.trans = 2'b10;
      transfer.write = 0;
      transfer.size = 3'(size);
      transfer.address = 14'(address);
      transfer.wdata = 0;
      transfer.other_wait = 0;
      transfer.cancel_on_error = 0;
      return transfer;
    endfunction

    static function transfer_t write_transfer(input int address, input bit [31:0] data, input int size = 2);
      transfer_t transfer;
      transfer = read_transfer(address, size);
      transfer.write = 1;
      transfer.wdata = data;
      return transfer;
    endfunction

    static function transfer_t other_transfer(input int wait_states);
      transfer_t transfer;
      transfer = read_transfer(random_below(4096) * 4);
      transfer.select = 0;
      transfer.other_wait = wait_states;
      return transfer;
    endfunction

    // callers first wait for the input delay after an hclk edge
    static function void drive_address(input transfer_t transfer);
      next_hsel = transfer.select;
      next_haddr = transfer.address;
      next_htrans = transfer.trans;
      next_hwrite = transfer.write;
      next_hsize = transfer.size;
      -> inputs_changed;
    endfunction

    static function void drive_idle();
      next_hsel = 1'b0;
      next_htrans = 2'b00;
      next_haddr = 14'(random32());
      next_hwrite = 1'(random32());
      next_hsize = 3'(random32());
      -> inputs_changed;
    endfunction

    static function void drive_random_bus();
      next_hsel = 1'(random32());
      next_haddr = 14'(random32());
      next_htrans = 2'(random32());
      next_hwrite = 1'(random32());
      next_hsize = 3'(random32());
      next_hwdata = random32();
      -> inputs_changed;
    endfunction

    static function void drive_wdata(input bit [31:0] value);
      next_hwdata = value;
      -> inputs_changed;
    endfunction

    // starts after the next hclk edge unless aligned; with a gap the bus idles between transfers
    static task ahb_run(input transfer_t list [$], output response_t result [$], input bit aligned = 0, input int gap = 0);
      wait (!server_busy);
      server_list = list;
      server_aligned = aligned;
      server_gap = gap;
      server_busy = 1;
      wait (!server_busy);
      result = server_result;
    endtask

    // shared flags are set through calls, because the simulator's optimizer can drop a store
    // to a module variable that one method makes twice around a loop that waits

    static function void set_other(input bit phase, input bit ready);
      next_other_phase = phase;
      next_other_ready = ready;
      -> inputs_changed;
    endfunction

    static function void set_measure(input bit value);
      measure = value;
    endfunction

    static function void set_lanes_random(input bit value);
      lanes_random = value;
    endfunction

    static function void set_test_mode(input bit value);
      next_test_mode = value;
      -> inputs_changed;
      set_bounds(value);
    endfunction

    static function void set_age_limit(input int value);
      model_age_limit = value;
    endfunction

    static task ahb_engine(input transfer_t list [$], output response_t result [$], input bit aligned, input int gap);
      int address_index;
      int data_index;
      int wait_left;
      int idle_left;
      int stall;
      bit presented;
      response_t empty;
      bit sampled_ready;
      bit sampled_resp;
      bit [31:0] sampled_data;
      bit sampled_reset;
      real edge_ns;

      empty = '{default: 0};
      result = {};
      foreach (list[index])
        result.push_back(empty);
      if (list.size() == 0)
        return;
      if (!aligned) begin
        @(posedge hclk);
        #(INPUT_DELAY_NS * 1ns);
      end
      drive_address(list[0]);
      presented = 1;
      address_index = 0;
      data_index = -1;
      wait_left = 0;
      idle_left = gap;
      stall = 0;
      forever begin
        @(posedge hclk);
        edge_ns = now_ns();
        sampled_ready = hready;
        sampled_resp = hresp;
        sampled_data = hrdata;
        sampled_reset = !hresetn;
        #(INPUT_DELAY_NS * 1ns);
        if (sampled_reset || !hresetn) begin
          for (int index = (data_index < 0) ? address_index : data_index; index < list.size(); index++)
            result[index].aborted = 1;
          set_other(0, 1'b1);
          drive_idle();
          return;
        end
        if (sampled_ready) begin
          if (data_index >= 0) begin
            result[data_index].error = list[data_index].select ? sampled_resp : 1'b0;
            result[data_index].rdata = list[data_index].select ? sampled_data : 32'd0;
            result[data_index].stalls = stall;
          end
          data_index = presented ? address_index : -1;
          if (presented) begin
            result[address_index].address_ns = edge_ns;
            address_index++;
          end
          presented = 0;
          if (data_index >= 0) begin
            set_other(!list[data_index].select, list[data_index].other_wait == 0);
            wait_left = list[data_index].other_wait;
            drive_wdata(list[data_index].write ? list[data_index].wdata : random32());
          end else begin
            set_other(0, 1'b1);
          end
          stall = 0;
          if (data_index < 0 && address_index >= list.size()) begin
            drive_idle();
            return;
          end

          // the next address goes out at once, or after the given idle cycles
          if (address_index < list.size() && (gap == 0 || (data_index < 0 && idle_left == 0))) begin
            drive_address(list[address_index]);
            presented = 1;
            idle_left = gap;
          end else begin
            drive_idle();
            if (data_index < 0 && idle_left > 0)
              idle_left--;
          end
        end else begin
          stall++;
          if (stall > 400) begin
            fail($sformatf("hready low for 400 hclk cycles at transfer %0d of %0d", data_index, list.size()));
            for (int index = (data_index < 0) ? address_index : data_index; index < list.size(); index++)
              result[index].aborted = 1;
            drive_idle();
            return;
          end
          if (other_phase) begin
            wait_left--;
            if (wait_left <= 0)
              set_other(1, 1'b1);
          end else if (sampled_resp && presented && list[address_index].cancel_on_error && !result[address_index].cancelled) begin
            result[address_index].cancelled = 1;
            list[address_index].trans = 2'b00;
            drive_address(list[address_index]);
          end
        end
      end
    endtask

    static task ahb_read(input int address, output bit [31:0] data, output bit error, input int size = 2);
      transfer_t list [$];
      response_t result [$];
      list.push_back(read_transfer(address, size));
      ahb_run(list, result);
      data = result[0].rdata;
      error = result[0].error || result[0].aborted;
    endtask

    static task ahb_write(input int address, input bit [31:0] data, output bit error, input int size = 2);
      transfer_t list [$];
      response_t result [$];
      list.push_back(write_transfer(address, data, size));
      ahb_run(list, result);
      error = result[0].error || result[0].aborted;
    endtask

    // checks a read against the reference, and books a read and clear
    static task check_read(input int address, input string tag);
      bit [31:0] data;
      bit [31:0] expected;
      bit error;
      expected = model_value(address);
      ahb_read(address, data, error);
      if (error)
        fail($sformatf("%s: read of 0x%04x answered ERROR, expected 0x%08x", tag, address, expected));
      else if (data !== expected)
        fail($sformatf("%s: read of 0x%04x returned 0x%08x, expected 0x%08x", tag, address, data, expected));
      if (!error && is_clear_address(address))
        note_clear(address, data);
    endtask

    static task check_reads(input int addresses [$], input string tag);
      transfer_t list [$];
      response_t result [$];
      bit [31:0] expected [$];
      foreach (addresses[index]) begin
        list.push_back(read_transfer(addresses[index]));
        expected.push_back(model_value(addresses[index]));
      end
      ahb_run(list, result, 0, 1);
      foreach (addresses[index]) begin
        if (result[index].error || result[index].aborted)
          fail($sformatf("%s: read of 0x%04x answered ERROR, expected 0x%08x", tag, addresses[index], expected[index]));
        else if (result[index].rdata !== expected[index])
          fail($sformatf("%s: read of 0x%04x returned 0x%08x, expected 0x%08x", tag, addresses[index], result[index].rdata, expected[index]));
        if (!result[index].error && is_clear_address(addresses[index]))
          note_clear(addresses[index], result[index].rdata);
      end
    endtask

    static task write_config(input int age_limit);
      bit error;
      ahb_write(CONFIG_ADDRESS, 32'(age_limit), error);
      if (error)
        fail($sformatf("CONFIG write of %0d answered ERROR", age_limit));
      else
        model_age_limit = age_limit & 31;
    endtask

    static task check_flows(input string tag, input int extra [$] = {});
      int addresses [$];
      for (int flow = 0; flow < 1024; flow++)
        if (flow_touched[flow] || total_bursts[flow] != 0)
          addresses.push_back(flow * 4);
      foreach (extra[index])
        addresses.push_back(extra[index] * 4);
      check_reads(addresses, tag);
    endtask

    static task check_histograms(input string tag);
      int addresses [$];
      for (int bin = 0; bin < 32; bin++) begin
        addresses.push_back(BURST_HIST_ADDRESS + 4 * bin);
        addresses.push_back(RUN_HIST_ADDRESS + 4 * bin);
      end
      check_reads(addresses, tag);
    endtask

    static task check_globals(input string tag);
      int addresses [$];
      addresses.push_back(CONFIG_ADDRESS);
      addresses.push_back(STATUS_ADDRESS);
      addresses.push_back(ERROR_DROPS_ADDRESS);
      for (int bank = 0; bank < num_banks; bank++)
        addresses.push_back(LATE_COUNT_ADDRESS + 4 * bank);
      check_reads(addresses, tag);
    endtask

    static task check_everything(input string tag);
      check_flows(tag, '{random_below(1024), random_below(1024)});
      check_histograms(tag);
      check_globals(tag);
    endtask

    // resets
    static task core_reset_assert();
      next_rst_n = 1'b0;
      -> inputs_changed;
      model_reset();
      ready_checks = 1;
      ready_seen = 0;
      sweep_pending = 0;
      available_edge_ns = 1.0e18;
    endtask

    static task core_reset_release();
      next_rst_n = 1'b1;
      -> inputs_changed;
      core_release_ns = now_ns();
      core_release_cycle = core_cycles;
      sweep_end_ns = 1.0e18;
      sweep_hclk_edges = 0;
      available_edge_ns = 1.0e18;
      sweep_pending = 1;
    endtask

    static task fabric_reset_assert();
      next_hresetn = 1'b0;
      next_hsel = 1'b0;
      next_htrans = 2'b00;
      set_other(0, 1'b1);
    endtask

    // AHB-Lite releases its reset after an hclk edge
    static task fabric_reset_release(input real delay_ns = INPUT_DELAY_NS);
      @(posedge hclk);
      #(delay_ns * 1ns);
      next_hresetn = 1'b1;
      -> inputs_changed;
      ahb_checks = 1;
    endtask

    // Releases hresetn once it has been low for its minimum length, at most the AHB-Lite input delay
    // after an hclk edge. It lasts exactly the minimum when it was asserted within that delay after
    // an edge, and less than one cycle more otherwise.
    static task fabric_reset_hold(input real assert_ns);
      real short_ns;
      @(posedge hclk);
      while (now_ns() + hclk_ns() + AHB_INPUT_DELAY_NS - assert_ns < HRESETN_MIN_CYCLES * hclk_ns())
        @(posedge hclk);
      short_ns = HRESETN_MIN_CYCLES * hclk_ns() - (now_ns() + hclk_ns() - assert_ns);
      fabric_reset_release((short_ns > INPUT_DELAY_NS) ? short_ns : INPUT_DELAY_NS);
    endtask

    // A STATUS read whose address phase is taken at the second hclk edge after the earliest end of
    // the counter sweep, the last edge at which the slave must still answer ERROR. A level raised
    // a statistics cycle early is seen there, at any phase of hclk.
    static task probe_sweep_end();
      transfer_t list [$];
      response_t result [$];
      wait (sweep_hclk_edges > 0);
      #(INPUT_DELAY_NS * 1ns);
      list.push_back(read_transfer(STATUS_ADDRESS));
      ahb_run(list, result, 1);
      if (!result[0].error && !result[0].aborted)
        fail($sformatf("STATUS answered OKAY to a transfer taken at the second hclk edge after the sweep can end, %0.1f ns after rst_n rose",
                       result[0].address_ns - core_release_ns));
    endtask

    // polls until the statistics are available; every earlier access must be answered ERROR
    static task wait_available(input bit try_write = 1);
      transfer_t list [$];
      response_t result [$];
      bit [31:0] data;
      bit error;
      int attempts;
      bit wrong_status;
      wrong_status = 0;
      if (try_write) begin
        ahb_write(CONFIG_ADDRESS, 32'd3, error);
        if (!error)
          fail("CONFIG write during the sweep answered OKAY");
      end
      list.push_back(read_transfer(STATUS_ADDRESS));
      attempts = 0;
      forever begin
        if (sweep_hclk_edges == 0 && sweep_cycles_left() < POLL_STOP_CYCLES)
          probe_sweep_end();
        ahb_run(list, result);
        data = result[0].rdata;
        error = result[0].error || result[0].aborted;
        if (!error && data[0] === 1'b1)
          break;
        if (!error && !wrong_status) begin
          fail($sformatf("STATUS read answered OKAY with 0x%08x %0.1f ns after rst_n rose", data, now_ns() - core_release_ns));
          wrong_status = 1;
        end
        attempts++;
        if (now_ns() - core_release_ns > available_limit_ns)
          fatal($sformatf("statistics not available %0.1f ns after rst_n rose", now_ns() - core_release_ns));
        if (attempts % 3 == 0 && sweep_cycles_left() > CLEAR_STOP_CYCLES)
          check_error_read(random_below(1024) * 4 + FLOW_CLEAR_ADDRESS, "sweep");
        repeat (2) @(posedge hclk);
      end
      if (now_ns() - core_release_ns < sweep_ns)
        fail($sformatf("STATUS answered OKAY %0.1f ns after rst_n rose, before the sweep can end", now_ns() - core_release_ns));
      if (result[0].address_ns < available_edge_ns)
        fail($sformatf("STATUS answered OKAY to a transfer taken %0.1f ns after rst_n rose, before the third hclk edge after the sweep can end",
                       result[0].address_ns - core_release_ns));
      if (data[0] !== 1'b1 || (data[7:4] != 4 && data[7:4] != 2))
        fatal($sformatf("STATUS reads 0x%08x", data));
      num_banks = data[7:4];
      if (data !== model_value(STATUS_ADDRESS))
        fail($sformatf("STATUS reads 0x%08x, expected 0x%08x", data, model_value(STATUS_ADDRESS)));
      check_read(CONFIG_ADDRESS, "after sweep");
    endtask

    static task check_error_read(input int address, input string tag, input int size = 2);
      bit [31:0] data;
      bit error;
      ahb_read(address, data, error, size);
      if (!error)
        fail($sformatf("%s: read of 0x%04x size %0d answered OKAY, expected ERROR", tag, address, size));
    endtask

    static task check_error_write(input int address, input bit [31:0] value, input string tag, input int size = 2);
      bit error;
      ahb_write(address, value, error, size);
      if (!error)
        fail($sformatf("%s: write of 0x%04x size %0d answered OKAY, expected ERROR", tag, address, size));
    endtask

    static task wait_ready();
      while (lane_ready != 2'b11) begin
        @(posedge clk_core);
        if (now_ns() - core_release_ns > available_limit_ns)
          fatal($sformatf("ready low %0.1f ns after rst_n rose", now_ns() - core_release_ns));
      end
    endtask

    // both resets, then the sweep
    static task reset_block(input int core_length = 6, input int fabric_cycles = 12);
      if (now_ns() < 0.5) begin
        #(0.5ns);
      end else begin
        @(posedge hclk);
        #(2.1ns);
      end
      fabric_reset_assert();
      core_reset_assert();
      #(core_ns(core_length) * 1ns);
      core_reset_release();
      repeat (fabric_cycles) @(posedge hclk);
      fabric_reset_release();
      wait_available();
      wait_ready();
    endtask

    static task run_case(input string name);
      int fd;
      string path;
      string line;
      string word;
      int line_number;
      int lane;
      int gap;
      int flow;
      int seq;
      int unsigned flags;
      int unsigned address;
      int unsigned value;
      bit [31:0] data;
      bit [31:0] reference;
      bit error;
      int fields;
      observed_t observed;

      path = {case_dir, name, ".case"};
      case_reads = {};
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("case %s: %s cannot be opened", name, path));
        return;
      end
      reset_block();
      line_number = 0;
      while ($fgets(line, fd) > 0) begin
        line_number++;
        for (int index = 0; index < line.len(); index++)
          if (line.getc(index) == 8'h23) begin
            line = line.substr(0, index - 1);
            break;
          end
        word = "";
        if ($sscanf(line, "%s", word) != 1 || word == "")
          continue;
        if (word == "desc") begin
          fields = $sscanf(line, "%s %d %d %d %d %h", word, lane, gap, flow, seq, flags);
          if (fields != 6 || lane > 1)
            fatal($sformatf("case %s line %0d: cannot read '%s'", name, line_number, line));
          send_data(lane, gap, make_descriptor(flow, seq, flags));
        end else if (word == "config") begin
          fields = $sscanf(line, "%s %d", word, value);
          if (fields != 2)
            fatal($sformatf("case %s line %0d: cannot read '%s'", name, line_number, line));
          // earlier traffic is finished first, so that the limit applies after it
          wait_lanes();
          #(2us);
          write_config(value);
        end else if (word == "drain") begin
          drain();
        end else if (word == "expect") begin
          fields = $sscanf(line, "%s %h %h", word, address, value);
          if (fields != 3)
            fatal($sformatf("case %s line %0d: cannot read '%s'", name, line_number, line));
          wait_lanes();
          reference = model_value(address);
          ahb_read(address, data, error);
          case_expects++;
          if (error)
            fail($sformatf("case %s line %0d: read of 0x%04x answered ERROR, expected 0x%08x", name, line_number, address, value));
          else if (data !== value)
            fail($sformatf("case %s line %0d: read of 0x%04x returned 0x%08x, expected 0x%08x", name, line_number, address, data, value));
          if (reference !== value) begin
            model_notes++;
            if (model_notes <= 10)
              $display("NOTE case %s line %0d: the bench's own reference gives 0x%08x at 0x%04x", name, line_number, reference, address);
          end
          if (!error && is_clear_address(address))
            note_clear(address, data);
          observed.address = address;
          observed.value = data;
          observed.error = error;
          case_reads.push_back(observed);
        end else begin
          fatal($sformatf("case %s line %0d: unknown item '%s'", name, line_number, word));
        end
      end
      $fclose(fd);
      wait_lanes();
      $display("case %s: %0d lines, %0d reads", name, line_number, case_reads.size());
    endtask

    static function void generator_reset();
      for (int flow = 0; flow < 1024; flow++)
        gen_started[flow] = 0;
    endfunction

    static function logic [63:0] generate_descriptor(input int flow, input int loss_percent, input int age_limit,
                                                         input int max_gap = 12, input int jump_percent = 5);
      int seq;
      int gap;
      if (!gen_started[flow]) begin
        gen_started[flow] = 1;
        gen_next[flow] = random_below(65536);
        gen_since_gap[flow] = 1 << 20;
      end
      if (gen_since_gap[flow] > age_limit && random_below(100) < loss_percent) begin
        if (random_below(100) < jump_percent)
          gap = 256 + random_below(60000);
        else
          gap = 1 + random_below(max_gap);
        gen_next[flow] = (gen_next[flow] + gap) & 16'hffff;
        gen_since_gap[flow] = 0;
      end
      seq = gen_next[flow];
      gen_next[flow] = (gen_next[flow] + 1) & 16'hffff;
      gen_since_gap[flow]++;
      return make_descriptor(flow, seq, random_below(16) << 2);
    endfunction

    // numbers still needed so that the last gap of a flow is declared
    static function int closing_count(input int flow, input int age_limit);
      if (!gen_started[flow] || gen_since_gap[flow] > age_limit)
        return 0;
      return age_limit + 1 - gen_since_gap[flow];
    endfunction

    static function logic [63:0] generate_resync(input int flow);
      gen_started[flow] = 1;
      gen_next[flow] = random_below(65536);
      gen_since_gap[flow] = 1 << 20;
      gen_next[flow] = (gen_next[flow] + 1) & 16'hffff;
      return make_descriptor(flow, gen_next[flow] - 1, RESYNC | (random_below(16) << 2));
    endfunction

    // closes every open gap of the given flows on their lanes
    static task close_flows(input int flows [$], input int age_limit);
      foreach (flows[index])
        repeat (closing_count(flows[index], age_limit))
          send_data(lane_of(flows[index]), 0, generate_descriptor(flows[index], 0, age_limit));
    endtask

    // random safe traffic over a set of flows, each flow on one lane
    static task random_traffic(input int flows [$], input int count, input int age_limit, input int loss_percent,
                                  input int max_idle, input int error_percent = 0, input int resync_percent = 0);
      int flow;
      int lane;
      for (int index = 0; index < count; index++) begin
        flow = flows[random_below(flows.size())];
        lane = lane_of(flow);
        if (random_below(1000) < error_percent * 10)
          send_data(lane, random_below(max_idle + 1), make_descriptor(random_below(1024), random_below(65536), ERROR_FLAG | (random_below(16) << 2)));
        else if (random_below(1000) < resync_percent * 10 && closing_count(flow, age_limit) == 0)
          send_data(lane, random_below(max_idle + 1), generate_resync(flow));
        else
          send_data(lane, random_below(max_idle + 1), generate_descriptor(flow, loss_percent, age_limit));
      end
    endtask

    static function int lane_of(input int flow);
      return ((flow * 37) >> 3) & 1;
    endfunction

    static function int flow_in_bank(input int bank, input int index);
      if (num_banks == 2)
        return ((index << 1) | (bank & 1)) & 1023;
      return ((index << 2) | bank) & 1023;
    endfunction

    static task send_fillers(input int lane, input int bank, input int count);
      int flow;
      for (int index = 0; index < count; index++) begin
        flow = flow_in_bank(bank, 200 + (filler_next % 40));
        filler_next++;
        send_data(lane, 0, generate_descriptor(flow, 0, 0));
      end
    endtask

    static task test_workload();
      set_measure(1);
      run_case("workload");
      set_measure(0);
      report_throughput("throughput_mps", 1);
      $display("FIGURE workload_start_ns %0.0f", offered_first_ns);
      $display("FIGURE workload_end_ns %0.0f", offered_last_ns);
    endtask

    static task report_throughput(input string figure, input bit goal);
      real rate;
      real mark;
      if (offered_cycles == 0) begin
        fail($sformatf("%s: no cycle had both lanes valid", figure));
        return;
      end
      rate = real'(offered_accepted) / real'(offered_cycles) * 1000.0 / period_ns;
      $display("FIGURE %s %0.2f", figure, rate);
      $display("%s over %0d cycles with both lanes valid, %0d descriptors accepted", figure, offered_cycles, offered_accepted);
      mark = ((num_banks == 4) ? 1.99 : 0.995) * 1000.0 / period_ns;
      if (goal && rate < mark)
        fail($sformatf("%s %0.2f below %0.1f", figure, rate, mark));
    endtask

    static task test_random();
      set_measure(1);
      foreach (random_cases[index])
        run_case(random_cases[index]);
      set_measure(0);
      if (random_cases.size() == 0)
        fail("no random case is listed");
      report_throughput("throughput_random_mps", 0);
    endtask

    static task test_directed();
      foreach (directed_cases[index])
        run_case(directed_cases[index]);
      if (directed_cases.size() == 0)
        fail("no directed case is listed");
      directed_scenarios();
      saturation_flag_tests();
    endtask

    static task check_hand(input int flow, input int lost, input int bursts, input string tag);
      if (total_lost[flow] != lost || total_bursts[flow] != bursts)
        fail($sformatf("%s: reference gives flow %0d lost %0d bursts %0d, the rules give %0d and %0d",
                       tag, flow, total_lost[flow], total_bursts[flow], lost, bursts));
    endtask

    static task check_hand_histogram(input int burst_bin, input int burst_value, input int run_bin, input int run_value, input string tag);
      if (total_burst_hist[burst_bin] != burst_value || total_run_hist[run_bin] != run_value)
        fail($sformatf("%s: reference gives burst bin %0d = %0d, run bin %0d = %0d; the rules give %0d and %0d",
                       tag, burst_bin, total_burst_hist[burst_bin], run_bin, total_run_hist[run_bin], burst_value, run_value));
    endtask

    // worked cases of the specification and the design review, from one reset
    static task directed_scenarios();
      int flow;
      int base;
      reset_block();
      generator_reset();

      // age limit 8: 10 lost, 17 arrives after 20; once with each number alone, once coalesced
      write_config(8);
      for (int variant = 0; variant < 2; variant++) begin
        flow = 20 + variant;
        for (int seq = 0; seq <= 20; seq++)
          if (seq != 10 && seq != 17)
            send(variant, variant ? 0 : 4, flow, 1000 + seq);
        send(variant, variant ? 0 : 4, flow, 1017);
      end
      drain(3.0);
      check_hand(20, 1, 1, "age-out worked case");
      check_hand(21, 1, 1, "age-out worked case, coalesced");
      check_flows("age-out worked case");
      check_globals("age-out worked case");

      // age limit 30: head 100, 100 to 329 lost, 330 to 354 stored, then 355
      write_config(30);
      flow = 30;
      send(0, 0, flow, 99);
      for (int seq = 330; seq <= 355; seq++)
        send(0, 0, flow, seq);
      send(0, 0, flow, 357);
      for (int seq = 358; seq <= 387; seq++)
        send(0, 0, flow, seq);
      drain(3.0);
      check_hand(30, 231, 2, "window jump worked case");
      check_hand_histogram(31, 1, 18, 1, "window jump worked case");

      check_flows("window jump worked case");
      check_histograms("window jump worked case");

      // gaps at offsets 5 and 100, then a range ending at 300, one gap declared per pass
      write_config(31);
      flow = 40;
      base = 5000;
      send(1, 0, flow, base - 1);
      for (int seq = 5; seq < 10; seq++)
        send(1, 0, flow, base + seq);
      for (int seq = 100; seq < 105; seq++)
        send(1, 0, flow, base + seq);
      for (int seq = 297; seq < 300; seq++)
        send(1, 0, flow, base + seq);
      drain(3.0);
      check_hand(40, 95, 2, "window jump over two gaps");
      check_flows("window jump over two gaps");

      // late window edges and a partly late range, around the sequence wrap
      write_config(4);
      flow = 50;
      send(0, 0, flow, 65530);
      for (int seq = 65531; seq < 65536 + 20; seq++)
        send(0, 0, flow, seq & 16'hffff);
      send(0, 2, flow, (65536 + 20 - 256) & 16'hffff);
      send(0, 2, flow, 65536 + 18 - 65536);
      send(0, 0, flow, 65536 + 19 - 65536);
      send(0, 0, flow, 20);
      send(0, 0, flow, 21);
      send(0, 2, flow, (65536 + 22 - 257) & 16'hffff);
      drain(3.0);
      check_hand(50, 65279, 1, "late window edges");
      if (late_by_flow_bits[flow & 3] != 3)
        fail($sformatf("late window edges: reference gives %0d late, the rules give 3", late_by_flow_bits[flow & 3]));
      check_flows("late window edges");
      check_globals("late window edges");

      // resync discards open gaps; error descriptors are dropped
      flow = 60;
      send(1, 0, flow, 100);
      send(1, 0, flow, 103);
      send(1, 0, flow, 104);
      send(1, 0, flow, 7000, RESYNC);
      send(1, 0, flow, 12345, ERROR_FLAG);
      send(1, 0, flow, 7001);
      send(1, 0, flow, 7002, ERROR_FLAG | RESYNC);
      for (int seq = 7004; seq < 7012; seq++)
        send(1, 0, flow, seq);
      drain(3.0);
      check_hand(60, 2, 1, "resync and error");
      check_flows("resync and error");
      check_globals("resync and error");

      // list overflow declares the oldest gap; the saturated lost count holds
      flow = 70;
      send(0, 0, flow, 0);
      for (int range = 1; range <= 6; range++)
        send(0, 1, flow, range * 4);
      flow = 71;
      send(1, 0, flow, 0);
      for (int jump = 1; jump <= 18; jump++)
        send(1, 0, flow, (jump * 65000) & 16'hffff);
      drain(3.0);
      check_hand(70, 6, 2, "overflow");
      check_flows("overflow and saturation");
      check_histograms("directed scenarios");
      check_globals("directed scenarios");
    endtask

    // saturation flag

    static function void set_saturated(input bit value);
      model_saturated = value;
    endfunction

    static function int pipeline_flow(input int pipeline, input int index);
      return flow_in_bank(pipeline * num_banks / 2, index);
    endfunction

    // window jumps over an empty list, one burst of each length
    static function void send_jumps(input int lane, input int flow, inout int head, input int lengths [$]);
      foreach (lengths[index]) begin
        send(lane, 0, flow, (head + lengths[index]) & 16'hffff);
        head += lengths[index] + 1;
      end
    endfunction

    // lost count brought exactly to 1,048,575 in 17 bursts
    static function void send_lost_to_limit(input int lane, input int flow, inout int head);
      int lengths [$];
      send(lane, 0, flow, head, RESYNC);
      head++;
      repeat (16)
        lengths.push_back(65279);
      lengths.push_back(1048575 - 16 * 65279);
      send_jumps(lane, flow, head, lengths);
    endfunction

    static task check_status(input bit saturated, input string tag);
      bit [31:0] data;
      bit error;
      ahb_read(STATUS_ADDRESS, data, error);
      if (error)
        fail($sformatf("%s: STATUS read answered ERROR", tag));
      else if (data !== (32'h2000 | 32'(num_banks << 4) | (32'(saturated) << 1) | 32'd1))
        fail($sformatf("%s: STATUS reads 0x%08x, expected the flag %0d", tag, data, saturated));
      else if (model_saturated != saturated)
        fail($sformatf("%s: the reference gives the flag %0d, the rules give %0d", tag, model_saturated, saturated));
      if (!error && data[15:12] != 4'd2)
        fail($sformatf("%s: STATUS revision field reads %0d, expected 2", tag, data[15:12]));
      set_saturated(0);
    endtask

    // core cycles after which the core, statistics and hclk edges repeat
    static function int clock_repeat_cycles();
      longint period_ps;
      int found;
      period_ps = longint'(period_ns * 1000.0);
      found = 0;
      for (int cycles = 400; cycles > 0; cycles -= 4)
        if ((cycles * period_ps) % longint'(hclk_ps) == 0)
          found = cycles;
      return found;
    endfunction

    // A STATUS read against one saturating event, started one hclk cycle later in each trial. Each
    // trial starts at the same phase of all clocks with the design idle, so the event writes its
    // word at the same statistics edge every time, and the read loads its holding register at most
    // one statistics cycle later than in the trial before. A read that loads before or at the write
    // returns the flag clear and leaves it set, and a later one returns it set and clears it. The
    // last trial of the first kind therefore loads at the write edge itself.
    static task saturation_sweep(input int lane, input int flow, inout int head, input string tag);
      transfer_t list [$];
      response_t result [$];
      bit [31:0] later;
      bit error;
      bit after [$];
      bit [31:0] others;
      int repeat_cycles;
      int same_cycle;

      repeat_cycles = clock_repeat_cycles();
      if (repeat_cycles == 0) begin
        fail($sformatf("%s: the clocks do not repeat within 400 core cycles, so reads cannot be aligned", tag));
        return;
      end
      others = 32'h2000 | 32'(num_banks << 4) | 32'd1;
      for (int trial = 0; trial < 28; trial++) begin
        wait_lanes();
        #(1us);
        do begin
          @(posedge clk_core);
          #(0.5ns);
        end while (core_cycles % repeat_cycles != 0);
        list = {};
        list.push_back(read_transfer(STATUS_ADDRESS));
        fork
          begin
            repeat (36) @(posedge clk_core);
            #(2ns);
            send(lane, 0, flow, (head + 300) & 16'hffff);
          end
          begin
            repeat (trial + 1) @(posedge hclk);
            #(INPUT_DELAY_NS * 1ns);
            ahb_run(list, result, 1);
          end
        join
        head += 301;
        drain(1.0);
        ahb_read(STATUS_ADDRESS, later, error);
        if (result[0].error || result[0].aborted || error) begin
          fail($sformatf("%s, trial %0d: STATUS read answered ERROR", tag, trial));
          continue;
        end
        if ((result[0].rdata & ~32'd2) !== others || (later & ~32'd2) !== others)
          fail($sformatf("%s, trial %0d: STATUS reads 0x%08x then 0x%08x", tag, trial, result[0].rdata, later));
        if (!model_saturated)
          fail($sformatf("%s, trial %0d: the reference gives no saturation", tag, trial));
        if (result[0].rdata[1] == later[1])
          fail($sformatf("%s, trial %0d: STATUS returned the flag %0d and then %0d around one saturating event",
                         tag, trial, result[0].rdata[1], later[1]));
        after.push_back(result[0].rdata[1]);
        set_saturated(0);
      end

      same_cycle = -1;
      foreach (after[trial])
        if (!after[trial] && (trial + 1 == after.size() || after[trial + 1]))
          same_cycle = (same_cycle < 0) ? trial : -2;
      if (same_cycle == -2 || (after.size() > 0 && after[0]))
        fail($sformatf("%s: the reads do not go from before the saturation to after it as they start later", tag));
      else if (same_cycle < 0 || same_cycle + 1 == after.size())
        fail($sformatf("%s: no read came after the saturation, so the sweep missed its cycle", tag));
      else
        $display("%s: reads of trials 0 to %0d load with or before the saturating write, trial %0d in its cycle",
                 tag, same_cycle, same_cycle);
    endtask

    // A STATUS read with hresetn asserted in the given hclk cycle, counted from its address phase,
    // and the probe read that goes out with the release. hresetn falls and rises 6 ns after an edge,
    // so it lasts exactly its minimum of ten cycles and the address is on the bus when it falls. A
    // negative cycle leaves hresetn high.
    static task status_read_reset(input int cycle, input int repeat_cycles, output response_t read, output response_t probe);
      transfer_t list [$];
      response_t result [$];
      response_t probe_result [$];

      list.push_back(read_transfer(STATUS_ADDRESS));
      do begin
        @(posedge clk_core);
        #(0.5ns);
      end while (core_cycles % repeat_cycles != 0);
      @(posedge hclk);
      fork
        begin
          #(INPUT_DELAY_NS * 1ns);
          ahb_run(list, result, 1);
        end
        begin
          if (cycle >= 0) begin
            repeat (cycle) @(posedge hclk);
            #(6ns);
            fabric_reset_assert();
            repeat (9) @(posedge hclk);
            fabric_reset_release(6.0);
          end
        end
      join
      read = result[0];
      ahb_run(list, probe_result, 1);
      probe = probe_result[0];
    endtask

    // hresetn in each cycle of a STATUS read, from the address phase to the third cycle after the
    // response. The slave raises the request at the end of the first data-phase cycle at the
    // earliest, so a reset up to then must keep the flag. A read that completed must have returned
    // it set and cleared it. In between, the flag is either kept or cleared unseen.
    static task status_reset_sweep(input int flow, inout int head);
      response_t read;
      response_t probe;
      bit [31:0] others;
      int repeat_cycles;
      int response_cycle;
      int kept;
      int completed;
      string outcome;

      repeat_cycles = clock_repeat_cycles();
      if (repeat_cycles == 0) begin
        fail("hresetn during STATUS reads: the clocks do not repeat within 400 core cycles, so trials cannot be aligned");
        return;
      end
      others = 32'h2000 | 32'(num_banks << 4) | 32'd1;

      // undisturbed read, which gives the cycle of the response
      send_jumps(0, flow, head, '{300});
      drain(1.0);
      status_read_reset(-1, repeat_cycles, read, probe);
      set_saturated(0);
      if (read.error || read.aborted || probe.error || probe.aborted || read.rdata !== (others | 32'd2) || probe.rdata !== others) begin
        fail($sformatf("hresetn during STATUS reads: undisturbed reads returned 0x%08x then 0x%08x", read.rdata, probe.rdata));
        return;
      end
      response_cycle = read.stalls + 2;

      kept = 0;
      completed = 0;
      for (int cycle = 0; cycle <= response_cycle + 2; cycle++) begin
        send_jumps(0, flow, head, '{300});
        drain(1.0);
        if (!model_saturated)
          fail($sformatf("hresetn in STATUS read cycle %0d: the reference gives no saturation", cycle));
        status_read_reset(cycle, repeat_cycles, read, probe);
        set_saturated(0);
        if (probe.error || probe.aborted) begin
          fail($sformatf("hresetn in STATUS read cycle %0d: STATUS read after it answered ERROR", cycle));
          continue;
        end
        if ((probe.rdata & ~32'd2) !== others) begin
          fail($sformatf("hresetn in STATUS read cycle %0d: STATUS read after it returned 0x%08x", cycle, probe.rdata));
          continue;
        end
        if (read.aborted != (cycle < response_cycle))
          fail($sformatf("hresetn in STATUS read cycle %0d: the read %s, but the undisturbed read answered in cycle %0d",
                         cycle, read.aborted ? "was abandoned" : "completed", response_cycle));
        if (!read.aborted) begin
          completed++;
          outcome = "read completed, flag then clear";
          if (read.error || read.rdata !== (others | 32'd2))
            fail($sformatf("hresetn in STATUS read cycle %0d: the read returned 0x%08x", cycle, read.rdata));
          if (probe.rdata[1])
            fail($sformatf("hresetn in STATUS read cycle %0d: the flag is still set after the read returned it", cycle));
        end else if (probe.rdata[1]) begin
          kept++;
          outcome = "read abandoned, flag kept";
        end else begin
          outcome = "read abandoned, flag cleared unseen";
          if (cycle < 2)
            fail($sformatf("hresetn in STATUS read cycle %0d, before the request is raised: the flag was cleared", cycle));
        end
        $display("hresetn in STATUS read cycle %0d: %s", cycle, outcome);
      end
      if (kept == 0 || completed == 0)
        fail($sformatf("hresetn during STATUS reads: %0d trials kept the flag and %0d completed the read", kept, completed));
    endtask

    static task saturation_flag_tests();
      int lost_flow;
      int burst_flow;
      int lost_head;
      int burst_head;
      int head;
      bit [31:0] later;
      bit error;
      transfer_t list [$];
      response_t result [$];

      reset_block();
      generator_reset();
      write_config(0);
      check_status(0, "after reset");

      // lost count at its limit on pipeline 0, burst count at its limit on pipeline 1
      lost_flow = pipeline_flow(0, 130);
      burst_flow = pipeline_flow(1, 131);
      lost_head = random_below(65536);
      send_lost_to_limit(0, lost_flow, lost_head);
      burst_head = random_below(65536);
      send(1, 0, burst_flow, burst_head, RESYNC);
      for (int burst = 0; burst < 4095; burst++) begin
        send(1, 0, burst_flow, (burst_head + 2) & 16'hffff);
        burst_head += 2;
      end
      burst_head++;
      drain(3.0);
      check_hand(lost_flow, 1048575, 17, "lost count at its limit");
      check_hand(burst_flow, 4095, 4095, "burst count at its limit");
      check_flows("counts at their limits");
      check_status(0, "counts at their limits");

      // one event past each limit
      send_jumps(0, lost_flow, lost_head, '{1000});
      drain(2.0);
      check_status(1, "lost count held, pipeline 0");
      check_status(0, "after the read, pipeline 0");
      send_jumps(1, burst_flow, burst_head, '{1000});
      drain(2.0);
      check_status(1, "burst count held, pipeline 1");
      check_status(0, "after the read, pipeline 1");
      check_flows("counts held at their limits");

      // a STATUS read in the statistics cycle of a saturation, on each pipeline
      saturation_sweep(0, lost_flow, lost_head, "STATUS read against a lost count saturation, pipeline 0");
      saturation_sweep(1, burst_flow, burst_head, "STATUS read against a burst count saturation, pipeline 1");
      check_flows("after the sweeps");
      check_globals("after the sweeps");

      // hresetn alone in traffic keeps the flag, and the slave answers in the first cycle after it
      background_flows = {};
      for (int index = 0; index < 16; index++)
        background_flows.push_back(flow_in_bank(index % num_banks, 400 + index));
      for (int step = 2; step < 12; step += 7) begin
        send_jumps(0, lost_flow, lost_head, '{400});
        drain(2.0);
        start_background(0);
        #(2us);
        fabric_reset_during(4 * lost_flow, step, 4.3 + step, later, error, STATUS_ADDRESS);
        if (error)
          fail($sformatf("hresetn at read step %0d: STATUS read after it answered ERROR", step));
        else if (later !== (32'h2002 | 32'(num_banks << 4) | 32'd1))
          fail($sformatf("hresetn at read step %0d: STATUS read after it returned 0x%08x, expected the flag set", step, later));
        set_saturated(0);
        check_status(0, "after hresetn");
        stop_background(0);
        drain(2.0);
        check_everything("after hresetn with the flag set");
      end

      // hresetn in each hclk cycle of a STATUS read with the flag set
      status_reset_sweep(lost_flow, lost_head);
      check_flows("after hresetn during STATUS reads");
      check_globals("after hresetn during STATUS reads");

      // rst_n alone in traffic clears the flag, and an access in the first hclk cycle after it is answered ERROR
      send_jumps(1, burst_flow, burst_head, '{400});
      drain(2.0);
      random_traffic(background_flows, 400, 0, 10, 1);
      repeat (60) @(posedge clk_core);
      #(core_ns(0.37) * 1ns);
      core_reset_assert();
      #(core_ns(RST_N_MIN_CYCLES) * 1ns);
      core_reset_release();
      @(posedge hclk);
      #(INPUT_DELAY_NS * 1ns);
      list = {};
      list.push_back(read_transfer(STATUS_ADDRESS));
      ahb_run(list, result, 1);
      if (!(result[0].error || result[0].aborted))
        fail($sformatf("STATUS read in the first hclk cycle after rst_n answered OKAY with 0x%08x", result[0].rdata));
      wait_available(0);
      wait_ready();
      generator_reset();
      drain(2.0);
      check_everything("after rst_n with the flag set");

      // the flag works again after rst_n
      head = random_below(65536);
      send_lost_to_limit(0, lost_flow, head);
      drain(2.0);
      check_status(0, "lost count at its limit after rst_n");
      send_jumps(0, lost_flow, head, '{1000});
      drain(2.0);
      check_status(1, "lost count held after rst_n");
      check_status(0, "after the read, after rst_n");
      check_everything("saturation flag");
    endtask

    static task test_coalesce();
      observed_t first [$];
      int fa;
      int fb;
      int fc;
      int fe;
      int backlog;
      int skip;
      int seq;

      run_case("coalesce_a");
      first = case_reads;
      run_case("coalesce_b");
      if (first.size() != case_reads.size() || first.size() == 0)
        fail($sformatf("coalesce_a gives %0d reads and coalesce_b %0d", first.size(), case_reads.size()));
      else
        foreach (first[index])
          if (first[index] != case_reads[index])
            fail($sformatf("coalesce_a reads 0x%08x at 0x%04x, coalesce_b 0x%08x at 0x%04x", first[index].value,
                           first[index].address, case_reads[index].value, case_reads[index].address));

      // two lanes on one flow in the same cycles, each queue backed up first
      reset_block();
      generator_reset();
      write_config(31);
      fa = flow_in_bank(1, 11);
      fb = flow_in_bank(2, 12);
      fc = flow_in_bank(3, 13);
      backlog = 10;

      // lane 0 appends and lane 1 prepends to one queued entry
      send(0, 0, fa, 1000);
      send_fillers(0, 1, backlog);
      send_fillers(1, 1, backlog + 1);
      send(0, 0, fa, 1010);
      send(0, 0, fa, 1011);
      send_fillers(1, 0, 2);
      send(0, 0, fa, 1012);
      send(1, 0, fa, 1009);
      for (int range = 2; range <= 5; range++) begin
        send(0, 0, fa, 1000 + range * 10);
        send_fillers(1, 0, 1);
      end
      wait_lanes();

      // lane 1 folds into entries that lane 0 opened in the same cycle
      send(0, 0, fb, 2000);
      send_fillers(0, 2, backlog);
      send_fillers(1, 2, backlog + 1);
      send(0, 0, fb, 2005);
      send(1, 0, fb, 2006);
      send(0, 0, fb, 2008);
      send(1, 0, fb, 2007);
      for (int range = 2; range <= 5; range++) begin
        send(0, 0, fb, 2000 + range * 10);
        send_fillers(1, 0, 1);
      end
      wait_lanes();

      // lane 0 prepends and lane 1 appends
      send(0, 0, fc, 3000);
      send_fillers(0, 3, backlog);
      send_fillers(1, 3, backlog + 1);
      send(0, 0, fc, 3010);
      send(0, 0, fc, 3011);
      send_fillers(1, 0, 2);
      send(0, 0, fc, 3009);
      send(1, 0, fc, 3012);
      for (int range = 2; range <= 5; range++) begin
        send(0, 0, fc, 3000 + range * 10);
        send_fillers(1, 0, 1);
      end
      wait_lanes();

      // a resync behind a queued range: 999 must not fold into [1000, 1002)
      send(0, 0, 7, 990);
      send_fillers(0, 3, backlog);
      send_fillers(1, 3, backlog + 1);
      send(0, 0, 7, 1000);
      send(0, 0, 7, 1001);
      send_fillers(1, 0, 1);
      send_fillers(0, 0, 2);
      send(1, 0, 7, 998, RESYNC);
      send(1, 0, 7, 999);
      for (int seq = 1000; seq < 1004; seq++)
        send(0, 0, 7, seq);
      for (int range = 1; range <= 5; range++)
        send(0, 0, 7, 1000 + range * 10);
      drain(3.0);
      check_hand(fa, 8, 1, "both ends in one cycle");
      check_hand(fb, 4, 1, "lane 1 into lane 0's entry");
      check_hand(fc, 8, 1, "both ends, lanes swapped");
      check_hand(7, 6, 1, "resync behind a queued range");
      check_everything("two lanes, one flow");
      if (same_flow_pairs == 0)
        fail("no cycle accepted one flow on both lanes");

      // one flow on both lanes in every cycle, losing whole cycles, age limit 0
      write_config(0);
      fe = flow_in_bank(0, 14);
      seq = 40000;
      for (int cycle = 0; cycle < 400; cycle++) begin
        skip = (random_below(8) == 0) && cycle > 0 && cycle < 399;
        if (skip) begin
          send_fillers(0, 1 + random_below(3), 1);
          send_fillers(1, 1 + random_below(3), 1);
        end else begin
          send(0, 0, fe, seq);
          send(1, 0, fe, seq + 1);
        end
        seq += 2;
      end
      drain(3.0);
      check_everything("one flow on both lanes");
      $display("FIGURE same_flow_pairs %0d", same_flow_pairs);

      queue_tests();
    endtask

    static function logic [63:0] plain(input int flow, input int seq);
      return make_descriptor(flow, seq, random_below(16) << 2);
    endfunction

    static function logic [63:0] filler(input int bank);
      int flow;
      flow = flow_in_bank(bank, 200 + (filler_next % 40));
      filler_next++;
      return generate_descriptor(flow, 0, 0);
    endfunction

    // descriptors in order of acceptance, lane 0 taking the even ones. Both lanes offer in
    // every cycle and share ready, which keeps each pair in one cycle.
    static task send_stream(input logic [63:0] stream [$], input int group_sizes [$] = {});
      wait_lanes();
      if (stream.size() % 2 != 0)
        stream.push_back(make_descriptor(random_below(1024), random_below(65536), ERROR_FLAG));
      while (group_sizes.size() < stream.size())
        group_sizes.push_back(0);
      for (int index = 0; index < stream.size(); index += 2) begin
        send_data(0, 0, stream[index], group_sizes[index]);
        send_data(1, 0, stream[index + 1], group_sizes[index + 1]);
      end
      wait_lanes();
    endtask

    static task send_stream_timed(input logic [63:0] stream [$], input string tag);
      longint first_cycle;
      longint first_low;
      longint cycles;
      longint low;
      int pairs;

      wait_lanes();
      first_cycle = core_cycles;
      first_low = ready_low_cycles;
      pairs = (stream.size() + 1) / 2;
      send_stream(stream);
      cycles = core_cycles - first_cycle;
      low = ready_low_cycles - first_low;
      $display("%s: %0d pairs in %0d cycles, ready low in %0d", tag, pairs, cycles, low);
      if (low != 0 || cycles > pairs + 4)
        fail($sformatf("%s: %0d pairs took %0d cycles with ready low in %0d", tag, pairs, cycles, low));
    endtask

    // a jump far ahead declares whatever a flow still holds open
    static function void close_by_jump(input int flows [$], inout logic [63:0] stream [$]);
      int seq;
      foreach (flows[index])
        if (flow_valid[flows[index]]) begin
          seq = int'(flow_head[flows[index]]) + 300 + random_below(20000);
          stream.push_back(plain(flows[index], seq));
          stream.push_back(plain(flows[index], seq + 1));
        end
    endfunction

    // one flow, then two, on both lanes in every cycle into one bank
    static task queue_throughput(input int bank);
      logic [63:0] stream [$];
      int flow;
      int other;
      int head;

      flow = flow_in_bank(bank, 20);
      other = flow_in_bank(bank, 21);
      head = random_below(65536);
      stream = '{make_descriptor(flow, head - 1, RESYNC), make_descriptor(other, head, RESYNC)};
      send_stream(stream);
      drain(0.5);

      // ascending, until the good run saturates
      stream = {};
      for (int index = 0; index < 1200; index++)
        stream.push_back(plain(flow, head + index));
      send_stream_timed(stream, $sformatf("bank %0d, appends on both lanes", bank));
      head += 1200;

      // descending blocks inside the window
      stream = {};
      for (int block = 0; block < 3; block++) begin
        for (int offset = 253; offset >= 0; offset--)
          stream.push_back(plain(flow, head + offset));
        head += 254;
      end
      send_stream_timed(stream, $sformatf("bank %0d, prepends on both lanes", bank));

      // two flows one apart
      stream = '{make_descriptor(flow, head - 1, RESYNC), make_descriptor(other, head, RESYNC)};
      for (int index = 0; index < 400; index++) begin
        stream.push_back(plain(flow, head + index));
        stream.push_back(plain(other, head + index + 1));
      end
      send_stream_timed(stream, $sformatf("bank %0d, two flows one apart", bank));

      // one loss each, then closed
      stream = '{plain(flow, head + 401), plain(other, head + 403), plain(flow, head + 402), plain(other, head + 404)};
      close_by_jump('{flow, other}, stream);
      send_stream(stream);
    endtask

    // entry limit of 255. Jumps over four stored ranges hold the drain while one flow runs
    // on both lanes behind them.
    static task queue_count_limit(input int bank);
      logic [63:0] stream [$];
      int jumpers [$];
      int flow;
      int head;
      int base;

      flow = flow_in_bank(bank, 24);
      for (int index = 0; index < 10; index++)
        jumpers.push_back(flow_in_bank(bank, 25 + index));
      base = random_below(65536);
      foreach (jumpers[index]) begin
        stream.push_back(make_descriptor(jumpers[index], base + 10 * index - 1, RESYNC));
        for (int range = 0; range < 4; range++)
          stream.push_back(plain(jumpers[index], base + 10 * index + 1 + 2 * range));
      end
      head = random_below(65536);
      stream.push_back(make_descriptor(flow, head - 1, RESYNC));
      send_stream(stream);
      drain(1.0);

      stream = {};
      foreach (jumpers[index])
        stream.push_back(plain(jumpers[index], base + 10 * index + 2000 + random_below(9000)));
      for (int index = 0; index < 600; index++)
        stream.push_back(plain(flow, head + index));
      for (int index = 601; index < 621; index++)
        stream.push_back(plain(flow, head + index));
      send_stream(stream);
      stream = {};
      close_by_jump('{flow}, stream);
      send_stream(stream);
    endtask

    // An entry grows to 255 numbers. One that starts at the head covers a stored number at offset
    // 223, which it brings to the head as a duplicate, whereas an entry closed before that number
    // would leave it behind the head to be counted late. Jumps over four stored ranges, in this bank
    // and in the one that shares its counter pipeline, hold the drain while the entry grows. The
    // entry is opened by one lane alone, so that the pairs after it take it through every odd
    // count, and it lands in each of the 16 entries in turn: lane 0 takes the lowest free entry and
    // lane 1 the highest, behind held jumpers queued from the other end and zero to seven fillers.
    static task queue_long_entry(input int bank);
      logic [63:0] stream [$];
      int sizes [$];
      int jumpers [$];
      int partners [$];
      int flow;
      int head;
      int base;
      int other_lane;
      int addresses [$];

      flow = flow_in_bank(bank, 44);
      for (int index = 0; index < 9; index++) begin
        jumpers.push_back(flow_in_bank(bank, 45 + index));
        partners.push_back(flow_in_bank((num_banks == 2) ? bank : bank ^ 1, 45 + index));
      end
      for (int round = 0; round < 16; round++) begin
        stream = {};
        base = random_below(65536);
        for (int index = 0; index < 9; index++) begin
          stream.push_back(make_descriptor(jumpers[index], base + 10 * index - 1, RESYNC));
          stream.push_back(make_descriptor(partners[index], base + 10 * index - 1, RESYNC));
          for (int range = 0; range < 4; range++) begin
            stream.push_back(plain(jumpers[index], base + 10 * index + 1 + 2 * range));
            stream.push_back(plain(partners[index], base + 10 * index + 1 + 2 * range));
          end
        end
        head = random_below(65536);
        stream.push_back(make_descriptor(flow, head - 1, RESYNC));
        stream.push_back(plain(flow, head + 223));
        send_stream(stream);
        drain(1.0);

        // five jumps that the engine and the drain register take at once
        stream = {};
        for (int index = 0; index < 9; index++) begin
          stream.push_back((index < 5) ? plain(jumpers[index], base + 10 * index + 2000 + random_below(9000))
                                       : make_descriptor(random_below(1024), random_below(65536), ERROR_FLAG));
          stream.push_back(plain(partners[index], base + 10 * index + 2000 + random_below(9000)));
        end
        send_stream(stream);
        #(core_ns(20) * 1ns);

        // four queued jumps, the fillers and the entry
        stream = {};
        sizes = {};
        other_lane = 1 - round / 8;
        for (int index = 5; index < 9; index++)
          queue_alone(stream, sizes, plain(jumpers[index], base + 10 * index + 2000 + random_below(9000)), 0, other_lane);
        for (int index = 0; index < round % 8; index++)
          queue_alone(stream, sizes, filler(bank), 0, 1 - other_lane);
        queue_alone(stream, sizes, plain(flow, head), 255, 1 - other_lane);
        for (int index = 1; index < 255; index++) begin
          stream.push_back(plain(flow, head + index));
          sizes.push_back(255);
        end
        send_stream(stream, sizes);

        // the jumps leave about 90 events to count, at one per statistics cycle
        drain(5.0);
        addresses = '{4 * flow, LATE_COUNT_ADDRESS + 4 * bank};
        check_reads(addresses, $sformatf("entry of 255 over a stored number, bank %0d, round %0d", bank, round));
      end
    endtask

    // a large count at every place in the queue. Jumps over four stored ranges in this bank
    // and in the one that shares its counter pipeline hold the drain, with fillers queued
    // behind them, while one flow runs on both lanes. The flow's entry is opened on lane 0 or
    // on lane 1, after zero to eight fillers on the same lane.
    static task queue_counts(input int bank);
      logic [63:0] stream [$];
      int jumpers [$];
      int flow;
      int next;
      int jumper_count;
      int held;
      int base;
      bit lane1_opens;

      flow = flow_in_bank(bank, 240);
      for (int round = 0; round < 18; round++) begin
        stream = {};
        jumpers = {};
        jumper_count = 4;
        lane1_opens = round % 2;
        held = round / 2;
        base = random_below(65536);
        for (int index = 0; index < 2 * jumper_count; index++) begin
          jumpers.push_back(flow_in_bank((index % 2 == 0 || num_banks == 2) ? bank : bank ^ 1, 36 + index));
          stream.push_back(make_descriptor(jumpers[index], base + 10 * index - 1, RESYNC));
          for (int range = 0; range < 4; range++)
            stream.push_back(plain(jumpers[index], base + 10 * index + 1 + 2 * range));
        end
        next = random_below(65536);
        stream.push_back(make_descriptor(flow, next - 1, RESYNC));
        send_stream(stream);
        drain(1.0);

        stream = {};
        foreach (jumpers[index])
          stream.push_back(plain(jumpers[index], base + 10 * index + 2000 + random_below(9000)));
        for (int index = 0; index < held; index++) begin
          if (lane1_opens) begin
            stream.push_back(make_descriptor(random_below(1024), random_below(65536), ERROR_FLAG));
            stream.push_back(filler(bank));
          end else begin
            stream.push_back(filler(bank));
            stream.push_back(make_descriptor(random_below(1024), random_below(65536), ERROR_FLAG));
          end
        end
        if (lane1_opens)
          stream.push_back(make_descriptor(random_below(1024), random_below(65536), ERROR_FLAG));
        for (int index = 0; index < 60 + 96 * jumper_count; index++) begin
          stream.push_back(plain(flow, next));
          next++;
        end
        stream.push_back(plain(flow, next + 1));
        send_stream(stream);
        stream = {};
        close_by_jump('{flow}, stream);
        close_by_jump(jumpers, stream);
        send_stream(stream);
      end
    endtask

    // resync entries
    static task queue_resync(input int bank);
      logic [63:0] stream [$];
      int flows [$];
      int heads [$];

      for (int index = 0; index < 6; index++) begin
        flows.push_back(flow_in_bank(bank, 50 + index));
        heads.push_back(random_below(65536));
        stream.push_back(make_descriptor(flows[index], heads[index] - 1, RESYNC));
      end
      send_stream(stream);
      drain(0.5);

      // backlog, keeping the entries below queued
      stream = {};
      for (int index = 0; index < 24; index++)
        stream.push_back(filler(bank));

      // open gap, then a resync at the queued end on lane 1 with lane 0 on another flow
      stream.push_back(filler(bank));
      stream.push_back(plain(flows[0], heads[0] + 1));
      stream.push_back(filler(bank));
      stream.push_back(make_descriptor(flows[0], heads[0] + 2, RESYNC));

      // the same with lane 0 appending to the entry in the same cycle
      stream.push_back(filler(bank));
      stream.push_back(plain(flows[1], heads[1] + 1));
      stream.push_back(plain(flows[1], heads[1] + 2));
      stream.push_back(make_descriptor(flows[1], heads[1] + 3, RESYNC));

      // a resync on lane 0 at the queued end
      stream.push_back(plain(flows[2], heads[2] + 1));
      stream.push_back(filler(bank));
      stream.push_back(make_descriptor(flows[2], heads[2] + 2, RESYNC));
      stream.push_back(filler(bank));

      // the number below a resync, in the same cycle and in the next, is late
      stream.push_back(make_descriptor(flows[3], heads[3] + 50, RESYNC));
      stream.push_back(plain(flows[3], heads[3] + 49));
      stream.push_back(make_descriptor(flows[4], heads[4] + 50, RESYNC));
      stream.push_back(filler(bank));
      stream.push_back(filler(bank));
      stream.push_back(plain(flows[4], heads[4] + 49));

      // appends to a resync entry, then a number below it
      stream.push_back(make_descriptor(flows[5], heads[5] + 50, RESYNC));
      stream.push_back(plain(flows[5], heads[5] + 51));
      stream.push_back(plain(flows[5], heads[5] + 52));
      stream.push_back(plain(flows[5], heads[5] + 49));
      for (int index = 0; index < 6; index++)
        stream.push_back(filler(bank));
      send_stream(stream);
      stream = {};
      close_by_jump(flows, stream);
      send_stream(stream);
    endtask

    // one window of a flow with up to four single holes, sent last. With fewer than four
    // holes some neighbours are swapped or reversed, which can open one more range for a
    // while but never a fifth.
    static function void plan_window(input int flow);
      int length;
      int holes;
      bit hole [256];
      int order [$];
      int hole_list [$];
      int span;
      int swap;

      length = 130 + random_below(125);
      holes = 1 + random_below(4);
      for (int offset = 0; offset < 256; offset++)
        hole[offset] = 0;
      hole[0] = 1;
      for (int index = 1; index < holes; index++)
        hole[2 + random_below(length - 2)] = 1;
      for (int offset = 0; offset < length; offset++)
        if (hole[offset])
          hole_list.push_back(offset);
        else
          order.push_back(offset);

      if (holes < 4)
        for (int index = 0; index + 8 < order.size(); index++)
          if (random_below(8) == 0) begin
            swap = order[index];
            order[index] = order[index + 1];
            order[index + 1] = swap;
            index++;
          end else if (random_below(20) == 0) begin
            span = 3 + random_below(6);
            for (int step = 0; step < span / 2; step++) begin
              swap = order[index + step];
              order[index + step] = order[index + span - 1 - step];
              order[index + span - 1 - step] = swap;
            end
            index += span - 1;
          end

      hole_list.shuffle();
      foreach (order[index])
        plan[flow].push_back(plan_head[flow] + order[index]);
      foreach (hole_list[index])
        plan[flow].push_back(plan_head[flow] + hole_list[index]);
      plan_head[flow] += length;
    endfunction

    // reordered windows at age limit 31, declared only by the closing jumps. Flows start one
    // apart, so that their numbers meet at the queued ends.
    static task queue_windows(input int bank, input int flow_count, input bit alternate);
      logic [63:0] stream [$];
      int flows [$];
      int base;
      int flow;
      int left;
      int pick;

      base = random_below(65536);
      left = 0;
      for (int index = 0; index < flow_count; index++) begin
        flow = flow_in_bank(bank, 60 + index);
        flows.push_back(flow);
        plan[flow] = {};
        plan_head[flow] = base + index;
        stream.push_back(make_descriptor(flow, base + index - 1, RESYNC));
        for (int window = 0; window < 2; window++)
          plan_window(flow);
        left += plan[flow].size();
      end
      while (left > 0) begin
        pick = alternate ? stream.size() % flow_count : random_below(flow_count);
        while (plan[flows[pick]].size() == 0)
          pick = (pick + 1) % flow_count;
        stream.push_back(plain(flows[pick], plan[flows[pick]].pop_front()));
        left--;
      end
      send_stream(stream);
      stream = {};
      close_by_jump(flows, stream);
      send_stream(stream);
    endtask

    // in order at age limit 0, where the number after a gap declares it however the queue folds
    static task queue_losses(input int bank, input int flow_count, input int count);
      logic [63:0] stream [$];
      int flows [$];
      int next [$];
      int base;
      int pick;
      int chance;

      base = random_below(65536);
      for (int index = 0; index < flow_count; index++) begin
        flows.push_back(flow_in_bank(bank, 80 + index));
        next.push_back(base + index);
        stream.push_back(make_descriptor(flows[index], base + index - 1, RESYNC));
      end
      for (int index = 0; index < count; index++) begin
        pick = random_below(flow_count);
        chance = random_below(100);
        if (chance < 3) begin
          stream.push_back(make_descriptor(flows[pick], next[pick], RESYNC));
        end else if (chance < 5) begin
          stream.push_back(make_descriptor(flows[pick], random_below(65536), ERROR_FLAG | RESYNC * random_below(2)));
          continue;
        end else begin
          if (chance < 20)
            next[pick] += 1 + random_below(3);
          else if (chance < 30)
            next[pick] += 1 << random_below(16);
          stream.push_back(plain(flows[pick], next[pick]));
        end
        next[pick]++;
      end
      send_stream(stream);
    endtask

    // folds that show in the counts. Each flow holds four ranges around a gap that its group
    // fills up to one side. The whole group merges, while a part applied alone opens a fifth
    // range and declares the missing head, which then arrives late. The backlog keeps every
    // entry queued until its group is complete.
    static task queue_folds(input int bank, input int rounds, input int copies);
      logic [63:0] stream [$];
      int sizes [$];
      int flows [$];
      int heads [$];
      int order [$];
      int flow;
      int head;
      int gap_offset;
      int seq;
      int entry_lane;
      int other;
      int path;
      int slot;
      int backlog;

      gap_offset = 10;
      for (int round = 0; round < rounds; round++) begin

        // ranges [1, 3), [5, 10), from past the gap to 17, and [19, 21) behind the missing head
        stream = {};
        flows = {};
        heads = {};
        for (int copy = 0; copy < copies; copy++) begin
          for (path = 0; path < 12; path++) begin
            flow = flow_in_bank(bank, 100 + 14 * copy + path);
            head = random_below(65536);
            flows.push_back(flow);
            heads.push_back(head);
            stream.push_back(make_descriptor(flow, head - 1, RESYNC));
            if (path < 10) begin
              for (int offset = 1; offset < 3; offset++)
                stream.push_back(plain(flow, head + offset));
              for (int offset = 5; offset < gap_offset; offset++)
                stream.push_back(plain(flow, head + offset));
              for (int offset = (path == 0 || path == 6 || path == 8) ? gap_offset + 3 : gap_offset + 4; offset < 17; offset++)
                stream.push_back(plain(flow, head + offset));
              for (int offset = 19; offset < 21; offset++)
                stream.push_back(plain(flow, head + offset));
            end
          end

          // another flow beside each of the last two, whose number will touch their queued entry
          for (int index = 0; index < 2; index++) begin
            flow = flow_in_bank(bank, 112 + 14 * copy + index);
            flows.push_back(flow);
            heads.push_back(heads[14 * copy + 10 + index] + (index == 0 ? 1 : -1));
            stream.push_back(make_descriptor(flow, heads[14 * copy + 12 + index] - 1, RESYNC));
          end
        end
        send_stream(stream);
        drain(1.0);

        stream = {};
        sizes = {};
        backlog = 8 + 2 * random_below(8);
        for (int index = 0; index < backlog; index++) begin
          stream.push_back(filler(bank));
          sizes.push_back(0);
        end
        order = {};
        for (int index = 0; index < 12 * copies; index++)
          order.push_back(index);
        order.shuffle();
        foreach (order[index]) begin
          path = order[index] % 12;
          slot = 14 * (order[index] / 12) + path;
          flow = flows[slot];
          head = heads[slot];
          entry_lane = random_below(2);

          // even paths fill the gap's upper part, odd paths its lower part
          seq = head + ((path % 2 == 0) ? gap_offset + 1 : gap_offset);
          case (path)
            0: queue_pair(stream, sizes, plain(flow, seq), 2, plain(flow, seq + 1), 2);
            1: queue_pair(stream, sizes, plain(flow, seq + 1), 2, plain(flow, seq), 2);
            2: begin
              queue_entry(stream, sizes, bank, plain(flow, seq), 3, entry_lane);
              queue_pair(stream, sizes, plain(flow, seq + 1), 3, plain(flow, seq + 2), 3);
            end
            3: begin
              queue_entry(stream, sizes, bank, plain(flow, seq + 2), 3, entry_lane);
              queue_pair(stream, sizes, plain(flow, seq + 1), 3, plain(flow, seq), 3);
            end
            4: begin
              queue_entry(stream, sizes, bank, plain(flow, seq + 1), 3, entry_lane);
              queue_pair(stream, sizes, plain(flow, seq), 3, plain(flow, seq + 2), 3);
            end
            5: begin
              queue_entry(stream, sizes, bank, plain(flow, seq + 1), 3, entry_lane);
              queue_pair(stream, sizes, plain(flow, seq + 2), 3, plain(flow, seq), 3);
            end
            6: begin
              queue_entry(stream, sizes, bank, plain(flow, seq), 2, entry_lane);
              queue_pair(stream, sizes, filler(bank), 0, plain(flow, seq + 1), 2);
            end
            7: begin
              queue_entry(stream, sizes, bank, plain(flow, seq + 1), 2, entry_lane);
              queue_pair(stream, sizes, filler(bank), 0, plain(flow, seq), 2);
            end
            8: begin
              queue_entry(stream, sizes, bank, plain(flow, seq), 2, entry_lane);
              queue_pair(stream, sizes, plain(flow, seq + 1), 2, filler(bank), 0);
            end
            9: begin
              queue_entry(stream, sizes, bank, plain(flow, seq + 1), 2, entry_lane);
              queue_pair(stream, sizes, plain(flow, seq), 2, filler(bank), 0);
            end

            // another flow's number next to a queued entry stays with its own flow
            default: begin
              other = flows[slot + 2];
              queue_entry(stream, sizes, bank, plain(flow, head + 4), 0, entry_lane);
              seq = (path == 10) ? head + 5 : head + 3;
              if (random_below(2) == 0)
                queue_pair(stream, sizes, plain(other, seq), 0, filler(bank), 0);
              else
                queue_pair(stream, sizes, filler(bank), 0, plain(other, seq), 0);
            end
          endcase
          backlog = 2 * random_below(3);
          for (int index = 0; index < backlog; index++) begin
            stream.push_back(filler(bank));
            sizes.push_back(0);
          end
        end
        send_stream(stream, sizes);
        drain(0.5);
        stream = {};
        foreach (flows[index])
          if (index % 14 < 10)
            stream.push_back(plain(flows[index], heads[index]));
        send_stream(stream);
        stream = {};
        close_by_jump(flows, stream);
        send_stream(stream);
      end
    endtask

    // a pair on the two lanes in one cycle
    static function void queue_pair(inout logic [63:0] stream [$], inout int sizes [$], input logic [63:0] first,
                                    input int first_size, input logic [63:0] second, input int second_size);
      if (stream.size() % 2 != 0) begin
        stream.push_back(make_descriptor(random_below(1024), random_below(65536), ERROR_FLAG));
        sizes.push_back(0);
      end
      stream.push_back(first);
      sizes.push_back(first_size);
      stream.push_back(second);
      sizes.push_back(second_size);
    endfunction

    // an entry of its own on the given lane, in a cycle before its group's pair
    static function void queue_entry(inout logic [63:0] stream [$], inout int sizes [$], input int bank,
                                     input logic [63:0] data, input int size, input int lane);
      if (lane == 0)
        queue_pair(stream, sizes, data, size, filler(bank), 0);
      else
        queue_pair(stream, sizes, filler(bank), 0, data, size);
    endfunction

    // a descriptor on the given lane, with a dropped one on the other
    static function void queue_alone(inout logic [63:0] stream [$], inout int sizes [$], input logic [63:0] data,
                                     input int size, input int lane);
      logic [63:0] dropped;
      dropped = make_descriptor(random_below(1024), random_below(65536), ERROR_FLAG);
      if (lane == 0)
        queue_pair(stream, sizes, data, size, dropped, 0);
      else
        queue_pair(stream, sizes, dropped, 0, data, size);
    endfunction

    static task queue_tests();
      for (int bank = 0; bank < num_banks; bank++) begin
        write_config(31);
        queue_throughput(bank);
        queue_count_limit(bank);
        queue_long_entry(bank);
        queue_counts(bank);
        queue_resync(bank);
        queue_folds(bank, 8, 7);
        queue_windows(bank, 1, 0);
        queue_windows(bank, 2, 1);
        queue_windows(bank, 4, 0);
        drain(2.0);
        write_config(0);
        queue_losses(bank, 2, 600);
        queue_losses(bank, 6, 600);
        drain(2.0);
        check_bank(bank, $sformatf("queue tests, bank %0d", bank));
      end
    endtask

    // the flows of one bank, the histograms and the global registers
    static task check_bank(input int bank, input string tag);
      int addresses [$];
      for (int flow = 0; flow < 1024; flow++)
        if ((flow_touched[flow] || total_bursts[flow] != 0) && flow % num_banks == bank)
          addresses.push_back(flow * 4);
      check_reads(addresses, tag);
      check_histograms(tag);
      check_globals(tag);
    endtask

    static task test_clear_race();
      int main_flow;
      int side_flow;
      int seq_main;
      int seq_side;
      int offset;
      int addresses [$];
      transfer_t list [$];
      response_t result [$];

      reset_block();
      generator_reset();
      write_config(0);
      main_flow = flow_in_bank(0, 33);
      side_flow = flow_in_bank(1, 34);
      seq_main = 100;
      seq_side = 500;
      for (int trial = 0; trial < 240; trial++) begin
        offset = (trial % 60) - 8;
        list = {};
        list.push_back(read_transfer(FLOW_CLEAR_ADDRESS + 4 * main_flow));
        if (trial % 3 == 0)
          list.push_back(read_transfer(BURST_HIST_CLEAR_ADDRESS + 4 * 1));
        if (trial % 3 == 1)
          list.push_back(read_transfer(RUN_HIST_CLEAR_ADDRESS + 4 * 2));
        if (trial % 4 == 2)
          list.push_back(read_transfer(4 * side_flow));
        fork
          begin
            repeat (offset < 0 ? -offset : 0) @(posedge clk_core);
            // two received, one lost: one burst of 1 after a run of 2
            for (int step = 0; step < 6; step++) begin
              send(0, 0, main_flow, seq_main);
              send(0, 0, main_flow, seq_main + 1);
              send(1, 0, side_flow, seq_side);
              send(1, 0, side_flow, seq_side + 1);
              seq_main += 3;
              seq_side += 3;
            end
          end
          begin
            repeat (offset > 0 ? offset : 0) @(posedge clk_core);
            ahb_run(list, result, 0, 1);
          end
        join
        foreach (list[index]) begin
          if (result[index].error)
            fail($sformatf("clear race: read of 0x%04x answered ERROR", list[index].address));
          else if (is_clear_address(list[index].address))
            note_clear(list[index].address, result[index].rdata);
        end
        if (trial % 8 == 7)
          wait_lanes();
      end
      drain(5.0);
      $display("clear race: %0d events, %0d lost returned by clears of flow %0d", model_events, cleared_lost[main_flow], main_flow);
      addresses = '{4 * main_flow, 4 * side_flow, BURST_HIST_ADDRESS + 4, RUN_HIST_ADDRESS + 8};
      check_reads(addresses, "clear race totals");
      check_everything("clear race");
    endtask

    // host reads on the counter pipelines while the given flows storm
    static task hammer_reads(input int flows [$]);
      transfer_t list [$];
      response_t result [$];
      bit [31:0] last [1024];
      int flow;
      real start_ns;

      for (int index = 0; index < 1024; index++)
        last[index] = 0;
      start_ns = now_ns();
      while (!lanes_idle()) begin
        if (now_ns() - start_ns > 400000.0)
          fatal($sformatf("storm descriptors still pending after 400 us (ready %b)", lane_ready));

        list = {};
        for (int index = 0; index < 12; index++)
          list.push_back(read_transfer(4 * flows[random_below(flows.size())]));
        ahb_run(list, result, 0, 1);
        foreach (list[index]) begin
          flow = list[index].address >> 2;
          if (result[index].error)
            fail($sformatf("storm: read of flow %0d answered ERROR", flow));
          else if (result[index].rdata[19:0] < last[flow][19:0] || result[index].rdata[31:20] < last[flow][31:20])
            fail($sformatf("storm: flow %0d read 0x%08x after 0x%08x", flow, result[index].rdata, last[flow]));
          else
            last[flow] = result[index].rdata;
        end
      end
    endtask

    // updates of a flow one to three bank cycles apart, with offsets and lengths of 128 and
    // more in every slot
    static task engine_forwarding();
      logic [63:0] stream [$];
      int flows [$];
      int heads [$];
      int layouts [5][8] = '{'{1, 130, 133, 2, 137, 2, 141, 2},
                             '{1, 1, 3, 130, 135, 2, 139, 2},
                             '{1, 1, 3, 1, 5, 130, 137, 2},
                             '{1, 1, 3, 1, 5, 1, 7, 130},
                             '{130, 2, 134, 2, 138, 2, 142, 2}};
      int flow;
      int head;
      int layout;
      int backlog;

      write_config(31);
      for (int bank = 0; bank < num_banks; bank++) begin
        stream = {};
        flows = {};
        heads = {};
        for (int index = 0; index < 15; index++) begin
          flow = flow_in_bank(bank, 150 + index);
          head = random_below(65536);
          layout = index % 5;
          flows.push_back(flow);
          heads.push_back(head);
          stream.push_back(make_descriptor(flow, head - 1, RESYNC));
          for (int range = 0; range < 4; range++)
            for (int offset = layouts[layout][2 * range]; offset < layouts[layout][2 * range] + layouts[layout][2 * range + 1]; offset++)
              stream.push_back(plain(flow, head + offset));
        end
        send_stream(stream);
        drain(1.0);

        // two duplicates per flow, zero to two fillers apart
        stream = {};
        backlog = 12 + 2 * random_below(4);
        for (int index = 0; index < backlog; index++)
          stream.push_back(filler(bank));
        foreach (flows[index]) begin
          layout = index % 5;
          stream.push_back(plain(flows[index], heads[index] + layouts[layout][0]));
          for (int step = 0; step < index / 5; step++)
            stream.push_back(filler(bank));
          stream.push_back(plain(flows[index], heads[index] + layouts[layout][0] + 1));
          stream.push_back(filler(bank));
        end
        for (int index = 0; index < 8; index++)
          stream.push_back(filler(bank));
        send_stream(stream);
        stream = {};
        close_by_jump(flows, stream);
        send_stream(stream);
      end
      drain(2.0);
      check_everything("forwarding");
    endtask

    static task test_fifo_storm();
      int flows [$];
      int next [1024];
      int flow;
      int base;
      int per_bank;

      reset_block();
      generator_reset();

      // every other number lost with age limit 0, so one event per descriptor; one, two and
      // eight flows per bank, so that updates of a flow follow each other at every distance
      write_config(0);
      for (int pattern = 0; pattern < 3; pattern++) begin
        per_bank = (pattern == 0) ? 1 : (pattern == 1) ? 2 : 8;
        flows = {};
        for (int bank = 0; bank < 4; bank++)
          for (int index = 0; index < per_bank; index++)
            flows.push_back(flow_in_bank(bank, 64 + 8 * pattern + index));
        foreach (flows[index])
          next[flows[index]] = random_below(65536);
        for (int round = 0; round < 640 / flows.size(); round++)
          foreach (flows[index]) begin
            flow = flows[index];
            send(lane_of(flow), 0, flow, next[flow]);
            next[flow] = (next[flow] + 2) & 16'hffff;
          end
        hammer_reads(flows);
        wait_lanes();
      end
      drain(5.0);
      check_everything("loss storm");

      // jumps over four stored ranges push five events each, and overflows one each
      write_config(31);
      flows = {};
      for (int bank = 0; bank < 4; bank++)
        for (int index = 0; index < 6; index++)
          flows.push_back(flow_in_bank(bank, 96 + index));
      foreach (flows[index]) begin
        flow = flows[index];
        next[flow] = random_below(65536);
        send(lane_of(flow), 0, flow, next[flow]);
      end
      for (int round = 0; round < 8; round++)
        foreach (flows[index]) begin
          flow = flows[index];
          base = next[flow] + 1;
          for (int range = 1; range <= 4; range++)
            send(lane_of(flow), 0, flow, (base + 3 * range) & 16'hffff);
          if (index % 3 == 2) begin
            send(lane_of(flow), 0, flow, (base + 15) & 16'hffff);
            send(lane_of(flow), 0, flow, (base + 18) & 16'hffff);
            next[flow] = base + 18;
          end else begin
            next[flow] = base + 1000 + random_below(20000);
            send(lane_of(flow), 0, flow, next[flow] & 16'hffff);
          end
        end
      hammer_reads(flows);
      drain(5.0);
      check_everything("jump storm");
      $display("FIGURE storm_events %0d", model_events);

      engine_forwarding();
    endtask

    static task test_ahb();
      transfer_t list [$];
      response_t result [$];
      bit [31:0] data;
      bit error;
      int flows [$];
      int addresses [$];
      int flow;
      int length;
      int seq;
      int address;
      int size;
      bit write;
      bit [31:0] value;
      bit [31:0] expected;
      int bin_values [$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 20, 24, 28, 32, 40, 48, 56,
                             64, 80, 96, 112, 128, 160, 192, 224, 250};

      reset_block();
      generator_reset();
      write_config(0);

      // flows whose index bits are each set alone or cleared alone, with distinct counts
      flows = '{0, 1023};
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        flows.push_back(1 << bit_index);
        flows.push_back(1023 ^ (1 << bit_index));
      end
      foreach (flows[index]) begin
        flow = flows[index];
        seq = random_below(65536);
        send(lane_of(flow), 0, flow, seq);
        for (int burst = 0; burst <= index % 3; burst++) begin
          length = 1 + (index * 7 + burst * 13) % 40;
          seq += length + 1;
          send(lane_of(flow), 0, flow, seq & 16'hffff);
        end
      end
      // bursts and runs over every histogram bin, each bin a different number of times
      flow = 300;
      seq = 0;
      send(0, 0, flow, seq);
      foreach (bin_values[index])
        for (int repeat_count = 0; repeat_count <= index % 3; repeat_count++) begin
          seq += bin_values[index] + 1;
          for (int run = 0; run < bin_values[index]; run++)
            send(0, 0, flow, (seq + run) & 16'hffff);
          seq += bin_values[index] - 1;
        end
      send(1, 0, 301, 77, ERROR_FLAG);
      send(1, 0, 301, 100);
      send(1, 0, 301, 90);
      drain(3.0);
      check_everything("register map");
      addresses = {};
      foreach (flows[index]) begin
        addresses.push_back(4 * (flows[index] ^ 1));
        addresses.push_back(4 * (flows[index] ^ 512));
      end
      check_reads(addresses, "register map neighbours");

      // CONFIG
      write_config(5);
      check_read(CONFIG_ADDRESS, "CONFIG");
      ahb_write(CONFIG_ADDRESS, 32'hffffffe7, error);
      set_age_limit(7);
      check_read(CONFIG_ADDRESS, "CONFIG upper bits");

      // ERROR responses, each without effect
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          check_error_read(4 * flows[2], "size", size);
          check_error_read(FLOW_CLEAR_ADDRESS + 4 * flows[2], "size", size);
          check_error_write(CONFIG_ADDRESS, 32'd9, "size", size);
        end
      for (int low = 1; low < 4; low++) begin
        check_error_read(FLOW_CLEAR_ADDRESS + 4 * flows[3] + low, "unaligned");
        check_error_read(BURST_HIST_CLEAR_ADDRESS + 4 + low, "unaligned");
        check_error_write(CONFIG_ADDRESS + low, 32'd9, "unaligned");
      end
      addresses = '{'h2200, 'h2204, 'h2ffc, 'h300c, 'h3020, 'h3024, 'h3100, 'h3ffc};
      if (num_banks == 2)
        addresses = '{'h2200, 'h2ffc, 'h300c, 'h3018, 'h301c, 'h3020, 'h3100, 'h3ffc};
      foreach (addresses[index])
        check_error_read(addresses[index], "unmapped");
      addresses = '{0, 4 * flows[4], FLOW_CLEAR_ADDRESS + 4 * flows[4], BURST_HIST_ADDRESS + 4, RUN_HIST_ADDRESS + 8,
                    BURST_HIST_CLEAR_ADDRESS + 4, RUN_HIST_CLEAR_ADDRESS + 8, STATUS_ADDRESS, ERROR_DROPS_ADDRESS,
                    LATE_COUNT_ADDRESS, 'h2200, 'h3ffc};
      foreach (addresses[index])
        check_error_write(addresses[index], 32'hffffffff, "read-only");
      check_everything("after ERROR responses");

      // random accesses over the whole map, sizes and directions
      for (int index = 0; index < 160; index++) begin
        address = (random_below(2) == 0) ? random_below(4096) * 4 : 'h2000 + random_below(1024) * 4;
        if (random_below(8) == 0)
          address += 1 + random_below(3);
        size = (random_below(4) == 0) ? random_below(8) : 2;
        write = random_below(4) == 0;
        if (write && random_below(2) == 0)
          address = CONFIG_ADDRESS;
        value = random32();
        expected = model_value(address);
        if (write)
          ahb_write(address, value, error, size);
        else
          ahb_read(address, data, error, size);
        if (error != expect_error(address, size, write))
          fail($sformatf("random access: %s of 0x%04x size %0d answered %s", write ? "write" : "read", address, size,
                         error ? "ERROR" : "OKAY"));
        else if (!error && write)
          set_age_limit(value & 31);
        else if (!error && data !== expected)
          fail($sformatf("random access: read of 0x%04x returned 0x%08x, expected 0x%08x", address, data, expected));
        if (!error && !write && is_clear_address(address))
          note_clear(address, data);
      end
      write_config(7);
      check_everything("after random accesses");

      // back to back, with an ERROR in the middle, continued and then cancelled
      list = {};
      list.push_back(read_transfer(4 * flows[5]));
      list.push_back(read_transfer('h2300));
      list.push_back(write_transfer(CONFIG_ADDRESS, 32'd12));
      list.push_back(read_transfer(CONFIG_ADDRESS));
      list.push_back(read_transfer(CONFIG_ADDRESS, 1));
      list.push_back(write_transfer(CONFIG_ADDRESS, 32'd21));
      list[5].cancel_on_error = 1;
      list.push_back(read_transfer(CONFIG_ADDRESS));
      list.push_back(read_transfer(FLOW_CLEAR_ADDRESS + 4 * flows[5]));
      list.push_back(read_transfer(4 * flows[5]));
      ahb_run(list, result);
      if (result[0].error || result[0].rdata !== model_value(4 * flows[5]))
        fail($sformatf("back to back: flow read returned 0x%08x", result[0].rdata));
      if (!result[1].error)
        fail("back to back: unmapped read answered OKAY");
      if (result[2].error || result[3].error || result[3].rdata !== 32'd12)
        fail($sformatf("back to back: CONFIG reads 0x%08x after a write of 12", result[3].rdata));
      if (!result[4].error)
        fail("back to back: halfword read answered OKAY");
      if (!result[5].cancelled || result[6].error || result[6].rdata !== 32'd12)
        fail($sformatf("back to back: cancelled write, CONFIG reads 0x%08x", result[6].rdata));
      if (result[7].error || result[7].rdata !== model_value(4 * flows[5]))
        fail($sformatf("back to back: read and clear returned 0x%08x", result[7].rdata));
      if (result[8].error || result[8].rdata !== 32'd0)
        fail($sformatf("back to back: flow reads 0x%08x after its clear", result[8].rdata));
      if (!result[7].error)
        note_clear(FLOW_CLEAR_ADDRESS + 4 * flows[5], result[7].rdata);
      set_age_limit(12);

      // transfers while another slave holds hready low
      list = {};
      list.push_back(other_transfer(3));
      list.push_back(read_transfer(4 * flows[6]));
      list.push_back(other_transfer(5));
      list.push_back(write_transfer(CONFIG_ADDRESS, 32'd19));
      list.push_back(other_transfer(0));
      list.push_back(read_transfer(FLOW_CLEAR_ADDRESS + 4 * flows[7]));
      list.push_back(other_transfer(2));
      list.push_back(read_transfer(CONFIG_ADDRESS));
      list.push_back(read_transfer(4 * flows[7]));
      ahb_run(list, result);
      if (result[1].error || result[1].rdata !== model_value(4 * flows[6]))
        fail($sformatf("other slave: flow read returned 0x%08x", result[1].rdata));
      if (result[5].error || result[5].rdata !== model_value(4 * flows[7]))
        fail($sformatf("other slave: read and clear returned 0x%08x", result[5].rdata));
      if (!result[5].error)
        note_clear(FLOW_CLEAR_ADDRESS + 4 * flows[7], result[5].rdata);
      if (result[3].error || result[7].rdata !== 32'd19)
        fail($sformatf("other slave: CONFIG reads 0x%08x after a write of 19", result[7].rdata));
      if (result[8].error || result[8].rdata !== 32'd0)
        fail($sformatf("other slave: flow reads 0x%08x after its clear", result[8].rdata));
      set_age_limit(19);

      // IDLE and BUSY with hsel high, and transfers for nobody
      list = {};
      for (int index = 0; index < 6; index++) begin
        list.push_back(write_transfer(CONFIG_ADDRESS, 32'd2));
        list[index].trans = (index % 2) ? 2'b01 : 2'b00;
      end
      list.push_back(read_transfer(FLOW_CLEAR_ADDRESS + 4 * flows[8]));
      list[6].trans = 2'b01;
      list.push_back(read_transfer(CONFIG_ADDRESS));
      ahb_run(list, result);
      if (result[7].error || result[7].rdata !== 32'd19)
        fail($sformatf("IDLE and BUSY: CONFIG reads 0x%08x", result[7].rdata));
      list = {};
      list.push_back(write_transfer(CONFIG_ADDRESS, 32'd3));
      list[0].select = 0;
      list.push_back(read_transfer(CONFIG_ADDRESS));
      ahb_run(list, result);
      if (result[1].error || result[1].rdata !== 32'd19)
        fail($sformatf("unselected write: CONFIG reads 0x%08x", result[1].rdata));

      // histogram read and clear, then everything again
      addresses = {};
      for (int bin = 0; bin < 32; bin += 3) begin
        addresses.push_back(BURST_HIST_CLEAR_ADDRESS + 4 * bin);
        addresses.push_back(RUN_HIST_CLEAR_ADDRESS + 4 * bin);
      end
      check_reads(addresses, "histogram clear");
      check_everything("register map after clears");

      // dividers bypassed (test_mode high, scan_en low). The bank and statistics trees run at
      // the clk_core rate, so both sweeps end after about 5.1 us.
      @(posedge hclk);
      #(2.1ns);
      core_reset_assert();
      set_test_mode(1);
      #(core_ns(6) * 1ns);
      core_reset_release();
      wait_available();
      wait_ready();
      $display("FIGURE bypass_ready_ns %0.0f", ready_rise_ns);
      addresses = {};
      foreach (flows[index])
        addresses.push_back(4 * flows[index]);
      check_reads(addresses, "bypassed dividers");
      check_histograms("bypassed dividers");
      check_globals("bypassed dividers");
      core_reset_assert();
      set_test_mode(0);
      #(core_ns(6) * 1ns);
      core_reset_release();
      wait_available();
      wait_ready();
      check_globals("after bypassed dividers");
      $display("FIGURE error_responses %0d", error_responses);
    endtask

    static task background_traffic(input int age_limit);
      while (background_on) begin
        if (lane_queue[0].size() + lane_queue[1].size() < 8)
          random_traffic(background_flows, 8, age_limit, 10, 2);
        @(posedge clk_core);
      end
    endtask

    static task start_background(input int age_limit);
      background_on = 1;
      fork
        background_traffic(age_limit);
      join_none
    endtask

    static task stop_background(input int age_limit);
      background_on = 0;
      @(posedge clk_core);
      close_flows(background_flows, age_limit);
      wait_lanes();
    endtask

    // starts a host access, asserts hresetn at its minimum length at the given data-phase cycle, and reads again at once
    static task fabric_reset_during(input int address, input int step, input real within_ns, output bit [31:0] later, output bit after_error, input int probe);
      transfer_t list [$];
      response_t result [$];
      real assert_ns;
      @(posedge hclk);
      #(INPUT_DELAY_NS * 1ns);
      drive_address(read_transfer(address));
      @(posedge hclk);
      if (!hready)
        fail("address phase not taken");
      #(INPUT_DELAY_NS * 1ns);
      drive_idle();
      repeat (step) @(posedge hclk);
      #(within_ns * 1ns);
      assert_ns = now_ns();
      fabric_reset_assert();
      fabric_reset_hold(assert_ns);
      list.push_back(read_transfer(probe));
      ahb_run(list, result, 1);
      later = result[0].rdata;
      after_error = result[0].error || result[0].aborted;
    endtask

    // starts a host read, asserts rst_n alone at the given data-phase cycle, and returns what the read ended with
    static task core_reset_during(input int address, input int step, input int phase, input int length, output bit [31:0] data, output bit error);
      transfer_t list [$];
      response_t result [$];
      list.push_back(read_transfer(address));
      fork
        ahb_run(list, result);
        begin
          @(posedge hclk);
          @(posedge hclk);
          repeat (step) @(posedge hclk);
          if (phase >= 0) begin
            while ((core_cycles - core_release_cycle) % 4 != phase)
              @(posedge clk_core);
            #(core_ns(0.31) * 1ns);
          end else begin
            #(7.3ns);
          end
          core_reset_assert();
          #(core_ns(length) * 1ns);
          core_reset_release();
        end
      join
      data = result[0].rdata;
      error = result[0].error || result[0].aborted;
    endtask

    static task test_resets();
      int flow;
      int clear_flow;
      bit [31:0] earlier;
      bit [31:0] later;
      bit [31:0] data;
      bit error;
      int phase;
      real assert_ns;

      reset_block();
      generator_reset();
      write_config(3);
      background_flows = {};
      for (int index = 0; index < 24; index++)
        background_flows.push_back(flow_in_bank(index % 4, 400 + index));
      flow = flow_in_bank(2, 450);
      clear_flow = flow_in_bank(3, 451);
      send(0, 0, flow, 10);
      send(0, 0, flow, 14);
      send(0, 0, flow, 15);
      send(0, 0, flow, 16);
      send(0, 0, flow, 17);
      send(1, 0, clear_flow, 10);
      for (int index = 0; index < 12; index++)
        for (int seq = 20 + 10 * index; seq < 25 + 10 * index; seq++)
          send(1, 0, clear_flow, seq);
      drain(3.0);
      check_flows("before hresetn");

      // hresetn alone at each step of a read and of a read and clear, with counting going on
      start_background(3);
      for (int step = 0; step < 14; step++) begin
        earlier = model_value(4 * flow);
        fabric_reset_during(4 * flow, step, 3.1 + step * 1.3, later, error, (step % 2) ? 4 * flow : CONFIG_ADDRESS);
        if (error)
          fail($sformatf("hresetn at read step %0d: first access after it answered ERROR", step));
        else if (later !== ((step % 2) ? earlier : 32'd3))
          fail($sformatf("hresetn at read step %0d: first access returned 0x%08x", step, later));
        earlier = model_value(4 * clear_flow);
        fabric_reset_during(FLOW_CLEAR_ADDRESS + 4 * clear_flow, step, 20.7 - step * 1.1, later, error, 4 * clear_flow);
        if (error)
          fail($sformatf("hresetn at clear step %0d: first access after it answered ERROR", step));
        else if (later !== earlier && later !== 32'd0)
          fail($sformatf("hresetn at clear step %0d: flow reads 0x%08x, expected 0x%08x or 0", step, later, earlier));
        else if (later == 32'd0)
          note_clear(FLOW_CLEAR_ADDRESS + 4 * clear_flow, earlier);
        if (later == 0 && earlier != 0)
          $display("hresetn at clear step %0d: the abandoned clear was carried out", step);
        for (int seq = 300 + 10 * step; seq < 305 + 10 * step; seq++)
          send(1, 0, clear_flow, seq);
      end
      stop_background(3);
      drain(3.0);
      check_everything("after hresetn alone");

      // rst_n alone in mid-traffic with a host access pending
      random_traffic(background_flows, 600, 3, 10, 0);
      repeat (100) @(posedge clk_core);
      core_reset_during(4 * flow, 1, -1, 20, data, error);
      if (!error)
        fail($sformatf("read pending at rst_n ended OKAY with 0x%08x", data));
      wait_available();
      wait_ready();
      generator_reset();
      drain(3.0);
      check_everything("after rst_n alone");

      // minimum resets in each core cycle of a statistics period, at several steps of a host read
      for (phase = 0; phase < 4; phase++) begin
        random_traffic(background_flows, 200, 16, 10, 1);
        drain(1.0);
        earlier = model_value(4 * background_flows[phase]);
        core_reset_during(4 * background_flows[phase], 1 + 3 * phase, phase, RST_N_MIN_CYCLES, data, error);
        if (!error && data !== earlier)
          fail($sformatf("minimum rst_n, phase %0d: read completed with 0x%08x, expected 0x%08x", phase, data, earlier));
        $display("minimum rst_n, phase %0d, read step %0d: %s", phase, 1 + 3 * phase, error ? "ERROR" : "OKAY");
        wait_available();
        wait_ready();
        generator_reset();
        check_flows("after minimum rst_n", '{background_flows[phase]});
      end

      // the available level falls with rst_n, so from the fourth hclk edge on every access gets
      // a two-cycle ERROR without wait states
      for (phase = 0; phase < 4; phase++) begin
        random_traffic(background_flows, 200, 16, 10, 1);
        repeat (40 + random_below(40)) @(posedge clk_core);
        while ((core_cycles - core_release_cycle) % 4 != phase)
          @(posedge clk_core);
        #(core_ns(0.23 + phase * 0.19) * 1ns);
        fork
          begin
            core_reset_assert();
            #(core_ns(RST_N_MIN_CYCLES) * 1ns);
            core_reset_release();
          end
          begin
            transfer_t list [$];
            response_t result [$];
            #(0.1ns);
            repeat (3) @(posedge hclk);
            #(INPUT_DELAY_NS * 1ns);
            list.push_back(read_transfer(4 * background_flows[phase]));
            list.push_back(read_transfer(BURST_HIST_CLEAR_ADDRESS + 4 * phase));
            list.push_back(write_transfer(CONFIG_ADDRESS, 32'd9));
            list.push_back(read_transfer(STATUS_ADDRESS));
            ahb_run(list, result, 1);
            foreach (result[index])
              if (!result[index].error || result[index].stalls != 1)
                fail($sformatf("access %0d after minimum rst_n, phase %0d: %s after %0d cycles", index, phase,
                               result[index].error ? "ERROR" : "OKAY", result[index].stalls));
          end
        join
        wait_available();
        wait_ready();
        generator_reset();
        drain(2.0);
        check_everything("after minimum rst_n in traffic");
      end

      // both resets together at their minimum lengths, in two phases
      for (phase = 0; phase < 2; phase++) begin
        random_traffic(background_flows, 200, 16, 10, 1);
        while ((core_cycles - core_release_cycle) % 4 != 2 * phase + 1)
          @(posedge clk_core);
        #(core_ns(0.33) * 1ns);
        assert_ns = now_ns();
        fabric_reset_assert();
        core_reset_assert();
        #(core_ns(RST_N_MIN_CYCLES) * 1ns);
        core_reset_release();
        fabric_reset_hold(assert_ns);
        wait_available(phase == 0);
        wait_ready();
        generator_reset();
        drain(2.0);
        check_everything("after both resets");
      end

      status_after_resets();
    endtask

    // STATUS after each reset

    static function void check_status_fields(input bit [31:0] data, input int banks, input string tag);
      bit [31:0] expected;
      expected = model_value(STATUS_ADDRESS);
      if (data[15:12] != 4'(REVISION))
        fail($sformatf("%s: STATUS REVISION reads %0d, expected %0d", tag, data[15:12], REVISION));
      if (!data[0])
        fail($sformatf("%s: STATUS available reads 0", tag));
      if (data[7:4] != 4'(banks))
        fail($sformatf("%s: STATUS NUM_BANKS reads %0d, expected %0d", tag, data[7:4], banks));
      if (data[1] != expected[1])
        fail($sformatf("%s: STATUS SATURATED reads %0d, expected %0d", tag, data[1], expected[1]));
      if ((data & ~32'h0000_f0f3) != 0)
        fail($sformatf("%s: STATUS reads 0x%08x, with bits set outside its fields", tag, data));
      note_clear(STATUS_ADDRESS, data);
    endfunction

    // lost count of one flow held at its limit, so that the flag is set and left unread
    static task saturate_flag(input int flow, inout int head, input string tag);
      send_lost_to_limit(lane_of(flow), flow, head);
      send_jumps(lane_of(flow), flow, head, '{1000});
      drain(2.0);
      if (!model_saturated)
        fail($sformatf("%s: the reference gives no saturation", tag));
    endtask

    // Reads STATUS back to back, the first read in the current hclk cycle, until one is answered
    // OKAY. Every earlier read must be answered ERROR, and without wait states once rst_n has been
    // low for four hclk cycles, because the slave then sees the available level low.
    static task poll_status(input real core_assert_ns, input int banks, input string tag);
      transfer_t list [$];
      response_t result [$];
      real start_ns;
      int errors;

      list.push_back(read_transfer(STATUS_ADDRESS));
      errors = 0;
      forever begin
        start_ns = now_ns();
        ahb_run(list, result, 1);
        if (result[0].aborted) begin
          fail($sformatf("%s: STATUS read abandoned", tag));
          return;
        end
        if (!result[0].error)
          break;
        errors++;
        if (start_ns - core_assert_ns > 4 * hclk_ps / 1000.0 && result[0].stalls != 1)
          fail($sformatf("%s: STATUS read %0.1f ns after rst_n fell answered ERROR after %0d wait states", tag,
                         start_ns - core_assert_ns, result[0].stalls));
        if (now_ns() - core_release_ns > available_limit_ns) begin
          fail($sformatf("%s: STATUS still answered ERROR %0.1f ns after rst_n rose", tag, now_ns() - core_release_ns));
          return;
        end
      end
      if (errors == 0)
        fail($sformatf("%s: the first STATUS read after the reset answered OKAY", tag));
      if (start_ns - core_release_ns < sweep_ns)
        fail($sformatf("%s: STATUS answered OKAY %0.1f ns after rst_n rose, before the sweep can end", tag,
                       start_ns - core_release_ns));
      if (result[0].address_ns < available_edge_ns)
        fail($sformatf("%s: STATUS answered OKAY to a transfer taken %0.1f ns after rst_n rose, before the third hclk edge after the sweep can end",
                       tag, result[0].address_ns - core_release_ns));
      check_status_fields(result[0].rdata, banks, tag);
      $display("%s: %0d reads answered ERROR, then STATUS 0x%08x from a read started %0.1f ns after rst_n rose",
               tag, errors, result[0].rdata, start_ns - core_release_ns);
    endtask

    static task status_after_resets();
      int banks;
      int flow;
      int head;
      int phase;
      real assert_ns;
      transfer_t list [$];
      response_t result [$];

      banks = num_banks;
      flow = pipeline_flow(0, 140);
      head = random_below(65536);
      background_flows = {};
      for (int index = 0; index < 16; index++)
        background_flows.push_back(flow_in_bank(index % num_banks, 420 + index));

      // hresetn alone at its minimum length in traffic, flag clear and then set, with a read in
      // the first hclk cycle after it
      for (int kept = 0; kept < 2; kept++) begin
        if (kept)
          saturate_flag(flow, head, "hresetn alone");
        start_background(model_age_limit);
        #(1.3us + kept * 0.4us);
        @(posedge hclk);
        #(6ns);
        fabric_reset_assert();
        repeat (9) @(posedge hclk);
        fabric_reset_release(6.0);
        list = {};
        list.push_back(read_transfer(STATUS_ADDRESS));
        ahb_run(list, result, 1);
        if (result[0].error || result[0].aborted)
          fail($sformatf("hresetn alone, flag %0d: STATUS read in the first hclk cycle after it answered ERROR", kept));
        else
          check_status_fields(result[0].rdata, banks, $sformatf("hresetn alone, flag %0d", kept));
        if (kept)
          check_status(0, "hresetn alone, read after the flag");
        stop_background(model_age_limit);
        drain(2.0);
        check_globals($sformatf("after hresetn alone, flag %0d", kept));
      end

      // rst_n alone at its minimum length in traffic, with the flag set
      saturate_flag(flow, head, "rst_n alone");
      random_traffic(background_flows, 200, model_age_limit, 10, 1);
      repeat (40 + random_below(40)) @(posedge clk_core);
      phase = random_below(4);
      while ((core_cycles - core_release_cycle) % 4 != phase)
        @(posedge clk_core);
      #(core_ns(0.31) * 1ns);
      assert_ns = now_ns();
      core_reset_assert();
      #(core_ns(RST_N_MIN_CYCLES) * 1ns);
      core_reset_release();
      @(posedge hclk);
      #(INPUT_DELAY_NS * 1ns);
      poll_status(assert_ns, banks, $sformatf("rst_n alone, phase %0d", phase));
      wait_ready();
      generator_reset();
      drain(2.0);
      check_everything("after rst_n alone");

      // both resets together at their minimum lengths, rst_n released first
      head = random_below(65536);
      saturate_flag(flow, head, "both resets");
      random_traffic(background_flows, 200, model_age_limit, 10, 1);
      repeat (40 + random_below(40)) @(posedge clk_core);
      @(posedge hclk);
      #(6ns);
      assert_ns = now_ns();
      fabric_reset_assert();
      core_reset_assert();
      #(core_ns(RST_N_MIN_CYCLES) * 1ns);
      core_reset_release();
      fabric_reset_hold(assert_ns);
      poll_status(assert_ns, banks, "both resets, rst_n released first");
      wait_ready();
      generator_reset();
      drain(2.0);
      check_globals("after both resets, rst_n released first");

      // both resets together, hresetn released first, so that a read in the first hclk cycle after
      // it meets the available level low
      head = random_below(65536);
      saturate_flag(flow, head, "both resets");
      random_traffic(background_flows, 200, model_age_limit, 10, 1);
      repeat (40 + random_below(40)) @(posedge clk_core);
      @(posedge hclk);
      #(6ns);
      assert_ns = now_ns();
      fabric_reset_assert();
      core_reset_assert();
      repeat (9) @(posedge hclk);
      fabric_reset_release(6.0);
      list = {};
      list.push_back(read_transfer(STATUS_ADDRESS));
      ahb_run(list, result, 1);
      if (result[0].aborted || !result[0].error || result[0].stalls != 1)
        fail($sformatf("both resets, hresetn released first: STATUS read while rst_n is low answered %s after %0d cycles",
                       result[0].error ? "ERROR" : "OKAY", result[0].stalls));
      repeat (2) @(posedge clk_core);
      #(core_ns(0.37) * 1ns);
      core_reset_release();
      @(posedge hclk);
      #(INPUT_DELAY_NS * 1ns);
      poll_status(assert_ns, banks, "both resets, hresetn released first");
      wait_ready();
      generator_reset();
      drain(2.0);
      check_everything("after both resets, hresetn released first");
    endtask

    // An entry that a descriptor opens must be the newest of its flow, so that the next one folds
    // into it. With head H and H+1 stored, H opens an entry and H+1 follows a cycle later on the same
    // lane: folded, the range brings the stored number to the head as a duplicate that is counted
    // nowhere, whereas alone H+1 lands behind the head and is counted late. Jumps over four stored
    // ranges hold the drain while four more jumps and zero to ten fillers queue ahead of the entry
    // on its lane, so that lane 0 opens it in each entry from 4 to 13 and lane 1 in each from 11
    // down to 2. The oldest queued jump can drain first, which moves the entry down by one.
    static task queue_newest(input int bank);
      logic [63:0] stream [$];
      int sizes [$];
      int jumpers [$];
      int partners [$];
      int flow;
      int head;
      int base;
      int addresses [$];

      flow = flow_in_bank(bank, 60);
      for (int index = 0; index < 9; index++) begin
        jumpers.push_back(flow_in_bank(bank, 61 + index));
        partners.push_back(flow_in_bank((num_banks == 2) ? bank : bank ^ 1, 61 + index));
      end
      for (int lane = 0; lane < 2; lane++) begin
        for (int fillers = 0; fillers <= 10; fillers++) begin
          stream = {};
          base = random_below(65536);
          for (int index = 0; index < 9; index++) begin
            stream.push_back(make_descriptor(jumpers[index], base + 10 * index - 1, RESYNC));
            stream.push_back(make_descriptor(partners[index], base + 10 * index - 1, RESYNC));
            for (int range = 0; range < 4; range++) begin
              stream.push_back(plain(jumpers[index], base + 10 * index + 1 + 2 * range));
              stream.push_back(plain(partners[index], base + 10 * index + 1 + 2 * range));
            end
          end
          head = random_below(65536);
          stream.push_back(make_descriptor(flow, head - 1, RESYNC));
          stream.push_back(plain(flow, head + 1));
          send_stream(stream);
          drain(1.0);

          // five jumps that the engine and the drain register take at once
          stream = {};
          for (int index = 0; index < 9; index++) begin
            stream.push_back((index < 5) ? plain(jumpers[index], base + 10 * index + 2000 + random_below(9000))
                                         : make_descriptor(random_below(1024), random_below(65536), ERROR_FLAG));
            stream.push_back(plain(partners[index], base + 10 * index + 2000 + random_below(9000)));
          end
          send_stream(stream);
          #(core_ns(20) * 1ns);

          // four queued jumps, the fillers, the entry and its fold, all on one lane
          stream = {};
          sizes = {};
          for (int index = 5; index < 9; index++)
            queue_alone(stream, sizes, plain(jumpers[index], base + 10 * index + 2000 + random_below(9000)), 0, lane);
          for (int index = 0; index < fillers; index++)
            queue_alone(stream, sizes, filler(bank), 0, lane);
          queue_alone(stream, sizes, plain(flow, head), 2, lane);
          queue_alone(stream, sizes, plain(flow, head + 1), 2, lane);
          send_stream(stream, sizes);

          drain(5.0);
          addresses = '{4 * flow, LATE_COUNT_ADDRESS + 4 * bank};
          check_reads(addresses, $sformatf("entry opened by lane %0d after %0d fillers, bank %0d", lane, fillers, bank));
        end
      end
    endtask

    static task test_queue_newest();
      reset_block();
      generator_reset();
      write_config(31);
      for (int bank = 0; bank < num_banks; bank++)
        queue_newest(bank);
      drain(2.0);
      for (int bank = 0; bank < num_banks; bank++)
        check_bank(bank, $sformatf("newest entries, bank %0d", bank));
    endtask

    // reads a register against a value from the specification's rules, which the reference must give too
    static task check_rule(input int address, input bit [31:0] value, input string name, input string tag);
      bit [31:0] data;
      bit error;
      if (model_value(address) !== value)
        fail($sformatf("%s: reference gives %s 0x%08x, the rules 0x%08x", tag, name, model_value(address), value));
      ahb_read(address, data, error);
      if (error)
        fail($sformatf("%s: read of %s answered ERROR", tag, name));
      else if (data !== value)
        fail($sformatf("%s: %s reads 0x%08x, the rules give 0x%08x", tag, name, data, value));
      if (!error && is_clear_address(address))
        note_clear(address, data);
    endtask

    // Head H with H+254 stored. H+253 and a duplicate H+254 on both lanes in one cycle, then H+255
    // on lane 0 in the next, fold into the range (H+253, 3) while the pair's entry is queued.
    // Successive heads start the pair at alternate phases of the bank clock, so that the two cycles
    // meet the bank edges in both alignments. The range jumps the window from inside the gap below
    // H+254 and declares only the 253 numbers below it with the run of 1, as one update per
    // descriptor does.
    static task jump_from_gap(input int flow, input int head, input int phase);
      string tag;
      bit [31:0] late;
      bit error;
      int bank;
      longint pairs;
      longint low;

      bank = flow % num_banks;
      tag = $sformatf("jump from inside a gap, flow %0d, head %0d, phase %0d", flow, head, phase);
      send(0, 0, flow, head - 1);
      wait_lanes();
      repeat (300) @(posedge clk_core);
      send(0, 0, flow, head + 254);
      wait_lanes();
      repeat (300) @(posedge clk_core);
      ahb_read(LATE_COUNT_ADDRESS + 4 * bank, late, error);
      if (error)
        fail($sformatf("%s: read of LATE_COUNT[%0d] answered ERROR", tag, bank));

      // the pair and the number after it, aligned to the bank phase
      pairs = same_flow_pairs;
      low = ready_low_cycles;
      while ((core_cycles - core_release_cycle) % 2 != phase)
        @(posedge clk_core);
      #(core_ns(0.25) * 1ns);
      send(0, 0, flow, head + 253);
      send(1, 0, flow, head + 254);
      send(0, 0, flow, head + 255);
      wait_lanes();
      if (same_flow_pairs != pairs + 1 || ready_low_cycles != low)
        fail($sformatf("%s: %0d pairs of the flow in one cycle, ready low in %0d cycles", tag, same_flow_pairs - pairs,
                       ready_low_cycles - low));
      repeat (300) @(posedge clk_core);

      check_rule(4 * flow, (1 << 20) | 253, $sformatf("FLOW_COUNT[%0d]", flow), tag);
      check_rule(LATE_COUNT_ADDRESS + 4 * bank, late, $sformatf("LATE_COUNT[%0d]", bank), tag);
      check_rule(BURST_HIST_CLEAR_ADDRESS + 4 * 31, 1, "burst bin 31", tag);
      check_rule(RUN_HIST_CLEAR_ADDRESS + 4 * 1, 1, "run bin 1", tag);
    endtask

    // Head H with H+200 to H+254 stored. H+150 to H+255 follow on both lanes in every cycle and
    // fold into one range of 106, while jumps over four stored ranges hold the drain as in
    // queue_long_entry. The range starts inside the gap below H+200, so a burst of 150 is declared
    // and nothing is counted late. The jumpers' bursts fall in bins 1 and 31.
    static task jump_from_gap_long(input int bank, input int head);
      logic [63:0] stream [$];
      int sizes [$];
      int jumpers [$];
      int partners [$];
      int flow;
      int base;
      string tag;
      bit [31:0] late;
      bit error;

      flow = flow_in_bank(bank, 30);
      tag = $sformatf("jump from inside a gap, flow %0d, head %0d, range of 106", flow, head);
      for (int index = 0; index < 9; index++) begin
        jumpers.push_back(flow_in_bank(bank, 31 + index));
        partners.push_back(flow_in_bank((num_banks == 2) ? bank : bank ^ 1, 31 + index));
      end
      base = random_below(65536);
      for (int index = 0; index < 9; index++) begin
        stream.push_back(make_descriptor(jumpers[index], base + 10 * index - 1, RESYNC));
        stream.push_back(make_descriptor(partners[index], base + 10 * index - 1, RESYNC));
        for (int range = 0; range < 4; range++) begin
          stream.push_back(plain(jumpers[index], base + 10 * index + 1 + 2 * range));
          stream.push_back(plain(partners[index], base + 10 * index + 1 + 2 * range));
        end
      end
      stream.push_back(plain(flow, head - 1));
      for (int offset = 200; offset < 255; offset++)
        stream.push_back(plain(flow, head + offset));
      send_stream(stream);
      drain(1.0);
      ahb_read(LATE_COUNT_ADDRESS + 4 * bank, late, error);
      if (error)
        fail($sformatf("%s: read of LATE_COUNT[%0d] answered ERROR", tag, bank));

      // five jumps that the engine and the drain register take at once
      stream = {};
      for (int index = 0; index < 9; index++) begin
        stream.push_back((index < 5) ? plain(jumpers[index], base + 10 * index + 2000 + random_below(9000))
                                     : make_descriptor(random_below(1024), random_below(65536), ERROR_FLAG));
        stream.push_back(plain(partners[index], base + 10 * index + 2000 + random_below(9000)));
      end
      send_stream(stream);
      repeat (20) @(posedge clk_core);

      // four queued jumps, then the range two a cycle
      stream = {};
      sizes = {};
      for (int index = 5; index < 9; index++)
        queue_alone(stream, sizes, plain(jumpers[index], base + 10 * index + 2000 + random_below(9000)), 0, 0);
      for (int offset = 150; offset < 256; offset += 2)
        queue_pair(stream, sizes, plain(flow, head + offset), 106, plain(flow, head + offset + 1), 106);
      send_stream(stream, sizes);
      drain(5.0);

      check_rule(4 * flow, (1 << 20) | 150, $sformatf("FLOW_COUNT[%0d]", flow), tag);
      check_rule(LATE_COUNT_ADDRESS + 4 * bank, late, $sformatf("LATE_COUNT[%0d]", bank), tag);
      check_rule(BURST_HIST_CLEAR_ADDRESS + 4 * 28, 1, "burst bin 28", tag);
      check_rule(BURST_HIST_ADDRESS + 4 * 30, 0, "burst bin 30", tag);
    endtask

    // heads around the wrap: H-1, H+254 or H+255 crosses it
    static task test_jump_inside_gap();
      int heads [8] = '{65400, 0, 31000, 65281, 65535, 65282, 1000, 0};
      int long_heads [4] = '{65450, 7, 65390, 40000};

      reset_block();
      generator_reset();
      write_config(31);
      heads[7] = random_below(65536);
      for (int round = 0; round < 8; round++)
        jump_from_gap(flow_in_bank((round / 2) % num_banks, 10 + round), heads[round], round % 2);
      for (int bank = 0; bank < num_banks; bank++)
        jump_from_gap_long(bank, long_heads[bank]);
      drain(2.0);
      check_everything("jumps from inside a gap");
    endtask

    // rst_n alone at its minimum length, released at ten points of the core cycle and once with
    // the dividers bypassed. Ready and STATUS must wait for the sweeps as the clocks allow.
    static task test_reset_release();
      reset_block();
      generator_reset();
      for (int step = 0; step <= 10; step++) begin
        @(posedge clk_core);
        #(core_ns((step % 10) * 0.1 + 0.037) * 1ns);
        core_reset_assert();
        if (step == 10)
          set_test_mode(1);
        #(core_ns(RST_N_MIN_CYCLES) * 1ns);
        core_reset_release();
        wait_available();
        wait_ready();
        $display("release %0d: ready seen at core edge %0d after rst_n rose (%0.1f ns)", step, ready_rise_edge, ready_rise_ns);
        check_globals($sformatf("release %0d", step));
      end
      core_reset_assert();
      set_test_mode(0);
      #(core_ns(RST_N_MIN_CYCLES) * 1ns);
      core_reset_release();
      wait_available();
      wait_ready();
      check_globals("after the releases");
    endtask

    // test_mode changes while rst_n is low

    // Raises test_mode at the given fraction of a core cycle after a clk_core edge, keeps it high over
    // hold_edges core edges and lowers it at the given fraction of a cycle after the last of them.
    // rst_n must be low throughout.
    static task mode_excursion(input real raise, input int hold_edges, input real lower, input string tag);
      @(posedge clk_core);
      #(core_ns(raise) * 1ns);
      if (rst_n !== 1'b0)
        fail($sformatf("%s: test_mode raised with rst_n high", tag));
      set_test_mode(1);
      repeat (hold_edges) @(posedge clk_core);
      #(core_ns(lower) * 1ns);
      if (rst_n !== 1'b0)
        fail($sformatf("%s: test_mode lowered with rst_n high", tag));
      set_test_mode(0);
    endtask

    // rst_n asserted in the given core cycle of a statistics period, test_mode raised and lowered
    // unless hold_edges is 0, and rst_n released 0.31 of a core cycle after a clk_core edge once it
    // has been low for at least the given number of core cycles
    static task mode_reset(input int phase, input real assert_at, input real raise, input int hold_edges,
                           input real lower, input real length, input string tag);
      real start_ns;
      while ((core_cycles - core_release_cycle) % 4 != phase)
        @(posedge clk_core);
      #(core_ns(assert_at) * 1ns);
      start_ns = now_ns();
      core_reset_assert();
      if (hold_edges > 0)
        mode_excursion(raise, hold_edges, lower, tag);
      @(posedge clk_core);
      while (now_ns() + core_ns(0.31) - start_ns < core_ns(length) - 0.001)
        @(posedge clk_core);
      #(core_ns(0.31) * 1ns);
      core_reset_release();
      if (now_ns() - start_ns < core_ns(RST_N_MIN_CYCLES) - 0.001)
        fail($sformatf("%s: rst_n low for %0.1f ns, below the minimum", tag, now_ns() - start_ns));
    endtask

    static task test_mode_change();
      int flows [$];
      real reference_ns;
      string tag;
      // statistics phase at assertion, then points of a core cycle after a clk_core edge: assertion,
      // raise, core edges held, lowering, and the reset length in core cycles
      real plans [8][6] = '{'{0, 0.31, 0.0, 0, 0.0, 4},
                            '{1, 0.31, 0.13, 2, 0.17, 4},
                            '{2, 0.63, 0.63, 3, 0.77, 4},
                            '{3, 0.23, 0.71, 1, 0.29, 5},
                            '{0, 0.84, 0.29, 5, 0.66, 13},
                            '{1, 0.46, 0.49, 2, 0.52, 7},
                            '{2, 0.04, 0.02, 4, 0.98, 9},
                            '{3, 0.79, 0.0, 0, 0.0, 6}};

      reset_block();
      generator_reset();
      for (int index = 0; index < 12; index++)
        flows.push_back(flow_in_bank(index % num_banks, 600 + index));

      // The divided clocks are held low while rst_n is low and start at a fixed point after its
      // release, so ready rises the same number of core cycles after every release that comes at
      // the same point of a core cycle, whatever the mode did during the reset.
      foreach (plans[index]) begin
        tag = (plans[index][3] == 0) ? $sformatf("rst_n alone, plan %0d", index) : $sformatf("test_mode in rst_n, plan %0d", index);
        random_traffic(flows, 100, 16, 10, 1);
        repeat (30 + random_below(30)) @(posedge clk_core);
        mode_reset(int'(plans[index][0]), plans[index][1], plans[index][2], int'(plans[index][3]), plans[index][4],
                   plans[index][5], tag);
        wait_available(index % 2);
        wait_ready();
        $display("%s: ready rose %0.1f ns after rst_n", tag, ready_rise_ns);
        if (index == 0)
          reference_ns = ready_rise_ns;
        else if (ready_rise_ns < reference_ns - 0.5 || ready_rise_ns > reference_ns + 0.5)
          fail($sformatf("%s: ready rose %0.1f ns after rst_n, against %0.1f ns after the first reset", tag, ready_rise_ns, reference_ns));
        generator_reset();
        drain(2.0);
        check_flows(tag);
      end

      // a case from the reference model, after both resets with test_mode raised and lowered
      fork
        begin
          @(negedge rst_n);
          mode_excursion(0.63, 2, 0.12, "case reset");
        end
        run_case("coalesce_a");
      join
      check_everything("coalesce_a after test_mode in rst_n");
    endtask

    static task test_random_start();
      real assert_ns;
      // both resets at their minimum lengths before the first clock edge, with random inputs while they are low
      #(0.5ns);
      $display("outputs before any reset: ready %b, hreadyout %b, hresp %b, hrdata 0x%08x, scan_out 0x%02x",
               lane_ready, hreadyout, hresp, hrdata, scan_out);
      #(0.5ns);
      assert_ns = now_ns();
      fabric_reset_assert();
      core_reset_assert();
      set_lanes_random(1);
      #(core_ns(RST_N_MIN_CYCLES) * 1ns);
      core_reset_release();
      set_lanes_random(0);
      repeat (8) begin
        @(posedge hclk);
        #(INPUT_DELAY_NS * 1ns);
        drive_random_bus();
      end
      drive_idle();
      fabric_reset_hold(assert_ns);
      wait_available();

      wait_ready();
      generator_reset();
      begin
        int addresses [$];
        for (int index = 0; index < 48; index++)
          addresses.push_back(4 * random_below(1024));
        check_reads(addresses, "after the first reset");
      end
      check_histograms("after the first reset");
      check_globals("after the first reset");

      background_flows = {};
      for (int index = 0; index < 32; index++)
        background_flows.push_back(random_below(1024));
      random_traffic(background_flows, 800, model_age_limit, 15, 1, 3, 2);
      drain(2.0);
      check_everything("random start traffic");

      // rst_n alone at its minimum, then hresetn alone
      random_traffic(background_flows, 300, 16, 10, 1);
      repeat (50 + random_below(4)) @(posedge clk_core);
      #(core_ns(0.41) * 1ns);
      core_reset_assert();
      #(core_ns(RST_N_MIN_CYCLES) * 1ns);
      core_reset_release();
      wait_available();
      wait_ready();
      generator_reset();
      drain(2.0);
      check_everything("after minimum rst_n");
      write_config(6);
      random_traffic(background_flows, 300, 6, 10, 1);
      #(1.9us);
      @(posedge hclk);
      #(9.4ns);
      fabric_reset_assert();
      repeat (HRESETN_MIN_CYCLES - 1) @(posedge hclk);
      fabric_reset_release(9.4);
      close_flows(background_flows, 6);
      drain(2.0);
      check_everything("after minimum hresetn");
    endtask

    static task test_throughput_2lane();
      int flows [$];
      int bank;
      int flow;

      reset_block();
      generator_reset();
      write_config(1);
      for (int index = 0; index < 64; index++)
        flows.push_back(flow_in_bank(index % 4, 500 + index));
      for (int block = 0; block < 24; block++) begin
        if (block % 3 == 2) begin
          // one bank only, over many flows, so that its queue fills
          bank = random_below(4);
          for (int index = 0; index < 80; index++) begin
            flow = flow_in_bank(bank, 64 + random_below(96));
            send_data(lane_of(flow), 0, generate_descriptor(flow, 10, 1));
          end

        end else begin
          random_traffic(flows, 120, 1, 12, (block % 3) * 3, 2, 1);
        end
        wait_lanes();
      end
      close_flows(flows, 1);
      drain(3.0);
      check_everything("two lanes");
      $display("FIGURE ready_low_cycles %0d", ready_low_cycles);
      $display("descriptors accepted: lane 0 %0d, lane 1 %0d", lane_accepted[0], lane_accepted[1]);
    endtask

    // Another flow's number next to a queued entry takes an entry of its own, and the entry's own
    // flow folds into it from either lane. The drain is held as in queue_newest, and zero to twelve
    // fillers queue ahead of the entry on its lane, so that lane 0 opens it in each entry from 0 to
    // 12 and lane 1 in each from 15 down to 3. With head H and H+1 stored, H opens the entry. Lane 0
    // then offers H-1 of a flow whose head is H-1 while lane 1 appends H+1, and lane 0 appends H+2
    // while lane 1 offers H+3 of a flow whose head is H+3. A wrong fold shows as a late number or
    // as a burst one longer when the neighbours are closed.
    static task queue_neighbours(input int bank);
      logic [63:0] stream [$];
      int sizes [$];
      int jumpers [$];
      int partners [$];
      int flow;
      int below;
      int above;
      int head;
      int base;
      int addresses [$];

      flow = flow_in_bank(bank, 70);
      below = flow_in_bank(bank, 71);
      above = flow_in_bank(bank, 72);
      for (int index = 0; index < 9; index++) begin
        jumpers.push_back(flow_in_bank(bank, 73 + index));
        partners.push_back(flow_in_bank((num_banks == 2) ? bank : bank ^ 1, 73 + index));
      end
      for (int lane = 0; lane < 2; lane++) begin
        for (int fillers = 0; fillers <= 12; fillers++) begin
          stream = {};
          base = random_below(65536);
          for (int index = 0; index < 9; index++) begin
            stream.push_back(make_descriptor(jumpers[index], base + 10 * index - 1, RESYNC));
            stream.push_back(make_descriptor(partners[index], base + 10 * index - 1, RESYNC));
            for (int range = 0; range < 4; range++) begin
              stream.push_back(plain(jumpers[index], base + 10 * index + 1 + 2 * range));
              stream.push_back(plain(partners[index], base + 10 * index + 1 + 2 * range));
            end
          end
          head = random_below(65536);
          stream.push_back(make_descriptor(flow, head - 1, RESYNC));
          stream.push_back(plain(flow, head + 1));
          stream.push_back(make_descriptor(below, head - 2, RESYNC));
          stream.push_back(make_descriptor(above, head + 2, RESYNC));
          send_stream(stream);
          drain(1.0);

          // five jumps that the engine and the drain register take at once
          stream = {};
          for (int index = 0; index < 9; index++) begin
            stream.push_back((index < 5) ? plain(jumpers[index], base + 10 * index + 2000 + random_below(9000))
                                         : make_descriptor(random_below(1024), random_below(65536), ERROR_FLAG));
            stream.push_back(plain(partners[index], base + 10 * index + 2000 + random_below(9000)));
          end
          send_stream(stream);
          #(200ns);

          // fillers and the entry on one lane, then its neighbours and folds
          stream = {};
          sizes = {};
          for (int index = 0; index < fillers; index++)
            queue_alone(stream, sizes, filler(bank), 0, lane);
          queue_alone(stream, sizes, plain(flow, head), 3, lane);
          queue_pair(stream, sizes, plain(below, head - 1), 0, plain(flow, head + 1), 3);
          queue_pair(stream, sizes, plain(flow, head + 2), 3, plain(above, head + 3), 0);
          send_stream(stream, sizes);
          stream = {};
          close_by_jump('{below, above}, stream);
          send_stream(stream);

          drain(5.0);
          addresses = '{4 * flow, 4 * below, 4 * above, LATE_COUNT_ADDRESS + 4 * bank};
          check_reads(addresses, $sformatf("neighbours of an entry opened by lane %0d after %0d fillers, bank %0d", lane, fillers, bank));
        end
      end
    endtask

    static task test_queue_neighbours();
      reset_block();
      generator_reset();
      write_config(31);
      for (int bank = 0; bank < num_banks; bank++)
        queue_neighbours(bank);
      drain(2.0);
      for (int bank = 0; bank < num_banks; bank++)
        check_bank(bank, $sformatf("neighbours, bank %0d", bank));
    endtask

    // Two flows of one counter pipeline, one in each of its banks, lose every other number at age
    // limit 0, so that each descriptor gives one burst, and both lanes offer them in the same
    // cycles. Host reads of the two flows take slots of that pipeline meanwhile, each batch with its
    // own idle time between reads, so that the banks get odd and even numbers of slots between them.
    // Both banks have events waiting throughout and take turns, so the two burst counts are never
    // more than one apart, and every read of one flow lies within one of the reads of the other
    // flow before and after it.
    static task pipeline_turns(input int pipeline, input int count);
      logic [63:0] stream [$];
      int flows [$];
      int heads [$];
      int bursts [$];
      int lead;
      real start_ns;

      for (int side = 0; side < 2; side++) begin
        flows.push_back(flow_in_bank(2 * pipeline + side, 90));
        heads.push_back(random_below(65536));
        stream.push_back(make_descriptor(flows[side], heads[side], RESYNC));
      end
      send_stream(stream);
      drain(0.5);

      stream = {};
      for (int index = 1; index <= count; index++)
        for (int side = 0; side < 2; side++)
          stream.push_back(plain(flows[side], heads[side] + 2 * index));
      start_ns = now_ns();
      fork
        send_stream(stream);
        begin
          transfer_t list [$];
          response_t result [$];
          for (int index = 0; index < 12; index++)
            list.push_back(read_transfer(4 * flows[index % 2]));
          while (bursts.size() < 2 || bursts[bursts.size() - 2] < count || bursts[bursts.size() - 1] < count) begin
            if (now_ns() - start_ns > 200000.0)
              fatal($sformatf("pipeline %0d turns: bursts still counting after 200 us", pipeline));
            ahb_run(list, result, 0, random_below(12));
            foreach (result[index]) begin
              if (result[index].error || result[index].aborted)
                fail($sformatf("pipeline %0d turns: read of flow %0d answered ERROR", pipeline, flows[index % 2]));
              bursts.push_back(int'(result[index].rdata[31:20]));
            end
          end
        end
      join

      lead = 0;
      for (int index = 1; index + 1 < bursts.size(); index++) begin
        if (bursts[index] < bursts[index - 1] - 1 || bursts[index] > bursts[index + 1] + 1)
          fail($sformatf("pipeline %0d turns: read %0d of flow %0d gave %0d bursts, the other flow %0d before and %0d after",
                         pipeline, index, flows[index % 2], bursts[index], bursts[index - 1], bursts[index + 1]));
        if (bursts[index - 1] - bursts[index] > lead)
          lead = bursts[index - 1] - bursts[index];
        if (bursts[index] - bursts[index + 1] > lead)
          lead = bursts[index] - bursts[index + 1];
      end
      $display("pipeline %0d turns: %0d reads, largest lead %0d", pipeline, bursts.size(), lead);
      check_flows($sformatf("pipeline %0d turns", pipeline));
    endtask

    static task test_pipeline_turns();
      reset_block();
      generator_reset();
      write_config(0);
      if (num_banks == 2) begin
        $display("pipeline turns: one bank per counter pipeline, nothing to take turns");
        return;
      end
      for (int pipeline = 0; pipeline < 2; pipeline++)
        pipeline_turns(pipeline, 400);
    endtask

    // A bank alone takes one range per bank cycle while its events are few. Sixty-four flows of
    // the bank follow each other on both lanes, so that no two numbers of a flow meet in the
    // queue, and every fourth update skips one number at age limit 0, which declares one burst.
    // The bank has its counter pipeline to itself, which takes each event within two bank cycles,
    // and the free count shows the pop one bank cycle later. The burst FIFO then never holds two
    // events, so every issue finds the three free entries that a full pipeline needs.
    static task bank_rate(input int bank, input int rounds);
      logic [63:0] stream [$];
      int flows [$];
      int next [$];
      longint start_cycle;
      longint cycles;

      for (int index = 0; index < 64; index++) begin
        flows.push_back(flow_in_bank(bank, 130 + index));
        next.push_back(random_below(65536));
        stream.push_back(make_descriptor(flows[index], next[index] - 1, RESYNC));
      end
      send_stream(stream);
      drain(core_ns(100) / 1000.0);

      stream = {};
      for (int round = 0; round < rounds; round++)
        foreach (flows[index]) begin
          if ((round + index) % 4 == 0)
            next[index]++;
          stream.push_back(plain(flows[index], next[index]));
          next[index]++;
        end
      start_cycle = core_cycles;
      send_stream(stream);
      cycles = core_cycles - start_cycle;
      $display("bank %0d: %0d ranges with a burst in every fourth in %0d core cycles", bank, stream.size(), cycles);
      if (cycles > 2 * stream.size())
        fail($sformatf("bank %0d took %0d ranges with a burst in every fourth in %0d core cycles, more than one range per bank cycle",
                       bank, stream.size(), cycles));
      drain(core_ns(200) / 1000.0);
      check_bank(bank, $sformatf("bank %0d rate", bank));
    endtask

    static task test_bank_rate();
      reset_block();
      generator_reset();
      write_config(0);
      for (int bank = 0; bank < num_banks; bank++)
        bank_rate(bank, 6);
    endtask

    // Jumps over four stored ranges in this bank and in the one that shares its counter pipeline
    // hold the drain. The engine and the drain register take five at once, and the given flows
    // start at their heads first.
    static task pair_hold(input int bank, input int jumpers [$], input int partners [$], input int base,
                          input int flows [$], input int heads [$]);
      logic [63:0] stream [$];
      foreach (jumpers[index]) begin
        stream.push_back(make_descriptor(jumpers[index], base + 10 * index - 1, RESYNC));
        stream.push_back(make_descriptor(partners[index], base + 10 * index - 1, RESYNC));
        for (int range = 0; range < 4; range++) begin
          stream.push_back(plain(jumpers[index], base + 10 * index + 1 + 2 * range));
          stream.push_back(plain(partners[index], base + 10 * index + 1 + 2 * range));
        end
      end
      foreach (flows[index])
        stream.push_back(make_descriptor(flows[index], heads[index] - 1, RESYNC));
      send_stream(stream);
      drain(core_ns(100) / 1000.0);

      stream = {};
      for (int index = 0; index < jumpers.size(); index++) begin
        stream.push_back((index < 5) ? plain(jumpers[index], base + 10 * index + 2000 + random_below(9000))
                                     : make_descriptor(random_below(1024), random_below(65536), ERROR_FLAG));
        stream.push_back(plain(partners[index], base + 10 * index + 2000 + random_below(9000)));
      end
      send_stream(stream);
      #(core_ns(8) * 1ns);
    endtask

    static task pair_check(input int bank, input int flows [$], input string tag);
      logic [63:0] stream [$];
      int addresses [$];
      close_by_jump(flows, stream);
      send_stream(stream);
      drain(core_ns(500) / 1000.0);
      foreach (flows[index])
        addresses.push_back(4 * flows[index]);
      addresses.push_back(LATE_COUNT_ADDRESS + 4 * bank);
      check_reads(addresses, tag);
    endtask

    // Lane 0 opens an entry for a pair of one flow in three ways. With head H, the pairs H, H+1 and
    // H+1, H each make one range of two, and a number left out is lost when the flow is closed.
    // Lane 0 opens H while lane 1 opens a resync entry at H+10, which is then the only newest entry
    // of the flow, so that H+1 in the next cycle takes an entry of its own and is counted late
    // behind the resync. The three go in turn after zero to twelve fillers on lane 0, and
    // rotated after none or one, so that lane 0 opens each of them in every entry from 0 to 12.
    static task pair_opens(input int bank, input int flows [$], input int jumpers [$], input int partners [$], input int fillers,
                           input int rotation);
      logic [63:0] stream [$];
      int sizes [$];
      int heads [$];
      int which;

      foreach (flows[index])
        heads.push_back(random_below(65536));
      pair_hold(bank, jumpers, partners, random_below(65536), flows, heads);

      for (int index = 0; index < fillers; index++)
        queue_alone(stream, sizes, filler(bank), 0, 0);
      for (int step = 0; step < 3; step++) begin
        which = (step + rotation) % 3;
        if (which == 0) begin
          queue_pair(stream, sizes, plain(flows[0], heads[0]), 0, make_descriptor(flows[0], heads[0] + 10, RESYNC), 0);
          queue_alone(stream, sizes, plain(flows[0], heads[0] + 1), 0, 0);
        end else if (which == 1) begin
          queue_pair(stream, sizes, plain(flows[1], heads[1]), 0, plain(flows[1], heads[1] + 1), 0);
        end else begin
          queue_pair(stream, sizes, plain(flows[2], heads[2] + 1), 0, plain(flows[2], heads[2]), 0);
        end
      end
      send_stream(stream, sizes);
      pair_check(bank, flows, $sformatf("pairs opened by lane 0 after %0d fillers in rotation %0d, bank %0d", fillers, rotation, bank));
    endtask

    // A pair folds into a queued entry through lane 0, and lane 1 offers the number below the
    // entry's start. Lane 1 must take an entry of its own when its number is a resync (H+5 queued,
    // then H+4 with H+3 as a resync, which restarts the flow at H+4), and when the entry is a
    // resync (a resync at H, then H+1 with H-1, which is late). The two entries are opened on one
    // lane after zero to twelve fillers, and once more in the other order, so that each lands in
    // every entry.
    static task pair_folds(input int bank, input int flows [$], input int jumpers [$], input int partners [$], input int lane,
                           input int fillers, input bit resync_first);
      logic [63:0] stream [$];
      int sizes [$];
      int heads [$];
      string order;

      foreach (flows[index])
        heads.push_back(random_below(65536));
      pair_hold(bank, jumpers, partners, random_below(65536), flows, heads);

      for (int index = 0; index < fillers; index++)
        queue_alone(stream, sizes, filler(bank), 0, lane);
      if (resync_first)
        queue_alone(stream, sizes, make_descriptor(flows[1], heads[1], RESYNC), 0, lane);
      queue_alone(stream, sizes, plain(flows[0], heads[0] + 5), 0, lane);
      if (!resync_first)
        queue_alone(stream, sizes, make_descriptor(flows[1], heads[1], RESYNC), 0, lane);
      queue_pair(stream, sizes, plain(flows[0], heads[0] + 4), 0, make_descriptor(flows[0], heads[0] + 3, RESYNC), 0);
      queue_pair(stream, sizes, plain(flows[1], heads[1] + 1), 0, plain(flows[1], heads[1] - 1), 0);
      send_stream(stream, sizes);
      if (resync_first)
        order = "resync first";
      else
        order = "resync second";
      pair_check(bank, flows, $sformatf("pairs folding into entries opened by lane %0d after %0d fillers, %s, bank %0d", lane, fillers,
                                        order, bank));
    endtask

    // An entry of 254 numbers from the head takes one more through lane 0, and lane 1 offers the
    // number below its start, which must take an entry of its own and is counted late. Four
    // queued jumps on one lane and zero to seven fillers on the other place the entry in each of
    // the 16 entries in turn.
    static task pair_full(input int bank, input int flow, input int jumpers [$], input int partners [$], input int round);
      logic [63:0] stream [$];
      int sizes [$];
      int head;
      int base;
      int lane;

      head = random_below(65536);
      base = random_below(65536);
      pair_hold(bank, jumpers, partners, base, '{flow}, '{head});

      lane = round / 8;
      for (int index = 5; index < 9; index++)
        queue_alone(stream, sizes, plain(jumpers[index], base + 10 * index + 2000 + random_below(9000)), 0, 1 - lane);
      for (int index = 0; index < round % 8; index++)
        queue_alone(stream, sizes, filler(bank), 0, lane);
      queue_alone(stream, sizes, plain(flow, head), 0, lane);
      queue_alone(stream, sizes, plain(flow, head + 1), 0, lane);
      for (int index = 2; index < 254; index += 2)
        queue_pair(stream, sizes, plain(flow, head + index), 0, plain(flow, head + index + 1), 0);
      queue_pair(stream, sizes, plain(flow, head + 254), 0, plain(flow, head - 1), 0);
      send_stream(stream, sizes);
      pair_check(bank, '{flow}, $sformatf("full entry opened by lane %0d after %0d fillers, bank %0d", lane, round % 8, bank));
    endtask

    static task test_queue_pairs();
      int jumpers [$];
      int partners [$];

      reset_block();
      generator_reset();
      write_config(31);
      for (int bank = 0; bank < num_banks; bank++) begin
        jumpers = {};
        partners = {};
        for (int index = 0; index < 9; index++) begin
          jumpers.push_back(flow_in_bank(bank, 120 + index));
          partners.push_back(flow_in_bank((num_banks == 2) ? bank : bank ^ 1, 120 + index));
        end
        for (int rotation = 0; rotation < 3; rotation++)
          for (int fillers = 0; fillers <= ((rotation == 0) ? 12 : 1); fillers++)
            pair_opens(bank, '{flow_in_bank(bank, 110), flow_in_bank(bank, 111), flow_in_bank(bank, 112)}, jumpers, partners, fillers,
                       rotation);
        for (int lane = 0; lane < 2; lane++) begin
          for (int fillers = 0; fillers <= 12; fillers++)
            pair_folds(bank, '{flow_in_bank(bank, 113), flow_in_bank(bank, 114)}, jumpers, partners, lane, fillers, 0);
          pair_folds(bank, '{flow_in_bank(bank, 113), flow_in_bank(bank, 114)}, jumpers, partners, lane, 0, 1);
        end
        for (int round = 0; round < 16; round++)
          pair_full(bank, flow_in_bank(bank, 115), jumpers, partners, round);
      end
      drain(core_ns(200) / 1000.0);
      for (int bank = 0; bank < num_banks; bank++)
        check_bank(bank, $sformatf("pairs, bank %0d", bank));
    endtask

  endclass

  benguela_sga dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .desc0_valid (lane_valid[0]),
    .desc0_data  (lane_data[0]),
    .desc0_ready (lane_ready[0]),
    .desc1_valid (lane_valid[1]),
    .desc1_data  (lane_data[1]),
    .desc1_ready (lane_ready[1]),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // the design's inputs are written only here, because the simulator does not evaluate the
  // design logic again after an input is written from a class method alone
  always @(inputs_changed) begin
    rst_n = next_rst_n;
    hresetn = next_hresetn;
    hsel = next_hsel;
    haddr = next_haddr;
    htrans = next_htrans;
    hwrite = next_hwrite;
    hsize = next_hsize;
    hwdata = next_hwdata;
    other_phase = next_other_phase;
    other_ready = next_other_ready;
    test_mode = next_test_mode;
  end

  always @(posedge clk_core) begin
    bit [1:0] accepted;
    core_cycles++;

    // earliest end of the counter sweep
    if (sweep_pending && core_cycles - core_release_cycle == ready_earliest_edge - 1) begin
      sweep_pending = 0;
      sweep_end_ns = bench::now_ns();
    end

    // ready must stay low in reset and through the sweeps
    if (ready_checks) begin
      if (!rst_n && lane_ready != 2'b00)
        bench::fail("ready high while rst_n is low");
      else if (lane_ready != 2'b00 && bench::now_ns() - core_release_ns < sweep_ns)
        bench::fail($sformatf("ready high %0.1f ns after rst_n rose, before the sweep can end", bench::now_ns() - core_release_ns));
      else if (lane_ready != 2'b00 && core_cycles - core_release_cycle <= ready_earliest_edge)
        bench::fail($sformatf("ready high at core edge %0d after rst_n rose, loaded before edge %0d", core_cycles - core_release_cycle,
                              ready_earliest_edge));
      if (rst_n && !ready_seen && lane_ready == 2'b11)
        ready_rise_edge = core_cycles - core_release_cycle;
      if (rst_n && !ready_seen && lane_ready == 2'b11) begin
        ready_seen = 1;
        ready_rise_ns = bench::now_ns() - core_release_ns;
      end
      if (rst_n && ready_seen && lane_ready != 2'b11)
        ready_low_cycles++;
    end

    // transfers, lane 0 first
    accepted = 2'b00;
    for (int lane = 0; lane < 2; lane++)
      if (lane_valid[lane] && lane_ready[lane]) begin
        accepted[lane] = 1'b1;
        if (!lanes_random && lane_current[lane].group_size > 0)
          bench::model_group_member(lane_data[lane], lane_current[lane].group_size);
        else
          bench::model_descriptor(lane_data[lane]);
        lane_accepted[lane]++;
        lane_busy[lane] = 0;
      end
    if (accepted == 2'b11 && lane_data[0][9:0] == lane_data[1][9:0])
      same_flow_pairs++;
    if (measure && lane_valid == 2'b11) begin
      offered_cycles++;
      offered_accepted += accepted[0] + accepted[1];
      if (offered_first_ns < 0.0)
        offered_first_ns = bench::now_ns();
      offered_last_ns = bench::now_ns();
    end

    // offers
    for (int lane = 0; lane < 2 && lanes_random; lane++) begin
      next_lane_valid[lane] = 1'(bench::random32());
      next_lane_data[lane] = {bench::random32(), bench::random32()};
    end
    for (int lane = 0; lane < 2 && !lanes_random; lane++) begin
      if (!lane_busy[lane] && lane_queue[lane].size() != 0) begin
        lane_current[lane] = lane_queue[lane].pop_front();
        lane_busy[lane] = 1;
        lane_wait[lane] = lane_current[lane].gap;
      end
      if (lane_busy[lane] && lane_valid[lane] && !accepted[lane]) begin
        // hold until ready
      end else if (lane_busy[lane] && lane_wait[lane] == 0) begin
        next_lane_valid[lane] = 1'b1;
        next_lane_data[lane] = lane_current[lane].data;
      end else begin
        if (lane_busy[lane])
          lane_wait[lane]--;
        next_lane_valid[lane] = 1'b0;
        next_lane_data[lane] = {bench::random32(), bench::random32()};
      end
    end
  end

  // lanes after the input delay
  always @(posedge clk_core) begin
    #(INPUT_DELAY_NS * 1ns);
    lane_valid = next_lane_valid;
    lane_data = next_lane_data;
  end

  assign hready = other_phase ? other_ready : hreadyout;

  initial forever begin
    wait (server_busy);
    bench::ahb_engine(server_list, server_result, server_aligned, server_gap);

    server_busy = 0;
  end

  // every reset lasts at least its minimum length
  real rst_n_fell_ns = 0.0;
  real hresetn_fell_ns = 0.0;

  always @(negedge rst_n)
    rst_n_fell_ns = bench::now_ns();

  always @(posedge rst_n)
    if (bench::now_ns() - rst_n_fell_ns < bench::core_ns(RST_N_MIN_CYCLES) - 0.001)
      bench::fail($sformatf("rst_n low for %0.1f ns, below its minimum of %0d core cycles", bench::now_ns() - rst_n_fell_ns, RST_N_MIN_CYCLES));

  always @(negedge hresetn)
    hresetn_fell_ns = bench::now_ns();

  always @(posedge hresetn)
    if (bench::now_ns() - hresetn_fell_ns < HRESETN_MIN_CYCLES * bench::hclk_ns() - 0.001)
      bench::fail($sformatf("hresetn low for %0.1f ns, below its minimum of %0d hclk cycles", bench::now_ns() - hresetn_fell_ns, HRESETN_MIN_CYCLES));

  // hclk edges after the earliest end of the counter sweep
  always @(posedge hclk)
    if (sweep_hclk_edges < AVAILABLE_EDGE && bench::now_ns() > sweep_end_ns) begin
      sweep_hclk_edges++;
      if (sweep_hclk_edges == AVAILABLE_EDGE)
        available_edge_ns = bench::now_ns();
    end

  always @(posedge hclk) begin
    if (!hresetn) begin
      monitor_phase = 0;
      monitor_idle_phase = 0;
      monitor_error_first = 0;
    end else begin
      if (ahb_checks) begin
        if (monitor_error_first) begin
          if (!(hresp && hreadyout))
            bench::fail($sformatf("second cycle of ERROR shows hresp %b hreadyout %b", hresp, hreadyout));
          monitor_error_first = 0;
          error_responses++;
        end else if (monitor_phase) begin
          if (hresp && !hreadyout)
            monitor_error_first = 1;
          else if (hresp && hreadyout)
            bench::fail("ERROR response without its first cycle");
          if (monitor_idle_phase && !(hreadyout && !hresp))
            bench::fail($sformatf("IDLE or BUSY transfer answered hreadyout %b hresp %b", hreadyout, hresp));
        end else if (!hreadyout || hresp) begin
          bench::fail($sformatf("slave outside a data phase shows hreadyout %b hresp %b", hreadyout, hresp));
        end
      end
      if (hready) begin
        monitor_phase = hsel;
        monitor_idle_phase = hsel && !htrans[1];
      end
    end
  end

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    // several tests may run in one simulation, separated by commas
    test_names = {};
    name_start = 0;
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name.getc(index) == 8'h2c) begin
        test_names.push_back(test_name.substr(name_start, index - 1));
        name_start = index + 1;
      end
    case (test_names[0])
      "clear_race": hclk_ps = 25100;
      "resets": begin
        hclk_ps = 24930;
        hclk_phase_ps = 7700;
      end
      "random_start": hclk_ps = 25060;
      "fifo_storm": hclk_phase_ps = 17300;
      default: ;
    endcase
    void'($value$plusargs("hclk_ps=%d", hclk_ps));
    void'($value$plusargs("hclk_phase_ps=%d", hclk_phase_ps));
    bench::set_bounds(0);
    random_state = random_state ^ (32'(seed) * 32'h9e3779b9);
    if (random_state == 0)
      random_state = 1;
    for (int lane = 0; lane < 2; lane++) begin
      lane_busy[lane] = 0;
      lane_wait[lane] = 0;
      lane_accepted[lane] = 0;
    end
    bench::model_reset();
    bench::generator_reset();

    fork
      forever #(period_ns * 0.5ns) clk_core = ~clk_core;
      begin
        #(hclk_phase_ps * 1ps);
        forever #(hclk_ps * 0.5ps) hclk = ~hclk;
      end
      begin
        #(watchdog_us * 1us);
        bench::fatal($sformatf("watchdog: test %s still running", test_name));
      end
    join_none

    $display("test %s, clk_core %0.3f ns, hclk %0.3f ns from %0.3f ns, seed %0d", test_name, period_ns,
             hclk_ps / 1000.0, hclk_phase_ps / 1000.0, seed);
    foreach (test_names[index])
    case (test_names[index])
      "workload": bench::test_workload();
      "random": bench::test_random();
      "directed": bench::test_directed();
      "saturation": bench::saturation_flag_tests();
      "coalesce": bench::test_coalesce();
      "clear_race": bench::test_clear_race();
      "fifo_storm": bench::test_fifo_storm();
      "ahb": bench::test_ahb();
      "resets": bench::test_resets();
      "status_resets": begin
        bench::reset_block();
        bench::generator_reset();
        bench::status_after_resets();
      end
      "mode_change": begin
        if ($test$plusargs("after_resets"))
          bench::test_resets();
        bench::test_mode_change();
      end
      "random_start": bench::test_random_start();
      "throughput_2lane": bench::test_throughput_2lane();
      "queue_newest": bench::test_queue_newest();
      "jump_inside_gap": bench::test_jump_inside_gap();
      "reset_release": bench::test_reset_release();
      "queue_neighbours": bench::test_queue_neighbours();
      "pipeline_turns": bench::test_pipeline_turns();
      "bank_rate": bench::test_bank_rate();
      "queue_pairs": bench::test_queue_pairs();
      default: bench::fail($sformatf("unknown test %s", test_names[index]));
    endcase
    if (case_expects != 0)
      $display("%0d expects checked, %0d differ from the bench's own reference", case_expects, model_notes);
    bench::finish_run();
  end

endmodule
