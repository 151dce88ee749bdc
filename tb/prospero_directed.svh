  // probes that must start before a packet has ended, or started, on the other plane, or that must follow a
  // packet on their own plane within a few slots

  int order_plane[$];
  int order_dest[$];
  int order_other[$];
  packet order_marker[$];
  bit order_marker_start[$];
  longint order_marker_end[$];
  int order_follow[$];
  int order_probe_key[$];
  longint order_probe_start[$];

  task automatic order_add(int plane, int dest, int other, packet marker, bit start, int follow);
    order_plane.push_back(plane);
    order_dest.push_back(dest);
    order_other.push_back(other);
    order_marker.push_back(marker);
    order_marker_start.push_back(start);
    order_marker_end.push_back(-1);
    order_follow.push_back(follow);
  endtask

  task automatic order_note(int port, packet item, bit probe);
    if (probe) begin
      order_probe_key.push_back(port << 8 | item.bytes[1]);
      order_probe_start.push_back(item.first_slot);
      return;
    end
    foreach (order_marker[i]) begin
      if (order_other[i] == port && order_marker_end[i] < 0 && item.crc_good
          && same_body(item, order_marker[i], 1'b0)) begin
        order_marker_end[i] = order_marker_start[i] ? item.first_slot : item.last_slot;
      end
    end
  endtask

  task automatic order_report();
    foreach (order_plane[i]) begin
      if (order_marker_end[i] < 0) begin
        fail($sformatf("%s never sent %s, so the probes to %02x on %s are not judged", port_name(order_other[i]),
                       text(order_marker[i].bytes), order_dest[i], port_name(order_plane[i])));
        continue;
      end
      foreach (order_probe_key[j]) begin
        if (order_follow[i] > 0) begin
          // a probe to a failed path is sent only if it was chosen at the boundary after the marker
          if (order_probe_key[j] == (order_plane[i] << 8 | order_dest[i]) && order_probe_start[j] > order_marker_end[i]) begin
            $display("probe to %02x on %s %0d slots after %s ended", order_dest[i], port_name(order_plane[i]),
                     order_probe_start[j] - order_marker_end[i], text(order_marker[i].bytes));
            if (order_probe_start[j] - order_marker_end[i] > order_follow[i]) begin
              fail($sformatf("probe to %02x on %s at slot %0d, %0d slots after %s had ended there, expected at most %0d",
                             order_dest[i], port_name(order_plane[i]), order_probe_start[j] - base,
                             order_probe_start[j] - order_marker_end[i], text(order_marker[i].bytes), order_follow[i]));
            end
          end
          continue;
        end
        if (order_probe_key[j] == (order_plane[i] << 8 | order_dest[i]) && order_probe_start[j] > order_marker_end[i]) begin
          fail($sformatf("probe to %02x on %s at slot %0d, after %s had %s on %s at slot %0d", order_dest[i],
                         port_name(order_plane[i]), order_probe_start[j] - base, text(order_marker[i].bytes),
                         order_marker_start[i] ? "started" : "ended", port_name(order_other[i]),
                         order_marker_end[i] - base));
        end
      end
    end
  endtask

  task automatic order_clear();
    order_plane.delete();
    order_dest.delete();
    order_other.delete();
    order_marker.delete();
    order_marker_start.delete();
    order_marker_end.delete();
    order_follow.delete();
    order_probe_key.delete();
    order_probe_start.delete();
  endtask

  // core resets inside the turnaround of an SPI read, one turnaround edge after another

  task automatic reset_pulse(realtime at);
    #(at);
    rst_n = 1'b0;
    reset_cycle = cycle;
    forget_outstanding();
    foreach (collecting[port]) begin
      collecting[port] = 1'b0;
    end
    repeat (4) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    core_open_cycle = cycle + RESET_TO_READY_CYCLES;
    own_id = 8'h00;
    request_timeout = 40;
    plane_failed_by_command[PLANE_A] = 1'b0;
    plane_failed_by_command[PLANE_B] = 1'b0;
  endtask

  task automatic turnaround_resets(longint start, int first_edge, int last_edge);
    logic [15:0] value;
    wait_slot(start);
    reset_pulse(0.0);
    wait_slot(slot + 80);
    for (int rising = first_edge; rising <= last_edge; rising++) begin
      // the read of ID leaves the request toggle at 1, so the read with the reset takes it back to 0
      spi_frame(1'b0, 15'(REG_ID), 16'h0000, 40, value);
      if (value != ID_VALUE) begin
        fail($sformatf("ID read %04x before the reset at spi_sclk edge %0d", value, rising));
      end

      // the pulse ends about 5 ns before the rising spi_sclk edge, so the core has been in reset for four cycles
      // and no spi_sclk edge falls inside it
      fork
        spi_frame(1'b0, 15'(REG_OWN_ID), 16'h0000, 40, value);
        reset_pulse(50.0 + 100.0 * (rising - 1) - 5.0 - 4.0 * period_ns - period_ns / 4.0 - 1.0);
      join
      if (value != 16'hDEAD && value != 16'h0000) begin
        fail($sformatf("OWN_ID read %04x with a core reset before spi_sclk edge %0d, expected dead or 0000", value,
                       rising));
      end else begin
        $display("OWN_ID read %04x with a core reset before spi_sclk edge %0d", value, rising);
      end
    end
  endtask
