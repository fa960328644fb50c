# CK reset during self-refresh. The bench pulses ck_rst_n low from cycle
# 400 to 404, once chN_arr_srf_active is 1. The CK reset ends self-refresh
# on the array as SRX does, so chN_arr_srf_active falls at once and the
# PREab and ACT that follow reach core dies in normal operation.

10  0 0 SRE
400 0 0 CKRST 4
460 0 0 PREAB
480 0 0 ACT1 0 0001
481 0 0 ACT2 0001
