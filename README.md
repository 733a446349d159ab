# Landshut-DBF

Landshut-DBF is the four-beam digital beamformer of a crosslink terminal, in
sky130 (sky130_fd_sc_hd) at 82.5 MHz. It takes sixteen antenna elements as
8-bit complex samples, calibrates and aligns them in two SRAMs, and forms four
independent beams in four copies of a hardened partition. The top level
`dbf_top` holds the PLL, all six SRAMs (two alignment SRAMs and one
coefficient SRAM per beam), the 64-slot schedule and the shared logic; the
partition `dbf_beam` holds logic only.

![dbf_top after routing](doc/images/dbf_top_route.png)

The routed top of run top-17: the PLL in the southwest corner, the alignment
SRAMs and the shared logic in the west column, one coefficient SRAM per beam
in the middle column with its row band below it, and the four partitions in
the east column. The strips beside the SRAMs hold no logic.

![dbf_beam after routing](doc/images/dbf_beam_route.png)

The routed partition of run beam-route-3, its cells coloured by unit.

## Documents

- [Specification](doc/specification.rst): data flow, formats, latency,
  memories, clocks, resets, modes, floorplan and derived sizes.
- [Interface](doc/interface.rst): ports, registers, packets and the outcome
  wherever requests meet.
- [Integration notes](doc/integration.rst): pins, clocking, resets, PLL
  supply, scan and the hand-off views.
- [Design review](doc/design_review.rst): findings R1 to R24 and the tests
  that cover them.
- [Budgets](doc/budgets.rst): the port, clock and supply budgets of both
  levels and the figures reached.
- [Runs](runs/runs.rst): the table of runs and the records that decided
  something; [Closure after the architecture change](runs/closure.rst) is
  the latest.

`make signoff` builds both levels to GDS, runs `signoff` on each and then the
project's own checks, and `make handoff` writes the hand-off views. A release
runs `make signoff SIGNOFF_ARGS=--release`, which applies the release bars
(nothing may be open), and then `make handoff`.

## Targets and results

Figures come from the runs named, at the commit given in the table of runs.
Slack is at the slow corner with 5% OCV and 0.36 ns of uncertainty. Routed
figures are from extracted parasitics; they rest on the SRAMs' typical-only
view, so they are estimates. Run top-17 is the latest routed top of the
present architecture.

| target | limit | measured | run |
|---|---|---|---|
| throughput, `snapshot_cycles` | at most 8 | 8.0 | bench `workload` |
| latency, `latency_cycles`, equal for every valid word | at most 28 | 24, the same for every word | bench `workload` and every run |
| bench runs on the RTL | all pass | 12 of 12 at the top, 14 of 14 and the partition bench at the partition | `signoff --only bench` |
| coverage of lines and branches | 90% | 100% and 100% at both levels | RTL freeze record |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30 and 20 of 20 at the top, 30 of 30 and 20 of 20 at the partition with its order bench | `signoff --only mutants` |
| partition cells (FD_TAPS 3) | about 17,000 | 18,662 synthesized (17,142 without buffers and ties) | beam-route-3 |
| top's own cells | about 15,000, at most 30,000 | 13,076 synthesized with the stock map, 15,931 placed without taps | top-11 |
| sign-off of dbf_beam | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded | beam-route-3 |
| routed setup and hold, dbf_beam | not negative | +1.128 ns at ss, hold +0.082 ns at ff | beam-route-3 |
| partition utilization | 50% | 47.7% routed, 44.0% placed | beam-route-3 |
| partition router violations, antennas, DRC | 0 | 0, 0, 0 | beam-route-3 |
| partition clock insertion | 2.0 ns share | 1.79 to 2.29 ns at ss | beam-route-3 |
| sign-off of dbf_top | SIGNOFF PASS | not signed off (SIGNOFF OPEN): slew of four clock nets above the leaves and one signal net, and the port skew of one register at ss, stand as pending after three attempts; every other check passes | top-17 |
| routed setup and hold, dbf_top | not negative | pass at every corner in sign-off: +0.162 ns at ss, hold +0.051 ns at ff | top-17 |
| top slew and capacitance | no violation | 17 pins over 0.75 ns at ss (worst 1.332 ns), 2 at tt; no capacitance violation; 4 pins in the withdrawn trial top-18, which left 73 router violations | top-17 |
| top router violations, DRC, antennas | 0 | 0, 0, 0 | top-17 |
| LVS of the whole top | pass | pass | top-17 |
| top scan chains | at most 1,000 flops | 930, 930, 930, 930 and 926 | top-13 |
| clock insertion over both levels | 6.0 ns | 7.741 ns at ss | top-17, own checks |
| clock skew over both levels | 0.7 ns | 2.290 ns at ss, 1.256 ns at tt, 0.765 ns at ff | top-17, own checks |
| port skew | 0.5 ns at ss | 0.783 ns at ss on one register of 220 (`u_cmd_port.link_valid`); passes at tt and ff | top-17 |
| `core_clk_out` against the port registers | 0.7 ns | 5.844 ns against a mean of 6.041 ns at ss (-0.197 ns), -0.310 ns at tt, -0.223 ns at ff | top-17, own checks |
| clock slew at the typical corner | 150 ps | pass at the top (205 of 4,655 pins over in run top-15) | top-17 |
| flat setup and hold over both levels | not negative | +0.162 ns setup at ss; hold -0.021 ns at ff in shift mode, +0.001 ns in func mode; every net annotated | top-17, own checks |
| partition port budgets in place | hold in all four placements | every group but the scan pins (by design of the budget), the beam outputs of `u_beam0` to `u_beam2` (0.16 to 0.71 ns short in setup at ss) and the coefficient inputs of `u_beam1` (0.048 ns) | top-17, own checks |
| static drop of the top | 2.0% | 0.11% vccd1, 0.10% vssd1 | top-17 |
| PLL supply drop at 3 mA | 2% | 0.0077% | top-17, own checks |
| hold buffers | under 8% of cell area | 3.03% of the top (959 buffers) | top-17, own checks |

## Outline

The outlines below come from the built floorplans (specification, Outline).
They can join the limits.

| level | die | area |
|---|---|---|
| `dbf_beam` | 840 x 560 um | 470,400 um2 |
| `dbf_top` | 2,388 x 2,404 um | 5,740,752 um2 |

## State

The RTL is frozen again at commit eceadd1 (RTL freeze record), after the
change that moved the coefficient SRAMs to the top, added the fifth top
chain, registered the command ports in the east strip and pipelined the
top's arithmetic.

The partition is signed off: `signoff run signoff/dbf_beam.toml --record`
reads SIGNOFF PASS on run beam-route-3, and its own checks pass; run top-17's
rebuild of the partition from an empty build folder read the same figures.
The design is not signed off. Run top-17 ran the whole flow again from
committed files on an empty build folder and repeated run top-16 up to
routing: side halos on the partitions, a met5 row for each net across the
partition column, a clock tree balanced clock cell by clock cell with its
slow nets mended before the balancing, and an ECO that sizes up slow leaf
clock drivers and buffers pins over the antenna rule, now with 0.1 ns of
hold margin. Its whole sign-off reads SIGNOFF OPEN: DRC, antennas,
clock-pin slew at tt, setup and hold at every corner, LVS of the whole
layout, IR drop, power and the netlist checks pass; slew and the port skew
of one register stand as pending rows after three attempts (Closure after
the architecture change, Trial run top-18). The scan shift simulation on all
21 chains, the SRAM pin check, the four-state check and the floorplan check
pass on its final databases.

Open items:

- Slew at ss on 17 pins (2 at tt): four clock nets above the leaves that the
  global router runs round the full band between `u_coef1` and `u_coef2`,
  and one signal net that the global-route repair ran across the partition
  column. Three attempts missed: a split of the four clock nets in the ECO
  broke setup (-0.351 ns); buffers in free lanes past the SRAMs at the tree
  stage doubled the clock nets over 0.75 ns; the clock alone on met4 and met5
  (run top-18) left 4 pins but 73 router violations, since the detoured clock
  nets took the met5 rows of the stretches over the partitions. The band
  carries more wires than its tracks, so the fix is a floorplan change.
- Port skew at ss: `u_cmd_port.link_valid` 0.783 ns from the mean, behind
  one of those clock nets; the other 219 port registers pass.
- Over both levels, routed: insertion 7.741 ns at ss against 6.0 ns, skew
  2.290 ns at ss, 1.256 ns at tt and 0.765 ns at ff against 0.7 ns; the
  tree balanced on placement wires to 0.453 ns at ss among the top's flops,
  and the same detoured clock nets spread it once routed.
- Flat hold at ff: -0.021 ns in shift mode at
  `u_power_acc.gen_add[1].gen_step[0].addend[9]`'s scan input, from the
  port `scan_in[2]`, whose input delay counts from the clock at a scan flop
  inside `u_beam2` (2.260 ns flat at ff); sign-off, which times the
  partitions by their views, passes hold at ff (+0.051 ns), and the ECO's
  0.1 ns hold margin did not reach this path.
- Partition port budgets in place: the beam outputs of `u_beam0` to
  `u_beam2` (0.16 to 0.71 ns short in setup at ss, up to 0.21 ns in hold),
  the coefficient inputs of `u_beam1` (0.048 ns short in setup at ss), and
  the scan pins, whose budget leaves the top nothing for its wires (Budgets).
- The partition's latest flop is clocked 2.29 ns after its pin at ss,
  against its 2.0 ns share of the 6.0 ns cap (Closure after the
  architecture change).
- The release has not been made: the design is not closed.
- The clock tree stage of the top takes 47 minutes, most of it in loops
  that time every register once a round.
- The reference clock mux's select survives the mutant check at the top,
  and only the scan shift simulation catches it (Mutants record).
- The bench applies the power-up reset twice: in two-state simulation a reset
  held from time zero gives the gated configuration registers no reset edge.
- The antenna repair's diode loop is written twice, in the route and ECO
  stages of the top.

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
the floorplan and scan check and its self-test at both levels, the
partition's scan shift simulation, the top's placement, the SRAM pin check
on the placed top with its planted fault, and `signoff run --early` at both
levels. It took 14 minutes at eight threads, with an empty HOME, on a clean
clone of commit 6b162e9 (18 passed, 0 failed).

The flow runs from the Makefile: `make beam-place`, `make top-place`,
`make layouts` for both GDS files, and `make help` for the rest. Every stage
saves a database under `build/flow/` and reruns when the content of its
inputs changes. The partition always runs at six threads and the top at
eight, since the placer and router repeat a layout exactly only at the same
count. The test cases are made by
`python3 tests/gen_cases.py` from the reference model `model/dbf_model.py`.
