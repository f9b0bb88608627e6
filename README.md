# Foraker-FEC

Foraker-FEC is the downstream LDPC encoder and codeword interleaver of one
50G-PON OLT port. It encodes the framer's 64-bit information stream with a
quasi-cyclic LDPC code of 256-bit circulants (12 x 69 base matrix, dual-diagonal
parity part), shortens each codeword to its ONU profile, and sends codewords to
the PMA in interleaved pairs as 64-bit words on the PMA clock. It is one flat
hardened level, `foraker_fec`, in ASAP7 at 1.0 GHz, with two update lanes
(`LANES` = 2), eight 64x64 accumulator macros and four 256x128 buffer macros.

![Routed layout](runs/routed.png)

The block is signed off. `make signoff` of commit ba514b3 in an empty build
folder (run R29) gives **SIGNOFF PASS** (29 checks), and every project check
of that target passes, the rule report included: all 184 clock-trunk nets
run on M5-M6 apart from the via stack at each pin. The database handed over
is R29's, and the layout picture above is of it (`make picture_routed`).
The commits after ba514b3 change only documents and run records. The RTL
holds the changes listed under "RTL freeze", each with a test in
`make bench_cases`. The one open item, the standard's circulant table, is
listed under "Closed and open".

## Targets and results

Each measured figure names the run that gave it. `runs/index.rst` lists
every run and names its record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, full-length codewords | at most 347 core cycles each | 347 (`bench_codeword_cycles`); 347 with one lane and every word at its latest P4 cycle (`line_rate`, `make bench_cases`) | R29 |
| Densest profile (L = 111) at its own line time | at most 339 cycles each | 339; 339 with one lane (`line_rate`) | R29 |
| Solve, last update to last parity word | at most 40 core cycles | RTL assertion held in all bench runs | R29 |
| Instances | about 48,000 | 44,109 placed cells (36,568 logic cells, the rest taps, tree, scan-tree and repair buffers; fill not counted) and 12 macros | R29 |
| SRAM macros | 12 | 12 | R29 |
| Utilization at the floorplan | 46% | 45.96% (49.5% placed) | R29 |
| Die outline | 3:2 rectangle, frozen | 213.84 x 142.56 um die (30,485 um2), core 205.20 x 133.92 um | R29 |
| Setup, func, SS / TT / FF | no negative slack | +26.0 / +271.3 / +349.9 ps; shift +5,568.7 ps at SS | R29 |
| Hold, func, SS / TT / FF | no negative slack | +25.0 / +16.8 / +10.1 ps, with 6 ps kept for a top level's flat timing | R29 |
| Insertion delay, core_clk / pma_clk | at most 350 ps | 345.6 ps, pass (mean 313.3 ps; TT 258.4 and FF 209.5 ps) / 181.5 ps at SS | R29 |
| Skew, core_clk / pma_clk | at most 80 ps | 59.1 ps, pass (286.5 to 345.6 ps; TT 44.9 and FF 36.1 ps) / 13.4 ps at SS | R29 |
| Clock-pin slew at TT | at most 60 ps | 42.1 ps worst, pass | R29 |
| Signal slew, capacitance, port buffers | Liberty and SDC limits | pass (worst slew 0.2925 ns at SS against 0.32) | R29 |
| SLVT share | at most 28% | 1.06% (the clock gates and tree buffers are SLVT) | R29 |
| Static IR drop | at most 2% per rail | VDD 1.10% (7.67 mV), VSS 1.01% (7.09 mV) | R29 |
| Global-route overflow, router DRC | none | 0, 0 | R29 |
| DRC and LVS (sign-off decks) | no class beyond a stock block's | pass | R29 |
| RTL against the final netlist | proved | pass, 7 of 7 items, with the registers that synthesis merges or copies listed (624 of 18,635 compare points rest on random cycles) | R29 |
| Rule report | clean | clean: no clock-trunk segment off M5-M6 on the 184 trunk nets; padding and M7 tracks clean in the database and the LEF | R29 |
| Scan shift, every chain | pass | pass (7 chains of 788 or 789, 1 of 90) | R29 |
| Coverage | 90% of lines and branches | pass (100% of lines, 99.7% of branches) | R29 |
| Mutants | as the sign-off bars | pass (86.7%, control 80.0%) | R29 |
| Power on the workload | | 91.5 mW at TT (estimate: macros typical-only) | R29 |

## RTL freeze

The RTL was frozen at commit aa29388. The changes after it, each with its
reason in its commit message:

| Commit | Change | Reason |
|---|---|---|
| 96d61ce | every ingress input lands on a port register with a skid entry | the setup miss of runs R2 and R3 |
| 2aad350 | block store of four entries with `LANES` = 1 | with one lane a framer at its latest P4 cycles saw words taken late and the line slot slip to 350 cycles (341 at L = 111) |
| 4efc290 | ingress closed from the fall of pma_rst_n until the PMA flush has crossed (flop `reset_ctrl.pma_pin_request`) | a start word taken just after a short PMA reset was dropped by the flush that followed |
| 07408ec | the ingress takes a word only while every read it holds has a reply slot | reads that filled the reply queue while a pair left stopped the decode after the next start word had been taken, so that codeword departed before its words were written |

Each of the last three fails its test in `make bench_cases` on the RTL
before it (`line_rate`, `pma_short_reset`, `reply_hold`). The die is
213.84 x 142.56 um and the core 205.20 x 133.92 um (margin 4.32 um).

## Closed and open

Closed: the specification, the reference model and base-matrix generator, the
RTL and its testbench (every run passes, with coverage and mutants, and the
directed runs of `make bench_cases`), the constraints of both modes,
synthesis, floorplan, the power grid (IR drop passes), scan, placement,
routing, extraction, GDS, DRC and LVS, setup and hold at every corner,
clock-pin and signal slew, core_clk's skew and insertion delay, 6 ps of
hold at FF kept for a top level's flat timing, the RTL against the final
netlist, the chip's clock-trunk rule (all in run R29), the hand-off views with their read-back, and the
project's scan shift, reset, Vt share and floorplan checks.

core_clk meets its insertion delay through the last repair stage,
`eco_final`, which makes the buffers above the latest sinks stronger on the
routed parasitics. The figure counts from the clock source, so it holds the
44.9 ps by which the specified BUFx2 driver brings the edge to the pin, and
the 5% late derate.

Open, each in `signoff/pending` with its figure:

- The standard's circulant shift table is not available here. The project's
  own table, generated with a fixed seed, stands in, so the block does not yet
  encode the standard's code.
- Weakness, not a miss: the rtl check's pass rests in part on random
  runs (624 of 18,635 compare points, downstream of the registers listed
  under `[[retimed]]`). Synthesis leaves eight copied flip-flops in
  `buffer` without names; naming them after the registers they copy would
  let the check pair them by name. That changes the netlist and needs a
  full run, and is not done.
- The crossings check takes two entries on their written reason alone (the
  flush request flops, `reset_ctrl.pma_pin_request` among them, sample the
  raw reset pins), and prints them as not verified.
- Weakness, not a miss: one mutant of the new PMA reset path survives (the
  hold term of `reset_ctrl.pma_pin_request` stuck at 0). With a legal PMA
  reset and clean sampling, the PMA side's request reaches the core side by
  the first core edge after the rise, so the term matters only when the
  first samples go metastable and resolve late, which no zero-delay
  simulation shows; a scratch comparison of the two versions, not kept in
  the repository, found no difference at core_flush over about 18,000
  random legal pulses.
- Weaknesses found by the directed runs and left as they are, since they
  lie outside the pacing contract: a profile read that ends a codeword
  early with 60 or fewer of its words sent, in the last cycle of its slot,
  makes the assertion `read_never_passes_write` fire while the pair reads
  the zero fill (the Interface Specification, section 4.1, allows a gap
  inside that pair); with one lane, such a cut late in the slot followed by
  a codeword at line pace can break the 40-cycle solve bound; and when
  codeword B's start word is decoded after an early-end fill only once A
  has left alone, B keeps its join flag and the next codeword does not
  join B, where the Interface Specification, section 3.1, would let it.
- The Interface Specification gives the flush after a reset as about 16
  core cycles; runs of the RTL measured 8 to 10 core edges after the first
  edge that follows the rise. The specification leaves the length free.

## Releases and views

Release 1.0 (tag `v1.0`) is the hand-off of run R5's database, from before
the changes listed under "RTL freeze"; its sign-off verdict is SIGNOFF FAIL
(rtl, slack, clocks). No later release is tagged. `make views` builds the
views below into `build/views/` from the database that `make signoff`
builds, and `doc/integration.rst` is their datasheet.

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
| `make test` | the test command: model checks, `make bench_cases`, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make bench_cases` | the testbench built with Verilator at `LANES` = 1 and 2, running `line_rate` (one lane, L = 114 and 111), `reply_hold` and `pma_short_reset` |
| `make ci` | `make test`, the flow through placement, the floorplan check and `signoff run --early` |
| `make synth` | ORFS synthesis (`LANES` = 2) and the cell report |
| `make timing_placed` | floorplan, power grid, scan, placement and placed timing |
| `make grid_report` | static drop estimate of the power grid on the placed database |
| `make views` | the hand-off views into `build/views/`, with their read-back |
| `make eco`, `make eco_final` | the timing ECO on the routed database, then, on the ECO's own parasitics, the buffers above core_clk's latest sinks made stronger, its early clock leaves slowed into the skew window, and the last slew, capacitance, fanout and hold repair |
| `make trunks` | the clock trunk nets routed by script on M5-M6 as FIXED wires, checked against the rules within each net and by the detailed router's rule check (a marker on trunk nets and supplies alone is kept out and every net routed again, up to three rounds), the signal nets they displace routed again and spacing repaired by the detailed router, a trunk net whose wiring still breaks a rule against fixed shapes left to the router, then hold repaired again on the stage's own extraction (`flow/trunk_route.py`, `flow/trunks.tcl`) |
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
