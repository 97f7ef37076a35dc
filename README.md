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
Release 1.4's routed block is in `runs/route-1.4.png`, release 1.5's block
as routed before its ECO stage in `runs/route-1.5.png`, release 1.2's placed
block in `runs/place.png`, and the clock networks of releases 1.1 to 1.4 at
the tree stage in `runs/clock-tree-1.*.png`.

## Targets and results

Release 1.5 (release 1.4 with the STATUS busy, `scan_en` and spare
flip-flop repairs, egress enables of one AO21 each and an ECO setup repair)
gave SIGNOFF PASS in its second whole run at `63268da`, ECO stage from
`06a0842`: setup SS +9.3, TT +109.1, FF +139.1 ps, hold FF +1.6 ps,
`m_axis_tready` +25.3 ps, clock-pin slew at TT 53.1 ps, insertion at SS 81.1
to 335.6 ps, SLVT 7.49%, 51,982 cells, 8,890.6 um2, 73.92 mW, 1,970 hold
buffers (`runs/signoff.csv`, stage figures). Its run record, integration
notes and the table below are not yet updated for it; the table gives
releases 1.3 and 1.4.

| Target | Limit | Release 1.3 | Release 1.4 |
|---|---|---|---|
| Period, `core_clk` and `cfg_clk` | 1.0 and 2.0 ns | 0.909 and 1.818 ns | 0.909 and 1.818 ns |
| Setup, 30 ps uncertainty, 5% OCV | at least 0 | SS +11.9, TT +90.8, FF +125.0, `shift` +111.4 ps | SS +14.3, TT +115.6, FF +152.0, `shift` +93.6 ps |
| Hold, 8 ps uncertainty | at least 0 | SS +20.9, TT +11.3, FF +4.998 ps | SS +22.3, TT +12.8, FF +5.07 ps |
| Port budgets | ingress 400, egress 500, AXI4-Lite 1,000 ps | pass, `m_axis_tready` +14.8 ps | pass, `m_axis_tready` +36.0 ps |
| Clock-pin slew at TT | 60 ps | 50.5 ps, 25 pins fixed by the ECO | 53.6 ps, none over 60 as routed |
| Clock insertion at SS | 350 ps | `core_clk` 195.7 to 321.1 ps | `core_clk` 184.1 to 331.7 ps |
| SLVT share | 28% | 7.06% | 7.09% |
| Outline | 1.25 times the width, at most 38,076 um2, frozen | 174.528 x 218.160 um | the same |
| Static IR drop | 3% a rail | 0.79% | 0.96% |
| DRC, LVS | clean | DRC 0, LVS passes | DRC 0, LVS passes |
| Chunk time | 3,300 cycles | 2,388 cycles | 2,388 cycles |
| Placed cells | about 50,000 | 51,611 | 51,900 |
| Power at TT, workload | goal 78.0 mW | 73.66 mW | 73.71 mW |
| Clock network power | goal 6.0 mW | 5.29 mW | 5.38 mW |
| Standard-cell area | goal 9,500 um2 | 8,841 um2 | 8,880 um2 |
| Hold buffers | goal 3,000 | 2,166 | 1,573 |
| Spare groups | about 60, reach 30 um | none | 62 (90.4 um2), 24.4 um |

Limits are maxima unless stated. Power and IR drop are estimates on the SRAMs'
abstract, typical-only model.

## Releases

| Release | Commit | What it changed | Sign-off |
|---|---|---|---|
| 1.0 | `e9a5594` | first release, 1.0 GHz | SIGNOFF PASS, fourth whole run |
| 1.1 | `adfd821` | ECO 1 on release 1.0's routed block (`chunk_fault`) | SIGNOFF PASS on `mts` and `mts_eco1`, at `e2940b9` |
| 1.2 | `5b218ec` | rebuilt with a leaner clock network | SIGNOFF PASS at `40cf06f` and `5b218ec` |
| 1.3 | `75c894e` | 1.1 GHz grade, flow equal to `3b7206f` | SIGNOFF PASS, second whole run at `3b7206f` |
| 1.4 | `68d7792` | 62 spare groups; leaves split at global route; SRAM feeds at SS and FF; hold repair derived from its estimate error | SIGNOFF OPEN (`equiv`: the spares' build, not the command), not signed off |
| 1.5 | `ffa540f` | STATUS busy rises with bit 2; `scan_en` timed in the shift mode; spare flip-flops above the clock gates and off the chains; egress enables one AO21 each; ECO setup repair | SIGNOFF PASS, whole run at `63268da` (ECO stage `06a0842`): setup SS +9.3 ps, hold FF +1.6 ps; own floorplan check failed on the shift SDC's record, mended in `ffa540f` |

A release is rebuilt in a clean clone by `git checkout COMMIT` and `make
signoff NUM_CORES=8 RECORD=1`. `RECORD=1` writes the figures to the clone's
`runs/signoff.csv`; without it the `record` check compares the run with that
file, which at `e9a5594` holds an earlier run's.

## What is closed and what is open

Records: `runs/fourth-signoff.rst` (1.0), `runs/eco1.rst` (1.1),
`runs/release-1.2.rst`, `runs/release-1.3.rst`, `runs/release-1.4.rst`,
`runs/release-1.5.rst` and the run table `runs/README.rst`.

Closed:
- Releases 1.0 to 1.3 are signed off.
- Specification, interface, model, design review and integration notes
  (`doc/`, `model/`), with release 1.4's in `doc/integration_1.4.rst`.
- RTL frozen at `d326a0c`; later changes name their reason in the commit.
  STATUS bit 1 (busy) rises with bit 2 since `f416664`: the locked bench's
  busy trials fail on the RTL before it and pass after.
- Testbench equal to the locked copy: 16 of 16 runs, 100% line and branch
  coverage, mutants. Counter proof in `runs/counter-proof.rst`.
- `scan_en` is timed in the shift mode, from the port to every SE pin and
  clock-gate test enable, and the flow's multicycle counts launching core
  cycles; the own check `scan-enable` holds both and fails on the old
  constraints.
- The spare flip-flops hang above the clock gates with their scan pins tied:
  on release 1.5's routed block `equiv` decided all 12,020 registers (scratch
  sign-off before the ECO stage), so `signoff/pending` has no row.
- Flow to GDS with its ECO stage, own checks, views and views check, each with
  planted faults.
- Release 1.4: the ECO stage found no clock pin over 60 ps at TT as routed,
  `bank_b0`'s lead is +24.5 ps at SS and +11.2 ps at FF, the hold margins are
  derived in the specification (6 hold buffers in the ECO stage).
- `.ci/run` passed 10 of 10 in clean clones at `192c04d` and `2e22cee`.

Open:
- Release 1.5's setup: `m_axis_tready`'s paths to the egress gates' enables
  read -32.3 ps at SS at global route and -31.2 ps as routed. The global
  route stage repairs setup before its last route, and `repair_timing`
  crashes in the ECO stage's session on the routed block, so the ECO stage
  repairs no setup.
- Release 1.5 has no sign-off run, views or integration notes; its scratch
  sign-off before the ECO stage also read 3 hold misses at FF (-3.6 ps), of
  the kind the ECO stage repairs.
- Tile A's SRAMs miss the lead aimed at (20 ps at SS, 10 ps at FF): +1.8 to
  +14.0 ps and -6.4 to -0.9 ps, since no tree net within 40 um is early
  enough.
- Setup is +14.3 ps at SS, from an ungated `SDFHx1` (`bank_a2.read_flight`)
  into `sort_lanes`; the FIFO slot order follows at +17.1 ps.
- The ingress inputs keep the delay cell as port buffer.
- The ECO's scratch route can stop on a pin without an access point, and
  routes again with that pin's net listed.
- Branches are balanced on placement estimates at SS only.
- The 594 balance buffers (1.47 mW) are the largest clock part above the
  gates.
- The flow's power report reads the clock network about 1.65 times
  sign-off's, so goals are judged on sign-off's.
- Each random-start bench run draws one start state; sign-off's gate-level
  runs add three seeds and all ones.
- The bench reaches counter carries only to bit 16 (STALLS) or 13, and the
  proof leaves out the AXI4-Lite read path.
- No top has read the views beyond the views check, and no flat timing with a
  top has been run.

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
    make own-scan-enable OWN_ODB=build/flow/results/3_place.odb
    tests/cases/scan_enable_faults.sh build/flow/results/3_place.odb build/ci/scan_enable_bad

`make signoff NUM_CORES=8 RECORD=1` is the whole run: the flow to GDS and
views, `signoff run signoff/mts.toml`, the own checks, the views check and the
stage figures (2 h 17 min for release 1.4). The flow writes to `build/flow/`,
sign-off to `build/signoff/mts/`. `make prove-counters` runs the counter proof,
and `make spare-trial` the spare flip-flops' trial against `equiv`, outside
CI.

The project needs the installed `signoff` command (1.6d), whose SIGNOFF PASS
alone signs the block off, OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3, make,
jq, KLayout, SymbiYosys with z3 and ImageMagick.
