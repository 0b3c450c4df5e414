// Register ring node, ring_clk domain. Each word is passed on one cycle later, and the
// header and data of a frame for this node are rewritten on the way through. Accesses go
// to the core registers by a four-phase request with address, data and direction held
// stable; reads are answered from a value fetched by an earlier attempt of the same read.
// A fetched value is held until a repeat of its read collects it, or until HOLD_CYCLES
// ring_clk cycles have passed; while it is held, reads of other addresses are answered not
// ready without a fetch, and writes are applied without touching it.
module ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        access_request,
  output logic        access_write,
  output logic [6:0]  access_address,
  output logic [15:0] access_data,
  input  logic        access_acknowledge,
  input  logic [15:0] access_read_data,
  input  logic [1:0]  core_level,
  output logic        ring_reset_level
);

  localparam logic [1:0] OPERATION_READ = 2'd0;
  localparam logic [1:0] OPERATION_WRITE = 2'd1;
  localparam logic [1:0] OPERATION_ENUMERATE = 2'd2;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_NOT_READY = 2'd2;
  localparam int HOLD_CYCLES = 1024;

  // Crossings from the core
  logic acknowledge_sync;
  logic [1:0] core_level_sync;
  logic core_in_reset;
  logic core_unavailable;

  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk(clk),
    .reset(1'b0),
    .async_in(access_acknowledge),
    .sync_out(acknowledge_sync)
  );

  synchronizer #(.WIDTH(2), .RESET_VALUE(1'b0)) u_core_level_sync (
    .clk(clk),
    .reset(1'b0),
    .async_in(core_level),
    .sync_out(core_level_sync)
  );

  assign core_in_reset = core_level_sync[0];
  assign core_unavailable = core_level_sync[0] || core_level_sync[1];

  always_ff @(posedge clk) begin
    ring_reset_level <= reset;
  end

  // Frame position. It is tracked through reset as well, because nodes leave their
  // synchronised reset a cycle or two apart and a frame may start in between.
  logic header_seen;
  logic is_header;
  logic is_data;

  always_ff @(posedge clk) begin
    header_seen <= ring_in_valid && !header_seen;
  end

  assign is_header = ring_in_valid && !header_seen;
  assign is_data = ring_in_valid && header_seen;

  // Header decode
  logic [1:0] operation;
  logic [4:0] header_node;
  logic [6:0] header_address;
  logic numbered;
  logic [4:0] node_number;
  logic held_valid;
  logic [6:0] held_address;
  logic [15:0] held_data;
  logic pending_write;
  logic handshake_busy;
  logic addressed;
  logic held_hit;

  assign operation = ring_in_data[15:14];
  assign header_node = ring_in_data[11:7];
  assign header_address = ring_in_data[6:0];
  assign handshake_busy = access_request || acknowledge_sync || pending_write;
  assign addressed = is_header && numbered && header_node == node_number && (operation == OPERATION_READ || operation == OPERATION_WRITE);
  assign held_hit = held_valid && held_address == header_address;

  // Answers
  logic answer_read_held;
  logic start_fetch;
  logic start_write;
  logic answer_done;

  assign answer_read_held = addressed && operation == OPERATION_READ && !core_unavailable && held_hit;
  assign start_fetch = addressed && operation == OPERATION_READ && !core_unavailable && !held_valid && !handshake_busy;
  assign start_write = addressed && operation == OPERATION_WRITE && !core_unavailable && !handshake_busy;
  assign answer_done = answer_read_held || start_write;

  // Data word actions, decided at the header
  logic replace_data;
  logic enumerate;

  always_ff @(posedge clk) begin
    if (reset) begin
      replace_data <= 1'b0;
      enumerate <= 1'b0;
    end else begin
      replace_data <= answer_read_held;
      enumerate <= is_header && operation == OPERATION_ENUMERATE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      numbered <= 1'b0;
    end else if (enumerate && is_data) begin
      numbered <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (enumerate && is_data) begin
      node_number <= ring_in_data[4:0];
    end
  end

  // Outgoing word
  logic [15:0] out_word;

  always_comb begin
    out_word = ring_in_data;
    if (addressed) begin
      out_word[13:12] = answer_done ? STATUS_DONE : STATUS_NOT_READY;
    end
    if (is_data && replace_data) begin
      out_word = held_data;
    end
    if (is_data && enumerate) begin
      out_word = ring_in_data + 16'd1;
    end
  end

  // Words pass on unchanged while the node is in reset, so that no frame is lost
  always_ff @(posedge clk) begin
    ring_out_valid <= ring_in_valid;
  end

  always_ff @(posedge clk) begin
    ring_out_data <= out_word;
  end

  // Access to the core; a core reset aborts the access in flight
  logic fetch_complete;

  assign fetch_complete = access_request && acknowledge_sync && !access_write;

  always_ff @(posedge clk) begin
    if (reset || core_in_reset) begin
      pending_write <= 1'b0;
      access_request <= 1'b0;
    end else begin
      pending_write <= start_write;
      if (start_fetch || (pending_write && is_data)) begin
        access_request <= 1'b1;
      end else if (acknowledge_sync) begin
        access_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_fetch) begin
      access_write <= 1'b0;
      access_address <= header_address;
    end
    if (start_write) begin
      access_write <= 1'b1;
      access_address <= header_address;
    end
    if (pending_write && is_data) begin
      access_data <= ring_in_data;
    end
  end

  // Held read value. The read that collects it, the end of the hold time and a core reset
  // drop it; a fetch starts only while no value is held.
  logic [$clog2(HOLD_CYCLES)-1:0] held_age;
  logic held_expired;

  assign held_expired = held_valid && held_age == $clog2(HOLD_CYCLES)'(HOLD_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (reset || core_in_reset) begin
      held_valid <= 1'b0;
    end else if (answer_read_held || held_expired) begin
      held_valid <= 1'b0;
    end else if (fetch_complete) begin
      held_valid <= 1'b1;
    end
  end

  // Reset as well, since the ring chain may end on it and scan_out must be known in reset
  always_ff @(posedge clk) begin
    if (reset || fetch_complete) begin
      held_age <= '0;
    end else if (held_valid) begin
      held_age <= held_age + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_complete) begin
      held_address <= access_address;
      held_data <= access_read_data;
    end
  end

endmodule
