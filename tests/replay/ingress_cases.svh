  // host packets of any type
  function automatic void host_packet(int kind, int dest, int tid, int length, longint not_before = 0);
    logic [7:0] body[$];
    body = '{8'(kind << 4) | 8'(length), 8'(dest), 8'h01, 8'(tid), 8'h00, 8'(tid)};
    for (int index = 0; index < length; index++) begin
      body.push_back(8'(tid + index));
    end
    queue_packet(HOST, body, not_before);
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

  task automatic run_ingress_case(input string name, output bit found);
    found = 1'b1;
    case (name)
      "ingress_kinds": case_ingress_kinds();
      default: found = 1'b0;
    endcase
  endtask
