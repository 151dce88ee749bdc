  localparam logic [14:0] DUPLICATE_COUNTER = 15'h0015;
  localparam logic [14:0] STRAY_COUNTER = 15'h0016;
  localparam logic [14:0] STAGING_FULL_COUNTER = 15'h001E;

  // a destination has nothing counted in the ordering rule
  task automatic check_uncounted(int dest);
    logic [15:0] value;
    register_read(HEALTH_LOW + 15'(dest), value);
    if (value[13:0] != 14'd0) begin
      fail($sformatf("destination %02x still counts %0d current and %0d pending packets, health low %04x", dest,
                     value[6:0], value[13:7], value));
    end
  endtask

  // A redundant read whose B copy is lost keeps its entry until the drain timeout after its answer. With 64
  // such reads live to 0x21, a read sent before the first of them can drain is refused, and one sent after
  // every one of them has drained is accepted.
  localparam int DRAIN_REQUESTS = 64;
  localparam int DRAIN_TICKS = 20;

  task automatic case_drain_refusal();
    longint first_answer;
    longint free_from;
    register_write(CONTROL, 16'h0012);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(REQUEST_TIMEOUT, 16'd100);
    register_write(DRAIN_TIMEOUT, 16'(DRAIN_TICKS));
    register_write(ROUTE_STANDBY + 15'h21, 16'h0003);
    register_write(COMMAND, 16'h0001);
    dead[PLANE_B][8'h21] = 1'b1;
    latency = 1000;

    for (int index = 0; index < DRAIN_REQUESTS; index++) begin
      host_read(8'h21, index);
    end
    while (answers_to(0) == 0) begin
      wait_cycles(16);
    end
    first_answer = answer_at(0);

    // the allocation of the first read lies over 2,000 cycles before its answer, so this read comes after
    // the drain timeout counted from that allocation and before the one counted from the answer
    wait_cycles(DRAIN_TICKS * TICK_CYCLES - 500);
    host_read(8'h21, 8'h80);
    wait_cycles(400);
    if (answers_to(8'h80) == 0) begin
      fail($sformatf("a read sent %0d cycles after the first answer was accepted with 64 reads to 0x21 not yet drained",
                     cycle - 400 - first_answer));
    end else begin
      check_answer(8'h80, 2);
    end

    // the first read has drained by now, so the next one is accepted
    free_from = first_answer + DRAIN_TICKS * TICK_CYCLES + AGEING_CYCLES + 200;
    while (cycle < free_from) begin
      wait_cycles(16);
    end
    host_read(8'h21, 8'h81);
    while (answers_to(8'h81) == 0 && cycle < free_from + 4000) begin
      wait_cycles(16);
    end
    check_answer(8'h81, 0);
    for (int index = 0; index < DRAIN_REQUESTS; index++) begin
      check_answer(index, 0);
    end
    latency = 40;
    wait_settled(DRAIN_TICKS * TICK_CYCLES + 2 * AGEING_CYCLES);
  endtask

  // The late A copy of a redundant read r1 to 0x83 comes back within the drain timeout of r1's answer, after
  // 255 posted writes have brought the allocation pointer round to r1's TID and r2 to 0x83 has been
  // allocated. The late copy must be counted as a duplicate, not taken as r2's response.
  localparam int LATE_COPY_DRAIN_TICKS = 32;
  localparam int LATE_COPY_ANSWER_CYCLES = 3000;

  task automatic case_drain_late_copy();
    longint r1_sent;
    logic [15:0] duplicates_before;
    logic [15:0] duplicates_after;
    register_write(CONTROL, 16'h0010);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(REQUEST_TIMEOUT, 16'd100);
    register_write(DRAIN_TIMEOUT, 16'(LATE_COPY_DRAIN_TICKS));
    register_write(ROUTE_STANDBY + 15'h83, 16'h0003);
    register_write(ROUTE_STANDBY + 15'h84, 16'h0001);
    register_write(COMMAND, 16'h0001);
    answers_held[PLANE_A][8'h83] = 1'b1;
    answers_held[PLANE_B][8'h83] = 1'b1;

    host_read(8'h83, 8'h31);
    wait_host_sent(r1_sent);
    for (int index = 0; index < 255; index++) begin
      host_write(8'h84, index % 16, index, 1'b1);
    end

    // r1 is answered on B well after its allocation, so the two ways of counting its drain part
    wait_cycles(LATE_COPY_ANSWER_CYCLES);
    release_answers(PLANE_B, 8'h83);
    answers_held[PLANE_B][8'h83] = 1'b1;
    while (answers_to(8'h31) == 0) begin
      wait_cycles(16);
    end
    $display("r1 answered at cycle %0d, %0d cycles after it was sent", answer_at(8'h31), answer_at(8'h31) - r1_sent);
    register_read(DUPLICATE_COUNTER, duplicates_before);

    // r2 comes after r1's drain counted from its allocation, and its A copy is never answered
    while (cycle < r1_sent + LATE_COPY_DRAIN_TICKS * TICK_CYCLES + AGEING_CYCLES + 600 || host_queue.items.size() != 0) begin
      wait_cycles(16);
    end
    if (cycle > answer_at(8'h31) + LATE_COPY_DRAIN_TICKS * TICK_CYCLES - 400) begin
      fail("r2 comes too late to meet r1's late copy within its drain timeout");
    end
    dead[PLANE_A][8'h83] = 1'b1;
    host_read(8'h83, 8'h32);
    wait_cycles(300);

    // r1's late copy, while both copies of r2 are still unanswered
    release_answers(PLANE_A, 8'h83);
    wait_cycles(400);
    if (answers_to(8'h32) != 0) begin
      fail("the host got an answer to r2 while both its copies were unanswered, r1's late copy was taken for it");
    end
    register_read(DUPLICATE_COUNTER, duplicates_after);
    if (duplicates_after != duplicates_before + 16'd1) begin
      fail($sformatf("r1's late copy counted %0d duplicates", duplicates_after - duplicates_before));
    end

    release_answers(PLANE_B, 8'h83);
    wait_cycles(400);
    check_answer(8'h31, 0);
    check_answer(8'h32, 0);
    wait_settled(LATE_COPY_DRAIN_TICKS * TICK_CYCLES + 2 * AGEING_CYCLES);
  endtask

  // A read to 0x44 on B, whose answer B holds, keeps the next write to 0x44 at A's head after a swap, and the
  // A copy of a redundant read to 0x21 waits behind it while its B copy leaves at once. The two held answers
  // are let go at offsets that step by a slot, so that B's answer to 0x21 is accepted at every point around
  // the end of the A copy. Each A copy either ends with an inverted CRC or is out, so that its answer counts
  // as a duplicate and never as a stray.
  localparam int COPY_ROUNDS = 40;

  task automatic case_copy_at_answer();
    logic [15:0] strays;
    logic [15:0] duplicates;
    seen_list    list;
    int          whole;
    int          cut;
    register_write(CONTROL, 16'h0010);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(ROUTE_STANDBY + 15'h21, 16'h0003);
    register_write(ROUTE_STANDBY + 15'h44, 16'h0001);
    register_write(COMMAND, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h21, 16'h0003);
    register_write(ROUTE_STANDBY + 15'h44, 16'h0002);

    for (int round = 0; round < COPY_ROUNDS; round++) begin
      answers_held[PLANE_B][8'h44] = 1'b1;
      answers_held[PLANE_B][8'h21] = 1'b1;
      register_write(COMMAND, 16'h0001);
      host_read(8'h44, 8'h80 + round);
      wait_cycles(100);
      register_write(COMMAND, 16'h0001);
      host_write(8'h44, 8'h40 + round, round, 1'b1);
      host_read(8'h21, round);
      wait_cycles(300);
      release_answers(PLANE_B, 8'h44);
      wait_cycles(4 * round);
      release_answers(PLANE_B, 8'h21);
      wait_cycles(600);
    end
    wait_settled(4000);

    // the A copies of the reads
    whole = 0;
    cut = 0;
    list = seen_of(PLANE_A);
    foreach (list.items[index]) begin
      if (int'(list.items[index].bytes[1]) == 8'h21) begin
        if (list.items[index].good) begin
          whole++;
        end else begin
          cut++;
        end
      end
    end
    register_read(STRAY_COUNTER, strays);
    register_read(DUPLICATE_COUNTER, duplicates);
    $display("A copies of the reads: %0d whole, %0d cut, %0d not sent; %0d duplicates, %0d strays", whole, cut,
             COPY_ROUNDS - whole - cut, duplicates, strays);
    if (strays != 16'd0) begin
      fail($sformatf("%0d answers to whole A copies were counted as strays", strays));
    end
    if (int'(duplicates) != whole) begin
      fail($sformatf("%0d duplicates for %0d whole A copies", duplicates, whole));
    end
    if (whole == 0 || cut + whole == COPY_ROUNDS) begin
      fail("the answers no longer meet the A copies both before and after their ends");
    end
    for (int round = 0; round < COPY_ROUNDS; round++) begin
      check_answer(round, 0);
      check_answer(8'h80 + round, 0);
    end
  endtask

  // B's head is held by the ordering rule, so the B copies of a redundant write, a packet of another type
  // and a host response to 0x44 wait in B's queue while their A copies leave. Plane B then fails by
  // command, and the take of each B copy must free its entry and end its count.
  task automatic case_failover_posted();
    logic [15:0] value;
    register_write(CONTROL, 16'h0010);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(ROUTE_STANDBY + 15'h50, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h44, 16'h0003);
    register_write(COMMAND, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h50, 16'h0002);
    register_write(ROUTE_STANDBY + 15'h44, 16'h0003);
    answers_held[PLANE_A][8'h50] = 1'b1;

    // a read to 0x50 on A is held, and after the swap a write to 0x50 waits at B's head
    host_read(8'h50, 8'h60);
    wait_cycles(200);
    register_write(COMMAND, 16'h0001);
    wait_cycles(100);
    host_write(8'h50, 8'h61, 1, 1'b1);
    wait_cycles(100);

    host_write(8'h44, 8'h62, 2, 1'b1);
    queue_packet(HOST, '{8'h50, 8'h44, 8'h01, 8'h63, 8'h00, 8'h03}, 0);
    queue_packet(HOST, '{8'hD0, 8'h44, 8'h01, 8'h64, 8'h00, 8'h00}, 0);
    wait_cycles(400);
    if (sent_on(PLANE_A, 8'h44, 2) != 1 || sent_on(PLANE_B, 8'h44, 2) != 0 || sent_on(PLANE_B, 8'h50, 1) != 0) begin
      fail("the write to 0x44 is not out on A alone, or the write to 0x50 was not held on B");
    end

    register_write(CONTROL, 16'h0018);
    wait_cycles(1000);
    release_answers(PLANE_A, 8'h50);
    wait_settled(6000);
    check_uncounted(8'h44);
    check_uncounted(8'h50);
    check_order(8'h44, '{2});
    check_order(8'h50, '{1});
    check_answer(8'h60, 0);
    register_read(STATUS, value);
    if (value[5:4] != 2'b00) begin
      fail($sformatf("a replay is still pending, status %04x", value));
    end
  endtask

  // Redundant reads to 32 probed destinations are answered on both planes, with 16 and 8 bytes in turn, so
  // answers come back to back at the full port rate while the sweeps of both planes share the health
  // monitor with the decisions. The rounds step the answer latency. No plane packet may be dropped for a full
  // staging.
  localparam int RATE_DESTINATIONS = 32;
  localparam int RATE_ROUNDS = 12;
  localparam int RATE_READS = 60;

  task automatic case_decision_rate();
    logic [15:0] value;
    int          answered;
    register_write(CONTROL, 16'h0011);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(PROBE_INTERVAL, 16'd2);
    register_write(PROBE_TIMEOUT, 16'd1);
    register_write(PROBE_OVERDUE, 16'd1);
    for (int dest = 8'h40; dest < 8'h40 + RATE_DESTINATIONS; dest++) begin
      register_write(ROUTE_STANDBY + 15'(dest), 16'h0007);
      answer_length[dest] = (dest % 2 == 0) ? 8 : 0;
    end
    register_write(COMMAND, 16'h0001);

    for (int round = 0; round < RATE_ROUNDS; round++) begin
      latency = 2 + round;
      for (int index = 0; index < RATE_READS; index++) begin
        host_read(8'h40 + index % RATE_DESTINATIONS, index);
      end
      while (host_queue.items.size() != 0) begin
        wait_cycles(16);
      end
      wait_cycles(600);
    end
    for (int waited = 0; waited < 20000 && host_seen.size() < RATE_ROUNDS * RATE_READS; waited += 64) begin
      wait_cycles(64);
    end

    answered = 0;
    foreach (host_seen[index]) begin
      if (host_seen[index].bytes[0][7:4] == 4'hD && {host_seen[index].bytes[4], host_seen[index].bytes[5]} == 16'h0000) begin
        answered++;
      end
    end
    register_read(STAGING_FULL_COUNTER, value);
    $display("plane packets dropped with the staging full: %0d, answers to the host: %0d", value, answered);
    if (value != 16'd0) begin
      fail($sformatf("%0d plane packets dropped for a full staging at the full port rate", value));
    end
    if (answered != RATE_ROUNDS * RATE_READS || host_seen.size() != RATE_ROUNDS * RATE_READS) begin
      fail($sformatf("host got %0d good answers in %0d packets to %0d reads", answered, host_seen.size(),
                     RATE_ROUNDS * RATE_READS));
    end
    register_write(CONTROL, 16'h0010);
    latency = 40;
    wait_settled(4000);
  endtask

  task automatic run_tracker_case(input string name, output bit found);
    found = 1'b1;
    case (name)
      "drain_refusal": case_drain_refusal();
      "drain_late_copy": case_drain_late_copy();
      "copy_at_answer": case_copy_at_answer();
      "failover_posted": case_failover_posted();
      "decision_rate": case_decision_rate();
      default: found = 1'b0;
    endcase
  endtask
