// Pyramid decimator stage
`default_nettype none

module bvm_decimator #(
  parameter int STAGE = 0
) (
  input  wire         clk_in,
  input  wire         clk_out,
  input  wire         rst,
  input  wire         phase_in,
  input  wire         phase_out,
  input  wire [10:0]  width,
  input  wire [10:0]  height,
  input  wire [31:0]  taps_h,
  input  wire [31:0]  taps_v,
  input  wire [3:0]   shift,

  input  wire         in_valid,
  input  wire         in_first,
  input  wire [9:0]   in_code,

  output logic        out_valid,
  output logic        out_first,
  output logic [9:0]  out_code,

  output logic        busy
);

  localparam int DEPTH = 1920 >> (STAGE + 1);
  localparam int AW    = $clog2(DEPTH);

  // Count the input position
  logic [10:0] next_x, next_y;

  wire [10:0] cur_x = in_first ? 11'd0 : next_x;
  wire [10:0] cur_y = in_first ? 11'd0 : next_y;
  wire        last_col = (cur_x == width - 11'd1);
  wire        last_row = (cur_y == height - 11'd1);

  always_ff @(posedge clk_in or posedge rst) begin
    if (rst) begin
      next_x <= '0;
      next_y <= '0;
    end else if (phase_in && in_valid) begin
      next_x <= last_col ? 11'd0 : cur_x + 11'd1;
      next_y <= last_col ? cur_y + 11'd1 : cur_y;
    end
  end

  // Keep the last three codes of the row
  logic [9:0] prev1, prev2, prev3;

  always_ff @(posedge clk_in) begin
    if (phase_in && in_valid) begin
      prev1 <= in_code;
      prev2 <= prev1;
      prev3 <= prev2;
    end
  end

  // An output column is complete at input column 2x+2, or at the last column when the width is even.
  // The same rule in rows picks the input row that completes an output row.
  wire h_out = (cur_x >= 11'd2 && !cur_x[0]) || last_col;
  wire h_left = (cur_x == 11'd2);
  wire h_right = last_col && cur_x[0];
  wire v_out = (cur_y >= 11'd2 && !cur_y[0]) || last_row;
  wire v_top = (cur_y == 11'd2);
  wire v_bottom = last_row && cur_y[0];
  wire [AW-1:0] out_x = AW'((cur_x - 11'd1) >> 1);

  // Pick the horizontal taps with the edge columns clamped
  logic        a_valid, a_vout, a_vtop, a_vbottom, a_first;
  logic [AW-1:0] a_x;
  logic [9:0]  a_tap [4];

  always_ff @(posedge clk_in or posedge rst) begin
    if (rst) a_valid <= 1'b0;
    else if (phase_in) a_valid <= in_valid && h_out;
  end

  always_ff @(posedge clk_in) begin
    if (phase_in) begin
      a_tap[0] <= (h_left || h_right) ? prev2 : prev3;
      a_tap[1] <= h_right ? prev1 : prev2;
      a_tap[2] <= h_right ? in_code : prev1;
      a_tap[3] <= in_code;
      a_vout <= v_out;
      a_vtop <= v_top;
      a_vbottom <= v_bottom;
      a_first <= (cur_x == 11'd2) && (cur_y == 11'd2);
      a_x <= out_x;
    end
  end

  // Multiply by the horizontal coefficients, read the line buffer
  logic        b_valid, b_vout, b_vtop, b_vbottom, b_first;
  logic [AW-1:0] b_x;
  logic [17:0] b_product [4];
  logic [53:0] line_rdata;

  always_ff @(posedge clk_in or posedge rst) begin
    if (rst) b_valid <= 1'b0;
    else if (phase_in) b_valid <= a_valid;
  end

  always_ff @(posedge clk_in) begin
    if (phase_in) begin
      for (int i = 0; i < 4; i++) b_product[i] <= 18'(a_tap[i]) * 18'(taps_h[8*i +: 8]);
      b_vout <= a_vout;
      b_vtop <= a_vtop;
      b_vbottom <= a_vbottom;
      b_first <= a_first;
      b_x <= a_x;
    end
  end

  // Sum and truncate the row, register the three rows above it
  logic        c_valid, c_vout, c_vtop, c_vbottom, c_first;
  logic [AW-1:0] c_x;
  logic [17:0] c_mid;
  logic [53:0] c_rows;

  wire [19:0] row_sum = 20'(b_product[0]) + 20'(b_product[1]) + 20'(b_product[2]) + 20'(b_product[3]);

  always_ff @(posedge clk_in or posedge rst) begin
    if (rst) c_valid <= 1'b0;
    else if (phase_in) c_valid <= b_valid;
  end

  always_ff @(posedge clk_in) begin
    if (phase_in) begin
      c_mid <= 18'(row_sum >> 2);
      c_rows <= line_rdata;
      c_vout <= b_vout;
      c_vtop <= b_vtop;
      c_vbottom <= b_vbottom;
      c_first <= b_first;
      c_x <= b_x;
    end
  end

  // Hold rows r-1, r-2 and r-3 of every output column, newest in the top 18 bits. A column is read
  // at stage a and written back two edges later, and the next access to it comes one row later.
  wire          line_ren = phase_in && a_valid;
  wire          line_wen = phase_in && c_valid;
  wire [53:0]   line_wdata = {c_mid, c_rows[53:18]};

  bvm_sram_1r1w #(.WIDTH(54), .DEPTH(DEPTH)) u_lines (
    .clk(clk_in), .ren(line_ren), .raddr(a_x), .rdata(line_rdata),
    .wen(line_wen), .waddr(c_x), .wdata(line_wdata)
  );

`ifndef SYNTHESIS
  // Stop the simulation if a read meets a write of its own column
  always @(posedge clk_in) begin
    if (line_ren && line_wen && a_x == c_x)
      $error("bvm_decimator: column %0d read and written in one cycle", a_x);
  end
`endif

  // Multiply the rows by the vertical coefficients with the edge rows clamped
  wire [17:0] row_m1 = c_rows[53:36];
  wire [17:0] row_m2 = c_rows[35:18];
  wire [17:0] row_m3 = c_rows[17:0];
  logic [17:0] row_tap [4];

  always_comb begin
    row_tap[0] = (c_vtop || c_vbottom) ? row_m2 : row_m3;
    row_tap[1] = c_vbottom ? row_m1 : row_m2;
    row_tap[2] = c_vbottom ? c_mid : row_m1;
    row_tap[3] = c_mid;
  end

  logic        d_valid, d_first;
  logic [25:0] d_product [4];

  always_ff @(posedge clk_in or posedge rst) begin
    if (rst) d_valid <= 1'b0;
    else if (phase_in) d_valid <= c_valid && c_vout;
  end

  always_ff @(posedge clk_in) begin
    if (phase_in) begin
      for (int j = 0; j < 4; j++) d_product[j] <= 26'(row_tap[j]) * 26'(taps_v[8*j +: 8]);
      d_first <= c_first;
    end
  end

  // Sum the column
  logic        e_valid, e_first;
  logic [27:0] e_sum;

  always_ff @(posedge clk_in or posedge rst) begin
    if (rst) e_valid <= 1'b0;
    else if (phase_in) e_valid <= d_valid;
  end

  always_ff @(posedge clk_in) begin
    if (phase_in) begin
      e_sum <= 28'(d_product[0]) + 28'(d_product[1]) + 28'(d_product[2]) + 28'(d_product[3]);
      e_first <= d_first;
    end
  end

  // Round, shift and saturate
  wire [28:0] round_bit = (shift == 4'd0) ? 29'd0 : 29'(1) << (shift - 4'd1);
  wire [28:0] scaled = (29'(e_sum) + round_bit) >> shift;
  wire [9:0]  level = (scaled > 29'd1023) ? 10'd1023 : scaled[9:0];

  // Queue the outputs for the slower scale. Outputs come at most one per two input edges, except at the
  // end of a row of even width, where two follow each other, so four entries leave room to spare.
  logic [10:0] queue [4];
  logic [2:0]  write_count, read_count;

  wire queue_push = phase_in && e_valid;
  wire queue_ready = (write_count != read_count);

  always_ff @(posedge clk_in or posedge rst) begin
    if (rst) write_count <= '0;
    else if (queue_push) write_count <= write_count + 3'd1;
  end

  always_ff @(posedge clk_in) begin
    if (queue_push) queue[write_count[1:0]] <= {e_first, level};
  end

`ifndef SYNTHESIS
  // Stop the simulation if the queue would overflow
  always @(posedge clk_in) begin
    if (queue_push && (write_count - read_count) == 3'd4)
      $error("bvm_decimator: output queue overflow");
  end
`endif

  // Hand the outputs over on the slower phase
  always_ff @(posedge clk_out or posedge rst) begin
    if (rst) begin
      read_count <= '0;
      out_valid <= 1'b0;
    end else if (phase_out) begin
      out_valid <= queue_ready;
      if (queue_ready) read_count <= read_count + 3'd1;
    end
  end

  always_ff @(posedge clk_out) begin
    if (phase_out && queue_ready) {out_first, out_code} <= queue[read_count[1:0]];
  end

  assign busy = in_valid || a_valid || b_valid || c_valid || d_valid || e_valid || queue_ready || out_valid;

endmodule

`default_nettype wire
