# Tombolo-FTE

Tombolo-FTE is the fabric TLP tunneling engine of a multi-host PCIe fabric switch. It takes host
TLPs from the switch core on a 512-bit stream, cuts them into 64-byte cells, numbers and
credit-checks them per source-destination pair and sprays them over four x4 fabric links. Each
link port adds a header with piggybacked acknowledgements, credits and a CRC-32, keeps every cell
in a replay buffer until the far end acknowledges it, and on receive checks the cell and crosses
it into the core clock. The top puts each pair's cells back in order in a reorder buffer and
releases them to the core. The design is SystemVerilog for ASAP7 at a 1.0 GHz port clock, built as
the partition `fte_port`, hardened once and placed four times, and the top `fte_top`.

![fte_port after routing, tenth pass (port_route_10): the replay SRAM pair against the left edge, its channel kept clear](runs/fte_port_routed_port_route_10.png)

## Status

<!-- status: updated by the lead at landing -->

The design is **not signed off**. The partition signs off. The top's last layout, on that
partition, misses only slew on 27 pins and the items that the command counts from the ideal pclk
edge ('tool:' rows), and its routed ECO stage, which buffers such nets, has not yet run on it.

| Level | Run | Built from | Sign-off |
|---|---|---|---|
| Partition `fte_port` | [port_route_10](runs/port_route_10.rst) | RTL of commit 352a004, the full flow of commit 52d38fd | **SIGNOFF PASS** (at commit 5ba93a3), hand-off views made |
| Top `fte_top` | [top_route_12](runs/top_route_12.rst) | RTL of commit 352a004, the flow of 52d38fd, final stage from the hold stage (no ECO stage), partition of port_route_10 | SIGNOFF FAIL at commit 02daf2f (failed: slack on the 'tool:' rows, and slack, clocks and macros on pending rows with nothing left under them, since removed; open: electrical) |

The top's hand-off views were not made for top_route_12. The next step is the top's ECO stage
from its hold stage (`make -o build/flow/fte_top/5_2_route.odb flow-final-top`), then its
sign-off, own checks and hand-off views.

## RTL

The RTL was frozen at commit 9449e16. Every later change has its reason in its commit message (a
report, a design review row or a failing test), and each mend of a fault has a bench check that
fails on the RTL before it. The current RTL is that of commit 352a004, which every layout above is
built from. The changes since the freeze that an integrator sees at the ports are these:

| Change | Unit | Commit |
|---|---|---|
| The transmit FIFO's level (`txc_level`) is registered a cycle early (design review, P17) | `port_tx_fifo` | d275bfe |
| The port enables (link state, spray enable and epoch) act one core_clk cycle later (specification, Transmit path) | `tx_spray` | 0577f80 |
| A received cell is accepted only when its entries were written | `port_rx` | 8d160f2 |
| A waiting INIT reply is dropped when the link leaves UP, and no data beat is sent in the cycle a unit is aborted | `port_link`, `port_tx` | 3a5486d |
| Every held offer is dropped at an epoch change, and an offer carries the epoch of the cycle before its transfer | `credit_return`, `fte_port` | 63c2d1a |
| A pair's wait is compared with the REORDER_TIMEOUT in use | `reorder_release` | 7f94a97 |
| The tunnel epoch protocol (design review, P22, and specification, Tunnel epoch and core reset) | `tunnel_epoch`, `port_link`, `port_rx` | 819ff3e, 44109f0, d7af2d4, cc14a0d |
| A head or tail request taken as the pclk side enters reset is dropped | `fte_port` | 31ebe77 |
| A waiting event with the echo is kept only while its epoch is the port's valid copy (case C19, design review P23) | `port_rx` | 352a004 |

## Targets and results

Partition figures come from port_route_10 (sign-off at the checkout of 5ba93a3), top figures
from top_route_12 with port_route_10 (sign-off and own checks at the checkout of 02daf2f), unless
a row names another run. The top was placed and routed on early partition views, and its final
stage read the hold stage's database. Bench, mutant and coverage figures come from
these sign-off runs. Timing is at SS unless a corner is named. Each run record in
[runs/](runs/README.rst) names its commit.

| Target | Required | Measured | Status |
|---|---|---|---|
| Cell rate, each direction | 760 cells per 1000 core cycles | 786 (bench workload) | met in RTL simulation |
| Cell rate at FIFO depth 3 to 6 | 760 | 786 at each depth (depth sweep with assertions) | met in RTL simulation |
| Partition size | about 25,000 cells | 25,325 synthesized (25,323 in sign-off's count), 28,554 standard cells routed | near the estimate |
| Top size | about 44,000 cells (the specification's estimate, corrected from the requirements' 14,000 after the first synthesis, with its reason) | 44,799 synthesized, 61,423 placed cells at sign-off (top_route_12) | near the estimate |
| Partition timing, 1.0 GHz with OCV | setup and hold at every corner and mode | setup +20.5 ps inside the partition and hold +3.1 ps (FF) at every corner and mode, `txc_level` +13.9 ps against the derived 750 ps budget, slew 0.3027 ns at most | met |
| Top timing | the same | top_route_12 at sign-off: setup +2.9 ps at SS inside the top (u_port3's `txc_ready` into u_tx_ingress), hold met in both modes (+3.1 ps shift, FF). Flat timing (own check, both routed levels): func SS setup -18.0 ps on the same path, shift hold -21.2 ps at SS, -17.0 at TT and -19.0 at FF (`tlp_in_data` into u_tx_ingress, and `scan_in[0]` into u_rx_egress), functional hold met | open (flat timing) |
| Setup and hold uncertainty | 30 ps, 8 ps | in both modes' constraints | met |
| PIPE, core stream and register budgets | 400, 450/500, 2000 ps | in the constraints, and the partition's port checks pass. At the top, flat timing meets the PIPE budgets at SS, TT and FF (inputs +277.7 ps setup, +47.2 ps hold, outputs +117.0, +128.7 at SS). The command counts the top's PIPE ports from the ideal edge (-322.1 ps output setup, -314.8 ps input hold, design review P15) | met flat, the command's top item open (tool) |
| Clock insertion delay and skew | 600 ps, 100 ps, flat | flat (top_route_12 with port_route_10), func SS: core_clk over the 19,272 registers of both levels 462.2 to 598.1 ps (skew 135.9 ps, the latest registers in u_port3), TT skew 104.6 ps, FF 91.4 ps; pclk skew 35.6 ps within each partition | open (own check clock_tree) |
| Clock-pin slew | 60 ps at TT | partition 39.2 ps (port_route_10), top met at sign-off (top_route_12, 59.9 ps). Port skew met at sign-off | met |
| Hold buffers | under 8% of cell area per level | partition 2.67% (in-domain 0.85, SRAM pins 0.00, boundary 1.46, scan shift 0.36), top 4.68% (in-domain 1.34, SRAM pins 0.05, partition boundaries 1.87, scan shift 1.41), each buffer classed by what its chain connects | met |
| SLVT share | at most 35% of cells | partition 7.3%, top 6.3% (own check cell_mix) | met |
| Partition utilization | 56% at placement | 54.9% placed, 59% routed (own floorplan check, which judges the placed figure within 1.5 points), top 52.5% placed | met |
| Channels between partitions | at most 8 um | 7.776 um | met |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.24% VDD, 0.32% VSS at 27.0 mW of workload power, top 1.19% VDD, 1.57% VSS at 245.0 mW | met |
| DRC, LVS | clean | both levels clean at sign-off (port_route_10, top_route_12) | met |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 19 of 20, partition 28 of 30, 19 of 20 | met |
| Coverage | 90% of lines and branches | partition 99.65% of lines, 99.30% of branches, top 99.82% and 98.76% | met |

## What is closed and what is open

Closed:
- The specification with its derivations, reset rules, floorplans and shift-mode port budgets
  (specification, Shift mode), the integration notes, the reset test table and the design review
  table (R1 to R11, P1 to P24).
- The Python reference model and the Murphi models. The bench runs the link model's
  counterexamples C12 to C18 and case C19 (`make event-hold`, which fails on the rule before its
  mend).
- The RTL of both levels and its self-checking bench with twelve runs, with the mutant and
  coverage bars met at both levels on the current RTL.
- The four-state reset check and the scan shift simulation on both routed levels.
- The constraints of both levels in both modes.
- Both levels from RTL to GDS on the current RTL, with the partition's routed views, its pins
  frozen for the top and a transition limit on the views' pins.
- The flow of both levels, with the top's hold stage by threshold flavor and the routed-database
  ECO stage (netlist edits, hold in both modes, repeaters on routed nets that miss slew, buffers
  beside slow gates on setup misses, the partition's current abstract for the top, and the whole
  level routed again from its global route). The partition's abstract takes the whole die as its
  obstruction on each occupied layer, so its LEF does not move with its routing.
- The project's own checks (`make checks`: flat timing, flat clock insertion, skew and slew, SLVT
  share, hold-buffer shares, floorplan, the proof behind the shift-mode hold exceptions, and the
  listing of every endpoint under a 'tool:' row), each seen to fail on a bad input (`make
  checks-faults`). On top_route_12 with port_route_10, floorplan, hold_share, cell_mix,
  shift_unselected, tool_rows and the routed scan shift of both levels pass, and flat timing and
  clock_tree fail (table).
- The hand-off views with their manifest and own checks (`make handoff`, `make handoff-check`),
  made for port_route_10.

Open, each with its figure in signoff/pending or the run records:
- Four of the link model's 26 mutants pass their runs, so `make -C murphi mutants` fails on them.
  They are the two echo rules of C15 and the two rules that take a port UP only with its echo and
  DOWN when its copy changes. The specification (Link model) says what is known of why, and the
  rules are kept.
- The twelve bench runs took 25 to 31 s of CPU at the top and 24 to 26 s in the partition in two
  sign-off runs under load (bench record). That is inside the 40 s that the command names for
  gatesim and mutants to stay quick, but close enough that a longer run needs care.
- Five RTL mutants survive the draws (two at the top, three in the partition). They change the
  hold and clear counts of the epoch, event and transmit FIFOs' reset handshakes and the epoch
  FIFO's full flag, which the minimum reset length and the FIFOs' round trip cover, so no legal
  test shows them (bench record, Mutants). They are listed, not removed.
- Five read-multiplexer nets of the partition are still routed some 200 um round the replay
  macros, because the corridor under them is full at global route. The ECO stage puts a repeater
  halfway along each, which meets the slew limit (port_route_10), but a floorplan that leaves the
  corridor room would need no repeater.
- The top's routed ECO stage has not run on top_route_12, whose final stage read the hold
  stage's database. Its misses are slew over 0.32 ns on 27 pins (0.341 ns at SS, most of them on
  one BUFx6f net of 66 loads), flat setup -18.0 ps at SS on the paths from u_port3's `txc_ready`
  into u_tx_ingress and u_tx_sequencer (+2.9 ps at sign-off on the views), flat shift-mode hold
  down to -21.2 ps (`tlp_in_data` into u_tx_ingress, and `scan_in[0]` into u_rx_egress), and a
  flat core_clk skew of 135.9 ps at SS against 100 ps (the latest registers in u_port3). The ECO
  stage's repair and its 30 ps setup margin are meant for the first three. The skew's cause was
  not read. The top's clock-pin slew at TT passes with 0.1 ps to spare (59.9 ps).
- The top's hand-off views and their checks were not made for top_route_12.
- signoff 1.6d counts each port budget from the mean clock arrival at the level's own registers,
  and that measure leaves hardened blocks out. The top has no pclk register of its own, so the
  command counts the budgets of the top's ports on pclk clocks from the ideal pclk edge. These are
  the PIPE inputs and outputs (design review, P15) and, in the functional mode, the scan ports of
  the four pclk chains. In top_route_12 they read -322.1 ps of output setup and -314.8 ps of
  input hold at SS. They stand in signoff/pending as 'tool:' rows, and flat timing, which
  counts the same budgets from the partitions' registers, stands in for them and must pass.
  Since a row covers a whole item, the own check tool_rows lists every endpoint that misses under
  each 'tool:' row (build/checks/tool_rows.txt) and fails on any that is not a pclk port path. On
  top_route_12 it passes, with 403 PIPE outputs at SS and 532 inputs at each corner.
- The ECO stage's netlist edits mend three faults that the stages before it still make. The clock
  slew stage puts its buffer midway between the driver and the centre of the far loads, which
  fails when those loads lie on both sides (flow/scripts/clock_slew.tcl). The scan clock's leg to
  the core_clk multiplexer shares a BUFx2 with the far pclk legs. Nothing keeps a synchronizer's
  stages together in placement. The flow's constraints already leave the pclk scan inputs'
  functional hold to flat timing (flow/fte_top/flow.sdc).
- The partition's hold at FF has 3.1 ps of margin in port_route_10's sign-off, and flat timing
  reads hold inside a partition some 4 to 6 ps worse than alone.
- The older repair stage on extracted parasitics (`make flow-eco-port`, flow/scripts/eco.tcl)
  is not in the flow, which the routed ECO stage replaced. It stays in the tree, outside the
  chain and CI. It last ran in the partition's third pass, at commit 0c35963 (run record
  port_route_3).
- The partition's Liberty views (own check of the hand-off views, `make handoff-check`, on
  port_route_10) give the clock-to-output of `txc_ready` 7.4 ps (SS), 8.6 ps (TT) and 9.4 ps (FF)
  earlier than the routed partition, against the check's 5 ps, so the top times the paths from
  `txc_ready` up to 9.4 ps optimistic through them. Flat timing does not use the views. The views
  also carry one clock-to-output value per edge, the latest, so the top's hold checks through
  them do not see earlier arrivals (up to 87.2 ps sooner at `txc_level[1]` at SS).
- Release 1.0 is not made. It needs both levels signed off from one clean `make signoff`, whose
  time has not been measured.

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
| `make seq-equiv` | the proof by k-induction that `tx_sequencer`, with each pair's take registered, gives the same outputs in every cycle as its form before (in CI) |
| `make model` | the Murphi models, outside CI |
| `make event-hold` | the bench's core_reset run with port 1's event path held, which shows link model case C19 (in CI) |
| `make event-hold-fault` | the same run with the waiting-event rule before its mend, which must report errors |
| `make x-check` | four-state simulation: no control output unknown after the resets |
| `make scan-shift` | a pattern through every scan chain of both placed levels |
| `make scan-shift-final` | the same on both routed levels |
| `make flow-place-port`, `make flow-place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make flow-check-port`, `make flow-check-top` | constraint, supply, placement and floorplan checks of a placed level |
| `make flow-final-port`, `make flow-views-routed-port` | the partition from placement to GDS, and its routed timing views, one corner a session |
| `make flow-final-top` | the top from placement to GDS, on the partition's routed views |
| `make flow-views-early-port` | partition views from its global route, on which the top's stages up to its detailed route can run (`TOP_PORT_VIEWS=build/flow/fte_port_early`) while the partition is routed |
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
