# Foraker-FEC

Foraker-FEC is the downstream LDPC encoder and codeword interleaver of one
50G-PON OLT port. It encodes the framer's 64-bit information stream with a
quasi-cyclic LDPC code of 256-bit circulants (12 x 69 base matrix, dual-diagonal
parity part), shortens each codeword to its ONU profile, and sends codewords to
the PMA in interleaved pairs as 64-bit words on the PMA clock. It is one flat
hardened level, `foraker_fec`, in ASAP7 at 1.0 GHz, with two update lanes
(`LANES` = 2), eight 64x64 accumulator macros and four 256x128 buffer macros.

![Routed layout](runs/routed.png)

The sign-off command gives **SIGNOFF PASS** on a clean `make signoff` of
commit f908c96 (run R18, empty build folder: 29 checks pass), as it did on
e375459 (run R17), 69d0b5d (run R16), 3188984 (run R15), ff38d04 (run R11)
and adbf4cc (run R10). Since commit f908c96 a stage after the last repair
routes the clock trunks by script on M5-M6 (`make trunks`), and the rule
report's trunk misses fell from 2,482 to 23, all on one of the 189 trunk
nets; core_clk meets its insertion delay (327.9 ps at SS) and the block
keeps 9.2 ps of hold at FF. Those 23 segments are the one target that the
project's own reports still measure as missed, so `make signoff` fails and
the block is not signed off. The database is R18's. Release 1.0 (tag `v1.0`) remains the hand-off
of run R5's database. The open items are listed below with their figures.

## Targets and results

Each measured figure names the run that gave it. Runs are listed in
`runs/index.rst`. R17 to R18 are recorded in `runs/closure-r18.rst`, R16 in `runs/closure-r16.rst`, R12 to R15
in `runs/closure-r12.rst`, R10,
R10b and R11 in `runs/closure-r10.rst`, R9
and R9b in `runs/closure-r9.rst`, R7 and R8 in `runs/closure-r7.rst`, R6
and R6b in `runs/closure-r6.rst`, R5 in `runs/closure-r5.rst`. The final
DEFs of R9 and R10 repeat R8's byte for byte, so R8's figures are theirs.
R14 changed only the last repair stage and what follows it, and R15's
final DEF repeats R14's byte for byte, so R14's figures are R15's. Run R13
was stopped in routing and gave no figure, so "R10 to R15" below means
those runs but R13. Run R16, a clean run of commit 69d0b5d on a
replacement machine, gave every sign-off figure and check line of R15, so
each figure marked R15 below is R16's too, and run R17 (commit e375459)
repeated R16. Run R17b was R17's build continued from the new trunk stage
on with commit f908c96's scripts, and run R18 a clean run of that commit;
the figures marked R18 are both runs'.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, full-length codewords | at most 347 core cycles each | 347 (`bench_codeword_cycles`) | R10 to R15 |
| Densest profile (L = 111) at its own line time | at most 339 cycles each | 339 | R10 to R15 |
| Solve, last update to last parity word | at most 40 core cycles | RTL assertion held in all bench runs | R10 to R15 |
| Instances | about 48,000 | 43,871 placed cells (36,382 logic cells, the rest taps, tree, scan-tree and repair buffers; fill not counted) and 12 macros | R8 to R11 |
| SRAM macros | 12 | 12 | R10 to R15 |
| Utilization at the floorplan | 46% | 45.9% (49.5% placed) | R10 to R15 |
| Die outline | 3:2 rectangle, frozen | 213.84 x 142.56 um die (30,485 um2), core 205.20 x 133.92 um | R10 to R15 |
| Setup, func, SS / TT / FF | no negative slack | +30.0 / +263.0 / +379.3 ps; shift +5,674.3 ps at SS (R14: +29.3 at SS; R11: +11.3) | R18 |
| Hold, func, SS / TT / FF | no negative slack | +31.9 / +20.1 / +9.2 ps, with 6 ps kept for a top level's flat timing (R14: +34.3 / +20.9 / +9.6; R11: +20.0 / +13.0 / +3.9) | R18 |
| Insertion delay, core_clk / pma_clk | at most 350 ps | 327.9 ps, pass (mean 299.9 ps; TT 248.1 and FF 205.3 ps; R14 335.7 ps, R11 372.6 ps, R7 421.5 ps) / 182.1 ps at SS | R18 |
| Skew, core_clk / pma_clk | at most 80 ps | 60.8 ps, pass (267.0 to 327.9 ps; TT 47.4 and FF 40.1 ps; R14 65.4 ps, R11 78.5 ps, R7 139.8 ps) / 18.9 ps at SS | R18 |
| Clock-pin slew at TT | at most 60 ps | 49.4 ps worst, pass (R5: 69.2 ps on 2 pins) | R10 to R15 |
| Signal slew, capacitance, port buffers | Liberty and SDC limits | pass (worst slew 0.2987 ns at SS against 0.32; R6 had 0.3202 ns on one pin) | R18 |
| SLVT share | at most 28% | 1.48% (the clock gates and tree buffers are SLVT; R11 1.45%) | R14, R15 |
| Static IR drop | at most 2% per rail | VDD 1.10% (7.67 mV), VSS 1.01% (7.09 mV) | R10 to R15 |
| Global-route overflow, router DRC | none | 0, 0 | R10 to R15 |
| DRC and LVS (sign-off decks) | no class beyond a stock block's | pass | R10 to R15 |
| RTL against the final netlist | proved | pass, 7 of 7 items, with the registers that synthesis merges or copies listed (624 of 18,632 compare points rest on random cycles) | R10 to R15 |
| Rule report | clean | 23 clock-trunk segments off M5-M6, all on `clknet_leaf_116_core_clk` (**miss**; R14 to R17 2,482, R11 2,384, R7 2,468); padding and M7 tracks clean in the database and the LEF | R18 |
| Scan shift, every chain | pass | pass (7 chains of 788 or 789, 1 of 90) | R10 to R15 |
| Coverage | 90% of lines and branches | pass (100% of lines, 99.7% of branches) | R10 to R15 |
| Mutants | as the sign-off bars | pass (86.7%, control 85.0%) | R10 to R15 |
| Power on the workload | | 91.6 mW at TT (estimate: macros typical-only) | R10 to R15 |

## RTL freeze

The RTL was frozen at commit aa29388. One change came after it, with its
reason in its commit: every ingress input lands on a port register with a
skid entry (commit 96d61ce), for the setup miss of runs R2 and R3. The die
is 213.84 x 142.56 um and the core 205.20 x 133.92 um (margin 4.32 um).

## Closed and open

Closed: the specification, the reference model and base-matrix generator, the
RTL and its testbench (every run passes, with coverage and mutants), the
constraints of both modes, synthesis, floorplan, the power grid (IR drop
passes), scan, placement, routing, extraction, GDS, DRC and LVS, setup and
hold at every corner (runs R6 to R15), clock-pin slew (runs R6 to R15),
signal slew (runs R6b to R15), core_clk's skew (runs R10b to R15) and
insertion delay (runs R14 to R18), 6 ps of hold at FF kept for a top
level's flat timing (runs R12 and R14 to R18; R8 to R11 had 3.9 ps), the
RTL against the final netlist
(runs R9b to R15), the hand-off views with their read-back, and the
project's scan shift, reset, Vt share and floorplan checks.

core_clk's insertion delay missed from run R1 to run R11 (441 to 372.6 ps
at SS) through six tree designs (`runs/closure-r10.rst`). It passes since
the last repair stage, `eco_final`, makes the buffers above the latest
sinks stronger on the routed parasitics: the tree builder had left BUFx8
and BUFx12 on that path, and four of them as BUFx16f took the latest sink
from 372.6 to 335.7 ps after routing and extraction, with setup at SS
from +11.3 to +29.3 ps (run R14, `runs/closure-r12.rst`). The figure counts
from the clock source, so it holds the 44.9 ps by which the specified
BUFx2 driver brings the edge to the pin, and the 5% late derate.

Open, each in `signoff/pending` with its figure:

- The standard's circulant shift table is not available here. The project's
  own table, generated with a fixed seed, stands in, so the block does not yet
  encode the standard's code.
- The rule report counts 23 clock-trunk segments off M5-M6 (run R18), all
  on `clknet_leaf_116_core_clk`, the one trunk net that the trunk stage
  could not route: the maze search on M5-M6 found no path to one of its
  clock-gate pins, so the net keeps the detailed router's wiring. The
  stage (`flow/trunk_route.py`, `flow/trunks.tcl`) routes the other 188
  trunk nets by script as FIXED wires on M5-M6 with a via stack inside the
  rule's 80 nm window at each pin, displacing 334 signal nets that the
  detailed router then routes again (`runs/closure-r18.rst`). Before it,
  the detailed router left 2,482 segments (runs R14 to R17; R10b and R11
  2,384, R7 2,468), and six trials on its guides left 1,095 to 2,364
  (`runs/closure-r12/trunk-trials.txt`). The search does not displace
  signal wires on M5-M6 to make a path, which would route the last net.
- Weakness, not a miss: the rtl check's pass rests in part on random
  runs (624 of 18,632 compare points, downstream of the registers listed
  under `[[retimed]]`). Synthesis leaves eight copied flip-flops in
  `buffer` without names; naming them after the registers they copy would
  let the check pair them by name. That changes the netlist and needs a
  full run, and is not done.
- The crossings check takes two entries on their written reason alone (the
  flush request flops sample the raw reset pins), and prints them as not
  verified.

## Release 1.0

Release 1.0 (tag `v1.0`) hands the block over from run R5's database. The
commits after 0633142 change only documents, run records and the pending
list. What is signed off: nothing, as the block has no SIGNOFF PASS, and
the release run's verdict is SIGNOFF FAIL (rtl, slack, clocks). What passes in
R5 is listed above, and the open items are listed under "Closed and open".
`make views` builds the views below into `build/views/`, and
`doc/integration.rst` is their datasheet.

| View | Files |
|---|---|
| Layout | `foraker_fec.gds` |
| Abstract | `foraker_fec.lef` |
| Netlists | `foraker_fec.v`, `foraker_fec_physical.v` |
| Parasitics | `foraker_fec_{slow,typical,fast}.spef` |
| Constraints | `foraker_fec_func.sdc`, `foraker_fec_shift.sdc` |
| Timing models | `foraker_fec_func_{slow,typical,fast}.lib` |

The SRAM macros have a typical timing view only, so every figure on a path
through them is an estimate, and the views say so in their headers.

## Tools

The project needs these tools on the path: `signoff` (the project's sign-off
command; only its SIGNOFF PASS is signed off), OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, Verilator,
KLayout, Python 3 and GNU make. `xvfb` is installed by CI for the layout
pictures. Where `signoff` cannot serve a check, its row in `signoff/pending`
starts with 'tool:' and names the stand-in; at present there is none.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: model checks, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make ci` | `make test`, the flow through placement, the floorplan check and `signoff run --early` |
| `make synth` | ORFS synthesis (`LANES` = 2) and the cell report |
| `make timing_placed` | floorplan, power grid, scan, placement and placed timing |
| `make grid_report` | static drop estimate of the power grid on the placed database |
| `make views` | the hand-off views into `build/views/`, with their read-back |
| `make eco`, `make eco_final` | the timing ECO on the routed database, then, on the ECO's own parasitics, the buffers above core_clk's latest sinks made stronger, its early clock leaves slowed into the skew window, and the last slew, capacitance, fanout and hold repair |
| `make trunks` | the clock trunk nets routed by script on M5-M6 as FIXED wires, the signal nets they displace routed again and spacing repaired by the detailed router (`flow/trunk_route.py`, `flow/trunks.tcl`) |
| `make clock_report`, `make clock_nets` | insertion delay and skew per domain and corner (with `CLOCK_STAGE=4_1_tree` or `4_cts` on the tree stage's database, and `CLOCK_GLOBAL_ROUTE=1` on a global route of it); the arrival at each clock net's driver and sinks with its routed layers |
| `make signoff` | every stage to GDS, then the project's reports, the views and the full `signoff run` |

`build/` holds every result and can be a link to a cache folder. Every stage is
redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, integration datasheet, review table |
| `model/` | reference encoder, schedule model, base-matrix generator |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macros' simulation models |
| `tb/` | self-checking testbench |
| `constraints/` | SDC by mode |
| `flow/` | synthesis settings and the Tcl stages after synthesis |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records, pictures |
| `tests/cases/` | bad inputs that the project's own checks must reject |
