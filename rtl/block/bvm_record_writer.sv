// Result record writer
`default_nettype none

module bvm_record_writer #(
  parameter int SCALES_BUILT = 1
) (
  input  wire         clk,
  input  wire         rst,

  input  wire         start,
  output logic        done,

  input  wire [31:0]  frame_number,
  input  wire [7:0]   generation,
  input  wire [15:0]  frame_tag,
  input  wire         restart,
  input  wire [10:0]  width,
  input  wire [10:0]  height,
  input  wire [4:0]   scale_enable,
  input  wire [4:0]   phase,

  input  wire [SCALES_BUILT-1:0][7:0]  weight,
  input  wire [SCALES_BUILT-1:0][7:0]  percentile,
  input  wire [SCALES_BUILT-1:0][7:0]  percentile2,
  input  wire [SCALES_BUILT-1:0][23:0] scored,
  input  wire [SCALES_BUILT-1:0][23:0] masked,
  input  wire [SCALES_BUILT-1:0][5:0]  map_columns,
  input  wire [SCALES_BUILT-1:0][5:0]  map_rows,
  output logic [SCALES_BUILT-1:0]      map_ren,
  output logic [9:0]                   map_raddr,
  input  wire [SCALES_BUILT-1:0][15:0] map_rdata,

  output logic        res_valid,
  input  wire         res_ready,
  output logic [31:0] res_data,
  output logic        res_sor,
  output logic        res_eor,
  input  wire [12:0]  res_space,

  output logic [31:0] dropped_records,
  output logic [23:0] probe
);

  typedef enum logic [3:0] {W_IDLE, W_SELECT, W_MAP_SIZE, W_MAP_START, W_MAP_HEAD, W_MAP_BODY, W_FRAME_START,
                            W_FRAME, W_DONE} state_t;
  state_t state;

  logic [2:0]  scale;
  logic [4:0]  flags;
  logic [3:0]  word;
  logic [11:0] length;
  logic [5:0]  columns, rows;
  logic [4:0]  read_column, read_row;
  logic [9:0]  issued, moved, entries;
  logic        read_full, second_ready;
  logic [SCALES_BUILT-1:0][15:0] product;

  wire out_free = !res_valid || res_ready;
  wire [2:0] scale_index = (scale < 3'(SCALES_BUILT)) ? scale : 3'd0;
  wire scale_phase = phase[scale_index];

  // Sum the frame score and register it, which keeps the five-way sum out of the result word path.
  // The weighted percentiles are ready at start, well before the frame record. The same products then
  // weight the second percentiles once S has left, and the register holds S2.
  logic [31:0] frame_sum, frame_score;

  always_comb begin
    frame_sum = '0;
    for (int s = 0; s < SCALES_BUILT; s++)
      if (scale_enable[s]) frame_sum = frame_sum + 32'(product[s]);
  end

  always_ff @(posedge clk) frame_score <= frame_sum;

  logic [31:0] map_head [4];
  logic [31:0] frame_word [16];

  always_comb begin
    map_head[0] = {8'hB5, 4'd2, 4'd2, 1'b0, scale, length};
    map_head[1] = frame_number;
    map_head[2] = {generation, frame_tag, 2'd0, restart, 5'd0};
    map_head[3] = {10'd0, rows, 10'd0, columns};

    frame_word[0] = {8'hB5, 4'd2, 4'd1, 4'hF, 12'd16};
    frame_word[1] = frame_number;
    frame_word[2] = {generation, frame_tag, 2'd0, restart, flags};
    frame_word[3] = {5'd0, height, 5'd0, width};
    for (int s = 0; s < 5; s++) begin
      frame_word[4 + 2*s] = '0;
      frame_word[5 + 2*s] = '0;
    end
    for (int s = 0; s < SCALES_BUILT; s++) begin
      if (scale_enable[s]) begin
        frame_word[4 + 2*s] = {percentile[s], scored[s]};
        frame_word[5 + 2*s] = {percentile2[s], masked[s]};
      end
    end
    frame_word[14] = frame_score;
    frame_word[15] = frame_score;
  end

  // Issue map reads on the scale's phase, move the data out a cycle later
  wire read_move = (state == W_MAP_BODY) && read_full && out_free;
  wire read_issue = (state == W_MAP_BODY) && (!read_full || read_move) && (issued != entries) && scale_phase;

  always_comb begin
    for (int s = 0; s < SCALES_BUILT; s++) map_ren[s] = read_issue && (scale_index == 3'(s));
  end
  assign map_raddr = {read_row, read_column};

  // Start a record only if the sink is ready and has room for all of it, else drop it
  wire fits = res_ready && (res_space >= 13'(length));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= W_IDLE;
      res_valid <= 1'b0;
      res_data <= '0;
      res_sor <= 1'b0;
      res_eor <= 1'b0;
      read_full <= 1'b0;
      second_ready <= 1'b0;
      dropped_records <= '0;
      done <= 1'b0;
      scale <= '0;
      flags <= '0;
      word <= '0;
      length <= '0;
      columns <= '0;
      rows <= '0;
      entries <= '0;
      issued <= '0;
      moved <= '0;
      read_column <= '0;
      read_row <= '0;
    end else begin
      done <= 1'b0;
      second_ready <= (state == W_FRAME) && (word == 4'd15);
      if (res_valid && res_ready) res_valid <= 1'b0;

      case (state)
        W_IDLE: if (start) begin
          state <= W_SELECT;
          scale <= '0;
          flags <= '0;
        end

        W_SELECT: begin
          if (scale == 3'd5) begin
            state <= W_FRAME_START;
            length <= 12'd16;
          end else if (scale < 3'(SCALES_BUILT) && scale_enable[scale]) begin
            state <= W_MAP_SIZE;
            columns <= map_columns[scale_index];
            rows <= map_rows[scale_index];
          end else begin
            scale <= scale + 3'd1;
          end
        end

        // Multiply the registered block counts, so that the scale multiplexer stays out of the product
        W_MAP_SIZE: begin
          state <= W_MAP_START;
          entries <= 10'(columns * rows);
          length <= 12'd4 + 12'(columns * rows);
        end

        W_MAP_START: if (!res_valid) begin
          if (fits) begin
            state <= W_MAP_HEAD;
            word <= '0;
          end else begin
            state <= W_SELECT;
            flags[scale] <= 1'b1;
            scale <= scale + 3'd1;
            dropped_records <= dropped_records + 32'd1;
          end
        end

        W_MAP_HEAD: if (out_free) begin
          res_valid <= 1'b1;
          res_data <= map_head[word[1:0]];
          res_sor <= (word == 4'd0);
          res_eor <= 1'b0;
          word <= word + 4'd1;
          if (word == 4'd3) begin
            state <= W_MAP_BODY;
            issued <= '0;
            moved <= '0;
            read_column <= '0;
            read_row <= '0;
          end
        end

        W_MAP_BODY: begin
          if (read_move) begin
            res_valid <= 1'b1;
            res_data <= {16'd0, map_rdata[scale_index]};
            res_sor <= 1'b0;
            res_eor <= (moved == entries - 10'd1);
            moved <= moved + 10'd1;
            if (moved == entries - 10'd1) begin
              state <= W_SELECT;
              scale <= scale + 3'd1;
            end
          end
          if (read_issue) begin
            issued <= issued + 10'd1;
            if (read_column == 5'(columns - 6'd1)) begin
              read_column <= '0;
              read_row <= read_row + 5'd1;
            end else begin
              read_column <= read_column + 5'd1;
            end
          end
          if (read_issue) read_full <= 1'b1;
          else if (read_move) read_full <= 1'b0;
        end

        W_FRAME_START: if (!res_valid) begin
          word <= '0;
          if (fits) begin
            state <= W_FRAME;
          end else begin
            state <= W_DONE;
            dropped_records <= dropped_records + 32'd1;
          end
        end

        W_FRAME: if (out_free && (word != 4'd15 || second_ready)) begin
          res_valid <= 1'b1;
          res_data <= frame_word[word];
          res_sor <= (word == 4'd0);
          res_eor <= (word == 4'd15);
          word <= word + 4'd1;
          if (word == 4'd15) state <= W_DONE;
        end

        W_DONE: if (!res_valid || res_ready) begin
          state <= W_IDLE;
          done <= 1'b1;
        end

        default: state <= W_IDLE;
      endcase
    end
  end

  // Weight the percentiles before the first record, and the second percentiles as S leaves. S2 is
  // registered one cycle later, so word 15 waits one cycle after word 14. The state register selects
  // the operands, which keeps the start decision out of the multiplier inputs.
  wire weigh_second = (state == W_FRAME) && out_free && (word == 4'd14);
  wire [SCALES_BUILT-1:0][7:0] weighed = (state == W_FRAME) ? percentile2 : percentile;

  always_ff @(posedge clk) begin
    if (start || weigh_second) begin
      for (int s = 0; s < SCALES_BUILT; s++) product[s] <= weight[s] * weighed[s];
    end
  end

  // Show the writer state
  assign probe = {4'(state), scale, word, res_valid, res_ready, res_sor, res_eor, read_full, flags, 3'd0};

endmodule

`default_nettype wire
