Pin and bank plan
=================

The image uses 185 of the 259 user pins of the LFE5U-85F-8BG554 (CABGA554).
The ADC and the Ethernet PHY sit on the left side at 2.5 V, and the two SRAM
buses take the 3.3 V banks on the top and right. Bank 4 is spare and bank 8
is kept for the configuration flash. The pin of every port is in
``constr/corridor.lpf``, which is the only place where pins are listed.

Banks
-----

===== ====== ===== ============================================================ ===========
Bank  Side   VCCIO Signals                                                      Used/avail.
===== ====== ===== ============================================================ ===========
6     left   2.5 V ADC data pairs 0 to 11, over-range pair, DCO pair, SPI       32/48
7     left   2.5 V RGMII receive and transmit, MDC, MDIO, PHY reset             15/32
0     top    3.3 V SRAM A byte lanes 0 and 1, address 0 to 9, clock, feedback   32/32
1     top    3.3 V SRAM A byte lanes 2 and 3, address 10 to 19, control         35/40
2     right  3.3 V SRAM B byte lanes 0 and 1, address 0 to 4, clock, feedback,  31/32
                   25 MHz oscillator, 10 MHz in, PPS in, PPS out
3     right  3.3 V SRAM B byte lanes 2 and 3, address 5 to 19, control          40/48
4     bottom 3.3 V spare                                                        0/14
8     bottom 3.3 V configuration, reserved                                      0/13
===== ====== ===== ============================================================ ===========

The LVDS pairs count two pins each, although only the true pin appears in
the LPF.

Clock and special pins
----------------------

================ ==== ============== ==================================================
Port             Pin  Function       Reason
================ ==== ============== ==================================================
adc_dco_p        H2   PCLKT6_0       ADC clock into the primary clock network
rgmii_rxc        C2   ULC_GPLL0T_IN  dedicated input of the upper-left PLL
osc_25m          C25  URC_GPLL0T_IN  dedicated input of the upper-right PLL
ref_10m          N21  PCLKT2_0       lets the 10 MHz clock logic directly if needed
sram_a_clk_fb    A12  PCLKT0_0       returned SRAM A clock, clock-capable
sram_b_clk_fb    K23  PCLKT2_1       returned SRAM B clock, clock-capable
================ ==== ============== ==================================================

C26 and C1, the complements of the two PLL input pins, are left free. The
upper-left PLL follows the PHY receive clock (see *I/O timing budgets*,
section *RGMII*), and the two other PLLs of the device are spare.

SRAM byte lanes
---------------

Byte lane k of a bus is ``dq[9k+8:9k]`` together with ``bw_n[k]``. Each lane
sits in one bank, next to its write enable.

====== ======== ======== ======== ========
Bus    Lane 0   Lane 1   Lane 2   Lane 3
====== ======== ======== ======== ========
SRAM A bank 0   bank 0   bank 1   bank 1
SRAM B bank 2   bank 2   bank 3   bank 3
====== ======== ======== ======== ========

I/O standards
-------------

================================= ============ ===============================
Ports                             IO_TYPE      Settings
================================= ============ ===============================
ADC pairs                         LVDS         DIFFRESISTOR=100
ADC SPI outputs                   LVCMOS25     SLEWRATE=SLOW
adc_miso                          LVCMOS25     PULLMODE=UP
RGMII inputs                      LVCMOS25     PULLMODE=NONE
RGMII outputs                     LVCMOS25     SLEWRATE=FAST
MDC, PHY reset                    LVCMOS25     SLEWRATE=SLOW
MDIO                              LVCMOS25     SLEWRATE=SLOW, PULLMODE=UP
SRAM outputs and DQ               LVCMOS33     DRIVE=8, SLEWRATE=FAST
SRAM clock feedback, osc_25m      LVCMOS33     PULLMODE=NONE
ref_10m, pps_in                   LVCMOS33     PULLMODE=DOWN
pps_out                           LVCMOS33     DRIVE=8, SLEWRATE=FAST
================================= ============ ===============================

The pull-downs keep ``ref_10m`` and ``pps_in`` quiet when no station cable is
connected, so that loss of reference is seen as loss and not as noise.
Trellis sets DRIVE only on 3.3 V pins, so the 2.5 V outputs are left at the
default drive and carry no DRIVE setting.

LVDS pairs
----------

Each pair of PIOs A and B, and each pair C and D, has a differential input
buffer (ECP5 and ECP5-5G Family Data Sheet, Signal Descriptions). Only the
A/B pairs have true LVDS outputs, which the image does not need. The twelve
sites of bank 6 give 24 input pairs, so the 14 ADC pairs use both kinds.
On-chip 100 ohm termination is available in banks 2, 3, 6 and 7.
nextpnr-ecp5 rejects an LVDS input on a top bank.

You constrain only the ``_p`` port of a pair. nextpnr places the differential
buffer on that pin and takes the complement pin with it. If the ``_n`` port is
placed on the complement pin with IO_TYPE=LVDS, nextpnr stops with
``cannot place differential IO at location PIOB``. If it is placed there with
a single-ended type, nextpnr accepts it and writes a conflicting PIO
configuration, so the check rejects any constraint on an ``_n`` port.

The ``adc_*_n`` ports stay in ``corridor_top`` so that the testbench drives
both wires of every pair. They are not connected inside. The synthesis script
must remove their port flag before the netlist is written, because nextpnr
stops on any port without a LOCATE::

    delete -port corridor_top/adc_d_n corridor_top/adc_or_n corridor_top/adc_dco_n

Verilator needs a lint waiver (UNUSEDSIGNAL) on these three inputs.

Pin check
---------

``scripts/check_pins.py`` reads the LPF, the Trellis I/O database and the
port list of ``corridor_top``. It fails unless all of the following hold:

* every port bit has exactly one LOCATE and exactly one IO_TYPE, and every
  constraint names a real port,
* no pin is used twice, counting the complement pin of each LVDS pair,
* every pin is a user I/O of CABGA554 and none is in bank 8,
* every LVDS port is an input on PIO A or C, in bank 2, 3, 6 or 7, and its
  ``_n`` port carries no constraint,
* ``adc_dco_p`` is on a PCLKT pin, ``rgmii_rxc`` on ULC_GPLL0T_IN and
  ``osc_25m`` on URC_GPLL0T_IN,
* the three input clocks have FREQUENCY constraints of 100, 125 and 25 MHz,
* SRAM A is in banks 0 and 1, SRAM B in banks 2 and 3, the ADC in bank 6,
  RGMII and PHY management in bank 7, and the oscillator, 10 MHz and PPS pins
  in banks 2 and 3,
* each SRAM byte lane and its write enable share one bank,
* every I/O type in a bank has the bank voltage (2.5 V in banks 6 and 7,
  3.3 V in banks 0 to 3),
* the pin counts per bank group match the table above,
* every LPF statement is understood.

It prints a bank summary and exits with 0 on a pass, 1 on a failed rule and
2 when it cannot run (no database, no Yosys, unreadable file).

To run the check from the repository root::

    python3 scripts/check_pins.py

The Trellis database is taken from ``TRELLIS_DB`` or from
``/usr/local/share/trellis/database``. The port list comes from Yosys
(``read_slang``) unless you pass a JSON netlist with ``--ports``.

``scripts/test_check_pins.sh`` proves that the check accepts the real LPF
and rejects each broken variant in ``tests/cases/pins/``. Each case is a sed
script applied to the real LPF, and its first line names the message that the
rejection must contain. A case whose edit no longer applies fails, and so
does a missing database.

Place and route
---------------

The LPF was placed and routed with nextpnr-ecp5 0.11
(``--85k --package CABGA554 --speed 8``) on a design that drives every port
with its planned primitive: DELAYF and IDDRX1F on the ADC pairs and PPS,
IDDRX1F on RGMII receive, ODDRX1F on RGMII transmit and both SRAM clocks,
and I/O registers with DELAYF on the SRAM pins. Every LOCATE and IOBUF was
accepted, all 157 I/O registers were packed into I/O cells, and the
bitstream packed. That design had ``rgmii_rxc`` on N6. With it on C2, ``make
pack`` places the receive PLL on the upper-left PLL site and the
oscillator's PLL on the upper-right one.

Every pin register carries ``(* syn_useioff = 1 *)``, so that nextpnr packs
it into the I/O cell or stops with an error. Note that Yosys merges two I/O registers with the same input, after which
nextpnr stops with ``Failed to pack flipflop ... into IOLOGIC``. An address
bit that equals the next stage of a shift register, or two tristate enables
that are the same, will do this. Keep every pin register distinct.
