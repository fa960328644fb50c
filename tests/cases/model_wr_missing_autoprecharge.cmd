# WR16 with auto-precharge whose write word the PHY never presents. The
# write slot still leaves, every byte masked and auto-precharge set, so the
# core die has closed bank 3 before the ACT at 90 (STATUS.WR_MISSING set).
# The PHY must not drive chN_wr_valid for the WR16 at 22.

2   0 0 ACT1 3 0031
3   0 0 ACT2 0031
21  0 0 CAS 1
22  0 0 NOWORD
22  0 0 WR16 3 04
90  0 0 ACT1 3 0032
91  0 0 ACT2 0032
130 0 0 RD16 3 04
