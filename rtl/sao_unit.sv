// SAO edge and band offset
module sao_unit (
  input  logic             clk,
  input  logic             in_valid,
  input  logic [9:0]       center,
  input  logic [7:0][9:0]  neighbours,
  input  logic [3:0]       available,
  input  logic [2:0]       mode,
  input  logic [2:0]       pair_mode,
  input  logic [4:0]       band,
  input  logic [23:0]      offsets,
  output logic             out_valid,
  output logic [9:0]       result
);

  logic [9:0]        first_neighbour;
  logic [9:0]        second_neighbour;
  logic              pair_available;
  logic [1:0]        edge_lower;
  logic [1:0]        edge_higher;
  logic [2:0]        edge_sum;
  logic [4:0]        band_distance;
  logic [1:0]        category;
  logic              category_valid;
  logic [5:0]        offset;
  logic              valid_s1;
  logic [9:0]        center_s1;
  logic [5:0]        offset_s1;
  logic signed [11:0] sum_s2;

  // Pick the two neighbours of the edge class, by the copy of the mode
  always_comb begin
    first_neighbour = neighbours[3];
    second_neighbour = neighbours[4];
    pair_available = available[2] & available[3];
    unique case (pair_mode)
      3'd3: begin
        first_neighbour = neighbours[1];
        second_neighbour = neighbours[6];
        pair_available = available[0] & available[1];
      end
      3'd4: begin
        first_neighbour = neighbours[0];
        second_neighbour = neighbours[7];
        pair_available = &available;
      end
      3'd5: begin
        first_neighbour = neighbours[2];
        second_neighbour = neighbours[5];
        pair_available = &available;
      end
      default: begin
        first_neighbour = neighbours[3];
        second_neighbour = neighbours[4];
        pair_available = available[2] & available[3];
      end
    endcase
  end

  // Count neighbours below and above the sample
  always_comb begin
    edge_lower = 2'(center < first_neighbour) + 2'(center < second_neighbour);
    edge_higher = 2'(center > first_neighbour) + 2'(center > second_neighbour);
    edge_sum = 3'(edge_higher) - 3'(edge_lower);
  end

  // Find the band offset index, modulo 32
  assign band_distance = center[9:5] - band;

  // Classify the sample
  always_comb begin
    category = 2'd0;
    category_valid = 1'b0;
    if (mode == 3'd1) begin
      category = band_distance[1:0];
      category_valid = band_distance[4:2] == 3'd0;
    end else if (mode >= 3'd2 && mode <= 3'd5 && pair_available) begin
      unique case (edge_sum)
        3'b110: begin
          category = 2'd0;
          category_valid = 1'b1;
        end
        3'b111: begin
          category = 2'd1;
          category_valid = 1'b1;
        end
        3'b001: begin
          category = 2'd2;
          category_valid = 1'b1;
        end
        3'b010: begin
          category = 2'd3;
          category_valid = 1'b1;
        end
        default: begin
          category = 2'd0;
          category_valid = 1'b0;
        end
      endcase
    end
  end

  // Select the offset of the category
  always_comb begin
    offset = 6'd0;
    if (category_valid) begin
      offset = offsets[6 * category +: 6];
    end
  end

  // Register stage S1
  always_ff @(posedge clk) begin
    valid_s1 <= in_valid;
    center_s1 <= center;
    offset_s1 <= offset;
  end

  // Add the offset and clip to 10 bits
  assign sum_s2 = signed'({2'b00, center_s1}) + 12'(signed'(offset_s1));

  // Register stage S2
  always_ff @(posedge clk) begin
    out_valid <= valid_s1;
    if (sum_s2 < 0) begin
      result <= 10'd0;
    end else if (sum_s2 > 12'sd1023) begin
      result <= 10'd1023;
    end else begin
      result <= sum_s2[9:0];
    end
  end

endmodule
