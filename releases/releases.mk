# RELEASES
# Each release is rebuilt by the flow that built it. The tree of a release commit is exported
# from the repository into the build folder and made there, and each layout is compared with the
# digests recorded here, the GDS with its date stamps left out. The tree of the 1.1 release
# commit rebuilds the 1.0 layout from the 1.0 RTL and then the 1.1 ECO. The trees of the 2.0 and
# 2.1 release commits build their layouts with their own flows.
RELEASE_1.1_COMMIT := a270643947b7a70cd3c666c0a651f3a1f14e9d36
RELEASE_2.0_COMMIT := 8ea51c5f624d458b6c5fd112531b98ffb2496565
RELEASE_2.1_COMMIT := a317d16556c98bdfeddcc1021b36dbf1601a6ac7
RELEASE_REMOTE     ?= $(firstword $(shell git remote 2> /dev/null))

RELEASE_TREE    := $(BUILD)/release-1.1/tree
RELEASE_TREE_OK := $(BUILD)/release-1.1/tree.commit
RELEASE_10_DIR  := $(RELEASE_TREE)/build/release-1.0/pnr
RELEASE_11_DIR  := $(RELEASE_TREE)/build/eco

RELEASE_20_TREE    := $(BUILD)/release-2.0/tree
RELEASE_20_TREE_OK := $(BUILD)/release-2.0/tree.commit
RELEASE_20_DIR     := $(RELEASE_20_TREE)/build/pnr

RELEASE_21_TREE    := $(BUILD)/release-2.1/tree
RELEASE_21_TREE_OK := $(BUILD)/release-2.1/tree.commit
RELEASE_21_DIR     := $(RELEASE_21_TREE)/build/pnr

release_make = $(MAKE) --no-print-directory -C $(1) SIGNOFF_CORES=$(SIGNOFF_CORES)
release_check = /usr/bin/python3 scripts/release/layout_digest.py check releases/$(1)/layout.sha256 $(2)/final.def $(2)/final.gds

.PHONY: releases release-1.0 release-1.1 release-2.0 release-2.1 release-tree

release-tree: $(RELEASE_TREE_OK)

# A shallow clone fetches the commit from its first remote first. The releases cannot be rebuilt
# from a copy without the repository's history. The tree gets a build folder of its own, never a
# link, when it is made.
$(BUILD)/release-%/tree.commit: FORCE
	mkdir -p $(@D)
	if ! echo $(RELEASE_$*_COMMIT) | cmp -s - $@; then \
	  git cat-file -e $(RELEASE_$*_COMMIT)^{commit} 2> /dev/null \
	    || { [ -n "$(RELEASE_REMOTE)" ] && git fetch --quiet $(RELEASE_REMOTE) $(RELEASE_$*_COMMIT); } \
	    || { echo "release tree: commit $(RELEASE_$*_COMMIT) is not in this repository and no remote gave it"; exit 1; }; \
	  rm -rf $(@D)/tree && mkdir -p $(@D)/tree && \
	  git archive $(RELEASE_$*_COMMIT) | tar -x -C $(@D)/tree && \
	  echo $(RELEASE_$*_COMMIT) > $@; \
	fi
	[ ! -L $(@D)/tree/build ] || { echo "release tree: $(@D)/tree/build is a link"; exit 1; }

release-1.0: $(RELEASE_TREE_OK)
	$(call release_make,$(RELEASE_TREE)) release-1.0
	$(call release_check,1.0,$(RELEASE_10_DIR))

release-1.1: $(RELEASE_TREE_OK)
	$(call release_make,$(RELEASE_TREE)) layout
	$(call release_check,1.1,$(RELEASE_11_DIR))

release-2.0: $(RELEASE_20_TREE_OK)
	$(call release_make,$(RELEASE_20_TREE)) layout
	$(call release_check,2.0,$(RELEASE_20_DIR))

release-2.1: $(RELEASE_21_TREE_OK)
	$(call release_make,$(RELEASE_21_TREE)) layout
	$(call release_check,2.1,$(RELEASE_21_DIR))

# One release after the other, each to its end, because 1.0 and 1.1 share a tree.
releases:
	status=0; \
	for release in 1.0 1.1 2.0 2.1; do \
	  $(MAKE) --no-print-directory release-$$release || status=1; \
	done; \
	exit $$status

# The 2.0 configurations judge pins and outline against the rebuilt 1.0 layout.
$(RELEASE_10_DIR)/final.def: release-1.0
