Mutants
=======

First run
---------

The first mutant run failed its own baseline. With no mutant on, the workload run on the
RTL as Yosys reads it wrote a byte where no committed byte was due::

  BENCH FAIL host write of 8f at PA 00000001003eb000, where no committed byte is due

The first difference between the two simulations was in the coalescer's commit entry
queue, where one record number of a released entry was lost. The coalescer built the entry
with part-selects at a base that a loop variable stepped (``row_entry[3 + REC_BITS*count
+: REC_BITS]``). Yosys writes such a select out as a part-select with a negative base,
which Verilator reads as zeros. Yosys's own model of the logic was right, so the fault was
in simulating the written Verilog. The entry is now built from constant slots chosen by
the three release flags, which gives the same packed value for all eight flag
combinations in both readings.

After the fix, ``signoff run signoff/wpe.toml --only mutants -j 4`` (725 s) caught 22 of
30 in the draw over all modules and 17 of 20 in control logic, with 2 proved equivalent.

Second run
----------

Each survivor of the first run was traced to the ports in the mutated netlist, which
unrolls every loop, so several mutants act on one packet table entry, record, slot or row
only. New directed cases were added inside the existing runs. The RTL was not changed.
``signoff run signoff/wpe.toml --only mutants -j 3`` on the bench of commit c0f9816, with
the RTL of commit b1caee5, took 742 s:

=========  ===============  ===============  =====  ========
Draw       First run        Second run       Bar    Result
=========  ===============  ===============  =====  ========
all        22 of 30 (73%)   26 of 30 (87%)   85%    passes
control    17 of 20 (85%)   17 of 20 (85%)   70%    passes
=========  ===============  ===============  =====  ========

=====  =======  ===========================================================  ========
No.    Draw     Mutant                                                       Now
=====  =======  ===========================================================  ========
6      all      ``wpe_commit.sv``, ``fill_ppn[12]`` stuck at 1               caught
9      all      ``wpe_async_fifo.sv``, ``u_return_fifo.r_cleared`` stuck at  survives
                1
12     all      ``wpe_occ.sv``, ``u_occ_host.occ_pulse_count`` bit 0 stuck   caught
                at 1
19     all      ``u_coalescer.linked_busy`` or-tree, bit 15 stuck at 1       survives
21     all      ``wpe_coalescer.sv``, ``4'(i) >= first`` stuck at 1          caught
22     all      ``wpe_xlat.sv``, ``miss_no_fill[fill_pick]`` stuck at 0      survives
23     all      ``wpe_coalescer.sv``, ``b_slot`` compare inverted            survives
24     all      ``wpe_xlat.sv``, ``ind_req_index == result_vpn[7:0]``        caught
                inverted
94     control  ``wpe_coalescer.sv``, ``slot_idle_write[5]`` stuck at 0      survives
99     control  ``wpe_context.sv``, ``source_apb`` inverted in ``h_defer``   survives
107    control  ``wpe_coalescer.sv``, ``RECORD_OPEN`` compare inverted in    survives
                ``sweep_close``
=====  =======  ===========================================================  ========

Caught survivors
----------------

Number 6 sets bit 12 of the frame only where packet table entry 12 takes a late fill of
its second page. The ``xlat`` run now holds the ATU while twelve packets of one QP wait
behind a miss, so that a page-crossing packet of another QP takes entry 12 and misses on
its second page, which maps to a frame with bit 12 clear. The mutant writes that page to
the wrong address::

  BENCH FAIL host write of af at PA 0000005001000000, where no committed byte is due

Number 12 keeps the host controller's gate open in capture. The ``reset_apb`` run now
enters capture as the tester does, with ``pclk`` stopped, and checks that
``xlat_rsp_ready`` (a core flop that a core reset clears) and a waiting
``m_axi_awvalid`` change only in windows that give their own domain pulses::

  BENCH FAIL capture: the host took the waiting address with its count at 0

Number 21 frees window row 7 of a record cut by a discard even when the cut lies past it.
The ``icrc`` run now fails the second packet of a write whose first packet fills window
rows 1 to 8, holds the host, and lets other packets take the free rows before the kept
bytes are read::

  BENCH FAIL host byte at PA 00000001003eb0e0 is af, but packet 131 (QP 9, PSN 818193,
  opcode 06, 256 bytes) expects 7b as its payload byte 192

Number 24 marks a new miss as stale whenever an indirect way write to another set lands in
the cycle of its allocation. The ``apb`` run now sends two-beat packets across page
boundaries, which miss on 128 pages, while way writes to unused sets wait for the port.
Every page must be requested exactly once::

  BENCH FAIL apb: 133 translation requests for 128 pages, whose sets no access wrote

Remaining survivors
-------------------

Number 9 lets the core side of the return crossing leave its reset exchange without the
host side's acknowledgement. The acknowledgement is seen about 5 core cycles after the
core reset starts (two synchronizer stages each way), and the shortest core reset that
the specification allows is 64 cycles, so the flag is always set before the reset ends.
The mutant changes the ports only for a core reset shorter than the specification's
minimum, which no run applies.

Number 22 sends an answered miss that an invalidation made stale through the way read
and the way choice before its cancelled write, instead of straight to the write. The fill
is still kept out of the cache, and the broadcast comes 2 or more core cycles later. The
packets waiting on that miss are written with the same data in the same order, only
later. The specification gives no cycle for a fill after its answer, so the bench does
not judge it.

Number 19 blocks the sweep close of record 15 in a cycle in which slot 1 carries the
packet in progress on a linked write. The ``coalesce`` run now fills fourteen records with
the host held, so that an open write of one QP takes record 15, and then abandons that
message. The packet that abandons it does not run in slot 1, so the mutant is not
reached. A case would need every slot open so that the abandoning packet evicts slot 1.

Number 23 closes an idle open write in one slot when a row of a packet in another slot is
dropped at the row stage. The ``coalesce`` run now fails a packet of one QP while the
next one streams and seven other QPs hold half-filled windows, with writes checked for
splits. The mutant still survives, and it was not found whether the drop falls in a
cycle in which the mutated slot is idle and open.

The three control survivors were not analysed further, since that draw passes its bar.

Third run
---------

The ``coalesce`` run then gained the case in which write records run out while rows
remain. It fails on the RTL of commit b1caee5 and is listed as a miss. With that run
failing with no mutant on, ``signoff run signoff/wpe.toml --only mutants -j 3`` (93 s)
judges no mutant::

  error run: with no mutant on, run test=coalesce of wpe_tb does not pass on the RTL as
  Yosys reads it

The mutant figures above are therefore the last judged ones, and the check is listed
until the coalescer passes that case.

Draw on the RTL with 20 write records
-------------------------------------

With ``RECORDS`` at 20 (*Write records on the workload*) the draw moved.
``signoff run signoff/wpe.toml --only lock,design,bench,coverage,mutants -j 4`` on
c62f8c3 (20 min) caught 28 of 30 over all modules (1 proved equivalent) and 17 of 20 in
control logic. The survivors were 9 (as above), 26, 93, 103 and 106.

Number 93 hides slot 5 from the choice of the least recently used idle write in one
slot's term, so that a pressure close can take a newer write first. The case in which a
packet waits for records held by open writes and by packets behind a miss did not reach
it, because its first open write took slot 0. Five short messages now open slots 0 to 4
and end, so that the first of the six open writes takes slot 5 and stays the least
recently used, and the case requires that write to be the first one written. With the
condition hidden for every slot in a copy of the RTL the case fails::

  BENCH FAIL coalesce: the first open write closed for packet 2579 (QP 204, PSN a40d45,
  opcode 0a, 64 bytes) was that of packet 2574 (QP 199, PSN 861e51, opcode 06, 64 bytes),
  not the least recently used one, of packet 2554 (QP 198, ...)

The first version of the check read a packet's ``bytes_left`` before the packet was
judged, when it is still 0, and failed on the RTL as written; it now counts only packets
that have ended. The same function run on the bench of this change (17 min) catches 28
of 30 and 18 of 20, and number 93 is caught by ``coalesce``.

Number 26 sets bit 2 of the claim of each decided packet with payload, so that it claims
4 to 7 records instead of 1 to 5. The claims of decided packets count only while the
decision waits in the coalescer's queue, which with every page in the cache lasts a
cycle or two. ``coalesce`` gained a stream of 4-byte packets, each in a window of its
own, which the specification gives at 90 to 100% of the cycles and the case requires at
90%. It reads 100.0% with and without this mutant (applied by hand in a copy of the
RTL), so it does not catch it. The over-claim matters only while decisions queue behind
a stalled row stage, which stops the stream by itself, and no case that separates the
two was found. It stays a survivor.

Numbers 103 (a fresh count inverted for record 3 in the zero-count decision) and 106
(the sweep close of a discard taking an open write whose slot carries the packet in
progress) were not analysed.

Fourth run
----------

The three survivors that act on the coalescer were traced to their ports and each got a
directed case. As the check prints them:

======  =======  =============================================================
Number  Draw     Mutation
======  =======  =============================================================
26      all      ``decision_claim``, bit 2 of ``decision_sum[i][11:9] + 3'd1``
                 stuck at 1
103     control  ``count_zero``, ``count_fresh[3]`` inverted as the condition of
                 ``count_zero[r] = ~b_counts``
106     control  ``sweep_kept``, ``~linked_busy[r]`` stuck at 1
======  =======  =============================================================

Numbers 103 and 106 act on record 3 only, and number 26 on place 3 of the decision
queue. Records are handed out lowest free first, so a new helper task in the bench fills
all records but one with the host held and drains them. The next writes then take the
last record and records 0, 1, 2 and 3 in turn.

``shared_cut_case`` (``icrc`` run) opens a First in record 3 while its translation is
held, and fails the Middle that joins its write. The cut must keep record 3 until the
First commits. Number 103 releases it at once, and the host writes it with the page of
the previous user::

  BENCH FAIL host write of e8 at PA 000000010003b020, where no committed byte is due

``superseded_fault_case`` (``xlat`` run) has a packet wait on a faulting page while an
APB context write supersedes its rollback. The next packet of that QP opens record 3 and
stalls for rows, which are parked behind a held miss. Number 106 closes that write on the
fault's discard while the packet is still in the aligner, so its remaining rows are
dropped::

  BENCH FAIL packet 165 (QP 88, PSN a9f9a1, opcode 0a, 256 bytes) not written in 3000
  cycles (224 bytes left)

The reference model has no rule for a superseded rollback, so the case takes that
rollback off the model's expected ``ROLLBACKS`` count by hand, as the register's
definition in the interface description leaves it out.

``queued_claim_case`` (``reset_core`` run, right after the last core reset) stalls the
row stage with ten writes held at the host and leaves five decisions in the first five
places of the decision queue, with exactly 4 records spare. A packet whose bound is two
records must be admitted. Number 26 over-claims by 4 at place 3::

  BENCH FAIL reset_core: packet 85 (QP 18, PSN 20151f, opcode 0a, 40 bytes) was not
  admitted with 4 write records spare

The case relies on the decision queue's write pointer starting at 0 after the reset. If
the spaced packets before it ever queue, it may no longer reach place 3.

Each case failed with its mutant applied by hand in a copy of the RTL and passes on the
RTL as written. ``signoff run signoff/wpe.toml --only lock,design,bench,coverage,mutants
-j 4`` on this bench and the RTL of c62f8c3:

=====================  ===================  ===================
Figure                 Before               After
=====================  ===================  ===================
Bench                  18 of 18             18 of 18
Lines, branches        98.855%, 98.417%     98.855%, 98.417%
All modules            28 of 30             29 of 30
Control logic          18 of 20             20 of 20
Survivors              9, 26, 103, 106      9
=====================  ===================  ===================

The three runs grew by 6.7 us of simulated time in all (``icrc`` 26.7 to 28.6 us,
``xlat`` 50.3 to 55.1 us, ``reset_core`` 109.1 to 110.1 us). The RTL simulation read
20.1 s against 22.2 s, a difference of machine load. Number 9 remains, for the reason
given above.
