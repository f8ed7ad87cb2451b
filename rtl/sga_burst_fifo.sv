module sga_burst_fifo (
  input  logic        clk_bank,
  input  logic        rst_bank_n,
  input  logic        clk_stat,
  input  logic        rst_stat_n,
  input  logic        push_valid,
  input  logic [35:0] push_data,
  output logic [2:0]  free_count,
  output logic        pop_valid,
  output logic [35:0] pop_data,
  input  logic        pop
);

  logic [3:0][35:0] entry;
  logic [2:0]       write_pointer;
  logic [2:0]       write_next;
  logic [2:0]       read_pointer;

  // write side
  assign write_next = write_pointer + {2'd0, push_valid};

  // the read pointer is sampled as it stood before this edge, so a pop at a
  // shared edge shows in the free count one bank cycle later
  always_ff @(posedge clk_bank or negedge rst_bank_n) begin
    if (!rst_bank_n) begin
      write_pointer <= 3'd0;
      free_count <= 3'd4;
    end else begin
      write_pointer <= write_next;
      free_count <= 3'd4 - (write_next - read_pointer);
    end
  end

  always_ff @(posedge clk_bank) begin
    if (push_valid) begin
      entry[write_pointer[1:0]] <= push_data;
    end
  end

  // read side
  assign pop_valid = write_pointer != read_pointer;
  assign pop_data = entry[read_pointer[1:0]];

  always_ff @(posedge clk_stat or negedge rst_stat_n) begin
    if (!rst_stat_n) begin
      read_pointer <= 3'd0;
    end else if (pop && pop_valid) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  // A random start in simulation can raise clk_bank at time zero, before
  // rst_n has been asserted, so the check waits until after that instant.
  no_push_when_full: assert property (
    @(posedge clk_bank) disable iff (!rst_bank_n || $time == 0)
    push_valid |-> (write_pointer - read_pointer) != 3'd4
  );

endmodule
