# Settle time of scan_en before the clock edges

SETTLE_DIR = $(CURDIR)/build/scan_en
SETTLE_CORNERS = slow fast
SETTLE_PORT ?= scan_en
SETTLE_THREADS ?= 4
SETTLE_CLOCKS_lane_group = clk
SETTLE_CLOCKS_sfu = clk ring_clk

# One session, continued on failure so that every figure is seen: $(call settle_session,NAME,LEVEL,CORNER,VARIABLES)
define settle_session
	$(call layout_script,$(CURDIR)/scripts/scan_en_settle.tcl,SETTLE_LEVEL=$(2) SETTLE_CORNER=$(3) SETTLE_PORT=$(SETTLE_PORT) \
	  SETTLE_CLOCKS="$(SETTLE_CLOCKS_$(2))" SETTLE_SDC=$(CURDIR)/constraints/$(2)_func.sdc \
	  SETTLE_REPORT=$(SETTLE_DIR)/$(1).rpt SETTLE_RESULT=$(SETTLE_DIR)/$(1).tsv $(4)) >$(SETTLE_DIR)/$(1).log 2>&1; \
	  result=$$?; grep '^scan-en-settle: ' $(SETTLE_DIR)/$(1).log; \
	  test $$result -eq 0 -a -s $(SETTLE_DIR)/$(1).tsv || { echo "scan-en-settle: FAIL $(1) session, exit $$result, see $(SETTLE_DIR)/$(1).log"; status=1; };
endef

# The partition alone, the top with the partition's timing views, and both levels flat, each with OpenROAD's
# extraction from its final DEF, as the flat timing reads them
settle_partition = $(call settle_session,lane_group_$(1),lane_group,$(1),SETTLE_ODB=$(RESULTS_lane_group)/6_final.odb \
	SETTLE_SPEF=$(call FLAT_EXTRACTED,lane_group) SETTLE_LIBS="$(call handoff_libs,lane_group,$(1))")
settle_top = $(call settle_session,sfu_$(1),sfu,$(1),SETTLE_ODB=$(RESULTS_sfu)/6_final.odb SETTLE_SPEF=$(call FLAT_EXTRACTED,sfu) \
	SETTLE_LIBS="$(call handoff_libs,sfu,$(1))" SETTLE_GROUP_MODULE=lane_group SETTLE_GROUP_RESULT=$(SETTLE_DIR)/lane_group_$(1).tsv)
settle_flat = $(call settle_session,flat_$(1),sfu,$(1),SETTLE_NETLISTS="$(FLAT_GROUP_NETLIST) $(RESULTS_sfu)/6_final.v" \
	SETTLE_GROUP_SPEF=$(FLAT_GROUP_SPEF) SETTLE_SPEF=$(call FLAT_EXTRACTED,sfu) SETTLE_LEFS="$(FLAT_LEFS)" \
	SETTLE_LIBS="$(FLAT_LIBS_$(1))" SETTLE_GROUP_MODULE=lane_group)

.PHONY: scan-en-settle

scan-en-settle: THREADS = $(SETTLE_THREADS)
scan-en-settle: $(FLAT_SETTINGS) $(call FLAT_EXTRACTED,lane_group) $(call FLAT_EXTRACTED,sfu)
	@rm -rf $(SETTLE_DIR)
	@mkdir -p $(SETTLE_DIR)
	@status=0; $(foreach corner,$(SETTLE_CORNERS),$(call settle_partition,$(corner))) \
	  $(foreach corner,$(SETTLE_CORNERS),$(call settle_top,$(corner)) $(call settle_flat,$(corner))) exit $$status
	@for corner in $(SETTLE_CORNERS); do \
	  awk -F '\t' -v corner=$$corner '$$1 == "block" && !($$2 in worst && worst[$$2] >= $$3) { worst[$$2] = $$3; at[$$2] = FILENAME } \
	    END { for (clock in worst) printf "scan-en-settle: %s corner, %s: %.1f ps at the block pins (%s)\n", corner, clock, worst[clock], at[clock] }' \
	    $(SETTLE_DIR)/sfu_$$corner.tsv $(SETTLE_DIR)/flat_$$corner.tsv | sed 's|$(SETTLE_DIR)/||' | sort; \
	done | tee $(SETTLE_DIR)/settle.txt
