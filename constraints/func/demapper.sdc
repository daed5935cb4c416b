set demapper [get_ports {dm_valid dm_start dm_end dm_abort dm_i[*] dm_q[*]}]
set_output_delay {*}$core_outside -max 578 $demapper
set_output_delay {*}$core_outside -min 0 $demapper
