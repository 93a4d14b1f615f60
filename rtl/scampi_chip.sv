// SCAMPI-SRT chip top and pad ring
module scampi_chip (
  input  wire        ev_clk,
  input  wire [15:0] ev_data,
  input  wire        ev_valid,
  input  wire        ev_first,
  output wire        sort_clk,
  output wire        sort_valid,
  output wire        sort_left,
  output wire        sort_right,
  output wire [7:0]  sort_tag,
  input  wire        rd_clk,
  input  wire        rd_ready,
  output wire        rd_valid,
  output wire        rd_last,
  output wire [15:0] rd_data,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  logic        core_ev_clk;
  logic [15:0] core_ev_data;
  logic        core_ev_valid;
  logic        core_ev_first;
  logic        core_sort_clk;
  logic        core_sort_valid;
  logic        core_sort_left;
  logic        core_sort_right;
  logic [7:0]  core_sort_tag;
  logic        core_rd_clk;
  logic        core_rd_ready;
  logic        core_rd_valid;
  logic        core_rd_last;
  logic [15:0] core_rd_data;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_rst_n;
  logic        core_test_mode;
  logic        core_scan_en;
  logic [3:0]  core_scan_in;
  logic [3:0]  core_scan_out;
  logic        core_spi_miso_enable;

  // west: event port
  sg13g2_IOPadIn u_pad_ev_clk (.pad(ev_clk), .p2c(core_ev_clk));
  sg13g2_IOPadIn u_pad_ev_data_0 (.pad(ev_data[0]), .p2c(core_ev_data[0]));
  sg13g2_IOPadIn u_pad_ev_data_1 (.pad(ev_data[1]), .p2c(core_ev_data[1]));
  sg13g2_IOPadIn u_pad_ev_data_2 (.pad(ev_data[2]), .p2c(core_ev_data[2]));
  sg13g2_IOPadIn u_pad_ev_data_3 (.pad(ev_data[3]), .p2c(core_ev_data[3]));
  sg13g2_IOPadIn u_pad_ev_data_4 (.pad(ev_data[4]), .p2c(core_ev_data[4]));
  sg13g2_IOPadIn u_pad_ev_data_5 (.pad(ev_data[5]), .p2c(core_ev_data[5]));
  sg13g2_IOPadIn u_pad_ev_data_6 (.pad(ev_data[6]), .p2c(core_ev_data[6]));
  sg13g2_IOPadIn u_pad_ev_data_7 (.pad(ev_data[7]), .p2c(core_ev_data[7]));
  sg13g2_IOPadIn u_pad_ev_data_8 (.pad(ev_data[8]), .p2c(core_ev_data[8]));
  sg13g2_IOPadIn u_pad_ev_data_9 (.pad(ev_data[9]), .p2c(core_ev_data[9]));
  sg13g2_IOPadIn u_pad_ev_data_10 (.pad(ev_data[10]), .p2c(core_ev_data[10]));
  sg13g2_IOPadIn u_pad_ev_data_11 (.pad(ev_data[11]), .p2c(core_ev_data[11]));
  sg13g2_IOPadIn u_pad_ev_data_12 (.pad(ev_data[12]), .p2c(core_ev_data[12]));
  sg13g2_IOPadIn u_pad_ev_data_13 (.pad(ev_data[13]), .p2c(core_ev_data[13]));
  sg13g2_IOPadIn u_pad_ev_data_14 (.pad(ev_data[14]), .p2c(core_ev_data[14]));
  sg13g2_IOPadIn u_pad_ev_data_15 (.pad(ev_data[15]), .p2c(core_ev_data[15]));
  sg13g2_IOPadIn u_pad_ev_valid (.pad(ev_valid), .p2c(core_ev_valid));
  sg13g2_IOPadIn u_pad_ev_first (.pad(ev_first), .p2c(core_ev_first));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  // north: sort port
  sg13g2_IOPadOut16mA u_pad_sort_clk (.pad(sort_clk), .c2p(core_sort_clk));
  sg13g2_IOPadOut16mA u_pad_sort_valid (.pad(sort_valid), .c2p(core_sort_valid));
  sg13g2_IOPadOut16mA u_pad_sort_left (.pad(sort_left), .c2p(core_sort_left));
  sg13g2_IOPadOut16mA u_pad_sort_right (.pad(sort_right), .c2p(core_sort_right));
  sg13g2_IOPadOut16mA u_pad_sort_tag_0 (.pad(sort_tag[0]), .c2p(core_sort_tag[0]));
  sg13g2_IOPadOut16mA u_pad_sort_tag_1 (.pad(sort_tag[1]), .c2p(core_sort_tag[1]));
  sg13g2_IOPadOut16mA u_pad_sort_tag_2 (.pad(sort_tag[2]), .c2p(core_sort_tag[2]));
  sg13g2_IOPadOut16mA u_pad_sort_tag_3 (.pad(sort_tag[3]), .c2p(core_sort_tag[3]));
  sg13g2_IOPadOut16mA u_pad_sort_tag_4 (.pad(sort_tag[4]), .c2p(core_sort_tag[4]));
  sg13g2_IOPadOut16mA u_pad_sort_tag_5 (.pad(sort_tag[5]), .c2p(core_sort_tag[5]));
  sg13g2_IOPadOut16mA u_pad_sort_tag_6 (.pad(sort_tag[6]), .c2p(core_sort_tag[6]));
  sg13g2_IOPadOut16mA u_pad_sort_tag_7 (.pad(sort_tag[7]), .c2p(core_sort_tag[7]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  // east: readout port
  sg13g2_IOPadIn u_pad_rd_clk (.pad(rd_clk), .p2c(core_rd_clk));
  sg13g2_IOPadIn u_pad_rd_ready (.pad(rd_ready), .p2c(core_rd_ready));
  sg13g2_IOPadOut16mA u_pad_rd_valid (.pad(rd_valid), .c2p(core_rd_valid));
  sg13g2_IOPadOut16mA u_pad_rd_last (.pad(rd_last), .c2p(core_rd_last));
  sg13g2_IOPadOut16mA u_pad_rd_data_0 (.pad(rd_data[0]), .c2p(core_rd_data[0]));
  sg13g2_IOPadOut16mA u_pad_rd_data_1 (.pad(rd_data[1]), .c2p(core_rd_data[1]));
  sg13g2_IOPadOut16mA u_pad_rd_data_2 (.pad(rd_data[2]), .c2p(core_rd_data[2]));
  sg13g2_IOPadOut16mA u_pad_rd_data_3 (.pad(rd_data[3]), .c2p(core_rd_data[3]));
  sg13g2_IOPadOut16mA u_pad_rd_data_4 (.pad(rd_data[4]), .c2p(core_rd_data[4]));
  sg13g2_IOPadOut16mA u_pad_rd_data_5 (.pad(rd_data[5]), .c2p(core_rd_data[5]));
  sg13g2_IOPadOut16mA u_pad_rd_data_6 (.pad(rd_data[6]), .c2p(core_rd_data[6]));
  sg13g2_IOPadOut16mA u_pad_rd_data_7 (.pad(rd_data[7]), .c2p(core_rd_data[7]));
  sg13g2_IOPadOut16mA u_pad_rd_data_8 (.pad(rd_data[8]), .c2p(core_rd_data[8]));
  sg13g2_IOPadOut16mA u_pad_rd_data_9 (.pad(rd_data[9]), .c2p(core_rd_data[9]));
  sg13g2_IOPadOut16mA u_pad_rd_data_10 (.pad(rd_data[10]), .c2p(core_rd_data[10]));
  sg13g2_IOPadOut16mA u_pad_rd_data_11 (.pad(rd_data[11]), .c2p(core_rd_data[11]));
  sg13g2_IOPadOut16mA u_pad_rd_data_12 (.pad(rd_data[12]), .c2p(core_rd_data[12]));
  sg13g2_IOPadOut16mA u_pad_rd_data_13 (.pad(rd_data[13]), .c2p(core_rd_data[13]));
  sg13g2_IOPadOut16mA u_pad_rd_data_14 (.pad(rd_data[14]), .c2p(core_rd_data[14]));
  sg13g2_IOPadOut16mA u_pad_rd_data_15 (.pad(rd_data[15]), .c2p(core_rd_data[15]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

  // south: SPI, reset and test
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso), .c2p_en(core_spi_miso_enable));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  // Keep the scan inputs, which the core reads only once scan insertion has
  // stitched the chains.
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  // core
  scampi_core u_core (
    .ev_clk(core_ev_clk),
    .ev_data(core_ev_data),
    .ev_valid(core_ev_valid),
    .ev_first(core_ev_first),
    .sort_clk(core_sort_clk),
    .sort_valid(core_sort_valid),
    .sort_left(core_sort_left),
    .sort_right(core_sort_right),
    .sort_tag(core_sort_tag),
    .rd_clk(core_rd_clk),
    .rd_ready(core_rd_ready),
    .rd_valid(core_rd_valid),
    .rd_last(core_rd_last),
    .rd_data(core_rd_data),
    .spi_sclk(core_spi_sclk),
    .spi_cs_n(core_spi_cs_n),
    .spi_mosi(core_spi_mosi),
    .spi_miso(core_spi_miso),
    .spi_miso_enable(core_spi_miso_enable),
    .rst_n(core_rst_n),
    .test_mode(core_test_mode),
    .scan_en(core_scan_en),
    .scan_in(core_scan_in),
    .scan_out(core_scan_out)
  );

endmodule
