`default_nettype none

module kladno_chip (
    input  wire       clk_core,
    input  wire       clk_sample,
    input  wire [1:0] sample_i,
    input  wire [1:0] sample_q,
    input  wire       rst_n,
    input  wire       spi_sck,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       irq,
    input  wire [7:0] scan_in,
    input  wire       scan_en,
    output wire [7:0] scan_out,
    input  wire       test_mode
);

    // core side of the pads
    wire       core_clk_core;
    wire       core_clk_sample;
    wire [1:0] core_sample_i;
    wire [1:0] core_sample_q;
    wire       core_rst_n;
    wire       core_spi_sck;
    wire       core_spi_cs_n;
    wire       core_spi_mosi;
    wire       core_spi_miso;
    wire       core_spi_miso_en;
    wire       core_irq;
    wire [7:0] core_scan_in;
    wire       core_scan_en;
    wire [7:0] core_scan_out;
    wire       core_test_mode;

    // west pads
    sg13g2_IOPadIn u_pad_clk_core (
        .pad (clk_core),
        .p2c (core_clk_core)
    );

    sg13g2_IOPadIn u_pad_clk_sample (
        .pad (clk_sample),
        .p2c (core_clk_sample)
    );

    sg13g2_IOPadIn u_pad_sample_i0 (
        .pad (sample_i[0]),
        .p2c (core_sample_i[0])
    );

    sg13g2_IOPadIn u_pad_sample_i1 (
        .pad (sample_i[1]),
        .p2c (core_sample_i[1])
    );

    sg13g2_IOPadIn u_pad_sample_q0 (
        .pad (sample_q[0]),
        .p2c (core_sample_q[0])
    );

    sg13g2_IOPadIn u_pad_sample_q1 (
        .pad (sample_q[1]),
        .p2c (core_sample_q[1])
    );

    // east pads
    sg13g2_IOPadIn u_pad_spi_sck (
        .pad (spi_sck),
        .p2c (core_spi_sck)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (core_spi_cs_n)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (core_spi_mosi)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (core_rst_n)
    );

    sg13g2_IOPadTriOut16mA u_pad_spi_miso (
        .pad    (spi_miso),
        .c2p    (core_spi_miso),
        .c2p_en (core_spi_miso_en)
    );

    sg13g2_IOPadOut4mA u_pad_irq (
        .pad (irq),
        .c2p (core_irq)
    );

    // north pads
    sg13g2_IOPadIn u_pad_scan_in0 (
        .pad (scan_in[0]),
        .p2c (core_scan_in[0])
    );

    sg13g2_IOPadIn u_pad_scan_in1 (
        .pad (scan_in[1]),
        .p2c (core_scan_in[1])
    );

    sg13g2_IOPadIn u_pad_scan_in2 (
        .pad (scan_in[2]),
        .p2c (core_scan_in[2])
    );

    sg13g2_IOPadIn u_pad_scan_in3 (
        .pad (scan_in[3]),
        .p2c (core_scan_in[3])
    );

    sg13g2_IOPadIn u_pad_scan_in4 (
        .pad (scan_in[4]),
        .p2c (core_scan_in[4])
    );

    sg13g2_IOPadIn u_pad_scan_in5 (
        .pad (scan_in[5]),
        .p2c (core_scan_in[5])
    );

    sg13g2_IOPadIn u_pad_scan_in6 (
        .pad (scan_in[6]),
        .p2c (core_scan_in[6])
    );

    sg13g2_IOPadIn u_pad_scan_in7 (
        .pad (scan_in[7]),
        .p2c (core_scan_in[7])
    );

    (* keep *) sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (core_scan_en)
    );

    // south pads
    sg13g2_IOPadOut4mA u_pad_scan_out0 (
        .pad (scan_out[0]),
        .c2p (core_scan_out[0])
    );

    sg13g2_IOPadOut4mA u_pad_scan_out1 (
        .pad (scan_out[1]),
        .c2p (core_scan_out[1])
    );

    sg13g2_IOPadOut4mA u_pad_scan_out2 (
        .pad (scan_out[2]),
        .c2p (core_scan_out[2])
    );

    sg13g2_IOPadOut4mA u_pad_scan_out3 (
        .pad (scan_out[3]),
        .c2p (core_scan_out[3])
    );

    sg13g2_IOPadOut4mA u_pad_scan_out4 (
        .pad (scan_out[4]),
        .c2p (core_scan_out[4])
    );

    sg13g2_IOPadOut4mA u_pad_scan_out5 (
        .pad (scan_out[5]),
        .c2p (core_scan_out[5])
    );

    sg13g2_IOPadOut4mA u_pad_scan_out6 (
        .pad (scan_out[6]),
        .c2p (core_scan_out[6])
    );

    sg13g2_IOPadOut4mA u_pad_scan_out7 (
        .pad (scan_out[7]),
        .c2p (core_scan_out[7])
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (core_test_mode)
    );

    // supply pads
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();

    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();

    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();

    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

    kladno_core u_core (
        .clk_core    (core_clk_core),
        .clk_sample  (core_clk_sample),
        .rst_n       (core_rst_n),
        .test_mode   (core_test_mode),
        .scan_en     (core_scan_en),
        .scan_in     (core_scan_in),
        .scan_out    (core_scan_out),
        .sample_i    (core_sample_i),
        .sample_q    (core_sample_q),
        .spi_sck     (core_spi_sck),
        .spi_cs_n    (core_spi_cs_n),
        .spi_mosi    (core_spi_mosi),
        .spi_miso    (core_spi_miso),
        .spi_miso_en (core_spi_miso_en),
        .irq         (core_irq)
    );

endmodule

`default_nettype wire
