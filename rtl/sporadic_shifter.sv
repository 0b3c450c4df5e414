// Signed left shift by 0, 1, 2, 3 or 4 places
module sporadic_shifter #(
  parameter int WIDTH = 21
) (
  input  logic signed [WIDTH-1:0]   value,
  input  logic        [2:0]         amount,
  output logic signed [WIDTH+3:0]   shifted
);

  // Only the amounts 0 to 4 occur, so we build the two-level shifter for 0 to 3
  // and take 4 from its first level shifted once more, not a third level.
  logic signed [WIDTH+3:0] extended;
  logic signed [WIDTH+3:0] by_two;
  logic signed [WIDTH+3:0] by_one;

  assign extended = {{4{value[WIDTH-1]}}, value};
  assign by_two = (amount[1] | amount[2]) ? (extended <<< 2) : extended;
  assign by_one = amount[0] ? (by_two <<< 1) : by_two;
  assign shifted = amount[2] ? (by_two <<< 2) : by_one;

endmodule
