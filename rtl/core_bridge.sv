// Core side of the APB handshakes: configuration accesses to the slices and control requests.
module core_bridge (
  input  logic             clk,
  input  logic             rst_n,

  // APB DOMAIN, HELD WHILE THE REQUEST IS HIGH
  input  logic             cfg_req,
  input  logic [1:0]       cfg_slice,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_wstrb,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,           // held while cfg_ack is high
  input  logic             lcas_req,
  output logic             lcas_ack,
  input  logic             bist_req,
  output logic             bist_ack,

  // CORE DOMAIN
  output logic             lcas_request,
  output logic             bist_request,
  output logic             cfg_busy,

  // SLICES
  output logic [3:0]       slice_cfg_valid,
  output logic             slice_cfg_write,
  output logic [7:0]       slice_cfg_addr,
  output logic [31:0]      slice_cfg_wdata,
  output logic [3:0]       slice_cfg_wstrb,
  input  logic [3:0]       slice_cfg_done,
  input  logic [3:0][31:0] slice_cfg_rdata
);

  // SYNCHRONIZERS
  logic cfg_req_q;
  logic lcas_req_q;
  logic bist_req_q;

  cell_sync u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_q)
  );

  cell_sync u_lcas_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lcas_req),
    .q     (lcas_req_q)
  );

  cell_sync u_bist_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_req),
    .q     (bist_req_q)
  );

  // CONTROL REQUESTS
  // Each acknowledge follows its synchronized request, and the request's
  // rising edge is the one-cycle pulse to the sequencer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lcas_ack <= 1'b0;
      bist_ack <= 1'b0;
    end else begin
      lcas_ack <= lcas_req_q;
      bist_ack <= bist_req_q;
    end
  end

  assign lcas_request = lcas_req_q && !lcas_ack;
  assign bist_request = bist_req_q && !bist_ack;

  // SLICE ANSWERS
  // Done and the read word come from the relays beside the slices, so each
  // lands in a register here before the slice is selected.
  logic [3:0]       done_q;
  logic [3:0][31:0] rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= '0;
    end else begin
      done_q <= slice_cfg_done;
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= slice_cfg_rdata;
  end

  // CONFIGURATION ACCESS
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    HOLD
  } state_t;

  state_t     state;
  logic [1:0] slice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      slice           <= '0;
      slice_cfg_valid <= '0;
      cfg_ack         <= 1'b0;
    end else begin
      slice_cfg_valid <= '0;
      case (state)
        IDLE: begin
          if (cfg_req_q) begin
            slice                      <= cfg_slice;
            slice_cfg_valid[cfg_slice] <= 1'b1;
            state                      <= ACCESS;
          end
        end

        ACCESS: begin
          if (done_q[slice]) begin
            cfg_ack <= 1'b1;
            state   <= HOLD;
          end
        end

        default: begin
          if (!cfg_req_q) begin
            cfg_ack <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  // The command is taken once the request has crossed, so it has been
  // stable for two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_cfg_write <= 1'b0;
      slice_cfg_addr  <= '0;
      slice_cfg_wdata <= '0;
      slice_cfg_wstrb <= '0;
    end else if (state == IDLE && cfg_req_q) begin
      slice_cfg_write <= cfg_write;
      slice_cfg_addr  <= cfg_addr;
      slice_cfg_wdata <= cfg_wdata;
      slice_cfg_wstrb <= cfg_wstrb;
    end
  end

  // The read word has no reset, because the APB domain may be taking it
  // when a core reset drops the acknowledge.
  always_ff @(posedge clk) begin
    if (state == ACCESS && done_q[slice]) begin
      cfg_rdata <= rdata_q[slice];
    end
  end

  assign cfg_busy = cfg_req_q || state != IDLE;

endmodule
