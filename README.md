# Landshut-DBF

Landshut-DBF is the four-beam digital beamformer of a crosslink terminal, in
sky130 (sky130_fd_sc_hd) at 82.5 MHz. It takes sixteen antenna elements as
8-bit complex samples, calibrates and aligns them in two SRAMs, and forms four
independent beams in four copies of a hardened partition, each with its own
coefficient SRAM and a 64-slot schedule of pointing sets. The top level
`dbf_top` holds the PLL, the alignment SRAMs and the shared logic; the
partition is `dbf_beam`.

![dbf_top after routing](doc/images/dbf_top_route.png)

The routed top (run top-9): the PLL in the southwest corner, the shared logic
in the west column with its two alignment SRAMs and the wire-only strips
east of them, and the four partitions in the east column.

![dbf_beam after routing](doc/images/dbf_beam_route.png)

The routed partition (run beam-route-2): its coefficient SRAM in the
northeast corner, the logic in an L around it.

## Documents

- [Specification](doc/specification.rst): data flow, formats, latency,
  memories, clocks, resets, modes, floorplan and derived sizes.
- [Interface](doc/interface.rst): ports, registers, packets and the outcome
  wherever requests meet.
- [Design review](doc/design_review.rst): findings R1 to R19 and the tests
  that cover them.
- [Runs](runs/runs.rst): the table of runs and the records that decided
  something.

`make signoff` builds both levels to GDS, runs `signoff` on each and then the
project's own checks, and `make handoff` collects the hand-off views.

## Targets and results

Figures come from the runs named, at the commit given in the table of runs.
Slack is at the slow corner with 5% OCV and 0.36 ns of uncertainty. Routed
figures are from extracted parasitics; they rest on the SRAMs' typical-only
view, so they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput, `snapshot_cycles` | at most 8 | 8.0 | bench `workload` |
| latency, `latency_cycles`, equal for every valid word | at most 28 | 24, the same for every word | bench `workload` and every run |
| bench runs on the RTL | all pass | 11 of 11 at each level | `signoff --only bench` |
| coverage of lines and branches | 90% | 100% of lines, 100% of branches | CI, runs/rtl_freeze.rst |
| mutants caught | 26 of 30, 14 of 20 control | pass at both levels | `signoff --only mutants` |
| partition cells (FD_TAPS 3) | about 17,000 | 18,579 (17,029 without buffers) | FD_TAPS trials |
| top's own cells | about 15,000 | 26,868 synthesized, 35,802 placed | top-9 |
| routed setup slack, dbf_beam | not negative | +0.868 ns at ss, hold +0.098 ns at ff | beam-route-2 |
| routed setup slack, dbf_top | not negative | -0.297 ns func (3 endpoints), +3.316 ns shift; hold +0.058 ns | top-9 |
| flat setup and hold over both levels | not negative | -0.197 ns setup at ss, +0.004 ns hold at ff | top-9, own checks |
| router violations, antennas, DRC | 0 | 0, 0, 0 at both levels | beam-route-2, top-9 |
| global route of the top | no overflow | 0 | top-8 |
| sign-off of dbf_beam | SIGNOFF PASS | OPEN: 25 pass; grid, macros, ir, lvs open on the SRAM-ring split | beam-route-2 |
| sign-off of dbf_top | SIGNOFF PASS | FAIL: 25 pass; slack, electrical, clocks, lvs fail, all now pending | top-9 |
| static drop of the top | 2.0% | 0.128% vccd1, 0.118% vssd1 | top-9 |
| PLL supply drop at 3 mA | 2% | 0.0077% | top-9, own checks |
| clock insertion over both levels | 6.0 ns | 5.901 ns at ss | top-9, own checks |
| clock skew over both levels | 0.7 ns | 1.274 ns at ss, 0.757 at tt, 0.472 at ff | top-9, own checks |
| partition clock insertion | 2.0 ns share | 2.27 ns at ss | beam-route-2 |
| `core_clk_out` against the port registers | 0.7 ns | -0.097 ns at ss | top-9, own checks |
| hold buffers | under 8% of cell area | 0.85% partition, 0.87% top | own checks |
| clock slew at the typical corner | 150 ps | 112 ps partition, 568 ps top | beam-route-2, top-9 |
| data slew | 0.75 ns | top: 1,169 pins over at ss, worst 3.61 ns | top-9 |
| partition utilization | 50% of the free core | 61.8% routed (74.8% counting the SRAM) | beam-route-2 |
| scan chains | 4 per level, at most 1,000 flops | dbf_beam 4 x 648; dbf_top 1,062 to 1,063; all 20 shift correctly | top-9 |

## Outline

The specification's utilization gives these outlines, derived from the routed
cell area in the specification's Outline section. They can join the limits.

| level | built now | outline at 50% |
|---|---|---|
| `dbf_beam` die | 1,030 x 687 um, 707,610 um2 | 1,080 x 720 um, 777,600 um2 |
| `dbf_top` die | 1,790 x 2,910 um, 5,208,900 um2 | 1,840 x 3,042 um, 5,597,280 um2 |

Both levels are still built at the present outline.

## State

The RTL is frozen at commit 729c484 (runs/rtl_freeze.rst). From then on CI
runs coverage at both levels, and an RTL change needs a reason from a report,
a review finding or a failing test.

Both levels are routed with no router, antenna or DRC violation and streamed
to GDS, and `signoff run` has run whole on both in both modes. The partition
is OPEN, with only the SRAM-ring split pending. The top's recorded run reads
FAIL, because its pending rows were written after it started; every miss it
found now stands in `signoff/pending` with its figure and cause. The design
is not signed off.

Open items, each in `signoff/pending`, in the review table or in the run
records:

- The top's clock tree: 568 ps of clock slew at tt against 150 ps, 1.274 ns
  of skew over both levels at ss against 0.7 ns, and 0.568 ns of port skew
  at ss against 0.5 ns. The tree clusters up to 40 sinks over 350 um, and its
  root buffer drives 0.64 pF (runs/signoff_top.rst).
- Data slew and setup at the top: 1,169 pins over 0.75 ns at ss and -0.297 ns
  on the command inputs, which cross the partition column behind one weak
  buffer. A timing ECO on the routed database made it worse and was
  withdrawn (run top-10).
- The top's LVS of the partition: the recorded run's partition netlist did
  not define the SRAM subcircuit. The netlist now defines it, and a run of
  `lvs` with it had not finished at this commit.
- Flat timing cannot annotate 2,889 nets of the four port stages, whose
  escaped names do not match the SPEF, so its top-level figures leave those
  nets without wires. Two of eight beam-output budgets are short in place at
  ss (`u_beam1` hold by 0.023 ns, `u_beam3` setup by 0.223 ns).
- The top holds 4,251 scan flops, which do not fit four chains of 1,000
  (review finding R19). The chains shift correctly but are 1,062 to 1,063
  flops long.
- The partition sits at 61.8% of its free core against 50%; the outline above
  is the fix.
- The partition's SRAM rings reach the grid only through the top's met5, so
  its own grid, macro supply, IR and LVS checks cannot pass alone.
- The partition's clock insertion is 2.27 ns against its 2.0 ns share of
  the 6.0 ns cap.
- The flow times the top with `test_mode` and `scan_en` free and reports a
  path through a scan lockup latch into the reference domain (about -0.5 ns)
  that exists only in scan shift.
- Six mutants survive the bench; runs/mutants.rst says where each is or is
  not caught.
- The bench applies the power-up reset twice: in two-state simulation a reset
  held from time zero gives the gated configuration registers no reset edge.

## Build and test

You need the tools of this machine on `PATH`: OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, and `signoff`, the
project's sign-off command, which judges what is built. The PDK is sky130A in
`$PDK_ROOT` with sky130_fd_sc_hd and sky130_sram_macros.

The test command is

    scripts/ci.sh

which `.ci/run` calls after installing what it needs. It runs signoff's lock,
design, bench, coverage and mutant checks at both levels, the four-state
reset check, the partition flow through global placement with its checks,
the floorplan and scan check and its self-test, the partition's scan shift
simulation, the top's placement, and `signoff run --early` at both levels.
It took 14 minutes at eight threads on a clean clone of commit 88dcd0b.

The flow runs from the Makefile: `make beam-place`, `make top-place`,
`make layouts` for both GDS files, and `make help` for the rest. Every stage saves a database under `build/flow/`
and reruns when the content of its inputs changes. The test cases are made by
`python3 tests/gen_cases.py` from the reference model `model/dbf_model.py`.
