// Configuration and status registers, core domain side of the ring access handshake.
// A ring access arrives as a four-phase request whose address, data and direction stay
// stable while the request is high. We act once on request without acknowledge, hold
// the read data in a register until the next access, and drop the acknowledge when the
// request falls or when the ring domain is seen in reset.
module regs (
  input  logic         clk,
  input  logic         reset,
  input  logic         access_request,
  input  logic         access_write,
  input  logic [6:0]   access_address,
  input  logic [15:0]  access_data,
  input  logic         ring_reset_level,
  output logic         access_acknowledge,
  output logic [15:0]  access_read_data,
  output logic [1:0]   core_level,
  input  logic         busy,
  input  logic         clearing,
  input  logic [1:0]   activity,
  input  logic         overflow,
  input  logic [1:0]   stray,
  input  logic         leave,
  input  logic         arrive,
  input  logic [9:0]   atom_count,
  input  logic [15:0]  step_count,
  output logic         command_run,
  output logic         command_load,
  output logic         command_unload,
  output logic [1:0]   log2k,
  output logic [15:0]  outer_steps,
  output logic [95:0]  bounds,
  output logic [255:0] factors
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_COMMAND = 7'h01;
  localparam logic [6:0] ADDRESS_LOG2K = 7'h02;
  localparam logic [6:0] ADDRESS_OUTER_STEPS = 7'h03;
  localparam logic [6:0] ADDRESS_STATUS = 7'h04;
  localparam logic [6:0] ADDRESS_STRAY_COUNT = 7'h05;
  localparam logic [6:0] ADDRESS_ATOM_COUNT = 7'h06;
  localparam logic [6:0] ADDRESS_STEP_COUNT = 7'h07;
  localparam logic [6:0] ADDRESS_LEAVE_COUNT = 7'h0e;
  localparam logic [6:0] ADDRESS_ARRIVE_COUNT = 7'h0f;
  localparam logic [15:0] ID_VALUE = 16'h5049;

  // Handshake synchronisers
  logic request_sync;
  logic ring_in_reset;

  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b0)) u_request_sync (
    .clk(clk),
    .reset(1'b0),
    .async_in(access_request),
    .sync_out(request_sync)
  );

  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ring_reset_sync (
    .clk(clk),
    .reset(1'b0),
    .async_in(ring_reset_level),
    .sync_out(ring_in_reset)
  );

  // In-reset and clearing levels for the ring domain
  always_ff @(posedge clk) begin
    core_level <= {clearing, reset};
  end

  // Handshake
  logic act;

  assign act = request_sync && !access_acknowledge && !ring_in_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_acknowledge <= 1'b0;
    end else if (ring_in_reset || !request_sync) begin
      access_acknowledge <= 1'b0;
    end else if (act) begin
      access_acknowledge <= 1'b1;
    end
  end

  // Write decode
  logic write_strobe;
  logic locked;
  logic locked_address;
  logic write_accepted;
  logic write_refused;

  assign write_strobe = act && access_write;
  assign locked = busy || clearing;
  assign locked_address = (access_address >= ADDRESS_COMMAND && access_address <= ADDRESS_OUTER_STEPS) || (access_address >= 7'h08 && access_address <= 7'h1f);
  assign write_accepted = write_strobe && !(locked && locked_address);
  assign write_refused = write_strobe && locked && locked_address;

  // Commands
  always_ff @(posedge clk) begin
    if (reset) begin
      command_run <= 1'b0;
      command_load <= 1'b0;
      command_unload <= 1'b0;
    end else begin
      command_run <= write_accepted && access_address == ADDRESS_COMMAND && access_data == 16'd1;
      command_load <= write_accepted && access_address == ADDRESS_COMMAND && access_data == 16'd2;
      command_unload <= write_accepted && access_address == ADDRESS_COMMAND && access_data == 16'd3;
    end
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      log2k <= 2'd0;
      outer_steps <= 16'd0;
      bounds <= '0;
      factors <= '0;
    end else if (write_accepted) begin
      if (access_address == ADDRESS_LOG2K) begin
        log2k <= access_data[1:0];
      end
      if (access_address == ADDRESS_OUTER_STEPS) begin
        outer_steps <= access_data;
      end
      for (int index = 0; index < 6; index++) begin
        if (access_address == 7'(8 + index)) begin
          bounds[16 * index +: 16] <= access_data;
        end
      end
      for (int index = 0; index < 16; index++) begin
        if (access_address == 7'(16 + index)) begin
          factors[16 * index +: 16] <= access_data;
        end
      end
    end
  end

  // Status
  logic overflow_flag;
  logic write_dropped;
  logic status_write;

  assign status_write = write_accepted && access_address == ADDRESS_STATUS;

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_flag <= 1'b0;
      write_dropped <= 1'b0;
    end else begin
      if (overflow) begin
        overflow_flag <= 1'b1;
      end else if (status_write && access_data[4]) begin
        overflow_flag <= 1'b0;
      end
      if (write_refused) begin
        write_dropped <= 1'b1;
      end else if (status_write && access_data[5]) begin
        write_dropped <= 1'b0;
      end
    end
  end

  // Stray count, saturating; a clear drops the count before this cycle's strays
  logic [1:0]  stray_q;
  logic [15:0] stray_count;
  logic [1:0]  stray_add;
  logic [16:0] stray_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      stray_q <= 2'b00;
    end else begin
      stray_q <= stray;
    end
  end

  assign stray_add = {1'b0, stray_q[0]} + {1'b0, stray_q[1]};
  assign stray_sum = {1'b0, stray_count} + {15'd0, stray_add};

  always_ff @(posedge clk) begin
    if (reset) begin
      stray_count <= 16'd0;
    end else if (write_accepted && access_address == ADDRESS_STRAY_COUNT) begin
      stray_count <= {14'd0, stray_add};
    end else if (stray_sum[16]) begin
      stray_count <= 16'hffff;
    end else begin
      stray_count <= stray_sum[15:0];
    end
  end

  // Migration counts, wrapping; a clear drops the count before this cycle's event
  logic [15:0] leave_count;
  logic [15:0] arrive_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      leave_count <= 16'd0;
    end else if (write_accepted && access_address == ADDRESS_LEAVE_COUNT) begin
      leave_count <= {15'd0, leave};
    end else begin
      leave_count <= leave_count + {15'd0, leave};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrive_count <= 16'd0;
    end else if (write_accepted && access_address == ADDRESS_ARRIVE_COUNT) begin
      arrive_count <= {15'd0, arrive};
    end else begin
      arrive_count <= arrive_count + {15'd0, arrive};
    end
  end

  // Read data, held until the next access
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'd0;
    case (access_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_LOG2K: read_value = {14'd0, log2k};
      ADDRESS_OUTER_STEPS: read_value = outer_steps;
      ADDRESS_STATUS: read_value = {10'd0, write_dropped, overflow_flag, activity, clearing, busy};
      ADDRESS_STRAY_COUNT: read_value = stray_count;
      ADDRESS_ATOM_COUNT: read_value = {6'd0, atom_count};
      ADDRESS_STEP_COUNT: read_value = step_count;
      ADDRESS_LEAVE_COUNT: read_value = leave_count;
      ADDRESS_ARRIVE_COUNT: read_value = arrive_count;
      default: begin
        if (access_address >= 7'h08 && access_address <= 7'h0d) begin
          read_value = bounds[16 * access_address[2:0] +: 16];
        end else if (access_address[6:4] == 3'b001) begin
          read_value = factors[16 * access_address[3:0] +: 16];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (act && !access_write) begin
      access_read_data <= read_value;
    end
  end

endmodule
