# br_wr_valid's setup budget raised from 4.2 ns to 4.21 ns in a copy of a hand-off SDC
# mode: func
# expected failure: setup
/-max .*\[get_ports {br_wr_valid}\]$/s/^set_input_delay 4\.200000 /set_input_delay 4.210000 /
