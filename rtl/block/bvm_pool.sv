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
  localparam int ROWS = 17;

  typedef enum logic [2:0] {IDLE, FLUSH, FLUSH_WAIT, QUANTILE, SCAN, DONE} state_t;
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
  logic [ROWS-1:0] row_written;
  logic        writing;
  logic [4:0]  write_row, write_column;

  wire flush_now = (state == FLUSH) && !writing && accum_dirty && !discard;
  wire row_change = in_valid && accum_dirty && (block_y != accum_row);
  wire clear_now = (state == DONE) && !finish;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      accum_dirty <= 1'b0;
      row_written <= '0;
      writing <= 1'b0;
    end else if (en) begin
      if (clear_now) begin
        accum_dirty <= 1'b0;
        row_written <= '0;
      end else if (flush_now) begin
        accum_dirty <= 1'b0;
      end else if (in_valid) begin
        accum_dirty <= 1'b1;
      end

      if (flush_now || row_change) begin
        row_written[accum_row] <= 1'b1;
        writing <= 1'b1;
      end else if (writing && write_column == 5'(map_columns - 6'd1)) begin
        writing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      if (flush_now || row_change) begin
        for (int i = 0; i < COLUMNS; i++) drain[i] <= accum[i];
        write_row <= accum_row;
        write_column <= '0;
      end else if (writing) begin
        for (int i = 0; i < COLUMNS - 1; i++) drain[i] <= drain[i+1];
        write_column <= write_column + 5'd1;
      end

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

  // Store the map
  logic [15:0] map_word;
  logic        map_row_ok;

  bvm_sram_1r1w #(.WIDTH(16), .DEPTH(1024)) u_map (
    .clk(clk), .ren(en && map_ren), .raddr(map_raddr), .rdata(map_word),
    .wen(en && writing), .waddr({write_row, write_column}), .wdata({8'd0, drain[0]})
  );

  always_ff @(posedge clk) begin
    if (en && map_ren) map_row_ok <= row_written[map_raddr[9:5]];
  end

  assign map_rdata = map_row_ok ? map_word : 16'd0;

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

  // Form the rank K by shift and add
  logic [39:0] product, multiplicand;
  logic [15:0] multiplier;
  logic [4:0]  step;
  wire  [23:0] target = (product[39:16] == '0) ? 24'd1 : product[39:16];

  // Scan from bin 255 down, clearing each bin one cycle after its read
  logic [7:0]  scan_addr;
  logic        scan_issue, sc1_valid, sc2_valid, found;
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
      scan_addr <= '0;
      step <= '0;
      product <= '0;
      multiplicand <= '0;
      multiplier <= '0;
      found <= 1'b0;
      suffix <= '0;
    end else if (en) begin
      sc1_valid <= scan_issue;
      sc2_valid <= sc1_valid;
      case (state)
        IDLE: if (finish) state <= FLUSH;
        FLUSH: if (!writing) state <= FLUSH_WAIT;
        FLUSH_WAIT: if (!writing) begin
          if (discard) state <= SCAN;
          else state <= QUANTILE;
          scan_issue <= discard;
          scan_addr <= 8'd255;
          step <= '0;
          product <= '0;
          multiplicand <= 40'(scored);
          multiplier <= quantile;
        end
        QUANTILE: begin
          if (multiplier[0]) product <= product + multiplicand;
          multiplicand <= multiplicand << 1;
          multiplier <= multiplier >> 1;
          step <= step + 5'd1;
          if (step == 5'd15) begin
            state <= SCAN;
            scan_issue <= 1'b1;
          end
        end
        SCAN: begin
          if (scan_issue) begin
            scan_addr <= scan_addr - 8'd1;
            if (scan_addr == 8'd0) scan_issue <= 1'b0;
          end
          if (!scan_issue && !sc1_valid && !sc2_valid) begin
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

      if (state == FLUSH_WAIT) begin
        found <= 1'b0;
        suffix <= '0;
        percentile <= '0;
      end else if (sc2_valid) begin
        suffix <= suffix_next;
        if (!found && suffix_next >= 25'(target)) begin
          found <= 1'b1;
          percentile <= sc2_bin;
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
`endif

  assign busy = in_valid || p1_valid || p2_valid || p3_valid || writing;

  // Show the pooling state
  assign probe = {3'(state), done, writing, p3_valid, found, p3_bin, scan_addr, percentile, p3_count[8:0]};

endmodule

`default_nettype wire
