source [file dirname [info script]]/func.sdc

# The flow leaves the scan enable and the test mode free, so that repair also sees the shift
# paths. Sign-off holds each at its value in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# The scan enable and the test mode are static in the functional mode and switch at 100 MHz in
# shift, which the shift mode times. At 1 GHz their fanout trees would only take repair effort.
set_false_path -setup -from [get_ports {scan_en test_mode}]
