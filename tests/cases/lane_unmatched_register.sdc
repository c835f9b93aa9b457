# The lane's constraints with an exception on a register pattern that has a
# typo, which the constraints' own query refuses.
# expect no register matches
source constraints/mdb_lane.func.sdc
set_false_path -hold -from [registers_named {*u_rd_fifo.write_grey*}]
