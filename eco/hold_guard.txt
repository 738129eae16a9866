# Scan inputs that the patch brought closer to their hold bound at FF than the worst endpoint of
# release 1.4 (+4.8 ps at sign-off, +3.68 ps flat). The stage's own scenes read each of them at 6 ps
# or more, so the repair round does not reach them, and the patch gives each a buffer ahead of the pin.
# pin, then the reading after the patch without the buffer
u_fabric_port.u_out_fifo.g_word\[5\].word\[11\]$_DFF_P_/SI flat +3.54 ps
u_sequencer.hist_last\[7\]$_DFFE_PP_/SI sign-off +3.2 ps, a scan hop that the patch added
