# mts: memory-trace sort and continuity block

`mts` sorts a memory trace by address and checks its continuity. Chunks of
1,024 records arrive on a 512-bit AXI4-Stream, four records a beat. The block
sorts each chunk with a stable radix sort in eight 4-bit passes, four records a
cycle, between two tiles of four `fakeram_256x128` SRAMs, and then compares
every record with its predecessor. The sorted records leave on a 640-bit
stream as 160-bit rows that carry the same-address flag, the two 16-bit range
limbs and the read-after-write and ordering faults. An AXI4-Lite port on
`cfg_clk` starts the block and reads its chunk and fault counters. The block
is hardened in ASAP7 as one flat macro at 1.0 GHz.

![Placed block: tile A along the north edge, tile B along the south edge, the band between them](runs/place.png)

The picture is the placed block of the trial netlist (`SCATTER_DEPTH` 12,
commit `d326a0c`), before the clock tree.

## Targets and results

Figures are from commit `d326a0c`, whose flow through detailed placement was
run twice, in the working tree and in a clean clone through `.ci/run`, with
equal results. Timing before the clock
tree uses ideal clocks, so it is an estimate of the routed figures.

| Target | Specification | Measured | Status |
|---|---|---|---|
| core_clk | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | placed setup WNS +136.4 ps, TNS 0 (ideal clocks) | met at placement; not routed |
| cfg_clk | 500 MHz, related to core_clk | inside the same placed run | met at placement; not routed |
| Hold | met at SS and FF, 8 ps uncertainty | WNS -60.4 ps at SS, -73.1 ps at FF after global route (commit `0a5d84a`) | open |
| Port budgets | ingress 400 ps, egress 500 ps, AXI4-Lite 1.0 ns | early sign-off `sdc` and `constrained` pass in both modes | constraints met; slack not judged before the tree |
| Clock insertion delay | 350 ps or less on both clocks | core_clk 237 to 404 ps at SS (mean 310), cfg_clk mean 304 ps, placement parasitics (commit `0a5d84a`) | open |
| SLVT share | at most 28% of cells | 3.9% at placement | met at placement |
| Starting utilization | 54% | 53.7% at the floorplan, 54.3% with taps | met |
| Outline | height 1.25 times width | die 174.528 x 218.160 um (1.2500) | met; not frozen yet |
| Static IR drop | 3% per rail, 3.5 mW per SRAM | not measured | open |
| Chunk time | at most 3,300 cycles, uniform random addresses | 2,388 cycles (testbench workload run) | met |
| Size | about 50,000 placed cells planned, 100,000 ceiling | 47,755 placed cells | planned size corrected to about 48,000 |
| Routing layers | signals on M1 to M7 | flow and placement check hold M7 | met at placement |

The figures of the placed runs and the choices that they decided are in
`runs/`.

## What is closed and what is open

Closed:
- RTL freeze: the RTL is frozen at commit `d326a0c` with `SCATTER_DEPTH` 12,
  48,943 cells after synthesis and 47,755 placed, and the outline is fixed at
  a die of 174.528 x 218.160 um (starting utilization 0.54, height 1.25 times
  the width), which is never grown (`checks/outline.txt`). After freeze an RTL
  change names its reason, from a report, a review or a failing test, in its
  commit message.
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the
  reference model (`model/`) and the design review table
  (`doc/design_review.rst`).
- The full-size RTL of every unit, with `SCATTER_DEPTH` set to 12 from the
  placed cell count.
- The testbench (`tb/mts_tb.sv`), twelve runs, written from the
  specification; the last run holds `test=clear_race` (CLEAR on the same core
  edge as a count and on the edges around it) and `test=coherent` (every
  counter read equals the counter after one core edge, across carries).
  `signoff run signoff/mts.toml --only lock,design,bench,mutants` passes
  (bench 16 of 16 items, mutants 2 of 2), and `--only coverage` gives 100% of
  the RTL's lines (444) and branches (231).
- Constraints for the `func` and `shift` modes, and the flow through
  synthesis, floorplan, pins, macro placement, power grid, taps, scan swap,
  global placement with scan stitching (16 chains), repair and detailed
  placement. Early sign-off passes on the placed database in both modes.

Open:
- The clock trees and the global route are built (`make global_route`). The
  mean clock arrival at SS is 310 ps for `core_clk` and 304 ps for `cfg_clk`,
  but the latest flip-flops see 404 ps, over the 350 ps target. Global route
  has no overflow anywhere, with setup WNS -5.4 ps at SS and hold WNS -73 ps
  at FF (see `runs/`). The stages to detailed route, fill, GDS and the final
  reports are written (`make gds`). The one detailed route so far was stopped
  in its third pass with 4,536 markers, so no routed database has passed
  through the later stages yet.
- The whole sign-off run (`make signoff`), the hand-off views and the IR
  analysis have not run yet, so the block is not signed off. DRC, LVS, IR
  drop and routed timing are not measured.
- The project's own sign-off scripts are in `checks/` (`make own-checks`,
  and `make own-checks-bad` for their planted faults). On the placed database
  four pass and the clock insertion check fails because it cannot judge a
  block without a tree.
- 14,657 hold buffers were added after the tree, mostly on scan links that
  cross between gated clock trees. The scan stitch orders chains by location
  only; ordering by clock gate first is the next change.

Known weaknesses:
- The RTL's immediate assertions are qualified only by the synchronized
  reset. An RTL simulation that starts from random register contents (for
  example Verilator with `+verilator+rand+reset+2`) can fire the scatter FIFO
  overflow assertion before the reset has acted. The sign-off bench runs start
  from zeros and do not see it.
- The bench reaches the carry from bit 15 to 16 only in STALLS; the other
  counters are read across carries up to bit 13 at most, and no counter
  reaches bit 31 in a run of the bench's length (`test=coherent`).
- Channel 0, west of the first column, holds little logic (14% density) while
  the band holds 47%; global routing of the placed design showed no overflow
  at depth 8, and the band's target is 55%.

## Running it

The landing checks are `bash .ci/run`. It runs

    signoff run signoff/mts.toml --only lock,design,bench,mutants,coverage
    make detail_place          # synthesis to detailed placement
    make early                 # signoff run --early on the placed database
    make check-placement       # floorplan, macro, pin, scan and density targets
    make check-placement-bad   # the same check on planted faults, which must fail

in about 15 minutes on 8 threads. `make synth`, `make floorplan` and `make
place` stop at the earlier stages. Results go to `build/flow/`.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the
project's sign-off: only its SIGNOFF PASS signs the block off. It also needs
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys,
Verilator, Icarus Verilog, KLayout and Python 3 (standard library only).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of every unit, one module per file |
| `model/` | reference model and scatter estimate (Python), SRAM model for simulation |
| `tb/` | the top-level testbench |
| `constraints/` | SDC of the `func` and `shift` modes and the flow's repair SDC |
| `flow/` | synthesis settings and the OpenROAD stages, scan insertion, placement check |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run records and the layout picture |
| `tests/cases/` | planted faults for the placement check |
