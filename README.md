# Marquetry-WPE

Marquetry-WPE is the RoCEv2 write-placement engine of a 2x200G SmartNIC. It takes RDMA
WRITE packets from the receive classifier on a 256-bit AXI4-Stream, checks each one
against its queue pair, memory key and page translation, verifies the ICRC, and places
the payload in host memory as AXI4 write bursts of up to 512 bytes, in PSN order within
each queue pair. It is one flat block, `wpe`, in ASAP7, with nine SRAMs and four clocks
(core 1.0625 GHz, host 1.125 GHz, APB 100 MHz, scan 100 MHz), closed in the modes
`func`, `shift` and `capture`. The chip carries two copies, one per port.

![Routed layout](runs/routed.png)

The picture is the ECO layout of the signed-off run below, drawn by `make picture` with
cells in blue, SRAMs in grey and fill left out.

**Status: signed off (SIGNOFF PASS in `func`, `shift` and `capture`).** The RTL of c62f8c3 (20 write
records, which keep a maximum packet from running short of records on the
specification's workload: lowest `ingress_beat_pct` 99.99 over 16 random streams, where
16 records read 99.85) was laid out from a fresh synthesis with the flow of d5c368c and
the ECO stage of cd14cb3, and `make signoff` ran on that layout (the *signed-off run*,
*Layout and sign-off with 20 write records*). Skew is judged over every clock pin of a
domain, SRAMs included, as the requirement states, and the signed-off layout reads at
most 61.5 ps at SS in every mode, with the latest clock pin at 336.8 ps.

## Status by class

| Class | State | Figure | Record |
|---|---|---|---|
| Floorplan and outline | closed | 286.362 x 190.890 um (54,663.6 um2, aspect 1.500), starting utilization 54.0% (within the check's 3 points of 52%) | *Floorplan and outline* |
| Ingress on random workload streams | closed | lowest `ingress_beat_pct` 99.99 over 16 streams (99.85 with 16 records) | *Write records on the workload* |
| Commit latency on random workload streams | closed | met; see `commit_latency_max_cycles` in the target table | same |
| Clock trees | closed | skew over every clock pin at most 61.5 ps at SS and 47.3 ps at FF in every mode; latest clock pin 336.8 ps; `clocks` passes, clock-pin slew 49.6 ps at TT | *Layout and sign-off with 20 write records* |
| Setup at SS | closed | +16.1 ps in `func` and `capture` | same |
| Hold at SS, TT and FF | closed | +1.55 ps at FF in every mode; +7.2 ps at TT and +9.8 ps at SS in `shift` | same |
| Slew, capacitance, fanout | closed | worst slew 287.7 ps at FF (limit 320 ps) after the ECO stage's slew splits; capacitance 18.6 fF (limit 23.04 fF) | same |
| Static IR drop | closed | 1.92% VDD, 1.67% VSS (limit 3%, an estimate) | same |
| DRC and LVS | closed | `drc` passes (44,890 markers on the 16 rules that stock blocks break, deck on 116 of 580 windows); `lvs` passes | same |
| RTL comparison | closed | `rtl` passes on the routed netlist | same |
| Release | open | `make release` (release bars and the hand-off views) has not run on this layout | *What is open* |

## Targets and results

Each row names its run. "Signed-off run" is `make signoff` of cd14cb3 on the layout
described above, recorded in *Layout and sign-off with 20 write records*.

| Target | Limit | Result | Source |
|---|---|---|---|
| Ingress throughput (`ingress_beat_pct`) | at least 99.9 | 99.99 in the bench's workload run and in each of 16 random streams | signed-off run, `goals`; `make workload-streams` of c62f8c3 (*Write records on the workload*) |
| Commit latency (`commit_latency_max_cycles`) | at most 8 | met: 8 in the bench's workload run and in 15 of 16 random streams; the 21 of stream 15 is an entry's wait in front of the full commit crossing, which the target leaves out | same |
| Bench | every run passes | 18 of 18 | signed-off run, `bench` |
| RTL coverage, lines and branches | 90% | 98.86% and 98.42% | function run of the RTL of c62f8c3 (row `function_mutant_cases`) |
| Mutants, all modules and control | 85% and 70% | 96.7% and 100.0% (survivor 9, listed below) | same |
| Synthesized cells | size check 300,000 | 156,410 in sign-off's count (156,419 in the flow's synthesis report) | signed-off run |
| Outline | die at most 54,664 um2, aspect 1.49 to 1.51 | 286.362 x 190.890 um, 54,663.6 um2, 1.500 | signed-off run |
| Starting utilization | 52% | 54.0%, at the fixed outline | signed-off run, `make cell-mix` |
| Floorplan check | 0 failed | 0 failed, 0 open | run of 7482c29 |
| Crossings and structure | pass | pass | signed-off run |
| RTL comparison (`rtl`) | every item passes | pass | same |
| Clocks (`clocks`) | every item passes | pass | same |
| Clock-pin slew at TT | at most 60 ps | 49.6 ps | same |
| Port registers' spread at SS | `clocks` limit | 15.2 of 47.05 ps (`core_clk`), 11.5 of 44.4 ps (`host_clk`) | same |
| Insertion, pin through controller, SS | under 350 ps | latest clock pin 336.8 ps (`func`, `capture`), 333.3 ps (`shift`) | signed-off run, `make clock-tree` |
| Skew over every clock pin | at most 80 ps | SS: `core_clk` 61.5 ps, `host_clk` 43.6 ps, `pclk` 10.0 ps, `scan_clk` in `shift` 61.5 ps; FF: 46.0, 31.8, 8.4 and 47.3 ps | signed-off run, `make clock-tree` on every clock pin, SRAMs included |
| Detailed route | no violation | 0 violations | signed-off run, `routing` |
| Setup, SS, routed | 0 | +16.1 ps in `func` and `capture`, +743.1 ps in `shift` | signed-off run, sign-off `slack` |
| Hold, routed | 0 | +1.55 ps at FF in every mode; +7.2 ps at TT and +9.8 ps at SS in `shift` | same |
| Slew and capacitance | 320 ps, 23.04 fF | 287.7 ps at FF, 278.7 ps at SS; 18.6 fF | signed-off run, sign-off `electrical` |
| Static IR drop (estimate) | 3% per rail | 1.92% VDD, 1.67% VSS | signed-off run, sign-off `ir` |
| DRC and LVS | pass | pass | signed-off run |
| SLVT share | at most 25% | 6.0% (10,313 of 172,486 cells) | signed-off run, `make cell-mix` |
| Power at TT (estimate) | | 125.9 mW at the workload | signed-off run, sign-off `power` |
| Capture pulse simulation with delays | every window passes | 44 of 44 at SS and at FF; shortest core phase 442.0 ps of 470.5 ps at SS (28.5 ps of distortion), host 417.5 ps of 444.0 ps | signed-off run, `make pulse-sim` |
| Scan shift, four-state and capture simulations of the netlist | pass | pass | signed-off run, `make netlist-sims` |
| Bad-input cases of the layout checks | each check fails | each failed | signed-off run, `make layout-bad` |
| Hand-off views | every view read back | not built for this layout | `make views` not run |
| Sign-off in all three modes | SIGNOFF PASS | SIGNOFF PASS (28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record) | signed-off run, `make signoff` |

Figures that touch the SRAMs rest on their typical-only models and are estimates.

## What is open

- **Release.** `make release`, which applies the sign-off command's release bars,
  compares the figures with `runs/signoff.csv` and builds and reads back the hand-off
  views, has not run on the signed-off layout, so the views are not built for it and no
  release is tagged. The sign-off command refuses to record figures in a release run,
  so `make signoff` records them and `make release` compares them.
- **Slew on the global-route estimate.** The signed-off layout needed the ECO stage's
  slew splits: on the routed extraction one net of 167 loads read 374.3 ps at FF at its
  far pins, where the global-route stage's final slew repair, which keeps 30% under the
  limit on its estimate, had passed it. The stage split 8 nets with 12 buffers and
  routed them again. Why the estimate read that net at least 67% faster than the
  extraction was not traced.
- **Hold work at the tree step.** On the tree trial of the same placement, the flow's
  mode fails only 5 hold endpoints that no sign-off mode fails, so the free test controls
  do not make the tree step's hold work (`make hold-modes`, *Hold by mode at the tree
  step*). The scan flops' hold and setup arcs without a condition stay enabled under case
  analysis, so `shift` times D and `func` and `capture` time SI; they add 12% of the hold
  to find. Sign-off times them too, and they are left in. Why hold repair stops at about
  -9 ps on the return crossing's synchronizer inputs is not traced.
- **Mutant survivor.** The draw on the RTL with 20 records leaves number 9 (the return
  crossing's reset flag), which changes the ports only for a core reset shorter than the
  specification's 64 cycles. Numbers 26, 103 and 106 are caught by directed cases in the
  `reset_core`, `icrc` and `xlat` runs (row `function_mutant_cases`, *Mutants*).
- **Reference model without superseded rollbacks.** The bench's model has no rule for an
  APB context write that supersedes a rollback, so `superseded_fault_case` takes that
  rollback off the expected `ROLLBACKS` count by hand.
- **ECO timing after a swap, not traced.** In the signed-off run the ECO stage read a
  worst setup of -460.7 ps at SS after its setup swap with 0 failing endpoints, and
  +16.1 ps after its own extraction; sign-off extracts the layout again. Earlier layouts
  read the same (-815.4 ps and -433.9 ps after the swap). A probe on an earlier
  database, in `shift` on the stage's extraction, swapped one register back to LVT and
  read the same figure before and after, so one swap alone does not reproduce it. The
  cause has not been found.
- **Margins at sign-off are small.** Hold is +1.55 ps at FF in every mode, on a scan connection
  inside `u_coalescer`; the APB input path in `capture`, after the mode step's register
  swap, is the worst hold at TT (+10.4 ps) and SS (+20.8 ps). Setup is +16.1 ps at SS, and slew is within 32.3 ps of its
  limit. The ECO stage's own extraction read the same hold (+1.5 ps at FF).
- **Run time.** On this machine at 8 threads, from an empty `build/`: synthesis and
  placement 25 min, the tree step 1 h 42 min, global route 1 h 32 min, detailed route
  1 h 10 min, the final report 12 min, the ECO stage with its route and mode steps
  1 h 7 min, and `make signoff` 1 h 58 min (the sign-off command 1 h 25 min beside the project's checks, then the pulse simulation and its bad input), so a cold start to sign-off takes
  about 7 hours. Each flow call first gives every input whose content matches its record
  in `build/flow/input_dates.txt` the date recorded with it, and the ECO stage keeps a
  content stamp, so a build carried into a new checkout redoes only the stages whose
  inputs changed.
- **Size.** About 156,000 synthesized cells against 50,000 planned, with
  `COALESCE_SLOTS` at 6 (*Sizing of the coalescing slots*).
- **SRAM clock delay cells.** The first round of `sram_clocks.tcl` assumes 14 ps a cell
  against the 17.8 ps measured, so the six trimmed SRAM clocks end 7 to 19 ps past their
  floors, and that much lead is given up at their inputs.
- **Design weakness without a bench case.** A packet of the same QP that starts in the
  cycle in which its write's background close is picked still joins the write, and the
  close is dropped. For the idle close the write then closes `IDLE_TIMEOUT` cycles after
  that packet, and the bench case `idle_join_case` passes (the longest close measured was
  37 core cycles against its bound of 48). The close that a Last without payload requests
  has the same one-cycle window. Back-to-back packets of one QP do not reach it, so no
  bench case covers it, and if a join did happen there the first message's bytes would
  share a burst with the next message's. The other listed weaknesses (indirect table
  accesses against back-to-back two-beat packets, the full four-entry context write
  buffer, `s_axis_tready` falling with rows free when write records run out, packets
  without payload, a Middle or Last behind the expected PSN with no open message) each
  have a passing bench case.
- **Trials not carried into the flow.** The host `scan_clk` leg balanced at FF was tried
  on a tree database only. The ECO stage's other routed edits (clock-leaf splits and
  hold buffers, `ECO_ROUTE=1`) stopped twice on routing violations and are off
  (*ECO on the routed layout with the M6 reserve*, *Clock leaf span*); its slew splits
  are routed whenever one is made.
- **CI** took 33 minutes on d1338d1 from a fresh clone with an empty HOME.

## Using the repository

The tools are those of the machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog and the `signoff` command, which is
the project's sign-off and is required. Debian's `rumur` is needed for `make model`.

| Command | What it does |
|---|---|
| `make check` | the test command run by CI: function checks, the workload over 16 random streams and its bad input, flow through global placement, early sign-off run, floorplan check |
| `make workload-streams` | the bench's workload run over seeds 1 to 16 (Verilator build by `tests/bench_build.sh`), each stream required to reach `ingress_beat_pct` 99.9; `make workload-streams-bad` must fail on the design with 16 write records |
| `make interleave` | the interleaved-message probe: `COALESCE_SLOTS` messages round robin for several packet sizes, aligned and at random offsets, with bursts against windows and beats a cycle (outside CI) |
| `make small-packets` | the small-packet probe: streams of RDMA WRITE Only packets of one size and window offset, back to back, for each row of the specification's table *Beats accepted with small packets*, over four seeds (outside CI) |
| `make` | the flow from synthesis to GDS |
| `make eco` | the ECO stage on the routed database: threshold-voltage swaps for setup and hold in the flow's mode, then a hold step in each sign-off mode (`shift`, `capture`, `func`), none of which changes a wire, and the final report and GDS of the `eco` flow variant, which sign-off reads (`ECO_ROUTE=1` adds clock-leaf splits and hold buffers, routed alone; it is off) |
| `make signoff` | everything from a clean checkout: the flow, the ECO stage, the whole sign-off run in all three modes with its figures written to `runs/signoff.csv`, and beside it the project's clock-tree, cell-mix and netlist checks with their bad-input cases, then the pulse simulation and its bad-input case |
| `make release` | `make signoff` under the sign-off command's release bars, with the hand-off views built and read back after it |
| `make pulse-sim` | the capture pulse simulation of the routed netlist with delays from sign-off's parasitics at SS and FF (part of `make signoff`) |
| `make pin-order` | `doc/pin_order.rst` from the routed database |
| `make views` | the hand-off views: GDS, netlist, LEF, Liberty and SPEF at each corner and the SDC of each mode, each read back |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each restarting from the stage before it |
| `make placed-timing`, `make tree-trial` | timing at placement, and the clock tree trial |
| `make hold-modes` | the hold endpoints below zero on the tree trial in the flow's mode and in each sign-off mode, summed by pin and startpoint, with the endpoints that only the flow's mode fails (outside CI) |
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
