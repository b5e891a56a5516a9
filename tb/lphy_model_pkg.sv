// Logical-PHY model controls and records

package lphy_model_pkg;

  localparam int PORTS = 4;

  // Ready modes
  localparam int READY_LEVEL = 0;
  localparam int READY_ALWAYS = 1;

  typedef struct packed {
    logic [3:0] class_index;
    logic [3:0] count;
  } grant_t;

  // Grant driven at a stated edge
  typedef struct packed {
    longint unsigned edge_number;
    logic [3:0]      class_index;
    logic [3:0]      count;
  } timed_grant_t;

  typedef struct packed {
    logic [1:0]      port;
    longint unsigned edge_number;
    int unsigned     session;
    logic [2:0]      beat;
    logic            dropped;
    logic [255:0]    data;
  } capture_t;

  typedef struct packed {
    logic [1:0]      port;
    longint unsigned edge_number;
    int unsigned     session;
    logic [3:0]      class_index;
    logic [3:0]      count;
  } grant_record_t;

  // Lane word kinds
  localparam logic [1:0] LANE_DOWN = 2'd0;
  localparam logic [1:0] LANE_IDLE = 2'd1;
  localparam logic [1:0] LANE_FLIT = 2'd2;
  localparam logic [1:0] LANE_FLUSH = 2'd3;

  typedef struct packed {
    logic [1:0]      port;
    logic [1:0]      kind;
    logic [2:0]      beat;
    int unsigned     flushed;
    logic [255:0]    data;
  } lane_word_t;

  // Settings from the bench
  int ready_mode = READY_LEVEL;
  int buffer_flits = 6;
  int ready_loop = 7;
  int link_up_delay = 40;
  int link_down_hold = 64;
  bit ready_hold_low [PORTS] = '{default: 1'b0};

  // Hold tx_ready low once this many more flits have started, or never at 0
  int flits_before_hold [PORTS] = '{default: 0};

  // Take one flit time in this many from every port, or none at 0
  int ready_gap = 0;

  // Edge count at the last release of the core reset, when the bench timed it off the clock edges
  longint unsigned core_release_edge = 0;
  bit core_release_timed = 1'b0;
  localparam int PORT_ENABLE_EDGE = 18;

  // Credits to grant, from the bench
  grant_t grant_queue [PORTS][$];
  grant_t link_up_grants [PORTS][$];
  timed_grant_t timed_grants [PORTS][$];

  // Records for the bench
  capture_t captures [$];
  grant_record_t grants [$];
  lane_word_t lane_words [$];
  lane_word_t lane_now [PORTS] = '{default: '0};

  // State for the bench
  longint unsigned core_edge = 0;
  bit link_state [PORTS] = '{default: 1'b0};
  longint unsigned link_rise_edge [PORTS] = '{default: 0};
  longint unsigned link_fall_edge [PORTS] = '{default: 0};
  int unsigned session [PORTS] = '{default: 0};
  int unsigned buffer_level [PORTS] = '{default: 0};
  int unsigned grants_left [PORTS] = '{default: 0};
  int unsigned buffer_peak [PORTS] = '{default: 0};
  longint unsigned idle_flits [PORTS] = '{default: 0};
  int unsigned model_errors = 0;

  // Index per-port queues through an exact-width key, because both
  // simulators mishandle a queue method on an element picked by a wider index.
  function automatic logic [1:0] port_index(int p);
    return p[1:0];
  endfunction

  // Compute FEC byte j as the XOR of bytes j, j+6, j+12 and on, below 250
  function automatic logic [7:0] fec_byte(logic [2047:0] flit, int j);
    logic [7:0] value;
    value = 8'h00;
    for (int i = j; i < 250; i += 6)
      value ^= flit[8*i +: 8];
    return value;
  endfunction

  function automatic logic [2047:0] add_fec(logic [2047:0] flit);
    logic [2047:0] result;
    result = flit;
    for (int j = 0; j < 6; j++)
      result[8*(250+j) +: 8] = fec_byte(flit, j);
    return result;
  endfunction

endpackage
