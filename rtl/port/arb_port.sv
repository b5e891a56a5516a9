// Port partition

`ifndef ARB_LOOKAHEAD
`define ARB_LOOKAHEAD 5
`endif

module arb_port #(
  parameter int LOOKAHEAD = `ARB_LOOKAHEAD
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         xb_valid,
  output logic         xb_ready,
  input  logic [1:0]   xb_chan,
  input  logic         xb_sop,
  input  logic [45:0]  xb_desc,
  input  logic [255:0] xb_data,
  output logic [1:0]   xb_crd_valid,
  output logic [3:0]   xb_crd_chan,
  output logic [3:0]   xb_crd_class,
  output logic [5:0]   xb_crd_images,
  input  logic         xb_rxcrd_valid,
  input  logic [3:0]   xb_rxcrd_class,
  input  logic [3:0]   xb_rxcrd_count,

  output logic         tx_valid,
  output logic         tx_sof,
  output logic [255:0] tx_data,
  input  logic         tx_ready,

  input  logic         lp_link_up,
  input  logic         lp_crd_valid,
  input  logic [3:0]   lp_crd_class,
  input  logic [3:0]   lp_crd_count,

  input  logic         cfg_enable,
  input  logic [3:0]   cfg_io_weight,
  input  logic [7:0]   cfg_crd_timeout,
  input  logic [7:0]   cfg_crd_threshold,
  output logic         sts_flit,
  output logic [1:0]   sts_filled,
  output logic [1:0]   sts_empty,
  output logic         sts_stall
);

  // Ingress to queues
  logic [2:0][1:0]                  image_write;
  logic [1:0][127:0]                image_data;
  logic [2:0][1:0][5:0]             free_cell;
  logic [2:0]                       record_write;
  logic [1:0]                       record_class;
  logic [36:0]                      record_data;

  // Queues to window
  logic [2:0][2:0]                  queued;
  logic [2:0]                       record_read;
  logic [2:0][1:0]                  record_read_class;
  logic [2:0][4:0]                  record_read_index;
  logic [2:0][45:0]                 record_out;

  // Window to arbiter
  logic                             window_holds;
  logic [2:0][2:0]                  window_present;
  logic [2:0][2:0]                  head0_valid;
  logic [2:0][2:0]                  head0_short;
  logic [2:0][2:0]                  head0_half;
  logic [2:0][2:0][2:0]             head0_images;
  logic [2:0][2:0]                  head1_valid;
  logic [2:0][2:0]                  head1_half;
  logic [2:0][2:0][2:0]             head1_images;
  logic [2:0][2:0][LOOKAHEAD-1:0]   head0_select;
  logic [2:0][2:0][LOOKAHEAD-1:0]   head1_select;
  logic [2:0][LOOKAHEAD-1:0][33:0]  entry_record;
  logic [2:0][2:0][1:0]             take;
  logic [2:0][2:0]                  unblocked;

  // Window to queues, at 2 places only
  logic [2:0]                       remove;
  logic [2:0][1:0]                  remove_class;
  logic [2:0][4:0]                  remove_index;
  logic [2:0][1:0]                  release_valid;
  logic [2:0][1:0][4:0]             release_index;

  // Arbiter to datapath and queues
  logic                             beat_valid;
  logic [2:0]                       beat_index;
  logic                             beat_kind;
  logic [2:0]                       continued;
  logic [1:0]                       slot_valid;
  logic [1:0][1:0]                  slot_chan;
  logic [1:0]                       slot_half;
  logic [1:0][5:0]                  slot_cell;
  logic [2:0][1:0][1:0]             drop;
  logic [2:0][1:0][1:0][5:0]        drop_cell;

  // Datapath to queues and credit return
  logic [2:0][1:0]                  image_read;
  logic [2:0][1:0][5:0]             image_read_cell;
  logic [2:0][1:0][127:0]           image_out;
  logic                             crd_due;
  logic                             field_take;
  logic [15:0]                      field;

  // The flow stitches the scan chains
  assign scan_out = '0;

  ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .xb_valid     (xb_valid),
    .xb_ready     (xb_ready),
    .xb_chan      (xb_chan),
    .xb_sop       (xb_sop),
    .xb_desc      (xb_desc[5:0]),
    .xb_data      (xb_data),
    .image_write  (image_write),
    .image_data   (image_data),
    .free_cell    (free_cell),
    .record_write (record_write),
    .record_class (record_class),
    .record_data  (record_data)
  );

  msg_queue #(
    .LOOKAHEAD (LOOKAHEAD)
  ) u_queue_io (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .image_write       (image_write[0]),
    .image_data        (image_data),
    .free_cell         (free_cell[0]),
    .record_write      (record_write[0]),
    .record_class      (record_class),
    .record_data       (record_data),
    .queued            (queued[0]),
    .record_read       (record_read[0]),
    .record_read_class (record_read_class[0]),
    .record_read_index (record_read_index[0]),
    .record_out        (record_out[0]),
    .remove            (remove[0]),
    .remove_class      (remove_class[0]),
    .remove_index      (remove_index[0]),
    .release_valid     (release_valid[0]),
    .release_index     (release_index[0]),
    .image_read        (image_read[0]),
    .image_read_cell   (image_read_cell[0]),
    .image_out         (image_out[0]),
    .drop              (drop[0]),
    .drop_cell         (drop_cell[0])
  );

  msg_queue #(
    .LOOKAHEAD (LOOKAHEAD)
  ) u_queue_cache (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .image_write       (image_write[1]),
    .image_data        (image_data),
    .free_cell         (free_cell[1]),
    .record_write      (record_write[1]),
    .record_class      (record_class),
    .record_data       (record_data),
    .queued            (queued[1]),
    .record_read       (record_read[1]),
    .record_read_class (record_read_class[1]),
    .record_read_index (record_read_index[1]),
    .record_out        (record_out[1]),
    .remove            (remove[1]),
    .remove_class      (remove_class[1]),
    .remove_index      (remove_index[1]),
    .release_valid     (release_valid[1]),
    .release_index     (release_index[1]),
    .image_read        (image_read[1]),
    .image_read_cell   (image_read_cell[1]),
    .image_out         (image_out[1]),
    .drop              (drop[1]),
    .drop_cell         (drop_cell[1])
  );

  msg_queue #(
    .LOOKAHEAD (LOOKAHEAD)
  ) u_queue_mem (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .image_write       (image_write[2]),
    .image_data        (image_data),
    .free_cell         (free_cell[2]),
    .record_write      (record_write[2]),
    .record_class      (record_class),
    .record_data       (record_data),
    .queued            (queued[2]),
    .record_read       (record_read[2]),
    .record_read_class (record_read_class[2]),
    .record_read_index (record_read_index[2]),
    .record_out        (record_out[2]),
    .remove            (remove[2]),
    .remove_class      (remove_class[2]),
    .remove_index      (remove_index[2]),
    .release_valid     (release_valid[2]),
    .release_index     (release_index[2]),
    .image_read        (image_read[2]),
    .image_read_cell   (image_read_cell[2]),
    .image_out         (image_out[2]),
    .drop              (drop[2]),
    .drop_cell         (drop_cell[2])
  );

  lookahead #(
    .LOOKAHEAD (LOOKAHEAD)
  ) u_lookahead (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .queued            (queued),
    .record_read       (record_read),
    .record_read_class (record_read_class),
    .record_read_index (record_read_index),
    .record_in         (record_out),
    .take              (take),
    .unblocked         (unblocked),
    .remove            (remove),
    .remove_class      (remove_class),
    .remove_index      (remove_index),
    .release_valid     (release_valid),
    .release_index     (release_index),
    .holds             (window_holds),
    .present           (window_present),
    .head0_valid       (head0_valid),
    .head0_short       (head0_short),
    .head0_half        (head0_half),
    .head0_images      (head0_images),
    .head1_valid       (head1_valid),
    .head1_half        (head1_half),
    .head1_images      (head1_images),
    .head0_select      (head0_select),
    .head1_select      (head1_select),
    .entry_record      (entry_record)
  );

  slot_arbiter #(
    .LOOKAHEAD (LOOKAHEAD)
  ) u_slot_arbiter (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .lp_link_up    (lp_link_up),
    .lp_crd_valid  (lp_crd_valid),
    .lp_crd_class  (lp_crd_class),
    .lp_crd_count  (lp_crd_count),
    .tx_ready      (tx_ready),
    .cfg_enable    (cfg_enable),
    .cfg_io_weight (cfg_io_weight),
    .crd_due       (crd_due),
    .window_holds  (window_holds),
    .window_present (window_present),
    .queued        (queued),
    .head0_valid   (head0_valid),
    .head0_short   (head0_short),
    .head0_half    (head0_half),
    .head0_images  (head0_images),
    .head1_valid   (head1_valid),
    .head1_half    (head1_half),
    .head1_images  (head1_images),
    .head0_select  (head0_select),
    .head1_select  (head1_select),
    .entry_record  (entry_record),
    .take          (take),
    .unblocked     (unblocked),
    .field_take    (field_take),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_kind     (beat_kind),
    .continued     (continued),
    .slot_valid    (slot_valid),
    .slot_chan     (slot_chan),
    .slot_half     (slot_half),
    .slot_cell     (slot_cell),
    .drop          (drop),
    .drop_cell     (drop_cell),
    .xb_crd_valid  (xb_crd_valid),
    .xb_crd_chan   (xb_crd_chan),
    .xb_crd_class  (xb_crd_class),
    .xb_crd_images (xb_crd_images),
    .sts_flit      (sts_flit),
    .sts_filled    (sts_filled),
    .sts_empty     (sts_empty),
    .sts_stall     (sts_stall)
  );

  flit_datapath u_flit_datapath (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_kind       (beat_kind),
    .continued       (continued),
    .slot_valid      (slot_valid),
    .slot_chan       (slot_chan),
    .slot_half       (slot_half),
    .slot_cell       (slot_cell),
    .image_read      (image_read),
    .image_read_cell (image_read_cell),
    .image_out       (image_out),
    .field_take      (field_take),
    .field           (field),
    .tx_valid        (tx_valid),
    .tx_sof          (tx_sof),
    .tx_data         (tx_data)
  );

  crd_return u_crd_return (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .xb_rxcrd_valid    (xb_rxcrd_valid),
    .xb_rxcrd_class    (xb_rxcrd_class),
    .xb_rxcrd_count    (xb_rxcrd_count),
    .cfg_crd_timeout   (cfg_crd_timeout),
    .cfg_crd_threshold (cfg_crd_threshold),
    .due               (crd_due),
    .field_take        (field_take),
    .field             (field)
  );

endmodule
