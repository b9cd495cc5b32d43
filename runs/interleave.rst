Interleaved messages at 6 slots
===============================

The specification stated that the *Interleaved messages* target, every write whole
for messages of ``COALESCE_SLOTS`` QPs sent round robin, holds at the delivered value
of 6 slots. That rested on the ``coalesce`` bench case, which sends 1,024-byte packets
at offset 0x100. This record runs other packet sizes and alignments.

Probe
-----

``make interleave`` (``tests/interleave/run.sh``) builds the bench with Verilator and
runs its ``interleave`` test, which is not one of the sign-off runs. Six QPs each get
one message of 4 to 11 packets of one size, at offset 0 of a window or at a random byte
offset, and the packets go round robin, one per QP in turn, back to back, with every
page in the cache, IDLE_TIMEOUT 2000 and the host port always ready. The test prints the
bursts against the windows that the messages touch, and the beats accepted a cycle from
the first beat to the last. Each size ran from seeds 1 to 4, on the RTL of c62f8c3.

The first run of the probe placed each message from a base that the bench's flow had
moved to its own translation set, so the messages wrapped to a random offset within 64
bytes and the window count was wrong (bursts 52 for windows 47 with 512-byte packets
"aligned"). The probe now places each message from the flow's own base.

Results
-------

.. list-table:: Bursts against windows, seeds 1 to 4
   :header-rows: 1

   * - Packets
     - Aligned
     - At random offsets
   * - 256
     - 24/24, 25/25, 25/25, 22/22 (1.000)
     - 24/24, 30/30, 32/32, 29/29 (1.000)
   * - 480
     - not run
     - 41/41, 51/51, 52/52, 48/48 (1.000)
   * - 512
     - 44/44, 47/47, 47/47, 41/41 (1.000)
     - 44/44, 53/53, 54/54, 52/52 (1.000)
   * - 768
     - 68/68, 72/72, 72/72, 63/63 (1.000)
     - 62/62, 77/77, 80/80, 75/75 (1.000)
   * - 960
     - 88/86, 92/90, 92/90, 82/80 (0.986 to 0.988)
     - 78/78, 96/96, 96/96, 91/91 (1.000)
   * - 1,024
     - 88/88, 94/94, 94/94, 82/82 (1.000)
     - 82/82, 100/100, 102/102, 98/98 (1.000)
   * - 1,536
     - 132/132, 141/141, 141/141, 123/123 (1.000)
     - 120/120, 154/147, 150/150, 144/144 (0.904 to 1.000)
   * - 2,048
     - 176/176, 188/188, 188/188, 164/164 (1.000)
     - 158/158, 219/194, 232/198, 190/190 (0.889 to 1.000)

Beats a cycle are in brackets, over the four seeds.

Reading
-------

A write closes under pressure when fewer than 16 of the 128 rows are free. Six open
writes hold at most 96 rows, and a packet of up to 512 bytes starts at most 16 rows in
its next window, so at least 16 rows stay free: packets of up to 512 bytes cannot split
a write on row pressure. Above that the rows of the packet and of the closed writes
that wait for the host can leave fewer than 16 free, and whether they do depends on how
the open writes line up with the windows. In these runs 960-byte packets split two
writes when aligned and none at random offsets, and 2,048-byte packets none when aligned
and up to 34 at random offsets, while 768 and 1,024-byte packets kept every write
whole. The specification now states the target for packets of up to 512 bytes, with
this table for larger ones.
