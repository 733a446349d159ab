# Landshut-DBF

Landshut-DBF is the four-beam digital beamformer of a crosslink terminal, in
sky130 (sky130_fd_sc_hd) at 82.5 MHz. It takes sixteen antenna elements as
8-bit complex samples, calibrates and aligns them in two SRAMs, and forms four
independent beams in four copies of a hardened partition. The top level
`dbf_top` holds the PLL, all six SRAMs (two alignment SRAMs and one
coefficient SRAM per beam), the 64-slot schedule and the shared logic; the
partition `dbf_beam` holds logic only.

![dbf_top after routing](doc/images/dbf_top_route.png)

The routed top of run top-15: the PLL in the southwest corner, the alignment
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
project's own checks, and `make handoff` writes the hand-off views.

## Targets and results

Figures come from the runs named, at the commit given in the table of runs.
Slack is at the slow corner with 5% OCV and 0.36 ns of uncertainty. Routed
figures are from extracted parasitics; they rest on the SRAMs' typical-only
view, so they are estimates. Run top-15 is the latest routed top of the
present architecture.

| target | limit | measured | run |
|---|---|---|---|
| throughput, `snapshot_cycles` | at most 8 | 8.0 | bench `workload` |
| latency, `latency_cycles`, equal for every valid word | at most 28 | 24, the same for every word | bench `workload` and every run |
| bench runs on the RTL | all pass | 12 of 12 at the top, 14 of 14 and the partition bench at the partition | `signoff --only bench` |
| coverage of lines and branches | 90% | 100% and 100% at both levels | runs/rtl_freeze.rst |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30 and 20 of 20 at the top, 30 of 30 and 20 of 20 at the partition with its order bench | `signoff --only mutants` |
| partition cells (FD_TAPS 3) | about 17,000 | 18,662 synthesized (17,142 without buffers and ties) | beam-route-3 |
| top's own cells | about 15,000, at most 30,000 | 13,076 synthesized with the stock map, 15,931 placed without taps | top-11 |
| sign-off of dbf_beam | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded | beam-route-3 |
| routed setup and hold, dbf_beam | not negative | +1.128 ns at ss, hold +0.082 ns at ff | beam-route-3 |
| partition utilization | 50% | 47.7% routed, 44.0% placed | beam-route-3 |
| partition router violations, antennas, DRC | 0 | 0, 0, 0 | beam-route-3 |
| partition clock insertion | 2.0 ns share | 1.79 to 2.29 ns at ss | beam-route-3 |
| sign-off of dbf_top | SIGNOFF PASS | FAIL: slew of six channel stretches and the clock tree's root; open: clock-pin slew at tt, port skew, two DRC markers | top-15 |
| routed setup and hold, dbf_top | not negative | pass at every corner in sign-off: +0.008 ns at ss, hold +0.026 ns at ff | top-15 |
| top slew and capacitance | no violation | 14 pins over 0.75 ns at ss (worst 1.16 ns), 1 at tt; no capacitance violation | top-15 |
| top router violations, DRC, antennas | 0 | 0, 2 markers (m1.2), 0 | top-15 |
| LVS of the whole top | pass | pass, in 548 s | top-15 |
| top scan chains | at most 1,000 flops | 930, 930, 930, 930 and 926 | top-13 |
| clock insertion over both levels | 6.0 ns | 6.639 ns at ss | top-15, own checks |
| clock skew over both levels | 0.7 ns | 1.758 ns at ss, 0.944 ns at tt, 0.565 ns at ff | top-15, own checks |
| port skew | 0.5 ns at ss | 0.514 ns | top-15 |
| `core_clk_out` against the port registers | 0.7 ns | 5.249 ns against a mean of 5.509 ns at ss | top-15, own checks |
| clock slew at the typical corner | 150 ps | 504.5 ps at the top, 205 of 4,655 pins over | top-15 |
| flat setup and hold over both levels | not negative | +0.008 ns setup at ss, +0.026 ns hold at ff, every net annotated | top-15, own checks |
| partition port budgets in place | hold in all four placements | every group but the scan pins (by design of the budget) and the beam outputs of `u_beam0` to `u_beam2` (0.16 to 0.76 ns short in setup at ss) | top-15, own checks |
| static drop of the top | 2.0% | 0.111% vccd1, 0.104% vssd1 | top-15 |
| PLL supply drop at 3 mA | 2% | 0.0077% | top-15, own checks |
| hold buffers | under 8% of cell area | 2.66% of the top | top-15, own checks |

## Outline

The outlines below come from the built floorplans (specification, Outline).
They can join the limits.

| level | die | area |
|---|---|---|
| `dbf_beam` | 840 x 560 um | 470,400 um2 |
| `dbf_top` | 2,388 x 2,404 um | 5,740,752 um2 |

## State

The RTL is frozen again at commit eceadd1 (runs/rtl_freeze.rst), after the
change that moved the coefficient SRAMs to the top, added the fifth top
chain, registered the command ports in the east strip and pipelined the
top's arithmetic.

The partition is signed off: `signoff run signoff/dbf_beam.toml --record`
reads SIGNOFF PASS on run beam-route-3, and its own checks pass. The design
is not signed off. Run top-15 rebuilt the top with a power grid whose met4
straps keep clear of every macro edge, buffers ahead of the long partition
inputs and an ECO that moves cells off the partitions' side edges. Its whole
sign-off reads FAIL on the slew check alone, with clock slew, port skew and
two DRC markers open (runs/closure.rst, Sign-off of run top-15). Setup and
hold, routing, antennas, LVS of the whole layout, IR drop, power and the
netlist checks pass, and so do flat timing over both levels, the scan shift
simulation on all 21 chains, the SRAM pin check and the four-state check.

Open items:

- Six channel stretches run on met1 and met2 although they are typed as
  clock nets, and reach their far buffers with 0.78 to 1.16 ns edges; the
  register tree's root and first level have 0.84 to 0.97 ns edges, which the
  ECO leaves, because a split of the root cost 0.5 ns of setup.
- Clock-pin slew at tt (504.5 ps on 205 pins against 150 ps): a split of
  the slow leaf nets at that limit broke setup in the ECO, which repairs
  them without their wires.
- Port skew at ss (0.514 ns against 0.5 ns), skew over both levels
  (1.758 ns at ss against 0.7 ns) and insertion over both levels (6.639 ns
  at ss against 6.0 ns).
- Two m1.2 markers where the east strip's met1 row rails start at the
  partitions' east edge, 0.13 um from a shape inside two of the partitions.
- The beam outputs of three partitions take 0.16 to 0.76 ns more than the
  top's share. The partition's scan budget leaves the top nothing for its
  wires to the partitions (Budgets).
- The partition's latest flop is clocked 2.29 ns after its pin at ss,
  against its 2.0 ns share of the 6.0 ns cap (runs/closure.rst).
- The top's worst path (+0.008 ns) runs from the command decoder through 15
  long-wire buffers to a schedule clock gate.
- The clock tree stage of the top takes 66 to 73 minutes, most of it in
  loops that time every register once a round.
- The hand-off views of run top-15 and their Liberty check (every port arc
  within 50 ps at ss, tt and ff) are recorded in runs/handoff.rst, but these
  databases are not signed off, and the release has not been made.
- The reference clock mux's select survives the mutant check at the top,
  and only the scan shift simulation catches it (runs/mutants.rst).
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
the floorplan and scan check and its self-test at both levels, the
partition's scan shift simulation, the top's placement, the SRAM pin check
on the placed top with its planted fault, and `signoff run --early` at both
levels. It took 19 minutes at six threads on a clean clone of commit
5ac3c2e.

The flow runs from the Makefile: `make beam-place`, `make top-place`,
`make layouts` for both GDS files, and `make help` for the rest. Every stage
saves a database under `build/flow/` and reruns when the content of its
inputs changes. The partition always runs at six threads and the top at
eight, since the placer and router repeat a layout exactly only at the same
count. The test cases are made by
`python3 tests/gen_cases.py` from the reference model `model/dbf_model.py`.
