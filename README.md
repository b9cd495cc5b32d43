# Marquetry-WPE

Marquetry-WPE is the RoCEv2 write-placement engine of a 2x200G SmartNIC. It takes RDMA
WRITE packets from the receive classifier on a 256-bit AXI4-Stream, checks each one
against its queue pair, memory key and page translation, verifies the ICRC, and places
the payload in host memory as AXI4 write bursts of up to 512 bytes, in PSN order within
each queue pair. It is one flat block, `wpe`, in ASAP7, with nine SRAMs and four clocks
(core 1.0625 GHz, host 1.125 GHz, APB 100 MHz, scan 100 MHz), closed in the modes
`func`, `shift` and `capture`. The chip carries two copies, one per port.

![Routed layout](runs/routed.png)

The picture is the ECO layout of `make signoff` of 70fb299 from a clean checkout (RTL of
2670e16), drawn by `make picture` with cells in blue, SRAMs in grey and fill left out.

**Status: not signed off.** The latest layout is that of `make signoff` of 70fb299 from a
clean checkout (RTL of 2670e16), whose tree bounds each clock leaf to a 45 um span and
whose ECO stage swaps threshold voltages only. Its sign-off run ended in SIGNOFF FAIL with
24 checks passed. Every clock item passed, clock-pin slew included (43.7 ps at TT), and so
did setup at SS (+22.4 ps). Two misses are left. One hold path misses by 0.14 ps at FF in
`capture` (`apb_pwdata[14]` into `u_regs.request_wdata[14]`), and 22 pins on one net,
driven by a BUFx10 with 71 loads, reach 333.5 ps of slew at FF against 320 ps. `clocks`
and `record` failed only on their pending rows, which are now removed (*Clock leaf span*).
The project's own layout checks had not run on this layout, and `runs/signoff.csv` holds
the figures that this run recorded.

## Status by class

Figures come from the sign-off run of the clean-checkout layout of 70fb299 unless a row
names another run.

| Class | State | Figure | Record |
|---|---|---|---|
| Floorplan and outline | closed | 286.362 x 190.890 um (54,663.6 um2, aspect 1.500), starting utilization 51.8% | *Floorplan and outline* |
| Clock trees | closed | `clocks` passes, clock-pin slew 43.7 ps at TT (limit 60 ps) | *Clock leaf span* |
| Setup at SS | closed | +22.4 ps in `func` and `capture` | *Clock leaf span* |
| Hold at SS, TT and FF | open | -0.14 ps at FF in `capture` on one APB input; +3.8 ps at FF in `func` and `shift` | *Clock leaf span* |
| Slew, capacitance, fanout | open | 22 pins on one net at 333.5 ps at FF (limit 320 ps); capacitance passes | *Clock leaf span* |
| Static IR drop | closed | 1.27% (limit 3%, an estimate) | *Clock leaf span* |
| DRC | closed | no marker beyond the rules that stock blocks break (116 of 580 windows) | *Clock leaf span* |
| RTL comparison | closed | `rtl` passes on the routed netlist | *Clock leaf span* |

## Targets and results

Each row names its run. "Run of 70fb299" is `make signoff` of that commit from a fresh
clone (RTL of 2670e16), through its ECO stage and its sign-off run, recorded in *Clock
leaf span*. "M6 reserve run" is the routed run of the flow of 116e5aa (RTL of 2670e16),
recorded in *Routed run with the M6 reserve*. "Run of c10d0d1" is recorded in *Routed
run of the closure flow*.

| Target | Limit | Result | Source |
|---|---|---|---|
| Ingress throughput (`ingress_beat_pct`) | at least 99.9 | 99.96 | run of 70fb299, sign-off `bench` |
| Commit latency (`commit_latency_max_cycles`) | at most 8 | 8 | same |
| Bench | every run passes | 18 of 18 items | same |
| RTL coverage, lines and branches | 90% | 98.63% and 98.23% | same |
| Mutants, all modules and control | 85% and 70% | 93.3% and 90.0% | same |
| Synthesized cells | size check 300,000 | 147,529 | same |
| Outline | die at most 54,664 um2, aspect 1.49 to 1.51 | 286.362 x 190.890 um, 54,663.6 um2, 1.500 | same |
| Starting utilization | 52% | 51.8% | run of c10d0d1, `2_start_utilization.rpt` |
| Floorplan check | 0 failed | 0 failed, 0 open | run of 7482c29 |
| Crossings and structure | pass | pass (13 of 13, 7 of 7) | run of 70fb299 |
| RTL comparison (`rtl`) | every item passes | pass | same |
| Clocks (`clocks`) | every item passes | pass but for the pending row, since removed | same |
| Clock-pin slew at TT | at most 60 ps | 43.7 ps | same |
| Insertion, pin through controller, SS | under 350 ps | `func` 344.9 ps, `shift` 326.6 ps | M6 reserve run, `make clock-tree` |
| Skew over the registers | at most 80 ps | `core_clk` 38.4 ps, `host_clk` 37.9 ps, `shift` 46.8 ps at SS and 59.4 ps at FF | same |
| Detailed route | no violation | 0 violations | run of 70fb299 |
| Setup, SS, routed | 0 | +22.4 ps in `func` and `capture` | run of 70fb299, sign-off `slack` |
| Hold, routed | 0 | -0.14 ps at FF in `capture` (1 of 46,999 endpoints); +3.8 ps at FF in `func` and `shift`, +10.1 ps and more at SS | same |
| Slew and capacitance | 320 ps, 23.04 fF | 22 pins at 333.5 ps at FF on one net (5 over at SS, 3 at TT, by under 0.5 ps); capacitance passes | run of 70fb299, sign-off `electrical` |
| Static IR drop (estimate) | 3% per rail | 1.27% on the worse rail | run of 70fb299, sign-off `ir` |
| DRC | no marker | none beyond the rules that stock blocks break (116 of 580 windows) | run of 70fb299, sign-off `drc` |
| SLVT share | at most 25% | 5.1% (utilization 53.8% at the end) | M6 reserve run, `make cell-mix` |
| Power at TT (estimate) | | 123.0 mW at the workload | run of 70fb299, sign-off `power` |
| Capture pulse simulation with delays | every window passes | 44 of 44 at SS and at FF; shortest core phase 440.8 ps of 470.5 ps at SS | M6 reserve run, `make pulse-sim` |
| Scan shift, four-state and capture simulations of the netlist | pass | pass | M6 reserve run, `make netlist-sims` |
| Bad-input cases of the layout checks | each check fails | each failed | M6 reserve run, `make layout-bad` |
| Hand-off views | every view read back | pass | M6 reserve run, `make views` |
| Sign-off in all three modes | SIGNOFF PASS | SIGNOFF FAIL: 24 passed; failed slack (one hold path), electrical (one net's slew), and clocks and record on their pending rows alone | run of 70fb299, `make signoff` |

Figures that touch the SRAMs rest on their typical-only models and are estimates.

## What is open

- Sign-off. `make signoff` of 70fb299 from a fresh clone ran through its sign-off step
  (SIGNOFF FAIL, the two misses below) and was stopped in the project's layout checks
  (`make clock-tree`, `cell-mix`, `netlist-sims`, `pulse-sim`, `layout-bad`), which have
  not read this layout. The flow took 3 h 12 min to the GDS at 8 threads (synthesis
  4 min, floorplan 2 min, placement 13 min, tree 47 min, global route with repair 1 h
  7 min, detailed route 50 min, final report and GDS 9 min), the swap-only ECO stage
  about 20 min with its report and GDS, and sign-off 72 min. `runs/signoff.csv` was written by
  `signoff run --record` in that run.
- Hold at FF in `capture`: `apb_pwdata[14]` into `u_regs.request_wdata[14]` misses by
  0.14 ps, on the port budget. The same APB input path had 0.9 ps on the swap-only ECO of
  the M6 reserve layout. The ECO stage times the flow's mode, whose worst hold at FF was
  +3.1 ps, so its hold swap saw no miss there. Not yet fixed.
- Slew at FF: `net19820`, driven by `place19821` (BUFx10, LVT) with 71 loads and 49 to
  69 fF, reaches 333.5 ps at 22 pins against 320 ps. Where the buffer was added was not
  traced. Not yet fixed. A swap of its driver to SLVT, which keeps the footprint and the
  wires, is the first candidate.
- Clock-pin slew, closed. `host_tree_leaf_15_net` of the M6 reserve run reached 23
  registers with 75.8 ps at TT, because the tree grouped leaves by count alone and that
  leaf took two groups 30 um apart. The tree step now also bounds a leaf's span to
  45 um, and sign-off's `clocks` passes with 43.7 ps (*Clock leaf span*). The ECO's
  split of the old leaf stopped twice on routing violations, so the stage runs without
  its routed edits (`ECO_ROUTE = 0`).
- The ECO stage with full routes: the first ECO's GDS failed the rule deck, because the
  stage wrote its database after its own extraction; the second's full route took the
  fill path to -26.6 ps. The incremental global route takes the wires off every net of a
  cell swapped inside it, which is why those routes lost 1,524 nets and the route of the
  changed nets alone stopped at 3,068 violations; the swaps now run outside it (*ECO on
  the routed layout with the M6 reserve*).
- The tree step's two-pass hold repair (99484e5) was taken back out (eb80ddc): no layout
  had been routed with it, and the M6 reserve layout, built with one pass at a 20 ps
  margin, passed hold at sign-off.
- The host scan_clk leg balanced at FF was tried on a tree database only.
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
  at 6 (*Sizing of the coalescing slots*).
- CI took 25 minutes on 8aa9bdf, and 30 minutes on 0223273 beside a sign-off run, from a fresh clone with an empty HOME. Synthesis (5 min),
  the floorplan (3 min), global placement (11 min) and the early sign-off audits (6 min)
  run one after another, and the function checks run beside them.

## Using the repository

The tools are those of the machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog and the `signoff` command, which is
the project's sign-off and is required. Debian's `rumur` is needed for `make model`.

| Command | What it does |
|---|---|
| `make check` | the test command run by CI: function checks, flow through global placement, early sign-off run, floorplan check |
| `make` | the flow from synthesis to GDS |
| `make eco` | the ECO stage on the routed database: threshold-voltage swaps for setup and hold, which change no wire, a split of a slow clock leaf and buffers for the hold misses left, routed alone, and the final report and GDS of the `eco` flow variant, which sign-off reads (`ECO_ROUTE=0` keeps the swaps only) |
| `make signoff` | everything from a clean checkout: the flow, the ECO stage, the whole sign-off run in all three modes with its figures written to `runs/signoff.csv`, and the project's own layout and netlist checks |
| `make pulse-sim` | the capture pulse simulation of the routed netlist with delays from sign-off's parasitics at SS and FF (part of `make signoff`) |
| `make pin-order` | `doc/pin_order.rst` from the routed database |
| `make views` | the hand-off views: GDS, netlist, LEF, Liberty and SPEF at each corner, the SDC of each mode and the pin list |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each restarting from the stage before it |
| `make placed-timing`, `make tree-trial` | timing at placement, and the clock tree trial |
| `make leaf-report LEAF_ODB=... LEAF_SPEF=...` | each clock leaf's registers, span, reach and worst slew at TT, from the routed database by default |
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
