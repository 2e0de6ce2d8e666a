# Dacnis-UDF

Dacnis-UDF is the upstream burst deframer of an XGS-PON and 10G-EPON OLT line
card, in ASAP7. One block serves four PON ports: each port has a hardened
partition (`udf_port`) that finds bursts on its PHY stream, descrambles them,
corrects their RS(248,216) or RS(255,223) codewords and parses their
headers, and the shared top (`udf_top`) joins XGEM fragments across bursts
and merges the four ports onto one egress bus and one burst-descriptor bus.
Stepping A runs the core clock at 960 MHz; stepping B is to reach 1.0 GHz by
timing ECO on the routed databases.

![Routed top: four partitions on the west, the top region and its memories on the east](runs/top_first_route.png)

**Status: not signed off.** Both levels are routed to GDS at 960 MHz and
have had one whole sign-off run each; the open items are listed below and in
`signoff/pending`. Stepping B has not started. Layout figures come from the
runs recorded in `runs/` (`port_first_route`, `port_first_signoff`,
`top_first_route`, `top_first_signoff`), made from the tree of commit
`5f1a049`; function figures from the runs of commit `e6065ff`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, stepping A | 960 MHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | partition +49.4 ps setup, +9.3 ps hold (FF); top: every slack item passes; both levels flat +14.8 ps setup, +5.5 ps hold | `port_first_signoff`, `top_first_signoff`, `top_first_route` |
| core clock, stepping B | 1.0 GHz by timing ECO | not started | |
| register-port clock | 200 MHz, asynchronous | met; crossings listed and checked | `top_first_signoff` |
| latency, west to east | at most 96 cycles, same in both modes | worst 94 cycles to the first beat, 92 to 94 to the descriptor | bench `shortest`, `loss` |
| sustained throughput | 1000 words per 1000 cycles, lowest port | 1000 | bench `workload` |
| outline | 1.3 times as wide as tall | 354.24 x 272.43 um (1.300) | `top_first_route` |
| partition utilization | 52% at the floorplan | 52.2% | `port_gated_placement` |
| channels between partitions | at most 12 um | 5.12 um | `top_first_route` |
| SLVT share | at most 35% per level | 0% at both levels (RVT and LVT only) | `scripts/check_vt_share.py` on the routed netlists |
| static IR drop | 0.5% partition, 2.5% top, 3% together | partition 0.58% (over its share); top 2.42%; together 3.004% (over) | `port_first_signoff`, `top_first_signoff` |
| RTL coverage | 90% of lines and branches | partition 98.2% and 97.3% | `port_first_signoff` |
| mutants caught | 85% of 30, 70% of 20 in control | partition 27/30, 17/20; top 27/30, 16/20 | CI |
| cells | 24,000 per partition and 14,000 top planned (48,000 and 28,000 in the limits) | 48,285 per partition, 40,867 top at synthesis | `port_first_signoff`, `doc/size.rst` |

## What is closed and what is open

Closed: the full-size RTL of both levels with its specification, reference
model and testbench; every bench run passes at both levels, with the
mutation check, in CI; both levels are floorplanned on the 1.3 outline,
placed, clock-tree built, routed without DRC or router violations and merged
to GDS; the partition's whole sign-off run passes timing at every corner and
mode, DRC, LVS, equivalence, gate-level simulation, coverage and crossings;
flat timing of both levels passes in both modes.

Open (each is a row in `signoff/pending` with its figure):

- the partition's static IR drop is 0.58% against its 0.5% share, peaking at
  the codeword buffer, so the two levels' drops add to 3.004% of the 3%;
- 19 clock pins behind clock gates exceed the 60 ps slew limit at the
  typical corner at each level (89 ps in the partition, 63 ps at the top);
- the partition flow leaves 25 east-side ports without a buffer, and at the
  top the PHY pins sit directly over the partitions' pins, so 68 nets get no
  parasitics and the top's port-buffer check cannot see the partitions' own
  input buffers;
- fixes made after the whole runs (packed register arrays for the RTL
  comparison, the reset pins' bound in shift mode, the compactor's checks
  moved out of the RTL) wait for the next whole run at the top;
- `runs/signoff.csv` has not been recorded, so the record check fails;
- stepping B, the ECO rounds and the hand-off views are not started.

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
