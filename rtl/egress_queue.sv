module egress_queue
  import prospero_pkg::*;
#(
  parameter int PLANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  phase,
  input  logic [1:0]  port_phase,
  input  logic [7:0]  own_id,

  // descriptor pushes from the host side
  input  logic        push_valid,
  input  logic [7:0]  push_tid,
  input  logic [2:0]  push_kind,
  input  logic [7:0]  push_dest,
  input  logic        push_epoch,
  input  logic [10:0] push_sequence,
  input  logic        push_cut,
  output logic        push_done,
  output logic        push_stored,
  output logic        pop_valid,
  output logic [7:0]  pop_tid,
  output logic        releasing,
  output logic [7:0]  releasing_tid,

  // queued flags of this plane, cleared once the last byte of a copy has been read
  input  logic [255:0] queued,
  output logic        take_valid,
  output logic [7:0]  take_tid,

  // replay, ahead of everything
  input  logic        replay_valid,
  input  logic [7:0]  replay_tid,
  input  logic [2:0]  replay_kind,
  input  logic        replay_epoch,
  input  logic [7:0]  replay_dest,
  output logic        replay_taken,
  output logic        replay_held,
  output logic [7:0]  head_dest,
  output logic [10:0] head_sequence,
  input  logic        head_clear,

  // probes: into an empty queue, or ahead of the head once overdue
  input  logic        probe_valid,
  input  logic [7:0]  probe_dest,
  input  logic        probe_overdue,
  output logic        probe_taken,
  output logic        alloc_valid,
  input  logic        alloc_done,
  input  logic        alloc_ok,
  input  logic [7:0]  alloc_tid,

  // ordering and pending scopes, through the health table
  output logic        check_valid,
  output health_op_t  check_op,
  input  logic        check_done,
  input  logic        check_allowed,
  input  logic        check_discard,

  // cut-through from the host receive path
  input  logic         cut_offer,
  output logic         cut_taken,
  input  logic [7:0]   cut_tid,
  input  logic [2:0]   cut_kind,
  input  logic [7:0]   cut_dest,
  input  logic [111:0] cut_bytes,
  input  logic [3:0]   cut_count,
  input  logic [3:0]   cut_length,
  input  logic         cut_kill,
  input  logic         cut_abort,
  input  logic         arriving,

  // a failed plane stops, a cleared queued flag cancels its copy, and a failed path fences its packets
  input  logic        plane_failed,
  input  logic        cancel_valid,
  input  logic [7:0]  cancel_tid,
  input  logic        fence_valid,
  input  logic        fence_all,
  input  logic [7:0]  fence_dest,
  input  logic        fence_release,

  // plain writes and host responses are released once sent
  output logic        sent_valid,
  output logic [7:0]  sent_tid,
  input  logic        sent_accept,
  output logic        sent_urgent,

  // replay store reader
  output logic        read_active,
  output logic [7:0]  read_tid,
  output logic [3:0]  read_wanted,
  input  logic        read_grant,
  input  logic [1:0]  read_grant_word,
  input  logic        word_valid,
  input  logic [1:0]  word_index,
  input  logic [31:0] word_data,
  output logic        loading,
  output logic [7:0]  loading_tid,

  // transmit port
  input  logic        tx_take,
  input  logic        tx_busy,
  output logic        source_valid,
  output logic [7:0]  source_data,
  output logic        source_first,
  output logic        source_last,
  output logic        source_corrupt,

  output logic        count_probe_sent,

  // descriptor table
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [31:0] ram_write_data,
  output logic [31:0] ram_write_mask,
  input  logic [31:0] ram_read_data
);

  localparam logic [1:0] TAKE_PHASE = (PLANE == 0) ? 2'd0 : 2'd2;

  typedef enum logic [2:0] {
    CHOOSE,
    CHECK,
    CHECK_WAIT,
    PROBE_ALLOC,
    PROBE_WAIT,
    PROBE_ALLOC_DROPPED,
    PROBE_DROPPED
  } choose_state_t;

  logic [7:0]         write_pointer;
  logic [7:0]         read_pointer;
  logic [8:0]         stored;
  logic               head_valid;
  logic               head_reading;
  logic [1:0]         head_read_stage;
  egress_descriptor_t head;
  choose_state_t      choose_state;
  logic               queue_empty;
  logic               push_direct;
  logic               load_valid;
  logic [7:0]         load_tid;
  logic [7:0]         load_dest;
  logic               check_go;
  logic [2:0]         load_kind;
  logic               load_generated;
  logic [47:0]        load_header;
  logic               load_replace;
  logic               load_ready;
  logic               take_phase;
  logic               head_pop;
  logic               reader_empty;
  logic               reader_take;
  logic               reader_valid;
  logic [7:0]         reader_data;
  logic               reader_first;
  logic               reader_last;
  logic               reader_sent;
  logic [7:0]         reader_sent_tid;
  logic [2:0]         reader_sent_kind;
  logic               reader_loaded;
  logic [7:0]         reader_loaded_tid;
  logic [7:0]         reader_current_tid;
  logic               cut_active;
  logic [7:0]         cut_active_tid;
  logic [7:0]         cut_active_dest;
  logic [2:0]         cut_active_kind;
  logic               cut_ending;
  logic               release_now;
  logic [5:0][7:0]    sent_queue;
  logic [2:0]         sent_count;
  logic               sent_push;
  logic               sent_room;
  logic [7:0]         release_now_tid;
  logic [2:0]         release_now_kind;
  logic               release_valid;
  logic [7:0]         release_tid;
  logic [2:0]         release_kind;
  logic               release_go;
  logic               release_cancelled;
  logic               reader_ending;
  logic               cut_cancelled;
  logic               fence_match;
  logic               check_stale;
  logic               cut_replace;
  logic [3:0]         cut_index;
  logic [3:0]         cut_last;
  logic               cut_killed;
  logic               cut_arrived;
  logic               cut_draining;
  logic               reader_abort;
  logic               reader_corrupt;
  logic               cut_all_in;
  logic               cut_byte_ready;
  logic [7:0]         cut_byte;
  logic               cut_taking;
  logic               cut_own;
  logic [7:0]         probe_dest_q;
  logic               choosing;
  logic               replay_first;
  logic               replay_skip;
  logic               target_replay;
  logic               check_replay;
  logic               idle;
  logic [7:0]         flag_tid;
  logic               flag_now;
  logic [127:0]       cut_window;
  logic               check_allowed_q;
  logic               check_discard_q;
  logic               alloc_ok_q;
  logic [7:0]         alloc_tid_q;
  logic               replay_drop;
  logic               probe_release;
  logic [7:0]         sent_push_tid;

  assign take_phase = (phase == TAKE_PHASE);
  assign queue_empty = (stored == 9'd0) && !head_valid && !head_reading;

  // descriptor table: pushes in phase 1, head reads in phase 3
  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = 8'd0;
    ram_write_data = 32'd0;
    ram_write_mask = 32'hFFFF_FFFF;
    if ((phase == 2'd1) && push_valid && !push_direct) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = write_pointer;
      ram_write_data = {1'b0, push_sequence, push_epoch, push_dest, push_kind, push_tid};
    end
    if ((phase == 2'd3) && !head_valid && !head_reading && (stored != 9'd0)) begin
      ram_enable = 1'b1;
      ram_address = read_pointer;
    end
  end

  // a packet that was cleared for cut-through but found the port busy goes straight to an idle reader
  assign push_direct = push_valid && push_cut && idle && load_ready;
  assign push_done = push_direct || ((phase == 2'd1) && push_valid);
  assign push_stored = (phase == 2'd1) && push_valid && !push_direct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      head_valid <= 1'b0;
      head_reading <= 1'b0;
      head_read_stage <= 2'd0;
      head <= '0;
    end else begin
      if (push_stored) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if ((phase == 2'd3) && !head_valid && !head_reading && (stored != 9'd0)) begin
        head_reading <= 1'b1;
        head_read_stage <= 2'd0;
        read_pointer <= read_pointer + 8'd1;
      end else if (head_reading) begin
        head_read_stage <= head_read_stage + 2'd1;
        if (head_read_stage == 2'd1) begin
          head_reading <= 1'b0;
          head_valid <= 1'b1;
          head <= egress_descriptor_t'(ram_read_data[30:0]);
        end
      end
      if (head_pop) begin
        head_valid <= 1'b0;
      end
      stored <= stored + {8'd0, push_stored} - {8'd0, ((phase == 2'd3) && !head_valid && !head_reading && (stored != 9'd0))};
    end
  end

  // choice of the next packet, made in this plane's take phase; a packet chosen during a cut-through waits in
  // the reader until the cut-through has ended, so that a replay is ready when the plane comes free
  assign choosing = take_phase && load_ready && !plane_failed && sent_room;

  // a replay waits in the mailbox until the ordering rule lets it go, and the queue goes ahead meanwhile
  assign replay_first = replay_valid && !replay_skip;
  assign check_replay = (choose_state == CHOOSE) ? replay_first : target_replay;

  // one flag lookup: the replay in question, else the head
  assign flag_tid = check_replay ? replay_tid : head.tid;
  assign flag_now = queued[flag_tid];

  always_comb begin
    load_valid = 1'b0;
    load_tid = 8'd0;
    load_dest = 8'd0;
    load_kind = 3'd0;
    load_generated = 1'b0;
    load_header = 48'd0;
    load_replace = 1'b0;
    replay_taken = 1'b0;
    head_pop = 1'b0;
    probe_taken = 1'b0;
    // a failed plane sends nothing, but it still drops the descriptors whose copies were taken over, and a
    // replay offered to it before it failed, which it gives back as if sent
    if (replay_drop) begin
      replay_taken = 1'b1;
    end else if (take_phase && plane_failed && (choose_state == CHOOSE) && !replay_first && head_valid && !flag_now) begin
      head_pop = 1'b1;
    end else if (push_direct) begin
      load_valid = 1'b1;
      load_tid = push_tid;
      load_dest = push_dest;
      load_kind = push_kind;
      load_replace = !kind_keeps_tid(push_kind);
    end else if (choosing) begin
      case (choose_state)
        CHOOSE: begin
          if (replay_first) begin
            replay_taken = !flag_now;
          end else if (!probe_overdue && head_valid && !flag_now) begin
            head_pop = 1'b1;
          end
        end
        CHECK_WAIT: begin
          if (target_replay) begin
            replay_taken = check_go || !flag_now;
            if (check_go && flag_now) begin
              load_valid = 1'b1;
              load_tid = replay_tid;
              load_dest = replay_dest;
              load_kind = replay_kind;
              load_replace = !kind_keeps_tid(replay_kind);
            end
          end else if (!flag_now) begin
            head_pop = 1'b1;
          end else if (check_discard_q && !check_stale && !fence_match) begin
            // a head on its own failed path leaves the queue unsent, and the replay takes its entry
            head_pop = 1'b1;
          end else if (check_go) begin
            load_valid = 1'b1;
            load_tid = head.tid;
            load_dest = head.dest;
            load_kind = head.kind;
            load_replace = !kind_keeps_tid(head.kind);
            head_pop = 1'b1;
          end
        end
        PROBE_WAIT: begin
          if (probe_valid) begin
            probe_taken = 1'b1;
            if (alloc_ok_q) begin
              load_valid = 1'b1;
              load_tid = alloc_tid_q;
              load_dest = probe_dest_q;
              load_kind = KIND_PROBE;
              load_generated = 1'b1;
              load_header = {16'd0, alloc_tid_q, own_id, probe_dest_q, TYPE_MAINT_READ, 4'd0};
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign replay_drop = take_phase && plane_failed && replay_valid && (choose_state == CHOOSE) && sent_room;

  // the mailbox is held by the ordering rule and not under a check, so the engine may take it back
  assign replay_held = replay_valid && replay_skip && (choose_state == CHOOSE) && !plane_failed;

  // check and allocation results arrive between take phases and wait in registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choose_state <= CHOOSE;
      check_allowed_q <= 1'b0;
      check_discard_q <= 1'b0;
      alloc_ok_q <= 1'b0;
      alloc_tid_q <= 8'd0;
      probe_dest_q <= 8'd0;
      count_probe_sent <= 1'b0;
      target_replay <= 1'b0;
      replay_skip <= 1'b0;
      check_stale <= 1'b0;
    end else begin
      count_probe_sent <= 1'b0;
      if (!replay_valid) begin
        replay_skip <= 1'b0;
      end
      case (choose_state)
        CHOOSE: begin
          if (choosing) begin
            check_stale <= 1'b0;
            if (replay_first) begin
              if (flag_now) begin
                target_replay <= 1'b1;
                choose_state <= CHECK;
              end
            end else if (probe_valid && (probe_overdue || (queue_empty && !cut_active && !arriving && !push_valid))) begin
              choose_state <= PROBE_ALLOC;
              probe_dest_q <= probe_dest;
              replay_skip <= 1'b0;
            end else if (head_valid && flag_now) begin
              target_replay <= 1'b0;
              choose_state <= CHECK;
              replay_skip <= 1'b0;
            end else begin
              replay_skip <= 1'b0;
            end
          end
        end
        CHECK: begin
          if (check_done) begin
            check_allowed_q <= check_allowed;
            check_discard_q <= check_discard && !target_replay;
            choose_state <= CHECK_WAIT;
          end
          if (fence_match) begin
            check_stale <= 1'b1;
          end
        end
        CHECK_WAIT: begin
          if (fence_match) begin
            check_stale <= 1'b1;
          end
          if (plane_failed) begin
            choose_state <= CHOOSE;
          end else if (choosing) begin
            choose_state <= CHOOSE;
            if (target_replay && !check_go) begin
              replay_skip <= 1'b1;
            end
          end
        end
        // the mailbox drops a probe whose plane or path fails, and a probe not yet loaded is then dropped here too
        PROBE_ALLOC: begin
          if (alloc_done) begin
            alloc_ok_q <= alloc_ok;
            alloc_tid_q <= alloc_tid;
            choose_state <= probe_valid ? PROBE_WAIT : PROBE_DROPPED;
          end else if (!probe_valid) begin
            choose_state <= PROBE_ALLOC_DROPPED;
          end
        end
        PROBE_ALLOC_DROPPED: begin
          if (alloc_done) begin
            alloc_ok_q <= alloc_ok;
            alloc_tid_q <= alloc_tid;
            choose_state <= PROBE_DROPPED;
          end
        end
        PROBE_WAIT: begin
          if (!probe_valid) begin
            choose_state <= PROBE_DROPPED;
          end else if (choosing) begin
            choose_state <= CHOOSE;
            count_probe_sent <= alloc_ok_q;
          end
        end
        default: begin
          if (!alloc_ok_q || probe_release) begin
            choose_state <= CHOOSE;
          end
        end
      endcase
    end
  end

  // a path that failed after the check was read makes the check stale, so the packet is checked again
  assign fence_match = fence_valid && (fence_all || (fence_dest == check_op.dest));
  assign check_go = check_allowed_q && !check_stale && !fence_match;

  assign check_valid = (choose_state == CHECK);
  always_comb begin
    check_op = '0;
    check_op.plane = 1'(PLANE);
    check_op.clear = head_clear;
    if (target_replay) begin
      check_op.dest = replay_dest;
      check_op.epoch = replay_epoch;
    end else begin
      check_op.dest = head.dest;
      check_op.epoch = head.epoch;
      check_op.guard = 1'b1;
    end
  end
  assign alloc_valid = (choose_state == PROBE_ALLOC) || (choose_state == PROBE_ALLOC_DROPPED);

  // a dropped probe gives its TID back as a sent event, outside the take phase so that it never meets a release
  assign probe_release = (choose_state == PROBE_DROPPED) && alloc_ok_q && !take_phase && sent_room;

  slot_reader u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_tid(load_tid),
    .load_dest(load_dest),
    .load_kind(load_kind),
    .load_generated(load_generated),
    .load_header(load_header),
    .load_replace_tid(load_replace),
    .read_active(read_active),
    .read_tid(read_tid),
    .read_wanted(read_wanted),
    .read_grant(read_grant),
    .read_grant_word(read_grant_word),
    .word_valid(word_valid),
    .word_index(word_index),
    .word_data(word_data),
    .loading(loading),
    .loaded(reader_loaded),
    .loaded_tid(reader_loaded_tid),
    .cancel_valid(cancel_valid),
    .cancel_tid(cancel_tid),
    .fence_valid(fence_valid),
    .fence_all(fence_all),
    .fence_dest(fence_dest),
    .fence_release(fence_release),
    .hold(cut_active || cut_draining),
    .abort(reader_abort),
    .abort_drop(plane_failed),
    .take(reader_take),
    .source_valid(reader_valid),
    .source_data(reader_data),
    .source_first(reader_first),
    .source_last(reader_last),
    .empty(reader_empty),
    .sent(reader_sent),
    .sent_tid(reader_sent_tid),
    .sent_kind(reader_sent_kind),
    .current_tid(reader_current_tid),
    .corrupt(reader_corrupt)
  );

  assign loading_tid = read_tid;

  // the top descriptor bit and the load report are not needed here
  logic unused_reader;
  assign unused_reader = ^{ram_read_data[31], reader_loaded, reader_loaded_tid};

  // cut-through stream straight from the host receive buffer; a probe that has been chosen goes first
  // the port takes a first byte in the slot that shows the last crc byte, so a cut-through follows with no gap
  assign idle = !plane_failed && reader_empty && queue_empty && !replay_valid && !probe_overdue && !cut_active &&
                !cut_draining && tx_take && (choose_state == CHOOSE) && sent_room;
  assign cut_taken = cut_offer && idle;
  assign cut_window = {16'd0, cut_bytes};
  assign cut_byte = cut_window[cut_index * 8 +: 8];
  // once every byte of the packet is in, the receive count may already belong to the next packet
  assign cut_all_in = cut_arrived || (cut_count > cut_last);
  assign cut_byte_ready = (cut_index < cut_count) || cut_all_in || cut_killed;
  assign cut_taking = cut_active && (port_phase == 2'd3) && tx_take && cut_byte_ready;
  // a kill or abort from the host is for the packet of cut_tid only, because a late copy of the packet before
  // it can still be leaving here
  assign cut_own = (cut_tid == cut_active_tid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_active <= 1'b0;
      cut_active_tid <= 8'd0;
      cut_active_dest <= 8'd0;
      cut_active_kind <= 3'd0;
      cut_replace <= 1'b0;
      cut_index <= 4'd0;
      cut_last <= 4'd0;
      cut_killed <= 1'b0;
      cut_arrived <= 1'b0;
      cut_draining <= 1'b0;
    end else begin
      if (cut_draining && !tx_busy) begin
        cut_draining <= 1'b0;
      end
      if (cut_taken) begin
        cut_active <= 1'b1;
        cut_active_tid <= cut_tid;
        cut_active_dest <= cut_dest;
        cut_active_kind <= cut_kind;
        cut_replace <= !kind_keeps_tid(cut_kind);
        cut_index <= 4'd0;
        cut_last <= cut_length - 4'd1;
        cut_killed <= 1'b0;
        cut_arrived <= 1'b0;
      end else begin
        if (cut_active && (cut_count > cut_last)) begin
          cut_arrived <= 1'b1;
        end
        if (((cut_kill && cut_own) || plane_failed || (cancel_valid && (cancel_tid == cut_active_tid)) ||
             (fence_valid && (fence_all || (fence_dest == cut_active_dest)))) && cut_active) begin
          cut_killed <= 1'b1;
        end
        if (cut_abort && cut_own && cut_active) begin
          cut_active <= 1'b0;
          cut_draining <= 1'b1;
        end
        if (cut_taking) begin
          cut_index <= cut_index + 4'd1;
          if ((cut_index == cut_last) || (cut_killed && !cut_all_in && (cut_index >= cut_count))) begin
            cut_active <= 1'b0;
          end
        end
      end
    end
  end

  // a cut-through packet cut short by the host stops here, and the port ends it as an underrun
  assign reader_take = (port_phase == 2'd3) && tx_take && !cut_active && !cut_draining;
  assign reader_abort = plane_failed;

  always_comb begin
    if (cut_active) begin
      source_valid = cut_byte_ready;
      source_data = ((cut_index == 4'd3) && cut_replace) ? cut_active_tid : (((cut_index < cut_count) || cut_all_in) ? cut_byte : 8'd0);
      source_first = (cut_index == 4'd0);
      source_last = (cut_index == cut_last) || (cut_killed && !cut_all_in && (cut_index >= cut_count));
      source_corrupt = (cut_killed || cut_cancelled) && source_last;
    end else begin
      source_valid = reader_valid && !cut_draining;
      source_data = reader_data;
      source_first = reader_first;
      source_last = reader_last;
      source_corrupt = reader_corrupt;
    end
  end

  // a copy whose last byte has been read gives its queued flag back in the next take phase, unless a cancel
  // got there first; plain writes and host responses are then released to the tracker
  // a cancel that arrives with the last byte still cuts the copy, because the tracker counts it cancelled
  assign cut_cancelled = cancel_valid && (cancel_tid == cut_active_tid);
  assign cut_ending = cut_taking && source_last && !cut_killed && !cut_cancelled;
  assign release_now = (reader_sent && (reader_sent_kind != KIND_PROBE)) || cut_ending || replay_drop;
  assign release_now_tid = replay_drop ? replay_tid : (cut_active ? cut_active_tid : reader_sent_tid);
  assign release_now_kind = replay_drop ? replay_kind : (cut_active ? cut_active_kind : reader_sent_kind);
  assign release_cancelled = cancel_valid && (cancel_tid == release_tid);
  assign release_go = take_phase && release_valid && !release_cancelled;
  assign take_valid = release_go;
  assign pop_valid = head_pop;

  // the tracker counts a copy out from the cycle in which its last byte is read, so that a cancel made in that
  // cycle leaves it alone
  assign reader_ending = reader_take && reader_valid && reader_last && !reader_corrupt;
  assign releasing = release_valid || reader_ending || release_now;
  assign releasing_tid = release_valid ? release_tid : (reader_ending ? reader_current_tid : release_now_tid);
  assign pop_tid = head.tid;
  assign head_dest = head.dest;
  assign head_sequence = head.issue_sequence;
  assign take_tid = release_tid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_tid <= 8'd0;
      release_kind <= 3'd0;
    end else begin
      if (release_now) begin
        release_valid <= 1'b1;
        release_tid <= release_now_tid;
        release_kind <= release_now_kind;
      end else if (take_phase || release_cancelled) begin
        release_valid <= 1'b0;
      end
    end
  end

  // Sent events wait for the tracker in a short queue. From two waiting they go ahead of replay takes, and
  // from four no packet starts, so the two packets that can be under way then still find room.
  assign sent_push = (release_go && kind_posted(release_kind)) || probe_release;
  assign sent_push_tid = probe_release ? alloc_tid_q : release_tid;
  assign sent_valid = (sent_count != 3'd0);
  assign sent_tid = sent_queue[0];
  assign sent_urgent = (sent_count >= 3'd2);
  assign sent_room = (sent_count < 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_queue <= '0;
      sent_count <= 3'd0;
    end else begin
      if (sent_accept) begin
        sent_queue[4:0] <= sent_queue[5:1];
        if (sent_push) begin
          sent_queue[sent_count - 3'd1] <= sent_push_tid;
        end else begin
          sent_count <= sent_count - 3'd1;
        end
      end else if (sent_push) begin
        sent_queue[sent_count] <= sent_push_tid;
        sent_count <= sent_count + 3'd1;
      end
    end
  end

  load_only_queued : assert property (
    @(posedge clk) disable iff (!rst_n)
    ((load_valid && !load_generated) |-> queued[load_tid])
  );

  sent_release_not_lost : assert property (
    @(posedge clk) disable iff (!rst_n)
    (sent_push |-> ((sent_count != 3'd6) || sent_accept))
  );

  // copies end at least a packet apart, so one flag release waits at a time
  one_release_at_a_time : assert property (
    @(posedge clk) disable iff (!rst_n)
    (release_now |-> (!release_valid || release_go || release_cancelled))
  );

endmodule
