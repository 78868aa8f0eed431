# Ebetsu-DLFA

Ebetsu-DLFA is the downlink frame assembler of an IEEE 802.16e base-station
baseband chip. It takes encoded payload from the channel-coding FPGA on a DDR
link, maps it to QPSK, 16-QAM or 64-QAM points with pilots, guards and the
preamble, and writes the 1,024 bins of each OFDMA symbol of four 10 MHz sector
carriers into symbol banks that the IFFT neighbor reads at four bins per
cycle. It is built in IHP SG13G2 at 106 MHz as a top level, `dlfa_top`, with
four hardened partitions, `dlfa_carrier`, and 20 SRAM macros.

![Top level dlfa_top after routing and its ECO stage, run r30](runs/pictures/r30_top_routed.png)

**Status: release 1.3 is run r30, signed off at both levels, with every
own check passing; its partition clock power misses its target.**
Release 1.3 mends two faults of the RTL that the bench's tests
`core_reset_access_sweep` and `frame_before_strobe` show at the top's
ports (commit ba2b3bc): a ring access met by a short core reset was made
again after the reset, and a payload frame that ended just before its
symbol's strobe was not used. Run r29 built commit fa0473f from a clean
checkout with an empty build folder (`make -j2 signoff` with a recording
run of the figure checks at each level); run r30 is that build in the
same checkout, updated to commit 3c36edc, which changes only the top's ECO
script, so `make` ran the ECO stage, the recording runs and the own checks
again and reused every other stage by content. With the release bars
(`signoff run --release`) the partition ends in SIGNOFF PASS (30 passed,
r29's build, the partition of r30) and the top in SIGNOFF PASS (31
passed, r30). Own checks of r30: lane skew, `rx_clk`
(insertion 3.395 ns derated at slow against 3.5), `core_clk` (flat
skew 0.524 ns against 0.8, inside a partition 0.369 ns against
0.45, over the partition pins 0.087 ns against 0.15), flat timing
(worst hold +0.044 ns at fast), utilization (51.29%), channels, scan
shift, reset reach and the strict antenna deck on the merged top GDS pass.
`make handoff` was not yet run on r30's build.
Every ECO step in the tree is part of that build; none is kept for an
earlier layout only.

**From r24 to r30 (commits 24dc19a to 3c36edc, `runs/r25_r30_release.rst`).**
Run r25 stopped in the partition's global route, where the bank-input
slew hook's buffer branch met `EST-0104` (mended by commit 63694ea). Run
r26 passed sign-off at both levels but failed the own `core_clock` check
(spread over the partition pins 0.184 ns, skew inside a partition 0.454
ns); commit a8b18fe sizes the spine's branch drivers with its leaves
(run r27, r26's build with that change), and commit b01b8ac takes late
clock balance and trim buffers out of the routed partition. Run r28
crashed in the fill step on the database of that hook (commit fa0473f
moves the buffers' destruction ahead of the fill cells), and run r29
passed sign-off and every own check but `rx_clock` (insertion 3.585 ns),
which commit 3c36edc mends in the ECO stage.

**Earlier releases.** Release 1.2 is run r24 (commit cadc149), signed off
at both levels with every own check passing (`runs/r23_r24_release.rst`);
its RTL fails the two bench tests that release 1.3 mends. Release 1.1 is
run r14 (built from commit 11201ff, buildable from commit eaf3939,
`runs/r14_release.rst`), signed off at both levels. Release 1.0 (run r12,
commit 0b27f40) was not signed off.

The cases of the plan's second review (R1 to R4 of the review record) each
have a directed check that passes on the design and fails on RTL with the
plan's behaviour put back (run r08); R4's check now also covers ring writes
and set registers (`core_reset_access_sweep`).

RTL freeze was declared at commit f66667a, with the outlines of section 5
of the specification (partition die 1,761.48 x 1,174.32 um, 1.5:1; top die
2,571.84 x 5,143.68 um, 2:1). The RTL has changed twice since, each time
for a reason named in its commit: the clock gates of the bank write queue
entries (commit 553397c, release 1.2, for the power report of release 1.1)
and the two mends of release 1.3 (commit ba2b3bc, for the failing bench
runs `test=core_reset,case=short_frames` and `test=strobe_overrun,test_clk`).

## Release notes

Release 1.3 (commits 24dc19a to 3c36edc, runs r25 to r30) differs from
release 1.2 as follows. Its figures are those of run r30.

- The ring node's request synchronizer resets to busy, and the node's core
  side leaves its settle state only once `core_settled` is high and any
  request raised before the reset has ended, so a core reset after a
  request's last byte leaves the register at its reset value (specification,
  section 2.4).
- A partition examines the presented payload half 13 `core_clk` cycles
  after it samples `sym_strobe` (7 before), so every frame that ends before
  the strobe at the top's ports is used (specification, section 3.6).
- The bench holds the locked tests `core_reset_access_sweep` and
  `frame_before_strobe`; the specification and interface close two false
  statements and sixteen gaps.
- The partition's bank-input slew hook makes its buffers by odb and routes
  each round before judging the next.
- After detailed routing the partition takes out clock balance and trim
  buffers whose sinks all lie late on its extraction (229 in r30), and
  destroys them before the fill cells: skew inside a partition 0.369 ns
  derated at slow (0.454 ns before, r26).
- The top's ECO stage sizes the early half of the core spine's branch
  drivers with its leaves (spread over the partition pins 0.087 ns), and
  sizes up the drivers on the latest `rx_clk` sink's path (insertion
  3.395 ns, 3.585 ns before, r29).

Release 1.2 (commits 553397c to cadc149, runs r17 to r24) differs from
release 1.1 as follows. Its figures are those of run r24; its first build,
run r20, is described in `runs/r20_release.rst`.

- Each of the ten 40-bit entries of a bank write queue has its own clock
  gate, opened by a push to that entry or by `scan_en` (the RTL's first
  change since its freeze, for the power report of release 1.1). The
  partition's power falls from 33.17 to 18.76 mW, its sequential power from
  14.47 to 8.00 mW.
- Both levels' tree builders use `sg13g2_buf_4` leaves and `sg13g2_buf_4`
  or `sg13g2_buf_8` branches in place of `sg13g2_buf_16` (200 um legs in the
  partition, 100 um at the top). The partition's tree is balanced after the
  tree stage on placement estimates and again before routing on global
  routes, by buffers on early subtrees and on single clock pins, and clock
  nets of more than eight loads are split. The partition's clock power falls
  from 14.66 to 6.78 mW, the top's own from 6.90 to 4.13 mW.
- The IFFT neighbor sees a later core clock: the mean arrival at the
  registers is 3.137 ns at slow and 1.323 ns at fast (2.707 and 1.204 ns in
  release 1.1), and the latest flop or SRAM 3.435 ns (3.016 ns) derated at
  slow. Section 4.2 of the integration notes gives every figure beside
  release 1.1's.
- The skew budget inside a partition is 0.45 ns (0.35 ns before), because
  the derates on the longer tree below the partition pin take 0.19 ns of it
  (section 6 of the specification). The 0.8 ns limit is unchanged.
- The partition's timing views move each input's setup and hold constraint
  by the share that the derates take inside the partition, which
  `write_timing_model` leaves out (flat hold in shift mode at fast: worst
  +0.065 ns, inside a partition; r20 missed by 0.006 ns at an IFFT address
  input).
- Antennas: Metal4 is closed while routing in front of each bank pin with a
  diode, a data or mask pin gets a diode when its net spans over 120 um, the
  drivers of bank inputs whose slew on the final global routes is over 80%
  of the bank's limit are sized up, and the top's ECO stage adds a diode at
  each partition input and beside each gate driven by a partition output
  that the repairs left without one within 30 or 20 um. The strict antenna
  deck finds no marker on the merged top GDS.
- The top's ECO stage sizes each core spine leaf so that the partition pins'
  arrivals meet (spread 0.101 ns derated at slow, 0.15 allowed), and sizes
  up or splits the clock nets of register pins over 0.17 ns at slow on its
  extraction.
- `flow/stage.sh` counts each hook script toward the stage that runs it,
  touches nothing when a level is up to date, and removes the results of a
  changed stage and the stages after it; ORFS runs with eight threads.

Release 1.1 (run r14, commits 11201ff to 361de47) differs from release 1.0
(run r12) as follows.

- The partition's early-leaf clock buffers are sg13g2_buf_4: clock slew at
  typ 86.1 ps (163.7 ps in r12), skew inside a partition 0.338 ns derated at
  slow (0.393).
- A diode on each bank data or mask pin whose net spans over 400 um (three
  per partition), which mends the bank 1 column register of r12 (205.8).
- The partition's abstract LEF carries antenna gate and diffusion areas, so
  the top's antenna check and router see the gates behind its inputs.
- The top repairs wire length, slew and load after placing its pin diodes,
  with 20% margins.
- The ECO stage extracts the routed top with the kit's rules and repairs slew
  and load with 20% margins, repairs the antennas of the nets it reroutes,
  and puts a diode on each partition output net that the wire repair split.

Release 1.0 (run r12, commit 0b27f40; not signed off) differed from the first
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

The power targets of release 1.2 are the project's own, beside the locked
limits, and are given in the following table with their results. Power is
sign-off's `power` check at the typical corner on the bench's sustained
workload.

| Target | Release 1.1 (r14) | Target | Release 1.2 (r24) | Release 1.3 (r30) |
|---|---|---|---|---|
| Partition `power_mw` | 33.17 mW | at most 21.0 mW | 18.76 mW | 18.83 mW |
| Partition `clock_power_mw` | 14.66 mW | at most 6.0 mW | 6.78 mW, missed | 6.82 mW, missed (pending) |
| Top `power_mw`, the block | 142.68 mW | at most 95 mW | 82.26 mW | 82.90 mW (each partition at 18.83 mW) |
| Everything that release 1.1 signs off | SIGNOFF PASS, own checks pass | unchanged | SIGNOFF PASS at both levels, own checks pass | SIGNOFF PASS at both levels (30 and 31 passed), own checks pass |

The figures of release 1.3 against the locked limits and the plan's
budgets are given in the following table. The partition's figures are
from r29's build, which is r30's partition, and the top's from r30 unless
the row says otherwise. Clock and lane figures are given with the
constraints' 5% derates as the timer bounds them, and judged so, with the
nominal figure in brackets.

| Target | Limit | Result | Source |
|---|---|---|---|
| Symbol assembly, strobe to ready | at most 1,400 cycles | 1,261 cycles | sign-off `bench` and `goals` |
| Bench runs | all pass | 15 of 15 (partition), 18 of 18 (top) | sign-off `bench` |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | r29 sign-off `mutants` |
| Mutants caught, partition | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | r29 sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.9%, 99.7% (top); 99.9%, 99.7% (partition) | r29 sign-off `coverage` |
| No output unknown after reset | none | none | `make xcheck` (CI) |
| Outlines fixed at RTL freeze (locked goal `die_area_um2`) | partition 2,068,000 to 2,069,100 um2, top 13,228,000 to 13,229,500 um2 | 2,068,541 um2 (1,761.48 x 1,174.32 um), 13,228,722 um2 (2,571.84 x 5,143.68 um) | sign-off `goals` |
| Partition sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 passed | r29 |
| Partition setup, hold slack | 0, 0 | +0.437 ns (slow), +0.041 ns (fast) | r29 |
| Partition clock slew, typ | 150 ps | 79.5 ps | r29 sign-off `clocks` |
| Partition utilization, routed | 53% | 51.29% | own check |
| Partition DRC, LVS, antenna, IR drop | clean, 1.5% | clean, 0.072% | r29 |
| Top sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 31 passed | r30 |
| Top setup slack, slow | 0 | +0.288 ns (shift, `rx_frame` at its 40% budget); +1.095 ns (func) | r30 |
| Top hold slack, fast | 0 | +0.055 ns | r30 |
| Top DRC, LVS | clean | clean (partition and payload macro as black boxes; release runs leave out the kit's extra DRC rules) | r30 |
| Top antenna, sign-off (partition pins by their LEF antenna values) | clean | clean | r30 |
| Top static IR drop | 1.5% | 0.141% | r30 |
| Antennas, strict deck on the merged top GDS (own check) | ratio 200 | no marker on any of 31 rules | own check `antenna` |
| Per-lane skew, slow and fast | ±0.6 ns | -0.474 ns (-0.429) worst at slow, -0.176 ns (-0.158) at fast, rx_data[0] fall | own check |
| rx_clk insertion, capture spread (CRPR) | 3.5 ns, 0.5 ns | 3.395 ns (3.233), 0.120 ns (0.090) at slow; 1.474 ns, 0.045 ns at fast (r29 before the ECO step: 3.585 ns) | own check |
| core_clk insertion, flat | 5.1 ns | 3.164 ns (3.013) at slow, 1.362 ns at fast | own check |
| core_clk skew, flat, every flop and SRAM (CRPR) | 0.8 ns | 0.524 ns (0.299) at slow, 0.239 ns at fast | own check |
| core_clk skew inside a partition; spread over the partition pins (plan budgets) | 0.45 ns; 0.15 ns | 0.369 ns (0.209); 0.087 ns (0.016) at slow; 0.177 and 0.058 ns at fast (r26: 0.454 and 0.184 ns at slow) | own check |
| Flat timing, both modes, slow and fast | 0 | worst setup +0.415 ns (shift, slow), worst hold +0.044 ns (func, fast) | own check |
| Channels | at most 30 um | 29.82 um | own check |
| Scan shift through every chain | all chains | 8 chains of 2,468 to 2,506 flops (19,880), all shift | own check |
| Link reset reach, ring crossing registers | synchronizer only, no reset | one data pin, 84 registers without reset | own check; CI |

Release 1.1's and 1.2's figures are in their run records (`runs/`).

## Build and test

The project needs the installed tools of its machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off. Only a `signoff` verdict of SIGNOFF PASS at every level counts as
signed off.

The test command, which CI runs through `.ci/run`, is the following. It
passed through `.ci/run` in a clean clone with an empty HOME at commit
ba2b3bc (the RTL and bench of release 1.3), in 9 minutes; later commits
change flow hooks of the routing and ECO stages, which CI does not reach,
and documents.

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
`make mutants`. Run r29's `make -j2 signoff` took 37 minutes to the
top's recorded figures (the partition 22 minutes to its views), and its own
checks about 20 minutes more, with other runs on the machine. ORFS runs with eight threads a level (`NUM_CORES`, four
up to release 1.1), so runs repeat exactly. Flow stages are redone only when
the content of their inputs changes (`flow/stage.sh`): each hook script
counts toward the stage that first runs it, nothing is touched when a
level is up to date, and the results of the first changed stage and of
every later one are removed before ORFS runs, so that ORFS, which goes by
dates, cannot keep them. Runs r23 and r24 of the same partition scripts gave
the same partition to the last digit. Make `build/` a link to a folder outside the checkout
before building.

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

`signoff/pending` lists one own item of release 1.3 (run r30), while both
levels pass sign-off with the release bars and every own check passes:

- The partition's clock power is 6.82 mW (r30; 6.78 mW in r24, 6.64 mW in
  r20) against release 1.2's target of 6.0 mW. About 2.46 mW of it (r20) is
  in the buffers that balance the gated and free branches. Three attempts
  were judged: the tree balanced on placement estimates (r18, 6.35 mW, with
  the skew budgets missed), balanced again on global routes (r19 and r20,
  6.64 mW), and the tree builder's delay chains removed (trial t2, 6.89 mW
  in the estimate). Leaves sized to their load in place of pin buffers were
  not tried. Taking 229 late balance buffers out after routing (r29, r30)
  left the figure at 6.82 mW.
- Run r22's top stopped in global routing with congestion after 378 hold
  buffers (`GRT-0116`); its database was lost before the congestion was
  read, and later runs routed. The cause is not known.
- The own clock figures follow each layout: `rx_clk` insertion was 3.322 ns
  in r24, 3.470 in r26 and 3.585 in r29 before the ECO step that sizes up
  the drivers on its latest path (3.395 in r30); the skew inside a partition
  was 0.389 ns in r24 and 0.454 in r26 before the post-route removal of late
  balance buffers (0.369 in r29 and r30). Both steps act on the routed
  database and were each judged on one layout only.
- The bank-input slew hook's buffer branch first ran in r25 (one buffer in
  r26, r28 and r29), and its pin then needs a hold delay cell after routing.

What was seen but not mended at its cause:

- The core spine's equal legs take different routes, so the spread over the
  partition pins follows the router: 0.116 ns in r20, but 0.252 ns in r18,
  0.166 ns in r19 and r23 (0.136 ns in r14), against the plan's 0.15. In r18
  and r19 the global router took the leg from the center to the lower split
  around congestion in the west strip. Clock nets on Metal5 and TopMetal1,
  and a wide rule on the spine, both failed in global routing (trials r15a,
  r15b). The ECO stage balances the legs after routing by the sizes of the
  leaf buffers and, since commit a8b18fe, of the early half's branch
  drivers (r30: 0.087 ns derated; r26 read 0.184 ns with leaves alone),
  which mends the spread but not the unequal routes.
- The skew budget inside a partition is re-derived as 0.45 ns for release
  1.2 (specification, section 6); r30 gives 0.369 ns at slow (r24: 0.389),
  which misses release 1.1's 0.35 ns.
- The partition's balance buffers are placed by their arrival on estimated
  and globally routed wires, which routing moves: in r26 the branches behind
  them came out up to 0.16 ns later than the median sink once extracted.
  r29 and r30 take 229 of them out after routing; the estimates themselves
  were not calibrated against the extraction.
- The top's routing script repairs wires after placing the diodes beside the
  gates that partition outputs drive, which left 43 split nets without a
  diode; the ECO stage adds them (commit 361de47). The script's order is
  unchanged, since the release's flow stages were built with it.
- A release run cannot record, and r14's first top release run compared with
  r10's record, since the `--record` run had not yet written r14's figures:
  it failed `record` alone (cell area 177,525 against 172,052 um2). The
  figures were then recorded with `--record --only` on the same build, and
  the release run repeated.
- The kit's extra DRC rules, which release runs leave out, did not finish on
  r14's top: the third full `--record` run was stopped in them after 66
  minutes, with every other check passed except `lvs`, which had read the
  partition's sign-off folder while the partition's release run was being
  repeated. The release run's own `drc` and `lvs` pass.

What the runs leave unjudged or unproved:

- From the sign-off runs' own notes: DRC did not check density at the top;
  DRC and LVS treat the partition and the payload macro as black boxes at
  the top (the partition passes both at its own level); power takes each
  partition at its own run's figure and leaves glitch power out. The top's
  antenna check reads the partition's pins by the antenna values of its
  abstract, which the view writer sums from the standard-cell LEF; no check
  holds those values to the layout.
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
- The strict antenna deck is an own check beside sign-off's antenna check,
  which since r14 sees the partition's pins. It names the gate and the
  nearest pins by distance, not the net, and counts a marker inside the
  partition once for its four instances. The kit's own deck passes the same
  layouts.
- `signoff run --release` does not take `--record`, so a release is built,
  recorded by a run of its own, and then judged with the release bars.
- The partition's west logic packs at mid-height.
- The partition's views are rewritten when the partition's finish stage
  runs again, not when `flow/scripts/write_views.tcl` alone changes, since
  `flow/stage.sh` counts that script toward no stage.
