// Peak flit rate of one port

`ifndef ARB_LOOKAHEAD
`define ARB_LOOKAHEAD 5
`endif

module port_rate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import "DPI-C" function void rate_exit(input int status);

  localparam int LOOKAHEAD = `ARB_LOOKAHEAD;
  localparam int RESET_EDGES = 12;
  localparam int READY_TIMEOUT = 100;
  localparam int GRANT_TIMEOUT = 2000;
  localparam int FLIT_TIMEOUT = 2000;
  localparam int DRAIN_TIMEOUT = 5000;
  localparam int MAX_EDGES = 40000;
  localparam int WINDOW_EDGES = 10000;
  localparam int HELD_TO_GRANT = 28;
  // The crossbar sends one message a cycle and a beat can place two, so the held count dips below the
  // 28 that start the grants, to 25 at the least at LOOKAHEAD 6. 24 still keeps every class's list
  // longer than the window.
  localparam int HELD_MINIMUM = 24;
  localparam int FULL_RATE = 32000;
  localparam int ONE_CLASS = 2;
  localparam int LATE_LISTED = 5;
  localparam int HEADER_CREDITS = 32;
  localparam int IMAGE_CREDITS = 128;
  localparam int HEADER_RESERVE = 1;
  localparam int IMAGE_RESERVE = 6;
  localparam int PARTNER_LIMIT = 255;
  localparam int LIST_DEPTH = 64;
  localparam logic [63:0] CRC_POLY = 64'h42F0E1EBA9EA3693;

  // Exit statuses
  localparam int EXIT_PASS = 0;
  localparam int EXIT_ERROR = 1;
  localparam int EXIT_MISS = 3;

  // Ports of the partition
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         xb_valid = 1'b0;
  logic         xb_ready;
  logic [1:0]   xb_chan = '0;
  logic         xb_sop = 1'b0;
  logic [45:0]  xb_desc = '0;
  logic [255:0] xb_data = '0;
  logic [1:0]   xb_crd_valid;
  logic [3:0]   xb_crd_chan;
  logic [3:0]   xb_crd_class;
  logic [5:0]   xb_crd_images;
  logic         xb_rxcrd_valid = 1'b0;
  logic [3:0]   xb_rxcrd_class = '0;
  logic [3:0]   xb_rxcrd_count = '0;
  logic         tx_valid;
  logic         tx_sof;
  logic [255:0] tx_data;
  logic         tx_ready = 1'b1;
  logic         lp_link_up = 1'b0;
  logic         lp_crd_valid = 1'b0;
  logic [3:0]   lp_crd_class = '0;
  logic [3:0]   lp_crd_count = '0;
  logic         cfg_enable = 1'b1;
  logic [3:0]   cfg_io_weight = 4'd2;
  logic [7:0]   cfg_crd_timeout = 8'd32;
  logic [7:0]   cfg_crd_threshold = 8'd64;
  logic         sts_flit;
  logic [1:0]   sts_filled;
  logic [1:0]   sts_empty;
  logic         sts_stall;

  arb_port dut (.*);

  // Clock at the core period
  always #0.470588 core_clk = !core_clk;

  // Messages by serial number
  typedef struct {
    int     class_code;
    int     images;
    bit     short_form;
    longint accepted_edge;
    longint header_edge;
    longint last_edge;
    longint return_edge;
    bit     seen;
  } message_t;

  message_t messages [$];

  // Run settings
  int          seed = 1;
  int          chan;
  bit          grant_early = 1'b0;
  bit          one_class = 1'b0;
  longint unsigned random_state;

  // Edges and phases
  longint      edge_number = 0;
  bit          ready_seen = 1'b0;
  longint      reset_done_edge = -1;
  bit          sending = 1'b0;
  bit          window_closed = 1'b0;
  longint      close_edge = -1;

  // Crossbar
  int          header_out [3] = '{default: 0};
  int          image_out [3] = '{default: 0};
  int          list_serial [2][3][LIST_DEPTH];
  int          list_head [2][3] = '{default: '{default: 0}};
  int          list_count [2][3] = '{default: '{default: 0}};
  int          presented = -1;
  int          accepted_total = 0;

  // Link partner
  bit          granting = 1'b0;
  longint      first_grant_edge = -1;
  int          granted [3] = '{default: 0};
  int          grant_counted [3][MAX_EDGES];
  int          headers_seen [3] = '{default: 0};

  // Flit monitor
  logic [2047:0] flit_bits;
  int          beat_index = 0;
  longint      flit_start_edge = -1;
  int          open_serial = -1;
  int          open_next = 0;
  int          placed_total = 0;
  longint      flits_seen = 0;

  // Window
  longint      window_start = -1;
  int          window_beats = 0;
  longint      late_edges [$];
  bit          tx_idle_at [MAX_EDGES];
  bit          stall_at [MAX_EDGES];

  // Fields of every verdict
  function automatic string run_fields();
    return $sformatf("lookahead %0d chan %0d seed %0d", LOOKAHEAD, chan, seed);
  endfunction

  // Stop the run on any error
  function automatic void fail(string kind, string text);
    $display("RATE ERROR %s: %s (%s)", kind, text, run_fields());
    rate_exit(EXIT_ERROR);
  endfunction

  // Random numbers
  // The bench draws from its own generator, so that a seed gives the same traffic in any simulator.
  function automatic longint unsigned mix(longint unsigned value);
    value += 64'h9E3779B97F4A7C15;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int random_below(int bound);
    return int'(random_word() % 32'(bound));
  endfunction

  function automatic logic [127:0] random_image();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Image contents
  // Byte 0 of a data image is 0xD1 to 0xD4, which no header can have, so a displaced data image shows.
  function automatic logic [127:0] pattern(int serial, int index);
    longint unsigned low;
    low = mix(longint'(serial) * 8 + index);
    return {mix(low), low};
  endfunction

  function automatic logic [127:0] header_image(int serial);
    logic [127:0] image;
    image = pattern(serial, 0);
    image[7:0] = {2'b00, messages[serial].short_form, 2'(messages[serial].class_code),
                  3'(messages[serial].images)};
    image[39:8] = 32'(serial);
    image[47:40] = 8'(chan);
    image[55:48] = 8'h48;
    image[127:120] = 8'hE1;
    if (messages[serial].short_form)
      image[127:112] = '0;
    return image;
  endfunction

  function automatic logic [127:0] data_image(int serial, int index);
    logic [127:0] image;
    image = pattern(serial, index);
    image[7:0] = 8'hD0 | 8'(index);
    image[39:8] = 32'(serial);
    image[47:40] = 8'(chan);
    return image;
  endfunction

  // Per-class lists of serial numbers
  // The lists are rings in fixed arrays, because push_back on one queue of an array of queues gives wrong
  // sizes in Verilator 5.046.
  localparam int UNDECODED = 0;
  localparam int UNRETURNED = 1;

  function automatic void list_push(int list, int class_code, int serial);
    int tail;
    if (list_count[list][class_code] == LIST_DEPTH)
      fail("credits", $sformatf("more than %0d messages of class %0d outstanding", LIST_DEPTH, class_code));
    tail = (list_head[list][class_code] + list_count[list][class_code]) % LIST_DEPTH;
    list_serial[list][class_code][tail] = serial;
    list_count[list][class_code]++;
  endfunction

  function automatic int list_front(int list, int class_code);
    if (list_count[list][class_code] == 0)
      return -1;
    return list_serial[list][class_code][list_head[list][class_code]];
  endfunction

  function automatic void list_pop(int list, int class_code);
    list_head[list][class_code] = (list_head[list][class_code] + 1) % LIST_DEPTH;
    list_count[list][class_code]--;
  endfunction

  function automatic int image_cost(int images);
    return (images + 1) / 2 * 2;
  endfunction

  // Apply the crossbar credit rule with the class reserves
  function automatic bit class_allowed(int class_code, int cost);
    int headers, images;
    headers = 0;
    images = 0;
    for (int j = 0; j < 3; j++) begin
      int h, d;
      h = header_out[j] + ((j == class_code) ? 1 : 0);
      d = image_out[j] + ((j == class_code) ? cost : 0);
      headers += (h > HEADER_RESERVE) ? h : HEADER_RESERVE;
      images += (d > IMAGE_RESERVE) ? d : IMAGE_RESERVE;
    end
    return headers <= HEADER_CREDITS && images <= IMAGE_CREDITS;
  endfunction

  // Present a new message if the credits allow one
  // With +one_class every message is of class 2 and has one image, and about half have a short header.
  task automatic crossbar_send();
    int images, cost, serial, class_code;
    int allowed [$];
    message_t record;

    images = one_class ? 1 : 1 + random_below(2);
    cost = image_cost(images);
    for (int c = 0; c < 3; c++)
      if (class_allowed(c, cost) && (!one_class || c == ONE_CLASS))
        allowed.push_back(c);
    if (allowed.size() == 0) begin
      crossbar_idle();
      return;
    end

    class_code = allowed[random_below(allowed.size())];
    serial = messages.size();
    record.class_code = class_code;
    record.images = images;
    record.short_form = random_below(2) == 1;
    record.accepted_edge = -1;
    record.header_edge = -1;
    record.last_edge = -1;
    record.return_edge = -1;
    record.seen = 1'b0;
    messages.push_back(record);
    header_out[class_code] += 1;
    image_out[class_code] += cost;
    list_push(UNRETURNED, class_code, serial);
    presented = serial;

    xb_valid <= 1'b1;
    xb_chan <= 2'(chan);
    xb_sop <= 1'b1;
    xb_desc <= {8'h00, 32'(serial), record.short_form, 2'(class_code), 3'(images)};
    xb_data <= {(images == 2) ? data_image(serial, 1) : random_image(), header_image(serial)};
  endtask

  task automatic crossbar_idle();
    presented = -1;
    xb_valid <= 1'b0;
    xb_chan <= 2'(random_below(4));
    xb_sop <= 1'(random_below(2));
    xb_desc <= {14'(random_word()), random_word()};
    xb_data <= {random_image(), random_image()};
  endtask

  // Take one crossbar credit return, registered at the last edge
  function automatic void take_return(int lane);
    int return_chan, class_code, images, serial;
    return_chan = int'(xb_crd_chan[2*lane +: 2]);
    class_code = int'(xb_crd_class[2*lane +: 2]);
    images = int'(xb_crd_images[3*lane +: 3]);
    if (return_chan != chan || class_code > 2)
      fail("credits", $sformatf("lane %0d returns channel %0d class %0d at edge %0d", lane, return_chan,
                                class_code, edge_number));
    serial = list_front(UNRETURNED, class_code);
    if (serial < 0)
      fail("credits", $sformatf("lane %0d returns class %0d at edge %0d with none outstanding", lane,
                                class_code, edge_number));
    list_pop(UNRETURNED, class_code);
    if (images != image_cost(messages[serial].images))
      fail("credits", $sformatf("lane %0d returns %0d image credits for message %0d of %0d images", lane,
                                images, serial, messages[serial].images));
    header_out[class_code] -= 1;
    image_out[class_code] -= images;
    messages[serial].return_edge = edge_number;
  endfunction

  // Grant link-partner credits
  // Outstanding credits count headers only once they are decoded from tx_data, which can only overstate them.
  task automatic partner_grant();
    int class_code, count, room;
    if (!granting || random_below(10) == 0) begin
      lp_crd_valid <= 1'b0;
      return;
    end
    class_code = one_class ? ONE_CLASS : random_below(3);
    count = 1 + random_below(15);
    room = PARTNER_LIMIT - (granted[class_code] - headers_seen[class_code]);
    if (count > room)
      count = room;
    if (count <= 0) begin
      lp_crd_valid <= 1'b0;
      return;
    end
    granted[class_code] += count;
    grant_counted[class_code][edge_number + 1] += count;
    lp_crd_valid <= 1'b1;
    lp_crd_class <= 4'(4 * chan + class_code);
    lp_crd_count <= 4'(count);
  endtask

  // Decode flits
  function automatic longint decision_edge(int position);
    return flit_start_edge + position / 2 - 3;
  endfunction

  function automatic string slot_name(int position);
    return $sformatf("slot %0d of the flit at edge %0d", position, flit_start_edge);
  endfunction

  function automatic void complete(int serial, int position);
    messages[serial].last_edge = decision_edge(position);
    placed_total++;
    open_serial = -1;
  endfunction

  function automatic void take_header(logic [127:0] image, int position);
    logic [7:0] code;
    int serial, class_code;
    code = image[7:0];
    serial = int'(image[39:8]);
    if (code[7:6] != 2'b00 || code[2:0] == 3'd0 || code[2:0] > 3'd5 || code[4:3] == 2'd3)
      fail("decode", $sformatf("%s holds %h, which is no header image", slot_name(position), image));
    if (serial < 0 || serial >= messages.size() || messages[serial].accepted_edge < 0)
      fail("decode", $sformatf("%s holds a header of message %0d, which was never accepted",
                               slot_name(position), serial));
    if (messages[serial].seen)
      fail("duplicate", $sformatf("%s holds message %0d a second time", slot_name(position), serial));
    if (image !== header_image(serial))
      fail("content", $sformatf("%s holds %h as the header of message %0d, sent as %h", slot_name(position),
                                image, serial, header_image(serial)));
    if (position == 0 && !messages[serial].short_form)
      fail("decode", $sformatf("%s holds message %0d, whose header is not short", slot_name(position),
                               serial));

    class_code = messages[serial].class_code;
    if (list_front(UNDECODED, class_code) != serial)
      fail("order", $sformatf("%s holds message %0d of class %0d, the oldest of that class is %0d",
                              slot_name(position), serial, class_code, list_front(UNDECODED, class_code)));
    list_pop(UNDECODED, class_code);
    messages[serial].seen = 1'b1;
    messages[serial].header_edge = decision_edge(position);

    headers_seen[class_code]++;
    if (headers_seen[class_code] > granted[class_code])
      fail("credits", $sformatf("%s is header %0d of class %0d, which was granted %0d credits",
                                slot_name(position), headers_seen[class_code], 4 * chan + class_code,
                                granted[class_code]));

    if (messages[serial].images == 1)
      complete(serial, position);
    else begin
      open_serial = serial;
      open_next = 1;
    end
  endfunction

  function automatic void take_data(logic [127:0] image, int position);
    if (image !== data_image(open_serial, open_next))
      fail("content", $sformatf("%s holds %h, image %0d of message %0d is %h", slot_name(position), image,
                                open_next, open_serial, data_image(open_serial, open_next)));
    open_next++;
    if (open_next == messages[open_serial].images)
      complete(open_serial, position);
  endfunction

  function automatic logic [63:0] flit_crc();
    logic [63:0] crc;
    logic feedback;
    crc = '1;
    for (int i = 0; i < 242 * 8; i++) begin
      feedback = crc[63] ^ flit_bits[i];
      crc = crc << 1;
      if (feedback)
        crc ^= CRC_POLY;
    end
    return crc;
  endfunction

  function automatic void decode_flit();
    logic [15:0] header;
    logic [15:0] credit_field;
    logic [127:0] slot_zero;
    int kind, continued, remaining;

    header = flit_bits[15:0];
    kind = int'(header[1:0]);
    continued = int'(header[4:2]);
    if (header[15:5] != '0)
      fail("decode", $sformatf("flit at edge %0d has header %h with reserved bits set", flit_start_edge, header));
    if (kind != ((chan == 0) ? 1 : 2))
      fail("decode", $sformatf("flit at edge %0d is of kind %0d on channel %0d", flit_start_edge, kind, chan));

    // Check the continued field against the open message
    remaining = (open_serial >= 0) ? messages[open_serial].images - open_next : 0;
    if (continued != remaining)
      fail("decode", $sformatf("flit at edge %0d has continued %0d, the open message %0d has %0d images left",
                               flit_start_edge, continued, open_serial, remaining));

    // Slot 0 carries bytes 0 to 13 of a short header
    slot_zero = {16'h0000, flit_bits[127:16]};
    if (slot_zero != '0) begin
      if (open_serial >= 0)
        fail("decode", $sformatf("%s holds %h while message %0d continues", slot_name(0), slot_zero,
                                 open_serial));
      take_header(slot_zero, 0);
    end

    // Walk the general slots
    for (int position = 1; position <= 14; position++) begin
      logic [127:0] image;
      image = flit_bits[128*position +: 128];
      if (open_serial >= 0)
        take_data(image, position);
      else if (image != '0)
        take_header(image, position);
    end

    // Check the credit field, CRC and tail
    credit_field = flit_bits[1935:1920];
    if (credit_field != 16'h000F)
      fail("decode", $sformatf("flit at edge %0d returns %0d credits of class %0d, none were received",
                               flit_start_edge, credit_field[15:4], credit_field[3:0]));
    if (flit_bits[1999:1936] !== flit_crc())
      fail("decode", $sformatf("flit at edge %0d has CRC %h, its bytes give %h", flit_start_edge,
                               flit_bits[1999:1936], flit_crc()));
    if (flit_bits[2047:2000] != '0)
      fail("decode", $sformatf("flit at edge %0d has %h in bytes 250 to 255", flit_start_edge,
                               flit_bits[2047:2000]));
    flits_seen++;
  endfunction

  // Follow tx, registered at the edge before this one
  function automatic void monitor_flits();
    longint beat_edge;
    beat_edge = edge_number - 1;

    if ($isunknown(tx_valid))
      fail("unknown", $sformatf("tx_valid is unknown at edge %0d", beat_edge));
    if (tx_valid && ($isunknown(tx_sof) || $isunknown(tx_data)))
      fail("unknown", $sformatf("the beat at edge %0d has unknown bits", beat_edge));
    if (ready_seen && $isunknown(sts_stall))
      fail("unknown", $sformatf("sts_stall is unknown at edge %0d", beat_edge));
    tx_idle_at[beat_edge] = !tx_valid;
    stall_at[beat_edge] = sts_stall;

    if (tx_valid) begin
      if (!granting)
        fail("decode", $sformatf("a flit beat at edge %0d came before any grant", beat_edge));
      if (beat_index == 0) begin
        if (!tx_sof)
          fail("decode", $sformatf("the beat at edge %0d starts no flit but has no tx_sof", beat_edge));
        flit_start_edge = beat_edge;
        if (window_start < 0) begin
          window_start = beat_edge;
          $display("rate: first flit at edge %0d, window is edges %0d to %0d", beat_edge, beat_edge,
                   beat_edge + WINDOW_EDGES - 1);
        end
      end else if (tx_sof)
        fail("decode", $sformatf("tx_sof at beat %0d of the flit at edge %0d", beat_index, flit_start_edge));
      flit_bits[256*beat_index +: 256] = tx_data;
      beat_index++;
      if (beat_index == 8) begin
        decode_flit();
        beat_index = 0;
      end
    end else if (beat_index != 0)
      fail("decode", $sformatf("the flit at edge %0d stops after %0d beats", flit_start_edge, beat_index));

    // Count the window
    if (window_start >= 0 && beat_edge < window_start + WINDOW_EDGES) begin
      if (tx_valid)
        window_beats++;
      else
        late_edges.push_back(beat_edge);
      if ((beat_edge - window_start + 1) % 2500 == 0)
        $display("rate: window edge %0d, %0d beats", beat_edge - window_start + 1, window_beats);
    end
    if (window_start >= 0 && beat_edge == window_start + WINDOW_EDGES - 1) begin
      window_closed = 1'b1;
      close_edge = edge_number;
      sending = 1'b0;
      $display("rate: window closed at edge %0d, %0d beats, %0d late starts; draining", beat_edge,
               window_beats, late_edges.size());
    end
  endfunction

  // Judge the run once every message is out
  function automatic void finish_run();
    int held;
    int held_min;
    longint held_min_edge;
    int held_delta [];
    int held_after [];
    int rate;
    longint window_end;
    int missed;
    int waiting [];
    int open_count [];
    int credits [];
    longint span;

    window_end = window_start + WINDOW_EDGES - 1;
    $display("rate: %0d messages out in %0d flits, each once, in class order, with intact images",
             placed_total, flits_seen);

    // Check placement and return times against the pipeline timing
    foreach (messages[serial]) begin
      if (messages[serial].header_edge < messages[serial].accepted_edge + 4)
        fail("timing", $sformatf("message %0d accepted at edge %0d has its header decided at edge %0d",
                                 serial, messages[serial].accepted_edge, messages[serial].header_edge));
      if (messages[serial].return_edge <= messages[serial].last_edge
          || messages[serial].return_edge > messages[serial].last_edge + 5)
        fail("credits", $sformatf("message %0d decided at edge %0d has its credits returned at edge %0d",
                                  serial, messages[serial].last_edge, messages[serial].return_edge));
    end

    // Count held messages after each edge
    held_delta = new[edge_number + 1];
    held_after = new[edge_number + 1];
    foreach (messages[serial]) begin
      held_delta[messages[serial].accepted_edge + 1]++;
      held_delta[messages[serial].last_edge]--;
    end
    held = 0;
    for (longint e = 0; e <= edge_number; e++) begin
      held += held_delta[e];
      held_after[e] = held;
    end

    // Check sts_stall against the held count over the whole run
    // An edge with no beat decided is one with no flit in progress and none starting.
    for (longint t = reset_done_edge; t + 3 < edge_number; t++)
      if (stall_at[t] != (tx_idle_at[t + 3] && held_after[t - 1] > 0))
        fail("stall", $sformatf("sts_stall is %0d at edge %0d, with %0d held after edge %0d and %s at edge %0d",
                                stall_at[t], t, held_after[t - 1], t - 1,
                                tx_idle_at[t + 3] ? "no beat" : "a beat", t + 3));

    // Count waiting headers, open messages and link-partner credits after each edge
    // A grant driven after edge g is sampled and counted at g+1, and a header leaves its class's counter at
    // the edge of its decision. The per-class counts sit in flat arrays, class c at c * span.
    span = edge_number + 1;
    waiting = new[3 * span];
    credits = new[3 * span];
    open_count = new[span];
    for (int c = 0; c < 3; c++)
      for (longint e = 0; e < span; e++)
        credits[c * span + e] = grant_counted[c][e];
    foreach (messages[serial]) begin
      longint base;
      base = messages[serial].class_code * span;
      waiting[base + messages[serial].accepted_edge + 1]++;
      waiting[base + messages[serial].header_edge]--;
      credits[base + messages[serial].header_edge]--;
      open_count[messages[serial].header_edge]++;
      open_count[messages[serial].last_edge]--;
    end
    for (int c = 0; c < 3; c++)
      for (longint e = 1; e < span; e++) begin
        waiting[c * span + e] += waiting[c * span + e - 1];
        credits[c * span + e] += credits[c * span + e - 1];
      end
    for (longint e = 1; e < span; e++)
      open_count[e] += open_count[e - 1];

    // Measure the window
    // A missed boundary is a late start whose decision at edge t found, after edge t-1, an open message or a
    // waiting header of a class with a credit, which the rate asks a flit to carry.
    rate = int'((longint'(32) * window_beats * 1000 + WINDOW_EDGES / 2) / WINDOW_EDGES);
    missed = 0;
    foreach (late_edges[i]) begin
      longint state_edge;
      string found;
      state_edge = late_edges[i] - 4;
      found = "";
      if (open_count[state_edge] > 0)
        found = "an open message";
      for (int c = 0; c < 3; c++)
        if (found == "" && waiting[c * span + state_edge] > 0 && credits[c * span + state_edge] > 0)
          found = $sformatf("%0d waiting headers of class %0d with %0d credits", waiting[c * span + state_edge],
                            4 * chan + c, credits[c * span + state_edge]);
      if (found != "")
        missed++;
      if (i < LATE_LISTED)
        $display("rate: late start at edge %0d (window edge %0d), after edge %0d %s", late_edges[i],
                 late_edges[i] - window_start + 1, state_edge,
                 (found != "") ? {"held ", found} : "no message that could go");
    end
    $display("rate: %0d of %0d late starts missed a boundary with a message that could go", missed,
             late_edges.size());
    held_min = HEADER_CREDITS + 1;
    held_min_edge = -1;
    for (longint e = window_start; e <= window_end; e++)
      if (held_after[e] < held_min) begin
        held_min = held_after[e];
        held_min_edge = e;
      end
    $display("rate: fewest messages held in the window: %0d, after edge %0d", held_min, held_min_edge);

    // Check the input condition
    if (held_min < HELD_MINIMUM)
      fail("input", {$sformatf("only %0d messages held after edge %0d (window edge %0d), below %0d; ", held_min,
                               held_min_edge, held_min_edge - window_start + 1, HELD_MINIMUM),
                     $sformatf("the window carried %0d bytes_per_kcycle with %0d late starts", rate,
                               late_edges.size())});

    // Give the verdict
    $display("RATE %s %s bytes_per_kcycle %0d late_starts %0d missed_boundaries %0d held_min %0d",
             (rate == FULL_RATE) ? "PASS" : "MISS", run_fields(), rate, late_edges.size(), missed, held_min);
    rate_exit((rate == FULL_RATE) ? EXIT_PASS : EXIT_MISS);
  endfunction

  // Tell whether every message is out and returned
  function automatic bit drained();
    if (presented >= 0 || open_serial >= 0 || placed_total != accepted_total)
      return 1'b0;
    for (int c = 0; c < 3; c++)
      if (list_count[UNRETURNED][c] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Name what is missing when the drain times out
  function automatic void report_lost();
    int missing [$];
    foreach (messages[serial])
      if (!messages[serial].seen || messages[serial].last_edge < 0)
        missing.push_back(serial);
    if (missing.size() != 0)
      fail("lost", $sformatf("%0d messages never came out, the first is %0d of class %0d", missing.size(),
                             missing[0], messages[missing[0]].class_code));
    for (int c = 0; c < 3; c++)
      if (list_count[UNRETURNED][c] != 0)
        fail("credits", $sformatf("the credits of %0d messages of class %0d never came back, the first is %0d",
                                  list_count[UNRETURNED][c], c, list_front(UNRETURNED, c)));
    fail("timeout", $sformatf("the port did not drain by edge %0d", edge_number));
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    chan = seed % 3;
    void'($value$plusargs("chan=%d", chan));
    grant_early = $test$plusargs("grant_early");
    one_class = $test$plusargs("one_class");
    if (chan < 0 || chan > 2)
      fail("settings", $sformatf("+chan=%0d names no channel", chan));
    random_state = mix(longint'(seed)) | 64'h1;
    $display("rate: %s, %s%s", run_fields(),
             one_class ? $sformatf("one-image messages of class %0d", 4 * chan + ONE_CLASS)
                       : "one- and two-image messages of every class",
             grant_early ? ", grants from the first edge" : "");
  end

  always @(posedge core_clk) begin
    edge_number++;
    if (edge_number >= MAX_EDGES)
      fail("timeout", $sformatf("the run reached edge %0d", edge_number));

    // Release the reset and raise the link
    if (edge_number == RESET_EDGES) begin
      core_rst_n <= 1'b1;
      lp_link_up <= 1'b1;
    end

    // Wait for xb_ready
    if (core_rst_n && !ready_seen) begin
      if (xb_ready === 1'b1) begin
        ready_seen = 1'b1;
        reset_done_edge = edge_number;
        sending = 1'b1;
        $display("rate: reset done, xb_ready high at edge %0d", edge_number);
      end else if (edge_number > RESET_EDGES + READY_TIMEOUT)
        fail("timeout", $sformatf("xb_ready still low at edge %0d", edge_number));
    end

    monitor_flits();

    // Start the grants once enough messages are held
    if (ready_seen && !granting) begin
      if (grant_early || accepted_total >= HELD_TO_GRANT) begin
        granting = 1'b1;
        first_grant_edge = edge_number + 1;
        $display("rate: %0d messages held after edge %0d, grants start at edge %0d", accepted_total,
                 edge_number, first_grant_edge);
      end else if (edge_number > reset_done_edge + GRANT_TIMEOUT)
        fail("timeout", $sformatf("only %0d messages held at edge %0d", accepted_total, edge_number));
    end
    if (granting && window_start < 0 && edge_number > first_grant_edge + FLIT_TIMEOUT)
      fail("timeout", $sformatf("no flit by edge %0d", edge_number));
    partner_grant();

    // Accept the presented beat
    if (ready_seen && xb_ready !== 1'b1)
      fail("credits", $sformatf("xb_ready low at edge %0d, after the reset", edge_number));
    if (presented >= 0) begin
      int class_code;
      class_code = messages[presented].class_code;
      messages[presented].accepted_edge = edge_number;
      list_push(UNDECODED, class_code, presented);
      accepted_total++;
      presented = -1;
    end

    // Drain after the window
    if (window_closed) begin
      if (drained()) begin
        $display("rate: drained at edge %0d", edge_number);
        finish_run();
      end else if (edge_number > close_edge + DRAIN_TIMEOUT)
        report_lost();
    end
  end

  // Crossbar returns and beats between edges
  // A return registered at an edge is spent on the beat accepted at the next edge, so the credits pace the
  // crossbar without a cycle of their own.
  always @(negedge core_clk) begin
    if (ready_seen && $isunknown(xb_crd_valid))
      fail("unknown", $sformatf("xb_crd_valid is unknown at edge %0d", edge_number));
    if (ready_seen && xb_crd_valid[0])
      take_return(0);
    if (ready_seen && xb_crd_valid[1])
      take_return(1);
    if (sending)
      crossbar_send();
    else
      crossbar_idle();
  end

endmodule
