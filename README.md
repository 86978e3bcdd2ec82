# fagersta-cre

fagersta-cre is the ring all-reduce engine of one compute tile, in ASAP7 at
1.40 GHz. It takes 8 KB chunks from the west neighbor tile over a 512-bit
credit-based ring link, adds them in FP32 or BF16 to local operands read from
the tile scratchpad over AXI4, and sends the sums to the east neighbor, stores
them, or both, at one 64-byte flit per cycle (89.6 GB/s). It is built as a top
level (`cre`), a link partition (`cre_link`) and four copies of a reduce lane
(`cre_lane`), with 22 SRAMs and a droop and temperature monitor macro.

![the routed top level, 365.040 x 243.540 um](runs/pictures/cre_final.png)

The current release is 1.1: release 1.0's layout with one functional ECO in
the lane, which makes a pass element's result independent of the other
operand in four-state simulation. Release 1.1 is **signed off**: a `make
signoff` from a clean checkout of commit ea9c4e9 gave SIGNOFF PASS at
`cre_lane_eco`, `cre_link` and `cre_eco` in whole runs (run s013, excerpts in
`runs/signoff/`) and in the release runs s014, with both `[frozen]` tables passing, and flat timing of the
tile and of two adjoining tiles passes at SS and FF. `signoff/pending` is
empty. Release 1.0 (commit 3491b4b) stays buildable and signed off.


## Targets and results

Figures of release 1.1 come from run s013, the `make signoff` of a clean
checkout of commit ea9c4e9 (its sign-off runs, flat timing, the two-tile
run and the own checks), from the ECO's flow run r042 on the same layout,
and from the flow runs of `runs/runs.csv`. Figures that the ECO did not move
are release 1.0's (commit 3491b4b, runs s009 and s010).
Timing is at SS and FF with extracted parasitics and 5% OCV. Figures that
rest on the SRAMs' typical-only views or on the monitor's views are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 714 ps | >= 0 | lane +36.7 ps (release 1.0: +65.8 ps), link +6.7 ps, top +3.7 ps | s013 |
| hold at SS and FF | >= 0 | lane +9.9 ps, link +10.2 ps, top +10.8 ps | s013 |
| flat timing across the levels | >= 0 at SS and FF | setup +13.1 ps at SS, hold +10.1 ps at FF | s013 |
| two adjoining tiles, flat | >= 0 at SS and FF | setup +169.1 ps at SS, hold +99.4 ps at FF | s013 |
| ECO of release 1.1, lane | frozen against release 1.0 | 40 cells added; none removed, resized or moved; 83 nets rerouted | s013, r042 |
| four-state bench runs | pass | 12 of 12 (release 1.0: 7 of 12) | s013 (`make bench-sim4`, `bench-sim4-base`) |
| ring throughput, sustained BF16 REDUCE_PUT | 89.6 GB/s | 89.6 GB/s | bench, s013 |
| latency, flit or operand later | <= 16 cycles | 12 and 14 | bench, s013 |
| droop to adder stop | <= 5 cycles | no add from cycle 4; last reduced flit at tx in cycle 9 | bench, s013 |
| SLVT share | <= 32% | lane 8.3%, link 11.6%, top 7.9%, tile 9.2% | check-slvt, r042 |
| utilization | lanes 64%, link 62% | lane 63.4%, link 62.7% | check-floorplan, r036 |
| die area (goal) | <= 92,000 um2 | 88,902 um2 (365.040 x 243.540 um) | s013 |
| channels between partitions | <= 12 um | 8.21 um | check-floorplan, r036 |
| monitor distance, keep-out | <= 40 um, 4 um | 0.12 um from the lanes' centre, no cell within 4 um, no wire over it | check-floorplan, r036 |
| chip's M7 tracks | every third free | 1,775 of 1,901 free; 126 cut only by the monitor | handoff abstract, r036 |
| static IR | top 2%, partitions 1%, VDD_MON 2% | top 1.31% VDD, 1.30% VSS; lane 0.38%, link 0.68%; VDD_MON 0.19% | s013 |
| clock slew at TT | <= 60 ps | passes at every level (worst 44 ps at SS in the link, r035) | s013 |
| DRC, LVS | none beyond a stock block's | no rule beyond those that stock blocks break; LVS traced at every level | s013 |
| equivalence of the final netlist | proved | lane of 1.1 against its patched RTL, link and top proved | `make eco-equiv`, `make <block>-equiv`; CI |
| cells (synthesized / placed) | estimate 56,000 lane, 58,000 link, 28,000 top | 17,828 / 20,764 lane, 40,023 / 53,451 link, 30,937 / 46,047 top; tile 182,554 placed | s013 |

## Status

Release 1.1 is signed off at every level in the whole runs of s013, a
`make signoff` from a clean checkout of commit ea9c4e9, with flat timing of
one tile and of two adjoining tiles passing at SS and FF, and the four-state
bench runs passing. Release 1.0 was signed off by the release runs s009 and
s010 on the layout of commit 3491b4b.

The RTL in `rtl/` was frozen at commit f4fbc94 and changed once after, for
the reset scheme that sign-off's crossings check asked for (commit 70653f0).
Release 1.1 changes it only through its ECO patch, `eco/1.1/rtl.patch`,
which make applies to a copy (reason: the four-state bench runs of release
1.0 failed). The outline follows from the synthesized netlists (`make
outline`, `doc/floorplan.rst`).

Closed: the specification and plan, the design review table, the protocol
models, the RTL at 8 adders per lane, the testbench (twelve runs in
Verilator, two-state and four-state in the team simulator; bench, coverage
and mutants pass at every level), constraints by level and mode, the flow
from RTL to routed GDS at every level, the functional ECO of release 1.1 on
the routed lane with its `[frozen]` checks, the top's grid against static IR
with every chip M7 track free but over the monitor, flat timing of one tile
and of two adjoining tiles at SS and FF, the scan shift through the
partitions' chains, the four-state reset check, the equivalence of every
level, and the hand-off views.

Open and known weaknesses:

* The top's `[frozen]` table starts from release 1.0's final netlist, not
  its DEF: release 1.1's top DEF is release 1.0's file, and sign-off takes a
  start equal to the final DEF as no start ("frozen.start is the final layout
  itself", run s012). It keeps the ports, netlist, clock tree and logic, and
  `make eco-top-same` checks the DEF, netlists and parasitics byte for byte
  in its place.
* The scan shift through all 24 chains of the final top netlist takes about
  an hour and runs in `make signoff`, not in CI (CI shifts the partitions'
  chains and the patched lane's).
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
* The top's own cells fill 32% of its rows against the 55% that the outline
  assumed, so a later outline could be smaller still.
* The ECO's patch finder matches nets by 4,096 random values; only the
  equivalence proof of the patched lane makes the result sure, and CI runs
  that proof on every landing.

## Releases

| release | files signed off | change | sign-off runs | rebuilt by |
|---|---|---|---|---|
| 1.0 | commit 3491b4b | the design as closed | s009 (lane, link), s010 (top), `--release` | `make signoff RELEASE=1.0` on any later commit, or on 3491b4b |
| 1.1 | commit ea9c4e9 | functional ECO of `cre_lane`: a pass element registers an align shift of zero (`eco/1.1/rtl.patch`) | s013 (`make signoff` of a clean checkout: `cre_lane_eco`, `cre_link`, `cre_eco`), s014 (`--release`), s011, s012 | `make signoff` |

`rtl/` and every flow stage stay exactly as release 1.0 had them, so the
base build of any later commit is release 1.0's layout: the lane, link and
top DEFs of the base build of commit ea9c4e9 (run s013) equal those of the
CI build of 3491b4b byte for byte. `make eco` then builds release 1.1 in `build/r1.1/`
from that base. `doc/releases.rst` describes the ECO, how its patch is found
and how each release is signed off.

## Hand-off views

`make handoff` builds release 1.0's views into `build/handoff/`, and `make
eco-handoff` release 1.1's into `build/r1.1/handoff/`, one folder a level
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

The timing model of release 1.1 agrees with flat timing within 4.4 ps at SS
and 3.5 ps at FF at each interface's worst ports (tolerance 6 ps, build of
ea9c4e9), as release 1.0's did.

## Building and testing

The landing checks, which CI runs on a clean checkout, are

    make ci

They run the sign-off command's lock, design, bench, coverage and mutants
checks on every configuration of release 1.1 (`cre_lane_eco`, `cre_link`,
`cre_eco`), the flow at full size to the final stage at every level (release
1.0's layout), the ECO of release 1.1 on it, the early sign-off check on each
placed level and on the patched lane, the equivalence check of each level's
last netlist against its RTL and of the patched lane against the patched
RTL, the four-state bench runs of both releases, and the project's own
floorplan, SLVT, four-state reset, scan shift, slack and self-test checks on
both build trees. Other targets:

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
| `make signoff` | every level of release 1.1 rebuilt and signed off, one at a time, then the own checks, flat timing, the two-tile run and the four-state runs; `RELEASE=1.0` signs off release 1.0 |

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
| `eco/` | the RTL patch of each ECO release and the make rules that build it on the routed base |
| `constraints/` | SDC of each level, both modes |
| `flow/` | the layout flow: shared stages in `flow/lib`, each level's setup, floorplan, clock and ECO files, the hand-off rules |
| `tools/` | the tool include, the synthesis script and the tool notes |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` lists what is open |
| `scripts/`, `tests/cases/` | the project's own checks and their test inputs |
| `doc/` | the specification (`interface.rst`, `plan.rst`), integration notes, design review, constraints, floorplan, verification, checks, scan, releases |
| `runs/` | the table of runs, records of the runs that decided something, pictures, sign-off report excerpts and `signoff.csv` |
