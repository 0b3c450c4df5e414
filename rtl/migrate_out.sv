// Sender of the outgoing migration link. After a release it walks the leave bitmap, or
// for an unload every occupied slot, in ascending slot order 32 slots at a time. Each
// atom is read through the bank's state SRAM port into the output register, its slot is
// freed, and the flit goes out once a credit is held; only then is the next slot read.
// The walk ends with an end-marker flit.
module migrate_out (
  input  logic         clk,
  input  logic         reset,
  input  logic         release_start,
  input  logic         unload_start,
  input  logic [511:0] leave_slots,
  input  logic [511:0] free_slots,
  input  logic         port_available,
  output logic [1:0]   state_ce,
  output logic [7:0]   state_addr,
  input  logic [511:0] state_rdata,
  output logic         free_set,
  output logic [8:0]   free_set_slot,
  output logic         scan_done,
  output logic         done,
  output logic         mig_out_valid,
  output logic [255:0] mig_out_data,
  input  logic         mig_out_credit
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_LOAD = 3'd1;
  localparam logic [2:0] STATE_FIND = 3'd2;
  localparam logic [2:0] STATE_READ = 3'd3;
  localparam logic [2:0] STATE_WAIT = 3'd4;
  localparam logic [2:0] STATE_CAPTURE = 3'd5;
  localparam logic [2:0] STATE_SEND = 3'd6;
  localparam logic [2:0] STATE_MARKER = 3'd7;

  logic [2:0]  state;
  logic        unloading;
  logic [3:0]  group;
  logic [31:0] pending;
  logic [8:0]  slot;

  // Credits, counted from zero after reset
  logic        credit_in;
  logic [15:0] credits;
  logic        send;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= mig_out_credit;
    end
  end

  assign send = (state == STATE_SEND || state == STATE_MARKER) && credits != 16'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 16'd0;
    end else if (credit_in && !send) begin
      credits <= credits + 16'd1;
    end else if (send && !credit_in) begin
      credits <= credits - 16'd1;
    end
  end

  // Group of the bitmap being walked
  logic [31:0] group_bits;

  assign group_bits = unloading ? ~free_slots[32 * group +: 32] : leave_slots[32 * group +: 32];

  // Lowest pending slot of the group, by bytes so that the encoder stays shallow
  function automatic logic [2:0] lowest_in_byte(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        index = 3'(bit_index);
      end
    end
    return index;
  endfunction

  logic [4:0] lowest;

  always_comb begin
    lowest = {2'd0, lowest_in_byte(pending[7:0])};
    if (pending[7:0] == 8'd0) begin
      lowest = {2'd1, lowest_in_byte(pending[15:8])};
      if (pending[15:8] == 8'd0) begin
        lowest = {2'd2, lowest_in_byte(pending[23:16])};
        if (pending[23:16] == 8'd0) begin
          lowest = {2'd3, lowest_in_byte(pending[31:24])};
        end
      end
    end
  end

  // Walk
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      unloading <= 1'b0;
      group <= 4'd0;
      scan_done <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (release_start || unload_start) begin
            unloading <= unload_start;
            group <= 4'd0;
            scan_done <= 1'b0;
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          state <= STATE_FIND;
        end
        STATE_FIND: begin
          if (pending != 32'd0) begin
            state <= STATE_READ;
          end else if (group == 4'd15) begin
            state <= STATE_MARKER;
          end else begin
            group <= group + 4'd1;
            state <= STATE_LOAD;
          end
        end
        STATE_READ: begin
          if (port_available) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          state <= STATE_CAPTURE;
        end
        STATE_CAPTURE: begin
          state <= STATE_SEND;
        end
        STATE_SEND: begin
          if (send) begin
            state <= STATE_FIND;
          end
        end
        default: begin
          // The last free bit has landed in the bitmap by now, so placing may begin
          scan_done <= 1'b1;
          if (send) begin
            done <= 1'b1;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_LOAD) begin
      pending <= group_bits;
    end else if (state == STATE_FIND && pending != 32'd0) begin
      pending <= pending & (pending - 32'd1);
    end
    if (state == STATE_FIND) begin
      slot <= {group, lowest};
    end
  end

  // State SRAM read, one cycle of ce; the word arrives in the next
  always_ff @(posedge clk) begin
    if (reset) begin
      state_ce <= 2'b00;
    end else begin
      state_ce[0] <= state == STATE_READ && port_available && !slot[0];
      state_ce[1] <= state == STATE_READ && port_available && slot[0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_READ) begin
      state_addr <= slot[8:1];
    end
  end

  // Free the slot in the cycle after the read
  always_ff @(posedge clk) begin
    if (reset) begin
      free_set <= 1'b0;
    end else begin
      free_set <= state == STATE_WAIT;
    end
  end

  always_ff @(posedge clk) begin
    free_set_slot <= slot;
  end

  // Output register: the word is loaded from the SRAM and held until a credit sends it
  logic [255:0] marker_word;

  always_comb begin
    marker_word = 256'd0;
    marker_word[200] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (state == STATE_CAPTURE) begin
      mig_out_data <= slot[0] ? state_rdata[511:256] : state_rdata[255:0];
    end else if (state == STATE_MARKER && send) begin
      mig_out_data <= marker_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mig_out_valid <= 1'b0;
    end else begin
      mig_out_valid <= send;
    end
  end

endmodule
