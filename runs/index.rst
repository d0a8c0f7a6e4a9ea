Runs
====

One row for each run that decided something. Timing is at the SS corner (0.63 V, 100 C), core clock 800 ps,
5% derates and 10% on the fakeram views. Before the clock tree, clocks are ideal and parasitics are estimated
from placement. Cells are standard cells as placed, taps and endcaps apart. A dash is a figure that the stage
does not have yet.

=====  ==========  ===========  ==============  ==========  ========  ========  ========  =====  ======================
run    level       commit       stage reached   WNS (ps)    TNS (ns)  hold      overflow  DRC    cells / utilization
=====  ==========  ===========  ==============  ==========  ========  ========  ========  =====  ======================
P1     afg_port    before RTL   placement       -248.8      -27.9     --        --        --     33,454 / 55.3%
                   commit
P3     afg_port    before RTL   placement       +10.7       0         --        --        --     29,474 / 54.4%
                   commit
P4     afg_port    before RTL   placement       -35.3       -0.60     --        --        --     23,562 / 54.3%
                   commit
P5     afg_port    50e1b08      placement       +23.8       0         +5.9 (1)  --        --     26,009 / 54.3%
P6     afg_port    9c1c22a      GDS, S1         -17.3       -0.03     -3.7      0         0 (1)  28,011 / 56.4%
P7     afg_port    ce405c2      GDS, S2         -0.9        -0.001    +6.3      0         0 (1)  28,665 / 56.6%
P8     afg_port    286fc35      GDS, S3         +9.2        0         +4.3      0         0 (1)  28,834 / 56.6%
P9     afg_port    085db27      GDS, S4         -4.2        -0.006    +4.3      0         0 (1)  28,837 / 56.6%
P10    afg_port    3f5eaba      GDS, S5 (PASS)  +7.3        0         +4.3      0         0 (1)  28,837 / 56.6%
P11    afg_port    37375b4      GDS, S6 (PASS)  +7.3        0         +4.3      0         0 (1)  28,837 / 56.6%
P12    afg_port    e34fa51      GDS, S7 (PASS)  +7.3        0         +4.3      0         0 (1)  28,837 / 56.6% (10)
P12a   afg_port    (11)         ECO, stopped    -8.4        --        +3.1      0         --     --
S8     afg_port    237bd9b      GDS, S8 (PASS)  +7.3        0         +4.3      0         0 (1)  28,837 / 56.6% (14)
P13    afg_port    478b3b6      GDS, S9 (PASS)  +5.6        0         +5.0      0         0 (1)  -- (14)
P14    afg_port    c077c41      GDS, S10 PASS   +5.6        0         +5.0      0         0 (1)  28,934 / 56.7% (17)
P15    afg_port    e6ef192      GDS, S11 PASS   +5.6        0         +5.0      0         0 (1)  28,934 / 56.7% (18)
P16    afg_port    24f6a7d      ECO             +3.6        --        +9.1      0         0      -- (21)
P17    afg_port    3d5be55      GDS, S12 FAIL   +3.4        0         +1.0      0         0      29,784 / 57.0% (22)
P18    afg_port    8189545      GDS, S13 PASS   +6.9        0         +6.4      0         0      29,780 / 57.0% (23)
S15    afg_port    647016d      sign-off of     +6.9        0         +6.4      0         0      29,780 / 57.0% (27)
                                P18, PASS
S16    afg_port    bb2d404      sign-off of     +6.9        0         +6.4      0         0      29,780 / 57.0% (27)
                                P18, PASS
P17a   afg_port    (24)         global route    +25.7       --        +11.7     0         --     -- (24)
P17b   afg_port    (24)         global route    +25.4       --        +12.0     0         --     -- (24)
P17c   afg_port    (24)         global route    +9.6        --        +12.0     0         --     -- (24)
P17d   afg_port    (24)         global route    +6.3        --        +11.7     0         --     -- (24)
P17e   afg_port    (24)         global route    -18.9       --        +11.6     0         --     -- (24)
P17f   afg_port    (24)         global route    +25.2       --        +6.8      0         --     -- (24)
P17g   afg_port    (24)         global route    +25.3       --        +12.0     0         --     -- (24)
T1     afg_top     before RTL   placement       -273.9      -171.6    --        --        --     34,610 / 77.5% (2)
                   commit
T2     afg_top     50e1b08      placement       -204.5      -129.7    --        --        --     32,379 / 77.2% (2)
T3     afg_top     e8191f7 (3)  placement       -37.7       -0.14     --        --        --     32,368 / 77.2% (2)
T4     afg_top     286fc35 (5)  GDS             -128.4      -0.79     -31.5     0         0      34,792 / 77.5% (2)
T5     afg_top     3f5eaba (6)  GDS             -9.6        -0.010    +0.5      0         0      36,873 / -- (2)(7)
T6     afg_top     37375b4 (6)  GDS             -9.6        -0.010    +0.9      0         0      36,948 / 77.6% (2)
T6a    afg_top     (8)          ECO, stopped    -9.6        --        --        --        --     --
T6b    afg_top     (8)          clock tree      -67.7       -0.34     -196.1    --        --     --
T6c    afg_top     (8)          global route    -260.5      -15.0     -244.8    --        --     --
T7a    afg_top     (9)          placement,      --          --        --        --        --     --
                                stopped
T7b    afg_top     (9)          placement,      --          --        --        --        --     --
                                stopped
T7c    afg_top     (9)          placement       -1052.4     -1376.4   --        --        --     --
T7d    afg_top     (9)          placement,      --          --        --        --        --     --
                                stopped
T7e    afg_top     (9)          placement       -891.4      --        --        --        --     --
T7f    afg_top     (9)          placement       -1009.8     -954.3    --        --        --     --
T7g    afg_top     (9)          placement       -652.9      -325.2    --        --        --     --
T7h    afg_top     (9)          placement       -333.6      -168.3    --        --        --     --
T8     afg_top     ad673d2      placement,      --          --        --        --        --     --
                                stopped
T9     afg_top     c1f5d37      global route    -5.5        --        +11.6     0         --     --
T10    afg_top     e34fa51      GDS             -34.9       -0.035    -13.7     0         0      37,546 / 77.6% (2)(10)
T11    afg_top     0e19c2b      GDS             +8.8        0         +15.0     0         0      38,078 / 77.6% (2)(12)
T12    afg_top     cd1f121      extracted,      -55.2       --        -10.8     0         --     --
                                stopped
T13    afg_top     c2c620a      GDS             +7.5        0         +9.0      0         0      37,000 / 77.6% (2)(13)
T14    afg_top     aa447ce      GDS             +7.0        0         +5.1      0         0      -- (2)(13)
T15    afg_top     68a2ef6      ECO, stopped    -94.4       --        -6.6      --        --     -- (13)
T16    afg_top     e0e8045      GDS             +9.4        --        -6.2      0         0      -- (2)(15)
T17    afg_top     a55117c      GDS, sign-off   +10.2       0         +15.0     0         0      37,147 / 77.6% (2)(16)
T18    afg_top     c077c41      ECO, stopped    -5.9        --        -6.7      0         0      -- (17)(18)
T19    afg_top     e6ef192,     GDS, given up   +10.2       --        +15.0     0         0      -- (18)(20)
                   2efbe96
T20    afg_top     02993ce      placement,      --          --        --        --        --     -- (22)
                                stopped
T21    afg_top     4dcbb3c      global route,   +3.4        --        +9.5      --        --     -- (25)
                                stopped
T22    afg_top     fa001fd      GDS, sign-off   +9.0        0         +14.8     0         0      37,570 / 77.6% (2)(26)
T23    afg_top     fed02e5      GDS, sign-off   +9.7        0         +13.9     0         0      35,844 / 77.6% (2)(27)
T17s   afg_top     b5e9ebc      placement       -189.9      -15.5     --        --        --     32,358 (19)
=====  ==========  ===========  ==============  ==========  ========  ========  ========  =====  ======================

(1) P5: hold with ideal clocks, before any hold repair. P6: the router's violations; the sign-off's drc passes.

(2) The partitions count as macros in the top's utilization.

(3) The RTL of e8191f7 but for the clock-crossing FIFO's write, which that commit rewrote with the same function.

(5) RTL of 7667cc3; flow and constraints of 2ba45fc to 286fc35, timing from the routed database extracted
    (flow), with the ECO stopped. TNS is flat timing's at SS.

(6) RTL of 7667cc3. Timing from the sign-off run (T5 and T6); TNS is the sign-off's at SS.

(7) At global route; T5's build folder was lost with its machine before the final count was noted.

(8) Trials on 37375b4 in their own worktree, not committed, each stopped (``top_backend.rst``, T6): T6a the
    ECO with a 5 ps setup margin, before its reroute; T6b clock wires of at most 50 um and a placement region for
    the malformed counter, after the tree's repair; T6c the region alone, at global route.

(10) Built from an empty folder on a new machine; the partition's inputs are those of 37375b4. Timing of P12 is
     the sign-off's (S7), of T10 the sign-off's at SS and FF.

(11) P12 with a clock buffer at the partition's clock pin (worktree, not committed): the routed database at
     -8.4 ps, and the ECO stopped when its swap round resized a cell (``top_closure.rst``).

(12) T10's placement, from the scan stage on. Timing from the sign-off's slack check run alone (``--only
     slack,clocks,electrical``); the full sign-off has not run on T11.

(13) T12 to T15 are recorded in ``top_closure.rst`` (clock-gate cloning and the sequencer's copies). T13 is the
     main line, signed off as SIGNOFF OPEN (clocks and record). T14 and T15 are on the branch ``t14``, not merged.

(14) Built from empty folders on a new machine (``top_closure.rst``, section "Second rebuild"). S8 is the main
     line's partition, the same as P12, and its sign-off is recorded in ``runs/signoff.csv``. P13 builds the tree
     from a buffer at the clock pin (branch ``p13``, not merged); its top has not been built.

(15) T13's placement, tree and route rebuilt (the routed database as T13's), with the clock trims of
     ``flow/afg_top/eco_clock.tcl`` in the ECO (``top_closure.rst``, section "Top run T16"). Setup is the flow's
     after the ECO, hold the sign-off's slack check at FF in both modes (``--only``, no sign-off).

(16) T16's database with a second ECO on its rerouted and extracted database, and the partition views' early
     derate on their clock-to-output arcs (``top_closure.rst``, section "The views' clock-to-output arcs, and
     the second ECO: T17"). The ECO ran by hand in T16's build folder at 62731d7; the sign-off ran at a55117c,
     which differs from it in the SDC's view condition (58ddb5d) and the pending rows only. Timing is the full
     sign-off's, SIGNOFF PASS with 29 checks, recorded in ``runs/signoff.csv`` (``top_closure.rst``, "T17's
     sign-off").

(17) The release build: ``make -j2 signoff`` at c077c41 from an empty build folder (worktree of that commit),
     with P13 merged (165a59b). The partition's databases came out as P13's to the byte (``eco.odb``), and its
     sign-off S10 (``signoff run signoff/afg_port.toml -j 6 --record``, from ``make signoff``) gave SIGNOFF PASS
     with 28 checks, recorded in ``runs/signoff.csv``; cells and utilization are the sign-off's. T18 is the top
     of the same build: routed with no violation, timing the flow's own extraction before its ECOs; the first ECO
     was rerouting when the session ended and stopped with it (``top_closure.rst``, "The release build").

(18) The release build again, at e6ef192, whose partition views carry an early twin of each clock-to-output arc
     (``top_closure.rst``, "Early clock-to-output arcs"): ``make -j2 signoff`` from an empty build folder in a
     worktree of that commit. T18's first ECO, resumed in the next session, stopped on DRT-1231 after 70 minutes
     of rerouting and started its second attempt; T18 was then given up, since its views are not the ones
     released. P15's databases equal P14's to the byte from synthesis to ``final.odb`` (its ECO also stopped once
     on DRT-1231 and routed clean on the second attempt), its views equal those measured on T17 in "Early
     clock-to-output arcs", and its sign-off S11 (``make signoff``, ``--record``) gave SIGNOFF PASS with 28 checks
     and S10's figures, so ``runs/signoff.csv`` did not change. T19, the top, was stopped by hand after its global
     route (placement -124.1 ps against T18's -70.2 ps; clock stage +3.7 ps setup, +14.8 ps hold; global route
     after repair -0.01 ps and +11.8 ps, no overflow; ``top_closure.rst``, "The release build at e6ef192").

(19) T17's placed database with the slices moved over their partitions by script (branch ``slices``, not merged;
     ``top_closure.rst``, "Slices over their partitions by script"). Against T17's own placement, -71.5 ps and
     -0.31 ns; judged at placement only.

(20) The release build resumed at a10d81c and, from the first ECO on, at 3872dad (``top_closure.rst``, "The
     release build resumed"). T19's timing is the flow's extraction after its second ECO (-32.4 ps and -8.4 ps
     after the detailed route, before the ECOs); no DRC violation from the router. The first ECO read copy 5's isolation flop at +44.1 ps from the mean clock
     arrival, over sign-off's 40 ps, and was stopped by hand in its reroute; 3872dad moves such a flop to an
     on-time neighbour's clock net, and the ECO began again from the detailed route's database; 2efbe96 takes
     the first ECO's delay buffers off a flop that reads late on extracted wires, in the second ECO, which began
     again at 04:20. The partition's
     sign-off ran twice more in that build (SIGNOFF PASS, S10's figures), and its release run
     (``signoff run signoff/afg_port.toml --release -j 4``) gave SIGNOFF PASS with 29 checks. T19 reached its
     final database and GDS; its sign-off was stopped at the end of that session, and its build folder was lost
     with the machine.

(21) The partition at the mend of memory BIST during an export walk (``bist_walk.rst``), with its width
     rounded up from 54% to 125.712 um. Timing is the flow's extraction after its ECO. The top's grid stage
     stopped on it (PSM-0069, VSS of ports 5 to 7 unconnected), so it was not signed off.

(22) P17 is P16 with the partition's width fixed at 125.28 um (3d5be55), rebuilt from its floorplan by ``make
     port-backend`` at that commit (the partition's inputs are unchanged at 02993ce). Timing is the flow's
     extraction after the ECO's swap round, and cells and utilization the final stage's. Its sign-off S12 (``make
     signoff-port``) ended SIGNOFF FAIL on port skew alone (``exp_valid_reg`` 44.8 ps after the mean at SS against
     40; ``bist_walk.rst``). The top on it, T20 (``make top-backend`` at 02993ce), was stopped by hand at
     placement, since the partition had to change.

(23) P17 with the export band's port registers on a branch of their own from the clock pin's buffer (8189545),
     rebuilt from its clock stage by ``make port-backend``. Timing is S13's (``signoff run
     signoff/afg_port.toml -j 14 --record``, SIGNOFF PASS, 28 checks, port skew 22.3 ps at SS), recorded in
     ``runs/signoff.csv`` (``bist_walk.rst``, "Export band branch"). S14, its sign-off again through ``make -j2
     signoff`` at fa001fd (note 26), gave the same verdict and figures.

(24) Clock-stage trials on P17's scan database, each in a worktree of its own, not committed, judged at global
     route (``bist_walk.rst``, "Trials at global route"): P17a sink clustering with the leaf moves, P17b without
     them, P17c clustering at 20 um, P17d clustering with far leaves up a level, P17e far leaves up a level, P17f
     all registers on the north ports' paths on a branch of their own, P17g the export band's port registers on a
     branch of their own (merged as 8189545, built as P18). Port registers against the mean at global route: +43.5,
     +38.1, +49.1, +45.1, +42.5, +52.9 and +19.3 ps at the latest (P17 +44.8 ps). Timing is the global route's
     after its repair, setup at SS and hold at FF.

(25) The top on P18 (``make top-backend`` at 4dcbb3c, build started from its floorplan at 19:01): the grid stage
     passed with the pitch check of 3d5be55 and every rail connected, placement read -101.8 ps, and the clock
     stage's repair left setup +3.4 ps at SS and hold +9.5 ps at FF. It was stopped by hand in global route at the
     end of the session; its clock-stage database was kept in the build folder, outside the repository.

(26) The top on P18 from T21's clock-stage database (``make -j2 signoff`` at fa001fd, whose layout inputs equal
     4dcbb3c's, so the content stamps kept T21's stages): global route, detailed route, the two ECOs and GDS in
     2 hours 33 minutes on 12 threads. Timing is its sign-off's (``signoff run signoff/afg_top.toml -j 12
     --record``, SIGNOFF PASS, 29 checks), recorded in ``runs/signoff.csv``; cells are the final database's, and
     utilization counts the partitions as macros. Beside it, the partition's sign-off S14 (through make, on P18)
     gave SIGNOFF PASS with S13's figures (``bist_walk.rst``, "The top on P18: T22 and its sign-off").

(27) The top at fed02e5 on P18, from synthesis (``make top-backend``, 03:15 to 06:54, beside the partition's
     sign-offs S15 and S16 through make, both SIGNOFF PASS with S13's figures), then ``make -j2 signoff`` at 4d4a513,
     whose layout inputs equal fed02e5's. Timing is its sign-off's (``signoff run signoff/afg_top.toml -j 12
     --record``, SIGNOFF PASS, 29 checks), recorded in ``runs/signoff.csv`` (``bist_power.rst``, "The top on P18: T23").

(9) Placement trials with regions on the way to ad673d2 (``top_closure.rst``), not committed. T7a and T7d
    stopped in global placement (GPL-0307), T7b in legalisation (DPL-0036); T7h placed, then stopped in the scan
    stage (DPL-0036). T8 stopped in global placement on RSZ-2002.

Records:

- ``port_first_placement.rst``: P1, P2 and P3, the macro read paths and the ABC target.
- ``topk_depth.rst``: P3, P4 and P5, the choice of ``TOPK_DEPTH``.
- ``top_first_placement.rst``: T1 to T3, the merge path, ``port_rst`` and the top's grid.
- ``port_backend_signoff.rst``: P6 and P7 and their full sign-offs S1 and S2.
- ``top_backend.rst``: T4, the top's first pass to GDS and its first full sign-off; T5 and T6, its sign-offs
  on the partition's S5 and S6, and the trials stopped on T6.
- ``port_run4.rst``: P8 to P11, the denser partition grid, the ECO stage and the sign-offs S3 to S6 (S5 and S6 pass).
- ``bench_reset_budget.rst``: the host reset test that used up the signature wait budget.
- ``top_closure.rst``: T7 to T15, placement regions, clock branches and scan order by group, the grid by region,
  and the views against flat timing.
- ``bist_walk.rst``: the mend of memory BIST during an export walk, its bench tests, M9 and M10, P16 to P18, the
  partition's sign-offs S12 (port skew), S13 and S14 (PASS), the clock trials at global route, and the top on
  P18 (T22, SIGNOFF PASS) with its own checks.
- ``bist_power.rst``: the mend of a power-down during a memory BIST, its bench tests, M11 and M12, the partition's
  sign-offs S15 and S16, and the top T23 with its sign-off and own checks.

Function checks (``signoff run ... --only lock,design,bench,mutants``):

=====  ==========  ===========  ==============================  ==============================
run    level       commit       mutants, all modules (bar 26)   control logic (bar 14)
=====  ==========  ===========  ==============================  ==============================
M1     afg_port    c405c4c      24 of 30                        passing
M1b    afg_port    (4)          29 of 30                        20 of 20
M2     afg_top     (4)          25 of 30                        passing
M3     afg_top     09a275c      27 of 30                        18 of 20
M4     afg_port    286fc35      29 of 30                        20 of 20 (in S3)
M5     afg_port    37375b4      29 of 30                        20 of 20 (in S6)
M6     afg_top     37375b4      27 of 30                        18 of 20 (in T6)
M7     afg_port    e34fa51      30 of 30                        20 of 20 (in S7)
M8     afg_top     e34fa51      28 of 30                        18 of 20 (in T10)
M9     afg_port    24f6a7d      30 of 30                        20 of 20
M10    afg_top     24f6a7d      28 of 30                        18 of 20
M11    afg_top     647016d      28 of 30                        17 of 20
M12    afg_top     bb2d404 (5)  28 of 30                        18 of 20
M13    afg_top     f2724fb      28 of 30                        18 of 20
=====  ==========  ===========  ==============================  ==============================

(4) Measured on the working tree just before the bench commit that followed it (the top-k run for M1b, the
    merge boundary cases for M2), with the RTL of e8191f7 for M2.

(5) In a worktree of 647016d with bb2d404's bench, before that commit (``bist_power.rst``).
