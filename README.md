# Dacnis-UDF

Dacnis-UDF is the upstream burst deframer of an XGS-PON and 10G-EPON OLT line
card, in ASAP7. One block serves four PON ports: each port has a hardened
partition (`udf_port`) that finds bursts on its PHY stream, descrambles them,
corrects their RS(248,216) or RS(255,223) codewords and parses their
headers, and the shared top (`udf_top`) joins XGEM fragments across bursts
and merges the four ports onto one egress bus and one burst-descriptor bus.
Stepping A runs the core clock at 960 MHz; stepping B is to reach 1.0 GHz by
timing ECO on the routed databases.

![Placed top: four partitions on the west, the PHY buffer column, the top's cells and memories on the east](runs/top_thirteenth_placement.png)

**Status: both levels pass the sign-off command in both steppings, but the
design is not signed off: the latency target is open.** `make signoff` in a
clean clone of commit `c16cf7f`, with an empty build folder, gives SIGNOFF
PASS for `udf_port` and `udf_top` (960 MHz) and for `udf_port_b` (1.0 GHz).
Its run of `udf_top_b` failed the frozen-placement check on two port
buffers that the round had moved by 0.1 and 0.2 um and on two except
patterns that no change matched; with the except list corrected in
`963cbbd` (the databases unchanged), `udf_top_b` gives SIGNOFF PASS
(`signoff run` at `963cbbd` in the same build). Of the project's 17 own
checks 16 pass, and the latency check fails on the cases listed under
Open. `signoff/pending` holds the latency row. Every figure below comes
from the runs of commit `c16cf7f` (`thirteenth_signoff`), unless
the table names another run; the later commits add bench cases (run by
`make bench-rtl`, the sign-off command's bench check and the landing run),
correct that except list and change documents and run records.

Since the twelfth sign-off two load faults of first beats were fixed: a
source with no beat queued was counted as present once a fifth source had
pushed another out of a ring's list of recent sources, and a port's older
beats ahead of a waiting first beat drained at a quarter of the egress
while other ports held first-codeword beats. Each list now keeps a set of
four sources pushed out with beats left, the partition names the burst that
is due with its first allocation that can carry a frame, and the egress
serves first the ports whose beats hold back a first beat. A review of the
repair found three more faults of it, fixed in `166904d`. Both levels were
laid out anew, with one more row per partition for the top's logic
(`thirteenth_route`, `stepping_b_eleventh_round`), so no ECO script or
patch is left over.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, stepping A | 960 MHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | partition +45.9 ps setup, +10.3 ps hold; top +18.0 ps, +8.2 ps; both levels flat +19.1 ps setup, +9.7 ps hold (FF), each corner timed alone | `thirteenth_signoff` |
| core clock, stepping B | 1.0 GHz by timing ECO, at most 3% of a level's instances a round | partition +27.3 ps, hold +10.3 ps (0.65% touched); top +32.4 ps, +8.2 ps (0.39% touched, 313 standard cells moved); flat +19.2 ps, +9.1 ps | `stepping_b_eleventh_round`, `thirteenth_signoff` |
| burst-start decision | one cycle from the registered hits | one cycle (unit bench assertion, all 16 offsets, both modes); paths to the offset select and the counter reload +361.5 and +204.4 ps at 960 MHz, +319.9 and +162.8 ps at 1.0 GHz (partition layout unchanged since) | `tenth_route`, delineator unit bench |
| register-port clock | 200 MHz, asynchronous | met; crossings listed and checked | `thirteenth_signoff` |
| latency, west to east | at most 96 cycles, same in both modes | **open**: the descriptor within 95 cycles in every run; the first beat within 96 cycles in the twelve sign-off runs, loaded ones included, but in the latency run up to 108 for header layouts (97 at a first payload at byte 104 with the port alone), 147 to 213 for a first beat held for its frame's end, 158 to 161 for four ports' bursts behind a full codeword of the same allocation, 98 or 99 when one port's does so while all four codewords end in the same cycle, and 110 to 113 for a source still counted as present after its beats have left | `make latency-check` and bench runs of `thirteenth_signoff` |
| sustained throughput | 1000 words per 1000 cycles, lowest port | 1000 | bench `workload` |
| function | every frame delivered as sent | all 12 bench runs pass on the RTL and on both netlists of every level and stepping | `thirteenth_signoff` |
| outline | 1.3 times as wide as tall | 358.56 x 275.67 um (1.301), 98,844 um2 (goal 99,000) | `thirteenth_signoff` |
| partition utilization | 52% at the floorplan | 53.7% in the outline of 237 rows (17,330 um2, goal 17,450) | `thirteenth_signoff` |
| channels between partitions | at most 12 um | 5.07 to 5.14 um | `make check-floorplan` in `thirteenth_signoff` |
| SLVT share | at most 35% per level | 0% at both levels in both steppings (RVT and LVT only) | `scripts/check_vt_share.py` in `thirteenth_signoff` |
| static IR drop | 0.5% partition, 2.5% top, 3% together | stepping A: partition 0.307%, top 2.264% with the partitions' current, 2.571% together; stepping B: 0.316%, 2.345%, 2.661% | `thirteenth_signoff` |
| RTL coverage | 90% of lines and branches | partition 98.25% and 97.33%, top 98.33% and 97.58% | `thirteenth_signoff` |
| mutants caught | 85% of 30, 70% of 20 in control | partition 29/30 (1 set aside), 17/20; top 27/30 (2 proved equivalent), 14/20 | `thirteenth_signoff` |
| cells | the limits' 48,000 per partition and 56,000 at the top (bar 1.5 times) | 49,844 per partition (49,764 in the size check), 67,247 at the top (66,946 in the size check); 266,623 in the whole design against a first estimate of about 110,000 | `thirteenth_signoff`, `doc/size.rst` |

## What is closed and what is open

Closed: the full-size RTL of both levels with its specification, reference
model and testbench; every fault found so far but the latency bound, each
fixed at its cause with a case that fails without the fix (the parser's
late codeword, the context write-back, the stitcher's merge state and
spill, the lost context read, the burst queue entry taken by a late burst,
the loss close passed by the next burst, the lost-event queue's overflow,
four faults at the pins of `udf_top` after release 1.0 and the two load
faults of first beats above, with the three that the review of their
repair found); both levels floorplanned on the outline solved at RTL
freeze with one more partition row, placed, clock-tree built, routed with
no router violation,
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
beats in time (158 to 161 cycles). When only one port follows but all four
codewords end in the same cycle, that port's codeword spills from the head
ring's four flop entries into the single-port store while the other ports'
first beats leave, and it drains only after the readout (98 or 99
cycles). A first beat kept out of the priority slot by a source that
still counts as present after its beats have left (110 to 113 cycles), or
behind a loss close of its own source in the slot, also leaves late
(*Dacnis-UDF specification*, section Latency; design review cases 24 to
35). The latency run fails on these cases, and `signoff/pending` lists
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
- the partition's global route leaves one track of overflow that detailed
  routing resolves with no violation (`thirteenth_route`);
- the top region is full (91.1% after one more partition row, the most
  that the die's area limit allows): 128-bit tables of pushed-out sources
  kept its clock tree from being built, the hold stage ends at +1.8 ps of
  setup in the flow's timing after a hold buffer on `eg_ready` (the sign-off
  command reads +18.0 ps), and a hold buffer that the repair places far
  from its nets is moved back near them (`thirteenth_route`);
- stepping B's partition round ends 6.1 ps short of its 25 ps flow margin
  (+18.9 ps), and the layout stages before the hold repair still load both
  corners in one session (`stepping_b_eleventh_round`);
- the lists of recent sources hold four sources per ring with a set of four
  pushed out with beats left: a source in the set whose beats have left
  still counts as present while a later one has beats (the latency run's
  110 to 113 cycles), and after a fifth push-out every unlisted source does
  until the ring is read past it; an exact test for every source needs
  per-source tables that the top region cannot hold;
- the egress judges a due burst by its first allocation that can carry a
  frame, and the lookup of that allocation at list entries 1 to 3 is not
  shown by any bench case (argued in the verification plan); the review's
  case of other ports' tail backlogs ran as a probe outside the bench;
- the `gaps` run of the shortest case fails at seeds 2, 3, 4, 7, 8 and 9
  (the sign-off uses seed 1), on the RTL before and after the first-beat
  repair alike: the burst after a one-block 10G-EPON last codeword is
  counted late, and no analysis yet tells whether the stretched traffic
  breaks the spacing rule there;
- in random heavy traffic outside the sign-off list, records that reach a
  port at a case's start too close to its first delimiter lose that burst
  on every RTL so far, and no document gives the lead that the grant path
  needs;
- the uncorrectable slot beats that wait while `eg_ready` comes back are
  played on port 1 only; the frames and backpressure cases run close to
  the generator's limit of 60,000 traffic cycles, past which the cases'
  grant records, whose start field is 0, no longer open a window;
- block-bench mutant survivors 14, 91, 93, 100 (partition) and 4, 10, 21,
  95, 96, 100, 104, 107 (top) fall in places that the verification plan
  argues, and top survivor 92 is equivalent (the overflow term that it
  removes adds nothing once the set's last entry is valid).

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

The landing run passed on a clean clone of commit `963cbbd` in 2,309 s at
`CI_CORES=6`, beside the sign-off runs and with an empty home folder (unit
benches 9 s, the block bench with its RTL probes 22 s, flow lane 457 s,
the partition's function checks with its mutant draw 455 s, the top's
1,822 s). The top's mutant draw takes most of it. It takes 14 cores by
default. The commits after it change documents and run records only.

`make signoff` ran in a clean clone with an empty build folder and
`SIGNOFF_CORES=8 THREADS=7` (`thirteenth_signoff`): the builds and the
first three sign-off runs took 107 minutes, and its run of `udf_top_b`
failed the frozen check and was stopped; that run and the own checks then
took 46 minutes at `963cbbd` in the same build. `make release` was not run,
since its bars admit no open item and the latency target is open.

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
