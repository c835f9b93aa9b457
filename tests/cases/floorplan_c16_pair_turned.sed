# expect ram_pairs
# The register files of map 2 trade places, the odd one west and the even
# one east, each in its own orientation, so that both face away from the
# map's column.
/^COMPONENTS /,/^END COMPONENTS/{
  s/^\(    - u_map2\.u_ram_\)even\(\.u_ram .*\) FN ;$/\1ODD\2 N ;/
  s/^\(    - u_map2\.u_ram_\)odd\(\.u_ram .*\) N ;$/\1even\2 FN ;/
  s/u_map2\.u_ram_ODD/u_map2.u_ram_odd/
}
