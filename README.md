# fagersta-cre

fagersta-cre is the ring all-reduce engine of one compute tile, in ASAP7 at
1.40 GHz. It takes 8 KB chunks from the west neighbor tile over a 512-bit
credit-based ring link, adds them in FP32 or BF16 to local operands read from
the tile scratchpad over AXI4, and sends the sums to the east neighbor, stores
them, or both, at one 64-byte flit per cycle (89.6 GB/s). It is built as a top
level (`cre`), a link partition (`cre_link`) and four copies of a reduce lane
(`cre_lane`), with 22 SRAMs and a droop and temperature monitor macro.

![the routed top level, 365.040 x 243.540 um](runs/pictures/cre_final.png)

The current release is 1.2: release 1.1 with spare cells at every level, 27
clusters in each lane, 79 in the link and 104 in the top's own rows, for
metal-only fixes once the base masks are made. Release 1.1 is release 1.0's
layout with one functional ECO in the lane. Release 1.2 is **signed off**:
a `make signoff` from a clean checkout of commit e9efda9 gave SIGNOFF PASS
at `cre_lane_spares`, `cre_link_spares` and `cre_spares` in whole runs, with
every `[frozen]` table passing, and all its own checks passed (run s017,
140 min, excerpts in `runs/signoff/`). Flat timing of the tile and of two adjoining tiles passes at SS and FF,
and `signoff/pending` is empty. A metal-only ECO stage has been run once on a
real change: release 1.1's patch made with spares on release 1.0's lane
(`cre_lane_metal`, SIGNOFF PASS with `base_layers` kept, only M2 to M6 and V1
to V5 changed). Releases 1.0 (commit 3491b4b) and 1.1 (commit ea9c4e9) stay
buildable.


## Targets and results

Figures of release 1.2 come from the whole sign-off runs s016 on the layout
of commit e9efda9 (flow runs r045 and r046), from run s017, the `make signoff` of a clean checkout of that commit, whose layouts and figures are the same, and from the
flow runs of `runs/runs.csv`. Figures that the spares did not move are
release 1.1's (run s013) or release 1.0's (runs s009, s010 and r036).
Timing is at SS and FF with extracted parasitics and 5% OCV. Figures that
rest on the SRAMs' typical-only views or on the monitor's views are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 714 ps | >= 0 | lane +36.7 ps (release 1.0: +65.8 ps), link +6.7 ps, top +3.8 ps | s016 |
| hold at SS and FF | >= 0 | lane +9.9 ps, link +10.2 ps, top +10.8 ps | s016 |
| flat timing across the levels | >= 0 at SS and FF | setup +12.9 ps at SS, hold +10.1 ps at FF | `make spares-flat-timing`, e9efda9 |
| two adjoining tiles, flat | >= 0 at SS and FF | setup +169.1 ps at SS, hold +99.4 ps at FF | `make spares-two-tile`, e9efda9 |
| spares, release 1.2 | at every level | lane 27 clusters, 520 spares (2.6% of cells, 0.88% of rows); link 79, 1,501 (3.0%, 1.02%); top 104, 1,976 (4.5%, 1.04%) | r045 |
| register to nearest spare cluster | (plan: one 15 um square) | mean 6.1 to 6.6 um; worst lane 14.2, link 15.1, top 20.3 um (`reg_clk` 12.9 um) | r045 |
| spare stage, every level | frozen against release 1.1 | no cell moved, resized or removed; only tie nets routed | s016 |
| metal-only ECO of release 1.1's change | base layers frozen | 40 spare AND2, 0 cells changed, 96 nets rerouted, 10 of 36 GDS layers (M2 to M6, V1 to V5); setup +12.7 ps, hold +9.9 ps | s016, r046 |
| ECO of release 1.1, lane | frozen against release 1.0 | 40 cells added; none removed, resized or moved; 83 nets rerouted | s013, r042 |
| four-state bench runs | pass | 12 of 12 (release 1.0: 7 of 12) | s013 (`make bench-sim4`, `bench-sim4-base`) |
| ring throughput, sustained BF16 REDUCE_PUT | 89.6 GB/s | 89.6 GB/s | bench, s016 |
| latency, flit or operand later | <= 16 cycles | 12 and 14 | bench, s016 |
| droop to adder stop | <= 5 cycles | no add from cycle 4; last reduced flit at tx in cycle 9 | bench, s016 |
| SLVT share | <= 32% | lane 8.1%, link 11.3%, top 7.6%, tile 8.9% | check-slvt, r045 |
| utilization | lanes 64%, link 62% | with spares lane 64.0%, link 63.4%; without lane 63.4%, link 62.7% | check-floorplan, r045 |
| die area (goal) | <= 92,000 um2 | 88,902 um2 (365.040 x 243.540 um) | s016 |
| channels between partitions | <= 12 um | 8.21 um | check-floorplan, r045 |
| monitor distance, keep-out | <= 40 um, 4 um | 0.12 um from the lanes' centre, no cell within 4 um, no wire over it | check-floorplan, r045 |
| chip's M7 tracks | every third free | 1,775 of 1,901 free; 126 cut only by the monitor | handoff abstract, r036 |
| static IR | top 2%, partitions 1%, VDD_MON 2% | top 1.31% VDD, 1.30% VSS; lane 0.38%, link 0.68%; VDD_MON 0.19% | s016 |
| clock slew at TT | <= 60 ps | passes at every level (worst 44 ps at SS in the link, r035) | s016 |
| DRC, LVS | none beyond a stock block's | no rule beyond those that stock blocks break; LVS traced at every level | s016 |
| equivalence of the final netlist | proved | every level of release 1.2 against release 1.1's RTL, the metal-only lane against the patched RTL | `make spares-equiv`, `metal-equiv`; CI |
| cells (synthesized / placed) | estimate 56,000 lane, 58,000 link, 28,000 top | 17,828 / 21,311 lane, 40,023 / 55,031 link, 30,937 / 48,127 top with spares and ties; tile 188,402 placed | s016, check-slvt |

## Status

Release 1.2 is signed off at every level in the whole runs of s016 on the
layout of commit e9efda9, with every `[frozen]` table passing, flat timing of
one tile and of two adjoining tiles passing at SS and FF, and the hand-off
views rebuilt with their spare lists (`handoff-check` passes, 4.4 ps at SS
and 3.5 ps at FF). A `make signoff` of a clean checkout of e9efda9 (run s017) gave the same
verdicts and figures, its DEFs equal to those of s016 byte for byte, and its
own checks passed, the top's 24-chain scan shift among them. Release 1.1 was signed off by s013, a `make
signoff` from a clean checkout of commit ea9c4e9, and release 1.0 by the
release runs s009 and s010 on the layout of commit 3491b4b.

The RTL in `rtl/` was frozen at commit f4fbc94 and changed once after, for
the reset scheme that sign-off's crossings check asked for (commit 70653f0).
Release 1.1 changes it only through its ECO patch, `eco/1.1/rtl.patch`,
which make applies to a copy (reason: the four-state bench runs of release
1.0 failed). Release 1.2 does not change the RTL. The outline follows from the synthesized netlists (`make
outline`, `doc/floorplan.rst`).

Closed: the specification and plan, the design review table, the protocol
models, the RTL at 8 adders per lane, the testbench (twelve runs in
Verilator, two-state and four-state in the team simulator; bench, coverage
and mutants pass at every level), constraints by level and mode, the flow
from RTL to routed GDS at every level, the functional ECO of release 1.1 on
the routed lane with its `[frozen]` checks, the spare cells of release 1.2 at
every level with their `[frozen]` checks, the metal-only ECO stage and its
run on release 1.1's change, the top's grid against static IR
with every chip M7 track free but over the monitor, flat timing of one tile
and of two adjoining tiles at SS and FF, the scan shift through the
partitions' chains, the four-state reset check, the equivalence of every
level, and the hand-off views.

Open and known weaknesses:

* Release 1.1's top `[frozen]` table starts from release 1.0's final
  netlist, since its top DEF is release 1.0's file and sign-off takes a start
  equal to the final DEF as no start (run s012); `make eco-top-same` stands in
  for placement and pins there. Release 1.2's top starts from release 1.1's
  DEF, and sign-off judged its placement and pins itself (s016).
* The scan shift through all 24 chains of the final top netlist takes about
  an hour and runs in `make signoff` (it passed on release 1.2 in s017), not
  in CI, which shifts the partitions' chains of every tree.
* `make signoff RELEASE=1.0` and `RELEASE=1.1` were not run again for release
  1.2. Their configurations and make rules are unchanged, and the base and
  release 1.1 lane DEFs rebuilt byte for byte equal to those of s013.
* Surviving mutants: none can be seen at the ports, and each is explained in
  `doc/verification.rst`; the top meets its mutant bar with nothing to spare
  (26 of 30). Sign-off's mutants run two-state, so a mutant of release 1.1's
  new select could only be caught four-state. None of the draw fell on it
  (s011); its two stuck-at faults are caught by `make bench-sim4-base` (stuck
  at 0 is release 1.0's RTL) and by the two-state runs (stuck at 1).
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
* The top's own cells fill the south strip's 23.4 um of rows to 12.9%
  (13.1% with spares), while the channel below the lanes, which holds the
  AXI4 stations, is 84.5% full and the centre column 66.0% (`make top-fill`,
  release 1.1's top and r045). The strip's 20 um floor, kept for the R and W
  wiring, binds before its cells do: at that floor the outline equations give
  361.408 x 241.380 um, about 1,700 um2 (1.9%) less die, a figure not yet run
  through the flow (`doc/floorplan.rst`).
* The metal-only run gives up 24 ps of the lane's setup slack against
  release 1.1's placed gates (+12.7 ps against +36.7 ps), the cost of wires
  to spares 10 um away on average. A fix on a path with less slack than that
  would need a spare closer to its register than the plan gives.
* No run has connected a spare flop or clock gate. The metal-only stage maps
  them like any gate, but a change that clocks a spare would also route a
  clock net, which no check here has seen.
* At the top, read station registers in the channel below lane 0 lie
  20.3 um from the nearest cluster, more than the 15 um pitch, and one
  cluster's cells spread up to 37 um, because that channel is 85% full and
  the legalizer put the spares beyond it (`doc/spares.rst`).
* The ECO's patch finder matches nets by 4,096 random values; only the
  equivalence proof of the patched lane makes the result sure, and CI runs
  that proof on every landing.

## Releases

| release | files signed off | change | sign-off runs | rebuilt by |
|---|---|---|---|---|
| 1.0 | commit 3491b4b | the design as closed | s009 (lane, link), s010 (top), `--release` | `make signoff RELEASE=1.0` on any later commit, or on 3491b4b |
| 1.1 | commit ea9c4e9 | functional ECO of `cre_lane`: a pass element registers an align shift of zero (`eco/1.1/rtl.patch`) | s013 (`make signoff` of a clean checkout: `cre_lane_eco`, `cre_link`, `cre_eco`), s014 (`--release`), s011, s012 | `make signoff RELEASE=1.1` |
| 1.2 | commit e9efda9 | spare cells at every level of release 1.1 (`eco/1.2/spares.tcl`, `flow/lib/spares.tcl`); no RTL change | s016 (`cre_lane_spares`, `cre_link_spares`, `cre_spares`, and the metal-only run `cre_lane_metal`), s017 (`make signoff` of a clean checkout) | `make signoff` |

`rtl/` and every flow stage stay exactly as release 1.0 had them, so the
base build of any later commit is release 1.0's layout: the lane, link and
top DEFs of the base build of commit ea9c4e9 (run s013) equal those of the
CI build of 3491b4b byte for byte. `make eco` then builds release 1.1 in `build/r1.1/`
from that base, and `make spares` release 1.2 in `build/r1.2/` from release
1.1's layouts. `doc/releases.rst` describes each release and how it is signed
off, and `doc/spares.rst` the spare plan and the metal-only ECO.

## Hand-off views

`make handoff` builds release 1.0's views into `build/handoff/`, `make
eco-handoff` release 1.1's into `build/r1.1/handoff/` and `make
spares-handoff` release 1.2's into `build/r1.2/handoff/`, one folder a level
and one for the monitor, and checks the tile's timing model against flat
timing (`doc/integration.rst` lists each view, its use and its command):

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
| spare list of each level (instance, cell, function, cluster, place, tie net), release 1.2 | `<level>/<level>_spares.csv` |

The timing model of release 1.2 agrees with flat timing within 4.4 ps at SS
and 3.5 ps at FF at each interface's worst ports (tolerance 6 ps, build of
e9efda9), as those of releases 1.0 and 1.1 did.

## Building and testing

The landing checks, which CI runs on a clean checkout, are

    make ci

They run the sign-off command's lock, design, bench, coverage and mutants
checks on every configuration of release 1.2 (`cre_lane_spares`,
`cre_link_spares`, `cre_spares`) and of the metal-only run
(`cre_lane_metal`), the flow at full size to the final stage at every level
(release 1.0's layout), the ECO of release 1.1, the spare stages of release
1.2 and the metal-only run, the early sign-off check on each placed level,
on the patched lane, on each level with spares and on the metal-only lane,
the equivalence check of each level's last netlist against its RTL, of the
patched lane, of every level of release 1.2 and of the metal-only lane, the
four-state bench runs of both RTL versions, and the project's own floorplan,
SLVT, four-state reset, scan shift, slack, mask and self-test checks on the
build trees. A dry run of `.ci/run` on a clean clone of commit 23aeaf6 passed in 75 min (4,503 s, beside sign-off runs on the same machine), against the 30 min aim and within the 180 min limit. Other targets:

| target | what it does |
|---|---|
| `make outline` | the tile outline from the synthesized netlists |
| `make <block>-<stage>` | one flow stage of `cre_lane`, `cre_link` or `cre` (synth, floorplan, place, clock, route, eco, final, views) |
| `make all-<stage>` | that stage at every level, partitions first |
| `make <block>-equiv` | equivalence of the level's last netlist with its RTL |
| `make bench`, `make bench-sim`, `make bench-cases` | the testbench in Verilator, in the team simulator, and against three faulty RTL patches |
| `make model` | the Murphi models of the ring link and the issue pipeline (needs Debian's rumur; outside CI) |
| `make check-floorplan-all STAGE=final` | floorplan targets of every level |
| `make checks-selftest` | each own check on its good and its bad case |
| `make slack-gate` | negative slack not listed in `signoff/pending` fails |
| `make flat-timing`, `make two-tile` | flat timing of one tile and of two adjoining tiles at SS and FF |
| `make scan-shift BLOCK=<block> STAGE=final` | shift simulation through every scan chain |
| `make handoff`, `make handoff-check` | the hand-off views and the check of the timing model |
| `make bench-sim4`, `make bench-sim4-base` | the testbench four-state in the team simulator on release 1.1's RTL (all runs pass), and on release 1.0's (the five STORE and STORE_PUT runs must fail) |
| `make eco` | release 1.1 in `build/r1.1/`: the patched RTL, its synthesis, the ECO stage on the routed lane, the lane's views and the top's GDS merge |
| `make eco-equiv`, `eco-flat-timing`, `eco-two-tile`, `eco-handoff` | those checks and views on release 1.1's build tree |
| `make spares` | release 1.2 in `build/r1.2/`: the spare stage at every level on release 1.1's layouts, the final stage and the partitions' views |
| `make spares-equiv`, `spares-flat-timing`, `spares-two-tile`, `spares-handoff` | those checks and views on release 1.2's build tree, the hand-off with the spare lists |
| `make metal-eco`, `metal-equiv`, `metal-masks-selftest` | the metal-only ECO run in `build/metal/` with its mask comparison, its equivalence, and the comparison's self-test |
| `make top-fill STAGE=final` | the top's own cells over its rows, by region |
| `make signoff` | every level of release 1.2 and the metal-only run rebuilt and signed off, one at a time, then the own checks, flat timing, the two-tile run, the four-state runs, the equivalence checks and the hand-off; `RELEASE=1.1` or `RELEASE=1.0` signs off an earlier release |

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
| `eco/` | the RTL patch and spare plan of each ECO release and the make rules that build it on the routed base |
| `constraints/` | SDC of each level, both modes |
| `flow/` | the layout flow: shared stages in `flow/lib`, each level's setup, floorplan, clock and ECO files, the hand-off rules |
| `tools/` | the tool include, the synthesis script and the tool notes |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` lists what is open |
| `scripts/`, `tests/cases/` | the project's own checks and their test inputs |
| `doc/` | the specification (`interface.rst`, `plan.rst`), integration notes, design review, constraints, floorplan, verification, checks, scan, releases, spares |
| `runs/` | the table of runs, records of the runs that decided something, pictures, sign-off report excerpts and `signoff.csv` |
