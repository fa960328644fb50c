# Same-bank read 4 CK after the write data at set 2 (3,200 Mbps, WL 6),
# with four row commands to other banks on the edges in between.

# Switch both channels to set 2 (16-bank mode)
10  0 0 MRW1 10 08
11  0 0 MRW2 08
10  1 0 MRW1 10 08
11  1 0 MRW2 08

# Open banks 1 to 4
20  0 0 ACT1 1 0101
21  0 0 ACT2 0101
22  0 0 ACT1 2 0202
23  0 0 ACT2 0202
24  0 0 ACT1 3 0303
25  0 0 ACT2 0303
26  0 0 ACT1 4 0404
27  0 0 ACT2 0404
20  1 0 ACT1 1 1101
21  1 0 ACT2 1101
22  1 0 ACT1 2 1202
23  1 0 ACT2 1202
24  1 0 ACT1 3 1303
25  1 0 ACT2 1303
26  1 0 ACT1 4 1404
27  1 0 ACT2 1404

# WR16 at 40, data ends at 48, read at 52; channel 1 one CK later
40  0 0 WR16 1 05
48  0 0 PRE 2
49  0 0 PRE 3
50  0 0 PRE 4
51  0 0 REFPB 9
52  0 0 RD16 1 05
41  1 0 WR16 1 05
49  1 0 PRE 2
50  1 0 PRE 3
51  1 0 PRE 4
52  1 0 REFPB 9
53  1 0 RD16 1 05
