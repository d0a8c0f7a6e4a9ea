Integration notes
=================

The attack fingerprint generator counts the header descriptors of the chip's eight 400 Gb/s ports and sends the host
a signature for every header value that takes an abnormal share of a destination's traffic. It is delivered as one
hard block, ``afg_top``, which holds eight instances (``u_port0`` to ``u_port7``) of the hardened port partition
``afg_port``. The partitions run on the switched rail VDD_SW and the rest of the block on the always-on rail VDD_AO.
The design is described in the *Specification of the attack fingerprint generator*, and every port and register in
the *Interface of the attack fingerprint generator*.

The block is **not released**. Both levels are signed off at the present RTL (fed02e5), in which a memory BIST no
longer stops the merge and a power-down during one completes (section Test modes): the partition in S13 and S16
(P18, commit 8189545), the top in T23 (``make top-backend`` at fed02e5 and ``make -j2 signoff`` at 4d4a513, setup
+9.7 ps at SS and hold +13.9 ps at FF in both modes). ``runs/signoff.csv`` holds S16's row and T23's. Every
measured figure below names its run.

Outline and pins
----------------

The outline is 1,110.24 x 273.78 um (303,961.5 um2, T23). The eight partitions of 125.28 x 227.34 um stand in one row
above a 6.21 um south strip, port 0 in the west, 12 um apart, under a 40 um north strip that holds the top logic.
Signals are routed and pinned on M7 and below. The supply meshes use M8 and M9, and the abstract blocks every layer
from M1 to M7 over the whole outline, so the chip can route no signal over it.

====================  ===============================================  ===========  ===============================
interface             pins                                             clock        edge
====================  ===============================================  ===========  ===============================
descriptors           ``desc{i}_valid``, ``desc{i}_data[71:0]``        core         south, under partition i
configuration stream  ``cfg_tvalid``, ``cfg_tready``, ``cfg_tdata``,   host         south, between ports 3 and 4
                      ``cfg_tkeep``, ``cfg_tlast``
signature stream      ``sig_tvalid``, ``sig_tready``, ``sig_tdata``,   host         south, between ports 3 and 4
                      ``sig_tkeep``, ``sig_tlast``
power handshake       ``pwr_req``, ``pwr_ack``                         async        south, between ports 3 and 4
clocks and resets     ``core_clk``, ``host_clk``, ``core_rst_n``,      none         north, centre
                      ``host_rst_n``
test                  ``scan_en``, ``test_mode``, ``scan_in[35:0]``,   shift, core  north, centre
                      ``scan_out[35:0]``, ``mbist_*``
====================  ===============================================  ===========  ===============================

The descriptor pins run west to east in the parser's order, port 0 to 7, each port's valid first and then data bits
0 to 71. A port may send at most one descriptor in any two consecutive cycles and at most 20 in any 42, with no
backpressure. Every input is constrained with a ``BUFx4_ASAP7_75t_R`` driver. The stream and descriptor budgets are
the specification's and the test budgets the block's own. A clocked budget counts from the mean clock arrival at the
block's registers.

==================================  ==============================================  ========
ports                               budget                                          load
==================================  ==============================================  ========
``desc*``                           320 ps input delay                              5 fF
``cfg_t*``, ``sig_t*``              1.0 ns input and output delay                   10 fF
``mbist_*``                         200 ps input and output delay                   10 fF
``scan_*`` in ``shift``             4.0 ns input and output delay                   10 fF
``pwr_req``, ``pwr_ack``            800 ps between pin and register, no hold check  10 fF
``core_rst_n``, ``host_rst_n``      800 ps from pin to synchronizer, no hold check  none
==================================  ==============================================  ========

Supplies and bumps
------------------

The block has three supply ports and contains no power switch. VDD_SW is switched on the board, and all eight
partitions switch together. The UPF gives both power rails the kit's voltages at SS, TT and FF (0.63, 0.70 and
0.77 V) and allows two power states, ``ALL_ON`` and ``PORTS_OFF`` (VDD_SW off, VDD_AO on).

=======  ==============================  ==============================================  =======
rail     domain                          where it is drawn                               bumps
=======  ==============================  ==============================================  =======
VDD_SW   ``PD_PORT0`` to ``PD_PORT7``    the eight partitions                            50
VDD_AO   ``PD_TOP``                      north and south strips, channels                13
VSS      both                            everywhere                                      63
=======  ==============================  ==============================================  =======

Bumps stand on a 50 um lattice of 21 columns and 6 rows, centred on the die, so the south-west site is at
(55.12, 11.89) um and the middle column falls in the channel between ports 3 and 4. VDD and VSS alternate in a
checkerboard, starting with VDD at the south-west site. A VDD site over a partition carries VDD_SW and any other VDD
site carries VDD_AO, which gives ten VDD_AO bumps in the north strip and three in the middle channel. Each bump feeds
the M9 straps of its rail under its 16 um pad, and ``signoff/afg_top.power.toml`` (``make top-bumps``) lists these
feed points for the drop analysis. The chip's bump map must follow this lattice.

Inside a partition the grid runs from M1 to M6, and its supply pins are M6 straps across its whole width. Over each
partition the top lays VDD_SW and VSS straps on M7, M8 and M9 at a 6.864 um pitch, and every M6 strap takes vias from
the M7 straps of its rail (756 a rail in each partition). The channels and strips carry VDD_AO and VSS on M5 to M9,
and the south strip's descriptor buffers take VDD_AO from an M8 line of their own. The VDD_SW meshes of neighbouring
partitions are joined across the channels on every third M8 strap, and the VSS meshes of both regions are joined on
M9. The abstract offers VDD_SW, VDD_AO and VSS as pins on M8 and M9 only.

Static drop is held to 3% per rail at 1.25 times the workload power, which is 2.4% at the workload's own power,
shared as 0.4% in the partition and 2.0% from the bumps to the partition pins. The workload runs every port at
minimum-size line rate with every macro access on a new word. It draws 654.9 mW for the chip at TT (T23) and 79.5 mW
for one partition (S16), of which 56.4 mW is in the partition's eight macros.

=======================  =============  ===========  ===========  ===========
drop at workload power   limit          VDD_SW       VSS          VDD_AO
=======================  =============  ===========  ===========  ===========
partition (S16)          0.4%           0.32%        0.29%        none
top (T23)                2.0%           1.33%        1.32%        0.82%
=======================  =============  ===========  ===========  ===========

The top's figures are sign-off's drop analysis of T23's routed grid at the bump feed points above; the maps of
each rail are in ``runs/ir/afg_top`` and among the hand-off views.

Clocks and resets
-----------------

==============  ==========  ===========  ========================  =============================================
clock           ``func``    ``shift``    setup / hold uncertainty  used by
==============  ==========  ===========  ========================  =============================================
``core_clk``    800 ps      10 ns        24 ps / 8 ps              the partitions and the core side of the top
``host_clk``    2.0 ns      10 ns        60 ps / 8 ps              the two AXI4-Stream interfaces
==============  ==========  ===========  ========================  =============================================

The two clocks are asynchronous to each other, and the block needs no phase relation between them. Timing is signed
off in both modes at SS (0.63 V, 100 C) and FF, with 5% OCV derates. ``core_clk`` enters at the north centre and
reaches the partitions through a designed H-tree and one clock gate for each partition. The clock trees are inside
the Liberty models. In T23 the top's 5,400 core registers see the clock 598.5 ps after the pin on average at SS, and
the 14 registers on core port paths (the sequencer's isolation flops among them) are held within 40 ps of that mean.

``core_rst_n`` and ``host_rst_n`` are asynchronous and active low, and either may be asserted alone or with the
other at any time. Each must stay low for at least 20 ``core_clk`` cycles and 8 ``host_clk`` cycles of the clocks in
use, which is 16 ns at the functional clocks and 200 ns at the shift clocks. While either is in effect
``cfg_tready`` and ``sig_tvalid`` are low. A core reset clears the configuration, which the host must write again.
It also resets the sequencer, which clamps and resets the partitions and, with ``pwr_req`` high, brings them up again.
After reset every limit is 0, so the block sends no signatures until the host writes its configuration (interface
document, section Configuration stream).

Power sequence
--------------

The chip's power manager controls VDD_SW and talks to the block through a four-phase handshake. ``pwr_req`` enters a
two-stage synchronizer, and ``pwr_ack`` leaves a ``core_clk`` register. The sequencer runs on ``core_clk``, so the
handshake moves only while that clock runs. ``pwr_req`` must not change again before ``pwr_ack`` has followed it.

To power up, the manager raises ``pwr_req`` once VDD_SW is good. The sequencer starts the partition clocks and holds
``port_rst``. It opens the clamps before ``port_rst`` falls, when the partition outputs already hold their reset
values. Each partition then clears its eight macros and reports ``init_done``, and ``pwr_ack`` rises once all eight
have done so. The epoch timer starts from zero when ``pwr_ack`` rises.

To power down, the manager lowers ``pwr_req`` and keeps VDD_SW on until ``pwr_ack`` is low. The merge first finishes
the export response in flight and stops. The sequencer then closes the clamps, asserts ``port_rst`` with the
partition clocks still running, stops the clocks and lowers ``pwr_ack``. The counts of the epoch in progress are
dropped. The testbench checks on every power-down that ``pwr_ack`` falls at least 18 cycles after ``pwr_req``.

=============================================  ==============================================================
step                                           ``core_clk`` cycles
=============================================  ==============================================================
``pwr_req`` synchronizer                       2
up: ``port_rst`` with the clocks running       16, with the clamps opening after 12
up: macro clearing after ``port_rst``          256 write cycles
up: ``pwr_req`` to ``pwr_ack``                 280 (simulation)
down: merge idle to ``port_rst``               4, with the clamps closed
down: ``port_rst`` to clock stop               8
down: clock stop to ``pwr_ack`` low            4
down: ``pwr_req`` to ``pwr_ack``               at least 18
=============================================  ==============================================================

Descriptors that arrive while a partition is off, in reset or clearing its macros are not counted. One that arrives
in the 8 cycles before ``pwr_ack`` rises may or may not be counted, and every later one is counted.

Test modes
----------

In ``shift`` both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` opens the clamps and
forces every partition clock gate on through its test enable, so it may be used only with VDD_SW on. During shift the
wrappers hold every macro's chip enable low.

There are 36 scan chains, and none crosses a power or clock domain. ``scan_in[4i]`` to ``scan_in[4i+3]`` feed the four
chains of port i, bits 32 to 34 the top's core chains and bit 35 its host chain, and ``scan_out`` follows the same
order. The partition outputs reach ``scan_out`` through the clamps. The scan flops have only an inverted output, so
the chains invert.

Memory BIST runs March C- on all 64 macros on the functional clocks, so its paths are timed in ``func``.
``mbist_start`` is held high with ``pwr_ack`` high and no descriptors arriving. ``mbist_done`` is the AND of the
eight partitions' done flags, and ``mbist_fail``, valid with it, the OR of their fail flags. When ``mbist_start``
falls the flags clear within 5 cycles and the partitions clear their macros again. Descriptors that arrive in the
first 256 cycles after ``mbist_start`` falls are not counted, and those from 262 cycles on are. A test may be run at
any point of an epoch. It clears the counts of the slots that the export walk has not yet read, and the walk waits
over it, so a test costs no epoch its signatures or its status record. A power-down may cut a test, and the chip's
test controller must then lower ``mbist_start`` before ``pwr_req`` rises again (interface document, section Memory
BIST and test).

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final databases of both levels and from the sign-off
runs' parasitics and drop results, so it needs ``make signoff`` first. ``make check-views`` reads the GDS, LEF, pin
table and Liberty models back with tools that did not write them, and then a damaged copy of each, which must fail.
On T23 and P18 (``make -j3 views`` and ``make check-views`` at 4d4a513, 16 minutes) every view was written and read
back, the Liberty models within 45.7 ps of flat timing, and each damaged copy failed as expected. The shift models
read the partition's shift views.

==============  ======================================  ===================  ==================================
view            files                                   modes, corners       read back by ``make check-views``
==============  ======================================  ===================  ==================================
GDS             ``gds/afg_top.gds`` (partitions         one                  KLayout: one top cell, outline and
                merged), ``gds/afg_port.gds``                                pin labels as in the final DEF,
                                                                             eight filled ``afg_port`` copies
LEF abstract    ``lef/afg_top.lef``                     one                  KLayout: outline, pin names and
                                                                             layers, blockages on M1 to M7
Liberty         ``lib/afg_top_MODE_CORNER.lib``         func, shift at       sta: each model against flat
                                                        SS, TT, FF           timing of both netlists
netlists        ``netlist/afg_top.v``,                  one                  not read (copies of the netlists
                ``netlist/afg_port.v``                                       of the flat reference)
SPEF            ``spef/LEVEL_CORNER.spef``, both        SS, TT, FF (one      not read (copies of the sign-off
                levels                                  RC corner, so the    parasitics of the flat reference)
                                                        three are equal)
SDC             ``sdc/afg_top.MODE.sdc``                func, shift          not read
UPF             ``upf/afg_top.upf``                     one                  not read (``make check-upf``)
pin order       ``pins/afg_top_pins.csv``               one                  against the DEF and the LEF
IR maps         ``ir/VDD_SW.png``, ``ir/VDD_AO.png``,   workload power       not read (drawn from the sign-off
                ``ir/VSS.png``, and the partition's                          drop results)
                ``ir/afg_port/VDD.png``, ``VSS.png``
==============  ======================================  ===================  ==================================

The GDS check also requires the partition's own GDS to match its DEF, and a copy of the top GDS with an empty
partition cell must fail. The LEF check fails on a renamed pin and the pin order check on two swapped descriptor
bits. The pin table has one row for each signal pin (index, pin, direction, side, layer, x and y in um), south, east,
north and west edge in turn, each in coordinate order, and the script that writes it stops when the descriptor pins
leave the parser's order.

The Liberty models come from ``write_timing_model`` on the top's final database with the sign-off parasitics of
each corner and the partition's models. The check places each model in a wrapper and compares its setup and hold on
a few port paths of each clock and direction (eight ports in ``func``, six in ``shift``) with a flat run over both
netlists and SPEFs. It allows 80 ps, a tenth of the core period, because the model's arcs carry no OCV derate,
and a model with a wrong time unit must fail. The SDC of each mode is written in its SS session with the clock
drivers of the constraints. The UPF names follow the synthesized top netlist, and ``make check-upf`` checks every
name against that netlist and the grid. The UPF maps the block's own AND clamps, 73 for each partition, as its
isolation cells with clamp value 0, so no isolation cell is to be inserted.

Estimates
---------

These parts of the hand-off rest on estimates or on models instead of measurements:

* The fakeram macros have typical-only views. Their read access of 218 ps is timed with a 10% derate, and every
  macro input carries the view's 50 ps hold requirement.
* The macros' power is estimated at 4 mW for each ``fakeram_256x128`` and 3 mW for each ``fakeram7_64x256``. The
  workload power of both levels (S16, T23) and every drop figure above rest on it.
* The kit's fakeram macros have no layout, so their cells are empty in both GDS files. Memory BIST is simulated
  with the project's own behavioural models of the two macros.

Open items
----------

* Release 1.0 is not made. It needs both levels' SIGNOFF PASS from one ``make signoff`` of a clean checkout; T23
  was built from synthesis, but in a build folder that kept the partition's stages (P18) from an earlier run of the
  same inputs, and its sign-off ran in a second make.
* The top's logic is placed by the global placer alone, and the top is over twice its planned size (35,844 routed
  cells against about 16,000, T23).
