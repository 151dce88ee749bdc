`timescale 1ns / 1ps

module core_rate_tb;

  localparam int REQUESTS = 240;
  localparam int SILENT_AT = 60;
  localparam int FAIL_AT = 120;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       sync = 1'b0;
  logic [7:0] h_rxd = 8'd0;
  logic       h_rxf = 1'b0;
  logic [7:0] a_rxd = 8'd0;
  logic       a_rxf = 1'b0;
  logic [7:0] b_rxd = 8'd0;
  logic       b_rxf = 1'b0;
  logic [7:0] h_txd;
  logic       h_txf;
  logic [7:0] a_txd;
  logic       a_txf;
  logic [7:0] b_txd;
  logic       b_txf;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       spi_miso;
  longint     cycle = 0;
  int         errors = 0;

  rpm_core dut (
    .h_rxd(h_rxd),
    .h_rxf(h_rxf),
    .h_txd(h_txd),
    .h_txf(h_txf),
    .a_rxd(a_rxd),
    .a_rxf(a_rxf),
    .a_txd(a_txd),
    .a_txf(a_txf),
    .b_rxd(b_rxd),
    .b_rxf(b_rxf),
    .b_txd(b_txd),
    .b_txf(b_txf),
    .clk(clk),
    .sync(sync),
    .rst_n(rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_clk(1'b0)
  );

  always #3.75 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    sync <= #1 ((cycle % 4) == 0);
  end

  function automatic logic [15:0] crc16(input logic [7:0] data[$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (data[index]) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (crc[15] ^ data[index][bit_index]) begin
          crc = {crc[14:0], 1'b0} ^ 16'h1021;
        end else begin
          crc = {crc[14:0], 1'b0};
        end
      end
    end
    return crc;
  endfunction

  task automatic spi_write(input logic [14:0] address, input logic [15:0] data);
    logic [39:0] frame;
    frame = {1'b1, address, 8'h00, data};
    spi_cs_n = 1'b0;
    #50;
    for (int index = 39; index >= 0; index--) begin
      spi_mosi = frame[index];
      #50;
      spi_sclk = 1'b1;
      #50;
      spi_sclk = 1'b0;
    end
    #50;
    spi_cs_n = 1'b1;
    #400;
  endtask

  // wire streams: bytes queued per input port, one per slot, packets back to back
  logic [7:0] host_stream[$];
  logic       host_first[$];
  logic [7:0] a_stream[$];
  logic       a_first[$];
  logic [7:0] b_stream[$];
  logic       b_first[$];

  task automatic queue_packet(input int port, input logic [7:0] body[$]);
    logic [15:0] crc;
    crc = crc16(body);
    body.push_back(crc[15:8]);
    body.push_back(crc[7:0]);
    foreach (body[index]) begin
      case (port)
        0: begin
          host_stream.push_back(body[index]);
          host_first.push_back(index == 0);
        end
        1: begin
          a_stream.push_back(body[index]);
          a_first.push_back(index == 0);
        end
        default: begin
          b_stream.push_back(body[index]);
          b_first.push_back(index == 0);
        end
      endcase
    end
  endtask

  always @(posedge clk) begin
    if ((cycle % 4) == 0) begin
      if (host_stream.size() != 0) begin
        h_rxd <= #1 host_stream.pop_front();
        h_rxf <= #1 host_first.pop_front();
      end else begin
        h_rxd <= #1 8'd0;
        h_rxf <= #1 1'b0;
      end
      if (a_stream.size() != 0) begin
        a_rxd <= #1 a_stream.pop_front();
        a_rxf <= #1 a_first.pop_front();
      end else begin
        a_rxd <= #1 8'd0;
        a_rxf <= #1 1'b0;
      end
      if (b_stream.size() != 0) begin
        b_rxd <= #1 b_stream.pop_front();
        b_rxf <= #1 b_first.pop_front();
      end else begin
        b_rxd <= #1 8'd0;
        b_rxf <= #1 1'b0;
      end
    end
  end

  // transmit monitors: packets, busy slots, and the planes' answers
  logic [7:0] packet[3][16];
  int         count[3];
  int         remaining[3];
  longint     busy_slots[3];
  longint     idle_slots[3];
  longint     gap_slots[3];
  bit         measuring = 0;
  bit         plane_dead[2];
  int         answered[256];
  int         host_answers = 0;
  int         requests_seen[2];

  task automatic close(input int port);
    logic [7:0] body[$];
    logic [15:0] crc;
    body.delete();
    for (int index = 0; index < count[port] - 2; index++) begin
      body.push_back(packet[port][index]);
    end
    crc = crc16(body);
    if ((crc != {packet[port][count[port] - 2], packet[port][count[port] - 1]}) && (port == 1) && dut.plane_failed[0]) begin
      $display("plane A copy cut off by its failure at cycle %0d", cycle);
    end else if (crc != {packet[port][count[port] - 2], packet[port][count[port] - 1]}) begin
      $error("port %0d: bad crc at cycle %0d on %p", port, cycle, body);
      errors++;
    end
    if (port == 0) begin
      host_answers++;
      answered[body[3]]++;
      if (body[5] != 8'h00) begin
        $error("host transaction %0d got error status %0d", body[3], body[5]);
        errors++;
      end
    end else if (!plane_dead[port - 1]) begin
      // answer each request at once with an 8-byte response
      requests_seen[port - 1]++;
      queue_packet(port, '{8'hD0, body[2], body[1], body[3], 8'h00, 8'h00});
    end
  endtask

  always @(posedge clk) begin
    logic [7:0] data[3];
    logic       frame[3];
    if ((cycle % 4) == 2) begin
      data = '{h_txd, a_txd, b_txd};
      frame = '{h_txf, a_txf, b_txf};
      for (int port = 0; port < 3; port++) begin
        if (frame[port]) begin
          count[port] = 0;
          remaining[port] = data[port][3:0] + 8;
        end
        if (remaining[port] != 0) begin
          packet[port][count[port]] = data[port];
          count[port]++;
          remaining[port]--;
          if (measuring) busy_slots[port]++;
          if (remaining[port] == 0) close(port);
        end else if (measuring) begin
          idle_slots[port]++;
          if ((port == 1 && !dut.u_a_egress.queue_empty) || (port == 2 && !dut.u_b_egress.queue_empty)) begin
            gap_slots[port]++;
          end
        end
      end
    end
  end

  longint start_cycle;
  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (400) @(posedge clk);
    for (int dest = 0; dest < 4; dest++) begin
      spi_write(15'h1010 + 15'(dest), 16'h0001);
    end
    spi_write(15'h0002, 16'h0001);
    spi_write(15'h0001, 16'h0011);
    wait (dut.quiet_done && dut.locked);
    repeat (20) @(posedge clk);

    // full host rate: 16-byte writes with response, all to plane A, then A fails half way
    for (int index = 0; index < REQUESTS; index++) begin
      queue_packet(0, '{8'h38, 8'h10 + 8'(index % 4), 8'h01, 8'(index), 8'h00, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88});
    end
    start_cycle = cycle;
    repeat (400) @(posedge clk);
    measuring = 1;
    // plane A goes silent first, so the replay holds more than one descriptor set
    wait (host_stream.size() < (REQUESTS - SILENT_AT) * 16);
    plane_dead[0] = 1;
    wait (host_stream.size() < (REQUESTS - FAIL_AT) * 16);
    $display("plane A fails at cycle %0d, gaps so far A %0d B %0d", cycle, gap_slots[1], gap_slots[2]);
    plane_dead[0] = 1;
    spi_write(15'h0001, 16'h0015);
    wait (host_stream.size() == 0);
    repeat (2000) @(posedge clk);
    measuring = 0;
    repeat (20000) @(posedge clk);

    $display("host rx packets %0d, answers to host %0d, requests seen on A %0d, on B %0d", REQUESTS, host_answers, requests_seen[0], requests_seen[1]);
    for (int port = 0; port < 3; port++) begin
      $display("port %0d: busy slots %0d, idle slots %0d, idle with a queue waiting %0d", port, busy_slots[port], idle_slots[port], gap_slots[port]);
    end
    for (int index = 0; index < REQUESTS; index++) begin
      if (answered[index] != 1) begin
        $error("host transaction %0d answered %0d times", index, answered[index]);
        errors++;
      end
    end
    $display("replayed %0d, requests answered by A before it went silent %0d", dut.u_csr.counter[9], requests_seen[0]);
    if (dut.u_csr.counter[9] <= 16'(dut.N_REPLAY_DESC)) begin
      $error("the replay did not need more than one descriptor set");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS core_rate_tb");
    end else begin
      $display("FAIL core_rate_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #40ms;
    $error("watchdog");
    $finish;
  end

endmodule
