Pins, banks and interface timing
================================

The image uses 188 of the 205 user pins of the LFE5U-85F in the CABGA381 package. The PHYs signal at 2.5 V and have banks 0 and 1 to themselves. Every other bank runs at 3.3 V. Every interface signal is registered in its I/O cell (``rtl/proto/io_cells.v``). Inputs pass IDDRX1F, and the RGMII and USB FIFO inputs pass an input delay cell (DELAYG) in front of it. Outputs pass ODDRX1F, except the strobes and resets that must start high, which pass the single-rate output register OFS1P3BX. The output enable of each bidirectional pin (SDRAM DQ, USB FIFO data, MDIO) passes the tristate register of the same I/O cell as its data, an OFS1P3BX that nextpnr packs into the I/O logic beside the ODDRX1F, so enable and data leave one cell on one clock edge. The pin assignment is held in ``constraints/arouca.lpf`` and checked by ``scripts/check_pins.py`` against the top level and the package database of the installed Trellis tools.

Bank plan
---------

=========== ====== ================================================================ ===== ======= =====
Bank        VCCIO  Signals                                                          Used  Pins    Spare
=========== ====== ================================================================ ===== ======= =====
0 (top)     2.5 V  RGMII ports 0 and 1 (24), MDC, MDIO                              26    27      1
1 (top)     2.5 V  RGMII ports 2 and 3 (24), PHY reset × 4                          28    33      5
2 (right)   3.3 V  clk25, button, LED × 3, SDRAM A control, address, DQM, DQ 0 to 2  33    34      1
3 (right)   3.3 V  SDRAM A DQ 3 to 31                                               29    33      4
6 (left)    3.3 V  USB FIFO clock and data 0 to 6, SDRAM B DQ 7 to 31               33    33      0
7 (left)    3.3 V  SDRAM B control, address, DQM, DQ 0 to 6                         32    32      0
8 (bottom)  3.3 V  USB FIFO data 7, RXF, TXE, RD, WR, OE, SIWU                       7     13      6
Total                                                                               188   205     17
=========== ====== ================================================================ ===== ======= =====

The plan of the architecture fits the package as it stands. Bank 8 carries the configuration pins, and a quad SPI flash uses D0 to D3, SN and the clock. The FIFO signals take seven pins that the flash leaves free (D4 to D7, CS1N, HOLDN, DOUT), so the flash must be held deselected after configuration. Five of the six spare pins in bank 8 are wired to the flash and are not free for other use. The sixth, T3 (WRITEN), sits in a pad tile (SPICB0) for which the Trellis database has no I/O logic bits, so ecppack cannot write a bitstream with an I/O register there, and it can serve only a signal without one. ``scripts/check_pins.py`` fails on any used pad of that kind.

Clock pins
----------

================ ====== =============== ========= ===========================================
Clock            Pin    Function        Frequency Use
================ ====== =============== ========= ===========================================
rgmii_rxc[0]     B11    PCLKT0_0        125 MHz   port 0 receive
rgmii_rxc[1]     A10    PCLKT0_1        125 MHz   port 1 receive
rgmii_rxc[2]     B12    PCLKT1_0        125 MHz   port 2 receive
rgmii_rxc[3]     D11    PCLKT1_1        125 MHz   port 3 receive
usb_clk          H2     PCLKT6_0        60 MHz    host FIFO interface
clk25            C18    URC_GPLL0T_IN   25 MHz    reference of PLL A and PLL B
================ ====== =============== ========= ===========================================

The board clock enters on the dedicated input of the upper-right PLL. Only one PLL can take the pin directly, and the other receives clk25 through the clock network (the packer puts PLL B at the upper right and PLL A at the lower right). The PLL outputs are constrained by net: ``tx_clk`` and ``sdram_clk`` at 125 MHz, ``sdram_clk_shift`` at 125 MHz and ``core_clk`` at 50 MHz. Both PLLs run their VCO at 500 MHz (CLKI_DIV 1, CLKFB_DIV 5, feedback from CLKOP with CLKOP_DIV 4).

Pin assignment
--------------

RGMII, 2.5 V, outputs at 8 mA with fast slew:

============ ================ ================ ================ ================
Signal       Port 0           Port 1           Port 2           Port 3
============ ================ ================ ================ ================
rxc          B11              A10              B12              D11
rx_ctl       C11              A8               C12              E11
rxd 0 to 3   A11 B10 A9 C10   A7 B8 C8 D8      D14 E14 A15 B15  D12 E12 A12 A13
txc          B9               E8               C15              B13
tx_ctl       D9               D6               C16              C14
txd 0 to 3   E10 D10 C9 E9    C7 C6 D7 E7      D15 E15 A16 B16  C13 D13 E13 A14
============ ================ ================ ================ ================

The bus bits are ``rgmii_rxd[4p+i]`` and ``rgmii_txd[4p+i]`` for port p. PHY management is ``phy_mdc`` on E6 and ``phy_mdio`` on B6 (pull-up), and ``phy_rst_n`` 0 to 3 are on D16, B17, C17 and A17, all at 4 mA with slow slew.

SDRAM, 3.3 V, 8 mA with fast slew:

=============== ============================================ ============================================
Signal          Device A                                     Device B
=============== ============================================ ============================================
clk             E18                                          A4
cke, cs_n       F18, F17                                     A5, B5
ras_n, cas_n    G18, G16                                     C5, C4
we_n            H16                                          B4
ba 0 and 1      H18 H17                                      A3 B3
a 0 to 12       J17 J16 K16 K17 C20 D19 D20 E19 E20 F19 F20  E4 D5 C3 D3 F4 E3 E5 F5 A2 B1 B2 C2 C1
                G20 G19
dqm 0 to 3      H20 J18 K18 J19                              D1 D2 E1 H4
dq 0 to 6       K19 J20 K20 L20 M20 L19 M19                  G5 H5 H3 G3 F3 F2 E2
dq 7 to 18      L16 L17 L18 M18 N16 M17 N18 P17 N17 P16 R16  K2 J1 H1 K1 K4 K5 L4 L5 M5 M4 N5 N4
                R17
dq 19 to 31     T16 N19 N20 P19 P18 P20 R20 T20 U20 T19 R18  P5 N3 M3 L3 L2 N2 M1 L1 N1 P1 P2 P3 P4
                U19 T18
=============== ============================================ ============================================

USB FIFO, 3.3 V, outputs at 8 mA with fast slew, RXF and TXE with pull-ups:

=============== ============================= ======
Signal          Pin                           Bank
=============== ============================= ======
usb_clk         H2                            6
usb_data 0 to 6 G2 F1 G1 J4 J5 J3 K3          6
usb_data 7      R1 (D7)                       8
usb_rxf_n       T1 (D6)                       8
usb_txe_n       U1 (D5)                       8
usb_rd_n        V1 (D4)                       8
usb_wr_n        U2 (CS1N)                     8
usb_oe_n        R2 (HOLDN)                    8
usb_siwu_n      R3 (DOUT)                     8
=============== ============================= ======

Board signals, 3.3 V: ``clk25`` on C18, ``button_n`` on E16 (pull-up) and ``led`` 0 to 2 on F16, D18 and E17 at 4 mA with slow slew.

The spare pins are A6 (bank 0), A18, A19, B18, B19, B20 (bank 1), D17 (bank 2), T17, U16, U17, U18 (bank 3) and T2, T3, V2, W1, W2, Y2 (bank 8).

Pin levels from configuration
-----------------------------

Every strobe, enable and reset must sit at its inactive level from the end of configuration until the first edge of the clock of its I/O register, and from then on the register holds the reset value of the logic behind it. An I/O register takes its first value from the bitstream. The Trellis database has a REGSET bit for the single-rate input, output and tristate registers of the I/O logic, and none for the ODDRX1F registers, which therefore always start at zero. nextpnr copies the REGSET of an OFS1P3BX (SET) into the output or tristate register that it is packed into, and yosys gives a fabric flop the REGSET of its initial value. The tristate register holds the buffer's active-high T, so SET leaves the pad released.

========================================== ======== ============================ ==============
Pins                                       Level    Cell                         Register clock
========================================== ======== ============================ ==============
usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n   high     OFS1P3BX                     usb_clk
usb_data output enable                     off      OFS1P3BX, tristate register  usb_clk
SDRAM cs_n, ras_n, cas_n, we_n             high     OFS1P3BX                     sdram_clk
SDRAM cke                                  low      ODDRX1F                      sdram_clk
SDRAM dq output enables                    off      OFS1P3BX, tristate register  sdram_clk
phy_rst_n 0 to 3                           high     OFS1P3BX                     core_clk
phy_mdio output enable                     off      OFS1P3BX, tristate register  core_clk
========================================== ======== ============================ ==============

The PHY resets start released because the register bus also resets them released (PHY_RESET is 0 after reset). Started low, they would give the PHYs a reset pulse of no set length, from configuration to the first core clock edge after PLL A locks. The FPGA drives no pin before configuration ends, so the board must hold the same levels with resistors until then.

The four-state run (``flow/four_state.sh``) checks these levels from time zero to the first rising edge of each register clock, once on the RTL in Icarus and once on the synthesized netlist in Verilator. Only the netlist run shows what the device loads. The behavioural branch of ``io_cells`` starts at the level written in its parameter, whatever cell synthesis picks, while in the netlist each flop starts at its REGSET (the yosys model of TRELLIS_FF) and each ODDRX1F at zero (``tb/netlist/ecp5_models.v``).

Interface timing
----------------

nextpnr does not time I/O, so each interface is budgeted here by hand. Figures marked (A) are assumed and must be replaced by datasheet values for the parts that are fitted. The FPGA figures below are the same for every interface.

====== =================================================================== =============
Symbol Meaning                                                             Value
====== =================================================================== =============
t_ci   clock pin (PCLK) to I/O-cell clock through the primary network      2.6 ns (A)
t_di   pad to input register, no input delay cell                          0.5 ns (A)
t_su   input register setup                                                0.1 ns (A)
t_h    input register hold                                                 0.3 ns (A)
t_oco  I/O-cell clock to pad, output register or ODDRX1F, 8 mA fast slew   2.0 to 4.0 ns (A)
t_oen  I/O-cell clock to pad driven or released, tristate register         2.0 to 4.0 ns (A)
s_out  pad-to-pad skew, one cell kind on one clock in one bank             ±0.4 ns (A)
s_reg  clock-to-pad difference between OFS1P3BX and ODDRX1F                ±0.2 ns (A)
t_tap  input delay (DELAYG) per tap                                        25 ps (A)
v_tap  spread of the input delay over process, voltage and temperature     ±15% (A)
s_pll  insertion difference of two global clocks from one PLL              ±0.2 ns (A)
t_pcb  trace delay, SDRAM and USB FIFO                                     0.3 ns (A)
s_pcb  trace skew within one RGMII direction                               ±0.1 ns (A)
====== =================================================================== =============

An input register clocked from a PCLK pin without an input delay samples the data present at its pin between t_ci − t_di − t_su = 2.0 ns and t_ci − t_di + t_h = 2.4 ns after the clock edge at the clock pin. That window lies in the next bit of a source-synchronous input, so the RGMII and USB FIFO inputs pass a DELAYG in USER_DEFINED mode with DEL_VALUE 88. The cell can add at most 127 taps. Its delay D is 88 × t_tap = 2.2 ns, between 1.87 and 2.53 ns with v_tap, and the register then samples the pin between 2.0 − 2.53 = −0.53 ns and 2.4 − 1.87 = +0.53 ns from the clock edge at the clock pin.

RGMII receive
~~~~~~~~~~~~~

The PHY is assumed to run in RGMII-ID mode, its usual strap setting, and to add the receive clock delay itself, which gives data valid from 1.2 ns before to 1.2 ns after every RXC edge at its pins (A). With s_pcb the eye at the FPGA is ±1.1 ns around each edge, on both edges of RXC. RXD and RX_CTL pass the 88-tap input delay and RXC does not, so the register samples the pins from 0.53 ns before to 0.53 ns after each edge.

================================== ========================== =========
Quantity                           Value                      Margin
================================== ========================== =========
eye at the FPGA pins               edge − 1.1 to edge + 1.1
capture window at the pins         edge − 0.53 to edge + 0.53
setup, data valid before window    −0.53 − (−1.1)             0.57 ns
hold, data held after window       1.1 − 0.53                 0.57 ns
================================== ========================== =========

The tap count centres the window in the eye. The setup margin 3.1 − 1.15 × D and the hold margin 0.85 × D − 1.3 are equal at D = 2.2 ns, or 88 taps. The cells are built for RGMII-ID only. A PHY with its receive delay switched off (data within ±0.5 ns of RXC at its pins (A)) changes its data inside this window, so such a PHY must be strapped or set over MDIO to add the delay before the port is used.

RGMII transmit
~~~~~~~~~~~~~~

TXC is an ODDRX1F driven with 1 and 0 from tx_clk, beside the data cells, so clock and data leave edge-aligned within s_out and reach the PHY within ±0.5 ns with s_pcb. The PHY is assumed to add its transmit clock delay of 1.5 to 2.5 ns (A) and to need 0.8 ns of setup and 0.8 ns of hold at its internal sampling point (A). The data at the PHY pins is stable from edge + 0.5 to edge + 3.5 ns.

================================== ======================== =========
Quantity                           Value                    Margin
================================== ======================== =========
earliest sampling window           edge + 0.7 to edge + 2.3 0.2 ns
latest sampling window             edge + 1.7 to edge + 3.3 0.2 ns
================================== ======================== =========

SDRAM
~~~~~

The SDRAM registers are clocked by sdram_clk and the clock pins by sdram_clk_shift, which trails sdram_clk by the phase φ. Times below are measured from an sdram_clk edge at the I/O cells. The device figures are for a 16M × 32 SDR SDRAM at CAS latency 3 (A): access time tAC 5.4 ns, output hold tOH 2.5 ns, output release tHZ 5.4 ns, input setup tIS 1.5 ns and input hold tIH 0.8 ns.

Address, CKE, DQM and write data leave through the same kind of cell as the clock pin (ODDRX1F), so only s_out and s_pll (together ±0.6 ns) separate them. CS_n, RAS_n, CAS_n and WE_n leave through OFS1P3BX, which adds s_reg (together ±0.8 ns). The SDRAM samples at φ after the launch edge, which needs φ − 0.8 ≥ tIS for setup and 8.0 − φ − 0.8 ≥ tIH for hold, so φ must lie between 2.3 and 6.4 ns.

For reads, the clock reaches the SDRAM at φ + t_oco + t_pcb ± s_pll, between φ + 2.1 and φ + 4.5 ns. The data is then valid at the FPGA pins from φ + 4.5 + tAC + t_pcb = φ + 10.2 ns to φ + 2.1 + 8.0 + tOH + t_pcb = φ + 12.9 ns. The input register that captures it at the sdram_clk edge C = 16 ns needs the pin stable from C − t_su − t_di = 15.4 ns to C + t_h − t_di = 15.8 ns, so φ must lie between 2.9 and 5.2 ns.

Both windows hold for φ from 2.9 to 5.2 ns. PLL B builds φ = 4.0 ns. Its VCO runs at 500 MHz (2 ns a period), sdram_clk is CLKOP (CLKOP_DIV 4, CLKOP_CPHASE 3) and sdram_clk_shift is CLKOS (CLKOS_DIV 4, CLKOS_CPHASE 5, CLKOS_FPHASE 0), so CLKOS trails CLKOP by two VCO periods, 180° of the 125 MHz clock.

================================== ======================== =========
Path at 125 MHz, φ = 4.0 ns        Requirement              Margin
================================== ======================== =========
write, address and data setup      φ − 0.6 ≥ 1.5            1.9 ns
write, address and data hold       8.0 − φ − 0.6 ≥ 0.8      2.6 ns
write, command setup               φ − 0.8 ≥ 1.5            1.7 ns
write, command hold                8.0 − φ − 0.8 ≥ 0.8      2.4 ns
read setup                         φ + 10.2 ≤ 15.4          1.2 ns
read hold                          φ + 12.9 ≥ 15.8          1.1 ns
write, DQ enable setup             φ − 0.8 ≥ 1.5            1.7 ns
write, DQ enable hold              8.0 − φ − 0.8 ≥ 0.8      2.4 ns
read to write, SDRAM released      φ + 9.9 ≤ 18.3           4.4 ns
write to read, FPGA released       12.3 ≤ φ + 26.1          17.8 ns
================================== ======================== =========

Read data from the SDRAM edge that follows a READ by CAS latency cycles is therefore taken by the input register at the sdram_clk edge that lies CAS latency + 2 cycles after the edge that launched the READ.

The budget covers the I/O cells and the board only. The memory bridge places registers on sdram_clk in the fabric ahead of the output cells and behind the input cells, so that a controller can sit away from its bank (the memory chapter lists them). They delay every pin of a device by the same whole number of cycles and leave each path above as it is, so the figures and margins stand. The controller counts them in its read delay.

The DQ output enable of a device rises at the edge that launches the first word of a write burst and falls at the edge after the last word. It leaves the tristate register beside the data register, a single-rate register like OFS1P3BX, so its setup and hold rows are those of the commands. The controller places a WRITE at least CAS latency + burst length + 1 cycles after a READ, which leaves one edge quiet between the last read word and the first write word. In the two turnaround rows, times are measured at the SDRAM pins from the sdram_clk edge that launches the clock edge of the last word on the bus. The SDRAM releases DQ at the latest φ + 4.5 + tHZ = φ + 9.9 ns after it, and the FPGA drives the pins at the earliest two edges later, 16.0 + t_oen + t_pcb = 18.3 ns. An enable raised one edge ahead of the first write word would drive the pins from 10.3 ns, while the SDRAM is still releasing them, so it rises with the first word. After a write the FPGA has released the pins by 8.0 + 4.0 + 0.3 = 12.3 ns, and a READ issued at the next column slot has the SDRAM drive no earlier than the clock edge two cycles after it, at 24.0 + φ + 2.1 ns.

USB FIFO
~~~~~~~~

The FIFO bridge is a synchronous 245-type FIFO whose 60 MHz CLKOUT drives usb_clk (period 16.67 ns). Its outputs (data, RXF, TXE) are valid 1.0 to 7.15 ns after CLKOUT rises (A), and its inputs (data, RD, WR, OE) need 8.0 ns of setup and no hold (A). Times below are measured from the CLKOUT edge at the bridge.

RXF, TXE and data pass the 88-tap input delay, so the FPGA samples its pins from 0.3 − 0.53 = −0.23 ns to 0.3 + 0.53 = 0.83 ns after the bridge's edge.

================================== ================================ =========
Path                               Requirement                      Margin
================================== ================================ =========
FPGA output setup at the bridge    16.67 − (0.3 + 2.6 + 4.0 + 0.3)  1.47 ns
                                   ≥ 8.0
FPGA output hold at the bridge     0.3 + 2.6 + 2.0 + 0.3 ≥ 0        5.2 ns
FPGA input setup                   7.15 + 0.3 ≤ 16.67 − 0.23        8.99 ns
FPGA input hold                    1.0 + 0.3 ≥ 0.83                 0.47 ns
data enable before the first byte  7.2 ≤ 33.33 − 8.0                18.13 ns
read to write, bridge released     7.2 + 7.15 ≤ 16.67 + 5.2         7.52 ns
write to read, FPGA released       7.2 ≤ 16.67 + 5.2                14.67 ns
================================== ================================ =========

The hold margin sets the tap count from below (at least 1.4 ns of delay at the low end of v_tap, so 66 taps), and 88 taps are used so that one setting serves the RGMII and the FIFO inputs. SCLK_ZEROHOLD mode gives 59 taps in nextpnr-ecp5, between 1.25 and 1.70 ns with v_tap, which is short of 1.4 ns. The outputs close as they are, whether they leave through ODDRX1F (data) or OFS1P3BX (RD, WR, OE, SIWU), since t_oco covers both.

The data enable rises in the first cycle of a write run and the first WR# follows one cycle later, so the enable leaves its tristate register one usb_clk edge ahead of the first byte and reaches the bridge 0.3 + 2.6 + 4.0 + 0.3 = 7.2 ns after that edge at the latest. The enable falls in the idle cycle after the run, two or more edges after the last byte. The idle cycle separates reading from writing in both directions. After a read, OE# rises at the bridge by 7.2 ns after one edge, and the data enable drives the pins no earlier than 16.67 + 0.3 + 2.6 + 2.0 + 0.3 = 21.87 ns after it. The bridge is assumed to release the data bus within 7.15 ns of OE# rising at its pin (A). After a write, the pins are released by 7.2 ns after one edge, and OE# falls no earlier than 21.87 ns after it.

PHY management
~~~~~~~~~~~~~~

MDC runs far below 10 MHz and MDIO is driven and sampled on core clock edges many cycles apart, so these pins need no budget.

Pin check
---------

``scripts/check_pins.py LPF TOP`` reads the LPF and the port list of ``arouca_top`` and fails on any of the following:

- a line of the LPF that it cannot parse,
- a top-level port bit without exactly one LOCATE and an IO_TYPE, or a constraint on a name that is no port bit,
- a pin that is not a CABGA381 user pin, or a pin used twice,
- a bank with more than one VCCIO, 2.5 V outside banks 0 and 1, 3.3 V inside them, or a PHY signal outside them,
- a receive clock that is not on PCLKT0_0, PCLKT0_1, PCLKT1_0 or PCLKT1_1, or another clock input that is not on a PCLKT or GPLL input,
- a clock input or PLL output net without a FREQUENCY constraint at its target, and
- a total other than 188 used and 17 spare of 205.
