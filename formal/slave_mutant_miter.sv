module slave_mutant_miter #(
  parameter bit FREE_BUS = 1'b0,
  parameter bit STATS_DECODE = 1'b0
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        other_ready,
  input  logic        host_ack,
  input  logic [31:0] host_rdata,
  input  logic        stat_available
);

  localparam logic [1:0] COMMAND_WRITE = 2'd2;

  logic [31:0] original_hrdata;
  logic        original_hreadyout;
  logic        original_hresp;
  logic        original_host_req;
  logic [13:0] original_host_addr;
  logic [1:0]  original_host_command;
  logic [31:0] original_host_wdata;

  logic [31:0] mutant_hrdata;
  logic        mutant_hreadyout;
  logic        mutant_hresp;
  logic        mutant_host_req;
  logic [13:0] mutant_host_addr;
  logic [1:0]  mutant_host_command;
  logic [31:0] mutant_host_wdata;

  // bus ready
  // On AHB-Lite a slave sees the ready of the slave whose data phase is on
  // the bus, so in its own data phase it sees its own hreadyout. FREE_BUS
  // drops that rule, and the bus ready is then any value.
  logic own_phase;
  logic hready;

  assign hready = (own_phase && !FREE_BUS) ? original_hreadyout : other_ready;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      own_phase <= 1'b0;
    end else if (hready) begin
      own_phase <= hsel;
    end
  end

  sga_ahb_slave #(
    .NUM_BANKS (4)
  ) u_original (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (original_hrdata),
    .hreadyout      (original_hreadyout),
    .hresp          (original_hresp),
    .host_req       (original_host_req),
    .host_addr      (original_host_addr),
    .host_command   (original_host_command),
    .host_wdata     (original_host_wdata),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata),
    .stat_available (stat_available)
  );

  sga_ahb_slave_mutant #(
    .NUM_BANKS (4)
  ) u_mutant (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (mutant_hrdata),
    .hreadyout      (mutant_hreadyout),
    .hresp          (mutant_hresp),
    .host_req       (mutant_host_req),
    .host_addr      (mutant_host_addr),
    .host_command   (mutant_host_command),
    .host_wdata     (mutant_host_wdata),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata),
    .stat_available (stat_available)
  );

  // hresetn for its minimum of ten cycles at the start, which also settles the
  // synchronizers that have no reset
  logic [3:0] reset_cycles = 4'd0;

  always_ff @(posedge hclk) begin
    if (reset_cycles != 4'd10) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  always_comb begin
    if (reset_cycles != 4'd10) begin
      assume (!hresetn);
    end
  end

  // statistics decode
  // The statistics unit reads the command only in these four terms (a counter
  // clear only in a counter access, a histogram clear only outside one), so
  // with STATS_DECODE two commands that agree in all of them count as equal.
  // Its macros and counters are outside the cone of the comparison.
  logic [3:0] original_decode;
  logic [3:0] mutant_decode;

  if (STATS_DECODE) begin : g_decode
    sga_stats #(
      .NUM_BANKS (4)
    ) u_original_stats (
      .clk_stat       (hclk),
      .rst_stat_n     (hresetn),
      .scan_en        (1'b0),
      .fifo_valid     ('0),
      .fifo_data      ('0),
      .fifo_pop       (),
      .host_req       (original_host_req),
      .host_addr      (original_host_addr),
      .host_command   (original_host_command),
      .host_wdata     (original_host_wdata),
      .host_ack       (),
      .host_rdata     (),
      .stat_available (),
      .error_drops    ('0),
      .late_count     ('0),
      .age_limit      ()
    );

    sga_stats #(
      .NUM_BANKS (4)
    ) u_mutant_stats (
      .clk_stat       (hclk),
      .rst_stat_n     (hresetn),
      .scan_en        (1'b0),
      .fifo_valid     ('0),
      .fifo_data      ('0),
      .fifo_pop       (),
      .host_req       (mutant_host_req),
      .host_addr      (mutant_host_addr),
      .host_command   (mutant_host_command),
      .host_wdata     (mutant_host_wdata),
      .host_ack       (),
      .host_rdata     (),
      .stat_available (),
      .error_drops    ('0),
      .late_count     ('0),
      .age_limit      ()
    );

    assign original_decode = {u_original_stats.counter_access, u_original_stats.counter_access && u_original_stats.counter_clear,
                              !u_original_stats.counter_access && u_original_stats.histogram_page && u_original_stats.histogram_clear,
                              original_host_command == COMMAND_WRITE};
    assign mutant_decode = {u_mutant_stats.counter_access, u_mutant_stats.counter_access && u_mutant_stats.counter_clear,
                            !u_mutant_stats.counter_access && u_mutant_stats.histogram_page && u_mutant_stats.histogram_clear,
                            mutant_host_command == COMMAND_WRITE};
  end else begin : g_command
    assign original_decode = {2'd0, original_host_command};
    assign mutant_decode = {2'd0, mutant_host_command};
  end

  // ports
  // The request words have no reset and are read only while the request is
  // up, and the write data only with a write command.
  logic ports_equal;
  logic request_equal;

  always_comb begin
    ports_equal = (mutant_hrdata == original_hrdata)
      && (mutant_hreadyout == original_hreadyout)
      && (mutant_hresp == original_hresp)
      && (mutant_host_req == original_host_req);
    request_equal = !original_host_req
      || ((mutant_host_addr == original_host_addr)
          && (mutant_decode == original_decode)
          && (original_host_command != COMMAND_WRITE || mutant_host_wdata == original_host_wdata));
    ports_match: assert (ports_equal);
    request_match: assert (request_equal);
  end

endmodule
