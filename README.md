# Tombolo-FTE

Tombolo-FTE is the fabric TLP tunneling engine of a multi-host PCIe fabric switch. It takes host
TLPs from the switch core on a 512-bit stream, cuts them into 64-byte cells, numbers and
credit-checks them per source-destination pair and sprays them over four x4 fabric links. Each
link port adds a header with piggybacked acknowledgements, credits and a CRC-32, keeps every cell
in a replay buffer until the far end acknowledges it, and on receive checks the cell and crosses
it into the core clock. The top puts each pair's cells back in order in a reorder buffer and
releases them to the core. The design is SystemVerilog for ASAP7 at a 1.0 GHz port clock, built as
the partition `fte_port`, hardened once and placed four times, and the top `fte_top`.

![fte_port after routing: the replay SRAM pair against the left edge, its channel kept clear](runs/fte_port_routed.png)

The design is **not signed off**. The partition is routed to GDS and its full sign-off run ends
in SIGNOFF OPEN, with small misses in setup, hold, slew and clock-pin slew listed in
signoff/pending ([port_route_3](runs/port_route_3.rst)). The top routes globally with no
overflow on a 100 um logic strip. Its core_clk tree now copies the clock gates whose registers
stand in long bands, buffers the root multiplexers and lifts early leaves on global-route
parasitics: 466 to 539 ps at SS, 73 ps of skew among the top's own registers at global route
(516 to 748 ps and 233 ps before), and hold repair there closes with 4.59% of the cell area in
hold buffers ([top_route_3](runs/top_route_3.rst)). Its detailed route was started but stopped
unfinished at the end of the session, so the top has no routed database, GDS or sign-off run, and
flat timing across the levels has not run.

RTL freeze is declared at commit 9449e16. From then on an RTL change needs a reason from a report,
a review or a failing test, written in its commit.

## Targets and results

Layout figures come from the RTL of commit 9449e16 with the stages of the commit that brings this
README: the partition to GDS and sign-off, the top to global route with its repair. Bench, mutant and coverage
figures come from commit 7eb038c. Timing is at SS unless
named. Each run record in
[runs/](runs/README.rst) names its commit.

| Target | Required | Measured | Status |
|---|---|---|---|
| Cell rate, each direction | 760 cells per 1000 core cycles | 786 (bench workload) | met in RTL simulation |
| Cell rate at FIFO depth 3 to 6 | 760 | 786 at each depth (depth sweep with assertions) | met in RTL simulation |
| Partition size | about 25,000 cells | 25,109 synthesized, 28,051 placed after the tree and hold buffers | near the estimate |
| Top size | about 14,000 cells | 44,002 synthesized | three times the estimate, open |
| Partition timing, 1.0 GHz with OCV | setup and hold at every corner and mode | setup -12.4 ps at SS on 11 endpoints; hold -6.6 ps at SS, -35.7 ps at FF into the replay prefetch registers | open |
| Top timing | the same | at global route after repair, flow constraints: setup -380.8 ps (PIPE outputs against the ideal edge, review P15; `txc_level` -115 ps, P17; credit-return -76.9 ps; shift-mode scan outputs -245 ps), hold met (+7.2 ps SS, +3.0 ps FF) | open, not detail-routed |
| Setup and hold uncertainty | 30 ps, 8 ps | in both modes' constraints | met |
| PIPE, core stream and register budgets | 400, 450/500, 2000 ps | in the constraints; partition's port checks pass | top open (P15) |
| Clock insertion delay and skew | 600 ps, 100 ps, flat | partition alone: pclk 238 to 366 ps, 128 ps; top's own registers, core_clk at global route: 466 to 539 ps, 73 ps at SS, 279 to 351 ps, 72 ps at FF; flat check not run | open |
| Clock-pin slew | 60 ps at TT | partition 151 ps on 268 pins | open |
| Hold buffers | under 8% of cell area per level | partition 3.01% (in-domain 1.15, SRAM pins 0.00, boundary 1.23, scan shift 0.63); top 4.59% at global route (in-domain 2.68, SRAM pins 0.46, boundary 0.50, scan shift 0.96) | partition met, top open until routed |
| SLVT share | at most 35% of cells | partition 8.3% routed; top 7.8% at global route (counted on the stage's database, not by the own check) | partition met, top open until routed |
| Partition utilization | 56% | 55% placed, 57.6% routed | open after routing (own floorplan check: 1.5 points allowed) |
| Channels between partitions | at most 8 um | 7.776 um | met |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.24% at 26.4 mW of workload power; top not analysed | partition met |
| DRC, LVS | clean | partition clean | partition met |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30, 17 of 20; partition 27 of 30, 19 of 20 | met |
| Coverage | 90% of lines and branches | top 99.8%, 98.8%; partition 99.6%, 99.5% | met |

## What is closed and what is open

Closed: the specification with its derivations, reset rules and floorplans (doc/), the design
review table (R1 to R11, P1 to P17), the Python reference model, the Murphi models, the RTL of both
levels (frozen), the self-checking bench with twelve runs, its mutant and coverage bars at both
levels, the four-state reset check, the scan shift simulation (routed partition, placed top), the
constraints of both levels in both modes, the partition from RTL to GDS with its routed views and
its sign-off record in runs/signoff.csv, and the project's own checks (`make checks`: flat timing,
flat clock insertion, skew and slew, SLVT share, hold-buffer shares, floorplan), each seen to fail
on a bad input (`make checks-faults`).

Open, each with its figure in signoff/pending or the run records:
- partition: setup -12.4 ps, hold -35.7 ps at FF, up to 21 pins over the slew limit, clock-pin
  slew 151 ps and one port register 90 ps from the pclk mean, all at the replay prefetch
  registers whose gated leaves reach round the macros; utilization 57.6% after routing. The
  repair stage on extracted parasitics (`make flow-eco-port`) cut hold to -5.9 ps but its second
  route failed sign-off's routing and DRC checks, so it is not in the flow.
- top: detailed route (5,133 violations after its second pass; stopped unfinished), GDS, sign-off,
  and the own flat checks, which need the routed top; the flat skew with the partitions'
  registers; the setup misses at global route (`txc_level` into the transmit sequencer, P17;
  credit-return and tx_ingress paths; shift-mode scan outputs); the top's size; the PIPE budgets
  that the top can only judge against the ideal edge (P15, flat timing stands in).
- the planned cell counts of the locked limits, which are twice the requirements' estimates.

## Building and testing

The project needs the machine's EDA tools: the `signoff` command (the project's sign-off; only
its SIGNOFF PASS is a sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 kit,
Yosys, OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`) and Python 3. The Murphi
models need rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model tests, lock, design and bench checks, mutants, the partition through global placement with its checks, and `signoff --early` on both levels |
| `make bench` | lock, design and bench checks of both levels |
| `make depth-sweep` | the bench's workload at FIFO depths 3, 4, 5 and 6 |
| `make model` | the Murphi models, outside CI |
| `make x-check` | four-state simulation: no control output unknown after the resets |
| `make scan-shift` | a pattern through every scan chain of both placed levels |
| `make scan-shift-final` | the same on both routed levels |
| `make flow-place-port`, `make flow-place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make flow-check-port`, `make flow-check-top` | constraint, supply, placement and floorplan checks of a placed level |
| `make flow-final-port`, `make flow-views-routed-port` | the partition from placement to GDS, and its routed timing views, one corner a session |
| `make flow-final-top` | the top from placement to GDS, on the partition's routed views |
| `make checks` | the project's own checks on both routed levels |
| `make checks-faults` | each own check on a bad input, which must fail |
| `make signoff` | both levels to GDS, `signoff run` on each, then the own checks, the four-state check and the routed scan shift |

Build output goes to build/, which may be a link to a kept folder. A stage is redone when the
content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| rtl/, rtl/lib/ | the RTL, one module per file; wrappers for SRAMs, clock gates, clock multiplexers and synchronizers |
| models/ | simulation models of the two SRAM macros with the pins of their LEF views |
| model/ | the Python reference model and the vector generator |
| murphi/ | the protocol models |
| tb/ | the top-level bench |
| tests/cases/ | vectors written by model/gen_vectors.py, and the bad inputs of the own checks |
| flow/ | ORFS configuration, constraints and the Tcl stages of both levels |
| signoff/ | the sign-off configuration of each level, its locked limits and the pending list |
| scripts/ | the project's own checks |
| doc/ | specification, interface, integration notes and the design review |
| runs/ | run table, run records and layout pictures |
