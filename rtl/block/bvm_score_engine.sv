// Banding score engine
`default_nettype none

module bvm_score_engine (
  input  wire         clk,
  input  wire         rst,
  input  wire         en,
  input  wire [12:0]  threshold,

  input  wire         in_valid,
  input  wire [10:0]  in_cx,
  input  wire [10:0]  in_cy,
  input  wire [9:0]   in_code,
  input  wire [89:0]  in_nbhd,
  input  wire [3:0][7:0] in_minus,
  input  wire [3:0][7:0] in_plus,
  input  wire [9:0]   in_min,
  input  wire [9:0]   in_max,

  output logic        table_en,
  output logic [9:0]  table_addr,
  input  wire  [3:0][15:0] table_data,

  output logic        out_valid,
  output logic [7:0]  out_vis,
  output logic        out_masked,
  output logic [10:0] out_cx,
  output logic [10:0] out_cy,

  output logic        busy,
  output logic [63:0] probe
);

  // Unpack the 3 x 3 neighbourhood, row r and column c around the centre
  logic [11:0] pixel [3][3];

  always_comb begin
    for (int c = 0; c < 3; c++)
      for (int r = 0; r < 3; r++)
        pixel[r][c] = {2'b00, in_nbhd[30*(2-c) + 10*(2-r) +: 10]};
  end

  // Read the four contrast weights of the centre code
  assign table_en = en && in_valid;
  assign table_addr = in_code;

  // Carry the valid bits
  logic e2_valid, e3_valid, e4_valid, e5_valid, e6_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      e5_valid <= 1'b0;
      e6_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (en) begin
      e2_valid <= in_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
      e5_valid <= e4_valid;
      e6_valid <= e5_valid;
      out_valid <= e6_valid;
    end
  end

  // Compare v-k and v+k with the window range at 11 bits, sum the Sobel rows
  logic [10:0] e2_cx, e2_cy;
  logic [3:0]  e2_below, e2_above;
  logic [3:0][7:0] e2_minus, e2_plus;
  logic        e2_range;
  logic [11:0] e2_left, e2_right, e2_top, e2_bottom;

  wire [10:0] code_wide = {1'b0, in_code};

  always_ff @(posedge clk) begin
    if (en) begin
      e2_cx <= in_cx;
      e2_cy <= in_cy;
      for (int k = 1; k <= 4; k++) begin
        e2_below[k-1] <= code_wide < {1'b0, in_min} + 11'(k);
        e2_above[k-1] <= code_wide + 11'(k) > {1'b0, in_max};
      end
      e2_minus <= in_minus;
      e2_plus <= in_plus;
      e2_range <= (in_max - in_min) >= 10'd32;
      e2_left <= pixel[0][0] + (pixel[1][0] << 1) + pixel[2][0];
      e2_right <= pixel[0][2] + (pixel[1][2] << 1) + pixel[2][2];
      e2_top <= pixel[0][0] + (pixel[0][1] << 1) + pixel[0][2];
      e2_bottom <= pixel[2][0] + (pixel[2][1] << 1) + pixel[2][2];
    end
  end

  // Zero the counts outside the range, form the gradients, register the weights
  logic [10:0] e3_cx, e3_cy;
  logic [3:0][8:0]  e3_sum;
  logic [3:0][15:0] e3_weight;
  logic        e3_range;
  logic signed [12:0] e3_gx, e3_gy;

  always_ff @(posedge clk) begin
    if (en) begin
      e3_cx <= e2_cx;
      e3_cy <= e2_cy;
      for (int k = 0; k < 4; k++)
        e3_sum[k] <= (e2_below[k] ? 9'd0 : 9'(e2_minus[k])) + (e2_above[k] ? 9'd0 : 9'(e2_plus[k]));
      e3_weight <= table_data;
      e3_range <= e2_range;
      e3_gx <= $signed({1'b0, e2_right}) - $signed({1'b0, e2_left});
      e3_gy <= $signed({1'b0, e2_bottom}) - $signed({1'b0, e2_top});
    end
  end

  // Weight each step's count, one multiplier per step, and add the gradient magnitudes
  logic [10:0] e4_cx, e4_cy;
  logic [3:0][24:0] e4_product;
  logic        e4_range;
  logic [12:0] e4_gradient;

  wire [12:0] abs_gx = e3_gx[12] ? 13'(-e3_gx) : 13'(e3_gx);
  wire [12:0] abs_gy = e3_gy[12] ? 13'(-e3_gy) : 13'(e3_gy);

  always_ff @(posedge clk) begin
    if (en) begin
      e4_cx <= e3_cx;
      e4_cy <= e3_cy;
      for (int k = 0; k < 4; k++)
        e4_product[k] <= 25'(e3_sum[k]) * 25'(e3_weight[k]);
      e4_range <= e3_range;
      e4_gradient <= abs_gx + abs_gy;
    end
  end

  // Round and saturate each product, decide the mask. Rounding and saturation never change the order of
  // two products, so they are applied before the maximum and the maximum compares 8-bit levels.
  logic [10:0] e5_cx, e5_cy;
  logic [3:0][7:0] e5_level;
  logic        e5_masked;
  logic [12:0] e5_gradient;

  always_ff @(posedge clk) begin
    if (en) begin
      e5_cx <= e4_cx;
      e5_cy <= e4_cy;
      for (int k = 0; k < 4; k++) begin
        logic [13:0] rounded;
        rounded = 14'((e4_product[k] + 25'd2048) >> 12);
        e5_level[k] <= (rounded > 14'd255) ? 8'd255 : rounded[7:0];
      end
      e5_masked <= e4_range || (e4_gradient > threshold);
      e5_gradient <= e4_gradient;
    end
  end

  // Take the larger of steps 1 and 2 and of steps 3 and 4, the smaller step on a tie
  logic [10:0] e6_cx, e6_cy;
  logic [1:0][7:0] e6_pair;
  logic        e6_masked;

  always_ff @(posedge clk) begin
    if (en) begin
      e6_cx <= e5_cx;
      e6_cy <= e5_cy;
      for (int i = 0; i < 2; i++)
        e6_pair[i] <= (e5_level[2*i + 1] > e5_level[2*i]) ? e5_level[2*i + 1] : e5_level[2*i];
      e6_masked <= e5_masked;
    end
  end

  // Take the largest and mask
  wire       later_pair = e6_pair[1] > e6_pair[0];
  wire [7:0] largest = later_pair ? e6_pair[1] : e6_pair[0];

  always_ff @(posedge clk) begin
    if (en) begin
      out_cx <= e6_cx;
      out_cy <= e6_cy;
      out_masked <= e6_masked;
      out_vis <= e6_masked ? 8'd0 : largest;
    end
  end

  assign busy = e2_valid || e3_valid || e4_valid || e5_valid || e6_valid || out_valid;

  // Align the probe fields with the centre at the output
  logic [3:0][7:0] probe_level [2];
  logic [12:0]     probe_gradient [2];
  logic [8:0]      probe_zeroed [5];

  always_ff @(posedge clk) begin
    if (en) begin
      probe_zeroed[0] <= {e2_above, e2_below, e2_range};
      for (int i = 1; i < 5; i++) probe_zeroed[i] <= probe_zeroed[i-1];
      probe_gradient[0] <= e5_gradient;
      probe_gradient[1] <= probe_gradient[0];
      probe_level[0] <= e5_level;
      probe_level[1] <= probe_level[0];
    end
  end

  // Show the score engine
  assign probe = {out_valid, out_masked, out_vis, probe_level[1], probe_gradient[1], probe_zeroed[4]};

endmodule

`default_nettype wire
