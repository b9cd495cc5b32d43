# Marquetry-WPE

Marquetry-WPE is the RoCEv2 write-placement engine of a 2x200G SmartNIC. It takes RDMA
WRITE packets from the receive classifier on a 256-bit AXI4-Stream, checks each one
against its queue pair, memory key and page translation, verifies the ICRC, and places
the payload in host memory as AXI4 write bursts of up to 512 bytes, in PSN order within
each queue pair. It is one flat block, `wpe`, in ASAP7, with nine SRAMs and four clocks
(core 1.0625 GHz, host 1.125 GHz, APB 100 MHz, scan 100 MHz), closed in the modes
`func`, `shift` and `capture`. The chip carries two copies, one per port.

![Routed layout](runs/routed.png)

The picture is the routed database of the run in `runs/first_signoff.rst` (cells in
blue, SRAMs in grey, fill left out), drawn by `flow/scripts/picture.py`.

**Status: not signed off.** The RTL at the head of `main` passes its testbench (18 of 18
items) and coverage, and misses the mutant bar. It places with the core clock 84.8 ps
short at SS. The previous RTL (commit c1dbae0) was routed to GDS and given a whole
sign-off run in `func`, `shift` and `capture`, which failed on setup, hold, slew, clock
insertion and skew, among the items below. RTL freeze is not declared. The block is one
level, so flat timing across a hierarchy does not apply.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Ingress throughput (`ingress_beat_pct`) | at least 99.9 | 99.96 | bench run `workload`, commit 69aaf71 |
| Commit latency (`commit_latency_max_cycles`) | at most 8 | 8 | bench run `workload`, commit 69aaf71 |
| Bench runs | 12 of 12 pass | 12 of 12 (18 of 18 items) | `signoff --only design,bench`, commit 69aaf71 |
| RTL coverage, lines and branches | 90% | 99.07% and 98.45% | `signoff --only coverage,mutants`, bench of d82859d on the RTL of 10880b3 |
| Mutants, all modules | 85% | 73% (22 of 30), listed | same run |
| Mutants, control logic | 70% | 85% (17 of 20) | same run |
| Synthesized cells | 50,000 planned, size check 150,000 | 149,064 | `make ci-flow`, commit 69aaf71 (`runs/merged_placement.rst`) |
| Setup WNS at global placement, SS, `func` | core -47 ps, host -44 ps | core -84.8 ps (TNS -5,031.9 ps), host +10.4 ps | same run |
| Setup WNS, routed, SS, `func` | 0 | -312.3 ps | whole sign-off run, RTL of c1dbae0 (`runs/first_signoff.rst`) |
| Hold WNS, routed, FF | 0 | -52.2 ps (685 endpoints in `func`) | same run |
| Starting utilization | 52% | 50.4% (54.4% at the end) | same run, `tests/layout/cell_mix.tcl` |
| Outline | 3:2 | die 283.500 x 189.000 um, 53,581.5 um2 | same run |
| SLVT share | at most 25% | 6.3% | same run |
| Routing | no overflow, no violations | no overflow, 0 router violations, 0 antenna; 2 DRC markers (M8.L.1) | same run |
| Insertion delay, pin through controller | under 350 ps | 478.2 ps on `core_clk`, 477.8 ps in `shift` at SS | same run, clock-tree script |
| Clock skew | at most 80 ps | 85.3 ps on `core_clk`, 84.8 ps on `host_clk` at SS | same run |
| Slew | 320 ps | 528 pins over at SS, worst 663.5 ps | same run |
| Static IR drop (estimate) | 3% per rail | 3.69% VDD, 3.57% VSS | same run, with the two netlist-named cells renamed |
| Sign-off in all three modes | SIGNOFF PASS | SIGNOFF FAIL, every open item listed | same run |
| Scan shift, four-state and capture simulations | pass | pass on the routed netlist | same run (`make netlist-sims`) |

Figures that touch the SRAMs rest on their typical-only models and are estimates.

## What is open

- Setup. At placement of the head RTL the core clock misses by 84.8 ps from the
  ingress's `beat_one` register into the key and way SRAM addresses and the `d_va`
  registers (`runs/merged_placement.rst`). The routed layout of the previous RTL missed
  by 312.3 ps, on the commit-entry paths that the head RTL has since cut.
- Hold and slew on the routed layout. Hold repair stops at its buffer cap with scan
  inputs and register-file write data short, and the scan enables of the register
  unit have up to 663.5 ps of slew. No ECO stage exists yet.
- Clock trees. Insertion is 478.2 ps against 350 ps and skew 85.3 ps against 80 ps.
  The clock ports drive their controllers' registers unbuffered, and port registers sit
  up to 63.8 ps from the mean arrival. A second tree pass with larger clusters and
  buffers read better after the tree step but worse once routed (158.2 ps of skew), so
  its tree settings were dropped (`runs/first_signoff.rst`). The flow now buffers every
  clock and scan port and caps hold repair at 4%, which has not been routed yet.
- Size. 149,064 synthesized cells against 50,000 planned, with `COALESCE_SLOTS` at 6
  (`runs/sizing.rst`).
- Mutants. 22 of 30 are caught against a bar of 85%; the survivors are listed in
  `signoff/pending`.
- IR drop. 3.69% on VDD and 3.57% on VSS against 3%, at the SRAMs.
- RTL comparison. On the first routed layout 7,073 registers failed the comparison with the
  RTL, because synthesis had widened arrays and recoded a state register, so those flops
  lost their RTL names. The flow now does neither, and the synthesized netlist of the RTL of
  c1ed9c8 fails one register, `u_ingress.u_icrc.a_length_ok`, through an unreset flop that
  synthesis turns into a constant (`runs/rtl_comparison.rst`).
- `apb_penable` is not read, and two return-FIFO names in the crossing list match nothing
  in the final netlist.
- `signoff/pending` lists every sign-off item that is open, with its figure.

## Using the repository

The tools are those of the machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog and the `signoff` command, which is
the project's sign-off and is required. Debian's `rumur` is needed for `make model`.

| Command | What it does |
|---|---|
| `make check` | the test command run by CI: function checks, flow through global placement, early sign-off run, floorplan check |
| `make` | the flow from synthesis to GDS |
| `make eco` | the ECO alone: slew, capacitance and hold repair on the routed database, incremental routing, and the final report and GDS of the `eco` flow variant (not yet read by sign-off) |
| `make signoff` | everything from a clean checkout, the whole sign-off run in all three modes, and the project's own layout and netlist checks |
| `make views` | the hand-off views: GDS, netlist, LEF, Liberty and SPEF at each corner, the SDC of each mode and the pin list |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each restarting from the stage before it |
| `make placed-timing`, `make tree-trial` | timing at placement, and the clock tree trial |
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
