  localparam logic [14:0] COUNT_DUPLICATE = 15'h0015;
  localparam logic [14:0] COUNT_STRAY = 15'h0016;
  localparam logic [14:0] COUNT_PROBE_SENT = 15'h0017;
  localparam logic [14:0] COUNT_PROBE_MISS = 15'h0018;

  // probes seen on a plane, to one destination or to any (dest -1), whose last byte came at or after a cycle
  function automatic int probes_seen(int plane, int dest, longint after);
    seen_list list;
    int count;
    list = seen_of(plane);
    count = 0;
    foreach (list.items[index]) begin
      if (list.items[index].bytes[0][7:4] == 4'h8 && (dest < 0 || int'(list.items[index].bytes[1]) == dest) &&
          list.items[index].at >= after) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_answer(int tid, int limit);
    int waited;
    waited = 0;
    while (answers_to(tid) == 0 && waited < limit) begin
      wait_cycles(16);
      waited += 16;
    end
  endtask

  // a timeout or interval register written with 0 reads 0 and acts as 1 tick
  task automatic case_zero_timeouts();
    logic [15:0] value;
    logic [15:0] duplicates;
    logic [15:0] strays;
    logic [14:0] zeroed[4];
    longint queued_at[$];
    longint start;
    register_write(CONTROL, 16'h0010);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(ROUTE_STANDBY + 15'h21, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h22, 16'h0003);
    register_write(ROUTE_STANDBY + 15'h23, 16'h0005);
    register_write(COMMAND, 16'h0001);

    zeroed = '{REQUEST_TIMEOUT, DRAIN_TIMEOUT, PROBE_TIMEOUT, PROBE_INTERVAL};
    foreach (zeroed[index]) begin
      register_write(zeroed[index], 16'd0);
    end
    foreach (zeroed[index]) begin
      register_read(zeroed[index], value);
      if (value != 16'd0) begin
        fail($sformatf("register %04x written 0 reads %04x", zeroed[index], value));
      end
    end
    // the probe interval has no effect at the pins that one tick would show, so the values passed on are read
    if ({dut.request_timeout, dut.drain_timeout, dut.probe_timeout, dut.probe_interval} != {4{8'd1}}) begin
      fail($sformatf("limits passed on as %0d, %0d, %0d and %0d ticks", dut.request_timeout, dut.drain_timeout,
                     dut.probe_timeout, dut.probe_interval));
    end

    // reads whose answers plane A keeps end by their timeout, at least a tick after their byte 0
    answers_held[PLANE_A][8'h21] = 1'b1;
    for (int index = 0; index < 6; index++) begin
      while ((cycle % 4) != 0) begin
        wait_cycles(1);
      end
      queued_at.push_back(cycle);
      host_read(8'h21, 8'h40 + index, cycle);
      wait_cycles(300 + 37 * index);
    end
    wait_cycles(AGEING_CYCLES + 2 * TICK_CYCLES);
    foreach (queued_at[index]) begin
      check_answer(8'h40 + index, 1);
      start = answer_at(8'h40 + index) - 7 * 4;
      $display("read %0d: error response %0d cycles after byte 0", index, start - queued_at[index]);
      if (start - queued_at[index] < TICK_CYCLES) begin
        fail($sformatf("read %0d answered with status 0x0001 %0d cycles after its byte 0", index,
                       start - queued_at[index]));
      end
    end

    // the late B copy of a redundant read comes back within a tick of the answer, so it is a duplicate
    register_read(COUNT_DUPLICATE, duplicates);
    register_read(COUNT_STRAY, strays);
    answers_held[PLANE_B][8'h22] = 1'b1;
    host_read(8'h22, 8'h50);
    wait_answer(8'h50, 2000);
    wait_cycles(100);
    release_answers(PLANE_B, 8'h22);
    wait_cycles(600);
    check_answer(8'h50, 0);
    register_read(COUNT_DUPLICATE, value);
    if (value != duplicates + 16'd1) begin
      fail($sformatf("%0d duplicates counted for the late copy", value - duplicates));
    end
    register_read(COUNT_STRAY, value);
    if (value != strays) begin
      fail($sformatf("the late copy counted as a stray (%0d)", value - strays));
    end

    // probes to 0x23 on A come back within a tick, so none is a miss
    register_write(CONTROL, 16'h0011);
    wait_cycles(4000);
    register_write(CONTROL, 16'h0010);
    wait_cycles(AGEING_CYCLES + 2 * TICK_CYCLES);
    register_read(COUNT_PROBE_SENT, value);
    $display("%0d probes sent, %0d seen on A and %0d on B", value, probes_seen(PLANE_A, 8'h23, 0),
             probes_seen(PLANE_B, 8'h23, 0));
    if (value == 16'd0) begin
      fail("no probe was sent");
    end
    register_read(COUNT_PROBE_MISS, value);
    if (value != 16'd0) begin
      fail($sformatf("%0d probes answered within a tick counted as misses", value));
    end
  endtask

  // plane B failed by CONTROL while probes run on paths that all answer is back once the bit clears
  task automatic case_command_fail();
    logic [15:0] value;
    longint cleared_at;
    register_write(CONTROL, 16'h0000);
    register_write(PROBE_INTERVAL, 16'd2);
    register_write(PROBE_TIMEOUT, 16'd1);
    register_write(ROUTE_STANDBY + 15'h31, 16'h0007);
    register_write(ROUTE_STANDBY + 15'h32, 16'h0007);
    register_write(COMMAND, 16'h0001);
    register_write(CONTROL, 16'h0001);
    wait_cycles(1500);

    for (int round = 0; round < 2; round++) begin
      dead[PLANE_B][8'h31] = 1'b1;
      dead[PLANE_B][8'h32] = 1'b1;
      register_write(CONTROL, 16'h0009);
      wait_cycles(4000 + 300 * round);
      register_write(CONTROL, 16'h0001);
      dead[PLANE_B][8'h31] = 1'b0;
      dead[PLANE_B][8'h32] = 1'b0;
      cleared_at = cycle;
      wait_cycles(2000);
      register_read(STATUS, value);
      if (value[3]) begin
        fail($sformatf("round %0d: plane B still failed %0d cycles after its CONTROL bit cleared, status %04x", round,
                       cycle - cleared_at, value));
      end
      for (int dest = 8'h31; dest <= 8'h32; dest++) begin
        register_read(HEALTH_HIGH + 15'(dest), value);
        if (value[11:10] != 2'b00) begin
          fail($sformatf("round %0d: a path of %02x failed, health high %04x", round, dest, value));
        end
        if (probes_seen(PLANE_B, dest, cleared_at) == 0) begin
          fail($sformatf("round %0d: no probe to %02x on B after the bit cleared", round, dest));
        end
      end
    end
  endtask

  // plane B failed by its probes, then restored by COMMAND at offsets across the sweep period, stays back
  task automatic case_restore_sweep();
    logic [15:0] value;
    longint restored_at;
    int tries;
    register_write(CONTROL, 16'h0000);
    register_write(PROBE_TIMEOUT, 16'd1);
    register_write(MISS_THRESHOLD, 16'd1);
    for (int dest = 8'h41; dest <= 8'h45; dest++) begin
      register_write(ROUTE_STANDBY + 15'(dest), 16'h0007);
    end
    register_write(COMMAND, 16'h0001);
    register_write(CONTROL, 16'h0001);

    for (int round = 0; round < 4; round++) begin
      register_write(PROBE_INTERVAL, 16'(2 + round % 3));
      for (int dest = 8'h41; dest <= 8'h45; dest++) begin
        dead[PLANE_B][dest] = 1'b1;
      end
      tries = 0;
      do begin
        wait_cycles(500);
        register_read(STATUS, value);
        tries++;
      end while (!(value[3] && !value[5]) && tries < 30);
      if (!value[3] || value[5]) begin
        fail($sformatf("round %0d: plane B not failed with its replay done, status %04x", round, value));
      end
      for (int dest = 8'h41; dest <= 8'h45; dest++) begin
        dead[PLANE_B][dest] = 1'b0;
      end

      // B is back once its restore sweep has passed every destination, 12 cycles each
      wait_cycles(170 * round);
      register_write(COMMAND, 16'h0008);
      restored_at = cycle;
      do begin
        wait_cycles(250);
        register_read(STATUS, value);
      end while (value[3] && cycle - restored_at < 4000);
      if (value[3]) begin
        fail($sformatf("round %0d: plane B failed %0d cycles after the restore, status %04x", round,
                       cycle - restored_at, value));
      end
      $display("round %0d: plane B back %0d cycles after the restore", round, cycle - restored_at);
      wait_cycles(1500);
      register_read(STATUS, value);
      if (value[3]) begin
        fail($sformatf("round %0d: plane B failed again %0d cycles after the restore, status %04x", round,
                       cycle - restored_at, value));
      end
      for (int dest = 8'h41; dest <= 8'h45; dest++) begin
        if (probes_seen(PLANE_B, dest, restored_at) == 0) begin
          fail($sformatf("round %0d: no probe to %02x on B after the restore", round, dest));
        end
      end
    end
  endtask

  // a probe that waits for its busy plane is dropped when a request's timeout fails its path
  bit health_writes_on = 1'b0;

  task automatic keep_host_writing(int dest);
    int number;
    number = 0;
    health_writes_on = 1'b1;
    fork
      while (health_writes_on) begin
        if (host_queue.items.size() < 2) begin
          host_write(dest, number % 256, number, 1'b1);
          number++;
        end
        wait_cycles(8);
      end
    join_none
  endtask

  task automatic case_probe_path_fail();
    logic [15:0] value;
    longint failed_at;
    int tries;
    register_write(CONTROL, 16'h0000);
    register_write(MISS_THRESHOLD, 16'd1);
    register_write(REQUEST_TIMEOUT, 16'd2);
    register_write(PROBE_TIMEOUT, 16'd1);
    register_write(PROBE_INTERVAL, 16'd2);
    register_write(PROBE_OVERDUE, 16'd255);
    register_write(ROUTE_STANDBY + 15'h05, 16'h0006);
    register_write(ROUTE_STANDBY + 15'h06, 16'h0002);
    register_write(COMMAND, 16'h0001);
    dead[PLANE_B][8'h05] = 1'b1;

    keep_host_writing(8'h06);
    wait_cycles(200);
    register_write(CONTROL, 16'h0001);
    wait_cycles(1000);
    host_read(8'h05, 8'h60);
    wait_answer(8'h60, 4000);
    check_answer(8'h60, 1);
    failed_at = answer_at(8'h60) - 7 * 4;
    tries = 0;
    do begin
      register_read(HEALTH_HIGH + 15'h05, value);
      tries++;
    end while (!value[11] && tries < 5);
    if (!value[11]) begin
      fail($sformatf("path 0x05 on B did not fail, health high %04x", value));
    end
    if (probes_seen(PLANE_B, 8'h05, 0) != 0) begin
      fail("the probe to 0x05 left before the path failed, so the case does not reach its state");
    end

    health_writes_on = 1'b0;
    wait_cycles(3000);
    if (probes_seen(PLANE_B, 8'h05, failed_at) != 0) begin
      fail($sformatf("%0d probes to 0x05 left on B after its path failed", probes_seen(PLANE_B, 8'h05, failed_at)));
    end
  endtask

  // a probe allocated as its plane fails by command is never sent, counts as neither sent nor missed, and
  // gives its TID back
  localparam int PLANE_FAIL_ROUNDS = 12;

  int plane_fail_hits = 0;
  logic [15:0] control_seen = 16'h0013;
  longint control_at = 0;

  always @(posedge clk) begin
    control_seen <= dut.u_csr.control;
    if (dut.u_csr.control != control_seen) begin
      control_at = cycle;
    end
    if (case_name == "probe_plane_fail" && dut.u_csr.control[3] && !control_seen[3] &&
        (dut.u_b_egress.choose_state == 3'd3 || dut.u_b_egress.choose_state == 3'd4)) begin
      plane_fail_hits++;
    end
  end

  task automatic case_probe_plane_fail();
    logic [15:0] sent;
    logic [15:0] missed;
    longint write_delay;
    longint first_alloc;
    longint failed_at;
    longint probes_on_at;
    int seen;

    // plane A stays failed, so that every probe goes to B, where none is answered
    write_delay = cycle;
    register_write(CONTROL, 16'h0004);
    write_delay = control_at - write_delay;
    register_write(PROBE_INTERVAL, 16'd2);
    register_write(PROBE_TIMEOUT, 16'd1);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(DRAIN_TIMEOUT, 16'd2);
    for (int dest = 8'h80; dest < 8'hA0; dest++) begin
      register_write(ROUTE_STANDBY + 15'(dest), 16'h0006);
      dead[PLANE_B][dest] = 1'b1;
    end
    register_write(COMMAND, 16'h0001);

    // B's sweep sends a probe every 32 cycles, and the CONTROL write that fails B lands at steps of 3 cycles
    // across that period
    for (int round = 0; round < PLANE_FAIL_ROUNDS; round++) begin
      register_write(CONTROL, 16'h0005);
      probes_on_at = cycle;
      wait (dut.u_b_egress.alloc_valid && dut.u_b_egress.probe_dest_q == 8'h80);
      first_alloc = cycle;
      wait_cycles(int'(first_alloc + 18 * 32 + (3 * round) % 32 - write_delay - cycle));
      register_write(CONTROL, 16'h000D);
      failed_at = control_at;

      // every probe entry that has timed out by now was counted as sent
      wait_cycles(2 * AGEING_CYCLES);
      register_read(COUNT_PROBE_SENT, sent);
      register_read(COUNT_PROBE_MISS, missed);
      if (missed != sent) begin
        fail($sformatf("round %0d: %0d probe misses with B failed, %0d probes sent", round, missed, sent));
      end

      register_write(CONTROL, 16'h000C);
      register_write(CONTROL, 16'h0004);
      register_write(COMMAND, 16'h0008);
      wait_cycles(2 * AGEING_CYCLES + 2 * TICK_CYCLES);
      // a probe under way and one loaded behind it both still leave, so the last can end two packets later
      seen = probes_seen(PLANE_B, -1, failed_at + 40 + PACKET_CYCLES);
      if (seen != 0) begin
        fail($sformatf("round %0d: %0d probes left on B after it failed", round, seen));
      end
      register_read(COUNT_PROBE_SENT, sent);
      register_read(COUNT_PROBE_MISS, missed);
      seen = probes_seen(PLANE_B, -1, 0);
      $display("round %0d: %0d probes seen on B, %0d counted sent and %0d missed", round, seen, sent, missed);
      if (missed != sent || 16'(seen) > sent) begin
        fail($sformatf("round %0d: %0d probes seen on B, %0d counted sent and %0d missed", round, seen, sent, missed));
      end
    end
    $display("%0d of %0d rounds failed B while its probe was allocated and not loaded", plane_fail_hits,
             PLANE_FAIL_ROUNDS);
    if (plane_fail_hits == 0) begin
      fail("no round failed B between a probe's allocation and its load, so the case no longer reaches that state");
    end
    wait_settled(8000);
  endtask

  // plane A is out of service until its restore sweep has ended, and a path of A that fails after that stays failed
  localparam int WINDOW_READS = 12;

  longint window_failed_at = -1;
  longint window_cleared_at = -1;
  longint window_sweep_at = -1;

  always @(posedge clk) begin
    if (case_name == "restore_window") begin
      if (dut.u_health_monitor.path_update[0] && dut.u_health_monitor.path_update_dest == 8'hF0) begin
        if (dut.u_health_monitor.path_update_failed) begin
          window_failed_at = cycle;
        end else if (window_failed_at >= 0) begin
          window_cleared_at = cycle;
        end
      end
      if (dut.u_health_monitor.walk_state[0] != 3'd0 && $past(dut.u_health_monitor.walk_state[0]) == 3'd0) begin
        window_sweep_at = cycle;
        if (trace) begin
          $display("cycle %0d sweep of A starts, restore %b", cycle, dut.u_health_monitor.restore_pending[0]);
        end
      end
      if (trace && dut.u_health_monitor.walk_state[0] == 3'd0 && $past(dut.u_health_monitor.walk_state[0]) != 3'd0) begin
        $display("cycle %0d sweep of A ends, restore %b", cycle, $past(dut.u_health_monitor.walk_restore[0]));
      end
    end
  end

  task automatic case_restore_window();
    logic [15:0] value;
    longint write_delay;
    longint restored_at;
    longint sent_at;
    int tries;
    register_write(MISS_THRESHOLD, 16'd1);
    register_write(REQUEST_TIMEOUT, 16'd4);
    register_write(DRAIN_TIMEOUT, 16'd8);
    register_write(PROBE_TIMEOUT, 16'd1);
    register_write(PROBE_INTERVAL, 16'd2);
    register_write(ROUTE_STANDBY + 15'h41, 16'h0005);
    register_write(ROUTE_STANDBY + 15'hF0, 16'h0001);
    register_write(COMMAND, 16'h0001);

    // plane A fails by its probes and its replay ends
    dead[PLANE_A][8'h41] = 1'b1;
    write_delay = cycle;
    register_write(CONTROL, 16'h0001);
    write_delay = control_at - write_delay;
    tries = 0;
    do begin
      wait_cycles(500);
      register_read(STATUS, value);
      tries++;
    end while (!(value[2] && !value[4]) && tries < 30);
    if (!value[2] || value[4]) begin
      fail($sformatf("plane A not failed with its replay done, status %04x", value));
      return;
    end
    dead[PLANE_A][8'h41] = 1'b0;
    dead[PLANE_A][8'hF0] = 1'b1;

    // the restore reaches the core a few cycles after a sweep of A has started, and reads to F0 follow it
    window_sweep_at = -1;
    wait (window_sweep_at >= 0);
    wait_cycles(int'(window_sweep_at + 2 * TICK_CYCLES + 8 - write_delay - cycle));
    register_write(COMMAND, 16'h0004);
    restored_at = cycle;
    $display("restore at cycle %0d, %0d cycles after a sweep of A started", restored_at, restored_at - window_sweep_at);
    for (int index = 0; index < WINDOW_READS; index++) begin
      host_read(8'hF0, 8'h80 + index);
    end

    // reads sent before the restore sweep has ended are carried by B
    wait (dut.u_health_monitor.walk_restore[0]);
    wait (!dut.u_health_monitor.walk_restore[0] && !dut.u_health_monitor.restore_pending[0]);
    $display("restore sweep of A ended %0d cycles after the restore", cycle - restored_at);
    wait_settled(8000);
    wait_answer(8'h80 + WINDOW_READS - 1, 500);
    for (int index = 0; index < WINDOW_READS; index++) begin
      check_answer(8'h80 + index, 0);
    end
    $display("path F0 on A failed at cycle %0d and cleared at cycle %0d", window_failed_at, window_cleared_at);
    if (window_cleared_at >= 0) begin
      fail($sformatf("path F0 on A failed %0d cycles after the restore and was cleared by the restore sweep %0d cycles later",
                     window_failed_at - restored_at, window_cleared_at - window_failed_at));
    end

    // once A is back, reads to F0 fail its path, which stays failed
    for (int index = 0; index < WINDOW_READS; index++) begin
      host_read(8'hF0, 8'hA0 + index);
    end
    wait_host_sent(sent_at);
    wait_settled(8000);
    register_read(HEALTH_HIGH + 15'hF0, value);
    if (!value[10]) begin
      fail($sformatf("path F0 on A not failed after reads were lost on it, health high %04x", value));
    end
    for (int index = 0; index < WINDOW_READS; index++) begin
      host_read(8'hF0, 8'hC0 + index);
    end
    wait_host_sent(sent_at);
    wait_settled(8000);
    wait_answer(8'hC0 + WINDOW_READS - 1, 500);
    for (int index = 0; index < WINDOW_READS; index++) begin
      check_answer(8'hC0 + index, 0);
    end
    register_read(HEALTH_HIGH + 15'hF0, value);
    if (!value[10]) begin
      fail($sformatf("path F0 on A recovered without a restore, health high %04x", value));
    end
    register_read(STATUS, value);
    if (value[4] || value[2]) begin
      fail($sformatf("plane A failed or its replay pending at the end, status %04x", value));
    end
  endtask

  // a probe loaded when its plane fails by command still leaves whole, counts as sent, and counts as a miss
  // when unanswered; both planes probe 0x46, and only B's path to it is dead
  localparam int LOADED_FAIL_FIRST = -40;
  localparam int LOADED_FAIL_LAST = 16;
  localparam int LOADED_FAIL_ROUNDS = 80;

  longint probe_starts[$];
  int     loaded_fail_hits = 0;
  logic   b_frame_seen = 1'b0;

  always @(posedge clk) begin
    b_frame_seen <= b_txf;
    if (case_name == "probe_loaded_fail") begin
      if (b_txf && !b_frame_seen && b_txd == 8'h80) begin
        probe_starts.push_back(cycle);
      end
      if (dut.u_csr.control[3] && !control_seen[3] &&
          ((dut.u_b_egress.u_reader.next_valid && dut.u_b_egress.u_reader.next_generated) ||
           (dut.u_b_egress.u_reader.current_valid && dut.u_b_egress.u_reader.current_generated))) begin
        loaded_fail_hits++;
      end
    end
  end

  function automatic int probes_by_crc(int plane, bit good, longint after);
    seen_list list;
    int count;
    list = seen_of(plane);
    count = 0;
    foreach (list.items[index]) begin
      if (list.items[index].bytes[0] == 8'h80 && list.items[index].good == good && list.items[index].at >= after) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic case_probe_loaded_fail();
    logic [15:0] sent;
    logic [15:0] missed;
    longint write_delay;
    longint period;
    longint due_at;
    longint round_at;
    int correction;
    int whole;
    int whole_a;
    int cut;
    int offset;
    int reached;

    register_write(PROBE_INTERVAL, 16'd1);
    register_write(PROBE_TIMEOUT, 16'd1);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(DRAIN_TIMEOUT, 16'd2);
    register_write(ROUTE_STANDBY + 15'h46, 16'h0006);
    register_write(COMMAND, 16'h0001);
    dead[PLANE_B][8'h46] = 1'b1;
    write_delay = cycle;
    register_write(CONTROL, 16'h0011);
    write_delay = control_at - write_delay;

    // B probes 0x46 at a steady period
    wait (probe_starts.size() >= 3);
    period = probe_starts[2] - probe_starts[1];
    $display("a probe to 0x46 on B every %0d cycles, CONTROL applied %0d cycles after its write starts", period,
             write_delay);

    // the write lands on the SPI clock's grid, so each round is aimed again from the last one's miss, and an
    // alignment that was missed is tried again
    correction = 0;
    offset = LOADED_FAIL_FIRST;
    for (int round = 0; round < LOADED_FAIL_ROUNDS && offset <= LOADED_FAIL_LAST; round++) begin
      round_at = cycle;
      wait (probe_starts.size() != 0 && probe_starts[$] >= round_at);
      due_at = probe_starts[$] + 2 * period;
      wait_cycles(int'(due_at + offset - write_delay - cycle) + correction);
      register_write(CONTROL, 16'h0019);
      reached = int'(control_at - due_at);
      correction += offset - reached;
      wait_cycles(2000);
      register_write(CONTROL, 16'h0011);
      whole = probes_by_crc(PLANE_B, 1'b1, round_at);
      cut = probes_by_crc(PLANE_B, 1'b0, round_at);
      $display("CONTROL %0d cycles from the due probe: %0d probes whole and %0d cut on B", reached, whole, cut);
      if (reached == offset) begin
        offset++;
      end
    end
    if (offset <= LOADED_FAIL_LAST) begin
      fail($sformatf("no round failed B %0d cycles from a due probe", offset));
    end
    if (loaded_fail_hits == 0) begin
      fail("no round failed B while it held a loaded probe, so the case no longer reaches that state");
    end

    // probes off, and every probe out has timed out
    register_write(CONTROL, 16'h0010);
    wait_cycles(3 * AGEING_CYCLES);
    register_read(COUNT_PROBE_SENT, sent);
    register_read(COUNT_PROBE_MISS, missed);
    whole_a = probes_by_crc(PLANE_A, 1'b1, 0);
    whole = probes_by_crc(PLANE_B, 1'b1, 0);
    cut = probes_by_crc(PLANE_B, 1'b0, 0);
    $display("%0d rounds failed B with a probe loaded; %0d probes on A, %0d whole and %0d cut on B, 0x17 %0d, 0x18 %0d",
             loaded_fail_hits, whole_a, whole, cut, sent, missed);
    if (int'(sent) != whole_a + whole) begin
      fail($sformatf("counter 0x17 reads %0d, but %0d probes left whole", sent, whole_a + whole));
    end
    if (int'(missed) != whole) begin
      fail($sformatf("counter 0x18 reads %0d, but %0d probes left whole on B and none was answered", missed, whole));
    end
    if (cut != 0) begin
      fail($sformatf("%0d probes cut on B with an inverted CRC", cut));
    end
    wait_settled(8000);
  endtask

  task automatic run_health_case(input string name, output bit found);
    found = 1'b1;
    case (name)
      "zero_timeouts": case_zero_timeouts();
      "command_fail": case_command_fail();
      "restore_sweep": case_restore_sweep();
      "probe_path_fail": case_probe_path_fail();
      "probe_plane_fail": case_probe_plane_fail();
      "restore_window": case_restore_window();
      "probe_loaded_fail": case_probe_loaded_fail();
      "handover_drain_answered": case_handover_drain_answered();
      "handover_empty_pending": case_handover_empty_pending();
      "handover_other_traffic": case_handover_other_traffic();
      default: found = 1'b0;
    endcase
  endtask

  // q to 0x42 leaves on B, which loses it, and a swap moves 0x42 to A. x, a plain write to 0x42, waits at A's
  // head for q's timeout and drain, with w, a 16-byte plain write to 0x21, behind it. A second swap moves 0x21
  // to B, and r1 to 0x21 is kept on A behind w and times out there unsent. 0x21's set on A then ends with w's
  // send, unanswered.
  task automatic handover_posted_setup(output bit reached);
    longint start;

    reached = 1'b0;
    register_write(CONTROL, 16'h0000);
    register_write(REQUEST_TIMEOUT, 16'd8);
    register_write(DRAIN_TIMEOUT, 16'd24);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(ROUTE_STANDBY + 15'h21, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h63, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h42, 16'h0002);
    register_write(ROUTE_STANDBY + 15'h54, 16'h0002);
    register_write(COMMAND, 16'h0001);
    dead[PLANE_B][8'h42] = 1'b1;
    host_read(8'h42, 8'h90);
    start = cycle;
    while (packets_on(PLANE_B, 8'h42, 4'h1) == 0 && cycle - start < 2000) begin
      wait_cycles(4);
    end

    register_write(ROUTE_STANDBY + 15'h21, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h42, 16'h0001);
    register_write(COMMAND, 16'h0001);
    register_write(ROUTE_STANDBY + 15'h21, 16'h0002);
    register_write(ROUTE_STANDBY + 15'h42, 16'h0001);
    host_write(8'h42, 8'h91, 1, 1'b1);
    host_long_write(8'h21, 8'h92, 2);
    wait_host_sent(start);
    register_write(COMMAND, 16'h0001);

    host_read(8'h21, 8'h93);
    start = cycle;
    while (answers_to(8'h93) == 0 && cycle - start < 14 * TICK_CYCLES) begin
      wait_cycles(4);
    end
    if (answers_to(8'h93) == 0 || packets_on(PLANE_A, 8'h21, 4'h1) + packets_on(PLANE_B, 8'h21, 4'h1) != 0) begin
      fail("r1 did not time out unsent");
      return;
    end
    if (packets_on(PLANE_A, 8'h21, 4'h2) != 0) begin
      fail("w left before r1 timed out");
      return;
    end
    reached = 1'b1;
  endtask

  // After the setup, r2 to 0x21 moves to B, and p to 0x21 and e to 0x54 queue on B behind it. Plain writes to
  // 0x63 leave on A every 1,000 cycles. r2 may leave once w has arrived, DRAIN_TIMEOUT ticks after its send.
  localparam int OTHER_TRAFFIC_CYCLES = 60000;

  task automatic case_handover_other_traffic();
    longint start;
    longint write_end;
    longint read_end;
    int number;
    bit reached;

    handover_posted_setup(reached);
    if (!reached) begin
      return;
    end
    register_write(REQUEST_TIMEOUT, 16'd60);
    host_read(8'h21, 8'h94);
    host_write(8'h21, 8'h95, 3, 1'b1);
    host_read(8'h54, 8'h96);

    start = cycle;
    number = 0;
    while ((answers_to(8'h94) == 0 || answers_to(8'h96) == 0) && cycle - start < OTHER_TRAFFIC_CYCLES) begin
      host_write(8'h63, 8'hA0 + number % 32, 100 + number, 1'b1);
      number++;
      wait_cycles(1000);
    end

    write_end = departure(PLANE_A, 8'h21, 4'h2, 0);
    read_end = departure(PLANE_B, 8'h21, 4'h1, 0);
    $display("w left A at cycle %0d, r2 left B at %0d, %0d writes to 0x63", write_end, read_end, number);
    if (write_end < 0) begin
      fail("w did not leave on A");
      return;
    end
    if (read_end < 0) begin
      fail($sformatf("r2 did not leave on B, %0d cycles after w left A", cycle - write_end));
    end else if (read_end > write_end + (24 + 11) * TICK_CYCLES) begin
      fail($sformatf("r2 left B %0d cycles after w left A, past the bound", read_end - write_end));
    end else if (read_end + FAST_TRANSIT <= write_end + SLOW_TRANSIT) begin
      fail($sformatf("r2 reaches 0x21 at cycle %0d, before w at %0d", read_end + FAST_TRANSIT, write_end + SLOW_TRANSIT));
    end
    check_answer(8'h94, 0);
    check_answer(8'h96, 0);
    wait_settled(8000);
    check_order(8'h21, '{2, 3});
  endtask

  // After the setup, r2 to 0x21 starts a pending set on B and times out unsent at B's head, after w's send and
  // within its drain timeout. 0x21 is then moved back to A, whose path now works where B's does not, and a read
  // long after w's bound must take A.
  task automatic case_handover_empty_pending();
    logic [15:0] low;
    logic [15:0] high;
    longint start;
    longint write_end;
    longint expired_at;
    bit reached;

    handover_posted_setup(reached);
    if (!reached) begin
      return;
    end
    register_write(REQUEST_TIMEOUT, 16'd16);
    wait_cycles(int'(answer_at(8'h90) + 16 * TICK_CYCLES - cycle));
    host_read(8'h21, 8'h94);
    start = cycle;
    while (answers_to(8'h94) == 0 && cycle - start < 24 * TICK_CYCLES) begin
      wait_cycles(4);
    end
    write_end = departure(PLANE_A, 8'h21, 4'h2, 0);
    expired_at = answer_at(8'h94);
    $display("w left A at cycle %0d, r2 answered at %0d", write_end, expired_at);
    if (answers_to(8'h94) == 0 || packets_on(PLANE_B, 8'h21, 4'h1) + packets_on(PLANE_A, 8'h21, 4'h1) != 0 ||
        write_end < 0 || write_end > expired_at || expired_at > write_end + 24 * TICK_CYCLES) begin
      fail("r2 did not time out unsent within w's drain timeout, so the case no longer reaches its state");
      return;
    end

    // a register read of the entry is an access of it too, so none comes before r3
    dead[PLANE_B][8'h21] = 1'b1;
    register_write(ROUTE_STANDBY + 15'h21, 16'h0001);
    register_write(COMMAND, 16'h0001);
    wait_cycles(36 * TICK_CYCLES);
    host_read(8'h21, 8'h95);
    wait_answer(8'h95, 20 * TICK_CYCLES + AGEING_CYCLES);
    if (packets_on(PLANE_B, 8'h21, 4'h1) != 0) begin
      fail($sformatf("r3 left on B at cycle %0d, against the route to A", departure(PLANE_B, 8'h21, 4'h1, 0)));
    end
    check_answer(8'h95, 0);
    wait_settled(8000);
    register_read(HEALTH_LOW + 15'h21, low);
    register_read(HEALTH_HIGH + 15'h21, high);
    $display("health of 0x21 at the end: high %04x low %04x", high, low);
  endtask

  // h1 to 0x19 leaves on A, whose path to 0x19 loses everything, and a swap moves 0x19 to B, where h2 starts
  // the pending set. h1 times out with its error response delivered before its drain, and h2 times out unsent.
  // h1's drain makes B current at once, and a read after a swap back to A takes A.
  task automatic case_handover_drain_answered();
    logic [31:0] entry;
    longint start;
    longint drained_at;

    register_write(CONTROL, 16'h0000);
    register_write(REQUEST_TIMEOUT, 16'd3);
    register_write(DRAIN_TIMEOUT, 16'd16);
    register_write(MISS_THRESHOLD, 16'd0);
    register_write(ROUTE_STANDBY + 15'h19, 16'h0001);
    register_write(COMMAND, 16'h0001);
    dead[PLANE_A][8'h19] = 1'b1;
    host_read(8'h19, 8'hA0);
    start = cycle;
    while (packets_on(PLANE_A, 8'h19, 4'h1) == 0 && cycle - start < 2000) begin
      wait_cycles(4);
    end

    register_write(ROUTE_STANDBY + 15'h19, 16'h0002);
    register_write(COMMAND, 16'h0001);
    host_read(8'h19, 8'hA1);
    wait_answer(8'hA0, 6 * TICK_CYCLES + AGEING_CYCLES);
    wait_answer(8'hA1, 6 * TICK_CYCLES + AGEING_CYCLES);
    if (answers_to(8'hA0) == 0 || answers_to(8'hA1) == 0 || packets_on(PLANE_B, 8'h19, 4'h1) != 0) begin
      fail("h1 and h2 did not both time out with h2 unsent, so the case no longer reaches its state");
      return;
    end

    // h1 drains 16 ticks after its timeout, and the ageing visit then frees it
    // A register read of the entry is an access that can make a waiting hand-over, so the table word is read
    // inside the part instead.
    drained_at = answer_at(8'hA0) + 17 * TICK_CYCLES + 2 * AGEING_CYCLES;
    while (dut.u_request_tracker.free_map != '1 && cycle < drained_at) begin
      wait_cycles(64);
    end
    wait_cycles(64);
    entry = dut.u_health_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h19];
    $display("health entry of 0x19 after h1's drain: %08x", entry);
    if (entry[17:16] != 2'b00 || entry[15:14] != 2'b10) begin
      fail($sformatf("after h1's drain 0x19 has current set %0d and pending set %0d (entry %08x)", entry[15:14],
                     entry[17:16], entry));
    end

    dead[PLANE_A][8'h19] = 1'b0;
    register_write(ROUTE_STANDBY + 15'h19, 16'h0001);
    register_write(COMMAND, 16'h0001);
    host_read(8'h19, 8'hA2);
    wait_answer(8'hA2, 6 * TICK_CYCLES + AGEING_CYCLES);
    if (packets_on(PLANE_B, 8'h19, 4'h1) != 0) begin
      fail($sformatf("h3 left on B at cycle %0d, against the route to A", departure(PLANE_B, 8'h19, 4'h1, 0)));
    end
    check_answer(8'hA2, 0);
    wait_settled(8000);
  endtask
