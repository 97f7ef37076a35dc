# mts: memory-trace sort and continuity block

`mts` takes chunks of 1,024 memory-trace records from a 512-bit AXI4-Stream,
sorts each chunk by address with a stable radix sort (eight 4-bit passes, four
records a cycle, between two tiles of four `fakeram_256x128` SRAMs) and
compares every record with its predecessor. The rows leave on a 640-bit stream
with the same-address flag, two 16-bit range limbs and the fault flags, and an
AXI4-Lite port on `cfg_clk` starts the block and reads its counters. It is
hardened in ASAP7 as one flat macro.

![Routed block of release 1.5](runs/route-1.5.png)

Release 1.5 as routed in its second whole run, after the ECO stage, without
the supply nets. Release 1.4's routed block is in `runs/route-1.4.png`,
release 1.3's in `runs/route.png`, release 1.2's placed block in
`runs/place.png`, and the clock networks of releases 1.1 to 1.4 at the tree
stage in `runs/clock-tree-1.*.png`.

## Targets and results

Release 1.5 is release 1.4 with the STATUS busy, `scan_en` and spare
flip-flop repairs, egress enables of one AO21 each and an ECO setup repair.
Its second whole run, at `63268da` with the ECO stage of `06a0842`, gave
SIGNOFF PASS; the figures below are that run's (sign-off report, stage
figures and own checks, `runs/release-1.5.rst`). Release 1.4's are from its
whole run at `68d7792`, which was not signed off.

| Target | Limit | Release 1.4 | Release 1.5 |
|---|---|---|---|
| Period, `core_clk` and `cfg_clk` | 1.0 and 2.0 ns | 0.909 and 1.818 ns | 0.909 and 1.818 ns |
| Setup, 30 ps uncertainty, 5% OCV | at least 0 | SS +14.3, TT +115.6, FF +152.0, `shift` +93.6 ps | SS +9.3, TT +109.1, FF +139.1, `shift` +90.4 ps |
| Hold, 8 ps uncertainty | at least 0 | SS +22.3, TT +12.8, FF +5.07 ps | SS +22.8, TT +9.2, FF +1.62 ps |
| Port budgets | ingress 400, egress 500, AXI4-Lite 1,000 ps | pass, `m_axis_tready` +36.0 ps | pass, `m_axis_tready` +25.3 ps |
| `scan_en` in the shift mode | 2.0 ns of the 5 ns shift period | not timed | timed to all 12,375 SE pins and test enables; worst shift setup of any path +90.4 ps |
| Clock-pin slew at TT | 60 ps | 53.6 ps, none over 60 as routed | 53.1 ps, none over 60 as routed |
| Clock insertion at SS | 350 ps | `core_clk` 184.1 to 331.7 ps | `core_clk` 81.1 to 335.6 ps |
| SLVT share | 28% | 7.09% | 7.49% |
| Outline | 1.25 times the width, at most 38,076 um2, frozen | 174.528 x 218.160 um | the same |
| Static IR drop | 3% a rail | 0.96% | 0.76% |
| DRC, LVS | clean | DRC 0, LVS passes | DRC 0, LVS passes |
| Chunk time | 3,300 cycles | 2,388 cycles | 2,388 cycles |
| Placed cells | about 50,000 | 51,900 | 51,982 |
| Power at TT, workload | goal 78.0 mW | 73.71 mW | 73.92 mW |
| Clock network power | goal 6.0 mW | 5.38 mW | 5.52 mW |
| Standard-cell area | goal 9,500 um2 | 8,880 um2 | 8,891 um2 |
| Hold buffers | goal 3,000 | 1,573 | 1,970 |
| Spare groups | about 60, reach 30 um | 62 (90.4 um2), 24.4 um | 62 (90.4 um2), 25.1 um |
| Equivalence | every register decided | 56 spare flip-flops undecided | 12,020 of 12,020 registers proved |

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
| 1.5 | `ffa540f` | STATUS busy rises with bit 2; `scan_en` timed in the shift mode; spare flip-flops above the clock gates and off the chains; egress enables one AO21 each; ECO setup repair; flow equal to `06a0842` with the floorplan record's shift SDC line mended | SIGNOFF PASS, second whole run at `63268da` (ECO stage from `06a0842`); the own floorplan check failed on its record, which `ffa540f` mends and `make floorplan-record` writes the same from the final block |

A release is rebuilt in a clean clone by `git checkout COMMIT` and `make
signoff NUM_CORES=8 RECORD=1`. `RECORD=1` writes the figures to the clone's
`runs/signoff.csv`; without it the `record` check compares the run with that
file, which at `e9a5594` holds an earlier run's.

## What is closed and what is open

Records: `runs/fourth-signoff.rst` (1.0), `runs/eco1.rst` (1.1),
`runs/release-1.2.rst`, `runs/release-1.3.rst`, `runs/release-1.4.rst`,
`runs/release-1.5.rst` and the run table `runs/README.rst`.

Closed:
- Releases 1.0 to 1.3 and 1.5 are signed off; release 1.5 is the current
  one. Release 1.4 was not signed off (`equiv`).
- Specification, interface, model, design review and integration notes
  (`doc/`, `model/`), with releases 1.4's and 1.5's in
  `doc/integration_1.4.rst` and `doc/integration_1.5.rst`.
- RTL frozen at `d326a0c`; later changes name their reason in the commit.
  STATUS bit 1 (busy) rises with bit 2 since `f416664`: the locked bench's
  busy trials fail on the RTL before it and pass after.
- Testbench equal to the locked copy: 16 of 16 runs, 100% line and branch
  coverage, mutants. Counter proof in `runs/counter-proof.rst`.
- `scan_en` is timed in the shift mode, from the port to every SE pin and
  clock-gate test enable, and the flow's multicycle counts launching core
  cycles; the own check `scan-enable` holds both (on release 1.5's final
  block: 12,375 pins, 5,000 ps in the shift mode, 4,545 ps in the flow) and
  fails on the old constraints.
- The spare flip-flops hang above the clock gates with their scan pins tied:
  in release 1.5's sign-off `equiv` proved all 12,020 registers, so
  `signoff/pending` has no row.
- Each egress clock gate takes its enable from one AO21 whose last input is
  `m_axis_tready`; the placement check's `egress_enables` fails on release
  1.5's first placement and on a planted fault. The ready's setup at SS is
  +25.3 ps on release 1.5 (first whole run: -31.2 ps as routed).
- The ECO stage repairs setup at SS after an incremental global route: on
  release 1.5's second run, -41.3 ps as routed to +9.3 ps.
- Flow to GDS with its ECO stage, own checks, views and views check, each with
  planted faults.
- Release 1.4: the ECO stage found no clock pin over 60 ps at TT as routed,
  `bank_b0`'s lead is +24.5 ps at SS and +11.2 ps at FF, the hold margins are
  derived in the specification (6 hold buffers in the ECO stage).
- `.ci/run` passed 10 of 10 in clean clones at `192c04d`, `2e22cee`,
  `06a0842` and `31b52aa` (30 min); the commits after `31b52aa` change this
  file alone.

Open:
- Setup at SS is +9.3 ps, from `fifo_2.dest_slots[7]` to `fifo_2`'s entry
  gate enables: +15.2 ps in the global route stage's report, -41.3 ps as
  routed, repaired in the ECO stage.
- Hold at FF is +1.6 ps: the ECO route took 3.4 ps of the hold repair's 5 ps
  margin.
- The global-route stage figures read `core_clk` insertion at SS up to
  367.0 ps, over the 350 ps limit, on the global route's estimate; the
  extracted block reads 335.6 ps.
- Tile A's SRAMs missed the lead aimed at (20 ps at SS, 10 ps at FF) in
  release 1.4: +1.8 to +14.0 ps and -6.4 to -0.9 ps, since no tree net
  within 40 um is early enough. Release 1.5's leads were not measured in the
  same way.
- The ingress inputs keep the delay cell as port buffer.
- The ECO's scratch route can stop on a pin without an access point, and
  routes again with that pin's net listed (once, on release 1.5's first
  routed block); the cause is not known.
- Branches are balanced on placement estimates at SS only.
- The balance buffers (594 and 1.47 mW in release 1.4) are the largest clock
  part above the gates.
- The flow's power report reads the clock network about 1.6 times
  sign-off's (8.95 against 5.52 mW on release 1.5), so goals are judged on
  sign-off's.
- Six spare flip-flops that release 1.4's connection left decided are not
  explained; that connection is no longer built.
- Each random-start bench run draws one start state; sign-off's gate-level
  runs add three seeds and all ones.
- The bench reaches counter carries only to bit 16 (STALLS) or 13, and the
  proof leaves out the AXI4-Lite read path.
- No top has read the views beyond the views check, and no flat timing with a
  top has been run.

## Running it

`bash .ci/run` is the landing check (about 25 minutes on 8 threads). It checks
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
stage figures (2 h 17 min for release 1.4; 4 h 27 min for release 1.5's
second run, 1 h 57 min of it the detailed route). The flow writes to
`build/flow/`, sign-off to `build/signoff/mts/`. `make prove-counters` runs the counter proof,
and `make spare-trial` the spare flip-flops' trial against `equiv` (as run at
`0cfc0c2`), outside CI. ECO 1's scripts and its sign-off configuration run
at `adfd821` (release 1.1); release 1.2 folded its change into the RTL and
removed them.

The project needs the installed `signoff` command (1.6d), whose SIGNOFF PASS
alone signs the block off, OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3, make,
jq, KLayout, SymbiYosys with z3 and ImageMagick.
