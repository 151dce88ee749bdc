module host_ingress
  import prospero_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  phase,

  // host receive port
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic [3:0]  byte_index,
  input  logic        packet_last,
  input  logic        packet_good,
  input  logic        packet_abort,

  // route, health and allocation, all started in the same phase 1
  output logic        lookup_valid,
  output logic [7:0]  lookup_dest,
  input  logic        health_done,
  input  logic [1:0]  health_planes,
  input  logic [1:0]  health_cut,
  input  logic        health_counted,
  input  logic        health_epoch,
  output logic        alloc_valid,
  input  logic        alloc_done,
  input  logic        alloc_ok,
  input  logic [7:0]  alloc_tid,
  input  logic [10:0] alloc_sequence,
  output logic [7:0]  entry_source,
  output logic [2:0]  entry_kind,

  // cut-through, offered in one phase 3
  output logic [1:0]   cut_offer,
  input  logic [1:0]   cut_taken,
  output logic [7:0]   cut_tid,
  output logic [2:0]   cut_kind,
  output logic [7:0]   cut_dest,
  output logic [111:0] cut_bytes,
  output logic [3:0]   cut_count,
  output logic [3:0]   cut_length,
  output logic         cut_kill,
  output logic         cut_abort,
  output logic [1:0]   arriving,

  // a path that fails while the packet arrives takes back its cut-through
  input  logic        fence_valid,
  input  logic        fence_all,
  input  logic        fence_plane,
  input  logic [7:0]  fence_dest,

  // queue pushes at the end of a good packet
  output logic [1:0]  push_valid,
  output logic [7:0]  push_tid,
  output logic [2:0]  push_kind,
  output logic [7:0]  push_dest,
  output logic        push_epoch,
  output logic [10:0] push_sequence,
  output logic        open_valid,
  output logic [7:0]  open_tid,
  output logic [1:0]  push_cut,
  input  logic [1:0]  push_done,

  // slot writes in phase 0
  output logic [3:0]   write_bank,
  output logic [7:0]   write_tid,
  output logic [127:0] write_data,
  output logic [127:0] write_mask,

  // end of packet for the tracker
  output logic        finish_valid,
  output logic [7:0]  finish_tid,
  output logic        finish_good,
  input  logic        finish_accept,

  // refusal, answered by the host transmitter
  output logic        refuse_valid,
  output logic [7:0]  refuse_source,
  output logic [7:0]  refuse_dest,
  output logic [7:0]  refuse_tid,
  output logic [15:0] refuse_status,

  // count taken back when no entry was made
  output logic        undo_valid,
  output health_op_t  undo_op,
  input  logic        undo_done,

  // a counted packet that was dropped marks its destination in the next phase 1, ahead of the next lookup
  output logic        drop_mark,

  output logic        count_refused
);

  logic [111:0] bytes;
  logic [3:0]   received;
  logic [3:0]   length;
  logic [2:0]   kind;
  logic [7:0]   dest;
  logic [7:0]   alloc_dest;
  logic         lookup_wait;
  logic         alloc_wait;
  logic         refused;
  logic [15:0]  refused_status;
  logic         entered;
  logic [7:0]   tid;
  logic [10:0]  issue_sequence;
  logic [1:0]   planes;
  logic         epoch;
  logic [1:0]   cut_planes;
  logic [1:0]   cut_allowed;
  logic [2:0]   words_written;
  logic         all_written;
  logic         complete;
  logic         dead;
  logic         word_ready;
  logic         heading;
  logic [2:0]   byte_kind;
  logic         end_valid;
  logic [7:0]   end_tid;
  logic         end_good;
  logic         held_valid;
  logic         held_good;

  always_comb begin
    case (byte_data[7:4])
      TYPE_READ, TYPE_WRITE_RESPONSE, TYPE_MAINT_READ: byte_kind = KIND_REQUEST;
      TYPE_RESPONSE, TYPE_MAINT_RESPONSE: byte_kind = KIND_HOST_RESPONSE;
      TYPE_WRITE: byte_kind = KIND_WRITE;
      default: byte_kind = KIND_OTHER;
    endcase
  end

  // packet bytes on gated clocks, one gate per byte
  for (genvar position = 0; position < 14; position++) begin : g_byte
    logic       byte_clk;
    logic [7:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(byte_valid && (byte_index == 4'(position))),
      .scan_en(scan_en),
      .clk_gated(byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      value <= byte_data;
    end

    assign bytes[position * 8 +: 8] = value;
  end

  // request pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= 4'd0;
      length <= 4'd0;
      kind <= KIND_WRITE;
      dest <= 8'd0;
      alloc_dest <= 8'd0;
      lookup_wait <= 1'b0;
      alloc_wait <= 1'b0;
      refused <= 1'b0;
      refused_status <= 16'd0;
      entered <= 1'b0;
      tid <= 8'd0;
      issue_sequence <= 11'd0;
      planes <= 2'b00;
      epoch <= 1'b0;
      cut_planes <= 2'b00;
      cut_allowed <= 2'b00;
      complete <= 1'b0;
      dead <= 1'b0;
      push_valid <= 2'b00;
      finish_valid <= 1'b0;
      finish_tid <= 8'd0;
      finish_good <= 1'b0;
      held_valid <= 1'b0;
      held_good <= 1'b0;
      refuse_valid <= 1'b0;
      refuse_source <= 8'd0;
      refuse_dest <= 8'd0;
      refuse_tid <= 8'd0;
      refuse_status <= 16'd0;
      undo_valid <= 1'b0;
      undo_op <= '0;
      drop_mark <= 1'b0;
      count_refused <= 1'b0;
      cut_kill <= 1'b0;
      cut_abort <= 1'b0;
    end else begin
      count_refused <= 1'b0;
      cut_kill <= 1'b0;
      cut_abort <= 1'b0;
      refuse_valid <= 1'b0;
      push_valid <= push_valid & ~push_done;
      if (undo_done) begin
        undo_valid <= 1'b0;
      end
      if (phase == 2'd1) begin
        drop_mark <= 1'b0;
      end

      if (byte_valid && (byte_index < 4'd14)) begin
        received <= byte_index + 4'd1;
      end

      // a new packet, possibly cutting the last one short
      if (byte_valid && (byte_index == 4'd0)) begin
        length <= byte_data[3:0] + 4'd6;
        kind <= byte_kind;
        lookup_wait <= 1'b0;
        refused <= 1'b0;
        entered <= 1'b0;
        cut_planes <= 2'b00;
        complete <= 1'b0;
        dead <= 1'b0;
        if (entered && !complete) begin
          cut_abort <= 1'b1;
          drop_mark <= 1'b1;
        end
        if (alloc_wait) begin
          dead <= 1'b1;
        end
      end

      // destination known: route, health and window read in the next phase 1
      if (byte_valid && (byte_index == 4'd1)) begin
        dest <= byte_data;
        lookup_wait <= 1'b1;
      end
      if (lookup_valid && (phase == 2'd1)) begin
        lookup_wait <= 1'b0;
        alloc_wait <= 1'b1;
        alloc_dest <= dest;
      end

      if (health_done && alloc_wait) begin
        planes <= health_planes;
        cut_allowed <= health_cut;
        epoch <= health_epoch;
      end else if (fence_valid && (fence_all || (fence_dest == dest))) begin
        cut_allowed[fence_plane] <= 1'b0;
      end

      // transaction id known in phase 2
      if (alloc_done && alloc_wait) begin
        alloc_wait <= 1'b0;
        tid <= alloc_tid;
        if (dead) begin
          dead <= 1'b0;
          drop_mark <= health_counted;
          if (!alloc_ok && health_counted) begin
            undo_valid <= 1'b1;
            undo_op <= '0;
            undo_op.dest <= alloc_dest;
            undo_op.decrement <= 1'b1;
            undo_op.epoch <= epoch;
          end
        end else begin
          issue_sequence <= alloc_sequence;
          if (planes == 2'b00) begin
            refused <= 1'b1;
            refused_status <= STATUS_NO_ROUTE;
          end else if (!alloc_ok) begin
            refused <= 1'b1;
            refused_status <= STATUS_REFUSED;
            drop_mark <= health_counted;
            if (health_counted) begin
              undo_valid <= 1'b1;
              undo_op <= '0;
              undo_op.dest <= alloc_dest;
              undo_op.decrement <= 1'b1;
              undo_op.epoch <= epoch;
            end
          end else begin
            entered <= 1'b1;
          end
        end
      end
      if (!(byte_valid && (byte_index == 4'd0))) begin
        cut_planes <= cut_planes | cut_taken;
      end

      // end of packet, where an illegal length after a complete packet ends nothing
      if ((packet_last || (packet_abort && !(byte_valid && (byte_index == 4'd0)))) && !complete) begin
        complete <= 1'b1;
        // only requests are answered, a refused posted packet is just counted
        if (packet_last && packet_good && refused) begin
          refuse_valid <= (kind == KIND_REQUEST);
          refuse_source <= bytes[23:16];
          refuse_dest <= dest;
          refuse_tid <= bytes[31:24];
          refuse_status <= refused_status;
          count_refused <= 1'b1;
        end
        if (entered) begin
          if (packet_last && packet_good) begin
            push_valid <= planes & ~(cut_planes | cut_taken);
          end else begin
            cut_kill <= 1'b1;
            drop_mark <= 1'b1;
          end
          if (packet_abort) begin
            cut_abort <= 1'b1;
          end
        end
        if (alloc_wait || lookup_wait) begin
          dead <= 1'b1;
        end
      end

      // packet ends for the tracker, where a second end waits behind the first
      if (finish_valid && !finish_accept) begin
        if (end_valid) begin
          held_valid <= 1'b1;
          held_good <= end_good;
        end
      end else if (held_valid) begin
        finish_valid <= 1'b1;
        finish_tid <= tid;
        finish_good <= held_good;
        held_valid <= 1'b0;
      end else begin
        finish_valid <= end_valid;
        if (end_valid) begin
          finish_tid <= end_tid;
          finish_good <= end_good;
        end
      end
    end
  end

  // every allocated packet ends once: cut short by the next byte 0, dropped while its id was found, or complete
  always_comb begin
    end_valid = 1'b0;
    end_tid = tid;
    end_good = 1'b0;
    if (byte_valid && (byte_index == 4'd0) && entered && !complete) begin
      end_valid = 1'b1;
    end
    if (alloc_done && alloc_wait && dead && alloc_ok) begin
      end_valid = 1'b1;
      end_tid = alloc_tid;
    end
    if ((packet_last || (packet_abort && !(byte_valid && (byte_index == 4'd0)))) && !complete && entered) begin
      end_valid = 1'b1;
      end_good = packet_last && packet_good;
    end
  end

  // The next lookup waits while a packet cut short has its transaction id found, while a second end waits, and
  // while a count taken back waits. No packet is then allocated, so no further end or count can follow, and the
  // second end keeps its transaction id in tid.
  assign lookup_valid = lookup_wait && !alloc_wait && !drop_mark && !held_valid && !undo_valid;
  assign lookup_dest = drop_mark ? alloc_dest : dest;
  assign alloc_valid = lookup_valid && (phase == 2'd1);
  assign entry_source = bytes[23:16];
  assign entry_kind = kind;

  // a plane may take the packet straight from this buffer until its last byte is in, so a plane that falls
  // idle while the packet arrives starts at once; a later start would read bytes of the next packet
  assign cut_offer = (entered && !complete) ? (cut_allowed & ~cut_planes) : 2'b00;
  // a packet counts as queued from its first byte, so a plane that may get it takes no probe meanwhile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      heading <= 1'b0;
    end else if (byte_valid && (byte_index == 4'd0)) begin
      heading <= 1'b1;
    end else if ((alloc_done && alloc_wait) || packet_last || packet_abort) begin
      heading <= 1'b0;
    end
  end

  assign arriving = heading ? 2'b11 : ((entered && !complete) ? (planes & ~cut_planes) : 2'b00);
  assign cut_tid = tid;
  assign cut_kind = kind;
  assign cut_dest = dest;
  assign cut_bytes = bytes;
  assign cut_count = received;
  assign cut_length = length;

  assign push_tid = tid;
  assign push_kind = kind;
  assign push_dest = dest;
  assign push_epoch = epoch;
  assign push_sequence = issue_sequence;
  // a packet whose end waits in the second place is still open, so the replay takes none of it
  assign open_valid = (entered && !complete) || held_valid;
  assign open_tid = tid;
  assign push_cut = cut_allowed;

  // slot words in phase 0, each once its four bytes are in
  assign all_written = ({words_written, 2'b00} >= {1'b0, length});
  assign word_ready = entered && !all_written &&
                      (({1'b0, received} >= ({words_written, 2'b00} + 5'd4)) || (received >= length));
  assign write_bank = (word_ready && (phase == 2'd0)) ? (4'b0001 << words_written[1:0]) : 4'b0000;
  assign write_tid = tid;
  assign write_data = {16'd0, bytes};

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      write_mask[lane * 8 +: 8] = (4'(lane) < received) ? 8'hFF : 8'h00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_written <= 3'd0;
    end else if (byte_valid && (byte_index == 4'd0)) begin
      words_written <= 3'd0;
    end else if (write_bank != 4'b0000) begin
      words_written <= words_written + 3'd1;
    end
  end

  no_end_written_over : assert property (
    @(posedge clk) disable iff (!rst_n)
    (end_valid |-> !held_valid)
  );

  no_count_written_over : assert property (
    @(posedge clk) disable iff (!rst_n)
    ((alloc_done && alloc_wait) |-> !undo_valid)
  );

  offer_only_while_the_packet_arrives : assert property (
    @(posedge clk) disable iff (!rst_n)
    ((cut_offer != 2'b00) |-> (entered && !complete))
  );

endmodule
