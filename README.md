# Ebetsu-DLFA

Ebetsu-DLFA is the downlink frame assembler of an IEEE 802.16e base-station
baseband chip. It takes encoded payload from the channel-coding FPGA on a DDR
link, maps it to QPSK, 16-QAM or 64-QAM points with pilots, guards and the
preamble, and writes the 1,024 bins of each OFDMA symbol of four 10 MHz sector
carriers into symbol banks that the IFFT neighbor reads at four bins per
cycle. It is built in IHP SG13G2 at 106 MHz as a top level, `dlfa_top`, with
four hardened partitions, `dlfa_carrier`, and 20 SRAM macros.

![Top level dlfa_top after routing, placement view, run r06](runs/pictures/r06_top_placement.png)

**Status: both levels signed off at their targets.** The partition
`dlfa_carrier` gives SIGNOFF PASS (29 checks, run r06) and the top level
`dlfa_top`, after its scripted ECO stage, gives SIGNOFF PASS (30 checks, run
r07). Both runs were recorded with `signoff run --record` in
`runs/signoff.csv`. Run r06 is `make signoff` from a clean checkout of
commit 54b7f45 (139 minutes), and r07 is the ECO stage of commit da94640 on
its routed top. The committed flow is that of da94640. The project's own
checks (lane skew, clock insertion and skew flat through the hierarchy, flat
timing in both modes at slow and fast, utilization and outlines, scan shift
through every chain) all pass on the r06 partition and the r07 top, and the
four-state reset check passes in CI. `signoff/pending` is empty. The test
command below passed through `.ci/run` in a clean clone with an empty HOME
at commit 089dab2, in 14 minutes.

RTL freeze is declared: the RTL in `rtl/` is frozen as of commit f66667a,
the last that changed it, with the outlines of section 5 of the
specification (partition die 1,761.48 x 1,174.32 um, 1.5:1; top die
2,571.84 x 5,143.68 um, 2:1). A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Targets and results

The figures are from the runs named in each row. Runs r02 and r04 (the
partition's first outline, 1.487:1) and r05 (a die that cost the core a
column of sites) are kept in `runs/` as the steps that led here.

| Target | Limit | Result | Run |
|---|---|---|---|
| Symbol assembly, strobe to ready | at most 1,400 cycles | 1,261 cycles | r06, r07 sign-off `bench` and `goals` |
| Bench runs | all pass | 12 of 12 | r06, r07 sign-off `bench` |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | r07 sign-off `mutants` |
| Mutants caught, partition | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | r06 sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.4%, 98.7% | r06 sign-off `coverage` |
| No output unknown after reset | none | none | `make xcheck` (CI) |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, recorded | r06 |
| Partition setup, hold slack | 0, 0 | +0.605 ns (slow), +0.062 ns (fast) | r06 |
| Partition utilization, routed | 53% | 52.95% | r06, own check |
| Partition clock skew inside | 0.35 ns (budget) | 0.243 ns | r06, own check |
| Partition DRC, LVS, antenna, IR drop | clean, 1.5% | clean, pass | r06 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, recorded | r07 |
| Top setup slack, slow | 0 | +0.547 ns (shift), +0.906 ns (func) | r07 |
| Top hold slack, fast | 0 | +0.045 ns | r07 |
| Top route violations, antenna | 0, 0 | 0, 0 | r06, r07 |
| Top DRC, LVS | clean | clean (partition and payload macro as black boxes) | r07 |
| Top static IR drop | 1.5% | 0.237% | r07 |
| Per-lane skew, slow and fast | ±0.6 ns | -0.336 ns worst (rx_data[0] fall, slow), -0.131 ns at fast | r07, own check |
| rx_clk insertion, spread | 3.5 ns, 0.5 ns | 2.970 ns over 416 sinks, 0.098 ns at the capture flops | r07, own check |
| core_clk insertion, skew, flat | 5.1 ns, 0.8 ns | 3.036 ns, 0.734 ns | r07, own check |
| Flat timing, both modes, slow and fast | 0 | worst setup +0.470 ns (shift, slow), worst hold +0.043 ns (shift, fast) | r07, own check |
| Outlines | partition 1.5:1, top 2:1, channels at most 30 um | partition 1,761.48 x 1,174.32 um (1.500:1), top 2,571.84 x 5,143.68 um (2.000:1), channels 29.82 um | r06, own check |
| Scan shift through every chain | all chains | 8 chains of 2,456 to 2,506 flops (19,868), all shift | r07, own check |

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
checkout to GDS, the full sign-off of each and the own checks, about four
hours; `SIGNOFF_FLAGS=--record` records the figures), `make own` (the
project's own checks, `signoff/own/README.rst`), `make handoff` (GDS, LEF,
Liberty at three corners, netlist, SPEF and the SDC of both modes for each
level, in `build/handoff`), and `make model`, `make cases`, `make bench`,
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
- Flat hold at the strobe outputs was thin in every run (+0.029 to +0.051 ns
  before the ECO, -0.034 ns in r06); the ECO's delay cells are the fix, not
  a change of the flow's own repair, which sees the top alone.
- `flow/scripts/top_clocks.tcl` names each inserted clock buffer's output net
  after its instance, which made an estimated SPEF of the clock-tree
  database unreadable (the final databases read cleanly).
- `doc/allocation.rst` section 10 lists 802.16e figures that could not be
  checked against the published standard.
- Mutant survivors are argued equivalent by reasoning, not proved: a recoded
  counter with the same period, a value used only when equal, SRAM pins
  while idle (the read enable held on during a write, whose read data is
  never taken), and lost resets of flops idle at their reset value.
- The own lane skew check takes no derates on either side; skew is latest
  minus earliest late arrival with the 5% derate.
- The partition's clock tree uses about 1,080 sg13g2_buf_16 cells (about 14.6
  of its 33 mW), and its west logic packs at mid-height.
