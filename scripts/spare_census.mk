# SPARE CELL CENSUS
# The spare clusters of a placed or routed database: their mix and place, their reach over the rows, their
# tie-offs and open outputs, and each flop's scan and clock connections (scripts/spare_census.tcl).
# The bound on the distance from a site to the nearest cluster is the worst measured on the derivative's
# routed layout, rounded up. That site, 212.76 um from a cluster, is on the core's east edge just above
# the south-east field macro, between two rows of clusters. A level without spare cells (SPARE_PITCH 0)
# is refused.
SPARE_CENSUS_DB ?= $(LAYOUT_DIR)/final.odb
SPARE_MAX_DISTANCE ?= 215
SPARE_SELFTEST_DIR ?= $(LAYOUT_DIR)/spare_census_selftest
SPARE_SELFTEST_CLUSTER ?= 20
SPARE_SELFTEST_PIN ?= spare_5_nand2_1_2/B

# $(1) database, $(2) report without its extension; the log goes beside the report.
define SPARE_CENSUS_RUN
env DB=$(1) REPORT=$(2).txt EXPECTED_CELLS="$(call FLOW_SETTING,SPARE_CELLS)" MAX_DISTANCE=$(SPARE_MAX_DISTANCE) \
  $(PNR_RUN) scripts/spare_census.tcl > $(2).log 2>&1
endef

.PHONY: spare-census spare-census-selftest
spare-census:
	@test "$(call FLOW_SETTING,SPARE_PITCH)" != 0 \
	  || { echo "spare-census: $(FLOW_CONFIG) places no spare cells (SPARE_PITCH 0)"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)
	@env DB=$(SPARE_CENSUS_DB) REPORT=$(LAYOUT_DIR)/spare_census.txt EXPECTED_CELLS="$(call FLOW_SETTING,SPARE_CELLS)" \
	  MAX_DISTANCE=$(SPARE_MAX_DISTANCE) $(PNR_RUN) scripts/spare_census.tcl

# Two broken copies of the database must be refused, each for its own reason: one without the cells
# of a cluster and one with a spare input taken off its tie net. The intact database must pass.
define SPARE_BREAK_SCRIPT
read_db $$::env(DB)
set block [ord::get_db_block]
if {$$::env(BREAK) eq "cluster"} {
  set doomed {}
  foreach inst [$$block getInsts] {
    if {[string match "spare_$$::env(CLUSTER)_*" [$$inst getName]]} { lappend doomed $$inst }
  }
  if {[llength $$doomed] == 0} { error "no cell of spare_$$::env(CLUSTER)" }
  foreach inst $$doomed {
    $$inst setDoNotTouch 0
    odb::dbInst_destroy $$inst
  }
  puts "Destroyed the [llength $$doomed] cells of spare_$$::env(CLUSTER)"
} else {
  lassign [split $$::env(PIN) /] name pin
  set inst [$$block findInst $$name]
  set iterm [expr {$$inst eq "NULL" ? "NULL" : [$$inst findITerm $$pin]}]
  if {$$iterm eq "NULL" || [$$iterm getNet] eq "NULL"} { error "$$::env(PIN) is not a connected pin" }
  puts "Disconnected $$::env(PIN) from [[$$iterm getNet] getName]"
  set kept [$$inst isDoNotTouch]
  $$inst setDoNotTouch 0
  $$iterm disconnect
  $$inst setDoNotTouch $$kept
}
write_db $$::env(OUT)
endef

spare-census-selftest: export SPARE_BREAK_SCRIPT_TEXT = $(SPARE_BREAK_SCRIPT)
spare-census-selftest:
	@mkdir -p $(SPARE_SELFTEST_DIR)
	@printf '%s\n' "$$SPARE_BREAK_SCRIPT_TEXT" > $(SPARE_SELFTEST_DIR)/break.tcl
	@env DB=$(SPARE_CENSUS_DB) BREAK=cluster CLUSTER=$(SPARE_SELFTEST_CLUSTER) OUT=$(SPARE_SELFTEST_DIR)/no_cluster.odb \
	  $(PNR_RUN) $(SPARE_SELFTEST_DIR)/break.tcl > $(SPARE_SELFTEST_DIR)/no_cluster_break.log 2>&1 \
	  || { tail -5 $(SPARE_SELFTEST_DIR)/no_cluster_break.log; exit 1; }
	@grep '^Destroyed' $(SPARE_SELFTEST_DIR)/no_cluster_break.log
	@env DB=$(SPARE_CENSUS_DB) BREAK=tie PIN=$(SPARE_SELFTEST_PIN) OUT=$(SPARE_SELFTEST_DIR)/floating.odb \
	  $(PNR_RUN) $(SPARE_SELFTEST_DIR)/break.tcl > $(SPARE_SELFTEST_DIR)/floating_break.log 2>&1 \
	  || { tail -5 $(SPARE_SELFTEST_DIR)/floating_break.log; exit 1; }
	@grep '^Disconnected' $(SPARE_SELFTEST_DIR)/floating_break.log
	@if $(call SPARE_CENSUS_RUN,$(SPARE_CENSUS_DB),$(SPARE_SELFTEST_DIR)/intact); then \
	  tail -1 $(SPARE_SELFTEST_DIR)/intact.log; else grep '^FAIL' $(SPARE_SELFTEST_DIR)/intact.log; \
	  tail -1 $(SPARE_SELFTEST_DIR)/intact.log; echo "spare-census-selftest: the intact database failed"; exit 1; fi
	@if $(call SPARE_CENSUS_RUN,$(SPARE_SELFTEST_DIR)/no_cluster.odb,$(SPARE_SELFTEST_DIR)/no_cluster); then \
	  echo "spare-census-selftest: the database without spare_$(SPARE_SELFTEST_CLUSTER) passed"; exit 1; fi
	@grep '^FAIL cluster spare_$(SPARE_SELFTEST_CLUSTER): missing' $(SPARE_SELFTEST_DIR)/no_cluster.log \
	  || { tail -5 $(SPARE_SELFTEST_DIR)/no_cluster.log; \
	  echo "spare-census-selftest: the missing cluster failed for another reason"; exit 1; }
	@tail -1 $(SPARE_SELFTEST_DIR)/no_cluster.log
	@if $(call SPARE_CENSUS_RUN,$(SPARE_SELFTEST_DIR)/floating.odb,$(SPARE_SELFTEST_DIR)/floating); then \
	  echo "spare-census-selftest: the floating input passed"; exit 1; fi
	@grep '^FAIL tie $(SPARE_SELFTEST_PIN): floating' $(SPARE_SELFTEST_DIR)/floating.log \
	  || { tail -5 $(SPARE_SELFTEST_DIR)/floating.log; \
	  echo "spare-census-selftest: the floating input failed for another reason"; exit 1; }
	@tail -1 $(SPARE_SELFTEST_DIR)/floating.log
	@echo "spare-census-selftest: the intact database passed, the missing cluster and the floating input were refused"
