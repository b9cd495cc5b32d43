ECO on the first routed layout
==============================

``make eco`` ran ``flow/scripts/eco.tcl`` twice at 4 threads on a copy of the first routed
layout (flow of commit c1dbae0, with the two ``scan_clk`` leg buffers renamed), with the
sign-off SPEF of that layout read at both corners and the flow's final SDC. Sign-off had
found hold at -52.2 ps at FF, 528 pins over the 320 ps slew limit at SS and one pin over
its capacitance limit. The script's own timing before repair agreed with sign-off on the
worst setup and hold slack. The first run was stopped in detailed routing, and the second,
with the step for the violations that ``repair_design`` leaves, was stopped on purpose
when it reached detailed routing.

Repair
------

``repair_design`` inserted 62 buffers and resized 27 cells on 111 nets. Hold repair at both
corners with a 10 ps margin inserted 2,768 buffers (1.0% of the area) and ended with
RSZ-0064 on margin misses only. Legalization with the 151,834 unchanged cells locked moved
the new and resized cells by 11.0 um at most (1,327.9 um in all), and 5,675 nets lost
their wires. The figures below come from the script's output. Those after repair time the
new and split nets without wires (EST-0027), so they are not routed figures.

==============================  =============  ===================  ===================
Figure                          Before repair  Run 1, before route  Run 2, before route
==============================  =============  ===================  ===================
Worst setup at SS               -312.3 ps      -306.9 ps            -306.9 ps
Worst hold at SS                -36.7 ps       +12.0 ps             +12.0 ps
Worst setup at FF               +75.9 ps       +75.9 ps             +75.9 ps
Worst hold at FF                -52.2 ps       +8.7 ps              +8.7 ps
Failing setup endpoints         3,757          3,727                3,727
Failing hold endpoints          784            0                    0
Slew violations (both corners)  569            57                   1
Capacitance violations          1              1                    1
Nets unrouted for the route                    5,675                5,694
==============================  =============  ===================  ===================

The 57 slew violations left sat on nets that kept their routed parasitics, such as the
34 loads of ``net27266`` behind the placement buffer ``place27267`` (up to 395 ps), and a
second ``repair_design`` pass changed nothing. With placement estimates in place of the
SPEF, 13 remained. The capacitance violation is ``_201055_/Y`` (AOI21x1, 24.3 fF against
23.04 fF after repair, 26.3 fF before), which drives an internal net of four pins.

The script therefore buffers what ``repair_design`` leaves. Each net with failing loads
gets a BUFx4 halfway between its driver and the middle of those loads, and a driver over
its capacitance limit gets one beside it. On the same copy this took 10 nets and one
driver, and the count before routing fell from 57 to 1 slew violation. Timing before
routing still reads the old wires of the split nets, so the one slew violation left
(341 ps at the input of the buffer that serves the single load ``wire35704/A``) and the
capacitance violation stay in that count. Only the routed figures can show whether the
buffers cured them.

Run time and memory
-------------------

The times are those of the first run, with the second run's where they differ.

========================================  ======================  ===========
Part                                      Time                    Peak memory
========================================  ======================  ===========
Reading, both SPEFs and first timing      6 min 29 (5 min 30)     6.1 GB
Recording cells and nets                  12 s                    7.0 GB
Slew and capacitance repair               56 s (58 s)             7.9 GB
Hold repair                               17 min 39 (16 min 43)   8.1 GB
Legalization                              1 min 1 (1 min 16)      8.3 GB
Incremental global route                  9 s (11 s)              8.4 GB
Detailed route, pin access                14 min 17               9.8 GB
Detailed route, track assignment          49 s                    12.2 GB
Detailed route, first iteration           stopped                 20.9 GB
========================================  ======================  ===========

The router takes up the whole block, however few nets lost their wires. Pin access
covered all 479 unique instances, and track assignment all wires. Memory rose to 20.9 GB
within seconds of the first iteration, while other jobs shared the machine, and the run
was stopped under the memory rule with 7.7 GB available.

Not run
-------

Detailed routing, antenna repair, fill, the script's routed timing, the final report and
the GDS merge of the ``eco`` variant were not run, so the routed slack, the routing
violations and the DRT-1231 retry are untested. The routing check was not seen to fail on
a bad input.
