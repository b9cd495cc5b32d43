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

**Status: SIGNOFF PASS, on a continued clean-checkout build; not yet from a fresh clone
of its commit.** `make signoff` of ac58a64 (RTL of 2670e16) ran as one target and ended
with SIGNOFF PASS in `func`, `shift` and `capture`, and every project check passed in
the same target. Its build is that of a fresh clone of 70fb299 with an empty `build/`,
carried on in the same clone: the last step of the global-route stage (a second slew
repair) and everything after it were redone with the flow of ac58a64, whose earlier
stages are those of 70fb299 (*Last slew and hold misses*). A `make signoff` of the
same commit from a fresh clone has not finished, so release 1.0 is not made. Setup at SS
is +23.1 ps, hold +1.73 ps at FF, the worst slew 307.4 ps against 320 ps. The figures
below come from that run unless a row names another.

## Status by class

| Class | State | Figure | Record |
|---|---|---|---|
| Floorplan and outline | closed | 286.362 x 190.890 um (54,663.6 um2, aspect 1.500), starting utilization 51.8% | *Floorplan and outline* |
| Clock trees | closed | `clocks` passes, clock-pin slew 43.7 ps at TT (limit 60 ps); `make clock-tree` 0 failed in every mode | *Clock leaf span*, *Last slew and hold misses* |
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
| Ingress throughput (`ingress_beat_pct`) | at least 99.9 | 99.96 | signed-off run, sign-off `bench` |
| Commit latency (`commit_latency_max_cycles`) | at most 8 | 8 | same |
| Bench | every run passes | every run passes | same |
| RTL coverage, lines and branches | 90% | 98.63% and 98.23% | same |
| Mutants, all modules and control | 85% and 70% | 93.3% and 90.0% | same |
| Synthesized cells | size check 300,000 | 147,529 | same |
| Outline | die at most 54,664 um2, aspect 1.49 to 1.51 | 286.362 x 190.890 um, 54,663.6 um2, 1.500 | same |
| Starting utilization | 52% | 51.8% | signed-off run, `make cell-mix` |
| Floorplan check | 0 failed | 0 failed, 0 open | run of 7482c29 |
| Crossings and structure | pass | pass | signed-off run |
| RTL comparison (`rtl`) | every item passes | pass | same |
| Clocks (`clocks`) | every item passes | pass | same |
| Clock-pin slew at TT | at most 60 ps | 43.7 ps | same |
| Port registers' spread at FF | `clocks` limit | 7.0 of 47.05 ps (`core_clk`), 12.1 of 44.4 ps (`host_clk`) | same |
| Insertion, pin through controller, SS | under 350 ps | latest flop 340.6 ps (`func`, `capture`), 329.2 ps (`shift`) | signed-off run, `make clock-tree` |
| Skew over the registers | at most 80 ps | SS: `core_clk` 37.1 ps, `host_clk` 42.4 ps, `shift` 50.0 ps; FF: 31.0, 34.7, 58.1 ps | same |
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

- A `make signoff` of ac58a64 from a fresh clone with an empty `build/`. The signed-off
  run reused the stages of a fresh clone of 70fb299 up to global route; the fresh clone
  of ac58a64 runs the second slew repair inside the global-route stage, where the
  estimate differs from the separate session's by 0.9 ps, so its layout will differ and
  its sign-off is still to be read. It had reached its detailed route when these figures
  were written; its global-route stage matched the earlier run's figures up to hold
  repair, and its final slew repair put 106 buffers on 60 nets (hold +3.5 ps on the
  estimate).
  Release 1.0 waits for it.
- Margins at sign-off are small: +1.73 ps of hold at FF on the APB input path in
  `capture`, +2.66 ps on scan connections at FF, and slew within 12.6 ps of its limit.
  The ECO's own extraction reads the APB path 2.7 ps above sign-off's; the mode steps'
  5 ps margin is set from that gap.
- Last two misses, closed (*Last slew and hold misses*). The slew of `net19820`, 71 loads
  spread over 17 x 23 um, read 240.3 ps on the global-route estimate and 333.5 ps at FF
  on sign-off's extraction; the global-route stage now ends with a second slew repair
  with a 30% margin. The hold of `apb_pwdata[14]` in `capture` is seen only with the
  mode's APB budgets on `scan_clk`; an ECO step in each sign-off mode now swaps such
  capturing registers to the flavour that needs less hold. The first trial of that step
  showed that the ECO counted a path's cells from its clock source, so clock buffers
  were taken for logic; they are now counted from the start point.
- Run times at 8 threads: from the global-route database to the GDS 1 h 8 min
  (detailed route 58 min at 26.0 GB); then `make signoff` 2 h 36 min: the ECO stage
  with its mode steps, report and GDS 33 min, the sign-off command with the project's
  clock-tree, cell-mix and netlist checks beside it 78 min, the pulse simulation and the
  bad-input checks 45 min. The flow to the GDS took 3 h 12 min in the run of 70fb299.
  `runs/signoff.csv` was written by `signoff run --record` in the signed-off run.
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
- CI took 25 minutes on 8aa9bdf alone, and 40 minutes on af4eccc beside a flow run and
  `make views`, from a fresh clone with an empty HOME. Synthesis (5 min),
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
| `make eco` | the ECO stage on the routed database: threshold-voltage swaps for setup and hold in the flow's mode, then a hold step in each sign-off mode (`shift`, `capture`, `func`), none of which changes a wire, and the final report and GDS of the `eco` flow variant, which sign-off reads (`ECO_ROUTE=1` adds clock-leaf splits and hold buffers, routed alone; it is off) |
| `make signoff` | everything from a clean checkout: the flow, the ECO stage, the whole sign-off run in all three modes with its figures written to `runs/signoff.csv`, the project's clock-tree, cell-mix and netlist checks beside it, then the pulse simulation and the checks on bad inputs |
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
