// West port register of the slice, with a skid entry so that al_ready comes from a register.
module slice_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_active,

  // ALIGNER SIDE
  input  logic         al_valid,
  output logic         al_ready,
  input  logic [127:0] al_data,
  input  logic [7:0]   al_group,
  input  logic [7:0]   al_seq,
  input  logic         al_mfs,

  // LOOKUP SIDE
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [7:0]   out_group,
  output logic [7:0]   out_seq,
  output logic         out_mfs
);

  logic         take;
  logic         out_free;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [127:0] skid_data;
  logic [7:0]   skid_group;
  logic [7:0]   skid_seq;
  logic         skid_mfs;

  assign take     = al_valid && al_ready;
  assign out_free = !out_valid || out_ready;

  // SKID ENTRY
  always_comb begin
    skid_valid_next = skid_valid;
    if (out_free) begin
      skid_valid_next = skid_valid && take;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (bist_active) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take && (skid_valid || !out_free)) begin
      skid_data  <= al_data;
      skid_group <= al_group;
      skid_seq   <= al_seq;
      skid_mfs   <= al_mfs;
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (bist_active) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid || take;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        out_data  <= skid_data;
        out_group <= skid_group;
        out_seq   <= skid_seq;
        out_mfs   <= skid_mfs;
      end else if (take) begin
        out_data  <= al_data;
        out_group <= al_group;
        out_seq   <= al_seq;
        out_mfs   <= al_mfs;
      end
    end
  end

  // READY
  // Ready is offered only while the skid entry will be free, so a beat
  // taken on a registered ready always has a place.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      al_ready <= 1'b0;
    end else begin
      al_ready <= !bist_active && !skid_valid_next;
    end
  end

endmodule
