// Percentile pooling and block map
`default_nettype none

module bvm_pool #(
  parameter int SCALE = 0
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         en,
  input  wire [10:0]  width,
  input  wire [10:0]  height,
  input  wire [15:0]  quantile,
  input  wire [15:0]  quantile2,
  input  wire [7:0]   persist_threshold,
  input  wire         restart,

  input  wire         in_valid,
  input  wire [7:0]   in_vis,
  input  wire         in_masked,
  input  wire [10:0]  in_cx,
  input  wire [10:0]  in_cy,

  input  wire         finish,
  input  wire         discard,
  output logic        done,
  output logic        busy,

  output logic [7:0]  percentile,
  output logic [7:0]  percentile2,
  output logic [23:0] scored,
  output logic [23:0] masked,
  output logic [5:0]  map_columns,
  output logic [5:0]  map_rows,

  input  wire         map_ren,
  input  wire [9:0]   map_raddr,
  output logic [15:0] map_rdata,

  output logic [39:0] probe
);

  localparam int SHIFT = 6 - SCALE;
  localparam int BLOCK = 1 << SHIFT;
  localparam int COLUMNS = 30;

  // Centres start at row 7, so the block rows above its block row never see one
  localparam logic [4:0] FIRST_ROW = 5'(7 >> SHIFT);

  typedef enum logic [1:0] {IDLE, QUANTILE, SCAN, DONE} state_t;
  state_t state;

  // Count the blocks of the scale
  always_ff @(posedge clk) begin
    if (en) begin
      map_columns <= 6'((width + 11'(BLOCK - 1)) >> SHIFT);
      map_rows <= 6'((height + 11'(BLOCK - 1)) >> SHIFT);
    end
  end

  wire [4:0] block_x = 5'(in_cx >> SHIFT);
  wire [4:0] block_y = 5'(in_cy >> SHIFT);

  // Accumulate a block row and drain it to the map
  logic [7:0]  accum [COLUMNS];
  logic [7:0]  drain [COLUMNS];
  logic [4:0]  accum_row;
  logic        accum_dirty;
  logic        writing, filling;
  logic [4:0]  write_row, write_column, fill_row;

  function automatic logic [4:0] next_row(input logic [4:0] row, input logic [5:0] rows);
    return (6'(row) == rows - 6'd1) ? 5'd0 : row + 5'd1;
  endfunction

  // Flush the last row when the barrier starts, then fill the rows below it and above the first centre
  wire flush_now = (state == IDLE) && finish && accum_dirty && !discard;
  wire row_change = in_valid && accum_dirty && (block_y != accum_row);
  wire fill_now = filling && !writing && (fill_row != FIRST_ROW);
  wire drain_start = flush_now || row_change || fill_now;
  wire [4:0] start_row = filling ? fill_row : accum_row;
  wire clear_now = (state == DONE) && !finish;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      accum_dirty <= 1'b0;
      writing <= 1'b0;
      filling <= 1'b0;
    end else if (en) begin
      if (clear_now || flush_now) begin
        accum_dirty <= 1'b0;
      end else if (in_valid) begin
        accum_dirty <= 1'b1;
      end

      if (drain_start) begin
        writing <= 1'b1;
      end else if (writing && write_column == 5'(map_columns - 6'd1)) begin
        writing <= 1'b0;
      end

      if (flush_now) begin
        filling <= 1'b1;
      end else if (filling && !writing && fill_row == FIRST_ROW) begin
        filling <= 1'b0;
      end
    end
  end

  // Shift zeros in behind the drained row. A full drain then leaves the drain register clear, because the
  // accumulators beyond the last block column stay 0, and a filled row needs no load.
  always_ff @(posedge clk) begin
    if (en) begin
      if (flush_now || row_change) begin
        for (int i = 0; i < COLUMNS; i++) drain[i] <= accum[i];
      end else if (writing) begin
        for (int i = 0; i < COLUMNS - 1; i++) drain[i] <= drain[i+1];
        drain[COLUMNS-1] <= '0;
      end

      if (drain_start) begin
        write_row <= start_row;
        write_column <= '0;
      end else if (writing) begin
        write_column <= write_column + 5'd1;
      end

      if (flush_now) fill_row <= next_row(accum_row, map_rows);
      else if (fill_now) fill_row <= next_row(fill_row, map_rows);

      if (clear_now || flush_now) begin
        for (int i = 0; i < COLUMNS; i++) accum[i] <= '0;
      end else if (row_change) begin
        for (int i = 0; i < COLUMNS; i++) accum[i] <= (5'(i) == block_x) ? in_vis : 8'd0;
      end else if (in_valid) begin
        for (int i = 0; i < COLUMNS; i++)
          if (5'(i) == block_x && in_vis > accum[i]) accum[i] <= in_vis;
      end

      if (in_valid) accum_row <= block_y;
    end
  end

  // Read each block's previous entry one cycle ahead of its write. The read of column c + 1 meets the
  // write of column c, so the two ports never carry one address, and the record writer reads only
  // after the barrier has filled the map. The address between drains is column 0 of the next row, so
  // that it comes from registers and the start decision drives the read enable alone.
  logic [15:0] map_word;

  wire [9:0] map_read_addr = map_ren ? map_raddr
                           : writing ? {write_row, write_column + 5'd1} : {start_row, 5'd0};
  wire [7:0] previous = restart ? 8'd0 : map_word[15:8];
  wire [7:0] count = (drain[0] < persist_threshold) ? 8'd0 : (&previous) ? previous : previous + 8'd1;

  bvm_sram_1r1w #(.WIDTH(16), .DEPTH(1024)) u_map (
    .clk(clk), .ren(en && (map_ren || drain_start || writing)), .raddr(map_read_addr), .rdata(map_word),
    .wen(en && writing), .waddr({write_row, write_column}), .wdata({count, drain[0]})
  );

  assign map_rdata = map_word;

  // Update the visibility histogram
  logic        p1_valid, p2_valid, p3_valid, p4_valid;
  logic [7:0]  p1_bin, p2_bin, p3_bin, p4_bin;
  logic [23:0] p2_data, p3_count, p4_count, p5_count;
  logic        p2_hit3, p2_hit4, p2_hit5;
  logic [23:0] hist_rdata;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
    end else if (en) begin
      p1_valid <= in_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
    end
  end

  // A bin written in one of the three cycles before its read comes back stale or unknown,
  // so take the count from the newest matching write instead of the RAM.
  wire [23:0] p2_old = p2_hit3 ? p3_count : p2_hit4 ? p4_count : p2_hit5 ? p5_count : p2_data;

  always_ff @(posedge clk) begin
    if (en) begin
      p1_bin <= in_vis;
      p2_bin <= p1_bin;
      p2_data <= hist_rdata;
      p2_hit3 <= p2_valid && (p2_bin == p1_bin);
      p2_hit4 <= p3_valid && (p3_bin == p1_bin);
      p2_hit5 <= p4_valid && (p4_bin == p1_bin);
      p3_bin <= p2_bin;
      p3_count <= p2_old + 24'd1;
      p4_bin <= p3_bin;
      p4_count <= p3_count;
      p5_count <= p4_count;
    end
  end

  // Count scored and masked centres
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scored <= '0;
      masked <= '0;
    end else if (en) begin
      if (clear_now) begin
        scored <= '0;
        masked <= '0;
      end else if (in_valid) begin
        scored <= scored + 24'd1;
        if (in_masked) masked <= masked + 24'd1;
      end
    end
  end

  // Form the ranks K and K2 by shift and add, one pass each
  logic [39:0] product, multiplicand;
  logic [15:0] multiplier;
  logic [4:0]  step;
  logic [23:0] rank;
  wire  [39:0] product_next = multiplier[0] ? product + multiplicand : product;
  wire  [23:0] rank2 = (product[39:16] == '0) ? 24'd1 : product[39:16];

  // Scan from bin 255 down, clearing each bin one cycle after its read
  logic [7:0]  scan_addr;
  logic        scan_issue, sc1_valid, sc2_valid, found, found2;
  logic [7:0]  sc1_bin, sc2_bin;
  logic [23:0] sc2_data;
  logic [24:0] suffix;
  wire  [24:0] suffix_next = suffix + 25'(sc2_data);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
      scan_issue <= 1'b0;
      sc1_valid <= 1'b0;
      sc2_valid <= 1'b0;
      percentile <= '0;
      percentile2 <= '0;
      scan_addr <= '0;
      step <= '0;
      product <= '0;
      multiplicand <= '0;
      multiplier <= '0;
      rank <= '0;
      found <= 1'b0;
      found2 <= 1'b0;
      suffix <= '0;
    end else if (en) begin
      sc1_valid <= scan_issue;
      sc2_valid <= sc1_valid;
      case (state)
        IDLE: if (finish) begin
          if (discard) state <= SCAN;
          else state <= QUANTILE;
          scan_issue <= discard;
          scan_addr <= 8'd255;
          step <= '0;
          product <= '0;
          multiplicand <= 40'(scored);
          multiplier <= quantile;
        end

        // Keep K after the first pass and run the second on the same accumulator
        QUANTILE: begin
          product <= product_next;
          multiplicand <= multiplicand << 1;
          multiplier <= multiplier >> 1;
          step <= step + 5'd1;
          if (step == 5'd15) begin
            rank <= (product_next[39:16] == '0) ? 24'd1 : product_next[39:16];
            product <= '0;
            multiplicand <= 40'(scored);
            multiplier <= quantile2;
          end
          if (step == 5'd31) begin
            state <= SCAN;
            scan_issue <= 1'b1;
          end
        end

        SCAN: begin
          if (scan_issue) begin
            scan_addr <= scan_addr - 8'd1;
            if (scan_addr == 8'd0) scan_issue <= 1'b0;
          end
          if (!scan_issue && !sc1_valid && !sc2_valid && !writing && !filling) begin
            state <= DONE;
            done <= 1'b1;
          end
        end

        DONE: if (!finish) begin
          state <= IDLE;
          done <= 1'b0;
        end

        default: state <= IDLE;
      endcase

      if (state == IDLE) begin
        found <= 1'b0;
        found2 <= 1'b0;
        suffix <= '0;
        percentile <= '0;
        percentile2 <= '0;
      end else if (sc2_valid) begin
        suffix <= suffix_next;
        if (!found && suffix_next >= 25'(rank)) begin
          found <= 1'b1;
          percentile <= sc2_bin;
        end
        if (!found2 && suffix_next >= 25'(rank2)) begin
          found2 <= 1'b1;
          percentile2 <= sc2_bin;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      sc1_bin <= scan_addr;
      sc2_bin <= sc1_bin;
      sc2_data <= hist_rdata;
    end
  end

  // Share the histogram RAM between update and scan
  wire scanning = (state == SCAN);

  bvm_sram_1r1w #(.WIDTH(24), .DEPTH(256)) u_hist (
    .clk(clk),
    .ren(en && (scanning ? scan_issue : in_valid)),
    .raddr(scanning ? scan_addr : in_vis),
    .rdata(hist_rdata),
    .wen(en && (scanning ? sc1_valid : p3_valid)),
    .waddr(scanning ? sc1_bin : p3_bin),
    .wdata(scanning ? 24'd0 : p3_count)
  );

`ifndef SYNTHESIS
  // Stop the simulation if the scan reads the bin that it clears
  always @(posedge clk) begin
    if (en && scanning && scan_issue && sc1_valid && scan_addr == sc1_bin)
      $error("bvm_pool: scan read and clear of bin %0d in one cycle", scan_addr);
  end

  // Stop the simulation if a map read meets a drain, or a drain read meets its own write
  always @(posedge clk) begin
    if (en && map_ren && (drain_start || writing))
      $error("bvm_pool: record read of the map during a drain");
    if (en && writing && map_read_addr == {write_row, write_column})
      $error("bvm_pool: map read and write of entry %0d in one cycle", map_read_addr);
    if (en && drain_start && writing)
      $error("bvm_pool: drain of row %0d starts before the last one ended", start_row);
  end
`endif

  assign busy = in_valid || p1_valid || p2_valid || p3_valid || writing;

  // Show the pooling state
  assign probe = {3'(state), done, writing, p3_valid, found, p3_bin, scan_addr, percentile, p3_count[8:0]};

endmodule

`default_nettype wire
