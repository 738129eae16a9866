# Scan inputs that flat timing at FF reads closer to their hold bound after the patch than release 1.4
# did. The routed top alone reads them 3 ps or more better, so the repair round does not reach them, and
# the patch gives each a buffer ahead of the pin.
# pin, then flat FF hold after the patch and in release 1.4, in ps
u_fabric_port.u_out_fifo.g_word\[5\].word\[11\]$_DFF_P_/SI 3.54 3.68
