module sga_ahb_slave #(
  parameter int NUM_BANKS = 4
) (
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
  output logic        host_req,
  output logic [13:0] host_addr,
  output logic [1:0]  host_command,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata,
  input  logic        stat_available
);

  localparam logic [1:0] COMMAND_READ = 2'd0;
  localparam logic [1:0] COMMAND_READ_CLEAR = 2'd1;
  localparam logic [1:0] COMMAND_WRITE = 2'd2;

  localparam logic [13:0] CONFIG_ADDRESS = 14'h3000;
  localparam logic [13:0] STATUS_ADDRESS = 14'h3004;
  localparam logic [13:0] ERROR_DROPS_ADDRESS = 14'h3008;

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    REQUEST,
    ERROR_FIRST
  } state_t;

  state_t state;

  logic ack_sync;
  logic available_sync;

  logic transfer;
  logic word_access;
  logic flow_register;
  logic histogram_register;
  logic config_register;
  logic late_register;
  logic mapped;
  logic clear;
  logic access_error;
  logic [1:0] command;

  // handshake from the statistics clock
  sga_sync u_ack_sync (
    .clk (hclk),
    .d   (host_ack),
    .q   (ack_sync)
  );

  sga_sync u_available_sync (
    .clk (hclk),
    .d   (stat_available),
    .q   (available_sync)
  );

  // address phase decode
  assign transfer = hsel & htrans[1] & hready;
  assign word_access = hsize == 3'b010 && haddr[1:0] == 2'b00;

  assign flow_register = !haddr[13];
  assign histogram_register = haddr[13:9] == 5'b10000;
  assign config_register = haddr == CONFIG_ADDRESS;
  assign late_register = haddr[13:4] == 10'h301 && int'(haddr[3:2]) < NUM_BANKS;

  assign mapped = flow_register
                | histogram_register
                | config_register
                | haddr == STATUS_ADDRESS
                | haddr == ERROR_DROPS_ADDRESS
                | late_register;

  assign access_error = !word_access
                      | !mapped
                      | (hwrite & !config_register)
                      | !available_sync;

  assign clear = (flow_register & haddr[12]) | (histogram_register & haddr[8]);

  always_comb begin
    if (hwrite) begin
      command = COMMAND_WRITE;
    end else if (clear) begin
      command = COMMAND_READ_CLEAR;
    end else begin
      command = COMMAND_READ;
    end
  end

  // transfer control
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      host_req <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          hresp <= transfer & access_error;
          if (transfer) begin
            hreadyout <= 1'b0;
            state <= access_error ? ERROR_FIRST : CAPTURE;
          end
        end

        CAPTURE: begin
          host_req <= !ack_sync & available_sync;
          state <= REQUEST;
        end

        REQUEST: begin
          if (host_req && ack_sync) begin
            host_req <= 1'b0;
            hreadyout <= 1'b1;
            state <= IDLE;
            if (host_command != COMMAND_WRITE) begin
              hrdata <= host_rdata;
            end
          end else if (!available_sync) begin
            host_req <= 1'b0;
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (!ack_sync) begin
            host_req <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          hreadyout <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // request registers
  // They have no reset and change only while the request is low, so the
  // statistics side always reads them settled.
  always_ff @(posedge hclk) begin
    if (state == IDLE && transfer && !access_error) begin
      host_addr <= haddr;
      host_command <= command;
    end
    if (state == CAPTURE && host_command == COMMAND_WRITE) begin
      host_wdata <= hwdata;
    end
  end

endmodule
