// Tile top

module arb_tile (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          fab_clk,
  input  logic          fab_rst_n,
  input  logic          lane_clk,
  input  logic          lane_rst_n,

  // Crossbar port 0
  input  logic          xb0_valid,
  output logic          xb0_ready,
  input  logic [1:0]    xb0_chan,
  input  logic          xb0_sop,
  input  logic [45:0]   xb0_desc,
  input  logic [255:0]  xb0_data,
  output logic [1:0]    xb0_crd_valid,
  output logic [3:0]    xb0_crd_chan,
  output logic [3:0]    xb0_crd_class,
  output logic [5:0]    xb0_crd_images,
  input  logic          xb0_rxcrd_valid,
  input  logic [3:0]    xb0_rxcrd_class,
  input  logic [3:0]    xb0_rxcrd_count,

  // Crossbar port 1
  input  logic          xb1_valid,
  output logic          xb1_ready,
  input  logic [1:0]    xb1_chan,
  input  logic          xb1_sop,
  input  logic [45:0]   xb1_desc,
  input  logic [255:0]  xb1_data,
  output logic [1:0]    xb1_crd_valid,
  output logic [3:0]    xb1_crd_chan,
  output logic [3:0]    xb1_crd_class,
  output logic [5:0]    xb1_crd_images,
  input  logic          xb1_rxcrd_valid,
  input  logic [3:0]    xb1_rxcrd_class,
  input  logic [3:0]    xb1_rxcrd_count,

  // Crossbar port 2
  input  logic          xb2_valid,
  output logic          xb2_ready,
  input  logic [1:0]    xb2_chan,
  input  logic          xb2_sop,
  input  logic [45:0]   xb2_desc,
  input  logic [255:0]  xb2_data,
  output logic [1:0]    xb2_crd_valid,
  output logic [3:0]    xb2_crd_chan,
  output logic [3:0]    xb2_crd_class,
  output logic [5:0]    xb2_crd_images,
  input  logic          xb2_rxcrd_valid,
  input  logic [3:0]    xb2_rxcrd_class,
  input  logic [3:0]    xb2_rxcrd_count,

  // Crossbar port 3
  input  logic          xb3_valid,
  output logic          xb3_ready,
  input  logic [1:0]    xb3_chan,
  input  logic          xb3_sop,
  input  logic [45:0]   xb3_desc,
  input  logic [255:0]  xb3_data,
  output logic [1:0]    xb3_crd_valid,
  output logic [3:0]    xb3_crd_chan,
  output logic [3:0]    xb3_crd_class,
  output logic [5:0]    xb3_crd_images,
  input  logic          xb3_rxcrd_valid,
  input  logic [3:0]    xb3_rxcrd_class,
  input  logic [3:0]    xb3_rxcrd_count,

  // AHB-Lite
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  // PHY column
  output logic [1023:0] lane_data,

  // Scan
  input  logic          scan_en,
  // Chains 8 and 9 are stitched after placement, so their inputs stay
  // open in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]    scan_out
);

  logic                core_rst_sync_n;
  logic                fab_rst_sync_n;

  // Partition to station
  logic [3:0]          port_tx_valid;
  logic [3:0]          port_tx_sof;
  logic [3:0][255:0]   port_tx_data;
  logic [3:0]          port_tx_ready;
  logic [3:0]          port_link_up;
  logic [3:0]          port_crd_valid;
  logic [3:0][3:0]     port_crd_class;
  logic [3:0][3:0]     port_crd_count;

  // Station to macro
  logic [3:0]          phy_tx_valid;
  logic [3:0]          phy_tx_sof;
  logic [3:0][255:0]   phy_tx_data;
  logic [3:0]          phy_tx_ready;
  logic [3:0]          phy_crd_valid;
  logic [3:0][3:0]     phy_crd_class;
  logic [3:0][3:0]     phy_crd_count;
  logic [3:0]          phy_link_up;
  logic [3:0]          link_up;
  logic [3:0]          port_en;

  // Registers to partitions
  logic [3:0]          cfg_enable;
  logic [3:0][3:0]     cfg_io_weight;
  logic [3:0][7:0]     cfg_crd_timeout;
  logic [3:0][7:0]     cfg_crd_threshold;
  logic [3:0]          sts_flit;
  logic [3:0][1:0]     sts_filled;
  logic [3:0][1:0]     sts_empty;
  logic [3:0]          sts_stall;

  // Partition scan chains
  logic [4:0][7:0]     port_chain;

  // Register path
  logic                bridge_request;
  logic                bridge_write;
  logic [9:0]          bridge_addr;
  logic [31:0]         bridge_wdata;
  logic                bridge_done;
  logic                bridge_error;
  logic [31:0]         bridge_rdata;
  logic                core_in_reset;
  logic                reg_access;
  logic                reg_write;
  logic [9:0]          reg_addr;
  logic [31:0]         reg_wdata;
  logic [31:0]         reg_rdata;

  // Reset synchronizers
  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  reset_sync u_fab_reset (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .rst_sync_n (fab_rst_sync_n)
  );

  // Port partitions
  assign port_chain[0] = scan_in[7:0];

  arb_port u_port0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .scan_in           (port_chain[0]),
    .scan_out          (port_chain[1]),
    .xb_valid          (xb0_valid),
    .xb_ready          (xb0_ready),
    .xb_chan           (xb0_chan),
    .xb_sop            (xb0_sop),
    .xb_desc           (xb0_desc),
    .xb_data           (xb0_data),
    .xb_crd_valid      (xb0_crd_valid),
    .xb_crd_chan       (xb0_crd_chan),
    .xb_crd_class      (xb0_crd_class),
    .xb_crd_images     (xb0_crd_images),
    .xb_rxcrd_valid    (xb0_rxcrd_valid),
    .xb_rxcrd_class    (xb0_rxcrd_class),
    .xb_rxcrd_count    (xb0_rxcrd_count),
    .tx_valid          (port_tx_valid[0]),
    .tx_sof            (port_tx_sof[0]),
    .tx_data           (port_tx_data[0]),
    .tx_ready          (port_tx_ready[0]),
    .lp_link_up        (port_link_up[0]),
    .lp_crd_valid      (port_crd_valid[0]),
    .lp_crd_class      (port_crd_class[0]),
    .lp_crd_count      (port_crd_count[0]),
    .cfg_enable        (cfg_enable[0]),
    .cfg_io_weight     (cfg_io_weight[0]),
    .cfg_crd_timeout   (cfg_crd_timeout[0]),
    .cfg_crd_threshold (cfg_crd_threshold[0]),
    .sts_flit          (sts_flit[0]),
    .sts_filled        (sts_filled[0]),
    .sts_empty         (sts_empty[0]),
    .sts_stall         (sts_stall[0])
  );

  arb_port u_port1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .scan_in           (port_chain[1]),
    .scan_out          (port_chain[2]),
    .xb_valid          (xb1_valid),
    .xb_ready          (xb1_ready),
    .xb_chan           (xb1_chan),
    .xb_sop            (xb1_sop),
    .xb_desc           (xb1_desc),
    .xb_data           (xb1_data),
    .xb_crd_valid      (xb1_crd_valid),
    .xb_crd_chan       (xb1_crd_chan),
    .xb_crd_class      (xb1_crd_class),
    .xb_crd_images     (xb1_crd_images),
    .xb_rxcrd_valid    (xb1_rxcrd_valid),
    .xb_rxcrd_class    (xb1_rxcrd_class),
    .xb_rxcrd_count    (xb1_rxcrd_count),
    .tx_valid          (port_tx_valid[1]),
    .tx_sof            (port_tx_sof[1]),
    .tx_data           (port_tx_data[1]),
    .tx_ready          (port_tx_ready[1]),
    .lp_link_up        (port_link_up[1]),
    .lp_crd_valid      (port_crd_valid[1]),
    .lp_crd_class      (port_crd_class[1]),
    .lp_crd_count      (port_crd_count[1]),
    .cfg_enable        (cfg_enable[1]),
    .cfg_io_weight     (cfg_io_weight[1]),
    .cfg_crd_timeout   (cfg_crd_timeout[1]),
    .cfg_crd_threshold (cfg_crd_threshold[1]),
    .sts_flit          (sts_flit[1]),
    .sts_filled        (sts_filled[1]),
    .sts_empty         (sts_empty[1]),
    .sts_stall         (sts_stall[1])
  );

  arb_port u_port2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .scan_in           (port_chain[2]),
    .scan_out          (port_chain[3]),
    .xb_valid          (xb2_valid),
    .xb_ready          (xb2_ready),
    .xb_chan           (xb2_chan),
    .xb_sop            (xb2_sop),
    .xb_desc           (xb2_desc),
    .xb_data           (xb2_data),
    .xb_crd_valid      (xb2_crd_valid),
    .xb_crd_chan       (xb2_crd_chan),
    .xb_crd_class      (xb2_crd_class),
    .xb_crd_images     (xb2_crd_images),
    .xb_rxcrd_valid    (xb2_rxcrd_valid),
    .xb_rxcrd_class    (xb2_rxcrd_class),
    .xb_rxcrd_count    (xb2_rxcrd_count),
    .tx_valid          (port_tx_valid[2]),
    .tx_sof            (port_tx_sof[2]),
    .tx_data           (port_tx_data[2]),
    .tx_ready          (port_tx_ready[2]),
    .lp_link_up        (port_link_up[2]),
    .lp_crd_valid      (port_crd_valid[2]),
    .lp_crd_class      (port_crd_class[2]),
    .lp_crd_count      (port_crd_count[2]),
    .cfg_enable        (cfg_enable[2]),
    .cfg_io_weight     (cfg_io_weight[2]),
    .cfg_crd_timeout   (cfg_crd_timeout[2]),
    .cfg_crd_threshold (cfg_crd_threshold[2]),
    .sts_flit          (sts_flit[2]),
    .sts_filled        (sts_filled[2]),
    .sts_empty         (sts_empty[2]),
    .sts_stall         (sts_stall[2])
  );

  arb_port u_port3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .scan_in           (port_chain[3]),
    .scan_out          (port_chain[4]),
    .xb_valid          (xb3_valid),
    .xb_ready          (xb3_ready),
    .xb_chan           (xb3_chan),
    .xb_sop            (xb3_sop),
    .xb_desc           (xb3_desc),
    .xb_data           (xb3_data),
    .xb_crd_valid      (xb3_crd_valid),
    .xb_crd_chan       (xb3_crd_chan),
    .xb_crd_class      (xb3_crd_class),
    .xb_crd_images     (xb3_crd_images),
    .xb_rxcrd_valid    (xb3_rxcrd_valid),
    .xb_rxcrd_class    (xb3_rxcrd_class),
    .xb_rxcrd_count    (xb3_rxcrd_count),
    .tx_valid          (port_tx_valid[3]),
    .tx_sof            (port_tx_sof[3]),
    .tx_data           (port_tx_data[3]),
    .tx_ready          (port_tx_ready[3]),
    .lp_link_up        (port_link_up[3]),
    .lp_crd_valid      (port_crd_valid[3]),
    .lp_crd_class      (port_crd_class[3]),
    .lp_crd_count      (port_crd_count[3]),
    .cfg_enable        (cfg_enable[3]),
    .cfg_io_weight     (cfg_io_weight[3]),
    .cfg_crd_timeout   (cfg_crd_timeout[3]),
    .cfg_crd_threshold (cfg_crd_threshold[3]),
    .sts_flit          (sts_flit[3]),
    .sts_filled        (sts_filled[3]),
    .sts_empty         (sts_empty[3]),
    .sts_stall         (sts_stall[3])
  );

  assign scan_out[7:0] = port_chain[4];

  // Tie the top's own chains
  assign scan_out[9:8] = 2'b00;

  // Spine stations
  spine_station u_station0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .port_tx_valid     (port_tx_valid[0]),
    .port_tx_sof       (port_tx_sof[0]),
    .port_tx_data      (port_tx_data[0]),
    .port_tx_ready     (port_tx_ready[0]),
    .port_lp_link_up   (port_link_up[0]),
    .port_lp_crd_valid (port_crd_valid[0]),
    .port_lp_crd_class (port_crd_class[0]),
    .port_lp_crd_count (port_crd_count[0]),
    .phy_tx_valid      (phy_tx_valid[0]),
    .phy_tx_sof        (phy_tx_sof[0]),
    .phy_tx_data       (phy_tx_data[0]),
    .phy_tx_ready      (phy_tx_ready[0]),
    .phy_link_up       (phy_link_up[0]),
    .phy_crd_valid     (phy_crd_valid[0]),
    .phy_crd_class     (phy_crd_class[0]),
    .phy_crd_count     (phy_crd_count[0])
  );

  spine_station u_station1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .port_tx_valid     (port_tx_valid[1]),
    .port_tx_sof       (port_tx_sof[1]),
    .port_tx_data      (port_tx_data[1]),
    .port_tx_ready     (port_tx_ready[1]),
    .port_lp_link_up   (port_link_up[1]),
    .port_lp_crd_valid (port_crd_valid[1]),
    .port_lp_crd_class (port_crd_class[1]),
    .port_lp_crd_count (port_crd_count[1]),
    .phy_tx_valid      (phy_tx_valid[1]),
    .phy_tx_sof        (phy_tx_sof[1]),
    .phy_tx_data       (phy_tx_data[1]),
    .phy_tx_ready      (phy_tx_ready[1]),
    .phy_link_up       (phy_link_up[1]),
    .phy_crd_valid     (phy_crd_valid[1]),
    .phy_crd_class     (phy_crd_class[1]),
    .phy_crd_count     (phy_crd_count[1])
  );

  spine_station u_station2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .port_tx_valid     (port_tx_valid[2]),
    .port_tx_sof       (port_tx_sof[2]),
    .port_tx_data      (port_tx_data[2]),
    .port_tx_ready     (port_tx_ready[2]),
    .port_lp_link_up   (port_link_up[2]),
    .port_lp_crd_valid (port_crd_valid[2]),
    .port_lp_crd_class (port_crd_class[2]),
    .port_lp_crd_count (port_crd_count[2]),
    .phy_tx_valid      (phy_tx_valid[2]),
    .phy_tx_sof        (phy_tx_sof[2]),
    .phy_tx_data       (phy_tx_data[2]),
    .phy_tx_ready      (phy_tx_ready[2]),
    .phy_link_up       (phy_link_up[2]),
    .phy_crd_valid     (phy_crd_valid[2]),
    .phy_crd_class     (phy_crd_class[2]),
    .phy_crd_count     (phy_crd_count[2])
  );

  spine_station u_station3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .port_tx_valid     (port_tx_valid[3]),
    .port_tx_sof       (port_tx_sof[3]),
    .port_tx_data      (port_tx_data[3]),
    .port_tx_ready     (port_tx_ready[3]),
    .port_lp_link_up   (port_link_up[3]),
    .port_lp_crd_valid (port_crd_valid[3]),
    .port_lp_crd_class (port_crd_class[3]),
    .port_lp_crd_count (port_crd_count[3]),
    .phy_tx_valid      (phy_tx_valid[3]),
    .phy_tx_sof        (phy_tx_sof[3]),
    .phy_tx_data       (phy_tx_data[3]),
    .phy_tx_ready      (phy_tx_ready[3]),
    .phy_link_up       (phy_link_up[3]),
    .phy_crd_valid     (phy_crd_valid[3]),
    .phy_crd_class     (phy_crd_class[3]),
    .phy_crd_count     (phy_crd_count[3])
  );

  // Macro control and link state
  lphy_if u_lphy_if (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .link_up    (link_up),
    .port_en    (port_en),
    .lp_link_up (phy_link_up)
  );

  // Logical-PHY macro
  lphy_quad u_lphy (
    .clk           (core_clk),
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_rst_n),
    .port_en       (port_en),
    .tx0_valid     (phy_tx_valid[0]),
    .tx0_sof       (phy_tx_sof[0]),
    .tx0_data      (phy_tx_data[0]),
    .tx0_ready     (phy_tx_ready[0]),
    .lp0_crd_valid (phy_crd_valid[0]),
    .lp0_crd_class (phy_crd_class[0]),
    .lp0_crd_count (phy_crd_count[0]),
    .tx1_valid     (phy_tx_valid[1]),
    .tx1_sof       (phy_tx_sof[1]),
    .tx1_data      (phy_tx_data[1]),
    .tx1_ready     (phy_tx_ready[1]),
    .lp1_crd_valid (phy_crd_valid[1]),
    .lp1_crd_class (phy_crd_class[1]),
    .lp1_crd_count (phy_crd_count[1]),
    .tx2_valid     (phy_tx_valid[2]),
    .tx2_sof       (phy_tx_sof[2]),
    .tx2_data      (phy_tx_data[2]),
    .tx2_ready     (phy_tx_ready[2]),
    .lp2_crd_valid (phy_crd_valid[2]),
    .lp2_crd_class (phy_crd_class[2]),
    .lp2_crd_count (phy_crd_count[2]),
    .tx3_valid     (phy_tx_valid[3]),
    .tx3_sof       (phy_tx_sof[3]),
    .tx3_data      (phy_tx_data[3]),
    .tx3_ready     (phy_tx_ready[3]),
    .lp3_crd_valid (phy_crd_valid[3]),
    .lp3_crd_class (phy_crd_class[3]),
    .lp3_crd_count (phy_crd_count[3]),
    .link_up       (link_up),
    .lane_data     (lane_data)
  );

  // AHB-Lite slave
  ahb_slave u_ahb (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_sync_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .bridge_request (bridge_request),
    .bridge_write   (bridge_write),
    .bridge_addr    (bridge_addr),
    .bridge_wdata   (bridge_wdata),
    .bridge_done    (bridge_done),
    .bridge_error   (bridge_error),
    .bridge_rdata   (bridge_rdata),
    .core_in_reset  (core_in_reset)
  );

  // Register bridge
  reg_bridge u_bridge (
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_sync_n),
    .fab_request       (bridge_request),
    .fab_write         (bridge_write),
    .fab_addr          (bridge_addr),
    .fab_wdata         (bridge_wdata),
    .fab_done          (bridge_done),
    .fab_error         (bridge_error),
    .fab_rdata         (bridge_rdata),
    .fab_core_in_reset (core_in_reset),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .reg_access        (reg_access),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata)
  );

  // Register map
  tile_regs u_regs (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .reg_access        (reg_access),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .link_up           (port_link_up),
    .sts_flit          (sts_flit),
    .sts_filled        (sts_filled),
    .sts_empty         (sts_empty),
    .sts_stall         (sts_stall),
    .cfg_enable        (cfg_enable),
    .cfg_io_weight     (cfg_io_weight),
    .cfg_crd_timeout   (cfg_crd_timeout),
    .cfg_crd_threshold (cfg_crd_threshold)
  );

endmodule
