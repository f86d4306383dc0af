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

The design is **not signed off**, and no layout of the top is of the current RTL. In the
twelfth and thirteenth sessions the RTL of both levels changed for five faults of the link, the
epoch change, the reorder timeout and the tunnel epoch protocol, each with a bench check that
fails on the RTL before the mend. The tunnel epoch protocol (review P22) no longer lets the two
engines settle on different epochs: the engine counts a peer's reset request only over a link that
has carried its epoch, or on any link once a settle time has passed, a port withholds its offer
while another link can still replace it, and after a reset a port waits a reset hold before its
first INIT (specification, Tunnel epoch and core reset). The link model checks the new rules with
the ports' epoch copies, echo and epoch_wait, and the bench's core_reset run passes its four cases
at both levels, so the mutant and coverage checks run again and pass (figures in the table). The
link model's run with late event crossings and two core resets found case C19 (review P23): an
event that waited at a port held back the report of the port's echo at a new epoch. A waiting
event with the echo is now kept only while its epoch is the port's valid copy (commit 352a004),
every run of `make model` passes, and `make event-hold` shows the case in the bench with port 1's
event path held, failing on the old rule (`make event-hold-fault`).
The partition's budget on `txc_level` and `link_up_core` is back at the derived 750 ps. Its
second attempt at that budget, port_route_8 on the current RTL ([port_route_8](runs/port_route_8.rst)),
is routed on its RTL and misses the budget again: its sign-off (`signoff run
signoff/fte_port.toml --record`, SIGNOFF FAIL) reads `txc_level[1]` 2.6 ps short, shift-mode hold
1.1 ps short at FF on one `txc_data` input, and slew over 0.32 ns on 20 pins of one net whose
repair buffer the level group's placement had pushed 70 um from its loads; every other group
passes, DRC and LVS among them. A third attempt, and with it the top's new layout, is the next
work.
The partition's sixth pass ([port_route_6](runs/port_route_6.rst), RTL before these changes) ends
in **SIGNOFF PASS** only against the loosened 740 ps budget, with setup +6.9 ps and hold +0.14 ps
at every corner and mode. The top's last layouts, top_route_10 and its ECO'd top_route_10e
([top_route_10](runs/top_route_10.rst)), are of the RTL of commit 67f82b9: on top_route_10e the own
checks clock_tree, floorplan, hold_share, cell_mix and shift_unselected pass and the routed scan
shift passes on both levels, flat timing fails on -27.7 ps at SS on u_port0's `txc_level` into the
sequencer and -11.8 ps of shift-mode hold at FF inside u_port1 (on the register port's crossings,
now bounded in the partition's constraints), and its sign-off ran with `--only` for timing,
electrical, clocks, constraints, placement, IR and equivalence. The PIPE budgets, which the command
can only count from the ideal edge (review P15, 'tool:' rows), stand in for the top as before,
and flat timing passes on the PIPE paths in the functional mode.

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
FIFO's read slot in four copies, for port_route_7's setup misses into the CRC). No layout of the
top has been made from them.

## Targets and results

Layout figures come from these runs: the partition's eighth pass (port_route_8, RTL and flow of commit 55bbc11 with the partition sources of 44109f0, sign-off at the checkout of ca92504) where a row names it, the partition's sixth pass (run port_route_6, RTL aa9a7cd,
the fifth pass's placement of commit 54161a3, stages from the tree on and sign-off of d275bfe;
signed off again at commit 5d2c6be), and the top's tenth pass ([top_route_10](runs/top_route_10.rst):
RTL 8b80a86, every stage from synthesis at commit 5d2c6be's configuration, sign-off and own
checks at the checkout of commit da56ece), and its ECO'd layout top_route_10e (top_route_10 to
its hold stage, then the ECO stage of commit 582ace0; own checks and the `--only` sign-off run
at the checkout of commit 31eb3b7). Rows that name top_route_10e take their figures from it. Bench, mutant and coverage figures come from
top_route_10's sign-off run. Where a row names an earlier pass, its figure comes from that
pass's record.
Timing is at SS unless named. Each run record in [runs/](runs/README.rst) names its commit.

| Target | Required | Measured | Status |
|---|---|---|---|
| Cell rate, each direction | 760 cells per 1000 core cycles | 786 (bench workload) | met in RTL simulation |
| Cell rate at FIFO depth 3 to 6 | 760 | 786 at each depth (depth sweep with assertions) | met in RTL simulation |
| Partition size | about 25,000 cells | 25,063 synthesized in the sixth pass (25,289 in the fourth, 25,109 in the third; 28,051 placed there after the tree and hold buffers) | near the estimate |
| Top size | about 44,000 cells (the specification's estimate, corrected from the requirements' 14,000 after the first synthesis, with its reason) | 43,990 synthesized (sign-off's count), 60,027 standard cells routed (top_route_4, top_route_6) | near the estimate |
| Partition timing, 1.0 GHz with OCV | setup and hold at every corner and mode | sixth pass, sign-off PASS against the loosened 740 ps budget on `txc_level` and `link_up_core`: setup +6.9 ps, hold +0.14 ps (-3.1 ps at `txc_level[1]` against the derived 750 ps); trial port_route_7, slack check only: `txc_level[2]` -0.15 ps against 750 ps, read slot into the CRC -10.6 ps, hold +0.33 ps; port_route_8 on the current RTL (sign-off FAIL): `txc_level[1]` -2.6 ps against 750 ps, shift-mode hold -1.1 ps at FF, every other setup and hold item met, read-slot paths +235 ps | open |
| Top timing | the same | top_route_10e (sign-off run with `--only`, no verdict): setup inside the top met at every corner and mode; shift-mode hold met at every corner; functional hold inside the top met by the endpoint counts under the 'tool:' row and in flat timing (top_route_10: -3.0 ps at FF on 4 write-data inputs of u_reorder_ram4); PIPE ports -284.7 ps setup and -322.6 ps hold against the ideal edge on 532 inputs (P15, tool; by reasoning the 528 PIPE inputs and the 4 pclk scan inputs whose hold buffers the ECO took out, not listed: the tool-row listing did not run on this layout). Flat timing (top_route_10e): func setup -27.7 ps at SS from u_port0's txc_level into the sequencer (P17, P21; -21.9 ps on top_route_10), functional hold met (FF +0.1 ps); shift hold -1.8 SS, -8.8 TT, -11.8 ps FF inside u_port1 at unselected CSR crossing D pins (P19), PIPE inputs -0.4 ps at FF | open |
| Setup and hold uncertainty | 30 ps, 8 ps | in both modes' constraints | met |
| PIPE, core stream and register budgets | 400, 450/500, 2000 ps | in the constraints; partition's port checks pass; at the top the PIPE ports meet them in flat timing at SS, TT and FF (top_route_10: inputs +304.7 ps setup, +47.5 ps hold; outputs +159.9, +134.4 at SS) | met flat; the command's top item open (P15, tool) |
| Clock insertion delay and skew | 600 ps, 100 ps, flat | flat (top_route_10e with the sixth-pass partition), func SS: core_clk over the 19,224 registers of both levels 502.1 to 598.4 ps (skew 96.3), the reorder macros' clock pins up to 38.0 ps ahead of the earliest register, as scheduled (specification, Clock trees); TT skew 77.8, FF 69.0; pclk skew 67.9 ps within a partition, insertion within 600; shift mode recorded: core_clk insertion 634.7 ps at SS (top_route_10 760.0), the five trees' registers 367.7 to 634.7 ps | met (own check clock_tree) |
| Clock-pin slew | 60 ps at TT | partition sixth pass met (fifth pass 111 ps on 24 pins; third pass 151 ps on 268); top 71.2 ps on 2 of 12,661 pins in top_route_10 (top_route_8: 76.3 ps on 5); core_clk port skew met at sign-off (top_route_7: 51.3 ps against 50) | partition met, top open |
| Hold buffers | under 8% of cell area per level | partition 2.35% in port_route_8 with the classes by connection (in-domain 0.78, SRAM pins 0.00, boundary 1.21, scan shift 0.36; sixth pass 2.38%); top 5.25% in top_route_10e (in-domain 1.35, SRAM pins 0.06, boundary 1.48, scan shift 2.37; top_route_10 5.24%) | met |
| SLVT share | at most 35% of cells | partition 5.4%, top 6.5% (top_route_10, own check) | met |
| Partition utilization | 56% at placement | 54.9% placed (the placement that port_route_6 kept from port_route_5), 58.7% routed (own floorplan check, which judges the placed figure within 1.5 points); top 52.5% placed (top_route_8) | met |
| Channels between partitions | at most 8 um | 7.776 um | met |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.24% at 26.9 mW of workload power (sixth pass); top within 2% on both rails at sign-off of top_route_10 and top_route_9b, with the grid over the partitions of commit b28fe3b (top_route_8: 2.28% VDD, 2.53% VSS) | met |
| DRC, LVS | clean | both levels clean (sign-off of the sixth pass and of top_route_10), routing check clean | met |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 19 of 20 (commit 31f2922); partition 28 of 30, 19 of 20 (commit 01c2589, and port_route_8's sign-off at ca92504); sign-off's mutant check with `--only`. Five survivors stay, each a hold or clear count of a crossing FIFO's reset handshake that the minimum reset length already covers (bench record, Mutants) | met |
| Coverage | 90% of lines and branches | top 99.8% of lines, 98.8% of branches (commit 1b3168d); partition 99.6%, 99.3% (commit 01c2589); sign-off's coverage check with `--only` | met |

## What is closed and what is open

Closed: the specification with its derivations, reset rules and floorplans (doc/), the design
review table (R1 to R11, P1 to P21), the Python reference model, the Murphi models, the RTL of both
levels (frozen; each change since has its reason in its commit), the self-checking bench with twelve runs,
its mutant and coverage bars at both levels (met on the current RTL), the four-state reset check, the scan shift simulation
on both routed levels, the constraints of both levels in both modes, both levels from RTL to GDS
with the partition's routed views, the partition's sign-off (**SIGNOFF PASS**, sixth pass with the
transmit level table; runs/signoff.csv now holds port_route_8's failing run), the top's sign-off runs of its third and fourth passes and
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
rows (tried again on top_route_10 in the ninth session: -284.5 ps, still from the ideal edge), and flat timing,
which counts the same budgets from the partitions' registers, stands in for them and must pass.
Since a row covers a whole item, `make checks` lists every endpoint that misses under each
'tool:' row (build/checks/tool_rows.txt) and fails on any that is not a pclk port path, the ports
being those that the run's own constraint table gives a pclk budget without a reference pin. On
top_route_10 it finds 4 such endpoints, write-data inputs of u_reorder_ram4 at FF hold of up to
3.0 ps.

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
- the partition's layout of the current RTL, port_route_8, fails sign-off on three items
  (signoff/pending): `txc_level[1]` 2.6 ps short of the derived budget (the second attempt;
  port_route_7 was the first), shift-mode hold 1.1 ps short at FF on one `txc_data` input, and slew
  on one net whose repair buffer the shifted level group displaced. A third attempt is next.
- no layout of the top is of the current RTL (synthesized only, 44,799 cells); it needs a new run
  on the partition's next views, then sign-off, the own checks and the hand-off views again. The
  top's hold-buffer figures by the new classes come with that run.
- top, top_route_10e ([top_route_10](runs/top_route_10.rst), its ECO section): not signed off.
  Its sign-off ran with `--only` for timing, electrical, clocks, constraints, placement, IR and
  equivalence (no verdict; DRC, LVS, routing and the function groups did not run on this
  layout). Open there: slew over 0.32 ns on 13 pins at SS and 6 at TT and FF
  (`u_tx_sequencer.credit_taken_q[1]/SI` 0.419 ns), which the ECO's repair, on wire-load
  estimates, did not see; the clock-pin slew item (top_route_10: 71.2 ps at TT on 2 tx_spray port registers, whose clock net the ECO split), IR drop and the constraint groups, which the run had not reported when it was stopped with this stop (58 min in, in its audit sessions); the PIPE items and, in the functional mode, the pclk
  chains' scan inputs counted from the ideal edge ('tool:' rows, P15, tried with signoff 1.6d
  in ten sessions). The pending row for shift-mode hold is dropped (it passes at every corner).
- flat, own check on top_route_10e: setup -27.7 ps at SS from u_port0's `txc_level` into
  `u_tx_sequencer.seq_taken` and the ingress handshake (-21.9 ps on top_route_10, where the
  scan input's -77.6 ps hid it): the partition's output buffer stands 57 um from its pin (P21)
  and the top's first cell on that net is a BUFx2 with 224.6 ps on its input wire; shift-mode
  hold -11.8 ps at FF inside u_port1 at the D pins of `u_csr`'s request-to-register crossings,
  which scan_en leaves unselected in shift mode and which the partition's shift-mode exception
  list does not name (P19); shift-mode PIPE inputs -0.4 ps at FF.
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
