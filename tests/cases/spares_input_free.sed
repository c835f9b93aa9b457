# expect spare inputs
# An input of a spare in the registers' group leaves its tie net for the
# scan_mode net, which both levels have.
/^NETS /,/^END NETS/{
  s/( spare_g00_nand2x1_1 A ) \?//
  s/^\(    - scan_mode \)/\1( spare_g00_nand2x1_1 A ) /
}
