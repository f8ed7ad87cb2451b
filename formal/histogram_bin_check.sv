module histogram_bin_check (
  input  logic             clk_stat,
  input  logic [1:0]       inc_valid,
  input  logic [1:0][15:0] inc_value,
  input  logic             host_read,
  input  logic             host_clear,
  input  logic [4:0]       host_bin
);

  logic [31:0] host_data;

  sga_histogram u_histogram (
    .clk_stat   (clk_stat),
    .rst_stat_n (1'b1),
    .scan_en    (1'b0),
    .inc_valid  (inc_valid),
    .inc_value  (inc_value),
    .host_read  (host_read),
    .host_clear (host_clear),
    .host_bin   (host_bin),
    .host_data  (host_data)
  );

  // bins of the interface's table
  function automatic logic [4:0] bin_of(input logic [15:0] value);
    if (value < 16'd16) begin
      return 5'(value);
    end
    if (value >= 16'd224) begin
      return 5'd31;
    end
    for (int lead = 7; lead >= 4; lead--) begin
      if (value[lead]) begin
        return 5'(16 + 4 * (lead - 4) + int'((value >> (lead - 2)) & 16'd3));
      end
    end
    return 5'd0;
  endfunction

  // reference bins
  // Every bin starts at any value, as if preloaded, and the reference starts
  // equal to it. Each cycle adds that cycle's increments, after a clear of
  // the bin, and holds the sum at 2^32-1.
  logic [31:0][31:0] reference;
  logic started = 1'b0;

  always_ff @(posedge clk_stat) begin
    started <= 1'b1;
    for (int bin = 0; bin < 32; bin++) begin
      logic [32:0] sum;
      sum = {1'b0, (host_clear && host_bin == 5'(bin)) ? 32'd0 : reference[bin]}
            + 33'(inc_valid[0] && bin_of(inc_value[0]) == 5'(bin))
            + 33'(inc_valid[1] && bin_of(inc_value[1]) == 5'(bin));
      reference[bin] <= sum[32] ? 32'hffff_ffff : sum[31:0];
    end
  end

  always_comb begin
    if (!started) begin
      assume (reference == u_histogram.count);
    end
    if (host_read) begin
      read_data: assert (host_data == reference[host_bin]);
    end
    bins_match: assert (!started || u_histogram.count == reference);
  end

endmodule
