  // probes that must start before a packet has ended on the other plane

  int order_plane[$];
  int order_dest[$];
  int order_other[$];
  packet order_marker[$];
  longint order_marker_end[$];
  int order_probe_key[$];
  longint order_probe_start[$];

  task automatic order_add(int plane, int dest, int other, packet marker);
    order_plane.push_back(plane);
    order_dest.push_back(dest);
    order_other.push_back(other);
    order_marker.push_back(marker);
    order_marker_end.push_back(-1);
  endtask

  task automatic order_note(int port, packet item, bit probe);
    if (probe) begin
      order_probe_key.push_back(port << 8 | item.bytes[1]);
      order_probe_start.push_back(item.first_slot);
      return;
    end
    foreach (order_marker[i]) begin
      if (order_other[i] == port && order_marker_end[i] < 0 && item.crc_good
          && same_body(item.bytes, order_marker[i].bytes, 1'b0)) begin
        order_marker_end[i] = item.last_slot;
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
        if (order_probe_key[j] == (order_plane[i] << 8 | order_dest[i]) && order_probe_start[j] > order_marker_end[i]) begin
          fail($sformatf("probe to %02x on %s at slot %0d, after %s had ended on %s at slot %0d", order_dest[i],
                         port_name(order_plane[i]), order_probe_start[j] - base, text(order_marker[i].bytes),
                         port_name(order_other[i]), order_marker_end[i] - base));
        end
      end
    end
  endtask

  task automatic order_clear();
    order_plane.delete();
    order_dest.delete();
    order_other.delete();
    order_marker.delete();
    order_marker_end.delete();
    order_probe_key.delete();
    order_probe_start.delete();
  endtask
