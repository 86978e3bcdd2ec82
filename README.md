# fagersta-cre

fagersta-cre is the ring all-reduce engine of one compute tile, in ASAP7. It
takes 8 KB chunks from the west neighbor tile over a 512-bit credit-based
ring link, adds them in FP32 or BF16 to local operands read from the tile
scratchpad over AXI4, and sends the sums to the east neighbor, stores them,
or both, at one 64-byte flit per cycle. It is built as a top level (`cre`), a
link partition (`cre_link`) and four copies of a reduce lane (`cre_lane`),
with 22 SRAMs and a droop and temperature monitor macro. It runs at 1.40
GHz (89.6 GB/s a ring link) or at 1.50 GHz (96.0 GB/s).

![release 2.4, the routed top level, 365.040 x 243.540 um](runs/pictures/cre_fix_final.png)

The current release is 2.5 (commit 3b7ded3), release 2.4 with corrected
documents. Release 2.4 (commit a56effa) serves both clock rates with one
tree and one layout, release 2.3's, signed off at each rate:

| `core_clk` | release | sign-off |
|---|---|---|
| 1.40 GHz, 714 ps | 2.4, 2.5 | s033, `make signoff` of a clean clone of a56effa, whole runs with `--record`: **SIGNOFF PASS** at `cre_lane_fix_1400`, `cre_link_fix_1400` and `cre_fix_1400`, against the specification's own limits, and every own check passed (the link's utilization a listed miss) |
| 1.50 GHz, 666 ps | 2.4, 2.5, and 2.3 | s032, `make signoff RELEASE=2.3` of a clean clone of 0d6cf34 with `--record`: **SIGNOFF PASS** at `cre_lane_fix`, `cre_link_fix` and `cre_fix`, on layouts equal byte for byte to release 2.4's, and every own check passed (the link's utilization a listed miss) |

Releases 1.0 to 1.2 (1.40 GHz) and 2.0 to 2.2 (1.50 GHz) carry two faults
of the RTL and are no longer offered:

1. A ring link lost in the cycles in which a group retires both stops the
   tile and removes the group from the queue, so the ring hangs after the
   restart.
2. `AXI_ID` written while bursts are open lets bursts of two IDs be open
   together, so a subordinate that answers the newer ID first has its beats
   added to the wrong flits, and responses are checked against the
   register's current ID.

Their hand-off SDCs also differ from the budgets that sign-off timed
(doc/releases.rst). Release 2.3's RTL is release 2.1's tree with
`eco/2.3/rtl.patch`, in which a group's retire waits on a link loss and a
burst with a new ID waits until every burst of the old ID on its channel is
answered. The earlier releases still build, at commit 184ac1b
(doc/releases.rst).

Two of the 1.50 GHz rate's own targets are not met and stay listed: setup
at SS of +5 ps (the link +3.0 ps in sign-off and +1.4 ps in flat timing,
s032), and, at both rates, the link's utilization, 65.5% against the
specification's 62% within 2 points.

## Release 2.4 at 1.40 GHz: targets and results

The targets are the specification's, with each level's locked limits
unchanged; release 1.2, the last release built for 1.40 GHz, is given for
comparison. Timing is at SS and FF with extracted parasitics and 5% OCV,
and figures that rest on the SRAMs' typical-only views or on the monitor's
views are estimates. Figures name their runs, on release 2.3's layouts
(flow run r082), which s033 rebuilt byte for byte.

| target | specification | release 2.4 at 714 ps | release 1.2 |
|---|---|---|---|
| `core_clk` period in func | 714 ps | 714 ps, the layout closed at 666 ps | 714 ps |
| group retire on a link loss, `AXI_ID` with bursts open | the tile stops with the group queued or the group ends; every operand on its own flit | `retire_loss` and `axi_id` pass at 0.714 ns in sign-off's bench and four-state (s033) | both faults |
| setup at SS | >= 0 | lane +70.8, link +51.0, top +57.3 ps (s033) | lane +36.7, link +6.7, top +3.8 ps |
| hold at SS and FF | >= 0 | lane +7.4, link +7.7, top +18.8 ps at FF (s033) | +9.9, +10.2, +10.8 ps |
| flat timing across the levels | >= 0 at SS and FF | setup +49.4 ps at SS, hold +8.1 ps at FF (s033) | +12.9, +10.1 ps |
| two adjoining tiles, flat | >= 0 at SS and FF | setup +190.4 ps at SS, hold +91.6 ps at FF (s033) | +169.1, +99.4 ps |
| bench runs (twelve), two-state and four-state | pass | 12 of 12 at 0.714 ns on the RTL and on the synthesized and final netlists, and four-state (s033) | 12 of 12 |
| ring throughput, sustained BF16 REDUCE_PUT | 89.6 GB/s | 89.6 GB/s (s033) | 89.6 GB/s |
| coverage, lines and branches | >= 90% | lines 100%, 100%, 99.7%; branches 94.4%, 96.7%, 96.7% (lane, link, top) (s033) | pass |
| mutants caught, all and control | >= 85%, >= 70% | lane 28/30 and 18/20, link 30/30 and 18/20, top 27/30 and 20/20 (s033) | pass |
| latency, flit or operand later; droop to adder stop | <= 16 cycles; <= 5 cycles | 12 and 14; no add from cycle 4 | the same |
| SLVT share | <= 32% | tile 6.7% (lane 5.1%, link 12.3%, top 2.8%) | tile 8.9% |
| utilization | lanes 64%, link 62% | lane 65.1%, **link 65.5%**, a listed miss | lane 64.0%, link 63.4% |
| die area (goal) | <= 92,000 um2 | 88,902 um2, release 1.2's outline and pins | 88,902 um2 |
| static IR | top 2%, partitions 1%, VDD_MON 2% | top 1.11%, lane 0.55%, link 0.68% (worst net of each level) (s033) | top 1.31%, lane 0.38%, link 0.68% |
| power, bench workload | | lane 31.5, link 63.9, top 199.1 mW (s033) | lane 37.1, link 77.2, top 255.7 mW |
| hand-off SDCs and timing model | every port delay the budget; model within 6 ps | 31,548 delays of 18 files equal at 714 ps; model within 3.2 ps at SS and 2.8 ps at FF (s033) | margins of the flow in the SDCs |
| equivalence, scan shift, four-state reset | proved, every chain, pass | every level's final netlist proved equal to its RTL; all 32 chains clean; reset check passes (s033) | pass (s018) |

## Release 2.3, and 2.4 at 1.50 GHz: targets and results

Release 2.3 keeps release 2.1's targets, and adds the mends. Timing is at
SS and FF with extracted parasitics and 5% OCV; figures name their runs,
on the layouts of flow run r082, which the clean build of s032 rebuilt
byte for byte (the lane, link and top DEFs).

| target | release 2.3 target | release 2.3 | release 2.1 |
|---|---|---|---|
| a link lost as a group retires | the tile stops with the group queued, or the group ends, never both | `retire_loss` passes: falls up to +2 (case A) and +3 cycles (case B, flit 127 on tx at +3) stop, later ones end the group, on both links, at 0.666 and 0.714 ns, two-state and four-state | both outcomes for two adjacent cycles of each sweep, and the ring hangs after the restart |
| AXI_ID written with bursts open | every operand on its own flit; ERROR only for a wrong ID | `axi_id` passes | wrong sums from chunk 0 flit 16 on, ERROR.axi_write set by correct responses |
| hand-off SDCs | every port delay the signed-off budget, at every corner | 31,548 delays of 18 files equal (`handoff-check`, s032) | 120 findings on files written by the old script (r082) |
| function, cycle for cycle | twelve runs at 0.666 and 0.714 ns, two-state and four-state, every figure of the twelve equal to 2.1's | 12 of 12 at every level in sign-off (s032), and in Verilator at 0.666 and 0.714 ns and four-state at both periods on the release's RTL; the twelve runs' figures equal 2.1's | 12 of 12 |
| coverage and mutants | sign-off's bars | pass at every level (s032): lines 100%, 100%, 99.7%; mutants lane 28/30 and 18/20, link 30/30 and 18/20, top 27/30 and 20/20, the same survivors as s031 | pass (s031) |
| setup at SS | SIGNOFF PASS, at least +5 ps | lane +22.8, **link +3.0**, top +9.3 ps (s032); the link a listed miss | +22.8, +5.7, +8.9 ps |
| hold | at least +5 ps | lane +7.4, link +7.7, top +18.8 ps at FF (s032) | +7.4, +6.1, +17.7 ps |
| flat timing | at least +5 ps at SS and FF | **setup +1.4 ps** at SS (the link's tx header and rx CRC, a listed miss), hold +8.1 ps at FF (s032) | +3.3, +6.4 ps |
| two adjoining tiles | at least +5 ps | +142.4 ps at SS, +91.6 ps at FF (s032) | +136.2, +82.9 ps |
| hand-off timing model | within 6 ps | 3.2 ps at SS, 2.8 ps at FF (s032) | 4.7, 3.1 ps |
| power_mw, workload | no level above 2.0 | lane 32.8, link 66.4, top 207.1 mW (goals pass, s032) | 32.8, 66.2, 207.1 mW |
| tile logic power | workload at most 101.9 mW, idle at most 28.3 mW | 54.5 mW on the workload (51.8% below 2.0), 16.3 mW at idle (14.4%) (`make fix-power` in s032) | 54.4, 16.2 mW |
| utilization, SLVT | 2.1's targets | lane 65.1%, **link 65.5%** (a listed miss); SLVT 6.7% of the tile (lane 5.1%, link 12.3%, top 2.8%) | link 65.1% (a listed miss), SLVT 7.3% |
| scan shift, equivalence, four-state reset | clean, proved, pass | scan shift clean on all 32 chains; every level's final netlist proved equal to release 2.3's RTL; four-state reset passes; clock trees lane 205 to 227, link 253 to 291, tile 340 to 385 ps at SS (s032) | pass |
| `make signoff RELEASE=2.3` | SIGNOFF PASS and every own check, clean clone | SIGNOFF PASS at every level and every own check passed (s032, a clean clone of 0d6cf34, 191 min with a dry run of CI beside it for 52 of them) | s031 |

## Release 2.1: targets and results

Timing is at SS and FF with extracted parasitics and 5% OCV. Figures that
rest on the SRAMs' typical-only views or on the monitor's views are
estimates; power is at the typical corner, sign-off's default.

| target | release 2.1 target | release 2.1 | release 2.0 |
|---|---|---|---|
| function, cycle for cycle | locked bench 12 of 12 at 0.666 and 0.714 ns, two-state and four-state, every FIGURE at 0.666 ns equal to 2.0's | 12 of 12 at 0.666 ns in Verilator at every level (s031) and at 0.714 ns (the bench's runs on the release's RTL, before s028), four-state 12 of 12 at 0.666 ns (`make lp-bench-sim4` in s031); every figure equal | the same bench |
| coverage and mutants | sign-off's bars | pass at every level (s031): lines 100%, 100%, 99.6%; mutants lane 28/30 and 18/20, link 30/30 and 18/20, top 27/30 and 20/20 | pass |
| tile logic power, workload | at most 101.9 mW (10% below 2.0) | 54.4 mW, 51.9% below (s031) | 113.2 mW (p001, equal to s026) |
| tile logic power, idle | at most 28.3 mW (25% of 2.0's workload) | 16.2 mW, 14.3% (p003) | 81.1 mW (p001) |
| power_mw, workload | no level above 2.0 | lane 32.8, link 66.2, top 207.1 mW (goals pass, s031) | 38.7, 81.1, 266.5 mW |
| setup at SS | SIGNOFF PASS, at least +5 ps | lane +22.8, link +5.7, top +8.9 ps (s031) | +28.1, +15.4, +16.1 ps |
| hold | at least +5 ps | lane +7.4, link +6.1, top +17.7 ps at FF (s031); before r076 the link read +4.7 and the top +2.7 ps (s029, s030) | +9.3, +8.8, +10.2 ps |
| flat timing | at least +5 ps at SS and FF | **setup +3.3 ps** (two of the link's CRC paths, a listed miss), hold +6.4 ps (s031's own checks) | +10.6, +9.1 ps |
| two adjoining tiles | at least +5 ps | +136.2 ps at SS, +82.9 ps at FF (s031) | +144.3, +88.8 ps |
| hand-off timing model | within 6 ps | 4.7 ps at SS, 3.1 ps at FF (s031) | 5.0, 3.8 ps |
| outline and top pins | `[frozen]` to 2.0's | pass (s031, against release 1.2's DEF, to which release 2.0's were frozen) | |
| utilization with spares | at most 2.0's plus one point | lane 65.1% (64.1%), **link 65.1% (63.8%)**, a listed miss in `signoff/pending` | lane 64.1%, link 63.8% |
| SLVT share of the tile | at most 7.6% | 7.3% (lane 5.1%, link 12.1%, top 5.4%; was 8.7% before r077) | 7.6% |
| spare plan | release 1.2's at every level, every register within 15 um | placed with the logic as in 2.0; worst register to its nearest cluster lane 13.1, link 13.4, top 13.3 um (`reg_clk` 8.5 um), the final stage's spare reports of s031's build | 12.9, 13.2, 13.4 um |
| scan enable and test mode trees | built and repaired in the flow, worst slew and margin | lane 181.6/235.0 ps, link 261.1/256.4 ps, top 79.5/110.0 ps at SS (margins 58.9 ps and more, m003 in s031) | 27 to 36 ps margin |
| clock trees | `make clock-measure` on the release's layouts | lane 205 to 227 ps, link 251 to 287 ps (spread 35.9 ps), tile 354 to 393 ps (m003 in s031) | 167 to 183, 228 to 257, 377 to 418 ps |
| scan shift | every chain | clean on all 32 chains: lane 4, link 4, top 24 (s031) | clean |
| equivalence, four-state reset | proved, pass | every level's final netlist proved equal to release 2.1's RTL (`make lp-equiv` in s031) and sign-off's equiv and rtl checks; four-state reset check passes (s031) | |
| `make signoff RELEASE=2.1` | SIGNOFF PASS and every own check, clean checkout | SIGNOFF PASS at every level and every own check passed (s031, a clean clone of 4405c58, 118 min) | s026 |

### Power of each level

Milliwatts by sign-off's groups (leakage is part of each group); logic is
`power_mw` less `macro_power_mw`. Release 2.0: run p001 on its layouts;
release 2.1: s031 (workload) and p003 (idle, 9,150 to 10,550 ns of the
registers run), both in `make signoff RELEASE=2.1`.
`runs/p001-p002-power.rst` has the units (of release 2.1's first layouts,
p002).

| level | window | release | power | clock | sequential | combinational | macro | logic |
|---|---|---|---|---|---|---|---|---|
| lane | workload | 2.0 | 38.704 | 2.661 | 7.253 | 2.030 | 26.759 | 11.945 |
| lane | workload | 2.1 | 32.818 | 1.209 | 2.711 | 2.140 | 26.758 | 6.060 |
| lane | idle | 2.0 | 34.606 | 2.307 | 5.611 | 0.017 | 26.671 | 7.935 |
| lane | idle | 2.1 | 27.911 | 0.655 | 0.566 | 0.019 | 26.671 | 1.240 |
| link | workload | 2.0 | 81.050 | 7.164 | 18.698 | 11.182 | 44.007 | 37.044 |
| link | workload | 2.1 | 66.174 | 3.171 | 7.633 | 11.364 | 44.007 | 22.168 |
| link | idle | 2.0 | 69.195 | 7.164 | 17.910 | 0.115 | 44.006 | 25.189 |
| link | idle | 2.1 | 52.066 | 2.692 | 5.260 | 0.107 | 44.006 | 8.060 |
| top | workload | 2.0 | 266.481 | 7.214 | 17.075 | 4.092 | 238.100 | 28.381 |
| top | workload | 2.1 | 207.103 | 1.333 | 1.973 | 4.697 | 199.100 | 8.003 |
| top | idle | 2.0 | 262.276 | 7.215 | 16.890 | 0.072 | 238.100 | 24.176 |
| top | idle | 2.1 | 202.242 | 1.316 | 1.752 | 0.074 | 199.100 | 3.142 |

The top's macro column holds the partitions at their first release 2.1
workload power (s028, s029: 32.9 and 66.3 mW, rounded up; the release's
link draws 66.174 mW) and the monitor's 1.2 mW.

## Release 2.0 and 1.2: targets and results

Release 2.0's figures come from `make signoff` of a clean checkout of
its release commit b3dc678 (run s026: lane and top of flow run r061, link of
run r063, which changes two cells of r061's link, the layouts of commit
a4c9c75), whose whole runs gave the same figures as the runs with
`--record` (s023 lane, s024 link, s025 top); the clock tree figures from
run m001 (`make clock-measure`) on the same layouts;
release 1.2's from runs s016 and s018, whose layouts are the same, and from
run r045. Timing is at SS and FF with extracted parasitics and 5% OCV.
Figures that rest on the SRAMs' typical-only views or on the monitor's views
are estimates.

| target | specification | release 2.0, 1.50 GHz | release 1.2, 1.40 GHz |
|---|---|---|---|
| `core_clk` period in func | 666 ps (2.0), 714 ps (1.2) | 666 ps | 714 ps |
| setup at SS | >= 0 | lane +28.1 ps, link +15.4 ps, top +16.1 ps (s026) | lane +36.7 ps, link +6.7 ps, top +3.8 ps (s016) |
| hold at SS and FF | >= 0 | lane +9.3 ps, link +8.8 ps, top +10.2 ps (s026) | lane +9.9 ps, link +10.2 ps, top +10.8 ps |
| flat timing across the levels | >= 0 at SS and FF | setup +10.6 ps at SS, hold +9.1 ps at FF (s026) | +12.9 ps, +10.1 ps |
| two adjoining tiles, flat | >= 0 at SS and FF | setup +144.3 ps at SS, hold +88.8 ps at FF (s026) | +169.1 ps, +99.4 ps |
| bench runs (twelve), two-state | pass | 12 of 12 at 0.666 ns with the mended bench (doc/verification.rst), on RTL and on the synthesized and final netlists (s023 to s026) | 12 of 12 at 0.714 ns |
| bench runs four-state | pass | 12 of 12 at 0.666 ns (s026) | 12 of 12 |
| ring throughput, sustained BF16 REDUCE_PUT | one flit per cycle: 96.0 GB/s (2.0), 89.6 GB/s (1.2) | 96.1 GB/s as the bench prints it at 0.666 ns (s023 to s026) | 89.6 GB/s |
| coverage of the RTL, lines and branches | >= 90% | lane 100%, 97.8%; link 100%, 99.6%; top 99.6%, 98.8% (s026) | pass at 0.714 ns |
| mutants caught, all and control | >= 85%, >= 70% | lane 28/30, 17/20; link 30/30, 19/20; top 26/30, 20/20 (s026) | pass at 0.714 ns |
| clock insertion and global skew, `core_clk` at SS | | lane 167 to 183 ps, 15.9 ps; link 228 to 257 ps, 28.9 ps; tile flat 377 to 418 ps, 41.2 ps (m001) | not measured |
| latency, flit or operand later | <= 16 cycles | 12 and 14 | 12 and 14 |
| droop to adder stop | <= 5 cycles | no add from cycle 4 | no add from cycle 4 |
| SLVT share | <= 32% | lane 5.3%, link 13.1%, top 5.3%, tile 7.6% | lane 8.1%, link 11.3%, top 7.6%, tile 8.9% |
| power, bench workload | | lane 38.7, link 81.1, top 266.5 mW (own cells 28.4); leakage lane 0.53, link 0.90, top 0.07 mW | lane 37.1, link 77.2, top 255.7 mW (own cells 27.0); leakage lane 0.54, link 0.87, top 0.15 mW |
| utilization with spares (without) | lanes 64%, link 62% | lane 64.1%, link 63.8% | lane 64.0% (63.4%), link 63.4% (62.7%) |
| cell area, signed off | | lane 3,311.9 um2, link 8,000.3, top 7,141.4 um2 | lane 3,308.2, link 7,916.9, top 7,325.0 um2 |
| spares | release 1.2's plan at every level | lane 46 clusters, 886 spares; link 134, 2,546; top 99, 1,881 | lane 27, 520; link 79, 1,501; top 104, 1,976 |
| register to nearest spare cluster | within the 15 um pitch | worst lane 12.9, link 13.2, top 13.4 um (`reg_clk` 8.6 um), r061 | worst lane 14.2, link 15.1, top 20.3 um |
| die area (goal) | <= 92,000 um2 | 88,902 um2, outline and top pins frozen to release 1.2's | 88,902 um2 |
| channels between partitions | <= 12 um | 8.21 um | 8.21 um |
| monitor distance, keep-out | <= 40 um, 4 um | 0.12 um, no cell within 4 um, no wire over it | the same |
| chip's M7 tracks | every third free | no net on the chip's 1,901 tracks; 126 cut by the monitor, as in 1.2 | 1,775 of 1,901 free; 126 cut only by the monitor |
| static IR | top 2%, partitions 1%, VDD_MON 2% | top 1.75% VDD, 1.51% VSS, lane 0.41%, link 0.71%; VDD_MON 0.19% | top 1.31%, lane 0.38%, link 0.68%; VDD_MON 0.19% |
| equivalence of the final netlist | proved | every level against release 1.1's RTL | every level against release 1.1's RTL |
| scan shift | every chain | clean on all chains: lane 4, link 4, top 24 (s026) | clean (s018) |
| hand-off timing model | within 6 ps of flat timing | 5.0 ps at SS, 3.8 ps at FF (s026) | 4.4 ps at SS, 3.5 ps at FF |

## Status

Release 2.5 (commit 3b7ded3) corrects three statements of the documents
that were false of release 2.4: the step_done rule, which now says that a
later flagged descriptor whose last flit issues first makes the bit wait
for its sends and writes too and set once for both; the clocks of the
integration notes, which gave 1.40 GHz only; and the scan ports' budget of
the constraints page and the floorplan notes, which gave 357 ps where the
SDC, sign-off and the hand-off carry 250 ps. Only documents change, so its
design, layouts and sign-off are release 2.4's.

Release 2.4 is signed off at 714 ps at every level: `make signoff` of a
clean clone of its release commit a56effa (s033) rebuilt release 2.3's
layouts, whose DEFs equal byte for byte those of flow run r082, and its
whole runs with `--record` gave SIGNOFF PASS at `cre_lane_fix_1400`, `cre_link_fix_1400` and `cre_fix_1400`, the top with `levels` and both goals. Its own checks, at 714 ps, then
passed: floorplan (the link's utilization a listed miss), SLVT, four-state reset, the scan shift of every chain, the slack gate, flat timing, two tiles, the four-state bench at 0.714 ns, the equivalence of every level's final netlist, the 1.40 GHz hand-off with `handoff-check` and its SDC budget check, and the clock measure (runs/s033-release-2.4-signoff.rst, 174 min). At 666 ps the same layouts are signed off by s032, whose
two misses of the release's own targets (setup +5 ps, the link's
utilization) stay open on release 2.4 at 1.50 GHz; at 1.40 GHz the link's
utilization is its one miss. The ECO stages of releases 1.1 and 1.2 no
longer run in the build or CI; they run at commit 184ac1b, where `make
signoff RELEASE=1.0` to `2.3` signs off every earlier release. Open on
release 2.4:

* The top's configuration at 714 ps has no `[frozen]` table, since its
  start, release 1.2's DEF, would need the ECO stages in the build; s032
  held the same DEF to release 1.2's outline and pins.
* The partitions' port budgets at 714 ps keep their values of 666 ps in
  picoseconds (400 ps outside, ring outputs 435 ps, inputs' minimum 25
  ps), not the 60% split of releases 1.0 to 1.2.
* CI runs the function checks of release 2.3's configurations at 666 ps
  and of release 2.4's at 714 ps, on the same RTL.

Release 2.3 is signed off at 666 ps at every level: `make signoff
RELEASE=2.3` of a clean clone of its release commit 0d6cf34 (s032) rebuilt
releases 1.0 to 1.2 as its inputs and release 2.3's layouts, whose DEFs
equal byte for byte those of flow run r082, and its whole runs with
`--record` gave SIGNOFF PASS at `cre_lane_fix`, `cre_link_fix` and
`cre_fix` (the top with its `[frozen]` table, `levels` and goals). Its own checks then passed: floorplan (the link's utilization a listed miss), SLVT, four-state reset, the scan shift of every chain, the slack gate, flat timing, two tiles, the four-state bench, the equivalence of every level's final netlist, the hand-off views with `handoff-check` and its SDC budget check, the power targets (`make fix-power`) and the clock measure.
Its RTL is release 2.1's tree with `eco/2.3/rtl.patch`, whose reasons are
the bench's tests `retire_loss` and `axi_id`, which release 2.1's RTL fails
(commit 470bbc4). Open on release 2.3:

* Setup at SS is +3.0 ps at the link in sign-off and +1.4 ps in flat
  timing, against the release's +5 ps (release 2.1: +5.7 and +3.3 ps), on
  the tx header and rx CRC paths that set release 2.1's figures; the link
  laid out afresh with release 2.1's settings landed there, and no setting
  was changed for it (`signoff/pending`, runs/r082-release-2.3-layout.rst).
* The link's utilization is 65.5% against the specification's 62% within
  2 points (release 2.1: 65.1%), the row that release 2.1 lists
  (`signoff/pending`).
* The bench's two tests follow `linkloss` and `errors` in the same runs,
  from a fresh reset, because sign-off allows twelve runs. Release 2.3
  never opens bursts of two IDs at once, so the memory's newest-ID-first
  order is used only against earlier releases' RTL, and the wrong-ID check
  covers one direction on each channel (doc/verification.rst).
* The hand-off SDCs of releases 1.0 to 2.2, as they were handed off, carry
  the flow's margins and, from release 2.0, the partitions' 60% split
  (doc/releases.rst). Rebuilt at this commit (`make handoff`,
  `grade-handoff`, `lp-handoff`), the top files of releases 1.0, 2.0 and
  2.1 carry the budgets, but the partitions' files of releases 2.0 and 2.1 still carry
  the split, since only release 2.3's and 2.4's hand-offs pass the sign-off
  variables and run the SDC check.

Release 2.1 is signed off at 666 ps at every level: `make signoff
RELEASE=2.1` of a clean clone of its release commit 4405c58 (s031) rebuilt
releases 1.0 to 1.2 as its inputs and release 2.1's layouts, whose DEFs
equal byte for byte those of flow run r079 (commit 8b6f673), and its whole runs with `--record` gave SIGNOFF PASS at
`cre_lane_lp`, `cre_link_lp` and `cre_lp` (the top with its `[frozen]`
table, `levels` and goals), on the bench locked for the job. Its own checks
then passed: floorplan (the link's utilization a listed miss), SLVT,
four-state reset, the scan shift of every chain, the slack gate, flat
timing, two tiles, the four-state bench, the equivalence of every level's
final netlist, the hand-off views with `handoff-check`, the power targets
(`make lp-power`) and the clock measure. Its RTL is release 1.1's tree with
`eco/2.1/rtl.patch`, whose reason is the measured breakdown of release 2.0
(p001): every register but the adders' took the clock in every cycle. The
gating plan was reviewed before the RTL (doc/design_review.rst, P1 to P6).
Open on release 2.1:

* Flat timing at SS is +3.3 ps on two of the link's paths, from a register
  that takes a pin (free clock) to the rx CRC and to the tx header behind a
  gate, against the release's +5 ps; the link alone reads them at
  +5.7 ps. The link's repair aims 20 ps inside the period and
  reaches +2.0 ps in the flow, and each change that moved the link's views
  moved the top by tens of picoseconds (r074, r076, r078), so the release
  keeps r079's layouts (runs/r076-r079-release-2.1-slvt-hold.rst).
* The link's utilization is 65.1% against the specification's 62% within 2
  points and release 2.0's 63.8% plus one point (`signoff/pending`). It
  holds 7,105 hold buffers against release 2.0's 3,454; most of the new
  ones sit ahead of scan inputs where a chain, stitched by place, hops
  between registers behind different gates (the rx buffer entries' alone
  take 1,443, against 39). A hold repair aimed at 5 ps in place of 10 ps
  left 6,903 and cost setup (r080), and a link with other cells moves its
  views and the top with them (r078). Hold buffers are small, so they are
  only part of it: a scratch build of the link whose chains walk one
  gate's group at a time (r081) left 5,366 of them, and read +11.7 ps of
  setup and +11.0 ps of hold in the flow, but its design area fell by
  only 21 um2; it has not been built with the top or signed off
  (runs/r076-r079-release-2.1-slvt-hold.rst).
* Hold at FF had read +4.7 ps at the link and +2.7 ps at the top (s029,
  s030): the SLVT swap that follows the routed hold repair gave the
  launching registers of two scan paths an earlier clock-to-output. The
  top now repairs hold once more after its swaps, and the link's SLVT
  registers that launch a hold path under 8 ps take their LVT twin (r077,
  r079).
* The W FIFOs' gate opens on a burst that is requested or owes beats; with
  owed beats alone every run tried still passed, so no run shows that the
  request term is needed (doc/verification.rst).
* The registers that take a partition's or the tile's pins (the lanes' flit
  and beat registers, the link's receive, send input and tx output
  registers, the R stations) stay ungated, since a gate enabled from a pin
  missed the budget; at idle they are most of what is left.

Release 2.0 is signed off at 666 ps at every level. Whole runs with
`--record` gave SIGNOFF PASS at `cre_lane_1500` (s023), `cre_link_1500`
(s024) and `cre_1500` (s025, with its `[frozen]` table, `levels` and goals
passing), and `make signoff` of a clean checkout of the release commit
b3dc678 (s026, 118 min) gave SIGNOFF PASS at all three: setup and hold in
every mode and corner, DRC, LVS, IR, electrical rules, the bench's twelve
runs on the RTL and on the synthesized and final netlists, coverage and
mutants. Its own checks passed: floorplan, SLVT, four-state reset, the scan
shift of all 32 chains, the slack gate, flat timing, two tiles, the
four-state bench (12 of 12), equivalence of every level with release 1.1's
RTL, and the hand-off views with `handoff-check`. `signoff/pending` is
empty. The RTL is not changed for the grade. What changed against commit
a4c9c75 is the testbench's `tb/cre_tb_tests.svh` (its `reset_traffic` run had
raced its own edge clearance at 0.666 ns, and `ring_gbps` now follows the
bench's period), the top's goal of 96.0 GB/s, the scan shift's compile
order, and one input of the top's final stage (doc/releases.rst).

Release 1.2 is signed off at every level: whole runs s016 on commit e9efda9,
a `make signoff` of a clean checkout of that commit (s017), and a `make
signoff RELEASE=1.2` of a clean clone of commit 26f67c4 (s018), which
rebuilt releases 1.0 and 1.1 as its inputs; all three gave the same figures
and DEFs. Release 1.1 was signed off by s013 (commit ea9c4e9), and release
1.0 by s009 and s010 (commit 3491b4b).

The RTL in `rtl/` was frozen at commit f4fbc94 and changed once after, for
the reset scheme that sign-off's crossings check asked for (commit 70653f0).
Release 1.1 changes it only through its ECO patch, `eco/1.1/rtl.patch`,
which make applies to a copy in `build/r1.1/rtl` (reason: the four-state
bench runs of release 1.0 failed). That tree, release 1.1's function, is
also release 2.0's source. Release 1.2 and 2.0 do not change the RTL. The
outline follows from the synthesized netlists (`make outline`,
`doc/floorplan.rst`).

Closed: the specification and plan, the design review table, the protocol
models, the RTL at 8 adders per lane, the testbench (twelve runs in
Verilator, two-state and four-state in the team simulator), constraints by
level and mode with the grade's period and budgets as variables, the flow
from RTL to routed GDS at every level in both grades, the functional ECO of
release 1.1, the spare cells of releases 1.2 and 2.0 with their spare
lists, the metal-only ECO stage and its run on release 1.1's change, the
top's grid against static IR, flat timing of one tile and of two adjoining
tiles at SS and FF in both grades, the scan shift through the chains, the
four-state reset check, the equivalence of every level of every release, the
hand-off views of both grades, the sign-off of both grades at every level,
a measure of the clock trees of releases 2.0 and 2.1 (`make clock-measure`),
and release 2.1's power recovery: the gates, the test trees' repair, the
threshold swaps on the routed databases, its power measured on the
workload and at idle, and its sign-off by `make signoff RELEASE=2.1`;
release 2.3's mends of the group retire and `AXI_ID` faults with their
tests and its hand-off SDC check, and release 2.4's sign-off of those
layouts at 714 ps (s033) beside release 2.3's at 666 ps (s032).

Open and known weaknesses:

* The testbench's `tb/cre_tb_tests.svh` is mended for the grade: its
  `reset_traffic` run now drops the streams' expectations when `core_rst_n`
  falls, `ring_gbps` follows the bench's period, and the steps run has one
  case more, for a mutant that the grade's draw left alive. Every hunk against
  commit 0394c34 and its reason, the search of the rest of the file for the
  same pattern, and the runs that show the mend are in doc/verification.rst.
  The bench's other files are as at 0394c34.
* In release 2.0 the flow's repair never times the scan enable and test
  mode trees, which case analysis holds constant in both modes; only the
  link's eco stage of the grade swaps drivers of those trees (r063).
  Release 2.1's flow builds and repairs both trees at every level. Sign-off's slew check
  passes at every level. Its worst pin at SS is on the scan enable tree in
  the lane, 0.2835 ns against 0.32 ns (36.5 ps margin, s023), and in the
  link, 0.2848 ns (35.2 ps, s024); at the top the level's worst pin,
  0.2777 ns, is off those trees, so they hold at least 42.3 ps (s025; the
  own measure m001 reads 193.2 ps on the top's scan enable tree). By the
  own measure the test mode trees read at most 180.9 ps. These are the
  thinnest slew margins of release 2.0's lane and link. The own measure
  reads 3 to 9 ps above sign-off on the same pins because the flow's SPEF,
  which it reads, carries about 9% more capacitance than sign-off's own
  extraction of the same DEF (doc/grade_1500.rst).
* `make signoff` of release 2.1 or 2.0 needs 32 GB of memory free for
  itself and about 20 GB of free disk. In s031 (release 2.1, 118 min,
  7,098 s, on a machine of 47 GB with dry runs of CI beside it for 64 of
  those minutes)
  the clean build tree came to 19.1 GB, the machine's memory in use peaked
  at 29.4 GB (sampled every 5 s), and the largest process was again the
  top's scan shift compile, 28.9 GB. In s026 (118 min, alone on a machine of 47 GB)
  its clean build tree came to 18.2 GB, the machine's memory in use peaked
  at 29.8 GB (sampled every 5 s), and its largest process was the compile
  of the top's scan shift simulation's symbol table, 28.3 GB. That compile
  now runs alone, before the rest of that simulation, and the own checks
  run one after another, so no other large job meets it
  (`scripts/scan.mk`); s021 had stopped on a full disk, and s022 held two
  compiler processes back by hand. A machine with less than 32 GB free, or
  other large jobs beside it, may still run out.
* Release 2.0's margins are thin in places: the link's setup +15.4 ps at
  sign-off (its flow slack +5.4 ps), and the timing model at 5.0 ps of its 6 ps
  tolerance at SS. The link's registers, about 40 ps apart after routing in
  r058, span 28.9 ps of insertion delay at SS on the release's layout by
  the midpoint of their early and late arrivals, and 61.1 ps from the
  earliest derated arrival to the latest (m001, doc/grade_1500.rst); the
  SLVT swap on the routed paths works around it. From run to run at 666 ps
  the link's flow slack moved between -2.9 and +10.8 ps with small changes
  elsewhere; the measure times one layout and does not explain that.
  Release 2.1's runs record the link's flow and sign-off slack of each
  build and what moved it (runs/r064-r075-release-2.1-layout.rst,
  runs/r076-r079-release-2.1-slvt-hold.rst).
* Release 1.1's top `[frozen]` table starts from release 1.0's final
  netlist, since its top DEF is release 1.0's file and sign-off takes a start
  equal to the final DEF as no start (run s012); `make eco-top-same` stands in
  for placement and pins there.
* The scan shift through all 24 chains of the final top netlist takes about
  an hour and runs in `make signoff`, not in CI, which shifts the
  partitions' chains of release 2.1. On release 2.0 it passed in s022 and
  s026, on release 2.1 in s031.
* `make signoff RELEASE=1.0` and `RELEASE=1.1` were not run on their own;
  `RELEASE=1.2` (s018) rebuilt their layouts as its inputs.
* CI builds release 2.4's layouts alone and runs the early sign-off at
  both rates, scan, floorplan, SLVT and slack checks on them; releases 2.0
  and 2.1 keep their function checks and the equivalence of their
  synthesized netlists. Releases 1.0 to 1.2, release 1.2's mask comparison
  self-test and `eco-top-same-selftest` run only at commit 184ac1b.
* Surviving mutants: none can be seen at the ports, and each is explained in
  `doc/verification.rst`; the top meets its mutant bar with nothing to spare
  (26 of 30). Sign-off's mutants run two-state, so a mutant of release 1.1's
  new select could only be caught four-state. None of the draw fell on it
  (s011); its two stuck-at faults are caught by `make bench-sim4-base` (stuck
  at 0 is release 1.0's RTL) and by the two-state runs (stuck at 1). At
  0.666 ns the grade's draw first left link 95 alive, a step_done 128 flits
  early that the steps run met only by chance; a new case of that run,
  with the sends paced, kills it at both periods (doc/verification.rst).
* One rule of the Resets section (an access in the two edges before the link
  leaves reset) cannot be reached from the ports.
* The equivalence check takes the RTL's undefined values as don't care and
  runs with its control rule off, so it does not look for glitches or
  crossings; sign-off's crossings check covers those.
* The SRAMs and the monitor have no layout of their own, and every figure
  that rests on their views is an estimate. Over the monitor 126 of the
  chip's M7 tracks are cut, a conflict between the chip's free tracks and the
  monitor's keep-out that the abstract records.
* The two-tile run takes the clock at both tiles' pins at the same time and
  models the wires between them; TT was not run in flat timing.
* The top's station regions stayed empty in releases 1.0 to 1.2, since their
  pattern missed the names' escaped brackets, and those releases keep it so
  (doc/floorplan.rst). The 1,700 um2 that a smaller south strip could save
  in release 1.2 does not hold for release 2.0, whose stations fill 69.9%
  of the strip.
* The metal-only run gives up 24 ps of the lane's setup slack against
  release 1.1's placed gates (+12.7 ps against +36.7 ps), the cost of wires
  to spares 10 um away on average.
* No run has connected a spare flop or clock gate. The metal-only stage maps
  them like any gate, but a change that clocks a spare would also route a
  clock net, which no check here has seen.
* At release 1.2's top, read station registers lie 20.3 um from the nearest
  cluster (doc/spares.rst); release 2.0 places its spares with the logic
  and has every top register within 13.4 um (r061).
* The top's final stage hashes the partitions' GDS views that it merges, in
  the base flow and, since release 2.1's landing, in release 1.2's spare
  tree too (`eco/spares.mk`); a stale merge had failed sign-off's LVS once
  (s025's record).
* A dry run of CI on commit f853926 failed once in the sign-off command's
  mutants check of `cre_link_spares`: the command could not start one of
  its bench simulations (`prlimit: failed to execute ... Text file busy`),
  a race inside the command that no other run here has shown. `make ci`
  now makes such a run once more, whole, and prints that it did, keeping
  the first log; a second failure, or any other, fails CI (`ci.mk`).
* The ECO's patch finder matches nets by 4,096 random values; only the
  equivalence proof of the patched lane makes the result sure. CI no
  longer runs that proof, nor the synthesis of the patched lane; `make
  signoff RELEASE=1.1` and `RELEASE=1.2` at commit 184ac1b do.

## Releases

| release | files signed off | change | sign-off runs | rebuilt by |
|---|---|---|---|---|
| 1.0 | commit 3491b4b | the design as closed | s009 (lane, link), s010 (top), `--release` | `make signoff RELEASE=1.0` at 184ac1b, or on 3491b4b |
| 1.1 | commit ea9c4e9 | functional ECO of `cre_lane`: a pass element registers an align shift of zero (`eco/1.1/rtl.patch`) | s013 (`make signoff` of a clean checkout: `cre_lane_eco`, `cre_link`, `cre_eco`), s014 (`--release`), s011, s012 | `make signoff RELEASE=1.1` at 184ac1b |
| 1.2 | commit e9efda9 | spare cells at every level of release 1.1 (`eco/1.2/spares.tcl`, `flow/lib/spares.tcl`); no RTL change | s016 (`cre_lane_spares`, `cre_link_spares`, `cre_spares`, and the metal-only run `cre_lane_metal`), s017 (`make signoff` of a clean checkout), s018 (`make signoff RELEASE=1.2` of a clean clone of 26f67c4) | `make signoff RELEASE=1.2` at 184ac1b |
| 2.0 | commit b3dc678 (layouts of a4c9c75) | the 1.50 GHz grade: release 1.1's RTL built afresh at 666 ps in release 1.2's outline and pins, stations held below their lanes, release 1.2's spare plan placed with the logic, SLVT on routed paths within 15 ps, the link's scan enable drivers over 290 ps on SLVT (`flow/grade.mk`, `flow/grade_1500/`); no RTL change; the testbench's `reset_traffic` and `ring_gbps` mended, the goal of 96.0 GB/s | s026 (`make signoff` of a clean checkout of b3dc678), s023 (lane), s024 (link) and s025 (top), whole runs with `--record`: SIGNOFF PASS at every level; flow runs r061 (lane, top) and r063 (link); s019, s020 and s022 on a4c9c75 with the bench of 0394c34: SIGNOFF OPEN on its `reset_traffic` race | `make signoff RELEASE=2.0` at 184ac1b |
| 2.1 | commit 4405c58 (layouts of flow run r079, commit 8b6f673) | power recovery of the 1.50 GHz grade: clock gates on the register groups that load only now and then (`eco/2.1/rtl.patch` on release 1.1's tree, doc/power.rst), built afresh at 666 ps in release 2.0's outline and pins with the test trees repaired in the flow, the trees built without skew on purpose, SLVT cells with 60 ps of slack turned to LVT and hold repaired after the swaps (`flow/power.mk`, `flow/grade_lp/`, `flow/lib/vt_swap.tcl`) | s031 (`make signoff RELEASE=2.1` of a clean clone of 4405c58, whole runs with `--record`): SIGNOFF PASS at every level and every own check; s028 to s030 on r074 and r075; p001, p003 (power); m003 (clock trees) | `make signoff RELEASE=2.1` at 184ac1b |
| 2.2 | commit 619fa7c | the interface specification corrected and completed: data pins carry meaning only while their valid is high, the step_done snapshot, both grades in the `core_clk` row, `rx_overrun` while stopped, clearing run, clear_queue with run or restart, address wrap, the monitor capture, error responses after a stop, STATUS.drained, the causes a stop records; the power plan and the design review say what each data pin does between transfers; no RTL, flow or layout change | none of its own: its design and layouts are release 2.1's, signed off by s031 | `make signoff RELEASE=2.1` at 184ac1b |
| 2.3 | commit 0d6cf34 (layouts of flow run r082) | release 2.1 with the group's retire held off by a link loss and AXI4 bursts of a new ID held until the old ID's are answered (`eco/2.3/rtl.patch` on release 2.1's tree), laid out afresh with release 2.1's settings (`flow/fix.mk`); hand-off SDCs written with the sign-off budgets and checked against them; the bench's tests `retire_loss` and `axi_id` after two of the twelve runs | s032 (`make signoff RELEASE=2.3` of a clean clone of 0d6cf34, whole runs with `--record`): SIGNOFF PASS at every level and every own check; flow run r082; p004 (partitions' power) | `make signoff RELEASE=2.3` at 184ac1b |
| 2.4 | commit a56effa (layouts of flow run r082, release 2.3's) | release 2.3's RTL and layouts offered at 1.40 GHz as well as 1.50 GHz: signed off at 714 ps against each level's locked limits (`signoff/*_fix_1400.toml`), with its hand-off at 714 ps (`make fix-1400-handoff`); the ECO stages of releases 1.1 and 1.2 leave the build and CI; nothing laid out again | s033 (`make signoff` of a clean clone of a56effa, whole runs with `--record`): SIGNOFF PASS at `cre_lane_fix_1400`, `cre_link_fix_1400` and `cre_fix_1400`, the top with `levels` and both goals; p006 (trial timing and the partitions' power at 714 ps); at 666 ps, s032 of release 2.3 | `make signoff` |
| 2.5 | commit 3b7ded3 | documents corrected: step_done when a later flagged descriptor issues its last flit first, both `core_clk` rates in the integration notes, the scan ports' 250 ps in the constraints page and the floorplan notes; no RTL, flow or layout change | none of its own: its design and layouts are release 2.4's, signed off by s033 (714 ps) and s032 (666 ps) | `make signoff` |

`rtl/` stays as release 1.0 had it, and the constraints and flow build
release 1.0's layout unless a grade's settings are given, so the base build
of any later commit is release 1.0's layout: the lane, link and top DEFs of
the base build after release 2.0's flow changes equal those of s018 byte for
byte. `make grade` builds release 2.0 in `build/r2.0/`, `make lp` release
2.1 in `build/r2.1/` and `make fix` releases 2.3 and 2.4 in `build/r2.3/`.
The ECO stages of releases 1.1 and 1.2 (`eco/eco.mk`, `eco/spares.mk`, the
functional, spare and metal-only ECO scripts they run) stay in the tree,
but release 2.4's layout needs none of them, so they are outside the build
and CI; they run at commit 184ac1b, where `make eco`, `make spares`, `make
metal-eco` and `make signoff RELEASE=1.0` to `2.3` build and sign off
every earlier release. `doc/releases.rst` describes each release and how it
is signed off, and `doc/spares.rst` the spare plan and the metal-only ECO.

## Hand-off views

Release 2.4 is handed off at either rate: `make fix-1400-handoff` writes
its views for 1.40 GHz into `build/r2.3/handoff_1400/`, and `make
fix-handoff` those for 1.50 GHz into `build/r2.3/handoff/`, one folder a
level and one for the monitor. The two folders hold the same layout views
(GDS, LEF, netlists, SPEF, Liberty); their SDCs are written with the
variables of each rate's sign-off configuration, every port delay is
compared with that configuration (`sdc_budgets.txt`), and the tile's
timing model is checked against flat timing at the rate's period
(`doc/integration.rst` lists each view, its use and its command). `make
handoff`, `grade-handoff` and `lp-handoff` still build the views of
releases 1.0, 2.0 and 2.1, whose SDCs differ from what sign-off timed
(doc/releases.rst).

| view | files |
|---|---|
| GDS, merged with both partitions, the monitor as its outline | `cre/cre.gds` |
| LEF abstract, M1 to M7 closed as the top uses them, chip M7 tracks open | `cre/cre.lef` |
| Liberty timing model at SS, TT and FF, one session a corner | `cre/cre_{ss,tt,ff}.lib` |
| netlists, hierarchical, and each partition's | `cre/cre.v`, `cre_lane/`, `cre_link/` |
| SPEF per corner of every level | `*/<level>_{ss,tt,ff}.spef` |
| stand-alone SDC of each mode and corner | `cre/cre_{func,shift}_{ss,tt,ff}.sdc` |
| partition views, monitor views | `cre_lane/`, `cre_link/`, `droop_temp_monitor/` |
| partition budgets with flat slack at each boundary | `partition_budgets.rst` |
| spare list of each level (instance, cell, function, cluster, place, tie net), releases 1.2 to 2.4 | `<level>/<level>_spares.csv` |

The timing model of release 1.2 agrees with flat timing within 4.4 ps at SS
and 3.5 ps at FF at each interface's worst ports (tolerance 6 ps, build of
e9efda9), as those of releases 1.0 and 1.1 did. Release 2.0's agrees within
5.0 ps at SS, 3.8 ps at FF (s026), and release 2.4's within 3.2 ps at SS
and 2.8 ps at FF at 666 ps (s032) and within 3.2 ps at SS and 2.8 ps at FF at 714 ps (s033).

## Building and testing

The landing checks, which CI runs on a clean checkout, are

    make ci

They run the sign-off command's lock, design, bench, coverage and mutants
checks on the configurations of releases 2.0 (`cre_lane_1500`,
`cre_link_1500`, `cre_1500`), 2.1 (`cre_lane_lp`, `cre_link_lp`, `cre_lp`),
2.3 (`cre_lane_fix`, `cre_link_fix`, `cre_fix`, which release 2.4 takes at
666 ps) and 2.4 at 714 ps (`cre_lane_fix_1400`, `cre_link_fix_1400`,
`cre_fix_1400`), three at a time. They build release 2.4's layouts (release
2.3's) from committed files and prove the final netlist of each level equal
to its RTL. Of releases 1.0, 2.0 and 2.1 they build only the synthesized
netlists and prove those equal to their RTL. On release 2.4's tree they run
the early sign-off check of each placed level at both rates, the project's
own floorplan, SLVT, scan shift (lane and link) and slack checks, and the
four-state reset check and four-state bench of releases 2.0 and 2.3, with
the self-tests. For release 2.4 CI thus covers the function checks, the
layouts to GDS at every level, equivalence and the own checks but the
top's scan shift; for releases 2.0 and 2.1, the function checks and the
equivalence of their synthesized netlists. Everything else is left to
`make signoff`. Releases 1.0 to 1.2 and the ECO stages of 1.1 and 1.2 are
outside CI; they run at commit 184ac1b (section Releases). `.ci/run` stops at once if less than 20 GB
are free where it builds. A dry run of `.ci/run` on a clean clone of
commit 1b3495b, alone on the machine, passed in 59 min (3,568 s), over the
30 min aim; only documents changed after that commit. One of a56effa,
release 2.4's, passed in 55 min (3,301 s) with `make signoff` (s033)
beside it; it runs twelve
configurations' function checks (release 2.3's landing ran seventeen, eight
of them of releases 1.0 to 1.2) and six early checks, and how its time
divides was not measured. Release
2.3's landing, cbb7436, passed in 50 min (2,972 s) alone on the machine, its
build tree taking 8.1 GB, and 0d6cf34 in 52 min (3,134 s) with s032 beside
it. Earlier dry runs: 4e9e35b (release 2.1)
passed in 35 min (2,110 s) alone on the machine, its build tree taking 6.7
GB; 4405c58 in 42 min (2,496 s) with `make signoff` beside it.
Other targets:

| target | what it does |
|---|---|
| `make outline` | the tile outline from the synthesized netlists |
| `make <block>-<stage>` | one flow stage of `cre_lane`, `cre_link` or `cre` (synth, floorplan, place, clock, route, eco, final, views) |
| `make all-<stage>` | that stage at every level, partitions first |
| `make <block>-equiv` | equivalence of the level's last netlist with its RTL |
| `make bench`, `make bench-sim`, `make bench-cases` | the testbench in Verilator, in the team simulator, and against four faulty RTL patches |
| `make model` | the Murphi models of the ring link and the issue pipeline (needs Debian's rumur; outside CI) |
| `make check-floorplan-all STAGE=final` | floorplan targets of every level |
| `make checks-selftest` | each own check on its good and its bad case |
| `make slack-gate` | negative slack not listed in `signoff/pending` fails |
| `make flat-timing`, `make two-tile` | flat timing of one tile and of two adjoining tiles at SS and FF |
| `make scan-shift BLOCK=<block> STAGE=final` | shift simulation through every scan chain |
| `make handoff`, `make handoff-check` | the hand-off views and the check of the timing model |
| `make bench-sim4`, `make bench-sim4-base` | the testbench four-state in the team simulator on release 1.1's RTL (all runs pass), and on release 1.0's (the five STORE and STORE_PUT runs must fail; outside CI) |
| `make top-fill STAGE=final` | the top's own cells over its rows, by region |
| `make grade`, `grade-<target>` | release 2.0 in `build/r2.0/`, and any base target on that tree (`grade-flat-timing`, `grade-two-tile`, `grade-cre-route`) |
| `make grade-equiv`, `grade-handoff`, `grade-bench-sim4`, `grade-measure` | release 2.0's equivalence, hand-off views with spare lists, four-state bench at 0.666 ns, and the timing of release 1.2 at 666 ps by path class |
| `make lp`, `lp-<target>` | release 2.1 in `build/r2.1/`, and any base target on that tree (`lp-flat-timing`, `lp-two-tile`, `lp-scan-shift`, `lp-check-floorplan-all`) |
| `make lp-equiv`, `lp-handoff`, `lp-bench-sim4`, `lp-power` | release 2.1's equivalence, hand-off views, four-state bench at 0.666 ns, and its idle power runs with the tile's power targets (after the whole sign-off runs) |
| `make fix`, `fix-<target>` | releases 2.3 and 2.4 in `build/r2.3/`, and any base target on that tree (`fix-cre_link-route`) |
| `make fix-equiv`, `fix-handoff`, `fix-bench-sim4`, `fix-power` | release 2.3's equivalence, hand-off views at 666 ps with the SDC budget check, four-state bench with the two chained tests (at 0.666 ns, or `FIX_BENCH_PERIOD`), and its idle power runs with the tile's power targets |
| `make fix-1400-handoff` | release 2.4's hand-off views at 714 ps in `build/r2.3/handoff_1400/`, with the SDC budget check against the 714 ps configurations and the timing model checked at 714 ps |
| `make clock-measure` | insertion delay, global skew and the timer's skew of each clock, and the slew of the scan enable and test mode trees, of each level and the tile flat at 666 ps (`CLOCK_PERIOD` for another), SS and FF, on release 2.0's tree (`CLOCK_BUILD` for another) |
| `make signoff` | every level of release 2.4 rebuilt and signed off at 714 ps, one at a time, then the own checks, flat timing and the two-tile run at 714 ps, the four-state runs at 0.714 ns, the equivalence checks, the 714 ps hand-off and the clock measure; `SIGNOFF_RUN_ARGS=--record` passes options to its whole runs, and earlier releases are signed off at commit 184ac1b |

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS counts), the team's synthesis, layout,
simulation and equivalence tools (versions and the step each one runs are in
[tools/README.rst](tools/README.rst)), Verilator, OpenROAD (pictures), Yosys,
KLayout (GDS merge), Python 3, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file |
| `macros/` | models of the SRAMs and the monitor, the monitor's LEF and Liberty and their generator |
| `tb/` | the top testbench and the reference model |
| `murphi/` | protocol models |
| `eco/` | the RTL patches of releases 1.1, 2.1 and 2.3 with the rule that applies release 1.1's, the spare plan, and the make rules of the ECO releases 1.1 and 1.2, which run at commit 184ac1b |
| `constraints/` | SDC of each level, both modes |
| `flow/` | the layout flow: shared stages in `flow/lib`, each level's setup, floorplan, clock and ECO files, the hand-off rules |
| `tools/` | the tool include, the synthesis script and the tool notes |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` lists what is open |
| `scripts/`, `tests/cases/` | the project's own checks and their test inputs |
| `doc/` | the specification (`interface.rst`, `plan.rst`), integration notes, design review, constraints, floorplan, verification, checks, scan, releases, spares |
| `runs/` | the table of runs, records of the runs that decided something, pictures, sign-off report excerpts and `signoff.csv` |
