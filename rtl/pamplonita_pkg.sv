// Common sizes and the pass configuration
package pamplonita_pkg;

  localparam int SLOTS = 512;
  localparam int ACC_BITS = 21;

  // Accumulator word: [20:0] x, [41:21] y, [62:42] z, [63] zero.
  // State word: pos x,y,z [95:0], vel x,y,z [191:96], type [199:192], marker [200], flags [207:201], tag [255:208].
  // Position record: [95:0] position, [103:96] type byte, [112:104] slot, [126:113] zero, [127] valid.

  // A class that is not kicked contributes zero and its accumulators are neither read nor cleared.
  // A kicked class is read and cleared for every slot, free slots included.
  // exp_fast is -1 or 0, exp_slow is -1 to 3. A pass with skip_kick reads and clears its kicked
  // classes as above but leaves every velocity as it was.
  typedef struct packed {
    logic kick_fast;
    logic kick_slow;
    logic skip_kick;
    logic signed [1:0] exp_fast;
    logic signed [2:0] exp_slow;
    logic drift;
    logic send_positions;
    logic leave_test;
  } pass_config_t;

endpackage
