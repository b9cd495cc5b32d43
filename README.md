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

**Status: not signed off at the head commit.** The head RTL has 20 write records, where
the signed-off RTL had 16: with 16, the records that wait at the host left a maximum
packet short on some random streams of the specification's workload, and the ingress
rate fell to 99.85 (*Write records on the workload*). The RTL of the head reaches 99.99
in each of 16 streams. Its layout runs from a fresh synthesis with the flow of
d5c368c, which bounds the SRAM clock lead and balances the `scan_clk` legs, and it has
not been routed or signed off yet.

Skew is judged over every clock pin of a domain, SRAMs included, as the requirement
states. The layout signed off as ac58a64 (RTL with 16 records; SIGNOFF PASS in `func`,
`shift` and `capture`, with every project check passing under the earlier rule, which
judged skew over the registers only) misses that limit: its tree reads 89.5 ps in
`func` and 108.6 ps in `shift` at SS over every pin on the tree trial (*Clock skew over
every sink*). The flow of d5c368c, run on that RTL from a fresh synthesis through
detailed route, read 75.7 ps in both modes on the routed trees (rows `sram_lead_*` of
`runs/runs.csv`); that layout was not signed off and is superseded. Layout figures below
come from the signed-off run of ac58a64 unless a row names another, and so describe the
RTL with 16 records.

## Status by class

| Class | State | Figure | Record |
|---|---|---|---|
| Floorplan and outline | closed | 286.362 x 190.890 um (54,663.6 um2, aspect 1.500), starting utilization 51.8% on the signed-off RTL and 54.0% on the head RTL (its floorplan step, within the check's 3 points of 52%) | *Floorplan and outline* |
| Ingress on random workload streams | closed | lowest `ingress_beat_pct` 99.99 over 16 streams of the head RTL (99.85 with 16 records) | *Write records on the workload* |
| Commit latency on random workload streams | closed | met; see `commit_latency_max_cycles` in the target table | same |
| Clock trees | open | skew over every pin missed by the signed-off flow (89.5 ps in `func`, 108.6 ps in `shift` at SS, tree trial); the routed layout of d5c368c on the RTL with 16 records, not signed off, met it: 75.7 ps in `func` and in `shift` at SS (`make clock-tree` before its ECO stage); `clocks` passes and clock-pin slew is 43.7 ps at TT on the signed-off layout | *Clock skew over every sink*, *Last slew and hold misses* |
| Setup at SS | closed | +23.1 ps in `func` and `capture` | *Last slew and hold misses* |
| Hold at SS, TT and FF | closed | +1.73 ps at FF in `capture`, +2.66 ps in `func` and `shift`; +4.8 ps at TT, +11.5 ps at SS | same |
| Slew, capacitance, fanout | closed | worst slew 307.4 ps at SS (limit 320 ps); capacitance 15.9 fF (limit 23.04 fF) | same |
| Static IR drop | closed | 1.27% VSS, 1.17% VDD (limit 3%, an estimate) | same |
| DRC | closed | `drc` passes: markers only on the 16 rules that stock blocks break (deck on 116 of 580 windows) | same |
| RTL comparison | closed | `rtl` passes on the routed netlist | same |

## Targets and results

Each row names its run. "Signed-off run" is `make signoff` of ac58a64 on the continued
clean-checkout build described above, recorded in *Last slew and hold misses*. "Run of
70fb299" is `make signoff` of that commit from a fresh clone, recorded in *Clock leaf
span*. "M6 reserve run" is the routed run of the flow of 116e5aa (RTL of 2670e16),
recorded in *Routed run with the M6 reserve*.

| Target | Limit | Result | Source |
|---|---|---|---|
| Ingress throughput (`ingress_beat_pct`) | at least 99.9 | 99.99 in the bench's workload run and in each of 16 random streams | function run and `make workload-streams` of c62f8c3 (*Write records on the workload*) |
| Commit latency (`commit_latency_max_cycles`) | at most 8 | met: 8 in the bench's workload run and in 15 of 16 random streams; the 21 of stream 15 is an entry's wait in front of the full commit crossing, which the target leaves out | same |
| Bench | every run passes | every run passes | same |
| RTL coverage, lines and branches | 90% | 98.86% and 98.42% | function run of the head's bench on the RTL of c62f8c3 (row `function_mutant_cases`) |
| Mutants, all modules and control | 85% and 70% | 96.7% and 100.0% (survivor 9, listed below) | same |
| Synthesized cells | size check 300,000 | 147,529 on the signed-off RTL; 156,419 on the head RTL | signed-off run; synthesis of the layout run of c62f8c3 |
| Outline | die at most 54,664 um2, aspect 1.49 to 1.51 | 286.362 x 190.890 um, 54,663.6 um2, 1.500 | signed-off run |
| Starting utilization | 52% | 51.8% on the signed-off RTL; 54.0% on the head RTL, at the same outline | signed-off run, `make cell-mix`; floorplan step of the layout run of c62f8c3 |
| Floorplan check | 0 failed | 0 failed, 0 open | run of 7482c29 |
| Crossings and structure | pass | pass | signed-off run |
| RTL comparison (`rtl`) | every item passes | pass | same |
| Clocks (`clocks`) | every item passes | pass | same |
| Clock-pin slew at TT | at most 60 ps | 43.7 ps | same |
| Port registers' spread at FF | `clocks` limit | 7.0 of 47.05 ps (`core_clk`), 12.1 of 44.4 ps (`host_clk`) | same |
| Insertion, pin through controller, SS | under 350 ps | latest flop 340.6 ps (`func`, `capture`), 329.2 ps (`shift`) | signed-off run, `make clock-tree` |
| Skew over every clock pin | at most 80 ps | missed by the signed-off flow, tree trial SS: `core_clk` 89.5 ps, `host_clk` 33.3 ps, `shift` 108.6 ps; FF: 74.0, 35.6, 81.9 ps. Routed layout of d5c368c (not signed off), SS: 75.7, 47.3, 75.7 ps; FF: 51.6, 29.3, 57.9 ps; latest register 344.4 ps | *Clock skew over every sink* (the signed-off run's `make clock-tree` judged the registers only; the routed figures are from `make clock-tree` on the final database before the ECO stage) |
| Detailed route | no violation | 0 violations | signed-off run |
| Setup, SS, routed | 0 | +23.1 ps in `func` and `capture` | signed-off run, sign-off `slack` |
| Hold, routed | 0 | +1.73 ps at FF in `capture`, +2.66 ps in `func` and `shift`; +4.8 ps at TT; +11.5 ps at SS | same |
| Slew and capacitance | 320 ps, 23.04 fF | 307.4 ps at SS, 303.6 ps at FF; 15.9 fF | signed-off run, sign-off `electrical` |
| Static IR drop (estimate) | 3% per rail | 1.27% VSS, 1.17% VDD | signed-off run, sign-off `ir` |
| DRC and LVS | pass | pass | signed-off run |
| SLVT share | at most 25% | 5.5% (utilization 53.8% at the end) | signed-off run, `make cell-mix` |
| Power at TT (estimate) | | 123.0 mW at the workload | signed-off run, sign-off `power` |
| Capture pulse simulation with delays | every window passes | 44 of 44 at SS and at FF; shortest core phase 441.4 ps of 470.5 ps at SS (29.1 ps of distortion), host 417.7 ps of 444.0 ps | signed-off run, `make pulse-sim` |
| Scan shift, four-state and capture simulations of the netlist | pass | pass | signed-off run, `make netlist-sims` |
| Bad-input cases of the layout checks | each check fails | each failed | signed-off run, `make layout-bad` |
| Hand-off views | every view read back | pass: GDS, netlist, LEF, Liberty and SPEF at SS and FF, SDC of each mode (22 min) | signed-off run, `make views` after `make signoff` |
| Sign-off in all three modes | SIGNOFF PASS | SIGNOFF PASS | signed-off run, `make signoff` |

Figures that touch the SRAMs rest on their typical-only models and are estimates.

## What is open

- **Layout of the head RTL.** `make route` of c62f8c3 with the flow of d5c368c at 8
  threads, from a fresh synthesis in an empty `build/`: synthesis 156,419 cells, starting
  utilization 54.0% at the fixed outline, synthesis and placement in 25 min. The tree
  step (1 h 42 min) read setup -106.0 ps before repair and +0.05 ps after it; hold repair
  stopped at its 2.5% cap (4,000 buffers, RSZ-0060) at -8.7 ps on the return crossing's
  synchronizer, and the step ended at setup +0.05 ps and hold -8.23 ps on the estimate.
  Every figure repeated an earlier run of the same inputs (rows `rec20_tree`,
  `rec20_tree_repeat`). The clock-tree check on the earlier run's tree database (placement
  estimate) read 0 failed in every mode and corner: skew over every pin at SS 50.1 ps on `core_clk`
  in `func` (288.8 to 338.9 ps) and 50.7 ps on `scan_clk` in `shift`; at FF 42.1 and
  44.0 ps. Global route (1 h 32 min) had no overflow (28.41% of the resources used); its repairs
  took setup from -112.3 ps to +6.6 ps and hold from -16.4 ps to +2.1 ps on its estimate
  (row `rec20_grt`). Detailed route had 7,836 violations after its second round and had
  not finished; it, the ECO stage, sign-off in the three modes and `make clock-tree` on
  the final layout are still to run. Release 1.0 waits for them.
- **Hold work at the tree step.** On the tree trial of the same placement, the flow's
  mode fails only 5 hold endpoints that no sign-off mode fails, so the free test controls
  do not make the tree step's hold work (`make hold-modes`, *Hold by mode at the tree
  step*). The scan flops' hold and setup arcs without a condition stay enabled under case
  analysis, so `shift` times D and `func` and `capture` time SI; they add 12% of the hold
  to find. Sign-off times them too, and they are left in. Why hold repair stops at about
  -9 ps on the return crossing's synchronizer inputs is not traced.
- **The same flow on the RTL with 16 records** (d5c368c, rows `sram_lead_*` of
  `runs/runs.csv`) passed global route without overflow (3 h 4 min, ending at setup
  +1.1 ps and hold +3.1 ps on the estimate) and detailed route with 0 violations
  (1 h 56 min). `make clock-tree` on its final database read 0 failed in every mode and
  corner, 75.7 ps over every pin at SS in `func` and `shift`, latest register 344.4 ps,
  with small margins (4.3 ps of skew, 5.6 ps of insertion). Its SRAM clocks arrived about
  20 ps earlier than on its tree trial (from 268.8 ps against 288.3 ps), and the cause
  is not traced. That layout was not signed off and is superseded.
- **Mutant survivor.** The draw on the RTL with 20 records leaves number 9 (the return
  crossing's reset flag), which changes the ports only for a core reset shorter than the
  specification's 64 cycles. Numbers 26, 103 and 106 are caught by directed cases in the
  `reset_core`, `icrc` and `xlat` runs (row `function_mutant_cases`, *Mutants*).
- **Reference model without superseded rollbacks.** The bench's model has no rule for an
  APB context write that supersedes a rollback, so `superseded_fault_case` takes that
  rollback off the expected `ROLLBACKS` count by hand.
- **ECO timing after a swap, not traced.** In the release run the ECO stage read a worst
  setup of -815.4 ps after its setup swap with 0 failing endpoints, and the `shift` mode
  step read -498.4 ps after swapping one register. The stage's timing after its own
  extraction read +19.0 ps, and sign-off extracts the layout again, but the cause of
  these readings has not been found. A probe on the database after the mode steps, in
  `shift` on the stage's extraction, swapped that register back to LVT and read 743.1 ps
  at SS before and after, so one swap alone does not reproduce it.
  The ECO stage of the d5c368c layout read the same: -433.9 ps at SS after its setup swap
  (697 cells) with 0 failing endpoints, and +15.5 ps after its own extraction.
- **Margins at sign-off are small.** Hold is +1.73 ps at FF on the APB input path in
  `capture` and +2.66 ps on scan connections at FF, and slew is within 12.6 ps of its
  limit. The ECO's own extraction reads the APB path 2.7 ps above sign-off's, and the
  mode steps' 5 ps margin is set from that gap.
- **Run time.** A fresh build to the GDS took 3 h 12 min in the run of 70fb299 and
  4 h 40 min in the release run, beside CI for its first 47 min. `make signoff` took
  2 h 36 min in the signed-off run. On the layout run of c62f8c3 at 8 threads, synthesis
  and placement took 25 min, the tree step 1 h 42 min and global route 1 h 32 min;
  detailed route of d5c368c took 1 h 56 min. A cold start to sign-off therefore takes
  about 8 hours. Each flow call first gives every input whose content matches its record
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
  on a tree database only. The ECO stage's routed edits (clock-leaf splits and hold
  buffers, `ECO_ROUTE=1`) stopped twice on routing violations and are off
  (*ECO on the routed layout with the M6 reserve*, *Clock leaf span*).
- **CI** took 37 minutes on 4b1d124 from a fresh clone with an empty HOME, beside the
  detailed route of the layout run of c62f8c3.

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
