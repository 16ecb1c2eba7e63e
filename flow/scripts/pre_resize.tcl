# The flow's constraints hold test_mode low, which makes the scan enable a constant net, and
# the resizer leaves a constant net unbuffered (6,856 pins on one net in run f). test_mode is
# released for design repair, so that the scan enable gets its buffer tree, and held again
# in post_resize.tcl.
unset_case_analysis [get_pins u_core.u_test_mode.u_cell/X]
