# expect flag status registers
# The first assignment of the saturation flag, its reset, keeps the flag instead.
0,/saturated <= 1'b0;/s/saturated <= 1'b0;/saturated <= saturated;/
