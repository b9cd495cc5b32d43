# Marquetry-WPE

Marquetry-WPE is the RoCEv2 write-placement engine of a 2x200G SmartNIC. It takes RDMA
WRITE packets from the receive classifier on a 256-bit AXI4-Stream, checks each one
against its queue pair, memory key and page translation, verifies the ICRC, and places
the payload in host memory as AXI4 write bursts of up to 512 bytes, in PSN order within
each queue pair. It is one flat block, `wpe`, in ASAP7, with nine SRAMs and four clocks
(core 1.0625 GHz, host 1.125 GHz, APB 100 MHz, scan 100 MHz), closed in the modes
`func`, `shift` and `capture`. The chip carries two copies, one per port.

![Routed layout](runs/routed.png)

The picture is the routed database of the flow of c10d0d1 (`runs/closure_route.rst`,
RTL of 2670e16), drawn by `flow/scripts/picture.py` (`make picture`) with cells in blue,
SRAMs in grey and fill left out.

**Status: not signed off.** RTL freeze was declared at 7998425. Since then the RTL has
changed only for a report, a review finding or a failing bench case, each named in its
commit message. The RTL of the head (2670e16) passes its testbench (18 of 18 items),
coverage and the mutant bars.

The first layout of the closure flow is routed: the flow of c10d0d1 on the RTL of
2670e16, clean after detailed route (`runs/closure_route.rst`). The head adds one change
that no routed layout holds yet, the M6 reserve of 116e5aa, which its global route stage
has run with. What each class has reached:

- Floorplan and outline: closed. The freeze outline is fixed in the flow, the
  controllers are fixed at the floorplan, and the floorplan check reads 0 failed, 0 open
  (`runs/outline.rst`).
- Clock trees: own H-trees with a scan_clk leg driver. On the placement estimate every
  mode is within 350 ps and 80 ps (`core_clk` 307.7 to 337.5 ps, `shift` 284.6 to
  330.6 ps with 46.0 ps of skew). Routed, c10d0d1 reads up to 367.7 ps on `core_clk` and
  385.6 ps in `shift`, with 104.5 ps of skew in `shift`, because the global router sent a
  trunk net round the SRAM row where M6 overflowed. The M6 reserve of 116e5aa cures that
  at global route (`runs/trunk_detour.rst`, `runs/clock_tree.rst`). Open.
- Setup: repair on the global-route estimate with a 45 ps margin took c10d0d1 from
  -142.0 to -11.6 ps, and with the M6 reserve from -83.0 to -1.5 ps (`runs/setup.rst`).
  Routed, c10d0d1 reads -47.8 ps at SS (106 endpoints), against -300.9 ps on the layout
  of 7998425.
- Hold: the repair after the tree never finishes its first pass with its 20 ps margin
  and its cap counts wrong, and a pass without margin first reached +0.02 ps in a trial.
  With the M6 reserve the global-route estimate ends at +5.6 ps (`runs/hold.rst`).
  Routed, c10d0d1 reads -41.8 ps at FF, the worst on scan inputs of `u_host.burst_rows`,
  whose `host_clk` pins see 156 ps of clock slew. Open.
- RTL comparison: closed. The sign-off `rtl` check passes on the routed netlist of
  c10d0d1 (`runs/rtl_comparison.rst`, `runs/closure_route.rst`).
- Static IR drop: closed on the layout of c10d0d1, 1.21% on VDD and 1.36% on VSS
  against 3% (an estimate on the typical-only SRAM models).
- Slew: 17 pins over the 320 ps limit at FF, the worst 331.6 ps. Open.
- DRC: closed on the layout of c10d0d1 with the grid fix of 2a6b338, with no marker
  beyond the rules that stock blocks break, on the 116 windows that the deck drew.

## Targets and results

Each row names its run. "Run of c10d0d1" is the routed run of `runs/closure_route.rst`
(RTL of 2670e16). "M6 reserve" is the global route stage of 116e5aa on that run's tree
database. The second whole sign-off run (`runs/second_signoff.rst`) used the RTL of
7998425 and gives the rows that the run of c10d0d1 has not replaced.

| Target | Limit | Result | Source |
|---|---|---|---|
| Ingress throughput (`ingress_beat_pct`) | at least 99.9 | 99.96 | bench `workload`, function checks of 46fa29a (the head's RTL and bench) |
| Commit latency (`commit_latency_max_cycles`) | at most 8 | 8 | same run |
| Bench | every run passes | 18 of 18 items | same run |
| RTL coverage, lines and branches | 90% | 98.63% and 98.23% | same run |
| Mutants, all modules and control | 85% and 70% | 28 of 30 (1 equivalent), 18 of 20 | same run |
| Synthesized cells | size check 300,000 | 147,538 (chip area 25,450.8 um2) | run of c10d0d1, synthesis |
| Outline | die at most 54,664 um2, aspect 1.49 to 1.51 | 286.362 x 190.890 um, 54,663.6 um2, 1.500 | run of c10d0d1 |
| Starting utilization | 52% | 51.8% | run of c10d0d1, `2_start_utilization.rpt` |
| Floorplan check | 0 failed | 0 failed, 0 open | run of 7482c29 |
| Early sign-off (`sdc`, `constrained`, `exceptions`, taps) | pass | pass | run of 7482c29, placed database |
| Crossings and structure | pass | pass (13 of 13, 7 of 7) | run of c10d0d1, sign-off |
| RTL comparison (`rtl`) | every item passes | pass (71,041 of 71,067 compare points proved, the rest on random runs) | run of c10d0d1, routed netlist |
| Insertion, pin through controller, SS | under 350 ps | estimate at the tree: `func` 337.5 ps, `shift` 330.6 ps; routed: `func` 367.7 ps, `shift` 385.6 ps | run of c10d0d1 |
| Skew over the registers, SS | at most 80 ps | estimate at the tree: `core_clk` 29.9 ps, `shift` 46.0 ps; routed: `core_clk` 61.2 ps, `host_clk` 93.7 ps, `shift` 104.5 ps | run of c10d0d1 |
| Setup, SS, global-route estimate | 0 | after repair -11.6 ps (TNS -231.2 ps); with the M6 reserve -1.5 ps (TNS -1.5 ps), both with a 45 ps margin | run of c10d0d1, M6 reserve |
| Hold, global-route estimate | 0 | after repair -51.7 ps; with the M6 reserve +5.6 ps | run of c10d0d1, M6 reserve |
| Detailed route | no violation | 0 violations, 0 antenna violations | run of c10d0d1 |
| Setup, SS, routed | 0 | -47.8 ps (106 endpoints, TNS -1,284 ps) | run of c10d0d1, sign-off |
| Hold, routed | 0 | -41.8 ps at FF (60 endpoints, the worst on scan inputs of `u_host.burst_rows`), -10.0 ps at SS (4) | run of c10d0d1, sign-off |
| Slew | 320 ps | 17 pins over at FF, worst 331.6 ps; capacitance passes | run of c10d0d1, sign-off |
| Static IR drop (estimate) | 3% per rail | 1.21% VDD, 1.36% VSS | run of c10d0d1, sign-off |
| DRC | no marker | none beyond the rules that stock blocks break (116 of 580 windows) | run of c10d0d1, sign-off |
| SLVT share | at most 25% | 5.0% (utilization 54.1% at the end) | run of c10d0d1, `make cell-mix` |
| Power at TT (estimate) | | 140.6 mW | second whole sign-off run (not read on c10d0d1) |
| Sign-off in all three modes | SIGNOFF PASS | SIGNOFF FAIL: 22 passed; open slack, clocks, electrical, record; ir and drc failed only on their stale pending rows, since removed | run of c10d0d1, `make signoff-run` |

Figures that touch the SRAMs rest on their typical-only models and are estimates.

## What is open

- Sign-off. The routed layout of c10d0d1 fails `slack`, `clocks` and `electrical`,
  listed in `signoff/pending` with their figures. `make signoff` has not run from a
  clean checkout on a layout of the closure flow, and the whole sign-off run of c10d0d1
  ran as its own target beside the layout checks.
- Clock trees, routed. The layout of c10d0d1 misses 350 ps by 17.7 ps on `core_clk` and
  by 35.6 ps in `shift`, and 80 ps of skew on `host_clk` and in `shift`. One `host_clk`
  register clock pin sees 156 ps of slew, from a leaf net that was not yet traced. The
  M6 reserve of 116e5aa has run only to global route.
- Setup and hold, routed. The repair at global route works within its margin only with
  the M6 reserve. Its move counts do not bound its run time (50 minutes for setup on
  c10d0d1).
- Hold after the tree. Two fixes were tried on the tree database and are not in the flow
  yet: a hold pass without margin ahead of the margin pass, and a host scan_clk leg
  balanced at FF (`runs/hold.rst`).
- The capture pulse simulation with annotated delays passed at SS and FF on the routed
  netlist of c10d0d1 (44 windows each, `runs/closure_route.rst`). The hand-off views
  (`make views`) were written and read back, and every bad-input case of the layout
  checks (`make layout-bad`) failed as it should, on the routed layout of c10d0d1
  (`runs/views.rst`).
- Listed weaknesses of the design, each with a bench case: indirect table accesses
  against back-to-back two-beat packets (fixed in the RTL, case passes), the four-entry
  context write buffer filled (case passes), `s_axis_tready` falling with rows free when
  write records run out (case passes), and packets without payload (fixed in the RTL,
  case passes). A further case was found while the last was being fixed. A packet of the
  same QP that starts in the cycle in which its write's background close is picked still
  joins the write, and the close is dropped. For the idle close the write then closes
  `IDLE_TIMEOUT` cycles after that packet, and the bench case `idle_join_case` passes
  (the longest close measured was 37 core cycles against its bound of 48). The close that
  a Last without payload requests has the same one-cycle window. Back-to-back packets of
  one QP do not reach it, so no bench case covers it, and if a join did happen there the
  first message's bytes would share a burst with the next message's.
- Size. About 148,000 synthesized cells against 50,000 planned, with `COALESCE_SLOTS`
  at 6 (`runs/sizing.rst`).

## Using the repository

The tools are those of the machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog and the `signoff` command, which is
the project's sign-off and is required. Debian's `rumur` is needed for `make model`.

| Command | What it does |
|---|---|
| `make check` | the test command run by CI: function checks, the DEF stub filter, flow through global placement, early sign-off run, floorplan check |
| `make` | the flow from synthesis to GDS |
| `make eco` | the ECO alone: slew, capacitance, setup and hold repair on the routed database, incremental routing, and the final report and GDS of the `eco` flow variant (not read by sign-off) |
| `make signoff` | everything from a clean checkout, the whole sign-off run in all three modes, and the project's own layout and netlist checks |
| `make pulse-sim` | the capture pulse simulation of the routed netlist with delays from sign-off's parasitics at SS and FF (part of `make signoff`) |
| `make pin-order` | `doc/pin_order.rst` from the routed database |
| `make views` | the hand-off views: GDS, netlist, LEF, Liberty and SPEF at each corner, the SDC of each mode and the pin list |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each restarting from the stage before it |
| `make placed-timing`, `make tree-trial` | timing at placement, and the clock tree trial |
| `make correlation` | the placement and global-route estimates against the extraction of the routed layout, over the worst setup paths and a sample of clock pins, with layer values fitted to the extraction |
| `make model` | the two Murphi models of the ordering rules (outside CI) |
| `tests/capture/run.sh rtl` | the capture pulse simulation of both clock controllers |
| `make netlist-sims NETLIST=... CHAINS=...` | scan shift, four-state and capture simulations of a netlist (`tests/netlist.mk`) |

`build/` holds every result. It can be a link to a folder elsewhere.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the block's SystemVerilog, one module per file |
| `models/` | simulation models of the SRAM macros and the kit cells the RTL instantiates |
| `tb/`, `model/` | the top-level testbench, the reference model and the Murphi models |
| `flow/` | ORFS configuration, hook scripts and constraints (`flow/constraints/wpe.sdc`) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tests/` | the project's own checks and their bad inputs (`tests/cases/`) |
| `doc/` | specification, interface, design review, integration notes, test control |
| `runs/` | run table (`runs/runs.csv`) and a record of each run that decided something |
