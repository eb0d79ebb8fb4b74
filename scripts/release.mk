# RELEASE STEPS
# SIGNOFF_JOBS=2 suits this machine (15 cores, 47 GB). On the UHD level, the largest, the layout stages
# peak at 1.1 GB and the sign-off's timing checks at 6.7 GB for four timer sessions of 1.6 GB at -j 4.
# The sign-off command's memory guard lets eight such sessions run at once there, and more but smaller
# ones on a base-sized layout, so a level takes some 13 GB. Two levels leave room for the rule checker,
# DRC and LVS, which were not measured, and three may not. Two levels also slow each other's tools, and
# the longest of them took over half their time-out in a sequential sign-off (a rule-checker strip 17 of
# 30 minutes). The UHD level and stepping B0 side by side ran out of memory when a DRC run or CI ran
# beside them (run 43), so nothing else should.
SIGNOFF_JOBS ?= 1
SIGNOFF_LEVELS = base uhd uhd-b0 compact a1 grade eco
RELEASE_DIR = build/release
RELEASE_STEPS = $(SIGNOFF_LEVELS:%=release-%)
# The command of one level, which a stub can replace when the order of the steps is tried.
SIGNOFF_COMMAND_LEVEL = $(or $(SIGNOFF_COMMAND_$(1)),$(MAKE) --no-print-directory -j1 signoff-$(1))

# A step runs its level's target in a make of its own with -j1, which leaves the job server (make warns
# of it in the log), so that inside a level only the tools' own pinned threads run in parallel. The step
# always succeeds, so that a failed level stops no other, and leaves the exit status in RELEASE_DIR.
.PHONY: release-levels $(RELEASE_STEPS)
release-levels: $(RELEASE_STEPS)

$(RELEASE_STEPS): release-%:
	@echo "$*: started at $$(date +%H:%M:%S)"
	@start=$$(date +%s); \
	{ $(call SIGNOFF_COMMAND_LEVEL,$*) 2>&1; echo $$? > $(RELEASE_DIR)/$*.status; } \
	  $(if $(filter 1,$(SIGNOFF_JOBS)),| tee,>) $(RELEASE_DIR)/$*.log; \
	echo "$*: exit $$(cat $(RELEASE_DIR)/$*.status) at $$(date +%H:%M:%S), after $$((($$(date +%s) - start) / 60)) min"

# LEVELS READ BY OTHERS
# The ECO revision starts from the base's final layout and sign-off parasitics, the grade compares its
# macro places with the base's final DEF, and the frozen checks of the derivative and the UHD level start
# from that DEF. The metal revision starts from the derivative's closing layout and parasitics, and
# stepping B0 from the UHD level's.
release-eco release-grade release-compact release-uhd: release-base
release-a1: release-compact
release-uhd-b0: release-uhd

# LEVELS THAT MAKE THE BASE
# The ECO revision, the grade, the derivative and the UHD level each make base targets again, whose stage
# stamps go through temporary files of their own (STAMP in the Makefile), so these may run side by side
# once the base is built. The order of SIGNOFF_LEVELS puts the longest chain first: the UHD level and
# stepping B0 take one job, and the derivative, the metal revision, the grade and the ECO revision the other.

# SUMMARY
# A level without a status did not finish, and fails.
define RELEASE_SUMMARY
status=0; \
for level in $(SIGNOFF_LEVELS); do \
  code=$$(cat $(RELEASE_DIR)/$$level.status 2>/dev/null); \
  echo "== $$level: exit $${code:-none}"; \
  grep '^SIGNOFF ' $(RELEASE_DIR)/$$level.log 2>/dev/null \
    || { echo "no SIGNOFF line; the log ends:"; tail -3 $(RELEASE_DIR)/$$level.log 2>/dev/null; }; \
  [ "$$code" = 0 ] || status=1; \
done; \
exit $$status
endef
