# Dacnis-UDF

Dacnis-UDF is the upstream burst deframer of an XGS-PON and 10G-EPON OLT line
card, in ASAP7. One block serves four PON ports: each port has a hardened
partition (`udf_port`) that finds bursts on its PHY stream, descrambles them,
corrects their RS(248,216) or RS(255,223) codewords and parses their
headers, and the shared top (`udf_top`) joins XGEM fragments across bursts
and merges the four ports onto one egress bus and one burst-descriptor bus.
Stepping A runs the core clock at 960 MHz; stepping B is to reach 1.0 GHz by
timing ECO on the routed databases.

![Placed top: four partitions on the west, the PHY buffer column, the top's cells and memories on the east](runs/top_eighth_placement.png)

**Status: the partition is signed off in both steppings; the top is not.**
`make signoff` in a clean clone of commit `fdd658d`, with an empty build
folder, gives SIGNOFF PASS for `udf_port` (960 MHz) and `udf_port_b`
(1.0 GHz), and SIGNOFF OPEN for `udf_top` and `udf_top_b`, whose only open
item is the top's cell count (54,039 against a bar of 42,000). All 16 of the
project's own checks pass (`eighth_signoff`). Since the seventh sign-off the
parser has four set-aside entries for lost bursts and the delineator opens
no window while five lost bursts wait to be reported, so that no number of
late bursts can make a burst take a lost burst's queue entry (`eighth_route`).
Every bench run of that sign-off passes on the RTL and on the netlists, and
the mutant draw and coverage pass at every level. Figures come from the
runs of commit `fdd658d`, recorded in `runs/`. Since then the bench has a
thirteenth run, `queues`, which fails on the RTL: four lost bursts with 16
open allocations, reported back to back, overflow the stitcher's
lost-event queue of 8 entries, and three loss closes are lost.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, stepping A | 960 MHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | partition +40.2 ps setup, +9.5 ps hold; top +52.3 ps, +3.1 ps; both levels flat +35.1 ps setup, +1.0 ps hold (FF) | `eighth_signoff` |
| core clock, stepping B | 1.0 GHz by timing ECO, at most 3% of a level's instances a round | partition +30.3 ps, hold +10.1 ps (0.42% touched); top +34.8 ps, +9.2 ps (0.07% touched); flat +25.4 ps, +7.4 ps | `stepping_b_sixth_round`, `eighth_signoff` |
| burst-start decision | one cycle from the registered hits | one cycle (unit bench assertion, all 16 offsets, both modes); paths to the offset select and the counter reload +362.1 and +207.3 ps at 960 MHz, +320.5 and +165.7 ps at 1.0 GHz | `eighth_route`, delineator unit bench |
| register-port clock | 200 MHz, asynchronous | met; crossings listed and checked | `eighth_signoff` |
| latency, west to east | at most 96 cycles, same in both modes | at most 95 to the first beat (four ports in one cycle), checked by the bench on every first codeword | bench runs of `eighth_signoff` |
| sustained throughput | 1000 words per 1000 cycles, lowest port | 1000 | bench `workload` |
| function | every frame delivered as sent | all 12 bench runs pass on the RTL and on both netlists of every level and stepping | `eighth_signoff` |
| outline | 1.3 times as wide as tall | 357.05 x 274.59 um (1.300), 98,042 um2 (goal 99,000) | `eighth_signoff` |
| partition utilization | 52% at the floorplan | 53.8% in the frozen outline (17,258 um2, goal 17,450) | `eighth_signoff` |
| channels between partitions | at most 12 um | 5.09 to 5.15 um | `make check-floorplan` in `eighth_signoff` |
| SLVT share | at most 35% per level | 0% at both levels in both steppings (RVT and LVT only) | `scripts/check_vt_share.py` in `eighth_signoff` |
| static IR drop | 0.5% partition, 2.5% top, 3% together | stepping A: partition 0.307%, top 2.276% with the partitions' current, 2.583% together; stepping B: 0.316%, 2.357%, 2.673% | `eighth_signoff` |
| RTL coverage | 90% of lines and branches | partition 98.33% and 97.72%, top 98.03% and 97.34% | `eighth_signoff` |
| mutants caught | 85% of 30, 70% of 20 in control | partition 30/30, 16/20; top 28/30 (2 proved equivalent), 16/20 | `eighth_signoff` |
| cells | the limits' 48,000 per partition and 28,000 at the top (bar 1.5 times) | 49,659 per partition (49,572 in the size check), 54,210 at the top (54,039 in the size check, over its bar of 42,000) | `eighth_signoff`, `doc/size.rst` |

## What is closed and what is open

Closed: the full-size RTL of both levels with its specification, reference
model and testbench; the parser's late-codeword fault, the context
write-back fault, the stitcher's merge-state and spill faults, the lost
context read, the burst queue entry taken by a late burst (for any number
of late bursts in a row) and the loss close passed by the next burst, each
fixed at its cause with a case that fails without the fix; both levels floorplanned on the frozen outline, placed, clock-tree
built, routed with no router violation and merged to GDS; the partition
signed off in both steppings (SIGNOFF PASS); at the top, in both steppings,
every check of the sign-off run but the cell count, among them timing at
every corner and mode, clocks, electrical rules, routing, the layout deck,
LVS, equivalence, crossings, the bench, gate-level simulation, mutants,
coverage, power and IR drop; stepping B's ECO rounds at 1.000 ns within 3%
of each level, with their frozen and equivalence checks; flat timing, the
four-state reset check, the scan shift through all 20 chains, the
floorplan, SLVT and IR-sum checks; the eight unit benches with their
wrong-expectation controls (`make unit`); the block bench's probes of the
queues inside the RTL (`make bench-rtl`); the hand-off views of both
steppings (`make handoff`) and the integration notes.

Open (each is a row in `signoff/pending` with its figure):

- the top's cell count, at both steppings: 54,039 against its bar of
  42,000, from the context unit's write-back queues and prefetch slots and
  the stitchers' spill queues, which fixed three losses of data; an area
  goal in synthesis, five-entry queues and every synthesis setting that we
  measured on the current RTL (52,582 at best, with registers free to merge
  and to hold their complement) missed the bar too, so neither stepping of
  the top is signed off.

Also open, with no row there yet: the stitcher's lost-event queue, which
the `queues` run overflows with legal traffic (verification plan, section
Faults found late). The RTL is not changed for it yet.

Known weaknesses, listed in the verification plan's section Open
weaknesses: the top's hold and the flat hold of stepping A have only
+3.1 ps and +1.0 ps to spare, on a scan shift between two spill queue
entries (stepping B's round brings them to +9.2 ps and +7.4 ps); while five
lost bursts of a port wait to be reported, its windows stay closed and its
records can hold the grant bus; the block bench plays a lost event that
its own source's next fragment meets only once, on timing measured on the
RTL; a lost burst right ahead of a late burst needs traffic that breaks the
spacing rule, so only the parser's unit bench plays it.

Release 1.0 is not marked, since the top is not signed off. `make release`
in the clean clone of `eighth_signoff`, brought to commit `2a39824`, on
these layouts, gives SIGNOFF PASS for `udf_port` and `udf_port_b` and
SIGNOFF FAIL for both tops on their size alone, with every other check and
all twelve own checks passing (`release_runs`).

## Building and testing

The project needs these tools on the path: the sign-off command `signoff`
(which judges every level; nothing in the project wraps or copies its
checks), the synthesis, place-and-route, simulation and equivalence tools
listed with their versions in [tools/README.rst](tools/README.rst), KLayout
for pictures and the GDS merge, Verilator, Python 3.11 with pytest, and the ASAP7 kit of the
OpenROAD flow scripts in `$FLOW_HOME`.

| command | does |
|---|---|
| `bash .ci/run` | the landing checks: model tests, the unit benches, the testbench (with its RTL probes, and in the sign-off runs), mutants and coverage at both levels, the partition through placement, equivalence, floorplan targets, scan shift, early sign-off of both levels, the reset check, in two lanes within `CI_CORES` (this is the test command) |
| `make synth`, `make floorplan`, `make place` | the flow stages of both levels, each redone only when the content of its inputs changes |
| `make route gds top-route top-gds` | both levels to their routed databases and GDS |
| `make signoff` | the whole sign-off runs of both levels and both steppings and the project's own checks (flat timing, reset, scan shift of both levels, floorplan, SLVT, IR sum); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make release` | the same runs with the release bars, where nothing may be open |
| `make eco eco-top flat-timing-b` | stepping B's ECO rounds and their flat timing |
| `make handoff` | both steppings' GDS, LEF, Liberty per corner, netlists, SPEF and constraints in `build/handoff` |
| `make paths` | the worst setup and hold paths of each routed level and flat, and the burst-start decision path |
| `make pictures` | the placed levels drawn without wiring |
| `make equiv` | the placed partition proved equal to the RTL |
| `make early` | `signoff run --early` on each level |
| `make reset-check` | the four-state reset simulation of the top |
| `make unit` | the unit benches of `tb/unit`, every case with seeds 1 to 3 and each bench once with `+wrong_expect`, which must end in `BENCH FAIL`; logs in `build/unit` |
| `make bench-rtl` | the thirteen runs of the top-level testbench on the RTL in the simulator, with its probes of the write-back, spill, burst and lost-event queues and the context paths; logs in `build/bench` |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

The landing run passed on a clean clone of commit `fde36de` in 1,049 s at
`CI_CORES=12`, alone on the machine and with an empty home folder (unit
benches 6 s, the block bench with its RTL probes 12 s, the partition's
function checks with its mutant draw 232 s, the top's 799 s, flow lane
229 s). The top's mutant draw takes most of it. It takes 14 cores by
default. Its draws caught 30 of 30 and 17 of 20 mutants in the partition,
where the loss case of commit `7411b7e` now catches mutant 101, which the
draw of `eighth_signoff` left, and 28 of 30 (2 proved equivalent) and 16 of
20 at the top.

`make signoff` took 91 minutes with `SIGNOFF_CORES=12` in a clean clone
with an empty build folder (`eighth_signoff`), most of it in the four
sign-off runs.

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
