# RD32 followed by power-down entry on both channels. The host may stop CK
# at cycle 86, 40 CK after the last allowing command and RL + 13 CK after
# the read. The divider must be parked by then. The bench stops CK, low,
# at cycle 86 and restarts it at 200.

2   0 0 ACT1 0 0001
3   0 0 ACT2 0001
40  0 0 RD32 0 00
45  0 0 PDE
46  1 0 PDE
86  0 0 CKSTOP 72
200 0 0 PDX
201 1 0 PDX
220 0 0 RD16 0 02
