// Double-buffered contrast table
`default_nettype none

module bvm_contrast_table (
  input  wire         clk,
  input  wire         active,
  input  wire         fill,

  input  wire         engine_en,
  input  wire [9:0]   engine_addr,
  output logic [15:0] engine_data,

  input  wire         host_en,
  input  wire         host_we,
  input  wire [9:0]   host_addr,
  input  wire [15:0]  host_wdata,
  output logic [15:0] host_rdata,

  input  wire         copy_read,
  input  wire [9:0]   copy_raddr,
  input  wire         copy_write,
  input  wire [9:0]   copy_waddr
);

  logic [15:0] a_rdata [2];
  logic [15:0] b_rdata [2];

  wire [15:0] copy_data = b_rdata[active];

  // Give the active bank to the engine and the copy read, the shadow bank to the host and the copy write.
  // The fill after reset writes both banks through the host port.
  for (genvar k = 0; k < 2; k++) begin : g_bank
    wire is_active = (active == 1'(k));
    wire host_side = !is_active || fill;

    bvm_sram_2p #(.WIDTH(16), .DEPTH(1024)) u_bank (
      .clk(clk),
      .a_en(engine_en && is_active),
      .a_we(1'b0),
      .a_addr(engine_addr),
      .a_wdata(16'd0),
      .a_rdata(a_rdata[k]),
      .b_en(host_side ? (host_en || copy_write) : copy_read),
      .b_we(host_side && (host_we || copy_write)),
      .b_addr(host_side ? (copy_write ? copy_waddr : host_addr) : copy_raddr),
      .b_wdata(copy_write ? copy_data : host_wdata),
      .b_rdata(b_rdata[k])
    );
  end

  // Return the data of the bank behind each port
  assign engine_data = a_rdata[active];
  assign host_rdata = b_rdata[!active];

endmodule

`default_nettype wire
