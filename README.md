# Tombolo-FTE

Tombolo-FTE is the fabric TLP tunneling engine of a multi-host PCIe fabric switch. It takes host
TLPs from the switch core on a 512-bit stream, cuts them into 64-byte cells, numbers and
credit-checks them per source-destination pair and sprays them over four x4 fabric links. Each
link port adds a header with piggybacked acknowledgements, credits and a CRC-32, keeps every cell
in a replay buffer until the far end acknowledges it, and on receive checks the cell and crosses
it into the core clock. The top puts each pair's cells back in order in a reorder buffer and
releases them to the core. The design is SystemVerilog for ASAP7 at a 1.0 GHz port clock, built as
the partition `fte_port`, hardened once and placed four times, and the top `fte_top`.

![fte_port after routing, sixth pass: the replay SRAM pair against the left edge, its channel kept clear](runs/fte_port_routed.png)

The design is **not signed off** as a whole. The partition is: its sixth pass
([port_route_6](runs/port_route_6.rst)) ends in **SIGNOFF PASS** (`signoff run
signoff/fte_port.toml --record`, run again at commit b28fe3b's configuration with the derived
shift-mode budgets and the locked die-area goal), with setup +6.9 ps and hold +0.14 ps at every
corner and mode. The top's last full sign-off is that of [top_route_7](runs/top_route_7.rst)
(SIGNOFF OPEN, 25 groups passed; DRC, LVS, routing, equivalence, gate-level simulation,
crossings, power and the power grid pass). The top's eighth pass
([top_route_8](runs/top_route_8.rst)) is routed to GDS and was signed off on the timing,
electrical, clock and IR items alone (`signoff run --only slack,electrical,clocks,ir,levels`):
setup inside the top now passes at every corner and mode (top_route_7: -30.2 ps on 37 endpoints),
the PIPE transmit outputs' shift-mode output hold is met (their paths are cut in shift mode,
with the reason in the specification's Shift mode section), and slew is over 0.32 ns on 5 pins
at SS (top_route_7: 145). Open at the top: hold at FF of up to 2.6 ps on 7 scan hops in shift
mode; the 5 slow pins (the worst 0.743 ns at the end of an unbuffered net); clock-pin slew at TT on 5 of 12,609 pins (76.3 ps against 60; core_clk port skew now passes);
static IR drop of 2.28% on VDD and 2.53% on VSS, both at u_port1's supply pins, against 2% (top_route_7: 2.29% and 5.53%; the rows beside the partitions now have their vias, and the next pass's grid over the partitions reads 1.16% and 1.52% on the floorplan); and the PIPE budgets that the command can only count from the ideal edge (review
P15, 'tool:' rows), for which flat timing stands in and passes at every corner. Flat timing
misses elsewhere: -40.5 ps of setup on a core_clk path from the top into u_port3 (top_route_7:
-82.3 ps), which is the flat core_clk skew of 210.7 ps, and shift-mode hold of up to 65.0 ps at
the core stream inputs.

RTL freeze is declared at commit 9449e16. From then on an RTL change needs a reason from a report,
a review or a failing test, written in its commit. Commit 6860ca9 makes the FIFO pointer
assertions wait for a reset (the top's gatesim failed from random starts); it changes the
synthesized netlist's shape, so the third passes' layouts are from 9449e16's netlist and the
fourth passes' from 6860ca9's. Commit aa9a7cd registers the transmit FIFO's level a cycle early
for P17 (reason in the commit); commit 3295fed reverted it when its first partition layout failed
sign-off, and commit d275bfe brings it back with a partition layout that signs off (run records
[port_route_5](runs/port_route_5.rst) and [port_route_6](runs/port_route_6.rst)). The partition's
RTL is aa9a7cd's, and the top's netlist did not change with it, since the level's table lies
inside the partition.
Commit 0577f80 registers the port enables in `tx_spray` (link state, spray enable and epoch, one
core_clk cycle later, as the specification's transmit path now states) for the top's setup
misses into `next_seq` from `cfg_spray_enable` and `link_up_core` (top_route_7's sign-off); it
changes the top's netlist only, and no layout has been made from it yet: top_route_8 is from
the netlist before it.

## Targets and results

Layout figures come from these runs: the partition's sixth pass (run port_route_6, RTL aa9a7cd,
the fifth pass's placement of commit 54161a3, stages from the tree on and sign-off of d275bfe), and
the top's fourth pass on the partition's abstract (run top_route_4, the top's netlist of RTL
6860ca9, the same as top_route_3's; stages of 926ddd0 through detailed route), with its later
stages run again on the sixth-pass partition as top_route_6 (stages, sign-off and own checks of
commit d275bfe's configuration) and on that partition's views with a transition limit as
top_route_7 (commit 3d5e686, which adds the limit; same stages otherwise). Bench, mutant and coverage figures come from the sign-off runs of commit d275bfe (the same as at commit 7eb038c).
The top's eighth pass ([top_route_8](runs/top_route_8.rst)) is the configuration of commit
0c278ce (a power grid that reaches the rows beside the partitions, repair on the limited views
from placement on, hold repair to 10 ps) with the shift-mode constraints of commit cba41a4, on
top_route_4's netlist; its stages through GDS, its partial sign-off (slack, electrical, clocks,
IR) and the own checks ran at commit 5ddc38e's checkout. Where a row names top_route_8, its figure
comes from there; the other top figures come from top_route_7's full sign-off. The top's ninth
pass ([top_route_9](runs/top_route_9.rst)) lays out the registered port enables of commit
0577f80, the grid over the partitions of commit b28fe3b and the core_clk trunk of commit 5ddc38e,
synthesized again at commit cd6130d; four variants were judged at global route and variant 9b
(commit cc117ee's configuration) went on to detailed route. No figure in the table below comes
from it yet: it has not been signed off.
Timing is at SS unless named. Each run record in [runs/](runs/README.rst) names its commit.

| Target | Required | Measured | Status |
|---|---|---|---|
| Cell rate, each direction | 760 cells per 1000 core cycles | 786 (bench workload) | met in RTL simulation |
| Cell rate at FIFO depth 3 to 6 | 760 | 786 at each depth (depth sweep with assertions) | met in RTL simulation |
| Partition size | about 25,000 cells | 25,063 synthesized in the sixth pass (25,289 in the fourth, 25,109 in the third; 28,051 placed there after the tree and hold buffers) | near the estimate |
| Top size | about 44,000 cells (the specification's estimate, corrected from the requirements' 14,000 after the first synthesis, with its reason) | 43,990 synthesized (sign-off's count), 60,027 standard cells routed (top_route_4, top_route_6) | near the estimate |
| Partition timing, 1.0 GHz with OCV | setup and hold at every corner and mode | sixth pass, sign-off PASS: setup +6.9 ps, hold +0.14 ps (fourth pass: +12.4 and +1.9 ps; third pass: setup -12.4 ps, hold -35.7 ps at FF) | met |
| Top timing | the same | top_route_8 (partial sign-off): setup inside the top met at every corner and mode (top_route_7: -30.2 ps on 37 endpoints into `next_seq`); functional hold inside the top met at SS and TT, at FF 6 non-PIPE endpoints listed by the tool-row check; shift-mode hold met at SS and TT, -2.6 ps at FF on 7 scan hops; PIPE transmit outputs' shift-mode output hold met (cut in shift mode, specification, Shift mode; top_route_7: -22.0 ps); PIPE ports -248.4 ps setup and -286.7 ps hold against the ideal edge (P15, tool). Flat timing (top_route_8): func setup -40.5 ps (a core_clk path from the top into u_port3, the flat core_clk skew; top_route_7: -82.3), hold met at SS, -3.5 ps at FF; shift hold -65.0 ps SS, -45.9 TT, -37.6 FF (tlp_in_data against the scan clock) | open |
| Setup and hold uncertainty | 30 ps, 8 ps | in both modes' constraints | met |
| PIPE, core stream and register budgets | 400, 450/500, 2000 ps | in the constraints; partition's port checks pass; at the top the PIPE ports meet them in flat timing at SS, TT and FF (top_route_8: inputs +307.2 ps setup, +50.6 ps hold; outputs +160.4, +130.8 at SS) | met flat; the command's top item open (P15, tool) |
| Clock insertion delay and skew | 600 ps, 100 ps, flat | flat (top_route_8 with the sixth-pass partition), func SS: core_clk 386.9 to 597.6 ps (skew 210.7; top_route_7 412.7 to 619.3, 206.6), pclk0 376.7 to 444.6 ps (skew 67.9); shift SS core_clk up to 748.4 ps; TT skew 150.1; top's own registers alone (final stage) 445.6 to 555.9 ps, skew 110.3; the next pass's trunk, at the tree stage only: top registers' skew 29.8 ps at SS; partition alone (sixth pass) pclk 186.7 to 246.3 ps, 59.7 ps | pclk met, core_clk open |
| Clock-pin slew | 60 ps at TT | partition sixth pass met (fifth pass 111 ps on 24 pins; third pass 151 ps on 268); top 76.3 ps on 5 of 12,609 pins in top_route_8 (top_route_7: 124.5 ps on 1); core_clk port skew at SS met in top_route_8 (top_route_7: 51.3 ps against 50) | partition met, top open |
| Hold buffers | under 8% of cell area per level | partition 2.38% in the sixth pass (in-domain 0.73, SRAM pins 0.00, boundary 1.13, scan shift 0.51); top 6.59% in top_route_8 (in-domain 3.12, SRAM pins 0.08, boundary 0.20, scan shift 3.19; top_route_7 4.69%) | met |
| SLVT share | at most 35% of cells | partition 5.4%, top 6.0% (top_route_8, own check) | met |
| Partition utilization | 56% at placement | 54.9% placed (the placement that port_route_6 kept from port_route_5), 58.7% routed (own floorplan check, which judges the placed figure within 1.5 points); top 52.5% placed (top_route_8) | met |
| Channels between partitions | at most 8 um | 7.776 um | met |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.24% at 26.9 mW of workload power (sixth pass); top 2.28% VDD, 2.53% VSS in top_route_8, both at u_port1's supply pins (top_route_7: 2.29% and 5.53%, VSS at the row beside a partition; top_route_3 9.86% and 11.03%, P20); the next pass's grid over the partitions, on the floorplan with macro currents only: 1.16% and 1.52% | partition met, top open |
| DRC, LVS | clean | both levels clean (sign-off of the sixth pass and of top_route_6), routing check clean | met |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30, 17 of 20; partition 27 of 30, 19 of 20 | met |
| Coverage | 90% of lines and branches | top 99.8%, 98.8%; partition 99.6%, 99.5% | met |

## What is closed and what is open

Closed: the specification with its derivations, reset rules and floorplans (doc/), the design
review table (R1 to R11, P1 to P21), the Python reference model, the Murphi models, the RTL of both
levels (frozen; each change since has its reason in its commit), the self-checking bench with twelve runs,
its mutant and coverage bars at both levels, the four-state reset check, the scan shift simulation
on both routed levels, the constraints of both levels in both modes, both levels from RTL to GDS
with the partition's routed views, the partition's sign-off (**SIGNOFF PASS**, sixth pass with the
transmit level table, runs/signoff.csv), the top's sign-off runs of its third and fourth passes and
of top_route_5 to top_route_7, the top's hold stage by threshold flavor, the partition's pins
frozen for the routed top, a transition limit on the partition views' pins, and the project's own checks (`make checks`: flat timing, flat clock
insertion, skew and slew, SLVT share, hold-buffer shares, floorplan, and the proof behind the
shift-mode hold exceptions, and the listing of every endpoint under a 'tool:' row), each seen
to fail on a bad input (`make checks-faults`); shift-mode port budgets derived from what the PHY,
the tester and the neighbouring logic do while the chains shift (specification, Shift mode); the
reset test table (doc/reset_tests.rst) with its new bench checks; the integration notes; and the
hand-off views with their manifest and own checks (`make handoff`, `make handoff-check`).

signoff 1.6d counts each port budget from the mean clock arrival at the level's own registers,
and that measure leaves hardened blocks out. The top has no pclk register of its own, so the
command counts the budgets of the top's ports on pclk clocks from the ideal pclk edge: the PIPE
inputs and outputs, short by up to 310.3 ps in top_route_7 (review P15), and in the functional
mode the scan ports of the four pclk chains. These items stand in signoff/pending as 'tool:'
rows (tried again on top_route_8 in the eighth session: the same -248.4 ps), and flat timing,
which counts the same budgets from the partitions' registers, stands in for them and must pass.
Since a row covers a whole item, `make checks` lists every endpoint that misses under each
'tool:' row (build/checks/tool_rows.txt) and fails on any that is not a pclk port path, the ports
being those that the run's own constraint table gives a pclk budget without a reference pin. On
top_route_8 it finds 6 such endpoints, scan hops in u_rx_egress at FF hold of up to 2.6 ps;
scan_out[2] and scan_out[11], short of their functional budget by 11.7 and 1.1 ps at SS, are pclk
chains' outputs, which flat timing meets by 382.4 ps.

Open, each with its figure in signoff/pending or the run records:
- top, eighth pass ([top_route_8](runs/top_route_8.rst)), routed to GDS with 0 violations; from
  its partial sign-off: hold of up to 2.6 ps at FF on 7 scan hops in shift mode and 6 functional
  hold endpoints at FF that are not pclk port paths, scan hops in u_rx_egress of up to 2.6 ps (the tool-row check's listing); slew over 0.32 ns
  on 5 pins (0.743 ns at `_51406_/A`, three behind SL buffers, and u_port2's `csr_wdata[24]` at
  0.324 ns); clock-pin slew of 76.3 ps at TT on 5 of 12,609 pins (core_clk port skew passes, top_route_7 51.3 ps); static IR drop 2.28% on VDD and 2.53% on VSS at u_port1 (top_route_7: 5.53% on VSS at the row beside a partition, mended by this pass's grid); the PIPE items counted
  from the ideal edge ('tool:' rows, P15, tried with signoff 1.6d in seven sessions, still counted
  from the ideal edge), with flat timing standing in. Its DRC, LVS and the other items of a full
  sign-off have not run on this pass; top_route_7's full run passed them.
- flat, own checks on top_route_8: setup -40.5 ps on a core_clk path from
  `u_tx_spray.g_port[3].data[76]` into u_port3's transmit FIFO, whose launch is clocked 188.5 ps
  after its capture; core_clk skew 210.7 ps at SS against 100 (insertion now 597.6 ps, within
  600 in functional mode, 748.4 ps in shift mode); hold of 3.5 ps at FF and up to 65.0 ps at
  tlp_in_data in shift mode, whose registers the shift-mode tree clocks about 140 ps after the
  mean arrival that the budgets count from. The check now lists the 520 PIPE transmit outputs
  that both levels cut in shift mode apart from unconstrained endpoints (it used to count them
  as unconstrained; rerun on top_route_8's shift mode at SS with the changed check).
- top, ninth pass (top_route_9): at global route, variant 9b reads core_clk at the top's
  registers 455.5 to 509.9 ps at SS (skew 54.5; top_route_8 88.5), 4,240 functional and 195
  shift-mode hold buffers (6,900 and 2,011), and -62.7 ps of setup inside the top on the path
  from u_port3's txc_level into u_tx_sequencer.next_seq, launched 42 ps late from the partition's
  clock pin. Its first detailed route stalled at about 370 LEF58_RECTONLY markers of the trunk's
  double-width wires (M5, M6); the stage now draws the trunk at single width (commit a660c29),
  and the second route ended clean in 1 h 14 min on fourteen threads (top_route_8: 3 h 59 min),
  0 antenna violations. After the post-route stages: core_clk group -97.7 ps at SS in the flow
  (the same class-1 path), functional hold -4.2 ps at FF on 7 endpoints, shift-mode hold met.
  Flat clock check (SS and FF, functional mode only): core_clk over the 19,176 registers 481.8
  to 549.4 ps at SS (skew 67.6; top_route_8 210.7), but 116.6 ps with the reorder macros' clock
  pins, which the trunk clocks about 50 ps early on purpose, so the check fails. Sign-off of 9b:
  slack only (signoff 1.6d, --only slack): SIGNOFF FAIL; setup inside the top -97.7 ps at SS on 223 endpoints (u_port3/txc_level into next_seq), shift-mode hold -20.0 ps at SS and -15.6 at FF (tlp_in_data into tx_ingress.pin_data, 397 endpoints at FF), and the PIPE 'tool:' items at -291.0 ps setup and -329.1 ps hold against the ideal edge; the other groups were not run. Rejected at global route: layer adjustments of 0.5 on M2 and 0.35 on M3 (9a: detours,
  -282 ps, skew 122 ps), placement padding (9c: -101 ps) and trunk repeaters every 40 um (9d:
  83 ps more insertion).
- the routed-database ECO stage (`flow/scripts/eco_route.tcl`) is out of the chain: on a copy
  of top_route_8 its detailed route assigned tracks to every net again and took 71 minutes for
  its first iteration on six threads, with 8,211 violations; the final stage reads the hold
  stage's database, so hold misses left after the flavor stage remain the router's and the
  ECO stage's open item.
- partition: hold at FF has 0.14 ps of margin in its sign-off, and flat timing reads hold inside a
  partition some 4 to 6 ps worse than alone. The repair stage on extracted parasitics (`make
  flow-eco-port`) is not in the flow; its failure at sign-off was the database saved after
  `extract_parasitics` (run record port_route_4).
- the partition's Liberty views (own check of the hand-off views, `make handoff-check`, on
  port_route_6): the clock-to-output of `txc_level[1]` is 8.1 ps (SS) to 8.5 ps (FF) earlier in
  the view than in the routed partition, whose output buffer stands 57 um from the pin; the view
  leaves that wire's delay out, so the top times u_port3's level table about 8 ps optimistic.
  Flat timing does not use the views. The views also carry one clock-to-output value per edge,
  the latest, so the top's hold checks through them do not see earlier arrivals (up to 68.8 ps
  sooner at `txc_level[2]` at SS).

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
| `make signoff` | both levels to GDS, `signoff run --record` on each, then the own checks, the four-state check and the routed scan shift, with a summary of each verdict |
| `make checks-tool-rows` | every endpoint that misses under each 'tool:' row of signoff/pending; fails unless each is a pclk port path (a port whose budget the run's constraints give on a pclk clock without a reference pin) |
| `make handoff` | the hand-off views of both levels from their routed results, with a manifest (build/handoff/) |
| `make handoff-check`, `make handoff-faults` | the own checks of the views (Liberty against the routed partition, LEF pins, the top's SDC), and each on a bad input |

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
| doc/ | specification, interface, integration notes, reset test table and the design review |
| runs/ | run table, run records and layout pictures |
