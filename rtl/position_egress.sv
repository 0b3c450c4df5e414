// Position egress: pairs the lanes' and the arrivals' records two to a beat
// and queues the beats for the position port. A step ends with one beat that
// carries tlast and the record still waiting for a partner, if any. The lanes
// are stalled early enough that every record they still have in flight fits.
module position_egress #(
  parameter int LANE_IN_FLIGHT = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [1:0]   lane_valid,
  input  logic [255:0] lane_record,
  output logic         lane_stall,

  input  logic         arrival_valid,
  input  logic [127:0] arrival_record,
  output logic         arrival_ready,

  input  logic         step_end,
  output logic         step_end_done,

  output logic         pos_tvalid,
  input  logic         pos_tready,
  output logic [255:0] pos_tdata,
  output logic         pos_tlast
);

  // The stall is raised once one beat waits in the queue. From then on the
  // two lanes can still hand in 2 * LANE_IN_FLIGHT records, which with a
  // waiting half beat make LANE_IN_FLIGHT more beats.
  localparam int STALL_LEVEL = 1;
  localparam int DEPTH = STALL_LEVEL + LANE_IN_FLIGHT;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                    half_valid;
  logic [127:0]            half;
  logic                    flush_pending;
  logic                    flush;
  logic                    beat_valid;
  logic [255:0]            beat;
  logic                    beat_last;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    output_free;
  logic                    pop;
  logic                    bypass;
  logic                    push;
  logic [256:0]            head;

  // Inputs of this cycle, lanes first
  logic         arrival_taken;
  logic [1:0]   incoming;
  logic [127:0] first;
  logic [127:0] second;

  assign arrival_ready = !lane_stall & !flush_pending & !(lane_valid[0] & lane_valid[1]);
  assign arrival_taken = arrival_valid & arrival_ready;
  assign incoming = 2'(lane_valid[0]) + 2'(lane_valid[1]) + 2'(arrival_taken);
  assign first = lane_valid[0] ? lane_record[127:0] : (lane_valid[1] ? lane_record[255:128] : arrival_record);
  assign second = (lane_valid[0] & lane_valid[1]) ? lane_record[255:128] : arrival_record;

  // Pairing with the waiting half beat

  assign flush = flush_pending & (incoming == 2'd0) & (count != (POINTER_BITS+1)'(DEPTH));
  assign beat_valid = flush | (half_valid & (incoming != 2'd0)) | (incoming == 2'd2);
  assign beat_last = flush;

  always_comb begin
    if (flush) begin
      beat = {128'd0, half_valid ? half : 128'd0};
    end else if (half_valid) begin
      beat = {first, half};
    end else begin
      beat = {second, first};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      half_valid <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (flush) begin
        half_valid <= 1'b0;
        flush_pending <= 1'b0;
      end else begin
        half_valid <= half_valid ^ incoming[0];
        if (step_end) begin
          flush_pending <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!half_valid) begin
      half <= first;
    end else if (incoming == 2'd2) begin
      half <= second;
    end
  end

  // Beat queue. A beat goes straight to the port register when the queue is empty.

  assign output_free = !pos_tvalid | pos_tready;
  assign pop = output_free & (count != 0);
  assign bypass = output_free & (count == 0) & beat_valid;
  assign push = beat_valid & !bypass;
  assign count_next = count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      lane_stall <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      lane_stall <= count_next >= (POINTER_BITS+1)'(STALL_LEVEL);
    end
  end

  // Storage, one gated clock per entry so an entry is clocked only when written
  logic [DEPTH-1:0][256:0] entry;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         entry_clk;
    logic [256:0] data;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((push & (write_pointer == POINTER_BITS'(index))) | reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {beat_last, beat};
    end

    assign entry[index] = data;
  end

  assign head = entry[read_pointer];

  // Port register
  always_ff @(posedge clk) begin
    if (reset) begin
      pos_tvalid <= 1'b0;
      step_end_done <= 1'b0;
    end else begin
      if (output_free) begin
        pos_tvalid <= pop | bypass;
      end
      step_end_done <= pos_tvalid & pos_tready & pos_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pos_tdata <= head[255:0];
    end else if (bypass) begin
      pos_tdata <= beat;
    end
  end

  // The last flag is reset with the valid bit, so that no control output of
  // the block is unknown after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      pos_tlast <= 1'b0;
    end else if (pop) begin
      pos_tlast <= head[256];
    end else if (bypass) begin
      pos_tlast <= beat_last;
    end
  end

endmodule
