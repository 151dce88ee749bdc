module host_merge
  import prospero_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  phase,
  input  logic [1:0]  port_phase,

  // refusals from the host receive path
  input  logic        refuse_valid,
  input  logic [7:0]  refuse_source,
  input  logic [7:0]  refuse_dest,
  input  logic [7:0]  refuse_tid,
  input  logic [15:0] refuse_status,

  // remote requests in arrival order, from plane A in phase 1 and plane B in phase 2
  input  logic [1:0]       remote_reserve,
  input  logic [1:0]       remote_release,
  input  logic [1:0]       remote_push,
  input  logic [1:0][7:0]  remote_tid,
  output logic             remote_room,

  // slots ready for the host
  input  logic [255:0] ready_map,
  output logic        ready_clear_valid,
  output logic [7:0]  ready_clear_tid,
  output logic        delivered_valid,
  output logic [7:0]  delivered_tid,
  input  logic        delivered_accept,

  // replay store reader
  output logic        read_active,
  output logic [7:0]  read_tid,
  output logic [3:0]  read_wanted,
  input  logic        read_grant,
  input  logic [1:0]  read_grant_word,
  input  logic        word_valid,
  input  logic [1:0]  word_index,
  input  logic [31:0] word_data,

  // host transmit port
  input  logic        tx_take,
  output logic        source_valid,
  output logic [7:0]  source_data,
  output logic        source_first,
  output logic        source_last
);

  logic [3:0][47:0]  refusal;
  logic [3:0][47:0]  refusal_next;
  logic [2:0]        refusal_count;
  logic [2:0]        refusal_count_next;
  logic [47:0]       refusal_header;
  logic [7:0]        pointer;
  logic              pick_found;
  logic [7:0]        pick_tid;
  logic              load_ready;
  logic              load_valid;
  logic              load_refusal;
  logic              load_slot;
  logic              loaded;
  logic [7:0]        loaded_tid;
  logic              reader_empty;
  logic              reader_sent;
  logic [7:0]        reader_sent_tid;
  logic [2:0]        reader_sent_kind;
  logic [3:0][7:0]   delivered_queue;
  logic [2:0]        delivered_count;
  logic              reader_loading;
  logic [7:0]        reader_current_tid;
  logic              reader_corrupt;
  logic [15:0][7:0]  arrival;
  logic [3:0]        arrival_read;
  logic [3:0]        arrival_write;
  logic [4:0]        arrival_stored;
  logic [4:0]        arrival_taken;
  logic              arrival_push;
  logic [7:0]        arrival_push_tid;
  logic              load_remote;
  logic              remote_turn;
  logic [7:0]        load_tid;

  // refusals wait here and go ahead of slot traffic, so the queue cannot fill
  assign refusal_header = {refuse_status[7:0], refuse_status[15:8], refuse_tid, refuse_dest, refuse_source, TYPE_RESPONSE, 4'd0};

  always_comb begin
    refusal_next = refusal;
    refusal_count_next = refusal_count;
    if (load_refusal) begin
      refusal_next[2:0] = refusal[3:1];
      if (refuse_valid) begin
        refusal_next[refusal_count - 3'd1] = refusal_header;
      end else begin
        refusal_count_next = refusal_count - 3'd1;
      end
    end else if (refuse_valid && (refusal_count != 3'd4)) begin
      refusal_next[refusal_count[1:0]] = refusal_header;
      refusal_count_next = refusal_count + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refusal_count <= 3'd0;
    end else begin
      refusal_count <= refusal_count_next;
    end
  end

  // Refusal entries on gated clocks. A load moves the first three down, and a header goes to the place
  // that the count names, which for the last place is a count of 3, or of 4 while a load frees a place.
  // Each gate is open in reset too.
  for (genvar entry = 0; entry < 4; entry++) begin : g_refusal
    logic entry_load;

    if (entry < 3) begin : g_moving
      assign entry_load = load_refusal || (refuse_valid && (refusal_count[1:0] == 2'(entry)));
    end else begin : g_last
      assign entry_load = refuse_valid && ((refusal_count[1:0] == 2'd3) || refusal_count[2]);
    end

    for (genvar part = 0; part < 6; part++) begin : g_byte
      logic byte_clk;

      clock_gate u_gate (
        .clk(clk),
        .enable(entry_load || !rst_n),
        .scan_en(scan_en),
        .clk_gated(byte_clk)
      );

      always_ff @(posedge byte_clk or negedge rst_n) begin
        if (!rst_n) begin
          refusal[entry][part * 8 +: 8] <= 8'd0;
        end else begin
          refusal[entry][part * 8 +: 8] <= refusal_next[entry][part * 8 +: 8];
        end
      end
    end
  end

  // ready map search: groups in phase 2, pick in phase 3, clear in phase 0
  pointer_search u_ready_search (
    .clk(clk),
    .rst_n(rst_n),
    .bits(ready_map),
    .pointer(pointer),
    .capture(phase == 2'd2),
    .found(pick_found),
    .index(pick_tid)
  );

  logic       pick_valid_q;
  logic [7:0] pick_tid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_tid_q <= 8'd0;
      pointer <= 8'd0;
    end else begin
      if (phase == 2'd3) begin
        pick_valid_q <= pick_found;
        pick_tid_q <= pick_tid;
      end
      if (load_slot) begin
        pointer <= pick_tid_q + 8'd1;
      end
    end
  end

  // remote requests wait in a queue of sixteen in arrival order; a place is taken before the
  // transaction id, so a request that finds the queue full is dropped at once
  assign arrival_push = remote_push[0] || remote_push[1];
  assign arrival_push_tid = remote_push[1] ? remote_tid[1] : remote_tid[0];
  assign remote_room = (arrival_taken != 5'd16);

  // each arrival entry on its own gated clock, open when a push names it, and in reset
  for (genvar entry = 0; entry < 16; entry++) begin : g_arrival
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable((arrival_push && (arrival_write == 4'(entry))) || !rst_n),
      .scan_en(scan_en),
      .clk_gated(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        arrival[entry] <= 8'd0;
      end else begin
        arrival[entry] <= arrival_push_tid;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_read <= 4'd0;
      arrival_write <= 4'd0;
      arrival_stored <= 5'd0;
      arrival_taken <= 5'd0;
    end else begin
      if (arrival_push) begin
        arrival_write <= arrival_write + 4'd1;
      end
      if (load_remote) begin
        arrival_read <= arrival_read + 4'd1;
      end
      arrival_stored <= arrival_stored + {4'd0, arrival_push} - {4'd0, load_remote};
      arrival_taken <= arrival_taken + {4'd0, remote_reserve != 2'b00} - {4'd0, remote_release != 2'b00} - {4'd0, load_remote};
    end
  end

  // at a packet boundary: a refusal first, else the ready map and the arrival queue in turn
  assign load_refusal = (phase == 2'd0) && load_ready && (refusal_count != 3'd0);
  assign load_remote = (phase == 2'd0) && load_ready && (refusal_count == 3'd0) && (delivered_count < 3'd3) &&
                       (arrival_stored != 5'd0) && (remote_turn || !pick_valid_q);
  assign load_slot = (phase == 2'd0) && load_ready && (refusal_count == 3'd0) && (delivered_count < 3'd3) &&
                     pick_valid_q && !load_remote;
  assign load_valid = load_refusal || load_slot || load_remote;
  assign load_tid = load_remote ? arrival[arrival_read] : pick_tid_q;
  assign ready_clear_valid = load_slot;
  assign ready_clear_tid = pick_tid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remote_turn <= 1'b0;
    end else if (load_remote) begin
      remote_turn <= 1'b0;
    end else if (load_slot) begin
      remote_turn <= 1'b1;
    end
  end

  slot_reader u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_tid(load_tid),
    .load_dest(8'd0),
    .load_kind(KIND_REMOTE),
    .load_generated(load_refusal),
    .load_header(refusal[0]),
    .load_replace_tid(1'b0),
    .read_active(read_active),
    .read_tid(read_tid),
    .read_wanted(read_wanted),
    .read_grant(read_grant),
    .read_grant_word(read_grant_word),
    .word_valid(word_valid),
    .word_index(word_index),
    .word_data(word_data),
    .loading(reader_loading),
    .loaded(loaded),
    .loaded_tid(loaded_tid),
    .cancel_valid(1'b0),
    .cancel_tid(8'd0),
    .fence_valid(1'b0),
    .fence_all(1'b0),
    .fence_dest(8'd0),
    .fence_release(1'b0),
    .hold(1'b0),
    .abort(1'b0),
    .abort_drop(1'b0),
    .take((port_phase == 2'd3) && tx_take),
    .source_valid(source_valid),
    .source_data(source_data),
    .source_first(source_first),
    .source_last(source_last),
    .empty(reader_empty),
    .sent(reader_sent),
    .sent_tid(reader_sent_tid),
    .sent_kind(reader_sent_kind),
    .current_tid(reader_current_tid),
    .corrupt(reader_corrupt)
  );

  // a slot is handed back once its words are held here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivered_queue <= '0;
      delivered_count <= 3'd0;
    end else begin
      if (delivered_accept) begin
        delivered_queue[2:0] <= delivered_queue[3:1];
        if (loaded) begin
          delivered_queue[delivered_count - 3'd1] <= loaded_tid;
        end else begin
          delivered_count <= delivered_count - 3'd1;
        end
      end else if (loaded) begin
        delivered_queue[delivered_count[1:0]] <= loaded_tid;
        delivered_count <= delivered_count + 3'd1;
      end
    end
  end

  assign delivered_valid = (delivered_count != 3'd0);

  // the reader's send and load status is not needed here
  logic unused_reader;
  assign unused_reader = ^{reader_empty, reader_sent, reader_sent_tid, reader_sent_kind, reader_loading, reader_current_tid, reader_corrupt};
  assign delivered_tid = delivered_queue[0];

  arrival_queue_bounded : assert property (
    @(posedge clk) disable iff (!rst_n)
    ((arrival_stored <= arrival_taken) && (arrival_taken <= 5'd16) && !(remote_push[0] && remote_push[1]) &&
     !(remote_reserve[0] && remote_reserve[1]))
  );

  refusals_never_lost : assert property (
    @(posedge clk) disable iff (!rst_n)
    (refuse_valid |-> ((refusal_count != 3'd4) || load_refusal))
  );

endmodule
