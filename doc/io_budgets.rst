External timing budgets
=======================

Each external interface is budgeted below. Figures marked (assumed) are not
taken from a measurement or from a data sheet read here. They are typical
values that the board design has to confirm, and the budget says what margin
is left if they hold. Everything else follows from the specification.

Link inputs
-----------

A link runs at 600 Mb/s, so one unit interval (UI) is 1,667 ps. The forwarded
clock is 300 MHz and the IDDRX2F samples on both edges of the edge clock. The
phase between clock and data at the pins is unknown, so the receiver finds it
with the tap scan instead of relying on a fixed setup and hold budget.

=========================================== ==========
Item                                        ps
=========================================== ==========
Unit interval                               1,667
Sender and cable jitter, peak to peak       300 (assumed)
Pair-to-pair skew inside one side           absorbed by the per-link tap
Sampling window of the input register       150 (assumed)
DELAYF tap                                  25 (assumed)
Open eye left for centring                  1,217
=========================================== ==========

The scan covers 128 taps, about 3,200 ps, which is almost two UI, so a whole
eye is always inside the range. The centre of the widest good run is at most
half a tap (13 ps) from the true centre, which leaves about 600 ps on either
side of the sampling point. Slow drift of the forwarded clock against the data
is not tracked after the scan. A drift large enough to close that margin shows
as bad crossings, and three in 16 take the link down, after which it relocks on
its kept tap. A full rescan takes a link-domain reset.

Mesochronous slot read
----------------------

The processing domain reads the slot LUT RAM asynchronously. The routed delay
from every slot cell through the read multiplexer to its capture register
must stay below one processing period (8.33 ns), so that a read launched at
cycle 0 is captured at cycle 1 whatever the arrival phase. The full-device
reports list these paths as link-to-processing cross-domain paths.

Decision and busy outputs
-------------------------

``decision_out`` leaves an output register on ``proc_clk`` at 120 Mb/s, one UI
8,333 ps. The receiver is expected to sample with its own clock locked to the
same 10 MHz reference at a phase it sets once.

=========================================== ==========
Item                                        ps
=========================================== ==========
Unit interval                               8,333
Output register to pin, variation           1,000 (assumed)
Clock jitter at 120 MHz                     200 (assumed)
LVDS rise and fall, 20 to 80%               400 (assumed)
Eye left at the receiver                    6,733
=========================================== ==========

``busy_out`` is a level on ``ctrl_clk``. From a loss to the pin the budget is
640 ns for the loss monitor, 60 ns for synchronization, 40 ns for the busy OR
and output register, and 20 ns for the pad (assumed), 760 ns in all against
the 1 us limit.

Reference and PPS
-----------------

The processing PLL takes ``ref_10mhz`` on a GPLL input and feeds back from
``CLKOP``, so ``proc_clk`` edges line up with the reference edges. The PPS is
assumed to change within 3 ns of a reference rising edge (assumed). A
processing-clock rising edge would sample it exactly on that transition, so
the first PPS flop uses the falling edge of ``proc_clk``, which is 4.17 ns
away. That leaves 1.17 ns on either side against the 3 ns PPS uncertainty.
The flop is the input register of the PPS pin's I/O cell (a ``TRELLIS_FF``
with an inverted clock that nextpnr packs into the I/O logic), so no fabric
routing lies between the pad and the flop. Because nextpnr packs an input
register only when it is the pin's sole load, the control domain takes the PPS
from this flop and not from the pin; while the processing clock is stopped the
control domain sees no PPS and, after ``PPS_HOLDOVER``, reports
``PPS_UNCERTAIN``.

SPI host port
-------------

The master runs mode 0 at up to 8 MHz, period 125 ns. The slave samples SCLK,
CS_N and MOSI through two ``ctrl_clk`` flops.

=========================================== ==========
Item                                        ns
=========================================== ==========
Rising edge to detection (two flops)        40 to 60
Detection to MISO register                  20
MISO register to pin                        6 (assumed)
Board trace                                 1 (assumed)
MISO valid after the rising edge, latest    87
Next sampling edge of the master            125
Master setup time                           10 (assumed)
Margin                                      28
=========================================== ==========

MOSI is sampled at the detected rising edge. The master changes it on the
falling edge, 62.5 ns before, so MOSI has been stable for more than two control
cycles when the synchronized copy is taken.

RGMII transmit
--------------

Data and TX_CTL leave ODDRX1F registers on ``eth_clk``. ``rgmii_txc`` leaves
an ODDRX1F on ``eth_clk90``, so each clock edge falls 2 ns after a data
change. The PHY is assumed to add no clock delay of its own.

=========================================== ==========
Item                                        ns
=========================================== ==========
Half period at 125 MHz                      4.0
Clock delayed by 90 degrees                 2.0
Output skew between data pins and clock     0.5 (assumed)
Setup at the PHY                            1.5 (1.0 required)
Hold at the PHY                             1.5 (0.8 required)
=========================================== ==========

MDIO
----

MDC is ``ctrl_clk`` divided by 20 (2.5 MHz, 400 ns). The master changes MDIO
on the falling edge of MDC, 200 ns before the PHY samples. Read data from the
PHY is valid at most 300 ns after the rising edge of MDC, and the master takes
it 380 ns after that edge, through two flops.
