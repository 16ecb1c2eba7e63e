A hand-written floorplan report and flow configuration that break the floorplan rules on
purpose. tests/test_check_floorplan.py expects scripts/check_floorplan.py to reject them.
Each fault is listed with the check that must catch it:

| fault | check |
| --- | --- |
| MAX_ROUTING_LAYER is TopMetal1 | top signal layer |
| HTE_UTILIZATION is 60 and MACRO_PLACE_HALO is 10 | utilization setting, macro halo setting |
| cells and SRAMs fill 47% of the core | utilization |
| sample half 0, even SRAM is unrotated, unfixed and faces south | face to face, fixed |
| a row lies inside a halo | halos |
| no soft blockage at the channel mouths | channel mouths blocked |
| core_clk is on the east edge | west signal pads, east signal pads |
| the smp_clk terminal is not placed | port smp_clk |
| chain 0 crosses groups and ends on a synchronizer's first stage | chain 0 group, chain 0 end |
