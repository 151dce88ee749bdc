module slot_reader
  import prospero_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // next packet: a slot, or a header made here
  input  logic        load_valid,
  output logic        load_ready,
  input  logic [7:0]  load_tid,
  input  logic [7:0]  load_dest,
  input  logic [2:0]  load_kind,
  input  logic        load_generated,
  input  logic [47:0] load_header,
  input  logic        load_replace_tid,

  // replay store
  output logic        read_active,
  output logic [7:0]  read_tid,
  output logic [3:0]  read_wanted,
  input  logic        read_grant,
  input  logic [1:0]  read_grant_word,
  input  logic        word_valid,
  input  logic [1:0]  word_index,
  input  logic [31:0] word_data,
  output logic        loading,
  output logic        loaded,
  output logic [7:0]  loaded_tid,

  // a cleared queued flag cancels its packet, and a failed path fences the packets to it
  input  logic        cancel_valid,
  input  logic [7:0]  cancel_tid,
  input  logic        fence_valid,
  input  logic        fence_all,
  input  logic [7:0]  fence_dest,
  input  logic        fence_release,

  // transmit port, bytes taken in phase 3
  input  logic        hold,
  input  logic        abort,
  input  logic        abort_drop,
  input  logic        take,
  output logic        source_valid,
  output logic [7:0]  source_data,
  output logic        source_first,
  output logic        source_last,
  output logic        empty,
  output logic        sent,
  output logic [7:0]  sent_tid,
  output logic [2:0]  sent_kind,
  output logic [7:0]  current_tid,
  output logic        corrupt
);

  logic [127:0] next_words;
  logic         next_valid;
  logic [7:0]   next_tid;
  logic [7:0]   next_dest;
  logic         next_generated;
  logic         next_fenced;
  logic         next_cancelled;
  logic         next_fence_hit;
  logic         next_dropped;
  logic [2:0]   next_kind;
  logic         next_replace;
  logic         next_ready;
  logic [3:0]   fill_wanted;
  logic [3:0]   fill_pending;
  logic [7:0]   fill_tid;
  logic         fill_current;
  logic         fill_stop;

  logic [127:0] current_words;
  logic         current_valid;
  logic         current_open;
  logic [7:0]   current_dest;
  logic         current_generated;
  logic         current_fenced;
  logic         current_cancelled;
  logic         current_fence_hit;
  logic         current_stop;
  logic [2:0]   current_kind;
  logic         current_replace;
  logic [3:0]   current_index;
  logic [3:0]   current_last;
  logic [3:0]   next_payload;
  logic         taking;
  logic [7:0]   current_byte;
  logic         transfer;
  logic         header_load;
  logic [127:0] header_words;
  logic         ending;
  logic [3:0]   words_needed;
  logic [3:0]   wanted_after;

  // word registers run on gated clocks, one gate for each word of each packet; a header is made only while
  // no word is on its way, so the registered word strobe picks the data and the late load choice drives the gate alone
  assign next_cancelled = cancel_valid && next_valid && !next_generated && (cancel_tid == next_tid);
  assign next_fence_hit = fence_valid && next_valid && !next_generated && (fence_all || (fence_dest == next_dest));
  assign next_dropped = abort_drop && !next_generated;
  assign transfer = next_ready && (!current_valid || (taking && source_last)) && !hold && !next_dropped &&
                    !next_fenced && !next_fence_hit && !next_cancelled;
  assign header_load = load_valid && !next_valid && load_generated;

  for (genvar word = 0; word < 4; word++) begin : g_next_word
    logic        word_clk;
    logic        word_load;
    logic [31:0] value;

    assign word_load = (word_valid && (word_index == 2'(word)) && !fill_current) || (header_load && (word < 2));

    clock_gate u_gate (
      .clk(clk),
      .enable(word_load),
      .scan_en(scan_en),
      .clk_gated(word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= word_valid ? word_data : header_words[word * 32 +: 32];
    end

    assign next_words[word * 32 +: 32] = value;
  end

  assign header_words = {80'd0, load_header};

  // a packet starts once its first word is in, and the words behind it land in the current packet,
  // one a slot, ahead of the byte that needs them
  for (genvar word = 0; word < 4; word++) begin : g_current_word
    logic        word_clk;
    logic        word_here;
    logic [31:0] value;

    assign word_here = word_valid && (word_index == 2'(word));

    clock_gate u_gate (
      .clk(clk),
      .enable(transfer || (word_here && fill_current)),
      .scan_en(scan_en),
      .clk_gated(word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= word_here ? word_data : next_words[word * 32 +: 32];
    end

    assign current_words[word * 32 +: 32] = value;
  end

  assign next_ready = next_valid && !fill_wanted[0] && !fill_pending[0];
  // words of a dropped packet may still be on their way, so the buffer waits for them
  assign load_ready = !next_valid && (fill_wanted == 4'd0) && (fill_pending == 4'd0);
  // a packet dropped before all its words were read asks for no more of them
  assign fill_stop = fill_current ? !current_valid : (next_valid && !transfer && (next_dropped || next_cancelled));
  assign read_active = (fill_wanted != 4'd0);
  assign read_tid = fill_tid;
  assign read_wanted = fill_wanted;
  assign loading = (fill_wanted != 4'd0) || (fill_pending != 4'd0);
  assign next_payload = (next_words[3:0] > 4'd8) ? 4'd8 : next_words[3:0];
  assign wanted_after = (word_index == 2'd0) ? (fill_wanted & words_needed) : fill_wanted;
  assign words_needed = (word_data[3:0] <= 4'd2) ? 4'b0011 : ((word_data[3:0] <= 4'd6) ? 4'b0111 : 4'b1111);

  // next buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_tid <= 8'd0;
      next_dest <= 8'd0;
      next_generated <= 1'b0;
      next_fenced <= 1'b0;
      fill_wanted <= 4'd0;
      fill_pending <= 4'd0;
      fill_tid <= 8'd0;
      fill_current <= 1'b0;
      next_kind <= 3'd0;
      next_replace <= 1'b0;
      loaded <= 1'b0;
      loaded_tid <= 8'd0;
    end else begin
      loaded <= 1'b0;
      if (load_valid && !next_valid) begin
        next_valid <= 1'b1;
        next_tid <= load_tid;
        next_dest <= load_dest;
        next_generated <= load_generated;
        next_fenced <= fence_valid && !load_generated && (fence_all || (fence_dest == load_dest));
        next_kind <= load_kind;
        next_replace <= load_replace_tid;
        fill_tid <= load_tid;
        fill_current <= 1'b0;
        fill_pending <= 4'd0;
        if (load_generated) begin
          fill_wanted <= 4'd0;
        end else begin
          fill_wanted <= 4'b1111;
        end
      end else begin
        if (read_grant) begin
          fill_wanted[read_grant_word] <= 1'b0;
          fill_pending[read_grant_word] <= 1'b1;
        end
        // words past the end of the packet are not needed
        if (word_valid && (word_index == 2'd0)) begin
          fill_wanted <= wanted_after;
        end
        if (word_valid) begin
          fill_pending[word_index] <= 1'b0;
          if ((wanted_after == 4'd0) && (fill_pending == (4'b0001 << word_index))) begin
            loaded <= 1'b1;
            loaded_tid <= fill_tid;
          end
        end
        if (fill_stop) begin
          fill_wanted <= 4'd0;
        end
        if (transfer) begin
          fill_current <= 1'b1;
        end
        if (next_fence_hit) begin
          next_fenced <= 1'b1;
        end else if (fence_release) begin
          next_fenced <= 1'b0;
        end
        if (transfer || next_dropped || next_cancelled) begin
          next_valid <= 1'b0;
        end
      end
    end
  end

  // current packet, held while fenced before its first byte
  assign current_open = current_valid && !current_fenced;
  assign taking = take && current_open;
  assign current_byte = current_words[current_index * 8 +: 8];
  assign source_valid = current_open;
  assign source_data = ((current_index == 4'd3) && current_replace) ? current_tid : current_byte;
  assign source_first = (current_index == 4'd0);
  assign source_last = (current_index == current_last) || ending;
  // a cancel that arrives with the last byte still cuts the packet
  assign corrupt = ending || current_cancelled;
  assign empty = !current_valid && !next_valid;

  // a packet under way that is cancelled or fenced ends with its next byte, one not started is dropped or held;
  // a probe, once loaded, is never aborted, because it was counted as sent when it was loaded
  assign current_cancelled = cancel_valid && current_valid && !current_generated && (cancel_tid == current_tid);
  assign current_fence_hit = fence_valid && current_valid && !current_generated && (fence_all || (fence_dest == current_dest));
  assign current_stop = (abort && !current_generated) || current_cancelled || (current_fence_hit && ((current_index != 4'd0) || taking));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_tid <= 8'd0;
      current_dest <= 8'd0;
      current_generated <= 1'b0;
      current_fenced <= 1'b0;
      current_kind <= 3'd0;
      current_replace <= 1'b0;
      current_index <= 4'd0;
      current_last <= 4'd0;
      sent <= 1'b0;
      sent_tid <= 8'd0;
      sent_kind <= 3'd0;
      ending <= 1'b0;
    end else begin
      sent <= 1'b0;
      if (taking) begin
        current_index <= current_index + 4'd1;
        if (source_last) begin
          current_valid <= 1'b0;
          ending <= 1'b0;
          sent <= !corrupt;
          sent_tid <= current_tid;
          sent_kind <= current_kind;
        end
      end

      if (current_stop && current_valid && !(taking && source_last)) begin
        if ((current_index == 4'd0) && !taking) begin
          current_valid <= 1'b0;
          current_fenced <= 1'b0;
        end else begin
          ending <= 1'b1;
        end
      end else if (current_fence_hit && (current_index == 4'd0) && !taking) begin
        current_fenced <= 1'b1;
      end else if (fence_release) begin
        current_fenced <= 1'b0;
      end
      if (transfer) begin
        current_valid <= 1'b1;
        current_tid <= next_tid;
        current_dest <= next_dest;
        current_generated <= next_generated;
        current_fenced <= 1'b0;
        current_kind <= next_kind;
        current_replace <= next_replace;
        current_index <= 4'd0;
        current_last <= next_payload + 4'd5;
      end
    end
  end

  // the word registers take a made header only while no word is on its way
  header_only_without_words : assert property (
    @(posedge clk) disable iff (!rst_n)
    (header_load |-> !word_valid)
  );

  // a packet is started only with its first word in
  transfer_with_first_word : assert property (
    @(posedge clk) disable iff (!rst_n)
    (transfer |-> (next_generated || (!fill_wanted[0] && !fill_pending[0])))
  );

endmodule
