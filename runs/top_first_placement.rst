Top level first placements (T1 to T3)
=====================================

T1 placed the top with the depth-8 partition's views (one corner a session, without the clock port's driving
cell), and T2 with the depth-7 partition of P5. The die is 1,110.24 x 273.78 um (4.06:1) at depth 7, with the
partitions at x = 12 + 137.28 i um, y = 6.21 um, R0, 12 um apart.

Both missed, for two RTL causes::

    Startpoint: u_share.report[1]_reg
    Endpoint: list_count[94]_reg
      963.12 data arrival time, 758.66 required, -204.46 slack (VIOLATED)
    u_port7/port_rst (afg_port)  306.68  460.15 -153.47 (VIOLATED)
    u_port0/port_rst (afg_port)  306.68  432.59 -125.90 (VIOLATED)

- The merge's candidate-list update runs the search for the next reported candidate (a chain of OR4 gates over
  the candidates), a compare and an add into ``list_count`` in one cycle. Of the failing endpoints 969 are
  ``list_count`` bits and 708 more lie in ``u_merge``.
- ``port_rst`` leaves the power sequencer at the centre and reaches the outer partitions through eight repeaters,
  against the partition's 200 ps input budget. It needs a register above each partition.

The top also came out at 32,379 placed cells against a planned 16,000 (the limit is 32,000); the merge alone is
about 14,000 cells.

========================  ==========  ==========
afg_top                   T1          T2
========================  ==========  ==========
partition depth           8           7
synthesis cells           32,119      30,092
placed cells              34,610      32,379
WNS (ps)                  -273.9      -204.5
TNS (ns)                  -171.6      -129.7
========================  ==========  ==========

Grid. The first grid gave the partitions a macro grid of their own on M7 to M9, which failed channel repair
(PDN-0179) and then left VSS in islands. The grid is now one mesh over the whole die: M7, M8 and M9 straps of
VDD_AO, VSS and VDD_SW every 10 um (0.544 um wide on M7, 1.6 um on M8 and M9), joined to every partition M6
strap at a cut pitch of 0.078 um, M8 to M9 at 0.114 um. VDD_SW straps therefore also run over the top logic
and VDD_AO straps over the partitions. check_power_grid passes on all three nets. The IR drop of this grid has
not been run.

The top's shift-mode flow check reports 544 unconstrained endpoints: with ``test_mode`` at 1 on the clock gates'
test pins, the timer passes no clock through the gates, so the registers fed by partition outputs are
unclocked in that session. Not fixed yet.

T3 placed the restructured merge and share test (commit e8191f7): the next reported candidate is found a cycle
ahead and registered, each candidate's pass bit is a register, and the merge's match, read/sum and count
write-back are three stages. The eight per-partition copies of the clock enable, ``port_rst`` and the clamp
enable are kit flops instantiated in the RTL, because ``keep`` on a register is lost when read_slang reads the
RTL, and Yosys had merged the eight copies into one flop that drove the whole die.

========================  ==========  ==========
afg_top                   T2          T3
========================  ==========  ==========
synthesis cells           30,092      31,346
placed cells              32,379      32,368
WNS (ps)                  -204.5      -37.7
TNS (ns)                  -129.7      -0.14
========================  ==========  ==========

The worst paths left are the merge's second lane sum (``match_b`` to ``write_sum_b``, -37.7 ps) and one threshold
compare (-15.8 ps). Two placements of near variants of this RTL gave -66.8 and -91.8 ps, with the 32-bit
saturating counters and the wire from port 7's slice to the merge on top, so the margin is not stable. The cell
count stays about twice the planned 16,000: the merge is about 16,400 cells on its own (56 entries of 36 bits,
112 16-bit match comparators and three read muxes).

.. image:: afg_top_place.png
   :width: 900

Placed top of T3: the eight partitions along the south edge, the top logic in the north strip at the centre, and
the channel between ports 3 and 4 carrying the host streams.
