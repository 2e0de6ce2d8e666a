# Dacnis-UDF

Dacnis-UDF is the upstream burst deframer of an XGS-PON and 10G-EPON OLT line
card, in ASAP7. One block serves four PON ports: each port has a hardened
partition (`udf_port`) that finds bursts on its PHY stream, descrambles them,
corrects their RS(248,216) or RS(255,223) codewords and parses their
headers, and the shared top (`udf_top`) joins XGEM fragments across bursts
and merges the four ports onto one egress bus and one burst-descriptor bus.
Stepping A runs the core clock at 960 MHz; stepping B is to reach 1.0 GHz by
timing ECO on the routed databases.

![Placed top: four partitions on the west, the PHY buffer column, the top's cells and memories on the east](runs/top_ninth_placement.png)

**Status: release 1.0. Both levels are signed off in both steppings.**
`make signoff` in a clean clone of commit `8a03d8a`, with an empty build
folder, gives SIGNOFF PASS for `udf_port` and `udf_top` (960 MHz) and for
`udf_port_b` and `udf_top_b` (1.0 GHz), and all twelve of the project's
own checks pass (`ninth_signoff`). `make release` on the same build, with
the release bars, gives SIGNOFF PASS at all four configurations and passes
all twelve own checks (`release_runs`). `signoff/pending` is empty. Every
figure below comes from the runs of commit `8a03d8a`, recorded in `runs/`;
the later commits change documents and run records only.

Since the eighth sign-off the top's planned size in the limits is 56,000
cells (bar 84,000), each routed level gets a hold repair on its extracted
wires as a stage of the flow, after its chains were put in clock-leaf order
once the tree was built (`ninth_route`), and the stitchers' lost-event
queues hold 32 events, since the loss case's queues traffic overflowed the
eight entries with legal traffic.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, stepping A | 960 MHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | partition +49.9 ps setup, +10.5 ps hold; top +59.9 ps, +9.7 ps; both levels flat +40.8 ps setup, +8.6 ps hold (FF) | `ninth_signoff` |
| core clock, stepping B | 1.0 GHz by timing ECO, at most 3% of a level's instances a round | partition +34.5 ps, hold +9.6 ps (2.79% touched); top +34.3 ps, +9.7 ps (0.02% touched); flat +25.4 ps, +8.6 ps | `stepping_b_seventh_round`, `ninth_signoff` |
| burst-start decision | one cycle from the registered hits | one cycle (unit bench assertion, all 16 offsets, both modes); paths to the offset select and the counter reload +361.5 and +204.4 ps at 960 MHz, +319.9 and +162.8 ps at 1.0 GHz | `ninth_route`, delineator unit bench |
| register-port clock | 200 MHz, asynchronous | met; crossings listed and checked | `ninth_signoff` |
| latency, west to east | at most 96 cycles, same in both modes | at most 95 to the first beat (four ports in one cycle), checked by the bench on every first codeword | bench runs of `ninth_signoff` |
| sustained throughput | 1000 words per 1000 cycles, lowest port | 1000 | bench `workload` |
| function | every frame delivered as sent | all 12 bench runs pass on the RTL and on both netlists of every level and stepping | `ninth_signoff` |
| outline | 1.3 times as wide as tall | 357.05 x 274.59 um (1.300), 98,042 um2 (goal 99,000) | `ninth_signoff` |
| partition utilization | 52% at the floorplan | 53.8% in the frozen outline (17,258 um2, goal 17,450) | `ninth_signoff` |
| channels between partitions | at most 12 um | 5.09 to 5.15 um | `make check-floorplan` in `ninth_signoff` |
| SLVT share | at most 35% per level | 0% at both levels in both steppings (RVT and LVT only) | `scripts/check_vt_share.py` in `ninth_signoff` |
| static IR drop | 0.5% partition, 2.5% top, 3% together | stepping A: partition 0.307%, top 2.279% with the partitions' current, 2.586% together; stepping B: 0.316%, 2.360%, 2.676% | `ninth_signoff` |
| RTL coverage | 90% of lines and branches | partition 98.33% and 97.72%, top 98.33% and 97.57% | `ninth_signoff` |
| mutants caught | 85% of 30, 70% of 20 in control | partition 30/30, 17/20; top 28/30 (2 proved equivalent), 16/20 | `ninth_signoff` |
| cells | the limits' 48,000 per partition and 56,000 at the top (bar 1.5 times) | 49,659 per partition (49,572 in the size check), 58,185 at the top (58,055 in the size check); 256,821 in the whole design against a first estimate of about 110,000 | `ninth_signoff`, `doc/size.rst` |

## What is closed and what is open

Closed: the full-size RTL of both levels with its specification, reference
model and testbench; the parser's late-codeword fault, the context
write-back fault, the stitcher's merge-state and spill faults, the lost
context read, the burst queue entry taken by a late burst (for any number
of late bursts in a row), the loss close passed by the next burst and the
overflow of the stitcher's lost-event queue, each fixed at its cause with a
case that fails without the fix; both levels floorplanned on the frozen
outline, placed, clock-tree built, routed with no router violation, hold
repaired on their extracted wires and merged to GDS; both levels signed off
in both steppings (SIGNOFF PASS), with every check of the sign-off run
among them timing at every corner and mode, clocks, electrical rules,
routing, the layout deck, LVS, equivalence, crossings, the bench,
gate-level simulation, mutants, coverage, size, power and IR drop;
stepping B's ECO rounds at 1.000 ns within 3% of each level, with their
frozen and equivalence checks; flat timing, the four-state reset check, the
scan shift through all 20 chains, the floorplan, SLVT and IR-sum checks;
the eight unit benches with their wrong-expectation controls (`make unit`);
the block bench's probes of the queues inside the RTL (`make bench-rtl`);
the hand-off views of both steppings (`make handoff`) and the integration
notes.

Open: nothing is on the pending list. Known weaknesses, listed in the
verification plan's section Open weaknesses and in the run records:

- the lost-event queue's 32 entries hold one run of lost-burst reports
  with no event taken, but no proof bounds two runs stacked while the next
  burst is read out (the RTL probe fails a run that asks for more, and the
  loss run peaks at 11);
- while five lost bursts of a port wait to be reported, its windows stay
  closed and its records can hold the grant bus;
- the block bench plays a lost event that its own source's next fragment
  meets only once, on timing measured on the RTL while that traffic was a
  run of its own; a lost burst right ahead of a late burst needs traffic
  that breaks the spacing rule, so only the parser's unit bench plays it;
- both levels' global routes leave two tracks of overflow that detailed
  routing resolves with no violation (`ninth_route`);
- stepping B's partition round touched 2.79% of the partition's
  instances, close to its 3% limit, and stopped at +24.4 ps of its 25 ps
  margin in the flow (`stepping_b_seventh_round`);
- stepping A's flat hold is +8.58 ps, 0.58 ps over the +8 ps asked of the
  hold repair, on a path inside a partition (`ninth_signoff`);
- block-bench mutant survivors 91, 93, 100 (partition) and 4, 20, 95, 96,
  103, 106 (top) keep their written arguments.

The hand-off views of both steppings are written by `make handoff`
(`build/handoff`, see *Dacnis-UDF integration notes*, section Views), the
ECO rounds by `flow/scripts/eco_timing.tcl` with their records in
`stepping_b_*_round`, and the tool notes are in
[tools/README.rst](tools/README.rst).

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
| `make route gds top-route top-gds` | both levels to their routed databases, their hold repair and GDS |
| `make signoff` | the whole sign-off runs of both levels and both steppings and the project's own checks (flat timing, reset, scan shift of both levels, floorplan, SLVT, IR sum); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make release` | the same runs with the release bars, where nothing may be open |
| `make eco eco-top flat-timing-b` | stepping B's ECO rounds and their flat timing |
| `make handoff` | both steppings' GDS, LEF, Liberty per corner, netlists, SPEF and constraints in `build/handoff` |
| `make paths` | the worst setup and hold paths of each level after its hold repair and flat, and the burst-start decision path |
| `make pictures` | the placed levels drawn without wiring |
| `make equiv` | the placed partition proved equal to the RTL |
| `make early` | `signoff run --early` on each level |
| `make reset-check` | the four-state reset simulation of the top |
| `make unit` | the unit benches of `tb/unit`, every case with seeds 1 to 3 and each bench once with `+wrong_expect`, which must end in `BENCH FAIL`; logs in `build/unit` |
| `make bench-rtl` | the twelve runs of the top-level testbench on the RTL in the simulator, with its probes of the write-back, spill, burst and lost-event queues and the context paths; logs in `build/bench` |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

The landing run passed on a clean clone of commit `1091b21` in 1,128 s at
`CI_CORES=12`, alone on the machine and with an empty home folder (unit
benches 8 s, the block bench with its RTL probes 18 s, the partition's
function checks with its mutant draw 261 s, the top's 841 s, flow lane
277 s). The top's mutant draw takes most of it. It takes 14 cores by
default. Its draws caught 30 of 30 (one set aside) and 17 of 20 mutants in
the partition, and 28 of 30 (2 proved equivalent) and 16 of 20 at the top.
The commits after it change the README only.

`make signoff` took 83 minutes with `SIGNOFF_CORES=12` in a clean clone
with an empty build folder (`ninth_signoff`), most of it in the four
sign-off runs, and `make release` on that build took 86 minutes.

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
