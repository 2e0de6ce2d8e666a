# Dacnis-UDF

Dacnis-UDF is the upstream burst deframer of an XGS-PON and 10G-EPON OLT line
card, in ASAP7. One block serves four PON ports: each port has a hardened
partition (`udf_port`) that finds bursts on its PHY stream, descrambles them,
corrects their RS(248,216) or RS(255,223) codewords and parses their
headers, and the shared top (`udf_top`) joins XGEM fragments across bursts
and merges the four ports onto one egress bus and one burst-descriptor bus.
Stepping A runs the core clock at 960 MHz; stepping B is to reach 1.0 GHz by
timing ECO on the routed databases.

![Placed top: four partitions on the west, the PHY buffer column, the top's cells and memories on the east](runs/top_fifth_placement.png)

**Status: not signed off.** One function fault is open. When both ports
that share a context macro deliver continued frames of legal 12-byte
allocations in consecutive cycles, the top loses one context read in 13
plays and merges a frame with another source's residue (the layouts case,
*Design review*, case 19). The fix reads contexts ahead from the parser,
which changes the partition's pins, and waits for a change of the plan.
Because the partition's testbench runs the whole block, that fault keeps
the bench, the gate-level simulation, the mutant draw and the coverage
measurement open at every level and stepping. Apart from it, the top's cell
count stays over its bar. Every other check passes: `make signoff` from an empty
build folder at commit `16341b9` gives SIGNOFF OPEN for `udf_port`,
`udf_top`, `udf_port_b` and `udf_top_b`, with every open item in
`signoff/pending`, and all 16 of the project's own checks pass
(`fifth_signoff`). A second fault, a beat lost when continued frames end
in consecutive readout beats, was found by a new case and is fixed by a
spill queue in each stitcher (`fifth_route`). Figures come from the runs of
commit `16341b9`, recorded in `runs/`, and the unit benches from `make
unit` at `c973e2e`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, stepping A | 960 MHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | partition +48.1 ps setup, +9.6 ps hold; top +17.8 ps, +9.8 ps; both levels flat +25.2 ps setup, +8.7 ps hold (FF) | `fifth_signoff` |
| core clock, stepping B | 1.0 GHz by timing ECO, at most 3% of a level's instances a round | partition +27.8 ps, hold +10.0 ps (0.37% touched); top +13.4 ps, +9.8 ps (0.04% touched); flat +15.7 ps, +8.7 ps | `stepping_b_third_round`, `fifth_signoff` |
| burst-start decision | one cycle from the registered hits | one cycle (unit bench assertion, all 16 offsets, both modes); paths to the offset select and the counter reload +352.5 and +247.1 ps at 960 MHz, +310.9 and +205.5 ps at 1.0 GHz | `fifth_route`, delineator unit bench |
| register-port clock | 200 MHz, asynchronous | met; crossings listed and checked | `fifth_signoff` |
| latency, west to east | at most 96 cycles, same in both modes | at most 95 to the first beat (four ports in one cycle), checked by the bench on every first codeword | bench runs of `fifth_signoff` |
| sustained throughput | 1000 words per 1000 cycles, lowest port | 1000 | bench `workload` |
| function | every frame delivered as sent | one fault open: a context read lost in the layouts case; the other 14 bench runs pass on the RTL and both netlists | `fifth_signoff` |
| outline | 1.3 times as wide as tall | 357.05 x 274.59 um (1.300), 98,042 um2 (goal 99,000) | `fifth_signoff` |
| partition utilization | 52% at the floorplan | 52.7% in the frozen outline (17,258 um2, goal 17,450) | `fifth_signoff` |
| channels between partitions | at most 12 um | 5.09 to 5.15 um | `make check-floorplan` in `fifth_signoff` |
| SLVT share | at most 35% per level | 0% at both levels in both steppings (RVT and LVT only) | `scripts/check_vt_share.py` in `fifth_signoff` |
| static IR drop | 0.5% partition, 2.5% top, 3% together | stepping A: partition 0.307%, top 2.274% with the partitions' current, 2.581% together; stepping B: 0.316%, 2.354%, 2.670% | `fifth_signoff` |
| RTL coverage | 90% of lines and branches | not measured since the layouts case fails; last measured before the spill queues: partition 98.29% and 97.66%, top 98.64% and 97.75% | `port_fourth_tests`, `top_fourth_signoff` |
| mutants caught | 85% of 30, 70% of 20 in control | not drawn since the layouts case fails; last drawn before the spill queues: partition 30/30, 17/20; top 29/30, 17/20 | `port_fourth_tests`, `top_fourth_signoff` |
| cells | the limits' 48,000 per partition and 28,000 at the top (bar 1.5 times) | 49,009 per partition (48,914 in the size check), 48,044 at the top (47,875 in the size check, over its bar of 42,000) | `fifth_signoff`, `doc/size.rst` |

## What is closed and what is open

Closed: the full-size RTL of both levels with its specification, reference
model and testbench; the parser's late-codeword fault, the context
write-back fault, the stitcher's merge-state fault and its spill fault, each
fixed at its cause with a case that fails without the fix; both levels
floorplanned on the frozen outline, placed, clock-tree built, routed with no
router violation and merged to GDS, reproduced bit for bit from an empty
build folder; at every level and stepping the whole sign-off run passes
timing at every corner and mode, clocks, electrical rules, routing, the
layout deck, LVS, equivalence, crossings, power and IR drop; stepping B's ECO
rounds at 1.000 ns within 3% of each level, with their frozen and
equivalence checks; flat timing, the four-state reset check, the scan shift
through all 20 chains, the floorplan, SLVT and IR-sum checks; the eight
unit benches with their wrong-expectation controls (`make unit`); the hand-off
views of both steppings (`make handoff`, built on these databases) and the
integration notes.

Open (each is a row in `signoff/pending` with its figure):

- the lost context read of the layouts case (runs `layouts` and `gaps`
  with that case), at both levels and steppings, and with it the
  gate-level simulation, the mutant draw and the coverage measurement,
  which need every run to pass;
- the top's cell count, at both steppings: 47,875 against its bar of
  42,000, from the context unit's write-back queues and the stitchers'
  spill queues, which fixed two losses of data; an area goal in synthesis
  and five-entry queues missed the bar too, so neither stepping of the top
  is signed off;
- a parser fault outside the spacing rule (a late burst behind a lost
  burst's queue entry), which needs a rule in the specification first.

Release 1.0 is not marked, since no level is signed off. `make release`
runs the release bars (`release_runs`).

## Building and testing

The project needs these tools on the path: the sign-off command `signoff`
(which judges every level; nothing in the project wraps or copies its
checks), the synthesis, place-and-route, simulation and equivalence tools
listed with their versions in [tools/README.rst](tools/README.rst), KLayout
for pictures and the GDS merge, Verilator, Python 3.11 with pytest, and the ASAP7 kit of the
OpenROAD flow scripts in `$FLOW_HOME`.

| command | does |
|---|---|
| `bash .ci/run` | the landing checks: model tests, the unit benches, the testbench, mutants and coverage at both levels, the partition through placement, equivalence, floorplan targets, scan shift, early sign-off of both levels, the reset check, in two lanes within `CI_CORES` (this is the test command) |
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
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

The landing run passed on a clean clone of commit `8c386f7` in 394 s at
`CI_CORES=8`, alone on the machine and with an empty home folder (unit
benches 7 s, the partition's function checks 137 s, the top's 249 s, flow
lane 351 s). Mutants are not judged while the layouts case fails, which
makes it shorter than a run with the draw. It takes 14 cores by default.

`make signoff` took 88 minutes with `SIGNOFF_CORES=12` from an empty build
folder, 5 of them for both levels' layouts and stepping B's rounds.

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
