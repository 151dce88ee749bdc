module request_tracker
  import prospero_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  phase,
  input  logic [10:0] age_clock,
  input  logic [7:0]  request_timeout,
  input  logic [7:0]  drain_timeout,
  input  logic [7:0]  probe_timeout,
  input  logic [1:0]  plane_failed,
  // failed paths of the destination in scan_dest
  input  logic [1:0]  view_paths_failed,

  // entry table
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [47:0] ram_write_data,
  output logic [47:0] ram_write_mask,
  input  logic [47:0] ram_read_data,

  // destination windows, read in phase 1 and valid in phase 3
  output logic        window_read_valid,
  output logic [7:0]  window_read_dest,
  input  logic [63:0] window_read_data,
  output logic        window_live_valid,
  output logic [7:0]  window_live_dest,
  output logic [5:0]  window_live_bit,
  output logic        window_idle_valid,
  output logic [7:0]  window_idle_dest,
  output logic [5:0]  window_idle_bit,
  input  logic        window_idle_ready,

  // allocation: host, probe A, probe B, remote A, remote B
  input  logic [4:0]       alloc_valid,
  input  logic [4:0][7:0]  alloc_dest,
  output logic [4:0]       alloc_done,
  output logic             alloc_ok,
  output logic [7:0]       alloc_tid,

  // host entry content, valid in the commit cycle
  input  logic [7:0]  host_source,
  input  logic [2:0]  host_kind,
  input  logic [1:0]  host_planes,
  input  logic        host_epoch,
  output logic [10:0] sequence_now,
  output logic [10:0] alloc_sequence,

  // host packets as they are entered, for the ready sets
  output logic        entered_valid,
  output logic [7:0]  entered_tid,
  output logic [7:0]  entered_dest,
  output logic [2:0]  entered_kind,
  output logic [1:0]  entered_planes,
  output logic [10:0] entered_sequence,

  // decision: read in phase 0, entry in phase 2, update in phase 3
  input  logic        decision_read_valid,
  input  logic [7:0]  decision_read_tid,
  output logic [7:0]  decision_dest,
  output logic [2:0]  decision_kind,
  output logic [1:0]  decision_state,
  output logic        decision_epoch,
  output logic        decision_live,
  output logic        decision_freed,
  input  logic        decision_update,
  input  logic [1:0]  decision_new_state,
  input  logic        decision_cancel,

  // events
  input  logic        finish_valid,
  input  logic [7:0]  finish_tid,
  input  logic        finish_good,
  output logic        finish_accept,
  input  logic [1:0]       sent_valid,
  input  logic [1:0][7:0]  sent_tid,
  output logic [1:0]       sent_accept,
  input  logic [1:0]       sent_urgent,
  input  logic        delivered_valid,
  input  logic [7:0]  delivered_tid,
  output logic        delivered_accept,
  input  logic        take_valid,
  input  logic [7:0]  take_tid,
  input  logic        take_plane,
  input  logic [10:0] take_sequence,
  input  logic [7:0]  take_check_dest,
  input  logic        take_drop,
  output logic        take_done,
  output logic        take_go,
  output logic        take_moved,
  output logic [2:0]  take_kind,
  output logic        take_epoch,
  output logic [7:0]  take_dest,

  // replay scan reads: granted in phase 2 with the entry in phase 0, or in a free phase 0 with the entry in phase 2
  input  logic        scan_valid,
  input  logic [7:0]  scan_tid,
  output logic        scan_grant,
  output logic        scan_result_valid,
  output logic        age_view_valid,
  output logic        age_step,
  output logic [7:0]  scan_result_tid,
  output logic [7:0]  scan_dest,
  output logic [2:0]  scan_kind,
  output logic [1:0]  scan_state,
  output logic [1:0]  scan_planes,
  output logic [10:0] scan_sequence,
  output logic        scan_live,

  // queued flags and the host ready map
  input  logic        take_a_valid,
  input  logic [7:0]  take_a_tid,
  input  logic        take_b_valid,
  input  logic [7:0]  take_b_tid,
  output logic [255:0] queued_a,
  output logic [255:0] queued_b,
  input  logic [1:0]  queue_push,
  input  logic [7:0]  queue_push_tid,
  input  logic [1:0]  queue_pop,
  input  logic [1:0][7:0] queue_pop_tid,
  input  logic [1:0]  releasing,
  input  logic [1:0][7:0] releasing_tid,
  output logic [1:0]  cancel_valid,
  output logic [7:0]  cancel_tid,
  output logic [255:0] free_entries,
  output logic        ended_valid,
  output logic [7:0]  ended_tid,
  output logic [255:0] ready_map,
  input  logic        ready_clear_valid,
  input  logic [7:0]  ready_clear_tid,
  input  logic [1:0]       ready_set_valid,
  input  logic [1:0][7:0]  ready_set_tid,

  // error response headers written into the slot of a timed out request
  output logic         error_write_valid,
  output logic [7:0]   error_write_tid,
  output logic [127:0] error_write_data,
  output logic [127:0] error_write_mask,
  input  logic         error_write_done,

  // health updates from timeouts and sends
  output logic        health_valid,
  output health_op_t  health_op,
  input  logic        health_done,

  // counter pulses
  output logic        count_timeout,
  output logic        count_probe_miss
);

  typedef enum logic [2:0] {
    EVENT_NONE,
    EVENT_FINISH,
    EVENT_SENT,
    EVENT_DELIVERED,
    EVENT_TAKE,
    EVENT_AGE,
    EVENT_SCAN
  } event_t;

  // allocation
  logic [2:0]        alloc_pick;
  logic              alloc_pick_valid;
  logic [7:0]        alloc_pick_dest;
  logic              alloc_stage1;
  logic              alloc_stage2;
  logic              alloc_stage3;
  logic [2:0]        alloc_client;
  logic [7:0]        alloc_client_dest;
  logic              alloc_use_window;
  logic [255:0]      candidates;
  logic [7:0]        alloc_pointer;
  logic              pick_found;
  logic [7:0]        pick_tid;
  logic              alloc_found_q;
  logic [7:0]        alloc_tid_q;
  logic              commit;
  tracker_entry_t    commit_entry;
  logic [1:0]        commit_queued;
  logic              commit_window;
  logic [10:0]       sequence_count;

  // events
  event_t            event_pick;
  logic [7:0]        event_pick_tid;
  logic              event_busy;
  event_t            event_kind;
  logic [7:0]        event_tid;
  logic              event_good;
  logic              event_plane;
  logic              event_active;
  logic [7:0]        event_dest;
  logic [7:0]        event_source;
  logic              event_live;
  logic              event_write;
  tracker_entry_t    event_new;
  logic              event_free;
  logic [1:0]        event_cancel;
  logic [1:0]        event_set_queued;
  logic              event_health;
  logic              event_posted_done;
  health_op_t        event_health_op;
  logic              event_error;
  logic              event_go;
  logic              event_timeout;
  logic              event_probe_miss;
  logic              event_granted;
  logic [7:0]        age_pointer;
  logic              age_skip;
  logic [7:0]        peek_target;
  logic              peek_read;
  logic              peek_pending;
  logic [7:0]        peek_tid;
  tracker_entry_t    peek_view;
  logic [10:0]       peek_age;
  logic [7:0]        peek_limit;
  logic              peek_action;
  logic              peek_skip;
  logic [10:0]       event_age;
  logic [7:0]        event_timeout_limit;
  logic              event_expired;
  logic              event_drained;
  logic              event_window;
  logic [1:0]        event_flags;
  logic [1:0]        event_copies_cut;
  logic [1:0]        event_cancelled;
  logic              event_take_ok;
  logic              event_released;
  logic [1:0]        event_read_out;
  logic [1:0]        event_kept;

  // decision
  tracker_entry_t    decision_view;
  tracker_entry_t    decision_entry_q;
  logic [7:0]        decision_tid_q;
  logic              p1_write;
  logic [7:0]        p1_write_tid;
  tracker_entry_t    p1_write_entry;
  logic              p3_write;
  logic              forward_event;
  logic [1:0]        forward_state;
  logic [1:0]        forward_copies;
  logic [10:0]       forward_stamp;
  logic              event_take_match;
  logic              event_spent;
  logic              event_spent_blocked;
  logic              event_owe;
  logic              event_owed;
  logic              event_owed_blocked;
  logic [8:0]        owed_count;
  logic [1:0]        timeout_keep;
  logic [7:0]        view_tid;
  tracker_entry_t    p3_write_entry;
  logic [1:0]        decision_flags;
  logic [1:0]        decision_read_out;
  logic [1:0]        decision_cancelled;
  logic [2:0]        decision_copies;
  logic              decision_free;

  // flag port, one tid per phase
  logic [7:0]        flag_tid;
  logic [255:0]      flag_select;
  logic              flag_free_set;
  logic              flag_free_clear;
  logic [1:0]        flag_queued_set;
  logic [1:0]        flag_queued_clear;
  logic [7:0]        ready_tid;
  logic [255:0]      ready_select;
  logic              ready_set;
  logic              ready_clear;
  logic [7:0]        lookup_tid;
  logic              lookup_live;
  logic [1:0]        lookup_flags;
  logic [1:0]        lookup_flags_q;
  logic              event_live_early;
  logic              scan_early;
  logic              scan_early_pending;
  logic [255:0]      free_map;
  logic [255:0]      in_queue_a;
  logic [255:0]      in_queue_b;
  logic [7:0]        queue_tid;
  logic [1:0]        queue_set;
  logic [1:0]        queue_clear;
  logic [255:0]      queue_select;

  // pending side work of the event engine
  logic              error_pending;
  logic [1:0]        error_wait;
  logic              health_pending;
  logic              alloc_client_commit;
  logic              alloc_commit_stage;
  tracker_entry_t    event_view;
  logic              event_view_live;
  tracker_entry_t    event_final;
  logic              event_free_final;
  logic [2:0]        event_copies_sum;
  logic              error_ready;
  logic [7:0]        error_ready_tid;
  logic              error_written;
  logic [3:0][13:0]  idle_queue;
  logic [2:0]        idle_count;
  logic              idle_push_event;
  logic              idle_push_decision;

  assign sequence_now = sequence_count;

  // candidates: free, and for destination traffic an idle window bit
  always_comb begin
    for (int tid = 0; tid < 256; tid++) begin
      candidates[tid] = free_map[tid] && !in_queue_a[tid] && !in_queue_b[tid] && (!alloc_use_window || window_read_data[tid % 64]);
    end
  end

  // lowest candidate at or after the rotating pointer, in two registered stages
  pointer_search u_alloc_search (
    .clk(clk),
    .rst_n(rst_n),
    .bits(candidates),
    .pointer(alloc_pointer),
    .capture(alloc_stage2),
    .found(pick_found),
    .index(pick_tid)
  );

  // requester: the host first, then remote requests, then probes
  // a remote request that waits holds a staging buffer of its port, and a probe can wait a round
  // a requester whose commit is under way still holds its request, so it sits this round out
  function automatic logic [2:0] ranked_client(input int rank);
    case (rank)
      0: ranked_client = 3'd0;
      1: ranked_client = 3'd3;
      2: ranked_client = 3'd4;
      3: ranked_client = 3'd1;
      default: ranked_client = 3'd2;
    endcase
  endfunction

  always_comb begin
    alloc_pick_valid = 1'b0;
    alloc_pick = 3'd0;
    alloc_pick_dest = 8'd0;
    for (int rank = 4; rank >= 0; rank--) begin
      if (alloc_valid[ranked_client(rank)] && !(alloc_commit_stage && (alloc_client == ranked_client(rank)))) begin
        alloc_pick_valid = 1'b1;
        alloc_pick = ranked_client(rank);
        alloc_pick_dest = alloc_dest[ranked_client(rank)];
      end
    end
  end

  assign window_read_valid = (phase == 2'd1) && alloc_pick_valid && !alloc_stage1 && !alloc_stage2 && !alloc_stage3;
  assign window_read_dest = alloc_pick_dest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_stage1 <= 1'b0;
      alloc_stage2 <= 1'b0;
      alloc_stage3 <= 1'b0;
      alloc_client <= 3'd0;
      alloc_client_dest <= 8'd0;
      alloc_use_window <= 1'b0;
      alloc_found_q <= 1'b0;
      alloc_tid_q <= 8'd0;
    end else begin
      alloc_stage1 <= window_read_valid;
      alloc_stage2 <= alloc_stage1;
      alloc_stage3 <= alloc_stage2;
      if (window_read_valid) begin
        alloc_client <= alloc_pick;
        alloc_client_dest <= alloc_pick_dest;
        alloc_use_window <= (alloc_pick < 3'd3);
      end
      if (alloc_stage3) begin
        alloc_found_q <= pick_found;
        alloc_tid_q <= pick_tid;
      end
    end
  end

  // commit in phase 1, a host packet with no plane is not entered
  assign commit = (phase == 2'd1) && alloc_client_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_commit_stage <= 1'b0;
    end else begin
      alloc_commit_stage <= alloc_stage3;
    end
  end

  assign alloc_client_commit = alloc_commit_stage && alloc_found_q && ((alloc_client != 3'd0) || (host_planes != 2'b00));

  always_comb begin
    commit_entry = '0;
    commit_entry.dest = alloc_client_dest;
    commit_entry.stamp = age_clock;
    commit_entry.issue_sequence = sequence_count;
    commit_queued = 2'b00;
    commit_window = 1'b1;
    case (alloc_client)
      3'd0: begin
        commit_entry.source = host_source;
        commit_entry.kind = host_kind;
        commit_entry.state = STATE_ISSUED;
        commit_entry.planes = host_planes;
        commit_entry.epoch = host_epoch;
        commit_entry.copies = (host_kind == KIND_REQUEST) ? ((host_planes == 2'b11) ? 2'd2 : 2'd1) : 2'd0;
        commit_queued = host_planes;
      end
      3'd1, 3'd2: begin
        commit_entry.kind = KIND_PROBE;
        commit_entry.state = STATE_ISSUED;
        commit_entry.planes = (alloc_client == 3'd1) ? PLANE_A : PLANE_B;
        commit_entry.copies = 2'd1;
      end
      default: begin
        commit_entry.kind = KIND_REMOTE;
        commit_entry.state = STATE_DELIVER;
        commit_window = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_done <= 5'd0;
      alloc_ok <= 1'b0;
      alloc_tid <= 8'd0;
      alloc_sequence <= 11'd0;
      alloc_pointer <= 8'd0;
      sequence_count <= 11'd0;
      window_live_valid <= 1'b0;
      window_live_dest <= 8'd0;
      window_live_bit <= 6'd0;
    end else begin
      alloc_done <= 5'd0;
      window_live_valid <= 1'b0;
      if ((phase == 2'd1) && alloc_commit_stage) begin
        alloc_done[alloc_client] <= 1'b1;
        alloc_ok <= alloc_client_commit;
        alloc_tid <= alloc_tid_q;
        alloc_sequence <= sequence_count;
      end
      if (commit) begin
        alloc_pointer <= alloc_tid_q + 8'd1;
        window_live_valid <= commit_window;
        window_live_dest <= alloc_client_dest;
        window_live_bit <= alloc_tid_q[5:0];
        // every host packet takes its own number, so that no two compare equal
        if (alloc_client == 3'd0) begin
          sequence_count <= sequence_count + 11'd1;
        end
      end
    end
  end

  assign entered_valid = commit && (alloc_client == 3'd0);
  assign entered_tid = alloc_tid_q;
  assign entered_dest = alloc_client_dest;
  assign entered_kind = host_kind;
  assign entered_planes = host_planes;
  assign entered_sequence = sequence_count;

  // Event choice in phase 2, the end of a host packet first and ageing last. The host port cannot wait, so
  // its end goes ahead of everything. A scope can take entries back to back, each with a health update, so
  // sent events go ahead of the takes once an egress queue holds two of them.
  // Ageing pauses only while an error response with no queued copy is written.
  always_comb begin
    event_pick = EVENT_NONE;
    event_pick_tid = age_pointer;
    if (!event_busy) begin
      if (finish_valid) begin
        event_pick = EVENT_FINISH;
        event_pick_tid = finish_tid;
      end else if ((sent_urgent != 2'b00) && sent_valid[0]) begin
        event_pick = EVENT_SENT;
        event_pick_tid = sent_tid[0];
      end else if (sent_urgent[1]) begin
        event_pick = EVENT_SENT;
        event_pick_tid = sent_tid[1];
      end else if (take_valid) begin
        event_pick = EVENT_TAKE;
        event_pick_tid = take_tid;
      end else if (delivered_valid) begin
        event_pick = EVENT_DELIVERED;
        event_pick_tid = delivered_tid;
      end else if (sent_valid[0]) begin
        event_pick = EVENT_SENT;
        event_pick_tid = sent_tid[0];
      end else if (sent_valid[1]) begin
        event_pick = EVENT_SENT;
        event_pick_tid = sent_tid[1];
      end else if (scan_valid) begin
        event_pick = EVENT_SCAN;
        event_pick_tid = scan_tid;
      end else if (!(error_pending && (error_wait == 2'b00))) begin
        event_pick = EVENT_AGE;
        event_pick_tid = peek_skip ? (age_pointer + 8'd1) : age_pointer;
      end
    end
  end

  // free entries are passed over without a read, one a cycle, also while an ageing event is under way;
  // that event then moves the pointer on only if the pointer still names its entry
  assign age_skip = free_map[age_pointer];

  // a free phase 0 reads the entry at the ageing pointer ahead of the event engine, and one that needs no
  // action is passed over, so live entries are aged two a slot
  assign peek_target = (event_active && (event_kind == EVENT_AGE) && (event_tid == age_pointer)) ? (age_pointer + 8'd1) : age_pointer;
  assign peek_read = (phase == 2'd0) && !decision_read_valid && !scan_early && !free_map[peek_target];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peek_pending <= 1'b0;
      peek_tid <= 8'd0;
    end else if (phase == 2'd0) begin
      peek_pending <= peek_read;
      peek_tid <= peek_target;
    end else if (phase == 2'd2) begin
      peek_pending <= 1'b0;
    end
  end

  assign peek_view = (p1_write && (p1_write_tid == peek_tid)) ? p1_write_entry : tracker_entry_t'(ram_read_data);
  assign peek_age = age_clock - peek_view.stamp;
  assign peek_limit = (peek_view.kind == KIND_PROBE) ? probe_timeout : request_timeout;
  assign peek_action = ((peek_view.state == STATE_ISSUED) && ((peek_view.kind == KIND_REQUEST) || (peek_view.kind == KIND_PROBE)) &&
                        (peek_age > {1'b0, peek_limit, 2'b00})) ||
                       ((peek_view.state == STATE_ISSUED) && ((peek_view.kind == KIND_EXPIRED) || (peek_view.kind == KIND_SPENT))) ||
                       ((peek_view.state == STATE_ANSWERED) && ((peek_view.copies == 2'd0) || (peek_age > {1'b0, drain_timeout, 2'b00}))) ||
                       ((peek_view.state == STATE_DELIVER) && (peek_view.kind == KIND_EXPIRED) &&
                        ((peek_view.copies == 2'd0) || (peek_age > {1'b0, drain_timeout, 2'b00}))) ||
                       ((peek_view.planes == 2'b11) && (((peek_view.kind == KIND_EXPIRED) && (peek_view.state != STATE_ANSWERED)) ||
                                                         ((peek_view.state == STATE_ISSUED) && kind_posted(peek_view.kind))));
  assign peek_skip = (phase == 2'd2) && peek_pending && (age_pointer == peek_tid) && !peek_action;

  // the ageing look and the view for the ready sets leave these fields
  logic unused_peek;
  assign unused_peek = ^{peek_view.epoch, peek_view.source};

  assign event_busy = (idle_count > 3'd1) || health_pending;
  assign scan_early = (phase == 2'd0) && scan_valid && !decision_read_valid;
  assign scan_grant = ((phase == 2'd2) && (event_pick == EVENT_SCAN)) || scan_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_early_pending <= 1'b0;
    end else if (phase == 2'd0) begin
      scan_early_pending <= scan_early;
    end else if (phase == 2'd2) begin
      scan_early_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_active <= 1'b0;
      event_kind <= EVENT_NONE;
      event_tid <= 8'd0;
      event_good <= 1'b0;
      event_plane <= 1'b0;
    end else begin
      if (phase == 2'd2) begin
        event_active <= (event_pick != EVENT_NONE);
        event_kind <= event_pick;
        event_tid <= event_pick_tid;
        event_good <= finish_good;
        event_plane <= (event_pick == EVENT_TAKE) ? take_plane : !sent_valid[0];
      end else if ((phase == 2'd1) && event_active) begin
        event_active <= 1'b0;
      end
    end
  end

  // entry of the event, with the decision write of phase 3 forwarded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_dest <= 8'd0;
      event_source <= 8'd0;
      event_live <= 1'b0;
      event_window <= 1'b0;
    end else if (phase == 2'd0) begin
      event_dest <= event_view.dest;
      event_source <= event_view.source;
      event_live <= event_view_live;
      event_window <= (event_view.kind != KIND_REMOTE);
    end
  end

  // the event's entry was read in phase 2, so a decision written in phase 3 is forwarded from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_event <= 1'b0;
      forward_state <= 2'd0;
      forward_copies <= 2'd0;
      forward_stamp <= 11'd0;
    end else if (phase == 2'd3) begin
      forward_event <= p3_write && (decision_tid_q == event_tid);
      forward_state <= p3_write_entry.state;
      forward_copies <= p3_write_entry.copies;
      forward_stamp <= p3_write_entry.stamp;
    end else begin
      forward_event <= 1'b0;
    end
  end

  // a decision changes only the state, the copies and the stamp, so only those take the forwarded value
  always_comb begin
    event_view = tracker_entry_t'(ram_read_data);
    if (forward_event) begin
      event_view.state = forward_state;
      event_view.copies = forward_copies;
      event_view.stamp = forward_stamp;
    end
  end
  // one lookup of each map serves the event engine and the decision, which use it in different phases; an
  // ageing peek in phase 0 excludes a decision read, so its phase 2 lookup is free
  assign view_tid = peek_pending ? peek_tid : decision_tid_q;
  assign lookup_tid = (phase == 2'd2) ? view_tid : event_tid;
  assign lookup_live = !free_map[lookup_tid];
  assign lookup_flags = {queued_b[lookup_tid], queued_a[lookup_tid]};

  // the event's entry is looked up in phase 3, with a decision that frees it in that phase applied
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_live_early <= 1'b0;
    end else if (phase == 2'd3) begin
      event_live_early <= lookup_live && !(flag_free_set && (flag_tid == event_tid));
    end
  end

  assign event_view_live = event_live_early;

  // flags are looked up a cycle ahead of their use, with the egress take of that cycle applied,
  // to keep the 256-way lookup and the 256-way update out of one path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_flags_q <= 2'b00;
    end else if (phase == 2'd0) begin
      lookup_flags_q <= lookup_flags & ~{1'b0, take_a_valid && (take_a_tid == lookup_tid)};
    end else if (phase == 2'd2) begin
      lookup_flags_q <= lookup_flags & ~{take_b_valid && (take_b_tid == lookup_tid), 1'b0};
    end
  end
  // ages count in units of 64 cycles, and a limit of N ticks is passed once the age exceeds 4N units,
  // so no entry expires before N full ticks
  assign event_age = age_clock - event_view.stamp;
  assign event_timeout_limit = (event_view.kind == KIND_PROBE) ? probe_timeout : request_timeout;
  assign event_expired = (event_age > {1'b0, event_timeout_limit, 2'b00});
  assign event_drained = (event_age > {1'b0, drain_timeout, 2'b00});

  // event action, worked out in phase 0 and carried out in phase 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_write <= 1'b0;
      event_new <= '0;
      event_free <= 1'b0;
      event_cancel <= 2'b00;
      event_set_queued <= 2'b00;
      event_health <= 1'b0;
      event_health_op <= '0;
      event_error <= 1'b0;
      event_go <= 1'b0;
      event_timeout <= 1'b0;
      event_probe_miss <= 1'b0;
      event_copies_cut <= 2'd0;
      event_posted_done <= 1'b0;
      event_spent <= 1'b0;
      event_owe <= 1'b0;
      event_owed <= 1'b0;
    end else if (phase == 2'd0) begin
      event_write <= 1'b0;
      event_new <= event_view;
      event_free <= 1'b0;
      event_cancel <= 2'b00;
      event_set_queued <= 2'b00;
      event_health <= 1'b0;
      event_health_op <= '0;
      event_health_op.dest <= event_view.dest;
      event_health_op.epoch <= event_view.epoch;
      event_posted_done <= 1'b0;
      event_error <= 1'b0;
      event_go <= 1'b0;
      event_timeout <= 1'b0;
      event_probe_miss <= 1'b0;
      event_copies_cut <= 2'd0;
      event_spent <= 1'b0;
      event_owe <= 1'b0;
      event_owed <= 1'b0;
      if (event_active && event_view_live) begin
        case (event_kind)
          EVENT_FINISH: begin
            if (!event_good) begin
              event_free <= 1'b1;
              event_cancel <= 2'b11;
              event_health <= 1'b1;
              event_health_op.decrement <= 1'b1;
            end else if (kind_posted(event_view.kind)) begin
              event_free <= 1'b1;
              event_posted_done <= 1'b1;
            end
          end
          EVENT_SENT: begin
            if (kind_posted(event_view.kind)) begin
              event_free <= 1'b1;
              event_posted_done <= 1'b1;
            end else if (event_view.kind == KIND_PROBE) begin
              // a probe dropped before it was loaded
              event_free <= 1'b1;
            end
          end
          EVENT_DELIVERED: begin
            if (event_view.kind == KIND_REMOTE) begin
              event_free <= 1'b1;
            end else if (event_view.state == STATE_DELIVER) begin
              event_new.state <= STATE_ANSWERED;
              event_write <= 1'b1;
              event_free <= (event_view.copies == 2'd0);
              event_posted_done <= (event_view.kind == KIND_EXPIRED);
              event_health_op.unsent <= (event_view.kind == KIND_EXPIRED);
            end
          end
          // an entry freed and given again since it was found has another sequence number, and is passed over
          EVENT_TAKE: begin
            // the plane set moves too, so that the next scan passes the entry over
            if ((event_view.kind == KIND_EXPIRED) && event_view.planes[event_plane] && event_take_match) begin
              event_write <= 1'b1;
              event_cancel <= event_plane ? PLANE_B : PLANE_A;
              event_new.planes <= event_plane ? PLANE_A : PLANE_B;
            end else if ((event_view.state == STATE_ISSUED) && (event_view.kind != KIND_PROBE) && (event_view.kind != KIND_REMOTE) &&
                         (event_view.kind != KIND_SPENT) && event_view.planes[event_plane] && event_take_match) begin
              event_write <= 1'b1;
              event_cancel <= event_plane ? PLANE_B : PLANE_A;
              event_new.planes <= event_plane ? PLANE_A : PLANE_B;
              event_health <= 1'b1;
              event_health_op.remove <= event_plane ? PLANE_B : PLANE_A;
              // with both planes failed nothing is sent: a posted packet is dropped and a request is left to its timeout
              if (take_drop) begin
                if (kind_posted(event_view.kind) && (event_view.planes != 2'b11)) begin
                  event_free <= 1'b1;
                  event_health_op.decrement <= 1'b1;
                end
              end else if (event_view.planes != 2'b11) begin
                // a replay starts the request timeout again
                event_new.stamp <= age_clock;
                event_go <= 1'b1;
                event_set_queued <= event_plane ? PLANE_A : PLANE_B;
                event_copies_cut <= 2'd1;
              end
              // the other copy of a posted packet may have left already, and then its sent event found this flag
              // still set, so the take frees the entry when no flag is left
              if (kind_posted(event_view.kind) && (event_view.planes == 2'b11)) begin
                event_free <= 1'b1;
                event_posted_done <= 1'b1;
              end
            end
          end
          EVENT_AGE: begin
            if ((event_view.state == STATE_ISSUED) && ((event_view.kind == KIND_REQUEST) || (event_view.kind == KIND_PROBE)) && event_expired) begin
              event_write <= 1'b1;
              event_cancel <= 2'b11;
              event_health <= 1'b1;
              event_health_op.miss <= event_view.planes;
              // the drain timeout counts from the answer
              event_new.stamp <= age_clock;
              // with another error response waiting or owed, this one is owed and the entry stays issued
              if (event_view.kind == KIND_REQUEST) begin
                event_new.kind <= KIND_EXPIRED;
                event_timeout <= 1'b1;
                if (!error_pending && (owed_count == 9'd0)) begin
                  event_new.state <= STATE_DELIVER;
                  event_error <= 1'b1;
                end else begin
                  event_owe <= 1'b1;
                end
              end else begin
                event_new.state <= STATE_ANSWERED;
                event_probe_miss <= 1'b1;
              end
            end else if (((event_view.planes & (plane_failed | view_paths_failed)) != 2'b00) &&
                         (((event_view.kind == KIND_EXPIRED) && (event_view.state != STATE_ANSWERED)) ||
                          ((event_view.planes == 2'b11) && (event_view.state == STATE_ISSUED) && kind_posted(event_view.kind)))) begin
              // A copy queued for a failed plane or path is never sent, and the take that cancels it can wait for
              // the set being sent, whose first member can wait for this entry's count. The visit cancels it.
              event_write <= 1'b1;
              event_cancel <= plane_failed | view_paths_failed;
              if (event_view.kind == KIND_EXPIRED) begin
                event_new.planes <= event_view.planes & ~(plane_failed | view_paths_failed);
              end else begin
                event_free <= 1'b1;
                event_posted_done <= 1'b1;
              end
            end else if ((event_view.state == STATE_ISSUED) && ((event_view.kind == KIND_EXPIRED) || (event_view.kind == KIND_SPENT)) &&
                         !error_pending) begin
              // an owed error response is written once no copy of the request is queued
              event_write <= 1'b1;
              event_new.state <= STATE_DELIVER;
              event_error <= 1'b1;
              event_owed <= 1'b1;
            end else if ((event_view.state == STATE_ANSWERED) && ((event_view.copies == 2'd0) || event_drained)) begin
              // a timed-out request delivered before its drain ends its place here, and its drain shows arrival
              event_free <= 1'b1;
              event_posted_done <= (event_view.kind == KIND_EXPIRED);
              event_health_op.arrived <= event_drained && (event_view.copies != 2'd0);
              event_health_op.unsent <= (event_view.kind == KIND_EXPIRED) && !(event_drained && (event_view.copies != 2'd0));
            end else if (((event_view.state == STATE_DELIVER) || (event_view.state == STATE_ISSUED)) && (event_view.kind == KIND_EXPIRED) &&
                         ((event_view.copies == 2'd0) || event_drained)) begin
              // its copies are back or drained, so its place in the ordering ends before the host takes it
              event_write <= 1'b1;
              event_new.kind <= KIND_SPENT;
              event_new.copies <= 2'd0;
              event_spent <= 1'b1;
              event_health <= 1'b1;
              event_health_op.decrement <= 1'b1;
              event_health_op.arrived <= event_drained && (event_view.copies != 2'd0);
              // a request that ends with no copy out shows nothing of the packets ahead of it
              event_health_op.unsent <= !(event_drained && (event_view.copies != 2'd0));
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // phase 1: the commit goes first, a displaced event is tried again
  assign event_granted = (phase == 2'd1) && event_active && !commit;

  assign event_take_match = (event_view.issue_sequence == take_sequence) && (event_view.dest == take_check_dest);

  // a copy still queued holds the request's place, so a timed-out request stays counted until it leaves
  assign event_spent_blocked = event_spent && (event_flags != 2'b00);
  assign event_owed_blocked = event_owed && (event_flags != 2'b00);

  // A copy whose last byte has been read, or is read in this cycle, has left whole while its queue has yet to
  // give the flag back. A cancel would reach it too late, so it stays out.
  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      event_read_out[plane] = releasing[plane] && (releasing_tid[plane] == event_tid);
      decision_read_out[plane] = releasing[plane] && (releasing_tid[plane] == decision_tid_q);
    end
  end

  // a posted packet whose copy on the failed plane has been read out in full is not sent again
  always_comb begin
    event_flags = lookup_flags_q;
    event_released = (event_kind == EVENT_TAKE) && kind_posted(event_new.kind) && event_read_out[event_plane];
    event_kept = (event_kind == EVENT_AGE) ? event_read_out : 2'b00;
    // a timeout cancels the unsent copies only when no copy has left, since a copy still queued behind a sent
    // one holds the request's place on its plane; a failed plane sends nothing, so its copy goes in any case
    timeout_keep = (event_timeout && ((event_flags & ~event_kept) != event_new.planes)) ? ~plane_failed : 2'b00;
    event_cancelled = event_cancel & event_flags & ~(event_released ? (event_plane ? PLANE_B : PLANE_A) : 2'b00) &
                      ~event_kept & ~timeout_keep;
    event_take_ok = !kind_posted(event_new.kind) || (event_flags[event_plane] && !event_released);
  end

  always_comb begin
    event_final = event_new;
    event_copies_sum = {1'b0, event_new.copies} + {1'b0, event_copies_cut} - {2'b00, event_cancelled[0]} - {2'b00, event_cancelled[1]};
    if (event_copies_sum[2]) begin
      event_final.copies = (event_copies_cut != 2'd0) ? 2'd3 : 2'd0;
    end else begin
      event_final.copies = event_copies_sum[1:0];
    end
    event_free_final = event_free && ((event_flags & ~event_cancelled) == 2'b00);
  end

  // completion of an event: it is accepted only once its write went in
  always_comb begin
    finish_accept = event_granted && (event_kind == EVENT_FINISH);
    sent_accept[0] = event_granted && (event_kind == EVENT_SENT) && !event_plane;
    sent_accept[1] = event_granted && (event_kind == EVENT_SENT) && event_plane;
    delivered_accept = event_granted && (event_kind == EVENT_DELIVERED);
    take_done = event_granted && (event_kind == EVENT_TAKE);
    take_go = event_go && event_live && event_take_ok;
    take_moved = (event_kind == EVENT_TAKE) && event_write && event_live;
    take_kind = event_new.kind;
    take_epoch = event_new.epoch;
    take_dest = event_new.dest;
    age_view_valid = 1'b0;
    if (phase == 2'd2) begin
      scan_result_valid = scan_early_pending;
      age_view_valid = peek_pending;
      scan_result_tid = view_tid;
      scan_dest = peek_pending ? peek_view.dest : decision_view.dest;
      scan_kind = peek_pending ? peek_view.kind : decision_view.kind;
      scan_state = peek_pending ? peek_view.state : decision_view.state;
      scan_planes = peek_pending ? peek_view.planes : decision_view.planes;
      scan_sequence = peek_pending ? peek_view.issue_sequence : decision_view.issue_sequence;
      scan_live = lookup_live;
    end else begin
      scan_result_valid = (phase == 2'd0) && event_active && (event_kind == EVENT_SCAN);
      age_view_valid = (phase == 2'd0) && event_active && (event_kind == EVENT_AGE);
      scan_result_tid = event_tid;
      scan_dest = event_view.dest;
      scan_kind = event_view.kind;
      scan_state = event_view.state;
      scan_planes = event_view.planes;
      scan_sequence = event_view.issue_sequence;
      scan_live = event_view_live;
    end
  end

  assign age_step = (event_granted && (event_kind == EVENT_AGE) && (age_pointer == event_tid)) || peek_skip || age_skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_pointer <= 8'd0;
    end else if (age_step) begin
      age_pointer <= age_pointer + 8'd1;
    end
  end

  // entry table port
  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = 8'd0;
    ram_write_data = 48'd0;
    ram_write_mask = {48{1'b1}};
    case (phase)
      2'd0: begin
        ram_enable = decision_read_valid || scan_early || peek_read;
        ram_address = decision_read_valid ? decision_read_tid : (scan_early ? scan_tid : peek_target);
      end
      2'd1: begin
        if (commit) begin
          ram_enable = 1'b1;
          ram_write = 1'b1;
          ram_address = alloc_tid_q;
          ram_write_data = commit_entry;
        end else if (event_active && event_write && event_live && !event_spent_blocked && !event_owed_blocked) begin
          ram_enable = 1'b1;
          ram_write = 1'b1;
          ram_address = event_tid;
          ram_write_data = event_final;
        end
      end
      2'd2: begin
        ram_enable = (event_pick != EVENT_NONE);
        ram_address = event_pick_tid;
      end
      default: begin
        ram_enable = decision_update;
        ram_write = 1'b1;
        ram_address = decision_tid_q;
        ram_write_data = p3_write_entry;
      end
    endcase
  end

  // writes of phase 1, forwarded into the decision's copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_write <= 1'b0;
      p1_write_tid <= 8'd0;
      p1_write_entry <= '0;
    end else if (phase == 2'd1) begin
      p1_write <= ram_write && ram_enable;
      p1_write_tid <= ram_address;
      p1_write_entry <= ram_write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_tid_q <= 8'd0;
    end else if ((phase == 2'd0) && decision_read_valid) begin
      decision_tid_q <= decision_read_tid;
    end else if (scan_early) begin
      decision_tid_q <= scan_tid;
    end
  end

  assign decision_view = (p1_write && (p1_write_tid == decision_tid_q)) ? p1_write_entry : tracker_entry_t'(ram_read_data);
  assign decision_dest = decision_view.dest;
  assign decision_kind = decision_view.kind;
  assign decision_state = decision_view.state;
  assign decision_epoch = decision_view.epoch;
  assign decision_live = lookup_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_entry_q <= '0;
    end else if (phase == 2'd2) begin
      decision_entry_q <= decision_view;
    end
  end

  // decision write in phase 3, with copies cancelled at the same edge as their flags
  always_comb begin
    decision_flags = lookup_flags_q;
    decision_cancelled = decision_cancel ? (decision_flags & ~decision_read_out) : 2'b00;
    decision_copies = {1'b0, decision_entry_q.copies} - 3'd1 - {2'b00, decision_cancelled[0]} - {2'b00, decision_cancelled[1]};
    if (decision_copies[2]) begin
      decision_copies = 3'd0;
    end
    p3_write_entry = decision_entry_q;
    p3_write_entry.state = decision_new_state;
    p3_write_entry.copies = decision_copies[1:0];
    // the drain timeout counts from the answer, also for a request that waits for the host
    if (decision_new_state != decision_entry_q.state) begin
      p3_write_entry.stamp = age_clock;
    end
    decision_free = decision_update && (decision_new_state == STATE_ANSWERED) && (decision_copies == 3'd0) &&
                    ((decision_flags & ~decision_cancelled) == 2'b00);
    p3_write = (phase == 2'd3) && decision_update;
  end

  assign decision_freed = p3_write && decision_free;

  // flag port
  always_comb begin
    flag_tid = 8'd0;
    flag_free_set = 1'b0;
    flag_free_clear = 1'b0;
    flag_queued_set = 2'b00;
    flag_queued_clear = 2'b00;
    case (phase)
      2'd0: begin
        flag_tid = take_a_tid;
        flag_queued_clear[0] = take_a_valid;
      end
      2'd1: begin
        if (commit) begin
          flag_tid = alloc_tid_q;
          flag_free_clear = 1'b1;
          flag_queued_set = commit_queued;
        end else if (event_granted) begin
          flag_tid = event_tid;
          flag_free_set = event_free_final && event_live;
          flag_queued_clear = event_cancelled;
          flag_queued_set = (event_live && event_take_ok) ? event_set_queued : 2'b00;
        end
      end
      2'd2: begin
        flag_tid = take_b_tid;
        flag_queued_clear[1] = take_b_valid;
      end
      default: begin
        flag_tid = decision_tid_q;
        flag_free_set = p3_write && decision_free;
        flag_queued_clear = p3_write ? decision_cancelled : 2'b00;
      end
    endcase
  end

  always_comb begin
    for (int tid = 0; tid < 256; tid++) begin
      flag_select[tid] = (flag_tid == 8'(tid));
    end
  end

  assign free_entries = free_map;

  // entries that leave the replay candidates without an answer, for the ready sets
  assign ended_valid = flag_free_set || ((phase == 2'd1) && event_granted && event_live && event_timeout);
  assign ended_tid = flag_tid;

  // a descriptor left in a queue after its copy was cancelled would come alive again under the TID's next
  // packet, so a TID is not given out while either queue holds a descriptor of it; pushes come in phase 1
  // and each queue drops its head in its own take phase
  always_comb begin
    queue_tid = queue_push_tid;
    queue_set = 2'b00;
    queue_clear = 2'b00;
    case (phase)
      2'd0: begin
        queue_tid = queue_pop_tid[0];
        queue_clear[0] = queue_pop[0];
      end
      2'd1: begin
        queue_set = queue_push;
      end
      2'd2: begin
        queue_tid = queue_pop_tid[1];
        queue_clear[1] = queue_pop[1];
      end
      default: begin
      end
    endcase
    for (int tid = 0; tid < 256; tid++) begin
      queue_select[tid] = (queue_tid == 8'(tid));
    end
  end

  // queue flags, a gate per eight TIDs
  // the gates of the flag vectors are held open while rst_n is low, because a simulation that starts in
  // reset sees no falling edge of rst_n, and a register behind a closed gate would miss its reset value
  for (genvar group = 0; group < 32; group++) begin : g_queue_group
    logic group_selected;
    logic queue_a_clk;
    logic queue_b_clk;

    assign group_selected = (queue_tid[7:3] == 5'(group));

    clock_gate u_queue_a_gate (
      .clk(clk),
      .enable((group_selected && (queue_set[0] || queue_clear[0])) || !rst_n),
      .scan_en(scan_en),
      .clk_gated(queue_a_clk)
    );

    clock_gate u_queue_b_gate (
      .clk(clk),
      .enable((group_selected && (queue_set[1] || queue_clear[1])) || !rst_n),
      .scan_en(scan_en),
      .clk_gated(queue_b_clk)
    );

    always_ff @(posedge queue_a_clk or negedge rst_n) begin
      if (!rst_n) begin
        in_queue_a[8 * group +: 8] <= '0;
      end else begin
        for (int tid = 8 * group; tid < 8 * group + 8; tid++) begin
          if (queue_select[tid]) begin
            if (queue_set[0]) begin
              in_queue_a[tid] <= 1'b1;
            end else if (queue_clear[0]) begin
              in_queue_a[tid] <= 1'b0;
            end
          end
        end
      end
    end

    always_ff @(posedge queue_b_clk or negedge rst_n) begin
      if (!rst_n) begin
        in_queue_b[8 * group +: 8] <= '0;
      end else begin
        for (int tid = 8 * group; tid < 8 * group + 8; tid++) begin
          if (queue_select[tid]) begin
            if (queue_set[1]) begin
              in_queue_b[tid] <= 1'b1;
            end else if (queue_clear[1]) begin
              in_queue_b[tid] <= 1'b0;
            end
          end
        end
      end
    end
  end

  queue_events_in_their_phases : assert property (
    @(posedge clk) disable iff (!rst_n)
    (((queue_push == 2'b00) || (phase == 2'd1)) && (!queue_pop[0] || (phase == 2'd0)) && (!queue_pop[1] || (phase == 2'd2)))
  );

  one_descriptor_per_queue : assert property (
    @(posedge clk) disable iff (!rst_n)
    (((queue_push[0] && in_queue_a[queue_push_tid]) || (queue_push[1] && in_queue_b[queue_push_tid])) == 1'b0)
  );

  // cancels are told to the queues a cycle later, so that a copy being read out stops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_valid <= 2'b00;
      cancel_tid <= 8'd0;
    end else begin
      cancel_valid <= phase[0] ? flag_queued_clear : 2'b00;
      cancel_tid <= flag_tid;
    end
  end

  // free and queued flags, a gate per eight TIDs
  for (genvar group = 0; group < 32; group++) begin : g_flag_group
    logic group_selected;
    logic free_clk;
    logic queued_a_clk;
    logic queued_b_clk;

    assign group_selected = (flag_tid[7:3] == 5'(group));

    clock_gate u_free_gate (
      .clk(clk),
      .enable((group_selected && (flag_free_set || flag_free_clear)) || !rst_n),
      .scan_en(scan_en),
      .clk_gated(free_clk)
    );

    clock_gate u_queued_a_gate (
      .clk(clk),
      .enable((group_selected && (flag_queued_set[0] || flag_queued_clear[0])) || !rst_n),
      .scan_en(scan_en),
      .clk_gated(queued_a_clk)
    );

    clock_gate u_queued_b_gate (
      .clk(clk),
      .enable((group_selected && (flag_queued_set[1] || flag_queued_clear[1])) || !rst_n),
      .scan_en(scan_en),
      .clk_gated(queued_b_clk)
    );

    always_ff @(posedge free_clk or negedge rst_n) begin
      if (!rst_n) begin
        free_map[8 * group +: 8] <= '1;
      end else begin
        for (int tid = 8 * group; tid < 8 * group + 8; tid++) begin
          if (flag_select[tid]) begin
            if (flag_free_set) begin
              free_map[tid] <= 1'b1;
            end else if (flag_free_clear) begin
              free_map[tid] <= 1'b0;
            end
          end
        end
      end
    end

    always_ff @(posedge queued_a_clk or negedge rst_n) begin
      if (!rst_n) begin
        queued_a[8 * group +: 8] <= '0;
      end else begin
        for (int tid = 8 * group; tid < 8 * group + 8; tid++) begin
          if (flag_select[tid]) begin
            if (flag_queued_set[0]) begin
              queued_a[tid] <= 1'b1;
            end else if (flag_queued_clear[0]) begin
              queued_a[tid] <= 1'b0;
            end
          end
        end
      end
    end

    always_ff @(posedge queued_b_clk or negedge rst_n) begin
      if (!rst_n) begin
        queued_b[8 * group +: 8] <= '0;
      end else begin
        for (int tid = 8 * group; tid < 8 * group + 8; tid++) begin
          if (flag_select[tid]) begin
            if (flag_queued_set[1]) begin
              queued_b[tid] <= 1'b1;
            end else if (flag_queued_clear[1]) begin
              queued_b[tid] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // ready map port: host clear, plane A set, plane B set, timeout set
  always_comb begin
    ready_tid = 8'd0;
    ready_set = 1'b0;
    ready_clear = 1'b0;
    case (phase)
      2'd0: begin
        ready_tid = ready_clear_tid;
        ready_clear = ready_clear_valid;
      end
      2'd1: begin
        ready_tid = ready_set_tid[0];
        ready_set = ready_set_valid[0];
      end
      2'd2: begin
        ready_tid = ready_set_tid[1];
        ready_set = ready_set_valid[1];
      end
      default: begin
        ready_tid = error_ready_tid;
        ready_set = error_ready;
      end
    endcase
  end

  always_comb begin
    for (int tid = 0; tid < 256; tid++) begin
      ready_select[tid] = (ready_tid == 8'(tid));
    end
  end

  // ready map, a gate per eight TIDs
  for (genvar group = 0; group < 32; group++) begin : g_ready_group
    logic ready_clk;

    clock_gate u_ready_gate (
      .clk(clk),
      .enable(((ready_tid[7:3] == 5'(group)) && (ready_set || ready_clear)) || !rst_n),
      .scan_en(scan_en),
      .clk_gated(ready_clk)
    );

    always_ff @(posedge ready_clk or negedge rst_n) begin
      if (!rst_n) begin
        ready_map[8 * group +: 8] <= '0;
      end else begin
        for (int tid = 8 * group; tid < 8 * group + 8; tid++) begin
          if (ready_select[tid]) begin
            if (ready_set) begin
              ready_map[tid] <= 1'b1;
            end else if (ready_clear) begin
              ready_map[tid] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pending <= 1'b0;
      error_wait <= 2'b00;
      error_write_tid <= 8'd0;
      error_write_data <= 128'd0;
      health_pending <= 1'b0;
      health_op <= '0;
      error_written <= 1'b0;
      error_ready <= 1'b0;
      error_ready_tid <= 8'd0;
      count_timeout <= 1'b0;
      count_probe_miss <= 1'b0;
    end else begin
      count_timeout <= 1'b0;
      count_probe_miss <= 1'b0;
      if (error_pending && (flag_tid == error_write_tid)) begin
        error_wait <= error_wait & ~flag_queued_clear;
      end
      if (event_granted && event_live) begin
        if (event_error && !event_owed_blocked) begin
          error_pending <= 1'b1;
          error_wait <= event_flags & ~event_cancelled;
          error_write_tid <= event_tid;
          error_write_data <= {80'd0, STATUS_TIMEOUT[7:0], STATUS_TIMEOUT[15:8], 8'd0, event_dest, event_source, TYPE_RESPONSE, 4'd0};
        end
        // a posted packet stops counting once its last copy is sent or cancelled
        if (event_health && !event_spent_blocked) begin
          health_pending <= 1'b1;
          health_op <= event_health_op;
          // a timeout is a miss only on the planes that carried a copy, not where one is still queued
          health_op.miss <= event_health_op.miss & ~event_flags;
          health_op.decrement <= event_health_op.decrement || (event_posted_done && event_free_final);
        end else if (event_posted_done && event_free_final) begin
          health_pending <= 1'b1;
          health_op <= event_health_op;
          health_op.decrement <= 1'b1;
        end
        count_timeout <= event_timeout;
        count_probe_miss <= event_probe_miss;
      end
      if (error_pending && error_write_done) begin
        error_pending <= 1'b0;
        error_written <= 1'b1;
        error_ready_tid <= error_write_tid;
      end
      if (error_written && (phase == 2'd2)) begin
        error_written <= 1'b0;
        error_ready <= 1'b1;
      end else if (phase == 2'd3) begin
        error_ready <= 1'b0;
      end
      if (health_pending && health_done) begin
        health_pending <= 1'b0;
      end
    end
  end

  // timed-out requests whose error responses are owed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_count <= 9'd0;
    end else if (event_granted && event_live) begin
      owed_count <= owed_count + {8'd0, event_owe} - {8'd0, event_owed && !event_owed_blocked};
    end
  end

  // window releases wait in a short queue, the event engine holds off while it fills
  assign idle_push_event = event_granted && event_live && event_free_final && event_window;
  assign idle_push_decision = p3_write && decision_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_queue <= '0;
      idle_count <= 3'd0;
    end else begin
      if (window_idle_valid && window_idle_ready) begin
        idle_queue[2:0] <= idle_queue[3:1];
        if (idle_push_event || idle_push_decision) begin
          idle_queue[idle_count - 3'd1] <= idle_push_event ? {event_dest, event_tid[5:0]} : {decision_entry_q.dest, decision_tid_q[5:0]};
        end else begin
          idle_count <= idle_count - 3'd1;
        end
      end else if (idle_push_event || idle_push_decision) begin
        idle_queue[idle_count[1:0]] <= idle_push_event ? {event_dest, event_tid[5:0]} : {decision_entry_q.dest, decision_tid_q[5:0]};
        idle_count <= idle_count + 3'd1;
      end
    end
  end

  assign window_idle_valid = (idle_count != 3'd0);
  assign window_idle_dest = idle_queue[0][13:6];
  assign window_idle_bit = idle_queue[0][5:0];

  idle_queue_never_overflows : assert property (
    @(posedge clk) disable iff (!rst_n)
    ((idle_push_event || idle_push_decision) |-> (idle_count != 3'd4))
  );
  // the error response overwrites the request's slot, so it waits until every copy still queued has been
  // read or cancelled; a copy held for a failed plane is cancelled by the timeout or by the replay
  assign error_write_valid = error_pending && (error_wait == 2'b00);
  // byte 3 of the slot still holds the host's own transaction id, so its lane is left alone
  assign error_write_mask = {80'd0, 16'hFFFF, 8'h00, 24'hFFFFFF};
  assign health_valid = health_pending;

  // never free an entry with a queued send
  free_only_without_queued : assert property (
    @(posedge clk) disable iff (!rst_n)
    ((flag_free_set && (flag_queued_set == 2'b00)) |-> ((({queued_b[flag_tid], queued_a[flag_tid]}) & ~flag_queued_clear) == 2'b00))
  );

  // an allocation never takes a live entry
  allocate_only_free : assert property (
    @(posedge clk) disable iff (!rst_n)
    (commit |-> free_map[alloc_tid_q])
  );

endmodule
