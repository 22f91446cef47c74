# board clock, button and leds (bank 2)
FREQUENCY PORT "clk25" 25 MHZ;
LOCATE COMP "clk25" SITE "C18";
IOBUF PORT "clk25" IO_TYPE=LVCMOS33;
LOCATE COMP "button_n" SITE "E16";
IOBUF PORT "button_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "led[0]" SITE "F16";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[1]" SITE "D18";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[2]" SITE "E17";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;

# pll outputs
FREQUENCY NET "tx_clk" 125 MHZ;
FREQUENCY NET "core_clk" 50 MHZ;
FREQUENCY NET "sdram_clk" 125 MHZ;
FREQUENCY NET "sdram_clk_shift" 125 MHZ;

# rgmii port 0, receive clock on PCLKT0_0 (bank 0)
FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;
LOCATE COMP "rgmii_rxc[0]" SITE "B11";
IOBUF PORT "rgmii_rxc[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[0]" SITE "C11";
IOBUF PORT "rgmii_rx_ctl[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[0]" SITE "A11";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]" SITE "B10";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]" SITE "A9";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]" SITE "C10";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[0]" SITE "B9";
IOBUF PORT "rgmii_txc[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[0]" SITE "D9";
IOBUF PORT "rgmii_tx_ctl[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "E10";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "D10";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "C9";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "E9";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;

# rgmii port 1, receive clock on PCLKT0_1 (bank 0)
FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;
LOCATE COMP "rgmii_rxc[1]" SITE "A10";
IOBUF PORT "rgmii_rxc[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[1]" SITE "A8";
IOBUF PORT "rgmii_rx_ctl[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[4]" SITE "A7";
IOBUF PORT "rgmii_rxd[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[5]" SITE "B8";
IOBUF PORT "rgmii_rxd[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[6]" SITE "C8";
IOBUF PORT "rgmii_rxd[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[7]" SITE "D8";
IOBUF PORT "rgmii_rxd[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[1]" SITE "E8";
IOBUF PORT "rgmii_txc[1]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[1]" SITE "D6";
IOBUF PORT "rgmii_tx_ctl[1]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[4]" SITE "C7";
IOBUF PORT "rgmii_txd[4]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[5]" SITE "C6";
IOBUF PORT "rgmii_txd[5]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[6]" SITE "D7";
IOBUF PORT "rgmii_txd[6]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[7]" SITE "E7";
IOBUF PORT "rgmii_txd[7]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;

# rgmii port 2, receive clock on PCLKT1_0 (bank 1)
FREQUENCY PORT "rgmii_rxc[2]" 125 MHZ;
LOCATE COMP "rgmii_rxc[2]" SITE "B12";
IOBUF PORT "rgmii_rxc[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[2]" SITE "C12";
IOBUF PORT "rgmii_rx_ctl[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[8]" SITE "D14";
IOBUF PORT "rgmii_rxd[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[9]" SITE "E14";
IOBUF PORT "rgmii_rxd[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[10]" SITE "A15";
IOBUF PORT "rgmii_rxd[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[11]" SITE "B15";
IOBUF PORT "rgmii_rxd[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[2]" SITE "C15";
IOBUF PORT "rgmii_txc[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[2]" SITE "C16";
IOBUF PORT "rgmii_tx_ctl[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[8]" SITE "D15";
IOBUF PORT "rgmii_txd[8]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[9]" SITE "E15";
IOBUF PORT "rgmii_txd[9]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[10]" SITE "A16";
IOBUF PORT "rgmii_txd[10]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[11]" SITE "B16";
IOBUF PORT "rgmii_txd[11]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;

# rgmii port 3, receive clock on PCLKT1_1 (bank 1)
FREQUENCY PORT "rgmii_rxc[3]" 125 MHZ;
LOCATE COMP "rgmii_rxc[3]" SITE "D11";
IOBUF PORT "rgmii_rxc[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[3]" SITE "E11";
IOBUF PORT "rgmii_rx_ctl[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[12]" SITE "D12";
IOBUF PORT "rgmii_rxd[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[13]" SITE "E12";
IOBUF PORT "rgmii_rxd[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[14]" SITE "A12";
IOBUF PORT "rgmii_rxd[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[15]" SITE "A13";
IOBUF PORT "rgmii_rxd[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[3]" SITE "B13";
IOBUF PORT "rgmii_txc[3]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[3]" SITE "C14";
IOBUF PORT "rgmii_tx_ctl[3]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[12]" SITE "C13";
IOBUF PORT "rgmii_txd[12]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[13]" SITE "D13";
IOBUF PORT "rgmii_txd[13]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[14]" SITE "E13";
IOBUF PORT "rgmii_txd[14]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[15]" SITE "A14";
IOBUF PORT "rgmii_txd[15]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;

# phy management (banks 0 and 1)
LOCATE COMP "phy_mdc" SITE "E6";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "phy_mdio" SITE "B6";
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_rst_n[0]" SITE "D16";
IOBUF PORT "phy_rst_n[0]" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "phy_rst_n[1]" SITE "B17";
IOBUF PORT "phy_rst_n[1]" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "phy_rst_n[2]" SITE "C17";
IOBUF PORT "phy_rst_n[2]" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "phy_rst_n[3]" SITE "A17";
IOBUF PORT "phy_rst_n[3]" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;

# sdram a on sdram_clk, clock pin on sdram_clk_shift (banks 2 and 3)
LOCATE COMP "sda_clk" SITE "E18";
IOBUF PORT "sda_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_cke" SITE "F18";
IOBUF PORT "sda_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_cs_n" SITE "F17";
IOBUF PORT "sda_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_ras_n" SITE "G18";
IOBUF PORT "sda_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_cas_n" SITE "G16";
IOBUF PORT "sda_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_we_n" SITE "H16";
IOBUF PORT "sda_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_ba[0]" SITE "H18";
IOBUF PORT "sda_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_ba[1]" SITE "H17";
IOBUF PORT "sda_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_a[0]" SITE "J17";
IOBUF PORT "sda_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_a[1]" SITE "J16";
IOBUF PORT "sda_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_a[2]" SITE "K16";
IOBUF PORT "sda_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_a[3]" SITE "K17";
IOBUF PORT "sda_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_a[4]" SITE "C20";
IOBUF PORT "sda_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_a[5]" SITE "D19";
IOBUF PORT "sda_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_a[6]" SITE "D20";
IOBUF PORT "sda_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_a[7]" SITE "E19";
IOBUF PORT "sda_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_a[8]" SITE "E20";
IOBUF PORT "sda_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_a[9]" SITE "F19";
IOBUF PORT "sda_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_a[10]" SITE "F20";
IOBUF PORT "sda_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_a[11]" SITE "G20";
IOBUF PORT "sda_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_a[12]" SITE "G19";
IOBUF PORT "sda_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dqm[0]" SITE "H20";
IOBUF PORT "sda_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dqm[1]" SITE "J18";
IOBUF PORT "sda_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dqm[2]" SITE "K18";
IOBUF PORT "sda_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dqm[3]" SITE "J19";
IOBUF PORT "sda_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[0]" SITE "K19";
IOBUF PORT "sda_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[1]" SITE "J20";
IOBUF PORT "sda_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[2]" SITE "K20";
IOBUF PORT "sda_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[3]" SITE "L20";
IOBUF PORT "sda_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[4]" SITE "M20";
IOBUF PORT "sda_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[5]" SITE "L19";
IOBUF PORT "sda_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[6]" SITE "M19";
IOBUF PORT "sda_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[7]" SITE "L16";
IOBUF PORT "sda_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[8]" SITE "L17";
IOBUF PORT "sda_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[9]" SITE "L18";
IOBUF PORT "sda_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[10]" SITE "M18";
IOBUF PORT "sda_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[11]" SITE "N16";
IOBUF PORT "sda_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[12]" SITE "M17";
IOBUF PORT "sda_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[13]" SITE "N18";
IOBUF PORT "sda_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[14]" SITE "P17";
IOBUF PORT "sda_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[15]" SITE "N17";
IOBUF PORT "sda_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[16]" SITE "P16";
IOBUF PORT "sda_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[17]" SITE "R16";
IOBUF PORT "sda_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[18]" SITE "R17";
IOBUF PORT "sda_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[19]" SITE "T16";
IOBUF PORT "sda_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[20]" SITE "N19";
IOBUF PORT "sda_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[21]" SITE "N20";
IOBUF PORT "sda_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[22]" SITE "P19";
IOBUF PORT "sda_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[23]" SITE "P18";
IOBUF PORT "sda_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[24]" SITE "P20";
IOBUF PORT "sda_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[25]" SITE "R20";
IOBUF PORT "sda_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[26]" SITE "T20";
IOBUF PORT "sda_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[27]" SITE "U20";
IOBUF PORT "sda_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[28]" SITE "T19";
IOBUF PORT "sda_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[29]" SITE "R18";
IOBUF PORT "sda_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[30]" SITE "U19";
IOBUF PORT "sda_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sda_dq[31]" SITE "T18";
IOBUF PORT "sda_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# sdram b on sdram_clk, clock pin on sdram_clk_shift (banks 6 and 7)
LOCATE COMP "sdb_clk" SITE "A4";
IOBUF PORT "sdb_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_cke" SITE "A5";
IOBUF PORT "sdb_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_cs_n" SITE "B5";
IOBUF PORT "sdb_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_ras_n" SITE "C5";
IOBUF PORT "sdb_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_cas_n" SITE "C4";
IOBUF PORT "sdb_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_we_n" SITE "B4";
IOBUF PORT "sdb_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_ba[0]" SITE "A3";
IOBUF PORT "sdb_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_ba[1]" SITE "B3";
IOBUF PORT "sdb_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_a[0]" SITE "E4";
IOBUF PORT "sdb_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_a[1]" SITE "D5";
IOBUF PORT "sdb_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_a[2]" SITE "C3";
IOBUF PORT "sdb_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_a[3]" SITE "D3";
IOBUF PORT "sdb_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_a[4]" SITE "F4";
IOBUF PORT "sdb_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_a[5]" SITE "E3";
IOBUF PORT "sdb_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_a[6]" SITE "E5";
IOBUF PORT "sdb_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_a[7]" SITE "F5";
IOBUF PORT "sdb_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_a[8]" SITE "A2";
IOBUF PORT "sdb_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_a[9]" SITE "B1";
IOBUF PORT "sdb_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_a[10]" SITE "B2";
IOBUF PORT "sdb_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_a[11]" SITE "C2";
IOBUF PORT "sdb_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_a[12]" SITE "C1";
IOBUF PORT "sdb_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dqm[0]" SITE "D1";
IOBUF PORT "sdb_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dqm[1]" SITE "D2";
IOBUF PORT "sdb_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dqm[2]" SITE "E1";
IOBUF PORT "sdb_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dqm[3]" SITE "H4";
IOBUF PORT "sdb_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[0]" SITE "G5";
IOBUF PORT "sdb_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[1]" SITE "H5";
IOBUF PORT "sdb_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[2]" SITE "H3";
IOBUF PORT "sdb_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[3]" SITE "G3";
IOBUF PORT "sdb_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[4]" SITE "F3";
IOBUF PORT "sdb_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[5]" SITE "F2";
IOBUF PORT "sdb_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[6]" SITE "E2";
IOBUF PORT "sdb_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[7]" SITE "K2";
IOBUF PORT "sdb_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[8]" SITE "J1";
IOBUF PORT "sdb_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[9]" SITE "H1";
IOBUF PORT "sdb_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[10]" SITE "K1";
IOBUF PORT "sdb_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[11]" SITE "K4";
IOBUF PORT "sdb_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[12]" SITE "K5";
IOBUF PORT "sdb_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[13]" SITE "L4";
IOBUF PORT "sdb_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[14]" SITE "L5";
IOBUF PORT "sdb_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[15]" SITE "M5";
IOBUF PORT "sdb_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[16]" SITE "M4";
IOBUF PORT "sdb_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[17]" SITE "N5";
IOBUF PORT "sdb_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[18]" SITE "N4";
IOBUF PORT "sdb_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[19]" SITE "P5";
IOBUF PORT "sdb_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[20]" SITE "N3";
IOBUF PORT "sdb_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[21]" SITE "M3";
IOBUF PORT "sdb_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[22]" SITE "L3";
IOBUF PORT "sdb_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[23]" SITE "L2";
IOBUF PORT "sdb_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[24]" SITE "N2";
IOBUF PORT "sdb_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[25]" SITE "M1";
IOBUF PORT "sdb_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[26]" SITE "L1";
IOBUF PORT "sdb_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[27]" SITE "N1";
IOBUF PORT "sdb_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[28]" SITE "P1";
IOBUF PORT "sdb_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[29]" SITE "P2";
IOBUF PORT "sdb_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[30]" SITE "P3";
IOBUF PORT "sdb_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[31]" SITE "P4";
IOBUF PORT "sdb_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# usb fifo bridge, clock on PCLKT6_0 (bank 6) and the rest in banks 6 and 8
FREQUENCY PORT "usb_clk" 60 MHZ;
LOCATE COMP "usb_clk" SITE "H2";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[0]" SITE "G2";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[1]" SITE "F1";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[2]" SITE "G1";
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[3]" SITE "J4";
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[4]" SITE "J5";
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[5]" SITE "J3";
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[6]" SITE "K3";
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_data[7]" SITE "R1";
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_rxf_n" SITE "T1";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_txe_n" SITE "U1";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_rd_n" SITE "V1";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_wr_n" SITE "U2";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_oe_n" SITE "R2";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_siwu_n" SITE "R3";
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
