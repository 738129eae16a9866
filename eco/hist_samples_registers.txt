# registers whose next state the sample count changes
u_fabric_port.u_decoder.start_valid$*
u_sequencer.start_refused$*
u_histogram.sampling$*
u_histogram.running$*
u_histogram.done$*

# registers that the sample count adds
u_fabric_port.u_decoder.start_hist_last[*
u_fabric_port.u_decoder.start_oversize$*
u_sequencer.hist_last[*
