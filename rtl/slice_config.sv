// Configuration access of one slice: order table words and the slice registers.
module slice_config (
  input  logic        clk,
  input  logic        rst_n,

  // REQUEST FROM THE TOP
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,

  // ORDER TABLE
  output logic        order_valid,
  output logic        order_write,
  output logic [6:0]  order_addr,
  output logic [31:0] order_wdata,
  output logic [3:0]  order_wstrb,
  input  logic [31:0] order_rdata,           // standby page, the wrapper's capture register

  // SLICE REGISTERS
  output logic        reg_write,
  output logic [3:0]  reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic [31:0] reg_rdata
);

  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        order_read;
  logic        order_wait;
  logic        order_ready;
  logic        register_access;

  // REQUEST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_addr  <= cfg_addr;
      request_wdata <= cfg_wdata;
      request_wstrb <= cfg_wstrb;
    end
  end

  // DECODE
  // Addresses 0x00 to 0x7F are order words and the rest are registers.
  assign order_valid     = request && !request_addr[7];
  assign order_write     = request_write;
  assign order_addr      = request_addr[6:0];
  assign order_wdata     = request_wdata;
  assign order_wstrb     = request_wstrb;
  assign register_access = request && (request_addr[7] || request_write);
  assign reg_write       = request && request_addr[7] && request_write;
  assign reg_addr        = (request_addr[7:4] == 4'h8) ? request_addr[3:0] : 4'hF;
  assign reg_wdata       = request_wdata;
  assign reg_wstrb       = request_wstrb;
  assign order_read      = order_valid && !request_write;

  // ORDER READ LATENCY
  // The word reaches the capture register two edges after the read request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_wait  <= 1'b0;
      order_ready <= 1'b0;
    end else begin
      order_wait  <= order_read;
      order_ready <= order_wait;
    end
  end

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_done  <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= register_access || order_ready;
      if (order_ready) begin
        cfg_rdata <= order_rdata;
      end else if (register_access) begin
        cfg_rdata <= request_write ? 32'd0 : reg_rdata;
      end
    end
  end

endmodule
