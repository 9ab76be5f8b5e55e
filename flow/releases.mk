# RELEASES
# Releases 1.1 to 1.8 are built from their release commits, each exported
# into a folder of its own and made there by its own Makefile, with its own
# build/ folder inside the tree, then checked against the checksums released
# with it. The top Makefile gives BUILD, THREADS, TOP and FLOW_DIR.

RELEASE_COMMIT_1_1   = 108318e
RELEASE_COMMIT_1_2   = 706b648
RELEASE_COMMIT_1_3   = 30bd052
RELEASE_COMMIT_1_4   = 51548cd
RELEASE_COMMIT_1_5   = fe6d1d5
RELEASE_COMMIT_1_6   = b523164
RELEASE_COMMIT_1_7   = bba6146
RELEASE_COMMIT_1_8   = 7bf3428
RELEASE_TREE_1_1     = $(BUILD)/release_1_1/tree
RELEASE_TREE_1_2     = $(BUILD)/release_1_2/tree
RELEASE_TREE_1_3     = $(BUILD)/release_1_3/tree
RELEASE_TREE_1_4     = $(BUILD)/release_1_4/tree
RELEASE_TREE_1_5     = $(BUILD)/release_1_5/tree
RELEASE_TREE_1_6     = $(BUILD)/release_1_6/tree
RELEASE_TREE_1_7     = $(BUILD)/release_1_7/tree
RELEASE_TREE_1_8     = $(BUILD)/release_1_8/tree
RELEASE_MANIFEST_1_1 ?= handoff/release_1_1/MANIFEST.sha256
RELEASE_MANIFEST_1_2 ?= handoff/release_1_2/MANIFEST.sha256
RELEASE_MANIFEST_1_3 ?= handoff/release_1_3/MANIFEST.sha256
RELEASE_MANIFEST_1_4 ?= handoff/release_1_4/MANIFEST.sha256
RELEASE_MANIFEST_1_5 ?= handoff/release_1_5/MANIFEST.sha256
RELEASE_MANIFEST_1_6 ?= handoff/release_1_6/MANIFEST.sha256
RELEASE_MANIFEST_1_7 ?= handoff/release_1_7/MANIFEST.sha256
RELEASE_MANIFEST_1_8 ?= handoff/release_1_8/MANIFEST.sha256
RELEASE_POWER_1_2    ?= handoff/release_1_2/power_summary.txt

# Release 1.1's final DEF, which sign-off's frozen table reads, its GDS, and
# a second GDS merged from that DEF alone
RELEASE_DEF_1_1      = $(RELEASE_TREE_1_1)/build/layout/final.def
RELEASE_GDS_1_1      = $(RELEASE_TREE_1_1)/build/layout/final.gds
RELEASE_DEF_GDS_1_1  = $(BUILD)/release_1_1/final_def.gds

.PHONY: release_1_1_def release_1_1 release_1_2 release_1_3 release_1_4 release_1_5 release_1_6 release_1_7 release_1_8

# SUB-MAKE
# The release's make sees neither the variables that this make exports (the
# names of every export line read) or takes from its command line, nor
# those in MAKEFLAGS, which would pass BUILD on. Other flags such as -n and
# -k pass on.
RELEASE_UNSET = $(sort $(shell sed -n 's/^export[[:space:]]\{1,\}\([A-Za-z0-9_ ]*\).*/\1/p' $(MAKEFILE_LIST)) \
                       $(foreach name,$(.VARIABLES),$(if $(filter command,$(origin $(name))),$(name))))

release_1_1_def release_1_1 release_1_2 release_1_3 release_1_4 release_1_5 release_1_6 release_1_7 release_1_8: MAKEOVERRIDES =

# $(1) tree, $(2) targets and variables of the release's make
release_make = env $(foreach name,$(RELEASE_UNSET),-u $(name)) $(MAKE) -C $(1) --no-print-directory THREADS=$(THREADS) $(2)

# EXPORT
# The tree is exported again only when it is missing or holds another
# commit; its build folder goes with it. The stamp holds the commit id.
$(foreach release,1_1 1_2 1_3 1_4 1_5 1_6 1_7 1_8,$(BUILD)/release_$(release)/commit): $(BUILD)/release_%/commit: FORCE
	@command -v git > /dev/null || { echo "RELEASE FAIL: git is not installed, so commit $(RELEASE_COMMIT_$*) cannot be exported"; exit 1; }
	@git -C $(CURDIR) rev-parse --git-dir > /dev/null \
	    || { echo "RELEASE FAIL: $(CURDIR) is no git repository, so commit $(RELEASE_COMMIT_$*) cannot be exported"; exit 1; }
	@commit=$$(git -C $(CURDIR) rev-parse --verify --quiet '$(RELEASE_COMMIT_$*)^{commit}') \
	    || { echo "RELEASE FAIL: the repository in $(CURDIR) has no commit $(RELEASE_COMMIT_$*)"; exit 1; }; \
	if [ -d $(@D)/tree ] && [ "$$(cat $@ 2>/dev/null)" = "$$commit" ]; then \
	    echo "$(@D)/tree holds commit $$commit"; \
	else \
	    echo "Exporting commit $$commit into $(@D)/tree"; \
	    rm -rf $@ $(@D)/tree $(@D)/tree.new $(@D)/tree.tar && mkdir -p $(@D)/tree.new && \
	    git -C $(CURDIR) archive --format=tar -o $(abspath $(@D))/tree.tar $$commit && \
	    tar -xf $(@D)/tree.tar -C $(@D)/tree.new && rm $(@D)/tree.tar && \
	    mv $(@D)/tree.new $(@D)/tree && echo $$commit > $@; \
	fi

# RELEASE 1.1
# The final DEF and GDS. The GDS must equal the released one, and so must a
# GDS that the release's own rule merges again from the DEF into a file
# apart, which shows that the DEF is the one that the GDS was made from.
release_1_1_def: $(BUILD)/release_1_1/commit
	$(call release_make,$(RELEASE_TREE_1_1),gds)
	rm -f $(RELEASE_DEF_GDS_1_1)
	$(call release_make,$(RELEASE_TREE_1_1),$(abspath $(RELEASE_DEF_GDS_1_1)) \
	    FINAL_GDS=$(abspath $(RELEASE_DEF_GDS_1_1)) ROUTE_LOG=$(abspath $(BUILD)/release_1_1/logs))
	python3 $(FLOW_DIR)/manifest.py file --manifest $(RELEASE_MANIFEST_1_1) --name $(TOP).gds --path $(RELEASE_GDS_1_1)
	python3 $(FLOW_DIR)/manifest.py file --manifest $(RELEASE_MANIFEST_1_1) --name $(TOP).gds --path $(RELEASE_DEF_GDS_1_1)
	@echo "Release 1.1 final DEF: $(RELEASE_DEF_1_1)"

release_1_1: $(BUILD)/release_1_1/commit
	$(call release_make,$(RELEASE_TREE_1_1),handoff)
	python3 $(FLOW_DIR)/manifest.py compare --manifest $(RELEASE_MANIFEST_1_1) \
	    --built $(RELEASE_TREE_1_1)/build/handoff/MANIFEST.sha256

# RELEASE 1.2
# Release 1.1's layout with the metal-only patch; the release's make
# rebuilds 1.1's layout in its own tree. Both comparisons run, and the
# target fails if either does.
release_1_2: $(BUILD)/release_1_2/commit
	$(call release_make,$(RELEASE_TREE_1_2),release-handoff)
	status=0; \
	python3 $(FLOW_DIR)/manifest.py compare --manifest $(RELEASE_MANIFEST_1_2) \
	    --built $(RELEASE_TREE_1_2)/build/handoff/MANIFEST.sha256 || status=1; \
	if cmp $(RELEASE_POWER_1_2) $(RELEASE_TREE_1_2)/build/handoff/power/summary.txt; then \
	    echo "POWER SUMMARY PASS: $(RELEASE_TREE_1_2)/build/handoff/power/summary.txt equals $(RELEASE_POWER_1_2)"; \
	else \
	    echo "POWER SUMMARY FAIL: $(RELEASE_TREE_1_2)/build/handoff/power/summary.txt differs from $(RELEASE_POWER_1_2)"; status=1; \
	fi; \
	exit $$status

# RELEASE 1.3
# A full layout of release 1.2's RTL. Its hand-off folder holds its views,
# GDS and power runs.
release_1_3: $(BUILD)/release_1_3/commit
	$(call release_make,$(RELEASE_TREE_1_3),handoff)
	python3 $(FLOW_DIR)/manifest.py compare --manifest $(RELEASE_MANIFEST_1_3) \
	    --built $(RELEASE_TREE_1_3)/build/handoff/MANIFEST.sha256

# RELEASE 1.4
# The metal-only change on release 1.3's layout. The release's make builds
# release 1.3 in its own tree first and checks its GDS against 1.3's
# manifest before the change, which the release commit keeps.
release_1_4: $(BUILD)/release_1_4/commit
	$(call release_make,$(RELEASE_TREE_1_4),release-handoff)
	python3 $(FLOW_DIR)/manifest.py compare --manifest $(RELEASE_MANIFEST_1_4) \
	    --built $(RELEASE_TREE_1_4)/build/r1_4/handoff/MANIFEST.sha256

# RELEASE 1.5
# A full layout of release 1.4's RTL with the balanced trees, at 115 MHz.
# Its hand-off folder holds its views, GDS and power runs.
release_1_5: $(BUILD)/release_1_5/commit
	$(call release_make,$(RELEASE_TREE_1_5),handoff)
	python3 $(FLOW_DIR)/manifest.py compare --manifest $(RELEASE_MANIFEST_1_5) \
	    --built $(RELEASE_TREE_1_5)/build/handoff/MANIFEST.sha256

# RELEASE 1.6
# Release 1.5's function laid out anew at 135 MHz and delivered at both
# grades. Its hand-off folder holds the views, the SDC of each grade and
# the power runs of each grade, whose summaries are compared as well.
release_1_6: $(BUILD)/release_1_6/commit
	$(call release_make,$(RELEASE_TREE_1_6),handoff)
	status=0; \
	python3 $(FLOW_DIR)/manifest.py compare --manifest $(RELEASE_MANIFEST_1_6) \
	    --built $(RELEASE_TREE_1_6)/build/handoff/MANIFEST.sha256 || status=1; \
	for grade in 135 115; do \
	    if cmp handoff/release_1_6/power_summary_$$grade.txt $(RELEASE_TREE_1_6)/build/handoff/power/$$grade/summary.txt; then \
	        echo "POWER SUMMARY PASS: $$grade MHz equals handoff/release_1_6/power_summary_$$grade.txt"; \
	    else \
	        echo "POWER SUMMARY FAIL: $$grade MHz differs from handoff/release_1_6/power_summary_$$grade.txt"; status=1; \
	    fi; \
	done; \
	exit $$status

# RELEASE 1.7
# Release 1.6's layout with the views of the test modes, delivered at both
# grades, checked as release 1.6 is.
release_1_7: $(BUILD)/release_1_7/commit
	$(call release_make,$(RELEASE_TREE_1_7),handoff)
	status=0; \
	python3 $(FLOW_DIR)/manifest.py compare --manifest $(RELEASE_MANIFEST_1_7) \
	    --built $(RELEASE_TREE_1_7)/build/handoff/MANIFEST.sha256 || status=1; \
	for grade in 135 115; do \
	    if cmp handoff/release_1_7/power_summary_$$grade.txt $(RELEASE_TREE_1_7)/build/handoff/power/$$grade/summary.txt; then \
	        echo "POWER SUMMARY PASS: $$grade MHz equals handoff/release_1_7/power_summary_$$grade.txt"; \
	    else \
	        echo "POWER SUMMARY FAIL: $$grade MHz differs from handoff/release_1_7/power_summary_$$grade.txt"; status=1; \
	    fi; \
	done; \
	exit $$status

# RELEASE 1.8
# Layout T55 with the CONST_VALID rule, checked as release 1.7 is.
release_1_8: $(BUILD)/release_1_8/commit
	$(call release_make,$(RELEASE_TREE_1_8),handoff)
	status=0; \
	python3 $(FLOW_DIR)/manifest.py compare --manifest $(RELEASE_MANIFEST_1_8) \
	    --built $(RELEASE_TREE_1_8)/build/handoff/MANIFEST.sha256 || status=1; \
	for grade in 135 115; do \
	    if cmp handoff/release_1_8/power_summary_$$grade.txt $(RELEASE_TREE_1_8)/build/handoff/power/$$grade/summary.txt; then \
	        echo "POWER SUMMARY PASS: $$grade MHz equals handoff/release_1_8/power_summary_$$grade.txt"; \
	    else \
	        echo "POWER SUMMARY FAIL: $$grade MHz differs from handoff/release_1_8/power_summary_$$grade.txt"; status=1; \
	    fi; \
	done; \
	exit $$status

# PIN TABLE
# The signal pins of release 1.1's final DEF, which the floorplan stage
# places. The target writes the table again from a build of release 1.1
# and fails when it differs from the committed one.
PIN_TABLE_SOURCE = release 1.1's final DEF (layout T24, commit $(RELEASE_COMMIT_1_1))

.PHONY: pin_table
pin_table: release_1_1_def
	python3 $(FLOW_DIR)/pin_table.py --def $(RELEASE_DEF_1_1) --source "$(PIN_TABLE_SOURCE)" --out $(BUILD)/release_1_1/pins.tsv
	diff -q $(FLOW_DIR)/pins.tsv $(BUILD)/release_1_1/pins.tsv \
	    && echo "PIN TABLE PASS: $(FLOW_DIR)/pins.tsv equals the pins of $(RELEASE_DEF_1_1)"
