`timescale 1ns / 1ps

module prospero_tb;

  localparam int HOST = 0;
  localparam int PLANE_A = 1;
  localparam int PLANE_B = 2;

  localparam byte unsigned HOST_ID = 8'h01;

  localparam int OP_END = 8'h00;
  localparam int OP_HOST = 8'h01;
  localparam int OP_PATH = 8'h02;
  localparam int OP_SPI = 8'h03;
  localparam int OP_EXPECT_HOST = 8'h05;
  localparam int OP_EXPECT_PLANE = 8'h06;
  localparam int OP_INJECT = 8'h07;
  localparam int OP_RESEND = 8'h08;
  localparam int OP_CHECK = 8'h09;
  localparam int OP_RESET = 8'h0A;
  localparam int OP_BEGIN = 8'h0B;
  localparam int OP_SYNC = 8'h0C;
  localparam int OP_TEST_MODE = 8'h0D;
  localparam int OP_SPI_ABORT = 8'h0E;
  localparam int OP_WORKLOAD = 8'h0F;
  localparam int OP_EXPECT_PROBES = 8'h10;
  localparam int OP_SWEEP_EDGE = 8'h11;
  localparam int OP_PROBE_BEFORE = 8'h12;
  localparam int OP_TURNAROUND_RESETS = 8'h13;
  localparam int OP_EXPECT_ONCE = 8'h14;
  localparam int OP_EXPECT_FIRST = 8'h15;

  localparam int MODE_NORMAL = 0;
  localparam int MODE_DEAD = 1;
  localparam int MODE_TWICE = 2;

  localparam int REG_ID = 16'h0000;
  localparam int REG_CONTROL = 16'h0001;
  localparam int REG_OWN_ID = 16'h0004;
  localparam int REG_REQUEST_TIMEOUT = 16'h0005;
  localparam int REG_COUNTER = 16'h0010;

  localparam int RESET_TO_READY_CYCLES = 16642;
  localparam logic [15:0] ID_VALUE = 16'h5250;

  // pins

  logic       clk = 1'b0;
  logic       sync = 1'b0;
  logic       rst_n = 1'b1;
  logic [7:0] h_rxd = 8'h00;
  logic       h_rxf = 1'b0;
  logic [7:0] a_rxd = 8'h00;
  logic       a_rxf = 1'b0;
  logic [7:0] b_rxd = 8'h00;
  logic       b_rxf = 1'b0;
  wire  [7:0] h_txd;
  wire        h_txf;
  wire  [7:0] a_txd;
  wire        a_txf;
  wire  [7:0] b_txd;
  wire        b_txf;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b0;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       scan_clk = 1'b0;

  prospero_chip dut (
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk(scan_clk)
  );

  // packets

  class packet;
    static int count = 0;
    int id;
    byte unsigned bytes[$];
    longint first_slot;
    longint last_slot;
    longint not_before;
    bit crc_good;
    bit cut;
    int origin;
    longint last_copy;
    bit replayed;

    function new();
      count++;
      id = count;
    endfunction
  endclass

  // Byte queues are passed by reference or inside their packet, because the simulator builds a copy of every
  // queue argument of the per-slot blocks at each clock edge, whether or not the slot calls them.
  function automatic logic [15:0] crc16(packet item, int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {item.bytes[i], 8'h00};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
      end
    end
    return crc;
  endfunction

  function automatic bit crc_ok(packet item);
    int count;
    count = item.bytes.size();
    if (count < 8) begin
      return 1'b0;
    end
    return crc16(item, count - 2) == {item.bytes[count - 2], item.bytes[count - 1]};
  endfunction

  function automatic void append_crc(packet item, bit invert);
    logic [15:0] crc;
    crc = crc16(item, item.bytes.size());
    if (invert) begin
      crc = ~crc;
    end
    item.bytes.push_back(crc[15:8]);
    item.bytes.push_back(crc[7:0]);
  endfunction

  function automatic int kind_of(const ref byte unsigned data[$]);
    return data.size() > 0 ? int'(data[0] >> 4) : -1;
  endfunction

  function automatic bit is_request(int kind);
    return kind == 1 || kind == 2 || kind == 3 || kind == 8;
  endfunction

  function automatic bit expects_response(int kind);
    return kind == 1 || kind == 3 || kind == 8;
  endfunction

  function automatic bit legal(const ref byte unsigned data[$]);
    return data.size() >= 8 && (data[0] & 8'h0F) <= 8 && data.size() == 8 + (data[0] & 8'h0F);
  endfunction

  function automatic string text(const ref byte unsigned data[$]);
    string result;
    result = "";
    foreach (data[i]) begin
      result = {result, $sformatf("%02x", data[i])};
    end
    return result;
  endfunction

  // same packet apart from the TID that the part chose and the CRC
  function automatic bit same_body(packet seen, packet wanted, bit header_only);
    int count;
    bit mask_tid;
    if (seen.bytes.size() < 6 || wanted.bytes.size() < 6) begin
      return 1'b0;
    end
    mask_tid = is_request(kind_of(wanted.bytes));
    count = header_only ? 6 : wanted.bytes.size() - 2;
    if (!header_only && seen.bytes.size() != wanted.bytes.size()) begin
      return 1'b0;
    end
    for (int i = 0; i < count; i++) begin
      if (!(mask_tid && i == 3) && seen.bytes[i] != wanted.bytes[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // run state

  string test_name;
  real period_ns = 7.5;
  int errors = 0;
  longint cycle = 0;
  longint slot = 0;
  logic [1:0] phase = 2'd0;
  bit phase_hold = 1'b0;
  bit phase_skip = 1'b0;
  int sync_drop = 0;
  bit phase0_edge = 1'b0;
  bit board_enable = 1'b1;
  bit pin_check_enable = 1'b0;
  longint pin_check_from = 0;
  longint core_open_cycle = 64'h7FFF_FFFF_FFFF;
  longint reset_cycle = -1;
  longint base = 0;
  string scenario = "start";
  byte unsigned own_id = 8'h00;
  int request_timeout = 40;
  bit plane_failed_by_command[3] = '{default: 1'b0};
  longint failed_slot[3] = '{default: 0};

  task automatic fail(string message);
    errors++;
    $display("BENCH ERROR %0t ns slot %0d %s: %s", $time, slot, scenario, message);
    $fflush();
  endtask

  // board clock, slot strobe and phase

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    logic [1:0] next_phase;
    cycle <= cycle + 1;
    next_phase = phase_hold ? phase : phase_skip ? phase + 2'd2 : phase + 2'd1;
    phase_hold <= 1'b0;
    phase_skip <= 1'b0;
    phase <= next_phase;
    phase0_edge <= next_phase == 2'd0;
    if (next_phase == 2'd0) begin
      slot <= slot + 1;
      if (sync_drop > 0) begin
        sync_drop <= sync_drop - 1;
      end else begin
        sync <= 1'b1;
      end
    end else begin
      sync <= 1'b0;
    end
  end

  // port drivers: one byte per slot, launched at the phase-0 edge

  // per-port queues are associative arrays: in a fixed array of queues this simulator kept one element
  byte unsigned drive_bytes[int][$];
  bit drive_first[int][$];
  packet host_queue[$];
  packet driving[int];

  always @(posedge clk) begin
    if (phase == 2'd3 && !phase_hold) begin
      drive_slot();
    end
  end

  task automatic drive_slot();
    host_start();
    for (int plane = PLANE_A; plane <= PLANE_B; plane++) begin
      emulator_step(plane);
    end
    for (int port = HOST; port <= PLANE_B; port++) begin
      byte unsigned value;
      bit first;
      value = 8'h00;
      first = 1'b0;
      workload_drive(port, drive_bytes[port].size() > 0);
      if (drive_bytes[port].size() > 0) begin
        value = drive_bytes[port].pop_front();
        rx_in_slot[int'(slot + 1)] = 1'b1;
        first = drive_first[port].pop_front();
        if (drive_bytes[port].size() == 0 && driving[port] != null) begin
          driving[port].last_slot = slot + 1;
          sent_whole(port, driving[port]);
          driving[port] = null;
        end
      end
      if (board_enable) begin
        case (port)
          HOST: begin
            h_rxd <= value;
            h_rxf <= first;
          end
          PLANE_A: begin
            a_rxd <= value;
            a_rxf <= first;
          end
          default: begin
            b_rxd <= value;
            b_rxf <= first;
          end
        endcase
      end
    end
  endtask

  task automatic launch(int port, packet item);
    item.first_slot = slot + 1;
    driving[port] = item;
    foreach (item.bytes[i]) begin
      drive_bytes[port].push_back(item.bytes[i]);
      drive_first[port].push_back(i == 0);
    end
    sent_start(port, item);
  endtask

  task automatic host_start();
    if (drive_bytes[HOST].size() == 0 && host_queue.size() > 0 && host_queue[0].not_before <= slot + 1) begin
      launch(HOST, host_queue.pop_front());
    end
  endtask

  // plane emulators: nodes behind each plane, with one memory per node shared by both planes

  int path_mode[3][256];
  int path_latency[3][256];
  packet arriving[int][$];
  packet pending[int][$];
  longint order_count = 0;
  longint pending_order[int];
  byte unsigned node_data[int][$];
  int node_sequence[int];
  bit node_applied[string];
  packet last_response[int][int];
  bit emulator_silent[3] = '{default: 1'b0};

  function automatic int node_key(int dest, int address);
    return dest << 16 | address;
  endfunction

  task automatic emulator_receive(int plane, packet item);
    packet copy;
    int kind;
    if (!item.crc_good || emulator_silent[plane]) begin
      return;
    end
    kind = kind_of(item.bytes);
    if (!is_request(kind) || path_mode[plane][item.bytes[1]] == MODE_DEAD) begin
      return;
    end
    copy = new();
    copy.bytes = item.bytes;
    copy.not_before = item.last_slot + path_latency[plane][item.bytes[1]];
    arriving[plane].push_back(copy);
  endtask

  task automatic node_write(int plane, packet request);
    int key;
    string identity;
    int number;
    byte unsigned payload[$];
    key = node_key(request.bytes[1], {request.bytes[4], request.bytes[5]});
    payload = request.bytes[6:request.bytes.size() - 3];
    identity = $sformatf("%0d:%s", key, text(payload));
    if (node_applied.exists(identity)) begin
      return;
    end
    node_applied[identity] = 1'b1;
    // writes from this bench carry their host number number in the first two payload bytes
    if (payload.size() == 8 && payload[4] == 8'hC3 && payload[5] == 8'h3C) begin
      number = {payload[0], payload[1]};
      if (node_sequence.exists(key) && number < node_sequence[key] && payload[7] != 8'hBB) begin
        fail($sformatf("node %02x address %04x got write %0d after write %0d on plane %s", request.bytes[1],
                       {request.bytes[4], request.bytes[5]}, number, node_sequence[key], plane == PLANE_A ? "A" : "B"));
      end
      if (!node_sequence.exists(key) || number > node_sequence[key]) begin
        node_sequence[key] = number;
      end
    end
    while (payload.size() < 8) begin
      payload.push_back(8'h00);
    end
    node_data[key] = payload;
  endtask

  function automatic void default_data(int dest, int address, ref byte unsigned data[$]);
    data = {dest[7:0], address[15:8], address[7:0], 8'h5A, ~dest[7:0], ~address[15:8], ~address[7:0], 8'hA5};
  endfunction

  task automatic emulator_deliver(int plane);
    int index;
    index = 0;
    while (index < arriving[plane].size()) begin
      packet request;
      packet response;
      int kind;
      int key;
      request = arriving[plane][index];
      if (request.not_before > slot) begin
        index++;
        continue;
      end
      arriving[plane].delete(index);
      kind = kind_of(request.bytes);
      key = node_key(request.bytes[1], {request.bytes[4], request.bytes[5]});
      if (kind == 2 || kind == 3) begin
        node_write(plane, request);
      end
      if (!expects_response(kind)) begin
        continue;
      end
      response = new();
      if (kind == 8) begin
        response.bytes = {8'h90, request.bytes[2], request.bytes[1], request.bytes[3], 8'h00, 8'h00};
      end else if (kind == 1) begin
        byte unsigned data[$];
        if (node_data.exists(key)) begin
          data = node_data[key];
        end else begin
          default_data(request.bytes[1], {request.bytes[4], request.bytes[5]}, data);
        end
        response.bytes = {8'hD8, request.bytes[2], request.bytes[1], request.bytes[3], 8'h00, 8'h00};
        foreach (data[i]) begin
          response.bytes.push_back(data[i]);
        end
      end else begin
        response.bytes = {8'hD0, request.bytes[2], request.bytes[1], request.bytes[3], 8'h00, 8'h00};
      end
      append_crc(response, 1'b0);
      response.not_before = request.not_before;
      response.origin = 1;
      queue_send(plane, response);
      if (kind != 8) begin
        last_response[plane][key] = response;
      end
      if (path_mode[plane][request.bytes[1]] == MODE_TWICE) begin
        packet again;
        again = new();
        again.bytes = response.bytes;
        again.not_before = response.not_before;
        again.origin = 1;
        queue_send(plane, again);
      end
    end
  endtask

  task automatic queue_send(int plane, packet item);
    order_count++;
    pending_order[item.id] = order_count;
    pending[plane].push_back(item);
  endtask

  task automatic emulator_step(int plane);
    int best;
    emulator_deliver(plane);
    if (drive_bytes[plane].size() > 0 || emulator_silent[plane]) begin
      return;
    end
    best = -1;
    for (int i = 0; i < pending[plane].size(); i++) begin
      if (pending[plane][i].not_before <= slot + 1) begin
        if (best < 0 || pending[plane][i].not_before < pending[plane][best].not_before
            || (pending[plane][i].not_before == pending[plane][best].not_before
                && pending_order[pending[plane][i].id] < pending_order[pending[plane][best].id])) begin
          best = i;
        end
      end
    end
    if (best >= 0) begin
      packet item;
      item = pending[plane][best];
      pending[plane].delete(best);
      pending_order.delete(item.id);
      launch(plane, item);
    end
  endtask

  // port monitors: sample the transmit pins in the middle of the slot

  bit monitor_enable = 1'b0;
  longint host_busy_slots = 0;
  longint host_busy_history[int];

  function automatic longint host_busy_at(longint when);
    return host_busy_history.exists(int'(when)) ? host_busy_history[int'(when)] : 0;
  endfunction
  bit collecting[3] = '{default: 1'b0};
  byte unsigned collected[3][16];
  int collected_count[3] = '{default: 0};
  longint collect_first[3] = '{default: 0};
  int receive_total[3] = '{default: 8};
  bit tx_busy[3] = '{default: 1'b0};
  bit last_tx_busy[3] = '{default: 1'b0};

  always @(posedge clk) begin
    if (phase == 2'd1 && !phase_hold && rst_n && !test_mode && monitor_enable) begin
      logic [2:0] frames;
      logic [7:0] values[3];
      frames = {b_txf, a_txf, h_txf};
      values[HOST] = h_txd;
      values[PLANE_A] = a_txd;
      values[PLANE_B] = b_txd;
      for (int port = HOST; port <= PLANE_B; port++) begin
        monitor_port(port, frames[port], values[port]);
      end
      held_slot_end();
      host_busy_slots += tx_busy[HOST];
      host_busy_history[int'(slot)] = host_busy_slots;
      workload_slot();
    end
  end

  longint trace_from = -1;
  longint trace_to = -1;

  task automatic monitor_port(int port, logic frame, logic [7:0] data);
    if (slot >= trace_from && slot <= trace_to) begin
      $display("slot %0d %s frame %b data %02x, in: h %b %02x a %b %02x b %b %02x", slot, port_name(port), frame, data,
               h_rxf, h_rxd, a_rxf, a_rxd, b_rxf, b_rxd);
    end
    if ($isunknown(frame) || (collecting[port] && $isunknown(data))) begin
      fail($sformatf("unknown value on the %s transmit pins", port_name(port)));
      return;
    end
    if (frame) begin
      if (collecting[port]) begin
        finish_receive(port, 1'b1);
      end
      collecting[port] = 1'b1;
      collected_count[port] = 0;
      collect_first[port] = slot;
      receive_total[port] = (data & 8'h0F) <= 8 ? 8 + (data & 8'h0F) : 16;
    end
    tx_busy[port] = collecting[port];
    if (collecting[port]) begin
      tx_in_slot[int'(slot)] = 1'b1;
      // a fixed array, because pushing to a queue in an array of queues kept one element in this simulator
      collected[port][collected_count[port]] = data;
      collected_count[port]++;
      if (collected_count[port] >= receive_total[port]) begin
        finish_receive(port, 1'b0);
      end
    end
    last_tx_busy[port] = tx_busy[port];
  endtask

  task automatic finish_receive(int port, bit cut);
    packet item;
    item = new();
    for (int i = 0; i < collected_count[port]; i++) begin
      item.bytes.push_back(collected[port][i]);
    end
    item.first_slot = collect_first[port];
    item.last_slot = slot + 1;
    item.cut = cut;
    item.crc_good = !cut && crc_ok(item);
    collecting[port] = 1'b0;
    if (port == HOST) begin
      host_received(item);
    end else begin
      plane_received(port, item);
    end
  endtask

  function automatic string port_name(int port);
    return port == HOST ? "host" : port == PLANE_A ? "plane A" : "plane B";
  endfunction

  // transmit pins change only right after phase-0 edges

  logic [26:0] tx_pins_before;
  bit tx_pins_known = 1'b0;

  always @(negedge clk) begin
    logic [26:0] tx_pins;
    tx_pins = {h_txf, h_txd, a_txf, a_txd, b_txf, b_txd};
    if (pin_check_enable && rst_n && !test_mode && cycle > pin_check_from && tx_pins_known) begin
      if (tx_pins != tx_pins_before && !phase0_edge) begin
        fail($sformatf("transmit pins changed after an edge of phase %0d", phase));
      end
    end
    tx_pins_before = tx_pins;
    tx_pins_known = 1'b1;
  end

  // a transmit byte stays on the pins for a whole slot, also across a move of the slot strobe, because the
  // part realigns its slots only in a slot in which every port is idle

  longint tx_changed[3] = '{default: 0};
  logic [8:0] tx_last[3];

  always @(negedge clk) begin
    logic [8:0] now[3];
    now[HOST] = {h_txf, h_txd};
    now[PLANE_A] = {a_txf, a_txd};
    now[PLANE_B] = {b_txf, b_txd};
    for (int port = HOST; port <= PLANE_B; port++) begin
      if (!rst_n || test_mode || !pin_check_enable) begin
        tx_changed[port] = cycle;
      end else if (now[port] !== tx_last[port]) begin
        if (cycle - tx_changed[port] < 4) begin
          fail($sformatf("%s transmit pins held %02x for %0d cycles", port_name(port), tx_last[port][7:0],
                         cycle - tx_changed[port]));
        end
        tx_changed[port] = cycle;
      end
      tx_last[port] = now[port];
    end
  end

  // After a strobe held for one cycle the part keeps its old slots, whose phase-0 edge is the board's phase-3
  // edge, until a board slot has passed in which no port direction carried a byte. A transmit byte spans the
  // last cycle of the board slot before the one in which the monitor sees it, so a slot is idle only when the
  // next one shows no transmit byte either.

  bit held_slots = 1'b0;
  longint held_from = 0;
  bit rx_in_slot[int];
  bit tx_in_slot[int];
  logic [26:0] held_pins_before;
  bit held_pins_known = 1'b0;

  task automatic held_start();
    held_slots = 1'b1;
    held_from = slot;
  endtask

  task automatic held_slot_end();
    int ended;
    ended = int'(slot) - 1;
    if (held_slots && ended > held_from && !rx_in_slot.exists(ended) && !tx_in_slot.exists(ended)
        && !tx_in_slot.exists(int'(slot))) begin
      held_slots = 1'b0;
    end
    rx_in_slot.delete(int'(slot) - 16);
    tx_in_slot.delete(int'(slot) - 16);
  endtask

  always @(negedge clk) begin
    logic [26:0] pins;
    pins = {h_txf, h_txd, a_txf, a_txd, b_txf, b_txd};
    if (held_slots && rst_n && !test_mode && held_pins_known && pins != held_pins_before && phase != 2'd3) begin
      fail($sformatf("transmit pins moved to new slots at a board phase-%0d edge before an idle slot", phase));
    end
    held_pins_before = pins;
    held_pins_known = 1'b1;
  end

  // scoreboard of host requests and their responses

  packet outstanding[int][$];
  packet host_sent[$];
  packet remote_sent[$];
  longint probe_slots[int][$];
  bit workload_active = 1'b0;

  task automatic sent_start(int port, packet item);
    if (port == HOST) begin
      latency_start(item);
      workload_host_start(item);
    end
  endtask

  task automatic sent_whole(int port, packet item);
    int kind;
    if (port != HOST) begin
      if (is_request(kind_of(item.bytes)) && item.origin == 0) begin
        remote_sent.push_back(item);
      end
      workload_plane_end(port, item);
      return;
    end
    host_sent.push_back(item);
    kind = kind_of(item.bytes);
    if (reset_cycle >= 0 && item.first_slot * 4 <= reset_cycle + 8 && item.last_slot * 4 >= reset_cycle - 8) begin
      return;
    end
    if (legal(item.bytes) && crc_ok(item) && expects_response(kind) && item.first_slot * 4 > core_open_cycle + 8) begin
      outstanding[item.bytes[3]].push_back(item);
    end
  endtask

  task automatic host_received(packet item);
    int kind;
    if (!item.crc_good) begin
      if (reset_cycle >= 0 && item.first_slot * 4 <= reset_cycle + 8 && item.last_slot * 4 >= reset_cycle - 8) begin
        return;
      end
      fail($sformatf("host got a packet with a bad CRC: %s", text(item.bytes)));
      return;
    end
    kind = kind_of(item.bytes);
    if (is_request(kind)) begin
      bit found;
      found = 1'b0;
      foreach (remote_sent[i]) begin
        if (remote_sent[i].bytes == item.bytes) begin
          remote_sent.delete(i);
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        fail($sformatf("host got a request that no plane sent: %s", text(item.bytes)));
      end
      workload_remote(item);
    end else if (kind == 8'hD || kind == 8'h9) begin
      match_response(item);
    end else begin
      fail($sformatf("host got a packet of type %0x: %s", kind, text(item.bytes)));
    end
    expect_host_match(item);
    workload_host_tx(item);
    refusal_order(item);
  endtask

  // a refusal waits behind the packet being sent and the one already chosen, but it is chosen at the first
  // boundary after its verdict, so every later packet up to its answer is a refusal too

  longint host_start_slot[$];
  bit host_start_refusal[$];

  function automatic bit is_refusal_answer(packet item);
    return item.bytes.size() == 8 && item.bytes[0] == 8'hD0 && item.bytes[4] == 8'h00
           && (item.bytes[5] == 8'h02 || item.bytes[5] == 8'h03);
  endfunction

  task automatic refusal_order(packet item);
    longint verdict;
    int passed;
    bit refusal;
    refusal = is_refusal_answer(item);
    host_start_slot.push_back(item.first_slot);
    host_start_refusal.push_back(refusal);
    while (host_start_slot.size() > 0 && item.first_slot - host_start_slot[0] > 400) begin
      void'(host_start_slot.pop_front());
      void'(host_start_refusal.pop_front());
    end
    if (!refusal) begin
      return;
    end

    verdict = -1;
    for (int i = host_sent.size() - 1; i >= 0 && verdict < 0; i--) begin
      if (host_sent[i].last_slot < item.first_slot && host_sent[i].bytes.size() >= 4 && host_sent[i].bytes[1] == item.bytes[2]
          && host_sent[i].bytes[2] == item.bytes[1] && host_sent[i].bytes[3] == item.bytes[3]) begin
        verdict = host_sent[i].last_slot;
      end
    end
    if (verdict < 0 || (reset_cycle >= 0 && reset_cycle >= verdict * 4 - 8)) begin
      return;
    end

    // the first packet that starts after the verdict may have been chosen before it
    passed = 0;
    for (int i = 0; i < host_start_slot.size() - 1; i++) begin
      if (host_start_slot[i] > verdict + 2) begin
        passed++;
        if (passed > 1 && !host_start_refusal[i]) begin
          fail($sformatf("refusal %s answered after packet %0d from the end of its request, which was not a refusal",
                         text(item.bytes), passed));
          return;
        end
      end
    end
  endtask

  task automatic match_response(packet item);
    int tid;
    packet request;
    int index;
    tid = item.bytes[3];
    index = -1;
    if (outstanding.exists(tid)) begin
      for (int i = 0; i < outstanding[tid].size(); i++) begin
        if (outstanding[tid][i].bytes[1] == item.bytes[2] && outstanding[tid][i].bytes[2] == item.bytes[1]) begin
          index = i;
          break;
        end
      end
    end
    if (index < 0) begin
      fail($sformatf("host got a response with no request of TID %02x to %02x outstanding: %s", tid, item.bytes[2],
                     text(item.bytes)));
      return;
    end
    request = outstanding[tid][index];
    outstanding[tid].delete(index);
    // a timeout answer comes between N and N + 2 ticks (and 64 cycles) after the request or its replay,
    // plus the slots that the host transmitter spent on other packets
    if (item.bytes[0] == 8'hD0 && item.bytes[4] == 8'h00 && item.bytes[5] == 8'h01) begin
      longint waited;
      longint latest;
      longint busy;
      waited = item.first_slot * 4 - request.first_slot * 4;
      latest = request.last_copy > request.first_slot ? request.last_copy : request.first_slot;
      busy = host_busy_slots - host_busy_at(latest);
      if (waited < longint'(request_timeout) * 256 - 8) begin
        fail($sformatf("timeout answer %0d cycles after the request, before REQUEST_TIMEOUT %0d", waited, request_timeout));
      end
      if ((item.first_slot - latest) * 4 > (longint'(request_timeout) + 2) * 256 + 64 + busy * 4 + 8) begin
        fail($sformatf("timeout answer %0d cycles after the request's last copy, later than REQUEST_TIMEOUT %0d allows",
                       (item.first_slot - latest) * 4, request_timeout));
      end
    end
    if (workload_active && !(item.bytes[4] == 8'h00 && item.bytes[5] == 8'h00)) begin
      fail($sformatf("error response in the workload: %s", text(item.bytes)));
    end
    workload_answered(request);
  endtask

  task automatic forget_outstanding();
    outstanding.delete();
  endtask

  function automatic int outstanding_count();
    int total;
    total = 0;
    foreach (outstanding[tid]) begin
      total += outstanding[tid].size();
    end
    return total;
  endfunction

  task automatic plane_received(int port, packet item);
    bit probe;
    probe = kind_of(item.bytes) == 8 && item.bytes.size() >= 3 && item.bytes[2] == own_id;
    if (reset_cycle >= 0 && item.first_slot * 4 <= reset_cycle + 8 && item.last_slot * 4 >= reset_cycle - 8) begin
      return;
    end
    if (slot >= trace_from && slot <= trace_to) begin
      $display("slot %0d %s packet %s", item.first_slot, port_name(port), text(item.bytes));
    end
    if (probe) begin
      if (!item.crc_good || item.bytes.size() != 8 || item.bytes[0] != 8'h80 || item.bytes[4] != 0 || item.bytes[5] != 0) begin
        fail($sformatf("malformed probe on %s: %s", port_name(port), text(item.bytes)));
      end
      if (plane_failed_by_command[port] && item.first_slot > failed_slot[port] + 8) begin
        fail($sformatf("probe on failed %s: %s", port_name(port), text(item.bytes)));
      end
      probe_slots[port].push_back(item.first_slot - base);
      workload_probe(port, item);
    end else begin
      bit found;
      found = 1'b0;
      for (int i = host_sent.size() - 1; i >= 0 && !found; i--) begin
        if (same_body(item, host_sent[i], !item.crc_good)) begin
          found = 1'b1;
          if (item.first_slot > host_sent[i].last_copy) begin
            host_sent[i].last_copy = item.first_slot;
          end
        end
      end
      if (!found) begin
        fail($sformatf("%s got a packet that the host did not send: %s", port_name(port), text(item.bytes)));
      end
      if (plane_failed_by_command[port] && item.first_slot > failed_slot[port] + 8) begin
        fail($sformatf("%s sent a whole packet after it was failed: %s", port_name(port), text(item.bytes)));
      end
      expect_plane_match(port, item);
      once_first_match(port, item);
      latency_match(port, item);
      workload_plane_tx(port, item);
    end
    order_note(port, item, probe);
    emulator_receive(port, item);
  endtask

  // expectations from the vectors

  packet expect_host[$];
  int expect_host_count[$];
  packet expect_plane[$];
  int expect_plane_port[$];
  int expect_plane_low[$];
  int expect_plane_high[$];
  int expect_plane_seen[$];
  bit expect_plane_bad[$];
  packet host_extra[$];
  packet plane_extra[$];
  int probe_port[$];
  longint probe_from[$];
  longint probe_to[$];
  int probe_low[$];
  int probe_high[$];

  // a packet that must reach the planes exactly once with a good CRC, on either plane
  packet expect_once[$];
  int expect_once_seen[$];

  // the first copy of a packet on a plane, in slots after the other plane was failed by command
  packet expect_first[$];
  int expect_first_port[$];
  int expect_first_limit[$];
  longint expect_first_slot[$];

  task automatic expect_host_match(packet item);
    foreach (expect_host[i]) begin
      if (expect_host_count[i] > 0 && expect_host[i].bytes == item.bytes) begin
        expect_host_count[i]--;
        return;
      end
    end
    if (!workload_active) begin
      host_extra.push_back(item);
    end
  endtask

  task automatic expect_plane_match(int port, packet item);
    int fallback;
    fallback = -1;
    foreach (expect_plane[i]) begin
      if (expect_plane_port[i] == port && expect_plane_bad[i] == !item.crc_good
          && same_body(item, expect_plane[i], !item.crc_good)) begin
        if (expect_plane_seen[i] < expect_plane_high[i]) begin
          expect_plane_seen[i]++;
          return;
        end
        fallback = i;
      end
    end
    if (fallback >= 0) begin
      expect_plane_seen[fallback]++;
    end else if (!workload_active) begin
      item.origin = port;
      plane_extra.push_back(item);
    end
  endtask

  function automatic bit expectations_met();
    foreach (expect_host_count[i]) begin
      if (expect_host_count[i] > 0) begin
        return 1'b0;
      end
    end
    foreach (expect_plane_seen[i]) begin
      if (expect_plane_seen[i] < expect_plane_low[i]) begin
        return 1'b0;
      end
    end
    foreach (expect_once_seen[i]) begin
      if (expect_once_seen[i] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic report_expectations();
    foreach (expect_host_count[i]) begin
      if (expect_host_count[i] > 0) begin
        fail($sformatf("host never got %s (%0d missing)", text(expect_host[i].bytes), expect_host_count[i]));
      end
    end
    foreach (expect_plane_seen[i]) begin
      if (expect_plane_seen[i] < expect_plane_low[i] || expect_plane_seen[i] > expect_plane_high[i]) begin
        fail($sformatf("%s got %s %0d times, expected %0d to %0d", port_name(expect_plane_port[i]),
                       text(expect_plane[i].bytes), expect_plane_seen[i], expect_plane_low[i], expect_plane_high[i]));
      end
    end
    foreach (host_extra[i]) begin
      fail($sformatf("host got an unexpected packet %s", text(host_extra[i].bytes)));
    end
    foreach (plane_extra[i]) begin
      fail($sformatf("%s got an unexpected packet %s", port_name(plane_extra[i].origin), text(plane_extra[i].bytes)));
    end
    order_report();
    foreach (probe_port[i]) begin
      int count;
      count = 0;
      for (int j = 0; j < probe_slots[probe_port[i]].size(); j++) begin
        if (probe_slots[probe_port[i]][j] >= probe_from[i] && probe_slots[probe_port[i]][j] <= probe_to[i]) begin
          count++;
        end
      end
      if (count < probe_low[i] || count > probe_high[i]) begin
        fail($sformatf("%0d probes on %s between slots %0d and %0d, expected %0d to %0d", count,
                       port_name(probe_port[i]), probe_from[i], probe_to[i], probe_low[i], probe_high[i]));
      end
    end
  endtask

  task automatic once_first_match(int port, packet item);
    foreach (expect_once[i]) begin
      if (item.crc_good && same_body(item, expect_once[i], 1'b0)) begin
        expect_once_seen[i]++;
      end
    end
    foreach (expect_first[i]) begin
      if (expect_first_port[i] == port && expect_first_slot[i] < 0 && same_body(item, expect_first[i], 1'b1)) begin
        expect_first_slot[i] = item.first_slot;
      end
    end
  endtask

  task automatic once_first_report();
    foreach (expect_once[i]) begin
      if (expect_once_seen[i] != 1) begin
        fail($sformatf("planes sent %s with a good CRC %0d times, expected once", text(expect_once[i].bytes),
                       expect_once_seen[i]));
      end
    end
    foreach (expect_first[i]) begin
      longint after;
      after = expect_first_slot[i] - failed_slot[expect_first_port[i] == PLANE_A ? PLANE_B : PLANE_A];
      if (expect_first_slot[i] < 0) begin
        fail($sformatf("%s never sent %s", port_name(expect_first_port[i]), text(expect_first[i].bytes)));
      end else if (after > expect_first_limit[i]) begin
        fail($sformatf("%s first sent %s %0d slots after the other plane failed, expected at most %0d",
                       port_name(expect_first_port[i]), text(expect_first[i].bytes), after, expect_first_limit[i]));
      end else begin
        $display("%s first sent %s %0d slots after the other plane failed", port_name(expect_first_port[i]),
                 text(expect_first[i].bytes), after);
      end
    end
    expect_once.delete();
    expect_once_seen.delete();
    expect_first.delete();
    expect_first_port.delete();
    expect_first_limit.delete();
    expect_first_slot.delete();
  endtask

  task automatic clear_expectations();
    expect_host.delete();
    expect_host_count.delete();
    expect_plane.delete();
    expect_plane_port.delete();
    expect_plane_low.delete();
    expect_plane_high.delete();
    expect_plane_seen.delete();
    expect_plane_bad.delete();
    host_extra.delete();
    plane_extra.delete();
    probe_port.delete();
    probe_from.delete();
    probe_to.delete();
    probe_low.delete();
    probe_high.delete();
    order_clear();
    for (int port = HOST; port <= PLANE_B; port++) begin
      probe_slots[port].delete();
    end
  endtask

  // request latency to an idle plane

  longint last_tx_slot[3] = '{default: 0};
  longint last_host_end = -100;
  packet latency_wait[int][$];
  int latency_worst = -1;
  int latency_samples = 0;

  always @(posedge clk) begin
    if (phase == 2'd1 && !phase_hold) begin
      for (int port = HOST; port <= PLANE_B; port++) begin
        if (tx_busy[port]) begin
          last_tx_slot[port] = slot;
        end
      end
    end
  end

  task automatic latency_start(packet item);
    // only the opening scenario of the workload sends to planes known to be idle
    if (!legal(item.bytes) || !crc_ok(item) || item.first_slot - last_host_end < 16 || scenario != "latency") begin
      last_host_end = item.first_slot + item.bytes.size();
      return;
    end
    last_host_end = item.first_slot + item.bytes.size();
    for (int plane = PLANE_A; plane <= PLANE_B; plane++) begin
      if (item.first_slot - last_tx_slot[plane] >= 16 && plane_owed_count(plane) == 0) begin
        latency_wait[plane].push_back(item);
      end
    end
  endtask

  task automatic latency_match(int plane, packet item);
    while (latency_wait[plane].size() > 0 && slot - latency_wait[plane][0].first_slot > 200) begin
      void'(latency_wait[plane].pop_front());
    end
    for (int i = 0; i < latency_wait[plane].size(); i++) begin
      if (same_body(item, latency_wait[plane][i], 1'b0)) begin
        latency_sample(int'(item.first_slot - latency_wait[plane][i].first_slot) * 4);
        $display("latency %0d cycles to %s for %s", int'(item.first_slot - latency_wait[plane][i].first_slot) * 4,
                 port_name(plane), text(item.bytes));
        latency_wait[plane].delete(i);
        break;
      end
    end
  endtask

  task automatic latency_sample(int cycles);
    latency_samples++;
    if (cycles > latency_worst) begin
      latency_worst = cycles;
    end
  endtask

  // SPI master, mode 0 at 10 MHz

  typedef struct {
    bit write;
    bit check;
    bit at_least;
    int bits;
    longint not_before;
    int delay_cycles;
    logic [15:0] address;
    logic [15:0] data;
    logic [15:0] mask;
    logic [15:0] expect_value;
    string note;
  } spi_op;

  spi_op spi_queue[$];
  bit spi_busy = 1'b0;

  task automatic spi_frame(bit write, logic [14:0] address, logic [15:0] data, int bits, output logic [15:0] read_data);
    logic [39:0] frame;
    logic [39:0] captured;
    frame = {write, address, 8'h00, data};
    captured = '0;
    spi_cs_n = 1'b0;
    for (int index = 39; index >= 40 - bits; index--) begin
      spi_mosi = frame[index];
      #50;
      spi_sclk = 1'b1;
      captured[index] = spi_miso;
      #50;
      spi_sclk = 1'b0;
    end
    // the part takes a write at its 40th bit
    if (write && bits == 40) begin
      note_register_write({1'b0, address}, data);
    end
    #50;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #150;
    read_data = captured[15:0];
  endtask

  initial begin
    forever begin
      spi_op op;
      logic [15:0] value;
      while (spi_queue.size() == 0) begin
        @(posedge clk);
      end
      op = spi_queue[0];
      spi_busy = 1'b1;
      while (slot < op.not_before) begin
        @(posedge clk);
      end
      repeat (op.delay_cycles) @(posedge clk);
      spi_frame(op.write, op.address[14:0], op.data, op.bits, value);
      if (op.check && op.bits == 40 && !op.write) begin
        if (op.at_least ? (value & op.mask) < op.expect_value : (value & op.mask) != op.expect_value) begin
          fail($sformatf("register %04x read %04x, expected %s%04x under mask %04x%s", op.address, value,
                         op.at_least ? "at least " : "", op.expect_value, op.mask, op.note));
        end
      end
      void'(spi_queue.pop_front());
      spi_busy = spi_queue.size() > 0;
    end
  end

  task automatic note_register_write(logic [15:0] address, logic [15:0] data);
    if (address == REG_OWN_ID && core_ready_now()) begin
      own_id = data[7:0];
    end
    if (address == REG_REQUEST_TIMEOUT && core_ready_now()) begin
      request_timeout = data[7:0] == 0 ? 1 : data[7:0];
    end
    if (address == REG_CONTROL && core_ready_now()) begin
      for (int plane = PLANE_A; plane <= PLANE_B; plane++) begin
        if (data[plane + 1] && !plane_failed_by_command[plane]) begin
          failed_slot[plane] = slot;
          workload_failed(plane);
        end
        plane_failed_by_command[plane] = data[plane + 1];
      end
    end
  endtask

  function automatic bit core_ready_now();
    return rst_n && cycle * 1 > core_open_cycle - RESET_TO_READY_CYCLES + 300;
  endfunction

  task automatic spi_add(bit write, logic [15:0] address, logic [15:0] data, longint not_before, bit check,
                         bit at_least, logic [15:0] mask, logic [15:0] expect_value, int bits, string note);
    spi_op op;
    op.write = write;
    op.check = check;
    op.at_least = at_least;
    op.bits = bits;
    op.not_before = not_before;
    op.delay_cycles = 0;
    op.address = address;
    op.data = data;
    op.mask = mask;
    op.expect_value = expect_value;
    op.note = note;
    spi_queue.push_back(op);
    spi_busy = 1'b1;
  endtask

  task automatic spi_wait();
    while (spi_busy) begin
      @(posedge clk);
    end
  endtask

  // core reset and test mode

  task automatic core_reset(int cycles);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    reset_cycle = cycle;
    forget_outstanding();
    foreach (collecting[port]) begin
      collecting[port] = 1'b0;
    end
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    core_open_cycle = cycle + RESET_TO_READY_CYCLES;
    own_id = 8'h00;
    request_timeout = 40;
    plane_failed_by_command[PLANE_A] = 1'b0;
    plane_failed_by_command[PLANE_B] = 1'b0;
  endtask

  // test mode: 1 captures with rst_n high, 2 shifts and captures with rst_n low, 3 shifts with rst_n high and
  // resets the core before test_mode falls. Scan-out pins are checked in 2 and 3. They read 0 while rst_n holds
  // every chain in reset, and in 3 each one reads 0 throughout (the RTL ties its scan-out buffer low) or repeats
  // its scan-in after as many clocks as its chain has flops (a stitched netlist). Every mode leaves test mode
  // through a core reset, 1 with rst_n falling one core cycle after test_mode, and the pins are judged again
  // only after rst_n has risen.

  function automatic bit scan_in_bit(int chain);
    return chain < 8 ? h_rxd[chain] : chain < 12 ? a_rxd[chain - 4] : b_rxd[chain - 8];
  endfunction

  function automatic logic scan_out_bit(int chain);
    return chain < 8 ? h_txd[chain] : chain < 12 ? a_txd[chain - 4] : b_txd[chain - 8];
  endfunction

  // per-chain histories are associative arrays, for the same reason as the port queues
  bit shifted_in[int][$];
  logic shifted_out[int][$];

  task automatic scan_episode(int mode, int clocks);
    logic [15:0] random_bits;
    for (int chain = 0; chain < 16; chain++) begin
      shifted_in[chain] = {};
      shifted_out[chain] = {};
    end
    pin_check_enable = 1'b0;
    board_enable = 1'b0;
    random_bits = 16'hACE1;
    @(posedge clk);
    h_rxf = 1'b0;
    a_rxf = 1'b0;
    b_rxf = 1'b0;
    // test_mode switches the group clocks, so it changes only while clk and scan_clk are both low
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = mode != 1;
    reset_cycle = cycle;
    forget_outstanding();
    foreach (collecting[port]) begin
      collecting[port] = 1'b0;
    end
    if (mode == 2) begin
      rst_n = 1'b0;
    end
    for (int index = 0; index < clocks; index++) begin
      scan_clk = 1'b1;
      #12.5;
      scan_clk = 1'b0;
      #4;
      random_bits = {random_bits[14:0], random_bits[15] ^ random_bits[13] ^ random_bits[12] ^ random_bits[10]};
      h_rxd = random_bits[7:0];
      a_rxd = {random_bits[11:8], 4'h0};
      b_rxd = {random_bits[15:12], 4'h0};
      if (mode == 2) begin
        // capture every 50th clock, shift otherwise
        scan_en = index % 50 != 49;
      end
      for (int chain = 0; chain < 16; chain++) begin
        shifted_in[chain].push_back(scan_in_bit(chain));
      end

      // tester strobe, 2 ns before the next rising edge
      #6.5;
      if (mode == 2) begin
        if (h_txf !== 1'b0 || a_txf !== 1'b0 || b_txf !== 1'b0 || a_txd[3:0] !== 4'h0 || b_txd[3:0] !== 4'h0) begin
          fail("functional transmit pins not idle while rst_n holds test mode in reset");
        end
        if (h_txd !== 8'h00 || a_txd[7:4] !== 4'h0 || b_txd[7:4] !== 4'h0) begin
          fail($sformatf("scan-out pins read %02x %01x %01x while rst_n holds every chain in reset", h_txd, a_txd[7:4],
                         b_txd[7:4]));
        end
      end
      for (int chain = 0; chain < 16; chain++) begin
        shifted_out[chain].push_back(scan_out_bit(chain));
      end
      #2;
    end
    if (mode == 3) begin
      scan_chains();
      rst_n = 1'b0;
    end
    scan_en = 1'b0;
    @(negedge clk);
    test_mode = 1'b0;
    h_rxd = 8'h00;
    a_rxd = 8'h00;
    b_rxd = 8'h00;

    // first functional cycle on scan data, with the port monitors off
    if (mode == 1) begin
      monitor_enable = 1'b0;
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b0;
      foreach (collecting[port]) begin
        collecting[port] = 1'b0;
      end
      monitor_enable = 1'b1;
    end

    repeat (4) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    core_open_cycle = cycle + RESET_TO_READY_CYCLES;
    own_id = 8'h00;
    request_timeout = 40;
    plane_failed_by_command[PLANE_A] = 1'b0;
    plane_failed_by_command[PLANE_B] = 1'b0;
    @(posedge clk);
    board_enable = 1'b1;
    pin_check_from = cycle + 200;
    pin_check_enable = 1'b1;
  endtask

  // each scan-out pin either reads 0 throughout (RTL) or repeats its scan-in after a fixed number of clocks
  task automatic scan_chains();
    for (int chain = 0; chain < 16; chain++) begin
      int clocks;
      int length;
      bit tied;
      clocks = shifted_out[chain].size();
      tied = 1'b1;
      foreach (shifted_out[chain][index]) begin
        tied &= shifted_out[chain][index] === 1'b0;
      end
      if (tied) begin
        continue;
      end
      length = 0;
      for (int candidate = 1; candidate + 64 <= clocks && length == 0; candidate++) begin
        bit same;
        same = 1'b1;
        for (int index = candidate; index < clocks && same; index++) begin
          same = shifted_out[chain][index] === shifted_in[chain][index - candidate];
        end
        if (same) begin
          length = candidate;
        end
      end
      if (length == 0) begin
        fail($sformatf("scan-out of chain %0d in test mode is neither 0 nor its scan-in delayed", chain));
      end else begin
        $display("chain %0d: scan-in seen at its scan-out after %0d clocks", chain, length);
      end
    end
  endtask

  // core resets each followed by a read of ID whose request reaches the core side one cycle later than the
  // one before, across the end of the post-reset sweep

  task automatic sweep_edge(longint start, int first, int count, int expected);
    int accepted_from;
    accepted_from = -1;
    for (int step = 0; step < count; step++) begin
      realtime released;
      logic [15:0] value;
      wait_slot(start + 160 * step);
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b0;
      reset_cycle = cycle;
      forget_outstanding();
      repeat (4) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
      released = $realtime;
      core_open_cycle = cycle + RESET_TO_READY_CYCLES;
      own_id = 8'h00;
      request_timeout = 40;

      // the 24th rising spi_sclk edge, which hands the read to the core side, falls in the middle of the cycle
      // that starts (first + step) cycles after rst_n rises
      #((first + step) * period_ns + period_ns / 4.0 - 1550.0);
      spi_frame(1'b0, 15'h0000, 16'h0000, 40, value);
      if (value == 16'h5250 && accepted_from < 0) begin
        accepted_from = first + step;
      end else if (value != (accepted_from < 0 ? 16'hDEAD : 16'h5250)) begin
        fail($sformatf("ID read %04x with its request %0d cycles after the release", value, first + step));
      end
    end
    $display("first read accepted with its request %0d cycles after rst_n rises", accepted_from);
    if (expected != 0 && accepted_from != expected) begin
      fail($sformatf("first read accepted %0d cycles after rst_n rises, expected %0d", accepted_from, expected));
    end
  endtask

  // sustained workload

  `include "prospero_workload.svh"
  `include "prospero_directed.svh"

  // vectors

  logic [31:0] vectors[0:32767];

  typedef byte unsigned byte_queue[$];

  function automatic byte_queue unpack(int at, int count);
    byte_queue data;
    for (int i = 0; i < count; i++) begin
      logic [31:0] word;
      word = vectors[at + i / 4];
      data.push_back(word[31 - 8 * (i % 4) -: 8]);
    end
    return data;
  endfunction

  task automatic wait_slot(longint target);
    while (slot < target) begin
      @(posedge clk);
    end
  endtask

  task automatic run_vectors(string name);
    int at;
    string file;
    file = {"tb/vectors/", name, ".hex"};
    for (int i = 0; i < $size(vectors); i++) begin
      vectors[i] = 32'h0;
    end
    $readmemh(file, vectors);
    at = 0;
    forever begin
      logic [31:0] head;
      int op;
      int count;
      int argument;
      head = vectors[at];
      op = head[31:24];
      count = head[23:16];
      argument = head[15:0];
      case (op)
        OP_END: break;
        OP_BEGIN: begin
          string title;
          byte unsigned letters[$];
          letters = unpack(at + 1, 8);
          title = "";
          foreach (letters[i]) begin
            if (letters[i] != " ") begin
              title = {title, string'(letters[i])};
            end
          end
          spi_wait();
          clear_expectations();
          scenario = title;
          base = slot;
          $display("scenario %s from slot %0d", scenario, base);
          $fflush();
        end
        OP_HOST: begin
          packet item;
          item = new();
          item.bytes = unpack(at + 2, argument & 16'hFF);
          wait_slot(base + vectors[at + 1]);
          item.not_before = base + vectors[at + 1];
          host_queue.push_back(item);
        end
        OP_PATH: begin
          wait_slot(base + vectors[at + 1]);
          path_mode[argument >> 8 == 0 ? PLANE_A : PLANE_B][argument & 8'hFF] = vectors[at + 2] >> 24;
          path_latency[argument >> 8 == 0 ? PLANE_A : PLANE_B][argument & 8'hFF] = vectors[at + 2] & 16'hFFFF;
        end
        OP_SPI: begin
          logic [31:0] value;
          value = vectors[at + 3];
          spi_add(argument[0], vectors[at + 2] >> 16, vectors[at + 2] & 16'hFFFF, base + vectors[at + 1],
                  argument[2:1] != 0, argument[2], value >> 16, value & 16'hFFFF, 40, "");
          // bits 11:8 hold the frame back by that many core cycles
          spi_queue[spi_queue.size() - 1].delay_cycles = argument[11:8];
        end
        OP_SPI_ABORT: begin
          spi_add(1'b1, vectors[at + 2] >> 16, vectors[at + 2] & 16'hFFFF, base + vectors[at + 1], 1'b0, 1'b0, 16'h0,
                  16'h0, argument, "");
        end
        OP_EXPECT_HOST: begin
          packet item;
          item = new();
          item.bytes = unpack(at + 2, argument);
          expect_host.push_back(item);
          expect_host_count.push_back(vectors[at + 1]);
        end
        OP_EXPECT_PLANE: begin
          packet item;
          item = new();
          item.bytes = unpack(at + 2, argument & 8'hFF);
          expect_plane.push_back(item);
          expect_plane_port.push_back(argument >> 8 == 0 ? PLANE_A : PLANE_B);
          expect_plane_bad.push_back(vectors[at + 1][24]);
          expect_plane_low.push_back((vectors[at + 1] >> 12) & 12'hFFF);
          expect_plane_high.push_back(vectors[at + 1] & 12'hFFF);
          expect_plane_seen.push_back(0);
        end
        OP_EXPECT_ONCE: begin
          packet item;
          item = new();
          item.bytes = unpack(at + 1, argument);
          expect_once.push_back(item);
          expect_once_seen.push_back(0);
        end
        OP_EXPECT_FIRST: begin
          packet item;
          item = new();
          item.bytes = unpack(at + 2, argument & 8'hFF);
          expect_first.push_back(item);
          expect_first_port.push_back(argument >> 8 == 0 ? PLANE_A : PLANE_B);
          expect_first_limit.push_back(vectors[at + 1]);
          expect_first_slot.push_back(-1);
        end
        OP_EXPECT_PROBES: begin
          probe_port.push_back(argument == 0 ? PLANE_A : PLANE_B);
          probe_from.push_back(vectors[at + 1]);
          probe_to.push_back(vectors[at + 2]);
          probe_low.push_back(vectors[at + 3] >> 16);
          probe_high.push_back(vectors[at + 3] & 16'hFFFF);
        end
        OP_PROBE_BEFORE: begin
          packet marker;
          marker = new();
          marker.bytes = unpack(at + 2, vectors[at + 1] & 8'hFF);
          order_add(argument >> 8 == 0 ? PLANE_A : PLANE_B, argument & 8'hFF,
                    vectors[at + 1][8] == 0 ? PLANE_A : PLANE_B, marker, vectors[at + 1][16],
                    int'(vectors[at + 1][31:20]));
        end
        OP_INJECT: begin
          packet item;
          int plane;
          item = new();
          plane = argument >> 8 == 0 ? PLANE_A : PLANE_B;
          item.bytes = unpack(at + 2, argument & 8'hFF);
          wait_slot(base + vectors[at + 1]);
          item.not_before = slot;
          queue_send(plane, item);
        end
        OP_RESEND: begin
          int plane;
          int key;
          plane = argument == 0 ? PLANE_A : PLANE_B;
          wait_slot(base + vectors[at + 1]);
          key = vectors[at + 2];
          if (last_response[plane].exists(key)) begin
            packet item;
            item = new();
            item.bytes = last_response[plane][key].bytes;
            item.not_before = slot;
            item.origin = 1;
            queue_send(plane, item);
          end else begin
            fail($sformatf("nothing to send again for %08x", key));
          end
        end
        OP_RESET: begin
          int cycles;
          cycles = argument;
          wait_slot(base + vectors[at + 1]);
          // the script goes on during the reset, so that accesses can meet it
          fork
            core_reset(cycles);
          join_none
        end
        OP_SYNC: begin
          wait_slot(base + vectors[at + 1]);
          if (argument == 1 || argument == 3) begin
            pin_check_from = cycle + 400;
            repeat (vectors[at + 2]) begin
              wait (phase == 2'd1);
              if (argument == 1) begin
                phase_hold = 1'b1;
              end else begin
                phase_skip = 1'b1;
              end
              @(posedge clk);
              @(posedge clk);
            end
            if (argument == 1) begin
              held_start();
            end
          end else begin
            sync_drop = vectors[at + 2];
          end
        end
        OP_TEST_MODE: begin
          wait_slot(base + vectors[at + 1]);
          scan_episode(argument, vectors[at + 2]);
        end
        OP_SWEEP_EDGE: begin
          spi_wait();
          sweep_edge(base + vectors[at + 1], vectors[at + 2] >> 16, vectors[at + 2] & 16'hFFFF, argument);
        end
        OP_TURNAROUND_RESETS: begin
          spi_wait();
          turnaround_resets(base + vectors[at + 1], vectors[at + 2] >> 16, vectors[at + 2] & 16'hFFFF);
        end
        OP_WORKLOAD: begin
          wait_slot(base + vectors[at + 1]);
          workload();
        end
        OP_CHECK: begin
          longint limit;
          limit = base + vectors[at + 1];
          while (slot < limit && !(expectations_met() && !spi_busy && host_queue.size() == 0
                                   && slot >= base + vectors[at + 2])) begin
            @(posedge clk);
          end
          spi_wait();
          // Late or extra packets show within a round trip. Only the last check of a run and checks marked in
          // their record wait for them, because after any other they reach the next scenario's check.
          if (argument != 0 || vectors[at + 1 + count][31:24] == OP_END) begin
            wait_slot(slot + 64);
          end
          report_expectations();
          once_first_report();
          $display("scenario %s: %0d probes on plane A, %0d on plane B", scenario, probe_slots[PLANE_A].size(),
                   probe_slots[PLANE_B].size());
          clear_expectations();
          $display("scenario %s checked at slot %0d, %0d errors so far", scenario, slot - base, errors);
          $fflush();
        end
        default: begin
          fail($sformatf("unknown vector record %08x at word %0d", head, at));
          break;
        end
      endcase
      at += 1 + count;
    end
  endtask

  // run

  initial begin
    int watchdog_cycles;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    watchdog_cycles = 400000;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    fork
      begin
        repeat (watchdog_cycles) @(posedge clk);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    for (int port = HOST; port <= PLANE_B; port++) begin
      drive_bytes[port] = {};
      drive_first[port] = {};
      driving[port] = null;
      arriving[port] = {};
      pending[port] = {};
      probe_slots[port] = {};
      latency_wait[port] = {};
      plane_owed[port] = {};
      for (int dest = 0; dest < 256; dest++) begin
        path_latency[port][dest] = 8;
        path_mode[port][dest] = MODE_NORMAL;
      end
    end

    // power-up reset and chip select, changed before the first clock edge: their edges are what clear
    // flops whose own clock (spi_sclk) is not running
    #1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    reset_cycle = 0;
    repeat (20) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    core_open_cycle = cycle + RESET_TO_READY_CYCLES;
    pin_check_from = cycle + 8;
    pin_check_enable = 1'b1;
    monitor_enable = 1'b1;

    // the vectors start in the quiet period, where SPI frames are already taken, and wait for the ports themselves
    run_vectors(test_name);
    spi_wait();
    repeat (200) @(posedge clk);

    if (outstanding_count() != 0) begin
      foreach (outstanding[tid]) begin
        for (int i = 0; i < outstanding[tid].size(); i++) begin
          fail($sformatf("no response for host request %s", text(outstanding[tid][i].bytes)));
        end
      end
    end
    if (latency_samples > 0) begin
      $display("FIGURE request_latency_cycles %0d", latency_worst);
    end
    workload_figures();
    $display("run %s: %0d errors in %0d cycles", test_name, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
