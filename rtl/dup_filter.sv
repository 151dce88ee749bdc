module dup_filter
  import prospero_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,

  // clear sweep after reset, every window idle
  input  logic        sweep_active,
  input  logic [7:0]  sweep_address,

  // staged responses of plane A and plane B
  input  logic [1:0]       stage_valid,
  input  logic [1:0][7:0]  stage_source,
  input  logic [1:0][7:0]  stage_tid,
  output logic [1:0]       stage_done,
  output logic             verdict_accept,

  // tracker entry of the response
  output logic           decision_read_valid,
  output logic [7:0]     decision_read_tid,
  input  logic [7:0]     decision_dest,
  input  logic [2:0]     decision_kind,
  input  logic [1:0]     decision_state,
  input  logic           decision_epoch,
  input  logic           decision_live,
  input  logic           decision_freed,
  output logic           decision_update,
  output logic [1:0]     decision_new_state,
  output logic           decision_cancel,

  // window traffic of the allocator
  input  logic        window_read_valid,
  input  logic [7:0]  window_read_dest,
  output logic [63:0] window_read_data,
  input  logic        window_live_valid,
  input  logic [7:0]  window_live_dest,
  input  logic [5:0]  window_live_bit,
  input  logic        window_idle_valid,
  input  logic [7:0]  window_idle_dest,
  input  logic [5:0]  window_idle_bit,
  output logic        window_idle_ready,

  // path refresh and unanswered counts
  output logic        health_valid,
  output health_op_t  health_op,
  input  logic        health_done,

  // answered transaction, for the replay engine
  output logic        answered_valid,
  output logic [7:0]  answered_tid,

  output logic        count_duplicate,
  output logic        count_stray,

  // window table
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  output logic [63:0] ram_write_mask,
  input  logic [63:0] ram_read_data
);

  logic        turn;
  logic        pick_valid;
  logic        pick_plane;
  logic        busy;
  logic        active;
  logic        plane;
  logic [7:0]  source;
  logic [7:0]  tid;
  logic [7:0]  alloc_dest;
  logic        live_written;
  logic [7:0]  live_written_dest;
  logic [5:0]  live_written_bit;
  logic [63:0] decision_window;
  logic        window_idle_bit_now;
  logic        is_stray;
  logic        is_first;
  logic        is_late;
  logic        first_q;
  logic        late_q;
  logic        probe_q;
  logic        expired_q;
  logic        epoch_q;
  logic        decrement_q;
  logic [1:0]  new_state_q;
  logic        decided;
  health_op_t  decided_op;
  logic        held_valid;
  health_op_t  held_op;

  // one decision per slot, the planes take turns
  assign pick_valid = (stage_valid != 2'b00) && !busy && !sweep_active;
  assign pick_plane = (stage_valid == 2'b10) || ((stage_valid == 2'b11) && turn);

  assign decision_read_valid = (phase == 2'd0) && pick_valid;
  assign decision_read_tid = stage_tid[pick_plane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 1'b0;
      active <= 1'b0;
      plane <= 1'b0;
      source <= 8'd0;
      tid <= 8'd0;
      alloc_dest <= 8'd0;
    end else begin
      if (decision_read_valid) begin
        active <= 1'b1;
        plane <= pick_plane;
        source <= stage_source[pick_plane];
        tid <= stage_tid[pick_plane];
        turn <= !pick_plane;
      end else if (phase == 2'd3) begin
        active <= 1'b0;
      end
      if ((phase == 2'd1) && window_read_valid) begin
        alloc_dest <= window_read_dest;
      end
    end
  end

  // window table: decision read, allocator read, live write, idle write
  assign window_idle_ready = (phase == 2'd3) && !sweep_active;

  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = 8'd0;
    ram_write_data = 64'd0;
    ram_write_mask = 64'd0;
    if (sweep_active) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = sweep_address;
      ram_write_data = '1;
      ram_write_mask = '1;
    end else begin
      case (phase)
        2'd0: begin
          ram_enable = decision_read_valid;
          ram_address = stage_source[pick_plane];
        end
        2'd1: begin
          ram_enable = window_read_valid;
          ram_address = window_read_dest;
        end
        2'd2: begin
          // a single bit goes live, so no write carries a stale copy of the others
          ram_enable = window_live_valid;
          ram_write = 1'b1;
          ram_address = window_live_dest;
          ram_write_mask = 64'd1 << window_live_bit;
        end
        default: begin
          ram_enable = window_idle_valid;
          ram_write = 1'b1;
          ram_address = window_idle_dest;
          ram_write_data = '1;
          ram_write_mask = 64'd1 << window_idle_bit;
        end
      endcase
    end
  end

  // writes that land after a copy was read are forwarded into it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_written <= 1'b0;
      live_written_dest <= 8'd0;
      live_written_bit <= 6'd0;
    end else if (phase == 2'd2) begin
      live_written <= window_live_valid;
      live_written_dest <= window_live_dest;
      live_written_bit <= window_live_bit;
    end
  end

  always_comb begin
    decision_window = ram_read_data;
    if (window_live_valid && (window_live_dest == source)) begin
      decision_window[window_live_bit] = 1'b0;
    end
    window_read_data = ram_read_data;
    if (live_written && (live_written_dest == alloc_dest)) begin
      window_read_data[live_written_bit] = 1'b0;
    end
    if (window_idle_valid && (window_idle_dest == alloc_dest)) begin
      window_read_data[window_idle_bit] = 1'b1;
    end
  end

  // the decision: one cycle on the registered window and entry
  assign window_idle_bit_now = decision_window[tid[5:0]];
  assign is_stray = !decision_live || window_idle_bit_now || (decision_dest != source) ||
                    ((decision_kind != KIND_REQUEST) && (decision_kind != KIND_EXPIRED) && (decision_kind != KIND_PROBE));
  // a timed-out request whose error response is still owed stays issued
  assign is_first = !is_stray && (decision_state == STATE_ISSUED) && (decision_kind != KIND_EXPIRED);
  assign is_late = !is_stray && !is_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      late_q <= 1'b0;
      probe_q <= 1'b0;
      expired_q <= 1'b0;
      epoch_q <= 1'b0;
      decrement_q <= 1'b0;
      new_state_q <= 2'd0;
      decided <= 1'b0;
      count_duplicate <= 1'b0;
      count_stray <= 1'b0;
    end else begin
      count_duplicate <= 1'b0;
      count_stray <= 1'b0;
      decided <= 1'b0;
      if ((phase == 2'd2) && active) begin
        decided <= 1'b1;
        first_q <= is_first;
        late_q <= is_late;
        probe_q <= (decision_kind == KIND_PROBE);
        expired_q <= (decision_kind == KIND_EXPIRED);
        new_state_q <= is_first ? ((decision_kind == KIND_PROBE) ? STATE_ANSWERED : STATE_DELIVER) : decision_state;
        count_duplicate <= is_late;
        count_stray <= is_stray;
        epoch_q <= decision_epoch;
        decrement_q <= is_first && (decision_kind == KIND_REQUEST);
      end
    end
  end

  always_comb begin
    decided_op = '0;
    decided_op.dest = source;
    decided_op.refresh = plane ? PLANE_B : PLANE_A;
    decided_op.epoch = epoch_q;
    // the late copy that frees a timed-out request ends its place in the ordering rule
    decided_op.decrement = decrement_q || (late_q && expired_q && decision_freed);
  end

  assign decision_update = decided && (first_q || late_q);
  assign decision_new_state = new_state_q;
  assign decision_cancel = first_q;

  always_comb begin
    stage_done = 2'b00;
    stage_done[plane] = decided;
  end

  assign verdict_accept = first_q && !probe_q;
  assign answered_valid = decided && first_q;
  assign answered_tid = tid;

  // The path refresh goes out after the decision. One that the health monitor has not taken yet waits in
  // the holding register, and a new decision starts only while that register is empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      health_valid <= 1'b0;
      health_op <= '0;
      held_valid <= 1'b0;
      held_op <= '0;
    end else if (decided && (!health_valid || health_done)) begin
      health_valid <= 1'b1;
      health_op <= decided_op;
    end else if (decided) begin
      held_valid <= 1'b1;
      held_op <= decided_op;
    end else if (health_done && held_valid) begin
      health_op <= held_op;
      held_valid <= 1'b0;
    end else if (health_done) begin
      health_valid <= 1'b0;
    end
  end

  assign busy = held_valid;

  hold_free_at_decision : assert property (
    @(posedge clk) disable iff (!rst_n)
    (decided |-> !held_valid)
  );

  decide_in_phase_three : assert property (
    @(posedge clk) disable iff (!rst_n)
    (decided |-> (phase == 2'd3))
  );

endmodule
