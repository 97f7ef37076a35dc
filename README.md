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

![Routed block: tile A along the north edge, tile B along the south edge, the band between them](runs/route.png)

The picture is the routed block of the first whole sign-off run (commit
`fd39828`), without the supply nets. The placed block is in `runs/place.png`.

## Targets and results

The block is not signed off. Figures are from the first whole sign-off run,
`make signoff` in a clean clone at commit `fd39828`, which built the block
from the RTL to GDS and ran `signoff run signoff/mts.toml` in both modes at
every corner (SIGNOFF FAIL: 25 checks passed; slack, clocks, electrical and
record failed). The record is `runs/first-signoff.rst`.

| Target | Specification | Measured (commit `fd39828`) | Status |
|---|---|---|---|
| core_clk | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | setup slack +9.8 ps at SS, +157 ps at TT | met |
| cfg_clk | 500 MHz, related to core_clk | within the same run | met |
| Hold | met at every corner, 8 ps uncertainty | +0.1 ps at SS, -8.7 ps at TT, -15.1 ps at FF, in both modes (27 endpoints at FF) | open |
| Port budgets | ingress 400 ps, egress 500 ps, AXI4-Lite 1.0 ns | sign-off `sdc` and `constrained` pass; port skew 45.7 ps at SS (at most 50) | met |
| Clock-pin slew | 60 ps at TT | 139.4 ps, 48 of 11,999 pins over | open |
| Signal slew | Liberty's 320 ps | 188 scan inputs over at SS, worst 458 ps; 2 at TT | open |
| Clock insertion delay | 350 ps or less at SS on both clocks | core_clk 133 to 368 ps (350 pins over, mean 290), cfg_clk 240 to 312 ps | open |
| SLVT share | at most 28% of cells | 5.74% (3,163 of 55,124) | met |
| Starting utilization | 54% | 53.7% | met |
| Outline | height 1.25 times width, frozen | die 174.528 x 218.160 um (1.2500), frozen at RTL freeze | met |
| Static IR drop | 3% per rail, 3.5 mW per SRAM | VDD 1.05%, VSS 1.15% | met |
| DRC, LVS | clean | DRC 0 (80 of 396 windows); LVS passes, SRAMs as black boxes | met |
| Chunk time | at most 3,300 cycles, uniform random addresses | 2,388 cycles (testbench workload run) | met |
| Size | about 50,000 placed cells planned, 100,000 ceiling | 48,935 cells after synthesis, 55,124 placed after tree and repair | planned size corrected to about 48,000 at trial synthesis |
| Routing layers | signals on M1 to M7 | nothing above M7 | met |
| Power | none set | 70.9 mW at TT on the workload, 51.2 mW of it the SRAMs | recorded |

The open items stand in `signoff/pending` with their figures and causes. The
block is flat, so there is no timing across a hierarchy to run.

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
  `signoff run signoff/mts.toml --only lock,design,bench,mutants,coverage`
  passes (bench 16 of 16 items, mutants 2 of 2, 100% of the RTL's 444 lines
  and 231 branches).
- Constraints for the `func` and `shift` modes, and the flow from synthesis
  to GDS: floorplan, pins, macro placement, power grid, taps, scan swap,
  global placement with scan stitching (16 chains, each clock gate's
  flip-flops kept together), repair, clock trees with the SRAM clock pins on
  the register tree, repair at both corners, global route with repair,
  detailed route (0 markers in 8 passes), fill, the ECO stage (no change),
  final timing and GDS.
- The whole sign-off run: 25 checks pass, among them bench, gatesim, equiv,
  crossings, routing, DRC, LVS, IR drop and power.
- The project's own scripts in `checks/`, run by `make signoff` after the
  command (`make own-checks`; `make own-checks-bad` shows each one failing on
  a planted fault): the scan shift through all 16 chains on the final netlist
  and the four-state reset check pass; the outline check passes; the SLVT
  share check stopped on the first filled database and was fixed after the
  run (5.74% on that database).

Open:
- Hold at TT and FF: `m_axis_tready` into the egress flags, whose clocks
  are 44 ps after the mean arrival that the port is timed from at FF, and two
  scan-in ports. The flow read these paths 7 ps better than sign-off.
- Clock-pin slew: leaves that reach flip-flops far from the rest of their
  clock gate's registers.
- Slew on long scan links, which the placement estimate passed.
- Clock insertion at SS: 350 clock pins of the latest FIFO entries over
  350 ps.
- The record of figures (`runs/signoff.csv`) is not written yet, since the
  run was made without `--record`.
- Commit `174037f` adds a buffer at the centroid of the slow pins of each
  clock leaf, and repairs slew (10% margin) and hold (15 ps margin) at global
  route. Its whole run is the next record.
- A repair round on the routed database was tried and dropped: its detailed
  route took guides for every net and routed all of them again over their old
  wires (2.5 million markers in its first pass). The ECO stage exists and
  changes nothing.
- The hand-off views (`make views`: LEF, Liberty at SS, TT and FF, netlist,
  SDC, SPEF) were written from the routed block of the first run; no top has
  read them yet. They are part of `make signoff` since this was added, after
  the first run.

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

`make signoff` builds the block from the RTL to GDS, runs `signoff run
signoff/mts.toml` and then the project's own checks (`make own-checks`). It
took about 2 h 25 min on 8 threads in a clean clone, 67 min of it in detailed
route. `make signoff RECORD=1` also writes the run's figures to
`runs/signoff.csv`, which later runs are compared with.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the
project's sign-off: only its SIGNOFF PASS signs the block off. It also needs
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys,
Verilator, Icarus Verilog, KLayout, ImageMagick (`convert`, for the layout
picture) and Python 3 (standard library only).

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
