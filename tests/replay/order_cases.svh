  // packets of a kind to dest on a plane, in the order in which they ended at the pins
  function automatic longint departure(int plane, int dest, logic [3:0] kind, int index);
    seen_list list;
    int count;
    list = seen_of(plane);
    count = 0;
    foreach (list.items[position]) begin
      if (int'(list.items[position].bytes[1]) == dest && list.items[position].bytes[0][7:4] == kind) begin
        if (count == index) begin
          return list.items[position].at;
        end
        count++;
      end
    end
    return -1;
  endfunction

  function automatic int packets_on(int plane, int dest, logic [3:0] kind);
    seen_list list;
    int count;
    list = seen_of(plane);
    count = 0;
    foreach (list.items[position]) begin
      if (int'(list.items[position].bytes[1]) == dest && list.items[position].bytes[0][7:4] == kind) begin
        count++;
      end
    end
    return count;
  endfunction

  // W: a 16-byte plain write to 0x21 leaves on A, whose transit to 0x21 takes 3,000 cycles. A swap moves 0x21 to
  // B, 20 cycles away, and a read r1 follows. r1 must reach 0x21 behind W, so it stays on A, and the move takes
  // effect for r2, once r1's answer has come back. Once the drain timeout has passed since the last plain write
  // on A, a read to 0x22 behind one moves to B at once.
  localparam int SLOW_TRANSIT = 3000;
  localparam int FAST_TRANSIT = 20;

  task automatic case_swap_posted();
    longint write_end;
    longint read_end;
    longint start;
    longint write_arrival;
    longint read_arrival;
    longint second_arrival;
    int read_plane;
    int second_plane;

    register_write(ROUTE_STANDBY + 15'h21, 16'h0001);
    register_write(COMMAND, 16'h0001);
    answers_held[PLANE_A][8'h21] = 1'b1;

    queue_packet(HOST, '{8'h28, 8'h21, 8'h01, 8'h50, 8'h00, 8'h01, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77,
                         8'h88}, 0);
    start = cycle;
    while (sent_on(PLANE_A, 8'h21, 1) == 0 && cycle - start < 2000) begin
      wait_cycles(4);
    end
    write_end = departure(PLANE_A, 8'h21, 4'h2, 0);
    if (write_end < 0) begin
      fail("W did not leave on A");
      return;
    end

    // swap, then r1
    register_write(ROUTE_STANDBY + 15'h21, 16'h0002);
    register_write(COMMAND, 16'h0001);
    host_read(8'h21, 8'h51);
    start = cycle;
    while (packets_on(PLANE_A, 8'h21, 4'h1) + packets_on(PLANE_B, 8'h21, 4'h1) == 0 && cycle - start < 2000) begin
      wait_cycles(4);
    end
    read_plane = (packets_on(PLANE_B, 8'h21, 4'h1) != 0) ? PLANE_B : PLANE_A;
    read_end = departure(read_plane, 8'h21, 4'h1, 0);
    write_arrival = write_end + SLOW_TRANSIT;
    read_arrival = read_end + ((read_plane == PLANE_A) ? SLOW_TRANSIT : FAST_TRANSIT);
    $display("W left A at cycle %0d and reaches 0x21 at %0d, r1 left %s at %0d and reaches it at %0d", write_end,
             write_arrival, (read_plane == PLANE_A) ? "A" : "B", read_end, read_arrival);
    if (read_arrival <= write_arrival) begin
      fail($sformatf("r1 reaches 0x21 at cycle %0d, before W at %0d", read_arrival, write_arrival));
    end

    // r1's answer comes back after A's round trip, and r2 then takes the new route
    wait_cycles(2 * SLOW_TRANSIT);
    release_answers(PLANE_A, 8'h21);
    host_read(8'h21, 8'h52);
    start = cycle;
    while (packets_on(PLANE_A, 8'h21, 4'h1) + packets_on(PLANE_B, 8'h21, 4'h1) < 2 && cycle - start < 4000) begin
      wait_cycles(4);
    end
    second_plane = (packets_on(PLANE_B, 8'h21, 4'h1) != 0) ? PLANE_B : PLANE_A;
    second_arrival = departure(second_plane, 8'h21, 4'h1, (second_plane == read_plane) ? 1 : 0) +
                     ((second_plane == PLANE_A) ? SLOW_TRANSIT : FAST_TRANSIT);
    if (second_plane != PLANE_B) begin
      fail("r2 did not take the new route to B");
    end
    if (second_arrival <= read_arrival) begin
      fail($sformatf("r2 reaches 0x21 at cycle %0d, before r1 at %0d", second_arrival, read_arrival));
    end
    wait_settled(8000);
    check_answer(8'h51, 0);
    check_answer(8'h52, 0);

    // the drain timeout of 30 ticks exceeds A's round trip of 6,000 cycles
    register_write(DRAIN_TIMEOUT, 16'd30);
    register_write(ROUTE_STANDBY + 15'h21, 16'h0002);
    register_write(ROUTE_STANDBY + 15'h22, 16'h0001);
    register_write(COMMAND, 16'h0001);
    host_write(8'h22, 8'h53, 2, 1'b1);
    wait_host_sent(start);
    wait_cycles(31 * TICK_CYCLES);
    register_write(ROUTE_STANDBY + 15'h21, 16'h0002);
    register_write(ROUTE_STANDBY + 15'h22, 16'h0002);
    register_write(COMMAND, 16'h0001);
    host_read(8'h22, 8'h54);
    wait_settled(4000);
    wait_cycles(200);
    if (packets_on(PLANE_B, 8'h22, 4'h1) != 1) begin
      fail("the read to 0x22 did not move to B after the drain timeout");
    end
    check_answer(8'h54, 0);
  endtask

  // A circular wait at a command failover of B. H to 0x0E waits at A's head for the replay engine, W1 and r to
  // 0x05 wait behind H, and the replay of w2 to 0x05, a pending set on B, waits for their count. W1, w2, p1, p2
  // and z are plain writes, so no timeout ends the wait. B's ready set
  // is full with y1 to y12, o, w2, p1 and p2, so z stays out. y1 is answered as B fails, inside the refill pass
  // that z starts, so the set enters the scope incomplete with its top place empty. The scan finds z, which
  // waits for the set being sent, and p2 stays in that set while w2 is offered and p1 waits beside it.
  task automatic circular_routes(logic [15:0] to_0e, logic [15:0] to_05);
    register_write(ROUTE_STANDBY + 15'h0A, 16'h0002);
    register_write(ROUTE_STANDBY + 15'h0B, 16'h0002);
    register_write(ROUTE_STANDBY + 15'h0C, 16'h0002);
    register_write(ROUTE_STANDBY + 15'h0D, 16'h0002);
    register_write(ROUTE_STANDBY + 15'h0E, to_0e);
    register_write(ROUTE_STANDBY + 15'h05, to_05);
    register_write(ROUTE_STANDBY + 15'h06, 16'h0001);
    register_write(COMMAND, 16'h0001);
  endtask

  task automatic case_replay_circular();
    logic [15:0] value;
    longint at;
    longint failed_at;
    longint limit;
    bit reached;

    register_write(REQUEST_TIMEOUT, 16'd60);
    register_write(DRAIN_TIMEOUT, 16'd8);
    circular_routes(16'h0002, 16'h0001);
    answers_held[PLANE_B][8'h0A] = 1'b1;
    answers_held[PLANE_B][8'h0B] = 1'b1;
    answers_held[PLANE_B][8'h0C] = 1'b1;
    answers_held[PLANE_B][8'h0E] = 1'b1;

    // y1 to y12 and o on B
    host_read(8'h0A, 8'h10);
    for (int index = 1; index < 12; index++) begin
      host_read(8'h0B, 8'h10 + index);
    end
    host_read(8'h0E, 8'h20);
    wait_host_sent(at);

    // H waits at A's head for o, and W1 and r queue behind it
    circular_routes(16'h0001, 16'h0001);
    host_write(8'h0E, 8'h21, 40, 1'b1);
    host_write(8'h05, 8'h22, 1, 1'b1);
    host_read(8'h05, 8'h23);
    wait_host_sent(at);

    // w2 starts a pending set on B, then p1 and p2
    circular_routes(16'h0001, 16'h0002);
    host_write(8'h05, 8'h24, 2, 1'b1);
    host_write(8'h0C, 8'h25, 50, 1'b1);
    host_write(8'h0C, 8'h26, 51, 1'b1);
    wait_host_sent(at);
    wait_cycles(40);
    if (sent_on(PLANE_A, 8'h0E, 40) != 0 || sent_on(PLANE_A, 8'h05, 1) != 0 || sent_on(PLANE_B, 8'h05, 2) != 0) begin
      fail("H, W1 or w2 left before the failover");
    end

    // The CONTROL write takes about 550 cycles, and the refill pass that z starts at least 257, so z and y1's
    // answer are placed late in the write.
    fork
      register_write(CONTROL, 16'h0008);
      begin
        wait_cycles(400);
        host_write(8'h0C, 8'h27, 52, 1'b1);
        wait_host_sent(at);
        release_answers(PLANE_B, 8'h0A);
      end
    join
    failed_at = cycle;
    limit = (60 + 8) * TICK_CYCLES;
    do begin
      register_read(STATUS, value);
    end while (value[5] && cycle - failed_at < limit);
    if (value[5]) begin
      fail($sformatf("replay pending on B %0d cycles after the failover, STATUS %04x, A sent %0d host packets after it",
                     cycle - failed_at, value, host_packets_on(PLANE_A, failed_at)));
      return;
    end
    $display("replay on B ended %0d cycles after the failover", cycle - failed_at);

    // B back in service, and both planes send
    register_write(CONTROL, 16'h0000);
    wait_cycles(200);
    at = cycle;
    host_read(8'h0D, 8'h30);
    host_read(8'h06, 8'h31);
    wait_settled(8000);
    wait_cycles(200);
    if (host_packets_on(PLANE_B, at) == 0 || host_packets_on(PLANE_A, at) == 0) begin
      fail("a plane sent nothing after the restore");
    end
    check_order(8'h05, '{1, 2});
    check_order(8'h0C, '{50, 51, 52});
    check_order(8'h0E, '{40});
    check_answer(8'h20, 0);
    check_answer(8'h23, 0);
    check_answer(8'h30, 0);
    check_answer(8'h31, 0);
  endtask

  // W, a plain write to 0x21, leaves on A, and a swap moves 0x21 to B. A read to 0x21 is cut short after its
  // destination byte by a second read r, whose lookup comes before the tracker has ended the dropped read. W may
  // still be on its way on A, so r must keep to A.
  task automatic case_drop_after_posted();
    longint start;
    int read_plane;

    register_write(ROUTE_STANDBY + 15'h21, 16'h0001);
    register_write(COMMAND, 16'h0001);
    answers_held[PLANE_A][8'h21] = 1'b1;
    host_write(8'h21, 8'h60, 1, 1'b1);
    start = cycle;
    while (sent_on(PLANE_A, 8'h21, 1) == 0 && cycle - start < 2000) begin
      wait_cycles(4);
    end
    if (sent_on(PLANE_A, 8'h21, 1) == 0) begin
      fail("W did not leave on A");
      return;
    end

    register_write(ROUTE_STANDBY + 15'h21, 16'h0002);
    register_write(COMMAND, 16'h0001);
    host_raw('{8'h10, 8'h21});
    host_read(8'h21, 8'h61);
    start = cycle;
    while (packets_on(PLANE_A, 8'h21, 4'h1) + packets_on(PLANE_B, 8'h21, 4'h1) == 0 && cycle - start < 2000) begin
      wait_cycles(4);
    end
    read_plane = (packets_on(PLANE_B, 8'h21, 4'h1) != 0) ? PLANE_B : PLANE_A;
    if (packets_on(PLANE_A, 8'h21, 4'h1) + packets_on(PLANE_B, 8'h21, 4'h1) == 0) begin
      fail("r did not leave");
    end else if (read_plane == PLANE_B) begin
      fail($sformatf("r left on B at cycle %0d, ahead of W on A", departure(PLANE_B, 8'h21, 4'h1, 0)));
    end

    release_answers(PLANE_A, 8'h21);
    wait_settled(4000);
    check_answer(8'h61, 0);
  endtask

  // 0x31 is on B with a read open when a swap gives it both planes under redundant send, so the next read
  // starts the pending set {A, B}. The host response h that follows joins that set, and must leave on one plane.
  task automatic case_host_response_plane();
    longint at;
    int copies;

    register_write(CONTROL, 16'h0010);
    register_write(ROUTE_STANDBY + 15'h31, 16'h0002);
    register_write(COMMAND, 16'h0001);
    answers_held[PLANE_B][8'h31] = 1'b1;
    host_read(8'h31, 8'h70);
    wait_host_sent(at);
    wait_cycles(100);

    register_write(ROUTE_STANDBY + 15'h31, 16'h0003);
    register_write(COMMAND, 16'h0001);
    host_read(8'h31, 8'h71);
    host_packet(4'hD, 8'h31, 8'h72, 0);
    wait_host_sent(at);
    wait_cycles(400);
    release_answers(PLANE_B, 8'h31);
    wait_settled(4000);
    wait_cycles(200);

    copies = copies_of(PLANE_A, 8'h31, 4'hD, 8'h72) + copies_of(PLANE_B, 8'h31, 4'hD, 8'h72);
    if (copies != 1) begin
      fail($sformatf("h left on %0d planes (A %0d, B %0d)", copies, copies_of(PLANE_A, 8'h31, 4'hD, 8'h72),
                     copies_of(PLANE_B, 8'h31, 4'hD, 8'h72)));
    end
    check_answer(8'h70, 0);
    check_answer(8'h71, 0);
  endtask

  // C, a redundant read to 0x42, leaves on B while its A copy waits behind w, a plain write to 0x41 that
  // starts a pending set on A behind a read to 0x41 whose answer B holds. h, a host response to 0x42, starts
  // the pending set {A} behind C, and the plain writes y1 and y2 to 0x43 queue on A behind it. C times out, and
  // A then fails by command. The replay offers w and then h, parks y1, and y2 stays in the set being sent,
  // while h waits for C's count, which holds until C's A copy is cancelled.
  task automatic case_failed_copy_wait();
    logic [15:0] value;
    longint at;
    longint failed_at;

    register_write(REQUEST_TIMEOUT, 16'd4);
    register_write(DRAIN_TIMEOUT, 16'd40);
    register_write(CONTROL, 16'h0010);
    register_write(ROUTE_STANDBY + 15'h41, 16'h0002);
    register_write(ROUTE_STANDBY + 15'h42, 16'h0003);
    register_write(ROUTE_STANDBY + 15'h43, 16'h0001);
    register_write(COMMAND, 16'h0001);
    answers_held[PLANE_B][8'h41] = 1'b1;
    answers_held[PLANE_B][8'h42] = 1'b1;
    host_read(8'h41, 8'h80);
    wait_host_sent(at);
    wait_cycles(100);

    register_write(ROUTE_STANDBY + 15'h41, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h42, 16'h0003);
    register_write(ROUTE_STANDBY + 15'h43, 16'h0001);
    register_write(COMMAND, 16'h0001);
    host_write(8'h41, 8'h81, 1, 1'b1);
    host_read(8'h42, 8'h82);
    host_packet(4'hD, 8'h42, 8'h83, 0);
    host_write(8'h43, 8'h84, 1, 1'b1);
    host_write(8'h43, 8'h85, 2, 1'b1);
    wait_host_sent(at);

    // C times out with its A copy still queued
    wait_cycles(4 * TICK_CYCLES + AGEING_CYCLES + 400);
    if (packets_on(PLANE_A, 8'h41, 4'h2) + packets_on(PLANE_A, 8'h42, 4'h1) != 0) begin
      fail("w or C left on A before the failover");
    end
    if (answers_to(8'h82) != 0) begin
      fail("C was answered before the failover");
    end

    dead[PLANE_A][8'h41] = 1'b1;
    dead[PLANE_A][8'h42] = 1'b1;
    dead[PLANE_A][8'h43] = 1'b1;
    register_write(CONTROL, 16'h0014);
    failed_at = cycle;
    release_answers(PLANE_B, 8'h41);
    release_answers(PLANE_B, 8'h42);
    do begin
      register_read(STATUS, value);
    end while (value[4] && cycle - failed_at < 12000);
    if (value[4]) begin
      fail($sformatf("replay pending on A %0d cycles after the failover, STATUS %04x, h sent %0d times on B",
                     cycle - failed_at, value, copies_of(PLANE_B, 8'h42, 4'hD, 8'h83)));
      return;
    end
    $display("replay on A ended %0d cycles after the failover", cycle - failed_at);

    register_write(CONTROL, 16'h0010);
    wait_settled(12000);
    wait_cycles(200);
    if (copies_of(PLANE_B, 8'h42, 4'hD, 8'h83) != 1 || copies_of(PLANE_A, 8'h42, 4'hD, 8'h83) != 0) begin
      fail("h was not sent once on B");
    end
    check_order(8'h41, '{1});
    check_order(8'h43, '{1, 2});
    check_answer(8'h80, 16'h0001);
    check_answer(8'h82, 16'h0001);
  endtask

  // q, a read to 0x42, leaves on B, which loses every packet to 0x42. A swap moves 0x42 to A, where x, a plain
  // write to 0x42, starts a pending set and holds A's queue until q has timed out and drained. w, a 16-byte
  // posted packet to 0x21, queues on A behind x, and a second swap moves 0x21 to B. r1, a request to 0x21, is
  // kept on A behind w and times out there unsent. The packet after r1 must still reach 0x21 behind w, whether
  // it comes after r1's timeout (variant 0), before it as a pending set (variant 1), or after w has left
  // (variant 2).
  function automatic longint arrival_of(int dest, logic [3:0] kind, output int plane);
    longint on_a;
    longint on_b;
    on_a = departure(PLANE_A, dest, kind, 0);
    on_b = departure(PLANE_B, dest, kind, 0);
    plane = (on_b >= 0 && (on_a < 0 || on_b < on_a)) ? PLANE_B : PLANE_A;
    if (on_a < 0 && on_b < 0) begin
      return -1;
    end
    return (plane == PLANE_A) ? on_a + SLOW_TRANSIT : on_b + FAST_TRANSIT;
  endfunction

  task automatic case_timeout_after_posted(int variant);
    logic [3:0] first_kind;
    logic [3:0] request_kind;
    logic [3:0] next_kind;
    longint start;
    longint first_arrival;
    longint next_arrival;
    int first_plane;
    int next_plane;

    first_kind = (variant == 1) ? 4'hF : 4'h2;
    request_kind = (variant == 1) ? 4'h8 : 4'h1;
    next_kind = (variant == 1) ? 4'h5 : 4'h1;

    register_write(CONTROL, 16'h0000);
    register_write(REQUEST_TIMEOUT, 16'd8);
    register_write(DRAIN_TIMEOUT, 16'd24);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(ROUTE_STANDBY + 15'h21, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h42, 16'h0002);
    register_write(COMMAND, 16'h0001);
    dead[PLANE_B][8'h42] = 1'b1;
    host_read(8'h42, 8'h90);
    start = cycle;
    while (packets_on(PLANE_B, 8'h42, 4'h1) == 0 && cycle - start < 2000) begin
      wait_cycles(4);
    end

    // 0x42 to A, and the next table moves 0x21 to B
    register_write(ROUTE_STANDBY + 15'h21, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h42, 16'h0001);
    register_write(COMMAND, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h21, 16'h0002);
    register_write(ROUTE_STANDBY + 15'h42, 16'h0001);
    host_write(8'h42, 8'h91, 1, 1'b1);
    if (variant == 1) begin
      host_packet(4'hF, 8'h21, 8'h92, 8);
    end else begin
      host_long_write(8'h21, 8'h92, 2);
    end
    wait_host_sent(start);
    register_write(COMMAND, 16'h0001);

    // r1, and in variant 1 the posted packet behind it at once
    host_packet(int'(request_kind), 8'h21, 8'h93, 0);
    if (variant == 1) begin
      host_packet(4'h5, 8'h21, 8'h94, 4);
    end
    start = cycle;
    while (answers_to(8'h93) == 0 && cycle - start < 14 * TICK_CYCLES) begin
      wait_cycles(4);
    end
    if (answers_to(8'h93) == 0 || packets_on(PLANE_A, 8'h21, request_kind) + packets_on(PLANE_B, 8'h21, request_kind) != 0) begin
      fail("r1 did not time out unsent");
      return;
    end
    if (packets_on(PLANE_A, 8'h21, first_kind) != 0) begin
      fail("w left before r1 timed out");
      return;
    end

    if (variant == 0) begin
      register_write(REQUEST_TIMEOUT, 16'd60);
      host_read(8'h21, 8'h94);
    end else if (variant == 2) begin
      start = cycle;
      while (packets_on(PLANE_A, 8'h21, first_kind) == 0 && cycle - start < 40 * TICK_CYCLES) begin
        wait_cycles(1);
      end
      host_read(8'h21, 8'h94);
    end

    // the packet after r1 leaves, and its arrival is worked out from the planes' transit times
    start = cycle;
    while ((packets_on(PLANE_A, 8'h21, first_kind) == 0 ||
            packets_on(PLANE_A, 8'h21, next_kind) + packets_on(PLANE_B, 8'h21, next_kind) == 0) && cycle - start < 60000) begin
      wait_cycles(4);
    end
    first_arrival = arrival_of(8'h21, first_kind, first_plane);
    next_arrival = arrival_of(8'h21, next_kind, next_plane);
    if (first_arrival < 0 || next_arrival < 0) begin
      fail("w or the packet after r1 did not leave");
      return;
    end
    $display("w left A at cycle %0d and reaches 0x21 at %0d, the packet after r1 left %s at %0d and reaches it at %0d",
             first_arrival - SLOW_TRANSIT, first_arrival, (next_plane == PLANE_A) ? "A" : "B",
             next_arrival - ((next_plane == PLANE_A) ? SLOW_TRANSIT : FAST_TRANSIT), next_arrival);
    if (next_arrival <= first_arrival) begin
      fail($sformatf("the packet after r1 reaches 0x21 at cycle %0d, before w at %0d", next_arrival, first_arrival));
    end

    wait_settled(40000);
    check_answer(8'h90, 16'h0001);
    check_answer(8'h93, 16'h0001);
    if (variant != 1) begin
      check_answer(8'h94, 0);
      check_order(8'h21, '{2});
    end
    check_order(8'h42, '{1});
  endtask

  // Q, a read to 0x26 on A, waits for its answer when a swap gives 0x26 both planes. R1, a redundant read to 0x26,
  // starts a pending set and waits at both queue heads, and R2, a redundant read to 0x0A, queues behind it. A
  // swap moves 0x0A to A alone, and M, a read to 0x0A, starts a pending set behind R2, with reads to 0x0B on A
  // behind it. A then fails by command for the first time. M waits for R2's count and the first read to 0x0B
  // waits beside it. R1 leaves B and is answered. With a second read to 0x0B the set being sent stays, and R2 at
  // B's head must not wait for the ended R1 in the next set. With one, the next set of R1 and R2 is being sent,
  // and R2 must not wait for the take that cancels its own A copy.
  task automatic case_redundant_head_wait(int reads);
    logic [15:0] value;
    longint at;
    longint failed_at;

    register_write(REQUEST_TIMEOUT, 16'd250);
    register_write(DRAIN_TIMEOUT, 16'd8);
    register_write(CONTROL, 16'h0010);
    register_write(ROUTE_STANDBY + 15'h26, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h0A, 16'h0003);
    register_write(COMMAND, 16'h0001);
    answers_held[PLANE_A][8'h26] = 1'b1;
    answers_held[PLANE_A][8'h0A] = 1'b1;
    host_read(8'h26, 8'h90);
    wait_host_sent(at);
    wait_cycles(100);

    register_write(ROUTE_STANDBY + 15'h26, 16'h0003);
    register_write(ROUTE_STANDBY + 15'h0A, 16'h0003);
    register_write(COMMAND, 16'h0001);
    host_read(8'h26, 8'h91);
    host_read(8'h0A, 8'h92);
    wait_host_sent(at);
    register_write(ROUTE_STANDBY + 15'h26, 16'h0003);
    register_write(ROUTE_STANDBY + 15'h0A, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h0B, 16'h0001);
    register_write(COMMAND, 16'h0001);
    answers_held[PLANE_A][8'h0B] = 1'b1;
    host_read(8'h0A, 8'h93);
    for (int index = 0; index < reads; index++) begin
      host_read(8'h0B, 8'h96 + index);
    end
    wait_host_sent(at);
    wait_cycles(100);
    if (packets_on(PLANE_B, 8'h26, 4'h1) + packets_on(PLANE_B, 8'h0A, 4'h1) != 0) begin
      fail("R1 or R2 left on B before the failover");
    end

    dead[PLANE_A][8'h26] = 1'b1;
    dead[PLANE_A][8'h0A] = 1'b1;
    dead[PLANE_A][8'h0B] = 1'b1;
    register_write(CONTROL, 16'h0014);
    failed_at = cycle;
    do begin
      register_read(STATUS, value);
    end while (value[4] && cycle - failed_at < 12000);
    if (value[4]) begin
      fail($sformatf("replay pending on A %0d cycles after the failover, STATUS %04x, B sent %0d host packets after it",
                     cycle - failed_at, value, host_packets_on(PLANE_B, failed_at)));
      return;
    end
    $display("replay on A ended %0d cycles after the failover", cycle - failed_at);

    // A back in service, and both planes send
    register_write(CONTROL, 16'h0010);
    dead[PLANE_A][8'h26] = 1'b0;
    dead[PLANE_A][8'h0A] = 1'b0;
    release_answers(PLANE_A, 8'h26);
    release_answers(PLANE_A, 8'h0A);
    release_answers(PLANE_A, 8'h0B);
    dead[PLANE_A][8'h0B] = 1'b0;
    register_write(ROUTE_STANDBY + 15'h26, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h0A, 16'h0002);
    register_write(COMMAND, 16'h0001);
    wait_cycles(4000);
    at = cycle;
    host_read(8'h26, 8'h94);
    host_read(8'h0A, 8'h95);
    wait_settled(8000);
    wait_cycles(200);
    if (host_packets_on(PLANE_A, at) == 0 || host_packets_on(PLANE_B, at) == 0) begin
      fail("a plane sent nothing after the restore");
    end
    for (int tid = 8'h90; tid < 8'h96 + reads; tid++) begin
      check_answer(tid, 0);
    end
  endtask

  // R, a redundant read to 0x52, waits with both copies queued behind p, a read to 0x52 on B whose answer B
  // holds, and x, a read to 0x51 on B, queues behind R's B copy. A swap moves 0x51 to A, and the plain writes
  // m1 to m3 to 0x51 start a pending set on A behind x. A stops delivering and fails by command. The set being
  // sent is m1 to m3, and m1 waits in the mailbox for x, while the scan keeps R, older than m1, for its take to
  // cancel the A copy. B's head is R's own B copy, and x waits behind it. The case runs a second time after A
  // is restored, so the second failover of the plane is covered too.
  task automatic older_kept_routes(logic [15:0] to_51, logic [15:0] to_52);
    register_write(ROUTE_STANDBY + 15'h51, to_51);
    register_write(ROUTE_STANDBY + 15'h52, to_52);
    register_write(COMMAND, 16'h0001);
  endtask

  task automatic case_replay_older_kept();
    logic [15:0] value;
    longint at;
    longint failed_at;
    longint sent_at;
    int base;
    int reads_52;
    int reads_51;

    register_write(REQUEST_TIMEOUT, 16'd200);
    register_write(DRAIN_TIMEOUT, 16'd8);
    register_write(CONTROL, 16'h0010);
    for (int round = 0; round < 2; round++) begin
      base = 8'h90 + 16 * round;
      arrivals = {};
      reads_52 = packets_on(PLANE_A, 8'h52, 4'h1) + packets_on(PLANE_B, 8'h52, 4'h1);
      reads_51 = packets_on(PLANE_B, 8'h51, 4'h1);

      // p on B, then R on both planes and x on B
      older_kept_routes(16'h0002, 16'h0002);
      answers_held[PLANE_B][8'h52] = 1'b1;
      host_read(8'h52, base);
      wait_host_sent(at);
      wait_cycles(100);
      older_kept_routes(16'h0002, 16'h0003);
      host_read(8'h52, base + 1);
      host_read(8'h51, base + 2);
      wait_host_sent(at);
      wait_cycles(100);

      // m1 to m3 on A behind x
      older_kept_routes(16'h0001, 16'h0003);
      host_write(8'h51, base + 3, 1, 1'b1);
      host_write(8'h51, base + 4, 2, 1'b1);
      host_write(8'h51, base + 5, 3, 1'b1);
      wait_host_sent(at);
      wait_cycles(100);
      if (packets_on(PLANE_A, 8'h52, 4'h1) + packets_on(PLANE_B, 8'h52, 4'h1) != reads_52 + 1 ||
          packets_on(PLANE_B, 8'h51, 4'h1) != reads_51 || sent_on(PLANE_A, 8'h51, 1) != 0) begin
        fail($sformatf("round %0d: R, x or m1 left before the failover", round));
      end

      dead[PLANE_A][8'h51] = 1'b1;
      dead[PLANE_A][8'h52] = 1'b1;
      register_write(CONTROL, 16'h0014);
      failed_at = cycle;
      release_answers(PLANE_B, 8'h52);
      do begin
        register_read(STATUS, value);
      end while (value[4] && cycle - failed_at < 12000);
      if (value[4]) begin
        fail($sformatf("round %0d: replay pending on A %0d cycles after the failover, STATUS %04x, B sent %0d reads to 0x52",
                       round, cycle - failed_at, value, packets_on(PLANE_B, 8'h52, 4'h1)));
        return;
      end
      $display("round %0d: replay on A ended %0d cycles after the failover", round, cycle - failed_at);

      // A back in service
      dead[PLANE_A][8'h51] = 1'b0;
      dead[PLANE_A][8'h52] = 1'b0;
      register_write(CONTROL, 16'h0010);
      wait_settled(12000);
      wait_cycles(200);
      check_order(8'h51, '{1, 2, 3});
      check_answer(base, 0);
      check_answer(base + 1, 0);
      check_answer(base + 2, 0);
    end

    // both planes send again
    older_kept_routes(16'h0001, 16'h0002);
    at = cycle;
    host_read(8'h51, 8'hB0);
    host_read(8'h52, 8'hB1);
    wait_host_sent(sent_at);
    wait_settled(8000);
    wait_cycles(200);
    if (host_packets_on(PLANE_A, at) == 0 || host_packets_on(PLANE_B, at) == 0) begin
      fail("a plane sent nothing after the restore");
    end
    check_answer(8'hB0, 0);
    check_answer(8'hB1, 0);
  endtask

  // As in replay_older_kept, R waits with both copies queued behind p, x queues on B behind R's B copy, and
  // m1 to m3 start a pending set on A behind x. Seventeen redundant reads d0 to d16 to 0x53 queue on both
  // planes between them, so that the scan after A fails finds eighteen members that only cancel, more than
  // the building set holds. m1 waits in the mailbox for x, m2 waits beside it and m3 stays in the set being
  // sent. p's answer comes after the scan has ended, and B's head R must then leave.
  task automatic case_cancel_overflow();
    logic [15:0] value;
    longint at;
    longint failed_at;
    bit overflowed;

    register_write(REQUEST_TIMEOUT, 16'd200);
    register_write(DRAIN_TIMEOUT, 16'd8);
    register_write(CONTROL, 16'h0010);
    register_write(ROUTE_STANDBY + 15'h53, 16'h0003);
    older_kept_routes(16'h0002, 16'h0002);
    answers_held[PLANE_B][8'h52] = 1'b1;
    host_read(8'h52, 8'h90);
    wait_host_sent(at);
    wait_cycles(100);

    register_write(ROUTE_STANDBY + 15'h53, 16'h0003);
    older_kept_routes(16'h0002, 16'h0003);
    host_read(8'h52, 8'h91);
    for (int index = 0; index < 17; index++) begin
      host_read(8'h53, 8'hA0 + index);
    end
    host_read(8'h51, 8'h92);
    wait_host_sent(at);
    wait_cycles(100);

    register_write(ROUTE_STANDBY + 15'h53, 16'h0003);
    older_kept_routes(16'h0001, 16'h0003);
    host_write(8'h51, 8'h93, 1, 1'b1);
    host_write(8'h51, 8'h94, 2, 1'b1);
    host_write(8'h51, 8'h95, 3, 1'b1);
    wait_host_sent(at);
    wait_cycles(100);
    if (packets_on(PLANE_A, 8'h52, 4'h1) + packets_on(PLANE_B, 8'h52, 4'h1) != 1 ||
        packets_on(PLANE_A, 8'h53, 4'h1) + packets_on(PLANE_B, 8'h53, 4'h1) != 0 ||
        packets_on(PLANE_B, 8'h51, 4'h1) != 0 || sent_on(PLANE_A, 8'h51, 1) != 0) begin
      fail("R, a read to 0x53, x or m1 left before the failover");
    end

    dead[PLANE_A][8'h51] = 1'b1;
    dead[PLANE_A][8'h52] = 1'b1;
    dead[PLANE_A][8'h53] = 1'b1;
    register_write(CONTROL, 16'h0014);
    failed_at = cycle;
    overflowed = 1'b0;
    for (int index = 0; index < 1000; index++) begin
      wait_cycles(1);
      overflowed |= dut.u_replay_engine.building_overflow;
    end
    if (!overflowed) begin
      fail("the scan after the failover did not overflow the building set");
    end
    release_answers(PLANE_B, 8'h52);
    do begin
      register_read(STATUS, value);
    end while (value[4] && cycle - failed_at < 12000);
    if (value[4]) begin
      fail($sformatf("replay pending on A %0d cycles after the failover, STATUS %04x, B sent %0d reads to 0x52 and %0d to 0x51",
                     cycle - failed_at, value, packets_on(PLANE_B, 8'h52, 4'h1), packets_on(PLANE_B, 8'h51, 4'h1)));
      return;
    end
    $display("replay on A ended %0d cycles after the failover", cycle - failed_at);

    // A back in service, and both planes send
    dead[PLANE_A][8'h51] = 1'b0;
    dead[PLANE_A][8'h52] = 1'b0;
    dead[PLANE_A][8'h53] = 1'b0;
    register_write(CONTROL, 16'h0010);
    wait_settled(12000);
    wait_cycles(200);
    check_order(8'h51, '{1, 2, 3});
    for (int tid = 8'h90; tid < 8'h93; tid++) begin
      check_answer(tid, 0);
    end
    for (int index = 0; index < 17; index++) begin
      check_answer(8'hA0 + index, 0);
    end
    older_kept_routes(16'h0001, 16'h0002);
    at = cycle;
    host_read(8'h51, 8'hC0);
    host_read(8'h52, 8'hC1);
    wait_settled(8000);
    wait_cycles(200);
    if (host_packets_on(PLANE_A, at) == 0 || host_packets_on(PLANE_B, at) == 0) begin
      fail("a plane sent nothing after the restore");
    end
    check_answer(8'hC0, 0);
    check_answer(8'hC1, 0);
  endtask

  task automatic run_order_case(input string name, output bit found);
    found = 1'b1;
    case (name)
      "swap_posted": case_swap_posted();
      "replay_circular": case_replay_circular();
      "drop_after_posted": case_drop_after_posted();
      "host_response_plane": case_host_response_plane();
      "failed_copy_wait": case_failed_copy_wait();
      "timeout_after_posted": case_timeout_after_posted(0);
      "timeout_pending_posted": case_timeout_after_posted(1);
      "timeout_take_over": case_timeout_after_posted(2);
      "replay_older_kept": case_replay_older_kept();
      "redundant_head_wait": case_redundant_head_wait(2);
      "redundant_head_take": case_redundant_head_wait(1);
      "cancel_overflow": case_cancel_overflow();
      "expired_failed_alone": case_expired_failed_alone();
      "growth_places_full": case_growth_places_full();
      "answer_after_unsent": case_answer_after_unsent(0);
      "answer_after_unsent_late": case_answer_after_unsent(1);
      "answer_after_unsent_pending": case_answer_after_unsent(2);
      default: found = 1'b0;
    endcase
  endtask

  // As in failed_copy_wait, C leaves on B, its A copy waits behind w and it times out. B then fails by command
  // and is restored, which leaves C with plane A alone and its copy still queued there. When A fails, C's copy
  // must still be cancelled, or h waits for C's count in the set being sent and the take that would cancel the
  // copy never comes.
  task automatic case_expired_failed_alone();
    logic [15:0] value;
    longint at;
    longint failed_at;

    register_write(REQUEST_TIMEOUT, 16'd4);
    register_write(DRAIN_TIMEOUT, 16'd40);
    register_write(CONTROL, 16'h0010);
    register_write(ROUTE_STANDBY + 15'h41, 16'h0002);
    register_write(ROUTE_STANDBY + 15'h42, 16'h0003);
    register_write(ROUTE_STANDBY + 15'h43, 16'h0001);
    register_write(COMMAND, 16'h0001);
    answers_held[PLANE_B][8'h41] = 1'b1;
    answers_held[PLANE_B][8'h42] = 1'b1;
    host_read(8'h41, 8'h80);
    wait_host_sent(at);
    wait_cycles(100);

    register_write(ROUTE_STANDBY + 15'h41, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h42, 16'h0003);
    register_write(ROUTE_STANDBY + 15'h43, 16'h0001);
    register_write(COMMAND, 16'h0001);
    host_write(8'h41, 8'h81, 1, 1'b1);
    host_read(8'h42, 8'h82);
    host_packet(4'hD, 8'h42, 8'h83, 0);
    host_write(8'h43, 8'h84, 1, 1'b1);
    host_write(8'h43, 8'h85, 2, 1'b1);
    wait_host_sent(at);

    wait_cycles(4 * TICK_CYCLES + AGEING_CYCLES + 400);
    if (packets_on(PLANE_B, 8'h42, 4'h1) != 1 || packets_on(PLANE_A, 8'h42, 4'h1) != 0) begin
      fail("C did not leave on B alone before its timeout");
      return;
    end

    // B fails and comes back, and C keeps plane A alone
    dead[PLANE_B][8'h41] = 1'b1;
    dead[PLANE_B][8'h42] = 1'b1;
    register_write(CONTROL, 16'h0018);
    failed_at = cycle;
    do begin
      register_read(STATUS, value);
    end while (value[5] && cycle - failed_at < 6000);
    wait_cycles(AGEING_CYCLES + 400);
    register_write(CONTROL, 16'h0010);
    wait_cycles(400);
    if (value[5] || packets_on(PLANE_A, 8'h42, 4'h1) + packets_on(PLANE_A, 8'h41, 4'h2) != 0) begin
      fail($sformatf("B's replay did not end with C's A copy and w still queued, STATUS %04x", value));
      return;
    end
    dead[PLANE_B][8'h41] = 1'b0;
    dead[PLANE_B][8'h42] = 1'b0;
    answers_held[PLANE_B][8'h41] = 1'b0;
    answers_held[PLANE_B][8'h42] = 1'b0;

    // the drain of the read to 0x41 ends within 40 ticks, and C's own within as many after A fails
    dead[PLANE_A][8'h41] = 1'b1;
    dead[PLANE_A][8'h42] = 1'b1;
    dead[PLANE_A][8'h43] = 1'b1;
    register_write(CONTROL, 16'h0014);
    failed_at = cycle;
    do begin
      register_read(STATUS, value);
    end while (value[4] && cycle - failed_at < 44 * TICK_CYCLES + 2 * AGEING_CYCLES);
    if (value[4]) begin
      fail($sformatf("replay pending on A %0d cycles after the failover, STATUS %04x, h sent %0d times on B",
                     cycle - failed_at, value, copies_of(PLANE_B, 8'h42, 4'hD, 8'h83)));
      return;
    end
    $display("replay on A ended %0d cycles after the failover", cycle - failed_at);

    register_write(CONTROL, 16'h0010);
    wait_settled(12000);
    wait_cycles(200);
    if (copies_of(PLANE_B, 8'h42, 4'hD, 8'h83) != 1 || copies_of(PLANE_A, 8'h42, 4'hD, 8'h83) != 0) begin
      fail("h was not sent once on B");
    end
    if (packets_on(PLANE_A, 8'h42, 4'h1) + packets_on(PLANE_B, 8'h42, 4'h1) != 1) begin
      fail("C's queued copy was sent after its timeout");
    end
    check_order(8'h41, '{1});
    check_order(8'h43, '{1, 2});
    check_answer(8'h80, 16'h0001);
    check_answer(8'h82, 16'h0001);
  endtask

  // A's queue stops behind z, a plain write to 0x53 that waits for r, a read to 0x53 whose answer B holds. o, a
  // read to 0x52, queues on A behind z, and h, a plain write to 0x52 moved to B, waits at B's head for o. c, a
  // read to 0x51, queues on B behind h, and the plain writes m and p to 0x51, moved to A, queue there behind o.
  // Path 0x51 on A fails, and the replay offers m, which waits for c. Path 0x52 on A then fails, and the grown
  // scope must send o, the oldest of them, so that h, c, m and p follow.
  task automatic growth_routes(logic [15:0] to_51, logic [15:0] to_52, logic [15:0] to_53);
    register_write(ROUTE_STANDBY + 15'h51, to_51);
    register_write(ROUTE_STANDBY + 15'h52, to_52);
    register_write(ROUTE_STANDBY + 15'h53, to_53);
    register_write(ROUTE_STANDBY + 15'h66, 16'h0005);
    register_write(COMMAND, 16'h0001);
  endtask

  task automatic case_growth_places_full();
    logic [15:0] value;
    longint grown_at;
    bit reached;

    register_write(CONTROL, 16'h0010);
    register_write(MISS_THRESHOLD, 16'd1);
    register_write(PROBE_INTERVAL, 16'd2);
    register_write(PROBE_TIMEOUT, 16'd1);
    register_write(PROBE_OVERDUE, 16'd1);
    register_write(REQUEST_TIMEOUT, 16'd200);
    register_write(DRAIN_TIMEOUT, 16'd8);
    growth_routes(16'h0006, 16'h0005, 16'h0002);
    answers_held[PLANE_B][8'h53] = 1'b1;
    host_read(8'h53, 8'h60);
    wait_cycles(100);

    growth_routes(16'h0006, 16'h0005, 16'h0001);
    host_write(8'h53, 8'h61, 1, 1'b1);
    host_read(8'h52, 8'h62);
    wait_cycles(100);
    growth_routes(16'h0006, 16'h0006, 16'h0001);
    host_write(8'h52, 8'h63, 3, 1'b1);
    host_read(8'h51, 8'h64);
    wait_cycles(100);
    growth_routes(16'h0005, 16'h0006, 16'h0001);
    host_write(8'h51, 8'h65, 5, 1'b1);
    host_write(8'h51, 8'h66, 6, 1'b1);
    wait_cycles(200);
    if (packets_on(PLANE_A, 8'h53, 4'h2) + packets_on(PLANE_A, 8'h52, 4'h1) + packets_on(PLANE_B, 8'h52, 4'h2) +
        packets_on(PLANE_B, 8'h51, 4'h1) + packets_on(PLANE_A, 8'h51, 4'h2) != 0) begin
      fail("z, o, h, c, m or p left before the scenario holds them");
      return;
    end

    // the scope of path 0x51 offers m, which waits for c behind h
    dead[PLANE_A][8'h51] = 1'b1;
    register_write(CONTROL, 16'h0011);
    wait_path_failed(8'h51);
    wait_replay_a(1'b1, 2000, reached);
    wait_cycles(400);
    if (!reached || packets_on(PLANE_B, 8'h51, 4'h2) != 0) begin
      fail("m did not wait for c in the replay of path 0x51");
      return;
    end
    $display("before the growth the mailbox holds TID %02x and the parked place %s",
             dut.u_replay_engine.replay_tid, dut.u_replay_engine.parked.valid ? "another" : "nothing");

    dead[PLANE_A][8'h52] = 1'b1;
    wait_path_failed(8'h52);
    grown_at = cycle;
    wait_replay_a(1'b0, 12000, reached);
    if (!reached) begin
      fail($sformatf("replay pending on A %0d cycles after path 0x52 failed, B sent o %0d, h %0d, m %0d times",
                     cycle - grown_at, packets_on(PLANE_B, 8'h52, 4'h1), packets_on(PLANE_B, 8'h52, 4'h2),
                     sent_on(PLANE_B, 8'h51, 5)));
      return;
    end
    $display("replay on A ended %0d cycles after path 0x52 failed", cycle - grown_at);

    release_answers(PLANE_B, 8'h53);
    wait_settled(8000);
    check_order(8'h51, '{5, 6});
    check_order(8'h52, '{3});
    check_order(8'h53, '{1});
    check_answer(8'h60, 0);
    check_answer(8'h62, 0);
    check_answer(8'h64, 0);
  endtask

  // q, a read to 0x42, leaves on B, which loses every packet to 0x42. r1, a read to 0x21, leaves on A, whose
  // transit to 0x21 takes 9,000 cycles forward and 4 back, and its answer is held until that round trip has
  // passed. w, a 16-byte plain write to 0x21, follows on A. A swap moves 0x42 to A, where ew, a plain write to
  // 0x42, starts a pending set and holds A's head until q has drained, and r2, a read to 0x21, queues behind ew.
  // r1 times out with its copy out and r2 times out unsent. A second swap moves 0x21 to B, and x, a read to
  // 0x21, follows after r2's timeout and before r1's late answer (variant 0), after r1's late answer (variant 1),
  // or before r2's timeout as a pending set (variant 2). r1's late answer, the last end of 0x21's set, shows
  // nothing of w, which left after r1, so x must reach 0x21 behind w.
  localparam int UNSENT_SLOW_FORWARD = 9000;
  localparam int UNSENT_SLOW_BACK = 4;
  localparam int UNSENT_FAST = 4;

  task automatic case_answer_after_unsent(int variant);
    longint start;
    longint r1_sent;
    longint r2_queued;
    longint released;
    longint w_sent;
    longint x_sent;
    longint w_arrival;
    longint x_arrival;
    int x_plane;

    register_write(CONTROL, 16'h0000);
    register_write(REQUEST_TIMEOUT, 16'd8);
    register_write(DRAIN_TIMEOUT, 16'd60);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(ROUTE_STANDBY + 15'h21, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h42, 16'h0002);
    register_write(COMMAND, 16'h0001);
    dead[PLANE_B][8'h42] = 1'b1;
    answers_held[PLANE_A][8'h21] = 1'b1;

    host_read(8'h42, 8'h90);
    start = cycle;
    while (packets_on(PLANE_B, 8'h42, 4'h1) == 0 && cycle - start < 2000) begin
      wait_cycles(4);
    end
    host_read(8'h21, 8'h93);
    start = cycle;
    while (packets_on(PLANE_A, 8'h21, 4'h1) == 0 && cycle - start < 2000) begin
      wait_cycles(4);
    end
    r1_sent = departure(PLANE_A, 8'h21, 4'h1, 0);
    if (packets_on(PLANE_B, 8'h42, 4'h1) == 0 || r1_sent < 0) begin
      fail("q or r1 did not leave");
      return;
    end
    wait_cycles(200);
    host_long_write(8'h21, 8'h92, 2);
    start = cycle;
    while (packets_on(PLANE_A, 8'h21, 4'h2) == 0 && cycle - start < 2000) begin
      wait_cycles(4);
    end
    w_sent = departure(PLANE_A, 8'h21, 4'h2, 0);
    if (w_sent < 0) begin
      fail("w did not leave on A");
      return;
    end

    // 0x42 to A, and the next table moves 0x21 to B
    register_write(ROUTE_STANDBY + 15'h21, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h42, 16'h0001);
    register_write(COMMAND, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h21, 16'h0002);
    register_write(ROUTE_STANDBY + 15'h42, 16'h0001);
    host_write(8'h42, 8'h91, 1, 1'b1);
    host_read(8'h21, 8'h94);
    wait_host_sent(r2_queued);
    register_write(COMMAND, 16'h0001);

    if (variant == 2) begin
      while (cycle < r2_queued + 1700) begin
        wait_cycles(4);
      end
      if (answers_to(8'h94) != 0) begin
        fail("r2 timed out before x");
        return;
      end
      host_read(8'h21, 8'h95);
    end
    start = cycle;
    while (answers_to(8'h94) == 0 && cycle - start < 12 * TICK_CYCLES) begin
      wait_cycles(4);
    end
    if (answers_to(8'h93) == 0 || answers_to(8'h94) == 0 || packets_on(PLANE_A, 8'h21, 4'h1) + packets_on(PLANE_B, 8'h21, 4'h1) != 1) begin
      fail("r1 did not time out with its copy out, or r2 did not time out unsent");
      return;
    end
    register_write(REQUEST_TIMEOUT, 16'd200);
    if (variant == 0) begin
      host_read(8'h21, 8'h95);
    end

    // r1's answer comes back once A's round trip has passed, and is counted as a duplicate
    while (cycle < r1_sent + UNSENT_SLOW_FORWARD + UNSENT_SLOW_BACK) begin
      wait_cycles(4);
    end
    if (packets_on(PLANE_A, 8'h21, 4'h1) + packets_on(PLANE_B, 8'h21, 4'h1) != 1) begin
      fail("x left before r1's answer");
      return;
    end
    released = cycle;
    release_answers(PLANE_A, 8'h21);
    if (variant == 1) begin
      wait_cycles(40);
      host_read(8'h21, 8'h95);
    end

    start = cycle;
    while (packets_on(PLANE_A, 8'h21, 4'h1) + packets_on(PLANE_B, 8'h21, 4'h1) < 2 && cycle - start < 100 * TICK_CYCLES) begin
      wait_cycles(4);
    end
    x_plane = (packets_on(PLANE_B, 8'h21, 4'h1) != 0) ? PLANE_B : PLANE_A;
    x_sent = departure(x_plane, 8'h21, 4'h1, (x_plane == PLANE_A) ? 1 : 0);
    if (x_sent < 0) begin
      fail("x did not leave");
      return;
    end
    w_arrival = w_sent + UNSENT_SLOW_FORWARD;
    x_arrival = x_sent + ((x_plane == PLANE_A) ? UNSENT_SLOW_FORWARD : UNSENT_FAST);
    $display("r1 left A at cycle %0d and its answer came back at %0d, w left A at %0d and reaches 0x21 at %0d, x left %s at %0d and reaches it at %0d",
             r1_sent, released, w_sent, w_arrival, (x_plane == PLANE_A) ? "A" : "B", x_sent, x_arrival);
    if (x_arrival <= w_arrival) begin
      fail($sformatf("x reaches 0x21 at cycle %0d, before w at %0d", x_arrival, w_arrival));
    end
    // as a pending set, x moves DRAIN_TIMEOUT to DRAIN_TIMEOUT + 10 ticks after r1's late answer, which ends
    // 0x21's set; after that answer and before that bound, x keeps w's plane
    if (variant == 1 && x_plane != PLANE_A) begin
      fail("x did not keep plane A within the bound after r1's late answer");
    end
    if (variant != 1 && (x_plane != PLANE_B || x_sent < released + 60 * TICK_CYCLES || x_sent > released + 71 * TICK_CYCLES)) begin
      fail($sformatf("x left %s %0d cycles after r1's answer, not on B within 60 to 70 ticks",
                     (x_plane == PLANE_A) ? "A" : "B", x_sent - released));
    end

    wait_settled(120 * TICK_CYCLES);
    check_answer(8'h90, 16'h0001);
    check_answer(8'h93, 16'h0001);
    check_answer(8'h94, 16'h0001);
    check_answer(8'h95, 0);
  endtask
