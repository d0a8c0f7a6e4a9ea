Integration notes
=================

The attack fingerprint generator counts the header descriptors of the chip's eight 400 Gb/s ports and sends the host
a signature for every header value that takes an abnormal share of a destination's traffic. It is delivered as one
hard block, ``afg_top``, with eight instances of the port partition ``afg_port`` inside. The partitions run on the
switched rail VDD_SW and the rest on the always-on rail VDD_AO. The design is described in the *Specification of the
attack fingerprint generator*, and its ports and registers in the *Interface of the attack fingerprint generator*.

The block is not signed off. Its first pass to GDS (top run T4, partition run 4) is described in the run
records, and the figures there are measured; sizes and times marked as estimates in these notes come from hand
calculation.

Hand-off views
--------------

The Makefile builds the views from the final routed databases of both levels (``make top-backend``). None has
been handed over yet, since neither level is signed off.

==================================  ===============================================================  ===================
view                                contents                                                         status
==================================  ===============================================================  ===================
GDS                                 ``afg_top`` with the eight partitions merged                     built (T4)
netlist                             Verilog of ``afg_top`` and ``afg_port``, scan inserted           built (T4)
UPF                                 VDD_SW and VDD_AO domains, supply ports, the clamp enable        ``upf/afg_top.upf``
LEF abstract                        outline, pins, routing blockages                                 partition only
Liberty                             one model per mode (``func``, ``shift``) and corner (SS, FF)     partition, func
SPEF and SDC                        parasitics of the final routing, constraints per mode            built (T4)
pin order                           pin names, edges and order (summary below)                       in the spec
IR maps                             static drop of VDD_SW and VDD_AO at the workload power           ``runs/ir``
==================================  ===============================================================  ===================

Outline and pins
----------------

The outline is a rectangle of about 1,140 x 285 um (estimate, fixed at RTL freeze). The partitions stand in one row
along the south edge, port 0 in the west.

==============================================================  ===========================================
pins                                                            edge
==============================================================  ===========================================
``desc{i}_valid``, ``desc{i}_data[71:0]``                       south, under partition i, parser's order
``cfg_t*``, ``sig_t*``, ``pwr_req``, ``pwr_ack``                south, between ports 3 and 4
``core_clk``, ``host_clk``, ``core_rst_n``, ``host_rst_n``      north, centre
``scan_*``, ``test_mode``, ``mbist_*``                          north, centre
==============================================================  ===========================================

The block routes its signals on M1 to M7 and its supply meshes on M8 and M9, so the chip has no routing layer left
over it.

Clocks and resets
-----------------

``core_clk`` runs at 1.25 GHz and ``host_clk`` at 500 MHz, asynchronous to each other. Both run at 100 MHz in scan
shift. The block has no generated clocks at its boundary and needs no phase relation between the two clocks. Clock
latency to the block's registers will be given in the Liberty models.

``core_rst_n`` and ``host_rst_n`` are asynchronous, active low, and may be asserted alone or together at any time. Each
must stay low for at least 16 ns and at least 20 ``core_clk`` and 8 ``host_clk`` cycles (200 ns at the shift clocks).
While either is in effect the configuration stream is not ready and the signature stream is not valid. A core reset
loses the configuration, which the host must write again.

Power handshake
---------------

The chip's power manager controls VDD_SW and talks to the block through ``pwr_req`` and ``pwr_ack`` in a four-phase
handshake.

* To power up, raise ``pwr_req`` once VDD_SW is good. ``pwr_ack`` rises when the partitions have been reset and have
  cleared their memories, about 290 ``core_clk`` cycles later (estimate).
* To power down, lower ``pwr_req`` and keep VDD_SW on until ``pwr_ack`` is low. The block finishes the transfer in
  flight, closes its clamps, resets the partitions and stops their clocks first.
* Never change ``pwr_req`` again before ``pwr_ack`` has followed it.

``pwr_req`` is synchronized inside, and ``pwr_ack`` comes from a ``core_clk`` register. The epoch that is running at a
power-down is dropped, and the first epoch after a power-up ends ``EPOCH_LEN`` cycles after ``pwr_ack`` rises.
``test_mode`` and memory BIST may be used only with VDD_SW on and ``pwr_ack`` high, and BIST only with no descriptors
arriving.

Descriptor input
----------------

The parser drives each port's descriptors straight into the block, with the destination already mapped to a slot from
0 to 63. There is no backpressure. A port may send at most one descriptor in any two consecutive cycles and at most 20
in any 42 cycles, which is minimum-size packets at 400 Gb/s. A descriptor beyond that may be lost. The block allows
320 ps of input delay at its pins. Descriptors that arrive while the partitions are off, in reset, clearing their
memories or under BIST are not counted.

Bumps
-----

Bumps sit on a 50 um lattice, with VDD and VSS alternating in a checkerboard, so every rail has one bump per 5,000
um2. VDD sites over a partition carry VDD_SW, about six for each partition (estimate), and those over the north strip
carry VDD_AO. VSS is used throughout. The chip's bump grid must match this lattice, and the sites will come with the
GDS. The block's static IR drop is held to 3% per rail at 1.25 times the power of all ports at line rate,
measured from the bumps.

Host software
-------------

After reset every limit is 0, so the block sends no signatures until the host configures it. The host must write:

* the limits of each profile it uses (opcode 8'h01), one per field, in units of 1/256 of the slot total,
* the slot map (opcode 8'h02), which gives each of the 64 slots one of the 16 profiles,
* ``EPOCH_LEN`` (opcode 8'h03) if the reset value of 100,000 cycles (80 us) is not wanted. Values are clamped to
  16,384 to 125,000 cycles.

The host should keep ``sig_tready`` high. Every epoch ends with a status record that carries the counts of dropped
records and malformed configuration packets, and a rise in either needs attention.

Known limits
------------

* Counts in the top-k tables are approximate. A merged count can be up to T / ``TOPK_DEPTH`` above the true one (one
  eighth of the slot total at the planned depth), so a limit below 32/256 can report a value on a slot whose field is
  spread over many values. A value that is frequent in the sum but never among a port's most frequent values is not
  reported.
* The share test waits for the host for at most 2,048 cycles an epoch. Beyond that, or with more than about 400
  records in an epoch even with ``sig_tready`` always high, records are dropped and counted.
* Counters are 16 bits. Within the allowed epoch lengths they cannot saturate at line rate, and beyond them they
  would stop at 65,535.
* The counts of the epoch that is running at a power-down are dropped, and descriptors are not counted during
  power-up, memory clearing and BIST.
* The epoch number in the records wraps at 16 bits.
* ``TOPK_DEPTH`` is planned at 8 and may end at 6 or 7 when the partition is sized, which shortens the tables and
  raises the overcount bound.
