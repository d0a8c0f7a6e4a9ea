Top level to GDS: run T4 and its sign-off
=========================================

T4 is the top's first pass past placement: synthesis of the RTL of 7667cc3, floorplan, grid, placement, scan,
the designed clock tree, global and detailed routing, ECO, fill and GDS, on the partition's views of run 4 (before
its last ECO, which changed no pin and only the Liberty figures). The flow is that of commits 2ba45fc to 085db27.
T4 was placed and clocked with constraints that did not yet leave the scan inputs' setup to the shift mode
(286fc35); its sign-off reads the constraints as committed.

Stages
------

==============================  ========  ===============  ===============  ========================================
stage                           cells     setup SS (ps)    hold FF (ps)     note
==============================  ========  ===============  ===============  ========================================
synthesis                       31,491    --               --               partitions apart
placement                       32,343    -91.1            --               ideal clocks
scan                            32,473    -116.3           +40.8            5,644 flops, four chains
clock tree and repair           34,321    -40.6            +6.0             25 trunk buffers, 89 delay buffers
global route and repair         34,792    -58.0            +0.1             no overflow, 516,563 um
detailed route, extracted       34,792    -128.4           -31.5            0 violations, 442,880 um, 45 min
ECO, stopped                    34,792    -128.4           -31.5            final = routed database
==============================  ========  ===============  ===============  ========================================

Clock tree
----------

The H-tree has 25 buffers from the root to the eight taps, eight on each path and 480.48 um of wire. Of the
top's 5,400 core_clk registers, 5,079 sit in the centre branch, 8 on the taps (the gate enables) and 313 in the
eight partition branches (10 to 95 each); the 244 host_clk registers have a tree of their own. After the delay
chains the branches' mean arrivals at SS lay 0.2 to 25 ps after the partitions' means (registers 639.1 to 662.8
ps, partitions 636.9 to 652.5 ps):

::

    clock: round 2, branch c, registers 662.8 ps, partition 637.7 ps, -1 delay buffers
    clock: round 2, branch 7, registers 661.9 ps, partition 652.5 ps, 0 delay buffers

The balancing loop counts 20 ps a delay buffer against the 22 ps that one gives, and only adds buffers, so six
branches ended 12 to 25 ps late. The top's latency is large, about 660 ps at SS, because the partitions' own trees add
about 200 ps below a 440 ps trunk and gate; derates apply to all of it outside the common trunk.

Timing
------

Placement and global route were limited by the scan inputs' setup into port 7 from the north-centre pins
(-58 ps at global route, now left to the shift mode) and by one saturating counter. After detailed routing the
worst path is the configuration's 32-bit malformed-packet counter, whose compare and increment synthesis maps as
a ripple of OR4 gates, three of which drive long wires at over 100 ps each (-128 ps extracted, against -40 ps
after the clock tree):

::

    malformed[5]_reg/QN -> OR4x1 -> BUFx10 -> OR4x1 (106 ps) -> ... -> OA211x2 (107 ps) -> malformed[30]_reg/D

Global route estimated that wire well below the extracted one. The remedy is in synthesis (a tighter ABC target
for the top, or a carry-lookahead map for this counter), not in the RTL, and was not tried in this pass.

The ECO stage found hold -31.5 ps at FF on 124 endpoints and inserted 208 hold buffers, 8 slew buffers and 25
resized cells (436 nets to reroute), with the counter left at -128 ps. Its first detailed route stopped after 15
minutes on u_cfg.limit_table[228]_reg/SE without an access point, and the second was still converging (1,123
markers after its first iteration) when it was stopped for time. The final database of T4 is therefore the
routed one with no ECO change (an empty swap list through flow/lib/eco_apply.tcl).

Sign-off
--------

`signoff run signoff/afg_top.toml -j 8` on T4, with the partition's S4 run in build/signoff/afg_port. The
configuration then had neither the [[allow]] for the configuration beat's unused bits nor the [[crossing]]
entries, which were written from this run's findings. It took 79 minutes and ended SIGNOFF FAIL: every check
that failed did so on a pending row that the run had made stale, and the open ones stand below.

=============  ==========  =====================================================================================
check          result      figure or finding
=============  ==========  =====================================================================================
design, bench  pass        twelve runs, 476 descriptors per 1,000 cycles, none lost
coverage       pass
mutants        pass        27 of 30
size           pass        cells inside the partitions not counted
structure      open        33 unread inputs, the configuration beat's unused bits (now allowed)
equiv, rtl     pass        compared with scan_en and test_mode at 0
gatesim        pass
placement      pass
grid           pass        VDD_AO, VDD_SW and VSS each in one piece
lvs            pass        traced to the cells' pins; the partitions traced to their pins
macros         pass
crossings      open        1,448 crossings with no entry (now listed)
parasitics     pass
corners        pass
electrical     open        slew over 320 ps on 24 pins at SS, worst 403 ps
slack          open        setup -128.4 ps (37 endpoints), hold -31.5 ps at FF (124), -19.5 ps at TT (47)
power          pass        654.8 mW in all; each partition counts with the 78.78 mW of its own run
drc            pass        628 of 3,136 windows; markers only in the rules that stock blocks break too
sdc            pass
constrained    pass        the asynchronous ports timed by set_max_delay alone
exceptions     pass
clocks         open        clock-pin slew 173 ps at TT against 60 on 117 of 5,644 pins; port skew passes
ir             open        VDD_SW 2.33% (16.3 mV at u_port2), VSS 2.06% (14.4 mV at u_port6), VDD_AO 1.97%
routing        pass        no marker, open or short
levels         open        the partition's S4 says FAIL
record         open        no row in runs/signoff.csv until the rest passes
=============  ==========  =====================================================================================

The rows of signoff/pending for the checks that passed were removed afterwards; those still marked open carry
this run's figures. The chip's workload power is 654.8 mW, and the top's registers see a mean clock latency of 648 ps at SS.
The drop maps of the three rails are in
runs/ir/afg_top. The VDD_SW map holds one point a partition, since the partitions are blocks at this level;
VDD_AO peaks at a branch clock buffer in the channel between ports 3 and 4, about 160 um below the nearest VDD_AO bump.

Flat timing (own check, tests/check_flat_timing.sh on both final netlists and SPEFs) fails in all four
sessions: setup -128.4 ps at SS (the counter), hold -43.9 ps at FF on a scan link of the host chain
(u_core_rst_to_host.stage1_reg to u_host_rst_sync.stage1_reg/SI), and setup into the partitions -46.0 ps at SS
on scan_in[31] into port 7, where the func constraints' false path names the partition pin, which a flat session
passes through. Flat,
each partition's registers see the clock 6 to 67 ps before those of its slice, where the flow's estimate had the
slices 0.2 to 25 ps late: the balance used the views' mean latency and the flow's parasitics.
