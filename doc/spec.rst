Specification of the attack fingerprint generator
=================================================

The attack fingerprint generator sits next to the parser of a 3.2 Tb/s DDoS scrubbing ASIC and watches the headers of
everything that arrives on the chip's eight 400 Gb/s ports. For each of 64 destination slots it keeps histograms and
the most frequent values of four header fields (frame length, L4 source port, L4 destination port, and TTL with the
TCP flags). Once an epoch it merges the eight ports' counts and reports to the host every value that takes a larger
share of a destination's traffic than that destination's baseline profile allows. The host turns these signatures
into filter rules.

Each port has its own partition, which counts that port's descriptors in eight SRAM macros. The partitions sit on the
switched rail VDD_SW, which the board regulator turns off outside attacks. The top level stays on the always-on rail
VDD_AO. It keeps the configuration, merges the ports' tables, runs the share test and talks to the host over two
AXI4-Stream interfaces. The process is ASAP7 and the core clock is 1.25 GHz at the slow corner (SS, 0.63 V, 100 C).

The ports and registers are specified in the interface document, *Interface of the attack fingerprint generator*,
and are not repeated here. Figures marked as estimates come from hand calculation, the kit's abstracts or a
typical-only macro view, and the run records replace them as the flow produces measured ones.

Levels and names
----------------

==============  ============  ==============================  =======  ==============================  ==============
level           module        instances                       rail     routing                         sign-off name
==============  ============  ==============================  =======  ==============================  ==============
port partition  ``afg_port``  ``u_port0`` to ``u_port7``      VDD_SW   M1 to M6, supply straps on M6   ``afg_port``
top level       ``afg_top``   one                             VDD_AO   signals to M7, supply M8, M9    ``afg_top``
==============  ============  ==============================  =======  ==============================  ==============

The partition is hardened once and placed eight times in R0, so the descriptor bits come in the same order on the
south edge under every port. The limits of each level are in ``signoff/afg_port.limits.toml`` and
``signoff/afg_top.limits.toml``.

================  =========  =====================================================================================
module            level      job
================  =========  =====================================================================================
``afg_intake``    partition  input register, field split, bin calculation, 8-entry descriptor FIFO
``afg_engine``    partition  one field's histogram read-modify-write and top-k update (four instances)
``afg_export``    partition  export walk, packet total, record buffer, export bus
``afg_mbist``     partition  March test of the partition's eight macros
``afg_hist_ram``  partition  wrapper of ``fakeram_256x128``
``afg_topk_ram``  partition  wrapper of ``fakeram7_64x256``
``afg_clamp``     top        AND clamp from ordinary cells on every partition output, enabled by ``iso_n``
``afg_pwr_seq``   top        power handshake, partition clock gates, ``port_rst``, clamp enable
``afg_host_rx``   top        configuration stream, ``host_clk`` domain
``afg_cdc_fifo``  top        Gray-pointer asynchronous FIFO, one in each direction
``afg_cfg``       top        limits of 16 profiles, slot-to-profile map, ``EPOCH_LEN``
``afg_epoch``     top        epoch timer and ``epoch_end``
``afg_merge``     top        collects one slot at a time and sums the counts of equal values over the ports
``afg_share``     top        share test against the slot's profile, signature and status records
``afg_host_tx``   top        signature stream, ``host_clk`` domain
``afg_sync``      both       synchronizer wrapper
``afg_icg``       top        clock gate wrapper
================  =========  =====================================================================================

Clocks and modes
----------------

==============  ========  ==========  ======================  ====================================================
clock           ``func``  ``shift``   setup / hold            used by
                                      uncertainty
==============  ========  ==========  ======================  ====================================================
``core_clk``    800 ps    10 ns       24 ps / 8 ps            the partitions and all of the top except the host side
``host_clk``    2.0 ns    10 ns       60 ps / 8 ps            ``afg_host_rx``, ``afg_host_tx``, the FIFOs' host sides
==============  ========  ==========  ======================  ====================================================

The two clocks are asynchronous. Data crosses between them only through the two ``afg_cdc_fifo`` instances, and
single control bits (the resets and ``pwr_req``) only through ``afg_sync``. There are two timing modes. In ``func``
the design runs at speed, and memory BIST is timed in it because it runs on the functional clocks. In ``shift`` both
clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1. The constraints of each level and mode are in
``constraints/LEVEL.func.sdc`` and ``constraints/LEVEL.shift.sdc``.

Clock plan
~~~~~~~~~~

``core_clk`` enters at the centre of the north edge. A designed H-tree runs along the north strip, 12 um over the
partitions, to the eight partition clock pins, with equal wire and equal buffers on every branch. The pins stand on a
137.28 um pitch (125.28 um partitions 12 um apart), so the tree branches three times, 274.56, 137.28 and 68.64 um
from its root, with a repeater every 68.64 um: every tap is 480.48 um of wire and eight buffers from the root. Each
tap drives the partition's clock gate (``afg_icg``), placed in the strip directly above the partition's clock pin at
the north centre of the partition. The power sequencer drives the gate's enable, and ``test_mode`` drives its test
enable.

Each partition builds its own tree from its clock pin in its own flow, and its views carry the mean latency from the
pin to its registers (about 200 ps at SS). The top's registers are clocked in branches:

* a register that talks to one partition only (a slice register that drives the partition's pins, and the
  sequencer's copy for the partition) joins that partition's branch, whose head hangs from the partition's tap
  ahead of the gate, so it keeps running while the partition is off and shares the trunk down to the tap,
* the registers over the middle four partitions (merge, share, configuration and the FIFOs' core sides) form one
  branch on the root,
* the rest join the branch of the nearest tap.

The tree builder makes a tree under each branch head, and a chain of delay buffers ahead of the head then brings the
mean arrival of the branch's registers to that of the partitions' registers at the slow corner, since the partitions'
port budgets take the top's registers to be clocked with their own. ``host_clk`` has its own tree from its pin.

Each gate's enable comes from the sequencer's clock flop for that partition, which stands beside the gate. Like the
rest of the sequencer's copy, the flop is clocked from the partition's branch, behind the branch's balancing delay
chain, because from the tap it would be early against its own data, which comes across the strip from the
sequencer's state. The enable then leaves about 600 ps after the gate's clock edge and is timed as an ordinary
path.

Every macro input has a hold requirement of 50 ps in the typical-only view, which at the fast corner would cost up to
five buffers an input. We schedule the macro clock pins early by up to that amount (useful skew) to remove most of
them. Paths into a macro lose that much setup time and paths out of it gain it. The histogram read-modify-write
starts and ends at the same macro clock pin, so it is not affected.

Descriptor contract
-------------------

A minimum-size Ethernet frame takes 84 bytes on the wire (64 bytes, preamble and gap), which is 672 bits or 1.68 ns at
400 Gb/s. Twenty such frames take 33.6 ns, exactly 42 cycles of ``core_clk``. A port therefore receives at most one
descriptor in any two consecutive cycles and at most 20 in any 42, which is 476 descriptors per 1,000 cycles at line
rate. The workload test measures this rate on every port and requires that none is lost.

The second bound is the one that keeps the design working. An engine serves one descriptor per two-cycle macro slot,
that is 21 slots in 42 cycles, so the 20-in-42 bound leaves one slot in 21 free, and the export walk lives on those
free slots. With only the one-in-two bound, every slot can stay busy for as long as the traffic lasts. The burst for
slot 0 then leaves four descriptors in the FIFO, the burst for slot 1 another four, and the FIFO never again has room
for a burst. The walk stalls at slot 2, and the merge waits on that port until the traffic stops (review finding R1).

Field engines
-------------

Each engine owns one histogram macro and one top-k macro. The histogram macro (``fakeram_256x128``) holds the 32 bins
of every slot in four 128-bit words, each with eight 16-bit counters, at word address ``{slot, bin[4:3]}``. The top-k
macro (``fakeram7_64x256``) holds one slot's table per word, ``TOPK_DEPTH`` entries of ``{value, count}``, 256 bits
at a depth of 8. The length engine bins the frame length with a fixed range table. The other three fold their 16-bit
value to a 5-bit bin. The tables and rules are in the interface document, section Field engines.

Macro schedule
~~~~~~~~~~~~~~

Both macros are single-port, so each engine works in a fixed two-cycle slot with the read in the even cycle and the
write in the odd one. The intake FIFO hands the engines one descriptor per slot, whichever phase it arrived on. For
consecutive descriptors n and n+1 the schedule is:

=====  ===========================================  ===========================  ==============================
cycle  histogram macro                              top-k macro                  top-k update
=====  ===========================================  ===========================  ==============================
0      read ``{s, bin[4:3]}`` for n                 read word s for n            second stage of n-1
1      write that word, n's counter incremented     write n-1's word             first stage of n
2      read for n+1                                 read for n+1                 second stage of n
3      write for n+1                                write n's word               first stage of n+1
=====  ===========================================  ===========================  ==============================

The histogram write lands in the same slot as its read, so the next read always sees it and the histogram needs no
bypass.

Histogram read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path runs in one cycle from the macro's clock pin, through its read data, counter select, saturating increment
and merge into the write word, back to the same macro's write data pins. We increment all eight counters of the word
in parallel and select on the way back, so the path holds one 16-bit saturating incrementer and one 2:1 mux per
counter, plus the wire between the macro pins and the channel.

========================================================  =======
item                                                      ps
========================================================  =======
clock period                                              800
setup uncertainty                                         -24
read access, 218 ps plus 10% for a typical-only view       -240
write data setup                                          -55
left for logic and wire                                   481
========================================================  =======

That is about 480 ps before the 5% OCV derate, which leaves about 458 ps of logic and wire delay before derating. The
macro figures come from a typical-only view and are estimates. The path exists in 32 copies (eight counters in four
engines), and these may use SLVT cells within the cap of 25% of all cells. The bin count after the increment (b
below) is selected from the incremented word and registered for the top-k update, off this path.

Top-k update
~~~~~~~~~~~~

The update is a two-stage loop. The first stage compares the value with every entry and finds the matching entry, the
lowest empty entry, and the smallest count m with the lowest entry that holds it. The second stage applies the rules
of the interface document with the registered bin count b and forms the new word, which is written in the next odd
cycle.

The next descriptor reads its word in cycle 2, one cycle before the write of cycle 3. When both are for the same slot,
its first stage takes the word from the previous descriptor's second stage and ignores the macro's read data.
Forwarding only spans consecutive macro slots, because at most one write is in flight, and an export burst (four
slots) always breaks the chain. Every descriptor therefore sees the table exactly as its predecessors left it.

With an empty FIFO a descriptor's top-k word is written at most 8 cycles after it is accepted:

=========  ==================================================
cycle      step
=========  ==================================================
1          descriptor in the input register (accepted)
2          fields split and bins computed
3          at the head of the FIFO
4 or 5     macro reads, in the next even cycle
5 or 6     histogram write, first top-k stage
6 or 7     second top-k stage
7 or 8     top-k write
=========  ==================================================

Each descriptor already waiting in the FIFO adds one slot (two cycles).

Top-k entry rules
~~~~~~~~~~~~~~~~~

An entry with count 0 is empty. It never matches, is never merged and is never reported, because value 0 is a real
value (port 0, or TTL 0 without TCP), and because in an idle slot (T = 0) every empty entry would otherwise pass the
share test as value 0 with count 0 (second review, case S2).

A value that replaces the minimum entry takes ``m + 1``, the replaced count plus one, and the bin count b only decides
whether it may replace (b > m). If it took b, a value seen once that shares a bin with a heavy value would enter with
the heavy value's count and could be reported (second review, case S1). With ``m + 1``, every descriptor adds at most
1 to a table's sum of counts, so that sum never exceeds the descriptors entered for the slot. A full table's minimum
is then at most that sum divided by ``TOPK_DEPTH``, and an entry overstates its value by no more than the minimum it
inherited. Summed over the ports, a merged count overstates the true count by at most T / ``TOPK_DEPTH``, where T is
the slot total. For example, at a depth of 8 a slot with 8,000 descriptors can show a value at most 1,000 above its
true count.

Export walk
-----------

Every ``epoch_end`` starts a walk over slots 0 to 63 in each partition. For each slot the export unit takes all four
engines' macros for a burst of four macro slots (8 cycles). Arriving descriptors wait in the FIFO meanwhile.

=====  ======================================  ==========================  =============================================
cycle  length histogram                        other histograms            top-k macros
=====  ======================================  ==========================  =============================================
0      read word 0                                                         (no access)
1      write word 0 as zero                    write word 0 as zero        write-back of the last descriptor before the
                                                                           burst
2      read word 1                                                         read the slot's table
3      write word 1 as zero                    write word 1 as zero        write the table as empty
4      read word 2
5      write word 2 as zero                    write word 2 as zero
6      read word 3
7      write word 3 as zero                    write word 3 as zero
=====  ======================================  ==========================  =============================================

The export unit sums the 32 length bins into the slot's packet total and keeps the total and the four tables in its
record buffer until the top has taken all four fields.

The top-k tables are read in the burst's second slot, not its first. The last descriptor served before the burst
writes its table in cycle 1, so a read in cycle 0 would miss it. That descriptor would then be in the old epoch's
total but not in its table, and its write would put the old table back into the new epoch (review finding R2). The
histogram reads need no such delay because the last histogram write falls before the burst.

The next burst starts when the top has taken the record and the FIFO has room for the four descriptors that can arrive
during a burst. At line rate the FIFO gains one free slot in 21 (see Descriptor contract), so draining four
descriptors takes 84 slots, or 168 cycles. A slot then costs 8 + 168 = 176 cycles and a walk about 64 x 176 = 11,264
cycles (estimate, rounded to 11,000 below). An ``epoch_end`` that comes during a walk starts the next walk once this
one ends, and at most one such end is kept. With ``EPOCH_LEN`` within its bounds this happens only after an epoch
with many records (below) or a memory test during the walk (section Test).

Epoch length bounds
~~~~~~~~~~~~~~~~~~~

``EPOCH_LEN`` is clamped to 16,384 to 125,000 cycles (13.1 to 100 us). The reset value is 100,000 cycles.

The lower bound lets every walk and its merge finish before the next epoch end. The merge paces the walk because a
burst waits for the top to take the previous record. It needs about 200 cycles a slot (32 responses of five beats, plus
request latency and the share test), more than the 176 cycles of the drain, so the walk and merge at line rate take
about 64 x 200 = 13,000 cycles (estimate, to be measured by the workload test). The signature wait budget below adds
up to 2,048 cycles, which gives 15,048 cycles. The bound is rounded up to 16,384, a margin of 1,336 cycles (about 8%).
The merge also spends one cycle on each record that it reports, so the margin covers about 1,300 records an epoch
without waits. An epoch with more ends its merge after the next epoch end. Nothing is lost then: the partitions and
the merge remember one end and start the next walk as soon as the current one finishes, so that epoch starts late
(seen in a bench probe with 2,280 records in one epoch, whose merge ended 499 cycles after the next end).

The upper bound keeps every 16-bit counter below saturation at line rate. A slot's window runs from its burst in one
epoch to its burst in the next, so it lasts ``EPOCH_LEN`` plus the difference in how long the two walks took to reach
the slot. The slowest walk reaches slot 63 after about 13,000 + 2,048 cycles (line rate, whole wait budget). The
fastest, on an idle port, is still paced by the merge's 160 cycles of response beats a slot and takes about 10,000
cycles. The difference is therefore about 5,000 cycles, and we allow a whole walk, about 11,000 cycles (estimate), to
leave room for error in these estimates. The longest window is then 125,000 + 11,000 = 136,000 cycles, and at 20
descriptors in 42 cycles one bin receives at most 136,000 x 20 / 42 = 64,762 descriptors, 773 below 65,535 (about
1,600 cycles at line rate). Without the bound a one-bin flood fills a counter in about 137,600 cycles, and from then
on the length bin and the total stop while other counts go on, so the shares come out wrong (review finding R6).
Counters saturate rather than wrap if the bound is broken.

The walk estimates above count no reported records. The merge spends one cycle on each, so a slot's window also
grows by the records reported ahead of it in the later epoch, and the bound holds only while that number stays under
about 1,600 (the 773-descriptor margin at line rate). A legal setting can exceed it: with the maximum epoch length,
limits of 1/256 and about 14,000 records in one epoch, the bench's maxlen run sends 66,418 descriptors into one of
slot 63's bins within its window, and the counter saturates at 65,535 as specified. The shares of such a slot are
then wrong as described for R6.

Merge and share test
--------------------

The merge works on one slot and one field at a time. It asks ports 0 to 7 in turn for field 0, sums the counts of
equal values into a single candidate list of 8 x ``TOPK_DEPTH`` entries and adds up the eight totals into T. It then
hands the list to the share test and goes on with field 1. At depth 8 the list holds 64 entries of a 16-bit value and
a 19-bit merged count (up to 8 x 65,535), about 2,240 flops. Four lists of every distinct value would have needed
about 9,000 flops and 5,000 cells of comparators (estimate), beyond the top's 16,000 cells (review finding R9). The
top holds no macros, so every store in it is made of flops.

The share test reads the slot's profile once, when the merge starts the slot, and reports a candidate with merged count
c when the limit of that field is not zero and ``256 * c >= limit * T``. Both sides fit in 32 bits, because c has 19
bits and T has 24 (eight totals of 21 bits).

Signature wait budget
~~~~~~~~~~~~~~~~~~~~~

When the signature FIFO towards ``host_clk`` is full, the share test waits, up to 2,048 cycles in total in each
epoch. After that, every record that finds the FIFO full is dropped and counted, and the count goes out in the status
record. Without this limit, a host that holds ``sig_tready`` low would stop the merge and leave the records in the
partitions. A slot closes only at its burst, so the slots not yet walked would stay open across two epochs (review
finding R7). Dropping at once when
the FIFO is full was not enough either. The share test can pass records far faster than the host side drains them, one
every five core cycles (two beats at 500 MHz), so even a host that never deasserts ``sig_tready`` lost records
(second review, case S3).

With ``sig_tready`` held high the share test waits only while the host side drains, so an epoch's waits add up to at
most five cycles a record. The budget therefore covers about 400 records an epoch (2,048 / 5, the status record
included) however they bunch, and none of them is lost. For example, one slot under attack with a limit of 16/256 on
every field passes at most 16 values a field, or 64 records. An epoch of more than about 400 records can exhaust the
budget even with an always-ready host, and the excess is dropped and counted.

Power sequence
--------------

The power sequencer follows the four-phase handshake of the interface document (section Power handshake). The order
of its steps carries two rules. The clamps close only once the merge is idle, and the merge then drops the rest of the
epoch. If the clamps closed while the merge was collecting a record, the merge would wait forever for the missing
beats, because it is always on and not reset, while the ports after power-up start again at slot 0 (review finding
R5). On power-up the clamps open only when the partition outputs are at their reset values, so the top never sees
the unknown outputs of a partition that is coming up.

The epoch timer is held at zero, with ``epoch_end`` low, until ``pwr_ack`` rises. The first ``epoch_end`` then comes
``EPOCH_LEN`` cycles after ``pwr_ack``, and the merge and every partition take it as their first. If the timer ran
during power-up, an end just before ``pwr_ack`` rose would start walks that the merge does not follow, and its first
slot 0 would read a record that had closed an epoch earlier (second review, case S4).

A power-up takes 280 cycles from ``pwr_req`` to ``pwr_ack`` in simulation: the synchronizer, 16 cycles of
``port_rst`` (the clamps open in its last 4), 256 cycles to clear the macros and a few register stages. A power-down
takes at most the rest of the response in flight plus a few cycles for each step (estimate). Descriptors that arrive
while a partition is off, in reset or clearing are not counted.

Resets
------

Each reset input passes through a two-stage synchronizer in its own domain and all logic uses synchronous reset,
because no ASAP7 scan flop has an asynchronous reset. The partitions never see ``core_rst_n``. They are reset by
``port_rst`` from the power sequencer, so a partition can be reset on its own at every power-up.

``core_rst_n`` clears the whole core domain, which includes the configuration, the epoch timer, the merge, the share
test and the sequencer. The sequencer then resets and clamps the partitions and, with ``pwr_req`` high, brings them up
again. ``host_rst_n`` clears only the host receive and transmit logic. In either case both clock-crossing FIFOs are
emptied at both ends. The effect of each reset seen at the ports is tabled in the interface document, section Clocks
and resets.

An asynchronous FIFO cannot be emptied from one side, because the other side would keep a stale pointer and read or
write past the reset. So each side's reset is also carried into the other side through a reset synchronizer, and
both sides are held in reset together until each side's pointer synchronizers hold zero. Meanwhile the FIFO's port is
closed (``cfg_tready`` and ``sig_tvalid`` low). It opens once both sides have left reset and the synchronized
pointers agree (after a core reset, 4 ``host_clk`` cycles after the core side leaves reset).

The minimum length follows from that chain of events:

=====================================================================  =============================  =======
step                                                                   cycles                         ns
=====================================================================  =============================  =======
own synchronizer, two stages plus the phase of the asynchronous edge   3 of its own clock             6.0
reset synchronizer into the other domain                               3 of the other clock           2.4
both FIFO sides in reset until the pointer synchronizers hold zero     3 of the slower clock          6.0
total                                                                                                 14.4
=====================================================================  =============================  =======

The table shows ``host_rst_n``. ``core_rst_n`` takes the first two steps in the other order and also reaches
14.4 ns. We round up to 16 ns, which is 20 ``core_clk`` and 8 ``host_clk`` cycles at the functional clocks. The
cycle counts are what matter, so at the 100 MHz shift clocks a reset must last 20 cycles (200 ns). ``port_rst`` is
held for 16 cycles, which leaves room for the register stages that carry it to and through the partitions.

Test
----

``test_mode`` opens the clamps and forces every partition clock gate on through its test enable, so scan shift never
depends on sequencer flops that are themselves in a chain (review finding R4). During shift the wrappers hold every
macro's chip enable low, so shifting data never writes or reads a macro. Test mode is only used with VDD_SW on.

Scan chains never cross a power or clock domain. Each partition has four chains, and the top has three core chains
and one host chain, 36 in all. Partition scan outputs pass through the clamps like every other partition output. The
project's own script replaces the flops with ASAP7 scan flops, which only have a QN output, so the chains invert.

Memory BIST runs March C- over the eight macros of each partition on the functional clock (interface document,
section Memory BIST and test). The kit's behavioural model of ``fakeram_256x128`` ORs the write data into the stored
word, so a clear leaves the old ones set and the March test fails, and ``fakeram7_64x256`` has only an empty stub
(review finding R3). We write our own model of each: a write replaces the word, ``rd_out`` shows the old word in a
write cycle, and ``rd_out`` goes unknown after an edge with ``ce_in`` low. The wrappers use ``rd_out`` only in the
cycle after a read, and memory BIST is simulated on the final netlist with these models.

A test clears every macro but leaves the export walk alone. The export unit is reset by ``port_rst`` only, and it
starts no burst while ``init_done`` is low, so a walk in progress, a remembered epoch end and a pending request are
kept over the test and the clear after it, and the walk goes on over the cleared macros once ``init_done`` rises. A
request whose record is already in the buffer is answered during the test, since it needs no macro. The test in turn
starts only in a cycle in which no burst is in progress or starting, so a burst's record is read whole before the
test takes the macros. The top needs no change for the test. Its epoch timer runs on, and the merge waits for the
partitions' answers. What a test does to the epoch in progress is stated in the interface document, section Memory
BIST and test.

Sizing
------

``TOPK_DEPTH`` sets most of the partition's size. It is planned at 8 and may be 6 to 8 without changing the
throughput. The size target counts cells as placed, and hold repair at the macro inputs could add 2,500 or more cells a
partition after synthesis (review finding R10). Cells are therefore counted at the first synthesis and again at the
first placement, ``TOPK_DEPTH`` is set to the value whose placed partition is nearest 25,000 cells, and the count is
compared again at the first routed run. The depth also sets the response length (``1 + ceil(TOPK_DEPTH / 2)`` beats),
the candidate list (8 x ``TOPK_DEPTH`` entries) and the overcount bound (T / ``TOPK_DEPTH``).

Floorplan
---------

Partition
~~~~~~~~~

The partition core is 125.28 x 225.18 um, sized by the flow for 54% from the synthesized cells. Its macros take:

* four ``fakeram_256x128``, 16.72 x 84 um, 1,404.48 um2 each, 5,617.92 um2 together,
* four ``fakeram7_64x256``, 33.25 x 46.8 um, 1,556.10 um2 each, 6,224.40 um2 together,

which is 11,842 um2. The first estimate was about 3,900 um2 of standard cells (25,000 cells) on a core of about
130 x 225 um. As placed, the 25,935 cells and the taps bring the total to 54.3% of the core.

Every fakeram pin is on the macro's west edge on M4, so a macro is placed R0 or MY with its pins towards a logic
channel. The macros stand in three columns:

* west column: length (north) and source-port (south) histogram macros, flush with the west edge, MY,
* centre column: the four top-k macros, stacked north to south in the order length, destination port, source port,
  TTL, alternately R0 and MY, so that each faces its engine's channel,
* east column: destination-port (north) and TTL (south) histogram macros, flush with the east edge, R0.

The width is set by the macros and two logic channels. The columns take 16.72 + 33.25 + 16.72 = 66.69 um of the
125.28 um, which leaves two channels of 29.3 um, about 25 um after the macro halos. Each channel carries two engines, one
in its north half and one in its south half. The height is set by the centre column, 4 x 46.8 = 187.2 um, plus about
38 um for the intake band along the south edge under the descriptor pins and the export unit along the north edge
under the export pins. Cells fill only about a fifth of the area that the macros leave free (3,900 of 17,408 um2),
because the channels are sized for routing. Each top-k macro brings 512 data pins on a 32 um stretch of its edge,
which uses 77% of the M4 tracks there (666 at a 48 nm pitch), so these are the likely congestion points and are judged
at global route.

=====================================================================  ====================
partition pins                                                         edge
=====================================================================  ====================
``core_clk``, ``port_rst``                                             north, centre
``desc_valid``, ``desc_data[71:0]``                                    south, centre
``epoch_end``, ``exp_*``, ``init_done``, ``mbist_*``, test pins        north
=====================================================================  ====================

Die
~~~

The outline follows from the routed partition at 54% utilization. The partition is 125.28 x 227.34 um (28,481
um2), with a core of 125.28 x 225.18 um: its macros and 25,935 placed cells fill 54.3% of the core, and after the
clock tree, hold repair and routing its 28,837 cells fill 56.6% (run 4 of the partition). The die is then

* width: eight partitions of 125.28 um and nine channels of 12 um (seven between them and one at each side), 1,110.24 um,
* height: a 6.21 um south strip, a partition of 227.34 um and a 40 um north strip, 273.78 um once rounded to whole rows,
* area: 303,961.5 um2, a ratio of 4.06:1.

=============================  ===========================  ===========================  ==================
cells                          placed                       routed                       plan
=============================  ===========================  ===========================  ==================
one partition                  25,935                       28,837                       about 25,000
eight partitions               207,480                      230,696                      about 200,000
top level                      32,337                       36,948                       about 16,000
all                            239,817                      267,644                      about 216,000
=============================  ===========================  ===========================  ==================

The partition count sits 4% over its plan as placed and 15% over once routed (partition runs P9 and P11), and the
chip 23.9% over once routed (top run T6; the top's clock tree added 1,501 wire repeaters and 819 hold buffers).
The top is over twice its plan, mostly the
merge's candidate lists (about 16,400 cells in the trial synthesis) and the two host FIFOs, which are built of
flip-flops.

* The partitions stand in one row, port 0 in the west.
* The south strip holds the descriptor buffers (VDD_AO) between the die edge and the partitions.
* The north strip holds the top logic. The clamps and first export registers of each partition sit directly above it,
  and the merge, configuration, host logic and power sequencer sit at the centre, above ports 3 and 4.
* The 12 um channel between ports 3 and 4 carries the host streams and the power handshake, with their repeaters,
  from the south edge to the north strip.

Over the partitions the top routes only on M7, which runs north-south, so every east-west top signal runs in the north
strip. Near the centre about 340 such wires pass on each side (four export buses and their requests). M4 and M6 give
about 36 tracks per um, so at half use they need about 19 um of the strip's 40 um. The host streams and handshake need
about 152 wires in the channel between ports 3 and 4, against about 770 north-south tracks on M3, M5 and M7 in 12 um.

====================================================================  =========================================
top-level pins                                                        edge
====================================================================  =========================================
``desc{i}_valid``, ``desc{i}_data``                                   south, under partition i, parser's order
``cfg_t*``, ``sig_t*``, ``pwr_req``, ``pwr_ack``                      south, between ports 3 and 4
``core_clk``, ``host_clk``, ``core_rst_n``, ``host_rst_n``            north, centre
``scan_*``, ``test_mode``, ``mbist_*``                                north, centre
====================================================================  =========================================

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Bumps sit on a 50 um lattice, with VDD and VSS alternating in a checkerboard so that each rail has its own grid and
one bump per 5,000 um2. A VDD site over a partition is VDD_SW and one over top logic is VDD_AO. A partition of
29,250 um2 has about six VDD_SW bumps over it (estimate).

The partition grid runs M1 to M6, and its supply pins are M6 straps across its whole width. A via stack from M8 down
to M6 needs a shape on M7, so over every partition the top lays VDD_SW and VSS straps on M7 at a 6.864 um pitch (a
twentieth of the partition pitch), joined to every M6 strap they cross, under dense M8 and M9 meshes (review finding
R8). Few top signals cross the partitions, so M7 has room for them. Each region carries only the rails it draws:
VDD_SW and VSS on M7 to M9 over the partitions, VDD_AO and VSS in the channels and the north strip. The partitions'
VDD_SW meshes are joined across the channels on every third M8 strap, the VSS meshes of both regions are joined on M9,
and the south strip's buffers take VDD_AO from a line of M8 of their own, fed from every channel. The lattice has 21
columns centred on the die, so that its middle column falls in the channel between ports 3 and 4, which carries the
host streams. The bump points, spread over each bump's footprint on the M9 straps, are the sources of the top-level IR
run.

Static IR is held to 3% per rail at 1.25 times the workload power. Drop is linear in current, so this is 2.4% at the
workload's own power. It is shared as 0.4% inside the partition, which is fed on every M6 strap, and 2.0% from the
bumps to the partition pins. The macros alone take about 1.6% on that path (estimate), so a top share of 1.6% would
have left nothing for the meshes (review finding R11). The workload runs every port at minimum-size line rate with
every macro access on a new word. The macros count 4 mW for each ``fakeram_256x128`` and 3 mW for each
``fakeram7_64x256`` (estimates), 28 mW a partition and 224 mW for all eight.

Timing across the partition boundary
------------------------------------

Every functional signal between a partition and the top is registered on both sides, except the descriptors, which
enter the top at its south pins and are registered first in the partition. A partition's budgets count from the mean
clock arrival at its own registers, and the top's latency to the partition's clock pin plays no part in them, so the
partition's constraints do not depend on the top's tree. The top's registers are balanced to the same mean (section
Clock plan). Each budget below is given as a delay at the partition pin, the part of the 800 ps cycle spent outside
the partition, and the partition keeps the rest less the 24 ps setup uncertainty. The partition's functional constraints and its sign-off
configuration use these figures.

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 10 40

   * - path
     - partition pins
     - delay at the pin
     - partition share
     - reason
   * - descriptors in
     - ``desc_valid``, ``desc_data``
     - 380 ps
     - 396 ps
     - The top's pin has 320 ps from the parser. A buffer in the south strip and 6 um of wire add about 25 ps, and
       we keep 35 ps more for derates and the skew between the top's and the partition's trees.
   * - north inputs
     - ``epoch_end``, ``exp_req``, ``exp_slot``, ``exp_field``, ``port_rst``, ``mbist_start``
     - 200 ps
     - 576 ps
     - Each comes from a top register directly above the partition. Its clock to output, one buffer, 30 um of wire
       and the skew between the levels take about 150 ps. The rest of the cycle is kept inside, where ``port_rst``
       fans out to every synchronous reset.
   * - north outputs
     - ``exp_valid``, ``exp_last``, ``exp_data``, ``init_done``, ``mbist_done``, ``mbist_fail``
     - 400 ps
     - 376 ps
     - Each is registered again directly above the partition, behind its clamp. The cycle is split in halves, and
       the top's half covers the clamp gate, the wire into the north strip, setup and the skew between the levels.
   * - scan in and out (``func``)
     - ``scan_in``, ``scan_out``
     - 400 ps
     - 376 ps
     - Halves again, because the chains run straight from the top's pins at the north centre, up to 600 um away.

The partition's shares are before the 5% OCV derate. ``scan_en`` and ``test_mode`` are held constant in each mode (0
in ``func``, 1 in ``shift``). The shift constraints keep the figures above except for the scan pins, which get
4.5 ns for the tester's 4.0 ns at the top's pins and up to 600 um of repeated wire in the north strip.
