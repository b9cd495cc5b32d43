Small packets at 20 write records
=================================

The specification's table *Beats accepted with small packets* gave 58 to 62% of the
cycles for 4 bytes at window offset 510, 78% for 36 bytes at 496, 94% for 64 bytes at
480, and 90 to 100% for 4-byte packets each in a window of its own. It named no run
and no exact stream, and the RTL has since gone from 16 to 20 write records. This
record defines the stream, adds a probe for it and measures it on the RTL of c62f8c3.

Probe
-----

``make small-packets`` (``tests/small_packets/run.sh``) builds the bench with Verilator
(``tests/bench_build.sh``) and runs its ``small_packets`` test, which is not one of the
sign-off runs, for each row of the table from seeds 1 to 4, four at a time. The test
sends RDMA WRITE Only packets over IPv4 of one QP back to back, so a beat is offered
every cycle. Every packet has the payload length of ``+packet`` at the offset of
``+offset`` in the next 512-byte window of the QP's 32 KB region. Every page is in the
translation cache and the host port is always ready. The window of 12,000 core cycles
opens 1,000 cycles after the first beat. The run then drains and checks every byte
written on the host port against the scoreboard, the counters, that every packet
committed and that no translation was requested. ``+qps`` sends the packets of
several QPs in turn.

You can repeat the runs with::

   make small-packets
   tests/small_packets/run.sh OUT SEEDS JOBS QPS

The lines of seed 1 of the first row read::

   small_packets: 4-byte Only packets at window offset 510, 1 QPs, 63 windows a region
   small_packets: drained at core cycle 17088, outcomes commit 4672
   small_packets: counters RX_PACKETS 4672 COMMITTED 4672 SEQ_EVENTS 0 EVENTS_LOST 0 ROLLBACKS 0 XLAT_MISS 0 as predicted
   small_packets: 4239 packets started and 3522 stall cycles in the window
   small_packets: beats accepted in 70.64% of 12000 cycles, packet 4 offset 510 qps 1

Results
-------

Every run ended with BENCH PASS, and the four seeds of each row read the same figure.
The packet rate is taken at 1.0625 GHz.

.. list-table:: Beats accepted, seeds 1 to 4
   :header-rows: 1

   * - Payload of every packet
     - Beats a packet
     - Specification before
     - Measured (% of cycles)
     - Packets (millions a second)
   * - 4 bytes at window offset 510
     - 2
     - 58 to 62
     - 70.64
     - 375
   * - 36 bytes at window offset 496
     - 3
     - 78
     - 100
     - 354
   * - 64 bytes at window offset 480
     - 4
     - 94
     - 100
     - 266
   * - 4 bytes at window offset 200
     - 2
     - 90 to 100
     - 100
     - 531

The same rows with 2, 4 and 8 QPs in turn (seeds 1 and 2) read exactly the same
figures, so the number of QPs does not matter for this stream and the specification
states one QP. On a copy of the tree with ``tests/cases/workload/records16.patch``
(16 write records), seeds 1 and 2 read 68.65, 96.28, 100 and 100%. The old figures
therefore match neither design on this stream, and the stream they were taken on is
not known.

Only two-beat packets whose payload crosses a window run below one beat a cycle.
Single runs from seed 1 read 70.64% for 4 bytes at offsets 509 and 511, and 100% for 4
bytes at offsets 0, 30 and 508, 8 bytes at 508, 20 bytes at 500, 24 bytes at 496, 36
bytes at 480 and 500, and 64 bytes at 460 and 500. A crossing packet takes about 2.83
cycles on average (4,239 packets in 12,000 cycles), so a packet of three beats or
more is not held back.

Packet rate of a 200G port
--------------------------

The specification's closing sentence, that every figure stays above the packet rate of a
200G port, was checked against the frames of these streams. Each frame adds a 14-byte
Ethernet header, the 4-byte FCS and 20 bytes of preamble and gap to the IP packet. A
RoCEv2 WRITE Only over IPv4 carries 60 bytes of headers and ICRC around its payload, so
a 200G port sends fewer of each kind than the block takes, and the sentence now gives
those rates:

.. list-table:: Streams against a 200G port
   :header-rows: 1

   * - Payload of every packet
     - IP packet (bytes)
     - On the wire (bytes)
     - 200G port (millions a second)
     - Measured (millions a second)
   * - 4 bytes
     - 64
     - 102
     - 245.1
     - 375 and 531
   * - 36 bytes
     - 96
     - 134
     - 186.6
     - 354
   * - 64 bytes
     - 124
     - 162
     - 154.3
     - 266

Sign-off bench
--------------

The new test sits in the bench file but not in the sign-off runs. ``signoff run
signoff/wpe.toml --only lock,design,bench -j 4`` passed afterwards with design 14 of
14 and bench 18 of 18, ``ingress_beat_pct`` 99.99, ``commit_latency_max_cycles`` 8 and
an RTL simulation time of 23.57 s. The lock check read N/A in the checkout that ran it.

Not checked
-----------

The runs are RTL simulation only. IPv6, immediate data, packets of other opcodes,
VLAN tags, host back-pressure and translation misses were not run, and neither were
offsets other than those listed above. The seed changes PSNs, payload bytes, the variant
header fields and the start values of uninitialized state, and the four seeds gave no
spread on this stream.
