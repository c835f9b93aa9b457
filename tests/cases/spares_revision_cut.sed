# expect revision bits
# Bit 0 of the metal revision loses both of its tie cells from their nets,
# so no cell of the pair drives the bit.
/^NETS /,/^END NETS/{
  s/( u_core_regs\.u_metal_rev\.g_bit\\\[0\\\]\.u_\(high\|low\) [HL] ) \?//
}
