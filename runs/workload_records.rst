Write records on the workload
=============================

The ingress target, ``ingress_beat_pct`` of at least 99.9, is stated for the
specification's workload, whose messages go to random QPs with random lengths and gaps.
The sign-off bench runs that workload once, from one seed, and read 99.96. This record
runs it over 16 random streams, finds the cause of the streams that fell short, and
checks the mend. Figures are from RTL simulation with Verilator, from
``make workload-streams`` (``tests/workload/run.sh``) and its bad-input case
``make workload-streams-bad``, on the RTL of this record's commit.

Workload as the specification states it
----------------------------------------

The bench's workload run now follows the specification's text in two points:

* the longest length range is 2, 4 or 6 KB less 0 to 31 bytes, drawn evenly (it had
  taken the exact multiple in half of the draws);
* the window of 12,000 core cycles opens 500 cycles after the first beat, with the read
  of LATENCY_MAX that clears it, and LATENCY_MAX is read again when the window closes
  (it had opened 1,500 cycles after the start and read LATENCY_MAX after the drain).

The run fails when ``ingress_beat_pct`` is below 99.9. ``make workload-streams`` builds
the bench with Verilator (``tests/bench_build.sh``) and runs the workload with seeds 1 to
16, four at a time. Each stream must end with BENCH PASS and reach 99.9. It takes about
4 minutes, and ``make check`` runs it together with its bad-input case.

Streams with 16 write records
-----------------------------

``make workload-streams-bad`` applies ``tests/cases/workload/records16.patch``, which sets
``RECORDS`` to 16 and ``REC_BITS`` to 4 in ``wpe_pkg``, to a copy of the tree. Two of the
16 streams fall short, and the check fails:

.. list-table:: Workload streams, 16 records
   :header-rows: 1

   * - Streams
     - ``ingress_beat_pct``
     - LATENCY_MAX
   * - 1 to 11, 13, 14, 16
     - 99.91 to 99.99
     - 8
   * - 12
     - 99.88
     - 10
   * - 15
     - 99.85
     - 21

Cause
-----

The ingress holds beat 0 of a packet while fewer write records are spare than its
bound, five for a 2,048-byte packet. The record arithmetic of the specification counted
the open writes, one maximum packet and the writes closed during one ICRC wait. It left
out the writes that wait in the commit crossing and at the host: a write keeps its
record until the host has written it and the return has crossed back. After runs of
small messages, each a write and a burst of its own, those writes leave a maximum packet
short of its records, and its beat 0 waits.

A probe counted them: an uncommitted copy of the RTL with ``$display`` on each push into
the commit crossing and each return taken by the core, run on stream 15 with 20 records.
Up to 13 records were pushed and not yet returned at once within the window.

Mend
----

``RECORDS`` is 20 and ``REC_BITS`` 5 in ``wpe_pkg``. A commit entry is 3 + 5 x 5 = 28
bits, and a returned record 5 bits. The return crossing stays 16 deep: the core takes a
return in every cycle, so it never fills. The specification's record arithmetic, its
unit table, the crossing table and the free count after a reset give 20 records.

The first bench run with 20 records failed in ``coalesce``: a host write landed on a
page of another QP, where no committed byte was due. The commit entry that a close
forms on its own (``other_entry`` in ``wpe_coalescer``) wrote its record number into
bits 6 to 3, four bits, so record 16 went out as record 0, whose page belonged to
another QP. The entry now takes ``REC_BITS`` bits. A search of the fixed bit ranges in
``wpe_coalescer``, ``wpe_host`` and ``wpe`` found no other on a record number.

Bench cases that exhaust the records were sized for 16 and now count from
``RECORDS``: the abandoned write (all records but two held), records run out with rows
free (``RECORDS`` + 1 packets), a packet waiting for records held by open writes and a
held miss (``RECORDS`` - 6 packets behind the miss), packets without payload beside
``RECORDS`` - 1 held records, the maximum packet beside all records but two, and the
translation case with nine packets behind a miss (``RECORDS`` - 14 writes held by the
host). With 16 records each count is the one it had before.

Streams with 20 records
-----------------------

``make workload-streams``: every stream reads 99.99 (11,999 beats in the 12,000-cycle
window), and the check passes. LATENCY_MAX reads 8 in 15 streams and 21 in stream 15.
``signoff run --only lock,design,bench,coverage`` passes: the bench 18 of 18 items, and
the workload run of the sign-off bench reads 99.99 and 8 cycles.

Latency on stream 15
--------------------

Stream 15 reads 21 cycles with 16 records and with 20. The probe above shows the commit
crossing full for about 16 cycles before the entry that read 21, with one or two entries
waiting in front of it, while the host wrote 16-beat bursts. LATENCY_MAX counts that
wait. The requirement's latency of 8 cycles holds on a hit without contention, and a
wait in front of a full commit crossing is contention at the host crossing, so this
stream does not miss the target. The workload check prints the figure of each stream and
judges only the ingress rate.
