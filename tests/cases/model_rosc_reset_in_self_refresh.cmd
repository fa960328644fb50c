# ROSC reset during self-refresh. The bench pulses rosc_rst_n low for two
# ROSC periods from cycle 400, once chN_arr_srf_active is 1. The channel
# stays in self-refresh, so chN_arr_srf_active must be 1 again no later than
# the eighth ROSC edge after the release (the ROSC reset release and the
# entry synchronizer), and refreshes resume.

10  0 0 SRE
400 0 0 ROSCRST 2
900 0 0 SRX
940 0 0 ACT1 0 0001
941 0 0 ACT2 0001
