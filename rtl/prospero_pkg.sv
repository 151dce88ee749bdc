package prospero_pkg;

  // replay descriptors held in flops, 16 to 48
  localparam int N_REPLAY_DESC = 16;

  // packet type codes, byte 0 bits 7:4
  localparam logic [3:0] TYPE_READ = 4'h1;
  localparam logic [3:0] TYPE_WRITE = 4'h2;
  localparam logic [3:0] TYPE_WRITE_RESPONSE = 4'h3;
  localparam logic [3:0] TYPE_MAINT_READ = 4'h8;
  localparam logic [3:0] TYPE_MAINT_RESPONSE = 4'h9;
  localparam logic [3:0] TYPE_RESPONSE = 4'hD;

  // error response status
  localparam logic [15:0] STATUS_TIMEOUT = 16'h0001;
  localparam logic [15:0] STATUS_REFUSED = 16'h0002;
  localparam logic [15:0] STATUS_NO_ROUTE = 16'h0003;

  // tracker entry kinds
  localparam logic [2:0] KIND_REQUEST = 3'd0;
  localparam logic [2:0] KIND_WRITE = 3'd1;
  localparam logic [2:0] KIND_HOST_RESPONSE = 3'd2;
  localparam logic [2:0] KIND_REMOTE = 3'd3;
  localparam logic [2:0] KIND_PROBE = 3'd4;
  localparam logic [2:0] KIND_OTHER = 3'd5;
  // a request that timed out keeps its place in the ordering rule until its entry is freed
  localparam logic [2:0] KIND_EXPIRED = 3'd6;
  // a timed-out request whose copies are back or drained counts no more while it waits for the host
  localparam logic [2:0] KIND_SPENT = 3'd7;

  // posted packets are done once sent, ordered ones count per plane, and some keep byte 3 as the host sent it
  function automatic logic kind_posted(input logic [2:0] kind);
    return (kind == KIND_WRITE) || (kind == KIND_HOST_RESPONSE) || (kind == KIND_OTHER);
  endfunction

  function automatic logic kind_ordered(input logic [2:0] kind);
    return (kind == KIND_REQUEST) || (kind == KIND_WRITE) || (kind == KIND_OTHER);
  endfunction

  function automatic logic kind_keeps_tid(input logic [2:0] kind);
    return (kind == KIND_HOST_RESPONSE) || (kind == KIND_OTHER);
  endfunction

  // tracker entry states, free is kept in flops
  localparam logic [1:0] STATE_ISSUED = 2'd1;
  localparam logic [1:0] STATE_ANSWERED = 2'd2;
  localparam logic [1:0] STATE_DELIVER = 2'd3;

  // plane masks follow the route entry: bit 0 plane A, bit 1 plane B
  localparam logic [1:0] PLANE_A = 2'b01;
  localparam logic [1:0] PLANE_B = 2'b10;

  typedef struct packed {
    logic [1:0]  planes;
    logic [1:0]  copies;
    logic [1:0]  state;
    logic [2:0]  kind;
    logic        epoch;
    logic [10:0] issue_sequence;
    logic [10:0] stamp;
    logic [7:0]  source;
    logic [7:0]  dest;
  } tracker_entry_t;

  // the current plane set counts its unanswered packets, a second set may wait behind it,
  // and the epoch bit tells a packet of the current set from one of the pending set
  typedef struct packed {
    logic       newest_posted;
    logic       epoch;
    logic [1:0] refreshed;
    logic [1:0] failed;
    logic [3:0] miss_b;
    logic [3:0] miss_a;
    logic [1:0] pending_set;
    logic [1:0] current_set;
    logic [6:0] pending_count;
    logic [6:0] current_count;
  } health_entry_t;

  // one read-modify-write of a health entry; a queue's check names its plane, and clear says that the
  // replay engine has nothing older left to replay to the head's destination
  typedef struct packed {
    logic       plane;
    logic       clear;
    logic [7:0] dest;
    logic       decrement;
    logic       epoch;
    logic [1:0] refresh;
    logic [1:0] miss;
    logic       guard;
    logic [1:0] remove;
    logic [1:0] sweep;
    logic       restore;
    logic       probed;
    logic       dropped;
    logic       arrived;
    logic       unsent;
  } health_op_t;

  // one word of an egress queue
  typedef struct packed {
    logic [10:0] issue_sequence;
    logic        epoch;
    logic [7:0]  dest;
    logic [2:0]  kind;
    logic [7:0]  tid;
  } egress_descriptor_t;

  // register map
  localparam logic [14:0] CSR_ID = 15'h0000;
  localparam logic [14:0] CSR_CONTROL = 15'h0001;
  localparam logic [14:0] CSR_COMMAND = 15'h0002;
  localparam logic [14:0] CSR_STATUS = 15'h0003;
  localparam logic [14:0] CSR_OWN_ID = 15'h0004;
  localparam logic [14:0] CSR_REQUEST_TIMEOUT = 15'h0005;
  localparam logic [14:0] CSR_DRAIN_TIMEOUT = 15'h0006;
  localparam logic [14:0] CSR_PROBE_TIMEOUT = 15'h0007;
  localparam logic [14:0] CSR_PROBE_INTERVAL = 15'h0008;
  localparam logic [14:0] CSR_MISS_THRESHOLD = 15'h0009;
  localparam logic [14:0] CSR_PROBE_OVERDUE = 15'h000A;
  localparam logic [14:0] CSR_COUNTER_BASE = 15'h0010;
  localparam logic [14:0] CSR_ROUTE_STANDBY = 15'h1000;
  localparam logic [14:0] CSR_ROUTE_ACTIVE = 15'h1100;
  localparam logic [14:0] CSR_HEALTH_LOW = 15'h1200;
  localparam logic [14:0] CSR_HEALTH_HIGH = 15'h1300;

  localparam logic [15:0] ID_VALUE = 16'h5250;

  // counter numbers, offset from CSR_COUNTER_BASE
  localparam int COUNT_HOST_CRC = 0;
  localparam int COUNT_A_CRC = 1;
  localparam int COUNT_B_CRC = 2;
  localparam int COUNT_FRAMING = 3;
  localparam int COUNT_REFUSED = 4;
  localparam int COUNT_DUPLICATE = 5;
  localparam int COUNT_STRAY = 6;
  localparam int COUNT_PROBE_SENT = 7;
  localparam int COUNT_PROBE_MISS = 8;
  localparam int COUNT_REPLAYED = 9;
  localparam int COUNT_TIMEOUT = 10;
  localparam int COUNT_SYNC_ERROR = 11;
  localparam int COUNT_UNDERRUN = 12;
  localparam int COUNT_REMOTE_DROPPED = 13;
  localparam int COUNT_STAGING_FULL = 14;
  localparam int COUNTERS = 15;

  // register reset values, timeouts in ticks of 256 core cycles
  localparam logic [15:0] RESET_REQUEST_TIMEOUT = 16'd40;
  localparam logic [15:0] RESET_DRAIN_TIMEOUT = 16'd64;
  localparam logic [15:0] RESET_PROBE_TIMEOUT = 16'd8;
  localparam logic [15:0] RESET_PROBE_INTERVAL = 16'd64;
  localparam logic [15:0] RESET_PROBE_OVERDUE = 16'd16;
  localparam logic [15:0] RESET_MISS_THRESHOLD = 16'd3;

  // ports stay closed for the drain timeout's reset value after the clear sweep
  localparam int QUIET_CYCLES = 64 * 256;

endpackage
