// Force stream input port of one class. Every transfer is captured in the edge
// registers and handed to the accumulate pipeline in the next cycle, and that
// pipeline never stalls, so there is no skid buffer. tready follows enable one
// cycle later and drops right after a tlast beat is taken, until enable has
// fallen and risen again. marker is aligned with the packet of the tlast beat.
module force_ingress (
  input  logic        clk,
  input  logic        reset,

  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic [63:0] s_tdata,
  input  logic        s_tlast,

  input  logic        enable,

  output logic        packet_valid,
  output logic [8:0]  packet_slot,
  output logic [47:0] packet_force,
  output logic        marker
);

  logic accept;
  logic last_taken;
  logic step_closed;
  logic closed_next;

  assign accept = s_tvalid & s_tready;
  assign last_taken = accept & s_tlast;

  // Step closed by a tlast beat, reopened by enable falling
  assign closed_next = enable & (step_closed | last_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      step_closed <= 1'b0;
      s_tready <= 1'b0;
    end else begin
      step_closed <= closed_next;
      s_tready <= enable & ~closed_next;
    end
  end

  // Edge registers
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_valid <= 1'b0;
      marker <= 1'b0;
    end else begin
      packet_valid <= accept & ~s_tdata[15];
      marker <= last_taken;
    end
  end

  always_ff @(posedge clk) begin
    packet_slot <= s_tdata[8:0];
    packet_force <= s_tdata[63:16];
  end

endmodule
