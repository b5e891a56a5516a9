// Slot choice for one beat of one flit kind

module beat_decide #(
  parameter int CLASSES = 3
) (
  input  logic [2:0]               beat,
  input  logic                     open_valid,
  input  logic [1:0]               open_chan,
  input  logic [2:0]               open_left,
  input  logic                     open_half,
  input  logic [CLASSES-1:0][1:0]  class_chan,
  input  logic [CLASSES-1:0]       head0_valid,
  input  logic [CLASSES-1:0]       head0_short,
  input  logic [CLASSES-1:0]       head0_half,
  input  logic [CLASSES-1:0][2:0]  head0_images,
  input  logic [CLASSES-1:0]       head1_valid,
  input  logic [CLASSES-1:0]       head1_half,
  input  logic [CLASSES-1:0][2:0]  head1_images,
  input  logic [CLASSES-1:0]       credit_one,
  input  logic [CLASSES-1:0]       credit_two,
  input  logic [CLASSES-1:0]       pointer,

  output logic                     a_image,
  output logic                     a_continue,
  output logic [CLASSES-1:0]       a_pick,
  output logic                     a_half,
  output logic [1:0]               a_chan,
  output logic                     a_finish,
  output logic                     b_image,
  output logic                     b_continue,
  output logic [CLASSES-1:0]       b_pick,
  output logic                     b_half,
  output logic [1:0]               b_chan,
  output logic                     b_finish,
  output logic [2:0]               left,
  output logic [CLASSES-1:0]       pointer_next
);

  logic                             first_slot;
  logic                             last_beat;
  logic                             a_skip;
  logic                             a_new;
  logic [2:0]                       a_images;
  logic [2:0]                       a_left;
  logic [CLASSES-1:0]               a_request;
  logic [CLASSES-1:0][CLASSES-1:0]  b_after;
  logic [CLASSES-1:0]               b_alone_request;
  logic [CLASSES-1:0]               b_alone;
  logic [CLASSES-1:0]               b_candidate_half;
  logic [CLASSES-1:0][2:0]          b_candidate_images;
  logic                             b_new;
  logic [2:0]                       b_images;

  assign first_slot = beat == 3'd0;
  assign last_beat = beat == 3'd7;

  // Slot A continues the open message, except in slot 0, which never carries data
  assign a_skip = open_valid & first_slot;
  assign a_continue = open_valid & !first_slot;

  // Slot A otherwise starts the oldest message in round-robin order, a short one in slot 0
  assign a_request = open_valid ? '0 : head0_valid & credit_one & (first_slot ? head0_short : '1);

  rr_pick #(
    .WIDTH (CLASSES)
  ) u_a_pick (
    .request (a_request),
    .start   (pointer),
    .grant   (a_pick)
  );

  always_comb begin
    a_new = |a_pick;
    a_images = '0;
    a_half = open_half;
    a_chan = open_chan;
    if (!open_valid) begin
      a_half = |(a_pick & head0_half);
      a_chan = '0;
      for (int c = 0; c < CLASSES; c++) begin
        a_images = a_images | ({3{a_pick[c]}} & head0_images[c]);
        a_chan = a_chan | ({2{a_pick[c]}} & class_chan[c]);
      end
    end
  end

  assign a_image = a_continue | a_new;

  // Count the images left after slot A
  always_comb begin
    if (a_skip) begin
      a_left = open_left;
    end
    else if (a_continue) begin
      a_left = open_left - 3'd1;
    end
    else if (a_new) begin
      a_left = a_images - 3'd1;
    end
    else begin
      a_left = '0;
    end
  end

  assign a_finish = a_image && a_left == 3'd0;

  // Slot B continues the message of slot A while it has images left
  assign b_continue = !last_beat && a_left != 3'd0;

  // Slot B otherwise starts a message that keeps the two images of the beat in different halves. Its pick is
  // made for every start that slot A can make, alongside slot A, and the one that slot A made is taken.
  for (genvar s = 0; s < CLASSES; s++) begin : g_after
    logic [CLASSES-1:0] request;

    always_comb begin
      for (int c = 0; c < CLASSES; c++) begin
        if (c == s) begin
          request[c] = head1_valid[c] && credit_two[c] && head1_half[c] != head0_half[s];
        end
        else begin
          request[c] = head0_valid[c] && credit_one[c] && !(class_chan[c] == class_chan[s] && head0_half[c] == head0_half[s]);
        end
      end
      if (last_beat || head0_images[s] != 3'd1) begin
        request = '0;
      end
    end

    rr_pick #(
      .WIDTH (CLASSES)
    ) u_b_pick (
      .request (request),
      .start   (CLASSES'(1) << ((s + 1) % CLASSES)),
      .grant   (b_after[s])
    );
  end

  // Slot B when slot A starts nothing
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      b_alone_request[c] = head0_valid[c] && credit_one[c] && !(a_continue && class_chan[c] == open_chan && head0_half[c] == open_half);
    end
    if (last_beat || (open_valid && a_left != 3'd0)) begin
      b_alone_request = '0;
    end
  end

  rr_pick #(
    .WIDTH (CLASSES)
  ) u_b_alone_pick (
    .request (b_alone_request),
    .start   (pointer),
    .grant   (b_alone)
  );

  always_comb begin
    b_pick = a_new ? '0 : b_alone;
    for (int s = 0; s < CLASSES; s++) begin
      b_pick = b_pick | ({CLASSES{a_pick[s]}} & b_after[s]);
    end
  end

  // Fields of the message that slot B starts
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      b_candidate_half[c] = a_pick[c] ? head1_half[c] : head0_half[c];
      b_candidate_images[c] = a_pick[c] ? head1_images[c] : head0_images[c];
    end
  end

  always_comb begin
    b_new = |b_pick;
    b_images = '0;
    b_half = a_skip ? open_half : !a_half;
    b_chan = a_chan;
    if (!b_continue) begin
      b_half = |(b_pick & b_candidate_half);
      b_chan = '0;
      for (int c = 0; c < CLASSES; c++) begin
        b_images = b_images | ({3{b_pick[c]}} & b_candidate_images[c]);
        b_chan = b_chan | ({2{b_pick[c]}} & class_chan[c]);
      end
    end
  end

  assign b_image = b_continue | b_new;

  // Count the images left for the next beat
  always_comb begin
    if (b_continue) begin
      left = a_left - 3'd1;
    end
    else if (b_new) begin
      left = b_images - 3'd1;
    end
    else begin
      left = a_left;
    end
  end

  assign b_finish = b_image && left == 3'd0;

  // Move the pointer past the last class started
  always_comb begin
    if (b_new) begin
      pointer_next = {b_pick[CLASSES-2:0], b_pick[CLASSES-1]};
    end
    else if (a_new) begin
      pointer_next = {a_pick[CLASSES-2:0], a_pick[CLASSES-1]};
    end
    else begin
      pointer_next = pointer;
    end
  end

endmodule
