set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set out $::env(CASE_OUT)

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(CASE_NETLIST)
link_design clock_case
read_sdc [file dirname [info script]]/clock_case.sdc
write_db $out/linked.odb

# floorplan and placement
initialize_floorplan -die_area {0 0 120 120} -core_area {10.08 11.34 109.92 109.62} -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.5
detailed_placement
write_db $out/placed.odb

# clock tree and hold repair
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_4 -buf_list {sg13g2_buf_2 sg13g2_buf_4} -sink_clustering_size 8
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
set_clock_uncertainty -hold 0.6 [get_clocks core_clk]
repair_timing -hold -hold_margin 0.2
detailed_placement
write_db $out/cts.odb
