Top level first placements (T1, T2)
===================================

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
