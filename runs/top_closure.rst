Top level closure: runs T7 to T9
================================

These runs take up the top's open items of T6 (setup on the malformed-packet counter, port skew, clock-pin slew,
flat timing) class by class. The RTL is that of 7667cc3 throughout. None of them reached detailed routing, so no
figure here replaces T6's sign-off, and the top is still not signed off.

The groups, clock branches and scan order below are on the branch ``closure-regions`` (commit ad673d2), because
T8, their run with free placement, stopped in global placement on a resizer error (RSZ-2002, "failed bnet
construction", during the placer's trial repair of a net from ``u_port7/exp_data[42]``), which T6's flow on the
same netlist never met. The main line keeps T6's floorplan, placement, scan and clock scripts and takes the grid
by region.

Placement regions
-----------------

T6 placed the top's logic by the global placer alone. Nearly every register went to the middle of the north strip
and down the channel between ports 3 and 4, and the slices' registers were pulled up to 300 um from their
partitions (x 215 to 931 um for slices over partitions that span x 12 to 1,098 um). The clock script then hung
5,074 registers on the centre branch and 10 to 96 on each partition branch:

::

    clock: branch c, 5074 registers
    clock: branch 7, 10 registers
    clock: branch 0, 10 registers

Only part of that is placement. The clock script matched slice registers with ``^g_slice\[([0-7])\]\.``, but the
database names them with escaped brackets (``g_slice\[0\].data_q\[3\]_reg``), so no slice register ever matched and
each went to the branch nearest its location. That fault is removed: regions are now groups in the database, and
the clock and scan scripts read the group, not the name.

The floorplan script now makes ten groups by name and clock: a slice for each partition (``g_slice[i]``, the clamps
``u_clamp<i>`` and the sequencer copy ``u_pwr_seq.g_copy[i]``), the rest of the core domain as the centre, and the
host clock's registers as the host group. The three slice registers that synthesis shares between all eight slices
(``epoch_end_q``, ``mbist_start_q``, ``chain_q``) go to the centre. Gates join the group of the registers they feed,
the centre first. The floorplan log of T8:

::

    region slice0: 201 cells, 82 registers
    region slice1: 192 cells, 82 registers
    region centre: 28142 cells, 4744 registers
    region host: 1720 cells, 244 registers

In T7 the groups were also placement regions: each slice an 85 x 10 um band over its partition's north pins, the
centre 302 x 29 um of the north strip over ports 3 and 4, the host the channel between ports 3 and 4. Eight
trials at placement found no setting that gives a usable result:

=====  ===================================================================  ======================================
trial  setting                                                              placement
=====  ===================================================================  ======================================
T7a    registers only in regions                                            GPL-0307 divergence; the other cells
                                                                            stayed at overflow 0.99, kept out of
                                                                            the regions
T7b    gates join their registers' regions, slice first                     DPL-0036 on 802 cells: legalisation
                                                                            keeps other cells out of a region
T7c    as T7b, regions released before legalisation                         -1,052 ps: buffers from the placer's
                                                                            trial repairs were pushed out of the
                                                                            regions, and a merge path crossed the
                                                                            strip three times
T7d    as T7c, trial repairs taken back, review fixes (L2, L3)              GPL-0307 divergence
T7e    as T7d, trial repairs kept and their buffers removed after           -891 ps
T7f    as T7d without routability mode                                      -1,010 ps: the core reset's shared
                                                                            buffers went to the slices and back
T7g    as T7f, gates shared with the centre stay in the centre              -652.9 ps
T7h    stock placement settings, centre first                               -333.6 ps, then DPL-0036 in the scan
                                                                            stage on 66 cells
=====  ===================================================================  ======================================

In T7h the placer packed the middle of the centre region under the north pins to 99% (x 540 to 620 um, 1,791 of
1,816 um2), while the region as a whole held 39%, and legalisation could not place the widened scan flops there.
The regions were therefore kept as groups only (``use_regions`` in the branch's floorplan script), and T8 placed
freely, as T6 did, until the resizer error above. Class 1 of the closure issue stays open: the placer's region
mode needs its density in a region to hold, or the slices need another guide (for instance cells placed by script
in the slice bands and fixed before global placement).

Malformed-packet counter
------------------------

The top's ABC target has no effect because ABC's mapper takes one required time for all outputs, and the host
clock's paths (1.9 ns period) set it: ABC reports 974 ps for the top's mapped netlist. With the target passed to
``&nf``, ``upsize`` and ``dnsize`` (-D 560 and -D 640 in a trial), the mapped delay stayed 974.13 ps and the area
2,837.57. The counter's increment is a chain of 13 OR gates, 595 ps at SS before wires in sta on the synthesized
netlist (slack +165 ps); T6 lost the rest on four long wires where placement split the 32 registers. The same script
change also changes the partition's netlist, which would rebuild the partition, so it was not kept. The counter
is left to placement and to the ECO.

Clock tree
----------

Each core group is one branch: a slice hangs on its partition's tap, the centre on the tap of port 3 beside the
root (its head beside that tap), and the clock-gate enable registers on their taps as before. The cap of 75 um on
clock wires (``repair_clock_nets``) is gone. Branch arrivals at SS and FF are reported by the clock stage for
every branch against its partition's mean.

Hold repair and scan links
--------------------------

The chains now follow the groups: chain 32 runs through the west part of the centre and slices 0 to 3, chain 34
mirrors it through slices 7 to 4, chain 33 loops through the middle of the centre and chain 35 holds the host
registers. A lockup latch (``DLLx1``, open while the launching clock is low) stands wherever a chain passes from one
branch to another, 16 in all, and is clocked like its launching register. A synchronizer's first stage is kept off
a branch change as well as off a chain's end.

Hold buffers after the tree, by the class of the endpoint they serve (cells named ``hold*`` in the clock stage's
database, counted by the branch's ``flow/afg_top/hold_classes.tcl``; T6's log counts 819 inserted buffers, the
script counts cells on the repaired paths):

=========  ============  ==========  ==========  =====
run        scan links    functional  partition   other
=========  ============  ==========  ==========  =====
T6         1,091         46          220         185
=========  ============  ==========  ==========  =====

Hierarchical and flat timing
----------------------------

A comparison of the views' timing with flat timing over every partition bus (``tests/compare_hier_flat.sh``, on T6's
databases) found three causes of disagreement:

1. ``write_timing_model`` sets the derates aside, and the top takes a setup or hold value as written, so every
   check in the views lost the partition's 5% on its data path and clock tree (hold 75.8 ps in the view against
   95.1 ps derated at ``desc_data[10]``, SS). The views now write each check again from the derated paths.
2. Inside the partition, ``core_clk`` runs 16.1 ps of resistive wire to the first clock buffer. The view shows a
   15.1 fF pin and a zero-slew source, so at FF the top's clock gate takes 30.8 ps with the view and 22.1 ps flat,
   and partition outputs start about 13 ps later hierarchically. Not fixed: the partition's first clock buffer
   belongs at its clock pin, which rebuilds the partition.
3. A view keeps one clock-to-output delay, the latest, so an output with several paths loses its earliest one
   (24.9 ps at ``init_done``). A second, earlier arc was read by OpenSTA but did not change the top's hold.

Worst difference per group, flat minus hierarchical, func mode, ps (shift within 2 ps of these):

===================  ===============  ==============
group                T6 views         derated views
===================  ===============  ==============
SS into, setup       -38.5            -23.0
SS into, hold        -25.4            -9.1
FF into, setup       -26.0            -16.0
FF into, hold        -10.8            +11.8
SS out of, setup     +5.3             +5.3
SS out of, hold      -26.5            -26.5
FF out of, setup     +6.8             +6.8
FF out of, hold      -18.9            -18.9
===================  ===============  ==============

The derated views also show a setup miss that T6's views hid: ``epoch_end`` from the shared slice register into
``u_port7`` and ``u_port0``, -6.4 ps hierarchically at SS (flat -3.4 and -4.1 ps). The func mode's exception on the
scan inputs now names only the top's ``scan_in`` ports, so it holds flat too, and the flat check's -68.7 ps path is
gone. The 5 ps agreement asked for is not reached; ``make check-hier-flat`` runs the comparison and fails today, so
it is not among ``make checks``.

The partition's shift-mode views are written (``afg_port_shift_*.lib``). They equal the func views to 0.001 ps on
T6. The top's sign-off cannot take them: a macro's Liberty is given once per corner, for every mode.

Power grid
----------

The grid now gives each region the rails it draws: VDD_SW and VSS on M7 to M9 over the partitions, VDD_AO and VSS
in the channels and the north strip, a VDD_AO line of M8 for the south strip fed from every channel, the
partitions' VDD_SW meshes joined on every third M8 strap across the channels, and the VSS meshes of both regions
joined on M9. The bump lattice has 21 columns, so its middle column falls in the channel between ports 3 and 4
(50 VDD_SW, 63 VSS and 13 VDD_AO bumps). Drop estimated with OpenROAD's grid analysis on T6's final database
and power, with the grid rebuilt from each version of the script; the same method gave sign-off's figures on T6's
own grid:

=======  ==========  ============  ======================
rail     T6 grid     region grid   margin under 2.0%
=======  ==========  ============  ======================
VDD_SW   1.94%       1.32%         34%
VSS      1.63%       1.31%         35%
VDD_AO   1.29%       0.95%         53%
=======  ==========  ============  ======================

Every partition M6 strap takes M6-M7 vias from VDD_SW or VSS only, 756 a rail in each partition (review finding
R8), and ``check_power_grid`` passes all three nets. The sign-off's drc, IR and grid checks have not run on it.

Main line to global route (T9)
------------------------------

T9 ran the main line's flow (T6's floorplan, placement, scan and clock scripts, the grid by region and the
partition's derated views) from the floorplan to global routing, on commit c1f5d37:

==============================  ===============  ===============  ========================================
stage                           setup SS (ps)    hold FF (ps)     note
==============================  ===============  ===============  ========================================
placement                       -71.5            --               T6 -71.0
clock tree and repair           -0.9             +14.5            2,077 hold buffers (T6 819)
global route, before repair     -103.9           -6.4             no overflow, 516,938 um (T6 -75.0)
global route, after repair      -5.5             +11.6            T6 -12.8 / --
==============================  ===============  ===============  ========================================

The grid by region leaves M7 with more routing resource than T6's (1,179,062 against 1,152,112) and the global
router found no overflow. The clock tree's hold repair more than doubled because the views' hold checks now carry
the partition's derates: the descriptor inputs' hold at SS rose from 75.8 to 95.1 ps at ``desc_data[10]``, and each
of the 576 descriptor pins of the row takes buffers in the south strip. Detailed routing, the ECO and sign-off were
not run.

Rebuild on a new machine: P12, S7 and T10
-----------------------------------------

The build folder was lost with its machine, so both levels were built again from an empty folder on a faster one.
The partition (P12, its inputs unchanged since 37375b4) took 56 minutes to GDS and views, and its sign-off S7
(``signoff run signoff/afg_port.toml -j 4``, 27 minutes) gave SIGNOFF PASS with the figures of S6: setup +7.3 ps,
hold +4.3 ps, IR 0.29% and 0.23%, 78.8 mW. The shift views equal the func views within 0.00064 ps (``make
check-shift-views``).

T10 is the main line at e34fa51: T9's flow with the sequencer's copies on their partitions' taps. It placed
exactly as T9 (-71.5 ps) and ran to GDS in 100 minutes:

==============================  ===============  ===============  ========================================
stage                           setup SS (ps)    hold FF (ps)     note
==============================  ===============  ===============  ========================================
placement                       -71.5            --               as T9
clock tree and repair           +2.0             +14.6            2,104 hold buffers
global route, before repair     -90.5            -5.1             no overflow, 517,813 um
global route, after repair      +7.7             +12.0
detailed route, extracted       -36.2            -18.4            0 violations, 442,737 um
ECO, rerouted and extracted     -34.9            -13.7            176 hold buffers, 47 cells resized
sign-off                        -34.9            -13.7            the flow's extraction agrees to 0.1 ps
==============================  ===============  ===============  ========================================

Sign-off of T10 (``signoff run signoff/afg_top.toml -j 8``, 84 minutes beside T11's layout run) ended SIGNOFF FAIL
with 26 checks passed, among them drc, LVS, routing, grid, IR, power (649.9 mW), placement, bench, coverage,
mutants (28 of 30 and 18 of 20, the survivors of T6), equivalence, crossings and gate simulation. The misses:

::

    FAIL  electrical   7 of 13 items passed, 2529 s
            fail slew/func/SS: 3 pins over; worst _39166_/A2 0.3266 ns (at most 0.32), _36286_/A2 0.3251 ns (at most 0.32)
    OPEN  slack        27 of 30 items passed, 2532 s
            fail setup/func/SS: -0.034863 ns (at least 0), malformed[5]_reg/QN to malformed[30]_reg/D; 1 of 11973 endpoints miss
            fail hold/func/FF: -0.013727 ns (at least 0), u_port2/exp_data[7] to g_slice[2].data_q[7]_reg/D; 21 of 11988 endpoints miss

Each has one cause:

* Setup. The counter's registers sit in the channel between ports 3 and 4, bits 0 to 19, 30 and 31 at y 165 to
  178 um and bits 20 to 29 at y 30 to 36 um. Each bit feeds the signature FIFO's storage registers, and those of
  bits 20 to 29 stand at the channel's south end. The increment therefore runs 130 um down the channel and back.
* Hold. The 21 endpoints are slice registers of ports 2 and 3 that placement put in the centre's span, so they hang
  on the centre branch, whose leaves see the clock at 460 ps at FF, against 223 ps at the partition's pin and
  207 ps inside it to ``exp_data``. The ECO repaired them to 0 ps with the new buffers' nets on wire-load
  estimates (EST-0027), and their reroute lost 13.7 ps.
* Slew. ``net6970`` (28 AO21 inputs in a box of 30 by 35 um) carries 33 fF of wire. Its BUFx10 shows 38 ps, and
  its farthest loads 327 ps. The ECO's ``repair_design`` judges slew at the driver and passed it.

The clock check:

::

    OPEN  clocks       11 of 16 items passed, 4475 s
            fail port_skew/func/SS/core_clk: 0.18287 ns (at most 0.04), u_pwr_seq.g_copy[6].u_iso_open/CLK
                 at 0.4465, mean 0.6294; 4 of 14 port registers over
            fail slew/func/TT: 60.151 ps (at most 60), g_slice[6].slot_q[2]_reg/CLK; 2 of 5644 pins over

* Port skew. Moving the sequencer's copies onto their partitions' taps made it worse: 182.9 ps against T6's 42.3.
  A tap branch is balanced by its mean, and each slice's registers spread up to 500 um from their tap, so the
  isolation register beside the tap sees the clock 183 ps before the mean of the 14 port registers. The cause
  is placement (class 1): the copies cannot share a branch with registers that stand that far away. Not fixed.
* Clock-pin slew: 60.2 ps at TT on 2 pins against 60 (T6 81.4 ps), on a slice leaf net.

The grid by region passed sign-off's IR, grid and drc checks on its first routed run:

=======  ===========  ==============  ==================  ======================
rail     T6 grid      T10, region     limit               margin under the limit
=======  ===========  ==============  ==================  ======================
VDD_SW   1.94%        1.32%           2.0%                34%
VSS      1.63%        1.31%           2.0%                35%
VDD_AO   1.29%        0.99%           2.0%                50%
=======  ===========  ==============  ==================  ======================

The maps in ``runs/ir/afg_top`` are T10's (``make check-ir-maps``); T6's are in the history at f4c0d7c. The
VDD_SW map shows the eight partition pins only, since no top cell draws that rail.

Clock buffer at the partition's clock pin (P12a)
------------------------------------------------

The second cause of the hierarchical and flat disagreement is the partition's 16 ps of clock wire between its pin
and its first buffer. P12a took P12's scan database and inserted a BUFx12 at the pin after the tree (worktree,
not committed). The tree and its repair came out as P12's (setup +6.31 against +6.35 ps, hold +5.89 against
+5.92 ps), and the latency's spread fell from 155 to 140 ps at SS. The routed database read -8.4 ps against P12's
+2.5 ps, the ECO's reroute -30.9 ps, and its swap round then resized one cell across footprints, which the ECO
script refuses, so the run stopped there. The buffer is not on the main line; class 5 stays open.

The counter kept together, a hold margin and late loads rerouted: T11
----------------------------------------------------------------------

T11 (commit 0e19c2b, merged into the main line) answers T10's three timing misses at their causes:

* The scan stage brings the counter's 32 registers and the 122 gates that only they read to the registers'
  median before the chains are stitched; 50 cells moved, the farthest 130 um, and legalisation moved none more
  than 2.5 um. The FIFO's load wires take the distance instead, on a register-to-register hop.
* The ECO repairs hold with a 15 ps margin (``ECO_HOLD_MARGIN``), since T10's reroute took 13.7 ps back.
* The ECO routes again every net with a load over the slew limit less its margin (288 ps); it found six.
  Buffering those loads with ``insert_buffer`` crashed OpenROAD (signal 11 in insertBufferBeforeLoads, on T10's
  database with its SPEF read), so the net's wire is taken away and routed afresh instead.

T11 took T10's placement and ran from the scan stage:

==============================  ===============  ===============  ========================================
stage                           setup SS (ps)    hold FF (ps)     note
==============================  ===============  ===============  ========================================
clock tree and repair           +3.4             +14.5            T10 +2.0 / +14.6
global route, before repair     -86.5            -7.3             no overflow
global route, after repair      -7.4             +11.7            519,922 um; worst a scan_out in func
detailed route, extracted       -40.0            -10.0            444,869 um after the ECO
ECO, rerouted and extracted     +8.8             +15.0            430 hold buffers, 24 cells resized,
                                                                  894 nets routed again
==============================  ===============  ===============  ========================================

The routed database's worst setup path before the ECO was a slice register's (``g_slice[0].field_q[1]``), which
the ECO mended by sizing; the counter no longer appears among the misses. The ECO's route met DRT-1231 once and
passed on its second attempt, 50 minutes in all. T11 has 38,078 cells (10.7% SLVT) at 77.6% utilization. Its
clock tree is T10's in design, so the port skew of the sequencer's copies stays open.

Sign-off's timing on T11 (``signoff run signoff/afg_top.toml --only slack,clocks,electrical -j 12``, in its own
output folder) agrees with the flow to 0.1 ps. Setup and hold pass in both modes at every corner, and electrical
passes:

::

    PASS  electrical   13 of 13 items passed, 1013 s
    FAIL  slack        30 of 31 items passed, 1013 s
            fail pending/*: nothing fails under the pending row afg_top:slack: remove the row

=======  ==============  ==============  ==============
mode     setup SS (ps)   setup TT (ps)   hold FF (ps)
=======  ==============  ==============  ==============
func     +8.8            +158.5          +15.0
shift    +283.6          +448.6          +15.0
=======  ==============  ==============  ==============

The pending row for slack is therefore removed. The full sign-off (drc, LVS, IR, routing and the function
checks) has not run on T11; T10's passed on the same grid and flow but for the counter's 50 cells and the ECO.

The clock check of the same run finished after the rest: clock-pin slew passes, and port skew stays open at
183.6 ps (``u_pwr_seq.g_copy[6].u_iso_open`` at 432.5 ps against a mean of 616.0 ps at SS, 3 of 14 port registers
over):

::

    OPEN  clocks       13 of 16 items passed, 2324 s
            fail port_skew/func/SS/core_clk: 0.18356 ns (at most 0.04), u_pwr_seq.g_copy[6].u_iso_open/CLK at 0.4325,
                 mean 0.616; 3 of 14 port registers over

The tree builder's clock-gate cloning and the sequencer's copies: T12 to T15
---------------------------------------------------------------------------

T11's port skew came from two flops, and neither cause was the one that e34fa51 assumed. Copy 6's isolation flop
hung on ``clone_1_clk_branch6``, a BUFx12 that no script of the flow creates. TritonCTS treats the driver of each
net that it is given as a clock gate (``cloneClockGaters``): it moves that driver to the centre of its sinks, and
for a group of sinks that a long Steiner edge sets apart it adds a clone on the driver's own input. The branch
heads are such drivers. In T11 every head left the trunk: ``clk_branchc`` went 109 um down the channel (the
y 137 um of T10's notes), branch 0's head 228 um east and branch 7's 129 um west. The clones for branches 6 and
7 hung on the tap ahead of their branch's delay chain, so their isolation flops saw the clock 184 ps before the
mean. Copy 1's isolation flop stood 150 um from the rest of branch 1, at the end of a leaf that
``repair_clock_nets`` gave two repeaters, and came 120 ps late.

Each fix was judged at the clock stage and at global route:

* T12 (cd1f121). The heads are held FIRM while the trees are built, since the cloning leaves fixed drivers
  alone, and the stage stops if a head is cloned. Each copy's three flops are placed beside its partition's clock
  pin before the chains are stitched, as the RTL intends. The clock gate's enable flop joins the branch rather
  than the tap: on the tap it was 287 ps early against its own D input, which comes across the strip from the
  sequencer (-375 ps at the first repair of T12's first try). The copies' clocks came within -23 and +4 ps of
  the mean at the clock stage, and hold repair took 1,533 buffers against T10's 2,104. Global route read -35.6 ps
  after repair: copy 7's isolation flop, now over port 7, drove its 73 clamps up to 500 um away, since the slices
  stand over the centre (class 1). T12 was stopped after its extraction (-55.2 ps setup, -10.8 ps hold).
* T13 (c2c620a, the main line). The isolation flop goes to the centre of its partition's clamps instead.
* T14 (branch ``t14``, aa447ce, not merged). After balancing, a copy more than 12 ps off the mean takes a delay
  buffer or moves to a nearby tree net. At the clock stage all copies then stood within -11.6 and +12.2 ps, and
  global route read +19.0 ps after repair. Extracted, the isolation flops still came 35 to 61 ps before the mean
  (``sta`` on T14's final database), as in T13: the estimates at the clock stage miss about 25 ps that the centre
  branch, which holds 5,068 of the 5,400 registers, gains once routed.
* T15 (branch ``t14``, 68a2ef6, not merged). The ECO moved six isolation flops to the tree net within 100 um whose
  registers see the clock nearest the extracted mean. The ECO's repair then made 1,709 changes and 3,412 nets
  were routed again (T14: 422 and 843), and its swap round stopped at -94.4 ps setup when the resizer changed 4
  cells across footprints. The isolation flops' fanout to 73 clamps each cannot take a later launch without the
  slices moving over their partitions.

==============================  ==============  ==============  ==============  =======================
stage (setup SS / hold FF, ps)  T11             T12             T13             T14
==============================  ==============  ==============  ==============  =======================
clock tree and repair           +3.4 / +14.5    +1.6 / +14.8    +0.3 / +14.7    +2.3 / +14.7
hold buffers at the clock stage 2,104 (T10)     1,533           1,631           1,627
global route, before repair     -86.5 / -7.3    -89.8 / +8.5    -115.6 / +5.5   -97.9 / +2.5
global route, after repair      -7.4 / +11.7    -35.6 / +12.0   +4.7 / +11.9    +19.0 / +11.8
detailed route, extracted       -40.0 / -10.0   -55.2 / -10.8   -48.8 / -18.9   -23.8 / -6.4
ECO, rerouted and extracted     +8.8 / +15.0    --              +7.5 / +9.0     +7.0 / +5.1
==============================  ==============  ==============  ==============  =======================

T13's full sign-off (``signoff run signoff/afg_top.toml -j 6``, 103 minutes, the first run whose shift mode reads
the partition's shift views) ended SIGNOFF OPEN with 28 checks passed, among them slack at every mode and corner
(setup +7.5 ps, hold +9.0 ps), electrical, drc, LVS, routing, grid, IR, power (649.6 mW), bench, mutants and
gate simulation. Open are the clocks and the record:

::

    OPEN  clocks       13 of 16 items passed, 3664 s
            fail port_skew/func/SS/core_clk: 0.056772 ns (at most 0.04), u_pwr_seq.g_copy[7].u_iso_open/CLK at 0.5396,
                 mean 0.5964; 2 of 14 port registers over
            fail slew/func/TT: 66.855 ps (at most 60), u_pwr_seq.g_copy[6].u_iso_open/CLK; 8 of 5644 pins over
    PASS  ir           3 of 3 items passed, 4239 s
    SIGNOFF OPEN afg_top (not signed off): 28 passed; open: clocks, record

Port skew passes at TT (37.6 ps) and FF (26.8 ps) and misses at SS by 16.8 ps, against 183.6 ps in T11. The
clock-pin slew is on copy 6's isolation flop, alone at its clamps' centre at the end of a long leaf. Both come
from the slices standing up to 305 um from their partitions (class 1): the isolation flop cannot sit with its
partition's branch and with its clamps at once. The IR drop was 1.32% on VDD_SW, 1.31% on VSS and 0.93% on
VDD_AO, against 2.0%.

Hold buffers by class on T13 at FF (``make report-hold-classes``), against T10:

====  =====================================  ========  ========  =======================
class path                                   T10       T13       worst slack T13 (ps)
====  =====================================  ========  ========  =======================
a     scan link within one branch            749       902       +15.1
b     scan link between branches or tap      305       209       +11.2
d     partition output into top register     176       236       +9.0
f     top register to top register           28        15        +16.2
g     other (772 descriptor inputs into the  1,640     964       +11.2
      partitions in T13, 1,521 in T10)
..    total                                  2,898     2,326
====  =====================================  ========  ========  =======================

Flat timing and the views on T13
--------------------------------

``make checks`` on T13's databases (log not committed) ran every own check. All passed except flat timing:

::

    flat_timing PASS: mode func corner SS setup 3.3 ps (TNS 0.0) hold 25.3 ps (TNS 0.0), into partitions setup 3.3 hold 95.3, out of partitions setup 33.1 hold 48.5 (227 s)
    flat_timing FAIL: negative slack: mode func corner FF setup 227.1 ps (TNS 0.0) hold -3.6 ps (TNS -3.6), into partitions setup 264.4 hold 30.5, out of partitions setup 254.4 hold -3.6 (222 s)
    flat_timing PASS: mode shift corner SS setup 277.2 ps (TNS 0.0) hold 25.3 ps (TNS 0.0), into partitions setup 5306.7 hold 95.3, out of partitions setup 5475.2 hold 48.5 (213 s)
    flat_timing FAIL: negative slack: mode shift corner FF setup 536.7 ps (TNS 0.0) hold -3.6 ps (TNS -3.6), into partitions setup 5543.2 hold 30.5, out of partitions setup 5654.4 hold -3.6 (216 s)

``make check-hier-flat`` on the same databases:

::

    mode  corner dir     check  buses   worst_h   worst_f  max_diff  over missing  largest difference at
    func  FF     into    hold      72      28.8      30.5      11.9    19       0  u_port7/scan_in[*]
    func  FF     into    setup     64     265.7     264.4     -14.6    21       0  u_port6/exp_slot[*]
    func  FF     out_of  hold      56       9.0      -3.6     -18.9    56       0  u_port2/init_done
    func  FF     out_of  setup     56     247.8     254.4       6.8    56       0  u_port2/exp_valid
    func  SS     into    hold      72     101.9      95.3      11.6    35       0  u_port1/port_rst
    func  SS     into    setup     64       9.5       3.3     -24.1    34       0  u_port6/exp_slot[*]
    func  SS     out_of  hold      56      63.8      48.5     -26.5    56       0  u_port2/init_done
    func  SS     out_of  setup     56      29.0      33.1       4.6     0       0  u_port2/exp_last

Over the 584 partition output pins at FF, flat hold is 12.8 ps under the views' on average (15.7 ps at SS);
into the partitions the two agree on average (+0.4 ps) and differ by up to 11.9 ps. The worst flat path,
``u_port2/exp_data[20]`` into ``g_slice[2].data_q[20]_reg``, was reported both ways (``COMPARE_DETAIL``, func
at FF, the top's constraints and derates in both). Both share the trunk to ``clk_trunkwew`` (181.1 ps) and the capture side to
the last picosecond; they part at the partition's clock gate:

=========================================  ================  ================
from ``clk_trunkwew/Y`` (181.1 ps)         views (ps)        flat (ps)
=========================================  ================  ================
``u_icg2.u_cell`` GCLK                     29.1              20.2
wire to the partition pin                  1.9               (in the next)
pin to ``exp_data[20]``                    201.2             198.8
hold buffer, clamp, wire to D              45.4              46.1
slack                                      +9.0              -3.6
=========================================  ================  ================

The view carries the partition's clock net as a lumped 15.3 fF at its pin. The net has 16 ps of wire between the
pin and the first buffer inside, and the flat analysis sees it as a resistive network behind which the clock
gate, an ICGx2, drives less load: the gate is 8.9 ps faster, and the view's arc with the top's piece of wire adds
another 4.3 ps. The hierarchical analysis thus launches every partition output 13 ps late at FF, which is
optimistic for hold and pessimistic for setup, as the table above shows. The cure is at the pin: a clock buffer
there makes the pin's load one small input that both analyses time alike. P12a tried it after the tree and did
not close (section "Clock buffer at the partition's clock pin (P12a)"); building the tree from a buffer placed at
the pin before the clock stage, which needs the partition, its views and the top run again, has not been tried.
