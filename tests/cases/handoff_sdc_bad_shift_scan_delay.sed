# scan_in[31]'s setup budget raised from 10 ns to 10.01 ns in a copy of a shift hand-off SDC
# mode: shift
# expected failure: setup
/-max .*\[get_ports {scan_in\[31\]}\]$/s/^set_input_delay 10\.000000 /set_input_delay 10.010000 /
