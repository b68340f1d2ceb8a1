# 900 MHZ GRADE
# Read after settings.mk when BUILD ends in vds_900. The RTL, floorplan, pins, power grid and clock
# structure are the base's, so only the period, the constraints and the repair settings differ.
GRADE_PERIOD_NS := 1.111

# SYNTHESIS
CLOCK_PERIOD_PS := 1111

# CONSTRAINTS
SDC_FILES := constraints/vds_900_func.sdc
SHIFT_SDC := constraints/vds_900_shift.sdc

# ROUTED REPAIR
# The grade takes no late change, so its repair keeps no reserve in stages A and S
RESERVE_A_PS := 0
RESERVE_S_PS := 0
