`timescale 1ns / 1ps

module core_smoke_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       sync = 1'b0;
  logic [7:0] h_rxd = 8'd0;
  logic       h_rxf = 1'b0;
  logic [7:0] a_rxd = 8'd0;
  logic       a_rxf = 1'b0;
  logic [7:0] b_rxd = 8'd0;
  logic       b_rxf = 1'b0;
  logic [7:0] h_txd;
  logic       h_txf;
  logic [7:0] a_txd;
  logic       a_txf;
  logic [7:0] b_txd;
  logic       b_txf;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       spi_miso;
  int         errors = 0;
  longint     cycle = 0;

  rpm_core dut (
    .h_rxd(h_rxd),
    .h_rxf(h_rxf),
    .h_txd(h_txd),
    .h_txf(h_txf),
    .a_rxd(a_rxd),
    .a_rxf(a_rxf),
    .a_txd(a_txd),
    .a_txf(a_txf),
    .b_rxd(b_rxd),
    .b_rxf(b_rxf),
    .b_txd(b_txd),
    .b_txf(b_txf),
    .clk(clk),
    .sync(sync),
    .rst_n(rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_clk(1'b0)
  );

  always #3.75 clk = !clk;

  // board slot: phase 0 edges where the cycle count is a multiple of four
  // the strobe can start late, which locks the slot timer after the clear sweep
  int sync_start = 0;

  initial begin
    void'($value$plusargs("sync_start=%d", sync_start));
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    sync <= #1 ((cycle % 4) == 0) && (cycle >= sync_start);
  end

  function automatic logic [15:0] crc16(input logic [7:0] data[], input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int index = 0; index < count; index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (crc[15] ^ data[index][bit_index]) begin
          crc = {crc[14:0], 1'b0} ^ 16'h1021;
        end else begin
          crc = {crc[14:0], 1'b0};
        end
      end
    end
    return crc;
  endfunction

  task automatic wait_slot_edge();
    do begin
      @(posedge clk);
    end while ((cycle % 4) != 1);
  endtask

  // packet senders, one byte per slot, crc appended
  typedef logic [7:0] packet_t[];

  task automatic send(input int port, input packet_t body, output longint start);
    logic [7:0] wire_bytes[];
    logic [15:0] crc;
    crc = crc16(body, body.size());
    wire_bytes = new[body.size() + 2];
    for (int index = 0; index < body.size(); index++) begin
      wire_bytes[index] = body[index];
    end
    wire_bytes[body.size()] = crc[15:8];
    wire_bytes[body.size() + 1] = crc[7:0];
    wait_slot_edge();
    start = cycle - 1;
    for (int index = 0; index < wire_bytes.size(); index++) begin
      case (port)
        0: begin h_rxd <= #1 wire_bytes[index]; h_rxf <= #1 (index == 0); end
        1: begin a_rxd <= #1 wire_bytes[index]; a_rxf <= #1 (index == 0); end
        default: begin b_rxd <= #1 wire_bytes[index]; b_rxf <= #1 (index == 0); end
      endcase
      repeat (4) @(posedge clk);
    end
    case (port)
      0: begin h_rxd <= #1 8'd0; h_rxf <= #1 1'b0; end
      1: begin a_rxd <= #1 8'd0; a_rxf <= #1 1'b0; end
      default: begin b_rxd <= #1 8'd0; b_rxf <= #1 1'b0; end
    endcase
  endtask

  // packet monitors: sample in the middle of each slot
  logic [7:0] seen_host[$];
  logic [7:0] seen_a[$];
  logic [7:0] seen_b[$];
  logic [7:0] current[3][$];

  task automatic close_packet(input int port);
    logic [7:0] bytes[];
    logic [15:0] crc;
    int length;
    if (current[port].size() == 0) begin
      return;
    end
    length = current[port].size();
    bytes = new[length];
    foreach (current[port][index]) begin
      bytes[index] = current[port][index];
    end
    if (length >= 8) begin
      length = (bytes[0][3:0] + 8);
    end
    if (length <= bytes.size()) begin
      crc = crc16(bytes, length - 2);
      if (crc != {bytes[length - 2], bytes[length - 1]}) begin
        if (crc_bad_expected != 0) begin
          crc_bad_seen++;
          $display("port %0d: inverted crc as expected", port);
        end else begin
          $error("port %0d: bad crc on packet of %0d bytes", port, length);
          errors++;
        end
      end
      for (int index = 0; index < length - 2; index++) begin
        case (port)
          0: seen_host.push_back(bytes[index]);
          1: seen_a.push_back(bytes[index]);
          default: seen_b.push_back(bytes[index]);
        endcase
      end
    end
    current[port].delete();
  endtask

  always @(posedge clk) begin
    if ((cycle % 4) == 2) begin
      if (h_txf) begin
        close_packet(0);
      end
      if (a_txf) begin
        close_packet(1);
      end
      if (b_txf) begin
        close_packet(2);
      end
      if (h_txf || current[0].size() != 0) current[0].push_back(h_txd);
      if (a_txf || current[1].size() != 0) current[1].push_back(a_txd);
      if (b_txf || current[2].size() != 0) current[2].push_back(b_txd);
      for (int port = 0; port < 3; port++) begin
        if (current[port].size() >= 8 && current[port].size() == current[port][0][3:0] + 8) begin
          close_packet(port);
        end
      end
    end
  end

  // register access over SPI, mode 0, 10 MHz
  task automatic spi_frame(input logic write, input logic [14:0] address, input logic [15:0] data, output logic [15:0] read);
    logic [39:0] frame;
    frame = {write, address, 8'h00, data};
    read = 16'd0;
    spi_cs_n = 1'b0;
    #50;
    for (int index = 39; index >= 0; index--) begin
      spi_mosi = frame[index];
      #50;
      spi_sclk = 1'b1;
      if (index < 16) begin
        read[index] = spi_miso;
      end
      #50;
      spi_sclk = 1'b0;
    end
    #50;
    spi_cs_n = 1'b1;
    #400;
  endtask

  function automatic int seen_count(input int port);
    case (port)
      0: return seen_host.size();
      1: return seen_a.size();
      default: return seen_b.size();
    endcase
  endfunction

  function automatic logic [7:0] seen_pop(input int port);
    case (port)
      0: return seen_host.pop_front();
      1: return seen_a.pop_front();
      default: return seen_b.pop_front();
    endcase
  endfunction

  task automatic expect_packet(input int port, input packet_t body, input string what, input bit any_tid, output logic [7:0] tid);
    int waited;
    logic [7:0] value;
    waited = 0;
    while (seen_count(port) < body.size() && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    tid = 8'd0;
    if (seen_count(port) < body.size()) begin
      $error("%s: nothing came out on port %0d", what, port);
      errors++;
      return;
    end
    for (int index = 0; index < body.size(); index++) begin
      value = seen_pop(port);
      if (index == 3) begin
        tid = value;
      end
      if ((value !== body[index]) && !(any_tid && (index == 3))) begin
        $error("%s: byte %0d is %02h, expected %02h", what, index, value, body[index]);
        errors++;
      end
    end
    $display("%s: seen on port %0d", what, port);
  endtask

  int          crc_bad_expected = 0;
  int          crc_bad_seen = 0;

  task automatic expect_packet_long(input int port, input packet_t body, input string what);
    logic [7:0] tid;
    int waited;
    waited = 0;
    while (seen_count(port) < body.size() && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    expect_packet(port, body, what, 1'b0, tid);
  endtask

  task automatic expect_packet_any(input int port, input packet_t body, input string what, output logic [7:0] tid);
    int waited;
    waited = 0;
    while (seen_count(port) < body.size() && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    expect_packet(port, body, what, 1'b1, tid);
  endtask

  // the same as send, with the last crc byte flipped
  task automatic send_bad(input int port, input packet_t body, output longint start);
    logic [7:0] wire_bytes[];
    logic [15:0] crc;
    crc = crc16(body, body.size()) ^ 16'h0001;
    wire_bytes = new[body.size() + 2];
    for (int index = 0; index < body.size(); index++) begin
      wire_bytes[index] = body[index];
    end
    wire_bytes[body.size()] = crc[15:8];
    wire_bytes[body.size() + 1] = crc[7:0];
    wait_slot_edge();
    start = cycle - 1;
    for (int index = 0; index < wire_bytes.size(); index++) begin
      h_rxd <= #1 wire_bytes[index];
      h_rxf <= #1 (index == 0);
      repeat (4) @(posedge clk);
    end
    h_rxd <= #1 8'd0;
    h_rxf <= #1 1'b0;
  endtask

  logic [15:0] read_value;
  logic [7:0]  tid_a;
  logic [7:0]  tid_b;
  logic [7:0]  tid_unused;
  longint      sent_at;
  longint      first_out;

  // the reset can end at any phase of the board's slot
  int reset_cycles = 5;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    repeat (reset_cycles) @(posedge clk);
    rst_n = 1'b1;

    // sweep done after 256 cycles, registers reachable from then on
    repeat (400) @(posedge clk);
    spi_frame(1'b0, 15'h0000, 16'h0000, read_value);
    spi_frame(1'b0, 15'h0000, 16'h0000, read_value);
    if (read_value != 16'h5250) begin
      $error("ID reads %04h", read_value);
      errors++;
    end

    // routes: 0x10 on A, 0x20 on B, 0x30 on both, 0x40 none, then a swap
    spi_frame(1'b1, 15'h1010, 16'h0001, read_value);
    spi_frame(1'b1, 15'h1020, 16'h0002, read_value);
    spi_frame(1'b1, 15'h1030, 16'h0003, read_value);
    spi_frame(1'b1, 15'h0002, 16'h0001, read_value);
    spi_frame(1'b0, 15'h1110, 16'h0000, read_value);
    spi_frame(1'b0, 15'h1110, 16'h0000, read_value);
    if (read_value != 16'h0001) begin
      $error("active route of 0x10 reads %04h", read_value);
      errors++;
    end

    // quiet period
    wait (dut.quiet_done && dut.locked);
    repeat (20) @(posedge clk);

    // read to 0x10 goes to A with a new transaction id, the answer comes back with the host's
    send(0, '{8'h10, 8'h10, 8'h01, 8'h55, 8'h00, 8'h04}, sent_at);
    expect_packet(1, '{8'h10, 8'h10, 8'h01, 8'h00, 8'h00, 8'h04}, "read on A", 1'b1, tid_a);
    send(1, '{8'hD8, 8'h01, 8'h10, tid_a, 8'h00, 8'h00, 8'hAB, 8'hCD, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06}, sent_at);
    expect_packet(0, '{8'hD8, 8'h01, 8'h10, 8'h55, 8'h00, 8'h00, 8'hAB, 8'hCD, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06}, "full-length response to host", 1'b0, tid_unused);

    // write with response to 0x20 on B
    send(0, '{8'h32, 8'h20, 8'h01, 8'h66, 8'h01, 8'h00, 8'h11, 8'h22}, sent_at);
    expect_packet(2, '{8'h32, 8'h20, 8'h01, 8'h00, 8'h01, 8'h00, 8'h11, 8'h22}, "write on B", 1'b1, tid_b);
    send(2, '{8'hD0, 8'h01, 8'h20, tid_b, 8'h00, 8'h00}, sent_at);
    expect_packet(0, '{8'hD0, 8'h01, 8'h20, 8'h66, 8'h00, 8'h00}, "write response to host", 1'b0, tid_unused);

    // redundant read to 0x30: both planes, one answer, the late copy dropped
    send(0, '{8'h10, 8'h30, 8'h01, 8'h77, 8'h00, 8'h08}, sent_at);
    expect_packet(1, '{8'h10, 8'h30, 8'h01, 8'h00, 8'h00, 8'h08}, "redundant copy on A", 1'b1, tid_a);
    expect_packet(2, '{8'h10, 8'h30, 8'h01, 8'h00, 8'h00, 8'h08}, "redundant copy on B", 1'b1, tid_b);
    if (tid_a != tid_b) begin
      $error("redundant copies carry %02h and %02h", tid_a, tid_b);
      errors++;
    end
    send(1, '{8'hD1, 8'h01, 8'h30, tid_a, 8'h00, 8'h00, 8'h5A}, sent_at);
    send(2, '{8'hD1, 8'h01, 8'h30, tid_a, 8'h00, 8'h00, 8'h5A}, sent_at);
    expect_packet(0, '{8'hD1, 8'h01, 8'h30, 8'h77, 8'h00, 8'h00, 8'h5A}, "one answer to host", 1'b0, tid_unused);
    repeat (400) @(posedge clk);
    if (seen_host.size() != 0) begin
      $error("host got %0d more bytes, the late copy was not dropped", seen_host.size());
      errors++;
    end

    // no route: refused with status 3
    send(0, '{8'h10, 8'h40, 8'h01, 8'h88, 8'h00, 8'h00}, sent_at);
    expect_packet(0, '{8'hD0, 8'h01, 8'h40, 8'h88, 8'h00, 8'h03}, "no-route refusal", 1'b0, tid_unused);

    // a refused write gets no answer, a plane packet of another type is a stray
    send(0, '{8'h20, 8'h40, 8'h01, 8'h89, 8'h00, 8'h00}, sent_at);
    send(1, '{8'h50, 8'h01, 8'h10, 8'h33, 8'h00, 8'h00}, sent_at);
    repeat (300) @(posedge clk);
    if (seen_host.size() != 0) begin
      $error("the host got %0d bytes for a refused write or a stray", seen_host.size());
      errors++;
    end
    if (dut.u_csr.counter[6] != 16'd1 || dut.u_csr.counter[4] != 16'd2) begin
      $error("stray counter %0d, refusal counter %0d", dut.u_csr.counter[6], dut.u_csr.counter[4]);
      errors++;
    end

    // remote request from B reaches the host unchanged
    send(2, '{8'h10, 8'h01, 8'h20, 8'h41, 8'h00, 8'h10}, sent_at);
    expect_packet(0, '{8'h10, 8'h01, 8'h20, 8'h41, 8'h00, 8'h10}, "remote request to host", 1'b0, tid_unused);

    // counters: one duplicate
    spi_frame(1'b0, 15'h0015, 16'h0000, read_value);
    spi_frame(1'b0, 15'h0015, 16'h0000, read_value);
    if (read_value != 16'd1) begin
      $error("duplicate counter reads %0d", read_value);
      errors++;
    end

    // two reads back to back to A: the second waits in the queue and leaves from its slot
    fork
      begin
        send(0, '{8'h11, 8'h10, 8'h01, 8'h21, 8'h00, 8'h0C, 8'h99}, sent_at);
        send(0, '{8'h10, 8'h10, 8'h01, 8'h22, 8'h00, 8'h10}, sent_at);
      end
      begin
        expect_packet(1, '{8'h11, 8'h10, 8'h01, 8'h00, 8'h00, 8'h0C, 8'h99}, "first of two on A", 1'b1, tid_a);
        expect_packet(1, '{8'h10, 8'h10, 8'h01, 8'h00, 8'h00, 8'h10}, "queued second on A", 1'b1, tid_b);
      end
    join
    send(1, '{8'hD0, 8'h01, 8'h10, tid_b, 8'h00, 8'h00}, sent_at);
    send(1, '{8'hD0, 8'h01, 8'h10, tid_a, 8'h00, 8'h00}, sent_at);
    expect_packet(0, '{8'hD0, 8'h01, 8'h10, 8'h22, 8'h00, 8'h00}, "answer to the queued read", 1'b0, tid_unused);
    expect_packet(0, '{8'hD0, 8'h01, 8'h10, 8'h21, 8'h00, 8'h00}, "answer to the first read", 1'b0, tid_unused);

    // a plain write to B needs no answer and gives its entry back once sent
    send(0, '{8'h21, 8'h20, 8'h01, 8'h23, 8'h00, 8'h20, 8'h42}, sent_at);
    expect_packet(2, '{8'h21, 8'h20, 8'h01, 8'h00, 8'h00, 8'h20, 8'h42}, "plain write on B", 1'b1, tid_b);
    repeat (200) @(posedge clk);
    if (dut.u_request_tracker.free_map != '1) begin
      $error("entries still live after every answer and write: %0d", 256 - $countones(dut.u_request_tracker.free_map));
      errors++;
      for (int tid = 0; tid < 256; tid++) begin
        if (!dut.u_request_tracker.free_map[tid]) begin
          $display("live tid %0d queued %b%b ready %b", tid, dut.u_request_tracker.queued_b[tid],
                   dut.u_request_tracker.queued_a[tid], dut.u_request_tracker.ready_map[tid]);
        end
      end
    end

    // a bad crc while cutting through: the plane copy ends with an inverted crc, the host hears nothing
    crc_bad_expected = 1;
    send_bad(0, '{8'h10, 8'h10, 8'h01, 8'h24, 8'h00, 8'h00}, sent_at);
    repeat (200) @(posedge clk);
    crc_bad_expected = 0;
    if (crc_bad_seen != 1) begin
      $error("plane A saw %0d packets with a bad crc, expected 1", crc_bad_seen);
      errors++;
    end
    void'(seen_a.size());
    seen_a.delete();

    // request timeout of 2 ticks: an unanswered read to B comes back as an error response
    spi_frame(1'b1, 15'h0005, 16'd2, read_value);
    send(0, '{8'h10, 8'h20, 8'h01, 8'h25, 8'h00, 8'h30}, sent_at);
    expect_packet(2, '{8'h10, 8'h20, 8'h01, 8'h00, 8'h00, 8'h30}, "read on B left unanswered", 1'b1, tid_b);
    expect_packet_long(0, '{8'hD0, 8'h01, 8'h20, 8'h25, 8'h00, 8'h01}, "timeout error response");
    spi_frame(1'b1, 15'h0005, 16'd40, read_value);

    // plane A failed by command: its unanswered read is replayed on B with the same id
    send(0, '{8'h10, 8'h10, 8'h01, 8'h26, 8'h00, 8'h40}, sent_at);
    expect_packet(1, '{8'h10, 8'h10, 8'h01, 8'h00, 8'h00, 8'h40}, "read on A before the failure", 1'b1, tid_a);
    spi_frame(1'b1, 15'h0001, 16'h0015, read_value);
    expect_packet_long(2, '{8'h10, 8'h10, 8'h01, tid_a, 8'h00, 8'h40}, "replay on B");
    send(2, '{8'hD0, 8'h01, 8'h10, tid_a, 8'h00, 8'h00}, sent_at);
    expect_packet(0, '{8'hD0, 8'h01, 8'h10, 8'h26, 8'h00, 8'h00}, "answer to the replayed read", 1'b0, tid_unused);
    send(0, '{8'h10, 8'h10, 8'h01, 8'h27, 8'h00, 8'h50}, sent_at);
    expect_packet(2, '{8'h10, 8'h10, 8'h01, 8'h00, 8'h00, 8'h50}, "new read to the failed plane's destination goes to B", 1'b1, tid_b);
    spi_frame(1'b0, 15'h0019, 16'h0000, read_value);
    spi_frame(1'b0, 15'h0019, 16'h0000, read_value);
    if (read_value != 16'd1) begin
      $error("replay counter reads %0d", read_value);
      errors++;
    end

    // probes: plane A restored, destination 0x50 probed on A, one probe answered, then misses fail the path
    spi_frame(1'b1, 15'h0001, 16'h0011, read_value);
    spi_frame(1'b1, 15'h0002, 16'h0004, read_value);
    spi_frame(1'b1, 15'h1050, 16'h0005, read_value);
    spi_frame(1'b1, 15'h0002, 16'h0001, read_value);
    spi_frame(1'b1, 15'h0008, 16'h0001, read_value);
    seen_a.delete();
    expect_packet_any(1, '{8'h80, 8'h50, 8'h00, 8'h00, 8'h00, 8'h00}, "probe on A", tid_a);
    send(1, '{8'h90, 8'h00, 8'h50, tid_a, 8'h00, 8'h00}, sent_at);
    repeat (400) @(posedge clk);
    if (seen_host.size() != 0) begin
      $error("a probe answer reached the host");
      errors++;
    end
    repeat (60000) @(posedge clk);
    spi_frame(1'b0, 15'h1350, 16'h0000, read_value);
    spi_frame(1'b0, 15'h1350, 16'h0000, read_value);
    if (!read_value[10]) begin
      $error("path 0x50 on A not failed after unanswered probes, health high %04h", read_value);
      errors++;
    end
    spi_frame(1'b0, 15'h0018, 16'h0000, read_value);
    spi_frame(1'b0, 15'h0018, 16'h0000, read_value);
    $display("probe misses counted: %0d", read_value);
    if (read_value < 16'd3) begin
      $error("probe miss counter reads %0d", read_value);
      errors++;
    end

    repeat (100) @(posedge clk);
    if (errors == 0) begin
      $display("PASS core_smoke_tb");
    end else begin
      $display("FAIL core_smoke_tb: %0d errors", errors);
    end
    $finish;
  end

  // first byte latency of a cut-through send: host FRAME launch to plane FRAME on the pins
  longint host_frame_at;
  always @(posedge clk) begin
    if ((cycle % 4) == 1 && h_rxf) begin
      host_frame_at <= cycle - 1;
    end
    if ((cycle % 4) == 1 && (a_txf || b_txf)) begin
      $display("LATENCY plane frame %0d cycles after the host frame", cycle - 1 - host_frame_at);
    end
  end

  initial begin
    #40ms;
    $error("watchdog");
    $finish;
  end

endmodule
