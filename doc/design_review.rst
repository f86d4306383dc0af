Tombolo-FTE design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it and who were given
only the requirements and the plan. They worked concrete cases through it, recomputed its budgets
and reported only faults that they could show with a failing case. Each fault was checked against
the plan and the kit data, and the plan was then fixed. Rows R1 to R11 are the findings of that
review. Rows P1 to P14 are faults found later in the port rules, the protocol and the derived
budgets, settled and covered in the same way, P15 to P17 faults that the first layouts of the
top showed in the budgets across the partition boundary, P18 to P20 faults that the first
routed top showed in flat timing and in its supply, P21 a fault that the own check of the
hand-off views found in the partition's timing view, and P22 a fault of the tunnel epoch protocol
that the bench's core reset cases showed. The protocol change that mends P22 was reviewed in the
same way, by working its cases through the specification, the RTL and the link model, and rows
P23 and P24 are what that review found.

Bench runs are named as the testbench names them. ``scripts/depth_sweep.sh`` runs the workload at
``FIFO_DEPTH`` 3, 4, 5 and 6, and ``make model`` runs the Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Boundary registers inside the transmit FIFO's pointer loop delay slot reuse to about 11
       cycles. At 0.394 entries per cycle depth 4 then carries 727 cells per 1000 cycles, below the
       760 goal, and depth 3 less.
     - Serious
     - The loop holds only the write, two synchronizers each way and the pointer registers. The
       spray register writes the FIFO storage, and ``tx_spray`` takes the free count from the
       synchronizer side and counts its writes in flight.
     - ``scripts/depth_sweep.sh``, and the loop derived from the RTL in the specification
   * - R2
     - A receive FIFO that publishes a cell only after its CRC check holds each cell for about
       3.35 entries. At depth 3 the second of two back-to-back cells finds no slot and, with no
       ready on PIPE receive, is dropped and replayed.
     - Serious
     - Each entry is published as it is written, and the verdict goes in the second entry's tag.
       ``rx_merge`` drops a failed cell and never stalls a port.
     - ``clean``, which fails on any NAK, CRC error or replay, and the receive FIFO's assertion that
       no write meets a full FIFO, active in ``scripts/depth_sweep.sh``, which builds the bench with
       assertions and runs ``workload`` at depths 3 to 6
   * - R3
     - Publishing a whole cell moves a pointer two places at once, and a Gray count modulo twice
       the depth changes three bits at the wrap for depths 3, 5 and 6. The far side can read a stale
       entry or a wrong level.
     - Serious
     - A 3-bit Gray pointer over eight positions for every depth, at most one step per cycle, full
       at ``FIFO_DEPTH``, with a slot index modulo ``FIFO_DEPTH`` on each side.
     - The FIFOs' assertions that every pointer moves by at most one Gray step per cycle, active
       in ``scripts/depth_sweep.sh``, which builds the bench with assertions and runs ``workload``
       at depths 3 to 6
   * - R4
     - A 9-cell TLP of one pair waits a whole credit loop for its ninth cell with ``tlp_in_ready``
       low, so no other pair enters (about 72 cells per 1000 cycles).
     - Serious
     - ``tlp_in_credit`` gives the core each pair's credit, and the core presents only pairs that
       have credit. P3 gives the signal its final form.
     - ``workload`` with TLPs of 1 to 16 cells
   * - R5
     - One pair sends 8 cells one way. The far end acknowledges them in header-only beats, but its
       advanced head reaches its transmitter after nothing is left to send, and the sender waits
       for credit forever.
     - Serious
     - A pending ACK or head update goes out in an HDR beat when the transmitter has no cell,
       within the acknowledgement bound.
     - ``long_tlp``
   * - R6
     - A pair waits at 8 outstanding cells for one head update, which a CRC-16 error or a port
       reset loses. Only changed heads are offered again, so the pair deadlocks.
     - Serious
     - ``credit_return`` refreshes all 16 heads in turn when no change is pending.
     - ``errors``, which corrupts piggyback fields on a single pair
   * - R7
     - Head 24 arrives over port 0 before head 20 over port 1, and applying 20 takes back 4
       credits.
     - Moderate
     - A head is applied only when it lies after the stored head and no later than the sender's
       next sequence.
     - ``stale_heads``, whose core model fails when a pair's credit count exceeds 8 or a cell is
       taken without credit, and the reorder model
   * - R8
     - Eight cells of an idle pair are lost in a port reset. The receiver holds no later cell, so
       the reorder timeout has no gap to skip, and the sender has no credit.
     - Serious
     - After a link-down event the sender sends tail beats with every pair's next sequence, and
       the timeout skips to the oldest cell present or to the tail.
     - ``pclk_reset``, the link model
   * - R9
     - After a core reset an old cell still in flight on another link arrives after the peer has
       discarded its state and is taken as a new cell with the same sequence.
     - Serious
     - A 2-bit tunnel epoch in INIT and in every header, and cells and head updates of another
       epoch are dropped.
     - ``core_reset``, the link model
   * - R10
     - With a scan clock multiplexer inside each partition, the two sides of the level boundary
       are on different trees in shift mode. About 1,140 boundary hops per partition then need
       about 45 ps of hold delay at FF, about 6% of the top's cell area.
     - Serious
     - Clock multiplexers only at the top's clock roots, so the partitions' trees are the same in
       both modes.
     - Flat timing in shift mode at FF, not run yet. Hold-buffer area by class, recorded for the
       routed partition (boundary 1.21%, scan shift 5.18%) and not yet for the top
   * - R11
     - Both replay macros have all pins on the left edge on M4 and the partition routes to M5, so
       with both in R0 the second macro's 139 pins detour round a 42 um block.
     - Moderate
     - One macro is mirrored, and both pin edges face a shared channel of about 8 um that holds
       their input registers.
     - Placement, global route (no overflow) and detailed route of the partition, and the
       floorplan check of macro orientation. Nets that cross the macros still detour on M5 (the
       partition's first routed run)
   * - P1
     - A core reset reaches the peer as a tunnel reset request on each of the four links, and the
       peer advances its epoch once per link, discarding state each time, while the resetting end
       adopts the first epoch offered.
     - Serious
     - A request counts as a new reset only on a link that has echoed the current epoch, and the
       resetting end stops sending the flag once it has adopted an epoch.
     - ``core_reset``, ``min_reset``, and the link model (case C6), in which a peer without the
       echo rule advances on every repeated INIT and wraps back to the old epoch
   * - P2
     - ``pipe_tx_ready`` is registered before the transmit pipeline. With a same-cycle ready, the
       beat presented in the PHY's idle cycle is not taken and is lost.
     - Serious
     - ``pipe_tx_ready`` is two cycles of advance notice. Low in cycle t means the PHY takes no beat
       in t + 2, and the port holds ``pipe_tx_valid`` low in t + 2. The PHY's behaviour must be
       confirmed at integration.
     - ``dense_ready``, whose PHY model fails on a beat two cycles after ready low
   * - P3
     - The credit bit of a pair falls a cycle after its eighth cell. A core that registers its
       choice of pair offers a ninth cell, and ``tlp_in_ready`` stays low for a whole credit loop
       with all 16 pairs blocked behind it.
     - Serious
     - ``tlp_in_credit[p]`` pulses once per returned credit, each pair starts at 8 after a core
       reset, and the core counts.
     - ``workload``, ``long_tlp``, with a core model that registers its choice and counts
       pulses
   * - P4
     - Engine B holds epoch 1 when engine A's core reset reaches it as a tunnel reset request on
       links 0 and 1. The request on link 0 is counted and B moves to epoch 2, but the port of link
       1 still holds the copy 1 and offers it. A adopts 1 and stops requesting, and every cell and
       head between the two engines is then dropped as another epoch.
     - Serious
     - A port that passes a request which the engine will count enters epoch_wait and offers
       nothing until its copy changes. An engine without a valid epoch acts only on INITs that
       answer its current phase.
     - ``core_reset``, which resets the core while the peer's offers of the old epoch are still on
       the link, requires that they reach the port during its reset hold and that both ends meet at
       the advanced epoch, and the link model (case C10)
   * - P5
     - Port A goes UP while copies of B's INIT, sent before B had A's acknowledgement, are still on
       the link. Any valid INIT in UP sent A back to INIT, A's new INIT then sent B back, and the
       two ends could take turns in INIT without end. Ignoring every INIT with ack = 1 in UP ends
       this, but a port can then go UP on an INIT that answered its previous phase and ignore a
       peer that still waits in INIT.
     - Serious
     - INIT phases carry a 1-bit id and echo the peer's id. Only an INIT that echoes the current id
       is an answer. In UP only a new id or ack = 0 restarts the link, and a copy from the finished
       handshake with up = 0 gets one INIT in reply.
     - ``pclk_reset`` and ``min_reset``, which restart links in traffic at the bench's link
       latency of 32 ns, ``errors``, which loses the last INIT of a handshake from each end, and
       the link model (cases C1 and C3 of the specification)
   * - P6
     - Engine B counts A's request on link 0 and moves from epoch 1 to 2. A's request on link 1
       reaches B's top before link 1's copy has changed, with the echo that link 1 set for epoch
       1, so one core reset is counted twice and the state of epoch 2 is discarded.
     - Serious
     - With a request the port reports its own copy of the epoch and the echo of that copy, and the
       engine counts the request only when that copy is its current epoch.
     - ``core_reset``, which fails unless the peer advances its epoch exactly once per core reset
       and TUNNEL_RESETS rises by one
   * - P7
     - A port reset loses 8 cells of an idle pair, and the TAIL beat that carries the pair's next
       sequence meets a CRC-16 error. Tails were sent once per link-down event, so the far end
       never skips the lost cells and the pair has no credit again, as in R8.
     - Serious
     - ``credit_return`` sends owed tails first and then refreshes heads and tails of every pair in
       turn. A tail equal to the receiver's head changes nothing.
     - ``pclk_reset``, which corrupts every TAIL beat until after the owed tails are sent, and
       the link model (case C4)
   * - P8
     - Derived from the RTL, the transmit FIFO's slot loop through ``tx_spray`` was
       6 + phi1 + phi2 cycles (7 to 8), not 5 to 6 as R1 assumed, because the ``txc_level`` output
       register and the spray register each added a cycle. Depth 3 then carried 0.375 entries per
       cycle in the worst phase against 0.394 needed, about 750 cells per 1000 cycles.
     - Serious
     - ``txc_level`` is decoded straight from the pointer registers with no output register, so the
       loop is 5 + phi1 + phi2 (6 to 7) and depth 3 carries 0.429 in the worst phase. The boundary
       path through ``txc_level`` is the one that carries logic on both sides.
     - ``scripts/depth_sweep.sh`` at depths 3, 4 and 6 (786 cells per 1000 cycles each), the
       FIFO's assertion that no write meets a full FIFO, and the loop derived in the specification.
       ``workload`` at depth 3 with every pclk edge moved onto a core_clk edge, the worst phase,
       gave 750 before the fix and 787 after.
   * - P9
     - Two core resets close together while link 3 initializes. Port 3 toggles its 1-bit phase id
       twice and is back at the id of the phase before last while the peer's answers to that
       phase, which offer the epoch the peer has since left, are still on the link. The fresh
       engine takes one as an answer and adopts the stale epoch, and the two ends never agree
       again.
     - Serious
     - A port takes a new phase id only after the peer has echoed the current one with ack = 1,
       and waits in DOWN until then. An id that no INIT has carried, or that the peer has not
       echoed within 255 pclk cycles of the last INIT that carried it, is kept for the next phase.
     - ``core_reset``, whose last case resets the core a second time as soon as port 3 has started
       the phase of the first reset, and the link model (cases C5 and C7)
   * - P10
     - After A's core reset, B offers its old epoch in INIT before anything from A has arrived. A
       adopts it and never sends tr = 1, so B keeps its pair state, and A's new cell 1 is taken as
       cell 1 of the old session.
     - Serious
     - An engine without a valid epoch adopts an offer, or advances as a fresh end, only from an
       INIT that answers its current phase.
     - ``core_reset``, and the link model (case C2)
   * - P11
     - A pair's reorder timeout expires in the cycle in which a cell of that pair inside the skipped
       range is written. The head passes the slot, its valid bit stays set, and the cell is later
       released in place of a later sequence number.
     - Serious
     - A skip of a pair gives up when a cell of that pair is written or released while it is in
       flight, and is taken again later.
     - The reorder model (case R-C1). The bench makes skips but does not force this meeting.
   * - P12
     - A tail that is never retired lies after the head again once the head has moved on by half
       the sequence space, and a later timeout skips far past the sender's next sequence, which
       kills the pair.
     - Serious
     - A tail is live only until the head reaches it.
     - The reorder model (case R-C2)
   * - P13
     - A pair's head advances in the cycle in which its changed flag is cleared. The older head is
       offered and the sender waits for credit for ever.
     - Serious
     - Setting the flag wins over clearing it.
     - ``long_tlp``, and the reorder model (case R-C3)
   * - P14
     - A port that kept its phase id after the ID hold expired, with the hold counted from the first
       INIT of a phase, found the hold already expired in the next phase. A core reset let it leave
       DOWN while the peer's answer to that id was still on the link, and it adopted the old epoch
       while the peer moved on. The tunnel stalls.
     - Serious
     - The hold restarts at every INIT that the port sends.
     - The link model (case C7) and ``core_reset``
   * - P15
     - The top has no pclk register. Its PIPE budgets count from the mean arrival at the
       partitions' pclk registers, 250 ps or more behind the top's pclk pins, but the top sees the
       partitions only through their views and times the PIPE ports against the ideal clock edge.
       After the top's clock tree, every PIPE input missed hold by about 240 ps and every PIPE
       output missed setup by about 290 ps, while against the registers' mean both have margin.
     - Serious
     - None in the design. The top's flow takes no hold repair on PIPE inputs, and the PIPE
       budgets are judged by flat timing over both netlists, where the partitions' registers are
       seen. The top's sign-off items on these ports stand in the pending list as 'tool:' rows,
       which cover whole items, so every endpoint that misses under them is listed after each
       sign-off run and any that is not a pclk port path fails the listing (10 on top_route_7:
       scan_out[2] at SS and 9 small hold misses at FF; 6 scan hops at FF on top_route_8). The
       pclk chains' scan ports in the functional mode are pclk port paths too, with their budgets
       counted from the ideal edge in the same way, and the listing reads those ports from the
       run's own constraint table.
     - Flat timing (``make checks-flat-timing``) in both modes at SS, TT and FF, and the listing
       of the 'tool:' rows' endpoints (``make checks-tool-rows``)
   * - P16
     - The top CSR's configuration words and request bits cross from reg_clk into core_clk, and the
       response word back, with no bound. After the tree, with reg_clk at about 170 ps and core_clk
       at about 550 ps, they missed hold by up to 415 ps, and hold repair would have filled them
       with delay.
     - Moderate
     - Each is bounded by set_max_delay 1.0 ns with -ignore_clock_latency and has no hold check,
       with its reason in the SDC; the crossing check lists them as qualified.
     - ``registers``, and the sign-off crossing check of the top
   * - P17
     - ``txc_level`` leaves the partition 560 ps after its clock pin (the partition's internal
       latency, the Gray-to-binary conversion and the subtraction), and ``tx_spray`` and
       ``tx_sequencer`` take another 570 ps before ``next_seq``. After the top's tree the path
       missed setup by 60 ps at SS.
     - Serious
     - Open. Hanging the partitions' core_clk earlier than their internal latency would buy the
       margin at the cost of hold on the other boundary paths; registering ``txc_level`` costs a
       cycle of the slot loop (P8). In the top's fourth pass at global route, balance rounds that
       lifted the partitions' clock pins left -437.7 ps before repair and -385.1 ps after it,
       with hold at the partitions' transmit-row inputs near -200 ps at FF; the rounds now leave
       the pins where the tree stage hung them: -218.8 ps before repair (run record
       top_route_4). Routed, that pass's sign-off read -168.4 ps on 274 endpoints, every one
       from u_port3's ``txc_level`` (into ``next_seq``, the credit counters and the ingress
       handshake), the only setup misses left inside the top; the flavor stage after detailed
       route left their worst slack where it was (run record top_route_4). A trial fifth pass of
       the partition registered the level a cycle early for each read-pointer value, with a
       bench assertion that it equals the pointer formula in every cycle: the level left 157 ps
       earlier and the top's worst setup went from -168.4 to -69.1 ps (flow), now on u_port3's
       ``link_up_core``, but that partition layout failed its own sign-off (hold and clock-pin
       slew at the replay prefetch gates), so the change was reverted (run record
       port_route_5). The partition's sixth pass brings the table back, with its clock gates
       copied at 30 um so that the prefetch leaves keep three copies each, and ``link_up_core``
       under the level's budget: it signs off (SIGNOFF PASS, run record port_route_6). On it the
       top's sign-off reads -30.2 ps on 37 endpoints, none of them from ``txc_level`` any more:
       the worst starts at the CSR's ``cfg_spray_enable`` (run record top_route_6). Flat timing
       reads -99.6 ps on a new path, ``txc_valid`` from the top into the level table over a top net
       with 831 ps of slew at u_port3's pin, which the partition's view, with no transition
       limit on its inputs, did not show. The views now carry that limit, and sign-off's
       electrical check lists the slow partition inputs (run record top_route_7); P17 stays
       open until the top is repaired and routed again with it. The -30.2 ps paths start at two
       slow bits, the CTRL spray enable and the partitions' ``link_up_core``, that reached the
       port choice across the die in one cycle. ``tx_spray`` now registers its port enables
       beside the choice, so that a link change or a CTRL write takes effect one core_clk cycle
       later, as the specification's transmit path states (commit 0577f80). Laid out in the
       top's ninth pass with the core_clk trunk, the sign-off read -97.7 ps on 223 endpoints,
       again all from u_port3's ``txc_level``, now through the take decision into every pair
       counter of ``tx_sequencer``: the take crossed the die twice and then ran through each
       12-bit counter's carry chain (run record top_route_9). ``tx_sequencer`` now registers the
       take of each pair and applies it a cycle later, with every output the same in every
       cycle, which ``make seq-equiv`` proves by k-induction against the earlier form (commit
       8b80a86); at the tenth pass's global route the core_clk group reads +22.6 ps (run record
       top_route_10), and its sign-off meets setup inside the top at every corner (+7.6 ps).
       Flat timing still reads u_port0's ``txc_level`` into ``seq_taken`` and the ingress
       handshake at -21.9 ps at SS on top_route_10 and -27.7 ps on top_route_10e: the level
       leaves output939 57 um from the pin (P21) and the top's first cell on that net is a
       BUFx2 with 224.6 ps on its input wire, and the partition's register launches 81 ps after
       the top's captures. Open.
     - Top sign-off setup at SS and flat timing; ``make seq-equiv``
   * - P18
     - Every FIFO word is written on one clock and read on the other, and the partition's
       constraints timed those paths as if pclk and core_clk were one clock. Inside the partition the
       two trees are balanced and the paths passed; in flat timing of the routed top, where core_clk
       reaches the partitions some 240 ps after pclk, the receive rows missed hold by 237 ps.
     - Moderate
     - Each word is written before the pointer that publishes it crosses and held until the pointer
       that frees it crosses back, so the constraints give the words a 1 ns bound without clock
       latency and no hold check, with that reason in the SDC.
     - Flat timing (``make checks-flat-timing``) in func mode; the pointer assertions in the bench
   * - P19
     - In shift mode one scan clock drives every tree. At the top the core_clk and reg_clk trees,
       and inside each partition the pclk and core_clk trees, stand some 200 to 240 ps apart, so
       paths that cross domains in func mode, into the top CSR's qualified values and into
       synchronizer first stages, miss hold in shift mode by up to 165 ps.
     - Moderate
     - scan_en holds every scan flop's SE pin at 1 while the chains shift, so the D pins at those
       crossings are not selected and their hold has no meaning in this mode. The top's
       shift-mode constraints take the hold check off the synchronizer first stages' D pins and
       off the D pins on the CSR values' paths, and ``scripts/shift_unselected.tcl`` proves on the
       routed netlist that every pin so listed is the D pin of a scan flop whose SE pin scan_en
       drives through buffers alone (it fails on SI pins put in the list, and on a flop with SE
       tied high). On the first routed top, shift hold went from -160.9 ps to -21.7 ps at SS.
       The remaining shift misses are real shift paths (scan ports and the CSR outputs), which
       the top's flow now repairs in its shift-mode hold stage; on the fourth routed top, with
       that stage, shift hold at sign-off was -13.1 ps at SS and -12.9 ps at FF, at tlp_in_data
       inputs and u_rx_merge's scan hops (run record top_route_4). The top's hold stage by
       threshold flavor after detailed route (``flow/scripts/eco_hold.tcl``) then brought shift
       hold at sign-off to a pass at SS, -0.7 ps at TT on one endpoint and -4.95 ps at FF on 16,
       the same scan hops and inputs, which no further flavor change closes (run record
       top_route_5). The partition's shift-mode
       constraints do the same for its synchronizer first stages and FIFO words, which pass the
       partition's own sign-off but missed hold by up to 201 ps in flat timing, where the top
       reaches the partition's pclk and core_clk pins some 240 ps apart; the same script proves
       those lists on the partition's netlist (46 first stages, 6,216 data pins). At the top,
       the scan clock reached the core_clk root multiplexer 140.7 ps after its port in shift
       mode, behind two BUFx2, one of which also drove the pclk0 and pclk1 multiplexers 95 um
       away, so the core_clk registers were clocked some 170 ps after the partitions' pclk
       registers and flat shift-mode hold at the stream inputs read -44.4 ps at SS. The
       routed-database ECO puts that multiplexer's scan input on the port buffer's net: in
       top_route_10e the core_clk tree's shift-mode insertion is 634.7 ps (760.0 before), the
       five trees' registers spread 267.0 ps (351.6), and the stream inputs are no longer
       among the flat shift-mode hold misses; the PIPE inputs, whose registers the change
       leaves where they were, read -0.4 ps at FF (+12.4 before). The worst flat shift-mode hold
       is now -11.8 ps at FF inside u_port1, at the D pins of ``u_csr``'s request-to-register
       crossings (``read_hold[1]`` from ``request_addr[0]``, ``cfg_replay_timeout`` and
       ``cfg_link_enable``), D pins that scan_en leaves unselected in shift mode and that are not
       on the partition's shift-mode exception list (run record top_route_10, open).
     - ``make checks-shift-unselected`` and its two fault cases; top sign-off hold in shift mode;
       flat timing in shift mode
   * - P20
     - The core_clk root buffer and other cells stand in the gaps between the reorder macro pairs,
       which are narrower than the core grid's M5 strap pitch of 5.4 um, so that no strap reaches
       some of them and those cells reach the supply only through the rails: static drop 9.9% on
       VDD and 11.0% on VSS at the top against 2%, with 2 to 3.5% in the macros and their
       channels.
     - Serious
     - The gaps that cannot hold a VDD and a VSS strap for certain lose their rows, taps and end
       caps, so no cell stands there, and the top's core grid has M5 at 2.7 um and M7 at 5.4 um.
       On the first routed top's placement, analyze_power_grid read 5.3% with the old grid and
       0.4% with the new one; on the new placement after the tree, 0.38%. The fourth routed
       top's sign-off read 2.27% on VDD (at u_port1's supply) and 5.62% on VSS (at a hold buffer
       in the strip between u_port2 and the PHY edge) against 9.86% and 11.03% before: the worst
       nodes no longer lie among the reorder macros, and the drop stays open (run record
       top_route_4). The VSS node of that figure lies on the rail of the first row beside a
       partition: the core grid stopped at the placement halo, on that rail, and gave it 25
       vias to the M5 straps across the die (in the channels) against 400 on the next VSS
       rail, on the PIPE strip and on the row under the partitions alike. The core grid now
       stops two rows closer to each partition (``TOP_PDN_HALO``), and those rails get 400
       (run record top_route_8). The VDD figure is at a partition: the command puts each
       partition's current on one node at the middle of each of its M5 supply pins, 2.3 um
       from the nearest M6 strap, so that about 9 of its 16 mV lie on that piece of the pin.
       The grid of the next pass crosses every partition supply pin with M6 straps of its own at
       2.7 um and runs M7 at 2.7 um (specification, Power grid); on the floorplan with the
       partitions' and macros' currents, analyze_power_grid reads 1.16% and 1.52% against 2.28%
       and 2.53% with top_route_8's grid. It is not yet laid out.
     - Top sign-off IR drop (run records top_route_4, top_route_8)
   * - P21
     - The partition's timing view gives each output the clock-to-output of its driver's own
       table and leaves out the wire from the output buffer to the pin. ``txc_level[1]`` and
       ``[2]`` are driven by buffers about 57 um from their pins, so the view reads their
       clock-to-output 8.1 ps (SS) to 8.5 ps (FF) earlier than the routed partition, on the
       top's critical path of P17. The view also keeps one clock-to-output value per edge, the
       latest, and the earliest arrival at ``txc_level[2]`` is up to 68.8 ps sooner at SS.
     - Moderate
     - Open. The top's sign-off through the view is about 8 ps optimistic on those outputs and
       does not see early arrivals for hold there; flat timing, which reads the partition's
       netlist and parasitics, covers both. A partition pass with the output buffers placed at
       their pins would remove the first.
     - The hand-off views' own check (``make handoff-check``): the partition's Liberty against
       its routed timing at SS, TT and FF
   * - P22
     - Engine A's port 3 is reset for 27 ns while both engines hold epoch 2, and B's core is reset
       for 116 ns. Port 3 comes back with its echo cleared, passes B's tunnel reset request with
       echo 0, which A ignores as a reset already counted, and answers with an offer of epoch 2.
       Ports 0 to 2 pass the same request with echo 1 and A advances to 3, while B adopts 2 from
       port 3. Every cell, head and tail is then dropped in both directions until the next core
       reset. The same follows with the roles swapped, after two core resets of one engine a few
       tens of ns apart, and after a core reset soon after the other engine adopted.
     - Serious
     - The engine keeps a link echo bit for each port and counts a request only over a link that
       has carried its epoch, or on any link once the settle time has passed. A port withholds
       its offer from a peer that asks for a reset while another link has carried the epoch and
       its own has not. After a reset a port waits the reset hold in DOWN, so that every beat of
       the engine's earlier life has arrived before its first request, and it takes the phase id
       that the far port is not answering. A port goes UP only with its echo, goes DOWN when its
       copy changes, and is given cells only while its link echo bit is set (specification,
       Tunnel epoch and core reset).
     - ``core_reset``, with the four cases and a peer that follows the same rules, and the link
       model (cases C8 to C18), which shows the fault under the earlier rules
   * - P23
     - No link model run needed the rule that a waiting event with the echo set is kept until it is
       taken (C15): with the rule undone, ``epoch_event`` passes, because it has no cells and one
       core reset, so no link echo bit has to be set again. Three other rules had mutants that no
       run caught (the count on the engine's link echo bit rather than the event's echo, UP only
       with the echo, DOWN when an UP link's copy changes).
     - Moderate
     - ``epoch_same_event`` (two core resets of one engine, events crossing late) and mutants for
       the echo rules of C15. That run failed on the protocol with C19: a waiting event that held
       back the report of an echo was dropped as old, and after the second reset one port offered
       the epoch that the request on another link then replaced. A waiting event with the echo is
       now kept only while its epoch is the port's valid copy (``port_rx``, specification, Tunnel
       epoch and core reset), and the run passes. The two echo rules of C15 and the two UP rules
       still have no mutant that a run catches; the specification's link model section gives the
       reasons.
     - The link model (``epoch_same_event`` and the mutant ``epoch_held_across_change``), and
       ``core_reset`` under ``fte_tb_event_hold`` (``make event-hold``, and ``make event-hold-fault``
       on the old rule)
   * - P24
     - The link model's counterexamples C11 to C18 had no bench test.
     - Minor
     - Each became a phase or check of an existing run, with cells on every UP port checked after
       each epoch change; C11 needs the reset hold removed, which no legal input does, and has a
       reason in place of a run.
     - ``core_reset``, ``pclk_reset`` and ``min_reset`` (specification, link model counterexamples)
