// Bench types, test data and shared queues

package bench_pkg;

  localparam int PORTS = 4;
  localparam int CLASS_SLOTS = 16;

  // Window size of the design, from the same define as the RTL's default
`ifdef ARB_LOOKAHEAD
  localparam int LOOKAHEAD = `ARB_LOOKAHEAD;
`else
  localparam int LOOKAHEAD = 5;
`endif

  // Flit kinds
  localparam logic [1:0] KIND_IO = 2'd1;
  localparam logic [1:0] KIND_CACHE_MEM = 2'd2;

  // Crossbar credits of one channel
  localparam int HEADER_CREDITS = 32;
  localparam int IMAGE_CREDITS = 128;
  localparam int HEADER_RESERVE = 1;
  localparam int IMAGE_RESERVE = 6;

  localparam logic [63:0] CRC_POLY = 64'h42F0E1EBA9EA3693;

  typedef logic [2047:0] flit_t;

  // Message for a crossbar driver
  typedef struct packed {
    logic [1:0]      chan;
    logic [1:0]      class_code;
    logic [2:0]      images;
    logic            short_form;
    logic [39:0]     tag;
    longint unsigned not_before;
  } request_t;

  // Message as sent
  typedef struct packed {
    int unsigned     number;
    logic [1:0]      chan;
    logic [1:0]      class_code;
    logic [2:0]      images;
    logic            short_form;
    logic            first_half;
    longint unsigned first_edge;
    longint unsigned last_edge;
  } message_t;

  // Receive credits given to a port
  typedef struct packed {
    logic [3:0]      class_index;
    logic [3:0]      count;
    longint unsigned edge_number;
  } receive_credit_t;

  // Header seen at the macro
  typedef struct packed {
    logic [3:0]      class_index;
    int unsigned     number;
    longint unsigned edge_number;
    logic            dropped;
  } delivery_t;

  // Credit field of one flit
  typedef struct packed {
    longint unsigned edge_number;
    logic [15:0]     field;
    logic [1:0]      kind;
    int              filled;
  } field_event_t;

  // Result of one AHB transfer
  typedef struct {
    logic [31:0]     rdata;
    bit              error;
    bit              abandoned;
    int              wait_states;
  } ahb_result_t;

  // Queues between bench units
  request_t        send_queue [PORTS][$];
  message_t        sent [PORTS][$];
  receive_credit_t receive_credits [PORTS][$];
  delivery_t       deliveries [PORTS][$];

  // Driver settings
  bit              in_order [PORTS] = '{default: 1'b1};
  int unsigned     next_number [PORTS] = '{default: 0};
  int unsigned     receive_rate [PORTS] = '{default: 0};
  int unsigned     receive_limit = 2000;
  bit              driver_busy [PORTS] = '{default: 1'b0};

  // Next half of each queue, as the crossbar's beats fill it
  bit              next_half [PORTS][3] = '{default: '{default: 1'b0}};

  // Receive credits given and not yet returned
  int unsigned     receive_pending [PORTS][CLASS_SLOTS] = '{default: '{default: 0}};
  receive_credit_t receive_requests [PORTS][$];
  longint unsigned receive_given_edge [PORTS] = '{default: 0};

  // Loop bounds kept in variables, so that the simulator does not unroll
  // the bench's loops into every call site
  int unsigned     port_count = PORTS;
  int unsigned     class_slots = CLASS_SLOTS;

  // Bench state
  longint unsigned core_edge = 0;
  bit              core_in_reset = 1'b1;
  longint unsigned core_release_edge = 0;
  bit              release_timed = 1'b0;
  bit              drops_allowed = 1'b0;
  int unsigned     failures = 0;

  // Coverage bins, by name
  longint unsigned coverage [string];

  function automatic void hit(string bin);
    if (coverage.exists(bin))
      coverage[bin]++;
    else
      coverage[bin] = 1;
  endfunction

  // Stop at the first failure
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    $finish;
  endfunction

  // Index containers through exact-width keys, because both simulators
  // mishandle a queue method on an element picked by a wider or cast index.
  function automatic logic [1:0] index2(int value);
    return value[1:0];
  endfunction

  function automatic logic [3:0] index4(int value);
    return value[3:0];
  endfunction

  // Pick one of two strings; a ?: between string literals pads the shorter one
  function automatic string choose(bit condition, string when_true, string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  function automatic int class_index(logic [1:0] chan, logic [1:0] class_code);
    return 4 * int'(chan) + int'(class_code);
  endfunction

  function automatic bit valid_class(int index);
    return index >= 0 && index <= 10 && (index % 4) != 3;
  endfunction

  function automatic int image_cost(logic [2:0] images);
    return (int'(images) + 1) / 2 * 2;
  endfunction

  // Build the test data of one image
  function automatic logic [7:0] image_byte(int port, int unsigned number, int image, int b);
    int unsigned value;
    value = 32'(port) * 64 + number * 5 + 32'(image) * 17 + 32'(b) * 3 + 1;
    // Carry the number's upper bits from byte 2 on, so that messages 256 apart differ
    if (b >= 2)
      value += (number >> 8) * 32'(2 * b + 1);
    return value[7:0];
  endfunction

  function automatic logic [7:0] header_byte(logic [1:0] class_code, logic [2:0] images, logic short_form);
    return {2'b00, short_form, class_code, images};
  endfunction

  function automatic logic [127:0] image_data(int port, int unsigned number, int image,
                                              logic [1:0] class_code, logic [2:0] images,
                                              logic short_form);
    logic [127:0] data;
    for (int b = 0; b < 16; b++)
      data[8*b +: 8] = image_byte(port, number, image, b);
    if (image == 0) begin
      data[7:0] = header_byte(class_code, images, short_form);
      if (short_form)
        data[127:112] = '0;
    end
    return data;
  endfunction

  // Recover a message number, modulo 256, from header byte 1
  function automatic int unsigned number_from_header(int port, logic [7:0] second);
    logic [7:0] scaled;
    logic [15:0] product;
    scaled = second - 8'(port * 64) - 8'd4;
    product = 16'(scaled) * 16'd205;
    return int'(product[7:0]);
  endfunction

  // Compute the flit CRC, a byte at a time
  logic [63:0] crc_table [256];
  bit          crc_table_ready = 1'b0;

  function automatic void build_crc_table();
    for (int value = 0; value < 256; value++) begin
      logic [63:0] crc;
      crc = {8'(value), 56'h0};
      for (int k = 0; k < 8; k++)
        crc = crc[63] ? ((crc << 1) ^ CRC_POLY) : (crc << 1);
      crc_table[value] = crc;
    end
    crc_table_ready = 1'b1;
  endfunction

  function automatic logic [7:0] reverse_byte(logic [7:0] value);
    logic [7:0] result;
    for (int k = 0; k < 8; k++)
      result[k] = value[7-k];
    return result;
  endfunction

  function automatic logic [63:0] flit_crc(flit_t flit);
    logic [63:0] crc;
    if (!crc_table_ready)
      build_crc_table();
    crc = '1;
    for (int i = 0; i < 242; i++)
      crc = (crc << 8) ^ crc_table[crc[63:56] ^ reverse_byte(flit[8*i +: 8])];
    return crc;
  endfunction

  // Compute the same CRC a bit at a time, to check the table
  function automatic logic [63:0] flit_crc_serial(flit_t flit);
    logic [63:0] crc;
    crc = '1;
    for (int i = 0; i < 242; i++)
      for (int k = 0; k < 8; k++) begin
        logic feedback;
        feedback = crc[63] ^ flit[8*i + k];
        crc = crc << 1;
        if (feedback)
          crc ^= CRC_POLY;
      end
    return crc;
  endfunction

  function automatic string class_name(int index);
    string names [12] = '{"io.posted", "io.nonposted", "io.completion", "-",
                          "cache.request", "cache.response", "cache.data", "-",
                          "mem.request", "mem.request_data", "mem.back_invalidate", "-"};
    if (index < 0 || index > 11)
      return "none";
    return names[index];
  endfunction

endpackage
