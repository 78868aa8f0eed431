# Ebetsu-DLFA

Ebetsu-DLFA is the downlink frame assembler of an IEEE 802.16e base-station
baseband chip. It takes encoded payload from the channel-coding FPGA on a DDR
link, maps it to QPSK, 16-QAM or 64-QAM points with pilots, guards and the
preamble, and writes the 1,024 bins of each OFDMA symbol of four 10 MHz sector
carriers into symbol banks that the IFFT neighbor reads at four bins per
cycle. It is built in IHP SG13G2 at 106 MHz as a top level, `dlfa_top`, with
four hardened partitions, `dlfa_carrier`, and 20 SRAM macros.

![Top level dlfa_top after routing and its ECO stage, run r09](runs/pictures/r09_top_routed.png)

**Status: release 1.0 is run r12, and it is not signed off.** Run r12 built
commit 0b27f40 from a clean checkout with an empty build folder, and ran the
sign-off of each level with the release bars (`signoff run --release`). Both
levels end in SIGNOFF FAIL. The partition fails `clocks` (29 passed):
163.7 ps of clock slew at the typical corner against 150 ps at the four sinks
of one buffer that the skew fix put on an early leaf. The top (27 passed)
fails `antenna` on two strobe nets that the ECO stage rerouted, `electrical`
on the slew at four pins, the worst a payload macro address pin whose new
antenna diode was placed after the slew repair, `levels` because the
partition fails, and `record`, since a release run cannot record and r12's
top cell area is 2.1% over r10's record. Timing, DRC, LVS, IR drop, power,
the bench, coverage, mutants and equivalence pass at both levels. Each
failure is listed in `signoff/pending` with its figure and cause. Of the own
checks, the `core_clk` skew through the hierarchy now meets its limit (0.570
ns derated at slow, 0.892 ns in r10), and lane skew, `rx_clk`, flat timing,
utilization (52.99%), channels, scan shift and reset reach pass. The plan's
budgets inside that skew miss (0.393 ns inside a partition against 0.35,
0.166 ns over the partition pins against 0.15), and the strict antenna deck
fails (229.7 on the two strobe nets, 205.8 inside the partition's SRAMs). The ECO
stage's antenna repair is committed (3d84113) and passed the antenna check on
a copy of r12's top (run r13); the other two fixes have not been run.

Run r10, the last layout before the clock and antenna fixes, is the last one
with SIGNOFF PASS at both levels (30 and 31 checks, commit c620ae1). Measured
as the timer bounds it, with the 5% derates and the shared clock path
credited, its `core_clk` skew through the hierarchy misses the
specification's 0.8 ns at the slow corner (0.892 ns), and the strict antenna
deck on its merged GDS finds registers inside the SRAM macros at ratios up to
250.7 against 200, none behind a partition input. `make handoff` wrote
the hand-off sets of r12's build (17 files for the partition, 23 for the
top, each with its checksum manifest), which `doc/integration.rst` lists and
describes.

The cases of the plan's second review (R1 to R4 of the review record) each
have a directed check that passes on the design and fails on RTL with the
plan's behaviour put back (run r08).

RTL freeze is declared: the RTL in `rtl/` is frozen as of commit f66667a,
the last that changed it, with the outlines of section 5 of the
specification (partition die 1,761.48 x 1,174.32 um, 1.5:1; top die
2,571.84 x 5,143.68 um, 2:1). A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Release notes

Release 1.0 (run r12, commit 0b27f40; not signed off) differs from the first
full pass of both levels (partition r02, top r04) as follows.

- Outlines fixed at RTL freeze: partition die 1,761.48 x 1,174.32 um (1.5:1)
  and top 2,571.84 x 5,143.68 um (2:1), with 29.82 um channels (r05, r06).
  The locked limits hold them by the goal `die_area_um2`.
- A scripted ECO stage on the routed top puts hold delay cells on the strobe
  outputs (r07), and now repairs the antennas of the nets it reroutes.
- Directed checks of the review cases R1 to R4 and the own check
  `reset_reach` on the top's netlist (r08).
- The own clock and lane checks bound every figure with the 5% derates and
  credit the shared clock path, at slow and fast, with the nominal figure
  beside (r10). The strict antenna deck on the top's merged GDS stands in for
  what the top's antenna check cannot see (r10).
- Core clock balance: the payload read clock legs are delayed ahead of their
  wire buffer, the top's register taps aim 0.10 ns later with a finer step,
  and early leaves inside the partition get a buffer (r11, r12).
- Antenna diodes at the address and control pins of every SRAM macro (r12).
- The hand-off set holds the sign-off netlist and SPEF at slow and fast, the
  constraints of both modes written out at each corner and read back in
  plain sta, and the lane and clock reports, with integration notes in
  `doc/integration.rst`.

## Targets and results

The figures are from run r12 (release 1.0) where the row names it, and from
r10 otherwise. Clock and lane figures are given with the constraints' 5% derates as the timer bounds them,
and judged so, with the nominal figure in brackets. Runs r02 to r09 are kept
in `runs/` as the steps that led here.

| Target | Limit | Result | Run |
|---|---|---|---|
| Symbol assembly, strobe to ready | at most 1,400 cycles | 1,261 cycles | r12 sign-off `bench` and `goals` |
| Bench runs | all pass | 15 of 15 (partition), 18 of 18 (top) | r12 sign-off `bench` |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | r12 sign-off `mutants` |
| Mutants caught, partition | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | r12 sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.9%, 99.5% (top); 99.9%, 99.7% (partition) | r12 sign-off `coverage` |
| No output unknown after reset | none | none | `make xcheck` (CI) |
| Outlines fixed at RTL freeze (locked goal `die_area_um2`) | partition 2,068,000 to 2,069,100 um2, top 13,228,000 to 13,229,500 um2 | 2,068,541 um2 (1,761.48 x 1,174.32 um), 13,228,722 um2 (2,571.84 x 5,143.68 um) | r10 sign-off `goals` |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, 29 passed, `clocks` failed (slew 163.7 ps at typ, 150 allowed, 4 pins); SIGNOFF PASS in r10 | r12 |
| Partition setup, hold slack | 0, 0 | +0.615 ns (slow), +0.073 ns (fast) | r12 |
| Partition utilization, routed | 53% | 52.99% | r12, own check |
| Partition DRC, LVS, antenna, IR drop | clean, 1.5% | clean, 0.098% | r12 |
| Top sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, 27 passed, `antenna`, `electrical`, `levels` and `record` failed; SIGNOFF PASS in r10 | r12 |
| Top setup slack, slow | 0 | +0.418 ns | r12 |
| Top hold slack, fast | 0 | +0.105 ns | r12 |
| Top DRC, LVS | clean | clean (partition and payload macro as black boxes; release runs leave out the kit's extra DRC rules) | r12 |
| Top static IR drop | 1.5% | 0.160% | r12 |
| Antennas behind the partition edge and macro pins, strict deck on the merged top GDS (stand-in, `signoff/pending`) | ratio 200 | **32 markers, worst 229.7** on the two ECO strobe nets that sign-off also fails; 205.8 at a data-pin register inside bank 1 of each partition; none behind a partition input; payload macro markers gone (r10: 34 markers, worst 250.7) | r12, own check `antenna` |
| Per-lane skew, slow and fast | ±0.6 ns | -0.404 ns (-0.360) worst at slow, -0.153 ns (-0.136) at fast, rx_data[1] fall | r12, own check |
| rx_clk insertion, capture spread (CRPR) | 3.5 ns, 0.5 ns | 3.197 ns (3.045), 0.123 ns (0.094) at slow; 1.528 ns, 0.046 ns at fast | r12, own check |
| core_clk insertion, flat | 5.1 ns | 3.161 ns (3.011) at slow, 1.415 ns at fast | r12, own check |
| core_clk skew, flat, every flop and SRAM (CRPR) | 0.8 ns | 0.570 ns (0.348) at slow, 0.271 ns at fast (r10: **0.892 ns**) | r12, own check |
| core_clk skew inside a partition; spread over the partition pins (plan budgets) | 0.35 ns; 0.15 ns | **0.393 ns** (0.261); **0.166 ns** (0.091) at slow; 0.151 and 0.104 ns at fast | r12, own check |
| Flat timing, both modes, slow and fast | 0 | worst setup +0.201 ns (shift, slow), worst hold +0.016 ns (shift, fast) | r12, own check |
| Channels | at most 30 um | 29.82 um | r12, own check |
| Scan shift through every chain | all chains | 8 chains of 2,456 to 2,506 flops (19,868), all shift | r12, own check |
| Link reset reach, ring crossing registers | synchronizer only, no reset | one data pin, 84 registers without reset | r12, own check; CI |

## Build and test

The project needs the installed tools of its machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off. Only a `signoff` verdict of SIGNOFF PASS at every level counts as
signed off.

The test command, which CI runs through `.ci/run`, is the following. It
passed through `.ci/run` in a clean clone with an empty HOME at commit
0b27f40, in 15.5 minutes; later commits change the hand-off scripts, the ECO
stage, the fault harness and documents, which CI does not run.

    make ci

It runs the model's self-tests, checks that the committed bench cases equal
their generator's output, runs the four-state reset check and its planted
fault, runs `signoff run --only lock,design,bench` at both levels and mutants
and coverage at the top, takes the partition through placement, holds it to
the floorplan targets, runs `signoff run --early` on both levels (the top's
from a synthesis-only netlist that needs no partition views), and runs the
own reset check (`reset_reach`) on that netlist.

Other targets: `make carrier-place`, `carrier-cts`, `carrier-route`,
`carrier-final`, the same for `top-`, `make signoff` (every level from a clean
checkout to GDS, the top's ECO stage, the full sign-off of each and the own
checks, 152 minutes with `-j2` in run r09; `SIGNOFF_FLAGS=--record` records
the figures), `make own` (the
project's own checks, `signoff/own/README.rst`), `make handoff` (for each
level in `build/handoff`: GDS, abstract LEF, Liberty at three corners, the
sign-off netlist, sign-off SPEF at slow and fast, the constraints of both
modes written out at each corner, and the top's lane and clock reports, with
a checksum manifest; `doc/integration.rst` lists every file), and `make model`, `make cases`, `make bench`,
`make mutants`. ORFS runs with four threads a level (`NUM_CORES`), so runs
repeat exactly. Flow stages are redone only when the content of
their inputs changes (`flow/stage.sh`). Make `build/` a link to a folder
outside the checkout before building.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, subcarrier allocation, interface, plan review record |
| `rtl/` | Verilog, one module per file |
| `model/` | Python reference model and allocation tables |
| `tb/`, `tests/` | self-checking bench, generated cases with their generator, reset X check |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and Tcl hooks per level |
| `signoff/` | sign-off configuration, locked limits, open items, own scripts |
| `runs/` | run table and records |

## Open items

What fails in the release run r12, each listed in `signoff/pending` with
its figure:

- Partition `clocks`: slew 163.7 ps at typ at the four sinks of one early
  leaf buffer (sg13g2_buf_2). As sg13g2_buf_4, in sta on r12's routed
  partition, the 29 leaf buffers give 93.7 ps and 0.336 ns of skew inside
  the partition; not yet an ECO. The skew inside the partition (plan budget
  0.35 ns) reads 0.380 ns on the same partition (trial r11c).
- Top `antenna`: two strobe nets rerouted by the ECO stage. The stage now
  repairs antennas (commit 3d84113, trial r13 clean), but r12 was built
  before that.
- Top `electrical`: slew at four pins, the worst a payload macro address pin,
  because the top places its payload pin diodes after `repair_design`.
- Top `levels` (the partition fails) and `record` (r12 compares with r10's
  record: top cell area +2.1%).
- Own check `antenna`: besides the two strobe nets, a data-pin register
  inside bank 1 of each partition at 205.8 against 200.

What the runs leave unjudged or unproved:

- From the sign-off runs' own notes: DRC did not check density at the top;
  DRC and LVS treat the partition and the payload macro as black boxes at
  the top (the partition passes both at its own level); the antenna check
  cannot see the partition's inputs, whose LEF has no gate area (the top
  places a diode beside each); power takes each partition at its own run's
  figure and leaves glitch power out.
- Flat hold at the strobe outputs was thin in every run before the ECO
  (+0.029 to +0.051 ns, -0.034 ns in r06); the ECO's delay cells are the
  fix, not a change of the flow's own repair, which sees the top alone.
- `flow/scripts/top_clocks.tcl` names each inserted clock buffer's output net
  after its instance, which made an estimated SPEF of the clock-tree
  database unreadable (the final databases read cleanly).
- `doc/allocation.rst` section 10 lists 802.16e figures that could not be
  checked against the published standard; the RTL was frozen with them
  unchecked. The boost codes now match a public DL-MAP decoder.
- Mutant survivors (the same eight in r06, r07 and r09) are argued
  equivalent by reasoning. One is proved by enumeration: the payload quiet
  counter with bit 2 of its decrement inverted steps 6, 1, 4, 7, 2, 5, 0,
  reaching 0 after six steps as the original does, and it is only ever
  loaded with 6. The rest are a value used only when equal, SRAM pins while
  idle (the read enable held on during a write, whose read data is never
  taken), and lost resets of flops idle at their reset value.
- The bench cannot show a ring reset that clears the request fields, since
  RTL simulation clears them together; the own check `reset_reach` covers
  them on the netlist. The setup and hold window at a payload macro pin is
  not simulated; `reset_reach` shows that no asynchronous reset reaches it.
- The own lane skew check takes the constraints' 5% derates: for each lane
  and edge it reports the late data delay less the early clock delay and the
  early data delay less the late clock delay, judges both against ±0.6 ns,
  and prints the nominal figures beside them. The clock checks bound skew
  and spread the same way, with the shared clock path credited (CRPR) at the
  smaller of its rise and fall differences, which credits slightly less than
  the timer would.
- The strict antenna deck is the project's stand-in, not a sign-off check
  (`signoff/pending`, row `top_partition_antennas`). It names the gate and
  the nearest pins by distance, not the net, and counts a marker inside the
  partition once for its four instances. The kit's own deck passes the same
  layouts.
- `signoff run --release` does not take `--record`, so the release run
  compares its figures with `runs/signoff.csv` as committed (r10's), within
  2%.
- The partition's clock tree uses about 1,080 sg13g2_buf_16 cells (about 14.6
  of its 33 mW), and its west logic packs at mid-height.
- `flow/stage.sh` hashes every script in `flow/scripts` for a level's
  floorplan stage, whichever stage reads it. The ECO script now lives in
  `flow/eco`, so it no longer reruns the top's flow, but a change to a shared
  script such as `write_views.tcl` still reruns both levels.
