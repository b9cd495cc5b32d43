Compare and drain paths after the freeze
========================================

The whole sign-off run of the routed layout of 7998425 (``runs/second_signoff.rst``) failed
setup worst in two units. In the translation unit, the miss-table compare from
``u_xlat.compare_vpn`` ran through its OR reduction and the select ``miss_match[fill_tag]``
into the 40-bit PPN select and the result flags (-300.9 ps into ``result_ppn[18]``, -238.3 ps
into ``result_filled``, -235.9 ps into ``page1_early`` and -196.8 ps into ``result_wait``).
In the coalescer, the lowest freeing record was found by a priority chain, encoded and
decoded again to select 112 row bits (-194.5 ps into ``drain_rows[0][50]`` from
``record_state[4][2]``).

Changes
-------

The translation unit registers the fill match as one flop beside the hit's own PPN and a
found flag without the fill term. The PPN select, ``result_filled`` and ``result_wait`` are
resolved from those flops one step later, where ``fill_ppn`` still holds the broadcast's PPN
because no fill ends in a broadcast cycle. The fill tag is applied as a one-hot mask.
``page1_early`` stays a flop of its own, because the commit unit's release select reads it.

The coalescer keeps the lowest freeing record as a one-hot vector, which selects the rows,
the window bounds and the freed record directly. Each select is written as an OR of masked
words. Written as conditional updates in a loop, it was mapped as a chain of seven gates per
bit and placed at -45.5 ps.

Every change keeps the block cycle for cycle at its ports. Each unit was proved against its
RTL of 4b9442a with Yosys (``equiv_make``, ``equiv_simple``, ``equiv_induct``), with the
translation unit's SRAM wrappers cut into ports:

==================  ==============  =======================================================
Unit                $equiv cells    Notes
==================  ==============  =======================================================
``wpe_xlat``        3,914 of 3,914  ``-seq 5``. A copy whose PPN select ignores the fill
                                    match fails on 40 cells.
``wpe_coalescer``   14,162 of       ``SLOTS`` 6. ``drain_rows`` and ``drain_mask`` are left
                    14,162          unmatched, because they now hold zero rows and row 0
                                    when nothing drains. A copy that picks the highest
                                    freeing record fails.
==================  ==============  =======================================================

Results
-------

Each placed column is ``make ci-flow`` (global placement, SS, ``func``, ideal clocks). The
frozen RTL was placed again at 4 threads from a copy of 4b9442a and read exactly the figures
of ``runs/freeze_placement.rst``. The column of 3fd1058 also holds a reset of lane 0 of
``u_ingress.last_keep``, which d108a10 takes back out. The last column is the RTL of d108a10,
placed at 3 threads, and a second placement of it at 2 threads read the same figures.

=============================  ==============  ==============  ==============
Figure                         4b9442a         3fd1058         d108a10
=============================  ==============  ==============  ==============
Cells at synthesis             148,756         146,806         146,336
core_clk WNS                   -39.7 ps        -54.0 ps        -42.5 ps
core_clk TNS                   -4,965.8 ps     -9,300.2 ps     -1,138.9 ps
core_clk failing endpoints     360             672             130
host_clk WNS                   -0.1 ps         -94.4 ps        -20.3 ps
host_clk TNS                   -0.1 ps         -2,853.1 ps     -1,779.7 ps
=============================  ==============  ==============  ==============

The endpoints of the changed logic read as follows, slack in ps:

====================================  ========  ========  ========  ======================
Endpoint                              4b9442a   3fd1058   d108a10   Register after change
====================================  ========  ========  ========  ======================
``u_xlat.result_ppn``                 +27.0     +217.2    +242.7    ``result_hit_ppn``
``u_xlat.result_fill_match``                    +165.1    +169.1
``u_xlat.result_filled``              +51.2                         resolved after flops
``u_xlat.page1_early``                +53.3     +38.0     +46.0
``u_xlat.result_wait``                +76.5     +26.2     +31.9     ``result_found``
``u_xlat.result_tag``                 +135.9    +108.8    +137.8
``u_coalescer.drain_rows``            +7.9      +23.4     +73.6
``u_coalescer.drain_mask``            +56.6     +68.0     +135.8
``u_coalescer.record_state``          -10.2     +12.8     +13.5
``u_coalescer.record_rows``           -37.5     +98.9     +46.0
``u_coalescer.slot_close_request``    -39.7     -10.9     -2.9
``u_commit.commit_ppn0``              +2.2      -13.9     +24.7
``u_ingress.last_keep``               +151.7    -42.7     +154.4
``u_context.buffer_data``             +51.0     -35.0     +35.6
====================================  ========  ========  ========  ======================

On d108a10 the PPN select gained 216 ps, the coalescer's record and drain registers 24 to
84 ps and the commit unit's release select 22 ps. ``result_found`` and ``page1_early`` lost 45
and 7 ps, although ``result_found`` lost a term and ``page1_early`` gained one gate. The worst
``core_clk`` paths run from ``u_ingress.beat_one`` into the translation SRAM addresses
(-42.5 ps into the key SRAM, -14.0 ps on 4b9442a), and from the coalescer's ``cur_active``
into ``beat_data`` (-25.7 ps, 21 endpoints). ``host_clk`` fails from ``m_axi_wready`` into ``u_host.m_axi_wdata`` (-20.3 ps,
225 endpoints), in logic that no change touches.

With the reset of ``last_keep`` lane 0, the block came out 470 cells larger. Both netlists
fold that lane to a constant and keep 31 ``last_keep`` flops, but the paths from
``u_ingress.head_byte`` into ``last_keep`` and ``u_context.buffer_data`` lost 70 to 200 ps, and
``host_clk`` read -94.4 ps from an unnamed flop into the buffer read address. The reset was
therefore taken back out.

On the RTL of d108a10 the bench passes (``signoff run --only bench``, 18 of 18 items,
throughput 99.96%, latency 8 cycles), and so do coverage (98.62% of lines and 98.04% of
branches) and mutants (90%, 27 of 30, and control 85%, 17 of 20).

Placement at 8 threads
----------------------

The columns above were placed at 2 to 4 threads. A clean-checkout CI run of commit 7c79ceb,
which holds these changes and the grid fix of ``runs/grid_strap_ends.rst``, placed the
block with the flow's own 8 threads and read ``core_clk`` at -33.5 ps (TNS -333.8 ps, 48
endpoints, 26 in ``u_xlat`` and 22 in ``u_coalescer``) and ``host_clk`` at -34.2 ps (TNS
-3,915.1 ps, 191 endpoints, 188 of them from ``m_axi_wready`` into ``u_host.m_axi_wdata``).

What is open
------------

No layout was routed, so the routed slack of the changed paths is not measured. The host
clock's loss of 20 ps on d108a10 has not been traced. The RTL comparison item on
``u_ingress.u_icrc.a_length_ok`` stays open, and the comparison was not run again.
