# A metal-only change in egress queue 5: a new net joins the output of spare NAND2 0 to the input
# of spare inverter 0, which leaves the TIELO net, and the pair forms an AND2

# New net ahead of the cluster's TIELO net
/^ *- spare_egress5_low /i\
    - eco_egress5_and ( spare_egress5_nand2_0 Y ) ( spare_egress5_inv_0 A ) + USE SIGNAL ;
s/ ( spare_egress5_inv_0 A )//

# One more net in the count, carried digit by digit
/^NETS [0-9]* ;$/{
  s/ ;$//
  :carry
  s/9\(_*\)$/_\1/
  t carry
  s/ \(_*\)$/ 0\1/
  s/$/:0123456789/
  s/\([0-8]\)\(_*\):.*\1\(.\).*/\3\2/
  s/_/0/g
  s/$/ ;/
}
