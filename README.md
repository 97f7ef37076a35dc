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

## Release 1.0

Release 1.0 is the block as built by `make signoff RECORD=1` in a clean clone
at commit `e9a5594`, the fourth whole sign-off run. The sign-off command ends
in SIGNOFF PASS on `mts` with 28 checks passed, and the project's own checks
and the views check pass. `signoff run signoff/mts.toml --release` on that
build ends in SIGNOFF PASS with 29 checks passed, the record among them.
Nothing is listed in `signoff/pending`. The records are
`runs/fourth-signoff.rst` (this run) and `runs/README.rst` (every run).

## Targets and results

Figures are from the fourth whole sign-off run (commit `e9a5594`), which built
the block from the RTL to GDS and its views with no stage reused, ran
`signoff run signoff/mts.toml` in both modes at every corner, the own checks
and the views check.

| Target | Specification | Measured (commit `e9a5594`) | Status |
|---|---|---|---|
| core_clk | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | setup slack +7.4 ps at SS, +140.9 ps at TT, +205.3 ps at FF; `shift` +156.0 ps at SS | met |
| cfg_clk | 500 MHz, related to core_clk | within the same run | met |
| Hold | met at every corner, 8 ps uncertainty | +24.8 ps at SS, +19.4 ps at TT, +7.2 ps at FF, in both modes | met |
| Port budgets | ingress 400 ps, egress 500 ps, AXI4-Lite 1.0 ns | sign-off `sdc` and `constrained` pass; port skew 22.3 ps at SS (at most 50) | met |
| Clock-pin slew | 60 ps at TT | 48.5 ps | met |
| Signal slew | Liberty's 320 ps | no pin over at any corner; worst 304.6 ps at SS, 310.8 ps at FF | met |
| Clock skew | none set | 48.9 ps | recorded |
| Clock insertion delay | 350 ps or less at SS on both clocks | core_clk 196.2 to 316.9 ps, cfg_clk 239.9 to 304.9 ps at SS | met |
| SLVT share | at most 28% of cells | 7.70% (4,544 of 59,012) | met |
| Starting utilization | 54% | 53.7% | met |
| Outline | height 1.25 times width, frozen; die at most 38,076 um2 | die 174.528 x 218.160 um, 38,075 um2 | met |
| Static IR drop | 3% per rail, 3.5 mW per SRAM | VDD 0.94%, VSS 1.12% (estimate) | met |
| DRC, LVS | clean | DRC 0 on the 80 of 396 windows that the deck ran (35,589 markers in 15 rules that sign-off does not judge); LVS passes, SRAMs as black boxes, metal traced to the cells' pins | met |
| Chunk time | at most 3,300 cycles, uniform random addresses | 2,388 cycles (testbench workload run) | met |
| Size | about 50,000 placed cells planned, 100,000 ceiling | 48,935 cells after synthesis, 59,012 placed with tree, repair and taps | planned size corrected to about 48,000 at trial synthesis |
| Routing layers | signals on M1 to M7 | nothing above M7 | met |
| Power | none set | 76.0 mW at TT on the workload (estimate): SRAMs 51.2 mW, clock 10.7 mW, leakage 1.34 mW | recorded |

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

Open:
- No item of the specification's limits is open: `signoff/pending` lists
  nothing.
- The release has no listed miss. What it leaves weak is below.

Known weaknesses:
- The ECO stage routes every net again when a repair needs a larger cell or a
  buffer, because routing only the touched nets failed (`runs/eco.rst`). In
  the third and fourth runs it needed only SLVT swaps, which keep every wire,
  so that path has not run to its end on this block: its one try was stopped
  in the router's first pass.
- Splitting the clock gates doubled the clock tree (2,194 buffers and 827
  dummy loads against 1,016 and 407) and its power (10.7 mW against 5.8 mW at
  TT), and left the hold buffers nearly as many as before (5,165 after the
  tree, against 5,297).
- Setup at SS has 7.4 ps to spare, on the ingress valid into the enables of
  the split ingress gates, and hold at FF 7.2 ps, between the ingress spare
  and head registers.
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

in about 14 minutes on 8 threads. `make synth`, `make floorplan` and `make
place` stop at the earlier stages. Results go to `build/flow/`.

`make signoff` builds the block from the RTL to GDS and its hand-off views,
runs `signoff run signoff/mts.toml`, the project's own checks (`make
own-checks`) and the views check (`make views-check`). It took 2 h 04 min on
8 threads in a clean clone in the fourth run, 56 min of it in detailed route,
22 min in global route with its repair and 8 min in the ECO stage, which
needed no new route there. `make signoff RECORD=1` also writes the run's figures to
`runs/signoff.csv`, which later runs are compared with. `make views` writes
the hand-off views alone, and `make prove-counters` runs the counter proof.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the
project's sign-off: only its SIGNOFF PASS signs the block off. It also needs
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys,
Verilator, Icarus Verilog, SymbiYosys with z3 (for the counter proof),
KLayout, ImageMagick (`convert`, for the layout picture) and Python 3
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
