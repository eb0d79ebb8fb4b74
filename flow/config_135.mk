# SPEED GRADE AT 135 MHz
# The grade is the base's flow with its own constraints and settings. Outline, floorplan script, pins,
# macro places, power grid, scan and the SRAM clock branch come from flow/config.mk unchanged; each
# setting below is derived in the specification (Speed grade at 135 MHz, Implementation) from the
# paths of the trial on the base's routed layout (runs/r12).
include $(dir $(DESIGN_CONFIG))config.mk

# CONSTRAINTS
# clk at 7.407 ns, with 60 ps of hold uncertainty and a transition limit of 0.8 ns.
export SDC_FILE = $(CONSTRAINTS_DIR)/occ_135_func.sdc

# REPAIR
# The router's estimate read the base's worst setup 0.11 ns better than the sign-off parasitics, so
# setup is repaired 0.15 ns beyond the limit. Transitions are repaired to 10% under 0.8 ns, so that
# the sign-off parasitics keep a margin.
export SETUP_SLACK_MARGIN = 0.15
export SLEW_MARGIN = 10
# Extraction read 0.811 ns against the 0.8 ns limit at a buffer and a read register's scan input where
# the estimate after detailed placement was within the margin (run 42), so the global routes get the
# wider margin of the derivative and the UHD level.
export GRT_SLEW_MARGIN = 25

# POWER RECOVERY
# None. The grade built without it drew 54.35 mW against 54.40 mW with it (run 23), under its 0.3 mW
# estimate, and kept 0.38 ns of setup slack.

# CLOCK TREE
# The skew bound follows from what setup and hold need at 7.407 ns: a routed register skew within the
# 0.2 ns aim. With the clock gates a bound of 0.14 ns came out at 0.21 ns (run 17), and at global route
# the ungated registers spread by 0.19 ns at 0.14 and by 0.15 ns at 0.10 (run 18).
export CTS_MAX_SKEW = 0.10

# The gates put two or three levels more into the register tree, which took the SRAM lead to 0.91 ns at
# global route with an sg13g2_buf_1 ahead of the branch's root (run 18), and routing adds about 0.04 ns.
# A delay cell there is 0.11 ns slower than that buffer at the slow corner, which brings the lead to
# about 0.84 ns (and 0.33 ns at the fast corner), inside 0.7 to 0.9 ns.
export SRAM_CLOCK_TRIM = sg13g2_dlygate4sd1_1

# The two gate copies of each direction take their enable over up to 1,100 um, which extraction read
# at 0.23 pF and 0.79 ns at the slow corner where the router's estimate read 0.15 pF and 0.50 ns. An
# sg13g2_buf_8 beside the enable's driver takes that wire.
export SRAM_GATE_ENABLE_BUFFER = sg13g2_buf_8
