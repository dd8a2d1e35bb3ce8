// Nokoue-PNC chip top

module nokoue_pnc #(
  parameter int LANES = 3
) (
  input  wire        clk_core,
  input  wire        adc_clk,
  input  wire [13:0] adc_main_data,
  input  wire        adc_main_ovr,
  input  wire [13:0] adc_aux_data,
  input  wire        adc_aux_ovr,
  input  wire        rst_n,
  input  wire        sweep_start,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  input  wire        jtag_tck,
  input  wire        jtag_tms,
  input  wire        jtag_tdi,
  input  wire        jtag_trst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire        out_clk,
  output wire [7:0]  out_data,
  output wire        out_frame,
  output wire        out_valid,
  output wire        spi_miso,
  output wire        jtag_tdo
);

  // Core side of the signal pads
  logic        clk_core_in;
  logic        adc_clk_in;
  logic [13:0] adc_main_data_in;
  logic        adc_main_ovr_in;
  logic [13:0] adc_aux_data_in;
  logic        adc_aux_ovr_in;
  logic        rst_n_in;
  logic        sweep_start_in;
  logic        spi_sck_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        jtag_tck_in;
  logic        jtag_tms_in;
  logic        jtag_tdi_in;
  logic        jtag_trst_n_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic        out_clk_drive;
  logic [7:0]  out_data_drive;
  logic        out_frame_drive;
  logic        out_valid_drive;
  logic        spi_miso_drive;
  logic        jtag_tdo_drive;

  // West pads
  sg13g2_IOPadIn u_pad_adc_clk (.pad (adc_clk), .p2c (adc_clk_in));
  sg13g2_IOPadIn u_pad_adc_main_data_0 (.pad (adc_main_data[0]), .p2c (adc_main_data_in[0]));
  sg13g2_IOPadIn u_pad_adc_main_data_1 (.pad (adc_main_data[1]), .p2c (adc_main_data_in[1]));
  sg13g2_IOPadIn u_pad_adc_main_data_2 (.pad (adc_main_data[2]), .p2c (adc_main_data_in[2]));
  sg13g2_IOPadIn u_pad_adc_main_data_3 (.pad (adc_main_data[3]), .p2c (adc_main_data_in[3]));
  sg13g2_IOPadIn u_pad_adc_main_data_4 (.pad (adc_main_data[4]), .p2c (adc_main_data_in[4]));
  sg13g2_IOPadIn u_pad_adc_main_data_5 (.pad (adc_main_data[5]), .p2c (adc_main_data_in[5]));
  sg13g2_IOPadIn u_pad_adc_main_data_6 (.pad (adc_main_data[6]), .p2c (adc_main_data_in[6]));
  sg13g2_IOPadIn u_pad_adc_main_data_7 (.pad (adc_main_data[7]), .p2c (adc_main_data_in[7]));
  sg13g2_IOPadIn u_pad_adc_main_data_8 (.pad (adc_main_data[8]), .p2c (adc_main_data_in[8]));
  sg13g2_IOPadIn u_pad_adc_main_data_9 (.pad (adc_main_data[9]), .p2c (adc_main_data_in[9]));
  sg13g2_IOPadIn u_pad_adc_main_data_10 (.pad (adc_main_data[10]), .p2c (adc_main_data_in[10]));
  sg13g2_IOPadIn u_pad_adc_main_data_11 (.pad (adc_main_data[11]), .p2c (adc_main_data_in[11]));
  sg13g2_IOPadIn u_pad_adc_main_data_12 (.pad (adc_main_data[12]), .p2c (adc_main_data_in[12]));
  sg13g2_IOPadIn u_pad_adc_main_data_13 (.pad (adc_main_data[13]), .p2c (adc_main_data_in[13]));
  sg13g2_IOPadIn u_pad_adc_main_ovr (.pad (adc_main_ovr), .p2c (adc_main_ovr_in));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west0 ();

  // South pads
  sg13g2_IOPadIn u_pad_adc_aux_data_0 (.pad (adc_aux_data[0]), .p2c (adc_aux_data_in[0]));
  sg13g2_IOPadIn u_pad_adc_aux_data_1 (.pad (adc_aux_data[1]), .p2c (adc_aux_data_in[1]));
  sg13g2_IOPadIn u_pad_adc_aux_data_2 (.pad (adc_aux_data[2]), .p2c (adc_aux_data_in[2]));
  sg13g2_IOPadIn u_pad_adc_aux_data_3 (.pad (adc_aux_data[3]), .p2c (adc_aux_data_in[3]));
  sg13g2_IOPadIn u_pad_adc_aux_data_4 (.pad (adc_aux_data[4]), .p2c (adc_aux_data_in[4]));
  sg13g2_IOPadIn u_pad_adc_aux_data_5 (.pad (adc_aux_data[5]), .p2c (adc_aux_data_in[5]));
  sg13g2_IOPadIn u_pad_adc_aux_data_6 (.pad (adc_aux_data[6]), .p2c (adc_aux_data_in[6]));
  sg13g2_IOPadIn u_pad_adc_aux_data_7 (.pad (adc_aux_data[7]), .p2c (adc_aux_data_in[7]));
  sg13g2_IOPadIn u_pad_adc_aux_data_8 (.pad (adc_aux_data[8]), .p2c (adc_aux_data_in[8]));
  sg13g2_IOPadIn u_pad_adc_aux_data_9 (.pad (adc_aux_data[9]), .p2c (adc_aux_data_in[9]));
  sg13g2_IOPadIn u_pad_adc_aux_data_10 (.pad (adc_aux_data[10]), .p2c (adc_aux_data_in[10]));
  sg13g2_IOPadIn u_pad_adc_aux_data_11 (.pad (adc_aux_data[11]), .p2c (adc_aux_data_in[11]));
  sg13g2_IOPadIn u_pad_adc_aux_data_12 (.pad (adc_aux_data[12]), .p2c (adc_aux_data_in[12]));
  sg13g2_IOPadIn u_pad_adc_aux_data_13 (.pad (adc_aux_data[13]), .p2c (adc_aux_data_in[13]));
  sg13g2_IOPadIn u_pad_adc_aux_ovr (.pad (adc_aux_ovr), .p2c (adc_aux_ovr_in));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();

  // East pads
  sg13g2_IOPadOut16mA u_pad_out_clk (.pad (out_clk), .c2p (out_clk_drive));
  sg13g2_IOPadOut16mA u_pad_out_data_0 (.pad (out_data[0]), .c2p (out_data_drive[0]));
  sg13g2_IOPadOut16mA u_pad_out_data_1 (.pad (out_data[1]), .c2p (out_data_drive[1]));
  sg13g2_IOPadOut16mA u_pad_out_data_2 (.pad (out_data[2]), .c2p (out_data_drive[2]));
  sg13g2_IOPadOut16mA u_pad_out_data_3 (.pad (out_data[3]), .c2p (out_data_drive[3]));
  sg13g2_IOPadOut16mA u_pad_out_data_4 (.pad (out_data[4]), .c2p (out_data_drive[4]));
  sg13g2_IOPadOut16mA u_pad_out_data_5 (.pad (out_data[5]), .c2p (out_data_drive[5]));
  sg13g2_IOPadOut16mA u_pad_out_data_6 (.pad (out_data[6]), .c2p (out_data_drive[6]));
  sg13g2_IOPadOut16mA u_pad_out_data_7 (.pad (out_data[7]), .c2p (out_data_drive[7]));
  sg13g2_IOPadOut16mA u_pad_out_frame (.pad (out_frame), .c2p (out_frame_drive));
  sg13g2_IOPadOut16mA u_pad_out_valid (.pad (out_valid), .c2p (out_valid_drive));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east2 ();

  // North pads
  sg13g2_IOPadIn u_pad_clk_core (.pad (clk_core), .p2c (clk_core_in));
  sg13g2_IOPadIn u_pad_rst_n (.pad (rst_n), .p2c (rst_n_in));
  sg13g2_IOPadIn u_pad_sweep_start (.pad (sweep_start), .p2c (sweep_start_in));
  sg13g2_IOPadIn u_pad_spi_sck (.pad (spi_sck), .p2c (spi_sck_in));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad (spi_cs_n), .p2c (spi_cs_n_in));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad (spi_mosi), .p2c (spi_mosi_in));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad (spi_miso), .c2p (spi_miso_drive));
  sg13g2_IOPadIn u_pad_jtag_tck (.pad (jtag_tck), .p2c (jtag_tck_in));
  sg13g2_IOPadIn u_pad_jtag_tms (.pad (jtag_tms), .p2c (jtag_tms_in));
  sg13g2_IOPadIn u_pad_jtag_tdi (.pad (jtag_tdi), .p2c (jtag_tdi_in));
  sg13g2_IOPadOut16mA u_pad_jtag_tdo (.pad (jtag_tdo), .c2p (jtag_tdo_drive));
  sg13g2_IOPadIn u_pad_jtag_trst_n (.pad (jtag_trst_n), .p2c (jtag_trst_n_in));
  sg13g2_IOPadIn u_pad_test_mode (.pad (test_mode), .p2c (test_mode_in));
  sg13g2_IOPadIn u_pad_scan_en (.pad (scan_en), .p2c (scan_en_in));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();

  // Clock the ADC domain from the core clock in test mode
  logic adc_clock;

  clock_mux u_adc_clock_mux (
    .clk0    (adc_clk_in),
    .clk1    (clk_core_in),
    .select  (test_mode_in),
    .clk_out (adc_clock)
  );

  // Core
  logic [7:0]  out_data_functional;
  logic        out_frame_functional;
  logic        out_valid_functional;
  logic        spi_miso_functional;
  logic [11:0] boundary_update;
  logic        extest;
  logic [7:0]  scan_out;

  pnc_core #(
    .LANES (LANES)
  ) u_core (
    .clk_core        (clk_core_in),
    .adc_clk         (adc_clock),
    .rst_n           (rst_n_in),
    .sweep_start     (sweep_start_in),
    .adc_main_data   (adc_main_data_in),
    .adc_main_ovr    (adc_main_ovr_in),
    .adc_aux_data    (adc_aux_data_in),
    .adc_aux_ovr     (adc_aux_ovr_in),
    .spi_sck         (spi_sck_in),
    .spi_cs_n        (spi_cs_n_in),
    .spi_mosi        (spi_mosi_in),
    .spi_miso        (spi_miso_functional),
    .jtag_tck        (jtag_tck_in),
    .jtag_tms        (jtag_tms_in),
    .jtag_tdi        (jtag_tdi_in),
    .jtag_tdo        (jtag_tdo_drive),
    .jtag_trst_n     (jtag_trst_n_in),
    .out_data        (out_data_functional),
    .out_frame       (out_frame_functional),
    .out_valid       (out_valid_functional),
    .boundary_update (boundary_update),
    .extest          (extest),
    .test_mode       (test_mode_in),
    .scan_en         (scan_en_in),
    .scan_in         (adc_main_data_in[7:0]),
    .scan_out        (scan_out)
  );

  // Forward the core clock, or drive the boundary value in EXTEST
  clock_mux u_out_clock_mux (
    .clk0    (clk_core_in),
    .clk1    (boundary_update[0]),
    .select  (extest),
    .clk_out (out_clk_drive)
  );

  // Share the output bus with the scan outputs
  logic [7:0] out_data_test;

  assign out_data_test = test_mode_in ? scan_out : out_data_functional;

  // Drive the output pads from the boundary-scan register in EXTEST
  assign out_data_drive = extest ? boundary_update[8:1] : out_data_test;
  assign out_frame_drive = extest ? boundary_update[9] : out_frame_functional;
  assign out_valid_drive = extest ? boundary_update[10] : out_valid_functional;
  assign spi_miso_drive = extest ? boundary_update[11] : spi_miso_functional;

endmodule
