# Same-bank reads WL + 3 CK after a WR16, on both CK parities, the least
# gap at which the block keeps host order. Each read returns its own write.

2   0 0 ACT1 1 0010
3   0 0 ACT2 0010
22  0 0 WR16 1 02
37  0 0 RD16 1 02
41  0 0 WR16 1 03
56  0 0 RD16 1 03
