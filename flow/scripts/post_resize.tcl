# test_mode is held low again after design repair (pre_resize.tcl).
set_case_analysis 0 [get_pins u_core.u_test_mode.u_cell/X]
