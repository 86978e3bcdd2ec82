# fagersta-cre

fagersta-cre is the ring all-reduce engine of one compute tile, in ASAP7 at
1.40 GHz. It takes 8 KB chunks from the west neighbor tile over a 512-bit
credit-based ring link, adds them in FP32 or BF16 to local operands read from
the tile scratchpad over AXI4, and sends the sums to the east neighbor, stores
them, or both, at one 64-byte flit per cycle (89.6 GB/s). It is built as a top
level (`cre`), a link partition (`cre_link`) and four copies of a reduce lane
(`cre_lane`), with 22 SRAMs and a droop and temperature monitor macro.

![the routed top level](runs/pictures/cre_final.png)

The design is **not signed off**: no level has had a SIGNOFF PASS, and the
items still open stand in `signoff/pending`.

## Targets and results

Figures come from commit 1b97212 and the runs named; runs are recorded in
`runs/` (runs.csv and one record per deciding run). Timing is at SS and FF
with extracted parasitics and 5% OCV. SRAM figures rest on typical-only
views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup slack | >= 0 at 714 ps | lane +15.9 ps, link +6.7 ps (sign-off); top +9.0 ps (sign-off, s004), +1.2 ps (flow, r029) | s003, s004, r029 |
| hold slack at FF | >= 0 | lane +11.8 ps, link -0.013 ps at one endpoint (sign-off); top +10.5 ps (s004), +8.6 ps (r029) | s003, s004, r029 |
| flat timing across the levels | >= 0 at SS and FF | setup +4.7 ps at SS, hold -9.6 ps at FF | r029 |
| ring throughput, sustained BF16 REDUCE_PUT | 89.6 GB/s | 89.6 GB/s | bench workload |
| latency, flit or operand later | <= 16 cycles | 12 (13 for flit 127) and 14 | bench latency |
| droop to adder stop | <= 5 cycles | no add after cycle 3; last reduced flit at tx in cycle 9 | bench latency |
| SLVT share | <= 32% | lane 6.5%, link 7.8%, top 4.7%, tile 6.4% (placed) | CI at 7e35bd6 |
| utilization | lanes 64%, link 62% | lane 63.9%, link 50.5% (strip height set by wiring, r010) | s003 |
| channels between partitions | <= 12 um | 8.1 um | check-floorplan |
| monitor distance, keep-out | <= 40 um, 4 um | at the lanes' centre, no cell within 4 um, no wire over it | check-floorplan |
| static IR | partitions 1%, top 2%, VDD_MON 2% | lane 0.40%, link 0.66%, top 9.19% VDD and 12.51% VSS, VDD_MON 0.27% | r026 to r029 |
| clock-pin slew at TT | <= 60 ps | lane 52.7 ps, link 78.3 ps at 7 pins | s003 |
| cells at synthesis (plan) | 56,000 lane, 58,000 link, 28,000 top | 17,590, 40,071, about 31,000 | s003, r004 |
| DRC and router markers | none beyond a stock block's | 0 at every level | s003, r029 |
| equivalence of the final netlist | proved | lane and link proved; top without an answer | CI at 7e35bd6 |

## Status

The RTL is frozen at commit f4fbc94. The outline is fixed at 407.808 x
272.160 um (110,990 um2) for the tile, 84.24 x 114.48 um for a lane and
394.848 x 76.68 um for the link strip. From here an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design
review table, the protocol models, the RTL at 8 adders per lane, the
testbench (twelve runs; bench, coverage and mutants pass at every level),
constraints by level and mode, the flow from RTL to routed GDS and views at
every level, whole sign-off runs of every level (s003, s004), flat timing
at both corners, the scan shift through all 24 chains, and the four-state
reset check.

Open, each with its figure in `signoff/pending`:

* static IR drop of the top (9.19% and 12.51% against 2%);
* hold at FF in flat timing (-9.6 ps), one link hold endpoint (-0.013 ps)
  and seven link clock pins over the slew limit (78 ps against 60);
* four slew pins on one top channel net, and the raw reset's reach in
  sign-off's reset crossing scheme;
* the equivalence proof of the top, which ends without an answer;
* LVS of the top on the new outline, the partitions' and the top's record
  in `runs/signoff.csv`, and a clean whole run of each level after the
  grid changes of r026 to r029;
* the lane is 17,590 cells against the 56,000 of the plan with the sizing
  parameter at its maximum of 8, so the tile is smaller than planned.

## Building and testing

The landing checks, which CI runs on a clean checkout, are

    make ci

They run the sign-off command's lock, design and bench checks at every level,
the flow at full size as far as it goes at every level, the early sign-off
check on each placed level, the equivalence check of each level's last
netlist against its RTL, and the project's own floorplan, SLVT, four-state
reset and slack checks. Other targets:

| target | what it does |
|---|---|
| `make <block>-<stage>` | one flow stage of `cre_lane`, `cre_link` or `cre` (synth, floorplan, place, clock, route, eco, final, views) |
| `make all-<stage>` | that stage at every level, partitions first |
| `make <block>-equiv` | equivalence of the level's last netlist with its RTL |
| `make bench` | every testbench run in Verilator |
| `make model` | the Murphi models of the ring link and the issue pipeline (needs Debian's rumur; outside CI) |
| `make check-floorplan-all STAGE=place` | floorplan targets of every level |
| `make checks-selftest` | each own check on its good and its bad case |
| `make slack-gate` | negative slack not listed in `signoff/pending` fails |
| `make flat-timing` | flat timing of all levels at SS and FF |
| `make scan-shift BLOCK=<block> STAGE=final` | shift simulation through every scan chain |
| `make signoff` | every level rebuilt and signed off, one at a time, then the own checks |

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS counts), the team's synthesis, layout,
simulation and equivalence tools (versions and the step each one runs are in
[tools/README.rst](tools/README.rst)), Verilator, OpenROAD (pictures), Yosys,
KLayout (GDS merge), Python 3, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file |
| `macros/` | models of the SRAMs and the monitor, the monitor's LEF and Liberty and their generator |
| `tb/` | the top testbench and the reference model |
| `murphi/` | protocol models |
| `constraints/` | SDC of each level, both modes |
| `flow/` | the layout flow: shared stages in `flow/lib`, each level's setup, floorplan, clock and ECO files |
| `tools/` | the tool include, the synthesis script and the tool notes |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` lists what is open |
| `scripts/`, `tests/cases/` | the project's own checks and their test inputs |
| `doc/` | the specification (`interface.rst`, `plan.rst`), integration notes, design review, constraints, floorplan, verification, checks |
| `runs/` | the table of runs, records of the runs that decided something, pictures and sign-off report excerpts |
