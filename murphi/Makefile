# Murphi models, checked with rumur outside CI

SRC := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
OUT ?= $(abspath $(SRC)/../build/murphi)
THREADS ?= 4
LIMIT ?= 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off
CFLAGS := -O2 -mcx16

# link.m is checked at four sizes with the epoch and event crossings taking
# effect at once: the base constants (two links and a core reset), two links
# with one cell and a link drop, one link with faults and two core resets at
# either end, and two links with faults and no events. The epoch runs have no
# cells, one beat per channel and crossings that take effect at any later
# time. The two engines then behave alike, so core resets of A alone, or of A
# and then B, stand for either order, and with late events the pclk reset is
# at B, the end that counts A's reset. epoch_restart adds a link drop to the
# pclk reset, so that the far port can still answer a phase of the same id as
# the one that the reset port takes next. epoch_dead lets one link go down for
# good between two core resets of A. epoch_same_event repeats epoch_same with
# late events instead of late copies, so that an event with the echo set can
# wait while newer inits arrive.
LINK_DROP := -e 's/^  LINK_DOWNS: 0;/  LINK_DOWNS: 1;/' \
	-e 's/^  CELLS: 2;/  CELLS: 1;/'
LINK_FAULTS := -e 's/^  LINKS: 2;/  LINKS: 1;/' \
	-e 's/^  CORE_RESETS: 1;/  CORE_RESETS: 2;/' \
	-e 's/^  RESET_LAST: 0;/  RESET_LAST: 1;/' \
	-e 's/^  LINK_DOWNS: 0;/  LINK_DOWNS: 1;/' \
	-e 's/^  FAULTS: 0;/  FAULTS: 2;/' \
	-e 's/^  CELLS: 2;/  CELLS: 3;/'
LINK_HEADS := -e 's/^  CORE_RESETS: 1;/  CORE_RESETS: 0;/' \
	-e 's/^  FAULTS: 0;/  FAULTS: 2;/' \
	-e 's/^  CELLS: 2;/  CELLS: 3;/'
EPOCH := -e 's/^  CELLS: 2;/  CELLS: 0;/' \
	-e 's/^  INCS: 4;/  INCS: 1;/' \
	-e 's/^  CHAN: 2;/  CHAN: 1;/'
EPOCH_PCLK := $(EPOCH) -e 's/^  PCLK_RESETS: 0;/  PCLK_RESETS: 1;/' \
	-e 's/^  COPY_LAG: 0;/  COPY_LAG: 1;/'
EPOCH_EVENT := $(EPOCH) -e 's/^  PCLK_RESETS: 0;/  PCLK_RESETS: 1;/' \
	-e 's/^  PCLK_FIRST: 0;/  PCLK_FIRST: 1;/' \
	-e 's/^  EVENT_LAG: 0;/  EVENT_LAG: 1;/'
EPOCH_SAME := $(EPOCH) -e 's/^  CORE_RESETS: 1;/  CORE_RESETS: 2;/' \
	-e 's/^  COPY_LAG: 0;/  COPY_LAG: 1;/'
EPOCH_EACH := $(EPOCH) -e 's/^  CORE_RESETS: 1;/  CORE_RESETS: 2;/' \
	-e 's/^  RESET_LAST: 0;/  RESET_LAST: 1;/' \
	-e 's/^  RESET_EACH: 0;/  RESET_EACH: 1;/' \
	-e 's/^  COPY_LAG: 0;/  COPY_LAG: 1;/'
EPOCH_RESTART := $(EPOCH) -e 's/^  PCLK_RESETS: 0;/  PCLK_RESETS: 1;/' \
	-e 's/^  LINK_DOWNS: 0;/  LINK_DOWNS: 1;/'
EPOCH_DEAD := $(EPOCH) -e 's/^  CORE_RESETS: 1;/  CORE_RESETS: 2;/' \
	-e 's/^  LINK_FAILS: 0;/  LINK_FAILS: 1;/'
EPOCH_SAME_EVENT := $(EPOCH) -e 's/^  CORE_RESETS: 1;/  CORE_RESETS: 2;/' \
	-e 's/^  EVENT_LAG: 0;/  EVENT_LAG: 1;/'

# reorder.m runs with two pairs and no lost cell, and with one pair and a
# lost cell followed by tails
REORDER_TAIL := -e 's/^  PAIRS: 2;/  PAIRS: 1;/' -e 's/^  LOSSES: 0;/  LOSSES: 1;/'

LINK_RUNS := link link_drop link_faults link_heads epoch_pclk epoch_event epoch_same epoch_each \
	epoch_restart epoch_dead epoch_same_event
MODELS := $(LINK_RUNS) reorder reorder_tail

.PHONY: all mutants clean
all: $(addprefix $(OUT)/,$(addsuffix .pass,$(MODELS)))

$(OUT)/link.m: $(SRC)/link.m
	mkdir -p $(OUT)
	cp $< $@

link_drop_sed := $(LINK_DROP)
link_faults_sed := $(LINK_FAULTS)
link_heads_sed := $(LINK_HEADS)
epoch_pclk_sed := $(EPOCH_PCLK)
epoch_event_sed := $(EPOCH_EVENT)
epoch_same_sed := $(EPOCH_SAME)
epoch_each_sed := $(EPOCH_EACH)
epoch_restart_sed := $(EPOCH_RESTART)
epoch_dead_sed := $(EPOCH_DEAD)
epoch_same_event_sed := $(EPOCH_SAME_EVENT)

$(addprefix $(OUT)/,$(addsuffix .m,$(filter-out link,$(LINK_RUNS)))): $(OUT)/%.m: $(SRC)/link.m
	mkdir -p $(OUT)
	sed $($*_sed) $< > $@

$(OUT)/reorder.m: $(SRC)/reorder.m
	mkdir -p $(OUT)
	cp $< $@

$(OUT)/reorder_tail.m: $(SRC)/reorder.m
	mkdir -p $(OUT)
	sed $(REORDER_TAIL) $< > $@

$(OUT)/%.c: $(OUT)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(OUT)/%.bin: $(OUT)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

# the verifier exits non-zero on an error and timeout gives 124 past the limit
$(OUT)/%.pass: $(OUT)/%.bin
	rm -f $@
	timeout $(LIMIT) $< > $(OUT)/$*.log 2>&1 || { echo "$* FAILED, see $(OUT)/$*.log"; exit 1; }
	grep -q 'No error found' $(OUT)/$*.log
	grep -E 'states, .* rules fired' $(OUT)/$*.log | sed 's/^\s*/$*: /' | tee $@

# each mutant reverts one rule that a counterexample forced and must fail;
# its log is the counterexample trace. link_old_epoch checks the epoch rules
# as they were before the link echo, the reset hold and the withheld offer.
# The mutants that let a port go up without the echo also drop the invariant
# that states the rule.
MUTANTS := link_no_echo link_stale_offer link_no_reply link_one_tail \
	link_toggle_every_phase link_hold_from_first_init link_early_hold \
	link_no_exchange_id link_old_epoch epoch_offer_always epoch_no_hold \
	epoch_port_echo epoch_up_without_echo epoch_up_after_change \
	epoch_spray_without_echo epoch_fixed_id epoch_early_id epoch_no_settle \
	epoch_early_settle epoch_echo_replaced epoch_no_echo_report epoch_held_across_change \
	reorder_skip_during_write reorder_stale_tail reorder_any_head \
	reorder_unbounded_delay

NO_UP_ECHO_INVARIANT := -e 's/^    (new_rules() \& port\[e\]\[k\].state = LINK_UP) -> port\[e\]\[k\].echo/    true/'

link_no_echo_from := link.m
link_no_echo := -e 's/^          count := n.echo\[k\] | settled(e);/          count := true;/'
link_stale_offer_from := link_faults.m
link_stale_offer := -e 's/^    elsif !n.ev \& p.ev_answer then/    elsif !n.ev then/'
link_no_reply_from := link_faults.m
link_no_reply := -e 's/^            p.reply := true;/            p.reply := false;/'
link_one_tail_from := link_faults.m
link_one_tail := -e '/^    b.value := eng\[e\].next_seq;/a\    eng[e].tail_pend := false;'
link_toggle_every_phase_from := link_faults.m
link_toggle_every_phase := -e 's/^    return p.id_seen | !p.id_sent | p.id_aged;/    return true;/' \
	-e 's/^    if p.id_seen then/    if true then/'
# the id hold as built counts from the first init of an id only, and an
# early hold expires while an answer to the kept id is on its way
link_hold_from_first_init_from := link_faults.m
link_hold_from_first_init := -e 's/^      p.id_aged := false;$$/      p.id_aged := p.id_aged \& p.id_sent;/'
link_early_hold_from := link_faults.m
link_early_hold := -e 's/^    !port\[e\]\[k\].id_aged & hold_quiet(e, k)$$/    !port[e][k].id_aged/'
link_no_exchange_id_from := link_faults.m
link_no_exchange_id := -e 's/^        answer := b.ack & b.echo = p.my_id;/        answer := b.ack;/' \
	-e 's/^        if b.id != p.peer_id | !b.ack then/        if true then/'
link_old_epoch_from := epoch_pclk.m
link_old_epoch := -e 's/^  OLD_EPOCH: 0;/  OLD_EPOCH: 1;/'
epoch_offer_always_from := epoch_pclk.m
epoch_offer_always := -e 's/^    return !new_rules() | p.echo | !p.cechoed | !p.asked;/    return true;/'
epoch_no_hold_from := epoch_same.m
epoch_no_hold := -e 's/^    eng\[e\].settle := new_rules();/    eng[e].settle := false;/'
epoch_port_echo_from := epoch_dead.m
epoch_port_echo := -e 's/^          count := n.echo\[k\] | settled(e);/          count := p.ev_echo \& p.ev_epoch = n.epoch;/'
epoch_up_without_echo_from := link_faults.m
epoch_up_without_echo := $(NO_UP_ECHO_INVARIANT) \
	-e 's/^    return p.cvalid \& !p.wait \& (p.echo | !new_rules());/    return p.cvalid \& !p.wait;/'
epoch_up_after_change_from := link_faults.m
epoch_up_after_change := $(NO_UP_ECHO_INVARIANT) \
	-e 's/^      if new_rules() \& p.state = LINK_UP then/      if false then/'
epoch_spray_without_echo_from := epoch_same.m
epoch_spray_without_echo := -e 's/^  return port\[e\]\[k\].state = LINK_UP \& (!new_rules() | eng\[e\].echo\[k\]);/  return port[e][k].state = LINK_UP;/'
# after a pclk reset the port keeps its fixed first id, or leaves the hold
# before it has heard the far port's current echo
epoch_fixed_id_from := epoch_restart.m
epoch_fixed_id := -e 's/^        if p.lost then/        if false then/'
epoch_early_id_from := epoch_restart.m
epoch_early_id := -e 's/^    port\[e\]\[k\].hold \& chan\[e\]\[k\].fill = 0 \& answers_heard(e, k)$$/    port[e][k].hold/'
# a request on a link whose echo bit is clear is never counted, or the
# settle time passes while a request of the peer's earlier life is in flight
epoch_no_settle_from := epoch_dead.m
epoch_no_settle := -e 's/^          count := n.echo\[k\] | settled(e);/          count := n.echo[k];/'
epoch_early_settle_from := epoch_dead.m
epoch_early_settle := -e 's/^  return echoed(e) \& !old_request(e);/  return echoed(e);/'
# a newer event replaces one that carries the echo, or a rising echo that
# comes with no event of its own is not reported
epoch_echo_replaced_from := epoch_same_event.m
epoch_echo_replaced := -e 's/^    if event_held(e, k) then/    if false then/'
epoch_no_echo_report_from := epoch_same_event.m
epoch_no_echo_report := -e 's/^      if new_rules() \& !reported then/      if false then/'
# C19: a waiting event with the echo that stays held after the port's copy has moved on
epoch_held_across_change_from := epoch_same_event.m
epoch_held_across_change := -e 's/^    return p.ev_epoch = p.cepoch;/    return true;/'
reorder_skip_during_write_from := reorder.m
reorder_skip_during_write := -e 's/ & !(writing & c.pair = p);/;/'
reorder_stale_tail_from := reorder_tail.m
reorder_stale_tail := -e 's/^      if tail_valid\[p\] & !after(seq(tail\[p\]), seq(head\[p\])) then/      if false then/' \
	-e 's/| tail_valid\[p\]) then/| (tail_valid[p] \& after(seq(tail[p]), seq(old_head[p])))) then/' \
	-e 's/^          if !tail_valid\[p\] then/          if !tail_valid[p] | !after(seq(tail[p]), seq(old_head[p])) then/'
reorder_any_head_from := reorder.m
reorder_any_head := -e 's/^      if sdiff(h, ph) > 0 & sdiff(h, ph) <= sdiff(seq(next_ser\[p\]), ph) then/      if sdiff(h, ph) > 0 then/'
reorder_unbounded_delay_from := reorder.m
reorder_unbounded_delay := -e 's/ & recent(p) &/ \&/'


mutants: $(addprefix $(OUT)/mutant_,$(addsuffix .fail,$(MUTANTS)))

.SECONDEXPANSION:
$(OUT)/mutant_%.m: $(OUT)/$$($$*_from)
	sed $($*) $< > $@
	! cmp -s $< $@

# a mutant counts as caught only when the run that it comes from passes
$(OUT)/mutant_%.fail: $(OUT)/mutant_%.bin $(OUT)/$$(basename $$($$*_from)).pass
	rm -f $@
	! timeout $(LIMIT) $< > $(OUT)/mutant_$*.log 2>&1 || { echo "mutant $* was not caught"; exit 1; }
	grep -qE 'Assertion failed|invariant .* failed|liveness property .* violated' $(OUT)/mutant_$*.log || { echo "mutant $* ran past the limit"; exit 1; }
	grep -E 'Assertion failed|invariant .* failed|liveness property .* violated' $(OUT)/mutant_$*.log | sed 's/^\s*/$*: /' | tee $@

clean:
	rm -rf $(OUT)
