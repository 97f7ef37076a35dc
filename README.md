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

The picture is the routed block of the second whole sign-off run (commit
`68dc948`), without the supply nets. The placed block is in `runs/place.png`.

## Targets and results

The block is not signed off. Figures are from the second whole sign-off run,
`make signoff RECORD=1` in a clean clone at commit `68dc948`, which built the
block from the RTL to GDS, ran `signoff run signoff/mts.toml` in both modes
at every corner (SIGNOFF FAIL: 25 checks passed; slack, clocks and
electrical failed) and then the project's own checks. The records are
`runs/second-signoff.rst` and, for the first run at `fd39828`,
`runs/first-signoff.rst`.

| Target | Specification | Measured (commit `68dc948`) | Status |
|---|---|---|---|
| core_clk | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | setup slack +40.5 ps at SS, +160 ps at TT | met |
| cfg_clk | 500 MHz, related to core_clk | within the same run | met |
| Hold | met at every corner, 8 ps uncertainty | -1.5 ps at SS, -0.01 ps at TT, -4.2 ps at FF, in both modes; 13 endpoints at FF, all from input ports | open |
| Port budgets | ingress 400 ps, egress 500 ps, AXI4-Lite 1.0 ns | sign-off `sdc` and `constrained` pass; port skew 45.3 ps at SS (at most 50) | met |
| Clock-pin slew | 60 ps at TT | 64.1 ps, 7 of 11,999 pins over | open |
| Signal slew | Liberty's 320 ps | 41 pins over at SS (worst 462 ps), none at TT or FF | open |
| Clock insertion delay | 350 ps or less at SS on both clocks | core_clk 132 to 387 ps (322 pins over, mean 289), cfg_clk within | open |
| SLVT share | at most 28% of cells | 5.49% (3,170 of 57,759) | met |
| Starting utilization | 54% | 53.7% | met |
| Outline | height 1.25 times width, frozen | die 174.528 x 218.160 um (1.2500), the frozen outline | met |
| Static IR drop | 3% per rail, 3.5 mW per SRAM | VDD 1.05%, VSS 1.10% | met |
| DRC, LVS | clean | DRC 0 (80 of 396 windows); LVS passes, SRAMs as black boxes | met |
| Chunk time | at most 3,300 cycles, uniform random addresses | 2,388 cycles (testbench workload run) | met |
| Size | about 50,000 placed cells planned, 100,000 ceiling | 48,935 cells after synthesis, 57,759 placed after tree and repair | planned size corrected to about 48,000 at trial synthesis |
| Routing layers | signals on M1 to M7 | nothing above M7 | met |
| Power | none set | 71.0 mW at TT on the workload, 51.2 mW of it the SRAMs | recorded |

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
  reference model (`model/`), the design review table
  (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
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
  the register tree and leaf buffers for slow clock pins, repair at both
  corners, global route with slew and hold repair, detailed route (0 markers
  in 8 passes), fill, the ECO stage (no change), final timing and GDS.
- Two whole sign-off runs. In the second, 25 checks pass, among them bench,
  gatesim, equiv, crossings, routing, DRC, LVS, IR drop and power, and setup
  has 40.5 ps to spare at SS. The figures are recorded in `runs/signoff.csv`.
- The project's own scripts in `checks/`, run by `make signoff` after the
  command (`make own-checks`; `make own-checks-bad` shows each one failing on
  a planted fault): the scan shift through all 16 chains on the final
  netlist, the four-state reset check, the SLVT share and the outline pass.
- The hand-off views (`make views`: LEF, Liberty at SS, TT and FF, netlist,
  SDC, SPEF), written from the routed block of the first run; `make signoff`
  builds them since commit `3c793d8`, after the second run was started.

Open:
- Hold at SS, TT and FF on 13 input-port paths (`scan_in[5]` at -4.2 ps at
  FF, three more scan-in ports, and `s_axis_tdata` into the ingress spare
  register within 1 ps). The flow times the fast corner against the slow
  corner's reference pin for the port budgets and met them with 15 ps to
  spare.
- Clock-pin slew at TT on 7 pins (64 ps against 60).
- Slew at SS on 41 pins (worst 462 ps against 320): scan inputs at the end of
  long scan links and outputs of FIFO entry flip-flops that drive them.
- Clock insertion at SS: 322 clock pins of the latest scatter FIFO entries
  over 350 ps (387 ps at most). Those entries' 105 flip-flops spread over up
  to 117 um, and the tree builder makes three levels below their clock gates.
- A repair round on the routed database was tried and dropped: its detailed
  route took guides for every net and routed all of them again over their old
  wires (2.5 million markers in its first pass). The ECO stage exists and
  changes nothing; hold and slew are repaired at global route.
- No top has read the hand-off views yet.
- Since the second run the flow has three changes for the next whole run,
  which has not run yet: the flow's repair constraints take the input ports'
  earliest arrival 20 ps before the port budget, global route repairs slew
  with a 20% margin, and the tree stage buffers clock pins over 45 ps at SS in
  the placement estimate. CI covers them only through detailed placement.

Known weaknesses:
- Only three of the twelve bench runs start from random register contents
  (`test=core_reset`, `test=cfg_reset` and `test=reset_length`, one Verilator
  seed each), and the RTL's assertions check nothing before the first
  synchronized reset.
- The bench reaches the carry from bit 15 to 16 only in STALLS; the other
  counters are read across carries up to bit 13 at most, and no counter
  reaches bit 31 in a run of the bench's length (`test=coherent`).
- Channel 0, west of the first column, holds little logic (14% density) while
  the band holds 47% against its target of 55%; global route of both whole
  runs had no overflow anywhere, with M3 the fullest layer at 44% of its
  tracks.

## Running it

The landing checks are `bash .ci/run`. It runs

    signoff run signoff/mts.toml --only lock,design,bench,mutants,coverage
    make detail_place          # synthesis to detailed placement
    make early                 # signoff run --early on the placed database
    make check-placement       # floorplan, macro, pin, scan and density targets
    make check-placement-bad   # the same check on planted faults, which must fail

in about 15 minutes on 8 threads. `make synth`, `make floorplan` and `make
place` stop at the earlier stages. Results go to `build/flow/`.

`make signoff` builds the block from the RTL to GDS and its hand-off views,
runs `signoff run signoff/mts.toml` and then the project's own checks (`make
own-checks`). It took about 2 h 15 min on 8 threads in a clean clone, 64 min
of it in detailed route and 25 min in global route with its repair. `make
signoff RECORD=1` also writes the run's figures to `runs/signoff.csv`, which
later runs are compared with. `make views` writes the hand-off views alone.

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
| `signoff/` | sign-off configuration, the locked limits and the pending items |
| `checks/` | the project's own sign-off scripts and the frozen outline |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records, the recorded sign-off figures and the layout pictures |
| `tests/cases/` | planted faults for the placement check and the own checks |
