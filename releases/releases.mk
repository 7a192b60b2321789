# RELEASES
# Releases 1.0 and 1.1 are rebuilt by the flow that built them. The tree of the 1.1 release
# commit is exported from the repository into the build folder and made there: it rebuilds the
# 1.0 layout from the 1.0 RTL and then the 1.1 ECO. Each layout is compared with the digests
# recorded here, the GDS with its date stamps left out.
RELEASE_11_COMMIT := a270643947b7a70cd3c666c0a651f3a1f14e9d36
RELEASE_TREE      := $(BUILD)/release-1.1/tree
RELEASE_TREE_OK   := $(BUILD)/release-1.1/tree.commit
RELEASE_10_DIR    := $(RELEASE_TREE)/build/release-1.0/pnr
RELEASE_11_DIR    := $(RELEASE_TREE)/build/eco
RELEASE_MAKE       = $(MAKE) --no-print-directory -C $(RELEASE_TREE) SIGNOFF_CORES=$(SIGNOFF_CORES)
RELEASE_REMOTE    ?= $(firstword $(shell git remote 2> /dev/null))

.PHONY: release-1.0 release-1.1 release-tree

release-tree: $(RELEASE_TREE_OK)

# A shallow clone fetches the commit from its first remote first. The releases cannot be rebuilt
# from a copy without the repository's history.
$(RELEASE_TREE_OK): FORCE
	mkdir -p $(@D)
	if ! echo $(RELEASE_11_COMMIT) | cmp -s - $@; then \
	  git cat-file -e $(RELEASE_11_COMMIT)^{commit} 2> /dev/null \
	    || { [ -n "$(RELEASE_REMOTE)" ] && git fetch --quiet $(RELEASE_REMOTE) $(RELEASE_11_COMMIT); } \
	    || { echo "release tree: commit $(RELEASE_11_COMMIT) is not in this repository and no remote gave it"; exit 1; }; \
	  rm -rf $(RELEASE_TREE) && mkdir -p $(RELEASE_TREE) && \
	  git archive $(RELEASE_11_COMMIT) | tar -x -C $(RELEASE_TREE) && \
	  echo $(RELEASE_11_COMMIT) > $@; \
	fi

release-1.0: $(RELEASE_TREE_OK)
	$(RELEASE_MAKE) release-1.0
	/usr/bin/python3 scripts/release/layout_digest.py check releases/1.0/layout.sha256 \
	  $(RELEASE_10_DIR)/final.def $(RELEASE_10_DIR)/final.gds

release-1.1: $(RELEASE_TREE_OK)
	$(RELEASE_MAKE) layout
	/usr/bin/python3 scripts/release/layout_digest.py check releases/1.1/layout.sha256 \
	  $(RELEASE_11_DIR)/final.def $(RELEASE_11_DIR)/final.gds

# The 2.0 configurations judge pins and outline against the rebuilt 1.0 layout.
$(RELEASE_10_DIR)/final.def: release-1.0
