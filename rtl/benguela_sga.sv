module benguela_sga #(
  parameter int NUM_BANKS = 4
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        desc0_valid,
  input  logic [63:0] desc0_data,
  output logic        desc0_ready,
  input  logic        desc1_valid,
  input  logic [63:0] desc1_data,
  output logic        desc1_ready,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int INDEX_BITS = 10 - BANK_BITS;

  logic clk_core_tree;
  logic clk_bank;
  logic clk_stat;
  logic bank_edge_next;
  logic rst_core_n;
  logic rst_bank_n;
  logic rst_stat_n;

  logic sweep_done;
  logic [NUM_BANKS-1:0][4:0] queue_free;
  logic [NUM_BANKS-1:0][1:0] push_valid;
  logic [NUM_BANKS-1:0][1:0][INDEX_BITS-1:0] push_index;
  logic [NUM_BANKS-1:0][1:0][15:0] push_seq;
  logic [NUM_BANKS-1:0][1:0] push_resync;
  logic [31:0] error_drops;

  logic [NUM_BANKS-1:0] drain_valid;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] drain_index;
  logic [NUM_BANKS-1:0][15:0] drain_seq;
  logic [NUM_BANKS-1:0][7:0] drain_count;
  logic [NUM_BANKS-1:0] drain_resync;
  logic [NUM_BANKS-1:0] drain_take;

  logic [NUM_BANKS-1:0] event_valid;
  logic [NUM_BANKS-1:0][9:0] event_flow;
  logic [NUM_BANKS-1:0][15:0] event_burst;
  logic [NUM_BANKS-1:0][9:0] event_run;
  logic [NUM_BANKS-1:0][2:0] fifo_free;
  logic [NUM_BANKS-1:0][31:0] late_count;
  logic [NUM_BANKS-1:0] engine_sweep_done;

  logic [NUM_BANKS-1:0] fifo_valid;
  logic [NUM_BANKS-1:0][35:0] fifo_data;
  logic [NUM_BANKS-1:0] fifo_pop;

  logic [4:0] age_limit;
  logic stat_available;
  logic host_req;
  logic [13:0] host_addr;
  logic [1:0] host_command;
  logic [31:0] host_wdata;
  logic host_ack;
  logic [31:0] host_rdata;

  // clocks and resets
  sga_clock_gen u_clock_gen (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .rst_core_n     (rst_core_n),
    .rst_bank_n     (rst_bank_n),
    .clk_core_tree  (clk_core_tree),
    .clk_bank       (clk_bank),
    .clk_stat       (clk_stat),
    .bank_edge_next (bank_edge_next)
  );

  sga_reset_sync u_reset_core (
    .clk       (clk_core_tree),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  // The bank and statistics synchronizers clear from the pin, not from the
  // synchronizer before them, because their clocks stop during reset and a
  // chained one would stay released when the net before it started low.
  sga_reset_sync u_reset_bank (
    .clk       (clk_bank),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_bank_n)
  );

  sga_reset_sync u_reset_stat (
    .clk       (clk_stat),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_stat_n)
  );

  // descriptor lanes
  // the timestamp in bits 63:32 is not read
  assign sweep_done = stat_available & (&engine_sweep_done);

  sga_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ingress (
    .clk_core_tree (clk_core_tree),
    .rst_core_n    (rst_core_n),
    .desc0_valid   (desc0_valid),
    .desc0_data    (desc0_data[31:0]),
    .desc0_ready   (desc0_ready),
    .desc1_valid   (desc1_valid),
    .desc1_data    (desc1_data[31:0]),
    .desc1_ready   (desc1_ready),
    .sweep_done    (sweep_done),
    .queue_free    (queue_free),
    .push_valid    (push_valid),
    .push_index    (push_index),
    .push_seq      (push_seq),
    .push_resync   (push_resync),
    .error_drops   (error_drops)
  );

  // banks
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    sga_coalesce_queue #(
      .INDEX_BITS (INDEX_BITS)
    ) u_queue (
      .clk_core_tree  (clk_core_tree),
      .rst_core_n     (rst_core_n),
      .scan_en        (scan_en),
      .push_valid     (push_valid[bank]),
      .push_index     (push_index[bank]),
      .push_seq       (push_seq[bank]),
      .push_resync    (push_resync[bank]),
      .free_count     (queue_free[bank]),
      .bank_edge_next (bank_edge_next),
      .drain_valid    (drain_valid[bank]),
      .drain_index    (drain_index[bank]),
      .drain_seq      (drain_seq[bank]),
      .drain_count    (drain_count[bank]),
      .drain_resync   (drain_resync[bank]),
      .drain_take     (drain_take[bank])
    );

    sga_range_engine #(
      .BANK      (bank),
      .NUM_BANKS (NUM_BANKS)
    ) u_engine (
      .clk_bank     (clk_bank),
      .rst_bank_n   (rst_bank_n),
      .scan_en      (scan_en),
      .drain_valid  (drain_valid[bank]),
      .drain_index  (drain_index[bank]),
      .drain_seq    (drain_seq[bank]),
      .drain_count  (drain_count[bank]),
      .drain_resync (drain_resync[bank]),
      .drain_take   (drain_take[bank]),
      .age_limit    (age_limit),
      .fifo_free    (fifo_free[bank]),
      .event_valid  (event_valid[bank]),
      .event_flow   (event_flow[bank]),
      .event_burst  (event_burst[bank]),
      .event_run    (event_run[bank]),
      .late_count   (late_count[bank]),
      .sweep_done   (engine_sweep_done[bank])
    );

    sga_burst_fifo u_fifo (
      .clk_bank   (clk_bank),
      .rst_bank_n (rst_bank_n),
      .clk_stat   (clk_stat),
      .rst_stat_n (rst_stat_n),
      .push_valid (event_valid[bank]),
      .push_data  ({event_flow[bank], event_burst[bank], event_run[bank]}),
      .free_count (fifo_free[bank]),
      .pop_valid  (fifo_valid[bank]),
      .pop_data   (fifo_data[bank]),
      .pop        (fifo_pop[bank])
    );
  end

  // statistics
  sga_stats #(
    .NUM_BANKS (NUM_BANKS)
  ) u_stats (
    .clk_stat       (clk_stat),
    .rst_stat_n     (rst_stat_n),
    .scan_en        (scan_en),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_pop       (fifo_pop),
    .host_req       (host_req),
    .host_addr      (host_addr),
    .host_command   (host_command),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata),
    .stat_available (stat_available),
    .error_drops    (error_drops),
    .late_count     (late_count),
    .age_limit      (age_limit)
  );

  // host interface
  sga_ahb_slave #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ahb_slave (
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

  // the flow replaces these with the scan chains
  assign scan_out = '0;

endmodule
