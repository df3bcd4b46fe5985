// Scale pipeline
`default_nettype none

module bvm_scale_pipe #(
  parameter int SCALE = 0
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         en,
  input  wire [10:0]  width,

  input  wire         in_valid,
  input  wire         in_first,
  input  wire [9:0]   in_code,

  output logic        out_valid,
  output logic [10:0] out_cx,
  output logic [10:0] out_cy,
  output logic [9:0]  out_code,
  output logic [89:0] out_nbhd,
  output logic [3:0][7:0] out_minus,
  output logic [3:0][7:0] out_plus,
  output logic [9:0]  out_min,
  output logic [9:0]  out_max,

  output logic        busy,
  output logic [63:0] probe
);

  localparam int DEPTH = 1920 >> SCALE;
  localparam int AW    = $clog2(DEPTH);

  // Count the frame position
  logic [10:0] next_x, next_y;
  logic        s1_valid, s1_row0, s1_row_sub, s1_col0, s1_col_sub, s1_score;
  logic [10:0] s1_x, s1_y;
  logic [9:0]  s1_code;

  wire [10:0] cur_x = in_first ? 11'd0 : next_x;
  wire [10:0] cur_y = in_first ? 11'd0 : next_y;
  wire        last_col = (cur_x == width - 11'd1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s1_valid <= 1'b0;
      next_x <= '0;
      next_y <= '0;
    end else if (en) begin
      s1_valid <= in_valid;
      if (in_valid) begin
        next_x <= last_col ? 11'd0 : cur_x + 11'd1;
        next_y <= last_col ? cur_y + 11'd1 : cur_y;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (en && in_valid) begin
      s1_x <= cur_x;
      s1_y <= cur_y;
      s1_code <= in_code;
      s1_row0 <= (cur_y == 11'd0);
      s1_row_sub <= (cur_y >= 11'd15);
      s1_col0 <= (cur_x == 11'd0);
      s1_col_sub <= (cur_x >= 11'd15);
      s1_score <= (cur_x >= 11'd14) && (cur_y >= 11'd14);
    end
  end

  // Read and write back the column stores
  logic [149:0] word_rdata, s4_word;
  logic [127:0] hist_rdata, s4_hist;
  logic         s4_valid;
  logic [10:0]  s4_x;

  wire          column_ren = en && s1_valid;
  wire [AW-1:0] column_raddr = s1_x[AW-1:0];
  wire          column_wen = en && s4_valid;
  wire [AW-1:0] column_waddr = s4_x[AW-1:0];

  bvm_sram_1r1w #(.WIDTH(150), .DEPTH(DEPTH)) u_words (
    .clk(clk), .ren(column_ren), .raddr(column_raddr), .rdata(word_rdata),
    .wen(column_wen), .waddr(column_waddr), .wdata(s4_word)
  );

  bvm_sram_1r1w #(.WIDTH(128), .DEPTH(DEPTH)) u_hists (
    .clk(clk), .ren(column_ren), .raddr(column_raddr), .rdata(hist_rdata),
    .wen(column_wen), .waddr(column_waddr), .wdata(s4_hist)
  );

`ifndef SYNTHESIS
  // Stop the simulation if a read meets a write of its own column, which the row length rules out
  always @(posedge clk) begin
    if (column_ren && column_wen && column_raddr == column_waddr)
      $error("bvm_scale_pipe: column %0d read and written in one cycle", column_raddr);
  end
`endif

  // Wait for the read, then register its data
  logic        s2_valid, s3_valid;
  logic [10:0] s2_x, s2_y, s3_x, s3_y;
  logic [9:0]  s2_code, s3_code;
  logic [4:0]  s2_flags, s3_flags;
  logic [149:0] s3_word;
  logic [127:0] s3_hist;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else if (en) begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      s2_x <= s1_x;
      s2_y <= s1_y;
      s2_code <= s1_code;
      s2_flags <= {s1_score, s1_col_sub, s1_col0, s1_row_sub, s1_row0};
      s3_x <= s2_x;
      s3_y <= s2_y;
      s3_code <= s2_code;
      s3_flags <= s2_flags;
      s3_word <= word_rdata;
      s3_hist <= hist_rdata;
    end
  end

  // Shift the pixel in and update its column histogram
  wire        s3_row0 = s3_flags[0];
  wire        s3_row_sub = s3_flags[1];
  wire [4:0]  leaving_bin = s3_word[144:140];
  logic [149:0] new_word;
  logic [127:0] new_hist;

  always_comb begin
    new_word = s3_row0 ? {15{s3_code}} : {s3_word[139:0], s3_code};
    for (int b = 0; b < 32; b++) begin
      logic [3:0] count;
      count = s3_row0 ? 4'd0 : s3_hist[4*b +: 4];
      if (s3_code[4:0] == 5'(b)) count = count + 4'd1;
      if (s3_row_sub && leaving_bin == 5'(b)) count = count - 4'd1;
      new_hist[4*b +: 4] = count;
    end
  end

  logic [10:0] s4_y;
  logic [2:0]  s4_flags;

  always_ff @(posedge clk) begin
    if (en) begin
      s4_x <= s3_x;
      s4_y <= s3_y;
      s4_flags <= s3_flags[4:2];
      s4_word <= new_word;
      s4_hist <= new_hist;
    end
  end

  // Update the window vector and the delay lines
  wire s4_col0 = s4_flags[0];
  wire s4_col_sub = s4_flags[1];
  logic [127:0] hist_delay [15];
  logic [255:0] window;
  logic [29:0]  column_delay [8];

  always_ff @(posedge clk) begin
    if (en && s4_valid) begin
      for (int b = 0; b < 32; b++) begin
        logic [7:0] sum;
        sum = s4_col0 ? 8'd0 : window[8*b +: 8];
        sum = sum + 8'(s4_hist[4*b +: 4]);
        if (s4_col_sub) sum = sum - 8'(hist_delay[14][4*b +: 4]);
        window[8*b +: 8] <= sum;
      end
      hist_delay[0] <= s4_hist;
      for (int i = 1; i < 15; i++) hist_delay[i] <= hist_delay[i-1];
      column_delay[0] <= s4_word[89:60];
      for (int i = 1; i < 8; i++) column_delay[i] <= column_delay[i-1];
    end
  end

  logic        s5_valid, s6_valid, s7_valid, s8_valid;
  logic        s5_score, s6_score, s7_score, s8_score;
  logic [10:0] s5_x, s5_y, s6_x, s6_y, s7_x, s7_y, s8_x, s8_y;
  logic [9:0]  s5_code, s6_code, s7_code, s8_code;
  logic [4:0]  s5_rotate;
  logic [89:0] s5_nbhd, s6_nbhd, s7_nbhd, s8_nbhd;
  logic [3:0][7:0] s6_minus, s6_plus, s7_minus, s7_plus, s8_minus, s8_plus;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
    end else if (en) begin
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
    end
  end

  // Take the centre from column x-7 and its neighbours from x-8 and x-6
  always_ff @(posedge clk) begin
    if (en) begin
      s5_score <= s4_flags[2];
      s5_x <= s4_x;
      s5_y <= s4_y;
      s5_code <= column_delay[6][19:10];
      s5_rotate <= column_delay[6][14:10] - 5'd4;
      s5_nbhd <= {column_delay[7], column_delay[6], column_delay[5]};
    end
  end

  // Find the range of the new column word
  logic [9:0] column_min, column_max;

  bvm_minmax15 #(.WIDTH(10)) u_column_minmax (
    .clk(clk), .en(en), .min_values(s4_word), .max_values(s4_word),
    .min_out(column_min), .max_out(column_max)
  );

  // Rotate the window vector down to the bin of v-4, one stage per bit of the rotation. Each stage keeps
  // only the bins that the later stages can still reach, so the eight reads of bins v-4 to v+4 share
  // 70 two-way multiplexers per count bit instead of 248.
  logic [7:0] by16 [24];
  logic [7:0] by8 [16];
  logic [7:0] by4 [12];
  logic [7:0] by2 [10];
  logic [3:0][7:0] near_minus, near_plus;

  always_comb begin
    for (int i = 0; i < 24; i++)
      by16[i] = s5_rotate[4] ? window[8*((i + 16) % 32) +: 8] : window[8*i +: 8];
    for (int i = 0; i < 16; i++) by8[i] = s5_rotate[3] ? by16[i + 8] : by16[i];
    for (int i = 0; i < 12; i++) by4[i] = s5_rotate[2] ? by8[i + 4] : by8[i];
    for (int i = 0; i < 10; i++) by2[i] = s5_rotate[1] ? by4[i + 2] : by4[i];
    for (int k = 1; k <= 4; k++) begin
      near_minus[k-1] = s5_rotate[0] ? by2[5 - k] : by2[4 - k];
      near_plus[k-1] = s5_rotate[0] ? by2[5 + k] : by2[4 + k];
    end
  end

  // Register the counts of bins v-k and v+k
  always_ff @(posedge clk) begin
    if (en) begin
      s6_score <= s5_score;
      s6_x <= s5_x;
      s6_y <= s5_y;
      s6_code <= s5_code;
      s6_nbhd <= s5_nbhd;
      s6_minus <= near_minus;
      s6_plus <= near_plus;
    end
  end

  // Slide the range over 15 columns
  logic [139:0] min_delay, max_delay;
  logic [9:0]   window_min, window_max;

  always_ff @(posedge clk) begin
    if (en && s6_valid) begin
      min_delay <= {min_delay[129:0], column_min};
      max_delay <= {max_delay[129:0], column_max};
    end
  end

  bvm_minmax15 #(.WIDTH(10)) u_window_minmax (
    .clk(clk), .en(en), .min_values({min_delay, column_min}), .max_values({max_delay, column_max}),
    .min_out(window_min), .max_out(window_max)
  );

  // Delay the rest to meet the window range
  always_ff @(posedge clk) begin
    if (en) begin
      s7_score <= s6_score;
      s7_x <= s6_x;
      s7_y <= s6_y;
      s7_code <= s6_code;
      s7_nbhd <= s6_nbhd;
      s7_minus <= s6_minus;
      s7_plus <= s6_plus;
      s8_score <= s7_score;
      s8_x <= s7_x;
      s8_y <= s7_y;
      s8_code <= s7_code;
      s8_nbhd <= s7_nbhd;
      s8_minus <= s7_minus;
      s8_plus <= s7_plus;
    end
  end

  assign out_valid = s8_valid && s8_score;
  assign out_cx = s8_x - 11'd7;
  assign out_cy = s8_y - 11'd7;
  assign out_code = s8_code;
  assign out_nbhd = s8_nbhd;
  assign out_minus = s8_minus;
  assign out_plus = s8_plus;
  assign out_min = window_min;
  assign out_max = window_max;

  assign busy = in_valid || s1_valid || s2_valid || s3_valid || s4_valid
             || s5_valid || s6_valid || s7_valid || s8_valid;

  // Show the window state
  assign probe = {s8_valid, s8_score, s8_x, s8_y, window_min, window_max, s8_minus[0], s8_plus[0], 4'd0};

endmodule

`default_nettype wire
