# expect: rgmii_rxc must be on ULC_GPLL0T_IN
# Move the RGMII receive clock back to the primary clock pin of bank 7.
s/"rgmii_rxc" SITE "C2"/"rgmii_rxc" SITE "N6"/
