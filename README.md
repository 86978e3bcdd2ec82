# fagersta-cre

fagersta-cre is the ring all-reduce engine of one compute tile, in ASAP7 at
1.40 GHz. It takes 8 KB chunks from the west neighbor tile over a 512-bit
credit-based ring link, adds them in FP32 or BF16 to local operands read from
the tile scratchpad over AXI4, and sends the sums to the east neighbor, stores
them, or both, at one 64-byte flit per cycle (89.6 GB/s). It is built as a top
level (`cre`), a link partition (`cre_link`) and four copies of a reduce lane
(`cre_lane`), with 22 SRAMs and a droop and temperature monitor macro.

![the routed top level, 365.040 x 243.540 um](runs/pictures/cre_final.png)

Every level is **signed off**: the release runs of `signoff run --release`
gave SIGNOFF PASS at `cre_lane`, `cre_link` and `cre` on the layout of commit
3491b4b (runs s009 and s010, excerpts in `runs/signoff/`), flat timing of the
tile and of two adjoining tiles passes at SS and FF, and `signoff/pending`
is empty.


## Targets and results

Figures come from commit 3491b4b, whose layout the release runs s009 (lane,
link) and s010 (top) judged, and from the flow runs of `runs/runs.csv`. Timing is at SS and FF with extracted parasitics
and 5% OCV. Figures that rest on the SRAMs' typical-only views or on the
monitor's views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 714 ps | >= 0 | lane +65.8 ps, link +6.7 ps, top +3.7 ps | s009, s010 |
| hold at SS and FF | >= 0 | lane +9.9 ps, link +10.2 ps, top +10.8 ps | s009, s010 |
| flat timing across the levels | >= 0 at SS and FF | setup +13.1 ps at SS, hold +10.1 ps at FF | r030, r037 |
| two adjoining tiles, flat | >= 0 at SS and FF | setup +169.1 ps at SS, hold +99.4 ps at FF | r030, r037 |
| ring throughput, sustained BF16 REDUCE_PUT | 89.6 GB/s | 89.6 GB/s | bench, s010 |
| latency, flit or operand later | <= 16 cycles | 12 and 14 | bench, s010 |
| droop to adder stop | <= 5 cycles | no add from cycle 4; last reduced flit at tx in cycle 9 | bench, s010 |
| SLVT share | <= 32% | lane 8.3%, link 11.6%, top 7.9%, tile 9.2% | check-slvt, r037 |
| utilization | lanes 64%, link 62% | lane 63.4%, link 62.7% | check-floorplan, r036 |
| die area (goal) | <= 92,000 um2 | 88,902 um2 (365.040 x 243.540 um) | s010 |
| channels between partitions | <= 12 um | 8.21 um | check-floorplan, r036 |
| monitor distance, keep-out | <= 40 um, 4 um | 0.12 um from the lanes' centre, no cell within 4 um, no wire over it | check-floorplan, r036 |
| chip's M7 tracks | every third free | 1,775 of 1,901 free; 126 cut only by the monitor | handoff abstract, r036 |
| static IR | top 2%, partitions 1%, VDD_MON 2% | top 1.31% VDD, 1.30% VSS; lane 0.40%, link 0.66%; VDD_MON 0.19% | s010, r026, r027 |
| clock slew at TT | <= 60 ps | passes at every level (worst 44 ps at SS in the link, r035) | s009, s010 |
| DRC, LVS | none beyond a stock block's | no rule beyond those that stock blocks break; LVS traced at every level | s009, s010 |
| equivalence of the final netlist | proved | lane, link and top proved | `make <block>-equiv`, r036; CI |
| cells (synthesized / placed) | estimate 56,000 lane, 58,000 link, 28,000 top | 17,718 / 20,724 lane, 40,023 / 53,451 link, 30,937 / 46,047 top; tile 182,394 placed | s010, r037 |

## Status

Signed off at every level (release runs s009 and s010 on the layout of
commit 3491b4b), with flat timing of one tile and of two adjoining tiles
passing at SS and FF.

The RTL was frozen at commit f4fbc94 and changed once after, for the reset
scheme that sign-off's crossings check asked for (commit 70653f0). The
outline follows from the synthesized netlists (`make outline`,
`doc/floorplan.rst`).

Closed: the specification and plan, the design review table, the protocol
models, the RTL at 8 adders per lane, the testbench (twelve runs in Verilator
and in the team simulator; bench, coverage and mutants pass at every level),
constraints by level and mode, the flow from RTL to routed GDS at every
level, the top's grid against static IR with every chip M7 track free but
over the monitor, flat timing of one tile and of two adjoining tiles at SS
and FF, the scan shift through the partitions' chains, the four-state reset
check, the equivalence of every level, and the hand-off views.

Open and known weaknesses:

* The scan shift through all 24 chains of the final top netlist takes about
  an hour and runs in `make signoff`, not in CI (CI shifts the partitions'
  chains); on the netlist of commit 3491b4b every chain passed, with no
  mismatch and no unknown bit. `make signoff` was not run in one piece from
  a clean checkout; its parts were (the whole and release runs, flat timing,
  the two-tile run, the scan shift and the own checks).
* Surviving mutants: none can be seen at the ports, and each is explained in
  `doc/verification.rst`; the top meets its mutant bar with nothing to spare
  (26 of 30).
* The team simulator's four-state runs of the bench fail on a pass step that
  reads a staging slot never written (its unknown exponent sets the align
  shift); the two-state runs and Verilator pass. One rule of the Resets
  section (an access in the two edges before the link leaves reset) cannot be
  reached from the ports.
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

## Hand-off views

`make handoff` builds every view into `build/handoff/`, one folder a level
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

The timing model agrees with flat timing within 4.4 ps at SS and 3.5 ps at
FF at each interface's worst ports (tolerance 6 ps, build of 3491b4b).

## Release 1.0

Release 1.0 is the commit on main that records the release runs (s009 and
s010) and this README. Its layout is that of commit 3491b4b, rebuilt by `make` from the
committed files; the hand-off views come from `make handoff` on that
build.

## Building and testing

The landing checks, which CI runs on a clean checkout, are

    make ci

They run the sign-off command's lock, design, bench, coverage and mutants
checks at every level, the flow at full size to the final stage at every
level, the early sign-off check on each placed level, the equivalence check
of each level's last netlist against its RTL, and the project's own
floorplan, SLVT, four-state reset, scan shift, slack and self-test checks.
Other targets:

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
| `make signoff` | every level rebuilt and signed off, one at a time, then the own checks, flat timing and the two-tile run |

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
| `constraints/` | SDC of each level, both modes |
| `flow/` | the layout flow: shared stages in `flow/lib`, each level's setup, floorplan, clock and ECO files, the hand-off rules |
| `tools/` | the tool include, the synthesis script and the tool notes |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` lists what is open |
| `scripts/`, `tests/cases/` | the project's own checks and their test inputs |
| `doc/` | the specification (`interface.rst`, `plan.rst`), integration notes, design review, constraints, floorplan, verification, checks, scan |
| `runs/` | the table of runs, records of the runs that decided something, pictures, sign-off report excerpts and `signoff.csv` |
