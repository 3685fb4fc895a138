include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# 1.1 GHZ GRADE
# The grade's layout takes every setting of the 1.0 GHz grade but these
# (doc/plan.rst, The 1.1 GHz grade).
export SDC_FILE = $(PROJECT_DIR)/constraints/func_1100.sdc
export FUNC_SDC_FILE = $(SDC_FILE)

# TIMING MARGINS
# The grade's goal is +10 ps of setup at sign-off. Sign-off read the first
# layout at 909 ps 3.7 ps better than the ECO's extraction (+24.5 against
# +20.8), so repair keeps 12 ps, and size recovery may give back the rest.
export SETUP_SLACK_MARGIN = 12

# SLEW ON THE ROUTED LAYOUT
# The first layout at 909 ps had one pin at 80.08 ps in sign-off that the
# ECO's extraction read at 79.53, a macro data input at the end of a long
# path. The ECO's slew repair works 2% inside the limit.
export ECO_SLEW_MARGIN = 2
