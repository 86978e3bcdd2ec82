# fagersta-cre

fagersta-cre is the ring all-reduce engine of one compute tile, in ASAP7 at
1.40 GHz. It takes 8 KB chunks from the west neighbor tile over a 512-bit
credit-based ring link, adds them in FP32 or BF16 to local operands read from
the tile scratchpad over AXI4, and sends the sums to the east neighbor, stores
them, or both, at one 64-byte flit per cycle (89.6 GB/s). It is built as a top
level (`cre`), a link partition (`cre_link`) and four copies of a reduce lane
(`cre_lane`), with 22 SRAMs and a droop and temperature monitor macro.

![the routed top level](runs/pictures/cre_final.png)

The design is **not signed off**. Both partitions have had a whole sign-off
run that fails only on the items listed in `signoff/pending`; the top has not
yet had a clean whole run.

## Targets and results

Figures come from commit ecfa990 and the runs named; runs are recorded in
`runs/`. Timing at SS and FF is with extracted parasitics and 5% OCV. SRAM
figures rest on typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup slack | >= 0 at 714 ps | lane +15.9 ps, link +6.7 ps, top +3.1 ps (flow) | s003, r025 |
| hold slack at FF | >= 0 | lane +11.8 ps, link -0.013 ps (1 endpoint), top +10.6 ps (flow) | s003, r025 |
| flat timing across the levels | >= 0 at SS and FF | -18.9 ps setup at SS, -7.3 ps hold at FF | make flat-timing |
| ring throughput, sustained BF16 REDUCE_PUT | 89.6 GB/s | 89.6 GB/s | bench workload |
| latency, flit or operand later | <= 16 cycles | 12 (13 for flit 127) and 14 | bench latency |
| droop to adder stop | <= 5 cycles | last reduced flit at tx in cycle 9, so adds stop by cycle 4 | bench latency |
| SLVT share | <= 32% | lane 3.8%, link 7.3%, top 4.0% (placed) | check-slvt |
| utilization | lanes 64%, link 62% | lane 63.9%, link 50.5% (strip height set by wiring) | s003, r010 |
| channels between partitions | <= 12 um | 8.1 um | check-floorplan |
| monitor distance, keep-out | <= 40 um, 4 um | 0.09 um from the lanes' centre, no cell within 4 um | check-floorplan |
| static IR, partitions | 1% | lane 2.27%, link 1.77% | s003 |
| static IR, top and VDD_MON | 2%, 2% | not yet run | |
| cells (plan) | 56,000 lane, 58,000 link, 28,000 top | 17,590, 40,071, about 31,000 at synthesis | s003, r004 |
| DRC, LVS, router markers | none beyond a stock block's | lane 0, link 0 | s003 |


## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design
review table, the protocol models, the full RTL at N = 8 adders per lane,
the testbench (twelve runs, passing, with coverage and mutants passing at
every level), constraints by level and mode, and the flow from RTL to a
routed GDS and views at every level.

Open, each with its figure in `signoff/pending`:

* static IR drop inside both partitions (denser partition grid in progress);
* seven clock pins of the link over the 60 ps slew limit, and one link hold
  endpoint 0.013 ps short;
* flat timing across the levels at SS and FF;
* the top's whole sign-off run, its IR feed points, and the record of
  figures in `runs/signoff.csv`;
* the lane is 17,590 cells against the 56,000 of the plan with the sizing
  parameter at its maximum of 8, so the tile is smaller than planned.

The RTL is not frozen yet.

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
