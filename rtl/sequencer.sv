// Run, load and unload control. A run clears the accumulators, then steps through the
// passes P, N outer steps of one B and k - 1 KD passes, and K; with N = 0 the run is P
// and K, and K applies no kick. Each pass waits for the end-of-step markers of the
// classes it reads and for their pipelines to drain, and a class's ready stays low from
// its marker until the pass that reads it has ended. After each B the migration units are
// released, and every pass that sends positions ends with a step end at the position
// output.
module sequencer
  import pamplonita_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         command_run,
  input  logic         command_load,
  input  logic         command_unload,
  input  logic [1:0]   log2k,
  input  logic [15:0]  outer_steps,
  output logic         busy,
  output logic         clearing,
  output logic [1:0]   activity,
  output logic [15:0]  step_count,
  output logic         sweep_start,
  input  logic         fast_sweep_busy,
  input  logic         slow_sweep_busy,
  output logic         fast_enable,
  output logic         slow_enable,
  input  logic         fast_marker,
  input  logic         slow_marker,
  input  logic         fast_drained,
  input  logic         slow_drained,
  output logic         pass_start,
  output pass_config_t pass_config,
  output logic         pass_active,
  output logic         lane_owns_fast,
  output logic         lane_owns_slow,
  input  logic [1:0]   lane_busy,
  output logic         step_end,
  input  logic         step_end_done,
  output logic         migration_release,
  output logic         load_start,
  output logic         unload_start,
  input  logic         migrate_out_done,
  input  logic         migrate_in_done
);

  localparam logic [1:0] ACTIVITY_IDLE = 2'd0;
  localparam logic [1:0] ACTIVITY_RUN = 2'd1;
  localparam logic [1:0] ACTIVITY_LOAD = 2'd2;
  localparam logic [1:0] ACTIVITY_UNLOAD = 2'd3;

  localparam logic [1:0] PASS_P = 2'd0;
  localparam logic [1:0] PASS_B = 2'd1;
  localparam logic [1:0] PASS_KD = 2'd2;
  localparam logic [1:0] PASS_K = 2'd3;

  localparam logic [3:0] STATE_SWEEP_START = 4'd0;
  localparam logic [3:0] STATE_SWEEP_WAIT = 4'd1;
  localparam logic [3:0] STATE_IDLE = 4'd2;
  localparam logic [3:0] STATE_TRANSFER = 4'd3;
  localparam logic [3:0] STATE_PASS_WAIT = 4'd4;
  localparam logic [3:0] STATE_PASS_START = 4'd5;
  localparam logic [3:0] STATE_PASS_RUN = 4'd6;
  localparam logic [3:0] STATE_MIGRATE_START = 4'd7;
  localparam logic [3:0] STATE_MIGRATE_WAIT = 4'd8;
  localparam logic [3:0] STATE_STEP_END = 4'd9;
  localparam logic [3:0] STATE_STEP_WAIT = 4'd10;

  logic [3:0]  state;
  logic [1:0]  pass_kind;
  logic        first_boundary;
  logic [2:0]  inner_count;
  logic [2:0]  settle;
  logic        fast_pending;
  logic        slow_pending;
  logic        out_done_seen;
  logic        in_done_seen;

  // Pass needs and the next pass of the schedule
  logic        needs_fast;
  logic        needs_slow;
  logic        inputs_ready;
  logic [2:0]  inner_last;
  logic [15:0] step_count_next;
  logic        outer_step_ends;
  logic        last_outer_step;
  logic [1:0]  pass_after;

  assign needs_fast = pass_kind != PASS_P;
  assign needs_slow = pass_kind == PASS_B || pass_kind == PASS_K;
  assign inputs_ready = (!needs_fast || (fast_pending && fast_drained)) && (!needs_slow || (slow_pending && slow_drained));
  assign inner_last = (3'd1 << log2k) - 3'd1;
  assign step_count_next = step_count + 16'd1;
  assign outer_step_ends = (pass_kind == PASS_B && log2k == 2'd0) || (pass_kind == PASS_KD && inner_count == inner_last);
  assign last_outer_step = step_count_next == outer_steps;

  always_comb begin
    pass_after = PASS_KD;
    if (pass_kind == PASS_P) begin
      pass_after = outer_steps == 16'd0 ? PASS_K : PASS_B;
    end else if (outer_step_ends) begin
      pass_after = last_outer_step ? PASS_K : PASS_B;
    end
  end

  // Pass configuration
  pass_config_t config_next;
  logic signed [2:0] slow_full;
  logic signed [2:0] slow_half;

  assign slow_full = $signed({1'b0, log2k});
  assign slow_half = $signed({1'b0, log2k}) - 3'sd1;

  always_comb begin
    config_next = '0;
    case (pass_kind)
      PASS_P: begin
        config_next.send_positions = 1'b1;
      end
      PASS_B: begin
        config_next.kick_fast = 1'b1;
        config_next.kick_slow = 1'b1;
        config_next.exp_fast = first_boundary ? -2'sd1 : 2'sd0;
        config_next.exp_slow = first_boundary ? slow_half : slow_full;
        config_next.drift = 1'b1;
        config_next.send_positions = 1'b1;
        config_next.leave_test = 1'b1;
      end
      PASS_KD: begin
        config_next.kick_fast = 1'b1;
        config_next.drift = 1'b1;
        config_next.send_positions = 1'b1;
      end
      default: begin
        // A run of no outer steps opened no half-kick, so its K closes none
        config_next.kick_fast = 1'b1;
        config_next.kick_slow = 1'b1;
        config_next.skip_kick = first_boundary;
        config_next.exp_fast = -2'sd1;
        config_next.exp_slow = slow_half;
      end
    endcase
  end

  // Control state
  logic lanes_idle;

  assign lanes_idle = lane_busy == 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      // The accumulators start their own sweep in reset, so we only wait for it
      state <= STATE_SWEEP_WAIT;
      activity <= ACTIVITY_IDLE;
      pass_kind <= PASS_P;
      first_boundary <= 1'b0;
      inner_count <= 3'd0;
      step_count <= 16'd0;
      settle <= 3'd0;
      pass_active <= 1'b0;
    end else begin
      settle <= settle == 3'd7 ? settle : settle + 3'd1;
      case (state)
        STATE_SWEEP_START: begin
          settle <= 3'd0;
          state <= STATE_SWEEP_WAIT;
        end
        STATE_SWEEP_WAIT: begin
          if (settle >= 3'd3 && !fast_sweep_busy && !slow_sweep_busy) begin
            settle <= 3'd0;
            state <= activity == ACTIVITY_RUN ? STATE_PASS_WAIT : STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (command_run) begin
            activity <= ACTIVITY_RUN;
            pass_kind <= PASS_P;
            first_boundary <= 1'b1;
            inner_count <= 3'd0;
            step_count <= 16'd0;
            state <= STATE_SWEEP_START;
          end else if (command_load) begin
            activity <= ACTIVITY_LOAD;
            state <= STATE_TRANSFER;
          end else if (command_unload) begin
            activity <= ACTIVITY_UNLOAD;
            state <= STATE_TRANSFER;
          end
        end
        STATE_TRANSFER: begin
          if ((activity == ACTIVITY_LOAD && migrate_in_done) || (activity == ACTIVITY_UNLOAD && migrate_out_done)) begin
            activity <= ACTIVITY_IDLE;
            state <= STATE_IDLE;
          end
        end
        STATE_PASS_WAIT: begin
          // The marker packet may still be in flight toward the pipeline, so the
          // drained condition must hold for four cycles in a row.
          if (!inputs_ready) begin
            settle <= 3'd0;
          end else if (settle >= 3'd4) begin
            state <= STATE_PASS_START;
          end
        end
        STATE_PASS_START: begin
          pass_active <= 1'b1;
          settle <= 3'd0;
          state <= STATE_PASS_RUN;
        end
        STATE_PASS_RUN: begin
          if (settle >= 3'd2 && lanes_idle) begin
            pass_active <= 1'b0;
            if (pass_kind == PASS_B) begin
              state <= STATE_MIGRATE_START;
            end else if (pass_kind == PASS_K) begin
              activity <= ACTIVITY_IDLE;
              state <= STATE_IDLE;
            end else begin
              state <= STATE_STEP_END;
            end
          end
        end
        STATE_MIGRATE_START: begin
          state <= STATE_MIGRATE_WAIT;
        end
        STATE_MIGRATE_WAIT: begin
          if (out_done_seen && in_done_seen) begin
            state <= STATE_STEP_END;
          end
        end
        STATE_STEP_END: begin
          state <= STATE_STEP_WAIT;
        end
        STATE_STEP_WAIT: begin
          if (step_end_done) begin
            if (pass_kind == PASS_B) begin
              first_boundary <= 1'b0;
            end
            if (pass_kind == PASS_KD) begin
              inner_count <= inner_count + 3'd1;
            end else begin
              inner_count <= 3'd1;
            end
            if (outer_step_ends) begin
              step_count <= step_count_next;
              inner_count <= 3'd0;
            end
            pass_kind <= pass_after;
            settle <= 3'd0;
            state <= STATE_PASS_WAIT;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Markers pending until the pass that reads the class has ended
  logic pass_ends;

  assign pass_ends = state == STATE_PASS_RUN && settle >= 3'd2 && lanes_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      fast_pending <= 1'b0;
      slow_pending <= 1'b0;
    end else begin
      if (fast_marker) begin
        fast_pending <= 1'b1;
      end else if (pass_ends && pass_config.kick_fast) begin
        fast_pending <= 1'b0;
      end
      if (slow_marker) begin
        slow_pending <= 1'b1;
      end else if (pass_ends && pass_config.kick_slow) begin
        slow_pending <= 1'b0;
      end
    end
  end

  // Migration completion
  always_ff @(posedge clk) begin
    if (reset) begin
      out_done_seen <= 1'b0;
      in_done_seen <= 1'b0;
    end else if (state == STATE_MIGRATE_START) begin
      out_done_seen <= 1'b0;
      in_done_seen <= 1'b0;
    end else begin
      if (migrate_out_done) begin
        out_done_seen <= 1'b1;
      end
      if (migrate_in_done) begin
        in_done_seen <= 1'b1;
      end
    end
  end

  // Outputs
  logic running;
  logic run_continues;

  assign running = activity == ACTIVITY_RUN && state != STATE_SWEEP_START && state != STATE_SWEEP_WAIT && state != STATE_IDLE;
  assign run_continues = !(pass_ends && pass_kind == PASS_K);

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_start <= 1'b0;
      pass_start <= 1'b0;
      step_end <= 1'b0;
      migration_release <= 1'b0;
      load_start <= 1'b0;
      unload_start <= 1'b0;
      fast_enable <= 1'b0;
      slow_enable <= 1'b0;
      lane_owns_fast <= 1'b0;
      lane_owns_slow <= 1'b0;
    end else begin
      sweep_start <= state == STATE_SWEEP_START;
      pass_start <= state == STATE_PASS_START;
      step_end <= state == STATE_STEP_END;
      migration_release <= state == STATE_MIGRATE_START;
      load_start <= state == STATE_IDLE && !command_run && command_load;
      unload_start <= state == STATE_IDLE && !command_run && !command_load && command_unload;
      fast_enable <= running && run_continues && !fast_pending && !fast_marker;
      slow_enable <= running && run_continues && !slow_pending && !slow_marker;
      lane_owns_fast <= state == STATE_PASS_START ? pass_config.kick_fast : lane_owns_fast && !pass_ends;
      lane_owns_slow <= state == STATE_PASS_START ? pass_config.kick_slow : lane_owns_slow && !pass_ends;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_PASS_WAIT) begin
      pass_config <= config_next;
    end
  end

  assign busy = activity != ACTIVITY_IDLE;
  assign clearing = state == STATE_SWEEP_START || state == STATE_SWEEP_WAIT;

endmodule
