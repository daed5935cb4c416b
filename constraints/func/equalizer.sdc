set equalizer [get_ports {eq_valid eq_start eq_end eq_i[*] eq_q[*]}]
set_input_delay {*}$core_outside -max 400 $equalizer
set_input_delay {*}$core_outside -min 0 $equalizer
