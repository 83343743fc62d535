// Rotation of each piece behind its group's partial word, and the residue table.
module rotate_merge
  import vcat_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_active,

  // PIECES FROM THE CORNER TURN
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_group,
  input  logic         piece_valid,
  input  logic [7:0]   piece_group,
  input  logic [4:0]   piece_length,        // 1 to 16 bytes
  input  logic [127:0] piece_data,

  // RESIDUE TABLE PORTS
  output logic [1:0]   residue_a_men,
  output logic [1:0]   residue_a_wen,
  output logic [7:0]   residue_a_addr,
  output logic [31:0]  residue_a_din [2],
  output logic [1:0]   residue_b_men,
  output logic [1:0]   residue_b_ren,
  output logic [7:0]   residue_b_addr,
  input  logic [31:0]  residue_b_rdata [2],

  // WORDS
  output logic [1:0]   word_valid,
  output logic [63:0]  word_data0,
  output logic [63:0]  word_data1,
  output logic [7:0]   word_group,
  output logic         merge_idle
);

  // LOOKUP PIPELINE
  logic              lookup_valid_1;
  logic [7:0]        lookup_group_1;
  logic              lookup_valid_2;
  logic              residue_valid_2;
  logic              forward_1;                // from the piece just merged
  logic              forward_2;
  logic              forward_3;
  logic [MEMBERS-1:0] residue_valid;

  // RESULTS IN FLIGHT
  logic              result_valid [3];
  logic [7:0]        result_group [3];
  logic [2:0]        result_count [3];
  logic [55:0]       result_bytes [3];

  // MERGE
  logic [2:0]        old_count;
  logic [55:0]       old_bytes;
  logic [55:0]       old_mask;
  logic [183:0]      rotated;
  logic [183:0]      merged;
  logic [4:0]        total;
  logic [1:0]        words;
  logic [55:0]       new_bytes;

  // RESIDUE READ
  assign residue_b_men  = {2{lookup_valid && !bist_active}};
  assign residue_b_ren  = residue_b_men;
  assign residue_b_addr = lookup_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid_1 <= 1'b0;
      lookup_valid_2 <= 1'b0;
    end else if (bist_active) begin
      lookup_valid_1 <= 1'b0;
      lookup_valid_2 <= 1'b0;
    end else begin
      lookup_valid_1 <= lookup_valid;
      lookup_valid_2 <= lookup_valid_1;
    end
  end

  // FORWARD SELECTION
  // The three newest results may be missing from the table when the read
  // is taken: the oldest is written on the very edge of the read, and the
  // macro has no collision handling, so it is forwarded too. The matches
  // are decided a cycle ahead so the merge sees only registered selects.
  always_ff @(posedge clk) begin
    lookup_group_1  <= lookup_group;
    residue_valid_2 <= (lookup_group_1 < 8'(MEMBERS)) && residue_valid[lookup_group_1];
    forward_1       <= piece_valid && (piece_group == lookup_group_1);
    forward_2       <= result_valid[0] && (result_group[0] == lookup_group_1);
    forward_3       <= result_valid[1] && (result_group[1] == lookup_group_1);
  end

  always_comb begin
    if (forward_1) begin
      old_count = result_count[0];
      old_bytes = result_bytes[0];
    end else if (forward_2) begin
      old_count = result_count[1];
      old_bytes = result_bytes[1];
    end else if (forward_3) begin
      old_count = result_count[2];
      old_bytes = result_bytes[2];
    end else if (residue_valid_2) begin
      old_count = residue_b_rdata[0][2:0];
      old_bytes = {residue_b_rdata[1], residue_b_rdata[0][31:8]};
    end else begin
      old_count = 3'd0;
      old_bytes = '0;
    end
  end

  // ROTATE AND MERGE
  always_comb begin
    for (int index = 0; index < 7; index++) begin
      old_mask[8 * index +: 8] = (3'(index) < old_count) ? 8'hFF : 8'h00;
    end
  end

  assign rotated = {56'd0, piece_data} << {old_count, 3'b000};
  assign merged  = rotated | {128'd0, old_bytes & old_mask};
  assign total   = {2'd0, old_count} + piece_length;
  assign words   = total[4:3];

  always_comb begin
    case (words)
      2'd0:    new_bytes = merged[55:0];
      2'd1:    new_bytes = merged[119:64];
      default: new_bytes = merged[183:128];
    endcase
  end

  // WORDS
  // The whole words go straight to the egress, which registers them at the
  // slice's east port.
  assign word_valid = piece_valid ? {words[1], words != 2'd0} : 2'b00;
  assign word_data0 = merged[63:0];
  assign word_data1 = merged[127:64];
  assign word_group = piece_group;

  // RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        result_valid[stage] <= 1'b0;
      end
    end else if (bist_active) begin
      for (int stage = 0; stage < 3; stage++) begin
        result_valid[stage] <= 1'b0;
      end
    end else begin
      result_valid[0] <= piece_valid;
      result_valid[1] <= result_valid[0];
      result_valid[2] <= result_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    result_group[0] <= piece_group;
    result_count[0] <= total[2:0];
    result_bytes[0] <= new_bytes;
    for (int stage = 1; stage < 3; stage++) begin
      result_group[stage] <= result_group[stage - 1];
      result_count[stage] <= result_count[stage - 1];
      result_bytes[stage] <= result_bytes[stage - 1];
    end
  end

  // RESIDUE WRITE
  assign residue_a_men     = {2{result_valid[0] && !bist_active}};
  assign residue_a_wen     = residue_a_men;
  assign residue_a_addr    = result_group[0];
  assign residue_a_din[0]  = {result_bytes[0][23:0], 5'd0, result_count[0]};
  assign residue_a_din[1]  = result_bytes[0][55:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residue_valid <= '0;
    end else if (bist_active) begin
      residue_valid <= '0;
    end else if (result_valid[0] && (result_group[0] < 8'(MEMBERS))) begin
      residue_valid[result_group[0]] <= 1'b1;
    end
  end

  assign merge_idle = !lookup_valid_1 && !lookup_valid_2 && !result_valid[0];

endmodule
