// Frame control and barrier
`default_nettype none

module bvm_frame_ctrl (
  input  wire         clk,
  input  wire         rst,

  input  wire         pix_valid,
  output logic        pix_ready,
  input  wire [9:0]   pix_code,
  input  wire         pix_sof,
  input  wire         pix_eol,
  input  wire         pix_abort,
  input  wire [15:0]  pix_tag,
  input  wire         pix_restart,

  input  wire         enable,
  input  wire         filling,
  input  wire [10:0]  width,
  input  wire [10:0]  height,
  input  wire         commit_armed,
  input  wire         copy_busy,
  output logic        commit_apply,

  output logic        scale_valid,
  output logic        scale_first,
  output logic [9:0]  scale_code,

  input  wire         pipe_busy,
  input  wire         pool_done,
  input  wire         pool_idle,
  output logic        pool_finish,
  output logic        pool_discard,
  output logic        pool_gate,

  output logic        records_start,
  input  wire         records_done,

  output logic [31:0] frame_count,
  output logic [31:0] dropped_frames,
  output logic [31:0] dropped_pixels,
  output logic [31:0] format_errors,
  output logic [31:0] frame_number,
  output logic [15:0] frame_tag,
  output logic        frame_restart,
  output logic        in_frame,
  output logic        at_barrier,

  output logic [2:0]  mark,
  output logic [39:0] probe
);

  typedef enum logic [2:0] {ST_WAIT, ST_FRAME, ST_DRAIN, ST_FINISH, ST_RECORDS, ST_RELEASE} state_t;
  state_t state;
  logic [10:0] column, row;
  logic        last_column, last_row;
  logic        discard;
  logic        chain_break;

  // Classify the transfer. While disabled every transfer is taken and every pixel dropped.
  wire transfer = pix_valid && pix_ready;
  wire is_abort = pix_abort;
  wire is_start = !pix_abort && pix_sof;
  wire waiting = (state == ST_WAIT) && enable && !filling;
  wire may_start = waiting && !commit_armed;

  assign pix_ready = !rst && !filling && (!enable || !is_start || may_start);
  assign commit_apply = waiting && pix_valid && is_start && commit_armed && !copy_busy;

  wire start = pix_valid && is_start && may_start;
  wire [10:0] pixel_column = start ? 11'd0 : column;
  wire [10:0] pixel_row = start ? 11'd0 : row;
  wire take = start || (pix_valid && !is_abort && !is_start && enable && state == ST_FRAME);

  // Compare the position one pixel ahead, so that the end-of-line check starts from registers
  wire line_end = !start && last_column;
  wire format_bad = take && (pix_eol != line_end);
  wire accept = take && !format_bad;
  wire last = accept && line_end && !start && last_row;
  wire abandon = (state == ST_FRAME) && (!enable || (pix_valid && (is_abort || is_start)));
  wire drop = transfer && !is_abort && !take;
  wire start_dropped = transfer && is_start && !enable;

  assign mark = accept ? {last, pix_eol, start} : 3'd0;

  // Count the position and the events, step the barrier
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= ST_DRAIN;
      discard <= 1'b1;
      column <= '0;
      row <= '0;
      last_column <= 1'b0;
      last_row <= 1'b0;
      scale_valid <= 1'b0;
      frame_count <= '0;
      dropped_frames <= '0;
      dropped_pixels <= '0;
      format_errors <= '0;
      frame_number <= '0;
      frame_tag <= '0;
      frame_restart <= 1'b1;
      chain_break <= 1'b1;
    end else begin
      scale_valid <= accept;

      if (accept) begin
        column <= line_end ? 11'd0 : pixel_column + 11'd1;
        row <= line_end ? pixel_row + 11'd1 : pixel_row;
        last_column <= !start && !line_end && (column == width - 11'd2);
        if (start) last_row <= 1'b0;
        else if (line_end) last_row <= (row == height - 11'd2);
      end

      if (start) begin
        frame_count <= frame_count + 32'd1;
        frame_number <= frame_count;
        frame_tag <= pix_tag;
        frame_restart <= chain_break || pix_restart;
      end

      // Break the chain on a discard, a swap or a dropped start. A start that is discarded in its own
      // cycle sets the flag again, so the set wins over the clear.
      if (format_bad || abandon || commit_apply || start_dropped) chain_break <= 1'b1;
      else if (start) chain_break <= 1'b0;

      if (drop) dropped_pixels <= dropped_pixels + 32'd1;
      if (format_bad) format_errors <= format_errors + 32'd1;
      if (format_bad || abandon) dropped_frames <= dropped_frames + 32'd1;

      case (state)
        ST_WAIT: if (start) begin
          if (format_bad) state <= ST_DRAIN;
          else state <= ST_FRAME;
          discard <= format_bad;
        end
        ST_FRAME: if (abandon || format_bad || last) begin
          state <= ST_DRAIN;
          discard <= !last;
        end
        ST_DRAIN: if (!pipe_busy && !scale_valid) state <= ST_FINISH;
        ST_FINISH: if (pool_done) begin
          if (discard) state <= ST_RELEASE;
          else state <= ST_RECORDS;
        end
        ST_RECORDS: if (records_done) state <= ST_RELEASE;
        ST_RELEASE: if (pool_idle) state <= ST_WAIT;
        default: state <= ST_WAIT;
      endcase
    end
  end

  // Pass the pixel to scale 0
  always_ff @(posedge clk) begin
    if (accept) begin
      scale_first <= start;
      scale_code <= pix_code;
    end
  end

  assign pool_finish = (state == ST_FINISH) || (state == ST_RECORDS);
  assign pool_discard = discard;
  assign pool_gate = (state != ST_WAIT);
  assign records_start = (state == ST_FINISH) && pool_done && !discard;
  assign in_frame = (state == ST_FRAME);
  assign at_barrier = (state != ST_WAIT) && (state != ST_FRAME);

  // Show the pixel port and frame position
  assign probe = {pix_valid, pix_ready, pix_sof, pix_eol, pix_abort, 3'(state), pixel_column, pixel_row, pix_code};

endmodule

`default_nettype wire
