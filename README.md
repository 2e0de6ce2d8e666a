# Dacnis-UDF

Dacnis-UDF is the upstream burst deframer of an XGS-PON and 10G-EPON OLT line
card, in ASAP7. One block serves four PON ports: each port has a hardened
partition (`udf_port`) that finds bursts on its PHY stream, descrambles them,
corrects their RS(248,216) or RS(255,223) codewords and parses their
headers, and the shared top (`udf_top`) joins XGEM fragments across bursts
and merges the four ports onto one egress bus and one burst-descriptor bus.
Stepping A runs the core clock at 960 MHz; stepping B is to reach 1.0 GHz by
timing ECO on the routed databases.

![Placed top: four partitions on the west, the PHY buffer column, the top's cells and memories on the east](runs/top_fourth_placement.png)

**Status: not signed off.** Both levels were rebuilt from synthesis in an
empty build folder with the top's new power grid (`fourth_route`). The
partition's whole sign-off run gives SIGNOFF PASS (`port_fourth_signoff`).
The top's whole run, layout deck included, passes 27 checks
(`top_fourth_signoff`): its drop is now inside its share, and only its cell
count stays over the bar, by 3,330 cells, which three measured attempts
did not recover. The project's own checks all pass on these layouts.
Stepping B's rounds meet 1.000 ns within 3% of each level's instances: the
partition's round gives SIGNOFF PASS, and the top's round passes every
check but the size that it keeps from stepping A
(`stepping_b_second_round`). Figures come from the runs of commits
`6433be9` to `72c4919` (RTL of `9eb5d60`), recorded in `runs/`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, stepping A | 960 MHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | partition +48.1 ps setup, +9.6 ps hold; top +32.3 ps, +8.9 ps; both levels flat +31.6 ps setup, +7.3 ps hold (FF) | `port_fourth_signoff`, `top_fourth_signoff`, `fourth_route` |
| core clock, stepping B | 1.0 GHz by timing ECO, at most 3% of a level's instances a round | partition +27.8 ps, hold +10.0 ps (0.37% touched); top +28.2 ps, +9.0 ps (1.69% touched); flat +17.7 ps, +8.3 ps | `stepping_b_second_round` |
| burst-start decision | one cycle from the registered hits | one cycle (unit bench assertion, all 16 offsets, both modes); path +352.5 ps at 960 MHz, +310.9 ps at 1.0 GHz | `fourth_route`, delineator unit bench |
| register-port clock | 200 MHz, asynchronous | met; crossings listed and checked | `top_fourth_signoff` |
| latency, west to east | at most 96 cycles, same in both modes | at most 94 to the first beat, checked by the bench on every first codeword | bench runs of `port_fourth_signoff` |
| sustained throughput | 1000 words per 1000 cycles, lowest port | 1000 | bench `workload` |
| outline | 1.3 times as wide as tall | 357.05 x 274.59 um (1.300), 98,042 um2 (goal 99,000) | `top_fourth_signoff` |
| partition utilization | 52% at the floorplan | 52.7% in the frozen outline (17,258 um2, goal 17,450) | `fourth_route` |
| channels between partitions | at most 12 um | 5.09 to 5.15 um | `make check-floorplan` on `fourth_route` |
| SLVT share | at most 35% per level | 0% at both levels in both steppings (RVT and LVT only) | `scripts/check_vt_share.py` on `fourth_route`, `stepping_b_second_round` |
| static IR drop | 0.5% partition, 2.5% top, 3% together | stepping A: partition 0.307%, top 2.27% with the partitions' current, 2.58% together; stepping B: 0.316%, 2.35%, 2.67% | `port_fourth_signoff`, `top_fourth_ir`, `stepping_b_second_round` |
| RTL coverage | 90% of lines and branches | partition 98.29% and 97.66%, top 98.64% and 97.75% | `port_fourth_tests`, `top_fourth_signoff` |
| mutants caught | 85% of 30, 70% of 20 in control | partition 30/30, 17/20; top 29/30, 17/20; every survivor argued in the bench limits | `port_fourth_tests`, `top_fourth_signoff` |
| cells | the limits' 48,000 per partition and 28,000 at the top (bar 1.5 times) | 49,009 per partition, 45,470 at the top (45,330 in the size check, over its bar of 42,000) | `fourth_route`, the specification's section Size |

## What is closed and what is open

Closed: the full-size RTL of both levels with its specification, reference
model and testbench; the parser's late-codeword fault, the context
write-back fault and the stitcher's merge-state fault, each fixed at its
cause with a case that fails without the fix; both levels floorplanned on
the frozen outline, placed, clock-tree built, routed with no router
violation and merged to GDS; the partition's whole sign-off run passes
every check; the top's passes timing at every corner and mode, clocks,
electrical rules, routing, the layout deck, LVS, levels, equivalence,
crossings, power, coverage, mutants and gate-level simulation, and its
drop items; flat timing, the four-state reset check, the scan shift through
all 20 chains, the floorplan, SLVT and IR-sum checks on these layouts;
stepping B's ECO rounds at 1.000 ns within 3% of each level, with their
whole runs; the hand-off views of both steppings (`make handoff`, built on
these databases) and the integration notes.

The top's whole run of stepping A is not a clean record of its ir check:
the check failed only on pending rows that the run read before they were
taken out, and passed in a run of power and ir alone (`top_fourth_ir`).
Release 1.0 is not marked, since the top is not signed off.

Open (each is a row in `signoff/pending` with its figure):

- the top's cell count, at both steppings: 45,330 against its bar of
  42,000, from the context unit's write-back queues that fixed the lost
  write-backs; an area goal in synthesis (44,814) and five-entry queues
  (44,890) missed the bar too, so neither stepping of the top is signed
  off;
- a parser fault outside the spacing rule (a late burst behind a lost
  burst's queue entry), which needs a rule in the specification first.

## Building and testing

The project needs these tools on the path: the sign-off command `signoff`
(which judges every level; nothing in the project wraps or copies its
checks), the synthesis, place-and-route, simulation and equivalence tools
listed with their versions in [tools/README.rst](tools/README.rst), KLayout
for pictures and the GDS merge, Verilator, Python 3.11 with pytest, and the ASAP7 kit of the
OpenROAD flow scripts in `$FLOW_HOME`.

| command | does |
|---|---|
| `bash .ci/run` | the landing checks: model tests, the testbench, mutants and coverage at both levels, the partition through placement, equivalence, floorplan targets, scan shift, early sign-off of both levels, the reset check, in two lanes within `CI_CORES` (this is the test command) |
| `make synth`, `make floorplan`, `make place` | the flow stages of both levels, each redone only when the content of its inputs changes |
| `make route gds top-route top-gds` | both levels to their routed databases and GDS |
| `make signoff` | both whole sign-off runs and the project's own checks (flat timing, reset, scan shift of both levels, floorplan, SLVT, IR sum) |
| `make eco eco-top flat-timing-b` | stepping B's ECO rounds and their flat timing |
| `make handoff` | both steppings' GDS, LEF, Liberty per corner, netlists, SPEF and constraints in `build/handoff` |
| `make paths` | the worst setup and hold paths of each routed level and flat, and the burst-start decision path |
| `make pictures` | the placed levels drawn without wiring |
| `make equiv` | the placed partition proved equal to the RTL |
| `make early` | `signoff run --early` on each level |
| `make reset-check` | the four-state reset simulation of the top |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

The landing run passed on a clean clone of commit `84964b3` in 3,337 s at
`CI_CORES=5`, while the whole sign-off runs of stepping B shared the
machine (flow lane 1,094 s; function lane 1,062 s for the partition and
2,272 s for the top, with every mutant judged). It takes 14 cores by
default; its time alone on the machine has not been measured since.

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
