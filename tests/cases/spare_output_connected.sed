# The output of one spare NAND2 of egress queue 5 joined to its own tie net
s/^\( *- spare_egress5_low \)/\1( spare_egress5_nand2_0 Y ) /
