# Threshold recovery of the top: the logic behind the header inputs
# The top times each slice by its timing model, whose setup at the header
# inputs counts from the slice's mean register arrival; flat timing counts the
# ports' budgets from the mean of every register and reads those paths about
# 16 ps later (release 1.6's release run: ing0_valid into slice 0's input gate
# +16.6 ps by the model, +0.5 ps flat, where the ECO had made the top's port
# buffer a BUFx4 RVT). As in the slice, the cells between these ports and the
# slices stay as they are, and those with less than the floor and 20 ps in
# hand take their LVT twin. The setting lives apart from the back end's
# settings, which every back-end stage reads, so that a change here redoes
# this stage alone.
set vt_header_ports {ing*_valid ing*_hdr* ing*_sideband* egr*_ready}
set vt_header_extra 20
