// APB4 register block with handshakes into the core domain and the BIST status ports.
module apb_regs
  import vcat_pkg::*;
(
  input  logic                      pclk,
  input  logic                      rst_n,
  input  logic                      core_rst_n,          // core reset as seen on pclk

  // APB
  input  logic                      psel,
  input  logic                      pwrite,
  input  logic [11:0]               paddr,
  input  logic [31:0]               pwdata,
  input  logic [3:0]                pstrb,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,

  // CONFIGURATION HANDSHAKE
  output logic                      cfg_req,
  output logic [1:0]                cfg_slice,
  output logic                      cfg_write,
  output logic [7:0]                cfg_addr,
  output logic [31:0]               cfg_wdata,
  output logic [3:0]                cfg_wstrb,
  input  logic                      cfg_ack,
  input  logic [31:0]               cfg_rdata,

  // CONTROL HANDSHAKES
  output logic                      lcas_req,
  input  logic                      lcas_ack,
  output logic                      bist_req,
  input  logic                      bist_ack,

  // CORE STATUS
  input  logic                      core_lcas_busy,
  input  logic [3:0]                core_page,
  input  logic                      core_bist_busy,
  input  logic                      core_bist_done,
  input  logic [4*SLICE_MACROS-1:0] core_bist_result,
  input  logic [15:0]               core_bist_cycles,

  // BIST STATUS PORTS
  output logic                      bist_done,
  output logic                      bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h5643_0100;
  localparam int RESULT_BITS = 4 * SLICE_MACROS;
  localparam int STATUS_BITS = 16 + RESULT_BITS + 1 + 4 + 1;

  // SYNCHRONIZERS
  logic cfg_ack_q;
  logic lcas_ack_q;
  logic bist_ack_q;
  logic done_q;

  cell_sync u_cfg_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_q)
  );

  cell_sync u_lcas_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (lcas_ack),
    .q     (lcas_ack_q)
  );

  cell_sync u_bist_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (bist_ack),
    .q     (bist_ack_q)
  );

  // Done leaves reset at 1, so a run that finished before an APB reset
  // raises no new done edge after it.
  cell_sync #(
    .RESET_VALUE (1'b1)
  ) u_bist_done_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_bist_done),
    .q     (done_q)
  );

  // Every status bit is a level that changes rarely. Results and cycles
  // settle in the core domain four cycles before done rises. The bits have no
  // reset here, because a reset asserted asynchronously to pclk would reach
  // the decode and the read data at any time. A core reset clears them at
  // their source instead, and an APB reset alone keeps them, so the first
  // access after it reads the last BIST result.
  logic [STATUS_BITS-1:0]  status_d;
  logic [STATUS_BITS-1:0]  status_q;
  logic [15:0]             cycles_q;
  logic [RESULT_BITS-1:0]  result_q;
  logic                    bist_busy_q;
  logic [3:0]              page_q;
  logic                    lcas_busy_q;

  assign status_d = {core_bist_cycles, core_bist_result, core_bist_busy, core_page, core_lcas_busy};
  assign {cycles_q, result_q, bist_busy_q, page_q, lcas_busy_q} = status_q;

  for (genvar i = 0; i < STATUS_BITS; i++) begin : g_status_sync
    cell_sync u_sync (
      .clk   (pclk),
      .rst_n (1'b1),
      .d     (status_d[i]),
      .q     (status_q[i])
    );
  end

  // The core reset's view asserts at any time, so it is used only through
  // this synchronizer. It has no reset, so it is valid as soon as an APB
  // reset ends.
  logic core_running;

  cell_sync u_core_running_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // DECODE
  logic hit_id;
  logic hit_status;
  logic hit_lcas_ctrl;
  logic hit_lcas_status;
  logic hit_bist_ctrl;
  logic hit_bist_status;
  logic hit_bist_result;
  logic hit_bist_cycles;
  logic hit_group;
  logic hit_drop;
  logic hit_discard;
  logic hit_order;
  logic hit_core;
  logic listed;

  assign hit_id          = paddr == 12'h000;
  assign hit_status      = paddr == 12'h008;
  assign hit_lcas_ctrl   = paddr == 12'h010;
  assign hit_lcas_status = paddr == 12'h014;
  assign hit_bist_ctrl   = paddr == 12'h020;
  assign hit_bist_status = paddr == 12'h024;
  assign hit_bist_result = paddr == 12'h028;
  assign hit_bist_cycles = paddr == 12'h02C;
  assign hit_group       = paddr[11:8] == 4'h1 && !paddr[5] && paddr[4:2] <= 3'd5 && paddr[1:0] == 2'd0;
  assign hit_drop        = paddr[11:8] == 4'h1 && paddr[5:0] == 6'h20;
  assign hit_discard     = paddr[11:8] == 4'h1 && paddr[5:0] == 6'h24;
  assign hit_order       = paddr[11] && paddr[1:0] == 2'd0;
  assign hit_core        = hit_group || hit_drop || hit_discard || hit_order;
  assign listed          = hit_core || hit_id || hit_status || hit_lcas_ctrl || hit_lcas_status
                        || hit_bist_ctrl || hit_bist_status || hit_bist_result || hit_bist_cycles;

  logic [1:0] core_slice;
  logic [7:0] core_addr;

  assign core_slice = hit_order ? paddr[10:9] : paddr[7:6];
  assign core_addr  = hit_order ? {1'b0, paddr[8:2]}
                    : hit_group ? {5'b1_0000, paddr[4:2]}
                    : {7'b100_0100, paddr[2]};

  // REQUESTS THAT MEET
  // Busy covers the handshake itself, so a request is refused from the
  // write on, before the core domain has answered.
  logic core_in_reset;
  logic lcas_busy;
  logic bist_busy;
  logic lcas_start;
  logic bist_start;
  logic refused;

  assign core_in_reset = !core_running;
  assign lcas_busy     = lcas_req || lcas_ack_q || lcas_busy_q;
  assign bist_busy     = bist_req || bist_ack_q || bist_busy_q;
  assign lcas_start    = hit_lcas_ctrl && pwrite && pstrb[0] && pwdata[0];
  assign bist_start    = hit_bist_ctrl && pwrite && pstrb[0] && pwdata[0];
  assign refused       = !listed
                      || (hit_core && (bist_busy || core_in_reset))
                      || (hit_order && pwrite && lcas_busy)
                      || ((hit_lcas_ctrl || hit_bist_ctrl) && pwrite && core_in_reset)
                      || ((lcas_start || bist_start) && (lcas_busy || bist_busy));

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_status) begin
      read_value[4:0] = {core_in_reset, bist_fail, bist_done, bist_busy, lcas_busy};
    end
    if (hit_lcas_status) begin
      read_value[7:0] = {page_q, 3'd0, lcas_busy};
    end
    if (hit_bist_status) begin
      read_value[2:0] = {bist_fail, bist_done, bist_busy};
    end
    if (hit_bist_result) begin
      read_value[RESULT_BITS-1:0] = result_q;
    end
    if (hit_bist_cycles) begin
      read_value[15:0] = cycles_q;
    end
  end

  // TRANSFER
  // The answer is registered in the setup phase, so registers of this domain
  // answer with no wait state. An access is taken on psel alone, which also
  // catches the first one after reset in its access phase. The state tells
  // the two phases apart, so penable is not needed.
  typedef enum logic [1:0] {
    IDLE,
    CORE,
    RESPOND
  } state_t;

  state_t state;
  logic   accept;
  logic   launch;

  assign accept = state == IDLE && psel && !refused;
  assign launch = accept && hit_core && !cfg_ack_q;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
      cfg_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (psel && hit_core && !refused) begin
            if (!cfg_ack_q) begin
              cfg_req <= 1'b1;
              state   <= CORE;
            end
          end else if (psel) begin
            pready  <= 1'b1;
            pslverr <= refused;
            prdata  <= pwrite || refused ? '0 : read_value;
            state   <= RESPOND;
          end
        end

        CORE: begin
          if (core_in_reset) begin
            cfg_req <= 1'b0;
            pready  <= 1'b1;
            pslverr <= 1'b1;
            prdata  <= '0;
            state   <= RESPOND;
          end else if (cfg_ack_q) begin
            cfg_req <= 1'b0;
            pready  <= 1'b1;
            pslverr <= 1'b0;
            prdata  <= cfg_write ? '0 : cfg_rdata;
            state   <= RESPOND;
          end
        end

        default: begin
          pready  <= 1'b0;
          pslverr <= 1'b0;
          state   <= IDLE;
        end
      endcase

      // A request left high by any state would be taken when the core
      // leaves reset, so a core reset drops it whatever the state.
      if (core_in_reset) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // COMMAND WORDS
  // The words have no reset, because the core bridge may still be taking
  // them when an APB reset drops the request. They are loaded only with the
  // request, and the bus holds the same access until it is answered.
  always_ff @(posedge pclk) begin
    if (launch) begin
      cfg_slice <= core_slice;
      cfg_write <= pwrite;
      cfg_addr  <= core_addr;
      cfg_wdata <= pwdata;
      cfg_wstrb <= pstrb;
    end
  end

  // CONTROL HANDSHAKES
  // A core reset drops a request that has not been acknowledged, because
  // the sequencer it was meant for has been cleared.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      lcas_req <= 1'b0;
      bist_req <= 1'b0;
    end else begin
      if (core_in_reset || lcas_ack_q) begin
        lcas_req <= 1'b0;
      end else if (accept && lcas_start) begin
        lcas_req <= 1'b1;
      end
      if (core_in_reset || bist_ack_q) begin
        bist_req <= 1'b0;
      end else if (accept && bist_start) begin
        bist_req <= 1'b1;
      end
    end
  end

  // BIST STATUS
  // The fail flag is taken on the edge after done is seen and the done flag
  // one edge later, so a read that sees done also sees the result.
  logic done_d;
  logic armed;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      done_d    <= 1'b1;
      armed     <= 1'b0;
      bist_fail <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      done_d <= done_q;
      if (core_in_reset || !done_q || (accept && bist_start)) begin
        armed     <= 1'b0;
        bist_fail <= 1'b0;
        bist_done <= 1'b0;
      end else begin
        if (!done_d) begin
          armed     <= 1'b1;
          bist_fail <= |result_q;
        end
        bist_done <= armed;
      end
    end
  end

endmodule
