======
Pinout
======

This file is generated from the layout database build/flow/final.odb by
``make pinout``, which runs
``python3 scripts/pinout.py --odb build/flow/final.odb --out doc/pinout.rst``.
It is not edited by hand.

The die measures 2912.64 x 2914.38 um. Bond pad centres are given in um from the
lower left corner of the die, seen from above. Pads are numbered
anticlockwise from the north end of the west side, and the order counts
along each side in the same direction.

.. list-table::
   :header-rows: 1

   * - pad
     - side
     - order
     - port
     - direction
     - pad cell
     - bond pad centre (x, y)
     - func
     - shift
     - bist
     - instance
   * - 1
     - west
     - 1
     - IOVDD
     - supply
     - sg13g2_IOPadIOVdd
     - 105.0, 2436.0
     - pad ring supply, 3.3 V
     - pad ring supply, 3.3 V
     - pad ring supply, 3.3 V
     - u_pad_iovdd_w
   * - 2
     - west
     - 2
     - sample_i[0]
     - in
     - sg13g2_IOPadIn
     - 105.0, 2240.0
     - sample I, magnitude bit
     - held low
     - sample I, magnitude bit (dropped while BIST runs)
     - u_pad_sample_i0
   * - 3
     - west
     - 3
     - sample_i[1]
     - in
     - sg13g2_IOPadIn
     - 105.0, 2044.0
     - sample I, sign bit
     - held low
     - sample I, sign bit (dropped while BIST runs)
     - u_pad_sample_i1
   * - 4
     - west
     - 4
     - clk_sample
     - in
     - sg13g2_IOPadIn
     - 105.0, 1848.0
     - sample clock from the front end, 19.2 MHz
     - clock of scan chain 6, 25 MHz
     - sample clock, 19.2 MHz
     - u_pad_clk_sample
   * - 5
     - west
     - 5
     - VDD
     - supply
     - sg13g2_IOPadVdd
     - 105.0, 1652.0
     - core supply, 1.2 V
     - core supply, 1.2 V
     - core supply, 1.2 V
     - u_pad_vdd_w1
   * - 6
     - west
     - 6
     - clk_core
     - in
     - sg13g2_IOPadIn
     - 105.0, 1456.0
     - core clock, 115.2 MHz
     - clock of scan chains 0 to 5, 25 MHz
     - core clock, 115.2 MHz
     - u_pad_clk_core
   * - 7
     - west
     - 7
     - VSS
     - supply
     - sg13g2_IOPadVss
     - 105.0, 1260.0
     - core ground
     - core ground
     - core ground
     - u_pad_vss_w0
   * - 8
     - west
     - 8
     - VDD
     - supply
     - sg13g2_IOPadVdd
     - 105.0, 1064.0
     - core supply, 1.2 V
     - core supply, 1.2 V
     - core supply, 1.2 V
     - u_pad_vdd_w0
   * - 9
     - west
     - 9
     - sample_q[0]
     - in
     - sg13g2_IOPadIn
     - 105.0, 868.0
     - sample Q, magnitude bit
     - held low
     - sample Q, magnitude bit (dropped while BIST runs)
     - u_pad_sample_q0
   * - 10
     - west
     - 10
     - sample_q[1]
     - in
     - sg13g2_IOPadIn
     - 105.0, 672.0
     - sample Q, sign bit
     - held low
     - sample Q, sign bit (dropped while BIST runs)
     - u_pad_sample_q1
   * - 11
     - west
     - 11
     - IOVSS
     - supply
     - sg13g2_IOPadIOVss
     - 105.0, 476.0
     - pad ring ground
     - pad ring ground
     - pad ring ground
     - u_pad_iovss_w
   * - 12
     - south
     - 1
     - IOVSS
     - supply
     - sg13g2_IOPadIOVss
     - 436.0, 105.0
     - pad ring ground
     - pad ring ground
     - pad ring ground
     - u_pad_iovss_s
   * - 13
     - south
     - 2
     - scan_out[0]
     - out
     - sg13g2_IOPadOut4mA
     - 592.0, 105.0
     - event strobe: pass start
     - scan chain 0 output
     - event strobe: pass start
     - u_pad_scan_out0
   * - 14
     - south
     - 3
     - scan_out[1]
     - out
     - sg13g2_IOPadOut4mA
     - 748.0, 105.0
     - event strobe: last replay word of a pass
     - scan chain 1 output
     - event strobe: last replay word of a pass
     - u_pad_scan_out1
   * - 15
     - south
     - 4
     - VSS
     - supply
     - sg13g2_IOPadVss
     - 904.0, 105.0
     - core ground
     - core ground
     - core ground
     - u_pad_vss_s0
   * - 16
     - south
     - 5
     - scan_out[2]
     - out
     - sg13g2_IOPadOut4mA
     - 1060.0, 105.0
     - event strobe: pass energies written and tested
     - scan chain 2 output
     - event strobe: pass energies written and tested
     - u_pad_scan_out2
   * - 17
     - south
     - 6
     - scan_out[3]
     - out
     - sg13g2_IOPadOut4mA
     - 1216.0, 105.0
     - event strobe: candidate record written
     - scan chain 3 output
     - event strobe: candidate record written
     - u_pad_scan_out3
   * - 18
     - south
     - 7
     - VDD
     - supply
     - sg13g2_IOPadVdd
     - 1372.0, 105.0
     - core supply, 1.2 V
     - core supply, 1.2 V
     - core supply, 1.2 V
     - u_pad_vdd_s0
   * - 19
     - south
     - 8
     - test_mode
     - in
     - sg13g2_IOPadIn
     - 1528.0, 105.0
     - held low
     - held high
     - held low
     - u_pad_test_mode
   * - 20
     - south
     - 9
     - scan_out[4]
     - out
     - sg13g2_IOPadOut4mA
     - 1684.0, 105.0
     - event strobe: confirmed peak
     - scan chain 4 output
     - event strobe: confirmed peak
     - u_pad_scan_out4
   * - 21
     - south
     - 10
     - scan_out[5]
     - out
     - sg13g2_IOPadOut4mA
     - 1840.0, 105.0
     - event strobe: clock update done
     - scan chain 5 output
     - event strobe: clock update done
     - u_pad_scan_out5
   * - 22
     - south
     - 11
     - VSS
     - supply
     - sg13g2_IOPadVss
     - 1996.0, 105.0
     - core ground
     - core ground
     - core ground
     - u_pad_vss_s1
   * - 23
     - south
     - 12
     - scan_out[6]
     - out
     - sg13g2_IOPadOut4mA
     - 2152.0, 105.0
     - event strobe: BIST done
     - scan chain 6 output
     - event strobe: BIST done
     - u_pad_scan_out6
   * - 24
     - south
     - 13
     - scan_out[7]
     - out
     - sg13g2_IOPadOut4mA
     - 2308.0, 105.0
     - event strobe: dwell step done
     - scan chain 7 output
     - event strobe: dwell step done
     - u_pad_scan_out7
   * - 25
     - south
     - 14
     - IOVDD
     - supply
     - sg13g2_IOPadIOVdd
     - 2464.0, 105.0
     - pad ring supply, 3.3 V
     - pad ring supply, 3.3 V
     - pad ring supply, 3.3 V
     - u_pad_iovdd_s
   * - 26
     - east
     - 1
     - IOVSS
     - supply
     - sg13g2_IOPadIOVss
     - 2807.0, 476.0
     - pad ring ground
     - pad ring ground
     - pad ring ground
     - u_pad_iovss_e
   * - 27
     - east
     - 2
     - rst_n
     - in
     - sg13g2_IOPadIn
     - 2807.0, 672.0
     - chip reset, active low
     - held high (every asynchronous reset comes from this pad)
     - chip reset, active low
     - u_pad_rst_n
   * - 28
     - east
     - 3
     - irq
     - out
     - sg13g2_IOPadOut4mA
     - 2807.0, 868.0
     - interrupt, high while an enabled FOUND bit is set
     - no test data
     - interrupt
     - u_pad_irq
   * - 29
     - east
     - 4
     - VSS
     - supply
     - sg13g2_IOPadVss
     - 2807.0, 1064.0
     - core ground
     - core ground
     - core ground
     - u_pad_vss_e0
   * - 30
     - east
     - 5
     - spi_miso
     - out, tri-state
     - sg13g2_IOPadTriOut16mA
     - 2807.0, 1260.0
     - SPI data out, driven while spi_cs_n is low
     - driven, no test data
     - SPI data out, driven while spi_cs_n is low
     - u_pad_spi_miso
   * - 31
     - east
     - 6
     - VDD
     - supply
     - sg13g2_IOPadVdd
     - 2807.0, 1456.0
     - core supply, 1.2 V
     - core supply, 1.2 V
     - core supply, 1.2 V
     - u_pad_vdd_e0
   * - 32
     - east
     - 7
     - spi_sck
     - in
     - sg13g2_IOPadIn
     - 2807.0, 1652.0
     - SPI clock, 10 MHz or slower
     - clock of scan chain 7, 25 MHz
     - SPI clock, 10 MHz or slower
     - u_pad_spi_sck
   * - 33
     - east
     - 8
     - VSS
     - supply
     - sg13g2_IOPadVss
     - 2807.0, 1848.0
     - core ground
     - core ground
     - core ground
     - u_pad_vss_e1
   * - 34
     - east
     - 9
     - spi_mosi
     - in
     - sg13g2_IOPadIn
     - 2807.0, 2044.0
     - SPI data in
     - held low
     - SPI data in
     - u_pad_spi_mosi
   * - 35
     - east
     - 10
     - spi_cs_n
     - in
     - sg13g2_IOPadIn
     - 2807.0, 2240.0
     - SPI frame select, active low
     - held low (keeps spi_miso driven)
     - SPI frame select, active low
     - u_pad_spi_cs_n
   * - 36
     - east
     - 11
     - IOVDD
     - supply
     - sg13g2_IOPadIOVdd
     - 2807.0, 2436.0
     - pad ring supply, 3.3 V
     - pad ring supply, 3.3 V
     - pad ring supply, 3.3 V
     - u_pad_iovdd_e
   * - 37
     - north
     - 1
     - IOVDD
     - supply
     - sg13g2_IOPadIOVdd
     - 2464.0, 2809.0
     - pad ring supply, 3.3 V
     - pad ring supply, 3.3 V
     - pad ring supply, 3.3 V
     - u_pad_iovdd_n
   * - 38
     - north
     - 2
     - scan_in[7]
     - in
     - sg13g2_IOPadIn
     - 2308.0, 2809.0
     - held low
     - scan chain 7 input
     - held low
     - u_pad_scan_in7
   * - 39
     - north
     - 3
     - scan_in[6]
     - in
     - sg13g2_IOPadIn
     - 2152.0, 2809.0
     - held low
     - scan chain 6 input
     - held low
     - u_pad_scan_in6
   * - 40
     - north
     - 4
     - VDD
     - supply
     - sg13g2_IOPadVdd
     - 1996.0, 2809.0
     - core supply, 1.2 V
     - core supply, 1.2 V
     - core supply, 1.2 V
     - u_pad_vdd_n1
   * - 41
     - north
     - 5
     - scan_in[5]
     - in
     - sg13g2_IOPadIn
     - 1840.0, 2809.0
     - held low
     - scan chain 5 input
     - held low
     - u_pad_scan_in5
   * - 42
     - north
     - 6
     - scan_in[4]
     - in
     - sg13g2_IOPadIn
     - 1684.0, 2809.0
     - held low
     - scan chain 4 input
     - held low
     - u_pad_scan_in4
   * - 43
     - north
     - 7
     - scan_en
     - in
     - sg13g2_IOPadIn
     - 1528.0, 2809.0
     - held low
     - held high (shift enable)
     - held low
     - u_pad_scan_en
   * - 44
     - north
     - 8
     - VSS
     - supply
     - sg13g2_IOPadVss
     - 1372.0, 2809.0
     - core ground
     - core ground
     - core ground
     - u_pad_vss_n0
   * - 45
     - north
     - 9
     - scan_in[3]
     - in
     - sg13g2_IOPadIn
     - 1216.0, 2809.0
     - held low
     - scan chain 3 input
     - held low
     - u_pad_scan_in3
   * - 46
     - north
     - 10
     - scan_in[2]
     - in
     - sg13g2_IOPadIn
     - 1060.0, 2809.0
     - held low
     - scan chain 2 input
     - held low
     - u_pad_scan_in2
   * - 47
     - north
     - 11
     - VDD
     - supply
     - sg13g2_IOPadVdd
     - 904.0, 2809.0
     - core supply, 1.2 V
     - core supply, 1.2 V
     - core supply, 1.2 V
     - u_pad_vdd_n0
   * - 48
     - north
     - 12
     - scan_in[1]
     - in
     - sg13g2_IOPadIn
     - 748.0, 2809.0
     - held low
     - scan chain 1 input
     - held low
     - u_pad_scan_in1
   * - 49
     - north
     - 13
     - scan_in[0]
     - in
     - sg13g2_IOPadIn
     - 592.0, 2809.0
     - held low
     - scan chain 0 input
     - held low
     - u_pad_scan_in0
   * - 50
     - north
     - 14
     - IOVSS
     - supply
     - sg13g2_IOPadIOVss
     - 436.0, 2809.0
     - pad ring ground
     - pad ring ground
     - pad ring ground
     - u_pad_iovss_n
