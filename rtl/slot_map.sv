// Free and leave bitmaps of the 512 slots, with per-bank free counts
module slot_map
  import pamplonita_pkg::SLOTS;
(
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   leave_set,
  input  logic [17:0]  leave_slot,
  input  logic         free_set,
  input  logic [8:0]   free_set_slot,
  input  logic         free_clear,
  input  logic [8:0]   free_clear_slot,
  output logic [SLOTS-1:0] free_slots,
  output logic [SLOTS-1:0] leave_slots,
  input  logic [17:0]  lookup_slot,
  output logic [1:0]   lookup_retired,
  output logic [8:0]   free_count_even,
  output logic [8:0]   free_count_odd,
  output logic [9:0]   atom_count
);

  // Requests are registered first, so the decoders start from flops
  logic [1:0]  leave_set_q;
  logic [17:0] leave_slot_q;
  logic        free_set_q;
  logic [8:0]  free_set_slot_q;
  logic        free_clear_q;
  logic [8:0]  free_clear_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      leave_set_q <= 2'b00;
      free_set_q <= 1'b0;
      free_clear_q <= 1'b0;
    end else begin
      leave_set_q <= leave_set;
      free_set_q <= free_set;
      free_clear_q <= free_clear;
    end
  end

  always_ff @(posedge clk) begin
    leave_slot_q <= leave_slot;
    free_set_slot_q <= free_set_slot;
    free_clear_slot_q <= free_clear_slot;
  end

  // Bitmaps
  logic [SLOTS-1:0] leave_mark;
  logic [SLOTS-1:0] free_mark;
  logic [SLOTS-1:0] free_take;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      leave_mark[slot] = (leave_set_q[0] && leave_slot_q[8:0] == slot[8:0]) || (leave_set_q[1] && leave_slot_q[17:9] == slot[8:0]);
      free_mark[slot] = free_set_q && free_set_slot_q == slot[8:0];
      free_take[slot] = free_clear_q && free_clear_slot_q == slot[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_slots <= '1;
      leave_slots <= '0;
    end else begin
      free_slots <= (free_slots | free_mark) & ~free_take;
      leave_slots <= (leave_slots | leave_mark) & ~free_mark;
    end
  end

  // Retired-slot lookup for the two accumulate pipelines
  // The bit select stays here, next to the bitmaps, so that only a slot
  // number and one bit cross to each pipeline instead of both bitmaps.
  assign lookup_retired[0] = free_slots[lookup_slot[8:0]] | leave_slots[lookup_slot[8:0]];
  assign lookup_retired[1] = free_slots[lookup_slot[17:9]] | leave_slots[lookup_slot[17:9]];

  // Free counts
  logic even_up;
  logic even_down;
  logic odd_up;
  logic odd_down;

  assign even_up = free_set_q && !free_set_slot_q[0];
  assign odd_up = free_set_q && free_set_slot_q[0];
  assign even_down = free_clear_q && !free_clear_slot_q[0];
  assign odd_down = free_clear_q && free_clear_slot_q[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count_even <= 9'd256;
      free_count_odd <= 9'd256;
    end else begin
      if (even_up && !even_down) begin
        free_count_even <= free_count_even + 9'd1;
      end else if (even_down && !even_up) begin
        free_count_even <= free_count_even - 9'd1;
      end
      if (odd_up && !odd_down) begin
        free_count_odd <= free_count_odd + 9'd1;
      end else if (odd_down && !odd_up) begin
        free_count_odd <= free_count_odd - 9'd1;
      end
    end
  end

  logic [9:0] free_total;

  assign free_total = {1'b0, free_count_even} + {1'b0, free_count_odd};

  always_ff @(posedge clk) begin
    if (reset) begin
      atom_count <= 10'd0;
    end else begin
      atom_count <= 10'd512 - free_total;
    end
  end

endmodule
