// Chip top: pad ring, reset synchronizers, scan output muxes and the core.
module trc_chip (
  input  logic        probe_clk,
  input  logic        probe_valid,
  input  logic        probe_cfg,
  input  logic [31:0] probe_data,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        rd_clk,
  input  logic        rd_rdy,
  output logic        rd_valid,
  output logic [15:0] rd_data
);

  logic        probe_clk_core;
  logic        probe_valid_core;
  logic        probe_cfg_core;
  logic [31:0] probe_data_core;
  logic        core_clk_core;
  logic        rst_n_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic        rd_clk_core;
  logic        rd_rdy_core;
  logic        rd_valid_core;
  logic [15:0] rd_data_core;
  logic [15:0] rd_data_pad;
  logic [11:0] scan_out;
  logic        core_rst_n;
  logic        probe_rst_n;
  logic        rd_rst_n;

  // INPUT PADS
  sg13g2_IOPadIn u_pad_probe_clk (.pad(probe_clk), .p2c(probe_clk_core));
  sg13g2_IOPadIn u_pad_probe_valid (.pad(probe_valid), .p2c(probe_valid_core));
  sg13g2_IOPadIn u_pad_probe_cfg (.pad(probe_cfg), .p2c(probe_cfg_core));
  sg13g2_IOPadIn u_pad_probe_data_0 (.pad(probe_data[0]), .p2c(probe_data_core[0]));
  sg13g2_IOPadIn u_pad_probe_data_1 (.pad(probe_data[1]), .p2c(probe_data_core[1]));
  sg13g2_IOPadIn u_pad_probe_data_2 (.pad(probe_data[2]), .p2c(probe_data_core[2]));
  sg13g2_IOPadIn u_pad_probe_data_3 (.pad(probe_data[3]), .p2c(probe_data_core[3]));
  sg13g2_IOPadIn u_pad_probe_data_4 (.pad(probe_data[4]), .p2c(probe_data_core[4]));
  sg13g2_IOPadIn u_pad_probe_data_5 (.pad(probe_data[5]), .p2c(probe_data_core[5]));
  sg13g2_IOPadIn u_pad_probe_data_6 (.pad(probe_data[6]), .p2c(probe_data_core[6]));
  sg13g2_IOPadIn u_pad_probe_data_7 (.pad(probe_data[7]), .p2c(probe_data_core[7]));
  sg13g2_IOPadIn u_pad_probe_data_8 (.pad(probe_data[8]), .p2c(probe_data_core[8]));
  sg13g2_IOPadIn u_pad_probe_data_9 (.pad(probe_data[9]), .p2c(probe_data_core[9]));
  sg13g2_IOPadIn u_pad_probe_data_10 (.pad(probe_data[10]), .p2c(probe_data_core[10]));
  sg13g2_IOPadIn u_pad_probe_data_11 (.pad(probe_data[11]), .p2c(probe_data_core[11]));
  sg13g2_IOPadIn u_pad_probe_data_12 (.pad(probe_data[12]), .p2c(probe_data_core[12]));
  sg13g2_IOPadIn u_pad_probe_data_13 (.pad(probe_data[13]), .p2c(probe_data_core[13]));
  sg13g2_IOPadIn u_pad_probe_data_14 (.pad(probe_data[14]), .p2c(probe_data_core[14]));
  sg13g2_IOPadIn u_pad_probe_data_15 (.pad(probe_data[15]), .p2c(probe_data_core[15]));
  sg13g2_IOPadIn u_pad_probe_data_16 (.pad(probe_data[16]), .p2c(probe_data_core[16]));
  sg13g2_IOPadIn u_pad_probe_data_17 (.pad(probe_data[17]), .p2c(probe_data_core[17]));
  sg13g2_IOPadIn u_pad_probe_data_18 (.pad(probe_data[18]), .p2c(probe_data_core[18]));
  sg13g2_IOPadIn u_pad_probe_data_19 (.pad(probe_data[19]), .p2c(probe_data_core[19]));
  sg13g2_IOPadIn u_pad_probe_data_20 (.pad(probe_data[20]), .p2c(probe_data_core[20]));
  sg13g2_IOPadIn u_pad_probe_data_21 (.pad(probe_data[21]), .p2c(probe_data_core[21]));
  sg13g2_IOPadIn u_pad_probe_data_22 (.pad(probe_data[22]), .p2c(probe_data_core[22]));
  sg13g2_IOPadIn u_pad_probe_data_23 (.pad(probe_data[23]), .p2c(probe_data_core[23]));
  sg13g2_IOPadIn u_pad_probe_data_24 (.pad(probe_data[24]), .p2c(probe_data_core[24]));
  sg13g2_IOPadIn u_pad_probe_data_25 (.pad(probe_data[25]), .p2c(probe_data_core[25]));
  sg13g2_IOPadIn u_pad_probe_data_26 (.pad(probe_data[26]), .p2c(probe_data_core[26]));
  sg13g2_IOPadIn u_pad_probe_data_27 (.pad(probe_data[27]), .p2c(probe_data_core[27]));
  sg13g2_IOPadIn u_pad_probe_data_28 (.pad(probe_data[28]), .p2c(probe_data_core[28]));
  sg13g2_IOPadIn u_pad_probe_data_29 (.pad(probe_data[29]), .p2c(probe_data_core[29]));
  sg13g2_IOPadIn u_pad_probe_data_30 (.pad(probe_data[30]), .p2c(probe_data_core[30]));
  sg13g2_IOPadIn u_pad_probe_data_31 (.pad(probe_data[31]), .p2c(probe_data_core[31]));
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_rd_clk (.pad(rd_clk), .p2c(rd_clk_core));
  sg13g2_IOPadIn u_pad_rd_rdy (.pad(rd_rdy), .p2c(rd_rdy_core));

  // OUTPUT PADS
  sg13g2_IOPadOut16mA u_pad_rd_valid (.pad(rd_valid), .c2p(rd_valid_core));
  sg13g2_IOPadOut16mA u_pad_rd_data_0 (.pad(rd_data[0]), .c2p(rd_data_pad[0]));
  sg13g2_IOPadOut16mA u_pad_rd_data_1 (.pad(rd_data[1]), .c2p(rd_data_pad[1]));
  sg13g2_IOPadOut16mA u_pad_rd_data_2 (.pad(rd_data[2]), .c2p(rd_data_pad[2]));
  sg13g2_IOPadOut16mA u_pad_rd_data_3 (.pad(rd_data[3]), .c2p(rd_data_pad[3]));
  sg13g2_IOPadOut16mA u_pad_rd_data_4 (.pad(rd_data[4]), .c2p(rd_data_pad[4]));
  sg13g2_IOPadOut16mA u_pad_rd_data_5 (.pad(rd_data[5]), .c2p(rd_data_pad[5]));
  sg13g2_IOPadOut16mA u_pad_rd_data_6 (.pad(rd_data[6]), .c2p(rd_data_pad[6]));
  sg13g2_IOPadOut16mA u_pad_rd_data_7 (.pad(rd_data[7]), .c2p(rd_data_pad[7]));
  sg13g2_IOPadOut16mA u_pad_rd_data_8 (.pad(rd_data[8]), .c2p(rd_data_pad[8]));
  sg13g2_IOPadOut16mA u_pad_rd_data_9 (.pad(rd_data[9]), .c2p(rd_data_pad[9]));
  sg13g2_IOPadOut16mA u_pad_rd_data_10 (.pad(rd_data[10]), .c2p(rd_data_pad[10]));
  sg13g2_IOPadOut16mA u_pad_rd_data_11 (.pad(rd_data[11]), .c2p(rd_data_pad[11]));
  sg13g2_IOPadOut16mA u_pad_rd_data_12 (.pad(rd_data[12]), .c2p(rd_data_pad[12]));
  sg13g2_IOPadOut16mA u_pad_rd_data_13 (.pad(rd_data[13]), .c2p(rd_data_pad[13]));
  sg13g2_IOPadOut16mA u_pad_rd_data_14 (.pad(rd_data[14]), .c2p(rd_data_pad[14]));
  sg13g2_IOPadOut16mA u_pad_rd_data_15 (.pad(rd_data[15]), .c2p(rd_data_pad[15]));

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_5 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_6 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_5 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_6 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 ();

  // RESET SYNCHRONIZERS
  trc_reset_sync u_core_reset_sync (
    .clk       (core_clk_core),
    .rst_n     (rst_n_core),
    .test_mode (test_mode_core),
    .rst_n_out (core_rst_n)
  );

  trc_reset_sync u_probe_reset_sync (
    .clk       (probe_clk_core),
    .rst_n     (rst_n_core),
    .test_mode (test_mode_core),
    .rst_n_out (probe_rst_n)
  );

  trc_reset_sync u_rd_reset_sync (
    .clk       (rd_clk_core),
    .rst_n     (rst_n_core),
    .test_mode (test_mode_core),
    .rst_n_out (rd_rst_n)
  );

  // SCAN OUTPUTS
  assign rd_data_pad[11:0] = test_mode_core ? scan_out : rd_data_core[11:0];
  assign rd_data_pad[15:12] = rd_data_core[15:12];

  // CORE
  trc_core u_core (
    .core_clk    (core_clk_core),
    .probe_clk   (probe_clk_core),
    .rd_clk      (rd_clk_core),
    .core_rst_n  (core_rst_n),
    .probe_rst_n (probe_rst_n),
    .rd_rst_n    (rd_rst_n),
    .test_mode   (test_mode_core),
    .scan_en     (scan_en_core),
    .scan_in     (probe_data_core[11:0]),
    .scan_out    (scan_out),
    .probe_data  (probe_data_core),
    .probe_valid (probe_valid_core),
    .probe_cfg   (probe_cfg_core),
    .rd_valid    (rd_valid_core),
    .rd_rdy      (rd_rdy_core),
    .rd_data     (rd_data_core)
  );

endmodule
