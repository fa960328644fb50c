# Same-bank PRE WL + 3 CK after a WR16. The write slot reaches the core
# die no later than the PRE, and the read after the new ACT returns the
# written data.

2   0 0 ACT1 1 0010
3   0 0 ACT2 0010
22  0 0 WR16 1 02
37  0 0 PRE 1
60  0 0 ACT1 1 0010
61  0 0 ACT2 0010
80  0 0 RD16 1 02
