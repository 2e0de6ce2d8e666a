# Dacnis-UDF

Dacnis-UDF is the upstream burst deframer of an XGS-PON and 10G-EPON OLT line
card, in ASAP7. One block serves four PON ports: each port has a hardened
partition (`udf_port`) that finds bursts on its PHY stream, descrambles them,
corrects their RS(248,216) or RS(255,223) codewords and parses their
headers, and the shared top (`udf_top`) joins XGEM fragments across bursts
and merges the four ports onto one egress bus and one burst-descriptor bus.
Stepping A runs the core clock at 960 MHz; stepping B is to reach 1.0 GHz by
timing ECO on the routed databases.

![Placed top](runs/top_first_placement.png)

**Status: not signed off.** The design is at its trial netlist: full-size
RTL, its testbench, and both levels placed. Clock trees, routing, GDS and the
full sign-off run are still open. The figures below come from the runs
recorded in `runs/`, at commit `@FIGURES_COMMIT@`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, stepping A | 960 MHz at SS 0.63 V 100 C, OCV 5% | @PLACED_WNS@ | @PLACED_RUN@ |
| core clock, stepping B | 1.0 GHz by ECO | not started | |
| register-port clock | 200 MHz | met at placement | @PLACED_RUN@ |
| latency, west to east | at most 96 cycles | @LATENCY@ | bench `shortest` |
| sustained throughput | 1000 words per 1000 cycles per port | @THROUGHPUT@ | bench `workload` |
| outline | 1.3 times as wide as tall | @OUTLINE@ | @PLACED_RUN@ |
| partition utilization | 52% at the floorplan | @UTIL@ | @PLACED_RUN@ |
| channels between partitions | at most 12 um | @CHANNEL@ | @PLACED_RUN@ |
| SLVT share | at most 35% per level | @SLVT@ | @PLACED_RUN@ |
| static IR drop | 3% (0.5% partition, 2.5% top) | not measured (no routed grid yet) | |
| cells | 110,000 estimated | @CELLS@ | first synthesis |

## What is closed and what is open

@STATUS@

## Building and testing

The project needs these tools on the path: the sign-off command `signoff`
(which judges every level; nothing in the project wraps or copies its
checks), the synthesis, place-and-route, simulation and equivalence tools
listed with their versions in [tools/README.rst](tools/README.rst), OpenROAD
for pictures, Verilator, Python 3.11 with pytest, and the ASAP7 kit of the
OpenROAD flow scripts in `$FLOW_HOME`.

| command | does |
|---|---|
| `bash .ci/run` | the landing checks: model tests, the testbench at both levels, the partition through placement, equivalence, floorplan targets, early sign-off of both levels, the reset check (this is the test command) |
| `make synth`, `make floorplan`, `make place` | the flow stages of both levels, each redone only when the content of its inputs changes |
| `make equiv` | the placed partition proved equal to the RTL |
| `make early` | `signoff run --early` on each level |
| `make reset-check` | the four-state reset simulation of the top |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

`build/` holds every result and is not committed; `make` rebuilds it from
the committed files.

## Where things are

| folder | holds |
|---|---|
| `doc/` | the specification (`spec.rst`), the interface (`interface.rst`), the unit sections, the design review, the physical design, the verification plan, integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench, unit benches and the memory models |
| `model/` | the reference model, the Reed-Solomon codec and the case generator |
| `tests/` | generated cases, model tests, the reset check |
| `flow/` | constraints by level and mode, layout settings and scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations, the specification's locked limits and the pending list |
| `designs/` | the design descriptions of both levels |
| `runs/` | run records, the table of runs, layout pictures |
