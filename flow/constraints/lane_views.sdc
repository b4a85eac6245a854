create_clock -name clk_core -period 8.51 [get_ports clk_core]

# The lane's timing views are written with scan_en and test_mode left free, so that they carry the arcs of both
# modes (the scan chains and the reset bypass) and the top is timed through its lanes in shift mode as well. The
# top's own case analysis then picks the arcs of each mode.
source [file join [file dirname [info script]] lane.sdc]
