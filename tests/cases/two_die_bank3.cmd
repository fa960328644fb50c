# Bank 3 open on die 0 and die 1 with different rows, then writes and a
# read of each die.

2   0 0 ACT1 3 1234
3   0 0 ACT2 1234
4   0 1 ACT1 3 5678
5   0 1 ACT2 5678
2   1 1 ACT1 3 4321
3   1 1 ACT2 4321
4   1 0 ACT1 3 8765
5   1 0 ACT2 8765

30  0 0 WR16 3 20
32  0 1 WR16 3 20
30  1 1 WR16 3 21
32  1 0 WR16 3 21

60  0 0 RD16 3 20
62  0 1 RD16 3 20
64  0 0 RD16 3 21
60  1 1 RD16 3 21
62  1 0 RD16 3 21
64  1 1 RD32 3 20
