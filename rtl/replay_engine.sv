module replay_engine
  import prospero_pkg::*;
#(
  parameter int DESCRIPTORS = N_REPLAY_DESC
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  plane_failed,

  // failover scopes
  input  logic        scope_valid,
  input  logic        scope_all,
  input  logic        scope_plane,
  input  logic [7:0]  scope_dest,
  output logic        scope_ready,
  input  logic [1:0]  path_update,
  input  logic [7:0]  path_update_dest,
  input  logic        path_update_failed,

  // tracker scan, and the entries that the ageing visit reads
  output logic           scan_valid,
  output logic [7:0]     scan_tid,
  input  logic           scan_grant,
  input  logic           scan_result_valid,
  input  logic           age_view_valid,
  input  logic           age_step,
  input  logic [7:0]     scan_result_tid,
  input  logic [7:0]     scan_dest,
  input  logic [2:0]     scan_kind,
  input  logic [1:0]     scan_state,
  input  logic [1:0]     scan_planes,
  input  logic [10:0]    scan_sequence,
  input  logic           scan_live,
  input  logic [255:0]   free_entries,
  output logic [1:0]     view_paths_failed,

  // host packets as they are entered in the tracker
  input  logic           entered_valid,
  input  logic [7:0]     entered_tid,
  input  logic [7:0]     entered_dest,
  input  logic [2:0]     entered_kind,
  input  logic [1:0]     entered_planes,
  input  logic [10:0]    entered_sequence,

  // events that end a candidate
  input  logic        answered_valid,
  input  logic [7:0]  answered_tid,
  input  logic [1:0]  cancel_valid,
  input  logic [7:0]  cancel_tid,
  input  logic [1:0]  release_valid,
  input  logic [1:0][7:0] release_tid,
  input  logic        ended_valid,
  input  logic [7:0]  ended_tid,

  // the host packet still arriving, whose slot is not yet whole
  input  logic        arriving_valid,
  input  logic [7:0]  arriving_tid,
  input  logic        finishing_valid,
  input  logic [7:0]  finishing_tid,

  // taking an entry over to the surviving plane
  output logic        take_valid,
  output logic [7:0]  take_tid,
  output logic        take_plane,
  output logic [10:0] take_sequence,
  output logic [7:0]  take_check_dest,
  output logic        take_drop,
  input  logic        take_done,
  input  logic        take_go,
  input  logic        take_moved,
  input  logic [2:0]  take_kind,
  input  logic        take_epoch,
  input  logic [7:0]  take_dest,

  // egress mailboxes
  output logic [1:0]  replay_valid,
  output logic [7:0]  replay_tid,
  output logic [2:0]  replay_kind,
  output logic        replay_epoch,
  output logic [7:0]  replay_dest,
  input  logic [1:0]  replay_taken,
  input  logic [1:0]  replay_held,

  // queue heads of the surviving plane
  input  logic [1:0][7:0]  head_dest,
  input  logic [1:0][10:0] head_sequence,
  output logic [1:0]       head_clear,

  // end of a scope
  output logic [1:0]  plane_pending_clear,

  output logic        active,
  output logic        count_replayed
);

  typedef enum logic [2:0] {
    SCOPE_IDLE,
    SCOPE_WAIT,
    SCOPE_SCAN,
    SCOPE_DRAIN,
    SCOPE_CLEAR
  } scope_state_t;

  typedef enum logic {
    SEND_IDLE,
    SEND_TAKE
  } send_state_t;

  // issue numbers are kept as issued and compared as differences, so no set is rewritten
  typedef struct packed {
    logic        valid;
    logic        posted;
    logic [7:0]  dest;
    logic [10:0] issue;
    logic [7:0]  tid;
  } member_t;

  // A member of the building set that ends keeps its place, so that the set stays the oldest found. A
  // timed-out request or an entry with a copy on each plane is found only to cancel its failed-plane copy,
  // and never sends, so it sorts ahead of every other member. A timed-out request's age can pass the window
  // of the sequence compare. Such members are kept out of the top place, so that the top member of a full set
  // bounds the entries that send and were left out.
  typedef struct packed {
    logic        valid;
    logic        dead;
    logic        cancelling;
    logic        posted;
    logic [7:0]  dest;
    logic [10:0] issue;
    logic [7:0]  tid;
  } descriptor_t;

  logic [3:0][9:0]  scope_queue;
  logic [2:0]       scope_count;
  scope_state_t     scope_state;
  logic [2:0]       scope_wait;
  logic             plane;
  logic             all;
  logic [1:0][255:0] failed_paths;
  logic [2:0]       absorb_index;
  logic             absorb;
  logic [8:0]       scan_pointer;
  logic [1:0]       scan_outstanding;
  logic [7:0]       scan_group;
  logic [7:0]       scan_ahead;
  logic             scan_here;
  logic [2:0]       scan_step;

  // one set per plane: its ready set while no scope runs, and the set being sent while its plane is replayed
  member_t [1:0][DESCRIPTORS-1:0]  ready;
  member_t [1:0][DESCRIPTORS-1:0]  ready_next;
  logic [DESCRIPTORS-1:0]          sending_cancels;
  logic [DESCRIPTORS-1:0]          sending_cancels_next;
  logic [1:0]                      complete;
  descriptor_t [DESCRIPTORS-1:0]   building;
  descriptor_t [DESCRIPTORS-1:0]   building_next;
  logic             building_overflow;
  logic             building_clear;
  logic             building_any;
  logic             sending_any;
  logic             building_floor_found;
  logic [10:0]      building_floor;
  member_t          head;
  logic             head_covered;
  logic             replaying;

  // what the engine knows of the entries still to be replayed
  logic             known;
  logic             beyond_empty;
  logic [10:0]      floor_sequence;

  // refill of an incomplete ready set during one ageing pass
  logic             refilling;
  logic             refill_plane;
  logic [8:0]       refill_steps;
  logic             refill_done;
  logic             refill_start;
  logic [1:0]       ready_any;
  logic [1:0]       append_blocked;
  logic [1:0]       load_building;

  logic             result_valid;
  logic             result_entered;
  logic             result_live;
  logic [7:0]       result_dest;
  logic [2:0]       result_kind;
  logic [1:0]       result_state;
  logic [1:0]       result_planes;
  logic [10:0]      result_sequence;
  logic [7:0]       result_tid;
  logic             candidate_valid;
  logic             candidate_posted;
  logic             candidate_cancelling;
  logic [10:0]      candidate_issue;
  logic [7:0]       candidate_tid;
  logic [7:0]       candidate_dest;
  logic [DESCRIPTORS-1:0] stays;
  logic             cancel_refused;
  logic             inserting;
  logic             in_sending;
  logic             in_building;
  logic             in_scope;
  logic [1:0]       result_candidate;
  logic             result_posted;

  // ending events: the tracker's flag port names one TID a cycle, and answers, frees, timeouts and
  // queued-flag clears all come on it, so one compare a member serves them all
  logic [7:0]       end_tid;
  logic             end_all;
  logic [1:0]       end_release;
  logic [1:0]       end_cancel;
  logic             end_any;
  logic             taken_q;
  logic             moved_q;
  logic             taken_plane_q;

  send_state_t      send_state;
  logic [1:0]       replay_taken_q;
  logic             same_plane_queued;
  logic             set_move;
  logic             scan_end;
  logic             load_ready;
  logic             surviving_failed;
  logic             member_arriving;
  logic             consume;
  logic             take_start;
  logic             holding;
  logic             rescan;
  logic             drop_head;

  // a replay held by the ordering rule when the scope grows is parked, so that older entries of the grown
  // scope can go ahead of it
  typedef struct packed {
    logic        valid;
    logic [7:0]  tid;
    logic [10:0] issue;
    logic [7:0]  dest;
    logic [2:0]  kind;
    logic        epoch;
  } parked_t;

  parked_t          parked;
  parked_t          taken_entry;
  logic             park_wanted;
  logic             offer_parked;
  logic             mailbox_free;
  logic             withdraw;
  logic             exchange;
  logic             head_behind;
  logic             behind_waiting;
  logic             behind_refused;
  logic [10:0]      mailbox_sequence;
  logic [7:0]       surviving_dest;
  logic [10:0]      surviving_issue;
  logic             older_left;

  // a is at or before b; every entry compared lives within 1,023 host packets of the others
  function automatic logic at_or_before(input logic [10:0] a, input logic [10:0] b);
    logic [10:0] difference;
    difference = b - a;
    return !difference[10];
  endfunction

  function automatic logic earlier(input logic [10:0] a, input logic [10:0] b);
    logic [10:0] difference;
    difference = a - b;
    return difference[10];
  endfunction

  // scopes wait in a short queue, two places are kept free for pulses in flight
  assign scope_ready = (scope_count < 3'd3);

  // a later failure of the plane being replayed joins the running scope, because a head that waited for a
  // scope queued behind it could hold the packets that the running replay waits for
  always_comb begin
    absorb_index = 3'd4;
    for (int index = 3; index >= 0; index--) begin
      if ((3'(index) < scope_count) && (scope_queue[index][8] == plane)) begin
        absorb_index = 3'(index);
      end
    end
    absorb = ((scope_state == SCOPE_SCAN) || (scope_state == SCOPE_DRAIN)) && (absorb_index != 3'd4);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scope_queue <= '0;
      scope_count <= 3'd0;
    end else begin
      if (((scope_state == SCOPE_IDLE) && (scope_count != 3'd0)) || absorb) begin
        for (int index = 0; index < 3; index++) begin
          if (!absorb || (3'(index) >= absorb_index)) begin
            scope_queue[index] <= scope_queue[index + 1];
          end
        end
        if (scope_valid) begin
          scope_queue[scope_count - 3'd1] <= {scope_all, scope_plane, scope_dest};
        end else begin
          scope_count <= scope_count - 3'd1;
        end
      end else if (scope_valid && (scope_count != 3'd4)) begin
        scope_queue[scope_count[1:0]] <= {scope_all, scope_plane, scope_dest};
        scope_count <= scope_count + 3'd1;
      end
    end
  end

  // ending events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_tid <= 8'd0;
      end_all <= 1'b0;
      end_release <= 2'b00;
      moved_q <= 1'b0;
      taken_plane_q <= 1'b0;
    end else begin
      end_tid <= ended_tid;
      end_all <= answered_valid || ended_valid;
      end_release <= release_valid;
      moved_q <= take_done && take_moved;
      taken_plane_q <= plane;
    end
  end

  // the tracker tells a cancel a cycle after its flag port names the TID
  assign end_cancel = cancel_valid;
  assign end_any = end_all || (end_release != 2'b00) || (end_cancel != 2'b00);

  // scan results, ageing views and entered packets pass two registers before they are sorted in;
  // the tracker gives views in phases 0 and 2 and enters packets in phase 1, so they never meet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_entered <= 1'b0;
      result_live <= 1'b0;
      result_dest <= 8'd0;
      result_kind <= 3'd0;
      result_state <= 2'd0;
      result_planes <= 2'b00;
      result_sequence <= 11'd0;
      result_tid <= 8'd0;
    end else begin
      result_valid <= (scan_result_valid && (scope_state == SCOPE_SCAN)) || (age_view_valid && refilling);
      result_entered <= entered_valid;
      if (entered_valid) begin
        result_live <= 1'b1;
        result_dest <= entered_dest;
        result_kind <= entered_kind;
        result_state <= STATE_ISSUED;
        result_planes <= entered_planes;
        result_sequence <= entered_sequence;
        result_tid <= entered_tid;
      end else begin
        result_live <= scan_live;
        result_dest <= scan_dest;
        result_kind <= scan_kind;
        result_state <= scan_state;
        result_planes <= scan_planes;
        result_sequence <= scan_sequence;
        result_tid <= scan_result_tid;
      end
    end
  end

  // a scope of plane F covers every destination whose path on F has failed, as the health table holds it
  function automatic logic covers(input logic [7:0] target);
    return all || failed_paths[plane][target];
  endfunction

  // Path maps on gated clocks, one gate per plane and group of eight destinations. The gate opens for
  // an update of its own group and in reset, so the low three bits of the destination pick the bit.
  for (genvar target = 0; target < 2; target++) begin : g_failed_paths
    for (genvar group = 0; group < 32; group++) begin : g_group
      logic       group_clk;
      logic [7:0] group_next;

      always_comb begin
        group_next = failed_paths[target][group * 8 +: 8];
        group_next[path_update_dest[2:0]] = path_update_failed;
      end

      clock_gate u_gate (
        .clk(clk),
        .enable((path_update[target] && (path_update_dest[7:3] == 5'(group))) || !rst_n),
        .scan_en(scan_en),
        .clk_gated(group_clk)
      );

      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          failed_paths[target][group * 8 +: 8] <= 8'd0;
        end else begin
          failed_paths[target][group * 8 +: 8] <= group_next;
        end
      end
    end
  end

  assign view_paths_failed = {failed_paths[1][scan_dest], failed_paths[0][scan_dest]};

  // candidates of each plane, and of the scope being replayed
  assign result_posted = kind_posted(result_kind);

  always_comb begin
    for (int target = 0; target < 2; target++) begin
      result_candidate[target] = result_live && (result_state == STATE_ISSUED) &&
                                 ((result_kind == KIND_REQUEST) || result_posted) &&
                                 (result_planes == ((target == 0) ? PLANE_A : PLANE_B));
    end
    // a timed-out request is taken only to cancel a copy still queued for the failed plane
    in_scope = result_live && result_planes[plane] && covers(result_dest) &&
               (((result_state == STATE_ISSUED) && (result_kind != KIND_PROBE) && (result_kind != KIND_REMOTE) &&
                 (result_kind != KIND_SPENT)) ||
                (result_kind == KIND_EXPIRED));
    in_sending = 1'b0;
    in_building = 1'b0;
    for (int slot = 0; slot < DESCRIPTORS; slot++) begin
      in_sending = in_sending || (ready[plane][slot].valid && (ready[plane][slot].tid == result_tid));
      in_building = in_building || (building[slot].valid && !building[slot].dead && (building[slot].tid == result_tid));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_posted <= 1'b0;
      candidate_cancelling <= 1'b0;
      candidate_issue <= 11'd0;
      candidate_tid <= 8'd0;
      candidate_dest <= 8'd0;
    end else begin
      // an entry read twice in one pass is kept once
      if (refilling) begin
        candidate_valid <= (result_valid || result_entered) && result_candidate[refill_plane] && !in_building;
      end else begin
        candidate_valid <= result_valid && in_scope && !in_sending && !in_building;
      end
      candidate_posted <= result_posted;
      candidate_cancelling <= (result_kind == KIND_EXPIRED) || (result_planes == 2'b11);
      candidate_issue <= result_sequence;
      candidate_tid <= result_tid;
      candidate_dest <= result_dest;
    end
  end

  // a member that only cancels is not let into the top place, and is found again by a later scan
  assign cancel_refused = candidate_cancelling && building[DESCRIPTORS-2].valid && building[DESCRIPTORS-2].cancelling;
  assign inserting = candidate_valid && !cancel_refused;

  // building set, oldest first: entries at or before the candidate stay, the rest move up one place
  always_comb begin
    descriptor_t inserted;
    inserted = '{valid: 1'b1, dead: 1'b0, cancelling: candidate_cancelling, posted: candidate_posted, dest: candidate_dest,
                 issue: candidate_issue, tid: candidate_tid};
    for (int slot = 0; slot < DESCRIPTORS; slot++) begin
      stays[slot] = building[slot].valid &&
                    (building[slot].cancelling || (!candidate_cancelling && at_or_before(building[slot].issue, candidate_issue)));
    end
    building_next = building;
    if (inserting) begin
      if (!stays[0]) begin
        building_next[0] = inserted;
      end
      for (int slot = 1; slot < DESCRIPTORS; slot++) begin
        if (!stays[slot]) begin
          building_next[slot] = stays[slot - 1] ? inserted : building[slot - 1];
        end
      end
    end
    for (int slot = 0; slot < DESCRIPTORS; slot++) begin
      if ((building_next[slot].tid == end_tid) &&
          (end_all || (refilling && ((end_cancel != 2'b00) || ((end_release != 2'b00) && building_next[slot].posted))))) begin
        building_next[slot].dead = 1'b1;
      end
    end
  end

  assign building_clear = set_move || rescan || refill_done || absorb || (scope_state == SCOPE_WAIT) ||
                          ((scope_state == SCOPE_IDLE) && !refilling);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      building_overflow <= 1'b0;
    end else begin
      if (candidate_valid && (building[DESCRIPTORS-1].valid || cancel_refused)) begin
        building_overflow <= 1'b1;
      end
      if (building_clear) begin
        building_overflow <= 1'b0;
      end
    end
  end

  // The valid and dead flags change in most idle cycles and stay on the free clock. The other fields
  // change only when a candidate enters, so they load through four gates a slot, also open in reset.
  for (genvar slot = 0; slot < DESCRIPTORS; slot++) begin : g_building
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        building[slot].valid <= 1'b0;
        building[slot].dead <= 1'b0;
      end else begin
        building[slot].valid <= building_next[slot].valid && !building_clear;
        building[slot].dead <= building_next[slot].dead;
      end
    end

    for (genvar part = 0; part < 4; part++) begin : g_part
      localparam int LOW = part * 8;
      localparam int WIDTH = (part == 3) ? 5 : 8;
      logic part_clk;

      clock_gate u_gate (
        .clk(clk),
        .enable(candidate_valid || !rst_n),
        .scan_en(scan_en),
        .clk_gated(part_clk)
      );

      always_ff @(posedge part_clk or negedge rst_n) begin
        if (!rst_n) begin
          building[slot][LOW +: WIDTH] <= '0;
        end else begin
          building[slot][LOW +: WIDTH] <= building_next[slot][LOW +: WIDTH];
        end
      end
    end
  end

  always_comb begin
    building_any = 1'b0;
    sending_any = 1'b0;
    for (int slot = 0; slot < DESCRIPTORS; slot++) begin
      building_any = building_any || (building[slot].valid && !building[slot].dead);
      sending_any = sending_any || ready[plane][slot].valid;
    end
  end

  // oldest member of the building set that will be replayed; the entries left out of a full set are younger
  // than its top member, which bounds them even when it has ended
  always_comb begin
    building_floor_found = 1'b0;
    building_floor = building[0].issue;
    for (int slot = DESCRIPTORS - 1; slot >= 0; slot--) begin
      if (building[slot].valid && !building[slot].cancelling &&
          (!building[slot].dead || ((slot == DESCRIPTORS - 1) && building_overflow))) begin
        building_floor_found = 1'b1;
        building_floor = building[slot].issue;
      end
    end
  end

  // The set of the failed plane is sent in place from its first member, which is held while it is taken.
  // A member outside the scope is dropped when it comes first: if the scope grows later, the set is dropped
  // and the new scan finds that member again.
  assign replaying = (scope_state == SCOPE_SCAN) || (scope_state == SCOPE_DRAIN);
  assign head = ready[plane][0];
  assign head_covered = covers(head.dest);
  assign drop_head = replaying && (send_state == SEND_IDLE) && head.valid && !head_covered;
  assign consume = drop_head || ((send_state == SEND_TAKE) && take_done);
  assign take_start = replaying && (send_state == SEND_IDLE) && head.valid && head_covered && !member_arriving && !offer_parked &&
                      (mailbox_free || !parked.valid) && !(parked.valid && earlier(parked.issue, head.issue)) && !behind_refused;
  // the first member stays in place from the cycle its take starts until the take is done, and the tracker's
  // check passes it over if it ended meanwhile
  assign holding = take_start || ((send_state == SEND_TAKE) && !consume);

  // ready sets: a hole closes by one place a cycle, ended members leave, and a packet entered while the set
  // holds every candidate of its plane joins at the top place
  always_comb begin
    sending_cancels_next = sending_cancels;
    for (int target = 0; target < 2; target++) begin
      logic hole_below;
      hole_below = 1'b0;
      ready_any[target] = 1'b0;
      load_building[target] = (refill_done && (refill_plane == 1'(target))) || (set_move && (plane == 1'(target)));
      for (int slot = 0; slot < DESCRIPTORS; slot++) begin
        ready_any[target] = ready_any[target] || ready[target][slot].valid;
        hole_below = hole_below || !ready[target][slot].valid || ((slot == 0) && consume && (plane == 1'(target)));
        ready_next[target][slot] = ready[target][slot];
        if (hole_below) begin
          if (slot == DESCRIPTORS - 1) begin
            ready_next[target][slot].valid = 1'b0;
          end else begin
            ready_next[target][slot] = ready[target][slot + 1];
          end
        end
        if (load_building[target]) begin
          ready_next[target][slot] = '{valid: building[slot].valid && !building[slot].dead, posted: building[slot].posted,
                                       dest: building[slot].dest, issue: building[slot].issue, tid: building[slot].tid};
        end
        if (plane == 1'(target)) begin
          if (load_building[target]) begin
            sending_cancels_next[slot] = building[slot].cancelling;
          end else if (hole_below) begin
            sending_cancels_next[slot] = (slot != DESCRIPTORS - 1) && sending_cancels[slot + 1];
          end else begin
            sending_cancels_next[slot] = sending_cancels[slot];
          end
        end
      end
      for (int slot = 0; slot < DESCRIPTORS; slot++) begin
        if ((ready_next[target][slot].tid == end_tid) &&
            (end_all || (end_cancel != 2'b00) || ((end_release != 2'b00) && ready_next[target][slot].posted)) &&
            !((slot == 0) && (plane == 1'(target)) && holding)) begin
          ready_next[target][slot].valid = 1'b0;
        end
      end
      // When the scope grows, the set being sent is dropped but for a member being taken, and the new scan
      // finds its members again beside the older entries of the grown scope.
      if (absorb && (plane == 1'(target))) begin
        for (int slot = 0; slot < DESCRIPTORS; slot++) begin
          if (!((slot == 0) && holding)) begin
            ready_next[target][slot].valid = 1'b0;
          end
        end
      end
      append_blocked[target] = result_entered && result_candidate[target] && ready_next[target][DESCRIPTORS-1].valid;
      if (result_entered && result_candidate[target] && complete[target] && !append_blocked[target]) begin
        ready_next[target][DESCRIPTORS-1] = '{valid: 1'b1, posted: result_posted, dest: result_dest,
                                               issue: result_sequence, tid: result_tid};
        if (plane == 1'(target)) begin
          sending_cancels_next[DESCRIPTORS-1] = 1'b0;
        end
      end
      // clears touch only the valid bits
      if (moved_q && (taken_plane_q != 1'(target))) begin
        for (int slot = 0; slot < DESCRIPTORS; slot++) begin
          ready_next[target][slot].valid = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
      complete <= 2'b11;
      sending_cancels <= '0;
    end else begin
      ready <= ready_next;
      // only a set loaded from the building set holds such members, and none is left once its scope has ended
      sending_cancels <= replaying ? sending_cancels_next : '0;
      for (int target = 0; target < 2; target++) begin
        if (append_blocked[target] || (moved_q && (taken_plane_q != 1'(target)))) begin
          complete[target] <= 1'b0;
        end
      end
      if (refill_done) begin
        complete[refill_plane] <= !building_overflow;
      end
      // the set being sent takes no new members, and is refilled once the scope has ended
      if ((scope_state == SCOPE_WAIT) && (scope_wait == 3'd7) && load_ready) begin
        complete[plane] <= 1'b0;
      end
    end
  end

  // a refill runs while no scope does, and is given up when one arrives
  assign load_ready = !candidate_valid && !result_valid && !result_entered;
  assign refill_done = refilling && (refill_steps == 9'd257) && load_ready && !end_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refilling <= 1'b0;
      refill_plane <= 1'b0;
      refill_steps <= 9'd0;
    end else begin
      if (refilling && age_step && (refill_steps != 9'd257)) begin
        refill_steps <= refill_steps + 9'd1;
      end
      if (refilling && ((scope_count != 3'd0) || refill_done)) begin
        refilling <= 1'b0;
      end else if (refill_start) begin
        refilling <= 1'b1;
        refill_plane <= complete[0];
        refill_steps <= 9'd0;
      end
    end
  end

  // the pass starts with the ageing pointer anywhere, and an entry read just before the start is read again
  // after 256 steps, so the pass ends after 257
  assign refill_start = !refilling && (scope_state == SCOPE_IDLE) && (scope_count == 3'd0) && (complete != 2'b11) && load_ready;

  // scan of all 256 entries, one result per granted read
  // free entries are passed over without a read, a group of eight in one cycle
  assign scan_group = free_entries[scan_pointer[7:3] * 8 +: 8];
  assign scan_ahead = ~scan_group >> scan_pointer[2:0];
  assign scan_here = !free_entries[scan_pointer[7:0]];

  // distance to the next live entry of the group
  always_comb begin
    scan_step = 3'd1;
    for (int bit_index = 7; bit_index >= 1; bit_index--) begin
      if (scan_ahead[bit_index]) begin
        scan_step = 3'(bit_index);
      end
    end
  end
  assign scan_valid = (scope_state == SCOPE_SCAN) && !scan_pointer[8] && scan_here;
  assign scan_tid = scan_pointer[7:0];
  assign scan_end = (scope_state == SCOPE_SCAN) && scan_pointer[8] && (scan_outstanding == 2'd0) &&
                    !scan_result_valid && !result_valid && !candidate_valid;
  assign set_move = scan_end && building_any && !sending_any;
  // an overflowed building set whose kept members have all ended says nothing of the entries left out
  assign rescan = scan_end && !building_any && building_overflow;

  // with the surviving plane failed as a whole too, the scope runs on and its entries are dropped
  assign surviving_failed = plane_failed[!plane];
  assign take_drop = surviving_failed;

  // a member is taken only once its host packet has ended and its slot is whole
  assign member_arriving = (arriving_valid && (arriving_tid == head.tid)) || (finishing_valid && (finishing_tid == head.tid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scope_state <= SCOPE_IDLE;
      scope_wait <= 3'd0;
      plane <= 1'b0;
      all <= 1'b0;
      scan_pointer <= 9'd0;
      scan_outstanding <= 2'd0;
      plane_pending_clear <= 2'b00;
      known <= 1'b0;
      beyond_empty <= 1'b0;
      floor_sequence <= 11'd0;
    end else begin
      plane_pending_clear <= 2'b00;
      if (scan_grant) begin
        scan_pointer <= scan_pointer + 9'd1;
      end else if ((scope_state == SCOPE_SCAN) && !scan_pointer[8] && (scan_ahead == 8'd0)) begin
        scan_pointer <= {scan_pointer[8:3] + 6'd1, 3'b000};
      end else if ((scope_state == SCOPE_SCAN) && !scan_pointer[8] && !scan_here) begin
        scan_pointer <= scan_pointer + {6'd0, scan_step};
      end
      scan_outstanding <= scan_outstanding + {1'b0, scan_grant} - {1'b0, scan_result_valid};
      case (scope_state)
        SCOPE_IDLE: begin
          if (scope_count != 3'd0) begin
            all <= scope_queue[0][9];
            plane <= scope_queue[0][8];
            scope_wait <= 3'd0;
            known <= 1'b0;
            scope_state <= SCOPE_WAIT;
          end
        end
        // packets routed before the failure are entered within a few cycles of it, and join the ready set first
        SCOPE_WAIT: begin
          scope_wait <= scope_wait + 3'd1;
          if ((scope_wait == 3'd7) && load_ready) begin
            scan_pointer <= 9'd0;
            scan_outstanding <= 2'd0;
            known <= complete[plane] || ready[plane][DESCRIPTORS-1].valid;
            beyond_empty <= complete[plane];
            floor_sequence <= ready[plane][DESCRIPTORS-1].issue;
            scope_state <= SCOPE_SCAN;
          end
        end
        SCOPE_SCAN: begin
          if (absorb) begin
            // the scope grows, so the scan starts again and only its end tells what is left
            if (scope_queue[absorb_index[1:0]][9]) begin
              all <= 1'b1;
            end
            scan_pointer <= 9'd0;
            known <= 1'b0;
          end else if (rescan) begin
            scan_pointer <= 9'd0;
          end else if (scan_end) begin
            if (!building_any && !sending_any && !parked.valid && (replay_valid == 2'b00)) begin
              scope_state <= SCOPE_CLEAR;
            end else if (!building_any) begin
              // nothing is left outside the set being sent
              known <= 1'b1;
              beyond_empty <= 1'b1;
              scope_state <= SCOPE_DRAIN;
            end else if (set_move) begin
              // the next set is searched while this one goes out
              scan_pointer <= 9'd0;
              known <= 1'b1;
              beyond_empty <= !building_overflow;
              floor_sequence <= building[DESCRIPTORS-1].issue;
            end else begin
              // The next set waits for the set being sent, whose first member can wait for a copy queued behind
              // a surviving-plane head, so the head takes its floor from the finished scan instead.
              known <= 1'b1;
              beyond_empty <= !building_floor_found;
              floor_sequence <= building_floor;
            end
          end
        end
        SCOPE_DRAIN: begin
          if (absorb) begin
            if (scope_queue[absorb_index[1:0]][9]) begin
              all <= 1'b1;
            end
            scan_pointer <= 9'd0;
            known <= 1'b0;
            scope_state <= SCOPE_SCAN;
          end else if (!sending_any && !parked.valid && (replay_valid == 2'b00) && (send_state == SEND_IDLE)) begin
            scope_state <= SCOPE_CLEAR;
          end
        end
        default: begin
          // the plane's flag clears once no other scope of that plane waits
          plane_pending_clear[plane] <= !same_plane_queued;
          known <= 1'b0;
          scope_state <= SCOPE_IDLE;
        end
      endcase
    end
  end

  assign active = (scope_state != SCOPE_IDLE);

  always_comb begin
    same_plane_queued = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if ((3'(index) < scope_count) && (scope_queue[index][8] == plane)) begin
        same_plane_queued = 1'b1;
      end
    end
  end

  // takes, oldest first
  // a take goes on while the mailbox waits, so that cancels and drops are not held up; an entry taken
  // meanwhile waits in the parked place, and the older of the parked entry and the set goes out first
  assign mailbox_free = (replay_valid == 2'b00) || ((replay_valid & replay_taken_q) != 2'b00);
  assign withdraw = park_wanted && ((replay_valid & replay_held) != 2'b00) && !mailbox_free && !parked.valid &&
                    (send_state == SEND_IDLE);
  // a held replay gives the mailbox to an older parked entry, which an older entry of a grown scope can be
  assign exchange = parked.valid && ((replay_valid & replay_held) != 2'b00) && !mailbox_free &&
                    earlier(parked.issue, mailbox_sequence) && (send_state == SEND_IDLE);
  // while a scan runs with the set empty, the scan may still find entries older than the parked one
  assign offer_parked = parked.valid && (send_state == SEND_IDLE) && mailbox_free &&
                        !((scope_state == SCOPE_SCAN) && !head.valid) &&
                        (!head.valid || earlier(parked.issue, head.issue) || behind_refused);

  // An entry younger than the surviving plane's queue head can wait for a copy queued behind that head, and the
  // head can come to wait for an older entry that a grown scope adds. Only one such entry is taken at a time,
  // so that the older entry always finds a place and the exchange brings it to the mailbox. A refused member is
  // passed by the parked entry, which only a grown scope can make younger than it, so their destinations differ.
  // An empty queue leaves the last head sent in these fields, which only refuses more.
  assign head_behind = !sending_cancels[0] && earlier(head_sequence[!plane], head.issue);
  assign behind_waiting = ((replay_valid != 2'b00) && earlier(head_sequence[!plane], mailbox_sequence)) ||
                          (parked.valid && earlier(head_sequence[!plane], parked.issue));
  assign behind_refused = head.valid && head_behind && behind_waiting;
  assign taken_entry = '{valid: 1'b1, tid: head.tid, issue: head.issue, dest: take_dest, kind: take_kind,
                         epoch: take_epoch};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parked <= '0;
      park_wanted <= 1'b0;
      mailbox_sequence <= 11'd0;
      send_state <= SEND_IDLE;
      take_valid <= 1'b0;
      replay_valid <= 2'b00;
      replay_tid <= 8'd0;
      replay_kind <= 3'd0;
      replay_epoch <= 1'b0;
      replay_dest <= 8'd0;
      count_replayed <= 1'b0;
    end else begin
      count_replayed <= 1'b0;

      // mailbox
      if ((replay_valid & replay_taken_q) != 2'b00) begin
        replay_valid <= 2'b00;
        count_replayed <= !surviving_failed;
        park_wanted <= 1'b0;
      end else if (absorb && ((replay_valid != 2'b00) || (send_state == SEND_TAKE) || take_start)) begin
        // an entry whose take is under way when the scope grows reaches the mailbox afterwards
        park_wanted <= 1'b1;
      end
      if (withdraw || exchange) begin
        // the queue holds the replay and is not checking it, so it can be taken back
        parked <= '{valid: 1'b1, tid: replay_tid, issue: mailbox_sequence, dest: replay_dest, kind: replay_kind,
                    epoch: replay_epoch};
        park_wanted <= 1'b0;
      end
      if (exchange || offer_parked) begin
        replay_valid <= plane ? PLANE_A : PLANE_B;
        replay_tid <= parked.tid;
        replay_kind <= parked.kind;
        replay_epoch <= parked.epoch;
        replay_dest <= parked.dest;
        mailbox_sequence <= parked.issue;
      end else if (withdraw) begin
        replay_valid <= 2'b00;
      end
      if (offer_parked) begin
        parked.valid <= 1'b0;
      end
      if (parked.valid && !offer_parked && !exchange && end_all && (parked.tid == end_tid)) begin
        parked.valid <= 1'b0;
      end

      case (send_state)
        SEND_IDLE: begin
          if (take_start) begin
            take_valid <= 1'b1;
            send_state <= SEND_TAKE;
          end
        end
        default: begin
          if (take_done) begin
            take_valid <= 1'b0;
            send_state <= SEND_IDLE;
            if (take_go) begin
              if (mailbox_free) begin
                replay_valid <= plane ? PLANE_A : PLANE_B;
                replay_tid <= taken_entry.tid;
                replay_kind <= taken_entry.kind;
                replay_epoch <= taken_entry.epoch;
                replay_dest <= taken_entry.dest;
                mailbox_sequence <= taken_entry.issue;
              end else begin
                parked <= taken_entry;
              end
            end
          end
        end
      endcase
    end
  end

  // the queue's take is acted on a cycle later, to keep the egress choice out of the descriptor shift; the
  // queue chooses once a slot, so it never sees the mailbox twice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_taken_q <= 2'b00;
    end else begin
      replay_taken_q <= replay_taken & replay_valid;
    end
  end

  assign take_tid = head.tid;
  assign take_plane = plane;
  assign take_sequence = head.issue;
  assign take_check_dest = head.dest;

  // A surviving-plane head leaves once no older entry of its destination is still to be sent. Only the
  // surviving plane's queue can be held, and the set being sent is the failed plane's. A member that only
  // cancels its failed-plane copy sends nothing, and the head can be its own surviving copy.
  always_comb begin
    surviving_dest = head_dest[!plane];
    surviving_issue = head_sequence[!plane];
    older_left = (parked.valid && (parked.dest == surviving_dest) && at_or_before(parked.issue, surviving_issue)) ||
                 ((replay_valid != 2'b00) && (replay_dest == surviving_dest) && at_or_before(mailbox_sequence, surviving_issue));
    for (int slot = 0; slot < DESCRIPTORS; slot++) begin
      if (ready[plane][slot].valid && !sending_cancels[slot] && (ready[plane][slot].dest == surviving_dest) &&
          at_or_before(ready[plane][slot].issue, surviving_issue)) begin
        older_left = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_clear <= 2'b00;
    end else begin
      head_clear <= 2'b00;
      // a path failure of the plane shows in the map a cycle before its scope entry, and is taken in by the
      // scan only once absorbed, so no head goes until then
      head_clear[!plane] <= replaying && known && covers(surviving_dest) && !older_left &&
                            (beyond_empty || earlier(surviving_issue, floor_sequence)) &&
                            !same_plane_queued && !(scope_valid && (scope_plane == plane));
    end
  end

  // every ending event names the TID on the tracker's flag port
  end_events_on_the_flag_port : assert property (
    @(posedge clk) disable iff (!rst_n)
    ((!answered_valid || (answered_tid == ended_tid)) && (!release_valid[0] || (release_tid[0] == ended_tid)) &&
     (!release_valid[1] || (release_tid[1] == ended_tid)))
  );

  cancel_after_the_flag_port : assert property (
    @(posedge clk) disable iff (!rst_n)
    ((cancel_valid == 2'b00) || (cancel_tid == end_tid))
  );

  building_in_issue_order : assert property (
    @(posedge clk) disable iff (!rst_n)
    ((building[0].valid && building[1].valid) |->
     (building[0].cancelling || (!building[1].cancelling && at_or_before(building[0].issue, building[1].issue))))
  );

  // a set loaded from the building set during a scope may lead with timed-out requests
  ready_set_in_issue_order : assert property (
    @(posedge clk) disable iff (!rst_n)
    ((ready[0][0].valid && ready[0][1].valid && !(replaying && !plane)) |-> ((ready[0][1].issue - ready[0][0].issue) < 11'd1024))
  );

endmodule
