// Kick lane: one pass over its bank (or both banks in turn when BANKS is 2).
// Every slot takes two turns of the single-port state SRAM, a read turn and a
// write turn five cycles later, so slots are issued on every other cycle and
// the read and write turns never meet. The accumulator words of the kicked
// classes are read with the state word and cleared in the next cycle, and the
// kick, drift and leave test follow in a six-stage pipeline.
module kick_lane #(
  parameter int BANKS = 1,
  parameter bit LANE_BANK = 1'b0
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          pass_start,
  input  pamplonita_pkg::pass_config_t  pass_config,
  output logic                          pass_busy,

  input  logic [255:0]                  factors,
  input  logic [95:0]                   bounds,
  input  logic [511:0]                  free_slots,
  output logic                          leave_set,
  output logic [8:0]                    leave_slot,

  output logic [1:0]                    state_ce,
  output logic [1:0]                    state_we,
  output logic [15:0]                   state_addr,
  output logic [511:0]                  state_wdata,
  input  logic [511:0]                  state_rdata,

  output logic [1:0]                    fast_ren,
  output logic [15:0]                   fast_raddr,
  input  logic [127:0]                  fast_rdata,
  output logic [1:0]                    fast_wen,
  output logic [15:0]                   fast_waddr,

  output logic [1:0]                    slow_ren,
  output logic [15:0]                   slow_raddr,
  input  logic [127:0]                  slow_rdata,
  output logic [1:0]                    slow_wen,
  output logic [15:0]                   slow_waddr,

  output logic                          record_valid,
  output logic [127:0]                  record,
  input  logic                          record_stall
);

  // A record can still come out in the cycle in which record_stall is first
  // seen and in the six after it, one every other cycle.
  localparam int IN_FLIGHT = 4;
  localparam int WALK_LAST = 256 * BANKS - 1;

  // Lane clock for the data registers
  logic lane_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (pass_busy | reset),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // Pass configuration, held for the whole pass
  logic       kick_fast;
  logic       kick_slow;
  logic       skip_kick;
  logic       fast_shift;
  logic [2:0] slow_shift;
  logic       drift;
  logic       send_positions;
  logic       leave_test;
  logic       write_back;

  always_ff @(posedge clk) begin
    if (pass_start && !pass_busy) begin
      kick_fast <= pass_config.kick_fast;
      kick_slow <= pass_config.kick_slow;
      skip_kick <= pass_config.skip_kick;
      fast_shift <= pass_config.exp_fast[0] ^ 1'b1;
      slow_shift <= 3'(pass_config.exp_slow + 3'sd1);
      drift <= pass_config.drift;
      send_positions <= pass_config.send_positions;
      leave_test <= pass_config.leave_test;
      write_back <= pass_config.kick_fast | pass_config.kick_slow | pass_config.drift;
    end
  end

  // Slot walk
  logic       turn;
  logic [8:0] walk_count;
  logic       walk_done;
  logic [7:0] walk_index;
  logic       walk_bank;
  logic       walk_free;
  logic       issue;

  assign walk_index = walk_count[7:0];
  assign walk_bank = (BANKS == 2) ? walk_count[8] : LANE_BANK;
  assign walk_free = free_slots[{walk_index, walk_bank}];
  assign issue = pass_busy & turn & !walk_done & !record_stall;

  // Stage occupancy: valid for every slot, live for slots that hold an atom
  logic [5:0] valid;
  logic [5:0] live;
  logic       pipeline_empty;

  assign pipeline_empty = (valid == 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_busy <= 1'b0;
      turn <= 1'b0;
      walk_count <= 9'd0;
      walk_done <= 1'b0;
      valid <= 6'd0;
      live <= 6'd0;
    end else begin
      if (pass_start && !pass_busy) begin
        pass_busy <= 1'b1;
        turn <= 1'b1;
        walk_count <= 9'd0;
        walk_done <= 1'b0;
      end else begin
        if (walk_done && pipeline_empty) begin
          pass_busy <= 1'b0;
        end
        turn <= !turn;
        if (issue) begin
          walk_count <= walk_count + 9'd1;
          walk_done <= (walk_count == 9'(WALK_LAST));
        end
      end
      valid <= {valid[4:0], issue};
      live <= {live[4:0], issue & !walk_free};
    end
  end

  // Slot number along the stages
  logic [7:0] index [0:5];
  logic       bank [0:5];

  always_ff @(posedge lane_clk) begin
    index[0] <= walk_index;
    bank[0] <= walk_bank;
    for (int stage = 1; stage < 6; stage++) begin
      index[stage] <= index[stage-1];
      bank[stage] <= bank[stage-1];
    end
  end

  // State SRAM turns: read at issue, write back five cycles later
  logic       write_turn;
  logic [1:0] state_ce_q;
  logic [1:0] state_we_q;
  logic [7:0] state_addr_q;

  assign write_turn = live[4] & write_back;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_ce_q <= 2'b00;
      state_we_q <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        state_ce_q[b] <= (issue & !walk_free & (walk_bank == 1'(b))) | (write_turn & (bank[4] == 1'(b)));
        state_we_q[b] <= write_turn & (bank[4] == 1'(b));
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    state_addr_q <= write_turn ? index[4] : walk_index;
  end

  // Accumulator read at issue, clear in the next cycle
  logic [1:0] fast_ren_q;
  logic [1:0] slow_ren_q;
  logic [1:0] fast_wen_q;
  logic [1:0] slow_wen_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fast_ren_q <= 2'b00;
      slow_ren_q <= 2'b00;
      fast_wen_q <= 2'b00;
      slow_wen_q <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        fast_ren_q[b] <= issue & kick_fast & (walk_bank == 1'(b));
        slow_ren_q[b] <= issue & kick_slow & (walk_bank == 1'(b));
        fast_wen_q[b] <= valid[0] & kick_fast & (bank[0] == 1'(b));
        slow_wen_q[b] <= valid[0] & kick_slow & (bank[0] == 1'(b));
      end
    end
  end

  // Per-bank ports; a one-bank lane drives the other bank idle
  for (genvar b = 0; b < 2; b++) begin : g_bank
    if (BANKS == 2 || b == LANE_BANK) begin : g_used
      assign state_ce[b] = state_ce_q[b];
      assign state_we[b] = state_we_q[b];
      assign state_addr[8*b +: 8] = state_addr_q;
      assign fast_ren[b] = fast_ren_q[b];
      assign slow_ren[b] = slow_ren_q[b];
      assign fast_raddr[8*b +: 8] = index[0];
      assign slow_raddr[8*b +: 8] = index[0];
      assign fast_wen[b] = fast_wen_q[b];
      assign slow_wen[b] = slow_wen_q[b];
      assign fast_waddr[8*b +: 8] = index[1];
      assign slow_waddr[8*b +: 8] = index[1];
    end else begin : g_idle
      assign state_ce[b] = 1'b0;
      assign state_we[b] = 1'b0;
      assign state_addr[8*b +: 8] = 8'd0;
      assign fast_ren[b] = 1'b0;
      assign slow_ren[b] = 1'b0;
      assign fast_raddr[8*b +: 8] = 8'd0;
      assign slow_raddr[8*b +: 8] = 8'd0;
      assign fast_wen[b] = 1'b0;
      assign slow_wen[b] = 1'b0;
      assign fast_waddr[8*b +: 8] = 8'd0;
      assign slow_waddr[8*b +: 8] = 8'd0;
    end
  end

  // Capture the read data
  logic [255:0] word;
  logic [62:0]  fast_word;
  logic [62:0]  slow_word;

  always_ff @(posedge lane_clk) begin
    word <= bank[1] ? state_rdata[511:256] : state_rdata[255:0];
    fast_word <= bank[1] ? fast_rdata[126:64] : fast_rdata[62:0];
    slow_word <= bank[1] ? slow_rdata[126:64] : slow_rdata[62:0];
  end

  // Factor of the atom's type and the fields that pass through
  logic [15:0] factor;
  logic [63:0] upper [3:5];

  always_ff @(posedge lane_clk) begin
    factor <= factors[16*word[195:192] +: 16];
    upper[3] <= word[255:192];
    upper[4] <= upper[3];
    upper[5] <= upper[4];
  end

  // Kick and drift per axis
  logic [95:0] new_velocity;
  logic [95:0] new_position;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    kick_axis u_axis (
      .clk          (lane_clk),
      .kick_fast    (kick_fast && !skip_kick),
      .kick_slow    (kick_slow && !skip_kick),
      .fast_shift   (fast_shift),
      .slow_shift   (slow_shift),
      .drift        (drift),
      .force_fast   (fast_word[21*axis +: 21]),
      .force_slow   (slow_word[21*axis +: 21]),
      .velocity     (word[96 + 32*axis +: 32]),
      .position     (word[32*axis +: 32]),
      .factor       (factor),
      .new_velocity (new_velocity[32*axis +: 32]),
      .new_position (new_position[32*axis +: 32])
    );
  end

  // Write back
  for (genvar b = 0; b < 2; b++) begin : g_wdata
    if (BANKS == 2 || b == LANE_BANK) begin : g_used
      assign state_wdata[256*b +: 256] = {upper[5], new_velocity, new_position};
    end else begin : g_idle
      assign state_wdata[256*b +: 256] = 256'd0;
    end
  end

  // Leave test on the top 16 bits of each new coordinate. The modulo compare
  // is done as two plain compares, joined by OR for a cell inside the box and
  // by AND for one across the wrap. Equal bounds take the AND, which is never
  // true, so such an axis spans the whole box as it must.
  logic [2:0] outside;

  for (genvar axis = 0; axis < 3; axis++) begin : g_leave
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] coordinate;
    logic        below;
    logic        above;

    assign low = bounds[32*axis +: 16];
    assign high = bounds[32*axis + 16 +: 16];
    assign coordinate = new_position[32*axis + 16 +: 16];
    assign below = coordinate < low;
    assign above = coordinate >= high;
    assign outside[axis] = (low < high) ? (below | above) : (below & above);
  end

  // Records and leavers
  logic leaving;

  assign leaving = leave_test & (outside != 3'b000);

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      leave_set <= 1'b0;
    end else begin
      record_valid <= live[5] & send_positions & !leaving;
      leave_set <= live[5] & leaving;
    end
  end

  always_ff @(posedge lane_clk) begin
    record <= {1'b1, 14'd0, index[5], bank[5], upper[5][7:0], new_position};
    leave_slot <= {index[5], bank[5]};
  end

endmodule
