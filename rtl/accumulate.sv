// Read-modify-write accumulate pipeline of one force class. A packet reads
// its word in R, is added in A and written in W, and a same-slot packet one or
// two cycles behind takes the sum register or its one-cycle copy instead of
// the stale register-file word. The kick lanes take over the register-file
// ports during a pass, and a 128-cycle sweep clears every word after reset and
// on request.
module accumulate (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         packet_valid,
  input  logic [8:0]   packet_slot,
  input  logic [47:0]  packet_force,

  input  logic         slot_retired,
  output logic         stray,
  output logic         drained,
  input  logic         marker,

  input  logic         sweep_start,
  output logic         sweep_busy,

  input  logic         lane_owns,
  input  logic [1:0]   lane_ren,
  input  logic [15:0]  lane_raddr,
  output logic [127:0] lane_rdata,
  input  logic [1:0]   lane_wen,
  input  logic [15:0]  lane_waddr
);

  localparam int ACC_BITS = 21;
  localparam int SUM_BITS = 3 * ACC_BITS;

  // Register files are numbered {half, bank}: even_lo, odd_lo, even_hi, odd_hi
  logic [3:0]            ram_ren;
  logic [3:0][6:0]       ram_raddr;
  logic [3:0][63:0]      ram_rdata;
  logic [3:0]            ram_wen;
  logic [3:0][6:0]       ram_waddr;
  logic [63:0]           ram_wdata;

  logic                  gated_clk;
  logic                  pipe_enable;

  logic                  packet_live;
  logic [1:0]            packet_ram;
  logic                  hit_sum;
  logic                  hit_copy;
  logic [3:0]            pick_ram;

  logic                  a_valid;
  logic                  a_bypass;
  logic [8:0]            a_slot;
  logic [47:0]           a_force;
  logic [3:0]            a_pick;
  logic                  a_take_sum;
  logic                  a_take_copy;
  logic [SUM_BITS-1:0]   operand;
  logic [SUM_BITS-1:0]   total;

  logic                  w_valid;
  logic                  w_bypass;
  logic [8:0]            w_slot;
  logic [1:0]            w_ram;
  logic [SUM_BITS-1:0]   sum;
  logic [SUM_BITS-1:0]   copy;

  logic                  stray_q;
  logic                  sweep_active;
  logic [6:0]            sweep_count;
  logic [1:0]            lane_half;
  logic                  clearing;

  // Pipeline clock, open while any stage, sweep or lane needs it
  assign pipe_enable = reset | packet_valid | a_valid | w_valid | stray_q | sweep_active | sweep_start | lane_owns;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // R stage: discard check and bypass match
  assign packet_live = packet_valid & ~slot_retired;
  assign packet_ram = {packet_slot[8], packet_slot[0]};
  assign hit_sum = a_bypass & (a_slot == packet_slot);
  assign hit_copy = w_bypass & (w_slot == packet_slot);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pick_ram[i] = (packet_ram == 2'(i)) & ~hit_sum & ~hit_copy;
    end
  end

  // The marker comes with the last packet of the step, which may still take a
  // bypass. Its own bypass bits are never set, so nothing after the marker can
  // match a sum of this step.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      a_bypass <= 1'b0;
      stray_q <= 1'b0;
    end else begin
      a_valid <= packet_live;
      a_bypass <= packet_live & ~marker;
      stray_q <= packet_valid & slot_retired;
    end
  end

  always_ff @(posedge gated_clk) begin
    a_slot <= packet_slot;
    a_force <= packet_force;
    a_pick <= pick_ram;
    a_take_sum <= hit_sum;
    a_take_copy <= hit_copy & ~hit_sum;
  end

  // A stage: one-hot select of four words and two bypasses, then the add
  assign operand = ({SUM_BITS{a_take_sum}} & sum)
                 | ({SUM_BITS{a_take_copy}} & copy)
                 | ({SUM_BITS{a_pick[0]}} & ram_rdata[0][SUM_BITS-1:0])
                 | ({SUM_BITS{a_pick[1]}} & ram_rdata[1][SUM_BITS-1:0])
                 | ({SUM_BITS{a_pick[2]}} & ram_rdata[2][SUM_BITS-1:0])
                 | ({SUM_BITS{a_pick[3]}} & ram_rdata[3][SUM_BITS-1:0]);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      total[ACC_BITS*k +: ACC_BITS] = operand[ACC_BITS*k +: ACC_BITS] + ACC_BITS'($signed(a_force[16*k +: 16]));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      w_valid <= 1'b0;
      w_bypass <= 1'b0;
    end else begin
      w_valid <= a_valid;
      w_bypass <= a_bypass & ~marker;
    end
  end

  always_ff @(posedge gated_clk) begin
    w_slot <= a_slot;
    sum <= total;
    copy <= sum;
  end

  assign w_ram = {w_slot[8], w_slot[0]};

  // Clear sweep, started by reset or on request
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_count <= 7'd0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_count <= 7'd0;
    end else if (sweep_active) begin
      sweep_active <= (sweep_count != 7'd127);
      sweep_count <= sweep_count + 7'd1;
    end
  end

  // Busy from the request cycle, so a waiting sequencer never sees a gap
  assign sweep_busy = sweep_active | sweep_start;

  // Register-file ports: sweep, then lanes, then the pipeline
  assign clearing = sweep_active | lane_owns;
  assign ram_wdata = {1'b0, sum & {SUM_BITS{~clearing}}};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (lane_owns) begin
        ram_ren[i] = lane_ren[i % 2] & (lane_raddr[8 * (i % 2) + 7] == 1'(i / 2));
        ram_raddr[i] = lane_raddr[8 * (i % 2) +: 7];
      end else begin
        ram_ren[i] = packet_valid & (packet_ram == 2'(i));
        ram_raddr[i] = packet_slot[7:1];
      end

      if (sweep_active) begin
        ram_wen[i] = 1'b1;
        ram_waddr[i] = sweep_count;
      end else if (lane_owns) begin
        ram_wen[i] = lane_wen[i % 2] & (lane_waddr[8 * (i % 2) + 7] == 1'(i / 2));
        ram_waddr[i] = lane_waddr[8 * (i % 2) +: 7];
      end else begin
        ram_wen[i] = w_valid & (w_ram == 2'(i));
        ram_waddr[i] = w_slot[7:1];
      end
    end
  end

  sram_accum acc_even_lo (
    .clk   (clk),
    .ren   (ram_ren[0]),
    .raddr (ram_raddr[0]),
    .rdata (ram_rdata[0]),
    .wen   (ram_wen[0]),
    .waddr (ram_waddr[0]),
    .wdata (ram_wdata)
  );

  sram_accum acc_odd_lo (
    .clk   (clk),
    .ren   (ram_ren[1]),
    .raddr (ram_raddr[1]),
    .rdata (ram_rdata[1]),
    .wen   (ram_wen[1]),
    .waddr (ram_waddr[1]),
    .wdata (ram_wdata)
  );

  sram_accum acc_even_hi (
    .clk   (clk),
    .ren   (ram_ren[2]),
    .raddr (ram_raddr[2]),
    .rdata (ram_rdata[2]),
    .wen   (ram_wen[2]),
    .waddr (ram_waddr[2]),
    .wdata (ram_wdata)
  );

  sram_accum acc_odd_hi (
    .clk   (clk),
    .ren   (ram_ren[3]),
    .raddr (ram_raddr[3]),
    .rdata (ram_rdata[3]),
    .wen   (ram_wen[3]),
    .waddr (ram_waddr[3]),
    .wdata (ram_wdata)
  );

  // Lane read data, one bank each, half chosen by the registered address bit
  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (lane_ren[b]) begin
        lane_half[b] <= lane_raddr[8 * b + 7];
      end
    end
  end

  assign lane_rdata[63:0] = lane_half[0] ? ram_rdata[2] : ram_rdata[0];
  assign lane_rdata[127:64] = lane_half[1] ? ram_rdata[3] : ram_rdata[1];

  assign stray = stray_q;
  assign drained = ~packet_valid & ~a_valid & ~w_valid;

endmodule
