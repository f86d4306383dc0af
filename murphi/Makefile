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

MODELS := link link_faults link_heads reorder

.PHONY: all clean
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

clean:
	rm -rf $(OUT)
