// Banding-visibility block
`default_nettype none

module bvm_block #(
  parameter int SCALES_BUILT = 5
) (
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

  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [15:0]  paddr,
  input  wire [31:0]  pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        res_valid,
  input  wire         res_ready,
  output logic [31:0] res_data,
  output logic        res_sor,
  output logic        res_eor,
  input  wire [12:0]  res_space,

  output logic [63:0] dbg_probe,
  output logic [4:0]  dbg_phase,
  output logic [2:0]  dbg_mark
);

  // Refuse builds outside scales 0 to 4
  if (SCALES_BUILT < 1 || SCALES_BUILT > 5) begin : g_scales_check
    $error("bvm_block: SCALES_BUILT must be 1 to 5");
  end

  // Derive the scale clocks
  logic [4:0] scale_clk, phase;

  bvm_clock_divider #(.SCALES(5)) u_divider (
    .clk_in(clk), .rst(rst), .clk_out(scale_clk), .phase(phase)
  );

  assign dbg_phase = phase;

  // Hold the host registers
  logic        enable, commit_armed, copy_busy, commit_apply, table_active, filling;
  logic [31:0] probe_select;
  logic [7:0]  generation;
  logic [10:0] width, height;
  logic [4:0]  scale_enable;
  logic [15:0] quantile, quantile2;
  logic [7:0]  persist_threshold;
  logic [SCALES_BUILT-1:0][12:0] threshold;
  logic [SCALES_BUILT-1:0][7:0]  weight;
  logic [3:0][31:0] decim_h, decim_v;
  logic [15:0] decim_shift;
  logic [SCALES_BUILT-1:0][3:0]       table_en;
  logic [SCALES_BUILT-1:0][3:0][15:0] table_rdata;
  logic        table_we, copy_read, copy_write;
  logic [3:0][9:0]  table_addr;
  logic [3:0][15:0] table_wdata;
  logic [9:0]  copy_raddr, copy_waddr;
  logic        in_frame, at_barrier;
  logic [31:0] frame_count, dropped_frames, dropped_records, dropped_pixels, format_errors;

  bvm_block_regs #(.SCALES_BUILT(SCALES_BUILT)) u_regs (
    .clk(clk), .rst(rst),
    .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr), .pwdata(pwdata),
    .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .in_frame(in_frame), .at_barrier(at_barrier),
    .frame_count(frame_count), .dropped_frames(dropped_frames), .dropped_records(dropped_records),
    .dropped_pixels(dropped_pixels), .format_errors(format_errors),
    .commit_apply(commit_apply), .commit_armed(commit_armed), .copy_busy(copy_busy), .filling(filling),
    .enable(enable), .probe_select(probe_select), .generation(generation),
    .width(width), .height(height), .scale_enable(scale_enable), .quantile(quantile),
    .quantile2(quantile2), .persist_threshold(persist_threshold),
    .threshold(threshold), .weight(weight),
    .decim_h(decim_h), .decim_v(decim_v), .decim_shift(decim_shift),
    .table_active(table_active), .table_en(table_en), .table_we(table_we), .table_addr(table_addr),
    .table_wdata(table_wdata), .table_rdata(table_rdata),
    .copy_read(copy_read), .copy_raddr(copy_raddr), .copy_write(copy_write), .copy_waddr(copy_waddr)
  );

  // Track frames and the barrier
  logic        scale_valid, scale_first;
  logic [9:0]  scale_code;
  logic        pipe_busy, pool_done, pool_idle, pool_finish, pool_discard, pool_gate;
  logic        records_start, records_done;
  logic [31:0] frame_number;
  logic [15:0] frame_tag;
  logic        frame_restart;
  logic [39:0] frame_probe;

  bvm_frame_ctrl u_frame (
    .clk(clk), .rst(rst),
    .pix_valid(pix_valid), .pix_ready(pix_ready), .pix_code(pix_code), .pix_sof(pix_sof),
    .pix_eol(pix_eol), .pix_abort(pix_abort), .pix_tag(pix_tag), .pix_restart(pix_restart),
    .enable(enable), .filling(filling), .width(width), .height(height),
    .commit_armed(commit_armed), .copy_busy(copy_busy), .commit_apply(commit_apply),
    .scale_valid(scale_valid), .scale_first(scale_first), .scale_code(scale_code),
    .pipe_busy(pipe_busy), .pool_done(pool_done), .pool_idle(pool_idle),
    .pool_finish(pool_finish), .pool_discard(pool_discard), .pool_gate(pool_gate),
    .records_start(records_start), .records_done(records_done),
    .frame_count(frame_count), .dropped_frames(dropped_frames), .dropped_pixels(dropped_pixels),
    .format_errors(format_errors), .frame_number(frame_number), .frame_tag(frame_tag),
    .frame_restart(frame_restart), .in_frame(in_frame), .at_barrier(at_barrier),
    .mark(dbg_mark), .probe(frame_probe)
  );

  // Score scale 0
  logic [SCALES_BUILT-1:0]       scale_done, scale_busy, map_ren;
  logic [SCALES_BUILT-1:0]       stream_valid, stream_first;
  logic [SCALES_BUILT-1:0][9:0]  stream_code;
  logic [SCALES_BUILT-1:0][7:0]  percentile, percentile2;
  logic [SCALES_BUILT-1:0][15:0] map_rdata;
  logic [SCALES_BUILT-1:0][23:0] scored, masked;
  logic [SCALES_BUILT-1:0][5:0]  map_columns, map_rows;
  logic [9:0]  map_raddr;
  logic [SCALES_BUILT-1:0][63:0] window_probe, score_probe;
  logic [SCALES_BUILT-1:0][39:0] pool_probe;

  assign stream_valid[0] = scale_valid;
  assign stream_first[0] = scale_first;
  assign stream_code[0] = scale_code;

  bvm_scale #(.SCALE(0)) u_scale0 (
    .clk(scale_clk[0]), .clk_core(clk), .rst(rst), .phase(phase[0]), .pool_gate(pool_gate),
    .frame_width(width), .frame_height(height), .quantile(quantile), .quantile2(quantile2),
    .persist_threshold(persist_threshold), .restart(frame_restart), .threshold(threshold[0]),
    .in_valid(stream_valid[0]), .in_first(stream_first[0]), .in_code(stream_code[0]),
    .table_active(table_active), .table_fill(filling), .table_en(table_en[0]), .table_we(table_we),
    .table_addr(table_addr), .table_wdata(table_wdata), .table_rdata(table_rdata[0]),
    .copy_read(copy_read), .copy_raddr(copy_raddr), .copy_write(copy_write), .copy_waddr(copy_waddr),
    .finish(pool_finish), .discard(pool_discard), .done(scale_done[0]), .busy(scale_busy[0]),
    .percentile(percentile[0]), .percentile2(percentile2[0]), .scored(scored[0]), .masked(masked[0]),
    .map_columns(map_columns[0]), .map_rows(map_rows[0]),
    .map_ren(map_ren[0]), .map_raddr(map_raddr), .map_rdata(map_rdata[0]),
    .window_probe(window_probe[0]), .score_probe(score_probe[0]), .pool_probe(pool_probe[0])
  );

  // Decimate into scales 1 to 4, each stage handing its pixels over on the slower phase
  logic [SCALES_BUILT-1:0] decim_busy;

  assign decim_busy[0] = 1'b0;

  for (genvar s = 1; s < SCALES_BUILT; s++) begin : g_scale
    bvm_decimator #(.STAGE(s - 1)) u_decim (
      .clk_in(scale_clk[s-1]), .clk_out(scale_clk[s]), .rst(rst),
      .phase_in(phase[s-1]), .phase_out(phase[s]),
      .width(width >> (s - 1)), .height(height >> (s - 1)),
      .taps_h(decim_h[s-1]), .taps_v(decim_v[s-1]), .shift(decim_shift[4*(s-1) +: 4]),
      .in_valid(stream_valid[s-1]), .in_first(stream_first[s-1]), .in_code(stream_code[s-1]),
      .out_valid(stream_valid[s]), .out_first(stream_first[s]), .out_code(stream_code[s]),
      .busy(decim_busy[s])
    );

    bvm_scale #(.SCALE(s)) u_scale (
      .clk(scale_clk[s]), .clk_core(clk), .rst(rst), .phase(phase[s]), .pool_gate(pool_gate),
      .frame_width(width), .frame_height(height), .quantile(quantile), .quantile2(quantile2),
      .persist_threshold(persist_threshold), .restart(frame_restart), .threshold(threshold[s]),
      .in_valid(stream_valid[s]), .in_first(stream_first[s]), .in_code(stream_code[s]),
      .table_active(table_active), .table_fill(filling), .table_en(table_en[s]), .table_we(table_we),
      .table_addr(table_addr), .table_wdata(table_wdata), .table_rdata(table_rdata[s]),
      .copy_read(copy_read), .copy_raddr(copy_raddr), .copy_write(copy_write), .copy_waddr(copy_waddr),
      .finish(pool_finish), .discard(pool_discard), .done(scale_done[s]), .busy(scale_busy[s]),
      .percentile(percentile[s]), .percentile2(percentile2[s]), .scored(scored[s]), .masked(masked[s]),
      .map_columns(map_columns[s]), .map_rows(map_rows[s]),
      .map_ren(map_ren[s]), .map_raddr(map_raddr), .map_rdata(map_rdata[s]),
      .window_probe(window_probe[s]), .score_probe(score_probe[s]), .pool_probe(pool_probe[s])
    );
  end

  assign pipe_busy = |scale_busy || |decim_busy;
  assign pool_done = &scale_done;
  assign pool_idle = ~|scale_done;

  // Write the records
  logic [23:0] writer_probe;

  bvm_record_writer #(.SCALES_BUILT(SCALES_BUILT)) u_writer (
    .clk(clk), .rst(rst),
    .start(records_start), .done(records_done),
    .frame_number(frame_number), .generation(generation), .frame_tag(frame_tag), .restart(frame_restart),
    .width(width), .height(height), .scale_enable(scale_enable), .phase(phase),
    .weight(weight), .percentile(percentile), .percentile2(percentile2), .scored(scored), .masked(masked),
    .map_columns(map_columns), .map_rows(map_rows),
    .map_ren(map_ren), .map_raddr(map_raddr), .map_rdata(map_rdata),
    .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data),
    .res_sor(res_sor), .res_eor(res_eor), .res_space(res_space),
    .dropped_records(dropped_records), .probe(writer_probe)
  );

  // Register the selected probe
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      dbg_probe <= '0;
    end else begin
      case (probe_select)
        32'd0: dbg_probe <= {frame_probe, frame_number[15:0], 5'd0, dbg_mark};
        32'd1: dbg_probe <= window_probe[0];
        32'd2: dbg_probe <= score_probe[0];
        32'd3: dbg_probe <= {pool_probe[0], writer_probe};
        default: dbg_probe <= '0;
      endcase
    end
  end

endmodule

`default_nettype wire
