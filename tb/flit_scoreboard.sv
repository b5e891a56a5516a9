// Flit and message scoreboard

module flit_scoreboard (
  input logic          core_clk,
  input logic          lane_clk,
  input logic          core_rst_n,
  input logic [1023:0] lane_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;
  import lphy_model_pkg::capture_t;
  import lphy_model_pkg::grant_record_t;
  import lphy_model_pkg::lane_word_t;

  localparam int FIELD_EARLY = 12;
  localparam int GRANT_DELAY = 6;

  typedef struct {
    message_t        info;
    bit              header_seen;
    int              images_seen;
    bit              lost;
    longint unsigned header_edge;
    int              header_slot;
    longint unsigned last_image_edge;
  } entry_t;

  typedef struct packed {
    longint unsigned edge_number;
    longint unsigned total;
  } credit_step_t;

  // Messages sent by the crossbar
  entry_t          messages [PORTS][int unsigned];
  int unsigned     waiting [PORTS][CLASS_SLOTS][$];
  int unsigned     newest [PORTS] = '{default: 0};

  // Open message of each port and flit kind
  bit              open_valid [PORTS][2] = '{default: '{default: 1'b0}};
  int unsigned     open_number [PORTS][2];
  int              open_next [PORTS][2];
  int unsigned     decode_session [PORTS] = '{default: 0};

  // Flits in assembly and on their way to the lanes
  capture_t        group [PORTS][$];
  flit_t           lane_expected [PORTS][$];
  flit_t           lane_flit [PORTS];
  bit              lane_active [PORTS] = '{default: 1'b0};

  // Link-partner credits, keyed by session and class
  grant_record_t   grant_pending [PORTS][$];
  longint unsigned granted [PORTS][longint unsigned];
  longint unsigned consumed [PORTS][longint unsigned];

  // Receive credits
  credit_step_t    receive_steps [PORTS][CLASS_SLOTS][$];
  longint unsigned receive_added [PORTS][CLASS_SLOTS] = '{default: '{default: 0}};
  longint unsigned receive_base [PORTS][CLASS_SLOTS] = '{default: '{default: 0}};
  longint unsigned receive_returned [PORTS][CLASS_SLOTS] = '{default: '{default: 0}};

  // Flits and credit fields kept for tests
  bit              keep_flits = 1'b0;
  flit_t           kept [PORTS][$];
  longint unsigned kept_edges [PORTS][$];
  field_event_t    field_events [PORTS][$];

  // Totals
  longint unsigned flits [PORTS] = '{default: 0};
  longint unsigned flits_of_kind [PORTS][2] = '{default: '{default: 0}};
  longint unsigned slots_filled [PORTS] = '{default: 0};
  longint unsigned slots_empty [PORTS] = '{default: 0};
  longint unsigned dropped_flits [PORTS] = '{default: 0};
  longint unsigned lane_flits [PORTS] = '{default: 0};
  longint unsigned delivered [PORTS] = '{default: 0};
  longint unsigned credit_only_flits [PORTS] = '{default: 0};
  longint unsigned worst_wait [PORTS] = '{default: 0};

  // Beat 0 of every flit, for the STALL count
  longint unsigned flit_starts [PORTS][$];

  // Find the message of a header. Numbers repeat every 256 messages, so take
  // the oldest waiting one whose number and first byte match.
  function automatic int unsigned locate(int p, logic [127:0] image, logic [1:0] kind, int s);
    int unsigned low, number, found;
    low = number_from_header(p, image[15:8]);
    number = newest[p] - ((newest[p] - low) & 32'hFF);
    found = number;
    while (messages[index2(p)].exists(number)) begin
      message_t info;
      logic [127:0] expected;
      info = messages[index2(p)][number].info;
      expected = image_data(p, number, 0, info.class_code, info.images, info.short_form);
      if (s == 0)
        expected[127:112] = '0;
      if (!messages[index2(p)][number].header_seen && !messages[index2(p)][number].lost
          && expected == image && (info.chan == 2'd0) == (kind == KIND_IO))
        found = number;
      if (number < 256)
        break;
      number -= 256;
    end
    return found;
  endfunction

  function automatic logic [127:0] slot_image(flit_t flit, int s);
    if (s == 0)
      return {16'h0, flit[8*2 +: 112]};
    return flit[128*s +: 128];
  endfunction

  // Take grants usable by this edge
  function automatic void take_grants(int p, longint unsigned edge_number);
    logic [1:0] slot;
    slot = index2(p);
    while (grant_pending[slot].size() != 0 && grant_pending[slot][0].edge_number + GRANT_DELAY <= edge_number) begin
      grant_record_t grant;
      longint unsigned key;
      grant = grant_pending[slot].pop_front();
      key = 16 * longint'(grant.session) + longint'(grant.class_index);
      if (!granted[slot].exists(key))
        granted[slot][key] = 0;
      granted[slot][key] += longint'(grant.count);
    end
  endfunction

  function automatic void consume_credit(int p, int index, longint unsigned edge_number, int unsigned session);
    longint unsigned key;
    take_grants(p, edge_number);
    key = 16 * longint'(session) + longint'(index);
    if (!consumed[index2(p)].exists(key))
      consumed[index2(p)][key] = 0;
    consumed[index2(p)][key]++;
    if (!granted[index2(p)].exists(key) || consumed[index2(p)][key] > granted[index2(p)][key])
      fail($sformatf("port %0d header of %s at edge %0d exceeds the link-partner credits (%0d used)",
                     p, class_name(index), edge_number, consumed[index2(p)][key]));
  endfunction

  // Sum receive credits up to an edge
  function automatic longint unsigned added_by(int p, int index, longint unsigned edge_number);
    for (int k = receive_steps[index2(p)][index4(index)].size() - 1; k >= 0; k--)
      if (receive_steps[index2(p)][index4(index)][k].edge_number <= edge_number)
        return receive_steps[index2(p)][index4(index)][k].total;
    return receive_base[p][index];
  endfunction

  function automatic void check_field(int p, logic [15:0] field, longint unsigned edge_number);
    int index;
    longint unsigned count, upper, lower;
    index = int'(field[3:0]);
    count = longint'(field[15:4]);
    if (index == 15) begin
      if (count != 0)
        fail($sformatf("port %0d credit field %h carries credits for no class", p, field));
      hit("field.none");
      return;
    end
    if (!valid_class(index))
      fail($sformatf("port %0d credit field %h names an unused class", p, field));
    if (count == 0)
      fail($sformatf("port %0d credit field %h returns no credits", p, field));
    upper = added_by(p, index, edge_number - 1) - receive_returned[p][index];
    lower = (edge_number > FIELD_EARLY) ? added_by(p, index, edge_number - FIELD_EARLY) : receive_base[p][index];
    lower = (lower > receive_returned[p][index]) ? lower - receive_returned[p][index] : 0;
    if (count > upper)
      fail($sformatf("port %0d returns %0d receive credits of %s at edge %0d, only %0d owed",
                     p, count, class_name(index), edge_number, upper));
    if (count < lower)
      fail($sformatf("port %0d returns %0d receive credits of %s at edge %0d, %0d were owed for %0d cycles",
                     p, count, class_name(index), edge_number, lower, FIELD_EARLY));
    receive_returned[p][index] += count;
    if (receive_pending[p][index] >= count)
      receive_pending[p][index] -= int'(count);
    else
      receive_pending[p][index] = 0;
    hit($sformatf("field.%s", class_name(index)));
  endfunction

  // Forget what a core reset clears
  function automatic void core_reset();
    service();
    for (int p = 0; p < port_count; p++) begin
      int unsigned number;
      if (messages[index2(p)].first(number))
        do
          if (!message_done(p, number))
            messages[index2(p)][number].lost = 1'b1;
        while (messages[index2(p)].next(number));
      for (int index = 0; index < class_slots; index++) begin
        receive_returned[p][index] = receive_added[p][index];
        receive_pending[p][index] = 0;
      end
    end
  endfunction

  // Close open messages at a new link session
  function automatic void new_session(int p, int unsigned session);
    for (int k = 0; k < 2; k++) begin
      if (open_valid[p][k]) begin
        message_t info;
        info = messages[index2(p)][open_number[p][k]].info;
        messages[index2(p)][open_number[p][k]].lost = 1'b1;
        hit("message.cut_by_link_down");
        hit($sformatf("discard.%s.left%0d", channel_name(info.chan), int'(info.images) - open_next[p][k]));
        hit($sformatf("discard.%s.half%0d", channel_name(info.chan), image_half(info, open_next[p][k])));
      end
      open_valid[p][k] = 1'b0;
    end
    decode_session[p] = session;
  endfunction

  function automatic string channel_name(logic [1:0] chan);
    return (chan == 2'd0) ? "io" : ((chan == 2'd1) ? "cache" : "mem");
  endfunction

  // Find the queue half of an image, which alternates from the half that the message started in
  function automatic int image_half(message_t info, int index);
    return (int'(info.first_half) + index) % 2;
  endfunction

  function automatic void check_data(int p, int s, logic [127:0] image, int unsigned number, int index,
                                     bit dropped, longint unsigned edge_number);
    message_t info;
    logic [127:0] expected;
    info = messages[index2(p)][number].info;
    expected = image_data(p, number, index, info.class_code, info.images, info.short_form);
    if (image !== expected)
      fail($sformatf("port %0d slot %0d at edge %0d: image %0d of message %0d is %h, expected %h",
                     p, s, edge_number, index, number, image, expected));
    messages[index2(p)][number].images_seen = index + 1;
    if (index + 1 == int'(info.images))
      messages[index2(p)][number].last_image_edge = edge_number;
    if (dropped)
      messages[index2(p)][number].lost = 1'b1;
  endfunction

  // Check a header, return its message
  function automatic int unsigned check_header(int p, int s, logic [127:0] image, logic [1:0] kind,
                                               bit dropped, longint unsigned edge_number,
                                               int unsigned session);
    logic [7:0] first;
    int unsigned number;
    int index;
    message_t info;
    logic [127:0] expected;
    first = image[7:0];
    if (first[7:6] != 2'b00 || first[2:0] == 3'd0 || first[2:0] > 3'd5 || first[4:3] == 2'd3)
      fail($sformatf("port %0d slot %0d at edge %0d: %h is no header image", p, s, edge_number, image));
    if (s == 0 && !first[5])
      fail($sformatf("port %0d slot 0 at edge %0d holds a header that is not short", p, edge_number));
    number = locate(p, image, kind, s);
    if (!messages[index2(p)].exists(number))
      fail($sformatf("port %0d slot %0d at edge %0d: header %h matches no message sent", p, s, edge_number, image));
    info = messages[index2(p)][number].info;
    if (messages[index2(p)][number].header_seen)
      fail($sformatf("port %0d slot %0d at edge %0d: message %0d delivered again", p, s, edge_number, number));
    expected = image_data(p, number, 0, info.class_code, info.images, info.short_form);
    if (s == 0)
      expected[127:112] = '0;
    if (image !== expected)
      fail($sformatf("port %0d slot %0d at edge %0d: header of message %0d is %h, expected %h",
                     p, s, edge_number, number, image, expected));
    if ((info.chan == 2'd0) != (kind == KIND_IO))
      fail($sformatf("port %0d slot %0d at edge %0d: message %0d of channel %0d in a flit of kind %0d",
                     p, s, edge_number, number, info.chan, kind));
    index = class_index(info.chan, info.class_code);

    // Check class order
    while (waiting[index2(p)][index4(index)].size() != 0 && waiting[index2(p)][index4(index)][0] != number) begin
      int unsigned skipped;
      skipped = waiting[index2(p)][index4(index)][0];
      if (!messages[index2(p)][skipped].lost)
        fail($sformatf("port %0d %s message %0d sent before message %0d, which came first at edge %0d",
                       p, class_name(index), skipped, number, edge_number));
      void'(waiting[index2(p)][index4(index)].pop_front());
    end
    if (waiting[index2(p)][index4(index)].size() == 0)
      fail($sformatf("port %0d message %0d is not waiting in %s", p, number, class_name(index)));
    void'(waiting[index2(p)][index4(index)].pop_front());

    consume_credit(p, index, edge_number, session);
    messages[index2(p)][number].header_seen = 1'b1;
    messages[index2(p)][number].images_seen = 1;
    messages[index2(p)][number].header_edge = edge_number;
    messages[index2(p)][number].header_slot = s;
    messages[index2(p)][number].last_image_edge = edge_number;
    if (edge_number - info.last_edge > worst_wait[p])
      worst_wait[p] = edge_number - info.last_edge;
    if (dropped)
      messages[index2(p)][number].lost = 1'b1;
    else
      delivered[p]++;
    deliveries[index2(p)].push_back('{class_index: 4'(index), number: number, edge_number: edge_number, dropped: dropped});
    hit($sformatf("message.%s.images%0d.%s", class_name(index), info.images, choose(info.short_form, "short", "long")));
    if (s == 0)
      hit("slot0.short_header");
    if (s == 14 && info.images > 1)
      hit("slot14.header_continues");
    return number;
  endfunction

  // Decode one flit, whole or cut short
  function automatic void decode(int p, flit_t flit, int beats, bit dropped, longint unsigned edges [8],
                                 int unsigned session);
    logic [1:0] kind;
    int k, continued, slots, filled, carried;
    bit pending;
    int unsigned number;
    int next;
    int slot_queue [15];

    kind = flit[1:0];
    continued = int'(flit[4:2]);
    if (kind != KIND_IO && kind != KIND_CACHE_MEM)
      fail($sformatf("port %0d flit at edge %0d has kind %0d", p, edges[0], kind));
    if (flit[15:5] != '0)
      fail($sformatf("port %0d flit at edge %0d has reserved header bits %h", p, edges[0], flit[15:5]));
    k = (kind == KIND_IO) ? 0 : 1;

    if (session != decode_session[p])
      new_session(p, session);

    if (beats == 8) begin
      logic [63:0] crc;
      crc = flit_crc(flit);
      if (flit[8*242 +: 64] !== crc)
        fail($sformatf("port %0d flit at edge %0d has CRC %h, expected %h", p, edges[0], flit[8*242 +: 64], crc));
      if (flit[8*250 +: 48] != '0)
        fail($sformatf("port %0d flit at edge %0d has FEC bytes set", p, edges[0]));
      check_field(p, flit[8*240 +: 16], edges[7]);
    end

    // Check the continued field
    pending = open_valid[p][k];
    number = open_number[p][k];
    next = open_next[p][k];
    // A dropped flit can follow the link going down, where the port stops
    // the open message, so the message is only marked cut short.
    if (pending && dropped && continued == 0) begin
      messages[index2(p)][number].lost = 1'b1;
      pending = 1'b0;
    end
    if (pending) begin
      int remaining;
      remaining = int'(messages[index2(p)][number].info.images) - next;
      if (continued != remaining)
        fail($sformatf("port %0d flit at edge %0d: continued is %0d, message %0d has %0d images left",
                       p, edges[0], continued, number, remaining));
      hit($sformatf("flit.continued%0d", continued));
    end else if (continued != 0) begin
      fail($sformatf("port %0d flit at edge %0d: continued is %0d with no open message", p, edges[0], continued));
    end

    slots = (2 * beats < 15) ? 2 * beats : 15;
    filled = 0;
    carried = 0;
    slot_queue = '{default: -1};
    for (int s = 0; s < slots; s++) begin
      logic [127:0] image;
      longint unsigned edge_number;
      image = slot_image(flit, s);
      edge_number = edges[s / 2];
      if (s == 0 && pending) begin
        if (image != '0)
          fail($sformatf("port %0d flit at edge %0d: slot 0 is not empty ahead of continued data", p, edges[0]));
      end else if (pending && dropped && image == '0) begin
        messages[index2(p)][number].lost = 1'b1;
        pending = 1'b0;
      end else if (pending) begin
        check_data(p, s, image, number, next, dropped, edge_number);
        slot_queue[s] = 2 * int'(messages[index2(p)][number].info.chan)
                        + image_half(messages[index2(p)][number].info, next);
        next++;
        filled++;
        if (s <= continued)
          carried++;
        if (next == int'(messages[index2(p)][number].info.images))
          pending = 1'b0;
      end else if (image == '0) begin
        ;
      end else begin
        number = check_header(p, s, image, kind, dropped, edge_number, session);
        slot_queue[s] = 2 * int'(messages[index2(p)][number].info.chan)
                        + image_half(messages[index2(p)][number].info, 0);
        filled++;
        next = 1;
        pending = int'(messages[index2(p)][number].info.images) > 1;
      end
    end
    // Check that no beat takes two images from one half of one queue (rule 6)
    for (int b = 0; b < 7; b++)
      if (slot_queue[2*b] >= 0 && slot_queue[2*b] == slot_queue[2*b+1])
        fail($sformatf("port %0d flit at edge %0d: slots %0d and %0d both take an image from the %s half of the %s queue",
                       p, edges[0], 2*b, 2*b+1, choose(slot_queue[2*b] % 2 == 1, "high", "low"),
                       channel_name(2'(slot_queue[2*b] / 2))));
    if (beats == 8 && !dropped && carried != continued)
      fail($sformatf("port %0d flit at edge %0d: %0d continued slots carry %0d data images", p, edges[0], continued, carried));
    open_valid[p][k] = pending;
    open_number[p][k] = number;
    open_next[p][k] = next;

    flit_starts[index2(p)].push_back(edges[0]);
    if (flit_starts[index2(p)].size() > 4096)
      void'(flit_starts[index2(p)].pop_front());
    if (beats == 8) begin
      flits[p]++;
      flits_of_kind[p][k]++;
      slots_filled[p] += filled;
      slots_empty[p] += 15 - filled;
      field_events[index2(p)].push_back('{edge_number: edges[7], field: flit[8*240 +: 16], kind: kind, filled: filled});
      if (field_events[index2(p)].size() > 256)
        void'(field_events[index2(p)].pop_front());
      if (filled == 0) begin
        credit_only_flits[p]++;
        hit("flit.credit_only");
      end
      hit(choose((kind == KIND_IO), "flit.io", "flit.cache_mem"));
      if (filled == 15)
        hit("flit.full");
    end
  endfunction

  // Edges of a core reset, when the macro must capture nothing
  longint unsigned quiet_from = 64'hFFFF_FFFF_FFFF_FFFF;
  longint unsigned quiet_until = 64'hFFFF_FFFF_FFFF_FFFF;

  // Check one captured flit
  function automatic void take_group(int p);
    flit_t flit;
    longint unsigned edges [8];
    bit dropped;
    int beats;
    beats = group[index2(p)].size();
    flit = '0;
    dropped = 1'b0;
    for (int b = 0; b < 8; b++)
      edges[b] = (b < beats) ? group[index2(p)][b].edge_number : group[index2(p)][beats-1].edge_number + longint'(b - beats + 1);
    for (int b = 0; b < beats; b++) begin
      if (group[index2(p)][b].edge_number >= quiet_from && group[index2(p)][b].edge_number <= quiet_until)
        fail($sformatf("port %0d macro captured a beat at edge %0d, after core reset asserted before edge %0d",
                       p, group[index2(p)][b].edge_number, quiet_from));
      if (group[index2(p)][b].beat != 3'(b))
        fail($sformatf("port %0d capture of beat %0d out of place", p, group[index2(p)][b].beat));
      flit[256*b +: 256] = group[index2(p)][b].data;
      dropped |= group[index2(p)][b].dropped;
    end
    if (!dropped && beats != 8)
      fail($sformatf("port %0d flit of %0d beats kept by the macro", p, beats));
    if (dropped) begin
      dropped_flits[p]++;
      hit("flit.dropped");
      if (!drops_allowed)
        fail($sformatf("port %0d flit at edge %0d dropped by the macro", p, edges[0]));
    end else begin
      lane_expected[index2(p)].push_back(flit);
      if (keep_flits) begin
        kept[index2(p)].push_back(flit);
        kept_edges[index2(p)].push_back(edges[0]);
      end
    end
    decode(p, flit, beats, dropped, edges, group[index2(p)][0].session);
    group[index2(p)].delete();
  endfunction

  // Compare lane words with kept flits
  function automatic void take_lane_word(lane_word_t word);
    int p;
    p = int'(word.port);
    case (word.kind)
      lphy_model_pkg::LANE_FLUSH: begin
        if (lane_expected[index2(p)].size() < int'(word.flushed))
          fail($sformatf("port %0d macro flushed %0d flits, %0d held", p, word.flushed, lane_expected[index2(p)].size()));
        for (int k = 0; k < int'(word.flushed); k++)
          void'(lane_expected[index2(p)].pop_front());
        lane_active[p] = 1'b0;
      end
      lphy_model_pkg::LANE_DOWN: begin
        if (word.data != '0)
          fail($sformatf("port %0d lane word not zero while the link is down", p));
        lane_active[p] = 1'b0;
      end
      lphy_model_pkg::LANE_IDLE: begin
        if (word.data != '0)
          fail($sformatf("port %0d idle lane word not zero", p));
        if (lane_active[p])
          fail($sformatf("port %0d idle word inside a flit on the lanes", p));
      end
      default: begin
        if (word.beat == 3'd0) begin
          if (lane_expected[index2(p)].size() == 0)
            fail($sformatf("port %0d flit on the lanes that the macro never captured", p));
          if (lane_active[p])
            fail($sformatf("port %0d lane flit started inside another", p));
          lane_flit[p] = lphy_model_pkg::add_fec(lane_expected[index2(p)].pop_front());
          lane_active[p] = 1'b1;
        end else if (!lane_active[p]) begin
          fail($sformatf("port %0d lane beat %0d outside a flit", p, word.beat));
        end
        if (word.data !== lane_flit[p][256*word.beat +: 256])
          fail($sformatf("port %0d lane beat %0d differs from the captured flit", p, word.beat));
        if (word.beat == 3'd7) begin
          lane_active[p] = 1'b0;
          lane_flits[p]++;
        end
      end
    endcase
  endfunction

  // Take every new record
  function automatic void service();
    for (int p = 0; p < port_count; p++) begin
      while (sent[index2(p)].size() != 0) begin
        message_t info;
        entry_t entry;
        int index;
        info = sent[index2(p)].pop_front();
        entry = '{info: info, header_seen: 1'b0, images_seen: 0, lost: 1'b0, header_edge: 0, header_slot: 0,
                  last_image_edge: 0};
        messages[index2(p)][info.number] = entry;
        index = class_index(info.chan, info.class_code);
        waiting[index2(p)][index4(index)].push_back(info.number);
        newest[p] = info.number;
      end
      while (receive_credits[index2(p)].size() != 0) begin
        receive_credit_t credit;
        int index;
        credit = receive_credits[index2(p)].pop_front();
        index = int'(credit.class_index);
        receive_added[p][index] += longint'(credit.count);
        receive_steps[index2(p)][index4(index)].push_back('{edge_number: credit.edge_number, total: receive_added[p][index]});
        while (receive_steps[index2(p)][index4(index)].size() > 64) begin
          credit_step_t step;
          step = receive_steps[index2(p)][index4(index)].pop_front();
          receive_base[p][index] = step.total;
        end
      end
    end
    while (lphy_model_pkg::grants.size() != 0) begin
      grant_record_t grant;
      grant = lphy_model_pkg::grants.pop_front();
      grant_pending[index2(grant.port)].push_back(grant);
    end
    while (lphy_model_pkg::captures.size() != 0) begin
      capture_t capture;
      int p;
      capture = lphy_model_pkg::captures.pop_front();
      p = int'(capture.port);
      if (capture.beat == 3'd0 && group[index2(p)].size() != 0)
        take_group(p);
      group[index2(p)].push_back(capture);
      if (capture.beat == 3'd7)
        take_group(p);
    end
    for (int p = 0; p < port_count; p++)
      if (group[index2(p)].size() != 0)
        take_group(p);
    while (lphy_model_pkg::lane_words.size() != 0)
      take_lane_word(lphy_model_pkg::lane_words.pop_front());
  endfunction

  // Check that the bench and the macro count edges alike, since latencies
  // subtract one from the other
  always @(negedge core_clk) begin
    if (lphy_model_pkg::core_edge != core_edge)
      fail($sformatf("macro counts %0d core_clk edges, the bench %0d", lphy_model_pkg::core_edge, core_edge));
    service();
  end

  // Check the lane pins
  always @(negedge lane_clk) begin
    service();
    for (int p = 0; p < port_count; p++)
      if (lane_data[256*p +: 256] !== lphy_model_pkg::lane_now[p].data)
        fail($sformatf("port %0d lane_data differs from the macro's lane word", p));
  end

  always @(negedge core_rst_n)
    core_reset();

  // Queries for tests
  function automatic bit message_done(int p, int unsigned number);
    if (!messages[index2(p)].exists(number))
      return 1'b0;
    return messages[index2(p)][number].header_seen
           && messages[index2(p)][number].images_seen == int'(messages[index2(p)][number].info.images);
  endfunction

  function automatic longint unsigned header_edge(int p, int unsigned number);
    return messages[index2(p)][number].header_edge;
  endfunction

  function automatic longint signed latency(int p, int unsigned number);
    return longint'(messages[index2(p)][number].header_edge) - longint'(messages[index2(p)][number].info.last_edge) - 2;
  endfunction

  function automatic int header_slot(int p, int unsigned number);
    return messages[index2(p)][number].header_slot;
  endfunction

  // Count the edges that sts_stall marks between two quiet edges. A decision edge counts when no flit is in
  // progress, none starts, and a message is held: from two edges after its last beat, when its class list holds
  // it, until the decision that places its last image. Decisions lead the macro's captures by 5 edges.
  function automatic longint unsigned stall_edges(int p, longint unsigned first_edge, longint unsigned last_edge);
    longint unsigned count;
    count = 0;
    for (longint unsigned t = first_edge + 1; t <= last_edge; t++) begin
      bit busy, holding;
      int unsigned number;
      busy = 1'b0;
      foreach (flit_starts[index2(p)][k])
        if (t + 5 >= flit_starts[index2(p)][k] && t + 5 <= flit_starts[index2(p)][k] + 7)
          busy = 1'b1;
      holding = 1'b0;
      if (!busy && messages[index2(p)].first(number))
        do begin
          entry_t entry;
          entry = messages[index2(p)][number];
          if (entry.info.last_edge != 0 && t >= entry.info.last_edge + 2
              && (!message_done(p, number) || t + 5 <= entry.last_image_edge))
            holding = 1'b1;
        end while (!holding && messages[index2(p)].next(number));
      if (!busy && holding)
        count++;
    end
    return count;
  endfunction

  // Count messages still owed
  function automatic int unsigned owed(int p);
    int unsigned count;
    int unsigned number;
    count = 0;
    if (messages[index2(p)].first(number))
      do
        if (!messages[index2(p)][number].lost && !message_done(p, number))
          count++;
      while (messages[index2(p)].next(number));
    return count;
  endfunction

  function automatic bit settled();
    for (int p = 0; p < port_count; p++) begin
      if (lane_expected[index2(p)].size() != 0 || lane_active[p] || group[index2(p)].size() != 0)
        return 1'b0;
      if (owed(p) != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // List messages still owed
  function automatic void show_owed(int p, int limit);
    int unsigned number;
    int shown;
    shown = 0;
    if (messages[index2(p)].first(number))
      do
        if (!messages[index2(p)][number].lost && !message_done(p, number) && shown < limit) begin
          message_t info;
          info = messages[index2(p)][number].info;
          $display("owed: port %0d message %0d %s images %0d short %0d, last beat at edge %0d, %0d images seen",
                   p, number, class_name(class_index(info.chan, info.class_code)), info.images,
                   info.short_form, info.last_edge, messages[index2(p)][number].images_seen);
          shown++;
        end
      while (messages[index2(p)].next(number));
  endfunction

  function automatic longint unsigned receive_owed(int p);
    longint unsigned count;
    count = 0;
    for (int index = 0; index < class_slots; index++)
      count += receive_added[p][index] - receive_returned[p][index];
    return count;
  endfunction

  // Check a quiet bench
  function automatic void final_check();
    service();
    for (int p = 0; p < port_count; p++) begin
      int unsigned number;
      if (messages[index2(p)].first(number))
        do begin
          entry_t entry;
          entry = messages[index2(p)][number];
          if (!entry.lost && !entry.header_seen)
            fail($sformatf("port %0d message %0d (%s, %0d images) never delivered", p, number,
                           class_name(class_index(entry.info.chan, entry.info.class_code)), entry.info.images));
          if (!entry.lost && entry.images_seen != int'(entry.info.images))
            fail($sformatf("port %0d message %0d delivered with %0d of %0d images", p, number,
                           entry.images_seen, entry.info.images));
        end while (messages[index2(p)].next(number));
      if (lane_expected[index2(p)].size() != 0)
        fail($sformatf("port %0d %0d captured flits never reached the lanes", p, lane_expected[index2(p)].size()));
      if (receive_owed(p) != 0)
        fail($sformatf("port %0d %0d receive credits never returned", p, receive_owed(p)));
    end
  endfunction

  // Forget earlier tests
  function automatic void forget();
    service();
    for (int p = 0; p < port_count; p++) begin
      messages[index2(p)].delete();
      for (int index = 0; index < class_slots; index++)
        waiting[index2(p)][index4(index)].delete();
      deliveries[index2(p)].delete();
    end
  endfunction

endmodule
