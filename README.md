# Tombolo-FTE

Tombolo-FTE is the fabric TLP tunneling engine of a multi-host PCIe fabric switch. It takes host
TLPs from the switch core on a 512-bit stream, cuts them into 64-byte cells, numbers and
credit-checks them per source-destination pair and sprays them over four x4 fabric links. Each
link port adds a header with piggybacked acknowledgements, credits and a CRC-32, keeps every cell
in a replay buffer until the far end acknowledges it, and on receive checks the cell and crosses
it into the core clock. The top puts each pair's cells back in order in a reorder buffer and
releases them to the core. The design is SystemVerilog for ASAP7 at a 1.0 GHz port clock, built as
the partition `fte_port`, hardened once and placed four times, and the top `fte_top`.

![fte_top after placement: four partitions along the PHY edge, the reorder SRAMs below them](runs/fte_top_placed.png)

The design is **not signed off**. Both levels are placed. The partition has been taken to GDS
and through a first sign-off run, which failed on setup, hold, slew and clock checks (run record
[port_route_1](runs/port_route_1.rst)); the top has no clock tree or routing yet.

## Targets and results

Synthesis, placement and routing figures come from the RTL of commit a452e72, which differs from
the current RTL only by the phase id hold of commit 566d6b6. Bench, mutant and coverage figures
come from commit 8c0b3d3. Each run record in [runs/](runs/README.rst) names its commit. Timing is
at SS.

| Target | Required | Measured | Status |
|---|---|---|---|
| Cell rate, each direction | 760 cells per 1000 core cycles | 786 (bench workload) | met in RTL simulation |
| Cell rate at FIFO depth 3 to 6 | 760 | 786 at each depth (depth sweep with assertions) | met in RTL simulation |
| Partition size | about 25,000 cells | 25,550 synthesized, 25,732 placed | near the estimate |
| Top size | about 14,000 cells | 44,002 synthesized | three times the estimate, open |
| Port clock and core clock | 1.0 GHz at SS with OCV | placement with ideal clocks: WNS +11.9 ps partition, +3.2 ps top; routed partition: setup -187 ps at SS, hold -70 ps | open |
| Setup and hold uncertainty | 30 ps, 8 ps | in both modes' constraints | `signoff --early` passes |
| PIPE, core stream and register budgets | 400, 450/500, 2000 ps | in the constraints | `signoff --early` passes |
| Clock insertion delay and skew | 600 ps, 100 ps | partition alone: pclk 240 to 358 ps at SS, 118 ps of skew; top not built | open |
| Hold buffers | under 8% of cell area per level | partition 7.43% (in-domain 1.04, SRAM pins 0, boundary 1.21, scan shift 5.18); top not built | partition met, top open |
| SLVT share | at most 35% of cells | 5.7% partition, 5.5% top | met at placement |
| Partition utilization | 56% | 54.9% | within the 1.5-point tolerance of the floorplan check |
| Channels between partitions | at most 8 um | 7.776 um | met |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.37% at 28.0 mW of workload power; top not analysed | partition met |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 15 of 20 | met, no margin on the first bar |
| Coverage | 90% of lines and branches | 99.8%, 98.8% | met |

## What is closed and what is open

Closed: the specification with its derivations and reset rules (doc/), the design review table,
the Python reference model and its vectors, the Murphi link and reorder models, the RTL of both
levels, the four-state reset check and the scan shift simulation of both placed levels, the
self-checking bench with twelve runs, its mutant and coverage bars and the depth sweep, the
constraints of both levels in both modes, the flow through placement of both levels with its floorplan check, and the partition's
stages to GDS (clock tree, routing, fill), whose first run meets the hold-buffer budget (7.43%),
the partition's IR-drop share (0.37%), DRC and LVS.

Open: the partition's timing, slew and clock-slew misses after routing and its own mutant draw
(25 of 30); a rebuild of the partition from the current
RTL; the top's clock tree, routing, GDS and sign-off run; flat timing across the levels; the
insertion-delay and skew targets and the top's hold-buffer and IR-drop figures; the top's size,
which is three times the estimate, and the planned cell counts of the locked limits, which
are twice the requirements' estimates (both in signoff/pending). Every failed item of the partition's sign-off run stands in
signoff/pending with its figure.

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
| `make flow-place-port`, `make flow-place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make flow-check-port`, `make flow-check-top` | constraint, supply, placement and floorplan checks of a placed level |
| `make flow-final-port`, `make flow-views-routed-port` | the partition from placement to GDS, and its routed timing views |
| `signoff run signoff/fte_port.toml` | the partition's full sign-off run on the routed database |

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
| tests/cases/ | vectors written by model/gen_vectors.py |
| flow/ | ORFS configuration, constraints and the Tcl stages of both levels |
| signoff/ | the sign-off configuration of each level, its locked limits and the pending list |
| scripts/ | the project's own checks |
| doc/ | specification, interface, integration notes and the design review |
| runs/ | run table, run records and layout pictures |
