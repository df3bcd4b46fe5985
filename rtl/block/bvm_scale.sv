// One scale: pipeline, score engine, contrast tables and pooling
`default_nettype none

module bvm_scale #(
  parameter int SCALE = 0
) (
  input  wire         clk,
  input  wire         clk_core,
  input  wire         rst,
  input  wire         phase,
  input  wire         pool_gate,
  input  wire [10:0]  frame_width,
  input  wire [10:0]  frame_height,
  input  wire [15:0]  quantile,
  input  wire [15:0]  quantile2,
  input  wire [7:0]   persist_threshold,
  input  wire         restart,
  input  wire [12:0]  threshold,

  input  wire         in_valid,
  input  wire         in_first,
  input  wire [9:0]   in_code,

  input  wire         table_active,
  input  wire         table_fill,
  input  wire  [3:0]       table_en,
  input  wire               table_we,
  input  wire  [3:0][9:0]  table_addr,
  input  wire  [3:0][15:0] table_wdata,
  output logic [3:0][15:0] table_rdata,
  input  wire         copy_read,
  input  wire [9:0]   copy_raddr,
  input  wire         copy_write,
  input  wire [9:0]   copy_waddr,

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

  output logic [63:0] window_probe,
  output logic [63:0] score_probe,
  output logic [39:0] pool_probe
);

  wire [10:0] width = frame_width >> SCALE;
  wire [10:0] height = frame_height >> SCALE;

  // Build the window
  logic        win_valid;
  logic [10:0] win_cx, win_cy;
  logic [9:0]  win_code, win_min, win_max;
  logic [89:0] win_nbhd;
  logic [3:0][7:0] win_minus, win_plus;
  logic        pipe_busy;

  bvm_scale_pipe #(.SCALE(SCALE)) u_pipe (
    .clk(clk), .rst(rst), .en(phase), .width(width),
    .in_valid(in_valid), .in_first(in_first), .in_code(in_code),
    .out_valid(win_valid), .out_cx(win_cx), .out_cy(win_cy), .out_code(win_code),
    .out_nbhd(win_nbhd), .out_minus(win_minus), .out_plus(win_plus),
    .out_min(win_min), .out_max(win_max),
    .busy(pipe_busy), .probe(window_probe)
  );

  // Score the centre
  logic        engine_table_en;
  logic [9:0]  engine_table_addr;
  logic [3:0][15:0] engine_table_data;
  logic        vis_valid, vis_masked, engine_busy;
  logic [7:0]  vis;
  logic [10:0] vis_cx, vis_cy;

  bvm_score_engine u_engine (
    .clk(clk), .rst(rst), .en(phase), .threshold(threshold),
    .in_valid(win_valid), .in_cx(win_cx), .in_cy(win_cy), .in_code(win_code), .in_nbhd(win_nbhd),
    .in_minus(win_minus), .in_plus(win_plus), .in_min(win_min), .in_max(win_max),
    .table_en(engine_table_en), .table_addr(engine_table_addr), .table_data(engine_table_data),
    .out_valid(vis_valid), .out_vis(vis), .out_masked(vis_masked), .out_cx(vis_cx), .out_cy(vis_cy),
    .busy(engine_busy), .probe(score_probe)
  );

  // Clock the tables with clk_core, so that the fill and the copy write one entry per core cycle in every
  // scale. The engine port carries the scale phase in its enable and its data holds until the next read.
  for (genvar k = 0; k < 4; k++) begin : g_step
    bvm_contrast_table u_table (
      .clk(clk_core), .active(table_active), .fill(table_fill),
      .engine_en(engine_table_en), .engine_addr(engine_table_addr), .engine_data(engine_table_data[k]),
      .host_en(table_en[k]), .host_we(table_we), .host_addr(table_addr[k]), .host_wdata(table_wdata[k]),
      .host_rdata(table_rdata[k]),
      .copy_read(copy_read), .copy_raddr(copy_raddr), .copy_write(copy_write), .copy_waddr(copy_waddr)
    );
  end

  // Pool the frame, gated between frames
  logic pool_clk, pool_busy;

  bvm_clock_gate u_pool_gate (
    .clk_in(clk), .enable(pool_gate), .test_enable(1'b0), .clk_out(pool_clk)
  );

  bvm_pool #(.SCALE(SCALE)) u_pool (
    .clk(pool_clk), .rst(rst), .en(phase && pool_gate),
    .width(width), .height(height), .quantile(quantile), .quantile2(quantile2),
    .persist_threshold(persist_threshold), .restart(restart),
    .in_valid(vis_valid), .in_vis(vis), .in_masked(vis_masked), .in_cx(vis_cx), .in_cy(vis_cy),
    .finish(finish), .discard(discard), .done(done), .busy(pool_busy),
    .percentile(percentile), .percentile2(percentile2), .scored(scored), .masked(masked),
    .map_columns(map_columns), .map_rows(map_rows),
    .map_ren(map_ren), .map_raddr(map_raddr), .map_rdata(map_rdata),
    .probe(pool_probe)
  );

  assign busy = pipe_busy || engine_busy || pool_busy;

endmodule

`default_nettype wire
