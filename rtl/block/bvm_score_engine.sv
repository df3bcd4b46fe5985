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
  input  wire [7:0]   in_minus,
  input  wire [7:0]   in_plus,
  input  wire [9:0]   in_min,
  input  wire [9:0]   in_max,

  output logic        table_en,
  output logic [9:0]  table_addr,
  input  wire [15:0]  table_data,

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

  // Apply the end-of-range rule and the range guard, sum the Sobel rows
  logic        e2_valid, e3_valid, e4_valid;
  logic [10:0] e2_cx, e2_cy, e3_cx, e3_cy, e4_cx, e4_cy;
  logic [8:0]  e2_sum, e3_sum;
  logic        e2_range, e3_range, e4_range;
  logic [11:0] e2_left, e2_right, e2_top, e2_bottom;
  logic [9:0]  e2_code;

  wire [7:0] n_minus = (in_code == in_min) ? 8'd0 : in_minus;
  wire [7:0] n_plus = (in_code == in_max) ? 8'd0 : in_plus;

  // Read the contrast weight of the centre code
  assign table_en = en && in_valid;
  assign table_addr = in_code;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (en) begin
      e2_valid <= in_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
      out_valid <= e4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      e2_cx <= in_cx;
      e2_cy <= in_cy;
      e2_code <= in_code;
      e2_sum <= 9'(n_minus) + 9'(n_plus);
      e2_range <= (in_max - in_min) >= 10'd32;
      e2_left <= pixel[0][0] + (pixel[1][0] << 1) + pixel[2][0];
      e2_right <= pixel[0][2] + (pixel[1][2] << 1) + pixel[2][2];
      e2_top <= pixel[0][0] + (pixel[0][1] << 1) + pixel[0][2];
      e2_bottom <= pixel[2][0] + (pixel[2][1] << 1) + pixel[2][2];
    end
  end

  // Form the gradients, register the contrast weight
  logic signed [12:0] e3_gx, e3_gy;
  logic [15:0] e3_weight;

  always_ff @(posedge clk) begin
    if (en) begin
      e3_cx <= e2_cx;
      e3_cy <= e2_cy;
      e3_sum <= e2_sum;
      e3_range <= e2_range;
      e3_gx <= $signed({1'b0, e2_right}) - $signed({1'b0, e2_left});
      e3_gy <= $signed({1'b0, e2_bottom}) - $signed({1'b0, e2_top});
      e3_weight <= table_data;
    end
  end

  // Weight the count, add the gradient magnitudes
  logic [24:0] e4_product;
  logic [12:0] e4_gradient;

  wire [12:0] abs_gx = e3_gx[12] ? 13'(-e3_gx) : 13'(e3_gx);
  wire [12:0] abs_gy = e3_gy[12] ? 13'(-e3_gy) : 13'(e3_gy);

  always_ff @(posedge clk) begin
    if (en) begin
      e4_cx <= e3_cx;
      e4_cy <= e3_cy;
      e4_range <= e3_range;
      e4_product <= 25'(e3_sum) * 25'(e3_weight);
      e4_gradient <= abs_gx + abs_gy;
    end
  end

  // Mask, round and saturate
  wire [12:0] rounded = 13'((e4_product + 25'd2048) >> 12);
  wire        masked = e4_range || (e4_gradient > threshold);
  wire [7:0]  level = (rounded > 13'd255) ? 8'd255 : rounded[7:0];

  always_ff @(posedge clk) begin
    if (en) begin
      out_cx <= e4_cx;
      out_cy <= e4_cy;
      out_masked <= masked;
      out_vis <= masked ? 8'd0 : level;
    end
  end

  assign busy = e2_valid || e3_valid || e4_valid || out_valid;

  // Show the score engine
  assign probe = {out_valid, out_masked, out_vis, e4_gradient, e3_sum, e3_weight, e2_code, 6'd0};

endmodule

`default_nettype wire
