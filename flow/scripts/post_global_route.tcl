# A 30% margin on the antenna ratio, so that the detailed router's wiring, which differs
# from the global route's, still keeps every net under the kit's limit.
repair_antennas -ratio_margin 30 -iterations 3
check_placement
