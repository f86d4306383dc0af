# Tombolo-FTE

Tombolo-FTE is the fabric TLP tunneling engine of a multi-host PCIe fabric switch. It takes host
TLPs from the switch core on a 512-bit stream, cuts them into 64-byte cells, numbers and
credit-checks them per source-destination pair and sprays them over four x4 fabric links. Each
link port adds a header with piggybacked acknowledgements, credits and a CRC-32, keeps every cell
in a replay buffer until the far end acknowledges it, and on receive checks the cell and crosses
it into the core clock. The top puts each pair's cells back in order in a reorder buffer and
releases them to the core. The design is SystemVerilog for ASAP7 at a 1.0 GHz port clock, built as
the partition `fte_port`, hardened once and placed four times, and the top `fte_top`.

![fte_port after routing, ninth pass (port_route_9): the replay SRAM pair against the left edge, its channel kept clear](runs/fte_port_routed_port_route_9.png)

The design is **not signed off**. Both levels now have a layout of the current RTL. In the twelfth
to fourteenth sessions the RTL of both levels changed for the faults of the link, the epoch
change, the reorder timeout and the tunnel epoch protocol, each with a bench check that fails on
the RTL before the mend. The tunnel epoch protocol (review P22) no longer lets the two engines
settle on different epochs: the engine counts a peer's reset request only over a link that has
carried its epoch, or on any link once a settle time has passed, a port withholds its offer while
another link can still replace it, and after a reset a port waits a reset hold before its first
INIT (specification, Tunnel epoch and core reset). The link model's run with late event crossings
and two core resets found case C19 (review P23): an event that waited at a port held back the
report of the port's echo at a new epoch. A waiting event with the echo is now kept only while its
epoch is the port's valid copy (commit 352a004), every run of `make model` passes, and
`make event-hold` shows the case in the bench with port 1's event path held, failing on the old
rule (`make event-hold-fault`).

The partition's ninth pass ([port_route_9](runs/port_route_9.rst), RTL of 352a004, flow of
db8cc67) meets the derived 750 ps budget on `txc_level` and `link_up_core` at sign-off (+12.5 ps
at `txc_level[2]`, SS), the third attempt at it, with setup +6.8 ps and hold +3.1 ps at every
corner and mode. Its sign-off (`signoff run signoff/fte_port.toml --record`) reads SIGNOFF FAIL
only because two pending rows had nothing left under them (removed in commit c53d346) and OPEN
on one item: slew over 0.32 ns on 24 pins of five read-multiplexer nets (0.618 ns), whose wire
resistance the placement estimate did not show. Every other group passes, DRC, LVS, IR, bench,
gatesim, mutants and coverage among them.

The top's eleventh pass ([top_route_11](runs/top_route_11.rst)) is the first top layout of the
current RTL, routed to 0 violations with port_route_9's partition. It was placed and routed on
partition views from an earlier partition run's global route and checked on port_route_9's routed
views, and the ECO stage of the committed flow did not run on it (time). Its sign-off (`signoff run
signoff/fte_top.toml --record`) reads SIGNOFF FAIL (failed: macros, slack, levels; open: clocks,
electrical). Beside the PIPE budgets that the command counts from the ideal edge ('tool:' rows,
review P15; flat timing meets those paths), it misses setup -69.7 ps at SS on 41 endpoints from u_port3's `txc_ready` into `u_tx_ingress`, shift-mode
output hold -0.11 ps at FF on `csr_rdata[3]`, slew up to 0.448 ns on 24 pins, and the partition
LEF, which differs from the one the layout was made with in a 0.875 um strip along the
partition's left edge (no wire of the top overlaps the partition's wires there, and DRC and LVS
pass). Clock-pin slew misses its 60 ps limit on 3 pins at TT (61.3 ps), and the levels item
fails because the partition's own run read FAIL, on the two pending rows since removed, rather
than PASS. Bench, gatesim, coverage, mutants, equivalence, crossings, routing, DRC, LVS, IR
(1.19% VDD, 1.57% VSS) and power pass. Of the own checks, clock_tree, floorplan, hold_share (4.29%), cell_mix,
shift_unselected and the routed scan shift of both levels pass, and flat timing fails on -97.6 ps
of setup on the same `txc_ready` path and up to -7.2 ps of hold. The top's hold buffers are
classed by what each chain connects (in-domain 0.98%, SRAM pins 0.01%, partition boundaries
1.97%, scan shift 1.34%). A second top pass on the routed partition views, with the ECO stage,
is the next work.

The fifteenth session ran the routed-database ECO stage on both layouts, and neither reached
sign-off. The partition's stage ([port_route_9e](runs/port_route_9e.rst)) puts a repeater halfway
along each net that still misses slew on extracted parasitics: the read-multiplexer nets turned
out to be routed some 200 um round the replay macros, not 80 um, and their slew passed at the
second try's sign-off, but routing the whole partition again moved setup by 8 to 20 ps (-3.9 and
-16.4 ps at SS), and the second try lost the router's patches by saving after extraction (lvs and
routing failed; mended in commit 1fb9326). The partition's abstract now takes the whole die as its
obstruction, so its LEF does not move with its routing. The top's stage
([top_route_11e](runs/top_route_11e.rst)) swaps in the partition's current abstract and buffers
slow gates on the `txc_ready` paths (+24.9 ps before its route, from -69.7), but its route was
killed for memory beside the partition's and did not run again in time. The figures below stay
those of port_route_9 and top_route_11.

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
changes the top's netlist only; top_route_9 is its first layout. Commit 8b80a86 registers the
take of each pair in `tx_sequencer` for top_route_9b's setup misses from u_port3's `txc_level`
into the pair counters (reason in the commit), with a proof by k-induction that every output is
the same in every cycle (`make seq-equiv`); top_route_10 is its layout.
The twelfth session's RTL changes, each with its reason and its failing bench phase in the commit:
commit 8d160f2 (`port_rx` accepts a cell only when its entries were written), 3a5486d (`port_link`
drops a waiting INIT reply when the link leaves UP, and `port_tx` sends no data beat in the cycle
it aborts a unit), 63c2d1a (`credit_return` drops every held offer at an epoch change, and
`fte_port` stamps an offer with the epoch of the cycle before its transfer) and 7f94a97
(`reorder_release` compares the time waited with the REORDER_TIMEOUT in use). The thirteenth
session's: commits 819ff3e, 44109f0, d7af2d4 and cc14a0d (the tunnel epoch protocol of P22:
link echo bits and the settle time in `tunnel_epoch`, the withheld offer, reset hold, echo report
and phase id after a pclk reset in `port_link` and `port_rx`, cells only to ports whose link has
carried the epoch), 31ebe77 (`fte_port` drops a head or tail request taken as its pclk side enters
reset, which the later link-up after a reset exposed in `ports_alone`) and a49ea2b (the transmit
FIFO's read slot in four copies, for port_route_7's setup misses into the CRC). The fourteenth
session's: commit 352a004 (`port_rx` keeps a waiting event with the echo only while its epoch is
the port's valid copy, C19). port_route_9 and top_route_11 are the layouts of this RTL.

## Targets and results

Layout figures come from the partition's ninth pass ([port_route_9](runs/port_route_9.rst): RTL
352a004, flow of db8cc67, sign-off at that checkout) and the top's eleventh pass
([top_route_11](runs/top_route_11.rst): RTL 352a004, stages at d0117e8's configuration with early
partition views, final stage from the hold stage, sign-off and own checks with port_route_9 at the
checkout of c53d346), unless a row names an earlier pass, whose figure comes from that pass's
record. Bench, mutant and coverage figures come from these sign-off runs.
Timing is at SS unless named. Each run record in [runs/](runs/README.rst) names its commit.

| Target | Required | Measured | Status |
|---|---|---|---|
| Cell rate, each direction | 760 cells per 1000 core cycles | 786 (bench workload) | met in RTL simulation |
| Cell rate at FIFO depth 3 to 6 | 760 | 786 at each depth (depth sweep with assertions) | met in RTL simulation |
| Partition size | about 25,000 cells | 25,325 synthesized in the ninth pass (25,323 in sign-off's count; 25,063 in the sixth), 28,554 standard cells routed | near the estimate |
| Top size | about 44,000 cells (the specification's estimate, corrected from the requirements' 14,000 after the first synthesis, with its reason) | 44,799 synthesized in top_route_11, 61,025 standard cells routed | near the estimate |
| Partition timing, 1.0 GHz with OCV | setup and hold at every corner and mode | port_route_9 at sign-off: setup +6.8 ps, hold +3.1 ps at every corner and mode, `txc_level` +12.5 ps against the derived 750 ps budget (the third attempt; port_route_8 -2.6 ps, port_route_7 -0.15 ps; the sixth pass passed only against a loosened 740 ps) | met |
| Top timing | the same | top_route_11 at sign-off: setup -69.7 ps at SS on 41 endpoints from u_port3's `txc_ready` into u_tx_ingress and u_tx_sequencer, every other setup item met; functional hold met inside the top; shift-mode output hold -0.11 ps at FF on `csr_rdata[3]`; PIPE ports -343.2 ps setup and -331.7 ps hold against the ideal edge (P15, tool). Flat timing (own check, both routed levels): func SS setup -97.6 ps on the same path, func FF hold -4.0 ps (u_port1's rxc_tag into u_rx_merge), shift hold -2.2 ps TT and -7.2 ps FF (scan_in[0] into u_rx_egress); PIPE paths met (outputs +114.9 ps setup, inputs +45.3 ps hold at SS) | open |
| Setup and hold uncertainty | 30 ps, 8 ps | in both modes' constraints | met |
| PIPE, core stream and register budgets | 400, 450/500, 2000 ps | in the constraints; partition's port checks pass; at the top the PIPE ports meet them in flat timing at SS, TT and FF (top_route_11: inputs +274.4 ps setup, +45.3 ps hold; outputs +114.9, +131.8 at SS) | met flat; the command's top item open (P15, tool) |
| Clock insertion delay and skew | 600 ps, 100 ps, flat | flat (top_route_11 with port_route_9), func SS: core_clk over the 19,272 registers of both levels 452.4 to 543.1 ps (skew 90.6), the reorder macros' clock pins up to 33.1 ps ahead of the earliest register, as scheduled (specification, Clock trees); TT skew 73.9; pclk skew 34.8 ps within each partition, insertion within 600 | met (own check clock_tree) |
| Clock-pin slew | 60 ps at TT | partition met (port_route_9 sign-off); top 61.3 ps on 3 of 12,677 pins at TT in top_route_11 (top_route_10: 71.2 ps on 2), tx_spray port registers behind their port's clock gate; port skew met at sign-off | partition met, top open |
| Hold buffers | under 8% of cell area per level | partition 2.67% in port_route_9 (in-domain 0.85, SRAM pins 0.00, boundary 1.46, scan shift 0.36); top 4.29% in top_route_11 (in-domain 0.98, SRAM pins 0.01, partition boundaries 1.97, scan shift 1.34), each buffer classed by what its chain connects | met |
| SLVT share | at most 35% of cells | partition 7.2%, top 6.3% (port_route_9, top_route_11, own check cell_mix) | met |
| Partition utilization | 56% at placement | 54.9% placed, 59.0% routed in port_route_9 (own floorplan check, which judges the placed figure within 1.5 points); top 52.5% placed | met |
| Channels between partitions | at most 8 um | 7.776 um | met |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.24% VDD, 0.32% VSS at 27.0 mW of workload power (port_route_9); top 1.19% VDD, 1.57% VSS (top_route_11 sign-off, limit 2%) | met |
| DRC, LVS | clean | both levels clean at the sign-off of port_route_9 and top_route_11 | met |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 19 of 20; partition 28 of 30, 19 of 20 (sign-off of top_route_11 and port_route_9, RTL 352a004). Five survivors stay, each a hold or clear count of a crossing FIFO's reset handshake or the epoch FIFO's full flag, which the minimum reset length covers (bench record, Mutants) | met |
| Coverage | 90% of lines and branches | partition 99.65% of lines, 99.30% of branches (port_route_9's sign-off); top's coverage check passes at top_route_11's sign-off (top 99.8% and 98.8% at commit 1b3168d) | met |

## What is closed and what is open

Closed: the specification with its derivations, reset rules and floorplans (doc/), the design
review table (R1 to R11, P1 to P24), the Python reference model, the Murphi models, the RTL of both
levels (frozen; each change since has its reason in its commit), the self-checking bench with twelve runs,
its mutant and coverage bars at both levels (met on the current RTL), the four-state reset check, the scan shift simulation
on both routed levels, the constraints of both levels in both modes, both levels from RTL to GDS
with the partition's routed views, the partition's sign-off (**SIGNOFF PASS**, sixth pass with the
transmit level table; runs/signoff.csv now holds port_route_9's run), the top's sign-off runs of its third and fourth passes and
of top_route_5 to top_route_7, the top's hold stage by threshold flavor, the partition's pins
frozen for the routed top, a transition limit on the partition views' pins, and the project's own checks (`make checks`: flat timing, flat clock
insertion, skew and slew, SLVT share, hold-buffer shares, floorplan, and the proof behind the
shift-mode hold exceptions, and the listing of every endpoint under a 'tool:' row), each seen
to fail on a bad input (`make checks-faults`); shift-mode port budgets derived from what the PHY,
the tester and the neighbouring logic do while the chains shift (specification, Shift mode); the
reset test table (doc/reset_tests.rst) with its new bench checks; the integration notes; and the
hand-off views with their manifest and own checks (`make handoff`, `make handoff-check`); the
routed-database ECO stage, back in the chain (netlist edits from the level's configuration,
hold in both modes, the whole top routed again from its global route), and on its layout the
own checks clock_tree, floorplan, hold_share, cell_mix and shift_unselected and the routed scan
shift of both levels.
In the fourteenth session: case C19 of the tunnel epoch protocol (P23) mended in the RTL and the
link model, with a bench phase and the held-event run (`make event-hold`); the partition's
derived 750 ps budget met at sign-off on its third attempt (port_route_9); the first top layout
of the current RTL (top_route_11) with its sign-off, own checks and the hold-buffer classes of
item 7b.
In the thirteenth session: the tunnel epoch protocol (P22), with its link model runs and mutants,
the bench's peer on the same rules, the four cases and the link model's counterexamples C12 to
C18 in the bench's runs, the mutant and coverage checks measured again at both levels, and the
design review rows P22 to P24.
In the twelfth session: the four faults of the link, the epoch change and the reorder timeout named
above, mended with a bench phase each; the register port's request and read words bounded as
crossings in both modes' constraints of the partition (their hold had been repaired as if
synchronous, and the flat shift-mode hold miss inside u_port1 lay on them); the hold-buffer record
classed by what each buffer's chain connects (a partition's pin counts as a boundary, and the
shift-mode buffers are classed like the others); and the documents' statements on the register
port at reset, received heads, test_mode, the level's path and the rules a reader could not find.

signoff 1.6d counts each port budget from the mean clock arrival at the level's own registers,
and that measure leaves hardened blocks out. The top has no pclk register of its own, so the
command counts the budgets of the top's ports on pclk clocks from the ideal pclk edge: the PIPE
inputs and outputs, short by up to 310.3 ps in top_route_7 (review P15), and in the functional
mode the scan ports of the four pclk chains. These items stand in signoff/pending as 'tool:'
rows (tried again on top_route_11 in the fourteenth session: -343.2 ps, still from the ideal edge), and flat timing,
which counts the same budgets from the partitions' registers, stands in for them and must pass.
Since a row covers a whole item, `make checks` lists every endpoint that misses under each
'tool:' row (build/checks/tool_rows.txt) and fails on any that is not a pclk port path, the ports
being those that the run's own constraint table gives a pclk budget without a reference pin. On
top_route_11 it passes: every endpoint under those rows is a pclk port path (403 PIPE outputs at
SS, 532 inputs at each corner); on top_route_10 it had found 4 write-data inputs of u_reorder_ram4
at FF hold.

Open, each with its figure in signoff/pending or the run records:
- four of the link model's 26 mutants pass their runs (`make -C murphi mutants` fails on them):
  the two echo rules of C15 and the two rules that take a port UP only with its echo and DOWN
  when its copy changes. The specification's link model section says what is known of why; the
  rules are kept.
- the bench's time: the twelve runs took 25 to 31 s of CPU at the top and 24 to 26 s in the
  partition in two sign-off runs under load (bench record), inside the 40 s that the command
  names for gatesim and mutants to stay quick, but close enough that a longer run needs care.
- five mutants survive the draws (two at the top, three in the partition): the hold and clear
  counts of the epoch, event and transmit FIFOs' reset handshakes, and the epoch FIFO's full
  flag, whose changes the minimum reset length and the FIFOs' round trip cover, so that no legal
  test shows them (bench record, Mutants). They are listed, not removed.
- the partition, port_route_9 ([port_route_9](runs/port_route_9.rst)): slew over 0.32 ns on 24
  pins of five nets from the transmit FIFO's read multiplexer to the u_tx stage registers (0.618
  ns at SS), routed some 200 um round the replay macros because the corridor under them was full
  at global route. The ECO stage's repeaters mend the slew (port_route_9e), but its whole route
  of the partition costs 4 to 16 ps of setup; an ECO that routes only the changed nets, or a
  floorplan that leaves the corridor room, is the next step. Its sign-off is otherwise clean.
- the top, top_route_11 ([top_route_11](runs/top_route_11.rst)): setup -69.7 ps at SS on 41
  endpoints from u_port3's `txc_ready` into u_tx_ingress (flat -97.6 ps), where the capture
  registers sit on the earliest leaves of a core_clk tree of 82.3 ps skew and 197 ps of buffered
  wire cross the top; shift-mode output hold -0.11 ps on `csr_rdata[3]`; slew up to 0.448 ns on 24
  pins (the top's drivers of the partitions' `txc_data[68]` and `[94]`); clock-pin slew 61.3 ps on
  3 pins at TT; the partition LEF item, because the layout was made on early partition views (the
  ECO stage now swaps in the current abstract, top_route_11e, not finished); flat
  hold -4.0 ps at FF (func) and -7.2 ps (shift). The ECO stage did not run on it, and the hand-off
  views and their checks were not made for it. A second top pass on the
  routed partition views, with the ECO stage, is the next work.
- the ECO's netlist edits mend top_route_10's layout; their causes are still in the flow for
  the next pass: the clock slew stage puts its buffer midway between the driver and the centre
  of the far loads, which fails when those loads lie on both sides (flow/scripts/clock_slew.tcl),
  the scan clock's leg to the core_clk multiplexer shares a BUFx2 with the far pclk legs, and
  nothing keeps a synchronizer's stages together in placement. The flow's constraints already
  leave the pclk scan inputs' functional hold to flat timing (flow/fte_top/flow.sdc).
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
- release 1.0 (issue 18) is not made: it needs both levels signed off from one clean `make
  signoff`, whose time has not been measured.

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
| `make event-hold` | the bench's core_reset run with port 1's event path held, which shows link model case C19 (in CI) |
| `make event-hold-fault` | the same run with the waiting-event rule before its mend, which must report errors |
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
