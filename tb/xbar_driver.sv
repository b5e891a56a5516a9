// Crossbar driver of one port

module xbar_driver #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         ready,
  output logic         valid,
  output logic [1:0]   chan,
  output logic         sop,
  output logic [45:0]  desc,
  output logic [255:0] data,
  input  logic [1:0]   crd_valid,
  input  logic [3:0]   crd_chan,
  input  logic [3:0]   crd_class,
  input  logic [5:0]   crd_images
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam int SCAN_DEPTH = 16;

  // Credits outstanding, per channel and class
  int          header_out [3][3] = '{default: '{default: 0}};
  int          image_out [3][3] = '{default: '{default: 0}};
  message_t    unreturned [4][4][$];

  // Message on the wire
  bit          active = 1'b0;
  request_t    current;
  message_t    record;
  int          beat = 0;
  int          beats = 0;

  // Statistics
  longint unsigned messages_sent = 0;
  longint unsigned returns_seen = 0;
  longint unsigned messages_abandoned = 0;

  int          trace_port = -1;

  initial begin
    void'($value$plusargs("trace_port=%d", trace_port));
    valid = 1'b0;
    chan = 2'd0;
    sop = 1'b0;
    desc = '0;
    data = '0;
  end

  // Apply the credit rules with the reserve
  function automatic bit fits(request_t request);
    int headers, images;
    headers = 0;
    images = 0;
    for (int j = 0; j < 3; j++) begin
      int h, d;
      h = header_out[request.chan][j];
      d = image_out[request.chan][j];
      if (j == int'(request.class_code)) begin
        h += 1;
        d += image_cost(request.images);
      end
      headers += (h > HEADER_RESERVE) ? h : HEADER_RESERVE;
      images += (d > IMAGE_RESERVE) ? d : IMAGE_RESERVE;
    end
    return headers <= HEADER_CREDITS && images <= IMAGE_CREDITS;
  endfunction

  function automatic int outstanding();
    int total;
    total = 0;
    for (int c = 0; c < 3; c++)
      for (int j = 0; j < 3; j++)
        total += header_out[c][j];
    return total;
  endfunction

  // Pick the next message that fits, keeping class order
  function automatic bit pick(output request_t request);
    bit blocked [12];
    int depth;
    blocked = '{default: 1'b0};
    depth = in_order[PORT] ? 1 : SCAN_DEPTH;
    for (int k = 0; k < send_queue[PORT].size() && k < depth; k++) begin
      request_t candidate;
      int index;
      candidate = send_queue[PORT][k];
      index = class_index(candidate.chan, candidate.class_code);
      if (candidate.not_before > core_edge + 1) begin
        if (in_order[PORT])
          return 1'b0;
        blocked[index] = 1'b1;
      end else if (!blocked[index] && fits(candidate)) begin
        request = candidate;
        send_queue[PORT].delete(k);
        return 1'b1;
      end else begin
        blocked[index] = 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [255:0] beat_data(int k);
    logic [255:0] value;
    value[127:0] = image_data(PORT, record.number, 2 * k, current.class_code, current.images, current.short_form);
    if (2 * k + 1 < int'(current.images))
      value[255:128] = image_data(PORT, record.number, 2 * k + 1, current.class_code, current.images,
                                  current.short_form);
    else
      value[255:128] = {$urandom, $urandom, $urandom, $urandom};
    return value;
  endfunction

  // Take one credit return
  function automatic void take_return(int lane, longint unsigned edge_number);
    int c, j, images;
    message_t oldest;
    c = int'(crd_chan[2*lane +: 2]);
    j = int'(crd_class[2*lane +: 2]);
    images = int'(crd_images[3*lane +: 3]);
    if (c > 2 || j > 2)
      fail($sformatf("port %0d credit return lane %0d names channel %0d class %0d", PORT, lane, c, j));
    if (images != 2 && images != 4 && images != 6)
      fail($sformatf("port %0d credit return lane %0d of %0d image credits (valid %b images %h chan %h class %h)", PORT, lane, images, crd_valid, crd_images, crd_chan, crd_class));
    if (unreturned[index2(c)][index2(j)].size() == 0)
      fail($sformatf("port %0d credit return for %s at edge %0d with nothing outstanding",
                     PORT, class_name(4 * c + j), edge_number));
    oldest = unreturned[index2(c)][index2(j)][0];
    if (image_cost(oldest.images) != images && unreturned[index2(c)][index2(j)].size() > 1
        && image_cost(unreturned[index2(c)][index2(j)][1].images) == images && lane == 0 && crd_valid[1]
        && crd_chan[3:2] == crd_chan[1:0] && crd_class[3:2] == crd_class[1:0]) begin
      oldest = unreturned[index2(c)][index2(j)][1];
      unreturned[index2(c)][index2(j)].delete(1);
    end else begin
      if (image_cost(oldest.images) != images)
        fail($sformatf("port %0d returns %0d image credits of %s, message %0d cost %0d",
                       PORT, images, class_name(4 * c + j), oldest.number, image_cost(oldest.images)));
      void'(unreturned[index2(c)][index2(j)].pop_front());
    end
    if (oldest.last_edge == 0 || edge_number < oldest.last_edge + 3)
      fail($sformatf("port %0d credits of message %0d returned at edge %0d, its last beat was at %0d",
                     PORT, oldest.number, edge_number, oldest.last_edge));
    header_out[c][j]--;
    image_out[c][j] -= images;
    returns_seen++;
    hit($sformatf("return.lane%0d", lane));
  endfunction

  always @(posedge clk) begin
    longint unsigned edge_number;
    edge_number = core_edge;

    // Take credit returns, which mean nothing while ready is low
    if (ready && crd_valid[0])
      take_return(0, edge_number);
    if (ready && crd_valid[1])
      take_return(1, edge_number);
    if (ready && crd_valid == 2'b11)
      hit("return.both_lanes");

    // Drop every credit while ready is low, and start both halves again
    if (!ready) begin
      for (int c = 0; c < 3; c++)
        next_half[PORT][c] = 1'b0;
      for (int c = 0; c < 3; c++)
        for (int j = 0; j < 3; j++) begin
          header_out[c][j] = 0;
          image_out[c][j] = 0;
          unreturned[index2(c)][index2(j)].delete();
        end
      if (active && beat != 0) begin
        active = 1'b0;
        messages_abandoned++;
        hit("message.abandoned_by_reset");
      end
    end

    // Count an accepted beat
    if (valid && ready) begin
      if (beat == 0) begin
        record.first_edge = edge_number;
        record.last_edge = 0;
        record.first_half = next_half[PORT][current.chan];
        next_half[PORT][current.chan] ^= current.images[0];
        header_out[current.chan][current.class_code]++;
        image_out[current.chan][current.class_code] += image_cost(current.images);
        unreturned[index2(current.chan)][index2(current.class_code)].push_back(record);
      end
      beat++;
      if (beat == beats) begin
        record.last_edge = edge_number;
        for (int k = 0; k < unreturned[index2(current.chan)][index2(current.class_code)].size(); k++)
          if (unreturned[index2(current.chan)][index2(current.class_code)][k].number == record.number)
            unreturned[index2(current.chan)][index2(current.class_code)][k].last_edge = edge_number;
        sent[PORT].push_back(record);
        if (trace_port == PORT)
          $display("trace: port %0d message %0d %s images %0d short %0d beats %0d to %0d", PORT, record.number,
                   class_name(class_index(record.chan, record.class_code)), record.images, record.short_form,
                   record.first_edge, record.last_edge);
        messages_sent++;
        active = 1'b0;
      end
    end

    // Present the next beat
    if (!active) begin
      request_t request;
      if (pick(request)) begin
        current = request;
        record.number = next_number[PORT];
        next_number[PORT]++;
        record.chan = request.chan;
        record.class_code = request.class_code;
        record.images = request.images;
        record.short_form = request.short_form;
        record.first_half = 1'b0;
        record.first_edge = 0;
        record.last_edge = 0;
        beat = 0;
        beats = (int'(request.images) + 1) / 2;
        active = 1'b1;
      end
    end
    driver_busy[PORT] = active;
    if (active) begin
      valid <= 1'b1;
      chan <= current.chan;
      sop <= (beat == 0);
      desc <= (beat == 0) ? {current.tag, current.short_form, current.class_code, current.images}
                          : {14'($urandom), $urandom};
      data <= beat_data(beat);
    end else begin
      valid <= 1'b0;
      chan <= 2'($urandom);
      sop <= 1'($urandom);
      desc <= {14'($urandom), $urandom};
      data <= {8{$urandom}};
    end
  end

endmodule
