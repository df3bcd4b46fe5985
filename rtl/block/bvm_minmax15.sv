// Fifteen-input minimum and maximum
`default_nettype none

module bvm_minmax15 #(
  parameter int WIDTH = 10
) (
  input  wire                  clk,
  input  wire                  en,
  input  wire [15*WIDTH-1:0]   min_values,
  input  wire [15*WIDTH-1:0]   max_values,
  output logic [WIDTH-1:0]     min_out,
  output logic [WIDTH-1:0]     max_out
);

  logic [WIDTH-1:0] part_min [4];
  logic [WIDTH-1:0] part_max [4];

  function automatic logic [WIDTH-1:0] pick(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                            input logic want_max);
    if (want_max) return (a > b) ? a : b;
    else return (a < b) ? a : b;
  endfunction

  logic [WIDTH-1:0] low [16];
  logic [WIDTH-1:0] high [16];

  // Pad the last group with a repeat of entry 14
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      low[i] = min_values[i*WIDTH +: WIDTH];
      high[i] = max_values[i*WIDTH +: WIDTH];
    end
    low[15] = low[14];
    high[15] = high[14];
  end

  // Reduce to four groups, register, then reduce to one
  always_ff @(posedge clk) begin
    if (en) begin
      for (int g = 0; g < 4; g++) begin
        part_min[g] <= pick(pick(low[4*g], low[4*g+1], 1'b0), pick(low[4*g+2], low[4*g+3], 1'b0), 1'b0);
        part_max[g] <= pick(pick(high[4*g], high[4*g+1], 1'b1), pick(high[4*g+2], high[4*g+3], 1'b1), 1'b1);
      end
      min_out <= pick(pick(part_min[0], part_min[1], 1'b0), pick(part_min[2], part_min[3], 1'b0), 1'b0);
      max_out <= pick(pick(part_max[0], part_max[1], 1'b1), pick(part_max[2], part_max[3], 1'b1), 1'b1);
    end
  end

endmodule

`default_nettype wire
