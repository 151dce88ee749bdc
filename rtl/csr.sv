module csr
  import prospero_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register access from the SPI side
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [14:0] reg_address,
  input  logic [15:0] reg_write_data,
  output logic        reg_done,
  output logic [15:0] reg_read_data,

  // settings
  output logic        probes_enabled,
  output logic        auto_swap,
  output logic [1:0]  plane_command_failed,
  output logic        redundant_enable,
  output logic [7:0]  own_id,
  output logic [7:0]  request_timeout,
  output logic [7:0]  drain_timeout,
  output logic [7:0]  probe_timeout,
  output logic [7:0]  probe_interval,
  output logic [7:0]  probe_overdue,
  output logic [3:0]  miss_threshold,
  output logic        swap_request,
  output logic [1:0]  plane_restore,

  // status
  input  logic        active_table,
  input  logic        swap_pending,
  input  logic [1:0]  plane_failed,
  input  logic [1:0]  replay_pending,
  input  logic        locked,
  input  logic        sync_error,
  input  logic        ready,
  input  logic        sweep_done,

  input  logic                     count_enable,
  input  logic [COUNTERS-1:0][1:0] count_add,

  // route tables
  output logic        route_valid,
  output logic        route_write,
  output logic        route_active,
  output logic [7:0]  route_address,
  output logic [15:0] route_write_data,
  input  logic        route_done,
  input  logic [15:0] route_read_data,

  // health table, read only
  output logic        health_valid,
  output health_op_t  health_op,
  input  logic        health_done,
  input  logic [31:0] health_entry
);

  logic [15:0]                control;
  logic [15:0]                own_id_value;
  logic [15:0]                request_timeout_value;
  logic [15:0]                drain_timeout_value;
  logic [15:0]                probe_timeout_value;
  logic [15:0]                probe_interval_value;
  logic [15:0]                probe_overdue_value;
  logic [15:0]                miss_threshold_value;
  logic [COUNTERS-1:0][15:0]  counter;
  logic                       sync_error_seen;
  logic                       clear_counters;
  logic                       busy;
  logic                       table_access;
  logic                       health_access;
  logic                       health_high;
  logic [15:0]                register_value;
  logic [15:0][15:0]          counter_view;
  logic [COUNTERS-1:0][16:0]  counter_sum;

  // counters, with the unused numbers reading 0
  always_comb begin
    counter_view = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      counter_view[index] = counter[index];
    end
  end

  // register reads that need no table
  always_comb begin
    register_value = 16'd0;
    case (reg_address)
      CSR_ID: register_value = ID_VALUE;
      CSR_CONTROL: register_value = control;
      CSR_STATUS: register_value = {6'd0, sweep_done, ready, sync_error_seen, locked, replay_pending, plane_failed, swap_pending, active_table};
      CSR_OWN_ID: register_value = own_id_value;
      CSR_REQUEST_TIMEOUT: register_value = request_timeout_value;
      CSR_DRAIN_TIMEOUT: register_value = drain_timeout_value;
      CSR_PROBE_TIMEOUT: register_value = probe_timeout_value;
      CSR_PROBE_INTERVAL: register_value = probe_interval_value;
      CSR_MISS_THRESHOLD: register_value = miss_threshold_value;
      CSR_PROBE_OVERDUE: register_value = probe_overdue_value;
      default: begin
        if (reg_address[14:4] == CSR_COUNTER_BASE[14:4]) begin
          register_value = counter_view[reg_address[3:0]];
        end
      end
    endcase
  end

  assign table_access = (reg_address[14:8] == CSR_ROUTE_STANDBY[14:8]) || (reg_address[14:8] == CSR_ROUTE_ACTIVE[14:8]);
  assign health_access = (reg_address[14:8] == CSR_HEALTH_LOW[14:8]) || (reg_address[14:8] == CSR_HEALTH_HIGH[14:8]);

  // requests, one at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 16'h0013;
      own_id_value <= 16'd0;
      request_timeout_value <= RESET_REQUEST_TIMEOUT;
      drain_timeout_value <= RESET_DRAIN_TIMEOUT;
      probe_timeout_value <= RESET_PROBE_TIMEOUT;
      probe_interval_value <= RESET_PROBE_INTERVAL;
      probe_overdue_value <= RESET_PROBE_OVERDUE;
      miss_threshold_value <= RESET_MISS_THRESHOLD;
      swap_request <= 1'b0;
      plane_restore <= 2'b00;
      clear_counters <= 1'b0;
      busy <= 1'b0;
      route_valid <= 1'b0;
      route_write <= 1'b0;
      route_active <= 1'b0;
      route_address <= 8'd0;
      route_write_data <= 16'd0;
      health_valid <= 1'b0;
      health_op <= '0;
      health_high <= 1'b0;
      reg_done <= 1'b0;
      reg_read_data <= 16'd0;
    end else begin
      swap_request <= 1'b0;
      plane_restore <= 2'b00;
      clear_counters <= 1'b0;
      reg_done <= 1'b0;
      if (reg_request && !busy) begin
        if (table_access) begin
          busy <= 1'b1;
          route_valid <= 1'b1;
          route_write <= reg_write;
          route_active <= (reg_address[14:8] == CSR_ROUTE_ACTIVE[14:8]);
          route_address <= reg_address[7:0];
          route_write_data <= {13'd0, reg_write_data[2:0]};
        end else if (health_access && !reg_write) begin
          busy <= 1'b1;
          health_valid <= 1'b1;
          health_op <= '0;
          health_op.dest <= reg_address[7:0];
          health_high <= (reg_address[14:8] == CSR_HEALTH_HIGH[14:8]);
        end else begin
          reg_done <= 1'b1;
          reg_read_data <= register_value;
          if (reg_write) begin
            case (reg_address)
              CSR_CONTROL: control <= {11'd0, reg_write_data[4:0]};
              CSR_COMMAND: begin
                swap_request <= reg_write_data[0];
                clear_counters <= reg_write_data[1];
                plane_restore <= reg_write_data[3:2];
              end
              CSR_OWN_ID: own_id_value <= {8'd0, reg_write_data[7:0]};
              CSR_REQUEST_TIMEOUT: request_timeout_value <= {8'd0, reg_write_data[7:0]};
              CSR_DRAIN_TIMEOUT: drain_timeout_value <= {8'd0, reg_write_data[7:0]};
              CSR_PROBE_TIMEOUT: probe_timeout_value <= {8'd0, reg_write_data[7:0]};
              CSR_PROBE_INTERVAL: probe_interval_value <= {8'd0, reg_write_data[7:0]};
              CSR_MISS_THRESHOLD: miss_threshold_value <= {12'd0, reg_write_data[3:0]};
              CSR_PROBE_OVERDUE: probe_overdue_value <= {8'd0, reg_write_data[7:0]};
              default: begin
              end
            endcase
          end
        end
      end
      if (route_valid && route_done) begin
        route_valid <= 1'b0;
        busy <= 1'b0;
        reg_done <= 1'b1;
        reg_read_data <= route_read_data;
      end
      if (health_valid && health_done) begin
        health_valid <= 1'b0;
        busy <= 1'b0;
        reg_done <= 1'b1;
        reg_read_data <= health_high ? health_entry[31:16] : health_entry[15:0];
      end
    end
  end

  // counters, saturating, up to three events of one counter in a cycle
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_sum[index] = {1'b0, counter[index]} + {15'd0, count_add[index]};
    end
  end

  // each counter on two gated bytes, open for its own clear or count, and in reset
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_load;

    assign counter_load = clear_counters || (count_enable && (count_add[index] != 2'd0));

    for (genvar part = 0; part < 2; part++) begin : g_byte
      logic byte_clk;

      clock_gate u_gate (
        .clk(clk),
        .enable(counter_load || !rst_n),
        .scan_en(scan_en),
        .clk_gated(byte_clk)
      );

      always_ff @(posedge byte_clk or negedge rst_n) begin
        if (!rst_n) begin
          counter[index][part * 8 +: 8] <= 8'd0;
        end else if (clear_counters) begin
          counter[index][part * 8 +: 8] <= 8'd0;
        end else begin
          counter[index][part * 8 +: 8] <= counter_sum[index][16] ? 8'hFF : counter_sum[index][part * 8 +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_error_seen <= 1'b0;
    end else begin
      if (clear_counters) begin
        sync_error_seen <= 1'b0;
      end else if (sync_error) begin
        sync_error_seen <= 1'b1;
      end
    end
  end

  // settings
  assign probes_enabled = control[0];
  assign auto_swap = control[1];
  assign plane_command_failed = control[3:2];
  assign redundant_enable = control[4];
  assign own_id = own_id_value[7:0];
  // a limit written 0 reads back 0 and acts as 1 tick
  assign request_timeout = (request_timeout_value[7:0] == 8'd0) ? 8'd1 : request_timeout_value[7:0];
  assign drain_timeout = (drain_timeout_value[7:0] == 8'd0) ? 8'd1 : drain_timeout_value[7:0];
  assign probe_timeout = (probe_timeout_value[7:0] == 8'd0) ? 8'd1 : probe_timeout_value[7:0];
  assign probe_interval = (probe_interval_value[7:0] == 8'd0) ? 8'd1 : probe_interval_value[7:0];
  assign probe_overdue = probe_overdue_value[7:0];
  assign miss_threshold = miss_threshold_value[3:0];

  // no register is wider than eight bits
  logic unused_write_high;
  assign unused_write_high = ^reg_write_data[15:8];

endmodule
