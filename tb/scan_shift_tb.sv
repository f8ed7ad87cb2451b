module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int COMPARED = 256;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 40.0;

  // ports
  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  wire         desc0_ready;
  wire         desc1_ready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  benguela_sga dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .desc0_valid (1'b0),
    .desc0_data  (64'd0),
    .desc0_ready (desc0_ready),
    .desc1_valid (1'b0),
    .desc1_data  (64'd0),
    .desc1_ready (desc1_ready),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (1'b0),
    .haddr       (14'd0),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'd2),
    .hwdata      (32'd0),
    .hready      (1'b1),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // chain lengths from the netlist
  int length [CHAINS];
  int edges = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +chain_length_%0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH - COMPARED) begin
        $fatal(1, "chain %0d: length %0d out of range", chain, length[chain]);
      end
      edges = (length[chain] + COMPARED > edges) ? length[chain] + COMPARED : edges;
    end
  end

  // patterns
  // every chain gets its own pseudo-random stream, so that a chain that is
  // joined to another one or offset by a flop does not line up by chance
  logic pattern [CHAINS][MAX_LENGTH];
  logic seen [CHAINS][MAX_LENGTH];

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (chain * 32'h01000193);
      for (int bit_index = 0; bit_index < MAX_LENGTH; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = state[31];
      end
    end
  end

  // shift
  // both clocks run in phase at the shift period, the inputs change at the
  // falling edge and the outputs are read just before it
  initial begin
    #1;
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      #(PERIOD_NS / 2);
      clk_core = 1'b1;
      hclk = 1'b1;
      #(PERIOD_NS / 2 - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][edge_index + 1] = scan_out[chain];
      end
      #1;
      clk_core = 1'b0;
      hclk = 1'b0;
    end
    check();
    $finish;
  end

  // latency
  // the latency is the first edge at which scan_out starts repeating the
  // pattern bit for bit; it must equal the length traced in the netlist
  function automatic bit lines_up(int chain, int latency);
    for (int bit_index = 0; bit_index < COMPARED; bit_index++) begin
      if (seen[chain][latency + bit_index] !== pattern[chain][bit_index]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int differences(int chain, int latency);
    int count = 0;
    for (int bit_index = 0; bit_index < COMPARED; bit_index++) begin
      count += (seen[chain][latency + bit_index] !== pattern[chain][bit_index]);
    end
    return count;
  endfunction

  task automatic check();
    int failures = 0;
    $display("chain  length  latency  wrong bits  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int latency = -1;
      int wrong;
      for (int candidate = 1; candidate + COMPARED <= edges + 1; candidate++) begin
        if (lines_up(chain, candidate)) begin
          latency = candidate;
          break;
        end
      end
      wrong = differences(chain, length[chain]);
      if (latency == length[chain]) begin
        $display("%5d  %6d  %7d  %10d  pass", chain, length[chain], latency, wrong);
      end else begin
        failures++;
        $display("%5d  %6d  %7d  %10d  FAIL", chain, length[chain], latency, wrong);
        if (latency < 0) begin
          $error("chain %0d: pattern never appears at scan_out, %0d shift clocks expected", chain, length[chain]);
        end else begin
          $error("chain %0d: pattern appears after %0d shift clocks, %0d expected", chain, latency, length[chain]);
        end
      end
    end
    $display("%0d shift clocks, %0d bits compared on each chain", edges, COMPARED);
    $display("scan shift: %s", failures == 0 ? "PASS" : "FAIL");
  endtask

endmodule
