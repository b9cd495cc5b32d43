RTL comparison of the netlist
=============================

The sign-off check ``rtl`` pairs the registers of the final netlist with those of the RTL,
by name where names are kept, and proves each pair's next state equal. On the first routed
layout (RTL of c1dbae0, *First whole sign-off run*) it failed::

  fail registers: 7073 of 22193 registers' next states differ from the RTL: u_coalescer.close_valid, ...
  fail macros: 48 of 1151 macro inputs differ from the RTL: u_xlat.u_xlat_way1.u_macro/addr_in[0], ...
  note: 1015 registers of the RTL have no partner: u_coalescer.decision_ppn0[7][38], ...
  note: 235 registers of the final netlist have no partner: _268540_, _268541_, ...

Outputs, clocks and resets were all proved equal, and the routed netlist had been found
equivalent to the synthesized one. The layout was not older than the RTL either: the 51
source lines that the synthesis checkpoint of that run cites for its arrays and named wires
hold those names in c1dbae0. The registers that failed had lost their RTL names in
synthesis, not in the back end. The synthesized and the routed netlist of that run both
hold 22,336 named and 18 unnamed flops, and the scan swap recreates each flop under its own
name.

Arrays
------

The slang front end keeps every unpacked array as a memory. Where the RTL reads or writes
all words of an array in a loop, the memory pass of synthesis joined those constant-index
ports into wide ports and widened the words to match. ``u_coalescer.decision_ppn0``, 8 words
of 40 bits, became 2 words of 160 bits (the run's ``mem.json``), and the flops were then named
after the wide words. Netlist flop ``decision_ppn0[0][117]`` holds RTL bit
``decision_ppn0[2][37]``, RTL words 2 to 7 had no partner, and the netlist's
``decision_ppn0[1][0]`` to ``[1][39]`` met the names of RTL word 1 while holding word 4.
Arrays of 3 or 6 words were padded to 4 or 8 (``slot_record[6]`` and ``[7]`` were netlist
registers with no RTL counterpart), and registers that hold a read port's address or data
were folded into the port, some to come back unnamed. In that run 23 of the 51 arrays
changed shape. A pair whose next state reads a misnamed flop could not be proved either,
and every SRAM input that differed, the translation ways' addresses among them, passed once
the arrays kept their names.

Mapping every array to flops before synthesis starts, one RTL word at a time, keeps each
word's name and each read register as the RTL's own. The trial ran ``memory_collect`` and
``memory_map`` as the synthesis canonicalize hook (``SYNTH_CANONICALIZE_TCL``).

State machines
--------------

Synthesis recoded four state registers to one-hot: ``u_xlat.fill_step``,
``u_xlat.compare_kind``, ``u_regs.access_state`` and ``u_coalescer.cur_slot``. Because
``cur_slot`` is also read as data, the recoding kept its binary register as well, under a
generated name (``$fsm$oldstate\u_coalescer.cur_slot``, written as ``_275114_`` to
``_275116_``). The check found RTL ``cur_slot[1]`` and ``[2]`` different from the one-hot bits
of the same names, left RTL ``cur_slot[0]`` and the three unnamed flops unpaired, and could not
match ``b_slot``, which is loaded from ``cur_slot``. The other three recoded registers were
proved equal. With ``-nofsm`` in ``SYNTH_ARGS`` every state register keeps the RTL's
encoding.

Results
-------

Each row is ``signoff run --only rtl`` on the synthesized database (``1_synth.odb``) of the
RTL of c1ed9c8, with a copy of ``signoff/wpe.toml`` whose ``files`` name that synthesis. The
first row is the routed layout above, for comparison.

=========================================  ===============  ===========  =============  =======
Netlist                                    Registers        SRAM inputs  Unpaired, RTL  Time (s)
                                           differing        differing    and netlist
=========================================  ===============  ===========  =============  =======
Routed, RTL of c1dbae0, former settings    7,073 of 22,193  48           1,015 and 235  2,549
Synthesized, former settings               6,582 of 22,630  44           1,625 and 478  879
Synthesized, arrays mapped first           6 of 23,210      0            4 and 3        846
Synthesized, arrays first and ``-nofsm``   1 of 23,211      0            3 and 0        656
=========================================  ===============  ===========  =============  =======

Of the 1,625 unpaired RTL registers in the second row, 1,491 are array words, and of the 478
unpaired netlist registers, 450 are array words and 11 are unnamed. With arrays mapped first,
one SRAM input (``u_xlat.u_key_sram.u_macro/addr_in[7]``) was left undecided beside the
``cur_slot`` differences, and with ``-nofsm`` as well the macro item passes.

In synthesis the new settings cost under 1% in cells and area, and the slack did not get
worse. The slack is that of a wire-free timing report of the whole block at SS (inputs at
0 ps, a period of 941 ps, 5% late derate).

====================================  ========  ================  =======  ============
Synthesis                             Cells     Area (um2)        SLVT     Worst slack
====================================  ========  ================  =======  ============
Former settings                       148,756   25,495.0          10.46%   +191.3 ps
Arrays mapped first                   149,959   25,582.3          10.84%   +190.1 ps
Arrays mapped first and ``-nofsm``    149,800   25,537.2          10.78%   +213.9 ps
====================================  ========  ================  =======  ============

The size check passes on the new synthesis (``signoff --only size``, synth_cells 1.4979e+05). The
crossings check on the synthesized netlists fails the same item with both settings, the
return FIFO's binary counts named in the synchronizer entry: ``r_binary`` alone with the
former settings, ``w_binary`` and ``r_binary`` with the new ones, as on the routed layout.
A clean rebuild of synthesis with the committed settings wrote the same netlist, byte for
byte, as the last row of the tables.

What is open
------------

One register still fails. ``u_ingress.last_keep`` is loaded with the lanes up to the last
byte, so its bit 0 is 1 after every load, and it has no reset. Synthesis replaces that flop
with the constant 1, which its undefined power-up value allows. The check leaves the RTL flop's
start value free, so ``u_ingress.u_icrc.a_length_ok``, which compares ``head_keep`` with
``last_keep``, differs from a start with bit 0 at 0::

  fail registers: 1 of 23211 registers' next states differ from the RTL: u_ingress.u_icrc.a_length_ok
  note: 3 registers of the RTL have no partner: u_ingress.last_keep[0], u_ingress.opcode_held[1], u_ingress.opcode_held[0]
  note: every difference comes through those registers: rebuild if the RTL changed; ...

No synthesis setting of the flow keeps this one flop alone, so only the RTL can avoid it.
The ingress can hold lanes 1 to 31 of
``last_keep`` alone and compare lane 0 of ``head_keep`` with 1, or reset ``last_keep``.
``opcode_held[1:0]`` are still flops after flop mapping and are gone from the written
netlist, and the check finds no difference other than ``a_length_ok``.

The two settings are not in the flow yet. With both, the flow through global placement
(``make ci-flow`` at 4 threads, RTL of 7998425) read -80.9 ps on ``core_clk`` from
``u_ingress.is_ipv6`` into the key SRAM address, where the flow without them had read
-39.7 ps at 8 threads (``runs/freeze_placement.rst``). The same path read -32.0 ps there,
through the same cells, and the difference has not been traced to the settings, the thread
count or the placement. No layout has been built with the settings, so no routed netlist
has been compared again. Because the back end kept every flop's name in the first routed
layout, a routed netlist is expected to read as its synthesized one does.
