// Receiver of the incoming migration link. Flits wait in a four-entry buffer whose
// credits are granted once the clear sweep after reset has ended. After a release, once
// the last leaving atom has been read, or during a load, each arrival is placed in the
// lowest free slot of the bank with more free slots (even on a tie), found over a few
// cycles from a per-group summary of the free bitmap. The slot's free bit is cleared in
// the cycle before the word is written, so that the force pipelines see the slot taken
// from the write cycle on, and the network's end marker closes the transfer.
module migrate_in (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         clearing,
  input  logic         release_start,
  input  logic         load_start,
  input  logic         out_scan_done,
  input  logic [511:0] free_slots,
  input  logic [8:0]   free_count_even,
  input  logic [8:0]   free_count_odd,
  input  logic         port_available,
  output logic [1:0]   state_ce,
  output logic [7:0]   state_addr,
  output logic [255:0] state_wdata,
  output logic         free_clear,
  output logic [8:0]   free_clear_slot,
  output logic         arrival_valid,
  output logic [127:0] arrival_record,
  input  logic         arrival_ready,
  output logic         done,
  output logic         overflow,
  input  logic         mig_in_valid,
  input  logic [255:0] mig_in_data,
  output logic         mig_in_credit
);

  localparam logic [3:0] STATE_WAIT = 4'd0;
  localparam logic [3:0] STATE_CHOOSE = 4'd1;
  localparam logic [3:0] STATE_SUMMARY = 4'd2;
  localparam logic [3:0] STATE_GROUP = 4'd3;
  localparam logic [3:0] STATE_WORD = 4'd4;
  localparam logic [3:0] STATE_FIND = 4'd5;
  localparam logic [3:0] STATE_CLAIM = 4'd6;
  localparam logic [3:0] STATE_WRITE = 4'd7;
  localparam logic [3:0] STATE_RECORD = 4'd8;
  localparam logic [3:0] STATE_HANDOFF = 4'd9;

  // Edge register
  logic         flit_valid;
  logic [255:0] flit_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= mig_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit_data <= mig_in_data;
  end

  // Receive buffer
  logic [3:0][255:0] buffer;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic         pop;
  logic [255:0] head;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (flit_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (flit_valid && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !flit_valid) begin
        count <= count - 3'd1;
      end
    end
  end

  // Each entry has its own clock gate, which saves a hold multiplexer per bit
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic         entry_clk;
    logic [255:0] word;

    clock_gate u_gate (
      .clk(clk),
      .enable((flit_valid && write_pointer == 2'(entry)) || reset),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= flit_data;
    end

    assign buffer[entry] = word;
  end

  assign head = buffer[read_pointer];

  // Credits: four once the sweep after reset has ended, then one per flit taken
  logic       initial_granted;
  logic [2:0] credits_owed;
  logic       grant;

  assign grant = credits_owed != 3'd0 && !clearing;

  always_ff @(posedge clk) begin
    if (reset) begin
      initial_granted <= 1'b0;
      credits_owed <= 3'd0;
      mig_in_credit <= 1'b0;
    end else begin
      mig_in_credit <= grant;
      if (!initial_granted && !clearing) begin
        initial_granted <= 1'b1;
        credits_owed <= 3'd4;
      end else begin
        credits_owed <= credits_owed + {2'd0, pop} - {2'd0, grant};
      end
    end
  end

  // Transfer modes
  logic releasing;
  logic loading;
  logic placing;

  always_ff @(posedge clk) begin
    if (reset) begin
      releasing <= 1'b0;
      loading <= 1'b0;
    end else if (done) begin
      releasing <= 1'b0;
      loading <= 1'b0;
    end else begin
      if (release_start) begin
        releasing <= 1'b1;
      end
      if (load_start) begin
        loading <= 1'b1;
      end
    end
  end

  // Arrivals behind the end marker belong to the next release
  assign placing = ((releasing && out_scan_done) || loading) && !done;

  // Lowest set bit, by bytes so that the encoder stays shallow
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

  function automatic logic [4:0] lowest_in_word(input logic [31:0] bits);
    logic [4:0] index;
    index = {2'd0, lowest_in_byte(bits[7:0])};
    if (bits[7:0] == 8'd0) begin
      index = {2'd1, lowest_in_byte(bits[15:8])};
      if (bits[15:8] == 8'd0) begin
        index = {2'd2, lowest_in_byte(bits[23:16])};
        if (bits[23:16] == 8'd0) begin
          index = {2'd3, lowest_in_byte(bits[31:24])};
        end
      end
    end
    return index;
  endfunction

  // Free bits of the chosen bank, and which of its 32-slot groups have one
  logic         bank;
  logic [255:0] bank_free;
  logic [7:0]   group_has_free;

  always_comb begin
    for (int index = 0; index < 256; index++) begin
      bank_free[index] = free_slots[2 * index + int'(bank)];
    end
    for (int group_index = 0; group_index < 8; group_index++) begin
      group_has_free[group_index] = bank_free[32 * group_index +: 32] != 32'd0;
    end
  end

  // Placement
  logic [3:0]  state;
  logic [7:0]  summary;
  logic [2:0]  group;
  logic [31:0] group_word;
  logic [7:0]  index;
  logic [8:0]  slot;

  assign slot = {index, bank};
  assign pop = (state == STATE_WAIT && placing && count != 3'd0 && head[200])
             || (state == STATE_RECORD && !releasing)
             || (state == STATE_HANDOFF && arrival_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_WAIT;
      done <= 1'b0;
      overflow <= 1'b0;
      arrival_valid <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        STATE_WAIT: begin
          if (placing && count != 3'd0) begin
            if (head[200]) begin
              done <= 1'b1;
            end else begin
              state <= STATE_CHOOSE;
            end
          end
        end
        STATE_CHOOSE: begin
          // A full cell keeps the arrival and its credit until a core reset
          if (free_count_even == 9'd0 && free_count_odd == 9'd0) begin
            overflow <= 1'b1;
          end else begin
            state <= STATE_SUMMARY;
          end
        end
        STATE_SUMMARY: begin
          state <= STATE_GROUP;
        end
        STATE_GROUP: begin
          state <= STATE_WORD;
        end
        STATE_WORD: begin
          state <= STATE_FIND;
        end
        STATE_FIND: begin
          state <= STATE_CLAIM;
        end
        STATE_CLAIM: begin
          if (port_available) begin
            state <= STATE_WRITE;
          end
        end
        STATE_WRITE: begin
          state <= STATE_RECORD;
        end
        STATE_RECORD: begin
          if (releasing) begin
            arrival_valid <= 1'b1;
            state <= STATE_HANDOFF;
          end else begin
            state <= STATE_WAIT;
          end
        end
        STATE_HANDOFF: begin
          if (arrival_ready) begin
            arrival_valid <= 1'b0;
            state <= STATE_WAIT;
          end
        end
        default: begin
          state <= STATE_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_CHOOSE) begin
      bank <= free_count_odd > free_count_even;
    end
    if (state == STATE_SUMMARY) begin
      summary <= group_has_free;
    end
    if (state == STATE_GROUP) begin
      group <= lowest_in_byte(summary);
    end
    if (state == STATE_WORD) begin
      group_word <= bank_free[32 * group +: 32];
    end
    if (state == STATE_FIND) begin
      index <= {group, lowest_in_word(group_word)};
    end
  end

  // Free bit cleared in the cycle before the write
  always_ff @(posedge clk) begin
    if (reset) begin
      free_clear <= 1'b0;
      state_ce <= 2'b00;
    end else begin
      free_clear <= state == STATE_CLAIM && port_available;
      state_ce[0] <= state == STATE_WRITE && !bank;
      state_ce[1] <= state == STATE_WRITE && bank;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_CLAIM) begin
      free_clear_slot <= slot;
    end
    if (state == STATE_WRITE) begin
      state_addr <= index;
      state_wdata <= head;
    end
  end

  // Position record of the arrival, sent after the write
  always_ff @(posedge clk) begin
    if (state == STATE_RECORD) begin
      arrival_record <= {1'b1, 14'd0, slot, head[199:192], head[95:0]};
    end
  end

endmodule
