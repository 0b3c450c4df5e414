// Force stream and case-file definitions shared by the testbench and model/make_cases.py
package pamplonita_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_LOAD = 8'h03;
  localparam logic [7:0] OP_RUN = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_UNLOAD = 8'h06;
  localparam logic [7:0] OP_STUCK = 8'h08;
  localparam logic [7:0] OP_LEAVER_PACKET = 8'h09;
  localparam logic [7:0] OP_HOOK = 8'h0A;
  localparam logic [7:0] OP_COUNTS = 8'h0B;

  // Run modes
  localparam int MODE_EAGER = 1;
  localparam int MODE_SCALING = 2;
  localparam int MODE_STRAY = 4;
  localparam int MODE_FLOOD = 8;
  localparam int MODE_DIRECTED = 16;
  localparam int MODE_QUIET = 32;

  // Unload checks
  localparam int UNLOAD_SCALING_REFERENCE = 1;
  localparam int UNLOAD_SCALING_COMPARE = 2;

  // Registers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_COMMAND = 7'h01;
  localparam logic [6:0] REG_LOG2K = 7'h02;
  localparam logic [6:0] REG_OUTER_STEPS = 7'h03;
  localparam logic [6:0] REG_STATUS = 7'h04;
  localparam logic [6:0] REG_STRAY_COUNT = 7'h05;
  localparam logic [6:0] REG_ATOM_COUNT = 7'h06;
  localparam logic [6:0] REG_CELL_LO_X = 7'h08;
  localparam logic [6:0] REG_LEAVE_COUNT = 7'h0E;
  localparam logic [6:0] REG_ARRIVE_COUNT = 7'h0F;
  localparam logic [6:0] REG_FACTOR_0 = 7'h10;

  localparam logic [7:0] HEAVY_CODE = 8'h5A;
  localparam int HEAVY_COUNT = 40;
  localparam logic [47:0] STRAY_FORCE = {16'h7FFF, 16'h7FFF, 16'h7FFF};
  localparam int FLOOD_COUNT = 32800;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB352D;
    h = h ^ (h >> 15);
    h = h * 32'h846CA68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [15:0] sext13(input logic [31:0] value);
    return {{3{value[12]}}, value[12:0]};
  endfunction

  function automatic logic [31:0] slot_hash(input int force_class, input int delivery, input logic [8:0] slot,
                                             input logic [95:0] position);
    logic [31:0] h;
    h = mix((32'(force_class & 1) << 31) ^ (32'(delivery & 32'h3FFFFF) << 9) ^ 32'(slot));
    h = mix(h ^ position[31:0]);
    h = mix(h ^ position[63:32]);
    h = mix(h ^ position[95:64]);
    return h;
  endfunction

  function automatic int packet_count(input logic [31:0] h, input logic [8:0] slot);
    int count;
    if (h[9:2] == HEAVY_CODE) return HEAVY_COUNT;
    count = int'(h[1:0]);
    if (slot < 2) count = count | 2;
    return count;
  endfunction

  function automatic logic [63:0] force_word(input logic [8:0] slot, input logic [47:0] force_xyz,
                                             input logic [5:0] reserved, input logic null_beat);
    return {force_xyz, null_beat, reserved, slot};
  endfunction

  function automatic logic [63:0] slot_packet(input logic [31:0] h, input int index, input logic [8:0] slot,
                                              input logic heavy);
    logic [31:0] first;
    logic [31:0] second;
    logic [47:0] force_xyz;
    first = mix(h ^ (32'(index + 1) * 32'h9E3779B9));
    second = mix(first ^ 32'h5BD1E995);
    if (heavy) begin
      for (int axis = 0; axis < 3; axis++) begin
        force_xyz[16 * axis +: 16] = first[axis] ? 16'h7FFF : 16'h8000;
      end
    end else begin
      force_xyz = {sext13(second), sext13(first >> 13), sext13(first)};
    end
    return force_word(slot, force_xyz, second[18:13], 1'b0);
  endfunction

  function automatic logic [63:0] scaling_packet(input logic [8:0] slot);
    logic [31:0] value;
    value = mix(32'h00C0FFEE ^ 32'(slot));
    return force_word(slot, {sext13(mix(value)), sext13(value >> 13), sext13(value)}, 6'd0, 1'b0);
  endfunction

  function automatic logic [63:0] null_packet(input logic [31:0] noise);
    return {noise, noise[15:0], 1'b1, noise[20:15], noise[8:0]};
  endfunction

endpackage
