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

The design is **not signed off** as a whole. The partition is: its fourth pass with the flavor
swap on its routed design ([port_route_4](runs/port_route_4.rst)) ends in **SIGNOFF PASS**
(`signoff run signoff/fte_port.toml --record`, commit 6d707b8), with setup +12.4 ps and hold
+0.7 ps at every corner and mode. The top's last full sign-off is of its third pass on the
third-pass partition ([top_route_3](runs/top_route_3.rst)): SIGNOFF FAIL, with DRC, LVS, routing,
equivalence, power grid and port skew passing and setup inside the top (-159.8 ps), slew, two
clock pins' slew, static IR drop among the reorder macros (9.9% against 2%), shift-mode hold and
the PIPE budgets that the command can only count from the ideal edge (review P15) open. Its
gatesim and crossing failures were mended after the run and passed in runs of those checks alone.
The top's fourth pass ([top_route_4](runs/top_route_4.rst)) carries the fixes for the IR drop
(review P20: no rows in the gaps between the reorder pairs, M5 and M7 straps at half their pitch)
and for shift-mode hold (review P19: the unselected D pins at the crossings, with a proof, and the
shift-mode hold stage), and the mended clock tree at global route (a slew repair of the tree's
long nets and balance rounds that keep their floor, commits 75cfb38 and 7551623); it has reached
global route (its balanced tree is saved), and its repair stage, detailed route and sign-off are
still to come.

RTL freeze is declared at commit 9449e16. From then on an RTL change needs a reason from a report,
a review or a failing test, written in its commit. One such change followed: commit 6860ca9 makes
the FIFO pointer assertions wait for a reset (the top's gatesim failed from random starts); it
changes the synthesized netlist's shape, so the layouts below are from 9449e16's netlist.

## Targets and results

Layout figures come from these runs: the partition's fourth pass (run port_route_4, RTL 6860ca9,
stages of 55002aa with the flavor swap of 6d707b8; sign-off of 4c938bc), and the top's third pass
(run top_route_3, netlist of RTL 9449e16 on the third-pass partition; sign-off of 452a577). The
own flat checks of 4c938bc combine the top of top_route_3 with the fourth-pass partition, the
partition the top will be built on; the top's fourth pass reached global route only (run
top_route_4). Bench, mutant and coverage figures come from commit 7eb038c. Timing is at SS unless
named. Each run record in [runs/](runs/README.rst) names its commit.

| Target | Required | Measured | Status |
|---|---|---|---|
| Cell rate, each direction | 760 cells per 1000 core cycles | 786 (bench workload) | met in RTL simulation |
| Cell rate at FIFO depth 3 to 6 | 760 | 786 at each depth (depth sweep with assertions) | met in RTL simulation |
| Partition size | about 25,000 cells | 25,289 synthesized in the fourth pass (25,109 in the third, 28,051 placed there after the tree and hold buffers) | near the estimate |
| Top size | about 14,000 cells | 43,990 synthesized (sign-off's count), 58,231 standard cells routed | three times the estimate, open |
| Partition timing, 1.0 GHz with OCV | setup and hold at every corner and mode | fourth pass with the flavor swap, sign-off PASS: setup +12.4 ps, hold +0.7 ps (third pass: setup -12.4 ps, hold -35.7 ps at FF) | met |
| Top timing | the same | sign-off, routed: setup -159.8 ps on 547 endpoints (credit-return; tx_ingress into tx_spray -140.6; `txc_level` -128.6, P17); hold at FF -9.1 ps in-domain; shift-mode hold -160.9 ps at the CSR's crossing values (-21.7 ps with the shift-mode exceptions, --only slack); PIPE ports -337.8 ps setup and -334.3 ps hold against the ideal edge (P15, tool). Flat timing with the fourth-pass partition: func setup -174.1 ps, hold -12.3 ps SS, -38.4 ps FF; shift hold -35.8 ps SS, -43.3 ps FF | open |
| Setup and hold uncertainty | 30 ps, 8 ps | in both modes' constraints | met |
| PIPE, core stream and register budgets | 400, 450/500, 2000 ps | in the constraints; partition's port checks pass; at the top the PIPE ports meet them in flat timing (worst flat paths elsewhere) | met flat; the command's top item open (P15, tool) |
| Clock insertion delay and skew | 600 ps, 100 ps, flat | flat (top_route_3 with the fourth-pass partition), func SS: core_clk 451.9 to 708.5 ps (skew 256.6, latest at the partitions' gated transmit-row leaves), pclk 347.1 to 459.5 ps (skew 57.4); top's own registers alone (top_route_3): core_clk 418.5 to 515.1 ps, 96.6 ps; partition alone (fourth pass) pclk 208 to 261 ps, 53 ps | pclk met, core_clk open |
| Clock-pin slew | 60 ps at TT | partition fourth pass met (third pass 151 ps on 268 pins); top 117 ps on 2 of 12,609 pins (top_route_3) | partition met, top open |
| Hold buffers | under 8% of cell area per level | partition 2.74% in the fourth pass (in-domain 0.82, SRAM pins 0.00, boundary 1.34, scan shift 0.59; third pass 3.01%); top 4.59% (in-domain 2.68, SRAM pins 0.46, boundary 0.50, scan shift 0.96) | met |
| SLVT share | at most 35% of cells | partition 8.3%, top 7.8%, both routed | met |
| Partition utilization | 56% | 55% placed, 58.6% routed in the fourth pass (own floorplan check; 57.6% in the third); top 54.0% | partition open after routing (own floorplan check: 1.5 points allowed) |
| Channels between partitions | at most 8 um | 7.776 um | met |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.24% at 26.4 mW of workload power; top 9.86% VDD, 11.03% VSS at 237.7 mW among the reorder macros (top_route_3, P20); the fourth pass's grid and floorplan read 0.38% against 5.3% for the old grid in the flow's own analysis (not sign-off's activity) | partition met, top open |
| DRC, LVS | clean | both levels clean, routing check clean | met |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30, 17 of 20; partition 27 of 30, 19 of 20 | met |
| Coverage | 90% of lines and branches | top 99.8%, 98.8%; partition 99.6%, 99.5% | met |

## What is closed and what is open

Closed: the specification with its derivations, reset rules and floorplans (doc/), the design
review table (R1 to R11, P1 to P20), the Python reference model, the Murphi models, the RTL of both
levels (frozen, one change since with its reason), the self-checking bench with twelve runs, its
mutant and coverage bars at both levels, the four-state reset check, the scan shift simulation on
both routed levels, the constraints of both levels in both modes, both levels from RTL to GDS with
the partition's routed views, the partition's sign-off (**SIGNOFF PASS**, fourth pass with the
flavor swap, runs/signoff.csv), the top's sign-off run of its third pass, and the project's own
checks (`make checks`: flat timing, flat clock insertion, skew and slew, SLVT share, hold-buffer
shares, floorplan, and the proof behind the shift-mode hold exceptions), each seen to fail on a
bad input (`make checks-faults`).

Open, each with its figure in signoff/pending or the run records:
- top, fourth pass ([top_route_4](runs/top_route_4.rst)): global route only; its repair stage,
  detailed route, final stage and sign-off are still to run. The tree's wider spread at global
  route was slew: 37 clock nets over 80 ps at SS (the root net of the partitions' and gates'
  tree at 446 ps), which also made each balance round move the leaves it left alone. With the
  clock slew repair and the mended balance rounds, core_clk at SS is 482.2 to 578.2 ps (skew
  96.0) before repair, setup WNS -286.2 ps and hold TNS -41.7 ns at FF, against 502.7 to 636.4
  ps (133.7), -290.5 ps and -60.1 ns in the pass's second global route. The partitions'
  registers sit 10 to 95 ps ahead of the top's, so the flat skew stays open.
- top, from the third pass's sign-off: setup misses inside the top (credit-return, tx_ingress into
  tx_spray, `txc_level` into the transmit sequencer, P17), 282 pins over the slew limit, two clock
  pins over the clock slew limit, static IR drop among the reorder macros (P20, addressed in the
  fourth pass's grid and floorplan, not yet signed), shift-mode hold (P19: the crossings are
  excepted with a proof; the scan and CSR output paths are for the fourth pass's shift-mode hold
  stage), the flat core_clk insertion delay and skew, the top's size; the PIPE items of the
  command's timing are a 'tool:' row (P15, tried again with signoff 1.6d in two sessions, still
  counted from the ideal edge), with flat timing standing in.
- partition: utilization 58.6% after routing against the 56% it was sized for (own floorplan
  check). The repair stage on extracted parasitics (`make flow-eco-port`) is not in the flow; its
  failure at sign-off was the database saved after `extract_parasitics` (run record port_route_4).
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
