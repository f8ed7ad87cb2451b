module stats_decode_check (
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 hsel,
  input  logic [13:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [31:0]          hwdata,
  input  logic                 other_ready,
  input  logic [3:0]           fifo_valid,
  input  logic [3:0][35:0]     fifo_data,
  input  logic [31:0]          error_drops,
  input  logic [3:0][31:0]     late_count
);

  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        host_req;
  logic [13:0] host_addr;
  logic [1:0]  host_command;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        stat_available;

  // bus ready, as in the slave comparisons
  logic own_phase;
  logic hready;

  assign hready = own_phase ? hreadyout : other_ready;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      own_phase <= 1'b0;
    end else if (hready) begin
      own_phase <= hsel;
    end
  end

  sga_ahb_slave #(
    .NUM_BANKS (4)
  ) u_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .host_req       (host_req),
    .host_addr      (host_addr),
    .host_command   (host_command),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata),
    .stat_available (stat_available)
  );

  sga_stats #(
    .NUM_BANKS (4)
  ) u_original (
    .clk_stat       (hclk),
    .rst_stat_n     (hresetn),
    .scan_en        (1'b0),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_pop       (),
    .host_req       (host_req),
    .host_addr      (host_addr),
    .host_command   (host_command),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata),
    .stat_available (stat_available),
    .error_drops    (error_drops),
    .late_count     (late_count),
    .age_limit      ()
  );

  // The second copy reads the same request words, and only its page decode
  // is compared.
  sga_stats_mutant #(
    .NUM_BANKS (4)
  ) u_mutant (
    .clk_stat       (hclk),
    .rst_stat_n     (hresetn),
    .scan_en        (1'b0),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_pop       (),
    .host_req       (host_req),
    .host_addr      (host_addr),
    .host_command   (host_command),
    .host_wdata     (host_wdata),
    .host_ack       (),
    .host_rdata     (),
    .stat_available (),
    .error_drops    (error_drops),
    .late_count     (late_count),
    .age_limit      ()
  );

  // hresetn for its minimum of ten cycles at the start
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

  // page decode
  // The statistics unit reads its page decode only in a register access,
  // so the copies agree wherever a register access starts.
  always_comb begin
    if (u_original.register_start) begin
      pages_match: assert ((u_mutant.counter_page == u_original.counter_page)
                           && (u_mutant.histogram_page == u_original.histogram_page)
                           && (u_mutant.control_page == u_original.control_page));
    end
  end

endmodule
