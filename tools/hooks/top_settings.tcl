# Top layout, before the taps: no cures of nets that neighbours disturb (see tools.mk), and a
# buffer of its own at every port, which repairs keep. Without the second, 235 of the 544 dn_in
# ports reached their stage flops bare, and the sign-off wants a buffer at each port.
set_signoff_parts -noise_cures 0
set_opt_config -keep_port_buffers 1
set_signoff_parts
