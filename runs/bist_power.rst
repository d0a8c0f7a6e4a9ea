Power-down during a memory BIST: the mend and its runs
======================================================

A power-down during a memory test that an export walk waited on did not complete while ``mbist_start`` stayed
high. A partition keeps a request of the merge that arrives during a test or the clear after it, and answers it
only once ``init_done`` rises, which is after ``mbist_start`` falls. Its slice in the top waited for that answer, a
stopped merge left ``COLLECT`` only when no slice waited, and the power sequencer waited in ``DRAIN`` for
``merge_idle``. An epoch end during a test led to the same wait, since the merge asks port 0 for slot 0 at once.
With no walk running, the same power-down completed in 23 cycles.

The mend (fed02e5) is in the top only:

- Once the merge stops, a slice drops its request to a partition whose ``init_done`` is low. The power-down that
  follows resets that partition, so nothing waits for the answer.
- A partition in a test still answers a request whose record is already in its buffer. Such an answer can begin
  just after a stopped merge has gone idle, and the clamps then cut it, so the merge's beat count restarts in
  ``IDLE``.

The partition's RTL is unchanged, so P18 and its views stand. The interface document states once what a power-down
during a test does to the test and to the flags (section Memory BIST and test).

Bench
-----

``test=mbist_power`` (647016d) joins the memory BIST run, ``+test=mbist,mbist_walk,mbist_edge,mbist_power``, so the
bench keeps its twelve runs (25.2 s together). Twice it starts a memory test 3,000 cycles into the walk of an epoch
with light traffic and lowers ``pwr_req`` with ``mbist_start`` held until ``pwr_ack`` falls: 1,000 cycles into the
test, then 80 cycles after ``mbist_done``. ``pwr_ack`` must fall within the bench's 64 cycles with ``mbist_done``
and ``mbist_fail`` low, and each power-up is followed by an epoch whose records are compared in full.

``signoff run signoff/afg_top.toml --only design,bench`` at 4f50ca6 (the RTL before the mend) with the new test::

    BENCH FAIL pwr_ack does not fall within 64 cycles of pwr_req (test mbist_power, core cycle 284666, 227733210)

With fed02e5's RTL every run passes, and ``pwr_ack`` falls 25 cycles after ``pwr_req`` in both rounds (``pwr_req``
at 284,601 and 323,839, ``mbist_done`` of the second round at 323,759). Scratch runs outside the bench showed the
mend also covers an epoch end during a test with no walk running and a power-down during the clear after
``mbist_start`` falls (20 and 100 cycles after); each hung before the mend and took 25 cycles after it.

Function checks and a better test
---------------------------------

M11, the top's function checks at 647016d (``signoff run signoff/afg_top.toml --only
lock,design,bench,coverage,mutants -j 4``, beside the layout), passed the bars but left a new control survivor::

    survivor 97 (control): rtl/afg_top.v:501: '~chain_q' stuck at 0 in '~chain_q & ~slice_init_done[i]', in the logic of g_slice[1].waiting_q

that is, the mend taken out of slice 1 alone. In every cut of the first ``mbist_power`` the partition that held the
request was port 0, because the ports walk in step and the merge's next request after the test starts goes to
port 0. A test that starts while the merge takes field 3 of slot 0, after port k - 1 has answered and before port k
has, leaves slot 1 unbuffered in ports k to 7 (a partition in a test still answers from its buffer, and one that
has just freed its buffer runs its next burst before its test starts), so slice k waits on a held request. Scratch
probes of internal signals, outside the bench, found these windows in an empty epoch, cycles after the epoch end:

=====  =======  =======  =======  =======  =======  =======  =======
slice  1        2        3        4        5        6        7
=====  =======  =======  =======  =======  =======  =======  =======
start  164-169  170-173  174-179  180-183  184-189  190-193  194-199
used   166      171      176      181      186      191      196
=====  =======  =======  =======  =======  =======  =======  =======

``mbist_power`` now also makes one cut for each of ports 1 to 7 at these offsets (bb2d404), with ``pwr_req``
falling 100 cycles into the test and the same bound and flag checks; its memory BIST run grows from 354,112 to
472,894 cycles. With that bench, mutant 97 fails at the port-1 cut ("pwr_ack does not fall within 64 cycles of
pwr_req"), the drop term taken out by hand for any one slice of 0 to 7 fails at that slice's cut (with the bench
of 647016d only slice 0 failed), and M12, the same function checks on bb2d404's bench in a worktree, passed with 97
caught.

==========  =====================  =====================  =====================
run         coverage, lines        mutants, all           mutants, control
            and branches
==========  =====================  =====================  =====================
M11 (top)   98.1%, 98.2%           28 of 30               17 of 20 (90, 97, 103)
M12 (top)   98.1%, 98.2%           28 of 30               18 of 20 (90, 103)
M13 (top)   98.1%, 98.2%           28 of 30               18 of 20 (90, 103)
==========  =====================  =====================  =====================

f2724fb then let the memory tests share their entry checks and the wait for ``mbist_done``, which the cut had
repeated, without changing a test. M13, ``signoff run signoff/afg_top.toml --only
lock,design,bench,coverage,mutants,gatesim -j 4`` at f2724fb (beside ``make -k checks``), passed every check with
M12's figures, gate-level simulation included.

The survivors other than 97 are the four of M10, each argued in the design review (section "Mutants that no port
shows"), where the argument for ``rx_beat`` now allows for the count restarting in ``IDLE``.

Not covered by the bench:

- The merge's half of the mend. With that half taken out, a sweep outside the bench (427 runs, the test start
  stepped over 3,000 to 3,180 cycles after an epoch end and ``pwr_req`` falling 1 to 16 cycles after
  ``mbist_start``) corrupted the first record after the power cycle in 24 runs, all with ``pwr_req`` falling in a
  window of about 2 cycles at the start of a field. The bench has no run in that window.
- The offsets of the per-slice cuts are tuned to the present RTL; no output shows which port holds the request,
  so a change of the walk's timing would move the wait to another port without a failure. They are placed in empty
  epochs at slot 0 only.
- A power-down during the clear after a test, and an epoch end during a test, are cut with slice 0 waiting only
  (scratch runs), and no mutant of the ``~slice_init_done[i]`` side was checked by hand.

Partition sign-offs S15 and S16
-------------------------------

The partition's inputs to its layout did not change, so P18 and its views stand. Its sign-off reads the RTL and the
bench folder among its inputs, so it ran again through ``make signoff-port`` (``signoff run signoff/afg_port.toml -j
6 --record``) beside the top's layout: S15 at 647016d (03:55 to 04:26) and S16 at bb2d404 (05:47 to 06:21), after
the bench changed. Both gave SIGNOFF PASS with 28 checks and S13's figures (setup +6.9 ps at SS, hold +6.4 ps at
FF, 79.5 mW), so the partition's row in ``runs/signoff.csv`` did not change. Its coverage and mutants are
unchanged too: lines 96.2%, branches 97.5%, mutants 30 of 30 and 20 of 20 (in the control draw one
proved equivalent and one set aside by rule).

The top on P18: T23
-------------------

T23 is the top from synthesis at fed02e5 (``make top-backend``, started 03:15), on P18's views, in the build
folder of T22. The top's stages, each timed by the flow at SS (setup) and FF (hold); the top's CTS, routes and ECO
reroutes on 12 threads:

======================================  ===========  ===========  ==================================================
stage (time)                            setup        hold         note
======================================  ===========  ===========  ==================================================
placement (19 min from synthesis)       -59.8 ps     --           T21: -101.8 ps
clock tree, after repair (14 min)       +0.4 ps      +15.0 ps     T21: +3.4 / +9.5 ps
global route, after repair (26 min)     +23.4 ps     +11.9 ps     no overflow
detailed route (46 min)                 -19.5 ps     -6.3 ps      0 violations; the flow's extraction
first ECO (68 min)                      +10.0 ps     -10.3 ps     after its reroute and swap round
second ECO (35 min)                     +9.7 ps      +14.9 ps     after its reroute and swap round
======================================  ===========  ===========  ==================================================

The first ECO put 4 clock buffers on four leaf nets for clock-pin slew, 13 delay buffers at six of the power
sequencer's isolation flops (copy 0 read 75.5 ps before the mean clock arrival of 597.8 ps), moved copy 1's flop,
18.8 ps late, to the clock net of copy 0's flop beside it, inserted 7 slew buffers, resized 20 cells for setup and
inserted 309 hold buffers, and rerouted 673 nets. Its reroute stopped once on DRT-1231
(``u_cfg.limit_table[297]_reg/SE``, a pin that the ECO did not touch); ``flow/lib/eco_route.sh`` freed that cell's
nets and the second attempt routed clean, about 30 minutes later. The second ECO took 4 delay buffers off the
isolation flops of copies 4, 5 and 7 (+11.2 to +40.2 ps late on the extracted wires), inserted 8 hold buffers
among 12 repairs and rerouted 19 nets without a stop.

Final database at 06:53, GDS at 06:54, 3 hours 39 minutes from synthesis. The top's sign-off, ``make -j2 signoff``
at 4d4a513, whose layout inputs equal fed02e5's, so make kept T23's stages and S16's run and began with
``signoff run signoff/afg_top.toml -j 12 --record`` (06:55 to 08:33, beside the own checks below), gave SIGNOFF
PASS with 29 checks, and its row in ``runs/signoff.csv`` replaces T22's. Items of
``build/signoff/afg_top/report.json``, abridged (check/item, status, text shortened), and the run's last line::

    slack/setup/func/SS          pass 0.009669 ns, u_merge.match_a[42]_reg/QN to u_merge.list_value[6]_reg/D
    slack/hold/func/FF           pass 0.01386 ns, cfg_tdata[62] to u_host_rx.beat_opcode[6]_reg/D
    slack/hold/func/TT           pass 0.021016 ns, u_merge.slot_limits[10]_reg/QN to u_cfg.limit_table[233]_reg/SI
    clocks/port_skew/func/SS/core_clk  pass 0.022542 ns (at most 0.04), u_pwr_seq.g_copy[6].u_iso_open/CLK
    clocks/port_skew/func/SS/host_clk  pass 0.058381 ns (at most 0.1), host_rst_n_sync_reg/CLK
    clocks/slew/func/TT          pass 53.894 ps (at most 60), g_slice[7].slot_q[1]_reg/CLK
    electrical/slew/func/FF      pass 0 pins over; worst load_slew11115/A 0.2876 ns (at most 0.32)
    ir/drop/VDD_SW               pass 1.3276 % (at most 2), 9.29 mV at u_port3
    ir/drop/VSS                  pass 1.3189 % (at most 2), 9.23 mV at u_port7
    ir/drop/VDD_AO               pass 0.82357 % (at most 2), 5.76 mV at clkbuf_1_1_0_clk_branchc_clk
    power/total                  pass 654.9 mW on the run test=workload, mode func, corner TT
    mutants/all                  pass 93.333 % (at least 85), 28 of 30 caught
    mutants/control              pass 90 % (at least 70), 18 of 20 caught
    levels/afg_port              pass build/signoff/afg_port/report.json says PASS
    SIGNOFF PASS afg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================  ===============  ===============
figure                  T22 (24f6a7d)    T23 (fed02e5)
======================  ===============  ===============
setup at SS             +9.0 ps          +9.7 ps
hold at FF              +14.8 ps         +13.9 ps
port skew, core_clk     23.8 ps at SS    22.5 ps at SS
clock-pin slew at TT    49.2 ps          53.9 ps
IR VDD_SW, VSS, VDD_AO  1.33, 1.32,      1.33, 1.32,
                        0.92%            0.82%
power, workload         654.9 mW         654.9 mW
top cells, routed       37,570           35,844
all cells, routed       275,810          274,084
======================  ===============  ===============

The bench, coverage and mutants in this run are those of M12 (lines 98.1%, branches 98.2%, mutants 28 of 30 and 18
of 20), and gate-level simulation passed every run on both netlists with the longer memory BIST run. Cells are
``tests/check_levels.py``'s count on the final databases (the partition's 29,780 eight times and the top's 35,844).

Own checks on T23
-----------------

The top's own checks were started by hand beside the top's sign-off (``make -k check-flat-timing check-hier-flat
check-clamps check-levels check-floorplan-top check-upf check-powercycle-gate check-scan-top check-mbist-top``,
from 07:25). They were stopped at 08:34, during the gate-level power cycle, because ``make -k checks``, the last
step of ``make -j2 signoff``, had begun beside them in the same folder; that run repeats every check. The checks
that had ended by then passed, and each of their bad cases failed as required:

=============================  ============================================================================
check                          result on T23 and P18
=============================  ============================================================================
flat timing                    pass: func setup +6.9 ps at SS, hold +6.4 ps at FF (inside a partition);
                               into the partitions +34.2 / +14.6 ps, out of them +63.0 / +14.8 ps; shift
                               alike
views against flat             pass: every class of every partition bus within 3.5 ps (largest: setup into
                               ``u_port2/port_rst`` at FF); hold out of the partitions within 0.9 ps
clamps, levels, floorplan,     pass (levels: SLVT 14.8% partition, 10.7% top, 274,084 cells, 26.9% over the
UPF                            216,000 planned)
=============================  ============================================================================

``make -k checks``, the last step of ``make -j2 signoff`` at 4d4a513 (08:33 to 09:38, two checks at a time under
make's ``-j2``, beside the views), ran every own check of both levels: every check passed and every bad case
failed as required, and ``make -j2 signoff`` ended with status 0. Beyond the checks above, these ran on T23 and P18
or on fed02e5's RTL:

=============================  ============================================================================
check                          result
=============================  ============================================================================
four-state reset, power        pass on fed02e5's RTL
cycle (RTL)
scan flush, partition and      pass
chip; memory BIST, partition
and chip
power cycle, gate level        pass on T23's final netlist
shift views                    pass, largest difference 0.00092 ps (P18's views, unchanged)
IR maps                        pass, drawn into ``runs/ir`` from S16 and T23 (the top's VDD_AO and VSS maps
                               changed; the partition's and the top's VDD_SW maps came out as before)
=============================  ============================================================================

The flat timing and views-against-flat figures of that run equal the by-hand run's above.

Hand-off views on T23
---------------------

``make -j3 views`` and then ``make check-views`` at 4d4a513 (08:33 to 08:49, beside ``make -k checks``) wrote every
view from T23's and P18's final databases and the sign-off runs' parasitics and drop results, read the GDS, LEF,
pin order and Liberty models back, and failed each damaged copy as required::

    views PASS: gds, lef, pins read back
    views_liberty PASS: func at SS, 16 port paths, worst difference 45.7 ps, tolerance 80 ps
    views_liberty PASS: shift at SS, 12 port paths, worst difference 44.2 ps, tolerance 80 ps
    views_liberty PASS: func at FF, 16 port paths, worst difference 23.8 ps, tolerance 80 ps
    views_liberty PASS: 6 models, logs in build/checks/views_liberty

On T22 the largest difference was 41.5 ps (``bist_walk.rst``, "Hand-off views on T22").

CI
--

``.ci/run`` from a clean clone of c7601e0 with an empty HOME passed in 1,946 s (beside ``make -k checks`` and M13).
The commits after it change the bench's structure (f2724fb, run in M13) and records only. It passed again from a
clean clone of e743cc9 in 1,742 s, beside no other run; the commits after that change records and pending rows
only.
