# mts: memory-trace sort and continuity block

`mts` takes chunks of 1,024 memory-trace records from a 512-bit AXI4-Stream,
sorts each chunk by address with a stable radix sort (eight 4-bit passes, four
records a cycle, between two tiles of four `fakeram_256x128` SRAMs) and
compares every record with its predecessor. The rows leave on a 640-bit stream
with the same-address flag, two 16-bit range limbs and the fault flags, and an
AXI4-Lite port on `cfg_clk` starts the block and reads its counters. It is
hardened in ASAP7 as one flat macro.

![Routed block of release 1.3](runs/route.png)

Release 1.3 as routed in its second whole run, without the supply nets.
Release 1.2's placed block is in `runs/place.png`, and the clock networks of
releases 1.1 to 1.3 at the tree stage are in `runs/clock-tree-1.*.png`.

## Targets and results

Release 1.3 is the current release. Its figures are from its second whole run
at `3b7206f` (`runs/release-1.3.rst`), and release 1.2's from its whole run at
`40cf06f`, repeated figure for figure at `5b218ec` (`runs/release-1.2.rst`).
The main sign-off figures are in `runs/signoff.csv` (release 1.2's at
`5b218ec`). Hold buffers and the tree's port slack come from the flow's stage
figures (`make figures`), the rest from sign-off and the own checks.

| Target | Limit | Release 1.2 (1.0 GHz) | Release 1.3 (1.1 GHz) |
|---|---|---|---|
| Period, `core_clk` and `cfg_clk` | 1.0 and 2.0 ns | 1.0 and 2.0 ns | 0.909 and 1.818 ns |
| Setup, 30 ps uncertainty, 5% OCV | at least 0 | SS +36.5, TT +160.3, FF +224.0 ps, `shift` +118.5 ps | SS +11.9, TT +90.8, FF +125.0 ps, `shift` +111.4 ps |
| Hold, 8 ps uncertainty | at least 0 | SS +14.6, TT +11.1, FF +7.4 ps | SS +20.9, TT +11.3, FF +4.998 ps (**aim of +5 ps missed by 2 fs**) |
| Port budgets | ingress 400, egress 500, AXI4-Lite 1,000 ps | pass, `m_axis_tready` +44.4 ps | pass, `m_axis_tready` +14.8, ingress +26.5, egress outputs +73.8 ps |
| Clock-pin slew at TT | 60 ps | 52.7 ps | 50.5 ps after the ECO stage fixed 25 pins (up to 74.5 ps) |
| Clock insertion at SS | 350 ps | `core_clk` 193.1 to 313.0, `cfg_clk` 240.0 to 293.4 ps | `core_clk` 195.7 to 321.1, `cfg_clk` 241.7 to 294.8 ps |
| Clock skew | none | 44.1 ps | 53.7 ps |
| SLVT share | 28% | 6.34% (3,284 of 51,788) | 7.06% (3,642 of 51,611) |
| Outline | height 1.25 times the width, die at most 38,076 um2, frozen | die 174.528 x 218.160 um | the same, floorplan as release 1.2 |
| Static IR drop | 3% a rail | 0.70% (estimate) | 0.79% (estimate) |
| DRC, LVS | clean | DRC 0, LVS passes | DRC 0, LVS passes |
| Chunk time | 3,300 cycles | 2,388 cycles | 2,388 cycles |
| Cells after synthesis, placed | about 50,000 | 49,028 and 51,788 | 48,509 and 51,611 |
| Routing layers | M1 to M7 | nothing above M7 | nothing above M7 |
| Power at TT, workload | release goal | 69.29 mW (goal 73.0, estimate) | 73.66 mW (goal 78.0, estimate) |
| Clock network power | release goal | 4.63 mW (goal 7.5) | 5.29 mW (goal 6.0) |
| Standard-cell area | goal 9,500 um2 | 8,851 um2 | 8,841 um2 |
| Hold buffers | goal 3,000 | 2,557 | 2,166 |
| Egress port classes at the tree | goal +20 ps | not set (ready +8.2 ps) | ready +27.5, outputs +39.5 ps |

Limits are maxima unless stated. Every figure meets its limit and goal, and
the bold one misses an aim. Estimates rest on the SRAMs' abstract, typical-only
model.

## Releases

| Release | Commit | What it changed | Sign-off |
|---|---|---|---|
| 1.0 | `e9a5594` | first release, 1.0 GHz | SIGNOFF PASS, fourth whole run at `e9a5594` |
| 1.1 | `adfd821` | ECO 1 on release 1.0's routed block (`chunk_fault` flag) | SIGNOFF PASS on `mts` and `mts_eco1`, whole run with the ECO at `e2940b9` |
| 1.2 | `5b218ec` | rebuilt from the RTL with a leaner clock network | SIGNOFF PASS, whole run at `40cf06f`, again at `5b218ec` |
| 1.3 | `75c894e` | 1.1 GHz grade, flow equal to `3b7206f` | SIGNOFF PASS, second whole run at `3b7206f` |
| 1.4 | none yet | release 1.3 with about 60 spare-cell groups for metal-only changes, and the fixes marked 1.4 below | in progress, not signed off |

A signed-off release is rebuilt in a clean clone by `git checkout COMMIT` and
`make signoff NUM_CORES=8 RECORD=1`, as it was signed off. `RECORD=1` writes
the figures to the clone's `runs/signoff.csv`. Without it the `record` check
compares the run with that file, which at `e9a5594` holds an earlier run's.

## What is closed and what is open

The records are `runs/fourth-signoff.rst` (release 1.0), `runs/eco1.rst`
(ECO 1, release 1.1), `runs/release-1.2.rst`, `runs/release-1.3.rst` and the
table of every run in `runs/README.rst`.

Closed:
- Releases 1.0 to 1.3 are signed off, and `signoff/pending` is empty.
- The specification, interface, reference model, design review and
  integration notes (`doc/`, `model/`).
- RTL frozen at `d326a0c`. Each later change names its reason in its commit
  (`e8611db`, `6cf7652`, `3c8d91b`, `d55d10e`, `adff2b4`, `d787b69`).
- Testbench equal to the locked copy: bench 16 of 16, coverage 100% of 476
  lines and 247 branches, mutants. Counter proof in `runs/counter-proof.rst`.
- The flow to GDS with its ECO stage, the own checks, the views and the views
  check, each with planted faults that must fail.
- `.ci/run` passed 8 of 8 in clean clones at `3b7206f` and `567af5b`.

Open (1.4 marks what release 1.4 fixes):
- Global route repairs hold at 10 ps against the plan's 15 ps, which release
  1.2's rule keeps since the worst estimate error is +28.2 ps. The ECO stage
  covers the rest (7 hold buffers). At 15 ps, 3,035 hold buffers and SIGNOFF
  FAIL at -22.2 ps setup, not from a clean clone (`runs/release-1.3.rst`,
  Global route at 15 ps, to sign-off). 1.4.
- SRAM clock feeds are chosen at SS alone. Tile A leads by 24.5 to 38.2 ps
  against 80 ps, and `bank_b0` by 5 ps at FF, which sets hold at FF (+4.998
  ps, with a scan link repaired to 5 ps). 1.4.
- Leaf sizing at M3 still left 25 clock pins up to 74.5 ps at TT below sparse
  FIFO leaves, for the ECO stage to fix. 1.4.
- Setup is +11.9 ps at SS, at a FIFO's slot order into an entry gate's enable,
  launched 118 ps after the gate through balance buffers. The ready's paths
  follow at +14.8 ps.
- The ingress inputs keep the delay cell as port buffer (+26.5 ps at SS).
- The ECO's scratch route can stop on a pin without an access point, and
  routes again with that pin's net listed.
- Branches are balanced on placement estimates at SS only, not at FF.
- The 559 balance buffers (1.41 mW) are the largest clock part above the gates.
- The flow's power report reads the clock network about 1.65 times
  sign-off's, so goals are judged on sign-off's.
- Each random-start bench run draws one start state (Verilator seeds 7, 8, 3).
  Sign-off's gate-level runs add three seeds and all ones.
- The bench reaches counter carries only to bit 16 (STALLS) or 13, and the
  proof leaves out the AXI4-Lite read path.
- No top has read the views beyond the views check's one-instance top, and no
  flat timing with a top has been run.

## Running it

`bash .ci/run` is the landing check (about 15 minutes on 8 threads). It checks
the tools and runs:

    signoff run signoff/mts.toml --only lock,design,bench,mutants,coverage
    make detail_place
    make early
    make check-placement
    make check-placement-bad
    make placed-timing
    make -f tests/cases/placed_timing_faults.mk placed-timing-bad

`make signoff NUM_CORES=8 RECORD=1` is the whole run: the flow to GDS and
views, `signoff run signoff/mts.toml`, the own checks, the views check and the
stage figures (2 h 29 min for release 1.3). The flow writes to `build/flow/`,
sign-off to `build/signoff/mts/`. `make prove-counters` runs the counter proof,
outside CI.

The project needs the installed `signoff` command (1.6d), whose SIGNOFF PASS
alone signs the block off, OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3, make,
jq, KLayout, SymbiYosys with z3 and ImageMagick.
