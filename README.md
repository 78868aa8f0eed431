# Ebetsu-DLFA

Ebetsu-DLFA is the downlink frame assembler of an IEEE 802.16e base-station
baseband chip. It takes encoded payload from the channel-coding FPGA on a DDR
link, maps it to QPSK, 16-QAM or 64-QAM points with pilots, guards and the
preamble, and writes the 1,024 bins of each OFDMA symbol of four 10 MHz sector
carriers into symbol banks that the IFFT neighbor reads at four bins per
cycle. It is built in IHP SG13G2 at 106 MHz as a top level, `dlfa_top`, with
four hardened partitions, `dlfa_carrier`, and 20 SRAM macros.

![Top level dlfa_top after routing and its ECO stage, run r09](runs/pictures/r09_top_routed.png)

**Status: not signed off at every target; release run r12 in progress.**
Run r10 (commit c620ae1 with the own checks of be8bd72, a fresh build
folder) gives SIGNOFF PASS at both levels, the partition with 30 checks and
the top with 31, the locked outline goals included. Measured as the timer
bounds it, with the 5% derates and the shared clock path credited, the
`core_clk` skew through the hierarchy then misses: 0.892 ns against 0.8 ns at
the slow corner, and 0.378 ns inside a partition against the plan's 0.35 ns.
The strict antenna deck on the top's merged GDS (the stand-in for what the
top's antenna check cannot see) finds 34 markers, worst ratio 250.7 against
200, all on address registers inside the SRAM macros and none behind a
partition's input. Every other own check passes on r10.

The fixes were tried in run r11 and are in the flow as of commit 0b27f40.
On the trial top the flat skew is 0.456 ns derated. On the trial partition
the diodes at the SRAM address pins leave one marker pair at 205.8, beside a
data pin, and the skew inside the partition stays at 0.380 ns, because the
buffers on early leaves overshoot once routed. Both are listed in
`signoff/pending` with their figures, beside the antenna item whose reason
starts with 'tool:'. Run r12 builds commit 0b27f40 from a clean checkout
with the release bars, and was still running when this was written, so the
figures below are r10's unless a row names another run.

The cases of the plan's second review (R1 to R4 of the review record) each
have a directed check that passes on the design and fails on RTL with the
plan's behaviour put back (run r08).

RTL freeze is declared: the RTL in `rtl/` is frozen as of commit f66667a,
the last that changed it, with the outlines of section 5 of the
specification (partition die 1,761.48 x 1,174.32 um, 1.5:1; top die
2,571.84 x 5,143.68 um, 2:1). A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Targets and results

The figures are from run r10 unless the row names another. Clock and lane
figures are given with the constraints' 5% derates as the timer bounds them,
and judged so, with the nominal figure in brackets. Runs r02 to r09 are kept
in `runs/` as the steps that led here.

| Target | Limit | Result | Run |
|---|---|---|---|
| Symbol assembly, strobe to ready | at most 1,400 cycles | 1,261 cycles | r10 sign-off `bench` and `goals` |
| Bench runs | all pass | 15 of 15 (partition), 18 of 18 (top) | r10 sign-off `bench` |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | r10 sign-off `mutants` |
| Mutants caught, partition | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | r10 sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.9%, 99.5% (top); 99.9%, 99.7% (partition) | r10 sign-off `coverage` |
| No output unknown after reset | none | none | `make xcheck` (CI) |
| Outlines fixed at RTL freeze (locked goal `die_area_um2`) | partition 2,068,000 to 2,069,100 um2, top 13,228,000 to 13,229,500 um2 | 2,068,541 um2 (1,761.48 x 1,174.32 um), 13,228,722 um2 (2,571.84 x 5,143.68 um) | r10 sign-off `goals` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | r10 |
| Partition setup, hold slack | 0, 0 | +0.605 ns (slow), +0.062 ns (fast) | r10 |
| Partition utilization, routed | 53% | 52.95% | r10, own check |
| Partition DRC, LVS, antenna, IR drop | clean, 1.5% | clean, 0.098% | r10 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | r10 |
| Top setup slack, slow | 0 | +0.547 ns (shift) | r10 |
| Top hold slack, fast | 0 | +0.045 ns | r10 |
| Top DRC, LVS | clean | clean (partition and payload macro as black boxes) | r10 |
| Top static IR drop | 1.5% | 0.237% | r10 |
| Antennas behind the partition edge and macro pins, strict deck on the merged top GDS (stand-in, `signoff/pending`) | ratio 200 | **34 markers, worst 250.7**, all inside SRAM macros on address inputs, none behind a partition input | r10, own check `antenna` |
| Per-lane skew, slow and fast | ±0.6 ns | -0.388 ns (-0.344) worst at slow, -0.148 ns (-0.131) at fast, rx_data[0] fall | r10, own check |
| rx_clk insertion, capture spread (CRPR) | 3.5 ns, 0.5 ns | 2.970 ns (2.829), 0.121 ns (0.094) at slow; 1.379 ns, 0.045 ns at fast | r10, own check |
| core_clk insertion, flat | 5.1 ns | 3.036 ns (2.892) at slow, 1.373 ns at fast | r10, own check |
| core_clk skew, flat, every flop and SRAM (CRPR) | 0.8 ns | **0.892 ns** (0.699) at slow, 0.465 ns at fast; 0.456 ns on the trial top | r10, own check; r11b |
| core_clk skew inside a partition (plan budget) | 0.35 ns | **0.378 ns** (0.231) at slow; 0.296 ns on the trial partition | r10, own check; r11a |
| Flat timing, both modes, slow and fast | 0 | worst setup +0.470 ns (shift, slow), worst hold +0.043 ns (shift, fast) | r10, own check |
| Channels | at most 30 um | 29.82 um | r10, own check |
| Scan shift through every chain | all chains | 8 chains of 2,456 to 2,506 flops (19,868), all shift | r10, own check |
| Link reset reach, ring crossing registers | synchronizer only, no reset | one data pin, 84 registers without reset | r10, own check; CI |

## Build and test

The project needs the installed tools of its machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off. Only a `signoff` verdict of SIGNOFF PASS at every level counts as
signed off.

The test command, which CI runs through `.ci/run`, is:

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

Nothing fails at either level. What the runs leave unjudged or unproved:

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
