Partition first placements (P1 to P3)
=====================================

P1 placed the first complete partition RTL at depth 8 with ABC mapping for the full 800 ps. It missed by 249 ps,
and every failing path started at a macro's ``rd_out``, which the typical-only fakeram view gives 239.8 ps of
clock-to-output once the 10% derate is on::

    worst slack max -248.82
    tns max -27913.53

=====================================================  ==========  =============================================
path                                                   slack (ps)  cause
=====================================================  ==========  =============================================
``rd_out`` of all eight macros to ``mbist_fail``       -249        AND/OR reductions over all read words
``wr_slot`` to the top-k first stage                   -156        6-bit forward compare fanning out to 256 muxes
length ``rd_out`` to the packet total                  -129        adder tree straight from the macro
``rd_out`` to ``wd_in`` (read-modify-write)            -82 to -89  increment carry mapped as an AND3 chain
=====================================================  ==========  =============================================

We moved the first three into the RTL: each engine registers its own BIST flags, the forward decision is
registered a cycle early, and the length word is registered before the total is summed (the burst has the
spare cycle). The fourth is the accepted one-cycle read-modify-write. ABC does not see the macro's
clock-to-output, so it found slack for area and mapped the carry slowly. P2 mapped the partition for 560 ps (800
less 240) instead, judged on the synthesized netlist without wires:

===============================================  ==========  ==========
afg_port                                         ABC 800     ABC 560
===============================================  ==========  ==========
synthesis cells                                  30,269      29,263
SLVT share                                       21.8%       23.1%
read-modify-write slack, no wires                -53.5 ps    +91.6 ps
===============================================  ==========  ==========

P3 placed the reworked RTL at depth 8 with the 560 ps target and met timing, +10.7 ps, on the source-port
engine's read-modify-write (``rd_out[66]`` through 11 gates to ``wd_in[77]``, 715.3 ps against 726.0). The four
engines had +38.9, +10.7, +23.1 and +11.1 ps. The RTL was not yet committed at P1 to P3.
