# Corridor pin and bank constraints, LFE5U-85F-8BG554

# Input clocks
FREQUENCY PORT "adc_dco_p" 100 MHZ;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
FREQUENCY PORT "osc_25m" 25 MHZ;

# ADC clock and over-range, bank 6
# Only the true pin of each LVDS pair is placed. The complement pin is taken by the
# differential buffer, so no port may be placed on it.
LOCATE COMP "adc_dco_p" SITE "H2";  IOBUF PORT "adc_dco_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_or_p" SITE "H3";   IOBUF PORT "adc_or_p" IO_TYPE=LVDS DIFFRESISTOR=100;

# ADC data pairs, bank 6
LOCATE COMP "adc_d_p[0]" SITE "K2";   IOBUF PORT "adc_d_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[1]" SITE "K3";   IOBUF PORT "adc_d_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[2]" SITE "L2";   IOBUF PORT "adc_d_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[3]" SITE "K1";   IOBUF PORT "adc_d_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[4]" SITE "N1";   IOBUF PORT "adc_d_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[5]" SITE "N3";   IOBUF PORT "adc_d_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[6]" SITE "P4";   IOBUF PORT "adc_d_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[7]" SITE "P6";   IOBUF PORT "adc_d_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[8]" SITE "R4";   IOBUF PORT "adc_d_p[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[9]" SITE "R6";   IOBUF PORT "adc_d_p[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[10]" SITE "V4";  IOBUF PORT "adc_d_p[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[11]" SITE "U6";  IOBUF PORT "adc_d_p[11]" IO_TYPE=LVDS DIFFRESISTOR=100;

# ADC serial control, bank 6
LOCATE COMP "adc_sclk" SITE "W4";  IOBUF PORT "adc_sclk" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "adc_csn" SITE "V6";   IOBUF PORT "adc_csn" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "adc_mosi" SITE "W5";  IOBUF PORT "adc_mosi" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "adc_miso" SITE "W6";  IOBUF PORT "adc_miso" IO_TYPE=LVCMOS25 PULLMODE=UP;

# RGMII receive, bank 7
LOCATE COMP "rgmii_rxc" SITE "C2";     IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rx_ctl" SITE "N5";  IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[0]" SITE "K4";  IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[1]" SITE "L4";  IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[2]" SITE "M6";  IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[3]" SITE "M4";  IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;

# RGMII transmit, bank 7
LOCATE COMP "rgmii_txc" SITE "J6";     IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "K6";  IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "H4";  IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "L5";  IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "F5";  IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "F4";  IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# PHY management, bank 7
LOCATE COMP "phy_mdc" SITE "H6";      IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_mdio" SITE "K5";     IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "J4";  IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# SRAM A byte lanes 0 and 1, bank 0
LOCATE COMP "sram_a_dq[0]" SITE "A2";   IOBUF PORT "sram_a_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[1]" SITE "A3";   IOBUF PORT "sram_a_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[2]" SITE "B4";   IOBUF PORT "sram_a_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[3]" SITE "A4";   IOBUF PORT "sram_a_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[4]" SITE "D5";   IOBUF PORT "sram_a_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[5]" SITE "C5";   IOBUF PORT "sram_a_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[6]" SITE "E6";   IOBUF PORT "sram_a_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[7]" SITE "D6";   IOBUF PORT "sram_a_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[8]" SITE "C6";   IOBUF PORT "sram_a_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_bw_n[0]" SITE "B6"; IOBUF PORT "sram_a_bw_n[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[9]" SITE "A5";   IOBUF PORT "sram_a_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[10]" SITE "A6";  IOBUF PORT "sram_a_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[11]" SITE "A8";  IOBUF PORT "sram_a_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[12]" SITE "A9";  IOBUF PORT "sram_a_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[13]" SITE "B8";  IOBUF PORT "sram_a_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[14]" SITE "C8";  IOBUF PORT "sram_a_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[15]" SITE "E8";  IOBUF PORT "sram_a_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[16]" SITE "D8";  IOBUF PORT "sram_a_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[17]" SITE "D9";  IOBUF PORT "sram_a_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_bw_n[1]" SITE "C9"; IOBUF PORT "sram_a_bw_n[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SRAM A address bits 0 to 9 and clock, bank 0
LOCATE COMP "sram_a_addr[0]" SITE "E10";  IOBUF PORT "sram_a_addr[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[1]" SITE "D10";  IOBUF PORT "sram_a_addr[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[2]" SITE "C10";  IOBUF PORT "sram_a_addr[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[3]" SITE "B10";  IOBUF PORT "sram_a_addr[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[4]" SITE "A10";  IOBUF PORT "sram_a_addr[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[5]" SITE "A11";  IOBUF PORT "sram_a_addr[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[6]" SITE "C11";  IOBUF PORT "sram_a_addr[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[7]" SITE "B11";  IOBUF PORT "sram_a_addr[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[8]" SITE "E11";  IOBUF PORT "sram_a_addr[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[9]" SITE "D11";  IOBUF PORT "sram_a_addr[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_clk_fb" SITE "A12";   IOBUF PORT "sram_a_clk_fb" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "sram_a_clk" SITE "A13";      IOBUF PORT "sram_a_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SRAM A address bits 10 to 19 and control, bank 1
LOCATE COMP "sram_a_addr[10]" SITE "E13";  IOBUF PORT "sram_a_addr[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[11]" SITE "E14";  IOBUF PORT "sram_a_addr[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[12]" SITE "D13";  IOBUF PORT "sram_a_addr[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[13]" SITE "D14";  IOBUF PORT "sram_a_addr[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[14]" SITE "C13";  IOBUF PORT "sram_a_addr[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[15]" SITE "C14";  IOBUF PORT "sram_a_addr[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[16]" SITE "B13";  IOBUF PORT "sram_a_addr[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[17]" SITE "B14";  IOBUF PORT "sram_a_addr[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[18]" SITE "A14";  IOBUF PORT "sram_a_addr[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_addr[19]" SITE "A15";  IOBUF PORT "sram_a_addr[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_adv_ld_n" SITE "D16";  IOBUF PORT "sram_a_adv_ld_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_we_n" SITE "E16";      IOBUF PORT "sram_a_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_cen_n" SITE "B16";     IOBUF PORT "sram_a_cen_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_ce_n" SITE "C16";      IOBUF PORT "sram_a_ce_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_oe_n" SITE "A16";      IOBUF PORT "sram_a_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SRAM A byte lanes 2 and 3, bank 1
LOCATE COMP "sram_a_dq[18]" SITE "A17";  IOBUF PORT "sram_a_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[19]" SITE "B17";  IOBUF PORT "sram_a_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[20]" SITE "C17";  IOBUF PORT "sram_a_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[21]" SITE "D17";  IOBUF PORT "sram_a_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[22]" SITE "E17";  IOBUF PORT "sram_a_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[23]" SITE "C18";  IOBUF PORT "sram_a_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[24]" SITE "D18";  IOBUF PORT "sram_a_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[25]" SITE "E19";  IOBUF PORT "sram_a_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[26]" SITE "D19";  IOBUF PORT "sram_a_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_bw_n[2]" SITE "C19"; IOBUF PORT "sram_a_bw_n[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[27]" SITE "B19";  IOBUF PORT "sram_a_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[28]" SITE "A18";  IOBUF PORT "sram_a_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[29]" SITE "A19";  IOBUF PORT "sram_a_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[30]" SITE "A21";  IOBUF PORT "sram_a_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[31]" SITE "A22";  IOBUF PORT "sram_a_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[32]" SITE "B21";  IOBUF PORT "sram_a_dq[32]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[33]" SITE "C21";  IOBUF PORT "sram_a_dq[33]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[34]" SITE "D21";  IOBUF PORT "sram_a_dq[34]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_dq[35]" SITE "E21";  IOBUF PORT "sram_a_dq[35]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a_bw_n[3]" SITE "C22"; IOBUF PORT "sram_a_bw_n[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# Oscillator and station timing, bank 2
# The complement of the PLL input pin (C26) is left free.
LOCATE COMP "osc_25m" SITE "C25";  IOBUF PORT "osc_25m" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "pps_in" SITE "C23";   IOBUF PORT "pps_in" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "pps_out" SITE "C24";  IOBUF PORT "pps_out" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "ref_10m" SITE "N21";  IOBUF PORT "ref_10m" IO_TYPE=LVCMOS33 PULLMODE=DOWN;

# SRAM B byte lanes 0 and 1, bank 2
LOCATE COMP "sram_b_dq[0]" SITE "D23";   IOBUF PORT "sram_b_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[1]" SITE "D24";   IOBUF PORT "sram_b_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[2]" SITE "B26";   IOBUF PORT "sram_b_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[3]" SITE "B24";   IOBUF PORT "sram_b_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[4]" SITE "D25";   IOBUF PORT "sram_b_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[5]" SITE "E26";   IOBUF PORT "sram_b_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[6]" SITE "E24";   IOBUF PORT "sram_b_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[7]" SITE "D26";   IOBUF PORT "sram_b_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[8]" SITE "F25";   IOBUF PORT "sram_b_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_bw_n[0]" SITE "F26"; IOBUF PORT "sram_b_bw_n[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[9]" SITE "E23";   IOBUF PORT "sram_b_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[10]" SITE "F24";  IOBUF PORT "sram_b_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[11]" SITE "F22";  IOBUF PORT "sram_b_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[12]" SITE "F23";  IOBUF PORT "sram_b_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[13]" SITE "H22";  IOBUF PORT "sram_b_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[14]" SITE "H21";  IOBUF PORT "sram_b_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[15]" SITE "J21";  IOBUF PORT "sram_b_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[16]" SITE "K21";  IOBUF PORT "sram_b_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[17]" SITE "H23";  IOBUF PORT "sram_b_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_bw_n[1]" SITE "L22"; IOBUF PORT "sram_b_bw_n[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SRAM B address bits 0 to 4 and clock, bank 2
LOCATE COMP "sram_b_addr[0]" SITE "K22";  IOBUF PORT "sram_b_addr[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[1]" SITE "J23";  IOBUF PORT "sram_b_addr[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[2]" SITE "M21";  IOBUF PORT "sram_b_addr[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[3]" SITE "M23";  IOBUF PORT "sram_b_addr[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[4]" SITE "N22";  IOBUF PORT "sram_b_addr[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_clk_fb" SITE "K23";   IOBUF PORT "sram_b_clk_fb" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "sram_b_clk" SITE "L23";      IOBUF PORT "sram_b_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SRAM B address bits 5 to 19 and control, bank 3
LOCATE COMP "sram_b_addr[5]" SITE "H24";   IOBUF PORT "sram_b_addr[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[6]" SITE "J24";   IOBUF PORT "sram_b_addr[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[7]" SITE "H25";   IOBUF PORT "sram_b_addr[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[8]" SITE "H26";   IOBUF PORT "sram_b_addr[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[9]" SITE "K25";   IOBUF PORT "sram_b_addr[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[10]" SITE "J26";  IOBUF PORT "sram_b_addr[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[11]" SITE "K24";  IOBUF PORT "sram_b_addr[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[12]" SITE "L24";  IOBUF PORT "sram_b_addr[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[13]" SITE "L25";  IOBUF PORT "sram_b_addr[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[14]" SITE "M26";  IOBUF PORT "sram_b_addr[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[15]" SITE "K26";  IOBUF PORT "sram_b_addr[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[16]" SITE "L26";  IOBUF PORT "sram_b_addr[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[17]" SITE "N26";  IOBUF PORT "sram_b_addr[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[18]" SITE "N25";  IOBUF PORT "sram_b_addr[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_addr[19]" SITE "N24";  IOBUF PORT "sram_b_addr[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_adv_ld_n" SITE "M24";  IOBUF PORT "sram_b_adv_ld_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_we_n" SITE "P23";      IOBUF PORT "sram_b_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_cen_n" SITE "P22";     IOBUF PORT "sram_b_cen_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_ce_n" SITE "P21";      IOBUF PORT "sram_b_ce_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_oe_n" SITE "N23";      IOBUF PORT "sram_b_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SRAM B byte lanes 2 and 3, bank 3
LOCATE COMP "sram_b_dq[18]" SITE "R23";  IOBUF PORT "sram_b_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[19]" SITE "T22";  IOBUF PORT "sram_b_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[20]" SITE "R21";  IOBUF PORT "sram_b_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[21]" SITE "T23";  IOBUF PORT "sram_b_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[22]" SITE "V23";  IOBUF PORT "sram_b_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[23]" SITE "U22";  IOBUF PORT "sram_b_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[24]" SITE "U21";  IOBUF PORT "sram_b_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[25]" SITE "U23";  IOBUF PORT "sram_b_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[26]" SITE "W23";  IOBUF PORT "sram_b_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_bw_n[2]" SITE "V21"; IOBUF PORT "sram_b_bw_n[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[27]" SITE "W22";  IOBUF PORT "sram_b_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[28]" SITE "W21";  IOBUF PORT "sram_b_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[29]" SITE "T24";  IOBUF PORT "sram_b_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[30]" SITE "U24";  IOBUF PORT "sram_b_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[31]" SITE "R24";  IOBUF PORT "sram_b_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[32]" SITE "P24";  IOBUF PORT "sram_b_dq[32]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[33]" SITE "P25";  IOBUF PORT "sram_b_dq[33]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[34]" SITE "P26";  IOBUF PORT "sram_b_dq[34]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_dq[35]" SITE "T25";  IOBUF PORT "sram_b_dq[35]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_b_bw_n[3]" SITE "R26"; IOBUF PORT "sram_b_bw_n[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
