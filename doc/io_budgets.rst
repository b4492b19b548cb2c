External timing budgets
=======================

Each external interface is budgeted below. Figures marked (assumed) are not
taken from a measurement or from a data sheet read here. They are typical
values that the board design has to confirm, and the budget says what margin
is left if they hold. Routed figures come from the forward and barrel images
of the run record "Full-device runs on commit a2ecf7d, five seeds unlocked"
(seed 2, read with ``flow/report.py``). Everything else follows from the
specification.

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
Sampling window of the input register       150 (assumed)
Eye left for the tap scan                   1,217
DELAYF tap                                  25 (assumed)
Centring error, half a tap                  13
Margin on either side of the sampling point 595
=========================================== ==========

The scan covers 128 taps, about 3,200 ps, which is almost two UI, so a whole
eye is always inside the range. Slow drift of the forwarded clock against the
data is not tracked after the scan and must stay inside the 595 ps margin. A
drift that closes it shows as bad crossings, and three in 16 take the link
down, after which it relocks on its kept tap. A full rescan takes a link-domain
reset.

Skew is absorbed in three steps, and only the last has a limit:

=========================================== ====================================== =====================
Skew                                        Absorbed by                            Limit
=========================================== ====================================== =====================
forwarded clock against a data pair         the link's own tap                     none, the eye repeats
                                                                                   every UI
data pair against data pair, whole bits     the link's own bit offset (10 per      none
                                                                                   symbol)
arrival at the slots, every link of both    the crossing slots with one            32 cycles (267 ns),
sides, from sender to slot write            ``READ_OFFSET``                        specification,
                                                                                   Crossing slots
=========================================== ====================================== =====================

The last row holds the sender's own skew between links, cable length
differences and the receiver latency together. The common delay of all links
is not limited by it: ``D`` up to 7 places the 32-cycle window anywhere up to
an arrival of 78 cycles (650 ns), and arrivals must stay below 96 cycles
(800 ns), where the measured phase aliases. The arrival phase ``p`` and the
margin ``a`` of every link are readable in ``LINK_STATUS``, so the board shows
the spread directly.

Mesochronous slot read
----------------------

The processing domain reads the slot LUT RAM asynchronously. The routed delay
from every slot cell through the read multiplexer to its capture register
must stay below one processing period (8.33 ns), so that a read launched at
cycle 0 is captured at cycle 1 whatever the arrival phase. The full-device
report takes the worst arrival at the registers fed by a slot RAM, 4.71 ns
(left) and 3.48 ns (right) in the forward run.

Decision and busy outputs
-------------------------

``decision_out`` leaves a ``proc_clk`` flip-flop at 120 Mb/s, one UI 8,333 ps.
The receiver is expected to sample with its own clock locked to the same
10 MHz reference at a phase it sets once. The routed delay from the flip-flop
to the pad is 4.34 ns in the barrel run and 4.52 ns in the forward run. These
two runs had no shell lock. With the lock the flip-flop sits on the same site
in every variant and only its route can differ, so the phase set for one
variant holds for the other well inside the variation below.

=========================================== ==========
Item                                        ps
=========================================== ==========
Unit interval                               8,333
Flip-flop to pin, variation                 1,000 (assumed)
Clock jitter at 120 MHz                     200 (assumed)
LVDS rise and fall, 20 to 80%               400 (assumed)
Eye left at the receiver                    6,733
=========================================== ==========

``busy_out`` is a level on ``ctrl_clk``. From a loss to the pin the budget is
640 ns for the loss monitor, 60 ns for synchronization, 40 ns for the busy OR
and output register, and 6.2 ns routed from the flip-flop to the pad (forward
run, 5.4 ns in the barrel run) plus 10 ns for the driver and board (assumed),
about 760 ns in all against the 1 us limit.

Reference and PPS
-----------------

``ref_10mhz`` is an LVCMOS25 input on the GPLL input of bank 3, so the source
must drive 2.5 V levels. The reference PLL compares at 10 MHz (input divider
1) and runs its VCO at 600 MHz. The reference must meet the input jitter and
duty-cycle limits of the ECP5 PLL (data sheet, not read here). The loss monitor
takes it as lost after 640 ns without an edge, and the processing domain stays
in reset until the reference has been back for 2^16 ``ctrl_clk`` cycles
(1.31 ms) and the PLL reports lock.

The processing PLL feeds back from ``CLKOP``, so ``proc_clk`` rising edges line
up with the reference rising edges. The PPS is assumed to change within 3 ns
after a reference rising edge. A rising ``proc_clk`` edge would sample it right
on that transition, so the first PPS flop samples on the falling edge, 4.17 ns
after the reference edge.

=========================================== ==========
Item                                        ns
=========================================== ==========
Falling edge after the reference edge       4.17
PPS change after the reference edge, latest 3.0 (assumed)
PLL phase error and clock skew at the flop  0.5 (assumed)
Pad to flop and flop setup                  0.3 (assumed)
Setup margin                                0.37
Hold, from the previous falling edge        about 4
=========================================== ==========

The setup margin is small. A PPS that changes later than this is taken one
processing cycle late, and the crossing boundaries then sit one cycle later
against the links, which shows in every arrival phase ``p``. The flop is the
input register of the PPS pin's I/O cell (a ``TRELLIS_FF`` with an inverted
clock that nextpnr packs into the I/O logic), so no fabric routing lies between
the pad and the flop. Because nextpnr packs an input register only when it is
the pin's sole load, the control domain takes the PPS from this flop and not
from the pin. While the processing clock is stopped the control domain sees no
PPS and, after ``PPS_HOLDOVER``, reports ``PPS_UNCERTAIN``.

SPI host port
-------------

The master runs mode 0 at up to 8 MHz, period 125 ns. The slave samples SCLK,
CS_N and MOSI through two ``ctrl_clk`` flops and moves MISO when it has seen
the rising edge that samples the present bit. Times count from that rising
edge at the FPGA pin.

=========================================== ==========
Item                                        ns
=========================================== ==========
Rising edge to the MISO flip-flop           40 to 60
MISO flip-flop to pad, routed (worst of     6.2
the ``ctrl_clk`` outputs)
Driver and board trace                      3 (assumed)
Master's SCLK out and MISO in, together     5 (assumed)
MISO valid at the master, latest            74
Next sampling edge of the master            125
Master setup time                           10 (assumed)
Setup margin                                41
Hold margin (master hold 5 ns, assumed)     35
=========================================== ==========

MOSI is sampled in the same flop as SCLK, at the first control edge that sees
SCLK high. The master changes MOSI on the falling edges, 62.5 ns before and
after the rising edge, so the setup margin is 62.5 ns less the skew between
the two pins (5 ns, assumed) and the hold margin 62.5 ns less one control
period and that skew, 37 ns. CS_N is sampled in the same flop as well, which
sets the 40 ns rules around it in the interface document, SPI frame. The
slowest read fetch, ``SCALER[0]``, answers within about 650 ns: up to 147 ns to
carry the request into the processing domain, up to 25 cycles (208 ns) to wait
for a round of the scaler RAM and copy it, 193 ns back, and a few control
cycles. The dummy byte gives it 1 us at 8 MHz.

RGMII transmit
--------------

Data and TX_CTL leave ODDRX1F registers on ``eth_clk``. ``rgmii_txc`` leaves
an ODDRX1F on ``eth_clk90``, so each clock edge falls 2 ns after a data
change. The PHY must add no transmit clock delay of its own (its internal
delay off), or the hold time below is lost.

=========================================== ==========
Item                                        ns
=========================================== ==========
Half period at 125 MHz                      4.0
Clock delayed by 90 degrees                 2.0
Output skew between data pins and clock     0.5 (assumed)
Clock duty-cycle error                      0.2 (assumed)
Setup at the PHY                            1.5 (1.0 required, assumed)
Hold at the PHY                             1.3 (1.0 required, assumed)
=========================================== ==========

MDIO
----

MDC is ``ctrl_clk`` divided by 20 (2.5 MHz, 400 ns). The master changes MDIO
together with the falling edge of MDC, so the PHY sees 200 ns of setup and of
hold, less the skew between the two pins, against 10 ns each (assumed). For a
read the PHY drives MDIO after a rising edge of MDC, and the master takes the
bit at the next rising edge from its synchronizer, whose first flop sampled
the pin two control cycles (40 ns) before that edge.

=========================================== ==========
Item                                        ns
=========================================== ==========
MDC flip-flop to the PHY pin                7 (6.2 routed, 1 assumed)
PHY clock to MDIO, latest                   300 (assumed)
Board and pad to the first flop             3 (assumed)
MDIO at the first flop, latest              310
First flop samples                          360
Margin                                      50
=========================================== ==========
