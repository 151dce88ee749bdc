module health_monitor
  import prospero_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,
  input  logic        tick,

  // clear sweep after reset
  input  logic        sweep_active,
  input  logic [7:0]  sweep_address,

  // receive ports open after the quiet period, so probe answers can be taken
  input  logic        ports_open,

  // settings
  input  logic        probes_enabled,
  input  logic        auto_swap,
  input  logic        redundant_enable,
  input  logic [1:0]  plane_command_failed,
  input  logic [1:0]  plane_restore,
  input  logic [3:0]  miss_threshold,
  input  logic [7:0]  probe_interval,
  input  logic [7:0]  probe_overdue,
  input  logic [7:0]  drain_timeout,

  // posted packets sent on each plane, which the ordering rule follows until they must have arrived
  input  logic [1:0]  posted_sent,

  // host request, read in phase 1 and decided in phase 3 with the route entry
  input  logic        host_valid,
  input  logic        host_drop,
  input  logic [7:0]  host_dest,
  input  logic [2:0]  host_kind,
  input  logic [1:0]  host_route,
  output logic        host_done,
  output logic [1:0]  host_planes,
  output logic [1:0]  host_cut,
  output logic        host_counted,
  output logic        host_epoch,

  // other read-modify-writes: decision, egress A, egress B, tracker, registers, host undo
  input  logic [5:0]        op_valid,
  input  health_op_t [5:0]  op,
  output logic [5:0]        op_done,
  output logic              op_allowed,
  output logic              op_discard,
  output logic [31:0]       op_entry,

  // failover state
  output logic [1:0]  plane_failed,
  output logic [1:0]  plane_pending,
  input  logic [1:0]  plane_pending_clear,
  output logic        scope_valid,
  output logic        scope_all,
  output logic        scope_plane,
  output logic [7:0]  scope_dest,
  input  logic        scope_ready,
  output logic [1:0]  path_update,
  output logic [7:0]  path_update_dest,
  output logic        path_update_failed,
  output logic        swap_request,

  // probes waiting for their plane
  output logic [1:0]       probe_valid,
  output logic [1:0][7:0]  probe_dest,
  output logic [1:0]       probe_overdue_now,
  input  logic [1:0]       probe_taken,

  // active route table for the probe sweeps, one per plane
  output logic [1:0]       walk_read_valid,
  output logic [1:0][7:0]  walk_read_dest,
  input  logic [1:0]       walk_read_grant,
  input  logic [1:0]       walk_result_valid,
  input  logic [7:0]       walk_result_dest,
  input  logic [1:0]       walk_result_planes,
  input  logic             walk_result_probed,

  // table
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [31:0] ram_write_data,
  output logic [31:0] ram_write_mask,
  input  logic [31:0] ram_read_data
);

  localparam int CLIENTS = 8;
  localparam int SWEEP_CLIENT = 6;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_READ,
    WALK_OP,
    WALK_PROBE,
    WALK_WAIT,
    WALK_END
  } walk_state_t;

  health_op_t [CLIENTS-1:0] client_op;
  logic [CLIENTS-1:0] client_valid;
  logic [CLIENTS-1:0] client_busy;
  logic [CLIENTS-1:0] rotate;
  logic [2:0]         pick_x;
  logic               pick_x_valid;
  logic [2:0]         pick_y;
  logic               pick_y_valid;

  logic               x_valid;
  logic               x_visit;
  logic [2:0]         x_client;
  health_op_t         x_op;
  logic               y_valid;
  logic               y_host;
  logic [2:0]         y_client;
  health_op_t         y_op;
  logic [2:0]         y_kind;

  logic               x_written;
  logic [7:0]         x_written_dest;
  health_entry_t      x_written_entry;

  logic               compute_x;
  logic               compute_y;
  health_entry_t      read_entry;
  logic               forwarded;
  health_entry_t      stored_entry;
  health_entry_t      old_entry;
  health_entry_t      new_entry;
  health_entry_t      shown_entry;
  health_op_t         cur_op;
  health_op_t         visit_op;
  logic               cur_host;
  logic               keeps_planes;
  logic [1:0][8:0]    posted_age;
  logic [1:0]         posted_recent;
  logic [6:0]         set_deadline;
  logic [9:0]         tick_count;
  logic               tick_held;
  logic [9:0]         deadline_sum;
  logic [6:0]         deadline_now;
  logic [6:0]         current_left;
  logic [6:0]         pending_left;
  logic               hands_over;
  logic               posted_arrived;
  logic               stored_waits_pending;
  logic               stored_waits_posted;
  logic               waits_pending;
  logic               waits_posted;
  logic [7:0]         visit_dest;
  logic               visit_due;
  logic               visit_taken;
  logic [1:0]         usable;
  logic [1:0]         route_planes;
  logic [1:0]         chosen;
  logic               flag_wait;
  logic [1:0]         in_failed_scope;
  logic               own_path_wait;
  logic               surviving_wait;
  logic               merged_sets;
  logic [1:0]         pending_usable;
  logic [1:0]         host_set;
  logic               joins_current;
  logic               takes_over;
  logic               starts_pending;
  logic               joins_pending;
  logic               decision_op;
  logic               answered;
  logic               unsent_end;
  logic               pending_marked;
  logic               alone_marked;
  logic               current_marked;
  logic [6:0]         current_number;
  logic               marks_current;
  logic               mark_full;
  logic               current_ends;
  logic               set_arrived;
  logic [1:0]         cut;
  logic               check_ok;
  logic [1:0]         fail_now;
  logic [1:0]         want_probe;
  logic [1:0]         op_done_sweep;
  logic [1:0]         sweep_failed;
  logic [1:0]         sweep_x;
  logic [1:0]         sweep_y;
  logic [1:0]         probe_fenced;

  walk_state_t [1:0]  walk_state;
  logic [1:0][8:0]    walk_issue;
  logic [1:0][8:0]    walk_expect;
  logic [1:0][7:0]    walk_dest;
  logic [1:0][7:0]    interval_count;
  logic [1:0]         walk_probed;
  logic [1:0]         walk_restore;
  logic [1:0]         restore_pending;
  logic [1:0]         walk_alive;
  logic [1:0]         walk_any;
  logic [1:0]         walk_probe_plane;
  logic [1:0]         walk_hit;
  logic               walk_result_used;
  logic [1:0]         detected_failed;
  logic [1:0]         failed_hold;
  logic [1:0]         restore_wait;
  logic [1:0]         restore_effective;
  logic [1:0]         failed_seen;
  logic [1:0]         plane_scope_wait;
  logic [1:0][7:0]    probe_age;

  // clients
  always_comb begin
    for (int client = 0; client < 6; client++) begin
      client_op[client] = op[client];
      client_valid[client] = op_valid[client];
    end
    for (int plane = 0; plane < 2; plane++) begin
      client_op[SWEEP_CLIENT + plane] = '0;
      client_op[SWEEP_CLIENT + plane].dest = walk_dest[plane];
      client_op[SWEEP_CLIENT + plane].sweep = 2'(1 << plane);
      client_op[SWEEP_CLIENT + plane].restore = walk_restore[plane];
      client_op[SWEEP_CLIENT + plane].probed = walk_probed[plane];
      client_valid[SWEEP_CLIENT + plane] = (walk_state[plane] == WALK_OP);
    end
  end

  // round robin from the rotating mask, busy clients skipped
  always_comb begin
    pick_x_valid = 1'b0;
    pick_x = 3'd0;
    for (int client = CLIENTS - 1; client >= 0; client--) begin
      if (client_valid[client] && !client_busy[client]) begin
        pick_x_valid = 1'b1;
        pick_x = 3'(client);
      end
    end
    for (int client = CLIENTS - 1; client >= 0; client--) begin
      if (client_valid[client] && !client_busy[client] && rotate[client]) begin
        pick_x = 3'(client);
      end
    end
  end

  assign pick_y = pick_x;
  assign pick_y_valid = pick_x_valid;

  // a due visit goes ahead of the clients, twice in a tick at most, so that held queue heads can't starve it
  assign visit_taken = !sweep_active && (phase == 2'd0) && visit_due;

  always_comb begin
    visit_op = '0;
    visit_op.dest = visit_dest;
  end

  // x is read in phase 0 and written in phase 2, y read in phase 1 and written in phase 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_visit <= 1'b0;
      x_client <= 3'd0;
      x_op <= '0;
      y_valid <= 1'b0;
      y_host <= 1'b0;
      y_client <= 3'd0;
      y_op <= '0;
      y_kind <= 3'd0;
      client_busy <= '0;
      rotate <= '1;
    end else if (!sweep_active) begin
      if (phase == 2'd0) begin
        x_valid <= pick_x_valid || visit_due;
        x_visit <= visit_due;
        x_client <= pick_x;
        x_op <= visit_due ? visit_op : client_op[pick_x];
        if (pick_x_valid && !visit_due) begin
          client_busy[pick_x] <= 1'b1;
          rotate <= CLIENTS'(~((9'd2 << pick_x) - 9'd1));
        end
      end
      if (phase == 2'd1) begin
        if (host_valid) begin
          y_valid <= 1'b1;
          y_host <= 1'b1;
          y_op <= '0;
          y_op.dest <= host_dest;
          y_op.dropped <= host_drop;
          y_kind <= host_kind;
        end else begin
          y_valid <= pick_y_valid;
          y_host <= 1'b0;
          y_client <= pick_y;
          y_op <= client_op[pick_y];
          if (pick_y_valid) begin
            client_busy[pick_y] <= 1'b1;
            rotate <= CLIENTS'(~((9'd2 << pick_y) - 9'd1));
          end
        end
      end
      if ((phase == 2'd2) && x_valid && !x_visit) begin
        client_busy[x_client] <= 1'b0;
      end
      // a y op is done in phase 3 and its client sees that only in phase 0, so it stays busy through the
      // phase 0 pick to avoid a second run of the same op
      if ((phase == 2'd0) && y_valid && !y_host) begin
        client_busy[y_client] <= 1'b0;
      end
    end
  end

  // table port
  assign compute_x = (phase == 2'd2) && x_valid;
  assign compute_y = (phase == 2'd3) && y_valid;

  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = 8'd0;
    ram_write_data = 32'd0;
    ram_write_mask = 32'hFFFF_FFFF;
    if (sweep_active) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = sweep_address;
    end else begin
      case (phase)
        2'd0: begin
          ram_enable = pick_x_valid || visit_due;
          ram_address = visit_due ? visit_dest : client_op[pick_x].dest;
        end
        2'd1: begin
          ram_enable = host_valid || pick_y_valid;
          ram_address = host_valid ? host_dest : client_op[pick_y].dest;
        end
        2'd2: begin
          ram_enable = x_valid;
          ram_write = 1'b1;
          ram_address = x_op.dest;
          ram_write_data = new_entry;
        end
        default: begin
          ram_enable = y_valid;
          ram_write = 1'b1;
          ram_address = y_op.dest;
          ram_write_data = new_entry;
        end
      endcase
    end
  end

  // y was read before x wrote, so x's result is forwarded when both name one destination
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_written <= 1'b0;
      x_written_dest <= 8'd0;
      x_written_entry <= '0;
    end else begin
      if (compute_x) begin
        x_written <= 1'b1;
        x_written_dest <= x_op.dest;
        x_written_entry <= new_entry;
      end else if (phase == 2'd3) begin
        x_written <= 1'b0;
      end
    end
  end

  // one update datapath, x in phase 2 and y in phase 3
  assign cur_op = (phase == 2'd3) ? y_op : x_op;
  assign cur_host = (phase == 2'd3) && y_host && !y_op.dropped;
  assign read_entry = health_entry_t'(ram_read_data);
  assign forwarded = (phase == 2'd3) && x_written && (x_written_dest == y_op.dest);
  assign stored_entry = forwarded ? x_written_entry : read_entry;

  // Hand-over bound. A current set that ends unanswered keeps its deadline, in units of eight ticks, in a
  // count field that is free meanwhile: with a set pending the current set reads 0 and its count holds the
  // deadline, and with none pending the pending count holds it. Every posted packet of the set has been sent
  // by its end, so all have arrived once DRAIN_TIMEOUT ticks have passed. The deadline is rounded up, and the
  // visits below keep it within 64 units of the tick counter, so that the sign of the difference tells
  // whether it has passed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= 10'd0;
      tick_held <= 1'b0;
    end else if (phase == 2'd0) begin
      if (tick || tick_held) begin
        tick_count <= tick_count + 10'd1;
      end
      tick_held <= 1'b0;
    end else if (tick) begin
      tick_held <= 1'b1;
    end
  end

  assign deadline_sum = tick_count + {2'b00, drain_timeout} + 10'd9;
  assign deadline_now = deadline_sum[9:3];

  // The deadline is compared on the table word only, to keep the compare off the forward path. The counter
  // moves only at phase 0, so x and y of one period see one count, and a word that x has just written has no
  // deadline that y would find passed.
  assign current_left = tick_count[9:3] - read_entry.current_count;
  assign pending_left = tick_count[9:3] - read_entry.pending_count;
  assign hands_over = !forwarded && (read_entry.pending_set != 2'b00) && (read_entry.current_set == 2'b00) && !current_left[6];
  // a pending set that becomes current by the bound with nothing left to count has sent nothing, so its newest
  // packet has arrived as well, if it was posted
  assign posted_arrived = !forwarded && read_entry.newest_posted && (((read_entry.current_count == 7'd0) &&
                          (read_entry.pending_set == 2'b00) && (read_entry.current_set != 2'b00) && !pending_left[6]) ||
                          (hands_over && (read_entry.pending_count == 7'd0)));

  // A hand-over whose bound has passed is made before anything else in the access, so no later packet is
  // routed by the old sets. Nothing of the pending set has been sent, so its own deadline has passed.
  always_comb begin
    old_entry = stored_entry;
    if (hands_over) begin
      old_entry.current_set = stored_entry.pending_set;
      old_entry.current_count = stored_entry.pending_count;
      old_entry.pending_set = 2'b00;
      old_entry.pending_count = tick_count[9:3];
      old_entry.epoch = !stored_entry.epoch;
    end
  end

  assign stored_waits_pending = (stored_entry.pending_set != 2'b00) && (stored_entry.current_set == 2'b00);
  assign stored_waits_posted = stored_entry.newest_posted && (stored_entry.current_count == 7'd0) &&
                               (stored_entry.pending_set == 2'b00) && (stored_entry.current_set != 2'b00);
  assign waits_pending = stored_waits_pending && !hands_over;
  assign waits_posted = stored_waits_posted && !posted_arrived;

  // the register view shows a deadline as a count of 0
  always_comb begin
    shown_entry = old_entry;
    if (waits_pending) begin
      shown_entry.current_count = 7'd0;
    end
    if (old_entry.pending_set == 2'b00) begin
      shown_entry.pending_count = 7'd0;
    end
  end
  assign usable = ~plane_failed & ~old_entry.failed;

  // while a plane's replay is pending, a destination whose path on it failed, or every destination when the
  // plane failed as a whole, is in its scope: no cut-through to it
  assign in_failed_scope = plane_pending & (old_entry.failed | plane_failed);
  assign flag_wait = (in_failed_scope != 2'b00);

  // a head on its own failed path waits for the flag, and a head on the surviving plane for the replay engine
  assign own_path_wait = plane_pending[cur_op.plane] && old_entry.failed[cur_op.plane];
  assign surviving_wait = in_failed_scope[!cur_op.plane] && !cur_op.clear;

  // a replay that moved both plane sets of the destination onto this plane lets a pending head go
  assign merged_sets = (old_entry.pending_set == (cur_op.plane ? PLANE_B : PLANE_A)) &&
                       (old_entry.current_set == old_entry.pending_set);

  // plane choice for a host packet
  always_comb begin
    route_planes = host_route;
    if ((host_route == 2'b11) && (!redundant_enable || (y_kind == KIND_HOST_RESPONSE))) begin
      route_planes = (old_entry.current_set == PLANE_B) ? PLANE_B : PLANE_A;
    end
    chosen = route_planes & usable;
    if ((route_planes != 2'b11) && (route_planes != 2'b00) && (chosen == 2'b00)) begin
      chosen = ~route_planes & usable;
    end
  end

  // the drain timeout bounds a plane's transit, so a posted packet sent before it has arrived
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posted_age <= '0;
    end else begin
      for (int plane = 0; plane < 2; plane++) begin
        if (posted_sent[plane]) begin
          posted_age[plane] <= {1'b0, drain_timeout} + 9'd1;
        end else if (tick && (posted_age[plane] != 9'd0)) begin
          posted_age[plane] <= posted_age[plane] - 9'd1;
        end
      end
    end
  end

  assign posted_recent[0] = (posted_age[0] != 9'd0);
  assign posted_recent[1] = (posted_age[1] != 9'd0);

  // A set whose planes have sent no posted packet for DRAIN_TIMEOUT ticks has nothing on its way, and its
  // deadline has passed at once. Otherwise it is fixed when the set ends, so later traffic can't move it.
  assign set_deadline = ((old_entry.current_set & posted_recent) != 2'b00) ? deadline_now : tick_count[9:3];

  // A posted packet may still be on its way, so the packet after it stays on its planes and the move waits
  // for a request, whose answer shows that everything ahead of it on its path has arrived, or for the bound.
  assign keeps_planes = old_entry.newest_posted && !posted_arrived && (old_entry.pending_set == 2'b00) && (old_entry.current_set != 2'b00) &&
                        ((chosen & ~old_entry.current_set) != 2'b00) && ((old_entry.current_set & ~usable) == 2'b00);

  // Only an answer, or the drain of a sent request, shows that the packets ahead of it have arrived. A current
  // set that ends any other way, by a send, an unsent timeout or an undo, hands over at the bound.
  assign decision_op = (phase == 2'd3) ? (!y_host && (y_client == 3'd0)) : ((x_client == 3'd0) && !x_visit);
  assign answered = (decision_op || cur_op.arrived) && cur_op.decrement && (cur_op.epoch == old_entry.epoch);

  // An answer shows only what was sent ahead of the answered request. A request that ends unsent shows nothing
  // of the packets ahead of it, so once one has ended in the current set, the answer that ends that set shows
  // nothing of them either, and the set is marked to end as one that ended unanswered. With no set pending the
  // pending count field holds the mark while the current set counts (it holds a deadline only once the set has
  // ended). With a set pending the current count holds it: no packet joins the current set then, and the host
  // ingress takes back a refused packet's count before the next lookup, so the count is at most 64, and a marked
  // set holds 64 + its count. A request of the pending set that ends unsent sets bit 31 instead, as a dropped
  // packet does, since the bit describes the pending set.
  assign unsent_end = !cur_host && cur_op.decrement && cur_op.unsent;
  assign pending_marked = (old_entry.pending_set != 2'b00) && (old_entry.current_set != 2'b00) && (old_entry.current_count > 7'd64);
  assign alone_marked = (old_entry.pending_set == 2'b00) && (old_entry.current_count != 7'd0) && old_entry.pending_count[0];
  assign current_marked = pending_marked || alone_marked;
  assign current_number = pending_marked ? {1'b0, old_entry.current_count[5:0]} : old_entry.current_count;
  assign marks_current = unsent_end && (cur_op.epoch == old_entry.epoch) && (old_entry.current_set != 2'b00) && !current_marked &&
                         (current_number > 7'd1);
  // a marked set of 64 has no room for the mark beside a pending set, so the next packet keeps its planes; it
  // finds no free TID and is taken back
  assign mark_full = alone_marked && (old_entry.current_count == 7'd64) && ((old_entry.current_set & ~usable) == 2'b00);
  assign current_ends = !cur_host && cur_op.decrement && (cur_op.epoch == old_entry.epoch) && (old_entry.current_set != 2'b00) &&
                        (current_number == 7'd1);
  assign set_arrived = (answered && !pending_marked) || ((old_entry.pending_set & ~old_entry.current_set) == 2'b00) ||
                       ((old_entry.current_set & posted_recent) == 2'b00);

  // the packet joins the current set, takes it over, starts the pending set or joins it
  always_comb begin
    host_set = chosen;
    joins_current = 1'b0;
    takes_over = 1'b0;
    starts_pending = 1'b0;
    joins_pending = 1'b0;
    // a pending set that names a failed plane or path sends its new packets on the other plane, as a take
    // will rename it
    pending_usable = old_entry.pending_set & usable;
    if (pending_usable == 2'b00) begin
      pending_usable = ~old_entry.pending_set & usable;
    end
    if (chosen != 2'b00) begin
      if (old_entry.pending_set != 2'b00) begin
        host_set = pending_usable;
        joins_pending = 1'b1;
        // a host response goes on one plane, so in a set of both it keeps the plane of its own choice
        if ((pending_usable == 2'b11) && (y_kind == KIND_HOST_RESPONSE)) begin
          host_set = chosen;
        end
      end else if ((chosen == old_entry.current_set) || keeps_planes || mark_full) begin
        host_set = old_entry.current_set;
        joins_current = 1'b1;
      end else if (old_entry.current_count == 7'd0) begin
        takes_over = 1'b1;
      end else begin
        starts_pending = 1'b1;
      end
    end
    for (int plane = 0; plane < 2; plane++) begin
      cut[plane] = host_set[plane] && (joins_current || takes_over) && !flag_wait;
    end
  end

  assign check_ok = ((cur_op.epoch == old_entry.epoch) || (cur_op.guard && merged_sets)) &&
                    !(cur_op.guard && (own_path_wait || surviving_wait));

  always_comb begin
    new_entry = old_entry;
    fail_now = 2'b00;
    want_probe = 2'b00;
    if (posted_arrived) begin
      new_entry.newest_posted = 1'b0;
    end
    if (cur_host) begin
      if (joins_current) begin
        new_entry.current_count = old_entry.current_count + 7'd1;
      end
      if (takes_over) begin
        new_entry.current_set = chosen;
        new_entry.current_count = old_entry.current_count + 7'd1;
      end
      if (starts_pending) begin
        new_entry.pending_set = chosen;
        new_entry.pending_count = 7'd1;
        if (alone_marked) begin
          new_entry.current_count = old_entry.current_count + 7'd64;
        end
      end
      if (joins_pending) begin
        new_entry.pending_count = old_entry.pending_count + 7'd1;
      end
      if (chosen != 2'b00) begin
        new_entry.newest_posted = kind_posted(y_kind);
      end
    end else begin
      // a dropped packet leaves the bit unknown, so it is taken as posted, and so does a set that ends unanswered
      // or marked, and a request of the pending set that ends unsent
      if (cur_op.dropped || (current_ends && (!answered || current_marked) && (old_entry.pending_set == 2'b00)) ||
          (unsent_end && (old_entry.pending_set != 2'b00) && (cur_op.epoch != old_entry.epoch))) begin
        new_entry.newest_posted = 1'b1;
      end
      if (cur_op.decrement) begin
        if (cur_op.epoch == old_entry.epoch) begin
          if ((old_entry.current_count != 7'd0) && !waits_pending) begin
            if (marks_current && (old_entry.pending_set != 2'b00)) begin
              new_entry.current_count = old_entry.current_count + 7'd63;
            end else if (pending_marked && (current_number == 7'd1)) begin
              new_entry.current_count = 7'd0;
            end else begin
              new_entry.current_count = old_entry.current_count - 7'd1;
            end
          end
        end else if ((old_entry.pending_set != 2'b00) && (old_entry.pending_count != 7'd0)) begin
          new_entry.pending_count = old_entry.pending_count - 7'd1;
        end
      end
      for (int plane = 0; plane < 2; plane++) begin
        if (cur_op.refresh[plane]) begin
          new_entry.refreshed[plane] = 1'b1;
          if (plane == 0) begin
            new_entry.miss_a = 4'd0;
          end else begin
            new_entry.miss_b = 4'd0;
          end
        end
      end
      if (cur_op.miss[0] && !old_entry.failed[0]) begin
        if ((miss_threshold != 4'd0) && (({1'b0, old_entry.miss_a} + 5'd1) >= {1'b0, miss_threshold}) && scope_ready && !scope_valid) begin
          fail_now[0] = 1'b1;
        end else if (old_entry.miss_a != 4'hF) begin
          new_entry.miss_a = old_entry.miss_a + 4'd1;
        end
      end
      if (cur_op.miss[1] && !old_entry.failed[1] && !fail_now[0]) begin
        if ((miss_threshold != 4'd0) && (({1'b0, old_entry.miss_b} + 5'd1) >= {1'b0, miss_threshold}) && scope_ready && !scope_valid) begin
          fail_now[1] = 1'b1;
        end else if (old_entry.miss_b != 4'hF) begin
          new_entry.miss_b = old_entry.miss_b + 4'd1;
        end
      end
      for (int plane = 0; plane < 2; plane++) begin
        if (fail_now[plane]) begin
          new_entry.failed[plane] = 1'b1;
          if (plane == 0) begin
            new_entry.miss_a = old_entry.miss_a + 4'd1;
          end else begin
            new_entry.miss_b = old_entry.miss_b + 4'd1;
          end
        end
      end
      // a replay takes the failed plane out of the destination's sets, and a set of that plane alone
      // becomes the other plane, so that packets sent after a restore wait for the replayed ones
      for (int plane = 0; plane < 2; plane++) begin
        if (cur_op.remove[plane]) begin
          if (old_entry.current_set[plane]) begin
            new_entry.current_set = (plane == 0) ? PLANE_B : PLANE_A;
          end
          if (old_entry.pending_set[plane]) begin
            new_entry.pending_set = (plane == 0) ? PLANE_B : PLANE_A;
          end
        end
      end

      // a sweep passes one plane's path of the destination
      for (int plane = 0; plane < 2; plane++) begin
        if (cur_op.sweep[plane]) begin
          if (cur_op.restore) begin
            new_entry.failed[plane] = 1'b0;
            if (plane == 0) begin
              new_entry.miss_a = 4'd0;
            end else begin
              new_entry.miss_b = 4'd0;
            end
          end
          if (cur_op.probed && !plane_failed[plane] && (!old_entry.failed[plane] || cur_op.restore)) begin
            if (old_entry.refreshed[plane]) begin
              new_entry.refreshed[plane] = 1'b0;
            end else begin
              want_probe[plane] = probes_enabled;
            end
          end
        end
      end
    end

    // With no set pending, the pending count field holds the mark while the current set counts, and once it
    // has ended the deadline that it ended with: each access writes the deadline that the set would have if it
    // ended now, so a set that ends in this access has its deadline already. A deadline that waits is kept, and
    // a set that starts or becomes current starts unmarked.
    if (new_entry.pending_set == 2'b00) begin
      if (new_entry.current_count == 7'd0) begin
        if (!waits_posted && !hands_over) begin
          new_entry.pending_count = set_deadline;
        end
      end else if (hands_over || (old_entry.current_count == 7'd0)) begin
        new_entry.pending_count = 7'd0;
      end else if (marks_current) begin
        new_entry.pending_count = 7'd1;
      end
    end

    // the pending set becomes current once the current set has nothing unanswered and has arrived, and
    // otherwise waits for the bound
    if ((new_entry.current_count == 7'd0) && (new_entry.pending_set != 2'b00) && (new_entry.current_set != 2'b00)) begin
      // a pending set sends nothing before it is current, unless a replay merged it into the current set
      if (set_arrived) begin
        new_entry.current_set = new_entry.pending_set;
        new_entry.current_count = new_entry.pending_count;
        new_entry.pending_set = 2'b00;
        if (new_entry.pending_count != 7'd0) begin
          new_entry.pending_count = 7'd0;
        end else begin
          new_entry.pending_count = (old_entry.pending_set == old_entry.current_set) ? set_deadline : tick_count[9:3];
        end
        new_entry.epoch = !old_entry.epoch;
      end else begin
        new_entry.current_set = 2'b00;
        new_entry.current_count = deadline_now;
      end
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_done <= 1'b0;
      host_planes <= 2'b00;
      host_cut <= 2'b00;
      host_counted <= 1'b0;
      host_epoch <= 1'b0;
      op_done <= '0;
      op_allowed <= 1'b0;
      op_discard <= 1'b0;
      op_entry <= 32'd0;
      walk_probe_plane <= 2'b00;
    end else begin
      host_done <= cur_host;
      op_done <= '0;
      if (cur_host) begin
        host_planes <= host_set;
        host_cut <= cut;
        host_counted <= (chosen != 2'b00);
        host_epoch <= (joins_pending || starts_pending) ? !old_entry.epoch : old_entry.epoch;
      end
      if ((compute_x && !x_visit) || (compute_y && !y_host)) begin
        op_allowed <= check_ok;
        op_discard <= cur_op.guard && own_path_wait;
        op_entry <= shown_entry;
        if (compute_x && (x_client < 3'(SWEEP_CLIENT))) begin
          op_done[x_client] <= 1'b1;
        end
        if (compute_y && !y_host && (y_client < 3'(SWEEP_CLIENT))) begin
          op_done[y_client] <= 1'b1;
        end
      end
      for (int plane = 0; plane < 2; plane++) begin
        if (sweep_x[plane] || sweep_y[plane]) begin
          walk_probe_plane[plane] <= want_probe[plane];
        end
      end
    end
  end

  // a path failure or its clearing at a restore, in the cycle the table is written
  assign path_update = (compute_x || (compute_y && !y_host)) ? (new_entry.failed ^ old_entry.failed) : 2'b00;
  assign path_update_dest = cur_op.dest;
  assign path_update_failed = |(new_entry.failed & (new_entry.failed ^ old_entry.failed));

  // path failures become replay scopes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scope_valid <= 1'b0;
      scope_all <= 1'b0;
      scope_plane <= 1'b0;
      scope_dest <= 8'd0;
      plane_pending <= 2'b00;
      failed_seen <= 2'b00;
      plane_scope_wait <= 2'b00;
      swap_request <= 1'b0;
    end else begin
      scope_valid <= 1'b0;
      swap_request <= 1'b0;
      if ((compute_x || (compute_y && !y_host)) && (fail_now != 2'b00)) begin
        plane_pending <= plane_pending | fail_now;
        scope_valid <= 1'b1;
        scope_all <= 1'b0;
        scope_plane <= fail_now[1];
        scope_dest <= cur_op.dest;
      end else if (plane_scope_wait[0] && scope_ready && !scope_valid) begin
        scope_valid <= 1'b1;
        scope_all <= 1'b1;
        scope_plane <= 1'b0;
        scope_dest <= 8'd0;
        plane_scope_wait[0] <= 1'b0;
      end else if (plane_scope_wait[1] && scope_ready && !scope_valid) begin
        scope_valid <= 1'b1;
        scope_all <= 1'b1;
        scope_plane <= 1'b1;
        scope_dest <= 8'd0;
        plane_scope_wait[1] <= 1'b0;
      end
      for (int plane = 0; plane < 2; plane++) begin
        failed_seen[plane] <= plane_failed[plane];
        if (plane_failed[plane] && !failed_seen[plane]) begin
          plane_pending[plane] <= 1'b1;
          plane_scope_wait[plane] <= 1'b1;
          swap_request <= auto_swap;
        end
        if (plane_pending_clear[plane]) begin
          plane_pending[plane] <= 1'b0;
        end
      end
    end
  end

  // a restore, by command or by clearing the control bit, takes effect only once the plane's replay has ended.
  // a plane failed while its restore sweep is pending or running stays failed until the sweep ends, so that no
  // path of it can fail ahead of the sweep and be cleared by it
  assign plane_failed = detected_failed | plane_command_failed | (failed_hold & (plane_pending | restore_pending | walk_restore));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failed_hold <= 2'b00;
    end else begin
      failed_hold <= plane_failed;
    end
  end

  // probe sweeps, one pointer per plane; destinations without the probed bit are passed on the route read alone
  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      sweep_x[plane] = compute_x && !x_visit && (x_client == 3'(SWEEP_CLIENT + plane));
      sweep_y[plane] = compute_y && !y_host && (y_client == 3'(SWEEP_CLIENT + plane));
      walk_read_valid[plane] = (walk_state[plane] == WALK_READ) && !walk_issue[plane][8];
      walk_read_dest[plane] = walk_issue[plane][7:0];
      walk_hit[plane] = walk_result_valid[plane] && (walk_state[plane] == WALK_READ) &&
                        (walk_result_dest == walk_expect[plane][7:0]) && !walk_expect[plane][8];
      // a path failure drops the probe at the pointer, which is the mailbox probe while one waits
      probe_fenced[plane] = scope_valid && (scope_plane == 1'(plane)) && (scope_dest == walk_dest[plane]);
    end
  end

  assign walk_result_used = walk_result_probed && (walk_result_planes != 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= '{WALK_IDLE, WALK_IDLE};
      walk_issue <= '0;
      walk_expect <= '0;
      walk_dest <= '0;
      interval_count <= '0;
      walk_probed <= 2'b00;
      walk_restore <= 2'b00;
      restore_pending <= 2'b00;
      restore_wait <= 2'b00;
      restore_effective <= 2'b00;
      walk_alive <= 2'b00;
      walk_any <= 2'b00;
      detected_failed <= 2'b00;
    end else if (!sweep_active) begin
      for (int plane = 0; plane < 2; plane++) begin
        // a restore while the command bit holds the plane failed has no effect on the plane
        if (plane_restore[plane]) begin
          restore_wait[plane] <= 1'b1;
          restore_effective[plane] <= !plane_command_failed[plane];
        end
        if (tick && (interval_count[plane] != 8'hFF)) begin
          interval_count[plane] <= interval_count[plane] + 8'd1;
        end
        if (walk_read_grant[plane]) begin
          walk_issue[plane] <= walk_issue[plane] + 9'd1;
        end
        case (walk_state[plane])
          WALK_IDLE: begin
            // a sweep that falls due while the receive ports are closed waits for them to open
            if (ports_open && ((probes_enabled && (interval_count[plane] >= probe_interval)) || restore_pending[plane])) begin
              walk_state[plane] <= WALK_READ;
              walk_issue[plane] <= 9'd0;
              walk_expect[plane] <= 9'd0;
              interval_count[plane] <= 8'd0;
              walk_restore[plane] <= restore_pending[plane];
              restore_pending[plane] <= 1'b0;
              walk_alive[plane] <= 1'b0;
              walk_any[plane] <= 1'b0;
            end
          end
          WALK_READ: begin
            // reads already under way past a destination that needs an update are dropped and read again
            if (restore_pending[plane]) begin
              walk_state[plane] <= WALK_END;
            end else if (walk_hit[plane]) begin
              walk_expect[plane] <= walk_expect[plane] + 9'd1;
              if (walk_result_used || walk_restore[plane]) begin
                walk_state[plane] <= WALK_OP;
                walk_dest[plane] <= walk_result_dest;
                walk_probed[plane] <= walk_result_used;
                walk_any[plane] <= walk_any[plane] || walk_result_used;
                walk_issue[plane] <= walk_expect[plane] + 9'd1;
              end else if (walk_expect[plane][7:0] == 8'hFF) begin
                walk_state[plane] <= WALK_END;
              end
            end
          end
          WALK_OP: begin
            if (op_done_sweep[plane]) begin
              walk_state[plane] <= WALK_PROBE;
            end
          end
          WALK_PROBE: begin
            if (walk_probed[plane] && !sweep_failed[plane]) begin
              walk_alive[plane] <= 1'b1;
            end
            walk_state[plane] <= WALK_WAIT;
          end
          WALK_WAIT: begin
            // the pointer stays at a due probe until it has been sent
            if (!probe_valid[plane]) begin
              walk_state[plane] <= (walk_dest[plane] == 8'hFF) ? WALK_END : WALK_READ;
            end
          end
          default: begin
            walk_state[plane] <= WALK_IDLE;
            walk_restore[plane] <= 1'b0;
            if (probes_enabled && walk_any[plane] && !walk_alive[plane]) begin
              detected_failed[plane] <= 1'b1;
            end
          end
        endcase
        // a sweep under way when the restore is taken ends at its next read without a verdict, and the restore
        // sweep starts at once
        if (restore_wait[plane] && !plane_restore[plane] && !plane_pending[plane]) begin
          restore_wait[plane] <= 1'b0;
          restore_pending[plane] <= 1'b1;
          walk_alive[plane] <= 1'b1;
          if (restore_effective[plane]) begin
            detected_failed[plane] <= 1'b0;
          end
        end
      end
    end
  end

  // every destination is visited once in 128 ticks, so that a deadline is taken before it could read as
  // in the future again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_due <= 1'b0;
      visit_dest <= 8'd0;
    end else begin
      if (visit_taken) begin
        visit_dest <= visit_dest + 8'd1;
      end
      if (tick) begin
        visit_due <= 1'b1;
      end else if (visit_taken && visit_dest[0]) begin
        visit_due <= 1'b0;
      end
    end
  end

  // sweep op results, registered with the op
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_done_sweep <= 2'b00;
      sweep_failed <= 2'b00;
    end else begin
      for (int plane = 0; plane < 2; plane++) begin
        op_done_sweep[plane] <= sweep_x[plane] || sweep_y[plane];
        if (sweep_x[plane] || sweep_y[plane]) begin
          sweep_failed[plane] <= new_entry.failed[plane];
        end
      end
    end
  end

  // probe mailboxes, one per plane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_valid <= 2'b00;
      probe_dest <= '0;
      probe_age <= '0;
    end else begin
      for (int plane = 0; plane < 2; plane++) begin
        if (probe_taken[plane] || plane_failed[plane] || probe_fenced[plane]) begin
          probe_valid[plane] <= 1'b0;
        end else if ((walk_state[plane] == WALK_PROBE) && walk_probe_plane[plane]) begin
          probe_valid[plane] <= 1'b1;
          probe_dest[plane] <= walk_dest[plane];
          probe_age[plane] <= 8'd0;
        end else if (probe_valid[plane] && tick && (probe_age[plane] != 8'hFF)) begin
          probe_age[plane] <= probe_age[plane] + 8'd1;
        end
      end
    end
  end

  // registered, so that the age compare stays out of the egress choice; a probe is overdue a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_overdue_now <= 2'b00;
    end else begin
      for (int plane = 0; plane < 2; plane++) begin
        probe_overdue_now[plane] <= probe_valid[plane] && !probe_taken[plane] && !plane_failed[plane] &&
                                    (probe_age[plane] >= probe_overdue);
      end
    end
  end

  // the mark of the current count beside a pending set relies on a count of at most 64, and 63 when marked
  count_room_for_mark : assert property (
    @(posedge clk) disable iff (!rst_n)
    ((cur_host && starts_pending) |-> (old_entry.current_count <= (alone_marked ? 7'd63 : 7'd64)))
  );

endmodule
