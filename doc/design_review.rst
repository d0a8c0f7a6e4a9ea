Design review
=============

The first version of the design was read against the block's functions and targets, and concrete cases were worked
through it step by step: operation at line rate, limits, errors and mode changes, and the area, timing, pin and power
budgets. Only faults that could be shown with a failing case were kept (R1 to R11). The revised design was reviewed
again in the same way (S1 to S4), and the layout's regions, scan order and grid once more (L1 to L7). Every fix
of R and S is part of the specification and of the interface document (*Interface of the attack fingerprint
generator*).

.. list-table::
   :header-rows: 1
   :widths: 5 34 10 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a descriptor every two cycles for as long as the traffic lasts, every macro slot is used. The bursts for
       slots 0 and 1 leave eight descriptors in the FIFO, the burst for slot 2 never starts, and the merge waits on
       that port.
     - blocks function
     - At most 20 descriptors in any 42 cycles, which leaves one macro slot in 21 for the walk. The walk's length at
       line rate sets the lower bound of ``EPOCH_LEN``.
     - test=workload, line rate on every port with exports completing, no descriptor lost
   * - R2
     - Descriptor A reads its top-k word in cycle 0 and writes it in cycle 3. A burst that reads the word in its
       first slot misses A, so A is in the old total but not the old table, and A's write puts the old table back
       into the new epoch.
     - blocks function
     - The burst reads and clears the top-k words in its second macro slot, after the last write-back.
     - test=flood, a flood to one slot across an epoch end, every descriptor in exactly one epoch's total and table
   * - R3
     - The kit's ``fakeram_256x128`` model ORs the write data into the word, so a clear leaves old ones set and the
       March test fails. The ``fakeram7_64x256`` model is an empty stub.
     - blocks sign-off
     - The project's own models: a write replaces the word, ``rd_out`` shows the old word in a write cycle and goes
       unknown after an edge with ``ce_in`` low.
     - test=mbist on the final netlist, seen to fail once with a stuck bit planted in a copy of a model
   * - R4
     - The clamp enable and the clock gate enables are scan flops, so during shift they take chain data. Partition
       scan outputs read 0 through closed clamps and partition chains miss edges.
     - blocks sign-off
     - ``test_mode`` opens the clamps and forces every partition clock gate on. Test mode is used only with VDD_SW on.
     - scan shift simulation through all 36 chains on the final netlists
   * - R5
     - A power-down while the merge collects slot s closes the clamps before ``exp_last``. The merge, always on and
       not reset, waits for the rest of the record, while the ports start again at slot 0 after power-up. No
       signature leaves until ``core_rst_n``.
     - blocks function
     - The clamps close only once the merge is idle. The merge drops the rest of the epoch and starts at slot 0 with
       the first epoch end after ``pwr_ack`` rises.
     - test=power, power-down at several points of an export, one of them in mid-record
   * - R6
     - One slot at line rate fills a bin in about 137,600 cycles. In a 1 ms epoch the length bin and the total stop
       at 65,535 while other counts go on, so a value on 12% of the packets can show a share of 100%.
     - blocks function
     - ``EPOCH_LEN`` is clamped to 16,384 to 125,000 cycles, so no counter saturates within a slot's window at line
       rate. Counters saturate rather than wrap.
     - test=maxlen, a one-bin flood at the maximum length and writes beyond both bounds, clamped in the status
       record, and test=config, a length write with upper bits set
   * - R7
     - A host that holds ``sig_tready`` low stops the merge, the partitions keep their records, and a slot closes
       only at its burst, so the slots late in the walk stay open across two epochs.
     - blocks function
     - The share test waits on a full signature FIFO for at most 2,048 cycles an epoch, then drops and counts. The
       lower bound of ``EPOCH_LEN`` includes the wait.
     - test=backpressure, ``sig_tready`` held low across an epoch end
   * - R8
     - A via stack from M8 to the partitions' M6 straps needs an M7 shape, and M7 was kept for signals over the
       partitions. Supply entered only at crossings 50 to 100 um apart and the partition's M5 carried the rest, up to
       2% of drop that neither level's IR run would see.
     - blocks sign-off
     - VDD_SW and VSS straps on M7 at about 10 um pitch over each partition, joined to every M6 strap, under dense M8
       and M9 meshes.
     - top-level IR run with bump sources, and the floorplan check that every partition M6 strap meets an M7 strap
   * - R9
     - Four candidate lists of every distinct value from eight top-8 tables need about 9,000 flops and 5,000 cells of
       comparators, beyond the top's 16,000 cells.
     - costs a run
     - The merge takes one field at a time through a single list of 8 x ``TOPK_DEPTH`` entries (about 2,240 flops).
     - test=merge, all 64 values of one field different and one value in all eight tables, and the top's cell count
       at the first synthesis in the run table
   * - R10
     - The size target counts placed cells, but the depth was to be set on the synthesis count. Hold repair at the
       macro inputs (50 ps) adds up to five buffers an input, 2,500 or more cells a partition.
     - costs a run
     - ``TOPK_DEPTH`` is set on the placed count nearest 25,000 and checked again after routing. Useful skew on the
       macro clocks saves most hold buffers.
     - cell counts at synthesis, placement and routing in the run table
   * - R11
     - With one bump per 5,000 um2 for each rail, the macros alone take about 1.6% of drop from the bumps to the
       partition pins, all of the share that the first split gave the top.
     - costs a run
     - The 2.4% at workload power (3% at 1.25 times) is split as 0.4% in the partition and 2.0% in the top, with
       dense M8 and M9 over the partitions.
     - IR runs at both levels, the top's with bump sources, and the IR maps of both rails
   * - S1
     - A value that replaces the minimum entry takes its bin's count. A port seen once whose fold matches a flooding
       port's enters with the flood's count and passes the share test.
     - blocks function
     - The new entry takes the replaced count plus one, and the bin count only decides whether it may replace. A
       merged count is then at most T / ``TOPK_DEPTH`` too high.
     - test=merge, a single value in the bin of a flood, into a table with room and into a full one, checked against
       the bench's scoreboard, and the reference model's self-test
   * - S2
     - Empty entries are zero words, the same as value 0 with count 0. In an idle slot (T = 0) each passes the share
       test as value 0, and in a busy slot they merge with a real value 0 (port 0 or TTL 0).
     - blocks function
     - Count 0 marks an empty entry. It never matches, is never merged or reported, and is sent as zero.
     - test=merge, idle slots and source port 0 in a busy slot, and test=flood
   * - S3
     - With records dropped whenever the FIFO is full, one slot with many passing values fills the FIFO faster than
       the host side drains it (one record every five core cycles), so records are lost with ``sig_tready`` always
       high.
     - blocks function
     - The bounded wait of R7. An always-ready host then loses nothing up to about 500 waiting records an epoch.
     - test=merge, twenty values at 5% against a 4% limit, all reported with the host always ready
   * - S4
     - The epoch timer runs during power-up. An epoch end just before ``pwr_ack`` rises starts walks that the merge
       does not follow, and the merge's first slot 0 reads a record that closed an epoch earlier.
     - blocks function
     - The timer is held at zero and ``epoch_end`` low until ``pwr_ack`` rises, so the first end comes ``EPOCH_LEN``
       cycles later for the merge and every partition alike.
     - test=power, the first epoch end comes ``EPOCH_LEN`` cycles after ``pwr_ack`` rises (to within the bench's
       100-cycle resolution) and slot 0's first record is fresh

Layout review
-------------

The placement regions, the scan order with lockup latches and the power grid by region were read against the
specification before their first run (L1 to L7). L1 to L4 and L6 were fixed before that run, and L5 and L7 are
judged by it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 10 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The scan order reads the centre region's registers under the key ``c``, but the region's key is ``centre``,
       so the scan stage stops.
     - blocks sign-off
     - Read the key ``centre``.
     - the top's scan stage, and the chip scan flush on the final netlists
   * - L2
     - The three slice registers that synthesis shares between all eight slices keep their ``_reg`` suffix, miss
       the list of shared names and land over port 0, about 960 um from ``u_port7``.
     - blocks sign-off
     - Strip the suffix before matching, and stop unless all three are found.
     - the region counts in the floorplan log (82 registers in every slice)
   * - L3
     - The placer treats a region of two boxes as their bounding box, which for the host region ran over
       ``u_port3`` and ``u_port4``.
     - blocks sign-off
     - The host region is the channel between ports 3 and 4 alone.
     - the placer's region areas (GPL-0015) and sign-off's placement check
   * - L4
     - The centre branch's head stood at the root and took its clock from tap 3, which added 68.64 um of wire to
       that tap only.
     - costs a run
     - The head stands beside tap 3, like the slice heads.
     - the branch report in the clock-tree log and sign-off's port skew
   * - L5
     - A lockup latch gives its scan link half a cycle, also in the functional mode, on links of up to 370 um.
     - costs a run
     - None yet: the links are buffered, and the functional-mode timing shows whether they need an exception.
     - sign-off's slack in both modes at SS
   * - L6
     - A synchronizer's first stage that comes last before a branch change drives a lockup latch.
     - blocks sign-off
     - It trades places with the nearest register before it on the same branch.
     - sign-off's crossings and structure checks
   * - L7
     - The drop of VDD_AO was estimated on T6's placement, and the host logic now draws from the channel.
     - costs a run
     - None yet: the sign-off's drop analysis on the placed regions decides.
     - the top's IR check and the VDD_AO map

Known weaknesses of the benches
-------------------------------

Found while the integration notes were written from the RTL and the bench, and not yet answered by a test:

* ``test=power`` requires ``pwr_ack`` to fall at least 18 cycles after ``pwr_req``. The sequencer alone, with the
  merge idle, takes 22 (the step from ON to DRAIN, two cycles in DRAIN and the ``pwr_ack`` register come on top of
  the 2, 4, 8 and 4 that the bound counts), so a change that shortened the sequence by up to four cycles would
  pass.
* The bench holds descriptors back for three cycles after ``pwr_ack`` rises, so whether one that arrives in those
  cycles is counted, as the interface promises, is never exercised.

Mutants that no port shows
--------------------------

Four mutants of the default draw (seed 0) survive the benches at the top level, and one at the partition level did
before the partition's own bench. Each was read against the RTL. The top's change to the power-down sequence is
caught since test=power checks that ``pwr_ack`` falls at least 18 cycles after ``pwr_req``. The partition's change to
a reserved header bit is caught by the partition bench, which checks every beat of every export record at the
partition's ports. The other three change no output of the top under any legal input, for the reasons below. The
tool could not prove them, because it cuts out the partitions and takes their outputs as free inputs.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - mutant
     - why no output of the top changes
   * - ``afg_clamp`` line 15, enable stuck at 1 on bit 23 (``exp_data[23]`` of a partition)
     - The clamped data bit reaches only the slice's ``data_q``, and the merge ANDs ``data_q`` with the same
       slice's ``valid_q`` before using it. Both registers load in the same cycle through clamps with the same
       enable, so whenever the mutated bit differs from the clamp's output, ``valid_q`` is low and the bit is masked.
   * - ``afg_engine`` line 214, ``ctl_topk_ce`` stuck at 1 in ``topk_ce``
     - The top-k macro then reads in every cycle. ``topk_we`` and ``topk_addr`` keep their own ``ctl_topk_ce``, and a
       cycle with the enable low in the design also has the write low, so only reads are added. Each user samples
       ``rd_out`` one cycle after a read that the design makes as well, with the same address: the first update
       stage at the odd cycle of a slot with ``issue_valid`` (which changes only at odd-cycle edges, so the even
       cycle before it read), the export at step 3 of a burst after its step-2 read, and the memory test one cycle
       after a March read. Added reads change ``rd_out`` only in cycles that nothing samples.
   * - ``afg_merge`` line 103, bit 1 of ``rx_beat + 1`` stuck at 1 (control draw)
     - ``rx_beat`` is only compared with zero. From zero the mutant counts 3, 6, 7, 2, 7, which never reaches zero,
       and the design counts 1 to 4. Every partition response is five beats with ``exp_last`` on the fifth, so both
       return to zero on the same beat. The clamps cut a response only when a power-down finds the merge idle, and
       both counts restart in ``IDLE``.
   * - ``afg_topk_ram`` line 15, ``test_mode`` stuck at 1 in ``shift`` (control draw)
     - It blocks the macro when ``scan_en`` rises without ``test_mode``. The specification shifts with both at 1 and
       holds both constant in functional mode, and in the netlist ``scan_en`` alone already shifts every chain, so
       no functional run raises it.
