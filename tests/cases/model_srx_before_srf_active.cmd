# SRX two CK after SRE, before chN_arr_srf_active has risen. SRX clears the
# active level and its synchronizer, so chN_arr_srf_active stays 0 from
# cycle 12 on and the ACT at 40 reaches core dies in normal operation.

10  0 0 SRE
12  0 0 SRX
40  0 0 ACT1 1 0011
41  0 0 ACT2 0011
