// Logical-PHY macro model

module lphy_quad (
  input  logic          clk,
  input  logic          lane_clk,
  input  logic          lane_rst_n,
  input  logic [3:0]    port_en,
  input  logic          tx0_valid,
  input  logic          tx1_valid,
  input  logic          tx2_valid,
  input  logic          tx3_valid,
  input  logic          tx0_sof,
  input  logic          tx1_sof,
  input  logic          tx2_sof,
  input  logic          tx3_sof,
  input  logic [255:0]  tx0_data,
  input  logic [255:0]  tx1_data,
  input  logic [255:0]  tx2_data,
  input  logic [255:0]  tx3_data,
  output logic          tx0_ready,
  output logic          tx1_ready,
  output logic          tx2_ready,
  output logic          tx3_ready,
  output logic          lp0_crd_valid,
  output logic          lp1_crd_valid,
  output logic          lp2_crd_valid,
  output logic          lp3_crd_valid,
  output logic [3:0]    lp0_crd_class,
  output logic [3:0]    lp1_crd_class,
  output logic [3:0]    lp2_crd_class,
  output logic [3:0]    lp3_crd_class,
  output logic [3:0]    lp0_crd_count,
  output logic [3:0]    lp1_crd_count,
  output logic [3:0]    lp2_crd_count,
  output logic [3:0]    lp3_crd_count,
  output logic [3:0]    link_up,
  output logic [1023:0] lane_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import lphy_model_pkg::*;

  localparam int HISTORY = 64;
  localparam int CUT_GRACE = 4;

  logic [3:0]   tx_valid;
  logic [3:0]   tx_sof;
  logic [255:0] tx_data [PORTS];
  logic [3:0]   tx_ready = 4'h0;
  logic [3:0]   crd_valid = 4'h0;
  logic [3:0]   crd_class [PORTS] = '{default: 4'h0};
  logic [3:0]   crd_count [PORTS] = '{default: 4'h0};

  // Gather the port pins
  assign tx_valid = {tx3_valid, tx2_valid, tx1_valid, tx0_valid};
  assign tx_sof = {tx3_sof, tx2_sof, tx1_sof, tx0_sof};
  assign tx_data[0] = tx0_data;
  assign tx_data[1] = tx1_data;
  assign tx_data[2] = tx2_data;
  assign tx_data[3] = tx3_data;
  assign tx0_ready = tx_ready[0];
  assign tx1_ready = tx_ready[1];
  assign tx2_ready = tx_ready[2];
  assign tx3_ready = tx_ready[3];
  assign lp0_crd_valid = crd_valid[0];
  assign lp1_crd_valid = crd_valid[1];
  assign lp2_crd_valid = crd_valid[2];
  assign lp3_crd_valid = crd_valid[3];
  assign lp0_crd_class = crd_class[0];
  assign lp1_crd_class = crd_class[1];
  assign lp2_crd_class = crd_class[2];
  assign lp3_crd_class = crd_class[3];
  assign lp0_crd_count = crd_count[0];
  assign lp1_crd_count = crd_count[1];
  assign lp2_crd_count = crd_count[2];
  assign lp3_crd_count = crd_count[3];

  // Core side
  longint unsigned edge_count = 0;
  logic [255:0]    beats [PORTS][8];
  longint unsigned beat_edges [PORTS][8];
  int              beats_held [PORTS] = '{default: 0};
  bit              flit_spoilt [PORTS] = '{default: 1'b0};
  int              cut_wait [PORTS] = '{default: 0};
  bit              link_seen [PORTS] = '{default: 1'b0};
  bit              ready_history [PORTS][HISTORY] = '{default: '{default: 1'b0}};
  int              gap_flits [PORTS] = '{default: 0};
  int              gap_edges [PORTS] = '{default: 0};
  grant_t          session_grants [PORTS][$];
  logic [2047:0]   buffer [PORTS][$];

  // Lane side
  bit              lane_link [PORTS] = '{default: 1'b0};
  int              down_count [PORTS] = '{default: 0};
  int              up_count [PORTS] = '{default: 0};
  int              lane_beat [PORTS] = '{default: 0};
  logic [2047:0]   lane_flit [PORTS] = '{default: '0};
  bit              lane_carries [PORTS] = '{default: 1'b0};
  bit              lane_reset_seen = 1'b0;

  initial begin
    link_up = 4'h0;
    lane_data = '0;
  end

  task automatic report(string message);
    model_errors++;
    $display("BENCH FAIL lphy_quad: %s", message);
    $error("lphy_quad: %s", message);
    $finish;
  endtask

  // Publish the beats held
  task automatic publish(int p, bit dropped);
    for (int b = 0; b < beats_held[p]; b++)
      captures.push_back('{port: 2'(p), edge_number: beat_edges[p][b], session: session[p],
                           beat: 3'(b), dropped: dropped, data: beats[p][b]});
  endtask

  function automatic logic [2047:0] held_flit(int p);
    logic [2047:0] flit;
    for (int b = 0; b < 8; b++)
      flit[256*b +: 256] = beats[p][b];
    return flit;
  endfunction

  // Capture beats at the clock pin
  always @(posedge clk) begin

    // Check that the port enables rise at their edge after a core reset
    if (core_release_timed) begin
      longint signed after;
      after = longint'(edge_count) + 1 - longint'(core_release_edge);
      if (after <= PORT_ENABLE_EDGE && port_en != 4'h0)
        report($sformatf("port_en %b high at edge %0d after the core reset release", port_en, after));
      if (after == PORT_ENABLE_EDGE + 1) begin
        if (port_en != 4'hF)
          report($sformatf("port_en %b still low at edge %0d after the core reset release", port_en, after));
        core_release_timed = 1'b0;
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      bit link_now;
      int occupancy;
      bit ready_next;
      link_now = link_up[p];

      // Follow the link
      if (link_now && !link_seen[p]) begin
        session[p]++;
        session_grants[port_index(p)] = link_up_grants[port_index(p)];
        link_rise_edge[p] = edge_count;
      end
      if (!link_now && link_seen[p]) begin
        flit_spoilt[p] = (beats_held[p] != 0);
        session_grants[port_index(p)].delete();
        link_fall_edge[p] = edge_count;
      end
      link_seen[p] = link_now;
      link_state[p] = link_now;

      // Judge a flit cut short
      if (cut_wait[p] != 0) begin
        if (!port_en[p] || !link_now)
          cut_wait[p] = 0;
        else if (--cut_wait[p] == 0)
          report($sformatf("port %0d flit cut short while the link stayed up", p));
      end

      // Frame the beat
      if (tx_valid[p]) begin
        if (tx_sof[p]) begin
          if (flits_before_hold[p] != 0) begin
            flits_before_hold[p]--;
            if (flits_before_hold[p] == 0)
              ready_hold_low[p] = 1'b1;
          end

          // Start a gap after every ready_gap - 1 flits. The port samples tx_ready as driven ready_loop edges
          // before beat 0, so holding it low from this edge for 16 - ready_loop edges moves the earliest next
          // beat 0 from 8 to 16 edges after this one, and the port loses exactly one flit time.
          if (ready_gap > 1) begin
            gap_flits[p]++;
            if (gap_flits[p] >= ready_gap - 1) begin
              gap_flits[p] = 0;
              gap_edges[p] = 16 - ready_loop;
            end
          end
          if (beats_held[p] != 0) begin
            if (port_en[p] && link_now && !flit_spoilt[p])
              report($sformatf("port %0d tx_sof at beat %0d", p, beats_held[p]));
            publish(p, 1'b1);
          end
          beats_held[p] = 0;
          flit_spoilt[p] = !link_now;
          if (link_now && edge_count >= longint'(ready_loop)
              && !ready_history[p][(edge_count - longint'(ready_loop)) % HISTORY])
            report($sformatf("port %0d flit started at edge %0d while tx_ready was low", p, edge_count - 5));
        end else if (beats_held[p] == 0) begin
          if (link_now && port_en[p] && cut_wait[p] == 0)
            report($sformatf("port %0d beat without tx_sof outside a flit", p));
          flit_spoilt[p] = 1'b1;
        end
        if (!link_now)
          flit_spoilt[p] = 1'b1;
        beats[p][beats_held[p]] = tx_data[p];
        beat_edges[p][beats_held[p]] = edge_count;
        beats_held[p]++;
        if (beats_held[p] == 8) begin
          logic [2047:0] flit;
          flit = held_flit(p);
          if (flit[2047:2000] != '0)
            report($sformatf("port %0d FEC bytes not zero from the partition", p));
          if (!flit_spoilt[p]) begin
            if (ready_mode == READY_LEVEL && buffer[port_index(p)].size() >= buffer_flits)
              report($sformatf("port %0d flit buffer overflow", p));
            buffer[port_index(p)].push_back(flit);
          end
          publish(p, flit_spoilt[p]);
          beats_held[p] = 0;
          flit_spoilt[p] = 1'b0;
        end
      end else if (beats_held[p] != 0) begin
        publish(p, 1'b1);
        beats_held[p] = 0;
        if (port_en[p] && link_now)
          cut_wait[p] = CUT_GRACE;
        flit_spoilt[p] = 1'b0;
      end

      // Drive ready from the buffer level
      occupancy = buffer[port_index(p)].size() + ((beats_held[p] != 0) ? 1 : 0);
      buffer_level[p] = occupancy;
      if (occupancy > buffer_peak[p])
        buffer_peak[p] = occupancy;
      if (ready_mode == READY_ALWAYS)
        ready_next = 1'b1;
      else
        ready_next = (buffer_flits - occupancy) >= 2;
      if (ready_hold_low[p])
        ready_next = 1'b0;
      if (gap_edges[p] != 0) begin
        ready_next = 1'b0;
        gap_edges[p]--;
      end
      tx_ready[p] <= ready_next;
      ready_history[p][edge_count % HISTORY] = ready_next;

      // Grant link-partner credits, a timed grant at its own edge
      if (timed_grants[port_index(p)].size() != 0 && timed_grants[port_index(p)][0].edge_number < edge_count)
        report($sformatf("port %0d timed grant for edge %0d still queued at edge %0d", p,
                         timed_grants[port_index(p)][0].edge_number, edge_count));
      if (timed_grants[port_index(p)].size() != 0 && timed_grants[port_index(p)][0].edge_number == edge_count) begin
        timed_grant_t timed;
        timed = timed_grants[port_index(p)].pop_front();
        if (!link_now)
          report($sformatf("port %0d timed grant at edge %0d while the link is down", p, edge_count));
        crd_valid[p] <= 1'b1;
        crd_class[p] <= timed.class_index;
        crd_count[p] <= timed.count;
        grants.push_back('{port: 2'(p), edge_number: edge_count, session: session[p],
                           class_index: timed.class_index, count: timed.count});
      end else if (link_now && (session_grants[port_index(p)].size() != 0 || grant_queue[port_index(p)].size() != 0)) begin
        grant_t grant;
        if (session_grants[port_index(p)].size() != 0)
          grant = session_grants[port_index(p)].pop_front();
        else
          grant = grant_queue[port_index(p)].pop_front();
        crd_valid[p] <= 1'b1;
        crd_class[p] <= grant.class_index;
        crd_count[p] <= grant.count;
        grants.push_back('{port: 2'(p), edge_number: edge_count, session: session[p],
                           class_index: grant.class_index, count: grant.count});
      end else begin
        crd_valid[p] <= 1'b0;
      end
      grants_left[p] = session_grants[port_index(p)].size() + grant_queue[port_index(p)].size()
                       + timed_grants[port_index(p)].size();
    end
    edge_count++;
    core_edge = edge_count;
  end

  // Emit one lane word
  task automatic emit(int p, logic [1:0] kind, logic [255:0] word, int flushed);
    lane_word_t record;
    record = '{port: 2'(p), kind: kind, beat: 3'(lane_beat[p]), flushed: flushed, data: word};
    lane_now[p] = record;
    lane_words.push_back(record);
  endtask

  task automatic flush(int p);
    int flushed;
    flushed = buffer[port_index(p)].size();
    buffer[port_index(p)].delete();
    if (flushed != 0 || lane_beat[p] != 0)
      emit(p, LANE_FLUSH, '0, flushed);
    lane_beat[p] = 0;
  endtask

  // Bring links up and stripe flits onto the lanes
  always @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        lane_link[p] = 1'b0;
        down_count[p] = lane_reset_seen ? down_count[p] + 1 : 0;
        up_count[p] = 0;
        flush(p);
        emit(p, LANE_DOWN, '0, 0);
      end
      lane_reset_seen = 1'b1;
      link_up <= 4'h0;
      lane_data <= '0;
    end else begin
      lane_reset_seen = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        logic [255:0] word;

        // Follow port_en
        if (lane_link[p]) begin
          if (!port_en[p]) begin
            lane_link[p] = 1'b0;
            down_count[p] = 0;
            up_count[p] = 0;
          end
        end else begin
          if (down_count[p] < link_down_hold)
            down_count[p]++;
          up_count[p] = port_en[p] ? up_count[p] + 1 : 0;
          if (down_count[p] >= link_down_hold && up_count[p] >= link_up_delay) begin
            lane_link[p] = 1'b1;
            lane_beat[p] = 0;
          end
        end

        // Drive the lane word
        if (!lane_link[p]) begin
          flush(p);
          word = '0;
          emit(p, LANE_DOWN, word, 0);
        end else begin
          if (lane_beat[p] == 0) begin
            if (buffer[port_index(p)].size() != 0) begin
              lane_flit[p] = add_fec(buffer[port_index(p)].pop_front());
              lane_carries[p] = 1'b1;
            end else begin
              lane_flit[p] = '0;
              lane_carries[p] = 1'b0;
              idle_flits[p]++;
            end
          end
          word = lane_flit[p][256*lane_beat[p] +: 256];
          emit(p, lane_carries[p] ? LANE_FLIT : LANE_IDLE, word, 0);
          lane_beat[p] = (lane_beat[p] + 1) % 8;
        end
        lane_data[256*p +: 256] <= word;
        link_up[p] <= lane_link[p];
      end
    end
  end

endmodule
