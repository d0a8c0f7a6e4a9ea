Interface of the attack fingerprint generator
=============================================

This document gives everything that is seen at the ports and registers of ``afg_top`` and of the port partition
``afg_port``. A testbench or a reference model can be written from it alone. Where two requests can meet on one
address or resource, the outcome is given, or the order is stated to be free.

Times are in cycles of ``core_clk`` (0.8 ns) unless another clock is named. "Cycle n" is the cycle that ends with the
n-th rising edge after the named event.

Clocks and resets
-----------------

========================  ======  ==========================================================================
port                      dir     function
========================  ======  ==========================================================================
``core_clk``              in      core clock, 1.25 GHz (800 ps) in functional mode, 100 MHz in shift
``host_clk``              in      host stream clock, 500 MHz, asynchronous to ``core_clk``; 100 MHz in shift
``core_rst_n``            in      core reset, asynchronous, active low
``host_rst_n``            in      host reset, asynchronous, active low
========================  ======  ==========================================================================

Each reset is synchronized into its own domain by a two-stage synchronizer, and all logic uses synchronous reset.
Both resets must be held low for at least 20 ``core_clk`` cycles and 8 ``host_clk`` cycles of the clocks in use (16
ns in functional mode). This covers the
synchronizer of the own domain, the reset synchronizer that carries the reset into the other domain, and the two
clock-crossing FIFOs.

======================  ======================================================================================
reset asserted          effect
======================  ======================================================================================
``core_rst_n`` alone    Every core register returns to its reset value: configuration registers, epoch timer,
                        merge, share test, power sequencer. The partitions see ``port_rst`` and their clamps
                        close. Both clock-crossing FIFOs are emptied at both ends, so configuration writes and
                        signatures in flight are lost. ``cfg_tready`` is low and ``sig_tvalid`` is low from the
                        first ``host_clk`` edge at which the host side sees the core reset until 4 ``host_clk``
                        cycles after the core side has left reset, that is, 2 to 4 ``core_clk`` cycles plus 3 to
                        5 ``host_clk`` cycles after ``core_rst_n`` rises.
``host_rst_n`` alone    The host receive and transmit logic and both FIFOs are emptied. A configuration packet
                        in progress is discarded without being counted as malformed, and a signature in progress
                        on ``sig_tdata`` is abandoned (``sig_tvalid`` falls). Configuration registers, counts in
                        the partitions and the merge state are kept, but signatures that the share test emits
                        while the FIFO's host side is in reset are dropped and counted. Records waiting in the
                        signature FIFO are lost and are not counted as dropped.
both                    As ``core_rst_n`` alone.
======================  ======================================================================================

No port accepts a transfer while the logic behind it is in reset: ``cfg_tready`` and ``sig_tvalid`` are low while
either domain's reset is in effect at that FIFO, and descriptors are not counted while a partition is in reset or is
clearing its memories (``init_done`` low).

``core_clk`` may stop only while ``pwr_req`` and ``pwr_ack`` are low.

Descriptor ports
----------------

===================  ======  =========================================================
port                 dir     function
===================  ======  =========================================================
``desc{i}_valid``    in      descriptor valid for port i (i = 0 to 7), no backpressure
``desc{i}_data``     in      72-bit descriptor, valid with ``desc{i}_valid``
===================  ======  =========================================================

===========  ===============================================================
bits         field
===========  ===============================================================
[15:0]       frame length in bytes
[31:16]      L4 source port
[47:32]      L4 destination port
[55:48]      TTL
[63:56]      TCP flags
[69:64]      destination slot (0 to 63), mapped by the parser
[70]         L4 ports valid
[71]         TCP
===========  ===============================================================

Input contract. A port receives at most one descriptor in any two consecutive cycles, and at most 20 in any 42
consecutive cycles (minimum-size packets at 400 Gb/s). A descriptor that breaks the contract may be lost, and a lost
descriptor has no other effect.

A descriptor is counted when its partition is powered, out of reset and has cleared its memories (``init_done``),
and no memory BIST is running. Descriptors that arrive while the partition is off, in reset or clearing are not
counted. Every partition has ``init_done`` before ``pwr_ack`` rises. A descriptor that arrives in the 8 cycles
before ``pwr_ack`` rises may or may not be counted, and every later one is counted.

Field engines
-------------

Each partition has four field engines. Every counted descriptor is entered in all four, at the same time, for the
slot ``s = desc[69:64]``.

=======  ====================  ==============================================  ==========================
field    engine                value (16 bits)                                 bin (0 to 31)
=======  ====================  ==============================================  ==========================
0        length                ``desc[15:0]``                                  length range table below
1        L4 source port        ``desc[31:16]``                                 fold of the value
2        L4 destination port   ``desc[47:32]``                                 fold of the value
3        TTL and TCP flags     ``{desc[55:48], desc[71] ? desc[63:56] : 0}``   fold of the value
=======  ====================  ==============================================  ==========================

Fields 1 and 2 are entered only when ``desc[70]`` is 1. Fields 0 and 3 are always entered.

Length range table: bin 0 holds lengths below 64, bin ``1 + (length - 64) / 32`` (integer division) holds lengths 64
to 1023, so bins 1 to 30 are 32 bytes wide, and bin 31 holds lengths of 1024 and more.

Fold: ``bin = v[4:0] ^ v[9:5] ^ v[14:10] ^ {4'b0, v[15]}``.

Histogram. For each slot and field there are 32 bins of 16-bit counters. A counted descriptor adds 1 to its bin, and a
counter at 65,535 stays there (saturates).

Top-k table. For each slot and field there is a table of ``TOPK_DEPTH`` entries (7 in this design; the parameter
allows 6 to 8), each a 16-bit value and a 16-bit count. An entry with count 0 is empty. An empty entry never matches a
descriptor, is never merged and is never reported. A descriptor with value v and the bin count b of its bin after
the increment updates the table as follows:

1. If a non-empty entry holds v, its count is incremented (saturating at 65,535).
2. Otherwise, if an entry is empty, the lowest-numbered empty entry takes ``{v, 1}``.
3. Otherwise, let m be the smallest count in the table and e the lowest-numbered entry with count m. If b > m, entry
   e takes ``{v, m + 1}``. Otherwise the table is unchanged.

A value that enters a full table therefore carries at most the count of the entry that it replaced plus one, and a
table's counts overstate a value's true count by at most the slot's total divided by ``TOPK_DEPTH``.

Back-to-back descriptors. Descriptors for one slot may follow each other at the full rate. Each descriptor sees the
table exactly as all earlier descriptors left it, in arrival order, and the histogram likewise. The table contents
therefore follow from the arrival order alone.

Epochs and the export walk
--------------------------

The epoch timer in the top raises ``epoch_end`` to all partitions for one cycle every ``EPOCH_LEN`` cycles. The timer
is held at zero and ``epoch_end`` low while ``pwr_ack`` is low, so after a power-up (or a core reset) the first
``epoch_end`` comes ``EPOCH_LEN`` cycles after ``pwr_ack`` rises, and the merge and every partition take that same
end as the first.

On ``epoch_end`` each partition starts an export walk over slots 0 to 63. If a walk is still running, the next walk
starts as soon as that one ends, and at most one end is remembered. A walk runs until the top has taken slot 63's
record. For each slot the walk takes every engine's macros for a burst of four two-cycle macro slots, while arriving
descriptors wait in the intake FIFO. In the burst it reads and clears the slot's histograms and top-k tables, and
builds the slot's record: the packet total (the sum of the 32 length bins, up to 21 bits) and the four top-k tables.

A descriptor that the engines take from the intake FIFO before the burst is in the record, and a later one is in the
next epoch. The burst of slot 0 starts after ``epoch_end``, and the burst of slot s > 0 after the response to field 3
of slot s - 1, each once the FIFO holds at most three descriptors. Up to five descriptors accepted just before a
burst therefore still go to the next epoch. Every counted descriptor is in exactly one epoch's record, both in the
total and in the tables.

Slots that receive no descriptors are cleared and reported like any other: their record has total 0 and empty
tables.

Epoch length bounds. ``EPOCH_LEN`` is at least 16,384 and at most 125,000 cycles. The lower bound covers the walk
and merge at line rate (about 13,000 cycles, an estimate that the workload test measures) and the signature wait
budget of 2,048 cycles. The upper bound keeps every 16-bit counter from saturating within one slot's window at line
rate. The window is ``EPOCH_LEN`` plus the difference between the times that two walks take to reach the slot, which
is under 11,000 cycles, and 136,000 cycles at 20 descriptors per 42 cycles is 64,762 descriptors. The difference
grows by one cycle for each record reported ahead of the slot, so the bound holds for epochs that report fewer than
about 1,600 records before it. Counters saturate rather than wrap if the bound is broken.

Export bus (partition to top)
-----------------------------

==================  ======  ================================================================
port                dir     function
==================  ======  ================================================================
``epoch_end``       in      one-cycle pulse, start a walk
``exp_req``         in      one-cycle pulse, request one field of one slot's record
``exp_slot[5:0]``   in      slot of the request, valid with ``exp_req``
``exp_field[1:0]``  in      field of the request, valid with ``exp_req``
``exp_valid``       out     beat valid
``exp_last``        out     last beat of a response
``exp_data[63:0]``  out     beat data
==================  ======  ================================================================

The top asks for the fields of a slot in the order 0, 1, 2, 3, and asks again only after the previous response's
``exp_last``. A partition answers a request once its record buffer holds that slot, so a request may wait for the
walk, and never sooner than three cycles after ``exp_req`` (the top issues the next port's request on that
assumption). The answer to field 3 releases the record buffer.

A response is ``1 + ceil(TOPK_DEPTH / 2)`` beats on consecutive cycles:

=====  ========================================================================================
beat   ``exp_data``
=====  ========================================================================================
0      ``[31:0]`` slot total, ``[37:32]`` slot, ``[39:38]`` field, ``[63:40]`` zero
k      ``[31:0]`` entry ``2k-2``, ``[63:32]`` entry ``2k-1``, each as ``{value[15:0], count[15:0]}``
=====  ========================================================================================

Entries are in table order. Empty entries, and entries beyond ``TOPK_DEPTH``, are sent as zero.

Merge and share test (top)
--------------------------

For each slot, the merge asks every port for field 0, then every port for field 1, and so on. For one field it sums
the counts of equal values over the eight ports' tables into one candidate list of up to ``8 x TOPK_DEPTH`` entries,
in order of first appearance (port 0's entries in table order, then values new in port 1, and so on). Empty entries
are skipped. The slot total T is the sum of the eight ports' totals.

The slot's profile p is ``slot_profile[s]``, read once when the merge starts the slot. A candidate with merged count
c in field f is reported when ``limit[p][f]`` is not zero and ``256 * c >= limit[p][f] * T``. Signatures of a slot
leave in the order field 0 to 3 and, within a field, in candidate order. After slot 63 the merge emits the epoch's
status record.

Signature wait budget. When the signature FIFO towards ``host_clk`` is full, the share test waits, for at most 2,048
cycles in total in each epoch. Once an epoch's budget is used up, each signature or status record that finds the
FIFO full is dropped and counted. A host that holds ``sig_tready`` low delays the merge by at most 2,048 cycles an
epoch. A record takes five core cycles to leave at the host side, and the FIFO holds eight records, one whose first
beat waits on ``sig_tdata`` included. With ``sig_tready`` high, a field that reports more than about ten records
therefore waits about four cycles for each further record, and such waits use up the budget after about 500 records
in one epoch. A host that keeps ``sig_tready`` high loses no
record unless the limits let one epoch report more than that (a limit of 1/256 on every slot of one field can).

The merge takes one cycle for each record it reports, beyond the walk. An epoch with many records can therefore
finish its merge after the next ``epoch_end``. That end is remembered, and the next merge and walk start when the
current ones finish, so nothing is lost, but the epoch starts late.

Configuration stream (``cfg_t*``, AXI4-Stream slave, ``host_clk``)
-------------------------------------------------------------------

A configuration packet is one beat with ``cfg_tlast`` = 1 and ``cfg_tkeep`` = 8'hFF.

=========  ==============================================================
bits       field
=========  ==============================================================
[63:56]    opcode
[55:48]    index
[47:32]    reserved, ignored
[31:0]     value
=========  ==============================================================

=======  ===================  ================================================================================
opcode   register             effect
=======  ===================  ================================================================================
8'h01    ``limit[p][f]``      ``index[5:2]`` = profile p, ``index[1:0]`` = field f, ``value[7:0]`` = limit in
                              units of 1/256 of the slot total (0 disables the field for that profile)
8'h02    ``slot_profile[s]``  ``index[5:0]`` = slot s, ``value[3:0]`` = profile
8'h03    ``EPOCH_LEN``        ``value[16:0]``, clamped to 16,384 to 125,000; the running epoch keeps the length
                              that it started with
=======  ===================  ================================================================================

A packet of more than one beat (the first beat has ``cfg_tlast`` = 0), a beat with ``cfg_tkeep`` other than 8'hFF, or
an unknown opcode is malformed. A malformed packet, all of its beats up to and including the one with
``cfg_tlast``, is discarded and counted. Unused index and value bits are ignored.

Writes take effect in the core domain in the order they were sent, within 2 ``host_clk`` and 5 ``core_clk`` cycles
after the beat is accepted. A write to a profile or slot map entry while the merge is testing a slot takes effect
from the next slot that the merge starts. Which slot that is depends on the crossing's latency, so the order between
a write and a slot in progress is free.
A write of ``EPOCH_LEN`` takes effect at the first epoch start after it reaches the core.

Reset values: every limit 0, every ``slot_profile`` 0, ``EPOCH_LEN`` 100,000.

Signature stream (``sig_t*``, AXI4-Stream master, ``host_clk``)
---------------------------------------------------------------

Every record is two beats, ``sig_tkeep`` = 8'hFF, ``sig_tlast`` on the second.

Signature record:

=====  ========================================================================================================
beat   ``sig_tdata``
=====  ========================================================================================================
0      ``[63:56]`` 8'h51, ``[55:40]`` epoch number, ``[39:38]`` field, ``[37:32]`` slot, ``[31:16]`` value,
       ``[15:0]`` zero
1      ``[63:32]`` slot total T, ``[31:0]`` merged count c
=====  ========================================================================================================

Status record, once an epoch after slot 63:

=====  ========================================================================================================
beat   ``sig_tdata``
=====  ========================================================================================================
0      ``[63:56]`` 8'h53, ``[55:40]`` epoch number, ``[39:32]`` zero, ``[31:0]`` the ``EPOCH_LEN`` of the epoch
       that began at the end this record reports (the epoch running while it is sent)
1      ``[63:32]`` records dropped since core reset, ``[31:0]`` malformed configuration packets since core reset
=====  ========================================================================================================

The epoch number counts the epochs that the merge has started since core reset, from 0, and wraps at 16 bits. Both
counts saturate at 2^32 - 1, and a host reset keeps them.

Power handshake
---------------

============  ======  =========================================================================
port          dir     function
============  ======  =========================================================================
``pwr_req``   in      request from the chip's power manager, asynchronous (synchronized)
``pwr_ack``   out     acknowledge, registered in the ``core_clk`` domain
============  ======  =========================================================================

The handshake is four-phase. Power-down: ``pwr_req`` falls; the merge finishes the response in flight and stops
asking; the clamps close once the merge is idle; ``port_rst`` rises; the partition clocks stop; ``pwr_ack`` falls.
The supply may drop only after ``pwr_ack`` is low. The merge then drops the rest of the epoch, its status record
included, and any epoch end that it has remembered, which takes no epoch number.

Power-up: ``pwr_req`` rises with the supply already good; the partition clocks start; ``port_rst`` is held for 16
cycles, and the clamps open in its last 4 cycles, once the partition outputs are at their reset values; the partitions
clear their memories (``init_done``); ``pwr_ack`` rises once every partition reports ``init_done``. The epoch timer
then starts from zero.

After core reset the sequencer follows the power-up sequence if ``pwr_req`` is high, and stays off otherwise.
``pwr_req`` must not change again before ``pwr_ack`` has followed it.

Memory BIST and test
--------------------

==================  ======  ==============================================================================
port                dir     function
==================  ======  ==============================================================================
``mbist_start``     in      held high to run the March test of every macro, ``core_clk`` domain
``mbist_done``      out     AND of the eight partitions' done flags
``mbist_fail``      out     OR of the eight partitions' fail flags, valid with ``mbist_done``
``scan_en``         in      scan shift enable
``test_mode``       in      test mode: opens the clamps and forces the partition clock gates on
``scan_in[35:0]``   in      chain inputs: bits 4i to 4i+3 for port i, 32 to 34 top core, 35 top host
``scan_out[35:0]``  out     chain outputs, in the same order
==================  ======  ==============================================================================

``mbist_start`` is raised only with ``pwr_ack`` high and no descriptors arriving. While it is high each partition
runs March C- (w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0) over its eight macros, with all-zero and
all-one words, and then raises ``mbist_done``, with ``mbist_fail`` if any read differed. A partition that is in an
export burst finishes it first, which delays its test by up to 8 cycles. When ``mbist_start`` falls, both flags
clear within 2 cycles at a partition and 5 at the top, and the partitions clear their macros again. Descriptors that
arrive in the first 256 cycles after ``mbist_start`` falls are not counted, and those from 262 cycles on are. A
descriptor still waiting in the intake FIFO when the test starts is not counted. ``test_mode`` is used only with
VDD_SW on.

The test clears every macro, but the epoch timer runs on and the export walk is kept. A walk in progress waits over
the test and the clear after it and then goes on, and an epoch end that arrives during them is kept and starts its
walk then. A test therefore costs no epoch its signatures or its status record, and a later power-down completes.
The records of slots read before the test are exact. The records of slots read after it hold only the descriptors
counted after the test (by the rule of section Epochs and the export walk), and descriptors counted before the test
into those slots are lost. A test during a walk delays the walk and the merge by the test's length and the clear,
so the next epoch end can come before the merge has finished, and it is then remembered (section Merge and share
test).

A power-down may come during a test or the clear after it, with or without a walk waiting over them. It cuts the
test and completes as it does outside a test, and the epoch in progress is dropped as for any power-down.
``mbist_done`` and ``mbist_fail`` are low by the time ``pwr_ack`` falls. The test does not resume at the next
power-up, so ``mbist_start`` must fall before ``pwr_req`` rises again.

Partition ports
---------------

The partition ``afg_port`` has the export and descriptor ports above, without the port index, and:

=================  ======  =====================================================================
port               dir     function
=================  ======  =====================================================================
``core_clk``       in      the partition clock, from its clock gate in the top
``port_rst``       in      synchronous reset from the power sequencer
``init_done``      out     memories cleared, descriptors are counted
``mbist_start``    in      as at the top
``mbist_done``     out     March test finished
``mbist_fail``     out     a read differed, valid with ``mbist_done``
``scan_en``        in      scan shift enable
``test_mode``      in      test mode
``scan_in[3:0]``   in      chain inputs
``scan_out[3:0]``  out     chain outputs
=================  ======  =====================================================================

After ``port_rst`` falls the partition clears all of its macros (256 write cycles) and then raises ``init_done``.
While ``init_done`` is low (after ``port_rst``, and during a memory test and the clear after it) no export burst
starts. An ``epoch_end`` or ``exp_req`` that arrives then is kept and served once ``init_done`` rises, except that a
request whose record the buffer already holds is answered as usual. A test starts only once an export burst in
progress has ended, so that the burst's record is read whole. Every output is registered.
