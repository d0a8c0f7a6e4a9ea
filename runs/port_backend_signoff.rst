Partition back end and sign-off (P6, S1, P7, S2)
================================================

P6 took the partition from placement to GDS: scan replacement and four chains stitched by location (1,011,
1,011, 1,010 and 1,010 flops), the clock tree with each macro clocked from its own BUFx12 one level above its
registers' leaf buffer, repair at SS and FF after the tree, global route, detailed route, fill and GDS. S1 is
the sign-off's full run on that database (``signoff run signoff/afg_port.toml``, commit 9c1c22a's flow).

Macro clocks. Hanging each macro's clock pin straight on the nearest leaf net slowed the leaf buffers, gave the
macro pin 111 ps of slew and clocked the macros about 40 ps after their registers, which took 1,299 hold
buffers. A buffer of its own, one level up, clocks each macro about one buffer ahead (useful skew for its 50 ps
hold), and the hold buffers fell to 748.

==========================  ============  ==========  ===========  ===========  ============
stage                       cells         utiliz.     SS setup     FF hold      note
==========================  ============  ==========  ===========  ===========  ============
place                       25,865        54.3%       +12.7 ps     ideal        macros two rows apart
scan                        25,946        55.4%       -1.3 ps      ideal        75 buffers on scan_en, test_mode
clock tree and repair       27,876        56.4%       +5.9 ps      +5.8 ps      893 hold buffers, 88 ps skew
global route and repair     28,011        56.4%       +5.8 ps      -2.1 ps      no overflow
detailed route              28,011        56.4%       --           --           0 violations after 5 passes
==========================  ============  ==========  ===========  ===========  ============

S1 passed 24 checks, among them bench, coverage, equiv, rtl, structure, crossings, placement, grid, routing (0
violations), drc, lvs, power and electrical. It failed four::

    FAIL  slack   setup/func/SS: -0.017266 ns, u_export.req_field[1]_reg/QN to exp_data[59]_reg/D; 4 of 9692 endpoints miss
                  hold/func/FF: -0.003739 ns, u_intake.entry[7][14]_reg/QN to u_intake.entry[0][4]_reg/SI
    FAIL  clocks  port_skew/func/SS/core_clk: 0.044872 ns (at most 0.04), u_intake.in_data[16]_reg/CLK; 7 of 214 port registers over
                  slew/func/TT: 130.48 ps (at most 60), u_intake.in_data[16]_reg/CLK; 111 of 4042 pins over
    FAIL  ir      drop/VDD: 0.67071 % (at most 0.4), 4.7 mV at clkbuf_9_54__f_core_clk (41.256, 47.79)
                  drop/VSS: 0.76014 % (at most 0.4), 5.32 mV at clkbuf_3_6_0_core_clk (81.81, 161.46)
    ERROR record  runs/signoff.csv has no row for afg_port

========================  ==============
S1 figure                 value
========================  ==============
placed cells              28,011
cell area                 3,953.6 um2
utilization               56.4%
die                       28,481 um2
wire length               262,684 um
power (workload)          78.6 mW, of which macros 56.4 mW
clock latency             231 ps
IR drop (worst rail)      0.76%
========================  ==============

The slew, port skew and hold misses had one cause: a leaf buffer of the tree stood 55 um from its 18 intake
registers. The setup miss came from the router's parasitics, 23 ps above the global route's estimate. P7 moves
every leaf buffer to the centre of its registers and repairs at global route with 25 ps of setup and 12 ps of
hold margin (+24.8 and +11.6 ps there, 807 more hold buffers, 28,665 cells). S2 is the full sign-off of P7
(recorded in ``signoff.csv``)::

    FAIL  slack   setup/func/SS: -0.000915 ns, u_export.list0[80]_reg/QN to exp_data[16]_reg/D; 1 of 9692 endpoints miss
    FAIL  ir      drop/VDD: 0.52357 % (at most 0.4), 3.66 mV at u_engine_length_u_hist_ram_u_macro_clkbuf3593
                  drop/VSS: 0.87757 % (at most 0.4), 6.14 mV at clkbuf_5_29_0_core_clk (81.81, 183.06)
    figures: setup_slack_ns=-0.000915 hold_slack_ns=0.006308 power_mw=78.697

Hold (+6.3 ps), clock slew and port skew pass in S2, and so do gatesim, mutants, drc, lvs and routing. Its
remaining failures besides these two were pending rows that S1 needed and S2 no longer does, since removed.
One export-bus endpoint misses by 0.9 ps, which an ECO stage on the routed database should take; none is
written yet. The IR drop is up to twice the partition's 0.4% share: the grid has 0.12 um M5 and 0.288 um M6
straps at 5.4 um, and the drop peaks at clock buffers. A denser M5 and M6 grid has not been tried.

.. image:: afg_port_final.png
   :width: 320

The routed partition: the length and source-port histograms in the west column, destination-port and TTL in the
east, the four top-k macros in the centre, and filled rows in the two channels.
