Memory BIST during an export walk: the mend and its runs
========================================================

A memory test started during an export walk, or ending within about 240 cycles of an epoch end, stopped the merge
and the power handshake until core reset. The partition held its export unit in reset while ``init_done`` was low
(``port_rst | ~init_done``), and ``init_done`` falls for the test and the clear after it. The reset dropped the
walk, a remembered epoch end and a pending request, and an epoch end during the clear was ignored. The top runs on
through a test, so the merge waited in ``COLLECT`` for an answer that never came, and a later power-down waited in
the sequencer's ``DRAIN`` for ``merge_idle``.

The mend (24f6a7d) is in the partition only:

- ``afg_export`` is reset by ``port_rst`` alone and starts no burst while ``init_done`` is low, so a walk waits
  over the test and the clear and goes on over the cleared macros. A request whose record is already buffered is
  answered during the test.
- ``afg_mbist`` starts a test only in a cycle in which the export has no burst in progress or starting (its
  ``claim``), so a burst's record is read whole before the test takes the macros. A test starts up to 8 cycles
  later than before.

The top's RTL is unchanged. The interface document states what a test does to the epoch in progress (section
Memory BIST and test) and that a partition keeps an ``epoch_end`` or ``exp_req`` while ``init_done`` is low.

Bench
-----

Two tests were added to the top-level bench (99222c6) and run in its memory BIST entry,
``+test=mbist,mbist_walk,mbist_edge``, because sign-off takes at most 12 bench runs and both designs had 12. Each
runs from its own reset and each also runs alone.

==============  ==========================================================================================
test            what it does and requires
==============  ==========================================================================================
``mbist_walk``  ``EPOCH_LEN`` 16,384, a memory test 3,000 cycles into epoch 1's walk. Epochs 1 and 2 must
                close with their status records (records of slots read before the test are compared, the
                cleared ones are not), epoch 3 is compared in full, a power-down must end within 64 cycles,
                and the first epoch after power-up is compared in full.
``mbist_edge``  After a quiet epoch's status record, a test whose ``mbist_start`` falls 8 cycles before the
                next epoch end. That epoch must send its status record and no signature, then as above.
==============  ==========================================================================================

The partition's own bench raises ``mbist_start`` 0 to 12 cycles after an ``epoch_end`` and after the request for
slot 5 field 3, and requires every record answered before the test to be exact, later ones exact or cleared in
slot order, and the walk to finish.

Both levels' ``signoff run --only lock,design,bench`` on the RTL before the mend (worktree at 99222c6)::

    BENCH FAIL status record of epoch 1 not received (test mbist_walk, core cycle 117748, 94198810)

and, with the two tests in the other order::

    BENCH FAIL status record of epoch 2 not received (test mbist_edge, core cycle 126890, 101512410)

The partition's bench failed on all three seeds (``no answer for slot 0 field 0 within 7000 cycles``). Every other
bench run passed. With the mend, every run passes at both levels. Sweeps outside sign-off, with ``+offset``: before
the mend ``mbist_edge`` hung for a fall 0 to 240 cycles before the end and passed from 260; ``mbist_walk`` hung for
every start from 1,500 to 12,000 cycles after the end. With the mend both passed over 0 to 600 and 1,500 to 12,000.

Function checks on 24f6a7d (``signoff run ... --only lock,design,bench,coverage,mutants``):

==========  =====================  =====================  ==============================================
level       coverage, lines        mutants, all           mutants, control
            and branches
==========  =====================  =====================  ==============================================
afg_port    96.2%, 97.5%           30 of 30 (96.7% by     20 of 20 (one set aside by rule)
                                   the design's own
                                   bench)
afg_top     97.7%, 97.4%           28 of 30 (2 proved     18 of 20
                                   equivalent, 2 set
                                   aside)
==========  =====================  =====================  ==============================================

The top's four survivors are those of T17, each argued in the design review (section "Mutants that no port
shows"); the argument for ``ctl_topk_ce`` at ``afg_engine`` line 214 still holds, since the export still samples
the top-k read data at step 3 of a burst after its step-2 read.

Not covered: a test that starts in the middle of an export burst is caught only by the partition's own bench (a
variant of the mend without its ``hold`` term passed both top-level tests), and ``signoff run --only bench`` does
not run that bench. The records of the epoch that a test overlaps are compared only for slots read before the
test. ``mbist_edge`` has about 700 cycles of slack before the end it aims at, so a slower walk would fail it on its
own plan check. The 64-cycle power-down bound and the 6,000-cycle bound on the test are the bench's.

Partition layout
----------------

P16, the partition from synthesis at 24f6a7d, took its width from 54% of its synthesized area rounded up to a
0.432 um step: 3,402.9 um2 of cells and 11,842.3 um2 of macros gave 125.712 um, one step more than the 125.28 um of
the earlier runs. It routed and passed its ECO (the flow's extraction: setup +3.6 ps, hold +9.1 ps), but the top's
grid stage then stopped::

    [WARNING PSM-0039] Unconnected instance u_port5/VSS at location (763.416um, 119.545um).
    [WARNING PSM-0039] Unconnected instance u_port6/VSS at location (901.128um, 119.545um).
    [WARNING PSM-0039] Unconnected instance u_port7/VSS at location (1038.840um, 119.545um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The top's straps repeat every 6.864 um, a twentieth of the partition pitch (137.28 um with the 12 um channels).
At 137.712 um the partition grids drift 0.432 um a partition against the top's, and the VSS joins on M9 missed the
eastern partitions. That outline would also have broken the locked die-area goals of both levels (28,482 and
303,962 um2). 3d5be55 fixes the partition's width at 125.28 um (54.0% at this RTL; the floorplan stops over 55%),
and the top's grid stage now stops at once on a partition pitch that is not a multiple of the strap pitch (on
P16: ``partition pitch 137.712 um is not a multiple of the strap pitch 6.864 um``).

Partition sign-off S12
----------------------

P17 (3d5be55) came out of the flow at setup +3.4 ps and hold +1.0 ps (the flow's extraction after the ECO's swap
round), 29,784 cells at 57.0%. Its sign-off (``make signoff-port``, that is ``signoff run signoff/afg_port.toml -j 6
--record``, 16:35 to 17:45) ended SIGNOFF FAIL on one check of 28::

    FAIL  clocks       8 of 10 items passed, 604 s
            fail port_skew/func/SS/core_clk: 0.044773 ns (at most 0.04), exp_valid_reg/CLK at 0.2814, mean 0.2366; 17 of 214 port registers over
            fail port_skew/func/TT/core_clk: 0.040423 ns (at most 0.04), exp_valid_reg/CLK at 0.2328, mean 0.1923; 3 of 214 port registers over

Every other check passed: slack (setup +3.4 ps, hold +1.0 ps), electrical, drc, LVS, routing, grid, IR, power
(79.4 mW), gatesim, bench, coverage and mutants, and the die-area goal (28,481 um2 against 28,482). ``--record``
wrote S12's figures into ``runs/signoff.csv`` although the run failed; the file was restored to S10's row, the last
that passed.

The registers over the limit are the export output registers (``exp_valid``, ``exp_last``, ``exp_data``) in the
north band. A probe session on the final database, with sign-off's own arrival procedure, read the same mean
(236.6 ps over 4,042 registers) and the same +44.8 ps. Their clock comes down the tree through level-8 buffers 40
to 55 um south of the leaf buffers that the clock stage moves onto their registers, for example::

    clkbuf_5_29_0 (93.2, 152.0) -> clkbuf_8_234_0 (81.4, 167.4) -> clkbuf_9_468__f (74.9, 213.6), 8 registers

The clock stage reads these registers within -18.2 and +24.3 ps of the mean on its placement estimates, global
route within -24.3 and +44.8 ps (as sign-off). The estimate misses about 20 ps on these long leaf wires, so the
tree looked balanced where it was not. S10's partition had the same clock script; its port skew was not recorded.

Trials at global route
~~~~~~~~~~~~~~~~~~~~~~

Each trial rebuilt the clock tree of P17's scan database in a worktree of its own, ran the flow's global route and
read the port registers against the mean of all registers with sign-off's arrival procedure on the global route's
parasitics. None is merged.

========================================================  ===================  =========  ===================
clock stage                                               port registers (ps)  beyond 30  setup / hold (ps)
========================================================  ===================  =========  ===================
P17 as built                                              -24.3 to +44.8       70         +25.0 / +11.3
sink clustering (30 um, 16), leaf buffers moved           -24.2 to +43.5       65         +25.7 / +11.7
sink clustering (30 um, 16), leaf buffers not moved       -23.0 to +38.1       65         +25.4 / +12.0
sink clustering (20 um, 12), leaf buffers not moved       -18.6 to +49.1       71         +9.6 / +12.0
as above but 30 um, 16, and far leaves up a level         -33.7 to +45.1       95         +6.3 / +11.7
leaf buffers over 40 um from their driver up a level      -24.4 to +42.5       7          -18.9 / +11.6
north port registers on a branch from the pin (12 leaves  -6.8 to +52.9        24         +25.2 / +6.8
by x, 5 delay buffers to the tree's estimated mean)
========================================================  ===================  =========  ===================

Before these, the top's remedy for a late isolation flop was tried on P17's final database in a probe session: a
port register more than 15 ps after the mean moves to the clock net of the nearest register within 20 um that is
clocked within 10 ps of the mean. Of 81 such registers, 62 had no such neighbour, since the whole north band is
late, so it was not pursued.

Setup and hold are the global route's after its repair, at SS and FF. Only the third row would pass, by 1.9 ps,
which is not a margin that routing keeps. The clustering variants after the first one were tried without a cause
for expecting them to help, and the last two rows show where a change must act: the long leaf wires (moving far
leaves up a level leaves 7 registers beyond 30 ps, but costs 44 ps of setup), and a separate branch must keep its
own leaves short and its delay chain beside the pin buffer (the trial put its head at the port registers' centre,
at y 160.8 um, 65 um from the pin buffer, and grouped its registers by x only). A dedicated north port branch built
that way, judged at global route, is the next step; the partition is not signed off at 24f6a7d until then.

Export band branch: P18 and S13
-------------------------------

The last trial, kept in ``flow/afg_port/clock.tcl``, hangs the port registers of the export band (the registers on
the north ports' paths that stand above the macros, 71 of them) on a branch of their own from the clock pin's
buffer: a head at their centre, six leaves of up to 12 registers along x, and delay buffers beside the pin buffer
until the branch's mean is within 10 ps before the tree's at the slow corner. The earlier branch trial had taken all
139 registers on the north ports' paths, half of them in the middle of the partition, with its head 65 um from the
pin buffer::

    clock: 71 port registers of the export band on clk_port at (83.6, 220.7) um, 4 idle buffers removed
    clock: port branch mean 87.0 ps, tree mean 246.3 ps at the slow corner, 0 delay buffers
    clock: port branch mean 235.5 ps, tree mean 244.0 ps at the slow corner, 7 delay buffers

P18 is the partition rebuilt from its clock stage with it (commit 8189545, ``make port-backend``). Port registers
against the mean of all registers at SS, read with sign-off's arrival procedure:

=====================  ==================  ==================
run                    global route        final, extracted
=====================  ==================  ==================
P17                    -24.3 to +44.8 ps   +44.8 ps (S12)
P18                    -23.1 to +19.3 ps   -22.3 to +17.9 ps
=====================  ==================  ==================

The export registers now capture up to 45 ps earlier than before, so the paths into them took the routed
database's worst setup (-44.3 ps at SS before the ECO, ``exp_data[24]_reg/D``); the ECO's repair closed it with 12
resized cells (11 flavour swaps), and after its reroute and swap round the flow's extraction read setup +6.9 ps at
SS and hold +4.4 ps at FF. The ECO's reroute stopped once on DRT-1231 (``u_engine_ttl.wr_full[84]_reg/SE``, a pin
that it did not touch) and routed clean on its second attempt. P18 has 29,780 cells at 57.0%.

S13, P18's sign-off (``signoff run signoff/afg_port.toml -j 14 --record``, run by hand rather than through ``make
signoff-port``, whose recipe runs on 6 threads beside the top; 18:42 to 18:56), gave SIGNOFF PASS with 28 checks,
and its row replaces S10's in ``runs/signoff.csv``::

    PASS  clocks       10 of 10 items passed, 183 s
    port_skew/func/SS/core_clk pass 0.02231 ns (at most 0.04), u_export.sending_reg/CLK at 0.2106, mean 0.2329
    port_skew/func/TT/core_clk pass 0.020001 ns (at most 0.04)
    port_skew/func/FF/core_clk pass 0.02135 ns (at most 0.04), exp_data[41]_reg/CLK at 0.1425, mean 0.1638
    SIGNOFF PASS afg_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================  ===============  ===============  ===============
figure                  S10 (old RTL)    S12 (P17)        S13 (P18)
======================  ===============  ===============  ===============
setup at SS             +5.6 ps          +3.4 ps          +6.9 ps
hold at FF              +5.0 ps          +1.0 ps          +6.4 ps
port skew at SS         pass             44.8 ps (fail)   22.3 ps
IR drop VDD, VSS        0.29% (VDD)      pass             0.32%, 0.29%
power, workload         78.8 mW          79.4 mW          79.5 mW
cells, routed           28,934           29,784           29,780
======================  ===============  ===============  ===============

The first attempt at the top on P18, ``make top-backend`` (T21) at 4dcbb3c, began from its floorplan at 19:01,
passed the grid stage with every rail connected, and reached its clock stage (setup +3.4 ps at SS, hold +9.5 ps at
FF after repair); it was stopped by hand in global route at the end of that session.

The top on P18: T22 and its sign-off
------------------------------------

T22 is ``make -j2 signoff`` at fa001fd in the same build folder (started 2026-12-26 20:02). The commits after
4dcbb3c change records and documents only, so the content stamps of T21's stages from synthesis to the clock tree
still matched and make kept those databases; the run began with the top's global route. Beside it, the
partition's sign-off ran again through make (S14, ``signoff run signoff/afg_port.toml -j 6 --record``, 20:02 to
20:24), since S13 had been run by hand and left no stamp: SIGNOFF PASS with 28 checks and S13's figures, so its
rows in ``runs/signoff.csv`` did not change.

The top's stages, each timed by the flow at SS (setup) and FF (hold); the top's CTS, routes and ECO reroutes on 12
threads (02993ce):

======================================  ===========  ===========  ==================================================
stage (time)                            setup        hold         note
======================================  ===========  ===========  ==================================================
placement (T21)                         -101.8 ps    --
clock tree, after repair (T21)          +3.4 ps      +9.5 ps
global route, after repair (23 min)     +23.7 ps     +11.6 ps     no overflow; 958 hold buffers
detailed route (34 min)                 -54.4 ps     -13.7 ps     0 violations; the flow's extraction
first ECO (57 min)                      +5.4 ps      +0.6 ps      after its reroute and swap round
second ECO (30 min)                     +9.0 ps      +14.8 ps     after its reroute and swap round
======================================  ===========  ===========  ==================================================

The first ECO put 6 clock buffers on four leaf nets for clock-pin slew, 9 delay buffers at six of the power
sequencer's isolation flops (copy 7 read 53.1 ps before the mean clock arrival of 577.6 ps), moved copy 1's flop,
24.1 ps late, to the clock net of the flop beside it, inserted 14 slew buffers, resized 93 cells and inserted 468
hold buffers, and rerouted 1,031 nets. Its reroute stopped once on DRT-1231 (``u_share.multiplicand[12]_reg/SI``,
a pin that the ECO did not touch); ``flow/lib/eco_route.sh`` freed that cell's nets and the second attempt routed
clean. The second ECO took 4 delay buffers off the isolation flops of copies 3, 6 and 7 (+11.4 to +34.6 ps late
on the extracted wires), made 16 repairs and rerouted 36 nets without a stop. Final database at 22:33, GDS at
22:35.

The top's sign-off, from the Makefile's recipe (``signoff run signoff/afg_top.toml -j 12 --record``, 22:36 to
00:26, beside the own checks below), gave SIGNOFF PASS with 29 checks, and its row in ``runs/signoff.csv``
replaces T17's. Items of ``build/signoff/afg_top/report.json``, abridged (check/item, status, text shortened), and
the run's last line::

    slack/setup/func/SS          pass 0.008983 ns, u_share.threshold[2]_reg/QN to u_share.passed[55]_reg/D
    slack/hold/func/FF           pass 0.014799 ns, g_slice[7].data_q[61]_reg/QN to u_pwr_seq.g_copy[6].u_iso_open/SI
    slack/hold/func/TT           pass 0.021965 ns, pick[2]_reg/QN to u_merge.match_a[39]_reg/SI
    clocks/port_skew/func/SS/core_clk  pass 0.023804 ns (at most 0.04), u_pwr_seq.g_copy[1].u_iso_open/CLK
    clocks/port_skew/func/SS/host_clk  pass 0.048346 ns (at most 0.1), host_rst_n_sync_reg/CLK
    clocks/slew/func/TT          pass 49.164 ps (at most 60), g_slice[6].data_q[8]_reg/CLK
    electrical/slew/func/SS      pass 0 pins over; worst _35111_/B 0.2813 ns (at most 0.32)
    ir/drop/VDD_SW               pass 1.3276 % (at most 2), 9.29 mV at u_port3
    ir/drop/VSS                  pass 1.319 % (at most 2), 9.23 mV at u_port7
    ir/drop/VDD_AO               pass 0.92214 % (at most 2), 6.45 mV at clk_trunk
    power/total                  pass 654.9 mW on the run test=workload, mode func, corner TT
    levels/afg_port              pass build/signoff/afg_port/report.json says PASS
    SIGNOFF PASS afg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================  ===============  ===============
figure                  T17 (old RTL)    T22 (P18)
======================  ===============  ===============
setup at SS             +10.2 ps         +9.0 ps
hold at FF              +15.0 ps         +14.8 ps
port skew, core_clk     pass             23.8 ps at SS
clock-pin slew at TT    49.5 ps          49.2 ps
IR VDD_SW, VSS, VDD_AO  1.32, 1.31,      1.33, 1.32,
                        0.93%            0.92%
power, workload         649.7 mW         654.9 mW
top cells, routed       37,147           37,570
all cells, routed       267,843          275,810
======================  ===============  ===============

Cells are ``tests/check_levels.py``'s count on the final databases (the partition's 29,780 eight times and the
top's 37,570).

Own checks on T22
-----------------

The top's own checks were started by hand beside the top's sign-off, when its final database was written
(``make -k check-flat-timing check-hier-flat check-clamps check-levels check-floorplan-top check-upf
check-powercycle-gate check-scan-top check-mbist-top``, 22:38 to 00:13), and ``make check-ir-maps`` after it. Each
passed and each bad case failed as required, except the chip's memory BIST, which stopped in Verilator's compile::

    %Error: build/checks/mbist_top/sim/port.v:120152:14: syntax error, unexpected ','
      .ce(net3075), .we(\u_engine_dstport.topk_we), .addr({net3221,

P18's netlist names the write enable of one macro by an escaped identifier, which runs on to the next white
space, and the check wrote each monitor connection without one, since its pin parser strips it. The check now
ends each connection with a space (``tests/check_mbist_top.sh``); the chip's BIST then passed, and both stuck-bit
cases failed with ``MBIST FAIL: mbist_fail = 1``. The partition's own checks (four-state, power cycle, scan,
memory BIST, shift views) passed on P18 before (ce051a7); the partition has not changed since.

=============================  ============================================================================
check                          result on T22 and P18
=============================  ============================================================================
flat timing                    pass: func setup +6.9 ps at SS, hold +6.4 ps at FF (inside a partition);
                               into the partitions +14.8 / +37.8 ps, out of them +51.1 / +16.1 ps; shift
                               alike
views against flat             pass: every class of every partition bus within 3.3 ps (largest: setup into
                               ``u_port2/port_rst`` at FF); hold out of the partitions within 0.8 ps
clamps, levels, floorplan,     pass (levels: SLVT 14.8% partition, 11.1% top, 275,810 cells)
UPF, power cycle (gate level)
scan flush, chip               pass
memory BIST, chip              pass after the check's mend above
IR maps                        pass, drawn into ``runs/ir`` from S14 and T22
=============================  ============================================================================

The views against flat timing had not run through ``make`` on a build whose views carry the early arcs; on T22
they did, so that item is closed. ``make -k checks``, which ``make -j2 signoff`` runs last, ran after the top's
sign-off from 00:26 to 01:17, with ``tests/check_mbist_top.sh`` as mended (84af1e9): every check of both levels
passed and every bad case failed as required, and ``make -j2 signoff`` ended with status 0.

Hand-off views on T22
---------------------

``make -j3 views`` and then ``make check-views`` at f143cd2 (00:28 to 00:43, beside ``make -k checks``) wrote
every view from T22's and P18's final databases and the sign-off runs' parasitics and drop results, read the GDS,
LEF, pin order and Liberty models back, and failed each damaged copy as required::

    views PASS: gds, lef, pins read back
    views_liberty PASS: func at SS, 16 port paths, worst difference 41.5 ps, tolerance 80 ps
    views_liberty PASS: shift at SS, 12 port paths, worst difference 41.2 ps, tolerance 80 ps
    views_liberty PASS: func at FF, 16 port paths, worst difference 23.6 ps, tolerance 80 ps
    views_liberty PASS: 6 models, logs in build/checks/views_liberty

On T17 the largest difference was 43.5 ps (``top_closure.rst``, "Hand-off views on T17").
