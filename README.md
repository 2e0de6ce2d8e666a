# Dacnis-UDF

Dacnis-UDF is the upstream burst deframer of an XGS-PON and 10G-EPON OLT line
card, in ASAP7. One block serves four PON ports: each port has a hardened
partition (`udf_port`) that finds bursts on its PHY stream, descrambles them,
corrects their RS(248,216) or RS(255,223) codewords and parses their
headers, and the shared top (`udf_top`) joins XGEM fragments across bursts
and merges the four ports onto one egress bus and one burst-descriptor bus.
Stepping A runs the core clock at 960 MHz; stepping B is to reach 1.0 GHz by
timing ECO on the routed databases.

![Placed top: four partitions on the west, the PHY buffer column, the top's cells and memories on the east](runs/top_twelfth_placement.png)

**Status: both levels pass the sign-off command in both steppings, but the
design is not signed off: the latency target is open.** `make signoff` in a
clean clone of commit `46f891d`, with an empty build folder, gives SIGNOFF
PASS for `udf_port` and `udf_top` (960 MHz) and for `udf_port_b` and
`udf_top_b` (1.0 GHz), and 16 of the project's 17 own checks pass; the
latency check fails on the cases listed under Open (`twelfth_signoff`).
`signoff/pending` holds that one row. Every figure below comes from the
runs of commit `46f891d`, recorded in `runs/`, unless the table names
another run; the later commits change documents and run records only.

Since release 1.0 (commit `8a03d8a`) four faults at the pins of `udf_top`
were fixed, and under load a burst's first beat waits for its own
allocation's older beats but, outside the cases listed under Open, not
for those of other sources: each stitcher keeps a list of each ring's
last four sources for the priority slot's test and the barrier of its
head beats, and the egress serves ports with first-codeword beats ahead
of the others. Both levels were laid out anew (`twelfth_route`,
`stepping_b_tenth_round`), so no ECO script or patch is left over.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, stepping A | 960 MHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | partition +49.9 ps setup, +10.5 ps hold; top +31.2 ps, +7.2 ps; both levels flat +18.8 ps setup, +6.7 ps hold (FF), each corner timed alone | `twelfth_signoff` |
| core clock, stepping B | 1.0 GHz by timing ECO, at most 3% of a level's instances a round | partition +29.6 ps, hold +9.8 ps (2.35% touched); top +20.7 ps, +8.4 ps (2.59% touched, 1,870 standard cells moved); flat +22.1 ps, +8.7 ps | `stepping_b_tenth_round`, `twelfth_signoff` |
| burst-start decision | one cycle from the registered hits | one cycle (unit bench assertion, all 16 offsets, both modes); paths to the offset select and the counter reload +361.5 and +204.4 ps at 960 MHz, +319.9 and +162.8 ps at 1.0 GHz (partition layout unchanged since) | `tenth_route`, delineator unit bench |
| register-port clock | 200 MHz, asynchronous | met; crossings listed and checked | `twelfth_signoff` |
| latency, west to east | at most 96 cycles, same in both modes | **open**: the descriptor within 95 cycles in every run; the first beat within 95 cycles in the twelve sign-off runs, loaded ones included, but in the latency run up to 108 for header layouts (97 at a first payload at byte 104 with the port alone), 147 to 213 for a first beat held for its frame's end, and 158 to 161 for four ports' bursts behind a full codeword of the same allocation | `make latency-check` and bench runs of `twelfth_signoff` |
| sustained throughput | 1000 words per 1000 cycles, lowest port | 1000 | bench `workload` |
| function | every frame delivered as sent | all 12 bench runs pass on the RTL and on both netlists of every level and stepping | `twelfth_signoff` |
| outline | 1.3 times as wide as tall | 357.05 x 274.59 um (1.300), 98,042 um2 (goal 99,000) | `twelfth_signoff` |
| partition utilization | 52% at the floorplan | 53.8% in the frozen outline (17,258 um2, goal 17,450) | `twelfth_signoff` |
| channels between partitions | at most 12 um | 5.09 to 5.15 um | `make check-floorplan` in `twelfth_signoff` |
| SLVT share | at most 35% per level | 0% at both levels in both steppings (RVT and LVT only) | `scripts/check_vt_share.py` in `twelfth_signoff` |
| static IR drop | 0.5% partition, 2.5% top, 3% together | stepping A: partition 0.307%, top 2.279% with the partitions' current, 2.586% together; stepping B: 0.316%, 2.360%, 2.676% | `twelfth_signoff` |
| RTL coverage | 90% of lines and branches | partition 98.47% and 97.88%, top 98.42% and 97.84% | `twelfth_signoff` |
| mutants caught | 85% of 30, 70% of 20 in control | partition 30/30 (1 set aside), 17/20; top 28/30 (2 proved equivalent), 16/20 | `twelfth_signoff` |
| cells | the limits' 48,000 per partition and 56,000 at the top (bar 1.5 times) | 49,659 per partition (49,572 in the size check), 64,834 at the top (64,671 in the size check); 263,470 in the whole design against a first estimate of about 110,000 | `twelfth_signoff`, `doc/size.rst` |

## What is closed and what is open

Closed: the full-size RTL of both levels with its specification, reference
model and testbench; every fault found so far but the latency bound, each
fixed at its cause with a case that fails without the fix (the parser's
late codeword, the context write-back, the stitcher's merge state and
spill, the lost context read, the burst queue entry taken by a late burst,
the loss close passed by the next burst, the lost-event queue's overflow
and the four faults at the pins above); both levels floorplanned on the
frozen outline, placed, clock-tree built, routed with no router violation,
hold repaired on their extracted wires one corner a session and merged to
GDS; both levels passing every check of the sign-off command in both
steppings, among them timing at every corner and mode, clocks, electrical
rules, routing, the layout deck, LVS, equivalence, crossings, the bench,
gate-level simulation, mutants, coverage, size, power and IR drop;
stepping B's ECO rounds at 1.000 ns within 3% of each level, with their
frozen and equivalence checks; flat timing one corner a session, the
four-state reset check, the scan shift through all 20 chains, the
floorplan, SLVT and IR-sum checks; the eight unit benches with their
wrong-expectation controls (`make unit`); the block bench's probes of the
queues inside the RTL (`make bench-rtl`); the hand-off views of both
steppings (`make handoff`) and the integration notes.

Open: the latency target. The first egress beat of a burst's first
codeword leaves later than 96 cycles when the codeword's first payload
starts past byte 64 (one cycle more for every 8 bytes, from idle XGEM
frames, a first allocation of only a DBRu or a first region cut short).
Readout gives one beat a cycle from a codeword buffer with one read port,
and even a readout at the Chien search's pace would give a payload at the
codeword's last bytes to the top too late, since the solver's iteration
takes two cycles with the requirements' 33 multipliers at most (its two
halves take 861 and 882 ps of logic at the slow corner, `eleventh_route`).
A first full beat that the stitcher holds for its frame's end waits for
the frame's next beat in the next codeword (147 to 213 cycles), since only
an EOP beat may carry fewer than 8 bytes and `eg_bytes` has no code for
none. A first beat waits for its own allocation's older beats: when all
four ports send a full codeword and then, at the shortest spacing, a burst
of the same allocation, one egress beat a cycle cannot send their older
beats in time (158 to 161 cycles). A first beat kept out of the priority
slot by a source pushed out of a ring's list of recent sources, or behind
a loss close of its own source in the slot, also leaves late
(*Dacnis-UDF specification*, section Latency; design review cases 24 to
30). The latency run fails on these cases, and `signoff/pending` lists
the target. Known weaknesses,
listed in the verification plan's section Open weaknesses and in the run
records:

- the lost-event queue's 32 entries hold one run of lost-burst reports
  with no event taken, but no proof bounds two runs stacked while the next
  burst is read out (the RTL probe fails a run that asks for more, and the
  loss run peaks at 11);
- while five lost bursts of a port wait to be reported, its windows stay
  closed and its records can hold the grant bus;
- the ring verdicts rest on the partition's rule that the verdict of
  codeword c reaches the top before the beats of c + 1, and the held-EOP
  cases play port 0 only;
- a beat the stitcher holds for its frame's end is outside the ring's
  refusal margin, argued safe but played once per seed of the top's unit
  bench;
- both levels' global routes leave two tracks of overflow that detailed
  routing resolves with no violation (`twelfth_route`);
- the top region is full (92.2%): 128-bit source tables doubled its
  global-route congestion, the hold stage's buffers need a second
  legalization with the cells around them free, and the top's setup after
  routing is 22 ps under the eleventh route's (`twelfth_route`);
- stepping B's rounds end short of their 25 ps flow margin (partition
  +19.8 ps with 2.35% touched, top +18.4 ps with 2.59% touched, 1,870
  standard cells moved), and the layout stages before the hold repair
  still load both corners in one session (`stepping_b_tenth_round`);
- the lists of recent sources hold four sources per ring, so a source
  pushed out of one counts as present until the ring has been read past
  the entry last pushed out; the loaded first beats of the frames run
  meet the bound with one cycle to spare;
- in random heavy traffic outside the sign-off list, records that reach a
  port at a case's start too close to its first delimiter lose that burst
  on every RTL so far, and no document gives the lead that the grant path
  needs;
- the uncorrectable slot beats that wait while `eg_ready` comes back are
  played on port 1 only, and in Verilator's draw of `eg_ready` two of the
  four plays reach the slot; the frames and backpressure cases run close
  to the generator's limit of 60,000 traffic cycles, past which the cases'
  grant records, whose start field is 0, no longer open a window;
- block-bench mutant survivors 91, 93, 100 (partition) and 4, 21, 94, 95,
  102, 105 (top) fall in places that the verification plan argues.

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
| `make signoff` | the whole sign-off runs of both levels and both steppings and the project's own checks (flat timing, reset, latency, scan shift of both levels, floorplan, SLVT, IR sum); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make release` | the same runs with the release bars, where nothing may be open |
| `make eco eco-top flat-timing-b` | stepping B's ECO rounds and their flat timing |
| `make handoff` | both steppings' GDS, LEF, Liberty per corner, netlists, SPEF and constraints in `build/handoff` |
| `make paths` | the worst setup and hold paths of each level after its hold repair and flat, and the burst-start decision path |
| `make pictures` | the placed levels drawn without wiring |
| `make equiv` | the placed partition proved equal to the RTL |
| `make early` | `signoff run --early` on each level |
| `make reset-check` | the four-state reset simulation of the top |
| `make unit` | the unit benches of `tb/unit`, every case with seeds 1 to 3 and each bench once with `+wrong_expect`, which must end in `BENCH FAIL`; logs in `build/unit` |
| `make bench-rtl` | the twelve runs of the top-level testbench on the RTL in the simulator, with its probes of the write-back, spill, burst and lost-event queues, the context paths and the priority slots; logs in `build/bench` |
| `make latency-check` | the latency run of the top-level testbench on the RTL, outside the sign-off list; prints the worst first beat and fails above 96 cycles |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

The landing run passed on a clean clone of commit `4868ee3` in 1,145 s at
`CI_CORES=12`, alone on the machine and with an empty home folder (unit
benches 9 s, the block bench with its RTL probes 19 s, the partition's
function checks with its mutant draw 257 s, the top's 859 s, flow lane
300 s). The top's mutant draw takes most of it. It takes 14 cores by
default. The commits after it change the README only.

`make signoff` took 97 minutes with `SIGNOFF_CORES=12` in a clean clone
with an empty build folder (`twelfth_signoff`), most of it in the four
sign-off runs. `make release` was not run on it, since its bars admit no
open item and the latency target is open.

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
