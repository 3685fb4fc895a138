include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# 1.0 GHZ LAYOUT OF RELEASE 1.6
# The layout takes every setting of release 1.2 but these (doc/plan.rst,
# Release 1.6).

# SLEW ON THE ROUTED LAYOUT
# The first layout of release 1.6 had five pins at 81.0 to 82.6 ps in sign-off
# that the ECO's extraction read at 77.4 to 79.6 ps, up to 4.6% lower, where
# the 1.1 GHz grade had seen 0.7%. The ECO's slew repair works 5% inside the
# limit, and so does the check of the routed wires that follows it, which
# gives each pin within the margin an LVT driver: with the repair's margin
# alone, detailed routing left one net at 78.6 ps in the ECO's extraction and
# 82.2 ps in sign-off.
export ECO_SLEW_MARGIN = 5
export ECO_ROUTED_SLEW_MARGIN = 5
