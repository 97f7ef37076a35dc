# mts: memory-trace sort and continuity block

`mts` sorts a memory trace by address and checks its continuity. Chunks of
1,024 records arrive on a 512-bit AXI4-Stream, four records a beat. The block
sorts each chunk with a stable radix sort in eight 4-bit passes, four records a
cycle, between two tiles of four `fakeram_256x128` SRAMs, and then compares
every record with its predecessor. The sorted records leave on a 640-bit
stream as 160-bit rows that carry the same-address flag, the two 16-bit range
limbs and the read-after-write and ordering faults, and a faulty chunk is
flagged in its last row (`chunk_fault`, since release 1.1). An AXI4-Lite port on
`cfg_clk` starts the block and reads its chunk and fault counters. The block
is hardened in ASAP7 as one flat macro. Release 1.3 is signed off at the 1.1
GHz grade, and release 1.2 remains the 1.0 GHz release.

![Routed block: tile A along the north edge, tile B along the south edge, the band between them](runs/route.png)

The picture is the routed block of release 1.3's second whole run, without the
supply nets. The placed block of release 1.2 is in `runs/place.png`, and the
clock networks of releases 1.1, 1.2 and 1.3 at the clock tree stage are in
`runs/clock-tree-1.1.png`, `runs/clock-tree-1.2.png` and
`runs/clock-tree-1.3.png`.

## Release 1.3

Release 1.3 is the 1.1 GHz grade: `core_clk` at 1.1 GHz (0.909 ns) and
`cfg_clk` at 550 MHz (1.818 ns), on release 1.2's function, ports, pin
places, outline, macros, power grid, modes and chains (specification, Clocks
and modes). `design.json` gives the periods, and both modes' constraints,
synthesis and the views check read them from there
(`constraints/periods.tcl`); the floorplan check's record takes the new
periods with that reason and nothing else changed. The grade's goals are in
`signoff/mts.toml`.

What was measured and changed (`runs/release-1.3.rst`):
- `make placed-timing` times the placed block at SS with the clock tree's
  leads modelled (release 1.2's gate and SRAM leads as pin latencies) and
  lists the failing paths by class with their depth and wire. On release
  1.2's RTL and flow it read -48.4 ps over 26 endpoints in six classes.
- RTL changes, each with its path report as the reason: each scatter FIFO
  keeps `count != 0` in a register of its own (`d55d10e`); the egress load
  enables take the ready as their last input, and `m_axis_tvalid` comes from
  a register of its own (`d55d10e`, `adff2b4`, `d787b69`); each FIFO
  registers its own lane hits, write count and slot order (`adff2b4`). The
  locked testbench passes unchanged at 0.909 ns (bench 16/16, coverage,
  mutants), the global stall and the pointer update stay one cycle each, and
  the chunk time stays 2,388 cycles (2.17 us at 1.1 GHz).
- Flow changes: the egress gates drive their flip-flops directly in parts of
  16, each beside its own copy of the enable cells that the ready reaches; the
  kit's delay cell `HB4xp67` serves hold repair and the input port buffers
  only (release 1.2 had it on 586 output ports, 166 ps at SS on one); each
  scan chain ends on the flip-flop nearest its `scan_out`; leaf sizing judges
  the leaves' wire at M3; the balance delay is shared under up to 8 gates;
  the egress branches are clocked 10 ps late (useful skew); the ECO route
  runs a pass again when the router finds a pin without an access point; the
  tree builder's leaf buffers start as `BUFx4` and grow only until their
  clock pins meet the slew, and the global route repairs hold with a 10 ps
  margin (`3b7206f`).
- Placement with the leads passed with no negative slack (+5.6 ps), and at
  the tree both egress port classes kept more than +20 ps at SS (ready
  +27.5 ps, outputs +39.5 ps, the second whole run's tree).

Release 1.3 is **signed off** by one `make signoff NUM_CORES=8 RECORD=1` in a
clean clone at `3b7206f`, with an empty home folder and no stage reused: exit
status 0 in 2 h 29 min, SIGNOFF PASS on `mts` with 28 checks passed and every
goal of `signoff/mts.toml` met, the own checks and the views check passing.
Setup at SS is +11.9 ps at 0.909 ns, hold +4.998 ps at FF, power 73.66 mW (at
most 78.0), clock network power 5.29 mW (at most 6.0), cell area 8,841 um2 (at
most 9,500). `signoff run signoff/mts.toml --release` on that build, with the
run's figures in `runs/signoff.csv`, gave SIGNOFF PASS with 29 checks passed,
the record among them. Release 1.3 is the commit `75c894e`, which adds those
figures to `runs/signoff.csv` and whose flow equals `3b7206f`'s; `make
signoff` in a clean clone at it rebuilds the block. Nothing is listed in
`signoff/pending`.

The first whole run (at `42d714f`, continued twice on the same build after
fixes at the ECO route and the views) missed the clock power goal with 6.34
mW. Sign-off's instance power placed the cause in the tree builder's leaf
buffers, all `BUFx16f`, most of them driving one to four gate clock pins;
starting them as `BUFx4` took 1.05 mW off the clock network. The global
route's hold margin came down from 15 to 10 ps on the first run's hold
estimate error, which took the hold buffers from 3,418 to 2,166.

The records are `runs/release-1.3.rst` (measurement, trials, both whole runs,
before-and-after table, worst paths, what to try next) and the integration
notes of release 1.3 (`doc/integration_1.3.rst`), whose views serve a top at
1.1 GHz and at 1.0 GHz. `.ci/run` passes 8 of 8 in a clean clone at
`3b7206f` and again at `567af5b`, with the placed timing and its planted
faults among them (later commits change records and documents only).

## Release 1.2

Release 1.2 has release 1.1's function and is built again from the RTL on
release 1.1's outline, pins, macros, power grid and constraints, with a leaner
clock network. Each clock gate now drives its flip-flops directly or through
one leaf buffer, and is split only where its flip-flops spread too far; the
tree builder builds only the tree above the gates, with no dummy loads; the
branches are balanced afterwards; each SRAM clock pin is fed ahead of its
input registers; and hold repair may use the kit's delay cell `HB4xp67`
(specification, Clock trees; `runs/release-1.2.rst`). ECO 1's RTL, model and
testbench changes are part of `rtl/`, `model/` and `tb/`, and the testbench
equals the locked copy. One RTL change was made for the layout: the ingress
skid's clock gate enables come from registers (`3c8d91b`), with the path
report as its reason.

Release 1.2 is signed off by one `make signoff NUM_CORES=8 RECORD=1` in a
clean clone at commit `40cf06f`, with no stage reused (2 h 05 min on 8
threads). It gave SIGNOFF PASS on `mts` with 28 checks passed, the release's
four goals among them, and the own checks, now with the floorplan check
against release 1.1, and the views check passed. Against release 1.1, power at
TT on the workload fell from 76.0 to 69.3 mW, the clock network's part from
10.7 to 4.6 mW, the standard-cell area from 9,930 to 8,851 um2 and the hold
buffers from 7,276 to 2,557, and setup at SS rose from +6.3 to +36.5 ps. The
command's exit status was 2 in that run, because the stage figures report
that it runs last stopped on the new hold buffer cell; the report was fixed
and run again on the same build. `make signoff` at `c2cfebb` on that build,
with every stage up to date, then ended with exit status 0 (SIGNOFF PASS, 29
checks passed with the record, own checks and views check passing).
`signoff run signoff/mts.toml --release` on that build then gave SIGNOFF
PASS with 29 checks passed, the record among them. Release 1.2 is confirmed
by `make signoff NUM_CORES=8` in a clean clone at its last commit `5b218ec`,
with an empty home folder and no stage reused: exit status 0 in 1 h 59 min,
SIGNOFF PASS with 29 checks passed (the record's 16 figures within 2%), own
checks and views check passing, and every figure equal to the whole run's
(`runs/release-1.2.rst`, Confirmation from a clean clone, with the five worst
setup and hold paths of the final block). `make signoff` in a clean clone at
`5b218ec` rebuilds it. Nothing is listed in `signoff/pending`. The records are
`runs/release-1.2.rst` and the integration notes of release 1.2
(`doc/integration_1.2.rst`); a top changes only its timing models.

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
at commit `e9a5594`, the fourth whole sign-off run, and `make signoff` in a
clean clone at that commit rebuilds it. The sign-off command ends
in SIGNOFF PASS on `mts` with 28 checks passed, and the project's own checks
and the views check pass. `signoff run signoff/mts.toml --release` on that
build ends in SIGNOFF PASS with 29 checks passed, the record among them.
Nothing is listed in `signoff/pending`. The records are
`runs/fourth-signoff.rst` (this run) and `runs/README.rst` (every run).

## Targets and results

Release 1.2's figures are from its whole run at `40cf06f`, confirmed by the
clean-clone run at `5b218ec` (`runs/release-1.2.rst`); release 1.3's from its
second whole run, a clean clone at `3b7206f` (`runs/release-1.3.rst`). Each
ran `signoff run` in both modes at every corner, the own checks and the views
check. Releases 1.0 and 1.1 are in their sections and records.

| Target | Specification or goal | Release 1.2 (1.0 GHz) | Release 1.3 (1.1 GHz) | Status of 1.3 |
|---|---|---|---|---|
| core_clk | release 1.2: 1.0 GHz; release 1.3: 1.1 GHz (`period_core_clk_ns` at most 0.909); 30 ps setup uncertainty, 5% OCV; setup slack at least 0 (`setup_slack_ns`) | +36.5 ps at SS, +160.3 ps at TT, +224.0 ps at FF; `shift` +118.5 ps at SS | +11.9 ps at SS, +90.8 ps at TT, +125.0 ps at FF; `shift` +111.4 ps at SS | met |
| cfg_clk | related to core_clk, divided by two: 500 MHz, release 1.3 550 MHz | within the same run | within the same run | met |
| Hold | met at every corner, 8 ps uncertainty; release 1.3 aims at +5 ps at FF | +14.6 ps at SS, +11.1 ps at TT, +7.4 ps at FF | +20.9 ps at SS, +11.3 ps at TT, +4.998 ps at FF | met; +5 ps at FF missed by 2 fs |
| Port budgets | ingress 400 ps, egress 500 ps, AXI4-Lite 1.0 ns, from the mean clock arrival | sign-off `sdc` and `constrained` pass; `m_axis_tready` +44.4 ps at SS | the same checks pass; `m_axis_tready` +14.8 ps, ingress inputs +26.5 ps, egress outputs +73.8 ps at SS | met |
| Clock-pin slew | 60 ps at TT | 52.7 ps | 50.5 ps (the ECO stage fixed 25 pins at up to 74.5 ps) | met |
| Clock insertion delay | 350 ps or less at SS on both clocks | core_clk 193.1 to 313.0 ps, cfg_clk 240.0 to 293.4 ps | core_clk 195.7 to 321.1 ps, cfg_clk 241.7 to 294.8 ps | met |
| SLVT share | at most 28% of cells | 6.34% (3,284 of 51,788) | 7.06% (3,642 of 51,611) | met |
| Outline | height 1.25 times width, frozen; die at most 38,076 um2 | die 174.528 x 218.160 um | the same; pins, macros, power grid and chains as release 1.2 (own floorplan check) | met |
| Static IR drop | 3% per rail, 3.5 mW per SRAM | worst rail 0.70% (estimate) | worst rail 0.79% (estimate) | met |
| DRC, LVS | clean | DRC 0; LVS passes | DRC 0 (34,398 markers in rules that sign-off does not judge); LVS passes | met |
| Clock skew | none set | 44.1 ps | 53.7 ps | recorded |
| Chunk time | at most 3,300 cycles | 2,388 cycles (2.39 us) | 2,388 cycles (2.17 us) | met |
| Size | about 50,000 placed cells planned, 100,000 ceiling | 49,028 after synthesis, 51,788 placed | 48,509 after synthesis, 51,611 placed | met |
| Routing layers | signals on M1 to M7 | nothing above M7 | nothing above M7 | met |
| Power | 1.2: at most 73.0 mW; 1.3: at most 78.0 mW (`power_mw`) | 69.3 mW at TT on the workload (estimate) | 73.66 mW (estimate): SRAMs 53.40, clock 5.29, leakage 1.18 | met |
| Clock network power | 1.2: at most 7.5 mW; 1.3: at most 6.0 mW (`clock_power_mw`) | 4.63 mW | 5.29 mW | met |
| Standard-cell area | at most 9,500 um2 (`cell_area_um2`) | 8,851 um2 | 8,841 um2 | met |
| Hold buffers | at most 3,000, by class (logic, SRAM, scan, data) | 2,557 (1,430, 0, 850, 277) | 2,166 (1,364, 0, 571, 231), all `HB4xp67` | met |
| Egress port classes at the tree | release 1.3: at least +20 ps at SS each | `m_axis_tready` +8.2 ps at 1.0 ns | `m_axis_tready` +27.5 ps, outputs +39.5 ps | met |

Figures marked as estimates rest on the SRAMs' abstract and typical-only
timing and power model. The block is flat, so there is no timing across a
hierarchy to run. Hold buffers and the tree's port slack are from the flow's
own report (`make figures`), the rest from sign-off and the own checks.

## What is closed and what is open

Closed:
- RTL freeze: the RTL is frozen at commit `d326a0c` with `SCATTER_DEPTH` 12,
  48,943 cells after synthesis, and the outline is fixed at a die of
  174.528 x 218.160 um (starting utilization 0.54, height 1.25 times the
  width), which is never grown (`checks/outline.txt`). After freeze an RTL
  change names its reason in its commit message. Those made since: the
  qualification of the simulation-only assertions from the first synchronized
  reset (`e8611db`), which leaves the synthesized netlist byte-identical,
  ECO 1's chunk fault flag folded in from its patch (`6cf7652`, reason ECO 1's
  specification), the ingress skid gate enables taken from registers
  (`3c8d91b`, reason the path report at the clock tree), and for the 1.1 GHz
  grade the FIFO occupancy flag and egress enables with the ready last
  (`d55d10e`), each FIFO's own destination register and the egress valid
  register (`adff2b4`) and the egress occupancy kept apart (`d787b69`), each
  with the placed timing report as its reason.
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the
  reference model (`model/`), the design review table
  (`doc/design_review.rst`, with rows PA-1 to PA-5 of release 1.2 and GR-1 to
  GR-4 of release 1.3) and the integration notes (`doc/integration.rst`, with
  `doc/integration_eco1.rst` for release 1.1, `doc/integration_1.2.rst` for
  release 1.2 and `doc/integration_1.3.rst` for release 1.3).
- The testbench (`tb/mts_tb.sv`, equal to the locked copy of release 1.1),
  twelve runs written from the specification, which check `chunk_fault` on
  every row.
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
  pins from release 1.1's record, global placement, clock gates split by
  spread with one level of leaf buffers, scan stitching (16 chains, each
  gate's and each leaf's flip-flops kept together), repair, the tree above
  the gates, leaf sizing, branch balancing, SRAM clock pins fed ahead of their
  input registers, repair at both corners, global route with slew and hold
  repair, detailed route, fill, the ECO stage (each corner repaired in a
  session of its own on the extracted routed block, and the touched nets and
  their neighbours routed again in a scratch session), final timing and GDS.
- Whole sign-off runs. The fourth, from a clean clone at `e9a5594` with no
  stage reused, gave release 1.0 (`runs/fourth-signoff.rst`); ECO 1's whole
  run gave release 1.1 (`runs/eco1.rst`); release 1.2's whole run at
  `40cf06f` gave SIGNOFF PASS; release 1.3's second whole run, a clean clone
  at `3b7206f`, gave SIGNOFF PASS, and its figures are recorded in
  `runs/signoff.csv` (release 1.2's are in that file at `5b218ec`).
- The project's own scripts in `checks/`, run by `make signoff` after the
  command (`make own-checks`; `make own-checks-bad` shows each one failing on
  a planted fault): the scan shift through all 16 chains on the final
  netlist, the four-state reset check, the clock insertion at SS, TT and FF,
  the SLVT share, the outline and the floorplan against release 1.1's record
  (pins, macros, power grid, constraints, chains), all passing in release
  1.2's whole run and in release 1.3's second.
- The hand-off views (`make views`): GDS, abstract LEF, Liberty at SS, TT and
  FF with a companion for the earliest delays, each corner in a session of its
  own, the netlist, SDC of both modes and SPEF. `make views-check`, run by
  `make signoff`, reads them as a top would and compares the port timing of
  the models with the block's at SS and FF (within 8 ps), the LEF outline and
  every pin against its released place; `make views-check-bad` shows it
  failing on a changed arc, a moved pin and a missing model.

- ECO 1 (release 1.1): its design review rows (E1-1 to E1-5, R1-1 to R1-6),
  its layout scripts (in the tree up to `adfd821`) and its whole run. Its
  function is now part of the RTL, and the CI runs the bench, mutants and
  coverage on it.
- Release 1.2: the flow, its whole run and record, its confirmation from a
  clean clone at `5b218ec` (exit status 0), the stage figures (`make
  figures`), the hold estimate error (`make hold-error`) and the clock tree
  pictures (`make clock-image`).
- Release 1.3: the grade in `design.json` read by both modes' constraints,
  the grade's goals in `signoff/mts.toml`, the placed timing with the clock
  leads (`make placed-timing`, in the CI with its planted faults), the RTL
  and flow changes above, both whole runs with their record, design review
  rows GR-1 to GR-4 and the integration notes of release 1.3. Every goal is
  met, and the hold buffers (2,166) are within the 3,000 set for them.

Open:
- Release 1.3 departs from its plan in one setting: the global route repairs
  hold with a 10 ps margin, where the plan keeps 15 ps and release 1.2's rule
  would cut it only down to the worst single endpoint's estimate error at FF
  (+28.2 ps in the first whole run). The ECO stage's repair at FF on the
  extracted block covers the difference (7 hold buffers in the second whole
  run). At 15 ps the same tree took 3,035 hold buffers to global route, over
  the 3,000 set, and setup there fell to -2.1 ps at SS; taken on to
  sign-off from that global route (not a clean clone), it gave SIGNOFF FAIL
  with setup -22.2 ps at SS on the ingress inputs, behind three hold buffers
  (`runs/release-1.3.rst`, Second attempt; Global route at 15 ps, to
  sign-off).
- Release 1.3's hold at FF is +4.998 ps, 2 fs short of the +5 ps aimed at
  (hold at every corner is met). The worst hold paths are data inputs of the
  SRAM `bank_b0`, whose clock feed is only 5 ps ahead of its input registers
  at FF, and a scan link that the ECO stage repaired to its 5 ps margin.
- Release 1.2 has no listed miss.

Known weaknesses:
- Release 1.3's setup margin is +11.9 ps at SS, at a FIFO's slot order into
  an entry gate's enable, whose launch flip-flop is clocked 118 ps after the
  gate through balance buffers; the ready's paths to the egress gates follow
  at +14.8 ps.
- The leaf sizing judges the leaves at M3's resistance, and still the routed
  block of release 1.3 had 25 clock pins at up to 74.5 ps at TT below sparse
  leaf buffers of the scatter FIFOs; the ECO stage fixed them (2 drivers
  larger, 4 leaves split).
- The global route repairs hold with a 10 ps margin, below the estimate's
  worst error of release 1.3's first run (+28.2 ps at one endpoint; 12.5 ps
  at the 99.9th percentile of near-critical endpoints, `make hold-error`),
  and leaves the rest to the ECO stage's repair on the extracted block, which
  put 7 hold buffers in the second whole run.
- The ingress inputs keep the delay cell as their port buffer (+26.5 ps at
  SS in release 1.3).
- The ECO's scratch route can stop on a pin without an access point on a net
  it was not given; it then lists that pin's net and routes again, which
  served in both of release 1.3's whole runs.
- The SRAMs of tile A are clocked only 24.5 to 38.2 ps ahead of their input
  registers at SS at release 1.3's tree stage, against 80 ps aimed at, since
  no tree net within 40 um of their pins is early enough; hold repair covers
  their inputs without a buffer at any SRAM input. The feeds are chosen at SS
  alone, and `bank_b0`'s lead at FF is 5 ps.
- The branches are balanced on placement estimates at SS only; skew at FF is
  not balanced on its own.
- The balance buffers (559, 1.41 mW in release 1.3) are now the largest part
  of the clock network above the gates.
- The flow's power report uses default activity and reads the clock network
  at about 1.65 times sign-off's figure on the workload; the goals are judged
  on sign-off's.
- Each of the three random-start runs draws one start state (Verilator seeds
  7, 8 and 3); the gate-level runs of the sign-off command repeat them from
  three more seeds and from all ones.
- The bench reaches counter carries only up to bit 16 (STALLS) or 13 in a run;
  the proof covers the counters module alone, not the AXI4-Lite read path
  into it.
- No top has read the hand-off views beyond the views check's one-instance
  top, and no flat timing with a top has been run.

## Running it

The landing checks are `bash .ci/run`. It runs

    signoff run signoff/mts.toml --only lock,design,bench,mutants,coverage
    make detail_place          # synthesis to detailed placement
    make early                 # signoff run --early on the placed database
    make check-placement       # floorplan, macro, pin, scan and density targets
    make check-placement-bad   # the same check on planted faults, which must fail
    make placed-timing         # placed timing at SS with the clock tree's leads, by class
    make -f tests/cases/placed_timing_faults.mk placed-timing-bad   # its planted faults

in about 15 minutes on 8 threads. `make synth`, `make floorplan` and `make
place` stop at the earlier stages. Results go to `build/flow/`.

`make signoff` builds the block from the RTL to GDS and its hand-off views,
runs `signoff run signoff/mts.toml`, the project's own checks (`make
own-checks`), the views check (`make views-check`) and the stage figures of
the tree, global route and final block (`make figures FIGURES_STAGE=...`). It
took 2 h 05 min on 8 threads in release 1.2's whole run, 51 min of it in
detailed route, 1 h 59 min in its confirmation, and 2 h 29 min in release
1.3's second whole run (57 min in detailed route, 33 min in the ECO stage).
`make signoff RECORD=1` also writes the run's figures to
`runs/signoff.csv`, which later runs are compared with. `make views` writes
the hand-off views alone, `make hold-error` compares the hold estimate at
global route with the extracted block, `make clock-image` draws the clock
network (`CLOCK_PICTURE_TITLE` names the release and stage in it), and `make
prove-counters` runs the counter proof. Releases 1.0, 1.1, 1.2 and 1.3 are
rebuilt by `make signoff` in a clean clone at their own commits (`e9a5594`,
`adfd821`, `5b218ec`, `75c894e`).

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
| `flow/` | synthesis settings and the OpenROAD stages, pin record, scan insertion, clock gates and leaves, ECO with its partial route, views, figures, placement check |
| `signoff/` | sign-off configuration, the locked limits and the pending items |
| `checks/` | the project's own sign-off scripts, the views check, the frozen outline and release 1.1's floorplan record |
| `doc/` | specification, interface, design review, integration notes and the generator of their tables |
| `runs/` | run records, the recorded sign-off figures and the layout pictures |
| `tests/cases/` | planted faults for the placement check, the own checks, the views check, the bench and the proof |
