module rpm_core #(
  parameter int N_REPLAY_DESC = prospero_pkg::N_REPLAY_DESC
) (
  input  logic [7:0] h_rxd,
  input  logic       h_rxf,
  output logic [7:0] h_txd,
  output logic       h_txf,
  input  logic [7:0] a_rxd,
  input  logic       a_rxf,
  output logic [7:0] a_txd,
  output logic       a_txf,
  input  logic [7:0] b_rxd,
  input  logic       b_rxf,
  output logic [7:0] b_txd,
  output logic       b_txf,
  input  logic       clk,
  input  logic       sync,
  input  logic       rst_n,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       scan_clk
);

  // clocks and reset
  logic [3:0]  group_clk;
  logic        core_clk;
  logic        spi_clk;
  logic        core_rst_n;
  logic [15:0] scan_out;

  clock_groups u_clock_groups (
    .clk(clk),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .group_clk(group_clk)
  );

  assign core_clk = group_clk[0];

  // groups 1 to 3 get their sinks when the flow re-hangs them by quadrant
  logic unused_group_clk;
  assign unused_group_clk = ^group_clk[3:1];

  clock_mux u_spi_clock_mux (
    .clk_func(spi_sclk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(spi_clk)
  );

  reset_synchronizer u_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  // scan-out hooks, the flow connects each to the last flop of its chain
  (* keep *) sg13g2_buf_1 u_scan_out0 (.A(1'b0), .X(scan_out[0]));
  (* keep *) sg13g2_buf_1 u_scan_out1 (.A(1'b0), .X(scan_out[1]));
  (* keep *) sg13g2_buf_1 u_scan_out2 (.A(1'b0), .X(scan_out[2]));
  (* keep *) sg13g2_buf_1 u_scan_out3 (.A(1'b0), .X(scan_out[3]));
  (* keep *) sg13g2_buf_1 u_scan_out4 (.A(1'b0), .X(scan_out[4]));
  (* keep *) sg13g2_buf_1 u_scan_out5 (.A(1'b0), .X(scan_out[5]));
  (* keep *) sg13g2_buf_1 u_scan_out6 (.A(1'b0), .X(scan_out[6]));
  (* keep *) sg13g2_buf_1 u_scan_out7 (.A(1'b0), .X(scan_out[7]));
  (* keep *) sg13g2_buf_1 u_scan_out8 (.A(1'b0), .X(scan_out[8]));
  (* keep *) sg13g2_buf_1 u_scan_out9 (.A(1'b0), .X(scan_out[9]));
  (* keep *) sg13g2_buf_1 u_scan_out10 (.A(1'b0), .X(scan_out[10]));
  (* keep *) sg13g2_buf_1 u_scan_out11 (.A(1'b0), .X(scan_out[11]));
  (* keep *) sg13g2_buf_1 u_scan_out12 (.A(1'b0), .X(scan_out[12]));
  (* keep *) sg13g2_buf_1 u_scan_out13 (.A(1'b0), .X(scan_out[13]));
  (* keep *) sg13g2_buf_1 u_scan_out14 (.A(1'b0), .X(scan_out[14]));
  (* keep *) sg13g2_buf_1 u_scan_out15 (.A(1'b0), .X(scan_out[15]));

  // clear sweep, then the quiet period with every port closed
  logic [8:0]  sweep_count;
  logic        sweep_active;
  logic [7:0]  sweep_address;
  logic [14:0] quiet_count;
  logic        quiet_done;
  logic        ports_open;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep_count <= 9'd0;
      quiet_count <= 15'd0;
      quiet_done <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_count <= sweep_count + 9'd1;
      end else if (!quiet_done) begin
        quiet_count <= quiet_count + 15'd1;
        if (quiet_count == 15'(prospero_pkg::QUIET_CYCLES - 1)) begin
          quiet_done <= 1'b1;
        end
      end
    end
  end

  assign sweep_active = !sweep_count[8];
  assign sweep_address = sweep_count[7:0];

  // timeout ticks of 256 cycles
  logic [7:0] tick_divider;
  logic [8:0] tick_count;
  logic [10:0] age_clock;
  logic       tick;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tick_divider <= 8'd0;
      tick_count <= 9'd0;
      tick <= 1'b0;
    end else begin
      tick_divider <= tick_divider + 8'd1;
      tick <= (tick_divider == 8'hFF);
      if (tick_divider == 8'hFF) begin
        tick_count <= tick_count + 9'd1;
      end
    end
  end

  assign age_clock = {tick_count, tick_divider[7:6]};

  // slot timer and the six port directions
  logic [1:0] phase;
  logic       locked;
  logic       sync_error;
  logic       ports_idle;

  logic       h_byte_valid;
  logic [7:0] h_byte_data;
  logic [3:0] h_byte_index;
  logic       h_packet_last;
  logic       h_packet_good;
  logic       h_packet_abort;
  logic       h_crc_error;
  logic       h_frame_error;
  logic       h_rx_busy;
  logic       a_byte_valid;
  logic [7:0] a_byte_data;
  logic [3:0] a_byte_index;
  logic       a_packet_last;
  logic       a_packet_good;
  logic       a_packet_abort;
  logic       a_crc_error;
  logic       a_frame_error;
  logic       a_rx_busy;
  logic       b_byte_valid;
  logic [7:0] b_byte_data;
  logic [3:0] b_byte_index;
  logic       b_packet_last;
  logic       b_packet_good;
  logic       b_packet_abort;
  logic       b_crc_error;
  logic       b_frame_error;
  logic       b_rx_busy;

  logic       h_take;
  logic       h_source_valid;
  logic [7:0] h_source_data;
  logic       h_source_first;
  logic       h_source_last;
  logic       h_tx_busy;
  logic       h_underrun;
  logic       a_take;
  logic       a_source_valid;
  logic [7:0] a_source_data;
  logic       a_source_first;
  logic       a_source_last;
  logic       a_source_corrupt;
  logic       a_tx_busy;
  logic       a_underrun;
  logic       b_take;
  logic       b_source_valid;
  logic [7:0] b_source_data;
  logic       b_source_first;
  logic       b_source_last;
  logic       b_source_corrupt;
  logic       b_tx_busy;
  logic       b_underrun;

  assign ports_open = quiet_done && locked;
  assign ports_idle = !h_rx_busy && !a_rx_busy && !b_rx_busy && !h_tx_busy && !a_tx_busy && !b_tx_busy;

  slot_timer u_slot_timer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .sync(sync),
    .ports_idle(ports_idle),
    .phase(phase),
    .locked(locked),
    .sync_error(sync_error)
  );

  // schedule of the shared memories: it follows the port phase during the clear sweep and runs
  // free afterwards, because a later realignment of the slot timer must not cut a memory access short
  logic [1:0] core_phase;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_phase <= 2'd1;
    end else if (sweep_active) begin
      core_phase <= phase + 2'd1;
    end else begin
      core_phase <= core_phase + 2'd1;
    end
  end

  port_rx u_host_rx (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .open(ports_open),
    .phase(phase),
    .pin_data(h_rxd),
    .pin_frame(h_rxf),
    .byte_valid(h_byte_valid),
    .byte_data(h_byte_data),
    .byte_index(h_byte_index),
    .packet_last(h_packet_last),
    .packet_good(h_packet_good),
    .packet_abort(h_packet_abort),
    .crc_error(h_crc_error),
    .frame_error(h_frame_error),
    .busy(h_rx_busy)
  );

  port_rx u_a_rx (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .open(ports_open),
    .phase(phase),
    .pin_data(a_rxd),
    .pin_frame(a_rxf),
    .byte_valid(a_byte_valid),
    .byte_data(a_byte_data),
    .byte_index(a_byte_index),
    .packet_last(a_packet_last),
    .packet_good(a_packet_good),
    .packet_abort(a_packet_abort),
    .crc_error(a_crc_error),
    .frame_error(a_frame_error),
    .busy(a_rx_busy)
  );

  port_rx u_b_rx (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .open(ports_open),
    .phase(phase),
    .pin_data(b_rxd),
    .pin_frame(b_rxf),
    .byte_valid(b_byte_valid),
    .byte_data(b_byte_data),
    .byte_index(b_byte_index),
    .packet_last(b_packet_last),
    .packet_good(b_packet_good),
    .packet_abort(b_packet_abort),
    .crc_error(b_crc_error),
    .frame_error(b_frame_error),
    .busy(b_rx_busy)
  );

  // chains 0 to 7 leave on the host data pins, 8 to 15 on the upper plane data pins
  port_tx u_host_tx (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .phase(phase),
    .take(h_take),
    .source_valid(h_source_valid),
    .source_data(h_source_data),
    .source_first(h_source_first),
    .source_last(h_source_last),
    .source_corrupt(1'b0),
    .test_mode(test_mode),
    .scan_data(scan_out[7:0]),
    .scan_bits_used(8'hFF),
    .pin_data(h_txd),
    .pin_frame(h_txf),
    .busy(h_tx_busy),
    .underrun(h_underrun)
  );

  port_tx u_a_tx (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .phase(phase),
    .take(a_take),
    .source_valid(a_source_valid),
    .source_data(a_source_data),
    .source_first(a_source_first),
    .source_last(a_source_last),
    .source_corrupt(a_source_corrupt),
    .test_mode(test_mode),
    .scan_data({scan_out[11:8], 4'b0000}),
    .scan_bits_used(8'hF0),
    .pin_data(a_txd),
    .pin_frame(a_txf),
    .busy(a_tx_busy),
    .underrun(a_underrun)
  );

  port_tx u_b_tx (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .phase(phase),
    .take(b_take),
    .source_valid(b_source_valid),
    .source_data(b_source_data),
    .source_first(b_source_first),
    .source_last(b_source_last),
    .source_corrupt(b_source_corrupt),
    .test_mode(test_mode),
    .scan_data({scan_out[15:12], 4'b0000}),
    .scan_bits_used(8'hF0),
    .pin_data(b_txd),
    .pin_frame(b_txf),
    .busy(b_tx_busy),
    .underrun(b_underrun)
  );

  // register access
  logic        reg_request;
  logic        reg_write;
  logic [14:0] reg_address;
  logic [15:0] reg_write_data;
  logic        reg_done;
  logic [15:0] reg_read_data;

  spi_slave u_spi_slave (
    .spi_clk(spi_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_ready(!sweep_active),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(reg_done),
    .reg_read_data(reg_read_data)
  );

  logic        probes_enabled;
  logic        auto_swap;
  logic [1:0]  plane_command_failed;
  logic        redundant_enable;
  logic [7:0]  own_id;
  logic [7:0]  request_timeout;
  logic [7:0]  drain_timeout;
  logic [7:0]  probe_timeout;
  logic [7:0]  probe_interval;
  logic [7:0]  probe_overdue;
  logic [3:0]  miss_threshold;
  logic        csr_swap_request;
  logic [1:0]  plane_restore;
  logic [prospero_pkg::COUNTERS-1:0][1:0] count_add;
  logic        csr_route_valid;
  logic        csr_route_write;
  logic        csr_route_active;
  logic [7:0]  csr_route_address;
  logic [15:0] csr_route_write_data;
  logic        csr_route_done;
  logic [15:0] csr_route_read_data;
  logic [1:0]  replay_pending;

  // memories
  logic [1:0]       route_enable;
  logic [1:0]       route_write;
  logic [1:0][7:0]  route_address;
  logic [1:0][15:0] route_write_data;
  logic [1:0][15:0] route_write_mask;
  logic [1:0][15:0] route_read_data;
  logic             tracker_enable;
  logic             tracker_write;
  logic [7:0]       tracker_address;
  logic [47:0]      tracker_write_data;
  logic [47:0]      tracker_write_mask;
  logic [47:0]      tracker_read_data;
  logic [3:0]       replay_enable;
  logic [3:0]       replay_write;
  logic [3:0][7:0]  replay_address;
  logic [3:0][31:0] replay_write_data;
  logic [3:0][31:0] replay_write_mask;
  logic [3:0][31:0] replay_read_data;
  logic             health_enable;
  logic             health_write;
  logic [7:0]       health_address;
  logic [31:0]      health_write_data;
  logic [31:0]      health_write_mask;
  logic [31:0]      health_read_data;
  logic             dup_enable;
  logic             dup_write;
  logic [7:0]       dup_address;
  logic [63:0]      dup_write_data;
  logic [63:0]      dup_write_mask;
  logic [63:0]      dup_read_data;
  logic [1:0]       egress_enable;
  logic [1:0]       egress_write;
  logic [1:0][7:0]  egress_address;
  logic [1:0][31:0] egress_write_data;
  logic [1:0][31:0] egress_write_mask;
  logic [1:0][31:0] egress_read_data;

  sram_256x16 u_route_ram0 (
    .clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .enable(route_enable[0]),
    .write(route_write[0]),
    .address(route_address[0]),
    .write_data(route_write_data[0]),
    .write_mask(route_write_mask[0]),
    .read_data(route_read_data[0])
  );

  sram_256x16 u_route_ram1 (
    .clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .enable(route_enable[1]),
    .write(route_write[1]),
    .address(route_address[1]),
    .write_data(route_write_data[1]),
    .write_mask(route_write_mask[1]),
    .read_data(route_read_data[1])
  );

  sram_256x48 u_tracker_ram (
    .clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .enable(tracker_enable),
    .write(tracker_write),
    .address(tracker_address),
    .write_data(tracker_write_data),
    .write_mask(tracker_write_mask),
    .read_data(tracker_read_data)
  );

  sram_256x32 u_replay_ram0 (
    .clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .enable(replay_enable[0]),
    .write(replay_write[0]),
    .address(replay_address[0]),
    .write_data(replay_write_data[0]),
    .write_mask(replay_write_mask[0]),
    .read_data(replay_read_data[0])
  );

  sram_256x32 u_replay_ram1 (
    .clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .enable(replay_enable[1]),
    .write(replay_write[1]),
    .address(replay_address[1]),
    .write_data(replay_write_data[1]),
    .write_mask(replay_write_mask[1]),
    .read_data(replay_read_data[1])
  );

  sram_256x32 u_replay_ram2 (
    .clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .enable(replay_enable[2]),
    .write(replay_write[2]),
    .address(replay_address[2]),
    .write_data(replay_write_data[2]),
    .write_mask(replay_write_mask[2]),
    .read_data(replay_read_data[2])
  );

  sram_256x32 u_replay_ram3 (
    .clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .enable(replay_enable[3]),
    .write(replay_write[3]),
    .address(replay_address[3]),
    .write_data(replay_write_data[3]),
    .write_mask(replay_write_mask[3]),
    .read_data(replay_read_data[3])
  );

  sram_256x32 u_health_ram (
    .clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .enable(health_enable),
    .write(health_write),
    .address(health_address),
    .write_data(health_write_data),
    .write_mask(health_write_mask),
    .read_data(health_read_data)
  );

  sram_256x64 u_dup_ram (
    .clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .enable(dup_enable),
    .write(dup_write),
    .address(dup_address),
    .write_data(dup_write_data),
    .write_mask(dup_write_mask),
    .read_data(dup_read_data)
  );

  sram_256x32 u_a_egress_ram (
    .clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .enable(egress_enable[0]),
    .write(egress_write[0]),
    .address(egress_address[0]),
    .write_data(egress_write_data[0]),
    .write_mask(egress_write_mask[0]),
    .read_data(egress_read_data[0])
  );

  sram_256x32 u_b_egress_ram (
    .clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .enable(egress_enable[1]),
    .write(egress_write[1]),
    .address(egress_address[1]),
    .write_data(egress_write_data[1]),
    .write_mask(egress_write_mask[1]),
    .read_data(egress_read_data[1])
  );

  // route tables
  logic [1:0]  lookup_planes;
  logic        lookup_valid;
  logic [7:0]  lookup_dest;
  logic [2:0]  entry_kind;
  logic        active_table;
  logic        swap_pending;
  logic        health_swap_request;
  logic [1:0]       walk_read_valid;
  logic [1:0][7:0]  walk_read_dest;
  logic [1:0]       walk_read_grant;
  logic [1:0]       walk_result_valid;
  logic [7:0]       walk_result_dest;
  logic [1:0]       walk_result_planes;
  logic             walk_result_probed;

  route_lookup u_route_lookup (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .phase(core_phase),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .lookup_valid(lookup_valid),
    .lookup_dest(lookup_dest),
    .lookup_planes(lookup_planes),
    .walk_read_valid(walk_read_valid),
    .walk_read_dest(walk_read_dest),
    .walk_read_grant(walk_read_grant),
    .walk_result_valid(walk_result_valid),
    .walk_result_dest(walk_result_dest),
    .walk_result_planes(walk_result_planes),
    .walk_result_probed(walk_result_probed),
    .swap_request(csr_swap_request || health_swap_request),
    .host_idle(!h_rx_busy),
    .active_table(active_table),
    .swap_pending(swap_pending),
    .csr_valid(csr_route_valid),
    .csr_write(csr_route_write),
    .csr_active(csr_route_active),
    .csr_address(csr_route_address),
    .csr_write_data(csr_route_write_data),
    .csr_done(csr_route_done),
    .csr_read_data(csr_route_read_data),
    .ram_enable(route_enable),
    .ram_write(route_write),
    .ram_address(route_address),
    .ram_write_data(route_write_data),
    .ram_write_mask(route_write_mask),
    .ram_read_data(route_read_data)
  );

  // health table and failover state
  logic              host_health_done;
  logic              host_drop_mark;
  logic [1:0]        host_planes;
  logic [1:0]        host_cut;
  logic              host_counted;
  logic              host_epoch;
  logic [5:0]        health_op_valid;
  prospero_pkg::health_op_t [5:0]  health_ops;
  logic [5:0]        health_op_done;
  logic              health_op_allowed;
  logic [31:0]       health_op_entry;
  logic [1:0]        plane_failed;
  logic [1:0]        plane_pending;
  logic [1:0]        plane_pending_clear;
  logic              scope_valid;
  logic              scope_all;
  logic              scope_plane;
  logic [7:0]        scope_dest;
  logic              scope_ready;
  logic [1:0]        path_update;
  logic [7:0]        path_update_dest;
  logic              path_update_failed;
  logic [1:0]        probe_valid;
  logic [1:0][7:0]   probe_dest;
  logic [1:0]        probe_overdue_now;
  logic [1:0]        probe_taken;

  health_monitor u_health_monitor (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .phase(core_phase),
    .tick(tick),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .ports_open(ports_open),
    .probes_enabled(probes_enabled),
    .auto_swap(auto_swap),
    .redundant_enable(redundant_enable),
    .plane_command_failed(plane_command_failed),
    .plane_restore(plane_restore),
    .miss_threshold(miss_threshold),
    .probe_interval(probe_interval),
    .probe_overdue(probe_overdue),
    .drain_timeout(drain_timeout),
    .posted_sent(sent_valid),
    .host_valid((lookup_valid || host_drop_mark) && (core_phase == 2'd1)),
    .host_drop(host_drop_mark),
    .host_dest(lookup_dest),
    .host_kind(entry_kind),
    .host_route(lookup_planes),
    .host_done(host_health_done),
    .host_planes(host_planes),
    .host_cut(host_cut),
    .host_counted(host_counted),
    .host_epoch(host_epoch),
    .op_valid(health_op_valid),
    .op(health_ops),
    .op_done(health_op_done),
    .op_allowed(health_op_allowed),
    .op_discard(health_op_discard),
    .op_entry(health_op_entry),
    .plane_failed(plane_failed),
    .plane_pending(plane_pending),
    .plane_pending_clear(plane_pending_clear),
    .scope_valid(scope_valid),
    .scope_all(scope_all),
    .scope_plane(scope_plane),
    .scope_dest(scope_dest),
    .scope_ready(scope_ready),
    .path_update(path_update),
    .path_update_dest(path_update_dest),
    .path_update_failed(path_update_failed),
    .swap_request(health_swap_request),
    .probe_valid(probe_valid),
    .probe_dest(probe_dest),
    .probe_overdue_now(probe_overdue_now),
    .probe_taken(probe_taken),
    .walk_read_valid(walk_read_valid),
    .walk_read_dest(walk_read_dest),
    .walk_read_grant(walk_read_grant),
    .walk_result_valid(walk_result_valid),
    .walk_result_dest(walk_result_dest),
    .walk_result_planes(walk_result_planes),
    .walk_result_probed(walk_result_probed),
    .ram_enable(health_enable),
    .ram_write(health_write),
    .ram_address(health_address),
    .ram_write_data(health_write_data),
    .ram_write_mask(health_write_mask),
    .ram_read_data(health_read_data)
  );

  // tracker
  logic [4:0]        alloc_valid;
  logic [4:0][7:0]   alloc_dest;
  logic [4:0]        alloc_done;
  logic              alloc_ok;
  logic [7:0]        alloc_tid;
  logic [7:0]        entry_source;
  logic [10:0]       sequence_now;
  logic [10:0]       alloc_sequence;
  logic              entered_valid;
  logic [7:0]        entered_tid;
  logic [7:0]        entered_dest;
  logic [2:0]        entered_kind;
  logic [1:0]        entered_planes;
  logic [10:0]       entered_sequence;
  logic              age_view_valid;
  logic              age_step;
  logic [10:0]       take_sequence;
  logic              take_moved;
  logic [1:0][7:0]   head_dest;
  logic [1:0][10:0]  head_sequence;
  logic [1:0]        head_clear;
  logic [10:0]       push_sequence;
  logic              ended_valid;
  logic [7:0]        ended_tid;
  logic [7:0]        take_check_dest;
  logic              take_drop;
  logic              host_open_valid;
  logic [7:0]        host_open_tid;
  logic              health_op_discard;
  logic [1:0]        replay_held;
  logic              window_read_valid;
  logic [7:0]        window_read_dest;
  logic [63:0]       window_read_data;
  logic              window_live_valid;
  logic [7:0]        window_live_dest;
  logic [5:0]        window_live_bit;
  logic              window_idle_valid;
  logic [7:0]        window_idle_dest;
  logic [5:0]        window_idle_bit;
  logic              window_idle_ready;
  logic              decision_read_valid;
  logic [7:0]        decision_read_tid;
  logic [7:0]        decision_dest;
  logic [2:0]        decision_kind;
  logic [1:0]        decision_state;
  logic              decision_epoch;
  logic              decision_live;
  logic              decision_freed;
  logic              decision_update;
  logic [1:0]        decision_new_state;
  logic              decision_cancel;
  logic              finish_valid;
  logic [7:0]        finish_tid;
  logic              finish_good;
  logic              finish_accept;
  logic [1:0]        sent_valid;
  logic [1:0][7:0]   sent_tid;
  logic [1:0]        sent_accept;
  logic [1:0]        sent_urgent;
  logic              delivered_valid;
  logic [7:0]        delivered_tid;
  logic              delivered_accept;
  logic              take_valid;
  logic [7:0]        take_tid;
  logic              take_plane;
  logic              take_done;
  logic              take_go;
  logic [2:0]        take_kind;
  logic              take_epoch;
  logic [7:0]        take_dest;
  logic              scan_valid;
  logic [7:0]        scan_tid;
  logic              scan_grant;
  logic              scan_result_valid;
  logic [7:0]        scan_result_tid;
  logic [7:0]        scan_dest;
  logic [2:0]        scan_kind;
  logic [1:0]        scan_state;
  logic [1:0]        scan_planes;
  logic [10:0]       scan_sequence;
  logic              scan_live;
  logic [1:0]        view_paths_failed;
  logic              take_a_valid;
  logic [7:0]        take_a_tid;
  logic              take_b_valid;
  logic [7:0]        take_b_tid;
  logic [255:0]      queued_a;
  logic [255:0]      queued_b;
  logic [1:0]        cancel_valid;
  logic [7:0]        cancel_tid;
  logic [7:0]        push_tid;
  logic [1:0]        push_stored;
  logic [1:0]        pop_valid;
  logic [1:0][7:0]   pop_tid;
  logic [1:0]        releasing;
  logic [1:0][7:0]   releasing_tid;
  logic [255:0]      free_entries;
  logic [255:0]      ready_map;
  logic              ready_clear_valid;
  logic [7:0]        ready_clear_tid;
  logic [1:0]        ready_set_valid;
  logic [1:0][7:0]   ready_set_tid;
  logic              error_write_valid;
  logic [7:0]        error_write_tid;
  logic [127:0]      error_write_data;
  logic [127:0]      error_write_mask;
  logic              error_write_done;
  logic              count_timeout;
  logic              count_probe_miss;

  request_tracker u_request_tracker (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .phase(core_phase),
    .age_clock(age_clock),
    .request_timeout(request_timeout),
    .drain_timeout(drain_timeout),
    .probe_timeout(probe_timeout),
    .plane_failed(plane_failed),
    .ram_enable(tracker_enable),
    .ram_write(tracker_write),
    .ram_address(tracker_address),
    .ram_write_data(tracker_write_data),
    .ram_write_mask(tracker_write_mask),
    .ram_read_data(tracker_read_data),
    .window_read_valid(window_read_valid),
    .window_read_dest(window_read_dest),
    .window_read_data(window_read_data),
    .window_live_valid(window_live_valid),
    .window_live_dest(window_live_dest),
    .window_live_bit(window_live_bit),
    .window_idle_valid(window_idle_valid),
    .window_idle_dest(window_idle_dest),
    .window_idle_bit(window_idle_bit),
    .window_idle_ready(window_idle_ready),
    .alloc_valid(alloc_valid),
    .alloc_dest(alloc_dest),
    .alloc_done(alloc_done),
    .alloc_ok(alloc_ok),
    .alloc_tid(alloc_tid),
    .host_source(entry_source),
    .host_kind(entry_kind),
    .host_planes(host_planes),
    .host_epoch(host_epoch),
    .sequence_now(sequence_now),
    .alloc_sequence(alloc_sequence),
    .entered_valid(entered_valid),
    .entered_tid(entered_tid),
    .entered_dest(entered_dest),
    .entered_kind(entered_kind),
    .entered_planes(entered_planes),
    .entered_sequence(entered_sequence),
    .decision_read_valid(decision_read_valid),
    .decision_read_tid(decision_read_tid),
    .decision_dest(decision_dest),
    .decision_kind(decision_kind),
    .decision_state(decision_state),
    .decision_epoch(decision_epoch),
    .decision_live(decision_live),
    .decision_freed(decision_freed),
    .decision_update(decision_update),
    .decision_new_state(decision_new_state),
    .decision_cancel(decision_cancel),
    .finish_valid(finish_valid),
    .finish_tid(finish_tid),
    .finish_good(finish_good),
    .finish_accept(finish_accept),
    .sent_valid(sent_valid),
    .sent_tid(sent_tid),
    .sent_accept(sent_accept),
    .sent_urgent(sent_urgent),
    .delivered_valid(delivered_valid),
    .delivered_tid(delivered_tid),
    .delivered_accept(delivered_accept),
    .take_valid(take_valid),
    .take_tid(take_tid),
    .take_plane(take_plane),
    .take_sequence(take_sequence),
    .take_check_dest(take_check_dest),
    .take_drop(take_drop),
    .take_done(take_done),
    .take_go(take_go),
    .take_moved(take_moved),
    .take_kind(take_kind),
    .take_epoch(take_epoch),
    .take_dest(take_dest),
    .scan_valid(scan_valid),
    .scan_tid(scan_tid),
    .scan_grant(scan_grant),
    .scan_result_valid(scan_result_valid),
    .age_view_valid(age_view_valid),
    .age_step(age_step),
    .scan_result_tid(scan_result_tid),
    .scan_dest(scan_dest),
    .scan_kind(scan_kind),
    .scan_state(scan_state),
    .scan_planes(scan_planes),
    .scan_sequence(scan_sequence),
    .scan_live(scan_live),
    .view_paths_failed(view_paths_failed),
    .take_a_valid(take_a_valid),
    .take_a_tid(take_a_tid),
    .take_b_valid(take_b_valid),
    .take_b_tid(take_b_tid),
    .queued_a(queued_a),
    .queued_b(queued_b),
    .queue_push(push_stored),
    .queue_push_tid(push_tid),
    .queue_pop(pop_valid),
    .queue_pop_tid(pop_tid),
    .releasing(releasing),
    .releasing_tid(releasing_tid),
    .cancel_valid(cancel_valid),
    .cancel_tid(cancel_tid),
    .free_entries(free_entries),
    .ended_valid(ended_valid),
    .ended_tid(ended_tid),
    .ready_map(ready_map),
    .ready_clear_valid(ready_clear_valid),
    .ready_clear_tid(ready_clear_tid),
    .ready_set_valid(ready_set_valid),
    .ready_set_tid(ready_set_tid),
    .error_write_valid(error_write_valid),
    .error_write_tid(error_write_tid),
    .error_write_data(error_write_data),
    .error_write_mask(error_write_mask),
    .error_write_done(error_write_done),
    .health_valid(health_op_valid[3]),
    .health_op(health_ops[3]),
    .health_done(health_op_done[3]),
    .count_timeout(count_timeout),
    .count_probe_miss(count_probe_miss)
  );

  // duplicate windows and the response decision
  logic [1:0]       decide_valid;
  logic [1:0][7:0]  decide_source;
  logic [1:0][7:0]  decide_tid;
  logic [1:0]       decide_done;
  logic             verdict_accept;
  logic             answered_valid;
  logic [7:0]       answered_tid;
  logic             count_duplicate;
  logic             count_stray;

  dup_filter u_dup_filter (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .phase(core_phase),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .stage_valid(decide_valid),
    .stage_source(decide_source),
    .stage_tid(decide_tid),
    .stage_done(decide_done),
    .verdict_accept(verdict_accept),
    .decision_read_valid(decision_read_valid),
    .decision_read_tid(decision_read_tid),
    .decision_dest(decision_dest),
    .decision_kind(decision_kind),
    .decision_state(decision_state),
    .decision_epoch(decision_epoch),
    .decision_live(decision_live),
    .decision_freed(decision_freed),
    .decision_update(decision_update),
    .decision_new_state(decision_new_state),
    .decision_cancel(decision_cancel),
    .window_read_valid(window_read_valid),
    .window_read_dest(window_read_dest),
    .window_read_data(window_read_data),
    .window_live_valid(window_live_valid),
    .window_live_dest(window_live_dest),
    .window_live_bit(window_live_bit),
    .window_idle_valid(window_idle_valid),
    .window_idle_dest(window_idle_dest),
    .window_idle_bit(window_idle_bit),
    .window_idle_ready(window_idle_ready),
    .health_valid(health_op_valid[0]),
    .health_op(health_ops[0]),
    .health_done(health_op_done[0]),
    .answered_valid(answered_valid),
    .answered_tid(answered_tid),
    .count_duplicate(count_duplicate),
    .count_stray(count_stray),
    .ram_enable(dup_enable),
    .ram_write(dup_write),
    .ram_address(dup_address),
    .ram_write_data(dup_write_data),
    .ram_write_mask(dup_write_mask),
    .ram_read_data(dup_read_data)
  );

  // host receive path
  logic [1:0]   cut_offer;
  logic [1:0]   cut_taken;
  logic [7:0]   cut_tid;
  logic [2:0]   cut_kind;
  logic [7:0]   cut_dest;
  logic [111:0] cut_bytes;
  logic [3:0]   cut_count;
  logic [3:0]   cut_length;
  logic         cut_kill;
  logic         cut_abort;
  logic [1:0]   arriving;
  logic [1:0]   push_valid;
  logic [2:0]   push_kind;
  logic [7:0]   push_dest;
  logic         push_epoch;
  logic [1:0]   push_cut;
  logic [1:0]   push_done;
  logic [2:0][3:0]   store_write_bank;
  logic [2:0][7:0]   store_write_tid;
  logic [2:0][127:0] store_write_data;
  logic [2:0][127:0] store_write_mask;
  logic [3:0]   host_write_bank;
  logic [7:0]   host_write_tid;
  logic [127:0] host_write_data;
  logic [127:0] host_write_mask;
  logic         refuse_valid;
  logic [7:0]   refuse_source;
  logic [7:0]   refuse_dest;
  logic [7:0]   refuse_tid;
  logic [15:0]  refuse_status;
  logic         count_refused;

  host_ingress u_host_ingress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .phase(core_phase),
    .byte_valid(h_byte_valid),
    .byte_data(h_byte_data),
    .byte_index(h_byte_index),
    .packet_last(h_packet_last),
    .packet_good(h_packet_good),
    .packet_abort(h_packet_abort),
    .lookup_valid(lookup_valid),
    .lookup_dest(lookup_dest),
    .health_done(host_health_done),
    .health_planes(host_planes),
    .health_cut(host_cut),
    .health_counted(host_counted),
    .health_epoch(host_epoch),
    .alloc_valid(alloc_valid[0]),
    .alloc_done(alloc_done[0]),
    .alloc_ok(alloc_ok),
    .alloc_tid(alloc_tid),
    .alloc_sequence(alloc_sequence),
    .entry_source(entry_source),
    .entry_kind(entry_kind),
    .cut_offer(cut_offer),
    .cut_taken(cut_taken),
    .cut_tid(cut_tid),
    .cut_kind(cut_kind),
    .cut_dest(cut_dest),
    .cut_bytes(cut_bytes),
    .cut_count(cut_count),
    .cut_length(cut_length),
    .cut_kill(cut_kill),
    .cut_abort(cut_abort),
    .arriving(arriving),
    .fence_valid(scope_valid),
    .fence_all(scope_all),
    .fence_plane(scope_plane),
    .fence_dest(scope_dest),
    .push_valid(push_valid),
    .push_tid(push_tid),
    .push_kind(push_kind),
    .push_dest(push_dest),
    .push_epoch(push_epoch),
    .push_sequence(push_sequence),
    .open_valid(host_open_valid),
    .open_tid(host_open_tid),
    .push_cut(push_cut),
    .push_done(push_done),
    .write_bank(host_write_bank),
    .write_tid(host_write_tid),
    .write_data(host_write_data),
    .write_mask(host_write_mask),
    .finish_valid(finish_valid),
    .finish_tid(finish_tid),
    .finish_good(finish_good),
    .finish_accept(finish_accept),
    .refuse_valid(refuse_valid),
    .refuse_source(refuse_source),
    .refuse_dest(refuse_dest),
    .refuse_tid(refuse_tid),
    .refuse_status(refuse_status),
    .undo_valid(health_op_valid[5]),
    .undo_op(health_ops[5]),
    .undo_done(health_op_done[5]),
    .drop_mark(host_drop_mark),
    .count_refused(count_refused)
  );

  assign alloc_dest[0] = lookup_dest;

  // plane receive paths
  logic [1:0]       loading_valid;
  logic [1:0][7:0]  loading_tid;
  logic             count_remote_dropped_a;
  logic             count_remote_dropped_b;
  logic             count_stray_a;
  logic             count_stray_b;
  logic             count_staging_full_a;
  logic [1:0]       remote_reserve;
  logic [1:0]       remote_release;
  logic [1:0]       remote_push;
  logic             remote_room;
  logic             count_staging_full_b;

  plane_ingress #(.PLANE(0)) u_a_ingress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .phase(core_phase),
    .byte_valid(a_byte_valid),
    .byte_data(a_byte_data),
    .byte_index(a_byte_index),
    .packet_last(a_packet_last),
    .packet_good(a_packet_good),
    .packet_abort(a_packet_abort),
    .decide_valid(decide_valid[0]),
    .decide_source(decide_source[0]),
    .decide_tid(decide_tid[0]),
    .decide_done(decide_done[0]),
    .verdict_accept(verdict_accept),
    .alloc_valid(alloc_valid[3]),
    .alloc_done(alloc_done[3]),
    .alloc_ok(alloc_ok),
    .alloc_tid(alloc_tid),
    .write_bank(store_write_bank[1]),
    .write_tid(store_write_tid[1]),
    .write_data(store_write_data[1]),
    .write_mask(store_write_mask[1]),
    .loading_valid(loading_valid),
    .loading_tid(loading_tid),
    .ready_valid(ready_set_valid[0]),
    .ready_tid(ready_set_tid[0]),
    .remote_room(remote_room),
    .remote_reserve(remote_reserve[0]),
    .remote_release(remote_release[0]),
    .remote_push(remote_push[0]),
    .count_remote_dropped(count_remote_dropped_a),
    .count_stray(count_stray_a),
    .count_staging_full(count_staging_full_a)
  );

  plane_ingress #(.PLANE(1)) u_b_ingress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .phase(core_phase),
    .byte_valid(b_byte_valid),
    .byte_data(b_byte_data),
    .byte_index(b_byte_index),
    .packet_last(b_packet_last),
    .packet_good(b_packet_good),
    .packet_abort(b_packet_abort),
    .decide_valid(decide_valid[1]),
    .decide_source(decide_source[1]),
    .decide_tid(decide_tid[1]),
    .decide_done(decide_done[1]),
    .verdict_accept(verdict_accept),
    .alloc_valid(alloc_valid[4]),
    .alloc_done(alloc_done[4]),
    .alloc_ok(alloc_ok),
    .alloc_tid(alloc_tid),
    .write_bank(store_write_bank[2]),
    .write_tid(store_write_tid[2]),
    .write_data(store_write_data[2]),
    .write_mask(store_write_mask[2]),
    .loading_valid(loading_valid),
    .loading_tid(loading_tid),
    .ready_valid(ready_set_valid[1]),
    .ready_tid(ready_set_tid[1]),
    .remote_room(remote_room),
    .remote_reserve(remote_reserve[1]),
    .remote_release(remote_release[1]),
    .remote_push(remote_push[1]),
    .count_remote_dropped(count_remote_dropped_b),
    .count_stray(count_stray_b),
    .count_staging_full(count_staging_full_b)
  );

  assign alloc_dest[3] = 8'd0;
  assign alloc_dest[4] = 8'd0;

  // host side writer: the receive path first, timeout headers in its idle phases
  assign error_write_done = (core_phase == 2'd0) && error_write_valid && (host_write_bank == 4'b0000) &&
                            !(loading_valid[0] && (loading_tid[0] == error_write_tid)) &&
                            !(loading_valid[1] && (loading_tid[1] == error_write_tid));
  assign store_write_bank[0] = error_write_done ? 4'b0011 : host_write_bank;
  assign store_write_tid[0] = error_write_done ? error_write_tid : host_write_tid;
  assign store_write_data[0] = error_write_done ? error_write_data : host_write_data;
  assign store_write_mask[0] = error_write_done ? error_write_mask : host_write_mask;

  // replay store
  logic [2:0]        read_active;
  logic [2:0][7:0]   read_tid;
  logic [2:0][3:0]   read_wanted;
  logic [2:0]        read_grant;
  logic [2:0][1:0]   read_grant_word;
  logic [2:0]        word_valid;
  logic [2:0][1:0]   word_index;
  logic [2:0][31:0]  word_data;

  replay_store u_replay_store (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .phase(core_phase),
    .write_bank(store_write_bank),
    .write_tid(store_write_tid),
    .write_data(store_write_data),
    .write_mask(store_write_mask),
    .read_active(read_active),
    .read_tid(read_tid),
    .read_wanted(read_wanted),
    .read_grant(read_grant),
    .read_grant_word(read_grant_word),
    .word_valid(word_valid),
    .word_index(word_index),
    .word_data(word_data),
    .bank_enable(replay_enable),
    .bank_write(replay_write),
    .bank_address(replay_address),
    .bank_write_data(replay_write_data),
    .bank_write_mask(replay_write_mask),
    .bank_read_data(replay_read_data)
  );

  // replay engine
  logic [1:0]  replay_valid;
  logic [7:0]  replay_tid;
  logic [2:0]  replay_kind;
  logic        replay_epoch;
  logic [7:0]  replay_dest;
  logic [1:0]  replay_taken;
  logic        replay_active;
  logic        count_replayed;

  replay_engine #(.DESCRIPTORS(N_REPLAY_DESC)) u_replay_engine (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .plane_failed(plane_failed),
    .scope_valid(scope_valid),
    .scope_all(scope_all),
    .scope_plane(scope_plane),
    .scope_dest(scope_dest),
    .scope_ready(scope_ready),
    .path_update(path_update),
    .path_update_dest(path_update_dest),
    .path_update_failed(path_update_failed),
    .scan_valid(scan_valid),
    .scan_tid(scan_tid),
    .scan_grant(scan_grant),
    .scan_result_valid(scan_result_valid),
    .age_view_valid(age_view_valid),
    .age_step(age_step),
    .scan_result_tid(scan_result_tid),
    .scan_dest(scan_dest),
    .scan_kind(scan_kind),
    .scan_state(scan_state),
    .scan_planes(scan_planes),
    .scan_sequence(scan_sequence),
    .scan_live(scan_live),
    .view_paths_failed(view_paths_failed),
    .free_entries(free_entries),
    .entered_valid(entered_valid),
    .entered_tid(entered_tid),
    .entered_dest(entered_dest),
    .entered_kind(entered_kind),
    .entered_planes(entered_planes),
    .entered_sequence(entered_sequence),
    .answered_valid(answered_valid),
    .answered_tid(answered_tid),
    .cancel_valid(cancel_valid),
    .cancel_tid(cancel_tid),
    .release_valid({take_b_valid, take_a_valid}),
    .release_tid({take_b_tid, take_a_tid}),
    .ended_valid(ended_valid),
    .ended_tid(ended_tid),
    .arriving_valid(host_open_valid),
    .arriving_tid(host_open_tid),
    .finishing_valid(finish_valid),
    .finishing_tid(finish_tid),
    .take_valid(take_valid),
    .take_tid(take_tid),
    .take_plane(take_plane),
    .take_sequence(take_sequence),
    .take_check_dest(take_check_dest),
    .take_drop(take_drop),
    .take_done(take_done),
    .take_go(take_go),
    .take_moved(take_moved),
    .take_kind(take_kind),
    .take_epoch(take_epoch),
    .take_dest(take_dest),
    .replay_valid(replay_valid),
    .replay_tid(replay_tid),
    .replay_kind(replay_kind),
    .replay_epoch(replay_epoch),
    .replay_dest(replay_dest),
    .replay_taken(replay_taken),
    .replay_held(replay_held),
    .head_dest(head_dest),
    .head_sequence(head_sequence),
    .head_clear(head_clear),
    .plane_pending_clear(plane_pending_clear),
    .active(replay_active),
    .count_replayed(count_replayed)
  );

  assign replay_pending = plane_pending | ((replay_active && take_plane) ? prospero_pkg::PLANE_B : 2'b00) | ((replay_active && !take_plane) ? prospero_pkg::PLANE_A : 2'b00);

  // egress, one per plane
  logic [1:0] count_probe_sent;

  egress_queue #(.PLANE(0)) u_a_egress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .phase(core_phase),
    .port_phase(phase),
    .own_id(own_id),
    .push_valid(push_valid[0]),
    .push_tid(push_tid),
    .push_kind(push_kind),
    .push_dest(push_dest),
    .push_epoch(push_epoch),
    .push_sequence(push_sequence),
    .push_cut(push_cut[0]),
    .push_done(push_done[0]),
    .push_stored(push_stored[0]),
    .pop_valid(pop_valid[0]),
    .pop_tid(pop_tid[0]),
    .releasing(releasing[0]),
    .releasing_tid(releasing_tid[0]),
    .queued(queued_a),
    .take_valid(take_a_valid),
    .take_tid(take_a_tid),
    .replay_valid(replay_valid[0]),
    .replay_tid(replay_tid),
    .replay_kind(replay_kind),
    .replay_epoch(replay_epoch),
    .replay_dest(replay_dest),
    .replay_taken(replay_taken[0]),
    .replay_held(replay_held[0]),
    .head_dest(head_dest[0]),
    .head_sequence(head_sequence[0]),
    .head_clear(head_clear[0]),
    .probe_valid(probe_valid[0]),
    .probe_dest(probe_dest[0]),
    .probe_overdue(probe_overdue_now[0]),
    .probe_taken(probe_taken[0]),
    .alloc_valid(alloc_valid[1]),
    .alloc_done(alloc_done[1]),
    .alloc_ok(alloc_ok),
    .alloc_tid(alloc_tid),
    .check_valid(health_op_valid[1]),
    .check_op(health_ops[1]),
    .check_done(health_op_done[1]),
    .check_allowed(health_op_allowed),
    .check_discard(health_op_discard),
    .cut_offer(cut_offer[0]),
    .cut_taken(cut_taken[0]),
    .cut_tid(cut_tid),
    .cut_kind(cut_kind),
    .cut_dest(cut_dest),
    .cut_bytes(cut_bytes),
    .cut_count(cut_count),
    .cut_length(cut_length),
    .cut_kill(cut_kill),
    .cut_abort(cut_abort),
    .arriving(arriving[0]),
    .plane_failed(plane_failed[0]),
    .cancel_valid(cancel_valid[0]),
    .cancel_tid(cancel_tid),
    .fence_valid(scope_valid && !scope_plane),
    .fence_all(scope_all),
    .fence_dest(scope_dest),
    .fence_release(!plane_pending[0]),
    .sent_valid(sent_valid[0]),
    .sent_tid(sent_tid[0]),
    .sent_accept(sent_accept[0]),
    .sent_urgent(sent_urgent[0]),
    .read_active(read_active[0]),
    .read_tid(read_tid[0]),
    .read_wanted(read_wanted[0]),
    .read_grant(read_grant[0]),
    .read_grant_word(read_grant_word[0]),
    .word_valid(word_valid[0]),
    .word_index(word_index[0]),
    .word_data(word_data[0]),
    .loading(loading_valid[0]),
    .loading_tid(loading_tid[0]),
    .tx_take(a_take),
    .tx_busy(a_tx_busy),
    .source_valid(a_source_valid),
    .source_data(a_source_data),
    .source_first(a_source_first),
    .source_last(a_source_last),
    .source_corrupt(a_source_corrupt),
    .count_probe_sent(count_probe_sent[0]),
    .ram_enable(egress_enable[0]),
    .ram_write(egress_write[0]),
    .ram_address(egress_address[0]),
    .ram_write_data(egress_write_data[0]),
    .ram_write_mask(egress_write_mask[0]),
    .ram_read_data(egress_read_data[0])
  );

  egress_queue #(.PLANE(1)) u_b_egress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .phase(core_phase),
    .port_phase(phase),
    .own_id(own_id),
    .push_valid(push_valid[1]),
    .push_tid(push_tid),
    .push_kind(push_kind),
    .push_dest(push_dest),
    .push_epoch(push_epoch),
    .push_sequence(push_sequence),
    .push_cut(push_cut[1]),
    .push_done(push_done[1]),
    .push_stored(push_stored[1]),
    .pop_valid(pop_valid[1]),
    .pop_tid(pop_tid[1]),
    .releasing(releasing[1]),
    .releasing_tid(releasing_tid[1]),
    .queued(queued_b),
    .take_valid(take_b_valid),
    .take_tid(take_b_tid),
    .replay_valid(replay_valid[1]),
    .replay_tid(replay_tid),
    .replay_kind(replay_kind),
    .replay_epoch(replay_epoch),
    .replay_dest(replay_dest),
    .replay_taken(replay_taken[1]),
    .replay_held(replay_held[1]),
    .head_dest(head_dest[1]),
    .head_sequence(head_sequence[1]),
    .head_clear(head_clear[1]),
    .probe_valid(probe_valid[1]),
    .probe_dest(probe_dest[1]),
    .probe_overdue(probe_overdue_now[1]),
    .probe_taken(probe_taken[1]),
    .alloc_valid(alloc_valid[2]),
    .alloc_done(alloc_done[2]),
    .alloc_ok(alloc_ok),
    .alloc_tid(alloc_tid),
    .check_valid(health_op_valid[2]),
    .check_op(health_ops[2]),
    .check_done(health_op_done[2]),
    .check_allowed(health_op_allowed),
    .check_discard(health_op_discard),
    .cut_offer(cut_offer[1]),
    .cut_taken(cut_taken[1]),
    .cut_tid(cut_tid),
    .cut_kind(cut_kind),
    .cut_dest(cut_dest),
    .cut_bytes(cut_bytes),
    .cut_count(cut_count),
    .cut_length(cut_length),
    .cut_kill(cut_kill),
    .cut_abort(cut_abort),
    .arriving(arriving[1]),
    .plane_failed(plane_failed[1]),
    .cancel_valid(cancel_valid[1]),
    .cancel_tid(cancel_tid),
    .fence_valid(scope_valid && scope_plane),
    .fence_all(scope_all),
    .fence_dest(scope_dest),
    .fence_release(!plane_pending[1]),
    .sent_valid(sent_valid[1]),
    .sent_tid(sent_tid[1]),
    .sent_accept(sent_accept[1]),
    .sent_urgent(sent_urgent[1]),
    .read_active(read_active[1]),
    .read_tid(read_tid[1]),
    .read_wanted(read_wanted[1]),
    .read_grant(read_grant[1]),
    .read_grant_word(read_grant_word[1]),
    .word_valid(word_valid[1]),
    .word_index(word_index[1]),
    .word_data(word_data[1]),
    .loading(loading_valid[1]),
    .loading_tid(loading_tid[1]),
    .tx_take(b_take),
    .tx_busy(b_tx_busy),
    .source_valid(b_source_valid),
    .source_data(b_source_data),
    .source_first(b_source_first),
    .source_last(b_source_last),
    .source_corrupt(b_source_corrupt),
    .count_probe_sent(count_probe_sent[1]),
    .ram_enable(egress_enable[1]),
    .ram_write(egress_write[1]),
    .ram_address(egress_address[1]),
    .ram_write_data(egress_write_data[1]),
    .ram_write_mask(egress_write_mask[1]),
    .ram_read_data(egress_read_data[1])
  );

  assign alloc_dest[1] = probe_dest[0];
  assign alloc_dest[2] = probe_dest[1];

  // host transmitter
  host_merge u_host_merge (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .phase(core_phase),
    .port_phase(phase),
    .refuse_valid(refuse_valid),
    .refuse_source(refuse_source),
    .refuse_dest(refuse_dest),
    .refuse_tid(refuse_tid),
    .refuse_status(refuse_status),
    .remote_reserve(remote_reserve),
    .remote_release(remote_release),
    .remote_push(remote_push),
    .remote_tid(ready_set_tid),
    .remote_room(remote_room),
    .ready_map(ready_map),
    .ready_clear_valid(ready_clear_valid),
    .ready_clear_tid(ready_clear_tid),
    .delivered_valid(delivered_valid),
    .delivered_tid(delivered_tid),
    .delivered_accept(delivered_accept),
    .read_active(read_active[2]),
    .read_tid(read_tid[2]),
    .read_wanted(read_wanted[2]),
    .read_grant(read_grant[2]),
    .read_grant_word(read_grant_word[2]),
    .word_valid(word_valid[2]),
    .word_index(word_index[2]),
    .word_data(word_data[2]),
    .tx_take(h_take),
    .source_valid(h_source_valid),
    .source_data(h_source_data),
    .source_first(h_source_first),
    .source_last(h_source_last)
  );

  // registers
  csr u_csr (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(reg_done),
    .reg_read_data(reg_read_data),
    .probes_enabled(probes_enabled),
    .auto_swap(auto_swap),
    .plane_command_failed(plane_command_failed),
    .redundant_enable(redundant_enable),
    .own_id(own_id),
    .request_timeout(request_timeout),
    .drain_timeout(drain_timeout),
    .probe_timeout(probe_timeout),
    .probe_interval(probe_interval),
    .probe_overdue(probe_overdue),
    .miss_threshold(miss_threshold),
    .swap_request(csr_swap_request),
    .plane_restore(plane_restore),
    .active_table(active_table),
    .swap_pending(swap_pending),
    .plane_failed(plane_failed),
    .replay_pending(replay_pending),
    .locked(locked),
    .sync_error(sync_error),
    .ready(quiet_done),
    .sweep_done(!sweep_active),
    .count_enable(quiet_done),
    .count_add(count_add),
    .route_valid(csr_route_valid),
    .route_write(csr_route_write),
    .route_active(csr_route_active),
    .route_address(csr_route_address),
    .route_write_data(csr_route_write_data),
    .route_done(csr_route_done),
    .route_read_data(csr_route_read_data),
    .health_valid(health_op_valid[4]),
    .health_op(health_ops[4]),
    .health_done(health_op_done[4]),
    .health_entry(health_op_entry)
  );

  // counter events, from the moment the ports open
  always_comb begin
    count_add = '0;
    count_add[prospero_pkg::COUNT_HOST_CRC] = {1'b0, h_crc_error};
    count_add[prospero_pkg::COUNT_A_CRC] = {1'b0, a_crc_error};
    count_add[prospero_pkg::COUNT_B_CRC] = {1'b0, b_crc_error};
    count_add[prospero_pkg::COUNT_FRAMING] = {1'b0, h_frame_error} + {1'b0, a_frame_error} + {1'b0, b_frame_error};
    count_add[prospero_pkg::COUNT_REFUSED] = {1'b0, count_refused};
    count_add[prospero_pkg::COUNT_DUPLICATE] = {1'b0, count_duplicate};
    count_add[prospero_pkg::COUNT_STRAY] = {1'b0, count_stray} + {1'b0, count_stray_a} + {1'b0, count_stray_b};
    count_add[prospero_pkg::COUNT_PROBE_SENT] = {1'b0, count_probe_sent[0]} + {1'b0, count_probe_sent[1]};
    count_add[prospero_pkg::COUNT_PROBE_MISS] = {1'b0, count_probe_miss};
    count_add[prospero_pkg::COUNT_REPLAYED] = {1'b0, count_replayed};
    count_add[prospero_pkg::COUNT_TIMEOUT] = {1'b0, count_timeout};
    count_add[prospero_pkg::COUNT_SYNC_ERROR] = {1'b0, sync_error};
    count_add[prospero_pkg::COUNT_UNDERRUN] = {1'b0, h_underrun} + {1'b0, a_underrun} + {1'b0, b_underrun};
    count_add[prospero_pkg::COUNT_REMOTE_DROPPED] = {1'b0, count_remote_dropped_a} + {1'b0, count_remote_dropped_b};
    count_add[prospero_pkg::COUNT_STAGING_FULL] = {1'b0, count_staging_full_a} + {1'b0, count_staging_full_b};
  end

  // the shift-mode false paths into the memories rest on this
  memories_off_in_test_mode : assert property (
    @(posedge core_clk)
    test_mode |-> !(u_route_ram0.macro_enable || u_route_ram1.macro_enable || u_tracker_ram.macro_enable ||
                    u_replay_ram0.macro_enable || u_replay_ram1.macro_enable || u_replay_ram2.macro_enable ||
                    u_replay_ram3.macro_enable || u_health_ram.macro_enable || u_dup_ram.macro_enable ||
                    u_a_egress_ram.macro_enable || u_b_egress_ram.macro_enable)
  );

endmodule
