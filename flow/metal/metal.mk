# Changes in metal only: the base layers of a changed GDS against the base
# release's, by XOR over the whole die

BASE_XOR_OUT := build/metal/base_xor
.PHONY: metal-xor metal-xor-self-test

metal-xor:
	@test -n "$(XOR_BASE)" -a -n "$(XOR_CHANGED)" -a -n "$(XOR_TOP)" || { echo "metal-xor needs XOR_BASE, XOR_CHANGED and XOR_TOP"; exit 1; }
	THREADS=$(THREADS) $(PINNED) flow/metal/base_xor.sh $(XOR_BASE) $(XOR_CHANGED) $(XOR_TOP) $(BASE_XOR_OUT)/$(XOR_TOP)

# Own test of the XOR on copies of a build's merged GDS: a logic cell moved by
# one site and a layer that the kit does not name must fail, a Metal2 box must
# pass. Each failure must name its cause, so that a crash does not count.
BASE_XOR_FROM   ?= build
BASE_XOR_LEVELS ?= acl_lane acl_top
BASE_XOR_SELF   := build/tests/base_xor
metal-xor-self-test:
	mkdir -p $(BASE_XOR_SELF)
	for level in $(BASE_XOR_LEVELS); do \
		for variant in moved metal2 unknown; do \
			$(PINNED) klayout -b -rd gds=$(BASE_XOR_FROM)/$$level/final.gds -rd top=$$level -rd variant=$$variant \
				-rd out=$(BASE_XOR_SELF)/$${level}_$$variant.gds -r tests/base_xor/changed_gds.py || exit 1; \
		done; \
		THREADS=$(THREADS) $(PINNED) flow/metal/base_xor.sh $(BASE_XOR_FROM)/$$level/final.gds \
			$(BASE_XOR_SELF)/$${level}_metal2.gds $$level $(BASE_XOR_SELF)/$${level}_metal2 \
			|| { echo "metal-xor-self-test: the XOR failed the Metal2 copy of $$level"; exit 1; }; \
		for variant in moved unknown; do \
			if THREADS=$(THREADS) $(PINNED) flow/metal/base_xor.sh $(BASE_XOR_FROM)/$$level/final.gds \
				$(BASE_XOR_SELF)/$${level}_$$variant.gds $$level $(BASE_XOR_SELF)/$${level}_$$variant; then \
				echo "metal-xor-self-test: the XOR passed the $$variant copy of $$level"; exit 1; \
			fi; \
		done; \
		grep -q '^base_xor: FAIL .*base layers differ: .*6/0' $(BASE_XOR_SELF)/$${level}_moved/summary.txt \
			|| { echo "metal-xor-self-test: no contact difference for the moved cell of $$level"; exit 1; }; \
		grep -q '^base_xor: FAIL layers that the kit does not name: 200/0$$' $(BASE_XOR_SELF)/$${level}_unknown/summary.txt \
			|| { echo "metal-xor-self-test: layer 200/0 not named as unknown in $$level"; exit 1; }; \
	done
	@echo "metal-xor-self-test: the XOR fails the moved cell and the unknown layer, and passes the Metal2 box, at $(BASE_XOR_LEVELS)"
