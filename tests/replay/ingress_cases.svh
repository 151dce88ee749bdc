  // host packets of any type, with a good or a bad crc
  function automatic void host_packet(int kind, int dest, int tid, int length, longint not_before = 0);
    logic [7:0] body[$];
    body = '{8'(kind << 4) | 8'(length), 8'(dest), 8'h01, 8'(tid), 8'h00, 8'(tid)};
    for (int index = 0; index < length; index++) begin
      body.push_back(8'(tid + index));
    end
    queue_packet(HOST, body, not_before);
  endfunction

  function automatic void host_raw(logic [7:0] bytes[$], longint not_before = 0);
    packet item;
    item = new();
    item.bytes = bytes;
    item.not_before = not_before;
    host_queue.items.push_back(item);
  endfunction

  // a 16-byte write numbered in its address, which keeps a plane busy for as long as the host port
  function automatic void host_long_write(int dest, int tid, int number);
    logic [7:0] body[$];
    body = '{8'h28, 8'(dest), 8'h01, 8'(tid), 8'(number >> 8), 8'(number)};
    for (int index = 0; index < 8; index++) begin
      body.push_back(8'(number + index));
    end
    queue_packet(HOST, body, 0);
  endfunction

  function automatic void host_bad_write(int dest, int tid);
    logic [7:0] body[$];
    logic [15:0] crc;
    body = '{8'h20, 8'(dest), 8'h01, 8'(tid), 8'hEE, 8'hEE};
    crc = ~crc16(body);
    body.push_back(crc[15:8]);
    body.push_back(crc[7:0]);
    host_raw(body);
  endfunction

  // copies on a plane of a host packet, which carries its host TID in byte 5 as well
  function automatic int copies_of(int plane, int dest, int kind, int tid);
    seen_list list;
    int count;
    list = seen_of(plane);
    count = 0;
    foreach (list.items[index]) begin
      if (int'(list.items[index].bytes[1]) == dest && int'(list.items[index].bytes[0][7:4]) == kind &&
          int'(list.items[index].bytes[5]) == tid) begin
        count++;
      end
    end
    return count;
  endfunction

  // sample cycle of every host FRAME, in the order the packets were sent
  longint host_frames[$];

  always @(posedge clk) begin
    if ((cycle % 4) == 2 && rxf[HOST]) begin
      host_frames.push_back(cycle);
    end
  end

  // route entry 3 gives both planes to requests and writes, and one plane to host responses, whatever the
  // destination ID
  task automatic case_ingress_kinds();
    int dests[3] = '{8'h33, 8'h95, 8'hD3};
    int kinds[6] = '{1, 2, 3, 8, 9, 13};
    int tid;
    int on_a;
    int on_b;
    longint sent_at;
    register_write(CONTROL, 16'h0012);
    foreach (dests[index]) begin
      register_write(ROUTE_STANDBY + 15'(dests[index]), 16'h0003);
    end
    register_write(COMMAND, 16'h0001);
    wait_cycles(200);

    tid = 8'h40;
    foreach (dests[dest_index]) begin
      foreach (kinds[kind_index]) begin
        host_packet(kinds[kind_index], dests[dest_index], tid, (kinds[kind_index] == 1 || kinds[kind_index] == 8) ? 0 : 4);
        wait_host_sent(sent_at);
        wait_cycles(400);
        tid++;
      end
    end

    tid = 8'h40;
    foreach (dests[dest_index]) begin
      foreach (kinds[kind_index]) begin
        on_a = copies_of(PLANE_A, dests[dest_index], kinds[kind_index], tid);
        on_b = copies_of(PLANE_B, dests[dest_index], kinds[kind_index], tid);
        $display("type %0x to %02x: %0d on A, %0d on B", kinds[kind_index], dests[dest_index], on_a, on_b);
        if (kinds[kind_index] == 9 || kinds[kind_index] == 13) begin
          if (on_a + on_b != 1) begin
            fail($sformatf("host response type %0x to %02x left %0d times on A and %0d on B, expected once on one plane",
                           kinds[kind_index], dests[dest_index], on_a, on_b));
          end
        end else if (on_a != 1 || on_b != 1) begin
          fail($sformatf("type %0x to %02x left %0d times on A and %0d on B, expected once on each", kinds[kind_index],
                         dests[dest_index], on_a, on_b));
        end
        if (kinds[kind_index] == 1 || kinds[kind_index] == 3) begin
          check_answer(tid, 0);
        end
        tid++;
      end
    end
    wait_settled(4000);
  endtask

  // A host packet dropped for its crc or its framing ends its own copies only. Writes to A come back to back,
  // so that a due probe waits until it is overdue and then delays the write arriving. The copies of the next
  // writes then start about 52 cycles late, and the last of them is still leaving when the packet behind it
  // is dropped.
  localparam int LATE_PATTERNS = 32;

  function automatic longint copy_end(int plane, int dest, int number, output bit good);
    seen_list list;
    list = seen_of(plane);
    good = 1'b0;
    foreach (list.items[index]) begin
      if (int'(list.items[index].bytes[1]) == dest && int'({list.items[index].bytes[4], list.items[index].bytes[5]}) == number) begin
        good = list.items[index].good;
        return list.items[index].at;
      end
    end
    return -1;
  endfunction

  task automatic case_ingress_late_cut();
    logic [15:0] value;
    longint end_at;
    longint drop_at;
    longint sent_at;
    bit good;
    int base;
    int frames;
    int number;
    int numbers[$];
    int reached[3];
    register_write(CONTROL, 16'h0001);
    register_write(PROBE_INTERVAL, 16'd2);
    register_write(PROBE_OVERDUE, 16'd1);
    register_write(ROUTE_STANDBY + 15'h05, 16'h0005);
    register_write(ROUTE_STANDBY + 15'h21, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h22, 16'h0002);
    register_write(COMMAND, 16'h0001);
    wait_cycles(2000);

    // three writes, then a bad crc, a packet cut short by a good one to B, or an illegal length
    number = 1;
    for (int form = 0; form < 3; form++) begin
      base = host_frames.size();
      frames = (form == 0) ? 6 : 5;
      for (int pattern = 0; pattern < LATE_PATTERNS; pattern++) begin
        for (int index = 0; index < 3; index++) begin
          host_long_write(8'h21, (number + index) % 64, number + index);
        end
        case (form)
          0: begin
            for (int index = 0; index < 3; index++) begin
              host_bad_write(8'h21, 8'h60 + index);
            end
          end
          1: begin
            host_raw('{8'h20, 8'h21, 8'h01, 8'h60, 8'hEE});
            host_write(8'h22, 8'h61, number, 1'b1);
          end
          default: begin
            host_raw('{8'h2F, 8'h21, 8'h01, 8'h60, 8'hEE, 8'hEE, 8'hEE, 8'hEE, 8'hEE, 8'hEE, 8'hEE, 8'hEE, 8'hEE, 8'hEE,
                       8'hEE, 8'hEE});
            host_bad_write(8'h21, 8'h61);
          end
        endcase
        number += 3;
      end
      wait_host_sent(sent_at);
      wait_cycles(400);

      // each write's copy on A is whole, and the last of three was still leaving when the next packet was dropped
      number -= 3 * LATE_PATTERNS;
      for (int pattern = 0; pattern < LATE_PATTERNS; pattern++) begin
        for (int index = 0; index < 3; index++) begin
          end_at = copy_end(PLANE_A, 8'h21, number, good);
          if (end_at < 0) begin
            fail($sformatf("write %0d never left on A", number));
          end else if (!good) begin
            fail($sformatf("write %0d left on A with a bad crc, host byte 0 at %0d, copy from %0d", number,
                           host_frames[base + pattern * frames + index], end_at - 60));
          end
          numbers.push_back(number);
          number++;
        end
        drop_at = host_frames[base + pattern * frames + ((form == 1) ? 4 : 3)] + ((form == 0) ? 28 : 0);
        if (end_at - 8 > drop_at) begin
          reached[form]++;
        end
      end
    end

    foreach (reached[index]) begin
      $display("form %0d: %0d writes still leaving when the packet behind them was dropped", index, reached[index]);
      if (reached[index] == 0) begin
        fail($sformatf("no write of form %0d was still leaving at the drop, so the case no longer reaches that state",
                       index));
      end
    end
    register_write(CONTROL, 16'h0000);
    wait_settled(4000);
    check_order(8'h21, numbers);
    register_read(HEALTH_LOW + 15'h21, value);
    if (value[13:0] != 14'd0) begin
      fail($sformatf("0x21 still counts packets, health low %04x", value));
    end
  endtask

  // a write with response whose crc fails
  function automatic void host_bad_request(int dest, int tid);
    logic [7:0] body[$];
    logic [15:0] crc;
    body = '{8'h30, 8'(dest), 8'h01, 8'(tid), 8'h00, 8'(tid)};
    crc = ~crc16(body);
    body.push_back(crc[15:8]);
    body.push_back(crc[7:0]);
    host_raw(body);
  endfunction

  // ends of host packets that come while the replay takes entries, and the longest wait of an end
  int     ends_among_takes = 0;
  int     longest_end_wait = 0;
  int     end_wait = 0;
  longint last_take = -100;

  always @(posedge clk) begin
    if (dut.take_valid && dut.take_done) begin
      last_take <= cycle;
    end
    if (dut.finish_valid && !dut.finish_accept) begin
      end_wait <= end_wait + 1;
      if (end_wait + 1 > longest_end_wait) begin
        longest_end_wait <= end_wait + 1;
      end
      if (end_wait == 0 && cycle - last_take <= 8) begin
        ends_among_takes <= ends_among_takes + 1;
      end
    end else begin
      end_wait <= 0;
    end
  end

  // Redundant reads to 0x31 to 0x34 are out on both planes with their answers held, so that the failover of
  // plane B by command takes them back to back, each take with a health update. Meanwhile the host sends good
  // writes and bad-crc requests to 0x1D on A alone, back to back, and no bad one may be answered.
  task automatic case_ingress_end_kept();
    logic [15:0] value;
    longint at;
    int numbers[$];
    int dests[4] = '{8'h31, 8'h32, 8'h33, 8'h34};
    register_write(REQUEST_TIMEOUT, 16'd24);
    register_write(DRAIN_TIMEOUT, 16'd8);
    register_write(CONTROL, 16'h0010);
    register_write(ROUTE_STANDBY + 15'h1D, 16'h0001);
    foreach (dests[index]) begin
      register_write(ROUTE_STANDBY + 15'(dests[index]), 16'h0003);
      answers_held[PLANE_A][dests[index]] = 1'b1;
      answers_held[PLANE_B][dests[index]] = 1'b1;
    end
    register_write(COMMAND, 16'h0001);
    wait_cycles(200);

    for (int index = 0; index < 24; index++) begin
      host_read(dests[index % 4], 8'h40 + index);
    end
    wait_host_sent(at);
    wait_cycles(200);
    if (packets_on(PLANE_A, 8'h31, 4'h1) != 6 || packets_on(PLANE_B, 8'h31, 4'h1) != 6) begin
      fail("the reads to 0x31 did not leave on both planes");
    end

    // the stream covers the command's write and the replay behind it
    fork
      register_write(CONTROL, 16'h0018);
      begin
        for (int index = 0; index < 40; index++) begin
          host_write(8'h1D, 8'h80 + index, index, 1'b1);
          numbers.push_back(index);
          host_bad_request(8'h1D, 8'hC0 + index);
        end
        wait_host_sent(at);
      end
    join
    wait_cycles(200);
    foreach (dests[index]) begin
      release_answers(PLANE_A, dests[index]);
    end
    $display("%0d packet ends came among the replay's takes, the longest wait of an end was %0d cycles",
             ends_among_takes, longest_end_wait);
    if (ends_among_takes == 0) begin
      fail("no packet end came among the replay's takes, so the case no longer reaches that state");
    end

    // a lost end leaves its request to time out, which would answer it
    wait_cycles(24 * TICK_CYCLES + 2 * AGEING_CYCLES);
    register_write(CONTROL, 16'h0010);
    wait_settled(8000);
    for (int index = 0; index < 40; index++) begin
      if (answers_to(8'hC0 + index) != 0) begin
        fail($sformatf("bad-crc request with host TID %02x was answered at cycle %0d", 8'hC0 + index,
                       answer_at(8'hC0 + index)));
      end
    end
    for (int index = 0; index < 24; index++) begin
      check_answer(8'h40 + index, 0);
    end
    check_order(8'h1D, numbers);
    register_read(HEALTH_LOW + 15'h1D, value);
    if (value[13:0] != 14'd0) begin
      fail($sformatf("0x1D still counts packets, health low %04x", value));
    end
    foreach (dests[index]) begin
      register_read(HEALTH_LOW + 15'(dests[index]), value);
      if (value[13:0] != 14'd0) begin
        fail($sformatf("%02x still counts packets, health low %04x", dests[index], value));
      end
    end
  endtask

  task automatic run_ingress_case(input string name, output bit found);
    found = 1'b1;
    case (name)
      "ingress_kinds": case_ingress_kinds();
      "ingress_late_cut": case_ingress_late_cut();
      "ingress_end_kept": case_ingress_end_kept();
      default: found = 1'b0;
    endcase
  endtask
