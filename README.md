# Marquetry-WPE

Marquetry-WPE is the RoCEv2 write-placement engine of a 2x200G SmartNIC. It takes RDMA
WRITE packets from the receive classifier on a 256-bit AXI4-Stream, checks each one
against its queue pair, memory key and page translation, verifies the ICRC, and places
the payload in host memory as AXI4 write bursts of up to 512 bytes, in PSN order within
each queue pair. It is one flat block, `wpe`, in ASAP7, with nine SRAMs and four clocks
(core 1.0625 GHz, host 1.125 GHz, APB 100 MHz, scan 100 MHz), closed in the modes
`func`, `shift` and `capture`. The chip carries two copies, one per port.

![Routed layout](runs/routed.png)

The picture is the routed layout with the M6 reserve (flow of 116e5aa, RTL of 2670e16),
drawn by `make picture` with cells in blue, SRAMs in grey and fill left out.

**Status: not signed off.** The best layout is the ECO stage's threshold-voltage swaps on
the routed layout with the M6 reserve (flow of 116e5aa, ECO stage of 715eb90, RTL of
2670e16). It passes setup at SS by 7.5 ps and hold by 0.9 ps in all three modes, read by
sign-off's `slack` alone (*ECO on the routed layout with the M6 reserve*, section *Swaps
alone*). Its clock tree is the base layout's, which misses clock-pin slew on one host leaf
whose registers lay in two groups 30 um apart. The other sign-off checks passed on the base
layout (*Routed run with the M6 reserve*) and have not read the swap-only layout. The tree
step of 70fb299 bounds each leaf to a 45 um span. In `make signoff` of 70fb299 from a
clean checkout, the routed layout has no clock leaf over 43.7 ps at TT on the flow's
extraction, and the ECO stage's swaps read setup +23.2 ps at SS and hold +3.1 ps at FF in
the flow's mode (*Clock leaf span*). That run had not passed its sign-off step, and
`runs/signoff.csv` has no row.

## Status by class

| Class | State | Figure | Record |
|---|---|---|---|
| Floorplan and outline | closed | 286.362 x 190.890 um (54,663.6 um2, aspect 1.500), starting utilization 51.8% | *Floorplan and outline* |
| Clock trees | open until sign-off reads the 45 um span tree | insertion 306.5 to 344.9 ps, skew 38.4 ps (`core_clk`), 46.8 ps (`shift`) at SS; 23 clock pins at 75.8 ps of slew at TT; with the 45 um leaf span, routed, no leaf over 43.7 ps at TT on the flow's extraction | *Routed run with the M6 reserve*, *Clock leaf span* |
| Setup at SS | closed on the swap-only ECO layout (`slack` only) | +7.5 ps; the base layout read -6.7 ps on 25 endpoints | *ECO on the routed layout with the M6 reserve* |
| Hold at SS, TT and FF | closed | +0.9 ps at FF, +13.9 ps at SS, every mode, on the swap-only ECO layout (+1.1 ps and +13.5 ps on the base) | *ECO on the routed layout with the M6 reserve* |
| Slew, capacitance, fanout | closed | worst slew 311.2 ps at FF (limit 320 ps) | *Routed run with the M6 reserve* |
| Static IR drop | closed | 1.18% VDD, 1.28% VSS (limit 3%, an estimate) | *Routed run with the M6 reserve* |
| DRC | closed | no marker beyond the rules that stock blocks break (116 of 580 windows) | *Routed run with the M6 reserve* |
| RTL comparison | closed | `rtl` passes on the routed netlist | *RTL comparison of the netlist* |

## Targets and results

Each row names its run. "M6 reserve run" is the routed run of the flow of 116e5aa from
the tree database of c10d0d1 (RTL of 2670e16), recorded in *Routed run with the M6
reserve*. "Run of c10d0d1" is the routed run recorded in *Routed run of the closure flow*. "Swap-only
ECO of 715eb90" is the ECO stage of that commit with `ECO_ROUTE=0` on the M6 reserve
run's layout, read by `signoff run --only slack` (*ECO on the routed layout with the M6
reserve*).

| Target | Limit | Result | Source |
|---|---|---|---|
| Ingress throughput (`ingress_beat_pct`) | at least 99.9 | 99.96 | M6 reserve run, sign-off `bench` (RTL and bench of 2670e16) |
| Commit latency (`commit_latency_max_cycles`) | at most 8 | 8 | same run |
| Bench | every run passes | 18 of 18 items | same run |
| RTL coverage, lines and branches | 90% | 98.63% and 98.23% | same run |
| Mutants, all modules and control | 85% and 70% | 93.3% and 90.0% | same run |
| Synthesized cells | size check 300,000 | 147,529 | same run |
| Outline | die at most 54,664 um2, aspect 1.49 to 1.51 | 286.362 x 190.890 um, 54,663.6 um2, 1.500 | same run |
| Starting utilization | 52% | 51.8% | run of c10d0d1, `2_start_utilization.rpt` |
| Floorplan check | 0 failed | 0 failed, 0 open | run of 7482c29 |
| Crossings and structure | pass | pass (13 of 13, 7 of 7) | M6 reserve run |
| RTL comparison (`rtl`) | every item passes | pass | M6 reserve run |
| Insertion, pin through controller, SS | under 350 ps | `func` 344.9 ps, `shift` 326.6 ps | M6 reserve run, `make clock-tree` |
| Skew over the registers | at most 80 ps | `core_clk` 38.4 ps, `host_clk` 37.9 ps, `shift` 46.8 ps at SS and 59.4 ps at FF | same |
| Clock-pin slew at TT | at most 60 ps | 75.8 ps on 23 of 23,011 pins, one host leaf; with the 45 um span, 43.7 ps on the slowest leaf (flow's extraction, not sign-off) | M6 reserve run, sign-off `clocks`; clean-checkout run of 70fb299, `make leaf-report` |
| Detailed route | no violation | 0 violations, 0 antenna violations | M6 reserve run |
| Setup, SS, routed | 0 | +7.5 ps on the swap-only ECO layout; -6.7 ps (25 endpoints) on the base | swap-only ECO of 715eb90, sign-off `slack`; M6 reserve run |
| Hold, routed | 0 | +0.9 ps at FF, +13.9 ps at SS, in every mode (swap-only ECO); +1.1 ps and +13.5 ps (base) | swap-only ECO of 715eb90, sign-off `slack`; M6 reserve run |
| Slew and capacitance | 320 ps, 23.04 fF | worst 311.2 ps and 15.9 fF | M6 reserve run, sign-off |
| Static IR drop (estimate) | 3% per rail | 1.18% VDD, 1.28% VSS | M6 reserve run, sign-off |
| DRC | no marker | none beyond the rules that stock blocks break (116 of 580 windows) | M6 reserve run, sign-off |
| SLVT share | at most 25% | 5.1% (utilization 53.8% at the end) | M6 reserve run, `make cell-mix` |
| Power at TT (estimate) | | 122.8 mW at the workload | M6 reserve run, sign-off `power` |
| Capture pulse simulation with delays | every window passes | 44 of 44 at SS and at FF; shortest core phase 440.8 ps of 470.5 ps at SS | M6 reserve run, `make pulse-sim` |
| Scan shift, four-state and capture simulations of the netlist | pass | pass | M6 reserve run, `make netlist-sims` |
| Bad-input cases of the layout checks | each check fails | each failed | M6 reserve run, `make layout-bad` |
| Hand-off views | every view read back | pass | M6 reserve run, `make views` |
| Sign-off in all three modes | SIGNOFF PASS | SIGNOFF FAIL: 22 passed; open slack, clocks, record; ir, drc and electrical failed only on pending rows of the run before, since removed | M6 reserve run, `make signoff-run` |

Figures that touch the SRAMs rest on their typical-only models and are estimates.

## What is open

- Sign-off. `make signoff` has not run to its end from a clean checkout. The run of
  70fb299 from a fresh clone routed with 0 violations and passed its ECO stage, and had
  not passed its sign-off step. In that run the flow took 3 h 12 min to the GDS
  (synthesis 4 min, floorplan 2 min, placement 13 min, tree 47 min, global route with
  repair 1 h 7 min, detailed route 50 min, final report and GDS 9 min) at 8 threads.
  The swap-only ECO stage with its report and GDS takes about 25 min, sign-off about
  80 min and the project's checks about 1 h 15 min. `runs/signoff.csv` has no row yet.
- Clock-pin slew on `host_tree_leaf_15_net`, whose routed wire reached 23 registers with
  75.8 ps of slew at TT (limit 60 ps). The leaf's registers lay in two groups 30 um apart,
  because the tree grouped leaves by count alone. The tree step now also bounds a leaf's
  span to 45 um. Routed, the slowest leaf reads 43.7 ps at TT on the flow's extraction
  (*Clock leaf span*), and sign-off's `clocks` has not read it. The ECO's split of the old leaf,
  routed alone with the two hold buffers of the same run, stopped twice on the same 50
  violations (19 in rows along the die's bottom edge on the hold buffers' scan-input
  nets, the rest around the split leaf), so the stage runs without its routed edits
  (`ECO_ROUTE = 0`).
- The swap-only ECO layout has been read by sign-off's `slack` alone. Setup passed by
  7.5 ps (`m_axi_wready` into `u_host.m_axi_wdata[46]`), and the fill path of
  `u_xlat.fill_entry[0]` into `u_xlat_way1`, which the earlier ECOs' full routes moved by
  about 20 ps, is no longer among the worst, with its LVT logic swapped to SLVT. Its
  five-buffer select chain stays.
- The ECO stage with full routes: the first ECO's GDS failed the rule deck, because the
  stage wrote its database after its own extraction; the second's full route took the
  fill path to -26.6 ps. The incremental global route takes the wires off every net of a
  cell swapped inside it, which is why those routes lost 1,524 nets and the route of the
  changed nets alone stopped at 3,068 violations; the swaps now run outside it (*ECO on
  the routed layout with the M6 reserve*).
- The tree step's two-pass hold repair (99484e5) was taken back out (eb80ddc): no layout
  had been routed with it, and the base layout, built with one pass at a 20 ps margin,
  passes hold at sign-off.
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
- CI took 25 minutes on 8aa9bdf from a fresh clone with an empty HOME. Synthesis (5 min),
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
