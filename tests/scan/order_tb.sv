`timescale 1ns / 1ps

module scan_order_tb;

  localparam int CHAINS = 16;
  localparam real SAMPLE_NS = 24.0;

  scan_tb bench ();

  `include "scan_taps.svh"

  // chain order under test
  int tap_index [string];
  int member [CHAINS][$];
  string scan_in [CHAINS];
  string scan_out [CHAINS];

  function automatic bit pin_value(input string pin);
    int open_at;
    int bit_index;
    string port;
    open_at = -1;
    for (int i = 0; i < pin.len(); i++) begin
      if (pin[i] == "[") open_at = i;
    end
    if (open_at < 1 || $sscanf(pin.substr(open_at + 1, pin.len() - 2), "%d", bit_index) != 1 || bit_index < 0 || bit_index > 7) begin
      $fatal(1, "FAIL scan order: pin %s not understood", pin);
    end
    port = pin.substr(0, open_at - 1);
    case (port)
      "h_rxd": return bench.h_rxd[bit_index];
      "a_rxd": return bench.a_rxd[bit_index];
      "b_rxd": return bench.b_rxd[bit_index];
      "h_txd": return bench.h_txd[bit_index];
      "a_txd": return bench.a_txd[bit_index];
      "b_txd": return bench.b_txd[bit_index];
      default: $fatal(1, "FAIL scan order: %s is no scan pin", pin);
    endcase
    return 1'b0;
  endfunction

  task automatic read_order(input string path);
    int file;
    string line;
    string name;
    int chain;
    int group;
    int size;
    string pin_in;
    string pin_out;
    int current;
    int listed;
    bit seen [int];
    for (int k = 0; k < TAPS; k++) tap_index[tap_name[k]] = k;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL scan order: no chain order file %s", path);
    current = -1;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d group %d length %d scan_in %s scan_out %s", chain, group, size, pin_in, pin_out) == 5) begin
        if (chain < 0 || chain >= CHAINS || member[chain].size() > 0) $fatal(1, "FAIL scan order: chain line not understood: %s", line);
        scan_in[chain] = pin_in;
        scan_out[chain] = pin_out;
        void'(pin_value(pin_in));
        void'(pin_value(pin_out));
        current = chain;
      end else if (line.len() > 2 && line.substr(0, 1) == "  " && current >= 0 && $sscanf(line, "%s", name) == 1) begin
        if (!tap_index.exists(name)) $fatal(1, "FAIL scan order: %s in chain %0d is no scan flop of the netlist", name, current);
        if (seen.exists(tap_index[name])) $fatal(1, "FAIL scan order: %s is listed twice", name);
        seen[tap_index[name]] = 1'b1;
        member[current].push_back(tap_index[name]);
      end else if (line.len() > 1) begin
        $fatal(1, "FAIL scan order: line not understood: %s", line);
      end
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (member[c].size() == 0) $fatal(1, "FAIL scan order: chain %0d missing from %s", c, path);
    end
    if (seen.size() != TAPS) $fatal(1, "FAIL scan order: %0d of the netlist's %0d scan flops listed", seen.size(), TAPS);
  endtask

  // Every flop is sampled once a period, after the last group's edges and before the next scan
  // clock edge. After a shift each flop must hold what the one before it in the file held, the
  // first one the scan-in pin, and the scan-out pin must show the last one at every sample. A
  // falling-edge flop of group 2 or 3 would sample scan_en after the tester changed it, but the
  // only falling-edge flop is the spi miso flop in group 0.
  logic [TAPS-1:0] state;
  logic [TAPS-1:0] last_state;
  bit [CHAINS-1:0] scan_in_last;
  bit shift_next;
  bit sampled;
  int checked;
  int wrong;
  int shifts;

  task automatic report(input int chain, input int position, input bit value, input bit expected, input string source);
    wrong++;
    if (wrong <= 10) begin
      $display("FAIL scan order: chain %0d position %0d (%s) holds %b after shift %0d, %b from %s", chain, position,
               tap_name[member[chain][position]], value, shifts, expected, source);
    end
  endtask

  task automatic sample();
    state = tap;
    if (sampled && shift_next) begin
      shifts++;
      for (int c = 0; c < CHAINS; c++) begin
        for (int i = 0; i < member[c].size(); i++) begin
          checked++;
          if (i == 0) begin
            if (state[member[c][0]] !== scan_in_last[c]) report(c, 0, state[member[c][0]], scan_in_last[c], scan_in[c]);
          end else if (state[member[c][i]] !== last_state[member[c][i - 1]]) begin
            report(c, i, state[member[c][i]], last_state[member[c][i - 1]], tap_name[member[c][i - 1]]);
          end
        end
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      checked++;
      if (pin_value(scan_out[c]) !== state[member[c][member[c].size() - 1]]) begin
        wrong++;
        if (wrong <= 10) $display("FAIL scan order: chain %0d scan-out %s shows %b where its last flop holds %b", c, scan_out[c],
                                  pin_value(scan_out[c]), state[member[c][member[c].size() - 1]]);
      end
      scan_in_last[c] = pin_value(scan_in[c]);
    end
    last_state = state;
    shift_next = bench.scan_en;
    sampled = 1'b1;
    if (wrong > 0) $fatal(1, "FAIL scan order: %0d wrong bits of %0d checked over %0d shifts", wrong, checked, shifts);
  endtask

  string order_file;

  initial begin
    if (!$value$plusargs("order=%s", order_file)) $fatal(1, "FAIL scan order: no +order=FILE");
    #1;
    read_order(order_file);
    forever begin
      @(posedge bench.scan_clk);
      #(SAMPLE_NS);
      sample();
    end
  end

  final begin
    if (checked > 0 && wrong == 0 && shifts > 0) begin
      $display("PASS scan order: %0d flops of %s in shift order, %0d bits checked over %0d shifts", TAPS, order_file, checked, shifts);
    end else begin
      $display("FAIL scan order: %0d bits checked over %0d shifts, %0d wrong", checked, shifts, wrong);
    end
  end

endmodule
