# Landshut-DBF

Landshut-DBF is the four-beam digital beamformer of a crosslink terminal, in
sky130 (sky130_fd_sc_hd) at 82.5 MHz. It takes sixteen antenna elements as
8-bit complex samples, calibrates and aligns them in two SRAMs, and forms four
independent beams in four copies of a hardened partition. The top level
`dbf_top` holds the PLL, all six SRAMs (two alignment SRAMs and one
coefficient SRAM per beam), the 64-slot schedule and the shared logic; the
partition `dbf_beam` holds logic only.

![dbf_top after routing](doc/images/dbf_top_route.png)

The routed top of run top-30: the PLL in the southwest corner, the alignment
SRAMs and the shared logic in the west column, one coefficient SRAM per beam
in the middle column with its row band below it, and the four partitions in
the east column. The strips beside the SRAMs hold no logic.

The routed partition of run beam-route-3, its cells coloured by unit, is
in [doc/images/dbf_beam_route.png](doc/images/dbf_beam_route.png).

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
- [Release 1.0](runs/release_1_0.rst): how the release was made, its
  verdicts and figures.
- [Runs](runs/runs.rst): the table of runs and the records that decided
  something; [Closure after the architecture change](runs/closure.rst) is
  the latest.

`make signoff` builds both levels to GDS, runs `signoff` on each and then the
project's own checks, and `make handoff` writes the hand-off views. The own
checks of a level end in PASS, FAIL, or OPEN when every item that failed is
listed in `signoff/pending` under the project's own key `own/LEVEL/ITEM`
with its best figure and what limits it (`scripts/own_verdict.py`); an
unlisted item, a check that could not run, a negative check that passed,
or a row under which nothing failed is a FAIL, and a release leaves nothing
open. A release
runs `make signoff SIGNOFF_ARGS=--release`, which applies the release bars
(nothing may be open), and then `make handoff`.

## Release

Release 1.0 is commit ddc3b08, made by `make signoff SIGNOFF_ARGS=--release`
and `make handoff` on a clean clone with an empty build folder (Release 1.0).
It is not signed off. The partition passes sign-off with the release bars
(SIGNOFF PASS); the top fails them (SIGNOFF FAIL) on clock slew (17 pins over
0.75 ns at ss, 2 at tt) and on the port skew of one register (0.783 ns against
0.5 ns), the two items that stood as pending rows, and fails the project's
own checks of insertion and skew over both levels, flat hold at ff in shift
mode and some partition port budgets. Its hand-off views and their checks
are complete. The release build repeated run top-17 exactly.

Runs top-19, top-21 and top-22 came after the release and are not part of
it. Run top-21 (commit a0a7ccd, on run top-19's routed database) is signed
off by the sign-off command at the top: `signoff run signoff/dbf_top.toml
--record` reads SIGNOFF PASS, with the partition's recorded SIGNOFF PASS
beside it. Run top-22 repeated it exactly from a clean clone of commit
9ca6ba0 with `make signoff SIGNOFF_ARGS=--release`: SIGNOFF PASS at both
levels with the release bars. The
project's own checks still fail at the top on flat hold at ff and the
partitions' output budgets, and miss insertion and skew over both levels,
which `signoff/pending` lists after five attempts (State), so the design is
not yet signed off as a whole. Trial run top-23 (commit 9d222c1), a clock
spine for the top's gates and upper register tree, was withdrawn before its
sign-off: its routed clock came 0.7 to 1.3 ns later than placed on the
spine's long tap wires (Closure after the architecture change, Trial run
top-23), and the flow is run top-21's again. Run top-24 (commit 2b02fc3)
added an ECO step that aligns each partition's flops with the top's own as
routed, on partition views that now gave the vias their resistance; the
views moved the top's placement, its global routes read -0.976 ns of setup
after their repair, and it was withdrawn before detailed routing. The views
went back, and run top-25, the committed flow with the alignment on run
top-21's placement, is the latest routed top (Closure after the
architecture change, Top run 25): its ECO aligned the four partitions'
flops with the top's mean to within 0.03 ns at ss (0.69 to 0.73 ns early
as routed), and `signoff run signoff/dbf_top.toml` reads SIGNOFF PASS (30
checks, the recorded figures within their 2%). Flat hold now passes at ff
in both modes and skew passes at tt. Run top-26 (commit beae273, from the
ECO on run top-25's routed database) repairs setup and hold only after the
partitions are aligned, which took the first round's hold buffers off the
beam outputs: their budget now holds in all four partitions, sign-off
reads SIGNOFF PASS (30 checks), and the verdict of the top's own checks is
OPEN, with insertion and skew at ss, the partitions' scan budget and one
coefficient-input hold budget (0.005 ns) listed in `signoff/pending`. Run
top-27 (commit 01cb765, from the ECO on the same routed database) brings
the row bands' coefficient capture registers to the top's mean clock
arrival, which closes that hold budget in all four partitions, and its ECO
takes 41 minutes instead of 100; sign-off reads SIGNOFF PASS (30 checks),
and the top's own checks stay OPEN on insertion, skew at ss and the
partitions' scan budget. Run top-28 (commit c56be5e) reads clock arrivals
without the scan-data exception in the clock tree and ECO stages, which now
take 4.5 and 30 minutes (75 and 41 before), and wrote run top-27's
databases bit for bit. Run top-29 (the flow of commit d93a208, from
synthesis) is the first layout of the RTL whose SRAM requests clear from a
reset that asserts just after a clock edge, and of the port budgets counted
from `core_clk_out`; its placement moved with the RTL, and its sign-off reads
SIGNOFF OPEN, with setup (-0.203 ns at one endpoint), two signal-slew pins
at ss and clock-pin slew at tt standing in `signoff/pending` (Closure after
the architecture change, Run top-29). Run top-30 (commit 84e72e9, from the
ECO on run top-29's routed database) closes all three in the ECO: a clock
delay ahead of each flop that the setup repair leaves short, a repeater
midway on a buf_16's long routed wire, and the clock-pin limit kept where
it swaps a leaf driver; run top-31 (commit 7578809) repeated it bit for
bit. `signoff run signoff/dbf_top.toml` reads SIGNOFF
PASS (30 checks, setup +0.099 ns, hold +0.100 ns, the record within its
2%), and the top's own checks read OPEN on insertion, skew and the
partitions' scan budget (Closure after the architecture change, Run
top-30). Its hand-off views are written, and the top's timing model is
within 3.6 ps of the routed top at ss, tt and ff (Hand-off views record).

## Targets and results

Figures come from the runs named, at the commit given in the table of runs.
Slack is at the slow corner with 5% OCV and 0.36 ns of uncertainty. Routed
figures are from extracted parasitics; they rest on the SRAMs' typical-only
view, so they are estimates. Run top-30 is the latest routed top, on the
changed RTL and run top-29's placement, and is signed off; where a row gives
run top-27's figure (the last layout on the RTL before the SRAM reset,
repeated bit for bit by run top-28), run top-30's comes first, and release
1.0's (run top-17's) follows where it differs.

| target | limit | measured | run |
|---|---|---|---|
| throughput, `snapshot_cycles` | at most 8 | 8.0 | bench `workload` |
| latency, `latency_cycles`, equal for every valid word | at most 28 | 24, the same for every word | bench `workload` and every run |
| bench runs on the RTL | all pass | 12 of 12 at the top, 14 of 14 and the partition bench at the partition | `signoff --only bench` |
| coverage of lines and branches | 90% | 100% and 100% at both levels | RTL freeze record |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30 and 19 of 20 at the top (on the RTL with the SRAM reset), 30 of 30 and 20 of 20 at the partition with its order bench | `signoff --only mutants` |
| partition cells (FD_TAPS 3) | about 17,000 | 18,662 synthesized (17,142 without buffers and ties) | beam-route-3 |
| top's own cells | about 15,000, at most 30,000 | 13,076 synthesized with the stock map, 15,931 placed without taps | top-11 |
| sign-off of dbf_beam | SIGNOFF PASS | SIGNOFF PASS, 28 checks, record within 2%, with the beam outputs at 6.8 ns (run beam-route-6, bit for bit beam-route-3's layout) | beam-route-6 |
| routed setup and hold, dbf_beam | not negative | +1.128 ns at ss, hold +0.082 ns at ff | beam-route-3 |
| partition utilization | 50% | 47.7% routed, 44.0% placed | beam-route-3 |
| partition router violations, antennas, DRC | 0 | 0, 0, 0 | beam-route-3 |
| partition clock insertion | 2.0 ns share | 1.79 to 2.29 ns at ss | beam-route-3 |
| sign-off of dbf_top | SIGNOFF PASS | run top-30: SIGNOFF PASS, 30 checks, record within 2%, no sign-off row pending (run top-29: SIGNOFF OPEN on setup and slew); run top-27: SIGNOFF PASS, 30 checks, within 2% of the figures recorded on run top-21, with no sign-off row pending; run top-22 (run top-21's flow on a clean clone) with the release bars: SIGNOFF PASS (release 1.0: SIGNOFF FAIL with the release bars, on slew and port skew) | top-30, top-27, top-22; release 1.0 |
| routed setup and hold, dbf_top | not negative | run top-30: +0.099 ns at ss, hold +0.100 ns at ff, in sign-off (run top-29: -0.203 ns at `u_sched.entry_q[8]`); run top-27: pass at every corner in sign-off: +0.039 ns at ss, hold +0.057 ns (run top-26: +0.036 ns; run top-21: +0.096 ns; release 1.0: +0.162 ns, +0.051 ns) | top-30, top-27; release 1.0 |
| top slew and capacitance | no violation | run top-30: none, worst 0.535 ns at ss (run top-29: 2 pins at ss, place10813/A 0.993 ns); run top-27: none (release 1.0: 17 pins over 0.75 ns at ss, worst 1.332 ns, 2 at tt) | top-30, top-27; release 1.0 |
| top router violations, DRC, antennas | 0 | 0, 0, 0 | top-30, top-27; release 1.0 |
| LVS of the whole top | pass | pass | top-30, top-27; release 1.0 |
| top scan chains | at most 1,000 flops | 930, 930, 930, 930 and 926 | top-13 |
| clock insertion over both levels | 6.0 ns | run top-30: 8.178 ns at ss (run top-29: 8.176 ns); run top-27: 7.491 ns at ss (run top-26: 7.491 ns; run top-25: 7.495 ns; run top-21: 7.501 ns; release 1.0: 7.741 ns); missed, listed in `signoff/pending`, best 7.489 ns (top-19); trial top-23 not measured at sign-off | top-30, top-27, own checks; release 1.0 |
| clock skew over both levels | 0.7 ns | run top-30: 1.476 ns at ss, 0.802 ns at tt, 0.500 ns at ff (run top-29: 1.474, 0.801 and 0.499 ns); run top-27: 0.755 ns at ss, 0.514 ns at tt, 0.356 ns at ff (run top-21: 1.477 and 0.935 ns; release 1.0: 2.290, 1.256 and 0.765 ns); missed at ss and tt, listed in `signoff/pending` | top-30, top-27, own checks; release 1.0 |
| port skew | 0.5 ns at ss | pass at every corner, 0.227 ns at ss in run top-30, 0.396 ns in run top-27 (release 1.0: 0.783 ns at ss on `u_cmd_port.link_valid`, one register of 220) | top-30, top-27; release 1.0 |
| `core_clk_out` against the port registers | a lead of 0 to 0.3 ns, which the port budgets allow for | -0.049 ns at ss, -0.224 ns at tt, -0.180 ns at ff (run top-30; run top-29: -0.046, -0.222 and -0.179 ns); before the lead was bounded, -0.415, -0.447 and -0.317 ns (run top-27; run top-21: -0.187, -0.321 and -0.233 ns; release 1.0: -0.197, -0.310 and -0.223 ns) | top-30, top-27, own checks; release 1.0 |
| clock slew at the typical corner | 150 ps | run top-30: pass, worst 125 ps (run top-29: 60 of 4,667 pins over, worst 270 ps); run top-27: pass (205 of 4,655 pins over in run top-15) | top-30, top-29, top-27; release 1.0 |
| flat setup and hold over both levels | not negative | run top-30: +0.099 ns setup at ss (`u_sched.entry_q[7]`), hold +0.082 ns at ff in func and in shift mode (run top-29: -0.203 ns setup); run top-27: +0.064 ns setup at ss (at `scan_out[20]`); hold +0.082 ns at ff in func mode and +0.047 ns in shift mode; every net annotated (run top-26: +0.063 ns, +0.082 and +0.048 ns; run top-21: +0.096 ns, hold -0.041 and -0.063 ns; release 1.0: +0.162 ns; hold +0.001 and -0.021 ns) | top-30, top-27, own checks; release 1.0 |
| partition port budgets in place | hold in all four placements | every group but the scan pins (by design of the budget, listed in `signoff/pending`); in run top-30 the top's margin on the beam outputs is +0.079 to +0.138 ns at ss and +0.065 to +0.071 ns in hold at ff, and on the coefficient inputs' hold +0.140 to +0.727 ns at ss and +0.052 to +0.256 ns at ff; in run top-27 the coefficient inputs' hold now holds in all four partitions, the top's margin +0.094 to +0.595 ns at ss and +0.009 to +0.159 ns at ff (run top-26: 0.005 ns short in `u_beam0` at ss), and the beam outputs' budget with the top's margin +0.093 to +0.131 ns at ss (run top-25: 1.100 to 1.151 ns short; run top-21: beam outputs 0.872 to 0.910 ns, the broadcast inputs of `u_beam3`, 0.321 ns, and two small holds; release 1.0: the beam outputs of `u_beam0` to `u_beam2`, 0.16 to 0.71 ns, and the coefficient inputs of `u_beam1`, 0.048 ns) | top-30, top-27, own checks; release 1.0 |
| static drop of the top | 2.0% | 0.11% vccd1, 0.10% vssd1 | top-30, top-27 |
| PLL supply drop at 3 mA | 2% | 0.0077% | top-27, own checks |
| hold buffers | under 8% of cell area | 3.05% of the top in run top-30 (997 buffers; run top-29: 996); 3.03% in run top-27 (966 buffers; run top-26: 3.02%; run top-25: 3.28%; release 1.0: 3.03%) | top-27, own checks; release 1.0 |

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
Release 1.0 (commit ddc3b08) ran the whole flow and sign-off from a clean
clone and repeated run top-17; its top fails the release bars on slew and
port skew (Release 1.0). Run top-19, after the release, put a clock net's
loads that lie beyond an SRAM behind a buffer past the SRAM's nearer end,
which passed the port skew and left slew at ss open. Run top-21 closes the
slew in the top's ECO stage (Closure after the architecture change, Top run
21): its extraction now gives the vias the kit's resistances, as sign-off
does, so the two read the same slack; a repeater midway along the routed
wire of the gated tree's root, with the clock arrivals below it given back
in later rounds; buffers for the signal loads beyond an obstruction; and a
delay cell moved beside its one slow load. Its whole sign-off reads
SIGNOFF PASS (29 checks): DRC, antennas, slew, capacitance and clock-pin
slew, port skew, setup and hold at every corner in both modes, LVS of the
whole layout, IR drop, power and the netlist checks. The scan shift
simulation on all chains, the SRAM pin check and the floorplan check pass
on its final databases. Run top-22 ran the same flow (commit 9ca6ba0) on a
clean clone from an empty build folder with `make signoff
SIGNOFF_ARGS=--release`: every database came out bit-identical, and both
levels read SIGNOFF PASS with the release bars. Run top-25 (commit
2b02fc3's flow on run top-21's placement) adds the ECO's partition
alignment; its whole sign-off reads SIGNOFF PASS (30 checks) and the scan
shift simulation, the SRAM pin check and the floorplan check pass on its
final databases. Run top-26 (commit beae273) repeats it from the ECO on,
with the repair left until the partitions are aligned; its sign-off reads
SIGNOFF PASS (30 checks), the same three scripts pass, and the top's own
checks read OPEN. Run top-27 (commit 01cb765) repeats it from the ECO on,
with the first SDC read's path exceptions taken off before the second read
and each row band's coefficient capture registers brought to the top's mean
clock arrival; its sign-off reads SIGNOFF PASS (30 checks), the same three
scripts pass, and the top's own checks read OPEN (Closure after the
architecture change, Top run 27). Run top-28 (commit c56be5e) ran the flow
again from the clock tree stage, with clock arrivals read without the
scan-data exception, and wrote run top-27's databases bit for bit
(Closure after the architecture change, Run top-28). Run top-29 (from
synthesis, on the RTL with the SRAM reset and the port budgets counted
from `core_clk_out`) moved the placement and missed sign-off on setup and
slew; run top-30 (commit 84e72e9, from the ECO on its routed database)
closes them, its sign-off reads SIGNOFF PASS (30 checks), the same three
scripts pass, and the top's own checks read OPEN (Closure after the
architecture change, Run top-30). The design is not signed off as a whole:
the own checks' items below stand in `signoff/pending`, and a release,
which leaves nothing open, fails on them.

Open items:

- Since run top-29's RTL change the placement puts the schedule table
  away from the parser. Its entry registers are the latest sinks of the
  clock tree, so insertion (8.178 ns at ss in run top-30) and skew (1.476
  ns at ss, 0.802 ns at tt) are worse than run top-27's, and setup at ss
  (+0.099 ns) rests on clock delay buffers that the ECO put ahead of three
  flops of the table's read path. Putting the table beside the parser again
  needs a run from placement (Closure after the architecture change, Run
  top-30).

- Over both levels, routed (run top-27): insertion 7.491 ns at ss against
  6.0 ns, and skew 0.755 ns at ss against 0.7 ns (0.514 ns at tt and 0.356
  ns at ff pass). The ECO aligned the partitions' flops with the top's mean
  (within 0.03 ns at ss; 0.69 to 0.73 ns early as routed), so the skew is
  now the top's own spread, 6.736 to 7.491 ns at ss. Both stand in
  `signoff/pending` under the project's own keys, with the attempts and
  what limits them. Trial run top-23's spine brought the top's flops to
  5.15 to 5.62 ns before routing, but its tap wires grew by 0.7 to 1.3 ns
  routed; the next attempt needs tap buffers where their loads are
  (Closure after the architecture change, Trial run top-23 and Top run 25).
- Partition port budgets in place (run top-27): the scan pins, whose
  budget leaves the top nothing for its wires (Budgets), stand in
  `signoff/pending`; flat timing of those paths passes. Every other group
  holds in all four partitions. The coefficient inputs' hold of `u_beam0`
  at ss, 0.005 ns over in run top-26 since the capture registers of
  `u_coef_load0` were clocked about 0.22 ns before the partition's
  reference register, now keeps 0.094 ns; at ff the top keeps only
  0.009 ns of that share in `u_beam2`, whose capture registers the ECO
  leaves alone, since it judges them at ss (Closure after the
  architecture change, Top run 27).
- Sign-off setup at ss is +0.039 ns on run top-27, against +0.096 ns on run
  top-21, at the output `scan_out[20]` from `u_beam3/scan_out[3]`: the
  aligned partition's clock comes about 0.7 ns later and takes that
  port's margin. That path, too, carries data in shift mode only and is
  timed in func mode by the func-mode scan budget named below.
- The alignment's target of 0.025 ns early at ss was not reached, since
  the pad masters offered no step toward it.
- The partition's timing views count vias as shorts, where sign-off's,
  the ECO's and now the final stage's extraction give them the kit's
  resistances. Views with the resistances moved the partition's arcs by
  about 1 ps, which moved the top's placement; run top-24's global routes
  then read -0.976 ns of setup and 39 slew pins after their repair, where
  run top-19's read +0.024 ns: a schedule clock gate stood a coefficient
  SRAM's row away from the cell that drives its enable, and its clock came
  2.5 ns before the register that launches the enable, since the balancing
  pads flops and not gates.
- The partition's scan budget leaves the top nothing for its wires (the
  scan groups of the flat comparison fail by design). A larger budget (0.4
  of the period plus 3.0 ns) moved the partition's placement, and its route
  stage stopped in the antenna repair (GRT-0232) and, with the repair
  allowed to leave congestion, stood at 559 detailed-routing violations
  (trial runs beam-route-4 and beam-route-5). The top's part is 1.9 to
  4.5 ns at ss (run top-27), more than those 3.0 ns. The scan pins carry
  data only in shift mode, on `test_clk` (Interface, `scan_en`), while
  both levels' SDCs and sign-off configurations also time them in func
  mode at 40% of the core clock's period (Budgets). Taking that func-mode
  budget out at both levels, with a proof that a register ignores its scan
  input while `scan_en` is low, is the next attempt to try, and needs a run
  of both levels. Sign-off's timing checks accept it at the partition: with
  false paths from `scan_in` and to `scan_out` in func mode on run
  beam-route-3's layout (a trial SDC, not committed), `signoff run
  signoff/dbf_beam.toml --only sdc,constrained,exceptions,slack,clocks`
  passed all five (Closure after the architecture change, Scan pins in
  func mode: a sign-off trial).
- Whether the sign-off command with `--release` counts the project's own
  rows in `signoff/pending` as open items was not tried.
- The partition's latest flop is clocked 2.29 ns after its pin at ss,
  against its 2.0 ns share of the 6.0 ns cap (Closure after the
  architecture change).
- Release 1.0 is made but not signed off at the top (Release 1.0).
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
on the placed top with its two planted faults, and `signoff run --early` at both
levels, and the self-test of the own checks' verdict. It took 28 minutes at
six threads beside a layout run, with an empty HOME, on a clean clone of
commit 7578809 (20 passed, 0 failed).

The flow runs from the Makefile: `make beam-place`, `make top-place`,
`make layouts` for both GDS files, and `make help` for the rest. Every stage
saves a database under `build/flow/` and reruns when the content of its
inputs changes. The partition always runs at six threads and the top at
eight, since the placer and router repeat a layout exactly only at the same
count. The test cases are made by
`python3 tests/gen_cases.py` from the reference model `model/dbf_model.py`.
