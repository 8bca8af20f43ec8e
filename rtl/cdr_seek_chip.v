// CDR seek chip with pad ring

module cdr_seek_chip (
  input  [11:0] adc_data,
  input         adc_iq,
  input         adc_clk,
  input         clk,
  input         rst_n,
  input         spi_sck,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  output        irq,
  input         scan_clk,
  input         scan_mode,
  input         scan_en,
  input  [5:0]  scan_in,
  output [5:0]  scan_out,
  input         test_mode,
  output        bist_done,
  output        bist_fail
);

  // Core side of the pads
  wire [11:0] core_adc_data;
  wire core_adc_iq;
  wire core_adc_clk;
  wire core_clk;
  wire core_rst_n;
  wire core_spi_sck;
  wire core_spi_cs_n;
  wire core_spi_mosi;
  wire core_spi_miso;
  wire core_irq;
  wire core_scan_clk;
  wire core_scan_mode;
  wire core_scan_en;
  wire [5:0] core_scan_in;
  wire [5:0] core_scan_out;
  wire core_test_mode;
  wire core_bist_done;
  wire core_bist_fail;

  // West edge, south to north
  sg13g2_IOPadIn u_pad_w_adc_data0 (.pad(adc_data[0]), .p2c(core_adc_data[0]));
  sg13g2_IOPadIn u_pad_w_adc_data1 (.pad(adc_data[1]), .p2c(core_adc_data[1]));
  sg13g2_IOPadIn u_pad_w_adc_data2 (.pad(adc_data[2]), .p2c(core_adc_data[2]));
  sg13g2_IOPadIn u_pad_w_adc_data3 (.pad(adc_data[3]), .p2c(core_adc_data[3]));
  sg13g2_IOPadIn u_pad_w_adc_data4 (.pad(adc_data[4]), .p2c(core_adc_data[4]));
  sg13g2_IOPadIn u_pad_w_adc_data5 (.pad(adc_data[5]), .p2c(core_adc_data[5]));
  sg13g2_IOPadIn u_pad_w_adc_data6 (.pad(adc_data[6]), .p2c(core_adc_data[6]));
  (* keep *) sg13g2_IOPadVdd u_pad_w_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_w_vss0 ();
  sg13g2_IOPadIn u_pad_w_adc_data7 (.pad(adc_data[7]), .p2c(core_adc_data[7]));
  sg13g2_IOPadIn u_pad_w_adc_data8 (.pad(adc_data[8]), .p2c(core_adc_data[8]));
  sg13g2_IOPadIn u_pad_w_adc_data9 (.pad(adc_data[9]), .p2c(core_adc_data[9]));
  sg13g2_IOPadIn u_pad_w_adc_data10 (.pad(adc_data[10]), .p2c(core_adc_data[10]));
  sg13g2_IOPadIn u_pad_w_adc_data11 (.pad(adc_data[11]), .p2c(core_adc_data[11]));
  sg13g2_IOPadIn u_pad_w_adc_iq (.pad(adc_iq), .p2c(core_adc_iq));
  sg13g2_IOPadIn u_pad_w_adc_clk (.pad(adc_clk), .p2c(core_adc_clk));
  (* keep *) sg13g2_IOPadIOVss u_pad_w_iovss0 ();

  // North edge, west to east
  sg13g2_IOPadIn u_pad_n_clk (.pad(clk), .p2c(core_clk));
  (* keep *) sg13g2_IOPadVdd u_pad_n_vdd0 ();
  sg13g2_IOPadIn u_pad_n_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_n_spi_sck (.pad(spi_sck), .p2c(core_spi_sck));
  (* keep *) sg13g2_IOPadVss u_pad_n_vss0 ();
  sg13g2_IOPadIn u_pad_n_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_n_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  (* keep *) sg13g2_IOPadVdd u_pad_n_vdd1 ();
  sg13g2_IOPadOut16mA u_pad_n_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  sg13g2_IOPadOut16mA u_pad_n_irq (.pad(irq), .c2p(core_irq));
  (* keep *) sg13g2_IOPadVss u_pad_n_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_n_iovdd0 ();

  // East edge, north to south
  sg13g2_IOPadIn u_pad_e_scan_clk (.pad(scan_clk), .p2c(core_scan_clk));
  sg13g2_IOPadIn u_pad_e_scan_mode (.pad(scan_mode), .p2c(core_scan_mode));
  sg13g2_IOPadIn u_pad_e_scan_en (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadIn u_pad_e_scan_in0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  sg13g2_IOPadIn u_pad_e_scan_in1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  sg13g2_IOPadIn u_pad_e_scan_in2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
  sg13g2_IOPadIn u_pad_e_scan_in3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));
  sg13g2_IOPadIn u_pad_e_scan_in4 (.pad(scan_in[4]), .p2c(core_scan_in[4]));
  sg13g2_IOPadIn u_pad_e_scan_in5 (.pad(scan_in[5]), .p2c(core_scan_in[5]));
  (* keep *) sg13g2_IOPadVdd u_pad_e_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_e_vss0 ();
  sg13g2_IOPadOut16mA u_pad_e_scan_out0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  sg13g2_IOPadOut16mA u_pad_e_scan_out1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  sg13g2_IOPadOut16mA u_pad_e_scan_out2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
  sg13g2_IOPadOut16mA u_pad_e_scan_out3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));
  sg13g2_IOPadOut16mA u_pad_e_scan_out4 (.pad(scan_out[4]), .c2p(core_scan_out[4]));
  sg13g2_IOPadOut16mA u_pad_e_scan_out5 (.pad(scan_out[5]), .c2p(core_scan_out[5]));
  sg13g2_IOPadIn u_pad_e_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadOut16mA u_pad_e_bist_done (.pad(bist_done), .c2p(core_bist_done));
  sg13g2_IOPadOut16mA u_pad_e_bist_fail (.pad(bist_fail), .c2p(core_bist_fail));
  (* keep *) sg13g2_IOPadIOVdd u_pad_e_iovdd0 ();

  // South edge, east to west
  (* keep *) sg13g2_IOPadVdd u_pad_s_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_s_vss0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_s_iovss0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_s_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_pad_s_vss1 ();

  // Test clock muxes
  // They sit outside the core, so that synthesis of the core sees each clock at a port and can gate its registers.
  wire core_domain_clk;
  wire adc_domain_clk;
  wire spi_domain_clk;

  cdr_clock_mux u_clock_mux_core (
    .clk0(core_clk),
    .clk1(core_scan_clk),
    .select(core_scan_mode),
    .clk(core_domain_clk)
  );

  cdr_clock_mux u_clock_mux_adc (
    .clk0(core_adc_clk),
    .clk1(core_scan_clk),
    .select(core_scan_mode),
    .clk(adc_domain_clk)
  );

  cdr_clock_mux u_clock_mux_spi (
    .clk0(core_spi_sck),
    .clk1(core_scan_clk),
    .select(core_scan_mode),
    .clk(spi_domain_clk)
  );

  cdr_seek_core u_core (
    .adc_data(core_adc_data),
    .adc_iq(core_adc_iq),
    .adc_clk(adc_domain_clk),
    .clk(core_domain_clk),
    .rst_n(core_rst_n),
    .spi_sck(spi_domain_clk),
    .spi_cs_n(core_spi_cs_n),
    .spi_mosi(core_spi_mosi),
    .spi_miso(core_spi_miso),
    .irq(core_irq),
    .scan_mode(core_scan_mode),
    .scan_en(core_scan_en),
    .scan_in(core_scan_in),
    .scan_out(core_scan_out),
    .test_mode(core_test_mode),
    .bist_done(core_bist_done),
    .bist_fail(core_bist_fail)
  );

endmodule
