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

  task automatic run_order_case(input string name, output bit found);
    found = 1'b1;
    case (name)
      "swap_posted": case_swap_posted();
      default: found = 1'b0;
    endcase
  endtask
