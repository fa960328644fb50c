# CK reset with row 0021 open on the core die. The bank table comes back
# IDLE, so the host sends PREab before any ACT. The bench pulses ck_rst_n
# low from cycle 20 to 24, then replays the rest once commands are taken.

2   0 0 ACT1 2 0021
3   0 0 ACT2 0021
20  0 0 CKRST 4
60  0 0 PREAB
80  0 0 ACT1 2 0022
81  0 0 ACT2 0022
120 0 0 RD16 2 01
