// Four-state reset check of the control outputs, for RTL and netlists
`timescale 1ns/1ps

module reset_x_check_tb;

  localparam real CLK_HALF_NS = 0.4705;
  localparam real RING_HALF_NS = 2.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 16;
  localparam int CORE_SETTLE_CYCLES = 8;
  localparam int RING_SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam int OUTPUTS = 9;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // Outputs
  logic         fast_tready;
  logic         slow_tready;
  logic         pos_tvalid;
  logic [255:0] pos_tdata;
  logic         pos_tlast;
  logic         mig_out_valid;
  logic [255:0] mig_out_data;
  logic         mig_in_credit;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [8:0]   scan_out;

  // Inputs held idle
  pamplonita dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .fast_tvalid(1'b0),
    .fast_tready(fast_tready),
    .fast_tdata(64'd0),
    .fast_tlast(1'b0),
    .slow_tvalid(1'b0),
    .slow_tready(slow_tready),
    .slow_tdata(64'd0),
    .slow_tlast(1'b0),
    .pos_tvalid(pos_tvalid),
    .pos_tready(1'b1),
    .pos_tdata(pos_tdata),
    .pos_tlast(pos_tlast),
    .mig_out_valid(mig_out_valid),
    .mig_out_data(mig_out_data),
    .mig_out_credit(1'b0),
    .mig_in_valid(1'b0),
    .mig_in_data(256'd0),
    .mig_in_credit(mig_in_credit),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Resets at their minimum lengths, together from the start
  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // Each domain is checked from the point at which its reset has acted
  // scan_out[8] ends the ring_clk chain, so it is checked with the ring domain
  string names [OUTPUTS] = '{"fast_tready", "slow_tready", "pos_tvalid", "pos_tlast",
                             "mig_out_valid", "mig_in_credit", "scan_out[7:0]", "ring_out_valid",
                             "scan_out[8]"};
  int unknown_count [OUTPUTS];
  real first_unknown_ns [OUTPUTS];
  int core_samples = 0;
  int ring_samples = 0;
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  bit done = 1'b0;

  function automatic void sample(int index, logic [8:0] value);
    if (^value === 1'bx) begin
      if (unknown_count[index] == 0) begin
        first_unknown_ns[index] = $realtime;
      end
      unknown_count[index]++;
    end
  endfunction

  initial begin
    repeat (CORE_SETTLE_CYCLES) @(negedge clk);
    core_checking = 1'b1;
    wait (rst_n && ring_rst_n);
    repeat (CHECK_CYCLES) @(negedge clk);
    done = 1'b1;
    report();
    $finish;
  end

  initial begin
    repeat (RING_SETTLE_CYCLES) @(negedge ring_clk);
    ring_checking = 1'b1;
  end

  always @(negedge clk) begin
    if (core_checking && !done) begin
      core_samples++;
      sample(0, {8'd0, fast_tready});
      sample(1, {8'd0, slow_tready});
      sample(2, {8'd0, pos_tvalid});
      sample(3, {8'd0, pos_tlast});
      sample(4, {8'd0, mig_out_valid});
      sample(5, {8'd0, mig_in_credit});
      sample(6, {1'b0, scan_out[7:0]});
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking && !done) begin
      ring_samples++;
      sample(7, {8'd0, ring_out_valid});
      sample(8, {8'd0, scan_out[8]});
    end
  end

  function automatic void report();
    int failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        failed++;
        $display("unknown: %s in %0d samples, first at %.3f ns", names[index],
                 unknown_count[index], first_unknown_ns[index]);
      end
    end
    $display("RESULT %s outputs=%0d unknown=%0d core_samples=%0d ring_samples=%0d until_ns=%.1f",
             failed == 0 ? "PASS" : "FAIL", OUTPUTS, failed, core_samples, ring_samples, $realtime);
  endfunction

endmodule
