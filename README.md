# mts: memory-trace sort and continuity block

`mts` sorts a memory trace by address and checks its continuity. Chunks of
1,024 records arrive on a 512-bit AXI4-Stream, four records a beat. The block
sorts each chunk with a stable radix sort in eight 4-bit passes, four records a
cycle, between two tiles of four `fakeram_256x128` SRAMs, and then compares
every record with its predecessor. The sorted records leave on a 640-bit
stream as 160-bit rows that carry the same-address flag, the two 16-bit range
limbs and the read-after-write and ordering faults; release 1.1 also flags a
faulty chunk in its last row (`chunk_fault`). An AXI4-Lite port on
`cfg_clk` starts the block and reads its chunk and fault counters. The block
is hardened in ASAP7 as one flat macro at 1.0 GHz.

![Routed block: tile A along the north edge, tile B along the south edge, the band between them](runs/route.png)

The picture is the routed block of release 1.0, without the supply nets. The
placed block is in `runs/place.png`.

## Release 1.2, in work

Release 1.2 re-implements the block with release 1.1's function on the same
outline, pins, macros and power grid, to take back the clock power and hold
buffers that release 1.1's clock gate split costs. ECO 1's RTL, model and
testbench changes are now part of `rtl/`, `model/` and `tb/`, so the CI and
`make signoff` run the bench, mutants, coverage, equivalence and gate
simulation on them directly. ECO 1's scripts and its sign-off configuration
left the tree with that change, and release 1.1 is rebuilt from its own commit
(below). Release 1.2 is not signed off yet, and release 1.1 is the signed-off
release.

## Release 1.1

Release 1.1 is release 1.0 with ECO 1, which drives `chunk_fault` on
`m_axis_tdata[613]`: 1 in row 3 of a chunk's last beat when any row of the
chunk has a read-after-write or ordering fault (`doc/interface.rst`, Egress
row). It is made on the routed database of release 1.0 by the scripts in
`eco/`, without moving any cell of the release: the RTL, model and testbench
changes are the patch `eco/eco1.patch`, applied to a copy, and the layout
change adds one scan flip-flop and eight gates in the east column, removes the
tie cell of that pin and routes 50 nets again, 49 of which come out with new
wiring (`runs/eco1.rst`). Its sign-off
configuration is `signoff/mts_eco1.toml`, with the same locked limits, a
frozen table against release 1.0 and the ECO's own size goals.

Release 1.1 is rebuilt by `make signoff` in a clean clone at commit
`adfd821`, the last commit whose tree holds the ECO's scripts in `eco/`. It
was signed off by one `make signoff NUM_CORES=8 RECORD=1` in a clean clone
(2 h 56 min on 8 threads), with the ECO's stages at commit `e2940b9`, which first rebuilt release 1.0 from the RTL with no stage reused. Release 1.0 gave
SIGNOFF PASS `mts` with 28 checks passed and its own checks and views check
passing, with the same figures as before. The ECO gave SIGNOFF PASS
`mts_eco1` with 29 checks passed, among them `frozen` (ports, pins, pin order,
outline, placement and clock tree of release 1.0 kept), equivalence with the
patched RTL's synthesis, gate simulation, bench, coverage and mutants on the
patched RTL, and the goals `nets_rerouted` (49 of at most 585) and
`cells_added` (9 of at most 20). On the ECO'd block the own checks, the views
check and the floorplan check pass. `signoff run --release` on that build then
gave SIGNOFF PASS for both, `mts_eco1` with 30 checks passed and `mts` with
29, the record compared in each. The clone was at commit `622dff7` when the
run began and was brought to `e2940b9`, which changed only ECO scripts, the
ECO's configuration and documents, before the ECO's stages ran. The records
are `runs/eco1.rst` and the integration notes of release 1.1,
`doc/integration_eco1.rst`. Nothing is listed in `signoff/pending`.

The picture is release 1.0; release 1.1 differs from it by nine cells in the
east column and the wires of 49 nets.

## Release 1.0

Release 1.0 is the block as built by `make signoff RECORD=1` in a clean clone
at commit `e9a5594`, the fourth whole sign-off run. The sign-off command ends
in SIGNOFF PASS on `mts` with 28 checks passed, and the project's own checks
and the views check pass. `signoff run signoff/mts.toml --release` on that
build ends in SIGNOFF PASS with 29 checks passed, the record among them.
Nothing is listed in `signoff/pending`. The records are
`runs/fourth-signoff.rst` (this run) and `runs/README.rst` (every run).

## Targets and results

Release 1.0's figures are from the fourth whole sign-off run (commit
`e9a5594`), which built the block from the RTL to GDS and its views with no
stage reused, ran `signoff run signoff/mts.toml` in both modes at every
corner, the own checks and the views check; the rebuild of release 1.0 in the
ECO's whole run gave the same figures. Release 1.1's are from the ECO's whole
run (ECO stages at commit `e2940b9`, `runs/eco1.rst`), which ran `signoff run
signoff/mts_eco1.toml` in the same way. The ECO's own targets are at the end.

| Target | Specification | Release 1.0 (`e9a5594`) | Release 1.1 (`e2940b9`) | Status |
|---|---|---|---|---|
| core_clk | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | setup slack +7.4 ps at SS, +140.9 ps at TT, +205.3 ps at FF; `shift` +156.0 ps at SS | +6.3 ps at SS, +142.5 ps at TT, +205.7 ps at FF; `shift` +156.0 ps at SS | met |
| cfg_clk | 500 MHz, related to core_clk | within the same run | within the same run | met |
| Hold | met at every corner, 8 ps uncertainty | +24.8 ps at SS, +19.4 ps at TT, +7.2 ps at FF, in both modes | +23.7 ps at SS, +16.6 ps at TT, +7.2 ps at FF, in both modes | met |
| Port budgets | ingress 400 ps, egress 500 ps, AXI4-Lite 1.0 ns | sign-off `sdc` and `constrained` pass; port skew 22.3 ps at SS (at most 50); latest egress output 172.9 ps inside its budget at SS | the same; port skew 22.3 ps; `m_axis_tdata[613]` now the latest egress output, 157.2 ps inside its budget | met |
| Clock-pin slew | 60 ps at TT | 48.5 ps | 48.5 ps | met |
| Signal slew | Liberty's 320 ps | no pin over at any corner; worst 304.6 ps at SS, 310.8 ps at FF | no pin over at any corner | met |
| Clock skew | none set | 48.9 ps | 48.9 ps | recorded |
| Clock insertion delay | 350 ps or less at SS on both clocks | core_clk 196.2 to 316.9 ps, cfg_clk 239.9 to 304.9 ps at SS | the same | met |
| SLVT share | at most 28% of cells | 7.70% (4,544 of 59,012) | 7.70% (4,544 of 59,020) | met |
| Starting utilization | 54% | 53.7% | 53.7% | met |
| Outline | height 1.25 times width, frozen; die at most 38,076 um2 | die 174.528 x 218.160 um, 38,075 um2 | the same (frozen) | met |
| Static IR drop | 3% per rail, 3.5 mW per SRAM | VDD 0.94%, VSS 1.12% (estimate) | worst rail 1.12% (estimate) | met |
| DRC, LVS | clean | DRC 0 on the 80 of 396 windows that the deck ran (35,589 markers in 15 rules that sign-off does not judge); LVS passes, SRAMs as black boxes, metal traced to the cells' pins | DRC 0 (35,590 unjudged markers); LVS passes | met |
| Chunk time | at most 3,300 cycles, uniform random addresses | 2,388 cycles (testbench workload run) | 2,388 cycles | met |
| Size | about 50,000 placed cells planned, 100,000 ceiling | 48,935 cells after synthesis, 59,012 placed with tree, repair and taps | 49,030 after synthesis of the patched RTL, 59,020 placed | planned size corrected to about 48,000 at trial synthesis |
| Routing layers | signals on M1 to M7 | nothing above M7 | nothing above M7 | met |
| Power | none set | 76.0 mW at TT on the workload (estimate): SRAMs 51.2 mW, clock 10.7 mW, leakage 1.34 mW | 76.0 mW (estimate), the same parts | recorded |
| ECO: nets re-routed | `nets_rerouted` at most 585 (1% of the nets) | n/a | 49 | met |
| ECO: cells added | `cells_added` at most 20, twice the estimate of 10 | n/a | 9 added (fillers not counted), 1 removed (the tie cell) | met |
| ECO: frozen | ports, pins, pin order, outline, placement and clock tree of release 1.0 | n/a | kept; only the tie cell and the new register's clock sink excepted | met |

Figures marked as estimates rest on the SRAMs' abstract and typical-only
timing and power model: the timing of paths through an SRAM, SRAM power and
the IR drop. None of the worst paths in the table passes an SRAM. The block
is flat, so there is no timing across a hierarchy to run.

## What is closed and what is open

Closed:
- RTL freeze: the RTL is frozen at commit `d326a0c` with `SCATTER_DEPTH` 12,
  48,943 cells after synthesis, and the outline is fixed at a die of
  174.528 x 218.160 um (starting utilization 0.54, height 1.25 times the
  width), which is never grown (`checks/outline.txt`). After freeze an RTL
  change names its reason in its commit message. The only one since is the
  qualification of the simulation-only assertions from the first synchronized
  reset (`e8611db`), which leaves the synthesized netlist byte-identical.
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the
  reference model (`model/`), the design review table
  (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
- The testbench (`tb/mts_tb.sv`), twelve runs written from the specification.
  Three of them (`test=core_reset`, `test=cfg_reset`, `test=reset_length`)
  start from random register contents with their own Verilator seeds and apply
  the resets at their minimum length, alone and together, before their
  traffic; `make bench-random-start-bad` shows them failing on a register that
  a reset does not clear. `signoff run signoff/mts.toml --only
  lock,design,bench,mutants,coverage` passes (bench 16 of 16 items, 100% of
  the RTL's 476 lines and 247 branches).
- The counters' increment, carry into every bit and CLEAR are proved on
  `mts_counters` with SymbiYosys and z3 (`make prove-counters`, outside CI;
  `runs/counter-proof.rst`), and the proof fails on a planted carry fault
  (`make prove-counters-bad`).
- Constraints for the `func` and `shift` modes, and the flow from synthesis
  to GDS: floorplan, pins, macro placement, power grid, taps, scan swap,
  global placement, clock gates split by 35 um tile, scan stitching (16
  chains, each clock gate's flip-flops kept together), repair, clock trees
  with the SRAM clock pins on the register tree, repair at both corners,
  global route with slew and hold repair, detailed route, fill, the ECO stage
  (each corner repaired in a session of its own on the extracted routed
  block), final timing and GDS.
- Four whole sign-off runs. The third gave SIGNOFF PASS after its ECO
  (`runs/third-signoff.rst`); the fourth, from a clean clone at `e9a5594`
  with no stage reused, gives SIGNOFF PASS (`runs/fourth-signoff.rst`), and
  its figures are recorded in `runs/signoff.csv`.
- The project's own scripts in `checks/`, run by `make signoff` after the
  command (`make own-checks`; `make own-checks-bad` shows each one failing on
  a planted fault): the scan shift through all 16 chains on the final
  netlist, the four-state reset check, the clock insertion at SS, TT and FF,
  the SLVT share and the outline, all passing in the fourth run.
- The hand-off views (`make views`): GDS, abstract LEF, Liberty at SS, TT and
  FF with a companion for the earliest delays, each corner in a session of its
  own, the netlist, SDC of both modes and SPEF. `make views-check`, run by
  `make signoff`, reads them as a top would and compares the port timing of
  the models with the block's at SS and FF (within 8 ps), the LEF outline and
  every pin's edge and layer; `make views-check-bad` shows it failing on a
  changed arc, a moved pin and a missing model.

- ECO 1 (release 1.1): the change in the specification and the interface
  document beside release 1.0, its design review rows (E1-1 to E1-5, R1-1 to
  R1-6), the patch with the RTL, model and testbench changes (the twelve runs
  check `chunk_fault` on every row and reach each of the ECO's cases), the
  layout scripts in `eco/` and the whole run described above. The CI runs the
  ECO's bench, mutants and coverage on the patched copy as well.

Open:
- No item of the specification's limits is open: `signoff/pending` lists
  nothing, for release 1.0 or for release 1.1.
- The release has no listed miss. What it leaves weak is below.

Known weaknesses:
- The release's ECO stage (`flow/eco.tcl`) still routes every net again when
  a repair needs a larger cell or a buffer, and that path has never run to its
  end (`runs/eco.rst`). ECO 1 does not use it: it routes its touched nets in a
  scratch session of its own (`eco/eco1_route_scratch.tcl`), which could
  serve the stage too but has not been tried there.
- ECO 1's timing before the route left the touched nets without parasitics,
  where the plan meant a placement estimate, so it read the new output path
  112 ps too early (270.6 ps of slack there, 157.2 ps at sign-off). The
  margins held; the script should estimate those nets after reading the
  release's SPEF.
- ECO 1's restored fillers lose the DEF source attribute `DIST`; their cells,
  places and orientations are the release's.
- The plan's incremental global route (`global_route -start_incremental`)
  gave no guides on a database read from disk once the old guides were
  cleared, so ECO 1 routes its touched nets globally in a global route of the
  block instead, which passes over every net that has wires.
- Splitting the clock gates doubled the clock tree (2,194 buffers and 827
  dummy loads against 1,016 and 407) and its power (10.7 mW against 5.8 mW at
  TT), and left the hold buffers nearly as many as before (5,165 after the
  tree, against 5,297).
- Setup at SS has 7.4 ps to spare, on the ingress valid into the enables of
  the split ingress gates, and hold at FF 7.2 ps, between the ingress spare
  and head registers. In release 1.1 the
  same setup path has 6.3 ps, since the port budget's reference arrival moved
  by 1.1 ps, and hold at FF is still 7.2 ps.
- Each of the three random-start runs draws one start state (Verilator seeds
  7, 8 and 3); the gate-level runs of the sign-off command repeat them from
  three more seeds and from all ones.
- The bench reaches counter carries only up to bit 16 (STALLS) or 13 in a run;
  the proof covers the counters module alone, not the AXI4-Lite read path
  into it.
- No top has read the hand-off views beyond the views check's one-instance
  top, and no flat timing with a top has been run.
- Channel 0, west of the first column, holds little logic while the band
  holds 47% against its target of 55%; global route had no overflow anywhere,
  with M3 the fullest layer at 43% of its tracks.

## Running it

The landing checks are `bash .ci/run`. It runs

    signoff run signoff/mts.toml --only lock,design,bench,mutants,coverage
    make detail_place          # synthesis to detailed placement
    make early                 # signoff run --early on the placed database
    make check-placement       # floorplan, macro, pin, scan and density targets
    make check-placement-bad   # the same check on planted faults, which must fail

on 8 threads. `make synth`, `make floorplan` and `make place` stop at the
earlier stages. Results go to `build/flow/`.

`make signoff` builds the block from the RTL to GDS and its hand-off views,
runs `signoff run signoff/mts.toml`, the project's own checks (`make
own-checks`) and the views check (`make views-check`). `make signoff
RECORD=1` also writes the run's figures to `runs/signoff.csv`, which later
runs are compared with. `make views` writes the hand-off views alone, and
`make prove-counters` runs the counter proof. Releases 1.0 and 1.1 are rebuilt
by `make signoff` in a clean clone at their own commits (below).

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the
project's sign-off: only its SIGNOFF PASS signs the block off. It also needs
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys,
Verilator, Icarus Verilog, SymbiYosys with z3 (for the counter proof),
KLayout, ImageMagick (`convert`, for the layout picture) and `jq`, and Python 3
(standard library only).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of every unit, one module per file |
| `model/` | reference model and scatter estimate (Python), SRAM model for simulation |
| `tb/` | the top-level testbench |
| `formal/` | the proof of the counters (SymbiYosys) |
| `constraints/` | SDC of the `func` and `shift` modes and the flow's repair SDC |
| `flow/` | synthesis settings and the OpenROAD stages, scan insertion, clock gate split, ECO, views, placement check |
| `signoff/` | sign-off configuration, the locked limits and the pending items |
| `checks/` | the project's own sign-off scripts, the views check and the frozen outline |
| `doc/` | specification, interface, design review, integration notes and the generator of their tables |
| `runs/` | run records, the recorded sign-off figures and the layout pictures |
| `tests/cases/` | planted faults for the placement check, the own checks, the views check, the bench and the proof |
