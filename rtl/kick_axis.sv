// One axis of the kick and drift, three register stages
module kick_axis (
  input  logic        clk,

  input  logic        kick_fast,
  input  logic        kick_slow,
  input  logic        fast_shift,
  input  logic [2:0]  slow_shift,
  input  logic        drift,

  input  logic [20:0] force_fast,
  input  logic [20:0] force_slow,
  input  logic [31:0] velocity,
  input  logic [31:0] position,
  input  logic [15:0] factor,

  output logic [31:0] new_velocity,
  output logic [31:0] new_position
);

  // Scale and sum the two classes
  logic signed [20:0] fast_masked;
  logic signed [20:0] slow_masked;
  logic signed [24:0] fast_scaled;
  logic signed [24:0] slow_scaled;
  logic signed [25:0] scaled_sum;

  assign fast_masked = kick_fast ? force_fast : 21'd0;
  assign slow_masked = kick_slow ? force_slow : 21'd0;

  sporadic_shifter #(.WIDTH(21)) u_fast_shift (
    .value   (fast_masked),
    .amount  ({2'b00, fast_shift}),
    .shifted (fast_scaled)
  );

  sporadic_shifter #(.WIDTH(21)) u_slow_shift (
    .value   (slow_masked),
    .amount  (slow_shift),
    .shifted (slow_scaled)
  );

  assign scaled_sum = 26'(fast_scaled) + 26'(slow_scaled);

  // Stage 3 inputs
  logic signed [25:0] sum_q;
  logic [31:0]        velocity_q;
  logic [31:0]        position_q;

  always_ff @(posedge clk) begin
    sum_q <= scaled_sum;
    velocity_q <= velocity;
    position_q <= drift ? position + velocity : position;
  end

  // Radix-4 Booth rows of the factor times the scaled sum. Each row is sign
  // extended to the full 45 bits, and the +1 of a negative row sits in a low
  // bit of the next row, which is still zero there.
  logic [44:0] multiplicand;
  logic [18:0] factor_pairs;
  logic [8:0]  booth_one;
  logic [8:0]  booth_two;
  logic [8:0]  booth_negative;
  logic [44:0] row [0:8];
  logic        negative;

  assign multiplicand = 45'(sum_q);
  assign factor_pairs = {2'b00, factor, 1'b0};
  assign negative = sum_q[25] & (factor != 16'd0);

  for (genvar digit = 0; digit < 9; digit++) begin : g_booth
    logic [2:0]  bits;
    logic [44:0] selected;
    logic [44:0] signed_row;

    assign bits = factor_pairs[2*digit +: 3];
    assign booth_one[digit] = bits[1] ^ bits[0];
    assign booth_two[digit] = (bits == 3'b100) | (bits == 3'b011);
    assign booth_negative[digit] = bits[2] & !(bits[1] & bits[0]);
    assign selected = ({45{booth_one[digit]}} & multiplicand) | ({45{booth_two[digit]}} & (multiplicand << 1));
    assign signed_row = selected ^ {45{booth_negative[digit]}};

    if (digit == 0) begin : g_first
      assign row[digit] = signed_row;
    end else begin : g_next
      assign row[digit] = (signed_row << (2 * digit)) | (45'(booth_negative[digit-1]) << (2 * digit - 2));
    end
  end

  // Carry-save tree, nine rows to two in four levels
  logic [44:0] level1_sum [0:2];
  logic [44:0] level1_carry [0:2];
  logic [44:0] level2_sum [0:1];
  logic [44:0] level2_carry [0:1];
  logic [44:0] level3_sum;
  logic [44:0] level3_carry;
  logic [44:0] product_sum;
  logic [44:0] product_carry;

  for (genvar group = 0; group < 3; group++) begin : g_level1
    carry_save_adder #(.WIDTH(45)) u_csa (
      .a     (row[3*group]),
      .b     (row[3*group + 1]),
      .c     (row[3*group + 2]),
      .sum   (level1_sum[group]),
      .carry (level1_carry[group])
    );
  end

  carry_save_adder #(.WIDTH(45)) u_level2a (
    .a     (level1_sum[0]),
    .b     (level1_carry[0]),
    .c     (level1_sum[1]),
    .sum   (level2_sum[0]),
    .carry (level2_carry[0])
  );

  carry_save_adder #(.WIDTH(45)) u_level2b (
    .a     (level1_carry[1]),
    .b     (level1_sum[2]),
    .c     (level1_carry[2]),
    .sum   (level2_sum[1]),
    .carry (level2_carry[1])
  );

  carry_save_adder #(.WIDTH(45)) u_level3 (
    .a     (level2_sum[0]),
    .b     (level2_carry[0]),
    .c     (level2_sum[1]),
    .sum   (level3_sum),
    .carry (level3_carry)
  );

  carry_save_adder #(.WIDTH(45)) u_level4 (
    .a     (level3_sum),
    .b     (level3_carry),
    .c     (level2_carry[1]),
    .sum   (product_sum),
    .carry (product_carry)
  );

  // Stage 4 inputs: the product in carry-save form
  logic [44:0] product_sum_q;
  logic [44:0] product_carry_q;
  logic        negative_q;
  logic [31:0] velocity_qq;
  logic [31:0] position_qq;

  always_ff @(posedge clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
    negative_q <= negative;
    velocity_qq <= velocity_q;
    position_qq <= position_q;
  end

  // Round once, to nearest with ties away from zero. The rounding constant is
  // 2^12 less the sign of the product, and it fills the empty low bits of the
  // velocity and position operands.
  logic [12:0] round;
  logic [44:0] velocity_sum;
  logic [44:0] velocity_carry;
  logic [44:0] position_sum;
  logic [44:0] position_carry;
  logic [44:0] velocity_total;
  logic [44:0] position_total;

  assign round = negative_q ? 13'h0fff : 13'h1000;

  carry_save_adder #(.WIDTH(45)) u_velocity (
    .a     (product_sum_q),
    .b     (product_carry_q),
    .c     ({velocity_qq, round}),
    .sum   (velocity_sum),
    .carry (velocity_carry)
  );

  carry_save_adder #(.WIDTH(45)) u_position (
    .a     (product_sum_q),
    .b     (product_carry_q),
    .c     ({position_qq, round}),
    .sum   (position_sum),
    .carry (position_carry)
  );

  assign velocity_total = velocity_sum + velocity_carry;
  assign position_total = position_sum + position_carry;

  always_ff @(posedge clk) begin
    new_velocity <= velocity_total[44:13];
    new_position <= drift ? position_total[44:13] : position_qq;
  end

endmodule
