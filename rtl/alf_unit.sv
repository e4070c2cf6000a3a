// ALF nine-tap filter
module alf_unit (
  input  logic              clk,
  input  logic              in_valid,
  input  logic [6:0][9:0]   column,
  input  logic [6:0][9:0]   row,
  input  logic [3:0][9:0]   diagonal,
  input  logic [3:0][1:0]   dv,
  input  logic [3:0][1:0]   dh,
  input  logic [1:0]        tag,
  input  logic [3:0][71:0]  coef_sets,
  input  logic [3:0]        alf_on_sets,
  output logic              out_valid,
  output logic [9:0]        result
);

  localparam int TAPS = 9;

  // S3 tap selection
  logic [9:0]        center;
  logic [1:0][1:0]   reach_v3;
  logic [1:0][1:0]   reach_v2;
  logic              reach_v1;
  logic [1:0][1:0]   reach_h3;
  logic [1:0][1:0]   reach_h2;
  logic              reach_h1;
  logic [7:0][9:0]   tap_first;
  logic [7:0][9:0]   tap_second;

  // S4 and S5 multiplication
  logic              valid_s4;
  logic [1:0]        tag_s4;
  logic [TAPS-1:0][1:0] select_s4;
  logic [TAPS-1:0][10:0] pair_s4;
  logic [9:0]        center_s4;
  logic [TAPS-1:0][7:0] coef_s4;
  logic              valid_s5;
  logic [1:0]        tag_s5;
  logic [9:0]        center_s5;
  logic [TAPS-1:0][14:0] low_s5;
  logic [TAPS-1:0][14:0] high_s5;

  // S6 to S8 sum and rounding
  logic              valid_s6;
  logic [1:0]        tag_s6;
  logic [9:0]        center_s6;
  logic [TAPS-1:0][18:0] product_s6;
  logic              valid_s7;
  logic [1:0]        tag_s7;
  logic [9:0]        center_s7;
  logic [2:0][20:0]  group_s7;
  logic              valid_s8;
  logic [1:0]        tag_s8;
  logic [9:0]        center_s8;
  logic signed [22:0] sum_s8;
  logic signed [16:0] scaled;
  logic              alf_on;

  assign center = column[3];

  // Limit the tap reach to the boundary distances.
  // Each reach comes in four copies to keep every copy within 24 loads. Copies 0 and 1 pull in the outer
  // taps above or left of the sample and below or right of it, copies 2 and 3 the middle taps in the
  // same way, and copy 0 also decides the inner and diagonal taps.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      reach_v3[side] = dv[side];
      reach_v2[side] = dv[2 + side] == 2'd3 ? 2'd2 : dv[2 + side];
      reach_h3[side] = dh[side];
      reach_h2[side] = dh[2 + side] == 2'd3 ? 2'd2 : dh[2 + side];
    end
  end

  assign reach_v1 = dv[0] != 2'd0;
  assign reach_h1 = dh[0] != 2'd0;

  // Pull in the vertical taps
  always_comb begin
    tap_first[0] = column[3 - reach_v3[0]];
    tap_second[0] = column[3 + reach_v3[1]];
    tap_first[1] = column[3 - reach_v2[0]];
    tap_second[1] = column[3 + reach_v2[1]];
    tap_first[3] = reach_v1 ? column[2] : center;
    tap_second[3] = reach_v1 ? column[4] : center;
  end

  // Pull in the horizontal taps
  always_comb begin
    tap_first[5] = row[3 - reach_h3[0]];
    tap_second[5] = row[3 + reach_h3[1]];
    tap_first[6] = row[3 - reach_h2[0]];
    tap_second[6] = row[3 + reach_h2[1]];
    tap_first[7] = reach_h1 ? row[2] : center;
    tap_second[7] = reach_h1 ? row[4] : center;
  end

  // Pull in the diagonal taps, which fold onto a column or row pair
  always_comb begin
    unique case ({reach_v1, reach_h1})
      2'b11: begin
        tap_first[2] = diagonal[0];
        tap_second[2] = diagonal[3];
        tap_first[4] = diagonal[1];
        tap_second[4] = diagonal[2];
      end
      2'b10: begin
        tap_first[2] = column[2];
        tap_second[2] = column[4];
        tap_first[4] = column[2];
        tap_second[4] = column[4];
      end
      2'b01: begin
        tap_first[2] = row[2];
        tap_second[2] = row[4];
        tap_first[4] = row[2];
        tap_second[4] = row[4];
      end
      default: begin
        tap_first[2] = center;
        tap_second[2] = center;
        tap_first[4] = center;
        tap_second[4] = center;
      end
    endcase
  end

  // Register stage S3 with the pair sums
  always_ff @(posedge clk) begin
    valid_s4 <= in_valid;
    tag_s4 <= tag;
    center_s4 <= center;
    for (int k = 0; k < 8; k++) begin
      pair_s4[k] <= 11'(tap_first[k]) + 11'(tap_second[k]);
    end
    pair_s4[8] <= 11'(center);
  end

  // Copy the set select once for every coefficient to keep each copy under 24 loads
  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      select_s4[k] <= tag;
    end
  end

  // Select the coefficients of the tagged set
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      coef_s4[k] = coef_sets[select_s4[k]][8 * k +: 8];
    end
  end

  // Register stage S4 with the products of both coefficient nibbles
  always_ff @(posedge clk) begin
    valid_s5 <= valid_s4;
    tag_s5 <= tag_s4;
    center_s5 <= center_s4;
    for (int k = 0; k < TAPS; k++) begin
      low_s5[k] <= 15'(pair_s4[k]) * 15'(coef_s4[k][3:0]);
      high_s5[k] <= 15'(signed'({4'b0000, pair_s4[k]}) * 15'(signed'(coef_s4[k][7:4])));
    end
  end

  // Register stage S5 with the full products
  always_ff @(posedge clk) begin
    valid_s6 <= valid_s5;
    tag_s6 <= tag_s5;
    center_s6 <= center_s5;
    for (int k = 0; k < TAPS; k++) begin
      product_s6[k] <= {high_s5[k], 4'b0000} + 19'(low_s5[k]);
    end
  end

  // Register stage S6 with three sums of three products
  always_ff @(posedge clk) begin
    valid_s7 <= valid_s6;
    tag_s7 <= tag_s6;
    center_s7 <= center_s6;
    for (int g = 0; g < 3; g++) begin
      group_s7[g] <= 21'(signed'(product_s6[3 * g]))
                   + 21'(signed'(product_s6[3 * g + 1]))
                   + 21'(signed'(product_s6[3 * g + 2]));
    end
  end

  // Register stage S7 with the full sum
  always_ff @(posedge clk) begin
    valid_s8 <= valid_s7;
    tag_s8 <= tag_s7;
    center_s8 <= center_s7;
    sum_s8 <= 23'(signed'(group_s7[0]))
            + 23'(signed'(group_s7[1]))
            + 23'(signed'(group_s7[2]));
  end

  // Round, shift and pick the sample when ALF is off
  assign scaled = 17'((sum_s8 + 23'sd32) >>> 6);
  assign alf_on = alf_on_sets[tag_s8];

  // Register stage S8 with the clipped result
  always_ff @(posedge clk) begin
    out_valid <= valid_s8;
    if (!alf_on) begin
      result <= center_s8;
    end else if (scaled < 0) begin
      result <= 10'd0;
    end else if (scaled > 17'sd1023) begin
      result <= 10'd1023;
    end else begin
      result <= scaled[9:0];
    end
  end

endmodule
