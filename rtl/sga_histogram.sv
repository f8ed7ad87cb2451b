module sga_histogram (
  input  logic             clk_stat,
  input  logic             rst_stat_n,
  input  logic             scan_en,
  input  logic [1:0]       inc_valid,
  input  logic [1:0][15:0] inc_value,
  input  logic             host_read,
  input  logic             host_clear,
  input  logic [4:0]       host_bin,
  output logic [31:0]      host_data
);

  logic [1:0][4:0]   inc_bin;
  logic [31:0][31:0] count;
  logic              bin_clock;

  function automatic logic [4:0] bin_of(input logic [15:0] value);
    logic [4:0] bin;
    if (value[15:8] != 8'd0) begin
      bin = 5'd31;
    end else if (value[7]) begin
      bin = {3'b111, value[6:5]};
    end else if (value[6]) begin
      bin = {3'b110, value[5:4]};
    end else if (value[5]) begin
      bin = {3'b101, value[4:3]};
    end else if (value[4]) begin
      bin = {3'b100, value[3:2]};
    end else begin
      bin = {1'b0, value[3:0]};
    end
    return bin;
  endfunction

  assign inc_bin[0] = bin_of(inc_value[0]);
  assign inc_bin[1] = bin_of(inc_value[1]);

  // Bins are clocked only in cycles that change them, and throughout reset,
  // so that a reset that starts low still clears them in simulation.
  sga_clock_gate u_bin_gate (
    .clk(clk_stat),
    .enable(|inc_valid || host_clear || !rst_stat_n),
    .test_enable(scan_en),
    .gated_clk(bin_clock)
  );

  for (genvar bin = 0; bin < 32; bin++) begin : g_bin
    logic [1:0]  hits;
    logic [31:0] start;
    logic [32:0] sum;

    assign hits = 2'(inc_valid[0] && inc_bin[0] == bin) + 2'(inc_valid[1] && inc_bin[1] == bin);
    assign start = (host_clear && host_bin == bin) ? 32'd0 : count[bin];
    assign sum = {1'b0, start} + {31'd0, hits};

    always_ff @(posedge bin_clock or negedge rst_stat_n) begin
      if (!rst_stat_n) begin
        count[bin] <= 32'd0;
      end else if (sum[32]) begin
        count[bin] <= 32'hffff_ffff;
      end else begin
        count[bin] <= sum[31:0];
      end
    end
  end

  // zero unless read, so the two histograms can be or-ed
  assign host_data = host_read ? count[host_bin] : 32'd0;

endmodule
