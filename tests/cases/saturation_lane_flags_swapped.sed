# file mdb_core.sv
# tests map_forward
# The flags of lane maps 2 and 3 trade places in MAP_STATUS.
s/^    \.saturated    (map_saturated\[2\]),$/    .saturated    (map_saturated[@]),/
s/^    \.saturated    (map_saturated\[3\]),$/    .saturated    (map_saturated[2]),/
s/^    \.saturated    (map_saturated\[@\]),$/    .saturated    (map_saturated[3]),/
