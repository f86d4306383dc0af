# Murphi models, checked with rumur outside CI

SRC := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
OUT ?= $(abspath $(SRC)/../build/murphi)
THREADS ?= 4
LIMIT ?= 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off
CFLAGS := -O2 -mcx16

# link.m is checked at three sizes: the base constants (two links, a core
# reset and a link drop), one link with faults and two core resets at
# either end, and two links with faults and no events
LINK_FAULTS := -e 's/^  LINKS: 2;/  LINKS: 1;/' \
	-e 's/^  CORE_RESETS: 1;/  CORE_RESETS: 2;/' \
	-e 's/^  RESET_LAST: 0;/  RESET_LAST: 1;/' \
	-e 's/^  FAULTS: 0;/  FAULTS: 2;/' \
	-e 's/^  CELLS: 2;/  CELLS: 3;/'
LINK_HEADS := -e 's/^  CORE_RESETS: 1;/  CORE_RESETS: 0;/' \
	-e 's/^  LINK_DOWNS: 1;/  LINK_DOWNS: 0;/' \
	-e 's/^  FAULTS: 0;/  FAULTS: 2;/' \
	-e 's/^  CELLS: 2;/  CELLS: 3;/'

# reorder.m runs with two pairs and no lost cell, and with one pair and a
# lost cell followed by tails
REORDER_TAIL := -e 's/^  PAIRS: 2;/  PAIRS: 1;/' -e 's/^  LOSSES: 0;/  LOSSES: 1;/'

MODELS := link link_faults link_heads reorder reorder_tail

.PHONY: all mutants clean
all: $(addprefix $(OUT)/,$(addsuffix .pass,$(MODELS)))

$(OUT)/link.m: $(SRC)/link.m
	mkdir -p $(OUT)
	cp $< $@

$(OUT)/link_faults.m: $(SRC)/link.m
	mkdir -p $(OUT)
	sed $(LINK_FAULTS) $< > $@

$(OUT)/link_heads.m: $(SRC)/link.m
	mkdir -p $(OUT)
	sed $(LINK_HEADS) $< > $@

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
# its log is the counterexample trace
MUTANTS := link_no_echo link_stale_offer link_no_reply link_one_tail \
	link_toggle_every_phase link_hold_from_first_init link_early_hold \
	link_no_exchange_id \
	reorder_skip_during_write reorder_stale_tail reorder_any_head \
	reorder_unbounded_delay

link_no_echo_from := link.m
link_no_echo := -e 's/^      elsif n.echo\[k\] then/      else/'
link_stale_offer_from := link_faults.m
link_stale_offer := -e 's/^        epoch_event(e, k, b, answer);/        epoch_event(e, k, b, true);/'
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

$(OUT)/mutant_%.fail: $(OUT)/mutant_%.bin
	rm -f $@
	! timeout $(LIMIT) $< > $(OUT)/mutant_$*.log 2>&1 || { echo "mutant $* was not caught"; exit 1; }
	grep -E 'Assertion failed|invariant .* failed|liveness property .* violated' $(OUT)/mutant_$*.log | sed 's/^\s*/$*: /' | tee $@

clean:
	rm -rf $(OUT)
