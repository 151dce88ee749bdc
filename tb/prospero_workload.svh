  // all six port directions busy, with a failover of plane A in the middle

  localparam int WORKLOAD_WARMUP = 200;
  localparam int WORKLOAD_DEAD = 1500;
  localparam int WORKLOAD_FAIL = 2600;
  localparam int WORKLOAD_END = 4200;

  // The port figure is 4 x (bytes + owed idle slots) / bytes for each port direction over the window, and
  // the worst direction is printed. An idle slot counts when the port owes a packet in it. A plane owes a
  // host packet's copy from 2 slots after its last byte (the queue push and a slot read), and the host owes
  // a response or remote request from 12 slots after its last byte on the plane (the decision and the slot
  // write). Plane A is left out once it has failed. Plane B owes the replayed packets from the failover on,
  // with no allowance for the replay scan, and owes nothing while the ordering rule holds both the oldest
  // replay and its queue head, because the queue behind a held head waits too.
  localparam int PLANE_ALLOWANCE = 2;
  localparam int HOST_ALLOWANCE = 12;

  bit workload_measure = 1'b0;
  longint window_start = 0;
  longint window_end = 0;
  longint plane_out[3] = '{default: 64'h7FFF_FFFF_FFFF};
  packet plane_owed[int][$];
  longint host_owed[$];
  longint tx_bytes[3] = '{default: 0};
  longint tx_idle_owed[3] = '{default: 0};
  longint tx_idle_held[3] = '{default: 0};
  longint rx_bytes[3] = '{default: 0};
  longint rx_idle_owed[3] = '{default: 0};
  packet plane_copy[int][int];
  bit answered_at_part[int];
  int seen_on[int];
  bit workload_tid_busy[256] = '{default: 1'b0};
  logic [15:0] lfsr = 16'h1D0F;
  int workload_sequence = 0;
  int remote_tid = 0;
  int remote_slot[3] = '{default: 0};

  function automatic int plane_owed_count(int plane);
    return plane_owed[plane].size();
  endfunction

  // the ordering rule per destination: a current plane set and its count, at most one pending set and its
  // count, and the epoch that each packet joined
  int order_current[int];
  int order_pending[int];
  int order_epoch[int];
  int order_current_count[int];
  int order_pending_count[int];
  int packet_epoch[int];
  int packet_dest[int];

  function automatic int order_join(int id, int dest, int planes);
    if (!order_epoch.exists(dest)) begin
      order_current[dest] = 0;
      order_pending[dest] = 0;
      order_epoch[dest] = 0;
      order_current_count[dest] = 0;
      order_pending_count[dest] = 0;
    end
    packet_dest[id] = dest;
    if (order_pending[dest] != 0) begin
      order_pending_count[dest]++;
      packet_epoch[id] = order_epoch[dest] + 1;
    end else if (order_current[dest] == 0 || order_current[dest] == planes || order_current_count[dest] == 0) begin
      if (order_current[dest] != planes) begin
        order_current[dest] = planes;
        order_epoch[dest]++;
      end
      order_current_count[dest]++;
      packet_epoch[id] = order_epoch[dest];
    end else begin
      order_pending[dest] = planes;
      order_pending_count[dest] = 1;
      packet_epoch[id] = order_epoch[dest] + 1;
    end
    return packet_epoch[id];
  endfunction

  function automatic void order_settle(int id);
    int dest;
    if (!packet_epoch.exists(id)) begin
      return;
    end
    dest = packet_dest[id];
    if (packet_epoch[id] == order_epoch[dest]) begin
      order_current_count[dest]--;
    end else begin
      order_pending_count[dest]--;
    end
    packet_epoch.delete(id);
    if (order_current_count[dest] == 0 && order_pending[dest] != 0) begin
      order_current[dest] = order_pending[dest];
      order_current_count[dest] = order_pending_count[dest];
      order_epoch[dest]++;
      order_pending[dest] = 0;
      order_pending_count[dest] = 0;
    end
  endfunction

  function automatic bit order_may_leave(int id);
    return !packet_epoch.exists(id) || packet_epoch[id] == order_epoch[packet_dest[id]];
  endfunction

  // the replay takes plane A out of the destination's sets; the bench does it at the first replay it sees
  function automatic void order_drop_a(int dest);
    if (order_epoch.exists(dest)) begin
      order_current[dest] = order_current[dest] == 1 ? 2 : order_current[dest] & 2;
      order_pending[dest] = order_pending[dest] == 1 ? 2 : order_pending[dest] & 2;
    end
  endfunction

  function automatic int next_random();
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr;
  endfunction

  // plane set of a workload packet as the routes and plane state give it
  function automatic int workload_planes(int dest);
    if (plane_failed_by_command[PLANE_A]) begin
      return 2;
    end
    if (dest < 8'h18) begin
      return 3;
    end
    if (dest < 8'h1C || dest == 8'h90) begin
      return 1;
    end
    return 2;
  endfunction

  task automatic workload_host_start(packet item);
    int planes;
    if (!workload_active) begin
      return;
    end
    planes = workload_planes(item.bytes[1]);
    void'(order_join(item.id, item.bytes[1], planes));
    for (int plane = PLANE_A; plane <= PLANE_B; plane++) begin
      if (planes[plane - 1]) begin
        packet owed;
        owed = new();
        owed.bytes = item.bytes;
        owed.not_before = item.first_slot + item.bytes.size() + PLANE_ALLOWANCE;
        owed.origin = item.id;
        plane_owed[plane].push_back(owed);
      end
    end
  endtask

  // a plane's copy of a host packet: clear what it owed, and note the part's TID for the response
  task automatic workload_plane_tx(int port, packet item);
    packet request;
    if (!workload_active) begin
      return;
    end
    for (int i = 0; i < plane_owed[port].size(); i++) begin
      if (same_body(item, plane_owed[port][i], !item.crc_good)) begin
        if (plane_owed[port][i].replayed) begin
          order_drop_a(item.bytes[1]);
        end
        plane_owed[port].delete(i);
        break;
      end
    end
    for (int i = host_sent.size() - 1; i >= 0; i--) begin
      if (same_body(item, host_sent[i], 1'b0)) begin
        request = host_sent[i];
        break;
      end
    end
    // a copy may end with an inverted CRC only when its request was answered on the other plane or its
    // plane failed while sending it
    if (!item.crc_good && !(request != null && answered_at_part.exists(request.id))
        && !(item.last_slot >= plane_out[port] - 2 && item.first_slot <= plane_out[port] + 2)) begin
      fail($sformatf("%s got a packet with a bad CRC in the workload: %s", port_name(port), text(item.bytes)));
    end
    // a host response counts in the ordering rule until it has been sent
    if (request != null && !expects_response(kind_of(item.bytes))) begin
      order_settle(request.id);
    end
    if (request != null && item.crc_good && expects_response(kind_of(item.bytes))) begin
      plane_copy[port][item.bytes[3]] = request;
      seen_on[request.id] = (seen_on.exists(request.id) ? seen_on[request.id] : 0) | (1 << port);
    end
  endtask

  // a packet that a plane has finished sending to the part
  task automatic workload_plane_end(int port, packet item);
    int kind;
    if (!workload_active) begin
      return;
    end
    kind = kind_of(item.bytes);
    if (is_request(kind)) begin
      host_owed.push_back(item.last_slot + HOST_ALLOWANCE);
    end else if (plane_copy[port].exists(item.bytes[3])) begin
      packet request;
      request = plane_copy[port][item.bytes[3]];
      if (!answered_at_part.exists(request.id)) begin
        answered_at_part[request.id] = 1'b1;
        order_settle(request.id);
        host_owed.push_back(item.last_slot + HOST_ALLOWANCE);
        // an answer cancels the copies that the other plane has not sent yet
        for (int plane = PLANE_A; plane <= PLANE_B; plane++) begin
          for (int i = plane_owed[plane].size() - 1; i >= 0; i--) begin
            if (plane_owed[plane][i].origin == request.id) begin
              plane_owed[plane].delete(i);
            end
          end
        end
      end
    end
  endtask

  task automatic workload_probe(int port, packet item);
    if (plane_copy[port].exists(item.bytes[3])) begin
      plane_copy[port].delete(item.bytes[3]);
    end
  endtask

  task automatic workload_host_tx(packet item);
    if (workload_active && host_owed.size() > 0) begin
      void'(host_owed.pop_front());
    end
  endtask

  task automatic workload_answered(packet request);
    if (workload_active) begin
      workload_tid_busy[request.bytes[3]] = 1'b0;
    end
  endtask

  // the host answers remote requests ahead of its own traffic
  task automatic workload_remote(packet item);
    packet answer;
    int kind;
    if (!workload_active) begin
      return;
    end
    kind = kind_of(item.bytes);
    if (kind == 2) begin
      return;
    end
    answer = new();
    answer.bytes = {kind == 8 ? 8'h90 : kind == 1 ? 8'hD8 : 8'hD0, item.bytes[2], HOST_ID, item.bytes[3], 8'h00, 8'h00};
    if (kind == 1) begin
      for (int i = 0; i < 8; i++) begin
        answer.bytes.push_back(8'h30 + i);
      end
    end
    append_crc(answer, 1'b0);
    answer.not_before = slot;
    host_queue.push_front(answer);
  endtask

  // plane A has failed: its owed packets and its unanswered requests move to plane B
  task automatic workload_failed(int plane);
    packet request;
    if (!workload_active || plane != PLANE_A) begin
      return;
    end
    plane_out[PLANE_A] = slot;
    emulator_silent[PLANE_A] = 1'b1;
    // a redundant packet with a copy owed on B or already sent there is not replayed
    foreach (plane_owed[PLANE_A][i]) begin
      bit on_b;
      on_b = seen_on.exists(plane_owed[PLANE_A][i].origin) && seen_on[plane_owed[PLANE_A][i].origin][PLANE_B];
      foreach (plane_owed[PLANE_B][j]) begin
        on_b |= plane_owed[PLANE_B][j].origin == plane_owed[PLANE_A][i].origin;
      end
      if (!on_b) begin
        plane_owed[PLANE_A][i].not_before = slot;
        plane_owed[PLANE_A][i].replayed = 1'b1;
        plane_owed[PLANE_B].push_back(plane_owed[PLANE_A][i]);
      end
    end
    plane_owed[PLANE_A].delete();
    foreach (host_sent[i]) begin
      request = host_sent[i];
      if (seen_on.exists(request.id) && seen_on[request.id] == (1 << PLANE_A)
          && !answered_at_part.exists(request.id) && expects_response(kind_of(request.bytes))) begin
        packet owed;
        owed = new();
        owed.bytes = request.bytes;
        owed.not_before = slot;
        owed.origin = request.id;
        owed.replayed = 1'b1;
        plane_owed[PLANE_B].push_back(owed);
      end
    end
  endtask

  task automatic workload_drive(int port, bit busy);
    bit owed;
    if (!workload_measure) begin
      return;
    end
    if (busy) begin
      rx_bytes[port]++;
      return;
    end
    owed = 1'b0;
    if (port == HOST) begin
      owed = host_queue.size() > 0 && host_queue[0].not_before <= slot + 1;
    end else begin
      for (int i = 0; i < pending[port].size(); i++) begin
        owed |= pending[port][i].not_before <= slot + 1;
      end
    end
    if (owed && !(port == PLANE_A && slot >= plane_out[PLANE_A])) begin
      rx_idle_owed[port]++;
    end
  endtask

  task automatic workload_slot();
    if (!workload_measure) begin
      return;
    end
    for (int port = HOST; port <= PLANE_B; port++) begin
      bit owed;
      bit held;
      held = 1'b0;
      if (port == PLANE_A && slot >= plane_out[PLANE_A]) begin
        continue;
      end
      if (last_tx_busy[port]) begin
        tx_bytes[port]++;
        continue;
      end
      owed = 1'b0;
      if (port == HOST) begin
        foreach (host_owed[i]) begin
          owed |= host_owed[i] <= slot;
        end
      end else begin
        int replay;
        int head;
        replay = -1;
        head = -1;
        for (int i = 0; i < plane_owed[port].size(); i++) begin
          if (plane_owed[port][i].replayed) begin
            if (replay < 0 || plane_owed[port][i].origin < plane_owed[port][replay].origin) begin
              replay = i;
            end
          end else if (head < 0) begin
            head = i;
          end
        end
        if (replay >= 0 && plane_owed[port][replay].not_before <= slot) begin
          owed |= order_may_leave(plane_owed[port][replay].origin);
          held |= !order_may_leave(plane_owed[port][replay].origin);
        end
        if (head >= 0 && plane_owed[port][head].not_before <= slot) begin
          owed |= order_may_leave(plane_owed[port][head].origin);
          held |= !order_may_leave(plane_owed[port][head].origin);
        end
      end
      if (held && !owed) begin
        tx_idle_held[port]++;
      end
      if (owed) begin
        tx_idle_owed[port]++;
      end
    end
  endtask

  task automatic workload_packet(int dest, bit single);
    packet item;
    int tid;
    int address;
    int tries;
    tid = next_random() & 8'hFF;
    tries = 0;
    while (workload_tid_busy[tid] && tries < 256) begin
      tid = (tid + 1) & 8'hFF;
      tries++;
    end
    if (tries == 256) begin
      return;
    end
    workload_tid_busy[tid] = 1'b1;
    workload_sequence++;
    address = 16'h2000 | (workload_sequence >> 2 & 3);
    item = new();
    if (workload_sequence % 2 == 0) begin
      item.bytes = {8'h38, dest[7:0], HOST_ID, tid[7:0], address[15:8], address[7:0], workload_sequence[15:8],
                    workload_sequence[7:0], dest[7:0], address[7:0], 8'hC3, 8'h3C, tid[7:0], single ? 8'h55 : 8'hBB};
    end else begin
      item.bytes = {8'h10, dest[7:0], HOST_ID, tid[7:0], address[15:8], address[7:0]};
    end
    append_crc(item, 1'b0);
    item.not_before = slot;
    host_queue.push_back(item);
  endtask

  task automatic workload_traffic(longint end_slot, int share_a);
    while (slot < end_slot) begin
      if (host_queue.size() < 2) begin
        int pick;
        int dest;
        pick = next_random() % 100;
        if (pick < share_a) begin
          dest = 8'h18 + next_random() % 2;
        end else if (pick < share_a + (100 - share_a) / 2) begin
          dest = 8'h10 + next_random() % 4;
        end else begin
          dest = 8'h1C + next_random() % 2;
        end
        workload_packet(dest, dest >= 8'h18);
      end
      for (int plane = PLANE_A; plane <= PLANE_B; plane++) begin
        if (slot - remote_slot[plane] >= 96 && pending[plane].size() == 0 && !emulator_silent[plane]) begin
          packet item;
          remote_slot[plane] = slot;
          remote_tid++;
          item = new();
          item.bytes = {8'h10, HOST_ID, plane == PLANE_A ? 8'h90 : 8'h91, remote_tid[7:0], 8'h40, remote_tid[7:0]};
          append_crc(item, 1'b0);
          item.not_before = slot;
          queue_send(plane, item);
        end
      end
      @(posedge clk);
    end
  endtask

  task automatic workload();
    longint start;
    int replayed_floor;
    start = slot;
    workload_active = 1'b1;
    for (int plane = PLANE_A; plane <= PLANE_B; plane++) begin
      remote_slot[plane] = slot;
      plane_out[plane] = 64'h7FFF_FFFF_FFFF;
      for (int dest = 8'h10; dest < 8'h1E; dest++) begin
        path_mode[plane][dest] = MODE_NORMAL;
        path_latency[plane][dest] = 24;
      end
    end

    // mixed traffic, then plane A stops answering its own destinations, then it fails
    workload_traffic(start + WORKLOAD_WARMUP, 20);
    window_start = slot;
    workload_measure = 1'b1;
    workload_traffic(start + WORKLOAD_DEAD, 20);
    for (int dest = 8'h18; dest < 8'h1A; dest++) begin
      path_mode[PLANE_A][dest] = MODE_DEAD;
    end
    workload_traffic(start + WORKLOAD_FAIL, 70);
    spi_add(1'b1, REG_CONTROL, 16'h0015, slot, 1'b0, 1'b0, 16'h0, 16'h0, 40, "");
    workload_traffic(start + WORKLOAD_END, 20);
    window_end = slot;
    workload_measure = 1'b0;

    // drain, restore plane A and read the counters
    while (outstanding_count() > 0 && slot < start + WORKLOAD_END + 3000) begin
      @(posedge clk);
    end
    spi_wait();
    for (int plane = PLANE_A; plane <= PLANE_B; plane++) begin
      for (int i = 0; i < plane_owed[plane].size(); i++) begin
        fail($sformatf("%s never got %s", port_name(plane), text(plane_owed[plane][i].bytes)));
      end
    end
    emulator_silent[PLANE_A] = 1'b0;
    replayed_floor = 33;
    spi_add(1'b1, REG_CONTROL, 16'h0011, slot, 1'b0, 1'b0, 16'h0, 16'h0, 40, "");
    spi_add(1'b0, REG_COUNTER + 4, 0, slot, 1'b1, 1'b0, 16'hFFFF, 16'h0, 40, " (refused)");
    spi_add(1'b0, REG_COUNTER + 10, 0, slot, 1'b1, 1'b0, 16'hFFFF, 16'h0, 40, " (timeouts)");
    spi_add(1'b0, REG_COUNTER + 9, 0, slot, 1'b1, 1'b1, 16'hFFFF, replayed_floor[15:0], 40, " (replayed)");
    spi_add(1'b0, REG_COUNTER + 12, 0, slot, 1'b1, 1'b0, 16'hFFFF, 16'h0, 40, " (underruns)");
    spi_add(1'b0, REG_COUNTER + 13, 0, slot, 1'b1, 1'b0, 16'hFFFF, 16'h0, 40, " (remote dropped)");
    spi_add(1'b0, REG_COUNTER + 7, 0, slot, 1'b1, 1'b1, 16'hFFFF, 16'h1, 40, " (probes)");
    spi_wait();
    workload_active = 1'b0;
  endtask

  task automatic workload_figures();
    real worst;
    string names[3];
    if (window_end <= window_start) begin
      return;
    end
    names = '{"host", "plane A", "plane B"};
    worst = 0.0;
    for (int port = HOST; port <= PLANE_B; port++) begin
      real transmit;
      real receive;
      transmit = tx_bytes[port] > 0 ? 4.0 * real'(tx_bytes[port] + tx_idle_owed[port]) / real'(tx_bytes[port]) : 0.0;
      receive = rx_bytes[port] > 0 ? 4.0 * real'(rx_bytes[port] + rx_idle_owed[port]) / real'(rx_bytes[port]) : 0.0;
      $display("%s out: %0d bytes, %0d idle slots with a packet owed, %.3f cycles per byte (%0d idle slots held by the ordering rule)",
               names[port], tx_bytes[port], tx_idle_owed[port], transmit, tx_idle_held[port]);
      $display("%s in: %0d bytes, %0d idle slots with a packet owed, %.3f cycles per byte", names[port], rx_bytes[port],
               rx_idle_owed[port], receive);
      if (transmit > worst) begin
        worst = transmit;
      end
      if (receive > worst) begin
        worst = receive;
      end
    end
    $display("window from slot %0d to %0d, plane A left out from slot %0d", window_start, window_end, plane_out[PLANE_A]);
    $display("owed at the end: %0d to the host, %0d to plane A, %0d to plane B", host_owed.size(), plane_owed[PLANE_A].size(),
             plane_owed[PLANE_B].size());
    $display("FIGURE port_cycles_per_byte %.3f", worst);
  endtask
