`timescale 1ns / 1ps

module replay_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       sync = 1'b0;
  logic [7:0] rxd[3];
  logic       rxf[3];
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
  longint     cycle = 0;
  int         errors = 0;
  string      case_name = "f1";
  bit         trace = 1'b0;

  localparam int HOST = 0;
  localparam int PLANE_A = 1;
  localparam int PLANE_B = 2;

  rpm_core dut (
    .h_rxd(rxd[HOST]),
    .h_rxf(rxf[HOST]),
    .h_txd(h_txd),
    .h_txf(h_txf),
    .a_rxd(rxd[PLANE_A]),
    .a_rxf(rxf[PLANE_A]),
    .a_txd(a_txd),
    .a_txf(a_txf),
    .b_rxd(rxd[PLANE_B]),
    .b_rxf(rxf[PLANE_B]),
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

  always @(posedge clk) begin
    cycle <= cycle + 1;
    sync <= #1 ((cycle % 4) == 0);
  end

  function automatic void fail(string message);
    $display("ERROR cycle %0d %s: %s", cycle, case_name, message);
    errors++;
  endfunction

  function automatic logic [15:0] crc16(logic [7:0] data[$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (data[index]) begin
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

  // port drivers: packets back to back, one byte per slot

  class packet;
    logic [7:0] bytes[$];
    longint     not_before;
  endclass

  class packet_queue;
    packet items[$];
  endclass

  packet_queue host_queue = new();
  packet_queue a_queue = new();
  packet_queue b_queue = new();

  // handles are taken from named variables, since indexing an array of handles by a variable lost pushes
  function automatic packet_queue queue_of(int port);
    case (port)
      HOST: return host_queue;
      PLANE_A: return a_queue;
      default: return b_queue;
    endcase
  endfunction


  function automatic void queue_packet(int port, logic [7:0] body[$], longint not_before);
    packet item;
    packet_queue queue;
    logic [15:0] crc;
    item = new();
    item.bytes = body;
    crc = crc16(body);
    item.bytes.push_back(crc[15:8]);
    item.bytes.push_back(crc[7:0]);
    item.not_before = not_before;
    queue = queue_of(port);
    queue.items.push_back(item);
  endfunction

  initial begin
    for (int port = 0; port < 3; port++) begin
      rxd[port] = 8'd0;
      rxf[port] = 1'b0;
    end
  end

  logic [7:0] host_drive[$];
  logic [7:0] a_drive[$];
  logic [7:0] b_drive[$];

  always @(posedge clk) begin
    logic first;
    logic [7:0] data;
    if ((cycle % 4) == 1) begin
      drive(HOST, host_drive, first, data);
      rxf[HOST] <= #1 first;
      rxd[HOST] <= #1 data;
      drive(PLANE_A, a_drive, first, data);
      rxf[PLANE_A] <= #1 first;
      rxd[PLANE_A] <= #1 data;
      drive(PLANE_B, b_drive, first, data);
      rxf[PLANE_B] <= #1 first;
      rxd[PLANE_B] <= #1 data;
    end
  end

  task automatic drive(int port, ref logic [7:0] bytes[$], output logic first, output logic [7:0] data);
    packet item;
    packet_queue queue;
    first = 1'b0;
    data = 8'd0;
    queue = queue_of(port);
    if (bytes.size() == 0 && queue.items.size() != 0) begin
      item = queue.items[0];
      if (item.not_before <= cycle) begin
        queue.items.delete(0);
        bytes = item.bytes;
        first = 1'b1;
        if (trace) begin
          $display("cycle %0d port %0d in %p", cycle, port, item.bytes);
        end
      end
    end
    if (bytes.size() != 0) begin
      data = bytes.pop_front();
    end
  endtask

  // port monitors, sampled in the middle of the slot


  class seen_t;
    logic [7:0] bytes[$];
    longint     at;
    bit         good;
  endclass

  class seen_list;
    seen_t items[$];
  endclass

  seen_t    host_seen[$];
  seen_list a_seen = new();
  seen_list b_seen = new();

  function automatic seen_list seen_of(int plane);
    return (plane == PLANE_A) ? a_seen : b_seen;
  endfunction

  logic [7:0] host_bytes[$];
  logic [7:0] a_bytes[$];
  logic [7:0] b_bytes[$];
  bit         host_on = 1'b0;
  bit         a_on = 1'b0;
  bit         b_on = 1'b0;

  always @(posedge clk) begin
    if ((cycle % 4) == 2) begin
      monitor(HOST, h_txf, h_txd, host_bytes, host_on);
      monitor(PLANE_A, a_txf, a_txd, a_bytes, a_on);
      monitor(PLANE_B, b_txf, b_txd, b_bytes, b_on);
    end
  end

  task automatic monitor(int port, logic frame, logic [7:0] data, ref logic [7:0] bytes[$], ref bit on);
    seen_t item;
    seen_list list;
    logic [15:0] crc;
    if (frame) begin
      bytes.delete();
      on = 1'b1;
    end
    if (on) begin
      bytes.push_back(data);
    end
    if (on && bytes.size() >= 8 && bytes.size() == int'(bytes[0][3:0]) + 8) begin
      item = new();
      item.bytes = bytes[0:bytes.size() - 3];
      crc = crc16(item.bytes);
      item.good = (crc == {bytes[bytes.size() - 2], bytes[bytes.size() - 1]});
      item.at = cycle;
      on = 1'b0;
      if (trace) begin
        $display("cycle %0d port %0d out %p %s", cycle, port, item.bytes, item.good ? "" : "bad crc");
      end
      if (port == HOST) begin
        host_seen.push_back(item);
      end else begin
        list = seen_of(port);
      list.items.push_back(item);
        node_receive(port, item);
      end
    end
  endtask

  // destinations behind the planes: a dead path neither delivers nor answers, and a path with reads lost
  // loses only reads
  bit         dead[3][256];
  bit         reads_lost[3][256];
  int         answer_length[256];
  int         latency = 40;

  typedef struct {
    int     dest;
    int     plane;
    longint at;
    int     number;
  } arrival_t;

  arrival_t arrivals[$];

  task automatic node_receive(int plane, seen_t item);
    int kind;
    int dest;
    logic [7:0] answer[$];
    if (!item.good) begin
      return;
    end
    kind = int'(item.bytes[0][7:4]);
    dest = int'(item.bytes[1]);
    if (dead[plane][dest] || (kind == 1 && reads_lost[plane][dest])) begin
      return;
    end
    // writes from this bench carry their number in the address bytes
    if (kind == 2 || kind == 3) begin
      arrival_t arrival;
      arrival.dest = dest;
      arrival.plane = plane;
      arrival.at = cycle + latency;
      arrival.number = int'({item.bytes[4], item.bytes[5]});
      arrivals.push_back(arrival);
    end
    if (kind == 1 || kind == 3) begin
      answer = '{8'hD0 | 8'(answer_length[dest]), item.bytes[2], item.bytes[1], item.bytes[3], 8'h00, 8'h00};
      for (int index = 0; index < answer_length[dest]; index++) begin
        answer.push_back(8'(dest + index));
      end
      node_answer(plane, dest, answer);
    end else if (kind == 8) begin
      answer = '{8'h90, item.bytes[2], item.bytes[1], item.bytes[3], 8'h00, 8'h00};
      node_answer(plane, dest, answer);
    end
  endtask

  // a held path keeps its answers until the case lets them go
  bit         answers_held[3][256];

  class held_answer;
    int         plane;
    int         dest;
    logic [7:0] bytes[$];
  endclass

  held_answer held_answers[$];

  task automatic node_answer(int plane, int dest, logic [7:0] answer[$]);
    held_answer item;
    if (answers_held[plane][dest]) begin
      item = new();
      item.plane = plane;
      item.dest = dest;
      item.bytes = answer;
      held_answers.push_back(item);
    end else begin
      queue_packet(plane, answer, cycle + 2 * latency);
    end
  endtask

  function automatic void release_answers(int plane, int dest);
    held_answer kept[$];
    answers_held[plane][dest] = 1'b0;
    foreach (held_answers[index]) begin
      if (held_answers[index].plane == plane && held_answers[index].dest == dest) begin
        queue_packet(plane, held_answers[index].bytes, cycle);
      end else begin
        kept.push_back(held_answers[index]);
      end
    end
    held_answers = kept;
  endfunction

  function automatic int arrivals_to(int dest);
    int count;
    count = 0;
    foreach (arrivals[index]) begin
      if (arrivals[index].dest == dest) begin
        count++;
      end
    end
    return count;
  endfunction

  // host packets

  function automatic void host_read(int dest, int tid, longint not_before = 0);
    queue_packet(HOST, '{8'h10, 8'(dest), 8'h01, 8'(tid), 8'h00, 8'h00}, not_before);
  endfunction

  // a write with response, or a plain write, numbered in its address
  function automatic void host_write(int dest, int tid, int number, bit posted = 1'b0);
    queue_packet(HOST, '{posted ? 8'h20 : 8'h30, 8'(dest), 8'h01, 8'(tid), 8'(number >> 8), 8'(number)}, 0);
  endfunction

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

  task automatic register_write(input logic [14:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_frame(1'b1, address, data, unused);
  endtask

  // a read returns the value fetched by the frame before it
  task automatic register_read(input logic [14:0] address, output logic [15:0] value);
    spi_frame(1'b0, address, 16'h0000, value);
    spi_frame(1'b0, address, 16'h0000, value);
  endtask

  localparam logic [14:0] CONTROL = 15'h0001;
  localparam logic [14:0] COMMAND = 15'h0002;
  localparam logic [14:0] STATUS = 15'h0003;
  localparam logic [14:0] REQUEST_TIMEOUT = 15'h0005;
  localparam logic [14:0] DRAIN_TIMEOUT = 15'h0006;
  localparam logic [14:0] PROBE_TIMEOUT = 15'h0007;
  localparam logic [14:0] PROBE_INTERVAL = 15'h0008;
  localparam logic [14:0] MISS_THRESHOLD = 15'h0009;
  localparam logic [14:0] PROBE_OVERDUE = 15'h000A;
  localparam logic [14:0] ROUTE_STANDBY = 15'h1000;
  localparam logic [14:0] HEALTH_LOW = 15'h1200;
  localparam logic [14:0] HEALTH_HIGH = 15'h1300;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // checks shared by the cases

  // every write numbered in the list reaches dest exactly once, in that order
  task automatic check_order(int dest, int numbers[$]);
    arrival_t sorted[$];
    sorted = arrivals.find() with (item.dest == dest);
    sorted.sort() with (item.at);
    if (sorted.size() != numbers.size()) begin
      fail($sformatf("destination %02x got %0d writes, expected %0d", dest, sorted.size(), numbers.size()));
    end
    foreach (sorted[index]) begin
      if (index < numbers.size() && sorted[index].number != numbers[index]) begin
        fail($sformatf("destination %02x got write %0d in place %0d, expected write %0d", dest, sorted[index].number,
                       index, numbers[index]));
      end
      $display("destination %02x write %0d over plane %s at cycle %0d", dest, sorted[index].number,
               sorted[index].plane == PLANE_A ? "A" : "B", sorted[index].at);
    end
  endtask

  // the host gets the answer to its TID exactly once, with this status
  task automatic check_answer(int tid, int status);
    int count;
    count = 0;
    foreach (host_seen[index]) begin
      if (host_seen[index].bytes[0][7:4] == 4'hD && int'(host_seen[index].bytes[3]) == tid) begin
        count++;
        if (int'({host_seen[index].bytes[4], host_seen[index].bytes[5]}) != status) begin
          fail($sformatf("answer to host TID %02x has status %04x, expected %04x", tid,
                         {host_seen[index].bytes[4], host_seen[index].bytes[5]}, status));
        end
      end
    end
    if (count != 1) begin
      fail($sformatf("host TID %02x answered %0d times", tid, count));
    end
  endtask

  function automatic int answers_to(int tid);
    int count;
    count = 0;
    foreach (host_seen[index]) begin
      if (host_seen[index].bytes[0][7:4] == 4'hD && int'(host_seen[index].bytes[3]) == tid) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic longint answer_at(int tid);
    foreach (host_seen[index]) begin
      if (host_seen[index].bytes[0][7:4] == 4'hD && int'(host_seen[index].bytes[3]) == tid) begin
        return host_seen[index].at;
      end
    end
    return -1;
  endfunction

  // the part's TID of the first packet to dest on a plane
  function automatic int part_tid(int plane, int dest);
    seen_list list;
    list = seen_of(plane);
    foreach (list.items[index]) begin
      if (int'(list.items[index].bytes[1]) == dest && list.items[index].bytes[0][7:4] != 4'h8) begin
        return int'(list.items[index].bytes[3]);
      end
    end
    return -1;
  endfunction

  function automatic int sent_on(int plane, int dest, int number);
    seen_list list;
    int count;
    list = seen_of(plane);
    count = 0;
    foreach (list.items[index]) begin
      if (int'(list.items[index].bytes[1]) == dest && int'({list.items[index].bytes[4], list.items[index].bytes[5]}) == number
          && (list.items[index].bytes[0][7:4] == 4'h2 || list.items[index].bytes[0][7:4] == 4'h3)) begin
        count++;
      end
    end
    return count;
  endfunction

  // the cycle by which the part has sampled the last byte of every host packet queued so far
  task automatic wait_host_sent(output longint at);
    while (host_queue.items.size() != 0 || host_drive.size() != 0) begin
      wait_cycles(1);
    end
    at = cycle + 4;
  endtask

  localparam int TICK_CYCLES = 256;
  localparam int AGEING_CYCLES = 1280;
  localparam int PACKET_CYCLES = 32;

  task automatic wait_settled(int limit);
    int waited;
    waited = 0;
    while (waited < limit && (dut.u_request_tracker.free_map != '1 || host_queue.items.size() != 0)) begin
      wait_cycles(64);
      waited += 64;
    end
    if (dut.u_request_tracker.free_map != '1) begin
      fail($sformatf("%0d entries still live", 256 - $countones(dut.u_request_tracker.free_map)));
    end
  endtask

  // F1: a path scope of 0x11 on A holds the replay of y1, then plane A fails by command and joins the scope

  task automatic case_f1();
    logic [15:0] value;
    longint failed_at;
    int waited;
    register_write(CONTROL, 16'h0010);
    register_write(MISS_THRESHOLD, 16'd1);
    register_write(PROBE_INTERVAL, 16'd2);
    register_write(PROBE_TIMEOUT, 16'd1);
    register_write(PROBE_OVERDUE, 16'd1);
    register_write(REQUEST_TIMEOUT, 16'd100);
    register_write(DRAIN_TIMEOUT, 16'd8);
    register_write(ROUTE_STANDBY + 15'h11, 16'h0006);
    register_write(ROUTE_STANDBY + 15'h22, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h33, 16'h0005);
    register_write(COMMAND, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h11, 16'h0006);
    register_write(ROUTE_STANDBY + 15'h22, 16'h0002);
    register_write(ROUTE_STANDBY + 15'h33, 16'h0005);
    register_write(CONTROL, 16'h0011);
    dead[PLANE_A][8'h22] = 1'b1;

    // x0 to 0x22 on A is never answered, so x2 waits at the head of B and x1 behind it
    host_write(8'h22, 8'h50, 1);
    wait_cycles(200);
    register_write(COMMAND, 16'h0001);
    wait_cycles(100);
    host_write(8'h22, 8'h51, 2);
    host_write(8'h11, 8'h52, 3);

    // y1 to 0x11 on A joins the pending set behind x1
    register_write(ROUTE_STANDBY + 15'h11, 16'h0005);
    register_write(ROUTE_STANDBY + 15'h22, 16'h0002);
    register_write(COMMAND, 16'h0001);
    wait_cycles(100);
    host_write(8'h11, 8'h53, 4);
    wait_cycles(400);
    if (sent_on(PLANE_B, 8'h22, 2) != 0 || sent_on(PLANE_B, 8'h11, 3) != 0 || sent_on(PLANE_A, 8'h11, 4) != 0) begin
      fail("x2, x1 or y1 left before the scenario holds them");
    end

    // path 0x11 on A fails by its next probe, and the replay of y1 waits for x1
    dead[PLANE_A][8'h11] = 1'b1;
    waited = 0;
    do begin
      register_read(HEALTH_HIGH + 15'h11, value);
      waited++;
    end while (!value[10] && waited < 20);
    if (!value[10]) begin
      fail("path 0x11 on A did not fail");
    end
    register_read(STATUS, value);
    if (!value[4]) begin
      fail($sformatf("no replay pending on A after the path failure, status %04x", value));
    end
    wait_cycles(2000);
    if (sent_on(PLANE_B, 8'h11, 4) != 0) begin
      fail("y1 was replayed ahead of x1");
    end
    register_read(HEALTH_HIGH + 15'h22, value);
    if (value[10] || value[11]) begin
      fail($sformatf("a path of 0x22 failed, health high %04x", value));
    end

    // plane A by command: both scopes must end long before x0, x1 and x2 could time out, which would break
    // a deadlock by themselves
    register_write(CONTROL, 16'h0015);
    failed_at = cycle;
    waited = 0;
    do begin
      wait_cycles(256);
      waited += 256;
    end while (waited < 8000 && (answers_to(8'h53) == 0 || dut.u_request_tracker.free_map != '1));
    register_read(STATUS, value);
    if (value[5:4] != 2'b00 || answers_to(8'h53) == 0) begin
      fail($sformatf("deadlock: y1 unanswered and a replay still pending %0d cycles after the command, status %04x",
                     cycle - failed_at, value));
    end
    check_order(8'h22, '{1, 2});
    check_order(8'h11, '{3, 4});
    for (int tid = 8'h50; tid <= 8'h53; tid++) begin
      check_answer(tid, 0);
    end
    if (sent_on(PLANE_A, 8'h11, 4) != 0) begin
      fail("y1 was sent on A");
    end

    // x0's copy on A is out until the drain timeout
    wait_settled(8000);
  endtask

  // the host transmitter is kept from the ready map, as refusals waiting at every choice would keep it; a
  // stream of refused reads alone does not, because their answers leave no faster than they arrive
  task automatic hold_host_transmitter(bit hold);
    if (hold) begin
      force dut.u_host_merge.pick_valid_q = 1'b0;
    end else begin
      release dut.u_host_merge.pick_valid_q;
    end
  endtask

  // F9: a posted write held at A's head behind a timed-out read keeps its place when A fails after more than
  // 1,024 host packets, while the read's error response cannot reach the host
  localparam int F9_PACKETS = 1100;

  task automatic case_f9();
    int sent_before;
    register_write(CONTROL, 16'h0010);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(REQUEST_TIMEOUT, 16'd4);
    register_write(DRAIN_TIMEOUT, 16'd4);
    register_write(ROUTE_STANDBY + 15'h44, 16'h0002);
    register_write(ROUTE_STANDBY + 15'h55, 16'h0002);
    register_write(COMMAND, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h44, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h55, 16'h0002);
    reads_lost[PLANE_B][8'h44] = 1'b1;
    hold_host_transmitter(1'b1);

    // r to 0x44 on B times out, and p to 0x44 on A waits for it
    host_read(8'h44, 8'h60);
    wait_cycles(100);
    register_write(COMMAND, 16'h0001);
    wait_cycles(100);
    host_write(8'h44, 8'h61, 1, 1'b1);

    // sixteen more behind p fill A's ready set, so that the replay takes A's candidates from a sort
    for (int number = 2; number <= 17; number++) begin
      host_write(8'h44, 8'h62 + number, number, 1'b1);
    end

    // w2 to 0x44 comes after more than 1,024 host packets, so that a sort that has lost p's age puts it first
    for (int index = 0; index < F9_PACKETS; index++) begin
      host_write(8'h55, index % 16, 32 + index, 1'b1);
    end
    host_write(8'h44, 8'h62, 18, 1'b1);
    while (host_queue.items.size() != 0) begin
      wait_cycles(64);
    end
    wait_cycles(200);
    sent_before = sent_on(PLANE_A, 8'h44, 1);
    $display("p %s on A before the failure, %0d host packets after it", sent_before != 0 ? "sent" : "still held",
             F9_PACKETS);

    // plane A fails by command, then the read's error response may go
    register_write(CONTROL, 16'h0014);
    wait_cycles(2000);
    hold_host_transmitter(1'b0);
    wait_settled(20000);
    check_order(8'h44, '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18});
    check_answer(8'h60, 1);
    if (arrivals_to(8'h55) != F9_PACKETS) begin
      fail($sformatf("0x55 got %0d writes, expected %0d", arrivals_to(8'h55), F9_PACKETS));
    end
  endtask

  // F14: the host transmitter is held past the 11-bit age after a read's timeout, and the read is still freed
  // at its delivery
  localparam int F14_DRAIN = 255;

  task automatic case_f14();
    logic [15:0] value;
    longint delivered_at;
    int tid;
    register_write(CONTROL, 16'h0010);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(REQUEST_TIMEOUT, 16'd2);
    register_write(DRAIN_TIMEOUT, 16'(F14_DRAIN));
    register_write(ROUTE_STANDBY + 15'h45, 16'h0002);
    register_write(COMMAND, 16'h0001);
    dead[PLANE_B][8'h45] = 1'b1;
    hold_host_transmitter(1'b1);

    // the read times out within 2 ticks and 1,280 cycles, then its age passes 2,048 units and wraps
    host_read(8'h45, 8'h70);
    wait_cycles(2 * 256 + 1280 + 1100 * 64);

    // the drain has passed, so the read no longer counts for 0x45 although the host has not had it
    register_read(HEALTH_LOW + 15'h45, value);
    if (value[6:0] != 7'd0 || value[13:7] != 7'd0) begin
      fail($sformatf("0x45 still counts %0d packets before the read's delivery", value[6:0] + value[13:7]));
    end
    wait_cycles(1000 * 64);
    if (answers_to(8'h70) != 0) begin
      fail("the read's error response reached the host while the transmitter was held");
    end
    tid = part_tid(PLANE_B, 8'h45);
    $display("read TID %02x, age clock %0d units when the host transmitter is let go", tid, dut.age_clock);
    hold_host_transmitter(1'b0);
    wait_cycles(2000);
    check_answer(8'h70, 1);
    delivered_at = -1;
    foreach (host_seen[index]) begin
      if (int'(host_seen[index].bytes[3]) == 8'h70) begin
        delivered_at = host_seen[index].at;
      end
    end
    if (tid < 0 || !dut.u_request_tracker.free_map[tid]) begin
      fail($sformatf("TID %0d of the read is still live %0d cycles after its delivery", tid, cycle - delivered_at));
    end
    wait_settled(2000);
  endtask

  // a path on A shows failed in its health entry
  task automatic wait_path_failed(int dest);
    logic [15:0] value;
    int waited;
    waited = 0;
    do begin
      register_read(HEALTH_HIGH + 15'(dest), value);
      waited++;
    end while (!value[10] && waited < 20);
    if (!value[10]) begin
      fail($sformatf("path %02x on A did not fail", dest));
    end
  endtask

  // R2: paths 0x11 and 0x22 on A fail by probes sent back to back, with A's set holding x to 0x22, y to 0x11
  // and z to 0x22. x is dropped as out of scope, and path 0x22 joins the scope while y is taken.
  task automatic case_r2();
    register_write(CONTROL, 16'h0010);
    register_write(MISS_THRESHOLD, 16'd1);
    register_write(PROBE_INTERVAL, 16'd2);
    register_write(PROBE_TIMEOUT, 16'd1);
    register_write(PROBE_OVERDUE, 16'd1);
    register_write(REQUEST_TIMEOUT, 16'd100);
    register_write(DRAIN_TIMEOUT, 16'd8);
    register_write(ROUTE_STANDBY + 15'h11, 16'h0005);
    register_write(ROUTE_STANDBY + 15'h22, 16'h0005);
    register_write(ROUTE_STANDBY + 15'h66, 16'h0005);
    register_write(COMMAND, 16'h0001);
    dead[PLANE_A][8'h11] = 1'b1;
    dead[PLANE_A][8'h22] = 1'b1;

    // x, y and z are lost on A, then both probes miss
    host_write(8'h22, 8'h50, 10);
    host_write(8'h11, 8'h51, 11);
    host_write(8'h22, 8'h52, 12);
    wait_cycles(300);
    register_write(CONTROL, 16'h0011);
    wait_path_failed(8'h11);
    wait_path_failed(8'h22);
    wait_settled(8000);
    check_order(8'h11, '{11});
    check_order(8'h22, '{10, 12});
    for (int tid = 8'h50; tid <= 8'h52; tid++) begin
      check_answer(tid, 0);
    end
  endtask

  // R3: a timed-out redundant request e, whose copy on A waits behind a held head, is found by A's scan more
  // than 1,023 host packets later beside redundant requests numbered e plus 1,023 and e plus 1,024. Redundant
  // requests never join a ready set, so no other set compares numbers that far apart.
  localparam int R3_PACKETS = 1022;
  localparam int R3_REQUEST_TIMEOUT = 4;

  // o counts for REQUEST_TIMEOUT + DRAIN_TIMEOUT, 204 ticks (52,224 cycles), so h and e's copy behind it wait
  // past the 1,024 host packets that follow e. The sum is above the 117 ticks of exact replay order, which
  // binds only a packet that waits that long and has a younger one to its destination, and none follows h.
  localparam int R3_DRAIN_TIMEOUT = 200;

  // the host gets the answer to its TID by the given cycle
  task automatic check_answer_by(int tid, longint due);
    longint at;
    at = answer_at(tid);
    if (at < 0 || at > due) begin
      fail($sformatf("answer to host TID %02x %s, due by cycle %0d", tid,
                     at < 0 ? "never came" : $sformatf("came at cycle %0d", at), due));
    end else begin
      $display("answer to host TID %02x at cycle %0d, due by %0d", tid, at, due);
    end
  endtask

  task automatic case_r3();
    longint o_sent;
    longint e_sent;
    longint a_sent;
    longint held_until;
    longint failed_at;
    longint e_answered;
    register_write(CONTROL, 16'h0010);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(REQUEST_TIMEOUT, 16'(R3_REQUEST_TIMEOUT));
    register_write(DRAIN_TIMEOUT, 16'(R3_DRAIN_TIMEOUT));
    for (int table_index = 0; table_index < 2; table_index++) begin
      register_write(ROUTE_STANDBY + 15'h44, (table_index == 0) ? 16'h0002 : 16'h0001);
      register_write(ROUTE_STANDBY + 15'h45, 16'h0002);
      register_write(ROUTE_STANDBY + 15'h55, 16'h0002);
      register_write(ROUTE_STANDBY + 15'h5E, 16'h0003);
      register_write(ROUTE_STANDBY + 15'h66, 16'h0003);
      if (table_index == 0) begin
        register_write(COMMAND, 16'h0001);
      end
    end
    reads_lost[PLANE_B][8'h44] = 1'b1;
    reads_lost[PLANE_B][8'h45] = 1'b1;
    dead[PLANE_B][8'h5E] = 1'b1;
    dead[PLANE_B][8'h66] = 1'b1;

    // o to 0x44 on B is lost and counts until its drain timeout, so h to 0x44 holds the head of A
    host_read(8'h44, 8'h80);
    wait_host_sent(o_sent);
    held_until = o_sent + (R3_REQUEST_TIMEOUT + R3_DRAIN_TIMEOUT) * TICK_CYCLES;
    wait_cycles(100);
    register_write(COMMAND, 16'h0001);
    host_write(8'h44, 8'h81, 1, 1'b1);
    while (answers_to(8'h80) == 0) begin
      wait_cycles(64);
    end

    // e times out with its copy on B lost and its copy on A behind h, and its error response waits for that copy
    host_write(8'h5E, 8'h90, 500);
    wait_host_sent(e_sent);
    wait_cycles(R3_REQUEST_TIMEOUT * TICK_CYCLES + AGEING_CYCLES);

    // x times out while e's error response waits, and the writes behind it bring the count to e plus 1,022
    host_read(8'h45, 8'h70);
    for (int index = 1; index < R3_PACKETS; index++) begin
      host_write(8'h55, index % 16, 1000 + index, 1'b1);
    end
    host_write(8'h66, 8'hA0, 300);
    host_write(8'h66, 8'hA1, 301);
    wait_host_sent(a_sent);
    wait_cycles(200);

    // the case reaches the scan only while e's copy is still queued for A
    if (sent_on(PLANE_A, 8'h44, 1) != 0 || answers_to(8'h90) != 0) begin
      fail($sformatf("h left A before the failure at cycle %0d, so e's copy was no longer queued (o holds h until %0d)",
                     cycle, held_until));
    end

    // plane A fails by command, and the scope's replay cancels the copies of e, a0 and a1 on A
    register_write(CONTROL, 16'h0014);
    failed_at = cycle;
    $display("plane A failed by command at cycle %0d, %0d cycles after e, and o holds h until cycle %0d at least",
             failed_at, failed_at - e_sent, held_until);

    // the last entries to go are a0 and a1, whose copies on B drain
    wait_settled(a_sent + (R3_REQUEST_TIMEOUT + R3_DRAIN_TIMEOUT) * TICK_CYCLES + 2 * AGEING_CYCLES - cycle + 1000);
    check_order(8'h44, '{1});
    check_answer(8'h80, 1);
    check_answer(8'h90, 1);
    check_answer(8'h70, 1);
    for (int index = 0; index < 2; index++) begin
      check_answer(8'hA0 + index, 1);
      if (sent_on(PLANE_A, 8'h66, 300 + index) != 0) begin
        fail($sformatf("copy of %0d to 0x66 was sent on A", 300 + index));
      end
    end
    if (arrivals_to(8'h55) != R3_PACKETS - 1) begin
      fail($sformatf("0x55 got %0d writes, expected %0d", arrivals_to(8'h55), R3_PACKETS - 1));
    end

    // error responses within the interface's bounds
    e_answered = answer_at(8'h90);
    check_answer_by(8'h80, o_sent + R3_REQUEST_TIMEOUT * TICK_CYCLES + AGEING_CYCLES + 2 * PACKET_CYCLES);
    // e's copy is cancelled once the scan has read the live entries, which takes at most a slot each
    check_answer_by(8'h90, failed_at + 256 * 4 + AGEING_CYCLES + 2 * PACKET_CYCLES);
    // x's error response is owed while e's waits, so its bound counts from e's
    check_answer_by(8'h70, e_answered + AGEING_CYCLES + 3 * PACKET_CYCLES);
    for (int index = 0; index < 2; index++) begin
      check_answer_by(8'hA0 + index, a_sent + R3_REQUEST_TIMEOUT * TICK_CYCLES + AGEING_CYCLES + 4 * PACKET_CYCLES);
    end
  endtask

  // R4: a scan keeps the sixteen oldest of twenty candidates, and all sixteen time out while the set ahead of
  // them is held, so the four left out are found only by scanning again
  task automatic case_r4();
    int none[$];
    int kept[$];
    int left_out[$];
    register_write(CONTROL, 16'h0010);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(REQUEST_TIMEOUT, 16'd8);
    register_write(DRAIN_TIMEOUT, 16'd24);
    register_write(ROUTE_STANDBY + 15'h44, 16'h0002);
    register_write(ROUTE_STANDBY + 15'h66, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h77, 16'h0001);
    register_write(COMMAND, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h44, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h66, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h77, 16'h0001);
    reads_lost[PLANE_B][8'h44] = 1'b1;

    // o to 0x44 on B is lost and counts until its drain timeout, so h to 0x44 holds the head of A
    host_read(8'h44, 8'h80);
    wait_cycles(100);
    register_write(COMMAND, 16'h0001);
    for (int number = 1; number <= 16; number++) begin
      host_write(8'h44, 8'h80 + number, number, 1'b1);
      kept.push_back(number);
    end

    // sixteen requests and four plain writes wait behind them on A
    for (int index = 0; index < 16; index++) begin
      host_write(8'h66, 8'hA0 + index, 100 + index);
    end
    for (int index = 0; index < 4; index++) begin
      host_write(8'h77, 8'hC0 + index, 200 + index, 1'b1);
      left_out.push_back(200 + index);
    end
    while (host_queue.items.size() != 0) begin
      wait_cycles(64);
    end
    wait_cycles(100);

    // plane A fails by command, and the requests time out long before o stops counting
    register_write(CONTROL, 16'h0014);
    wait_settled(12000);
    check_order(8'h44, kept);
    check_order(8'h66, none);
    check_order(8'h77, left_out);
    check_answer(8'h80, 1);
    for (int index = 0; index < 16; index++) begin
      check_answer(8'hA0 + index, 1);
    end
  endtask

  // R5: four paths on A are in the running scope when a fifth fails. Its scope waits behind the running one,
  // so s5 to 0x15 stays at the head of B, q1 to 0x11 waits behind it, and the replay of w to 0x11 waits for q1.
  task automatic r5_routes(logic [15:0] to_11, logic [15:0] to_15);
    for (int dest = 8'h11; dest <= 8'h16; dest++) begin
      register_write(ROUTE_STANDBY + 15'(dest), (dest == 8'h11) ? to_11 : ((dest == 8'h15) ? to_15 : 16'h0005));
    end
    register_write(COMMAND, 16'h0001);
  endtask

  task automatic case_r5();
    register_write(CONTROL, 16'h0010);
    register_write(MISS_THRESHOLD, 16'd1);
    register_write(PROBE_INTERVAL, 16'd2);
    register_write(PROBE_TIMEOUT, 16'd1);
    register_write(PROBE_OVERDUE, 16'd1);
    register_write(REQUEST_TIMEOUT, 16'd60);
    register_write(DRAIN_TIMEOUT, 16'd8);
    r5_routes(16'h0006, 16'h0005);
    reads_lost[PLANE_A][8'h15] = 1'b1;

    // k5 to 0x15 on A is lost, so s5, routed to B, waits at the head of B with q1 behind it
    host_read(8'h15, 8'h50);
    wait_cycles(100);
    r5_routes(16'h0006, 16'h0006);
    host_write(8'h15, 8'h51, 2, 1'b1);
    host_write(8'h11, 8'h52, 3);
    wait_cycles(100);

    // w to 0x11 on A waits for q1
    r5_routes(16'h0005, 16'h0006);
    host_write(8'h11, 8'h53, 4, 1'b1);
    wait_cycles(100);

    // the probes fail paths 0x11 to 0x14 on A and then 0x15, while 0x16 keeps plane A up
    register_write(CONTROL, 16'h0011);
    for (int dest = 8'h11; dest <= 8'h14; dest++) begin
      dead[PLANE_A][dest] = 1'b1;
    end
    for (int dest = 8'h11; dest <= 8'h14; dest++) begin
      wait_path_failed(dest);
    end
    dead[PLANE_A][8'h15] = 1'b1;
    wait_path_failed(8'h15);

    // 0x15 must join the scope, so that k5 is replayed on B and answered there and s5, q1 and w follow
    wait_settled(24000);
    check_order(8'h15, '{2});
    check_order(8'h11, '{3, 4});
    check_answer(8'h50, 0);
    check_answer(8'h52, 0);
  endtask

  // R6, R6b: one or two timed-out redundant requests to 0x5E, whose copies on A wait behind the held head h,
  // must get their error responses within the interface's bound with no plane failure. Both paths to 0x5E are
  // silent, so only the drain timeout of o ahead of h can let the copies go.
  task automatic case_r6(int requests);
    int      request_timeout = 4;
    int      drain_timeout = 40;
    longint  o_sent;
    longint  e_sent[$];
    longint  held_until;
    longint  due[$];
    longint  at;
    bit      missed;
    register_write(CONTROL, 16'h0010);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(REQUEST_TIMEOUT, 16'(request_timeout));
    register_write(DRAIN_TIMEOUT, 16'(drain_timeout));
    for (int table_index = 0; table_index < 2; table_index++) begin
      register_write(ROUTE_STANDBY + 15'h44, (table_index == 0) ? 16'h0002 : 16'h0001);
      register_write(ROUTE_STANDBY + 15'h5E, 16'h0003);
      if (table_index == 0) begin
        register_write(COMMAND, 16'h0001);
      end
    end
    reads_lost[PLANE_B][8'h44] = 1'b1;
    dead[PLANE_A][8'h5E] = 1'b1;
    dead[PLANE_B][8'h5E] = 1'b1;

    // o to 0x44 on B times out and counts until its drain timeout, so h to 0x44 holds the head of A
    host_read(8'h44, 8'h80);
    wait_host_sent(o_sent);
    wait_cycles(100);
    register_write(COMMAND, 16'h0001);
    host_write(8'h44, 8'h81, 1, 1'b1);
    while (answers_to(8'h80) == 0) begin
      wait_cycles(64);
    end

    // each e times out with its copy on B lost and its copy on A behind h
    for (int index = 0; index < requests; index++) begin
      host_write(8'h5E, 8'h90 + index, 500 + index);
      wait_host_sent(at);
      e_sent.push_back(at);
    end

    // bound: h leaves once o has timed out and drained, then the copies ahead of e on A and the error
    // responses ahead of it at the host each take a packet
    held_until = o_sent + (request_timeout + drain_timeout) * TICK_CYCLES + 2 * AGEING_CYCLES;
    for (int index = 0; index < requests; index++) begin
      at = e_sent[index] + request_timeout * TICK_CYCLES + AGEING_CYCLES;
      if (at < held_until + (index + 2) * PACKET_CYCLES) begin
        at = held_until + (index + 2) * PACKET_CYCLES;
      end
      due.push_back(at + (index + 2) * PACKET_CYCLES);
      $display("error response to TID %02x due by cycle %0d: o sent by %0d, e by %0d, REQUEST_TIMEOUT %0d, DRAIN_TIMEOUT %0d",
               8'h90 + index, due[index], o_sent, e_sent[index], request_timeout, drain_timeout);
    end

    missed = 1'b0;
    for (int index = 0; index < requests; index++) begin
      while (cycle < due[index] && answers_to(8'h90 + index) == 0) begin
        wait_cycles(16);
      end
      if (answers_to(8'h90 + index) == 0) begin
        fail($sformatf("no error response to TID %02x by cycle %0d, its bound with the wait behind h (h %0s on A)",
                       8'h90 + index, due[index], sent_on(PLANE_A, 8'h44, 1) != 0 ? "sent" : "still held"));
        missed = 1'b1;
      end else begin
        $display("error response to TID %02x at cycle %0d", 8'h90 + index, answer_at(8'h90 + index));
      end
    end
    if (missed) begin
      return;
    end

    wait_settled(16000);
    check_order(8'h44, '{1});
    check_answer(8'h80, 1);
    for (int index = 0; index < requests; index++) begin
      check_answer(8'h90 + index, 1);
    end
  endtask

  // R7, R8: answers held on the paths to 0x44 on B and 0x77 on A keep h at the head of A and the writes to
  // 0x77 at the head of B, with the copies of the redundant requests behind both. Plane A fails by command
  // while the writes to 0x77 are being sent, so the replay cancels every A copy with a health update.
  localparam int HELD_WRITES = 40;

  task automatic case_held_writes(int requests);
    int writes[$];
    int redundant[$];
    register_write(CONTROL, 16'h0010);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(REQUEST_TIMEOUT, 16'd60);
    register_write(DRAIN_TIMEOUT, 16'd8);
    for (int table_index = 0; table_index < 2; table_index++) begin
      register_write(ROUTE_STANDBY + 15'h44, (table_index == 0) ? 16'h0002 : 16'h0001);
      register_write(ROUTE_STANDBY + 15'h77, (table_index == 0) ? 16'h0001 : 16'h0002);
      register_write(ROUTE_STANDBY + 15'h66, 16'h0003);
      if (table_index == 0) begin
        register_write(COMMAND, 16'h0001);
      end
    end
    answers_held[PLANE_B][8'h44] = 1'b1;
    answers_held[PLANE_A][8'h77] = 1'b1;

    // o to 0x44 on B and q to 0x77 on A wait for their answers
    host_read(8'h44, 8'h80);
    host_write(8'h77, 8'h81, 1);
    writes.push_back(1);
    wait_cycles(100);
    register_write(COMMAND, 16'h0001);

    // h waits behind o, the writes behind q, and the redundant requests behind both
    host_write(8'h44, 8'h82, 1, 1'b1);
    for (int index = 0; index < HELD_WRITES; index++) begin
      host_write(8'h77, index % 16, 2 + index, 1'b1);
      writes.push_back(2 + index);
    end
    for (int index = 0; index < requests; index++) begin
      host_write(8'h66, 8'hA0 + index, 100 + index);
      redundant.push_back(100 + index);
    end
    while (host_queue.items.size() != 0) begin
      wait_cycles(64);
    end
    wait_cycles(100);

    // q's answer lets the writes go, and plane A fails by command while B sends them
    release_answers(PLANE_A, 8'h77);
    while (sent_on(PLANE_B, 8'h77, 2) == 0) begin
      wait_cycles(16);
    end
    register_write(CONTROL, 16'h0014);
    wait_cycles(1000);
    release_answers(PLANE_B, 8'h44);
    wait_settled(12000);
    check_order(8'h77, writes);
    check_order(8'h44, '{1});
    check_order(8'h66, redundant);
    check_answer(8'h80, 0);
    check_answer(8'h81, 0);
    for (int index = 0; index < requests; index++) begin
      check_answer(8'hA0 + index, 0);
      if (sent_on(PLANE_A, 8'h66, 100 + index) != 0) begin
        fail($sformatf("copy of %0d to 0x66 was sent on A", 100 + index));
      end
    end
  endtask

  // R12: e to 0x5A on B times out while its only copy waits at B behind h, which the ordering rule holds. The
  // copy never leaves, so the timeout is no miss on B, and path 0x5A on B, which answers everything, stays up.
  task automatic case_r12();
    int      request_timeout = 4;
    int      none[$];
    longint  e_sent;
    longint  due;
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] value;
    register_write(CONTROL, 16'h0010);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(REQUEST_TIMEOUT, 16'(request_timeout));
    register_write(DRAIN_TIMEOUT, 16'd40);
    for (int table_index = 0; table_index < 2; table_index++) begin
      register_write(ROUTE_STANDBY + 15'h44, (table_index == 0) ? 16'h0001 : 16'h0002);
      register_write(ROUTE_STANDBY + 15'h5A, 16'h0002);
      if (table_index == 0) begin
        register_write(COMMAND, 16'h0001);
      end
    end
    reads_lost[PLANE_A][8'h44] = 1'b1;

    // o to 0x44 on A times out and counts until its drain timeout, so h to 0x44 holds the head of B
    host_read(8'h44, 8'h80);
    wait_cycles(100);
    register_write(COMMAND, 16'h0001);
    host_write(8'h44, 8'h81, 1, 1'b1);
    while (answers_to(8'h80) == 0) begin
      wait_cycles(64);
    end

    // o's own miss on A was counted with the threshold off, so that path 0x44 on A does not fail
    register_write(MISS_THRESHOLD, 16'd1);

    // e times out behind h
    host_write(8'h5A, 8'h90, 500);
    wait_host_sent(e_sent);
    due = e_sent + request_timeout * TICK_CYCLES + AGEING_CYCLES + 4 * PACKET_CYCLES;
    while (cycle < due && answers_to(8'h90) == 0) begin
      wait_cycles(16);
    end
    if (answers_to(8'h90) == 0) begin
      fail($sformatf("no error response to TID 90 by cycle %0d", due));
    end
    if (sent_on(PLANE_B, 8'h44, 1) != 0 || sent_on(PLANE_B, 8'h5A, 500) != 0) begin
      fail("h or e left on B before e timed out, so e's copy was not held");
    end

    // path 0x5A on B neither failed nor missed
    register_read(STATUS, value);
    register_read(HEALTH_LOW + 15'h5A, low);
    register_read(HEALTH_HIGH + 15'h5A, high);
    $display("0x5A after e's timeout: health %04x%04x, status %04x", high, low, value);
    if (high[11] || high[9:6] != 4'd0) begin
      fail($sformatf("path 0x5A on B %0s with %0d misses after e timed out unsent", high[11] ? "failed" : "up",
                     high[9:6]));
    end
    if (value[3] || value[5]) begin
      fail($sformatf("plane B failed or replayed after e timed out unsent, status %04x", value));
    end

    wait_settled(16000);
    check_order(8'h44, '{1});
    check_order(8'h5A, none);
    check_answer(8'h80, 1);
    check_answer(8'h90, 1);
  endtask

  // R9: path 0x11 on A failed in a scope of A that has ended. A later scope of A, for path 0x22, must still let
  // the heads of B to 0x11 go, or h to 0x11 holds B and w1 behind it, and the replay of w2 waits for w1.
  task automatic r9_routes(logic [15:0] to_22, logic [15:0] to_33);
    register_write(ROUTE_STANDBY + 15'h11, 16'h0005);
    register_write(ROUTE_STANDBY + 15'h22, to_22);
    register_write(ROUTE_STANDBY + 15'h33, to_33);
    register_write(ROUTE_STANDBY + 15'h66, 16'h0005);
    register_write(COMMAND, 16'h0001);
  endtask

  task automatic wait_replay_a(bit pending, int limit, output bit reached);
    logic [15:0] value;
    longint start;
    start = cycle;
    do begin
      register_read(STATUS, value);
    end while ((value[4] != pending) && (cycle - start < limit));
    reached = (value[4] == pending);
  endtask

  function automatic int host_packets_on(int plane, longint after);
    seen_list list;
    int count;
    list = seen_of(plane);
    count = 0;
    foreach (list.items[index]) begin
      if ((list.items[index].at > after) && (list.items[index].bytes[0][7:4] != 4'h8)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic case_r9();
    longint released_at;
    longint p_sent;
    bit reached;
    register_write(CONTROL, 16'h0010);
    register_write(MISS_THRESHOLD, 16'd1);
    register_write(PROBE_INTERVAL, 16'd2);
    register_write(PROBE_TIMEOUT, 16'd1);
    register_write(PROBE_OVERDUE, 16'd1);
    register_write(REQUEST_TIMEOUT, 16'd100);
    register_write(DRAIN_TIMEOUT, 16'd8);
    r9_routes(16'h0006, 16'h0001);
    dead[PLANE_A][8'h11] = 1'b1;
    answers_held[PLANE_A][8'h33] = 1'b1;

    // path 0x11 on A fails with nothing to replay, and its scope ends
    register_write(CONTROL, 16'h0011);
    wait_path_failed(8'h11);
    wait_replay_a(1'b0, 8000, reached);
    if (!reached) begin
      fail("the scope of path 0x11 on A did not end");
    end

    // o to 0x33 on A waits for its answer, so p to 0x33 holds the head of B, with h to 0x11 and w1 to 0x22
    // behind it
    host_read(8'h33, 8'h40);
    wait_cycles(100);
    r9_routes(16'h0006, 16'h0002);
    host_write(8'h33, 8'h41, 30, 1'b1);
    host_write(8'h11, 8'h42, 10, 1'b1);
    host_write(8'h22, 8'h43, 21);
    wait_cycles(100);

    // w2 to 0x22 starts a pending set on A and waits at its head for w1
    r9_routes(16'h0005, 16'h0002);
    host_write(8'h22, 8'h44, 22, 1'b1);
    wait_cycles(200);
    if (sent_on(PLANE_B, 8'h33, 30) != 0 || sent_on(PLANE_B, 8'h11, 10) != 0 || sent_on(PLANE_B, 8'h22, 21) != 0 ||
        sent_on(PLANE_A, 8'h22, 22) != 0) begin
      fail("p, h, w1 or w2 left before the scenario holds them");
    end

    // path 0x22 on A fails and a new scope of A starts, then o's answer lets p go and h reaches the head of B
    dead[PLANE_A][8'h22] = 1'b1;
    wait_path_failed(8'h22);
    wait_replay_a(1'b1, 2000, reached);
    if (!reached) begin
      fail("no replay pending on A after path 0x22 failed");
    end
    release_answers(PLANE_A, 8'h33);
    released_at = cycle;
    while (sent_on(PLANE_B, 8'h33, 30) == 0 && cycle - released_at < 2000) begin
      wait_cycles(16);
    end
    p_sent = cycle;
    wait_replay_a(1'b0, 12000, reached);
    if (!reached) begin
      fail($sformatf("replay still pending on A %0d cycles after p left, and B sent %0d host packets after p",
                     cycle - p_sent, host_packets_on(PLANE_B, p_sent)));
    end
    wait_settled(4000);
    check_order(8'h33, '{30});
    check_order(8'h11, '{10});
    check_order(8'h22, '{21, 22});
    check_answer(8'h40, 0);
    if (sent_on(PLANE_A, 8'h11, 10) != 0) begin
      fail("h was sent on A");
    end
  endtask

  // R10: r2 to 0x50 times out while the error response of e waits for e's copy behind h, so r2's is owed.
  // r2's copy had not left, so the timeout cancels it and r2 stops counting at once, which lets w3 go on B.
  // When path 0x50 on A fails later, r2 is still issued and owed, and must never reach 0x50. r2 waits behind
  // e instead of being lost on A, because a lost r2 would have left ahead of h. It would then either time out
  // before e, or be younger than o, whose drain ends the wait of e before r2 passes its own drain age.
  task automatic r10_routes(logic [15:0] to_44, logic [15:0] to_50);
    register_write(ROUTE_STANDBY + 15'h44, to_44);
    register_write(ROUTE_STANDBY + 15'h50, to_50);
    register_write(ROUTE_STANDBY + 15'h55, 16'h0002);
    register_write(ROUTE_STANDBY + 15'h5E, 16'h0003);
    register_write(ROUTE_STANDBY + 15'h66, 16'h0007);
  endtask

  task automatic case_r10();
    longint o_sent;
    longint r2_sent;
    longint at;
    bit reached;
    register_write(CONTROL, 16'h0010);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(PROBE_INTERVAL, 16'd2);
    register_write(PROBE_TIMEOUT, 16'd1);
    register_write(PROBE_OVERDUE, 16'd1);
    register_write(REQUEST_TIMEOUT, 16'd40);
    register_write(DRAIN_TIMEOUT, 16'd48);
    r10_routes(16'h0002, 16'h0005);
    register_write(COMMAND, 16'h0001);
    r10_routes(16'h0001, 16'h0005);
    reads_lost[PLANE_B][8'h44] = 1'b1;
    dead[PLANE_B][8'h5E] = 1'b1;

    // o to 0x44 on B is lost and counts until its drain timeout, so h to 0x44 holds the head of A
    host_read(8'h44, 8'h80);
    wait_host_sent(o_sent);
    wait_cycles(100);
    register_write(COMMAND, 16'h0001);
    host_write(8'h44, 8'h81, 1, 1'b1);

    // e's copy on B is lost and its copy on A waits behind h. r2 waits behind e, and the two writes to 0x55
    // on B keep it at least a unit younger, so that e times out first.
    host_read(8'h5E, 8'h90);
    host_write(8'h55, 8'h91, 900, 1'b1);
    host_write(8'h55, 8'h92, 901, 1'b1);
    host_write(8'h50, 8'h20, 300);
    wait_host_sent(r2_sent);

    // w3 to 0x50 on B starts a pending set behind r2 and waits at the head of B. It comes late enough that
    // its held answer is let go before its own timeout.
    r10_routes(16'h0001, 16'h0006);
    while (cycle < r2_sent + 7000) begin
      wait_cycles(16);
    end
    register_write(COMMAND, 16'h0001);
    answers_held[PLANE_B][8'h50] = 1'b1;
    host_write(8'h50, 8'h21, 301);
    at = cycle;
    while (sent_on(PLANE_B, 8'h50, 301) == 0 && cycle - at < 12000) begin
      wait_cycles(16);
    end
    if (sent_on(PLANE_B, 8'h50, 301) == 0) begin
      fail("w3 did not leave on B after r2 timed out");
    end
    if (answers_to(8'h90) != 0 || answers_to(8'h20) != 0) begin
      fail("the error response of e or r2 reached the host before w3 left, so r2 was not owed");
    end
    $display("w3 sent on B at cycle %0d, %0d cycles after r2, with the error responses of e and r2 waiting", cycle,
             cycle - r2_sent);

    // w4 to 0x50 on A starts a pending set behind w3 and waits on A behind h. Once w3 is answered, the
    // ordering epoch of 0x50 is r2's again, so a replay of r2 would not be held.
    register_write(COMMAND, 16'h0001);
    host_write(8'h50, 8'h22, 302, 1'b1);
    wait_host_sent(at);
    wait_cycles(50);
    release_answers(PLANE_B, 8'h50);

    // path 0x50 on A fails by probe misses while e still waits
    dead[PLANE_A][8'h50] = 1'b1;
    register_write(MISS_THRESHOLD, 16'd1);
    register_write(CONTROL, 16'h0011);
    wait_path_failed(8'h50);
    wait_replay_a(1'b0, 8000, reached);
    if (!reached) begin
      fail("the scope of path 0x50 on A did not end");
    end
    if (answers_to(8'h90) != 0) begin
      fail("e's error response reached the host before the scope of 0x50 ended, so r2 was no longer owed");
    end
    $display("scope of path 0x50 on A ended by cycle %0d, the error responses of e and r2 still waiting", cycle);

    wait_settled(20000);
    foreach (arrivals[index]) begin
      if (arrivals[index].dest == 8'h50 && arrivals[index].number == 300) begin
        fail($sformatf("r2 reached 0x50 at cycle %0d over plane %s, after w3", arrivals[index].at,
                       arrivals[index].plane == PLANE_A ? "A" : "B"));
      end
    end
    check_order(8'h50, '{301, 302});
    check_order(8'h44, '{1});
    check_order(8'h55, '{900, 901});
    check_answer(8'h80, 1);
    check_answer(8'h90, 1);
    check_answer(8'h20, 1);
    check_answer(8'h21, 0);
    if (sent_on(PLANE_A, 8'h50, 300) != 0) begin
      fail("r2 was sent on A");
    end
  endtask

  // R11: r1's error response waits for r1's copy behind h1 on B, and r2 and r3 time out meanwhile, so theirs
  // are owed. r2's copy waits behind h2, which is held about 20 ticks longer than h1, while r3 has no copy
  // queued. Once r1's is written, r3's must follow within an ageing pass and not wait for r2's copy.
  task automatic r11_routes(logic [15:0] to_44, logic [15:0] to_45);
    register_write(ROUTE_STANDBY + 15'h44, to_44);
    register_write(ROUTE_STANDBY + 15'h45, to_45);
    register_write(ROUTE_STANDBY + 15'h5E, 16'h0003);
    register_write(ROUTE_STANDBY + 15'h5F, 16'h0003);
    register_write(ROUTE_STANDBY + 15'h66, 16'h0001);
  endtask

  task automatic case_r11();
    longint x1_sent;
    longint x2_sent;
    longint first_at;
    longint third_at;
    longint bound;
    register_write(CONTROL, 16'h0010);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(REQUEST_TIMEOUT, 16'd4);
    register_write(DRAIN_TIMEOUT, 16'd40);
    r11_routes(16'h0001, 16'h0001);
    register_write(COMMAND, 16'h0001);
    r11_routes(16'h0002, 16'h0001);
    reads_lost[PLANE_A][8'h44] = 1'b1;
    reads_lost[PLANE_A][8'h45] = 1'b1;
    reads_lost[PLANE_A][8'h5E] = 1'b1;
    reads_lost[PLANE_A][8'h5F] = 1'b1;
    reads_lost[PLANE_A][8'h66] = 1'b1;

    // x1 to 0x44 on A is lost and counts until its drain timeout, so h1 to 0x44 holds the head of B with
    // r1's copy behind it
    host_read(8'h44, 8'hB0);
    wait_host_sent(x1_sent);
    wait_cycles(100);
    register_write(COMMAND, 16'h0001);
    host_write(8'h44, 8'hB1, 1, 1'b1);
    host_read(8'h5E, 8'hB2);

    // x2 to 0x45 on A about 20 ticks later holds h2 and r2's copy behind r1's, and r3 goes to 0x66 on A alone
    register_write(ROUTE_STANDBY + 15'h44, 16'h0002);
    register_write(ROUTE_STANDBY + 15'h45, 16'h0002);
    while (cycle < x1_sent + 20 * TICK_CYCLES) begin
      wait_cycles(16);
    end
    host_read(8'h45, 8'hB3);
    wait_host_sent(x2_sent);
    wait_cycles(100);
    register_write(COMMAND, 16'h0001);
    host_write(8'h45, 8'hB4, 2, 1'b1);
    host_read(8'h5F, 8'hB5);
    host_read(8'h66, 8'hB6);

    // r1's error response goes once x1 has drained and h1 has left
    while (answers_to(8'hB2) == 0 && cycle < x1_sent + 60 * TICK_CYCLES) begin
      wait_cycles(16);
    end
    if (answers_to(8'hB2) == 0) begin
      fail("no error response to r1 by 60 ticks after x1");
      return;
    end
    first_at = answer_at(8'hB2);
    if (answers_to(8'hB5) != 0 || answers_to(8'hB6) != 0) begin
      fail("the error response of r2 or r3 came before r1's, so neither was owed");
    end

    // both error responses are 8 bytes, so their last bytes are as far apart as their first
    bound = first_at + AGEING_CYCLES + PACKET_CYCLES;
    while (answers_to(8'hB6) == 0 && cycle < bound + 64) begin
      wait_cycles(16);
    end
    $display("bound for r3's error response: %0d cycles after r1's (AGEING_CYCLES %0d + PACKET_CYCLES %0d)",
             AGEING_CYCLES + PACKET_CYCLES, AGEING_CYCLES, PACKET_CYCLES);
    if (answers_to(8'hB6) == 0 || answer_at(8'hB6) > bound) begin
      while (answers_to(8'hB6) == 0 && cycle < x2_sent + 60 * TICK_CYCLES) begin
        wait_cycles(16);
      end
      third_at = answer_at(8'hB6);
      if (third_at < 0) begin
        fail($sformatf("no error response to r3 by cycle %0d, r1's at cycle %0d", cycle, first_at));
      end else begin
        fail($sformatf("r3's error response at cycle %0d, %0d cycles after r1's at cycle %0d, past the bound of %0d",
                       third_at, third_at - first_at, first_at, AGEING_CYCLES + PACKET_CYCLES));
      end
    end else begin
      third_at = answer_at(8'hB6);
      $display("r1's error response at cycle %0d, r3's at cycle %0d, %0d cycles later", first_at, third_at,
               third_at - first_at);
    end

    wait_settled(16000);
    check_order(8'h44, '{1});
    check_order(8'h45, '{2});
    for (int tid = 8'hB0; tid <= 8'hB6; tid++) begin
      if (tid != 8'hB1 && tid != 8'hB4) begin
        check_answer(tid, 1);
      end
    end
  endtask

  // a good response from a destination refreshes its path on the plane that carried it and counts a miss
  // on neither plane, so a path never fails under answered traffic
  task automatic case_refresh();
    logic [15:0] value;
    register_write(CONTROL, 16'h0010);
    register_write(MISS_THRESHOLD, 16'd1);
    register_write(ROUTE_STANDBY + 15'h21, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h22, 16'h0002);
    register_write(COMMAND, 16'h0001);

    host_read(8'h21, 8'h30);
    host_read(8'h22, 8'h31);
    wait_cycles(600);
    wait_settled(4000);
    check_answer(8'h30, 0);
    check_answer(8'h31, 0);

    for (int dest = 8'h21; dest <= 8'h22; dest++) begin
      register_read(HEALTH_HIGH + 15'(dest), value);
      if (value[11:10] != 2'b00 || value[9:2] != 8'd0) begin
        fail($sformatf("destination %02x after its answer: %0d misses on A, %0d on B, failed paths %b", dest,
                       value[5:2], value[9:6], value[11:10]));
      end
    end
    register_read(STATUS, value);
    if (value[5:4] != 2'b00) begin
      fail($sformatf("a replay is pending after answered reads, status %04x", value));
    end
  endtask

  // Both staging buffers of plane A are still taken when a third answer starts. The decision pipeline keeps
  // up at the full port rate, so the case holds plane A's decisions for 200 cycles in each round while the
  // answers come back to back. The third answer is dropped whole and counted, its B copy is accepted, and
  // the staged ones reach the host unchanged.
  localparam int STAGING_DESTINATIONS = 32;
  localparam int STAGING_ROUNDS = 12;
  localparam int STAGING_READS = 60;

  task automatic case_staging();
    logic [15:0] value;
    int dest;
    int tid;
    int answered;
    register_write(CONTROL, 16'h0011);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(PROBE_INTERVAL, 16'd2);
    register_write(PROBE_TIMEOUT, 16'd1);
    register_write(PROBE_OVERDUE, 16'd1);
    for (dest = 8'h40; dest < 8'h40 + STAGING_DESTINATIONS; dest++) begin
      register_write(ROUTE_STANDBY + 15'(dest), 16'h0007);
      answer_length[dest] = (dest % 2 == 0) ? 8 : 0;
    end
    register_write(COMMAND, 16'h0001);

    // redundant reads, answered on both planes
    for (int round = 0; round < STAGING_ROUNDS; round++) begin
      latency = 2 + round;
      for (int index = 0; index < STAGING_READS; index++) begin
        host_read(8'h40 + index % STAGING_DESTINATIONS, index);
      end
      wait_cycles(400);
      force dut.u_a_ingress.decide_valid = 1'b0;
      wait_cycles(200);
      release dut.u_a_ingress.decide_valid;
      while (host_queue.items.size() != 0) begin
        wait_cycles(16);
      end
      wait_cycles(600);
    end

    // the sweeps keep probe entries live, so the case waits for the answers alone
    for (int waited = 0; waited < 20000 && host_seen.size() < STAGING_ROUNDS * STAGING_READS; waited += 64) begin
      wait_cycles(64);
    end

    // every answer that the host got is the one its destination sent
    answered = 0;
    foreach (host_seen[index]) begin
      tid = int'(host_seen[index].bytes[3]);
      dest = int'(host_seen[index].bytes[2]);
      if (!host_seen[index].good || host_seen[index].bytes[0][7:4] != 4'hD || dest < 8'h40 ||
          dest >= 8'h40 + STAGING_DESTINATIONS) begin
        fail($sformatf("host got %p", host_seen[index].bytes));
        continue;
      end
      answered++;
      if ({host_seen[index].bytes[4], host_seen[index].bytes[5]} != 16'h0000 ||
          int'(host_seen[index].bytes[0][3:0]) != answer_length[dest] ||
          host_seen[index].bytes.size() != 6 + answer_length[dest]) begin
        fail($sformatf("answer to host TID %02x from %02x has status %02x%02x and length %0d in %0d bytes, expected 0 and %0d",
                       tid, dest, host_seen[index].bytes[4], host_seen[index].bytes[5], host_seen[index].bytes[0][3:0],
                       host_seen[index].bytes.size(), answer_length[dest]));
        continue;
      end
      for (int position = 0; position < answer_length[dest]; position++) begin
        if (host_seen[index].bytes[6 + position] != 8'(dest + position)) begin
          fail($sformatf("answer to host TID %02x from %02x has payload byte %0d %02x", tid, dest, position,
                         host_seen[index].bytes[6 + position]));
        end
      end
    end

    // the case must reach a full staging, or it shows nothing
    register_read(15'h001E, value);
    $display("plane packets dropped with the staging full: %0d, answers to the host: %0d", value, answered);
    if (answered != STAGING_ROUNDS * STAGING_READS) begin
      fail($sformatf("host got %0d answers to %0d reads", answered, STAGING_ROUNDS * STAGING_READS));
    end
    if (value == 16'd0) begin
      fail("no plane packet found both staging buffers taken, so the case no longer reaches that state");
    end
  endtask

  // A refusal arrives in the cycle in which a waiting one is loaded. That needs a refusal waiting behind
  // an answer that ends in the slot of the next one, and the memory schedule in step with the port slots.
  // Random reads, half of them refused, with answers of odd lengths reach it several times.
  task automatic case_refusals();
    int kinds[$];
    register_write(CONTROL, 16'h0010);
    for (int dest = 8'h21; dest <= 8'h24; dest++) begin
      register_write(ROUTE_STANDBY + 15'(dest), 16'h0001);
      answer_length[dest] = 2 * (dest - 8'h20) - 1;
    end
    register_write(COMMAND, 16'h0001);
    if (dut.core_phase != dut.phase) begin
      fail($sformatf("memory phase %0d beside port phase %0d, so no refusal can meet a load", dut.core_phase, dut.phase));
    end

    for (int index = 0; index < 200; index++) begin
      kinds.push_back($urandom_range(0, 7));
      if (kinds[index] < 4) begin
        host_read(8'h21 + kinds[index], index);
      end else begin
        host_read(8'h40, index);
      end
    end
    wait_cycles(9000);

    foreach (kinds[index]) begin
      check_answer(index, kinds[index] < 4 ? 16'h0000 : 16'h0003);
    end
    $display("a refusal arrived as a waiting one was loaded %0d times", refusal_meets_load);
    if (refusal_meets_load == 0) begin
      fail("no refusal arrived as one was loaded, so the case no longer reaches that state");
    end
  endtask

  int refusal_meets_load = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_host_merge.load_refusal && dut.u_host_merge.refuse_valid) begin
      refusal_meets_load++;
    end
  end

  `include "health_cases.svh"

  `include "tracker_cases.svh"

  `include "order_cases.svh"

  `include "ingress_cases.svh"

  initial begin
    logic [15:0] value;
    void'($value$plusargs("case=%s", case_name));
    trace = $test$plusargs("trace");
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(400);
    register_read(15'h0000, value);
    if (value != 16'h5250) begin
      fail($sformatf("ID reads %04x", value));
    end
    wait (dut.quiet_done && dut.locked);
    wait_cycles(20);
    if (trace) begin
      register_read(STATUS, value);
      $display("status %04x at cycle %0d", value, cycle);
    end
    case (case_name)
      "f1": case_f1();
      "f9": case_f9();
      "f14": case_f14();
      "r2": case_r2();
      "r3": case_r3();
      "r4": case_r4();
      "r5": case_r5();
      "r6": case_r6(1);
      "r6b": case_r6(2);
      "r7": case_held_writes(4);
      "r8": case_held_writes(24);
      "r12": case_r12();
      "r9": case_r9();
      "r10": case_r10();
      "r11": case_r11();
      "refresh": case_refresh();
      "staging": case_staging();
      "refusals": case_refusals();
      default: begin
        bit found;
        run_health_case(case_name, found);
        if (!found) begin
          run_tracker_case(case_name, found);
        end
        if (!found) begin
          run_order_case(case_name, found);
        end
        if (!found) begin
          run_ingress_case(case_name, found);
        end
        if (!found) begin
          fail("unknown case");
        end
      end
    endcase
    if (trace) begin
      for (int index = 0; index < 14; index++) begin
        $display("counter %02x = %0d", index, dut.u_csr.counter[index]);
      end
    end
    if (errors == 0) begin
      $display("PASS replay %s", case_name);
    end else begin
      $display("FAIL replay %s, %0d errors", case_name, errors);
    end
    $finish;
  end

  always @(posedge clk) begin
    if (trace && dut.u_health_monitor.detected_failed != $past(dut.u_health_monitor.detected_failed)) begin
      $display("cycle %0d detected failed %b", cycle, dut.u_health_monitor.detected_failed);
    end
    if (trace && dut.u_health_monitor.scope_valid) begin
      $display("cycle %0d scope all %b plane %b dest %02x", cycle, dut.u_health_monitor.scope_all,
               dut.u_health_monitor.scope_plane, dut.u_health_monitor.scope_dest);
    end
  end

  logic [3:0] scope_state_seen = 4'd0;

  always @(posedge clk) begin
    if (trace) begin
      if (4'(dut.u_replay_engine.scope_state) != scope_state_seen) begin
        $display("cycle %0d replay scope state %0d", cycle, dut.u_replay_engine.scope_state);
      end
      scope_state_seen <= 4'(dut.u_replay_engine.scope_state);
      if (dut.take_valid && dut.take_done) begin
        $display("cycle %0d take tid %02x plane %b go %b moved %b dest %02x", cycle, dut.take_tid, dut.take_plane,
                 dut.take_go, dut.take_moved, dut.take_dest);
      end
      if (dut.replay_valid && dut.replay_taken) begin
        $display("cycle %0d replay taken tid %02x dest %02x", cycle, dut.replay_tid, dut.replay_dest);
      end
      if (dut.u_replay_engine.absorb) begin
        $display("cycle %0d scope absorbed", cycle);
      end
    end
  end

  // watchdog
  initial begin
    #3ms;
    fail("watchdog");
    $display("FAIL replay %s, watchdog", case_name);
    $finish;
  end

endmodule
