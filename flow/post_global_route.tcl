# ANTENNAS
# Repaired with a margin below the kit's ratios, because the detailed routes that follow differ
# from the global ones.
repair_antennas -ratio_margin 30
check_placement
check_antennas
