// Descriptor look-ahead of the three channels

module lookahead #(
  parameter int LOOKAHEAD = 5
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic [2:0][2:0]                        queued,
  output logic [2:0]                             record_read,
  output logic [2:0][1:0]                        record_read_class,
  input  logic [2:0][4:0]                        record_read_index,
  input  logic [2:0][45:0]                       record_in,

  input  logic [2:0][2:0][1:0]                   take,
  input  logic [2:0][2:0]                        unblocked,
  output logic [2:0]                             remove,
  output logic [2:0][1:0]                        remove_class,
  output logic [2:0][4:0]                        remove_index,
  output logic [2:0][1:0]                        release_valid,
  output logic [2:0][1:0][4:0]                   release_index,

  output logic                                   holds,
  output logic [2:0][2:0]                        present,
  output logic [2:0][2:0]                        head0_valid,
  output logic [2:0][2:0]                        head0_short,
  output logic [2:0][2:0]                        head0_half,
  output logic [2:0][2:0][2:0]                   head0_images,
  output logic [2:0][2:0]                        head1_valid,
  output logic [2:0][2:0]                        head1_half,
  output logic [2:0][2:0][2:0]                   head1_images,
  output logic [2:0][2:0][LOOKAHEAD-1:0]         head0_select,
  output logic [2:0][2:0][LOOKAHEAD-1:0]         head1_select,
  output logic [2:0][LOOKAHEAD-1:0][33:0]        entry_record
);

  logic [2:0] channel_holds;

  for (genvar ch = 0; ch < 3; ch++) begin : g_channel
    window #(
      .LOOKAHEAD (LOOKAHEAD)
    ) u_window (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .queued            (queued[ch]),
      .record_read       (record_read[ch]),
      .record_read_class (record_read_class[ch]),
      .record_read_index (record_read_index[ch]),
      .record_in         (record_in[ch]),
      .take              (take[ch]),
      .unblocked         (unblocked[ch]),
      .remove            (remove[ch]),
      .remove_class      (remove_class[ch]),
      .remove_index      (remove_index[ch]),
      .release_valid     (release_valid[ch]),
      .release_index     (release_index[ch]),
      .holds             (channel_holds[ch]),
      .present           (present[ch]),
      .head0_valid       (head0_valid[ch]),
      .head0_short       (head0_short[ch]),
      .head0_half        (head0_half[ch]),
      .head0_images      (head0_images[ch]),
      .head1_valid       (head1_valid[ch]),
      .head1_half        (head1_half[ch]),
      .head1_images      (head1_images[ch]),
      .head0_select      (head0_select[ch]),
      .head1_select      (head1_select[ch]),
      .entry_record      (entry_record[ch])
    );
  end

  assign holds = |channel_holds;

endmodule
